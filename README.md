# Wenatchee-FTR

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Each frame it turns 64x64 Shack-Hartmann slopes into a 64x64 phase map, filling the
slopes outside the pupil by four boundary-method iterations of forward FFT, inverse-gradient
filter, inverse FFT and edge update. It is built in IHP SG13G2 at 120 MHz as a top level
(`ftr_top`) holding four copies of one hardened partition (`ftr_part`), with 19 SRAMs.

![Top level after placement](runs/img/ftr_top_place.png)

The picture shows the top level after placement in the run `top_place_2` (runs/top_place_2.rst;
west to east: P0, P1, T, P2, P3, the partitions drawn as their abstracts, 4,506 um by 1,126 um).

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size; the
clock tree, routing, GDS, IR, EM and the full sign-off runs are not done yet. RTL freeze is not
declared, so the outline is not fixed.

Figures below come from commit 5b92f8d unless a row says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| iteration | at most 17,000 cycles | 15,664 cycles | bench `test=workload` (`bench_iteration_cycles`), commit c6c19bb |
| peak workload, two iterations | at most 50,000 cycles | 30,249 cycles | bench `test=workload` (`bench_workload_cycles`), commit c6c19bb |
| function against the bit-exact model | exact | all five bench runs pass | `signoff run --only lock,design,bench` at both levels, commit c6c19bb |
| core clock, partition | 120 MHz | setup WNS +0.417 ns after placement (ideal clocks, slow corner, 5% OCV) | `part_place_4` |
| core clock, top | 120 MHz | setup WNS +0.090 ns after placement (ideal clocks, estimate partition views) | `top_place_2` |
| partition utilization | 52% at RTL freeze | 50.1% (outline provisional) | `part_place_4` |
| channels between partitions | at most 40 um | 35.04 um | floorplan script |
| partition cells | ceiling 30,000 | 20,427 placed | `part_place_4` |
| top cells | ceiling 28,000 | 16,541 placed | `top_place_2` |
| constraints in every mode | limits of the lock | early sign-off PASS at both levels | `signoff run --early`, CI |
| core skew and insertion delay | 0.8 ns, 5.1 ns | partition's own tree only: 0.32 ns skew, 1.59 ns latency at slow; top tree not built | `part_cts_grt_1`, commit 5c43447 |
| static IR drop | 2% at 1.25x peak power | not measured | no routed grid yet |
| supply EM | 70% of the derated limit | not measured | no routed grid yet |
| MBIST March C- on 19 SRAMs through the TAP | all pass, each fault seen | passes on RTL | bench `test=mbist`; final netlist not simulated yet |

## Closed and open

Closed: the reference model and its test cases; the RTL of both levels at full size; the
top-level testbench (five runs) passing at both levels; constraints for the func, shift and
mbist modes passing early sign-off; the floorplans, power grids, scan chains and placement of
both levels; the sizing rule (MULTIPLIERS stays 1: 17,733 cells against 29,647 with two); the six
cases of the second design review, each settled in the specification and tested by the bench.

Coverage and mutants run in CI at both levels. Coverage is 98.7% of lines and 96.0% of
branches at the top and 99.6% and 99.0% in the partition (commit b00b4c4). The mutant bars pass
at both levels. Four survivors are left, none visible at the ports under the specification: the
crossbar's hit gating of partition 0 in the top, and in the partition one MBIST engine's done
flag, one of its end-of-element compares and the corner turn's write_half clear.

The scan shift simulation (`make scansim`) shifts all ten chains of the placed netlists at
their traced lengths, and the four-state simulation (`make fourstate`) of the synthesized
netlists shows no control output unknown after reset (runs/netlist_sims.rst).

Open: clock tree, routing, GDS and the full `signoff run` at both levels (the partition's stages
exist and are being brought up); both netlist simulations on the final netlists, where scan_out
is still unknown after reset because the chains end on flops without a reset; flat timing, clock
skew, IR and EM scripts; RTL freeze and the final outline. Known weaknesses: the phase has a precision floor of about 20 to
34 LSB RMS after four iterations whatever the input amplitude (`doc/specification.rst`);
slope_ready stays high while a long burst is being discarded even when CONTROL.hold is set or
MBIST is pending; the whole design places about 98,000 cells (four partitions of 20,427 and a
top of 16,541) against the requirements' estimate of 74,000.

The requirements describe the SRAMs as ping-ponged between stages. We keep the alternation
between bank classes but run the stages in place, because a whole-grid ping-pong leaves no room
for the stored spectrum P0, without which the boundary method cannot be built
(`doc/specification.rst`, memory map).

## Tools

The project needs the installed `signoff` command (version 1.6d was used); only its SIGNOFF PASS
counts as sign-off. It also uses OpenROAD, OpenSTA, Yosys (with read_slang), Verilator, Icarus,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, and Python 3 with NumPy and pytest.

## Use

The test command, which CI runs:

    make ci THREADS=8

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through placement with its checks, the top's synthesis and `signoff run
--early` at both levels. `make` builds both levels through placement with the flow, floorplan
and sizing checks. `python3 model/gen_cases.py` regenerates `tests/cases/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition, the top |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | model tests, generated cases, the fault patch, the CI script |
| flow/ | synthesis, floorplan, power grid, placement and check scripts, constraints |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records, layout pictures |
