Mutant survivors after sign-off
==============================

Sign-off's mutants check draws 30 mutants of every kind and 20 of the control logic at each
level and runs the bench on each. In the runs of runs/signoff_3.rst, three of the partition's 20
control mutants and one of the top's 30 survived. This record covers each of them. The design
was not changed for any of them; only the bench and the specification were.

==========  =========  ===============================================================  ======================
level       mutant     change                                                           verdict now
==========  =========  ===============================================================  ======================
ftr_part    91         ftr_mbist.sv:68, bank 1's done inverted                          caught (test=mbist)
ftr_part    99         ftr_mbist.sv:63, bank 0's ``address == '0`` inverted (at_end)     survives, see below
ftr_part    100        ftr_part_turn_address.sv:89, ``delay == 3'd0`` stuck at 1 for      no effect, see below
                       write_half
ftr_top     6          ftr_xbar.sv:35, partition 0's xo_valid stuck at 1 in the route    no effect, see below
                       to destination 3
==========  =========  ===============================================================  ======================

Mutant 91 makes the partition's done rise one cycle late, so a run takes 5,130 cycles instead of
5,129. The bench accepted 5,125 +- 100 cycles. The specification now gives the run length
exactly (an MBIST run from idle holds slope_ready low for 5,129 cycles, provided the host clears
CONTROL.hold before the end), and the bench checks it exactly. On a copy of the RTL with the
mutation applied by hand, the old bench passed and the new one failed::

   ERROR 137566.5 ns: MBIST run of 5130 cycles from the request to the end, expected 5129

Mutant 99 makes bank 0's two down elements touch only word 511, so that bank finishes about
2,044 cycles early. The other three banks still set the run length and done, the injected fault
(word 0 written inverted, read back in the first up element) still fails, and every SRAM ends
at zero. With fault-free SRAM models nothing at the ports can see it. It is a real gap in what
the bench covers: a fault that only the down elements find (for example a coupling fault whose
aggressor lies above its victim) would be missed in bank 0 with this mutation. Catching it needs
an SRAM model that can plant such a fault, given to sign-off as the macro's model, and one more
bench run, and the bench's runs already take 36.5 to 38.6 s of the 40 s that sign-off allows
them together. It stays open.

Mutant 100 clears write_half a few cycles early while the turn unit waits to start writing.
write_half is read only while write_active is high, and the sequencer never starts a turn while
the previous one is still writing, so the mutation changes no state that is read.

Mutant 6 lets partition 0's stale destination 3 count as a hit. Partition 0 can only show
destination 3 while it sends, because its destination is masked with its valid bit in the same
pipeline stage, and its reset comes with the top's, so route_enable is never high with a stale
destination. Sign-off's own equivalence of the mutant can't show this at the top, since the top's
mutant check cuts the partitions out. A probe of the internal signals over all five bench runs,
not committed, never saw either condition out of reset; route_enable was high for 14,442, 9,628
and 5,316 cycles in the runs that route.

Results of the mutants check with the new bench (``signoff run --only mutants``, the same draw):

==========  ==========  =====================  =====================
level       draw        before                 after
==========  ==========  =====================  =====================
ftr_part    all         30 of 30               30 of 30
ftr_part    control     17 of 20               18 of 20
ftr_top     all         29 of 30               29 of 30
ftr_top     control     20 of 20               20 of 20
==========  ==========  =====================  =====================

The bench's runs took 36.5 s together (frame 15.4, regwrite 12.3, workload 6.5, mbist 2.0,
resets 0.4) on a loaded machine. The gate-level runs were not repeated with the new check; the
last sign-off's gate-level MBIST runs all printed 5,129 cycles.


Mutant 99 and the coupling run
------------------------------

Mutant 99 is now caught. The bench now has a fault that only the down element r0,w1 of March
C- can find, in one SRAM: an idempotent coupling fault CFid<up;1> whose aggressor is bit 0 of
word 1 and whose victim is bit 0 of word 0. The partition's configuration names the bench's
own model of RM_IHPSG13_1P_512x32_c2_bm_bist (tb/models/sram_512x32_fault.sv) as the macro's
model, so bench, coverage, mutants and gate-level runs take it in place of the kit's. It
plants the fault only when a run gives +coupling_sram=N, and only in the macro at MBIST
position N of the specification's MBIST section, which it reads from its instance path. The
new bench run ``test=coupling,coupling_sram=0`` does one MBIST run through the TAP and expects
done with fail bit 0 alone. The top's configuration still takes the kit's model, and the top's
bench does not list the run.

With March C- as the engine runs it, word 0 already holds 1 when the first up element raises
word 1, and nothing raises word 1 again until the first down element. That element reads and
raises word 1, which sets word 0, and then reads 0 from word 0 and finds 1. The second down
element and the last read see the values they expect. With the mutation, bank 0's two down
elements touch only word 511, so word 1 is never raised after the up elements and the run ends
without a failure. A scratch bench of one engine and the model (not committed) showed this
access by access: the real engine made 5,120 accesses with one mismatch, after its read of
word 0 in element 3, and the mutated one made 3,076 accesses and none.

The bench was built by hand with sign-off's Verilator options, on the RTL and on a copy of it
with bank 0's ``address == '0`` inverted (outside the repository). The coupling run passed on
the RTL and failed on the copy. It failed in the same way with the kit's model, so a
configuration that loses the model line does not pass quietly::

   ERROR 52973.3 ns: MBIST with inject 00000: MBIST_STATUS reads done 1, fail bits 00000, expected 00001

Without the plusarg the model must behave as the kit's, since gate-level runs take it too. A
scratch lockstep run of both models (not committed), with separate clocks on both ports,
A_BIST_EN toggled at random, random masks, write-through and small addresses favoured, found no
difference in 400,000 steps in Verilator or in Icarus. With the fault planted it found 2,257.
Sign-off's gatesim check (``--only gatesim``) then passed all six runs on the synthesized and
the final netlists of the partition, from three random starts and from all ones, with the
fault planted in u_part0's bank 0 in each coupling run. Its macros check found the model's
pins equal to the LEF's.

Results of ``signoff run signoff/ftr_part.toml --only design,bench,coverage,mutants`` with the
new run (same draw as above):

==========  ==========  =====================  =====================
level       draw        before                 after
==========  ==========  =====================  =====================
ftr_part    all         30 of 30               30 of 30
ftr_part    control     18 of 20               19 of 20
==========  ==========  =====================  =====================

Mutant 99 is caught by the coupling run, and 100 is the only survivor. Coverage is 99.6% of
lines and 99.0% of branches, as before. The top's bench shares the changed testbench file, and
its design, bench, coverage and mutants checks gave the results above again (29 of 30 and 20
of 20).

The bench's runs in CPU seconds, as sign-off adds them up, from ``signoff run
signoff/ftr_part.toml --only design,bench`` before and after the change (load average about 7
and 10 on a 15-core machine) and from the bench check of the run above:

=================  ==========  ==========  ==============
run                before      after       mutants run
=================  ==========  ==========  ==============
workload           8.3         7.0         8.6
frame              10.3        10.7        15.4
regwrite           10.8        8.3         12.2
resets             0.2         0.2         0.4
mbist              1.9         2.9         2.7
coupling           (none)      0.2         0.2
total              31.5        29.3        39.4
=================  ==========  ==========  ==============

The coupling run costs 0.2 s, but the load moves the total by far more. In one bench check at
a load average of 14, the five old runs alone took 42 s, over the 40 s that sign-off allows.
