RTL changes after freeze
========================

RTL freeze was declared at commit fd1c45b. Each change since then is listed here with the
report that called for it.

Single-port assertions at the SRAM pins
---------------------------------------

Reason: gatesim in signoff_1 (partition) and in the top's first sign-off run. From random and
all-ones starts, the SRAM wrappers' assertion fired at the first clock edge (6 ns). The
wrappers' request registers have no reset, so at power-up they can hold a read and a write
request together. The bench had asserted every reset at 0.5 ns, but the wrappers had no reset
to gate the check with.

Change: the assertion left the three wrappers (ftr_sram_256x16, ftr_sram_512x32,
ftr_sram_512x64) and went to their users, ftr_mask_store, ftr_weight_store and ftr_part, where
the level's rst_n gates it. It checks the same registered requests. Synthesis reads no
assertion, so the netlists are unchanged.

Seen: an RTL build of the bench with Verilator's random and all-ones starts (seeds 1, 2, 3 and
7 with ``+verilator+rand+reset+2``, and ``+verilator+rand+reset+1``) passed all five runs
each. The fault patch still stops every run that computes a frame (runs/checks.rst).

The same builds showed a weakness of the bench, not of the RTL: an asynchronous reset that is
already low at time zero gives no edge in simulation, so such a register takes its reset only
at its first clock edge. With seed 2, reg_ack was still high at the first reg_clk edge
(26.9 ns) and the bench failed the run. The bench now judges reg_ack, slope_ready and
phase_valid from the second clock edge of the first reset on, which is when the reset has
acted.

Partition scan inputs from the top's scan_in ports
--------------------------------------------------

Reason: equiv in the top's first sign-off run. The RTL tied the partitions' scan_in to zero,
and the flow stitched top flops in front of them, so 8 partition inputs differed from the
synthesized netlist. The [[inserted]] entry takes ports only.

Change: ftr_top drives partition p's scan_in[1:0] from scan_in[2p+1:2p]. The flow now starts
top chain k at the scan_out of chain k mod 2 of partition k div 2 and runs it through the top's
flops to scan_out[k], ending on a flop that has a reset and known data after it. With scan_en
low the partitions ignore scan_in, so function is unchanged.

Overrun skip (release 1.1)
--------------------------

Reason: the README's weakness that an overrun slope burst kept slope_ready high under
CONTROL.hold and a pending MBIST run until its next slope_last.

Change: not in rtl/, which stays release 1.0's. eco/rtl.patch changes ftr_slope_in, and the
functional ECO applies it to a copy and to the released top's routed database
(top_eco_func_1.rst). The interface specification gives the new behaviour and says how
release 1.0 differed.

Overrun skip in the RTL (release 1.2)
-------------------------------------

Reason: release 1.1's. After an overrun (word 4095 without slope_last) release 1.0 kept
slope_ready high under CONTROL.hold and a pending MBIST run until the next slope_last. Release
1.1 ends the frame as dropped at word 4095, holds slope_ready low for the 9 cycles in which the
partitions finish the load pass, and skips every word up to and including the next slope_last
under the idle rules. That change was made only as a functional ECO on the released top, so
rtl/ and tb/ still described release 1.0.

Change: ftr_slope_in now carries release 1.1's change itself. At word 4095 without slope_last
the load finishes with load_good low and slope_ready falls. The skip state takes slope_ready
from the idle condition, its closing slope_last only returns to idle, and the active output
leaves the skip state out, so an MBIST run can start during a skip. The top's testbench has the
overrun run, and the bench's own model of the weight SRAMs, which checks the March C- order on
their BIST ports, is named as the macro's model in the top's sign-off configuration. The
functional ECO stage and its configuration are gone from sign-off and CI.

Seen: sign-off's design, bench, coverage and mutants checks passed at both levels
(``--only lock,design,bench,coverage,mutants``). The top's six runs, overrun among them, took
26 s together and the partition's six 20 s. Coverage is 98.8% of lines and 96.0% of branches at
the top and 99.6% and 99.0% in the partition. The top caught 30 of 30 mutants and 20 of 20 in
control logic, with crossbar mutant 6 set aside by rule and redrawn. The partition caught 30 of
30 and 19 of 20, and its only survivor is mutant 100, which changes nothing that is read
(run record "Mutant survivors after sign-off"). With release 1.0's ftr_slope_in in a scratch
build of the same bench, the overrun run stops with 25 errors, the first of them::

   ERROR 37316.9 ns: overrun before a hold: slope_ready high 1 cycle(s) after word 4095, expected low for 9 cycles

Not run: gate simulation of the overrun run, which needs the synthesized and routed top.
