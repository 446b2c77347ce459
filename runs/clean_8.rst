Clean run 8: release 1.2, make signoff from commit 6b42d66
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 6b42d66 with an empty build folder,
from 03:18:00 to 05:26:38 UTC (129 minutes) on the machine of 15 cores, and the lock was
compared at both levels. The commit holds release 1.1's function in rtl/ and tb/, the core
inset of both levels (inset_1.rst), the partition's ECO of clean run 7, the register tree's
root beside its load (top_tree_1.rst) and the top's ECO rounds against each driver's Liberty
limit (top_eco_2.rst). The partition is part_route_11 and the top top_route_17 in
runs/README.rst. The Makefile's ``signoff`` goal printed every step's status as 0 and ended with
exit status 0.

Steps
-----

========================  ========  ============================================================
step                      result    figures
========================  ========  ============================================================
sign-off, ftr_part        PASS      30 checks, lock compared; setup +0.1713 ns, hold +0.0589 ns,
                                    IR VDD 0.323% / VSS 0.310%, 41.22 mW, DRC 535 s
sign-off, ftr_top         PASS      30 checks, lock compared, ``levels`` on the partition's run;
                                    setup +0.2597 ns, hold +0.0801 ns, IR VDD 0.530% / VSS
                                    0.242%, 182.99 mW, DRC 886 s
stricter antenna          PASS      top worst ratio 200.1 (2 gates over 200, none over 220);
                                    partition none flagged
netlist sims              PASS      scan shift of every chain, four-state, MBIST through the TAP
                                    (19 SRAMs done and passed)
own: flat timing          PASS      every mode at both corners; func at slow: mean insertion
                                    5.070 ns, skew 0.668 ns over 11,632 registers, setup
                                    +0.260 ns; at fast: skew 0.329 ns, hold +0.059 ns in func,
                                    shift and mbist
own: supply EM            PASS      top VDD Metal1 65.2% of its share, Metal5 78.6%, TopVia1
                                    32.0%, TopMetal1 36.2%; VSS Metal5 61.0%; partition VDD
                                    Metal1 39.1%
own: IR shares            PASS      VDD 0.853% summed (1.066% at 1.25 times), VSS 0.552%
own: floorplan            PASS      partition 52.1% placed, 56.9% finished; channels 35.04 um
own: sizing rule          PASS      MULTIPLIERS 1
own: outline              PASS      partition, top unmerged and merged top: no GDS shape and no
                                    LEF shape outside the outline
========================  ========  ============================================================

The partition's databases are the same files as clean run 7's (route.odb sha256 6bf965be...,
final.odb 74bb92d6...), and the top's final database the same file as the development trial
top_eco_3b's (3f76610f...), so the runs repeat exactly at 8 threads. runs/signoff.csv is this
run's record of both levels; against clean run 7 only the top's rows changed.

The top's ECO rounds
--------------------

The detailed route read setup +0.288 ns and hold +0.038 ns at fast (weight bank 1's A_DIN[21]),
under the rounds' hold target of 0.05 ns, and 18 drivers over 90% of their Liberty capacitance
limit. The first round upsized 38 drivers, buffered nothing for capacitance, put 28 hold
buffers on the 73 endpoints under 0.08 ns and changed 184 cells; it routed 998 nets again, 16 of
them with guides over 100 um beyond their pins, and read +0.260 ns and +0.026 ns (A_DIN[21]
again, after the bank's clock and SRAM nets were routed again). The second round upsized 2
drivers and put 6 hold buffers on the 7 endpoints under 0.08 ns: 18 cells, 279 nets, 2 over
100 um; it read +0.260 and +0.080 ns with no router marker and no antenna net.

Both rounds route the top's 62 clock nets with a non-default rule again (counted in the routed
database), the clock trunks among them. The global router's start in a new session routes the whole top and, at its end, writes
every net's guides; the trunks' wires then no longer lie in their guides, and the detailed
router lost their connections there in top_route_6's second round (DRT-0206), so eco_route
takes their wires off and routes them again. A top ECO that keeps them would need the global
router to start from the routed wires, which the partition's ECO does (inset_1.rst) and which
crashed at the top in a round that resized (top_eco_2b, top_tree_1.rst).

Release runs and hand-off
-------------------------

In the same clone, ``signoff run signoff/ftr_part.toml --release`` and ``signoff run
signoff/ftr_top.toml --release``, each with its own output folder, gave SIGNOFF PASS with 31
checks each, the record among them (19 of 19 items against this run's runs/signoff.csv).
``make handoff TOP_RUN=top_route_17 PART_RUN=part_route_11`` wrote all 26 views; its manifest
names both sign-off runs as PASS on the two databases' hashes above and the commit as
6b42d66 "-dirty", because the run's ``--record`` had rewritten runs/signoff.csv in the clone
(the only changed file, committed afterwards). ``make handoff-check`` (exit 0) found the top's
LEF outline and 166 pins as in the pin table of release 1.1's LEF
(flow/handoff/ftr_top_pins_release_1_1.csv), and read the top's views back in modes func and
shift at slow and fast, with 164 signal pins the same in LEF and Liberty. The top's Liberty
holds func (which serves mbist) and shift at each corner. The partition's views were written
one corner a session: its output xo_dest[0] leaves clk after 2.350 ns at slow, 1.458 ns at typ
and 0.966 ns at fast (smallest load). Commit 6b42d66 is tagged release-1.2.

Against release 1.1
-------------------

Release 1.1's figures are clean run 6's sign-off (the ECO configuration for the top).

==============================  ==================  ==================  ====================
figure                          release 1.1         release 1.2         change
==============================  ==================  ==================  ====================
partition rows, core            289, 843.36 x       287, 842.40 x       inset 0.48 um sides,
                                1,092.42 um         1,084.86 um         3.78 um south, north
top rows                        289 from y = 0      288 from 3.78 um,   inset 0.48 um sides,
                                                    core full height    3.78 um south
partition placed utilization    52.3%               52.1% over the      -0.2 points
                                                    new core
worst overhang, partition       W 0.24, E 0.24 um   none                checks/outline.py
worst overhang, merged top      W 0.24, E 0.24,     none                checks/outline.py
                                S 0.63 um
partition placed cells          23,398 (flow)       23,786 (sign-off)   +388
top placed cells (sign-off)     21,489              21,673              +184
partition setup / hold          +0.189 / +0.050 ns  +0.171 / +0.059 ns  -18 ps / +9 ps
top setup / hold                +0.107 / +0.065 ns  +0.260 / +0.080 ns  +153 ps / +15 ps
flat skew at slow               0.609 ns            0.668 ns            +0.059 ns (at most 0.8)
IR VDD / VSS, partition         0.311 / 0.299%      0.323 / 0.310%      +0.012 / +0.011 points
IR VDD / VSS, top               0.535 / 0.252%      0.530 / 0.242%      -0.005 / -0.010 points
power, top                      182.10 mW           182.99 mW           +0.89 mW
supply EM, top VDD Metal1       90.4% of its share  65.2%               -25.2 points
supply EM, top VDD Metal5       78.2%               78.6%               +0.4 points
worst capacitance, partition    61.49 fF of 64      54.89 fF            -6.60 fF
worst capacitance, top          42.20 fF of 64      50.26 fF            +8.06 fF
worst slew, top (slow)          2.412 of 2.507 ns   0.457 of 0.595 ns   another pin
DRC, LVS                        clean               clean               none
stricter antenna, worst         200.7               200.1               none
==============================  ==================  ==================  ====================

Setup and hold stay within 20 ps of release 1.1 at both levels, or above it. Three figures moved
the wrong way, none past its limit:

- The partition's IR drops rose by 0.012 and 0.011 points, as in clean run 7: the partition is
  the same layout, with the inset's denser placement the likely cause; not analysed further.
- The top's worst capacitance is the mask SRAM's A_DOUT[5] at 50.26 fF against its Liberty
  limit of 64 fF (13.7 fF of margin against 21.8 in release 1.1). The top's placement moved
  with the inset and the partition's new views, and this output's net came out longer. Read
  afterwards in build/ftr_top/final.odb (a scratch script, not committed): each of the mask
  SRAM's eight outputs drives two loads, its dout_padded register and one gate, which the
  placer put 120 to 150 um south of the SRAM's pin row (y = 487.75 um); the routed nets are 154
  to 228 um long, A_DOUT[5] 216 um and A_DOUT[7] the longest. Release 1.1's database is not on
  this machine, so its nets were not compared.
- The top's VDD Metal5 EM figure rose by 0.4 points, in the north margin's fingers.

The top's worst slew row compares different pins: release 1.1's worst was a pin with a limit
of 2.507 ns, release 1.2's is weight bank 0's A_DIN[22] against the SRAM's 0.595 ns.

The outline
-----------

checks/outline.py read each GDS with its LEF. No shape of any layer lies outside the outline of
the partition, of the top without its partitions, or of the merged top, and every LEF shape
lies inside its SIZE. The clearance of each layer's nearest shape from each edge of the merged
top, as printed by the check in this run (um, 0 where a shape touches the edge):

========  ======================  =========  =========  =========  =========
GDS       layer                   west       east       south      north
========  ======================  =========  =========  =========  =========
1/0       Activ.drawing           0.480      0.310      0.240      56.550
5/0       GatPoly.drawing         0.640      0.610      1.115      57.120
6/0       Cont.drawing            0.640      0.320      0.310      56.620
8/0       Metal1.drawing          0.480      0.060      0.285      56.480
8/2       Metal1.pin              0.480      0.480      0.760      56.480
8/25      Metal1.text             0.725      0.705      3.730      56.695
8/29      Metal1.res              231.345    201.105    166.360    223.060
10/0      Metal2.drawing          0.375      0.105      0          0
10/2      Metal2.pin              32.160     1.920      0          0
10/25     Metal2.text             32.260     2.020      0.360      0.360
10/29     Metal2.res              32.655     2.415      1.135      57.835
14/0      pSD.drawing             0.410      0.410      0.210      56.880
16/0      DigiBnd.drawing         30.240     0          0          56.700
19/0      Via1.drawing            1.345      0.110      0.295      56.605
25/0      SRAM.drawing            30.240     0          0          56.700
29/0      Via2.drawing            0.385      0.110      0.745      0.745
30/0      Metal3.drawing          0          0          0.315      0.315
30/2      Metal3.pin              0          0          0.760      57.460
30/25     Metal3.text             0.360      1.490      1.435      58.135
30/29     Metal3.res              32.955     2.715      1.335      58.035
31/0      NWell.drawing           0.240      0          0          56.310
49/0      Via3.drawing            0.385      2.305      0.325      0.325
50/0      Metal4.drawing          0.380      2.300      0          0
50/2      Metal4.pin              34.500     4.260      0          0
50/25     Metal4.text             35.905     5.665      72.937     0.360
63/0      TEXT.drawing            6.455      0.300      1.035      57.735
66/0      Via4.drawing            0.865      4.370      3.685      0.325
67/0      Metal5.drawing          0.815      0          3.470      0.320
99/31     Recog.diode             5.975      13.615     204.590    140.240
125/0     TopVia1.drawing         1.250      1.240      3.570      1.170
126/0     TopMetal1.drawing       0          0          3.150      0
126/2     TopMetal1.pin           35.600     5.360      1086.420   0
126/25    TopMetal1.text          38.600     8.360      1089.420   6.000
189/4     prBoundary.boundary     0          0          0          0
========  ======================  =========  =========  =========  =========

Integration figures, read afterwards
------------------------------------

doc/integration.rst takes its figures from this run, read afterwards in the run's clone and
build folder without building anything again:

- clock insertion, skew, the partitions' and the top's register ranges and the SRAMs' advance:
  the flat timing check's output in this run's log;
- pin capacitances, clock-tree arcs, the setup, hold and clock-to-output arcs of the slope and
  phase ports and of scan_in and scan_out: the reports of ``make handoff-check``
  (build/handoff/check/ftr_top_*.rpt) and the Liberty views' clock pins; the port-budget
  remainders are computed from them by hand with the flat check's mean arrivals (5.070 ns at
  slow, 2.156 ns at fast);
- pin centres: every signal pin's rectangle in the hand-off LEF, by a scratch script (not
  committed), which gave the ranges in the integration notes' pin table unchanged;
- the north margin's pins, collectors, strap ends and Metal5 fingers: the VDD and VSS special
  wires above the core in build/ftr_top/final.odb, by a scratch OpenROAD script (not
  committed); the fingers are 5.8 to 8.4 um wide;
- scan chains and MBIST: the netlist simulations' logs (chains of 1,461 to 1,466 flops at the
  top, 1,049 and 1,050 in the partition; MBIST done 465 tap_tck cycles after the start);
- IR drops and EM: sign-off's reports and the EM check's output, equal to the hand-off's supply
  reports;
- shift against func views: a scratch comparison of every value under each pin of
  ftr_top_CORNER.lib and ftr_top_shift_CORNER.lib found the same pins and arcs but for
  rst_n, reg_rst_n and tap_trst_n (no arc in shift), and no value moved by more than
  0.00024 ns at any corner;
- the mbist view: flow/handoff/liberty.tcl with SIGNOFF_MODE=mbist and CORNER=slow on
  build/ftr_top/final.odb, in the hand-off's environment, wrote a view that differs from
  ftr_top_slow.lib only in its library name, and ftr_top_mbist.sdc equals ftr_top_func.sdc
  below its header.

Not read again: the clk driving cell's effect on the Liberty arcs (0.051 ns at slow in
top_route_6) and the hand-off test's gaps that the notes' Known limitations list.
