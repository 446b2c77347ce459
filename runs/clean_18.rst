Clean run 18: commit 8adbbe4, stopped in the partition's second ECO round (not signed off)
==========================================================================================

Clean run 18 was ``make signoff THREADS=8`` from a fresh clone of commit 8adbbe4 with an empty
build folder, started at 18:53:06 UTC. 8adbbe4 reads the global routes from the guides before
each ECO round's changes (runs/eco_routes_1.rst). It ran beside a clean run of a334d3c, stopped
at 19:28 in that run's detailed route, then beside a CI dry run (19:30 to 19:51) and two runs of
``make multipliers``.

Partition
---------

===============  ==========  ==========  ==========  =======  ==========  ===========  ===========
stage            WNS (ns)    TNS (ns)    hold (ns)   markers  cell area   skew (ns)    latency (ns)
===============  ==========  ==========  ==========  =======  ==========  ===========  ===========
placement        +0.662      0           -0.215      n/a      314,094     ideal        ideal
clock tree       +0.129      0           +0.046      n/a      330,065     0.539        2.294
global route     +0.276      0           +0.032      n/a      339,180     0.703        2.572
detailed route   -0.130      -0.200      +0.044      0        339,180     0.702        2.482
===============  ==========  ==========  ==========  =======  ==========  ===========  ===========

Up to the detailed route the run equals clean run 16 (c495a15) figure for figure, since
8adbbe4 changes only the ECO. The route stage took 15,149 s, against 7,993 s in clean run 16.
The stubborn-tile iterations ended with one Metal2 short, which the antenna round's route
cleared.

First ECO round
---------------

The routed partition meets every slew and capacitance limit, so the round went straight to
repair_timing. From ``build/ftr_part/logs/eco.log``:

::

    ECO: global routes read from the guides of every net
    ECO: repair from setup -0.130 ns at slow, hold 0.044 ns at fast
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    ECO: 10 new, resized or moved cells on 40 nets
    ECO: global routing of the rerouted nets left 59 congested gcells
    ECO: without the layers' reserve, 51 congested gcells

The repair found its changes by resizing and pin swaps, and tried no buffer that it kept. A
round whose repair rebuffers a net, such as a334d3c's second one, needs the routes that this
round read.

The machine's session ended at 00:10 UTC in this round's detailed route, and the run's
processes with it. The build folder survived. At 00:56 the run was resumed in a new clone of
8adbbe4 on that folder, with every file of the clone dated before the routed database so that
make took up at the first ECO round (``make signoff THREADS=8``). The round ran again from its
start, at 8 threads as before, beside a clean run of fb1d58f that was stopped at 02:26 in its
detailed route and is not recorded.

==================  ==========  ==========  ==========  =======  ==========  ===========
first ECO round     WNS (ns)    TNS (ns)    hold (ns)   markers  cell area   skew (ns)
==================  ==========  ==========  ==========  =======  ==========  ===========
before              -0.130      -0.200      +0.044      0        339,180     0.702
after               -1.521      -3.607      +0.045      0        339,227     0.707
==================  ==========  ==========  ==========  =======  ==========  ===========

The round took 5,022 s, most of it in the detailed router's later iterations, which began at
1,002 markers and ended at none. Seven of its 40 rerouted nets came back 89 to 326 um outside
their pins' box (``_09860_`` 325.9 um, ``net10776`` 189.9, ``net7263`` 164.7). The worst
path after the round is ``xi_data0[29]`` to ``g_bank[0].u_sram.wr_data[29]_reg``, through
``_32582_`` (nor3_2), which now drives 0.231 pF (1.793 ns) on its detoured net ``_09860_``;
the repair's own estimate after its changes read +0.109 ns over the whole partition.

Second ECO round
----------------

The second round read the global routes and stopped at the repair's first move in a
segmentation fault (signal 11 in ``rsz::Resizer::stitchTrees``, under
``UnbufferMove::doMove``). make went on to the top's sub-make, which ran the round again and
stopped the same way. The run was stopped at 02:26, since nothing after the partition could be
built. runs/eco_routes_1.rst repeats the round three ways on this run's first-round database.

What was not run
----------------

No second ECO round, GDS, top or sign-off of this commit exists.
