Scan shift and four-state simulations
=====================================

Both simulations are the project's own (``make scansim`` and ``make fourstate``). No routed
netlist exists yet, so they ran on the placed netlists (scan) and the synthesized netlists
(four-state).

Scan shift, first run
---------------------

``tests/netlist/scan_shift.py`` writes a netlist from each placed database, traces every chain
from its ``scan_in`` pin and shifts a pseudo-random pattern through all chains at once in shift
mode (Verilator, cells from the typical Liberty). On placed databases built from commit fd1c45b the
partition's two chains passed at their traced lengths (1,050 and 1,049 flops) and the top's
chains 0 to 6 passed, but chain 7 never showed its pattern::

   ftr_top 7   401 top flops (clk 286, reg_clk 90, tap_tck rising 24, tap_tck falling 1;
               4 lockup latches) through partition chain 1   FAIL

Chain 7 held 25 flops on the TAP clock: the TAP's reset synchronizer, the MBIST inject mask
and request, and the TDO flop, which the top's exclusion by name (``u_tap.*``) had missed. The
tester drives ``tap_tck`` on its own, so these flops do not shift with the core clock, and the
constraints keep ``tap_tck`` asynchronous, so timing does not see the path either.

Fix and rerun
-------------

Commit 3f0075f keeps every flop on ``tap_tck`` out of the top's chains (``scan_exclude_clocks``),
as the specification already says for the TAP. A rerun of both placements on a clean clone of
commit 2d43774 with that change then gave 3,204 flops on 8 chains with 122 excluded, and every
chain shifted::

   chain 6: 1451 flops, 1579 pattern bits out after 1451 clocks
   chain 7: 1446 flops, 1579 pattern bits out after 1446 clocks
   scan shift: 8 passed, 0 failed

No chain ends on a synchronizer's first stage at either level. With two scan connections
swapped, or one scan input tied low, in a copy of the partition's netlist the script failed
(traced lengths 649 and 1,450 against 1,050 and 1,049, and the patterns never appeared).

Four-state simulation
---------------------

``tests/netlist/fourstate.sh`` simulates the synthesized netlists of both levels in Icarus with
the kit's cell and SRAM models, every flop starting unknown. On the netlists of commit fd1c45b it
passed: no sample of slope_ready, phase_valid, phase_last, reg_ack, tap_tdo or scan_out was
unknown during or after reset (1,018 samples), STATUS read 0x00000020 and IDCODE shifted out
0x1F7E0C01. phase_data stays unknown until the first phase word, which the interface allows.
With the reset of reg_ack's flop tied inactive in a copy of the netlist, the run failed.

Open findings
-------------

A dry run on the placed, scan-inserted netlists showed two faults that the final netlists would
have, both in the flow's scan insertion:

- the tie cells that hold excluded flops' scan inputs share their instance name with their net,
  which Icarus rejects (the scan shift script renames them in its own copy);
- every top chain ends in a partition flop without a reset (a datapath register and an SRAM pin
  register), so scan_out is unknown after reset in functional mode. Gating scan_out with scan_en
  or ending each chain on a flop with a reset would cure it.

Both are left for the pass that takes the design to GDS.
