ECO rounds without global routes (RSZ-0074)
===========================================

``make signoff`` of commit a334d3c stopped in the partition's second ECO round
(``build/ftr_part/eco2.odb``):

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32224_/Y' and net
    '_09536_' at grid (284400, 493200): found route to 1 pins, expected 6
    Error: route.tcl, 522 RSZ-0074

With no partition, nothing after it was built or signed off, and each later step failed on
missing files.

Cause
-----

repair_timing rebuffers a net along the global router's route of it, whenever the parasitics
come from routing. An ECO round loads a routed database, starts the global router
incrementally and reads the routed stage's SPEF. The router then holds no routes: it reads them
from the database's guides only when asked whether it has routes, which repair_design does and
repair_timing does not. The partition's ECO called repair_design only when a slew or
capacitance limit was missed. In a334d3c's run the first round got through its repair and the
second stopped. A round whose route meets every slew and capacitance limit goes straight to
repair_timing, and the first net that it tries to rebuffer has an empty route, which reaches
only the loads in the driver's own gcell.

The same sequence on the flow scripts' gcd design (5_route.odb, extraction read back, clock at
0.9 ns) shows the same error, openroad 26Q2:

==============================================  ==============================================
before repair_timing                            result
==============================================  ==============================================
nothing                                         RSZ-0074 on net ``_165_/_081_``, 1 of 3 loads
``grt::have_routes`` (every net guided)         25 buffers, 51 resized, -1.36 to -1.33 ns
repair_design                                   routes read (have_routes 1 after it), repair ran
a new net (insert_buffer), then have_routes     have_routes 0, since the new net has no guide
==============================================  ==============================================

Fix
---

Commit 8adbbe4 adds ``load_global_routes`` (flow/lib/flow.tcl). Both levels' ECO rounds call it
right after ``global_route -start_incremental`` and before any change. It counts the nets with
two or more terminals and no guide, and if there are none, it reads the routes through
``grt::have_routes``. If some net has no guide, the router cannot read the guides, so the round
repairs setup by resizing alone (``-skip_buffering``) and the log names those nets. The closure
report of each ECO round gives the count as ``eco_unguided_nets``. On gcd both branches ran
through the repair: with every net guided, 25 buffers were inserted; with one new net, 32
resized cells and no buffer, without an error.

On the partition
----------------

Clean run 18 (runs/clean_18.rst) gave a first ECO round of 8adbbe4 on the same routed partition
as a334d3c's run, ending at -1.521 ns. Its ``eco.odb``, ``eco.spef`` and reports were copied
into development build folders, and the second round was run there three ways
(``ROUTE_STEP=eco ECO_FROM=eco ECO_TO=eco2``, 4 threads):

=======================================  =====================================================
second round                             result
=======================================  =====================================================
a334d3c's route.tcl (no routes read)     RSZ-0074 on pin ``_32224_/Y``, net ``_09536_``, grid
                                         (284400, 493200), 1 of 6 loads: a334d3c's own stop
8adbbe4's route.tcl (routes read)        signal 11 at the repair's first move, in
                                         ``rsz::Resizer::stitchTrees`` under
                                         ``estimateSlewsAfterBufferRemoval`` and
                                         ``UnbufferMove::doMove``; clean run 18 itself stopped
                                         there twice
8adbbe4's, ``-skip_buffer_removal``      the repair ran: 39 cells resized, 8 buffers inserted,
                                         11 pin swaps, -1.521 to -0.139 ns on the resizer's
                                         estimate; stopped by hand after the repair
=======================================  =====================================================

So RSZ-0074 is reproduced on the partition, and reading the routes cures it; but with the
routes read, the resizer's buffer-removal move builds route trees from the guides, and its
repair printed ``EST-0026 Missing route to pin`` on two nets that the first round had routed
again (``net10764`` at ``wire10765/X``, ``net7263`` at ``_32582_/C``). OpenROAD's pull request
10904 ("rsz: Avoid SIGILL in net tree stitching if subtree can't build", merged in July 2026)
describes a crash of this form where a subtree cannot be built; whether the installed 26Q2
build holds that change was not checked.

Commit d895275 therefore runs the setup repair of both levels' ECO rounds with
``-skip_buffer_removal``. The first round's repair is unchanged by it (it removed no buffer).

Not checked
-----------

The top's ECO round has not run with the routes read, with or without buffer removal.
