Top functional ECO 1
====================

Release 1.1 changes what the slope input does after an overrun (word 4095 without slope_last):
the frame ends as dropped at word 4095 and the rest of the burst is skipped under the idle
rules, so that CONTROL.hold, MBIST and weight or mask access are no longer held off
(doc/interface.rst, "Slope stream"). The change is made as a functional ECO on release 1.0's
routed top. This record covers the development runs in the project's checkout, on clean run 4's
databases, with the scripts of the commit that adds the ECO. The release run itself is a clean
``make signoff`` of a named commit, recorded separately.

Start
-----

The ECO starts from clean run 4's top and partition, copied into the checkout's build folder.
Their hashes are release 1.0's:

=====================  ==================================================================
database               sha256
=====================  ==================================================================
ftr_top final.odb      92b4ddc1449a3af470a4834d9cb06205d339b490a3caa121da7aec269f9011c1
ftr_part final.odb     904f4eeac46df0dcd46bf18355986b0270b3cd4c1f958ad0eaf90c1ff171e8f6
=====================  ==================================================================

The frozen synthesis script run on the unpatched RTL gives a netlist identical to the released
one (compared byte for byte), so the released synthesis is the ECO's reference.

The patch
---------

eco/rtl.patch changes ftr_slope_in alone: 12 lines in and 10 out. At word 4095 without
slope_last the load finishes with load_good low and slope_ready falls, the discard state takes
slope_ready from the idle condition, its closing slope_last only returns to idle, and the
active output excludes the discard state, which lets an MBIST run start. eco/tb.patch adds the
bench run ``overrun`` (778 lines in, every existing test kept); doc/design_review.rst lists
which of its cases cover each review finding.

On the released RTL the run fails from its first case:

::

    ERROR 37316.9 ns: overrun before a hold: slope_ready high 1 cycle(s) after word 4095, expected low for 9 cycles
    ERROR 76328.3 ns: E5, write of WEIGHT_LO(700) while the block skips: slope_ready low in 0 cycle(s) in 0 run(s), expected one run of 3

and stops at 25 failures. It passes on the patched RTL (56 s in Verilator) and in sign-off's
bench and gate simulation of the ECO configuration. Weight and mask accesses during the skip
were already performed in release 1.0; there only the 3 or 6 cycles of slope_ready low while
an access is served were missing. The new E1, E3 and E5 checks were each seen to fail once with
their expected number changed by one.

Cones
-----

flow/eco/cones.py compares the released and the patched synthesis end point by end point.
Synthesis restructures far more than the patch touches: 1,368 end points had another gate
structure, so the comparison is by function, on 262,144 random patterns of the registers,
macros and ports shared by name, and on the set of leaves each end point reads. 15 end points
changed:

- the slope input: slope_ready, load_finished, load_good;
- the MBIST start: the controller's state and settle registers, mbist_done, mbist_set_hold,
  top_bist_start and part_bist_start[0..3], which read the slope input's active output;
- edge_active_reg, whose logic reads another set of leaves, though its values agree.

Their cones in the patched netlist give 37 gates. 43 nets are reused where the released
synthesis has a net of equal values and leaves whose driver the routed database still has.

Attempts
--------

==========  =====================================================  =========================================
attempt     what ran                                               outcome
==========  =====================================================  =========================================
1           a prototype's cones (24 end points), routing by the    repair_antennas left congested guides, and
            released eco_route (every net of a changed cell)        detailed routing stopped (DRT-0352)
2           own routing: only nets whose pins changed, with the    routed, 0 markers; setup -0.732 ns at slow
            60 clock trunks; own diodes on nets over the rule       where one new gate drove the MBIST start to
                                                                   7 registers beside the partitions (4.13 ns
                                                                   slew)
3           repair_design and repair_timing with the rest          RSZ-3006 twice: buffering needs to rewire
            dont_touch                                             loads; only the new gates' nets and the
                                                                   end points' registers stay free
4           the patch's 12 end points, with repair                 setup +0.099 ns, hold +0.073 ns; sign-off's
                                                                   equiv found mbist_done and settle[1]
                                                                   changed: the difference needs a 1-in-32,768
                                                                   state, and 65,536 patterns missed it
5           leaves compared as well, 262,144 patterns              15 end points, SIGNOFF PASS (below)
==========  =====================================================  =========================================

The ECO (flow/ftr_top/eco_func.tcl) then: adds the gates and their nets, moves the end points
onto them, removes the released gates left without a load (28 cells with their diodes), starts
each new gate at the centre of the cells it connects to, legalizes the new cells with every
other cell locked, repairs slew and setup on the new nets only (one buffer tree for the MBIST
start), routes the nets whose pins changed with the clock trunks, checks antennas on them
(none over the rule in the last run), fills, and writes the database, DEF, netlist and SPEF.
It took 6 minutes at 8 threads.

Figures
-------

Release 1.0 is clean run 4's top (top_route_11); the ECO is the last attempt, signed off with
signoff/ftr_top_eco.toml.

======================================  =================  =================
figure                                  release 1.0        ECO
======================================  =================  =================
cells added / removed (sign-off)        n/a                39 / 28
cells resized / moved                   n/a                0 / 0
nets rerouted (sign-off)                n/a                189
setup, slow (sign-off)                  +0.1081 ns         +0.1072 ns
hold, fast (sign-off)                   +0.0684 ns         +0.0654 ns
static IR drop, VDD / VSS (sign-off)    0.535% / 0.252%    0.535% / 0.252%
power (sign-off)                        182.09 mW          182.10 mW
DRC, LVS (sign-off)                     pass               pass
router markers, antenna nets            0, 0               0, 0
flat skew, slow / fast                  0.602 / 0.290 ns   0.609 / 0.290 ns
supply EM, VDD Metal1 / Metal5          90.4% / 78.2%      90.4% / 78.2%
stricter antenna deck, worst ratio      200.7              200.7
scan shift, four-state, MBIST sims      pass               pass
======================================  =================  =================

Sign-off of the ECO configuration (build/signoff/ftr_top_eco) passed 31 checks, mutants and
gate simulation of the patched bench among them, and failed only record: runs/signoff.csv has
no row for ftr_top_eco until a run with --record writes one, which the release run does.
Setup moved by 0.9 ps and hold by 3.0 ps, inside the 20 ps allowed, and every supply EM and
capacitance margin is as released. The own checks on the ECO's top (``make eco-checks``: flat
timing of every mode at both corners, supply EM, IR shares, floorplan) passed.

The [frozen] check passes with ports, pins, pin order, outline, placement (the 28 removed cells
listed as exceptions), the clock tree and the TopMetal2 layer kept. Every lower layer changed:
the rerouted nets include the slope_ready output's, which had run on TopMetal1.

Mutants
-------

The ECO configuration draws its mutants in the patched slope input, the top's own logic and the
units beside them, and keeps release 1.0's other modules whole (signoff/ftr_top_eco.toml). Its
development run caught 27 of 30 (two more proved equivalent) and 18 of 20 control mutants
(one more equivalent), and passed, but left five survivors. One was in the patched unit:

- 100: u_slope_in.point[4] stuck at 1 where the drain, flush and skip states hold the point
  count. The skip's closing slope_last leaves slope_ready high, so point 0 of the next frame can
  be taken in the first idle cycle, before idle clears the count, and it then reads MASK(1)
  instead of MASK(0). In release 1.0 a cycle of slope_ready low hid this. The bench's new
  check_point_zero_after_skip sets MASK(1) bit 0 against MASK(0) bit 0, sends point 0 in the
  cycle after the closing slope_last and compares the phase map with the model's; with the
  mutant applied by hand it reports 3,915 phase points wrong. A second mutant run with it
  caught 100, and 19 of 20 control mutants.

The other four are in release 1.0's modules, which the ECO does not change, and stay listed as
weaknesses: 0 (ftr_xbar, a lane's xo_valid stuck at 1 in the crossbar's hit), 21 and 92
(ftr_mbist, an address bit of the down count inverted and do_read stuck at 1, which a fault-free
March C- on the top's SRAM models does not show), and 23 (ftr_mbist_ctrl, top_start not reset,
which the top engines' gated clock hides after reset). The bench's own weight SRAM model,
added after commit 9223c8a, now catches 21 and 92. By the reasoning in eco_mutants_1.rst, 0 and
23 change nothing that a functional run can reach.

Not run here: the ECO on a database rebuilt from a clean checkout, and ``signoff run --release``
on the ECO configuration; both belong to the release run.
