# Wenatchee-FTR

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Each frame it turns 64x64 Shack-Hartmann slopes into a 64x64 phase map, filling the
slopes outside the pupil by four boundary-method iterations of forward FFT, inverse-gradient
filter, inverse FFT and edge update. It is built in IHP SG13G2 at 120 MHz as a top level
(`ftr_top`) holding four copies of one hardened partition (`ftr_part`), with 19 SRAMs.

![Top level after routing](runs/img/ftr_top_route.png)

The picture shows the routed top level of the run `top_route_4` (runs/top_route_4.rst; west to
east: P0, P1, T, P2, P3, 4,596 um by 1,149 um, the partitions drawn as their abstracts).

## Status

The design is **not signed off**. Both levels have a routed GDS, the top with its four partition
instances merged, and the full `signoff run` has run to its end at both levels
(runs/signoff_2.rst). The partition's run is SIGNOFF FAIL with one check open, a setup miss of
0.059 ns on two endpoints. The top's run is SIGNOFF FAIL with four checks open: timing,
electrical limits, the RTL check and levels, which waits on the partition (see below and
`signoff/pending`). RTL freeze is declared at the RTL of commit fd1c45b, with the changes since
listed in runs/rtl_after_freeze.rst, and the outline is fixed at 304 rows: 4,596.48 um by
1,149.12 um (5.282 mm2).

Figures below come from the runs `part_route_2` (flow of commit 36bd92e) and `top_route_4` (flow
of commit 4693fce, RTL of commit de85013) and their sign-off runs in runs/signoff_2.rst, unless a
row says otherwise.

| target (specification) | limit | measured | source |
|---|---|---|---|
| iteration | at most 17,000 cycles | 15,664 cycles | bench `test=workload` (`bench_iteration_cycles`), commit c6c19bb |
| peak workload, two iterations | at most 50,000 cycles | 30,249 cycles | bench `test=workload` (`bench_workload_cycles`), commit c6c19bb |
| function against the bit-exact model | exact | all five bench runs pass on the RTL and, from random and all-ones starts, on the netlists | sign-off `bench` and `gatesim` at both levels |
| core clock, partition | 120 MHz | setup -0.059 ns on 2 of 4,553 endpoints (slow); hold +0.040 ns | sign-off `slack`, `part_route_2` |
| core clock, top | 120 MHz | setup -0.633 ns (27 endpoints) in func and mbist; hold -0.004 ns at one SRAM data input | sign-off `slack`, `top_route_4` |
| partition utilization | 52% at RTL freeze | 52.1% placed (55.7% after tree and repair) | `part_route_2`, checks/floorplan.tcl |
| channels between partitions | at most 40 um | 35.04 um | checks/floorplan.tcl |
| partition cells | ceiling 30,000 | 23,205 | `part_route_2` |
| top cells | ceiling 28,000 | 18,921 | `top_route_4` |
| core insertion delay | 5.1 ns at slow | top registers 5.198 ns, partitions' register means 4.973 to 5.046 ns | checks/flat_timing.tcl, `top_route_4` |
| core skew | at most 0.8 ns | 0.918 ns flat over all 11,511 registers (0.710 ns over the top's registers and the partitions' means in the flow); partition's own 0.342 ns | checks/flat_timing.tcl, `top_route_4`, `part_route_2` |
| static IR drop, partition | its share, 0.6% | 0.317% (41.0 mW workload power) | sign-off `ir`, `part_route_2` |
| static IR drop, top | its share, 1.0% | VDD 0.34%, VSS 0.49% (181.2 mW) | sign-off `ir`, `top_route_4` |
| supply EM | 35% of the LEF limit | partition: worst Metal1 at 32.6% of that share; top: VSS pin drops at 110% of it on Metal5 | checks/em.py on sign-off's currents, runs/signoff_2.rst |
| DRC, LVS, antennas | clean | both levels pass | sign-off, runs/signoff_2.rst |
| MBIST March C- on 19 SRAMs through the TAP | all pass, each fault seen | passes on the routed netlists of both levels | `make mbistsim`, runs/netlist_sims.rst |

## Closed and open

Closed: the reference model and its test cases; the RTL of both levels at full size, frozen;
the top-level testbench (five runs) passing on the RTL and on the netlists of both levels from
random and all-ones starts; constraints for the func, shift and mbist modes; floorplans, power
grids, scan chains, clock trees, routing and GDS of both levels; the sizing rule (MULTIPLIERS
stays 1); the six cases of the second design review. At the partition every sign-off check but
slack passes. At the top every check passes except slack, electrical, rtl and levels. Those that
pass include DRC, LVS, antennas, IR, power, equivalence, crossings, clocks, gatesim, coverage
and mutants.
The scan shift (all ten chains), four-state and MBIST simulations pass on the routed netlists
of both levels. The flow now reads its extraction with sign-off's RC corners, so its slack
figures agree with sign-off's (runs/part_eco_1.rst).

Coverage and mutants run in CI at both levels. Coverage is 98.8% of lines and 96.0% of branches
at the top and 99.6% and 99.0% in the partition. The mutant bars pass at both levels.

Open (the sign-off items each have a row in `signoff/pending` with its figure):

- Partition setup, -0.059 ns on two input paths into bank 0's write-data registers. Two ECO
  runs were tried and not taken (runs/part_eco_1.rst).
- Top setup, -0.633 ns, and hold, -0.004 ns at one SRAM input. The registers behind the MBIST
  clock gate arrive 0.36 ns after the top's mean, and long routed nets were never repaired on
  extracted parasitics, because the ECO's reroute disturbed the clock (runs/top_route_2.rst,
  top_route_4.rst).
- Top electrical limits, 11 slew and 16 capacitance misses at slow, for the same reason.
- Supply EM at the top's VSS pin drops, 110% of the Metal5 share (own check).
- Flat clock skew 0.918 ns against 0.8 ns, and weight bank 1's SRAM clocked 0.90 ns ahead of
  its registers (0.6 +- 0.3 ns planned).
- The top's RTL check, where merged equal registers and a recoded state machine lose their
  RTL partners.
- `make signoff` has not been run end to end from a clean checkout, and the stricter antenna
  deck of `signoff help closing` has not been run on the top's GDS.

Known weaknesses: the phase has a precision floor of about 20 to 34 LSB RMS after four
iterations whatever the input amplitude (`doc/specification.rst`); slope_ready stays high while
a long burst is being discarded even when CONTROL.hold is set or MBIST is pending; the whole
design places about 112,000 cells (four partitions of 23,205 and a top of 18,921) against the
requirements' estimate of 74,000.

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
and sizing checks. `make signoff` builds the partition to its GDS and routed views, the top on
those views to its GDS, runs `signoff run` at both levels, the netlist simulations (`make
scansim fourstate mbistsim`) and the own checks (`make own-checks`: flat timing of every mode at
both corners, supply EM, the IR shares, the floorplan of both levels and the sizing rule); it
takes about three hours at eight threads. `python3 model/gen_cases.py` regenerates
`tests/cases/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition, the top |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | model tests, generated cases, the fault patch, the CI script |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, constraints |
| checks/ | the project's own checks: flat timing and clock, supply EM, IR shares, floorplan |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records, layout pictures |
