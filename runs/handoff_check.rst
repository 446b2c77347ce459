Hand-off views, first build and read-back
=========================================

``make handoff`` builds the views that chip integration receives into a build folder
(``HANDOFF``, build/handoff unless told otherwise) from the finished databases and from
sign-off's runs on them, and ends with a manifest. ``make handoff-check`` then reads the top's
views back on their own, as the chip would. None of these files is committed.

This record is of a test run of both targets. Its input is the layout of top_route_6, the database
in build/ftr_top_r7 (the same file as build/ftr_top/final.odb and as the copy that sign-off read
in runs/signoff_3.rst), and part_eco_2 in build/ftr_part. The scripts were those of commit 99c2ebe
with the hand-off scripts not yet committed, so the manifest gives the commit as
``99c2ebe...-dirty``. The views that go to integration will come from a later run on the final
databases.

The run
-------

::

   make handoff TOP=build/ftr_top_r7 HANDOFF=build/handoff_test TOP_RUN=top_route_6 \
     PART_RUN=part_eco_2 THREADS=4 -o build/ftr_top_r7/final.odb -o build/ftr_top_r7/final.gds \
     -o build/ftr_part/final.odb -o build/ftr_part/final.gds -o build/ftr_part/views/ftr_part.lef \
     -o build/ftr_part/views/ftr_part_slow.lib -o build/ftr_part/views/ftr_part_typ.lib \
     -o build/ftr_part/views/ftr_part_fast.lib
   make handoff-check HANDOFF=build/handoff_test

Without the ``-o`` options make rebuilds both levels from synthesis, since it takes the
databases as older than their scripts. With them, ``make -n`` listed no command that writes under
build/ftr_part or build/ftr_top_r7. The hand-off took 3 min 46 s at four threads and the check
2.5 s.

Before any view is written, each level's sign-off run must have read the same database: the
sha256 of sign-off's copy in build/signoff/NAME/layout must equal that of the database. Both did,
and both runs are SIGNOFF PASS. The GDS files and the partition's views in the hand-off also hash
to the values that the top's sign-off run recorded for its inputs.

==============================  ========================================================  =======
view                            contents                                                  time
==============================  ========================================================  =======
ftr_top.gds                     the top with its four partition instances merged          copy
ftr_top.lef                     abstract: 164 signal pins, VDD and VSS with 10 pins each  5 s
                                on TopMetal1 at the north edge, Metal1 to TopMetal1
                                obstructed over the whole block
ftr_top_{slow,typ,fast}.lib     timing model in mode func, one session a corner, on       17-20 s
                                ftr_part's view and sign-off's SPEF of that corner
ftr_top_{func,shift,mbist}.sdc  each mode's constraints, read at all three corners        38-42 s
ftr_top.v, ftr_part.v           netlists                                                  copy
NAME_{rc corner}.spef           sign-off's extraction of each level                       copy
ftr_part.lef, ftr_part_*.lib    the routed partition's views, on which the top was        copy
                                signed off
NAME_supply.rst                 IR drop and supply EM at the peak workload                16-24 s
MANIFEST.txt                    each file's size, sha256 and run, and the commit          2 s
==============================  ========================================================  =======

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, the Liberty by
``write_timing_model`` and the constraints by ``write_sdc``.

The top's constraints drive every input through sg13g2_buf_4, the clocks included. While they are
read for the Liberty, the clocks are left without a driving cell, as for the partition's views.
With the driving cell, every arc from clk in the slow view moved by 0.051 ns (insertion 5.306 ns
against 5.255 ns, slope_valid's setup -1.503 ns against -1.453 ns).

What the supply reports read
----------------------------

The supply reports take sign-off's voltage files and ``checks/em.py --report``. The drops agree
with sign-off's ir check within its rounding.

========  ======  ================  =============  ========================================
level     rail    drop              at 1.25 times  supply EM (worst, share of 35% of limit)
========  ======  ================  =============  ========================================
ftr_top   VDD     4.29 mV, 0.358%   0.447%         Metal1 63.9%
          VSS     3.63 mV, 0.302%   0.378%         Metal5 296.0% (7 segments over)
ftr_part  VDD     3.74 mV, 0.311%   0.389%         Metal1 32.6%
          VSS     3.80 mV, 0.317%   0.396%         Metal1 30.5%
========  ======  ================  =============  ========================================

``checks/em.py`` still fails on the top's VSS collector bridges, with its output unchanged by the
new option (compared line by line with that of commit 99c2ebe). The hand-off carries the failing
table.

What the check read
-------------------

For each of slow and fast, one OpenROAD session read the kit's technology LEF, ftr_top.lef,
ftr_top_CORNER.lib and a generated wrapper (``ftr_top_wrapper``, 27 ports) that instantiates
ftr_top, and linked it without a warning. The LEF and the Liberty hold the same 164 signal pins
with the same directions. The three clocks were created on the wrapper's ports from the lines of
ftr_top_func.sdc, and the SDC of each mode opened with its mode's header line::

   VDD: POWER, 10 pins on TopMetal1 at the north edge
   VSS: GROUND, 10 pins on TopMetal1 at the north edge
   164 signal pins, the same in LEF and Liberty
   clk      capacitance 0.0167 pF

The chip's clock reaches the block's pin at zero in the wrapper, and the ports take no external
delay, so each check reads its arc. All figures are from the block's clk pin:

=============================  ===================  ===================
figure                         slow                 fast
=============================  ===================  ===================
clk capacitance                0.0167 pF            0.0161 pF
reg_clk, tap_tck capacitance   0.1333, 0.1115 pF    0.1106, 0.0935 pF
clk min_clock_tree_path        3.239 to 3.366 ns    1.379 to 1.407 ns
clk max_clock_tree_path        5.255 to 5.474 ns    2.211 to 2.282 ns
slope_valid setup, hold        -1.453, 3.307 ns     -0.806, 1.480 ns
slope_last setup, hold         -1.978, 3.814 ns     -1.022, 1.687 ns
slope_data setup, hold         -3.358, 3.936 ns     -1.496, 1.688 ns
phase_ready setup, hold        -1.754, 4.026 ns     -0.895, 1.723 ns
slope_ready clock to output    6.582 to 6.662 ns    2.732 to 2.757 ns
phase_valid clock to output    6.819 to 7.030 ns    2.764 to 2.836 ns
phase_last clock to output     6.589 to 6.756 ns    2.682 to 2.741 ns
phase_data clock to output     5.935 to 6.666 ns    2.469 to 2.704 ns
=============================  ===================  ===================

Setup and hold are the largest over bits and edges. The arcs hold the block's own clock
insertion, which is why setup is negative and hold is several nanoseconds. The zero-delay hold
checks in the reports therefore read as violated (slope_data -3.99 ns at slow), which says only
that a neighbour must not launch on the pin's edge itself.

The integration budgets count from the block's mean clock arrival, with the neighbours clocked
at it. With the flat check's means for top_route_6 (5.010 ns at slow, 2.127 ns at fast,
runs/signoff_3.rst), slope_valid leaves 4.53 ns outside at slow against its budget of 3.3 ns, and
phase_ready 4.83 ns against 3.75 ns. phase_valid leaves 6.06 ns and slope_ready 6.43 ns. At fast
the tightest hold is phase_data at 0.29 ns, before the neighbour's own hold, and phase_ready at
0.35 ns, before the neighbour's clock-to-output and wire.

Findings
--------

- The clk pin's ``min_clock_tree_path`` (3.24 ns at slow) is the trunk to the partitions' clk
  pins, not a register. ``write_timing_model`` takes each partition's clk pin as a sink, and the
  partitions' own insertion sits inside their arcs. Clock arrival at u_part1 to u_part3 reads
  3.27 to 3.41 ns at slow, against a mean of 5.010 ns at the registers. An integrator balancing
  on the minimum would be almost 2 ns off. The maximum is at the top's own registers.
- The abstract's obstruction reaches 0.63 um below the outline (``RECT 0 -0.63 4596.48
  1149.12`` on every layer). Ten TopMetal1 VSS stripes and their via stacks onto the south edge's
  VSS rail at y = 0 extend to y = -0.63 um in the top_route_6 grid. The GDS's bounding box is
  (-0.24, -0.63) to (4596.72, 1149.12) um.
- The Liberty is of mode func only, and the SDC views set their port budgets with reference pins
  on the top's register clock pins, so they need the top's netlist to be read.

Bad inputs
----------

Each of these made ``make handoff-check`` fail, both at the manifest, which found the file
missing or changed, and in the read-back session:

==================================================  ==============================================
bad input                                           read-back
==================================================  ==============================================
ftr_top_fast.lib removed                            ``cannot read .../ftr_top_fast.lib``
ftr_top_slow.lib cut at 60,000 bytes                STA-0164 syntax error at line 1765
slope_last renamed in ftr_top_slow.lib              ORD-2002 warning on read, taken as an error
first line of ftr_top_shift.sdc removed             ``does not begin with its mode's header line``
==================================================  ==============================================

The manifest also failed on a file that it does not list. The sign-off match failed on another
database (eco.odb) and on the other level's run. The supply report failed on the other level's EM
table.

Not checked
-----------

The typical Liberty and the partition's views were not read back. The SDC views were not read in
full against the netlists, and of the GDS files only the top's bounding box was read (their
hashes are sign-off's). A ``make handoff`` from a clean build, which rebuilds both levels, was not
run.


On top_route_8 and part_route_4
-------------------------------

After the second clean run (clean_2.rst), the same targets ran in its clone on top_route_8 and
part_route_4, with ``-o`` on the finished databases::

   make handoff TOP_RUN=top_route_8 PART_RUN=part_route_4 THREADS=8 -o build/ftr_top/final.odb ...
   make handoff-check

Every view was built. The manifest gives the commit as ``3002875...-dirty``, because sign-off's
``--record`` had rewritten runs/signoff.csv in that clone, and records the top's sign-off verdict
as FAIL (setup, one capacitance, three DRC spacings) and the partition's as PASS. The LEF now has
five VDD and five VSS pins. The supply reports give VDD 6.37 mV (0.531%) and VSS 2.96 mV
(0.247%) at the top and every layer within the EM rule. ``make handoff-check`` read the LEF and
the slow and fast Liberty back under the wrapper with no error. phase_valid's clock-to-output
arc reads 7.00 to 7.24 ns from clk at the pin at slow and 2.91 ns at fast; the wrapper's clock
has no insertion of its own, so these include the block's whole clock tree.


On top_route_11 and part_route_6
--------------------------------

After the fourth clean run (clean_4.rst), the same targets ran in its clone on the signed-off
top_route_11 and part_route_6, with ``-o`` on both levels' finished databases, GDS and views::

   make handoff TOP_RUN=top_route_11 PART_RUN=part_route_6 THREADS=4 -o build/ftr_top/final.odb ...
   make handoff-check

Every view was built in 4 min 9 s, beside the top's release run. The manifest gives the commit
as ``cf852ef...-dirty``, because sign-off's ``--record`` had rewritten runs/signoff.csv in that
clone (with the figures that the next commit carries), and records both levels' sign-off
verdicts as PASS, each on the database that the hand-off read (equal sha256). The supply reports
give VDD 6.42 mV (0.535%) and VSS 3.03 mV (0.252%) at the top, 8.03 mV and 3.79 mV at 1.25 times
the workload's power, and every layer within the EM rule. ``make handoff-check`` verified the
manifest and read the LEF and the slow and fast Liberty back under the wrapper, and exited 0.
The pin positions and layers in doc/integration.rst were not read again from these views.

The check's reports read, at slow and fast: clk 0.0156 and 0.0152 pF, reg_clk 0.1108 and
0.0929 pF, tap_tck 0.1230 and 0.1025 pF; clk's min_clock_tree_path 3.340 to 3.479 ns and
1.421 to 1.455 ns, its max_clock_tree_path 5.309 to 5.501 ns and 2.279 to 2.340 ns; the
largest setup arcs slope_valid -1.750, slope_last -1.574, slope_data -3.335 and phase_ready
-1.563 ns at slow; the largest hold arcs at fast slope_valid 1.764, slope_data 1.699, slope_last
1.612 and phase_ready 1.521 ns; clock to output at slow up to 6.408 (slope_ready), 6.716
(phase_valid), 6.829 (phase_last) and 6.616 ns (phase_data), and at fast from 2.508 ns
(phase_data). With the flat check's means of clean run 4 (5.055 ns at slow, 2.148 ns at fast),
doc/integration.rst derives the port-budget remainders from these arcs.
