Top, third run to GDS
=====================

This run took the placed database of top_route_2 through a new clock tree, global and detailed
routing to GDS (flow of commit ef922dc, eight threads). Its routed database, without the ECO,
went to sign-off (signoff_2.rst, first top run); top_route_4 then replaced it. The partition's routed
views of part_route_2 were read with sign-off's capacitance scaling.

Cause and fix
-------------

In top_route_2 the top's registers arrived 0.40 ns later after routing than the tree's
placement estimate had said, and the partitions' clock pins 0.13 to 0.18 ns later. The clock
stage now allows for that growth: it aims the top's registers at 5.1 - 0.40 ns and the
partitions' pins 0.25 ns later than before against the top. After routing the means came out
where the specification puts them.

==============================  ============  ============
figure (slow, routed)           top_route_2   top_route_3
==============================  ============  ============
clock mean at registers (ns)    5.566         5.157
partitions from the top's mean  -0.34..-0.16  -0.11..-0.04
clock spread (ns)               0.920         0.741
setup WNS (ns)                  -1.187        -1.144
setup TNS (ns)                  -34.43        -29.71
hold WNS, fast (ns)             -0.041        +0.002
router markers                  0             0
cells                           18,990        18,942
==============================  ============  ============

The registers behind the MBIST clock gate still arrive 0.34 ns after the top's mean (5.496 ns
against 5.157 ns), since the tree builder balances that gated branch only coarsely, and they
set most of the spread. Setup still misses by 1.14 ns. The worst paths run from those late
registers and along long routed nets into the crossbar; the ECO's repair with routed
parasitics, which removed about half of that miss in top_route_2, could not be kept there
because its reroute disturbed the clock. Closing the top therefore needs the MBIST branch
balanced and an ECO that leaves the clock nets' wires alone.

The clock stage took 382 s, global routing 295 s and detailed routing with one antenna round
1,264 s.
