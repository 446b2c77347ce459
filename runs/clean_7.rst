Clean run 7: make signoff from commit 8c0153a (core inset)
=========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 8c0153a with an empty build folder,
from 23:08:52 to 01:21:20 UTC (132 minutes) on the machine of 15 cores, and the lock was
compared at both levels. The commit holds release
1.1's function in rtl/ and tb/, the core inset of both levels and the partition ECO of
inset_1.rst (trial part_eco_4g). The partition is part_route_10 and the top top_route_15 in
runs/README.rst. The run is not a release: its make signoff ended with exit status 2, because
the own flat timing check failed (below).

Steps
-----

========================  ========  ============================================================
step                      result    figures
========================  ========  ============================================================
sign-off, ftr_part        PASS      30 checks, lock compared; setup +0.1713 ns, hold +0.0589 ns,
                                    IR VDD 0.323% / VSS 0.310%, 41.22 mW, DRC 493 s
sign-off, ftr_top         PASS      30 checks, lock compared, ``levels`` on the partition's run;
                                    setup +0.1340 ns, hold +0.0626 ns, IR VDD 0.548% / VSS
                                    0.246%, 183.35 mW, DRC 861 s
stricter antenna          PASS      top worst ratio 200.1 (2 gates over 200, none over 220);
                                    partition none flagged
netlist sims              PASS      scan shift of every chain, four-state, MBIST through the TAP
                                    (19 SRAMs done and passed)
own: supply EM            PASS      top VDD Metal1 66.8% of its share, Metal5 78.6%, TopVia1
                                    32.1%, TopMetal1 36.3%; partition VDD Metal1 39.1%
own: IR shares            PASS      VDD 0.871% summed (1.089% at 1.25 times), VSS 0.555%
own: floorplan            PASS      partition 52.1% placed, 56.9% finished; channels 35.04 um
own: sizing rule          PASS      MULTIPLIERS 1 (18,050 cells against 29,852)
own: outline              PASS      partition, top unmerged and merged top: no shape and no LEF
                                    shape outside the outline
own: flat timing          FAIL      func at slow: skew 1.029 ns over 11,632 registers, against
                                    the specification's 0.8 ns; func, shift and mbist at fast:
                                    hold -0.001 ns
========================  ========  ============================================================

The partition's sign-off figures equal those of trial part_eco_4g's database in the
development checkout (inset_1.rst): the routed partition of this run has the same sha256 as
part_route_9's (6bf965be...), and its ECO made the same 10 changes on the same 28 nets, with no
congested gcell and no detour. runs/signoff.csv is this run's record of both levels.

The flat timing failure
-----------------------

checks/flat_timing.tcl reads both levels' netlists with sign-off's extraction of each. At the
slow corner it gave::

   clk at 11632 registers, slow: mean insertion 5.119 ns, skew 1.029 ns
     top        3236 registers  mean 5.326  min 4.982  max 5.750 ns
     u_part0    2099 registers  mean 4.928  min 4.721  max 5.172 ns
     u_part1    2099 registers  mean 4.982  min 4.775  max 5.226 ns
     u_part2    2099 registers  mean 5.124  min 4.918  max 5.368 ns
     u_part3    2099 registers  mean 5.122  min 4.915  max 5.366 ns
   FAIL: skew 1.029 ns at slow is over 0.8 ns

and at the fast corner, in each mode, one top path from u_slope_in's registers into
u_slope_in.word_data[0][33]_reg/D at -0.001 ns of hold. Sign-off's own clock checks at the top
passed (its skew figure, over the top's registers with the partitions' views, is 0.768 ns).

The top's own tree is wider than in the development run top_route_14, which the flat check
passed with 0.743 ns. The flow's reports give the top's register skew at slow as:

======================  ==============  ==============
stage                   top_route_14    top_route_15
======================  ==============  ==============
after the tree          0.362 ns        0.480 ns
global route            0.424 ns        0.747 ns
detailed route          0.403 ns        0.717 ns
last ECO round          0.458 ns        0.768 ns
======================  ==============  ==============

The latest top registers are the weight store's read-data registers on the clk_regs branch
(5.696 ns at the routed stage, against 5.241 ns for the latest in top_route_14). The tree's
buffers of that branch moved: clkbuf_0_clk_regs and the two below it sit at y = 620 to 624 um,
north of the mask SRAM (y = 487.62 to 606.40 um), while the branch's root clkbuf_regs_0_clk
stays at y = 472.50 um south of it; in top_route_14 all four sat at y = 472.50 um. The root now
drives 0.067 pF against 0.009 pF. The two runs differ only in the partition's views (part_eco_4g
against part_route_9 before its ECO), which moved the top's placement and so the tree. The
cause of the buffers' placement was analysed in top_tree_1.rst, and nothing in the
flow bounds the flat skew: the ECO's useful skew is bounded by the top's own latest register
only.

The top's ECO rounds
--------------------

The detailed route read -0.300 ns. The first ECO round changed 543 cells and routed 1,940 nets
again, with the incremental global route: 66 of them ended with guides over 100 um beyond their
pins, and setup fell to -0.430 ns. The second round, by resizing alone, ended at +0.134 ns and
hold +0.063 ns with no marker. As in every release, both rounds route the top's clock nets with
a non-default rule again (61 in top_route_14's routed database): the global router's start in a
new session routes the whole top and writes every net's guides, the trunks' wires then no
longer lie in them, and the detailed router lost their connections there in top_route_6's
second round (DRT-0206), so eco_route takes their wires off.

A trial on this run's routed top (top_eco_2a in runs/README.rst, not committed; the partition's
ECO routing applied to the top: no incremental start, a full global route of the nets without
wires, and only changed nets of a reconnected partition or SRAM) changed 354 cells on 1,005
nets and ended its first round at -0.041 ns with hold -0.020 ns; 79 rerouted nets still had
guides over 100 um beyond their pins. Its second round read setup +0.195 ns and hold -0.047 ns.
It was neither finished nor signed off.

Against release 1.1
-------------------

Release 1.1's figures are clean run 6's sign-off (the ECO configuration for the top).

==============================  ==================  ==================  ====================
figure                          release 1.1         clean run 7         change
==============================  ==================  ==================  ====================
partition rows, core            289, 843.36 x       287, 842.40 x       inset 0.48 um sides,
                                1,092.42 um         1,084.86 um         3.78 um south, north
top rows                        289 from y = 0      288 from 3.78 um,   inset 0.48 um sides,
                                                    core full height    3.78 um south
partition placed utilization    52.3%               52.1%               -0.2 points
worst overhang, partition       W 0.24, E 0.24 um   none                checks/outline.py
worst overhang, merged top      W 0.24, E 0.24,     none                checks/outline.py
                                S 0.63 um
partition placed cells          23,398 (flow)       23,786 (sign-off)   +388
top placed cells (sign-off)     21,489              22,189              +700
partition setup / hold          +0.189 / +0.050 ns  +0.171 / +0.059 ns  -18 ps / +9 ps
top setup / hold                +0.107 / +0.065 ns  +0.134 / +0.063 ns  +27 ps / -2 ps
flat skew at slow               0.609 ns            1.029 ns            over the 0.8 ns target
IR VDD / VSS, partition         0.311 / 0.299%      0.323 / 0.310%      +0.012 / +0.011 points
IR VDD / VSS, top               0.535 / 0.252%      0.548 / 0.246%      VDD +0.013 points
power, top                      182.10 mW           183.35 mW           +1.25 mW
supply EM, top VDD Metal1       90.4% of its share  66.8%               -23.6 points
supply EM, top VDD Metal5       78.2%               78.6%               +0.4 points
worst capacitance, partition    61.49 fF of 64      54.89 fF            -6.60 fF
worst capacitance, top          42.20 fF of 64      55.29 fF            +13.09 fF
DRC, LVS                        clean               clean               none
stricter antenna, worst         200.7               200.1               none
==============================  ==================  ==================  ====================

Setup and hold stay within 20 ps of release 1.1 at both levels. The IR drops moved by up to
0.013 points, which is inside the budget (own IR shares pass) but above release 1.1's; the
denser placement of the inset partition is the likely cause and was not analysed. The top's
worst capacitance is the mask SRAM's A_DOUT[7], whose net is longer in the new top placement,
as in top_route_14. The top's Metal5 EM figure rose by 0.4 points.

Not done
--------

- No release run, no hand-off and no tag: the flat timing check failed, so release 1.2 is not
  made from this commit.
- The integration notes keep the limitation on shapes below the south edge, since no release
  has the inset yet; the outline check's clearance table of this run is in
  build/checks/outline.txt of the run and is not quoted in the notes.
