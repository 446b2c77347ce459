Partition ECO: global routing of the rerouted nets (part_eco_6k, part_eco_6d)
==============================================================================

Clean run 18's first ECO round (runs/clean_18.rst) repaired the routed partition from -0.130 ns
on the resizer's estimate to +0.109 ns, by 6 resized cells and 2 pin swaps on 40 nets, and read
-1.521 ns after its detailed route. This record finds where the loss came from and compares
two ways of routing the changed nets again. Both runs are the first ECO round
(``ROUTE_STEP=eco``, 4 threads) on clean run 18's routed database, each in a development build
folder of its own, with the setup repair's buffer removal off (runs/eco_routes_1.rst); their
repair was the same as clean run 18's to the cell. Each ran from a working tree of fb1d58f whose
flow/ftr_part/route.tcl had the change that the named commit then made, comments aside.

Where the loss came from
------------------------

The resizer upsizes a cell in place, and the legalizer, with every unchanged cell locked, moves
it to the nearest free site that fits. Two of the round's cells moved one row:

===================  ===================  ===================  =========================
cell                 routed database      after the round      its output net
===================  ===================  ===================  =========================
``wire10765``        buf_4 (554.40,       buf_8 (545.76,       ``net10764``
                     521.64)              536.76)
``_32582_``          nor3_1 (356.64,      nor3_2 (357.60,      ``_09860_``
                     502.74)              517.86)
===================  ===================  ===================  =========================

Their nets were routed again. The global router counts the wires that stay as used, and around
the banks' write data it found gcells over capacity that the first detailed route had routed
through: 59, then 51 without the layers' reserve. Its rip-up and reroute sent 7 of the 40 nets
89 to 326 um outside their pins' box, and the detailed router kept to those guides. Wire
lengths, summed from each database's wires:

=========================  ==============  ===============  ==============  ==============
net (driver)               routed (um)     clean run 18     part_eco_6k     part_eco_6d
                                           round 1 (um)     (um)            (um)
=========================  ==============  ===============  ==============  ==============
``_00704_`` (_32384_)      215.2           559.1            556.9           272.2
``net10764`` (wire10765)   478.7           236.8            236.8           274.2
``_09860_`` (_32582_)      132.0           1,089.5          118.6           125.2
``_08822_`` (_31449_)      147.5           180.1            177.2           156.7
=========================  ==============  ===============  ==============  ==============

The two runs
------------

- part_eco_6k (commit d895275's ECO): each rerouted net whose earlier guides still covered
  every one of its pins got those guides back after the global route, and the rest kept the
  global router's. 27 of the 40 nets kept their earlier guides. ``_00704_`` was not among them,
  since ``wire10765`` had left its gcell, and it and ``net7263`` still came back 138 and 165 um
  outside their pins' box.
- part_eco_6d (commit 58cfc5c's ECO): the rerouted nets were routed once without the layers'
  reserve and without rip-up (``global_route -congestion_iterations 0 -allow_congestion``), so
  each took its pattern route across the congested gcells, and the detailed router resolved
  them.

===================  ==========  ==========  ==========  =======  ========  ========  ========
round 1              WNS (ns)    TNS (ns)    hold (ns)   markers  congested detoured  time (s)
                                                                  gcells    nets
===================  ==========  ==========  ==========  =======  ========  ========  ========
clean run 18         -1.521      -3.607      +0.045      0        51        7         5,022
part_eco_6k          -0.831      -1.192      +0.045      0        51        2         6,100
part_eco_6d          -0.167      -0.167      +0.030      0        82        0         5,499
===================  ==========  ==========  ==========  =======  ========  ========  ========

Clean run 18's round ran at 8 threads beside a clean run of fb1d58f (stopped at 02:26 in its
detailed route, not recorded); the two development runs ran at 4 threads, beside each other and
a clean run of d895275 (stopped at 04:14 in its detailed route, not recorded).

All three worst paths end at a bank's write-data register. In part_eco_6k and part_eco_6d it is
``xi_data0[17]`` to ``g_bank[1].u_sram.wr_data[17]_reg``, where ``_32384_`` (nand3_1) drives
``_00704_`` into the upsized ``wire10765``: 0.130 pF and 1.495 ns in part_eco_6k, 0.078 pF and
0.970 ns in part_eco_6d. The upsized buffer's larger input and its row move cost that weak
driver more than the resizer estimated.

Second round
------------

part_eco_6d's build folder was then taken up by ``make signoff THREADS=6`` in a clone of commit
58cfc5c, its files dated before the routed database so that make began at the second ECO
round (``eco2.odb``). The round read the global routes, repaired from -0.167 ns by 5 upsized
cells and 3 pin swaps on 21 nets (+0.105 ns on the resizer's estimate), routed them without
rip-up (152 congested gcells reported) and took 4,318 s:

===================  ==========  ==========  ==========  =======  ========  ========  ==========
round 2              WNS (ns)    TNS (ns)    hold (ns)   markers  congested detoured  cell area
                                                                  gcells    nets
===================  ==========  ==========  ==========  =======  ========  ========  ==========
part_eco_6d          +0.001      0           +0.026      0        152       0         339,251
===================  ==========  ==========  ==========  =======  ========  ========  ==========

The worst path is the same ``xi_data0[17]`` path, met by upsizing ``input2389`` (buf_2 to
buf_4) and ``_32382_`` (nor2_1 to nor2_2); ``_32384_`` (nand3_1) still drives 0.079 pF in
0.956 ns. These are the flow's own figures.

The same make run went on to the partition's GDS and views and ran ``signoff run
signoff/ftr_part.toml`` on them (with the lock compared). It gave **SIGNOFF FAIL** for
``ftr_part`` on one check, slack; the other 29 passed, drc, lvs, ir, power and gatesim among
them::

    FAIL  slack        55 of 57 items passed, 102 s
            fail setup/func/slow_1p08V_125C: -0.003186 ns (at least 0), xi_data0[17] to
              g_bank[1].u_sram.wr_data[17]_reg/D; 1 of 4580 endpoints miss, by 0.003186 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.003186 ns (at least 0), the same path
    figures: ... power_mw=35.126 ... setup_slack_ns=-0.003186 hold_slack_ns=0.025831

This is a development run: its routed database came from clean run 18 and its rounds from
part_eco_6d, not from one clean run of a commit. Its top had not got past global routing when
this record was written.

Kept
----

Commit 58cfc5c routes the partition ECO's changed nets as part_eco_6d did. The earlier guides
are not restored. In both rounds the routed result read about 0.1 ns or more below the
resizer's estimate (+0.109 against -0.167 ns, +0.105 against +0.001 ns), and sign-off read
0.004 ns below the flow; commit 669f795 therefore sets the ECO's repair target to a 0.2 ns
margin, while a route still counts as met from 0.1 ns. A first round with that target, on
clean run 18's routed database, changed 17 cells on 64 nets and left 173 congested gcells in
its global route; it was stopped there, so no round with the new target has been routed.
Commit 5dcc0aa moves the partition's ECO rounds into flow/ftr_part/eco.tcl, so that a change
to them does not change the route stages' inputs; its global route stage, run from clean run
18's clock tree, wrote a report identical to clean run 18's.

Not run
-------

Neither variant was run at 8 threads, and the detailed router's result can depend on the
thread count. Sign-off ran only on part_eco_6d's second round, as above.
