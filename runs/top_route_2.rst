Top, second run to GDS
======================

This run built ``ftr_top`` again from its synthesis to a routed GDS, with the RTL changes of
runs/rtl_after_freeze.rst and the stages of commit 80c575f (eight threads for placement to
routing). It read the routed partition's views of part_route_2, where the first run had read
the placed partition's estimate views. The final database is the routed one: the ECO stage
ran through but made hold and the clock worse, so its result was not taken (see below).
Timing is at the slow corner for setup and the fast corner for hold. The routed column reads
the flow's extraction with sign-off's capacitance scaling (1.12 at slow, 0.88 at fast).

==============================  ==========  ==========  ============  ==============  ==============
figure                          placement   clock tree  global route  routed          ECO (not used)
==============================  ==========  ==========  ============  ==============  ==============
cells                           17,536      18,612      18,990        18,990          19,083
cell area (um2)                 332,634     357,348     361,967       361,967         363,083
setup WNS, slow (ns)            -0.070      +0.186      +0.057        -1.187          -0.661
setup TNS, slow (ns)            -0.070      0           0             -34.43          -6.50
hold WNS, fast (ns)             ideal       +0.046      +0.025        -0.041          -0.257
clock mean at registers (ns)    ideal       5.149       5.543         5.566           5.084
clock spread, slow (ns)         ideal       0.311       0.638         0.920           1.055
overflow (gcells)               n/a         n/a         0             n/a             0
router markers                  n/a         n/a         n/a           0               0
stage time (s)                  291         358         374           1,444           about 2,300
==============================  ==========  ==========  ============  ==============  ==============

The clock spread counts the top's 3,115 registers and each partition's register mean, taken as
its clock pin's arrival plus the partition's own 1.75 ns.

Causes and fixes
----------------

The routed views give the partitions' clock pins a load of one buffer, where the estimate
views of top_route_1 hung the whole unbuffered clock net of the placed partition on the pin
(about 1.9 pF, 1.6 ns of slew). After the tree, the partitions' register means sat within
0.06 ns of the top's, against 1.4 ns apart in top_route_1.

A first try of this run split every net beyond 300 um in repair_design. That added 4,828
buffers (RSZ-0065 gives 1,471 um as the best repeater distance), setup at placement fell to
-0.455 ns, and global routing had not converged after 50 congestion iterations and a second
round without the clock rules. The run was stopped and nets are now split beyond 1,500 um
only.

The top's registers arrive 0.4 ns later at global route than the tree's placement estimate
gave, while the partitions' clock pins move by 0.13 ns. The trunks were balanced on that
estimate, so the partitions end 0.16 to 0.34 ns early after routing, and the registers behind
the MBIST clock gate 0.38 ns late. That spread (0.92 ns against the 0.8 ns target) and long
routed nets (a scan flop driving 279 fF, 1.75 ns of slew) make the setup miss of the routed
database. The trunks should be balanced again at global route, on its parasitics; that is not
built yet.

The ECO stage repaired 131 nets electrically, resized 22 cells and added 35 hold buffers,
reaching +0.105 ns setup and +0.054 ns hold on its estimates, then routed the level again.
Its rerouted clock made things worse: the spread rose to 1.055 ns, and the clock net of one
weight SRAM took a longer course (796 ps of slew at its A_CLK pin at slow), so hold fell to
-0.257 ns. The routed database was kept as final. The ECO's result is kept outside the
repository for reference only.

Scan now runs from scan_in[k] into chain k mod 2 of partition k div 2 and on through 397 to 401
top flops to scan_out[k], with one lockup latch. Seventeen clock buffers went in for registers
over 200 um from their driver.

Not run or not checked here: the stricter antenna deck of ``signoff help closing``.
