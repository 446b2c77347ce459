# Wenatchee-FTR

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Each frame it turns 64x64 Shack-Hartmann slopes into a 64x64 phase map, filling the
slopes outside the pupil by four boundary-method iterations of forward FFT, inverse-gradient
filter, inverse FFT and edge update. It is built in IHP SG13G2 at 120 MHz as a top level
(`ftr_top`) holding four copies of one hardened partition (`ftr_part`), with 19 SRAMs.

![The top level with its four partitions merged](runs/img/ftr_top_gds.png)

The picture is the GDS of the run `top_route_11` (clean run 4) with its four partition instances
merged (west to east: P0, P1, T, P2, P3; 4,596 um by 1,149 um). It was drawn by
flow/gds_picture.py.

## Status

**Release 1.2 is in development on main and not released.** Main carries release 1.1's
function in rtl/ and tb/ (runs/rtl_after_freeze.rst), so the functional-ECO stage has left
`make signoff`, and the core inset of both levels, which keeps every shape inside each level's
outline (specification, "Core inset"; runs/inset_1.rst). Clean run 7 (runs/clean_7.rst), one
`make signoff THREADS=8` from a fresh clone of commit 8c0153a with an empty build folder (132
minutes), gave **SIGNOFF PASS at both levels** with the lock compared (partition setup +0.171
ns and hold +0.059 ns, top +0.134 and +0.063 ns), and the stricter antenna deck, the netlist
simulations and every own check but one passed, the outline check on the partition, the top
and the merged top among them. The own flat timing check **failed**: the flat clock skew over
both levels' registers reads 1.029 ns at slow against the specification's 0.8 ns, and one top
path reads -0.001 ns of hold at fast, because the top's clock tree came out wider than in the
development runs (its own register skew 0.717 ns after routing against 0.403 ns). So
`make signoff` at that commit fails, release 1.2 has no release run, hand-off or tag, and the
figures and tables below are release 1.1's, from clean run 6. runs/signoff.csv holds clean run
7's record. The commit after it places the register tree's root beside its first buffer, which
clean run 7's tree had put on the other side of the mask SRAM; a development top with it on
clean run 7's partition and placement passes the flat check (skew 0.661 ns, hold +0.059 ns),
but its ECO rounds leave setup at +0.011 ns, below release 1.1's +0.107 ns
(runs/top_tree_1.rst). No clean run has been made with it.

Release 1.1 is the latest release. Both its levels and its functional ECO are **signed off** at the sign-off command's
targets. One `make signoff THREADS=8` from a fresh clone of commit 5ed03c9 with an empty build
folder (clean run 6, runs/clean_6.rst, 244 minutes) built both levels to GDS, built the ECO on
the released top and gave SIGNOFF PASS, with the lock compared, for the partition (`ftr_part`,
layout part_route_8, 30 checks), for the top (`ftr_top`, layout top_route_13, 30 checks) and
for the ECO configuration (`ftr_top_eco`, layout top_eco_func_1, 31 checks); the stricter
antenna deck, the netlist simulations and every own check (flat timing and skew, supply EM, IR
shares, floorplan, sizing) passed on both levels and on the ECO's top in the same run.
`signoff/pending` is empty. The figures in this README come from that run unless a row says
otherwise; the records and this README were written at a later commit, which changes only
records and documents.

**Release 1.1 is commit 5ed03c9** (tag release-1.1). It is a functional ECO on release 1.0's
routed top: an overrun slope burst (word 4095 without slope_last) now ends as dropped at word
4095, and while the rest of the burst is skipped, CONTROL.hold, MBIST and weight or mask access
act as they do when the block is idle (doc/interface.rst, "Slope stream", which also says what
release 1.0 did). At tag release-1.1 the RTL and testbench changes are patches in eco/ that make applies to a copy
under build/ftr_top_eco/src; the frozen RTL, testbench and level scripts are unchanged and
rebuilt release 1.0's databases with its hashes in clean run 6. The ECO (flow/eco/eco.mk,
flow/eco/cones.py, flow/ftr_top/eco_func.tcl) takes the changed registers' cones from the
patched synthesis into the released top's final database: 39 cells added, 28 removed, none
resized or moved, 189 nets rerouted. signoff/ftr_top_eco.toml signs it off with the top's
locked limits, a [frozen] table against the released database and its own targets. In clean
run 6's clone `signoff run --release` on the ECO configuration gave SIGNOFF PASS, and the
hand-off views were built from the ECO's and the partition's databases and read back
(runs/clean_6.rst). The partition is not changed by release 1.1.

**Release 1.0 is commit cf852ef** (tag release-1.0), signed off by clean run 4
(runs/clean_4.rst) and rebuilt bit for bit by clean runs 5 and 6.

RTL freeze is declared at the RTL of commit fd1c45b; the changes since are listed in
runs/rtl_after_freeze.rst. The outline is fixed at 304 rows: 4,596.48 um by 1,149.12 um
(5.282 mm2), and the lock holds it as a goal on the die area at both levels.

## Targets

Figures come from clean run 6 (runs/clean_6.rst): `make signoff THREADS=8` from a fresh clone of
commit 5ed03c9 (release 1.1), which built the partition `part_route_8`, the top `top_route_13`
and the ECO `top_eco_func_1` on it and ran sign-off and the own checks on them. The top's rows
are the ECO's, release 1.1's top, unless a row says otherwise; runs/clean_6.rst gives both the
release 1.0 and the ECO figures.

| target (specification) | limit | measured | source |
|---|---|---|---|
| iteration | at most 17,000 cycles | 15,664 cycles | bench `test=workload`, sign-off `goals` |
| peak workload, two iterations | at most 50,000 cycles | 30,249 cycles | bench `test=workload`, sign-off `goals` |
| function against the bit-exact model | exact | all bench runs pass on the RTL and, from three random starts and all ones, on the netlists of both levels and of the ECO | sign-off `bench` and `gatesim` |
| core clock, partition | 120 MHz | setup +0.189 ns (slow), hold +0.050 ns (fast) | sign-off `slack`, part_route_8 |
| core clock, top | 120 MHz | setup +0.107 ns (slow), hold +0.065 ns (fast); release 1.0 +0.108 and +0.068 | sign-off `slack`, top_eco_func_1 (top_route_13) |
| partition utilization | 52% at RTL freeze | 52.3% placed, 56.2% after tree and repair | flow, part_route_8 (the same database as part_route_6) |
| channels between partitions | at most 40 um | 35.04 um | checks/floorplan.tcl |
| partition cells | ceiling 30,000 | 23,398 | flow count, without fill and diodes |
| top cells | ceiling 28,000 | 19,513 (release 1.0's 19,502, plus 39 added and less 28 removed by the ECO) | flow count of top_route_13, ECO sign-off's cell counts |
| core insertion delay | 5.1 ns at slow | 5.052 ns mean over all 11,632 core registers | checks/flat_timing.tcl on the ECO |
| core skew | at most 0.8 ns | 0.609 ns flat at slow, 0.290 ns at fast (release 1.0 0.602 at slow) | checks/flat_timing.tcl on the ECO |
| SRAM clock advance | 0.6 +- 0.3 ns at slow | 0.57 to 0.77 ns at all 19 SRAMs | checks/flat_timing.tcl on the ECO |
| static IR drop, partition | its share, 0.6% | VDD 0.311%, VSS 0.299% (40.99 mW) | sign-off `ir` |
| static IR drop, top | its share, 1.0% | VDD 0.535%, VSS 0.252% (182.10 mW) | sign-off `ir`, top_eco_func_1 |
| supply EM | 35% of the LEF limit | top worst VDD Metal1 90.4% of that share, Metal5 78.2%, TopVia1 31.9%, TopMetal1 36.0% | checks/em.py on the ECO |
| DRC, LVS, antennas | clean | clean at both levels and on the ECO; stricter antenna deck worst 200.7 (at most 220) | sign-off, checks/antenna.py |
| capacitance and slew | Liberty and SDC limits | clean at both levels: partition 61.49 of 64 fF at an SRAM pin; top slew 2.412 of 2.507 ns, no pin over its capacitance limit (worst 42.20 fF of 64 on the ECO, 42.21 in release 1.0) | sign-off `electrical` |
| MBIST March C- on 19 SRAMs through the TAP | all pass, each fault seen | passes on the routed netlists of both levels and of the ECO | `make mbistsim` and `make eco-sims` in clean run 6 |

## Closed and open

Closed:

- the reference model and its test cases;
- the RTL of both levels at full size, frozen;
- the top-level testbench, passing on the RTL and on the netlists of both levels from random
  and all-ones starts;
- constraints for the func, shift and mbist modes;
- floorplans, power grids, scan chains, clock trees, routing, ECOs and GDS of both levels, from
  one `make signoff` in a clean checkout;
- the sizing rule (MULTIPLIERS stays 1) and the six cases of the second design review;
- the north margin's supply taps and collectors, redrawn with five taps for supply EM
  (runs/top_margin_1.rst);
- the hand-off views (`make handoff`), built on clean run 4's signed-off databases in that run's
  clone and read back by `make handoff-check` (runs/handoff_check.rst), and the integration
  notes (doc/integration.rst);
- sign-off of both levels from one `make signoff` in a clean checkout (clean run 4), with the
  own checks, the stricter antenna deck and the netlist simulations;
- release 1.1's functional ECO (the overrun's end at word 4095 and the skip that follows), its
  patches, directed tests, review findings (doc/design_review.rst, E1 to E6) and sign-off, from
  one `make signoff` in a clean checkout (clean run 6), with its release run and hand-off views
  (runs/clean_6.rst).

The scan shift (all ten chains), four-state and MBIST simulations pass on the routed netlists of
both levels and of the ECO in clean run 6. Coverage is 98.8% of lines and 96.0% of branches at the top and
99.6% and 99.0% in the partition; the mutant bars pass at both levels, with one survivor each
(runs/mutants_1.rst).

Open for release 1.2: the flat clock skew (1.029 ns against 0.8 ns) and the 1 ps of flat hold
that clean run 7's top left, which the tree change after it clears in a development top, the
top's setup margin after its ECO rounds in that top (+0.011 ns), then a clean run that passes every step, its release runs, the
hand-off views from its databases, the tag, and the integration notes' outline and clearance
figures, which follow the release run. Open for release 1.1: nothing of the requirements.
doc/integration.rst takes its figures from clean run 4 and its hand-off views, apart from a
few that name the earlier layout top_route_6 (the pins were measured there and are the same in
top_route_11's LEF).

Known weaknesses:

- Two mutant survivors (100 in the partition, 6 at the top) change nothing the design can
  reach. Mutant 99 (a bank's down elements cut to one word) is caught by the partition bench's
  coupling run, which plants a coupling fault in one SRAM through the bench's own SRAM model
  (runs/mutants_1.rst). Sign-off notes bench runs over 40 s as slowing gatesim and mutants;
  clean run 3's partition bench counted 40 s, and clean run 4's gave no such note.
- The phase has a precision floor of about 20 to 34 LSB RMS after four iterations, whatever
  the input amplitude (`doc/specification.rst`).
- Release 1.1's ECO: its mutant draw left two survivors that change nothing a functional run
  can reach, by the reasoning in runs/eco_mutants_1.rst (0, a crossbar lane's hit; 23, an
  unreset MBIST start pulse that the top engines' gated clock hides); two more in the MBIST
  engine (21, 92) are caught by the bench's weight SRAM model, which checks the March C- order
  on the SRAMs' BIST ports. The bench does not check the exact cycle from which a weight access
  after an overrun is performed (review finding E2). The ECO routes the 60 clock trunks again,
  as the released ECO rounds do, and its rerouted nets reach every signal layer up to
  TopMetal1, so only TopMetal2 is held by the frozen check.
- The whole design places about 113,000 cells (four partitions of 23,398 and a top of 19,502)
  against the requirements' estimate of 74,000.
- Shapes of the top's power grid reach 0.63 um below the outline's south edge in releases 1.0
  and 1.1 (doc/integration.rst); main's core inset removes them, not yet in a release.
- The top's setup margin is +0.107 ns at the slow corner, on the path from the phase_ready port
  through its hold buffer (+0.108 ns in release 1.0). Its hold margin is +0.065 ns at fast
  (+0.068 ns in release 1.0).
- The top's VDD Metal1 rail in the weight store's register area reads 90.4% of the supply EM
  share (68.9% in clean run 3), after the ECO upsized 112 of its registers; it passes, and was
  not analysed further (runs/clean_4.rst).
- Each ECO round routes the clock trunks and every net of a new, resized or moved cell again;
  the first round of clean run 4 rerouted 1,758 nets for 564 cells (runs/top_eco_1.rst). The
  top's ECO still uses the incremental global route, which sent 66 rerouted nets over 100 um
  beyond their pins in clean run 7's first round (setup from -0.300 to -0.430 ns, recovered to
  +0.134 ns by the second); the partition's ECO no longer uses it (runs/inset_1.rst).
- The top's clock tree moves with the partition's views: the same scripts gave the top's
  registers 0.403 ns of skew after routing on part_route_9's views and 0.717 ns on
  part_eco_4g's, where the clk_regs branch's first buffers landed north of the mask SRAM and
  its root south of it (runs/clean_7.rst). The tree stage now puts that root beside its load
  (runs/top_tree_1.rst), but no stage of the flow bounds the flat skew itself.
- The top's first ECO round repairs hold with the test controls free and reroutes with the
  incremental global route; in the development top_route_16 it took setup from +0.288 ns to
  -0.615 ns, and the second round left +0.011 ns. A full global route of the rerouted nets, as
  the partition's ECO now uses, read -1.238 ns there and its second round crashed in the
  global router's callback during a resize (runs/top_tree_1.rst). The partition's ECO runs
  without the incremental start as well; a repair_timing that resizes there may meet that
  crash, which no run has shown yet.

The requirements describe the SRAMs as ping-ponged between stages. The design keeps the
alternation between bank classes but runs the stages in place, because a whole-grid ping-pong
leaves no room for the stored spectrum P0, without which the boundary method cannot be built
(`doc/specification.rst`, memory map).

## Tools

The project needs the installed `signoff` command (version 1.6d was used); only its SIGNOFF PASS
counts as sign-off. It also uses OpenROAD, OpenSTA, Yosys (with read_slang), Verilator, Icarus,
KLayout (also for the stricter antenna deck, which checks/antenna.py makes from the kit's at run
time), the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, and Python 3 with NumPy and pytest.

## Use

The test command, which CI runs:

    make ci THREADS=8

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through placement with its checks, the top's synthesis and
`signoff run --early` at both levels. `make` builds both levels through placement with the
flow, floorplan and sizing checks.

`make signoff THREADS=8` is the sign-off run from a clean checkout. It builds the partition to
its GDS and routed views and the top on those views to its GDS, ECO rounds included, and runs
`signoff run --record` at both levels (`SIGNOFF_ARGS` overrides the options). Beside them it
runs the stricter antenna deck on both GDS (`make antenna`, checks/antenna.py), the netlist
simulations (`make scansim fourstate mbistsim`) and the own checks (`make own-checks`: flat
timing of every mode at both corners, supply EM, the IR shares, the floorplan of both levels,
the sizing rule, and the outline check of the partition, the top and the merged top,
checks/outline.py). It ends with each step's exit status and fails if any step failed.

Releases are tagged in this repository (release-1.0, release-1.1). A release is rebuilt from a
fresh clone checked out at its tag, with an empty build folder, by the `make signoff THREADS=8`
of that commit: release 1.0's builds both levels, and release 1.1's builds release 1.0 and then
its functional ECO on the released top from the patches in eco/ (its README gives the goals).
Since release 1.1 the ECO's change is part of rtl/ and tb/, and the ECO stage is no longer in
`make signoff`.

`make handoff TOP_RUN=NAME PART_RUN=NAME` then writes the views for chip integration into
build/handoff (doc/integration.rst), and `make handoff-check` reads the top's views back and
compares the top's LEF with the pin table of release 1.1's LEF
(flow/handoff/ftr_top_pins_release_1_1.csv, written by flow/handoff/pin_table.py).
`python3 model/gen_cases.py` regenerates `tests/cases/`. `make wire-rc-fit` fits the routing
layers' wire capacitance to a routed top's extraction (flow/wire_rc_fit.py), the source of the
values that the top's routing stages use.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition, the top |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | model tests, generated cases, the fault patch, the CI script |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, constraints, hand-off |
| checks/ | the project's own checks: flat timing and clock, supply EM and its current map, IR shares, floorplan, outline, the stricter antenna deck |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | the design descriptions that sign-off reads |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records, layout pictures |
