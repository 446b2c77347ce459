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

Top, second run
---------------

The sign-off of top_route_3 found the north margin's DRC and IR misses, the VSS pins' EM and
the chain that ended on a reg_clk register. top_route_4 (runs/top_route_4.rst) fixed the margin
and the chain ends, and ``signoff run signoff/ftr_top.toml --record`` ran on it to the end.

==============================  ==============================================================
check                           result
==============================  ==============================================================
gatesim, equiv, clocks, lvs     PASS
crossings                       PASS (the stale pending row of the reg_clk chain end only)
ir                              PASS, VDD 0.34% and VSS 0.49% against 1.0% (stale row only)
drc                             PASS, clean (stale pending row only)
slack                           OPEN: setup -0.633 ns at slow (27 endpoints) in func and mbist;
                                hold -0.004 ns at fast on one weight SRAM data input
electrical                      OPEN: 11 slew and 16 capacitance misses at slow
rtl                             OPEN: merged and recoded registers, as before
levels                          OPEN: the partition's run is not PASS
==============================  ==============================================================

The own checks below ran on top_route_3 first; the lines marked top_route_4 are from a second
``make own-checks`` on this run. With the stale rows removed, the top's open checks are slack,
electrical, rtl and levels.

Own checks
----------

``make own-checks`` ran beside the sign-off runs on the same databases and sign-off's SPEFs and
currents. It failed on flat timing and on the top's supply EM.

Flat timing (``checks/flat_timing.tcl``, both routed netlists):

::

    func  slow  setup WNS   -1.144 ns  TNS    -29.710 ns
    func  slow  hold  WNS    0.134 ns
    clk at 11511 registers, slow: mean insertion 4.998 ns, skew 0.999 ns
      top        3115 registers  mean 5.157  min 4.940  max 5.681 ns
      u_part0    2099 registers  mean 4.959  min 4.746  max 5.087 ns
      u_part1    2099 registers  mean 4.896  min 4.682  max 5.024 ns
    func  fast  hold  WNS    0.002 ns
    shift slow  hold  WNS   -1.965 ns   (scan_out[7], see above)

The partitions' registers sit 0.2 ns before the top's mean, against 1.4 ns in signoff_1, and
the flat skew is 0.999 ns at slow (0.42 ns at fast) against the 0.8 ns target: the latest top
registers are those behind the MBIST clock gate. Weight bank 1's SRAM clock arrives 0.932 ns
before its registers, outside the 0.6 +- 0.3 ns the plan gives; every other SRAM is within it.

Supply EM (``checks/em.py``): the partition passes as before (worst Metal1 at 32.6% of its
share). At the top, VSS fails where each VSS pin drops into the Metal5 collector: Metal5 carries
3.09 mA/um there, 442% of its 35% share, and the drop's TopVia1 cuts 0.63 mA each, 128% of
theirs. Every other top layer is inside its share (Metal1 at 62%, TopMetal1 at 44%). Each pin
takes about a fifth of the top's supply current through one 10.7 um drop, so the margin needs
more or wider VSS entries, or VSS straps that reach the pins on TopMetal1.

IR shares (``checks/ir_share.py``): VDD 0.311% + 0.418% and VSS 0.317% + 1.018%, times 1.25,
stay under 2%. Floorplan (``checks/floorplan.tcl``) and the sizing rule pass at both levels.

top_route_4 (second ``make own-checks``): flat timing reads setup -0.633 ns at slow and hold
-0.004 ns at fast, as sign-off does, with no shift-mode miss. The flat skew is 0.918 ns at slow
(top 4.968 to 5.678 ns, partitions' means 4.973 to 5.046 ns) and 0.367 ns at fast; weight bank
1's SRAM clock is 0.902 ns ahead of its registers. Supply EM at the top's VSS pins is down to
110% of the Metal5 share (0.77 mA/um at the edge of four of the ten drops) and the TopVia1 cuts
to 34.9%; it still fails. IR shares, floorplan and sizing pass.
