# Wenatchee-FTR

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Each frame it turns 64x64 Shack-Hartmann slopes into a 64x64 phase map, filling the
slopes outside the pupil by four boundary-method iterations of forward FFT, inverse-gradient
filter, inverse FFT and edge update. It is built in IHP SG13G2 at 120 MHz as a top level
(`ftr_top`) holding four copies of one hardened partition (`ftr_part`), with 19 SRAMs.

![The top level with its four partitions merged](runs/img/ftr_top_gds.png)

The picture is the GDS of the run `top_route_17` (clean run 8, release 1.2) with its four
partition instances merged (west to east: P0, P1, T, P2, P3; 4,596 um by 1,149 um). It was drawn
by flow/gds_picture.py.

## Status

**Release 1.3 (power) is in progress and not signed off.** Main holds clock gates on the held
registers of both levels (specification, "Clock gates"), with the reset of each group's domain in
the enable of every gate whose group has a reset, buf_2 clock-tree leaves, gated branches padded
at their gates, the power breakdown of release 1.2 (runs/power_1.rst), power goals of 37.0 and
164.5 mW in the sign-off configurations, a lock-step test against release 1.2 (`make lockstep`),
a reset sweep and a gate-reset structure check from the review of the reset change (`make
reset-sweep`, `make gate-resets`) and a fuller hand-off check. The first layout of these changes
(development run of clean run 9, runs/clean_9.rst) gave 35.07 mW for the partition and 146.74 mW
for the block at sign-off, both goals met, but failed partition setup (-1.091 ns), top hold in
shift (-2.086 ns), clock fanout at gated roots, flat skew (0.891 ns) and gatesim from a random
start (doc/design_review.rst, P12 to P14). Each has a change in the flow, the constraints or the
RTL since. No clean run since has got past the partition's ECO:

- Clean runs 14 and 15 (commits 80d6796 and f225ba5, runs/clean_14.rst, runs/clean_15.rst) gave
  the same partition figure for figure, -0.269 ns of setup after detailed routing on the banks'
  write data, and their ECOs stopped in the detailed router on guides flagged as congested
  (DRT-0352), in clean run 15 after the antenna round's reroute of two nets.
- Clean run 16 (commit c495a15, runs/clean_16.rst) clocked the write-data registers 0.25 ns
  later and repaired setup at global route to a 0.4 ns margin: +0.276 ns at global route and
  -0.130 ns (TNS -0.200 ns, four endpoints) with hold +0.044 ns after detailed routing, with a
  partition skew of 0.702 ns. A script edited in its clone during the detailed route stopped it
  there (runs/clean_16.rst).
- Commit 304d875 writes congested guides again unflagged before each detailed route of the ECO
  and its antenna rounds; a development ECO of clean run 15's route then routed through its
  antenna round, but read -1.293 ns (part_eco_5a). The ECO's repairs estimate every net they
  change with wire-load models (EST-0027). A second development ECO without the long-wire
  repair changed 43 cells on 95 nets instead of 88 on 188, and read -1.551 ns (part_eco_5b, not
  committed): its detailed route had rerouted a net that the ECO had not touched from 0.044 to
  0.115 pF (runs/README.rst). The partition's ECO can therefore lose more than it repairs, and
  the next step is a detailed route that meets timing without it.

- Commit a334d3c's `make signoff` stopped in the partition's second ECO round on RSZ-0074, so
  nothing after the partition was built or signed off. An ECO round read no global routes
  before repair_timing rebuffered along them; the same round on the partition's own databases
  stops the same way (runs/eco_routes_1.rst). Commit 8adbbe4 reads the routes before any change
  in the ECO rounds of both levels. Its clean run (clean run 18, runs/clean_18.rst) then lost
  setup in the first round (-0.130 to -1.521 ns: the global route of the changed nets sent
  seven of them up to 326 um round congested gcells) and stopped in the second round in a
  segmentation fault of the resizer's buffer-removal estimate. Commit d895275 turns buffer
  removal off in the ECO rounds of both levels, and commit 58cfc5c routes the partition ECO's
  changed nets without rip-up, which gave -0.167 ns and no detour on the same first round and
  +0.001 ns (hold +0.026 ns, no marker) after the second, on the flow's own extraction. That
  development run's partition sign-off failed only on slack (setup -0.003 ns on one write-data
  endpoint; 35.13 mW against the 37.0 mW goal), so commit 669f795 repairs to a 0.2 ns margin
  (runs/part_eco_6.rst), and commit 5dcc0aa moves the partition's ECO rounds into a script of
  their own. No `make signoff` of these commits has finished yet, so the flow failure stays
  open.
- The partition's two-multiplier configuration (MULTIPLIERS = 2) had no functional test, and a
  fault in its filter schedule passed CI. `make multipliers` now runs the top-level bench with
  every partition at two multipliers in CI, and `make multipliers-fault` must see that fault
  fail.

Release 1.3 is therefore not tagged, release 1.2 below remains the signed-off release, and the
figures of this README are still release 1.2's.

**Release 1.2 is commit 6b42d66** (tag release-1.2) and is **signed off** at the sign-off
command's targets. One `make signoff THREADS=8` from a fresh clone of that commit with an empty
build folder (clean run 8, runs/clean_8.rst, 129 minutes) built the partition (`ftr_part`,
layout part_route_11) and the top (`ftr_top`, layout top_route_17) to GDS and gave **SIGNOFF
PASS at both levels** with the lock compared, 30 checks each; the stricter antenna deck, the
netlist simulations (scan shift through every chain, four-state, MBIST through the TAP) and
every own check passed in the same run: flat timing and skew of every mode at both corners,
supply EM, IR shares, floorplan, sizing, and the outline check of the partition, the top and
the merged top. In the same clone `signoff run --release` gave SIGNOFF PASS at both levels, and `make
handoff` and `make handoff-check` built the hand-off views from the same databases and read
them back. `signoff/pending` is empty. The figures in this README come from
clean run 8 unless a row says otherwise; the records and this README were written at later
commits, which change only records and documents.

What release 1.2 changed against release 1.1:

- Every shape of the top's merged GDS and of the partition's GDS lies inside its outline, and
  each level's LEF has the outline as its SIZE with every obstruction inside it. The rows of
  both levels are inset from the outline (one site at the west and east edges, one row at the
  south edge and, in the partition, at the north edge), as the specification derives from the
  kit's cell and grid geometry ("Core inset"); the outline, the pins (names, layers, shapes and
  sides, compared with a pin table of release 1.1's LEF) and the north margin are unchanged.
  Releases 1.0 and 1.1 put shapes up to 0.63 um below the south edge (doc/integration.rst).
- Release 1.1's function (the overrun's end at word 4095 and the skip that follows) is in rtl/
  and tb/ as a change after RTL freeze (runs/rtl_after_freeze.rst), every test kept; the ECO
  stage has left `make signoff`.
- The flow: the partition's ECO strengthens bank-input drivers in place and routes only the nets
  it changed (runs/inset_1.rst); the top's register tree root sits beside its only load
  (runs/top_tree_1.rst); the top's ECO rounds judge each driver against its Liberty
  capacitance limit and repair hold with buffers within a setup margin (runs/top_eco_2.rst).

**Release 1.1 is commit 5ed03c9** (tag release-1.1), signed off by clean run 6
(runs/clean_6.rst). It is a functional ECO on release 1.0's routed top: an overrun slope burst
(word 4095 without slope_last) ends as dropped at word 4095, and while the rest of the burst is
skipped, CONTROL.hold, MBIST and weight or mask access act as they do when the block is idle
(doc/interface.rst, "Slope stream", which also says what release 1.0 did). At tag release-1.1
the RTL and testbench changes are patches in eco/ that its make applies to a copy under
build/ftr_top_eco/src, and its ECO (flow/eco/eco.mk, flow/eco/cones.py,
flow/ftr_top/eco_func.tcl) takes the changed registers' cones into the released top's final
database.

**Release 1.0 is commit cf852ef** (tag release-1.0), signed off by clean run 4
(runs/clean_4.rst) and rebuilt bit for bit by clean runs 5 and 6.

RTL freeze is declared at the RTL of commit fd1c45b; the changes since are listed in
runs/rtl_after_freeze.rst. The outline is fixed at 304 rows: 4,596.48 um by 1,149.12 um
(5.282 mm2), and the lock holds it as a goal on the die area at both levels.

## Targets

Figures come from clean run 8 (runs/clean_8.rst): `make signoff THREADS=8` from a fresh clone of
commit 6b42d66 (release 1.2), which built the partition `part_route_11` and the top
`top_route_17` and ran sign-off and the own checks on them. runs/clean_8.rst compares them with
release 1.1.

| target (specification) | limit | measured | source |
|---|---|---|---|
| iteration | at most 17,000 cycles | 15,664 cycles | bench `test=workload`, sign-off `goals` |
| peak workload, two iterations | at most 50,000 cycles | 30,249 cycles | bench `test=workload`, sign-off `goals` |
| function against the bit-exact model | exact | all bench runs pass on the RTL and, from three random starts and all ones, on the netlists of both levels | sign-off `bench` and `gatesim` |
| core clock, partition | 120 MHz | setup +0.171 ns (slow), hold +0.059 ns (fast); release 1.1 +0.189 and +0.050 | sign-off `slack`, part_route_11 |
| core clock, top | 120 MHz | setup +0.260 ns (slow), hold +0.080 ns (fast); release 1.1 +0.107 and +0.065 | sign-off `slack`, top_route_17 |
| partition utilization | 52% at RTL freeze | 52.1% placed over the inset core, 56.9% finished | checks/floorplan.tcl, part_route_11 |
| channels between partitions | at most 40 um | 35.04 um | checks/floorplan.tcl |
| partition cells | ceiling 30,000 | 23,500 (sign-off counts 23,786 placed) | flow count, without fill and diodes |
| top cells | ceiling 28,000 | 19,674 (sign-off counts 21,673 placed) | flow count of top_route_17 |
| core insertion delay | 5.1 ns at slow | 5.070 ns mean over all 11,632 core registers | checks/flat_timing.tcl |
| core skew | at most 0.8 ns | 0.668 ns flat at slow, 0.329 ns at fast (release 1.1 0.609 at slow) | checks/flat_timing.tcl |
| SRAM clock advance | 0.6 +- 0.3 ns at slow | 0.53 to 0.73 ns at all 19 SRAMs | checks/flat_timing.tcl |
| static IR drop, partition | its share, 0.6% | VDD 0.323%, VSS 0.310% (41.22 mW) | sign-off `ir` |
| static IR drop, top | its share, 1.0% | VDD 0.530%, VSS 0.242% (182.99 mW) | sign-off `ir` |
| supply EM | 35% of the LEF limit | top worst VDD Metal1 65.2% of that share (90.4% in release 1.1), Metal5 78.6%, TopVia1 32.0%, TopMetal1 36.2% | checks/em.py |
| DRC, LVS, antennas | clean | clean at both levels; stricter antenna deck worst 200.1 (at most 220) | sign-off, checks/antenna.py |
| shapes inside the outline | every layer, each level | none outside at the partition, the top and the merged top; every LEF shape inside its SIZE | checks/outline.py |
| capacitance and slew | Liberty and SDC limits | clean at both levels: partition 54.89 of 64 fF at an SRAM pin; top slew 0.457 of 0.595 ns, capacitance 50.26 of 64 fF, both at SRAM pins | sign-off `electrical` |
| MBIST March C- on 19 SRAMs through the TAP | all pass, each fault seen | passes on the routed netlists of both levels | `make mbistsim` in clean run 8 |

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
- the hand-off views (`make handoff`), built on the signed-off databases of each release in its
  clean run's clone and read back by `make handoff-check` (runs/handoff_check.rst for release
  1.0, runs/clean_8.rst for release 1.2), and the integration notes (doc/integration.rst), whose
  figures come from clean run 8 unless they name an earlier run;
- sign-off of both levels from one `make signoff` in a clean checkout (clean run 4), with the
  own checks, the stricter antenna deck and the netlist simulations;
- release 1.1's functional ECO (the overrun's end at word 4095 and the skip that follows), its
  patches, directed tests, review findings (doc/design_review.rst, E1 to E6) and sign-off, from
  one `make signoff` in a clean checkout (clean run 6), with its release run and hand-off views
  (runs/clean_6.rst);
- release 1.2: every shape of both levels inside its outline (the core inset, its review
  findings F1 to F10 in doc/design_review.rst, and checks/outline.py, which fails on release
  1.1's GDS: runs/inset_1.rst), release 1.1's function in the RTL, and sign-off from one
  `make signoff` in a clean checkout (clean run 8) with every own check, the release runs and
  the hand-off views (runs/clean_8.rst).

In clean run 8 the scan shift (all ten chains), four-state and MBIST simulations pass on the
routed netlists of both levels. Coverage is 98.8% of lines and 96.0% of branches at the top and
99.6% and 99.0% in the partition. The mutant bars pass at both levels: at the top all 30 and all
20 control mutants drawn were caught; in the partition all 30 and 19 of 20, the survivor being
mutant 100 of runs/mutants_1.rst.

Open: nothing of the requirements for release 1.2. doc/integration.rst takes its outline, pin,
clock, port-budget, scan, MBIST and supply figures from clean run 8 (release 1.2), its own checks,
netlist simulations and hand-off views; a few figures still name the earlier layout top_route_6 (the
clk driving cell's effect on the Liberty arcs, the hand-off test's gaps) and were not measured
again.

Known weaknesses:

- One mutant survivor in the partition (100) changes nothing the design can reach. Mutant 99
  (a bank's down elements cut to one word) is caught by the partition bench's coupling run,
  which plants a coupling fault in one SRAM through the bench's own SRAM model
  (runs/mutants_1.rst).
- The phase has an error that does not shrink with the input amplitude: after four iterations
  up to 65 LSB RMS and 250 LSB peak by the specification's bound, with 49.5 and 197.8 LSB the
  largest found, for moderate pupil tilts (`doc/specification.rst`, Error bound; the bound is
  from a search over families of inputs, runs/error_sweep_1.txt, not a proof).
- Release 1.1's ECO: its mutant draw left two survivors that change nothing a functional run
  can reach, by the reasoning in runs/eco_mutants_1.rst (0, a crossbar lane's hit; 23, an
  unreset MBIST start pulse that the top engines' gated clock hides). The bench does not check
  the exact cycle from which a weight access after an overrun is performed (review finding E2).
- The whole design places about 116,800 cells (four partitions of 23,786 and a top of 21,673,
  sign-off's counts) against the requirements' estimate of 74,000.
- Releases 1.0 and 1.1 put shapes of the top's power grid up to 0.63 um below the outline's
  south edge (doc/integration.rst); release 1.2 has none outside the outline.
- Each top ECO round routes the 62 clock nets with a non-default rule again, and every net of a
  new, resized or moved cell and of a cell that only had a pin reconnected (an SRAM or a
  partition), with the incremental global route: clean run 8's first round rerouted 998 nets
  for 184 cells, 16 of them with guides over 100 um beyond their pins (runs/clean_8.rst). The
  partition's ECO keeps the wires of a reconnected cell's other nets and does not use the
  incremental start; the same at the top crashed in the global router's callback during a
  resize (runs/top_tree_1.rst). A repair_timing that resized in the partition's ECO met that
  crash in clean run 9, and the ECO now starts the global router incrementally before its repair
  (runs/clean_9.rst); no clean run has yet finished with that change.
- The top's first ECO round judges hold on the resizer's estimates: in clean run 8 it left weight
  bank 1's A_DIN[21] at +0.026 ns after routing again, which the second round repaired
  (runs/top_eco_2.rst). A top whose second round leaves hold under the target has no third.
- The top's worst capacitance rose to 50.26 fF of 64 at the mask SRAM's A_DOUT[5] (42.20 fF in
  release 1.1), and the partition's IR drops by about 0.012 points; both pass, and neither was
  analysed further (runs/clean_8.rst).
- The top's clock tree moves with the partition's views: the same scripts gave the top's
  registers 0.403 ns of skew after routing on part_route_9's views and 0.717 ns on
  part_eco_4g's, where the clk_regs branch's first buffers landed north of the mask SRAM and
  its root south of it (runs/clean_7.rst). The tree stage now puts that root beside its load
  (runs/top_tree_1.rst), but no stage of the flow bounds the flat skew itself.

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
levels, the top-level bench's workload, frame and regwrite runs with every partition at
MULTIPLIERS = 2 (`make multipliers`, tests/multipliers/run.sh, which builds from a copy of the
partition's source with that default, since the bench sets no parameter) and the same on a copy
of rtl/ with the fault of tests/faults/dual_filter_ky.patch, which must fail
(`make multipliers-fault`), the partition's flow through placement with its checks, the top's synthesis and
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

Releases are tagged in this repository (release-1.0, release-1.1, release-1.2). A release is
rebuilt from a fresh clone checked out at its tag, with an empty build folder, by the
`make signoff THREADS=8` of that commit: release 1.0's builds both levels, release 1.1's builds
release 1.0 and then its functional ECO on the released top from the patches in eco/ (its
README gives the goals), and release 1.2's builds both levels with release 1.1's function in
rtl/ and tb/ and no ECO stage.

Sign-off compares a project with the locked limits and testbench where the sign-off command
finds them beside the project's folder. Since release 1.3 the lock holds the testbench of
release 1.2 (tb/ and tests/cases/), so release 1.2 rebuilds beside the lock, while the
testbenches of releases 1.0 and 1.1 differ from it and their sign-off fails the lock check
there. Those two are rebuilt in a clone whose parent folder holds no lock, for example
`git clone --branch release-1.1 REPOSITORY /tmp/release-1.1/ftr`; sign-off then reports the lock
as not applicable (N/A) and judges everything else against the tag's own limits files, which
equal the lock's.

`make handoff TOP_RUN=NAME PART_RUN=NAME` then writes the views for chip integration into
build/handoff (doc/integration.rst), and `make handoff-check` reads the top's views back and
compares the top's LEF with the pin table of release 1.1's LEF
(flow/handoff/ftr_top_pins_release_1_1.csv, written by flow/handoff/pin_table.py).
`make lockstep` runs the RTL against release 1.2's in lock-step under random traffic, resets,
MBIST and scan bursts, `make reset-sweep` adds resets of each domain in the cycles where a gated
group holds live values, and `make gate-resets` checks that every gate whose registers have a
reset opens on that reset alone; `make lockstep-fault` and `make reset-sweep-fault` see them fail
on planted faults. None of them is in CI. `make power-breakdown` prints the power tables of both
levels from their sign-off runs (flow/power_breakdown.py), and flow/ir_bands.py a level's supply
drop and cell power by horizontal band. `python3 model/gen_cases.py` regenerates `tests/cases/`. `make wire-rc-fit` fits the routing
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
