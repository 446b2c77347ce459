Clean run 4: make signoff from commit cf852ef
=============================================

``make signoff THREADS=8`` ran in a fresh clone of commit cf852ef with an empty build folder,
from 19:13, and took 180 minutes. It built the partition (part_route_6) and the top
(top_route_11) to GDS with their ECO rounds, ran ``signoff run --record`` at both levels, the
stricter antenna deck on both GDS, the netlist simulations and the own checks, and every step
passed. Against clean run 3 the commit changes only the top's ECO (runs/top_eco_1.rst): diodes
at the partitions' edges only where a net has none within 40 um, upsizing from a fraction of
each pin's Liberty capacitance limit, and a second round that repairs setup to 0.15 ns. Its
signoff/pending is empty. The figures below come from that clone's reports and from the sign-off
runs' report.json files.

Partition (part_route_6)
------------------------

The partition's scripts are unchanged since clean run 1, and its final database is the same file
as part_route_5's (equal sha256). ``signoff run signoff/ftr_part.toml --record`` gave SIGNOFF
PASS with 29 checks passing, and runs/signoff.csv kept the partition's figures:

====================  ==============================================
setup, slow           +0.1888 ns
hold, fast            +0.0501 ns
IR drop               VDD 0.311%, VSS 0.299% (limit 0.6%)
power                 40.99 mW on the workload
coverage              99.6% of lines, 99.0% of branches
mutants               all 30, and 19 of 20 control (survivor 100)
worst capacitance     61.49 fF against 64 fF at a bank's A_DOUT[18]
bench                 nine items, 103 s of sign-off's time
antennas, stricter    worst 200.7, PASS
====================  ==============================================

``signoff run signoff/ftr_part.toml --release`` then ran in the same clone, with its own output
folder, and gave SIGNOFF PASS with 30 checks passing, the record among them.

Top (top_route_11)
------------------

=============  ==========  =========  =========  ========  =======  ===============
stage          WNS (ns)    TNS (ns)   hold (ns)  overflow  markers  cell area (um2)
=============  ==========  =========  =========  ========  =======  ===============
placement      -0.941      -10.90     -0.289     n/a       n/a      346,362
clock tree     +0.083      0          +0.050     n/a       n/a      373,070
global route   +0.144      0          +0.050     0         n/a      376,738
detailed       +0.016      0          +0.017     n/a       0        376,738
ECO            -0.036      -0.070     +0.071     n/a       0        378,177
ECO 2          +0.107      0          +0.068     n/a       0        378,304
=============  ==========  =========  =========  ========  =======  ===============

The routed database is the same file as top_route_10's (equal sha256), and the two ECO rounds
give the figures of replays B (first round) and C (second round) in top_eco_1.rst to the last
digit. The first round upsized 149 drivers, added 20 diodes at the partitions' edges (494 in
clean run 3) and rerouted 1,758 nets, with no net's guides more than 266 um beyond its pins
(70 nets over 100 um, in reports/eco_detours.txt). The second round skewed six registers,
upsized nine drivers and rerouted 161 nets. The stages took 380 s (placement), 340 s (tree),
379 s (global route), 1,354 s (detailed route), 1,031 s and 683 s (ECO rounds).

``signoff run signoff/ftr_top.toml --record`` gave SIGNOFF PASS with 29 checks passing; lock
had nothing to compare in the clone's location, and frozen, rebuilt, faults and
record have nothing to judge in this configuration. It wrote five changed figures to
runs/signoff.csv (setup, hold, cell area, power, wire length):

====================  ==============================================
setup, slow           +0.1081 ns (phase_ready to u_phase_out.fill[4])
hold, fast            +0.0684 ns
electrical            PASS: worst slew 2.412 ns against 2.507 at slow
                      (_22128_/A), no pin over its capacitance limit
IR drop               VDD 0.535%, VSS 0.252% (limit 1.0%)
power                 182.09 mW on the workload
DRC, LVS, routing     PASS
clocks                PASS; port skew of clk 0.212 ns at slow (at most 0.5)
mutants               29 of 30, and 20 of 20 control (survivor 6)
coverage              98.8% of lines, 96.0% of branches
cell area             389,049 um2 (sign-off's count, diodes and fill included;
                      395,702 in clean run 3)
wire length           2,425,690 um (2,494,420 in clean run 3)
====================  ==============================================

The rest of ``make signoff``:

=========================  ========  ===========================================================
step                       result    figures
=========================  ========  ===========================================================
stricter antenna deck      PASS      worst 200.7 at both levels (the partition's gate)
netlist simulations        PASS      scan shift of all chains, four-state, MBIST through the TAP
                                     (19 SRAMs done and passed)
flat timing (own)          PASS      every mode at slow and fast; insertion 5.055 ns mean at
                                     slow, skew 0.602 ns over 11,632 core registers (0.290 ns
                                     at fast, 2.148 ns mean)
supply EM (own)            PASS      top VDD Metal1 90.4% of the share (68.9% in clean run 3),
                                     Metal5 78.2%, TopVia1 31.9%, TopMetal1 36.0%; top VSS
                                     Metal5 60.7%
IR shares (own)            PASS      VDD 0.846% (1.058% at 1.25x), VSS 0.551%, limit 2%
floorplan (own)            PASS      both levels
sizing rule (own)          PASS      18,050 cells with one multiplier, 29,852 with two
=========================  ========  ===========================================================

``signoff run signoff/ftr_top.toml --release`` then ran in the same clone with its own output
folder and gave SIGNOFF PASS with 30 checks passing, the record among them (its DRC took 1,197 s).
Lock had nothing to compare in either release run, for the same reason as above; ``signoff lock``
in the project's checkout gives LOCK PASS. ``make handoff TOP_RUN=top_route_11
PART_RUN=part_route_6`` built every hand-off view from the clone's databases in 4 min 9 s, and
``make handoff-check`` passed (runs/handoff_check.rst). Commit cf852ef is release 1.0.

What this run settles, and what it leaves
-----------------------------------------

Settled by this run: both levels' SIGNOFF PASS from one ``make signoff`` in a clean checkout,
with every own check, the stricter antenna deck and the netlist simulations passing, and both
levels' release runs. The top's
electrical miss of clean run 3 is gone, setup at the top went from +0.024 to +0.108 ns and hold
stayed at +0.068 ns.

Noticed and left as they are:

- The top's VDD Metal1 rail at (1943.0, 774.9), in T, carries 0.316 mA/um, 90.4% of the 35%
  share of the LEF limit, against 68.9% at another rail in clean run 3. It passes. The ECO
  upsized 112 registers of the weight store in that area, which is the likely cause; it has not
  been analysed further.
- Useful skew could not help five crossbar registers (u_xbar.xi_data0[32], [34], [39], [42],
  [43]), whose clocks would have come after the tree's latest register; they met setup without it.
- The first round still reroutes 1,758 nets for 564 new, resized or moved cells: the nets of
  those cells, the nets whose pins the repair changed, and the clock trunks, which each round
  routes again.
