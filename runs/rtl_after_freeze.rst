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

Clock gates on held registers (release 1.3)
-------------------------------------------

Reason: the power breakdown of release 1.2 (runs/power_1.rst). In the partition 629 flops were
clocked on more than half the cycles and toggled on fewer than one cycle in 20, taking 3.0 of
its 41.2 mW, and the bank write-data registers loaded every cycle for writes on 47% of them. At
the top the figure was 1,635 flops and 8.2 of its own 18.1 mW.

Change: each such register group now has a clock gate of its own behind ``ftr_clock_gate``,
with scan_en as the test enable (specification, "Clock gates"). In the partition these are each
bank's read data (enable rd_pending, as before) and write data (the bank's next write enable,
since the macro reads A_DIN only when it writes), the load word (xi_valid, which a LOAD write
follows), the edge-update point line (while a point is in it, or in reset), and behind the
datapath gate the P0 line, the filter weights, the pending operands and the filter results. The
P0 line shifts only while a new 6-bit register p0_live marks a stage that may hold a P0 word, or
in reset, which sets every mark. Every unmarked stage holds zero, so the line's contents are
those of release 1.2 in every cycle. The weights, pending operands and filter results keep their
old load conditions (weight_load, cap_filter_x, op3 = OP_FILTER_Y). The partition has 734 gated
flops under 14 new gates, and 2,105 flops in all with p0_live.

In the top the weight store's read address, write address and data, output and bus registers,
the mask store's address and data, each destination's xi data, the phase FIFO with its write
pointer, capture and output registers, the slope pipeline's three stages and its framing
counters, the register port's staging, read data, frame count and hold registers, the
sequencer's results and the upper 16 bits of its two cycle counters, and the MBIST inject mask
have gates, 1,628 flops under 32 new gates. Each gate takes the group's load condition or one
that covers every load whose value is used, and none is formed from slope_valid or phase_ready.
The mask store's gate takes slope_ready in place of the slope input's read for that reason. The
slope pipeline's stages became packed arrays, so their flops are now named word_data[n] and
word_point[n], and six enable flops took the name of the gate pin they drive
(u_phase_out.u_write_gate.enable for word_valid, for example). No configuration or flow pattern
names them.

No port, SRAM enable or cycle count changed. Synthesis gives the partition 19,631 cells (19,885
in release 1.2) and 16 gates, and the top 13,873 cells (15,510) and 34 gates, with the same
3,434 flops.

Seen: sign-off's design, bench, coverage and mutants checks passed at both levels on each
level's changes (``--only lock,design,bench,coverage,mutants``), with the bench as locked at
release 1.2. The workload run still gives ITER_CYCLES 15,664 and WORKLOAD_CYCLES 30,249. A trace
of every partition output and SRAM access (enables, address, write data) matched release 1.2's
RTL in every cycle of all seven bench runs, and one of every top output, partition input, SRAM
enable, BIST pin and used address or data word in all six top runs. That trace harness was a
scratch build and is not in the repository. The netlist simulations (scan shift, four-state,
MBIST through the TAP) run on the routed netlists of the release run.

Reset in the enables of gated groups (release 1.3)
--------------------------------------------------

Reason: sign-off's gate-level simulation of clean run 9 from random start 2 (design review P12).
The reset is low from time zero there, so a register with an asynchronous reset clears only at a
clock edge in simulation, and the gate of its group was closed. FRAME_COUNT, ITER_CYCLES and
WORKLOAD_CYCLES kept random values after power-on reset.

Change: the reset of the group's own domain is ORed into the enable of every gate whose group
has a reset (specification, "Clock gates"). Ten gates of the top took it: the frame counter, the
slope framing counters, the sequencer's upper cycle-count bits and results, the phase FIFO's
write and read pointers, the MBIST engines and the edge update with the core reset, and the
register port's read data with the register port's reset. The partition's gates with a reset in
their group (datapath, MBIST, P0 line, edge points) already had it. While reset is asserted the
FIFO entry at write_ptr is written too, and nothing reads it, since fill is reset to zero.

Seen: the bench at both levels (the cycle counts stay 15,664 and 30,249), ``make lockstep`` on
two seeds with no mismatch, and sign-off's gatesim on the synthesized partition netlist from all
starts (seed 2 failed before). Synthesis gives the top 13,849 cells.
