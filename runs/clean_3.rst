Clean run 3: make signoff from commit 79c0417
=============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 79c0417 with an empty build folder,
from 13:47, and took 210 minutes. It built the partition (part_route_5) and the top
(top_route_10) to GDS with their ECO rounds, ran ``signoff run --record`` at both levels, the
stricter antenna deck on both GDS, the netlist simulations and the own checks. The commit
carries the placement and wire-capacitance changes of wire_rc_1.rst, the bound on useful skew,
the ECO's 270 fF limit, the north margin's 2 um strap gaps and the partition bench's coupling
run, with signoff/pending empty. The figures below come from that clone's reports and from the
sign-off runs' report.json files.

Partition (part_route_5)
------------------------

The partition's scripts are unchanged since clean run 1, and the layout came out the same to the
last figure as part_route_4: setup +0.188 ns and hold +0.050 ns in the flow, 23,398 cells,
338,591 um2 (56.2%). ``signoff run signoff/ftr_part.toml --record`` gave SIGNOFF PASS with 29
checks passing and wrote no new figure to runs/signoff.csv:

====================  ==============================================
setup, slow           +0.1888 ns
hold, fast            +0.0501 ns
IR drop               VDD 0.311%, VSS 0.299% (limit 0.6%)
power                 40.99 mW on the workload
coverage              99.6% of lines, 99.0% of branches
mutants               all 30, and 19 of 20 control (survivor 100)
worst capacitance     61.49 fF against 64 fF at a bank's A_DOUT[18]
bench                 six runs, 40 s in all by sign-off's count
antennas, stricter    worst 200.7, PASS
====================  ==============================================

The bench now includes the coupling run, whose SRAM model plants a coupling fault in one bank
(mutants_1.rst); gatesim passed with that model on both netlists. ``signoff run
signoff/ftr_part.toml --release`` then ran in the same clone, with its own output folder, and
gave SIGNOFF PASS with 30 checks passing, the record among them.

Top (top_route_10)
------------------

=============  ==========  =========  =========  ========  =======  ===============
stage          WNS (ns)    TNS (ns)   hold (ns)  overflow  markers  cell area (um2)
=============  ==========  =========  =========  ========  =======  ===============
placement      -0.941      -10.90     -0.289     n/a       n/a      346,362
clock tree     +0.083      0          +0.050     n/a       n/a      373,070
global route   +0.144      0          +0.050     0         n/a      376,738
detailed       +0.016      0          +0.017     n/a       0        376,738
ECO            +0.044      0          +0.075     n/a       0        377,963
ECO 2          +0.021      0          +0.068     n/a       0        379,748
=============  ==========  =========  =========  ========  =======  ===============

Every stage matches the trial top_route_9 of wire_rc_1.rst, which ran the same scripts at four
to eight threads. The placement no longer carries the timing-driven pass's buffers, and the
route lost 0.13 ns against its global route instead of the 0.57 ns of top_route_8.

``signoff run signoff/ftr_top.toml --record`` gave SIGNOFF FAIL: 28 checks pass and electrical
fails::

   FAIL  electrical   13 of 28 items passed
         fail slew/func/slow_1p08V_125C: 69 pins over; worst part_diode_2313/A 5.048 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_weight_store.g_bank[0].even_bus[46]_reg/Q
              774.2 fF (at most 300), u_weight_store.g_bank[0].even_bus[5]_reg/Q 689.2 fF (at most 300)

The same pins fail in every mode, fewer of them at the typical and fast corners. These are the
nets that the first ECO round's incremental global route sent over P0 (wire_rc_1.rst): the
weight store's buses to P0, the buffers that drive them and the partition-edge diodes on them.
Everything else passes:

====================  ==============================================
setup, slow           +0.0241 ns (phase_ready to u_phase_out.fill[4])
hold, fast            +0.0685 ns
IR drop               VDD 0.535%, VSS 0.254% (limit 1.0%)
power                 182.10 mW on the workload
DRC                   PASS (the three TM1.b spacings are gone)
LVS, routing          PASS
mutants               29 of 30, and 20 of 20 control (survivor 6)
coverage              98.8% of lines, 96.0% of branches
cell area             395,702 um2 (sign-off's count, diodes and fill included)
====================  ==============================================

The rest of ``make signoff``:

=========================  ========  ===========================================================
step                       result    figures
=========================  ========  ===========================================================
stricter antenna deck      PASS      worst 200.7 at both levels (the partition's gate)
netlist simulations        PASS      scan shift of all chains, four-state, MBIST through the TAP
flat timing (own)          PASS      every mode at slow and fast; insertion 5.058 ns mean at
                                     slow, skew 0.597 ns over 11,632 core registers (0.287 ns
                                     at fast)
supply EM (own)            PASS      top Metal5 78.2% of the share, TopVia1 31.9%, TopMetal1
                                     36.0%
IR shares (own)            PASS      VDD 0.846% (1.058% at 1.25x), VSS 0.553%, limit 2%
floorplan (own)            PASS      both levels
sizing rule (own)          PASS      18,050 cells with one multiplier, 29,852 with two
=========================  ========  ===========================================================

The SRAM clocks lead their registers by 0.57 to 0.77 ns at slow.

What this run settles, and what it leaves
-----------------------------------------

Settled by this run:

- top setup: +0.024 ns at slow, against -0.862 ns in clean run 2, with the flow's own figure
  +0.021 ns;
- the flat skew: 0.597 ns, against 1.182 ns, and the flat timing check passes in every mode;
- the TM1.b spacings of the north margin;
- mutant 99 of the partition, caught by the coupling run;
- the partition's release run.

Left open, with its row in signoff/pending:

- the top's electrical check, 22 drivers over 300 fF and 69 pins over the slew limit, all on
  nets that the first ECO round rerouted over P0. The ECO has to reroute less and check its
  guides (wire_rc_1.rst); that change has not been written or run.

Release 1.0 was not made: the top's release run needs the electrical check passing.
