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
