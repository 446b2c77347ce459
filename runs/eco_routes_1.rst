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

Not checked
-----------

The second round of a334d3c's own run was not repeated here, so the RSZ-0074 stop on
``_09536_`` was not reproduced on the partition itself.
