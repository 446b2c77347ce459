Top ECO: partition-edge diodes, capacitance and the second round's setup
========================================================================

Clean run 3's top (top_route_10) met setup and hold after its two ECO rounds and failed sign-off
on electrical alone: 22 drivers over their capacitance limit (up to 774.2 fF) and 69 pins over
the slew limit, all on nets that the first round's incremental global route had sent over P0
and back (runs/wire_rc_1.rst). This record follows the cause and three replays of the ECO
rounds on clean run 3's routed database (build/ftr_top/route.odb and route.spef of that clone,
with its partition views), with the scripts of commits 533eedd, 4d95855 and cf852ef. The ECO is
deterministic across thread counts; the replays ran at four to seven threads. They are
replays A, B and C below, and top_eco_1a, 1b and 1c in the run table (README.rst). Figures are the
flow's own extraction unless a line names sign-off.

Why the first round added 494 diodes
------------------------------------

``partition_edge_diodes`` asks for a diode beside each partition input pin and beside each cell
that a partition output drives, unless the net already has one within 10 um of that place. It
runs at global route, again after the repair there, and in each ECO round. A probe over clean
run 3's routed top (before any ECO) counted how far each place's nearest diode actually lies:

=====================  ======  ===========================  ======================================
places                 count   nearest diode over 10 um     distance of those (5 um bins)
=====================  ======  ===========================  ======================================
partition inputs       596     339                          10-15: 98, 15-20: 88, 20-25: 44,
                                                            25-30: 28, 30-35: 63, 35-40: 18
loads of outputs       485     162                          10-15: 69, 15-20: 39, 20-25: 16,
                                                            25-30: 17, 30-35: 11, 35-40: 6,
                                                            40-45: 2, 50-55: 1, 65-70: 1
=====================  ======  ===========================  ======================================

Detailed placement legalizes each diode into the crowded channel beside the partition, up to
40 um from where it was asked for (one load's diode lies 68 um away). Every call with the 10 um
test therefore adds a second diode beside about 500 places that have one: 469 at global route
after the repair, and 494 in clean run 3's first ECO round. In the ECO each new diode changes
its net, so the net loses its wires and is routed again. The incremental global route then
detoured about 110 of those nets: in clean run 3's eco.odb the guides of the weight store's bus
nets to P0 reach up to 873 um beyond the box of their pins, against at most 354 um on any net of
the routed database before the ECO.

Commit 533eedd makes the ECO's test 40 um. Global route keeps 10 um, so the routed database, and
with it every replay's starting point, is unchanged. The stricter antenna deck judges the final
GDS (see below). Each ECO round now also lists the rerouted nets whose guides reach more than
100 um beyond their pins (reports/eco_detours.txt and eco2_detours.txt) and counts them in its log.

Replays
-------

=========================  ==========  ======  =======  =========  ===========  ==========  =========
replay                     round       diodes  cells    nets       worst guide  setup (ns)  hold (ns)
                                       added   changed  rerouted   reach (um)   slow        fast
=========================  ==========  ======  =======  =========  ===========  ==========  =========
clean run 3 (79c0417)      1           494     911      1,734      873          +0.044      +0.075
clean run 3 (79c0417)      2           n/a     n/a      n/a        n/a          +0.021      +0.068
A (533eedd)                1           20      437      1,438      217          -0.026      +0.075
A (533eedd)                2           2       107      332        n/a          +0.057      +0.075
B (4d95855)                1           20      564      1,758      266          -0.036      +0.071
B (4d95855)                2           2       23       128        n/a          -0.012      +0.068
C (cf852ef), from B's 1    2           2       35       161        n/a          +0.107      +0.068
=========================  ==========  ======  =======  =========  ===========  ==========  =========

Replay A's second round found the other cause. It upsizes drivers over their limit, and it
looked each one up in the database by the timer's name. The timer's names drop the escapes that
the database keeps (``g_bank\[0\]``), so no register of the weight store was ever found: clean
run 3 left those registers at up to 774 fF while it upsized 101 buffers. With the lookup through
the timer, A's second round upsized the registers it saw, but the reroute in that round took
four others that had read 0.194 to 0.224 pF after the first round to 0.285 to 0.308 pF, over the 300 fF
limit of a size-1 cell. Over the 803 drivers above 0.15 pF, a net's capacitance moved by up to
+0.16 pF on one net and by at most +0.094 pF on the rest between the two rounds.

The upsizing also judged every driver against the design's 270 fF, so it upsized buffers whose
own Liberty limit is 2.4 pF and let size-1 registers under 270 fF grow past 300 fF afterwards.
Commit 4d95855 reads each output pin's limit from the Liberty (300 fF for size 1, 600 fF for
size 2, and so on, as sign-off judges it) and upsizes a driver over 60% of it in the first round
and over 80% in the second. On the routed database the first round then upsized 149 cells (112
registers, 19 buffers, 18 inverters) before its repair. Sign-off run with ``--only
slack,electrical`` on replay B's GDS (the finish stage and GDS of the Makefile from its second
round) passed electrical, and read setup -0.0132 ns at slow and hold +0.0678 ns at fast against
the flow's -0.012 and +0.068.

Replay B's second round repaired setup to +0.129 ns on the resizer's estimates and read
-0.012 ns extracted, on the path from phase_ready through its hold buffer (hold17274, 0.69 ns)
into u_phase_out.fill[4]_reg. Useful skew had passed that register over: it asked for 0.25 ns
of hold above the floor, and the register had 0.235. Commit cf852ef repairs setup to 0.15 ns in
the second round (the first keeps 0.1 ns), skews a register with 0.1 ns of hold above the floor,
and removes the delay cell again if even the fastest one breaks the floor. The first round skewed
the same five registers under either test, so replay C starts from replay B's first round. Its
second round skewed six registers (among them fill[4], mbist_done and u_mbist_ctrl.state[1]),
upsized nine cells, and ended at +0.107 ns and +0.068 ns with no slew miss, no router marker
and no antenna net.

What was not run
----------------

Replay C's layout was not taken to GDS, sign-off or the antenna decks: clean run 4, from a fresh
clone of cf852ef, builds it and is recorded in runs/clean_4.rst.
