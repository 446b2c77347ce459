Clean run 18: commit 8adbbe4, the partition into its first ECO round (not signed off)
====================================================================================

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

What was not run
----------------

The run was in the first ECO round's detailed route when this record was written, and its
later results are not recorded here. No second ECO round, GDS, top or sign-off of this commit
exists, and a334d3c's RSZ-0074 stop was not repeated on this run's databases.
