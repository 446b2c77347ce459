Top level, first placement at full size
=======================================

The first placement of ``ftr_top`` ran on the RTL of commit f19230d with the flow of commit 507b645
(six threads, slow corner, 5% OCV, 250 ps uncertainty, ideal clocks). The partitions stood in as
estimate views of the placed partition (LEF from the placed database, Liberty from placement
parasitics, one session a corner).

The run placed 15,876 top cells (T alone at 56.1% of its rows) and missed 120 MHz by 0.51 ns::

   setup_wns_slow_ns              -0.510
   setup_tns_slow_ns              -1.571
   hold_wns_fast_ns               -0.286

Cause
-----

Every failing path started at a weight SRAM's read output, whose clock-to-output is 6.68 ns at the
slow corner, and ended in the MBIST engine's mismatch registers after a 4-bit group compare::

   u_weight_store.g_bank[1].u_mbist.mismatch[15]_reg/D    7.71    8.22   -0.51 (VIOLATED)
   u_weight_store.g_bank[0].u_mbist.mismatch[4]_reg/D     7.67    7.92   -0.24 (VIOLATED)

The partition's engines have the same structure and showed +0.74 ns on the faster 512x32 macro.

Fix
---

Commit c6c19bb puts a plain register on the SRAM output inside the engine and compares one cycle
later (March C- is unchanged; done and fail come one cycle later). The same commit registers the
sequencer decodes that fan out to the crossbar, the edge lanes and the cycle counters (7.04 ns
placed) and the edge lane's neighbour search (6.91 ns placed).

A trial placement of the new netlist with the flow's scripts gave +0.595 ns. The figures of the
second run (top_place_2) replace that trial.
