Top, fourth run to GDS
======================

This run took the floorplan of top_route_3 through the power grid, placement, clock tree and
routing to GDS again (flow of commit 4693fce, eight threads), without the ECO. It is the top
that the last sign-off run read (signoff_2.rst, second top run). It carries two fixes found
by the sign-off of top_route_3:

- The north margin was rebuilt. The Metal5 VSS collector is now two bands with a 3 um slit,
  bridged every 100 um, where one 54.7 um shape had broken Slt.c.M5. The supply pins and the
  centres of the margin's TopVia1 arrays sit on the 5 nm grid. Ten supply pin pairs, each pin
  28 um wide, replace the five 12 um pairs, since each VSS drop had carried a fifth of the
  top's current (442% of the Metal5 share of the EM limit) and VSS dropped 1.018%.
- Scan chains end on a register of the partitions' clock. Chain 7 had ended on the register
  port's reset synchronizer; it now ends in clk with two lockup latches.

==============================  ==========  ==========  ============  ==============
figure                          placement   clock tree  global route  routed
==============================  ==========  ==========  ============  ==============
cells                           17,549      18,591      18,921        18,921
cell area (um2)                 333,095     357,264     360,937       360,937
setup WNS, slow (ns)            +0.313      +0.165      +0.010        -0.633
setup TNS, slow (ns)            0           0           0             -5.787
hold WNS, fast (ns)             -0.246      +0.050      +0.052        -0.004
clock mean at registers (ns)    ideal       4.779       5.159         5.198
clock spread, slow (ns)         ideal       0.376       0.536         0.710
overflow (gcells)               n/a         n/a         0             n/a
router markers                  n/a         n/a         n/a           0
stage time (s)                  203         320         276           1,268
==============================  ==========  ==========  ============  ==============

The routed column reads the flow's extraction with sign-off's capacitance scaling. The clock
stage's allowance for the routed tree (top_route_3.rst) held again: the partitions' register
means ended within 0.07 ns of the top's mean of 5.198 ns. The registers behind the MBIST clock
gate still arrive 0.36 ns after that mean. Setup missed by less than in top_route_3
(-0.633 ns against -1.144 ns). The placement differs from that run's through the new chain ends,
and the long routed nets with it; no repair on extracted parasitics has been made in either.
