# Wenatchee-FTR

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Each frame it turns 64x64 Shack-Hartmann slopes into a 64x64 phase map, filling the
slopes outside the pupil by four boundary-method iterations of forward FFT, inverse-gradient
filter, inverse FFT and edge update. It is built in IHP SG13G2 at 120 MHz as a top level
(`ftr_top`) holding four copies of one hardened partition (`ftr_part`), with 19 SRAMs.

![The top level with its four partitions merged](runs/img/ftr_top_gds.png)

The picture is the GDS of the run `top_route_8` with its four partition instances merged (west
to east: P0, P1, T, P2, P3; 4,596 um by 1,149 um). It was drawn by flow/gds_picture.py.

## Status

The design is **not signed off**. The last complete run, one `make signoff THREADS=8` from a
clean checkout of commit 3002875 (clean run 2, runs/clean_2.rst), gave SIGNOFF PASS for the
partition (`ftr_part`, layout part_route_4) and SIGNOFF FAIL for the top (`ftr_top`, layout
top_route_8): setup missed by 0.862 ns on 14 crossbar endpoints at the slow corner, one driver
carried 305.9 fF against 300 fF, and DRC found three TopMetal1 spacings of 1.0 um in the north
margin. The project's own flat timing check failed on the same setup paths and on a core skew
of 1.182 ns. Hold at the top was +0.074 ns at fast, and both GDS passed the stricter antenna
deck and the own EM check.

The scripts have been changed at each cause since (runs/wire_rc_1.rst): timing-driven placement
no longer keeps its early buffers, which had put 17 buffers on the worst path; the top's
routing stages estimate wires with layer capacitance fitted to its own extraction, where the
platform's values read Metal5 at half of it; useful skew no longer clocks a register later than
the tree's latest one; the ECO repairs capacitance to 270 fF; and the north margin keeps 2 um
between strap ends. A trial top with these scripts read +0.016 ns extracted before its ECO,
against -0.598 ns for top_route_8. signoff/pending is empty in the commit that carries them,
since sign-off fails a row under which nothing fails; clean run 3 from that commit decides,
and until it is recorded the misses above stand.

RTL freeze is declared at the RTL of commit fd1c45b; the changes since are listed in
runs/rtl_after_freeze.rst. The outline is fixed at 304 rows: 4,596.48 um by 1,149.12 um
(5.282 mm2), and the lock holds it as a goal on the die area at both levels. Release 1.0 has not
been made: it needs one more `make signoff` from a clean checkout of the release commit and
`signoff run --release` at both levels.

## Targets

Figures come from the clean run `clean_2` (runs/clean_2.rst): `make signoff THREADS=8` from a
fresh clone of commit 3002875, which built the partition `part_route_4` and the top
`top_route_8` and ran sign-off on them, unless a row says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| iteration | at most 17,000 cycles | 15,664 cycles | bench `test=workload`, sign-off `goals` |
| peak workload, two iterations | at most 50,000 cycles | 30,249 cycles | bench `test=workload`, sign-off `goals` |
| function against the bit-exact model | exact | all bench runs pass on the RTL and, from three random starts and all ones, on the netlists of both levels | sign-off `bench` and `gatesim` |
| core clock, partition | 120 MHz | setup +0.189 ns (slow), hold +0.050 ns (fast) | sign-off `slack`, part_route_4 |
| core clock, top | 120 MHz | **missed**: setup -0.862 ns (slow, 14 endpoints); hold +0.074 ns (fast) | sign-off `slack`, top_route_8 |
| partition utilization | 52% at RTL freeze | 52.3% placed, 56.2% after tree and repair | flow, part_route_4 |
| channels between partitions | at most 40 um | 35.04 um | checks/floorplan.tcl |
| partition cells | ceiling 30,000 | 23,398 | flow count, without fill and diodes |
| top cells | ceiling 28,000 | 19,659 | flow count, without fill and diodes |
| core insertion delay | 5.1 ns at slow | 4.943 ns mean over all 11,632 core registers (top 5.045 ns, partitions' means 4.839 to 4.959 ns) | checks/flat_timing.tcl |
| core skew | at most 0.8 ns | **missed**: 1.182 ns flat (top registers 4.891 to 5.831 ns); partition's own 0.430 ns | checks/flat_timing.tcl; sign-off `clocks` |
| SRAM clock advance | 0.6 +- 0.3 ns at slow | 0.57 to 0.75 ns at all 19 SRAMs | checks/flat_timing.tcl |
| static IR drop, partition | its share, 0.6% | VDD 0.311%, VSS 0.299% (40.99 mW) | sign-off `ir` |
| static IR drop, top | its share, 1.0% | VDD 0.531%, VSS 0.247% (181.88 mW) | sign-off `ir` |
| supply EM | 35% of the LEF limit | top worst Metal5 78.2% (VDD) and 60.6% (VSS) of that share, TopVia1 31.9%; partition worst Metal1 37.3% | checks/em.py |
| DRC, LVS, antennas | clean | partition clean; top LVS and antennas clean, **DRC 3** (TM1.b); stricter antenna deck worst 200.7 at both levels (at most 220) | sign-off, checks/antenna.py |
| capacitance | at most 300 fF | partition 61.49 of 64 fF (SRAM pin); top **305.9 fF** | sign-off `electrical` |
| MBIST March C- on 19 SRAMs through the TAP | all pass, each fault seen | passes on the routed netlists of both levels | `make mbistsim` in clean run 2 |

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
- the hand-off views (`make handoff`) and the integration notes (doc/integration.rst).

The scan shift (all ten chains), four-state and MBIST simulations pass on the routed netlists of
both levels in clean run 2. Coverage is 98.8% of lines and 96.0% of branches at the top and
99.6% and 99.0% in the partition; the mutant bars pass at both levels (runs/mutants_1.rst).

Open:

- Top setup (`ftr_top:slack`): the edge lanes' paths into the crossbar's xi_data0 registers
  miss by up to 0.862 ns. The crossbar registers are clocked 0.41 ns before the lanes', and the
  first ECO round's reroute lengthened the worst path by 0.35 ns (runs/clean_2.rst).
- Core skew of 1.182 ns in the flat check (`flat_timing`): useful skew has no bound on a
  register's arrival.
- One top driver at 305.9 fF (`ftr_top:electrical`).
- Three TM1.b spacings in the north margin (`ftr_top:drc`), fixed in flow/ftr_top/margin.tcl
  after the run and not yet rebuilt.
- Release 1.0 (see Status).

Known weaknesses:

- Two mutant survivors (100 in the partition, 6 at the top) change nothing the design can
  reach. Mutant 99 (a bank's down elements cut to one word) is caught by the partition bench's
  coupling run, which plants a coupling fault in one SRAM through the bench's own SRAM model
  (runs/mutants_1.rst). The bench's runs take 29 to 39 s of the 40 s that sign-off allows,
  depending on the machine's load.
- The phase has a precision floor of about 20 to 34 LSB RMS after four iterations, whatever
  the input amplitude (`doc/specification.rst`).
- slope_ready stays high while a long burst is being discarded, even when CONTROL.hold is set
  or MBIST is pending.
- The whole design places about 113,000 cells (four partitions of 23,398 and a top of 19,659)
  against the requirements' estimate of 74,000.
- Shapes of the top's power grid reach 0.63 um below the outline's south edge
  (doc/integration.rst).

The requirements describe the SRAMs as ping-ponged between stages. We keep the alternation
between bank classes but run the stages in place, because a whole-grid ping-pong leaves no room
for the stored spectrum P0, without which the boundary method cannot be built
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
timing of every mode at both corners, supply EM, the IR shares, the floorplan of both levels
and the sizing rule). It ends with each step's exit status and fails if any step failed.

`make handoff TOP_RUN=NAME PART_RUN=NAME` then writes the views for chip integration into
build/handoff (doc/integration.rst), and `make handoff-check` reads the top's views back.
`python3 model/gen_cases.py` regenerates `tests/cases/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition, the top |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | model tests, generated cases, the fault patch, the CI script |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, constraints |
| checks/ | the project's own checks: flat timing and clock, supply EM and its current map, IR shares, floorplan, the stricter antenna deck |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records, layout pictures |
