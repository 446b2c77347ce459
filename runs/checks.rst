Own checks seen failing
=======================

Every check that the project writes was run once on a deliberately bad input. None of the bad
inputs is left in the repository except the fault patch, which sign-off plants in a copy.

SRAM single-port assertion
--------------------------

``tests/faults/no_span_one_bubble.patch`` drops the bubble before the span-one butterfly stage.
With the patch applied to a copy of commit 507b645, ``signoff run signoff/ftr_part.toml --only
bench`` failed every run that computes a frame (four of five; the mbist run computes none) at
the first bad cycle::

   fail run/test=workload: %Error: ftr_sram_512x32.sv:60: Assertion failed in
   ftr_top_tb.dut.u_part0.g_bank[3].u_sram: ftr_sram_512x32: read and write requested in one cycle

The assertion has since moved from the SRAM wrappers to their users, where the reset gates it
(runs/rtl_after_freeze.rst). The fault check of ``signoff run signoff/ftr_part.toml --only
design,bench,faults`` on the working tree of that change planted the patch again and caught it
in the same runs::

   fail run/test=workload: %Error: ftr_part.sv:570: Assertion failed in ftr_top_tb.dut.u_part0:
   ftr_part: read and write requested in one cycle at banks 1000

The patch is listed as a ``[[fault]]`` of the partition's configuration, so a full sign-off run
plants it again.

Flow check (``flow/check_flow.tcl``)
------------------------------------

One bad input for each failure that CI must catch, each exiting 1:

- an SDC naming a port that does not exist (``seq_starts``): ``STA-0366 ... (while reading the
  constraints)``;
- an SDC without the ``scan_in`` input delays: check_setup reported two ports without an input
  delay and two unconstrained endpoints;
- a database with one bank moved onto another and one cell's VSS pin disconnected: "outside the
  core", "overlap", "not on a GROUND net", and ``check_power_grid`` failing on both nets.

Floorplan check (``flow/check_floorplan.tcl``)
----------------------------------------------

A database with a south bank turned to R0 and the clock pin moved to the east edge gave three
failures. The check also failed on a real run, part_place_3, at 52.4% utilization.

Sizing check (``flow/check_sizing.py``)
---------------------------------------

With made-up counts of 12,000 cells for one multiplier and 15,500 for two, the rule picks two
and the check failed against the RTL's default of one::

   rule gives 2, RTL default is 1 ... FAIL

Model tests (``tests/test_model.py``)
-------------------------------------

Eighteen deliberate faults in a scratch copy of the model (twiddle signs, truncated twiddles,
rounding direction, missing saturation, wrong filter and edge shifts, missing weight
conjugation, a gradient without the periodic wrap, an edited phase word and others) were each
caught by at least one test.
