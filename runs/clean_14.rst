Clean run 14: release 1.3's fixes, stopped in the partition's ECO (not signed off)
==================================================================================

Clean run 14 was ``make signoff THREADS=8`` from a fresh clone of commit 80d6796 with an empty
build folder, from 15:16 to 17:38 UTC. It carries the fixes for clean run 9's five failures
(clean_9.rst): the reset in the enables of the top's gated groups with a reset (design review
P12), the shift constraints for gate enables fed from reg_clk (P13), the fanout split at gated
roots and the ECO's second round (P14), and the clock-tree changes for the flat skew (P9). Clean
runs 12 and 13 of earlier commits were stopped. Clean run 12 kept running in the background after
its first stop until it was found and stopped at 15:16, so the development runs of this record
before then shared the machine with it.

The partition's ECO stopped in the detailed router, and the Makefile's later steps had no
partition database to work on, so nothing of the top was built and no figure of this run is a
release figure.

Partition
---------

===============  ==========  ==========  ==========  =======  ==========  ===========  ===========
stage            WNS (ns)    TNS (ns)    hold (ns)   markers  cell area   skew (ns)    latency (ns)
===============  ==========  ==========  ==========  =======  ==========  ===========  ===========
placement        +0.662      0           -0.215      n/a      314,094     ideal        ideal
clock tree       +0.171      0           +0.045      n/a      n/a         0.329        2.277
global route     -0.011      -0.013      +0.048      n/a      339,801     0.661        2.531
detailed route   -0.269      -0.409      -0.015      0        339,801     0.618        2.432
===============  ==========  ==========  ==========  =======  ==========  ===========  ===========

Clean run 9 read +0.144, -0.312 and -0.089 ns at the same stages, with a skew of 0.411 ns from
global route on. The detailed route took 104 minutes (60 in clean run 9): its first pass held
one marker through the later of its 64 iterations.

The worst routed path is again a bank's write data (first_reg to g_bank[0].u_sram.wr_data[12]),
through a chain of long-wire buffers (wire10823, max_length10817, wire10743). Without the hold
multiplexer of release 1.2 the write registers sit where the placer puts them, and the
selection's nets run hundreds of microns. Development runs that moved each write register beside
its selection before the scan chains were stitched read +0.078 to +0.147 ns at global route in
two runs and -0.318 to -0.649 ns in two others, with an input port's buffer then driving 0.275
and 0.458 pF to the selections of four banks; the move was dropped.

The skew is the tree's spread between branches. After the tree every gated branch was within
0.08 ns of the latest and the ungated registers were padded at their root; at global route the
MBIST gate's 324 registers came at 2.694 ns and the datapath's nested branches at 2.665 to
2.678 ns against 2.343 ns for the ungated ones. The placement estimate reads the long wires of
the larger gated trees as light. A second padding at global route, on the routed estimate, was
tried on a development database: the branch means moved by up to 0.2 ns between two global
routes of the same placement, and the skew rose from 0.561 to 0.788 ns, so it was not kept.

The ECO
-------

The ECO repaired from -0.269 and -0.015 ns, changed 88 cells and took 188 nets to route again.
Its global route of those nets (241 with their neighbours) left 55 congested gcells, 38 on
Metal3 and 16 on Metal2, at most two tracks over, and the detailed router stopped on them::

    ECO: global routing of the rerouted nets left 55 congested gcells
    [ERROR DRT-0352] Input route guides are congested.

Commit 341cdaa routes those nets again without the layers' reserve (the Metal2 and Metal4
adjustments) when the first global route leaves congestion, since the wires that stay already
hold their tracks. The run was then continued in its clone as a development run, with that
file copied in and the routed database kept (its time set back, so that make did not route
again). There the second global route, without the reserve, left 37 congested gcells (21 on
Metal3, 14 on Metal2), and the detailed router did not stop on them: at 18:04 UTC it was in its
seventh iteration with 5 markers. The rest of that development run (the ECO's end, its second
round, the top and sign-off) is not part of this record.

What was not run
----------------

Sign-off of the partition ran on no final database and failed; the top, its sign-off, the
stricter antenna deck, the netlist simulations and the own checks did not run or failed for
lack of the partition's files. The power goals, the routed-netlist gate-level simulation of the
reset change (P12, P22), the shift constraints on a routed top (P13), the fanout split (P14) and
the flat skew (P9) are therefore not yet seen on a layout of this commit.
