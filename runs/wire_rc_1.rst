Top routing: placement buffers and the routing layers' capacitance
==================================================================

Clean run 2's top (top_route_8) met setup after the tree (+0.060 ns) and nearly at global route
(-0.031 ns), then read -0.598 ns extracted and -0.862 ns after two ECO rounds. The top was rebuilt
as a trial (top_route_9) from clean run 2's floorplan and part_route_4's views, with the
scripts of commits cc3ddba and 76c3d5c, to find out where the slack went. The trial ran at four
to eight threads, so its figures predict a clean run's only roughly.

Buffers kept from timing-driven placement
-----------------------------------------

top_route_8's worst path at placement ran from an edge lane's stage_phi register through the
x-difference subtractor into u_xbar.xi_data0. Its cells lay within 200 um of each other in T,
yet 17 of its 45 stages were buffers named place*, one after nearly every gate of the carry
chain, which cost about 3.5 ns::

   _21216_/Y (sg13g2_nand3_1)   2.024
   place8792/X (sg13g2_buf_8)   2.211
   _21221_/Y (sg13g2_nand3_1)   2.371
   place8734/X (sg13g2_buf_2)   2.584
   ...
   -1.951   slack (VIOLATED)

The placement log shows where they came from: the first timing-driven pass ran at an overflow
of 0.63, while the cells were still bunched, and kept its repair ("virtual: false", "keep
resizer changes at: 1"), 4,956 new gcells. global_placement now runs with
-keep_resize_below_overflow 0, so that its repairs only weigh nets, and repair_design after
placement buffers the placed netlist. Placement went from -1.951 to -0.941 ns, the tree stage
from +0.060 to +0.083 ns, and global route from -0.031 to +0.158 ns. The placement stage also
took 282 s instead of 492.

Capacitance of the routing layers
---------------------------------

The trial's detailed route then read -0.976 ns against +0.158 ns at global route. Its worst
path had a nor2b_1 driving 212 fF through a 570 um net that global routing had estimated at
128 fF. Over all signal nets, the extracted wire capacitance came out at 1.42 to 1.52 times the
global-route estimate for nets over 50 fF (median), and lower for short nets.

The estimates use the platform's layer values, a correlation on small blocks. They give Metal5,
which carries half of the top's signal wire, 0.086 fF/um and TopMetal1 none at all.
flow/wire_rc_fit.py fits capacitance per micron on each layer to the trial's extraction (wire
capacitance of 18,745 routed signal nets at slow, against their routed length on each layer,
taken from the DEF), run as ``make wire-rc-fit``:

==========  ==========  ==============  ===========
layer       length um   platform pF/um  fit pF/um
==========  ==========  ==============  ===========
Metal2      266,829     1.691e-04       1.349e-04
Metal3      481,543     1.828e-04       1.815e-04
Metal4      373,880     1.665e-04       2.006e-04
Metal5      1,117,403   8.574e-05       1.636e-04
TopMetal1   18,256      none            1.427e-04
==========  ==========  ==============  ===========

On nets over 50 fF the extracted capacitance reads 1.68 times the platform's estimate (median;
10th and 90th percentiles 1.03 and 2.25) and 1.06 times the fit's (0.67 and 1.33). A fit on
nets over 20 fF alone gives the same values within 1% except Metal2 (1.20e-04).

The top's global-route and ECO stages now set the fitted values (Metal2 keeps the platform's
higher one) in flow/ftr_top/route.tcl. Placement and the tree keep the platform's, since the
tree's targets allow for the routed growth that they measured with them. The partition, which
signs off, is unchanged.

Result
------

===========================  ============  ============  ============
stage (setup at slow, ns)    top_route_8   trial, before  trial, after
===========================  ============  ============  ============
placement                    -1.951        -0.941        -0.941
after the tree               +0.060        +0.083        +0.083
global route, first          -0.221        -0.762        -1.269
global route, repaired       -0.031        +0.158        +0.144
detailed route, extracted    -0.598        -0.976        +0.016
===========================  ============  ============  ============

With the fitted values global routing starts 0.5 ns worse and the repair, which now sees the
long nets as they will route, takes it to +0.144 ns; the extracted route then reads +0.016 ns,
with hold +0.017 ns at fast. Fifteen drivers, most of them on the weight store's broadcast
buses, read 300 to 330 fF extracted, for the ECO to repair.

The ECO rounds
--------------

The trial's first ECO round (capacitance limit 270 fF) found 188 drivers over it, inserted 65
buffers, skewed five crossbar registers by a buf_2 each (within the new bound), repaired hold
to +0.081 ns, added 494 partition-edge diodes and rerouted 1,734 nets of 911 changed cells. It
read setup +0.044 ns and hold +0.075 ns, but 205 drivers over 270 fF, up to 720 fF, and the
second round (sizing only) left 178, up to 780 fF. Sign-off's limit is 300 fF, so the trial
would fail its capacitance check.

The caps did not come from the repair. Comparing the route's extraction with the round's, 113
nets grew by more than half and by more than 50 fF, most of them the weight store's buses to
P0 and the buffers that drive them: net15140 (wire15141 to u_part0/xi_data1[9]) went from 109
to 584 fF, its Metal5 from 939 to 3,592 um. Its pins did not move. Its global-route guides in
the ECO's database reach x = 7 um, across the whole of P0 and back, while the partition pin
lies at x = 873 um. Rerouting that net alone in a scratch session (global_route
-start_incremental, its wire destroyed, -end_incremental, partitions as cover cells as in the
flow) gave guides that end at the pin (westmost x = 871 um). The detour therefore comes from the
incremental global route of the 1,734 nets together, most of them in the 35 um channels beside
the partitions. A scratch ECO with detailed_route in place of eco_detailed_route gave the same
figures to the last digit, so the detailed router only follows the guides. Clean run 2's ECO
shows the same effect on a smaller scale: 73 nets grew by more than half. That may account for
much of the 0.36 ns that its first round lost, which was not traced path by path.

Two scratch ECO rounds on the same route (not committed) narrowed the cause down to the
diodes that the round adds beside the partitions:

=====================================  ===========  ===========  ============
first ECO round on the trial's route   as run        no new       diodes moved
                                                     diodes       where free
=====================================  ===========  ===========  ============
new partition-edge diodes              494          0            456 (38 moved)
cells changed / nets rerouted          911 / 1,734  417 / 1,435  885 / 1,752
nets grown by half and by 50 fF        113          17           120
setup, slow (ns)                       +0.044       +0.016       n/a
hold, fast (ns)                        +0.075       +0.073       n/a
worst cell driver (fF)                 720          420          n/a
=====================================  ===========  ===========  ============

Without the round's diodes only 17 nets grew, but a round without them leaves the new nets at
the partition pins unprotected against the antenna rule, and a repair buffer still drove 420 fF
over a long net. Moving a diode that a split had left on the driver's side to the net that now
reaches the pin served only 38 of the places, and the detours came back with the 456 new ones.
Why the new diodes send the incremental global route over P0 is not known yet.

What the ECO needs next is to reroute less: no hold or electrical buffer on a partition-edge net
unless its miss needs it, no diodes added in a round unless a new load needs one, and a check
after the incremental global route that no rerouted net's guides reach far beyond its pins'
box, which stops the round. That has not been written or run yet. Clean run 3 carries the
placement and wire-capacitance changes above with the ECO as it stands.

===========================  ==========  ==========  ==========
trial (top_route_9)          route       ECO         ECO 2
===========================  ==========  ==========  ==========
setup, slow (ns)             +0.016      +0.044      +0.021
hold, fast (ns)              +0.017      +0.075      +0.068
drivers over the limit       15 of 300   205 of 270  178 of 270
worst capacitance (fF)       330         720         780
cell area (um2)              376,738     377,963     379,748
===========================  ==========  ==========  ==========
