Clean run 6: release 1.1, make signoff from commit 5ed03c9
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 5ed03c9 with an empty build folder, from
09:46 to 13:50 (244 minutes) on a newly laid machine of 15 cores. The clone sat beside the
project's shared folder, so the lock was compared at every level. The commit is release 1.0's
design with release 1.1's functional ECO (top_eco_func_1.rst) and the bench's weight SRAM
model that checks the March C- order (eco_mutants_1.rst); the frozen RTL, testbench and level
scripts are those of release 1.0.

Release 1.0 rebuilt
-------------------

Both levels came out as the same files as clean runs 4 and 5, so the ECO started from release
1.0's top rebuilt from unchanged scripts, with the hash that the release gives:

=====================  ==================================================================
database               sha256
=====================  ==================================================================
ftr_part final.odb     904f4eeac46df0dcd46bf18355986b0270b3cd4c1f958ad0eaf90c1ff171e8f6
ftr_top final.odb      92b4ddc1449a3af470a4834d9cb06205d339b490a3caa121da7aec269f9011c1
ftr_top_eco final.odb  2e985b591c5b2090f680483a9a3638701095b8aedb9ab5b7f80cc86f4c01e2da
=====================  ==================================================================

The ECO's database has the hash of the development run and of clean run 5. The partition's
timing views are written one corner a session (flow/ftr_part/abstract.tcl), so that each keeps
its own clock-to-output.

Steps
-----

The Makefile's ``signoff`` goal printed every step's status as 0, and no check reported FAIL.

========================  ========  ===========================================================
step                      result    figures
========================  ========  ===========================================================
sign-off, ftr_part        PASS      30 checks, lock compared; setup +0.1888 ns, hold +0.0501
                                    ns, IR 0.311%, 40.99 mW
sign-off, ftr_top         PASS      30 checks, lock compared; setup +0.1081 ns, hold +0.0684
                                    ns, IR 0.535%, 182.09 mW; DRC 2,329 s
sign-off, ftr_top_eco     PASS      31 checks, lock compared; setup +0.1072 ns, hold +0.0654
                                    ns, IR 0.535%, 182.10 mW; cells added 39, removed 28,
                                    nets rerouted 189; bench 11 items (166 s), gate
                                    simulation 12, mutants 10 (842 s), DRC 2,166 s
ECO flow                  exit 0    37 gates added, 28 cells removed, 15 end points moved
stricter antenna          PASS      worst ratio 200.7 (at most 220) in all three GDS
netlist sims, 1.0 and ECO PASS      scan shift of every chain, four-state, MBIST through the
                                    TAP with 19 SRAMs done and passed
own checks, 1.0           PASS      flat timing of every mode at both corners (skew 0.602 ns
                                    at slow), supply EM, IR shares, floorplan, sizing rule
own checks, ECO           PASS      flat timing of every mode at both corners (mean insertion
                                    5.052 ns and skew 0.609 ns at slow, 2.147 and 0.290 at
                                    fast), supply EM, IR shares, floorplan
========================  ========  ===========================================================

runs/signoff.csv came back unchanged from the run's records: every figure equals the row
already there.

Release runs and hand-off
-------------------------

In the same clone, ``signoff run signoff/ftr_top_eco.toml --release`` (its own output folder)
gave SIGNOFF PASS with 32 checks, the record among them (19 of 19 items). ``make handoff`` with
HANDOFF_TOP_DIR=build/ftr_top_eco, HANDOFF_TOP_SIGNOFF=build/signoff/ftr_top_eco,
HANDOFF_TOP_CONFIG=ftr_top_eco and PART_VIEWS=build/ftr_part/views wrote all 23 views, its
manifest naming commit 5ed03c9 and both sign-off runs as PASS on the ECO's and the partition's
database hashes above, and ``make handoff-check`` read the top's views back at slow and fast
(exit 0). Commit 5ed03c9 is tagged release-1.1.

Before and after the ECO
------------------------

Release 1.0's figures are the top's sign-off of this run, the ECO's those of the ECO
configuration; flat figures are from the own checks.

==============================  ==================  ==================  ==================
figure                          release 1.0         release 1.1 (ECO)   change
==============================  ==================  ==================  ==================
cells added / removed           n/a                 39 / 28             goals 56 / 40
cells resized / moved           n/a                 0 / 0               none
nets rerouted                   n/a                 189                 goal 250
top placed cells (sign-off)     21,476              21,489              +13
setup, every mode, slow         +0.1081 ns          +0.1072 ns          -0.9 ps
hold, func and mbist, fast      +0.0684 ns          +0.0654 ns          -3.0 ps
hold, shift, fast               +0.0684 ns          +0.0654 ns          -3.0 ps
flat skew, slow / fast          0.602 / 0.290 ns    0.609 / 0.290 ns    +7 ps at slow
IR drop VDD / VSS, top          0.535% / 0.252%     0.535% / 0.252%     none
power                           182.09 mW           182.10 mW           +0.01 mW
supply EM, VDD Metal1 / Metal5  90.4% / 78.2%       90.4% / 78.2%       none
DRC, LVS                        clean               clean               none
stricter antenna, worst         200.7               200.7               none
==============================  ==================  ==================  ==================

Setup and hold moved by less than the 20 ps that the release allows, and the EM figures and
capacitance checks (sign-off ``electrical``, 28 items; worst 42.20 fF of 64 against 42.21) did
not get worse than release 1.0's.
