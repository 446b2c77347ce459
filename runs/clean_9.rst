Clean run 9: first build of release 1.3's changes (not signed off)
=================================================================

Clean run 9 was `make signoff THREADS=8` from a fresh clone of commit 989ccd3 with an empty build
folder: the clock gates on held registers at both levels (runs/rtl_after_freeze.rst), buf_2
clock-tree leaves, and gated branches padded at their gates. Its partition ECO stopped in a
segmentation fault, and the flow then continued in the same clone as a development run, with
the ECO fixed by hand from the committed script of 22c18ea (make -o for the earlier stages).
Clean runs 10 and 11 (f7beb6f, 22c18ea) were stopped before their ECO once the development run
had shown the problems below, so no clean run of release 1.3 has finished.

Power
-----

Sign-off's power check of the development run, on its own workload activity:

==================  ================  ==================  ==========
level               release 1.2       development run     goal
==================  ================  ==================  ==========
partition           41.22 mW          35.07 mW (-14.9%)   37.0 mW
block (top)         182.99 mW         146.74 mW (-19.8%)  164.5 mW
==================  ================  ==================  ==========

The partition's groups moved as follows: clock tree 7.57 to 4.49 mW, registers 10.78 to 8.29 mW,
logic and buffers 8.54 to 8.26 mW, SRAMs 14.32 to 14.03 mW. The top's own cells fell from 18.12
to 6.4 mW (clock 7.55 to 3.24, registers 9.06 to 1.62 mW). Both power goals pass there. The
workload still takes 15,664 and 30,249 cycles. These figures come from a layout that fails
timing, so they are not release figures.

What failed
-----------

- Partition ECO, twice: with the resizer's moves in a session that never started the global
  router, the first buffering move stopped in GlobalRouter::getPinGridPositions and, with
  buffering off, the first resize and pin swap in GlobalRouter::addDirtyNet (the fault that
  runs/top_tree_1.rst predicted). 22c18ea starts the global router incrementally before the
  repair; the ECO then ran through (one resize, seven bank-input drivers strengthened).
- Partition setup -1.091 ns at slow, at g_bank[0].u_sram.wr_data[27]. Without its hold
  multiplexer the bank write register is placed beside its bank (y = 847 um, 50 um from the
  macro) instead of beside its write-data selection in the logic band (y = 495 um in release
  1.2), so a nand3_1 drives the long net into D. The ECO's routing then detoured net7147 by
  182 um (0.231 pF on a buf_2). Route alone read -0.089 ns.
- Fanout over Liberty's 8 at both levels: the tree builder gave the root buffer of small gated
  nets up to 16 loads (clkbuf_0_u_datapath.u_weight_gate.gclk, clkbuf_0_u_weight_store.
  g_bank[0].even_clk and odd_clk), sign-off `electrical`.
- Top hold -2.086 ns in shift at slow, from hold_we_reg (reg_clk) to the GATE pin of the
  register port's staging gate (clk). The shift constraints leave the D pins of cross-clock
  paths out of hold, but not a clock gate's enable.
- Flat skew 0.891 ns at slow (limit 0.8 ns), own check.
- Partition gatesim from a random start (seed 2): FRAME_COUNT reads 6445006e after power-on
  reset. The counter's reset is asynchronous and already low at time zero, so the simulation
  applies it only at a clock edge, and its gate is closed then. In release 1.2 the counter was
  clocked every cycle. The gates of asynchronously reset groups need the reset in their enable.

Passed in the same run: antennas (stricter deck) at both levels, scan shift of all chains,
four-state and MBIST through the TAP on the routed netlists, the power goals, DRC and LVS.

Next
----

Each failure has a cause above. The fixes are: the reset in the enables of the gated groups
with asynchronous resets; the shift constraints to leave clock-gate enables of cross-clock paths
out of hold as they leave the D pins; a fanout split of gated clock roots after the tree; the
bank write registers kept beside their write-data selection (or the selection registered); and
then a clean run of both levels.

Partition IR near the southern rows
-----------------------------------

flow/ir_bands.py reads sign-off's IR and power reports of a level and sums the cells' power and
the supply drop in horizontal bands. For the partition's VDD, in four bands from north to south,
release 1.2 (clean run 8) against this development run:

Release 1.2, 41.22 mW, worst VDD drop 3.87 mV (0.323%) at a filler at (310.6, 223.0) um, between
the southern banks:

=================  ==========  ===============  ===============
band (y, um)       power mW    worst drop mV    mean drop mV
=================  ==========  ===============  ===============
    783 to  1019       10.60             2.08             1.47
    546 to   783       10.29             3.13             2.31
    310 to   546        8.94             3.78             3.16
     73 to   310       11.39             3.87             3.51
=================  ==========  ===============  ===============

This run, 35.07 mW, worst VDD drop 3.16 mV (0.264%) at bank 2's supply pin (208.3, 72.9) um:

=================  ==========  ===============  ===============
band (y, um)       power mW    worst drop mV    mean drop mV
=================  ==========  ===============  ===============
    783 to  1019        8.99             1.61             1.22
    546 to   783        9.45             2.51             1.97
    310 to   546        7.25             3.07             2.63
     73 to   310        9.39             3.16             2.92
=================  ==========  ===============  ===============

The drop grows from north to south in both, while each band draws about a quarter of the power
(the southern one 11.39 and 9.39 mW, with the banks' supply). Its drop is the sum of every band's current on the straps that carry it
south, so it follows the partition's whole power rather than its own cells: 15% less power gave
18% less worst drop here. Release 1.2's rise of 0.012 points over release 1.1 fits the same
reading, since its 41.22 mW came with the inset's denser rows; release 1.1's reports are not on
this machine to compare band by band. The release run of 1.3 is to give the same tables.
