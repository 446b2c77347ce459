Core inset 1
============

Release 1.1's layouts reach outside their outlines, because the core area of both levels equalled
the die and the partitions sit on the top's south edge. Release 1.2 insets the rows
(specification, "Core inset"): one site at the west and east edges, one row at the south edge
and at the partition's north edge, with the banks, the partitions and the south weight SRAM
flush with the outline. Release 1.1's function comes into rtl/ and tb/ in the same change
(rtl_after_freeze.rst). This record covers the development runs in the project's checkout at
commits d8c8db8 to e2d87d8 and the partition ECO of the next commits. It is not the release
run, and the databases here were not handed off.

Release 1.1 against the outline check
-------------------------------------

checks/outline.py was run on release 1.1's partition and top, rebuilt from tag release-1.1 in a
separate clone (the ECO's final.odb has the released hash 2e985b59...). It fails both, as it
should::

   error: GDS shapes reach beyond the outline: west 0.240 um, east 0.240 um
   FAIL: outline ftr_part /var/cache/r11build/ftr_part/final.gds (0.8 s)
   error: GDS shapes reach beyond the outline: west 0.240 um, east 0.240 um, south 0.630 um
   error: LEF shapes reach beyond the outline: south 0.630 um
   FAIL: outline ftr_top /var/cache/r11build/ftr_top_eco/final.gds (1.6 s)

Its per-layer table of the release 1.1 top gives TopMetal1 0.630 um, Metal5 0.310, Metal1 0.220,
pSD 0.180 and Activ 0.150 um below the south edge, and NWell 0.240 um beyond the west and east
edges. It also failed on each of a GDS layer the kit does not name, an unreadable GDS, a missing
top cell, a LEF cut short and a DEF whose outline is 0.02 um off. The kit's 512x32 SRAM layout
draws 235/4, which none of the kit's layer files names; the check takes it by name for the two
SRAM cells that hold it and fails on it anywhere else.

Partition (part_route_9)
------------------------

The first placement with the inset came out at 52.6% and then, with the straps put back at
release 1.1's offsets (design review F1), at 52.7%, outside the floorplan check's 52 +- 0.5
points. The cause was the placer's routability mode, not the inset: it inflated the cells by
13.5% in release 1.1's placement and by 32 to 41% in these, from its own congestion estimate,
while global routing of every one of them had no overflow. The inflation spread the cells and
the repair after legalization added buffers on the longer wires:

======================================  ===========  ===========  ===========  ===========
placement                               release 1.1  inset, 1st   straps back  not routab.
======================================  ===========  ===========  ===========  ===========
routability inflation                   13.5%        32.4%        40.6%        none
long-wire buffers after legalization    1,350        1,468        1,472        n/a
placed cell area (um2)                  315,007      316,645      316,849      313,570
utilization over the core               52.3%        52.6%        52.7%        52.1%
setup at global route (slow)            +0.180 ns    +0.187 ns    -0.408 ns    +0.136 ns
global-route overflow                   0            0            0            0
======================================  ===========  ===========  ===========  ===========

The partition is now placed timing-driven only. Its placed utilization is 52.1% over the new
core (313,570 um2 of cells over 601,666 um2), the figure fixed at RTL freeze. Global routing
used Metal2 to 77.1%, against 78.7% in release 1.1. Detailed routing took 3,432 s against
1,471 s in release 1.1 (27 iterations, the last 12 markers cleared in the stubborn-tiles pass),
and ended with no marker at setup +0.157 ns and hold +0.065 ns. The ECO stage left the route as
it was.

Sign-off of part_route_9 passed 29 checks and failed ``electrical`` on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_sram.u_macro/A_DOUT[14] 64.73 fF (at most 64)

The net runs from bank 1's output to two loads 200 um to the west, which the placer put under
bank 0. repair_design does not count a macro's output pin, and the flow's own capacitance count
passed it. The partition's ECO stage now buffers a bank output whose net reaches 90% of the
banks' 64 fF limit, beside the bank. Five outputs were buffered (part_eco_3a): setup +0.158 ns,
hold +0.065 ns, no marker. Sign-off of that database then failed on a bank input that the ECO's
own routing had lengthened::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_sram.u_macro/A_DIN[2] 0.5977 ns (at most 0.5952)

Its driver is a sg13g2_buf_1 160 um away. The ECO did not reroute that net: in the ECO's
database it still has the first pass's 12 guide boxes, and the flow reads 0.5393 ns at the pin
before and after the ECO. Sign-off's slow-corner extraction reads this net's slew 10.8% above
the flow's, and the flow's own slew check had passed it at 91% of the limit. (An earlier
version of this record said the ECO had rerouted it; the guides above show otherwise.) A second attempt (part_eco_3b, not
committed) also ran repair_design with the partition's margins on the routed database: it
buffered 53 long wires and changed 155 cells on 589 nets, and the reroute left setup at
-1.342 ns. It was dropped, and the committed ECO stage is the first attempt's. The bank input's
slew stays open: the partition does not sign off at this commit.

A third attempt (part_eco_3c, committed and then reverted) buffered every bank input above 85%
of the 0.5952 ns limit beside the bank as well (A_DIN[2] at 0.539 ns, A_DIN[0] at 0.551 ns,
A_BIST_EN at 0.518 ns before the ECO). The ECO itself ended at setup +0.157 ns, hold +0.063 ns
and no marker, but sign-off failed ``electrical`` on the net that now ran from A_DIN[2]'s old
driver to the new buffer::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place9211/X 388.8 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst macro_diode_76/A 2.637 ns (at most 2.507), bank_input_011598/A 2.637 ns (at most 2.507)

The buffer sits beside the bank pin as intended (461.28, 211.68), so the 388.8 fF comes from
the rerouted net between it and its sg13g2_buf_1 driver 190 um away. The trials below show
why: the ECO's incremental global route sends that net round the partition.

Partition ECO trials 4a to 4g
-----------------------------

Each trial ran the partition's ECO stage (flow/ftr_part/route.tcl, ROUTE_STEP=eco) on
part_route_9's routed database (sha256 of route.odb starting c5c89f31) in a build folder of
its own, at 7 or 8 threads. Every one of them strengthened the drivers of the bank inputs above
80% of the 0.5952 ns limit in the flow's reading, in place (A_DIN[0] and A_DIN[2] of bank 3
from sg13g2_buf_1 to buf_4, A_BIST_REN from buf_1 to buf_4, bank 3's A_BIST_EN and bank 0's
A_DIN[21] registers from sg13g2_sdfrbpq_1 to _2), beside the five bank-output buffers of 3a.
The detour count is of rerouted nets whose wire leaves its pins' bounding box by over 50 um,
the check the ECO stage now reports (eco_detours.txt); on trial 4a's database it names
net9210 (338.5 um) and bank 3's bist_dout[15] (116.9 um).

=====  ============================================  =====  ==========================================
trial  change from the one before                    nets   result
=====  ============================================  =====  ==========================================
4a     drivers strengthened, incremental global      231    net9210 338.5 um outside its pins' box,
       route as in 3a                                       0.40 pF of wire, 1.745 ns at A_DIN[2]
                                                            with a buf_4; setup +0.172 ns
4b     4a with a setup target of 0.2 ns              238    detailed routing stopped: DRT-0352,
                                                            input route guides congested
4c     4a without the first pass's layer             231    the same two detours, to the um
       adjustments in the ECO
4d     4c, then a second, full global route with     231    4 gcells over by one Metal3 track beside
       the adjustments                                      bank 3's pins; stopped by the flow's
                                                            overflow check
4e     4c, and a bank that only had an output        28     the same two detours
       reconnected keeps its other nets' wires
4f     4e with the layer adjustments                 28     the same two detours
4g     4f with one full global route of the          28     no congested gcell, no marker, no detour,
       nets without wires, no incremental mode              setup +0.170 ns, hold +0.059 ns (fast),
                                                            no bank pin over its share
=====  ============================================  =====  ==========================================

The detour came from the incremental global router: its guides for net9210 covered x = 0 to
626 um and y = 187 to 583 um (112 boxes), against the first pass's 12 boxes between the driver
and the pin. In 3a the banks with a buffered output counted as changed cells, so every pin net
of banks 1 and 3 lost its wire (231 nets for 12 changed cells); with the new rule only nets
whose pins changed do. Trial 4g's code is the committed ECO stage (commit 8c0153a). Its
database went through the finishing stage and the partition's sign-off, without recording: 30
checks passed, ``electrical`` among them (worst slew 0.4577 ns at bank 3's A_BIST_WEN, worst
capacitance 54.89 fF at bank 1's A_DOUT[15]), with setup +0.1713 ns and hold +0.0589 ns. Only
``record`` failed, against release 1.1's row in runs/signoff.csv (1,392 excepted endpoints
against 1,404, from the overrun change's RTL). Clean run 7 (clean_7.rst) then rebuilt the same
partition from a fresh clone and signed it off.

Top (top_route_14)
------------------

The top was built on part_route_9's views. The partition's LEF has release 1.1's pins, all 34
supply pins among them: flow/handoff/pin_table.py wrote the same table from both LEFs. The
north margin's five taps have release 1.1's
fingers and cuts (1,020, 1,056, 1,440, 1,104 and 1,104 TopVia1 cuts under the VSS pins), and
its rows run from 3.78 um. Global routing read -0.217 ns at the crossbar's inputs from the
partitions (release 1.1: +0.144 ns), detailed routing -0.256 ns and -0.028 ns of hold, and the
two ECO rounds took it to +0.113 and then +0.176 ns with hold +0.068 ns and no marker.

Sign-off of the top passed 29 checks, DRC (1,097 s) and LVS among them, and failed only
``levels``, because the partition's run of part_route_9 had failed. In the same ``make
signoff`` the stricter antenna deck passed on both GDS, the netlist simulations passed (scan
shift of every chain, four-state, MBIST through the TAP), and every own check passed: flat
timing of every mode at both corners, supply EM, the IR shares, the floorplan of both levels
(52.1% placed), the sizing rule, and the outline check on the partition, the top and the
merged top::

   PASS: outline ftr_part build/ftr_part/final.gds (0.6 s)
   PASS: outline ftr_top build/ftr_top/final_unmerged.gds (0.8 s)
   PASS: outline ftr_top build/ftr_top/final.gds (1.0 s)

Its clearance table for the merged top shows what still touches the outline (0 um): NWell at
the south and east edges (the SRAMs), Metal2 and Metal4 at the south and north edges and
Metal3 at the west and east edges (signal pins and the SRAMs' pins), Metal5 at the east edge
(P3's bank grid) and TopMetal1 at the west, east and north edges (the margin's collectors and
the supply pins). The nearest TopMetal1 to the south edge is 3.15 um away, Metal1 0.285 um,
pSD 0.210 um and Activ 0.240 um.

Before and after
----------------

Release 1.1's figures are clean run 6's sign-off (the ECO configuration for the top), release
1.2's are the sign-off runs of part_route_9 and top_route_14 above.

==============================  ==================  ==================  ====================
figure                          release 1.1         development 1.2     change
==============================  ==================  ==================  ====================
partition rows, core            289, 843.36 x       287, 842.40 x       inset 0.48 um sides,
                                1,092.42 um         1,084.86 um         3.78 um south, north
top rows, core                  289 from y = 0      288 from 3.78 um    inset 0.48 um sides,
                                                                        3.78 um south
partition placed utilization    52.3%               52.1%               -0.2 points
worst overhang, partition       W 0.24, E 0.24      none                checks/outline.py
worst overhang, merged top      W 0.24, E 0.24,     none                checks/outline.py
                                S 0.63 um
partition placed cells          23,398              23,781 (sign-off)   +383
top placed cells (sign-off)     21,489              21,716              +227
partition setup / hold          +0.189 / +0.050 ns  +0.157 / +0.065 ns  -32 ps / +15 ps
top setup / hold                +0.107 / +0.065 ns  +0.176 / +0.068 ns  +69 ps / +3 ps
IR VDD / VSS, partition         0.311 / 0.299%      0.310 / 0.323%      VSS +0.024 points
IR VDD / VSS, top               0.535 / 0.252%      0.535 / 0.250%      none
power, top                      182.10 mW           183.14 mW           +1.04 mW
worst capacitance, top          42.20 fF            55.47 fF            +13.27 fF
DRC, LVS                        clean               clean (top)         partition: see above
==============================  ==================  ==================  ====================

The partition's setup margin is 32 ps below release 1.1's, more than the 20 ps that the change
may cost. Its worst path, into a bank's write data register, is a different placement's; the
ECO stage keeps a 0.1 ns setup target and did not act on +0.157 ns. The top's worst capacitance
rose because its mask SRAM's A_DOUT[7] net is longer in the new placement (55.47 of 64 fF); it
passes. Both are listed as open in the README until the release run.

Not run or not settled here
---------------------------

- The partition's sign-off after the ECO of part_eco_3a failed on one bank input's slew
  (above); the ECO of part_eco_4g, committed in 8c0153a, passes it. The top's runs here were
  built on part_route_9's views, before any ECO; clean run 7 built the top on part_eco_4g's.
- runs/signoff.csv kept release 1.1's rows during these runs; clean run 7 recorded its own.
- No release: clean run 7 (clean_7.rst) failed the own flat timing check, so release 1.2 had
  no release run and no hand-off then. Clean run 8 made both (clean_8.rst).
