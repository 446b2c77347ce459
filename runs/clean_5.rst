Clean run 5: make signoff from commit df7f19d, with release 1.1's ECO
=====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit df7f19d with an empty build folder,
from 02:03. The clone sat beside the project's shared folder, so the lock was compared at both
levels. The commit is release 1.0's design with release 1.1's functional ECO added
(top_eco_func_1.rst): the frozen RTL, testbench and level scripts are unchanged, and make
signoff also builds the ECO on the released top and signs it off.

The run is not release 1.1. Its ECO step failed, and the ECO was then built and checked in the
same clone from the fixing commit f1f727e, as described below.

Release 1.0 rebuilt
-------------------

The partition and the top came out as the same files as clean run 4's, which the ECO needs as
its start:

=====================  ==================================================================
database               sha256
=====================  ==================================================================
ftr_part final.odb     904f4eeac46df0dcd46bf18355986b0270b3cd4c1f958ad0eaf90c1ff171e8f6
ftr_top final.odb      92b4ddc1449a3af470a4834d9cb06205d339b490a3caa121da7aec269f9011c1
=====================  ==================================================================

The top's stages took 394 s (placement), 364 s (tree), 314 s (global route), 1,190 s (detailed
route), 921 s and 667 s (ECO rounds). ``signoff run --record`` gave SIGNOFF PASS at both levels
with the lock compared: 30 checks passed for the partition (setup +0.1888 ns, hold +0.0501 ns,
IR 0.311%, 40.99 mW) and 30 for the top (setup +0.1081 ns, hold +0.0684 ns, IR 0.535%,
182.09 mW, DRC in 1,898 s), the figures of clean run 4.

The ECO step
------------

make signoff starts the ECO (``make eco-gds``) beside the top's sign-off run. That sub-make ran
with the default PART_VIEWS, the placed partition's estimate views, so make took the released
top as out of date: it built the estimate views and rewrote the top's floorplan.odb and pdn.odb
before the sub-make was stopped in placement, 5 minutes in. The top's final database, DEF, GDS
and netlist, which the top's sign-off run was reading, were not touched (the final database
kept its hash above). The step's status is 2, and make signoff fails on it.

Commit f1f727e passes PART_VIEWS=build/ftr_part/views to that sub-make and makes every ECO goal
stop with an error without it. The clone was checked out at f1f727e (its changes since df7f19d:
the Makefile's ECO call, the ECO's make file, the bench patch's check for mutant 100, the
hand-off variables, documents), and ``make eco-gds PART_VIEWS=build/ftr_part/views -o
build/ftr_top/final.odb`` built the ECO on the released top: the same 15 end points, 37 gates
and 43 reused nets as the development run, and a final database with the development run's
hash (2e985b591c5b2090...). The rest of make signoff then ran the ECO's sign-off, stricter
antenna deck, netlist simulations and own checks on it.

========================  ========  ===========================================================
step                      result    figures
========================  ========  ===========================================================
ECO sign-off (--record)   PASS      31 checks, lock compared; setup +0.1072 ns, hold +0.0654 ns,
                                    IR 0.535%, 182.10 mW; cells added 39, removed 28, nets
                                    rerouted 189; mutants, gate simulation and DRC (1,819 s)
                                    among them; 17 figures written to runs/signoff.csv
stricter antenna, ECO     PASS      worst 200.7
netlist sims, ECO         PASS      scan shift of all chains, four-state, MBIST through the TAP
own checks, ECO           PASS      flat timing of every mode at both corners (skew 0.609 ns at
                                    slow, 0.290 at fast), supply EM (VDD Metal1 90.4%, Metal5
                                    78.2%), IR shares, floorplan
own checks, release 1.0   PASS      flat timing (skew 0.602 ns at slow), supply EM, IR shares,
                                    floorplan of both levels, sizing rule
stricter antenna, levels  PASS      worst 200.7 at both levels
netlist sims, 1.0         exit 2    every chain shifted (8 of 8 and 2 of 2 passed), four-state
                                    and MBIST passed, but the scan script's comparison of the
                                    chain lengths with the flow's report failed: it read the
                                    top's place.log while the stray sub-make was rewriting it,
                                    and found no report ("the flow reported None")
========================  ========  ===========================================================

The ECO's scan script compared its chain lengths with the place.log that the stray sub-make had
written by then (416 top flops a chain but the last, 412, as in the released layout), not with
the released placement's own log. make signoff ended with exit 2, on the ECO step and on the
release netlist simulations, after 204.7 minutes.

After make signoff, ``signoff run signoff/ftr_top_eco.toml --release`` in the same clone (its
own output folder, 23 minutes) gave SIGNOFF PASS with 32 checks, the record among them. ``make
handoff`` from f1f727e with HANDOFF_TOP_DIR=build/ftr_top_eco,
HANDOFF_TOP_SIGNOFF=build/signoff/ftr_top_eco, HANDOFF_TOP_CONFIG=ftr_top_eco and
PART_VIEWS=build/ftr_part/views built all 23 views from the ECO's and the partition's databases
in 4.6 minutes, its manifest naming both sign-off runs as PASS on those databases' hashes, and
``make handoff-check`` read the top's views at slow and fast.

What this run settles, and what it leaves
-----------------------------------------

Settled: release 1.0 rebuilds bit for bit from the commit that carries the ECO, both levels
sign off with the lock compared, and the ECO flow is deterministic from a clean build.

Left: release 1.1 needs one ``make signoff`` of a commit at or after f1f727e in a fresh clone to
pass every step, then ``signoff run --release`` on the ECO configuration and the hand-off, as
the release rule asks. The ECO's release bars and hand-off have passed here on the same
database, so that run is expected to repeat these figures.
