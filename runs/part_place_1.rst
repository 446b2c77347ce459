Partition, first placement at full size
=======================================

The first placement of ``ftr_part`` ran on the RTL of commit f19230d with the flow as it stood
before its first commit (six threads, slow corner 1.08 V 125 C, 5% OCV, 250 ps setup
uncertainty, ideal clocks).

The run placed 21,047 cells at 51.6% utilization and missed 120 MHz by 1.75 ns::

   setup_wns_slow_ns              -1.752
   setup_tns_slow_ns            -260.380
   hold_wns_fast_ns               -0.201

Cause
-----

The failing endpoints split by startpoint as follows. Almost all of them start at input ports that carry a
5.0 ns external budget, so only 3.08 ns remain inside the partition::

   seq_pass*      -1.907 g_bank[1].u_sram.wr_data[3]_reg/D
   seq_start      -1.880 g_bank[1].u_sram.wr_data[3]_reg/D
   xi_valid       -0.387 g_bank[1].u_sram.wr_data[3]_reg/D

``seq_pass`` and ``seq_start`` went through about 25 gate levels of pass decoding into the
write-data select of the SRAM pin registers, and ``xi_valid`` gated the same select. Register to
register, the worst path was a 35-bit rounding sum in the butterfly that the area-oriented mapping
had turned into a ripple chain (about 50 levels, -0.04 ns before the clock tree).

Fix
---

Commit 781a8b8 registers ``seq_start``, ``seq_pass`` and ``seq_first`` at the pins before any
decoding (a pass now starts one cycle later, which the top does not see, since it waits for
``seq_done``), registers the load input, and lets ``xi_valid`` gate only the write enables in the
corner turn, boundary and edge passes, whose write schedule is known inside the partition. The
carry tree of the datapath adders is kept with keep attributes on its upper levels (about 6% more
cell area). No pass changed its cycle count except the load, by one cycle, and every SRAM dump
still matches the golden on the partition's own four-partition bench.

Result
------

The second placement (part_place_2) met the clock after placement.

=====================  ===========  ===========
figure                 first run    second run
=====================  ===========  ===========
placed cells           21,047       20,059
cell area (um2)        291,485      285,196
utilization            51.6%        50.5%
setup WNS, slow (ns)   -1.752       +0.311
setup TNS, slow (ns)   -260.4       0
hold WNS, fast (ns)    -0.201       -0.22
=====================  ===========  ===========

Hold is shown with ideal clocks and was not repaired in either run.
