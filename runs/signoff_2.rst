Second full sign-off runs
=========================

``signoff run signoff/ftr_part.toml --record`` and ``signoff run signoff/ftr_top.toml --record``
(signoff 1.6d) ran on part_route_2, whose views were written again with the scaled extraction,
and on top_route_3, with the RTL of commit de85013. Both ran to their end. Open items are in
signoff/pending. The verdict lines below list some checks as failed only because a pending row
no longer failed; those rows were removed after the runs.

Partition
---------

SIGNOFF FAIL: 27 checks pass and slack is open. gatesim passed 10 of its 11 items, the runs
from random and all-ones starts among them; the eleventh was the stale pending row.

==============================  ==============================================================
check                           result
==============================  ==============================================================
gatesim                         PASS on synthesized and final netlists (stale pending row only)
bench, coverage, mutants        PASS; coverage 99.6% of lines and 99.0% of branches
faults                          PASS, the planted schedule fault stops the bench
equiv, rtl, structure           PASS
crossings, placement, macros    PASS
routing, antenna, drc, lvs      PASS
power                           PASS, 41.04 mW on the workload window
ir                              PASS, 0.317% (3.80 mV), limit 0.6%
clocks, electrical, sdc         PASS
slack                           OPEN: setup -0.0586 ns at slow, 2 of 4,553 endpoints
==============================  ==============================================================

Top
---

SIGNOFF FAIL: 19 checks pass. gatesim, equiv, clocks and lvs failed only on their stale pending
rows, so they pass as checks.

==============================  ==============================================================
check                           result
==============================  ==============================================================
bench, coverage, mutants        PASS; coverage 98.8% of lines and 96.0% of branches; mutants
                                29 of 30 and 20 of 20 in control logic
gatesim                         PASS (stale pending row only)
equiv                           PASS (stale pending row only): the scan stitching now keeps
                                every partition input as the RTL has it
clocks                          PASS; clock-pin slew 112 ps at typical (150 ps allowed); port
                                skew 0.33 ns at slow (0.5 ns allowed)
lvs                             PASS (stale pending row only), the partition taken as signed
                                off inside
routing, antenna, grid          PASS, no marker
power                           PASS, 181.2 mW with each partition at its own 41.04 mW
ir                              FAIL: VDD 0.418%, VSS 1.0176% against 1.0%
drc                             FAIL: Slt.c.M5 once and 2,784 off-grid shapes, all in the
                                north margin's supply shapes
rtl                             FAIL: merged and recoded registers lose their RTL partners
crossings                       FAIL: scan_out[7] driven from the register port's reset
                                synchronizer; one stale entry for the old lockup latches
electrical                      OPEN: 26 slew and 60 capacitance misses at slow
slack                           OPEN: setup -1.144 ns (func, mbist); output hold -2.117 ns at
                                scan_out[7] in shift
levels                          OPEN: the partition's run is not PASS
==============================  ==============================================================

The DRC misses come from the top's own power script. The VSS collector in the north margin is
one Metal5 shape 54.7 um tall, where the kit wants slits above 30 um. The supply pins, the VDD
collector and the TopVia1 arrays that tie the margin together are placed at computed positions
that miss the 5 nm grid. The partitions and the rest of the top are clean.

The VSS drop peaks at 12.2 mV beside a partition-edge diode in the P0/P1 channel, where the
straps are farthest from the five pin pairs on the north edge.

The RTL check pairs registers by name. Synthesis merged registers with equal inputs (the write
address of both weight banks and of the mask store, the four partitions' MBIST start flags)
and recoded the sequencer's state, and 465 registers lost a partner as a result. A synthesis
run that marked every register keep and left state machines alone was tried; it still merged
the write-address registers, and it was not pursued further here.

The crossing and the shift-mode hold miss at scan_out[7] have one cause: chain 7 ended on
u_reg_reset.held_reg, a reg_clk register, while scan_out counts from clk. The stitching now
ends every chain on a register of the partitions' clock domain; the top has not been placed
again since.
