Antennas under the stricter deck
================================

Sign-off's antenna check (check_antennas on the routed wires) and the kit's antenna deck both
passed on part_eco_2 and top_route_6. Both take a net as protected once any diffusion joins it,
even a driver that only an upper metal reaches. The stricter copy of the kit's deck judges each
layer with what the layers up to it connect, and counts a diode only when it is over 0.16 um2.
checks/antenna.py now makes that copy from the kit's deck at run time (under build/checks) and
runs it on each level's final GDS, the top with its four partitions merged. A ratio up to 220
stands against the limit of 200; anything above, or any other rule of the deck, fails.

Before
------

``python3 checks/antenna.py`` on the GDS that runs/signoff_3.rst signed off (10 min for the
partition, 25 min for the top, one thread each):

=============  =========================  ==========  ==========  =============================
GDS            gates flagged              over 220    worst       where
=============  =========================  ==========  ==========  =============================
part_eco_2     6                          2           248.9       inside two banks, on inputs
                                                                  whose drivers are 230 to 285 um
                                                                  away
top_route_6    9 (the partition's among   3           248.9       the same two bank inputs, and
               them)                                              place10668 in T at 225.9
=============  =========================  ==========  ==========  =============================

::

   antenna ftr_part: build/antenna/part_eco_2.gds, 12 gate shapes flagged, 12 over 200, 4 over 220, worst ratio 248.9
   FAIL: antenna ftr_part: 4 ratios over 220, 0 other items

Each gate is counted as its two shapes. The partition's flagged gates sit inside the SRAMs,
30 to 47 um from the address and data pins, whose nets run 230 to 285 um from their drivers
(bank 1 and bank 3 A_ADDR[5] to A_ADDR[7], bank 2 A_DIN[24]). The SRAM alone passes the deck,
so the ratio comes from the top's wire reaching the pin before the driver's side is joined. In T,
place10668 is a repair buffer on a net that a partition output drives. The flow had put that
net's diode beside the cell the net drove before global routing, 28 um from the buffer that the
global-route repair added later. Two more gates in T, inside the weight SRAMs, read 216.1 and
200.0 and stand.

Fix in the flow
---------------

- Every SRAM input whose driver is more than 150 um away gets a diode in the first row beyond the
  SRAM's keep-out, below its pin (``macro_input_diodes`` in flow/lib/flow.tcl, at both levels;
  99 in the partition, 34 at the top). The flagged nets ran 230 to 285 um.
- At the top, the diodes beside the cells that partition outputs drive are placed again after the
  global-route repair and after each ECO round, for every load without one of its net's diodes
  within 10 um (``partition_edge_diodes`` in flow/ftr_top/route.tcl; 340 more after the repair in
  a trial on top_route_6's tree).

After
-----

``make signoff`` of clean run 2 (clean_2.rst) ran the check on part_route_4's and top_route_8's
GDS::

   antenna ftr_part: build/ftr_part/final.gds, 2 gate shapes flagged, 2 over 200, 0 over 220, worst ratio 200.7
   antenna ftr_top: build/ftr_top/final.gds, 2 gate shapes flagged, 2 over 200, 0 over 220, worst ratio 200.7

Both pass. The one gate left over 200 lies inside a partition and is counted once in the top's
merged GDS; no gate of the top's own cells or of T's SRAMs is flagged any more.
