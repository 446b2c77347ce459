Top ECO 2: capacitance against each driver's Liberty limit
==========================================================

The top's first ECO round took development run top_route_16 from +0.288 ns of setup after
routing to -0.615 ns (top_tree_1.rst), and clean run 7's from -0.300 to -0.430 ns. This record
covers the cause and the change of commit 6b42d66 to flow/ftr_top/route.tcl, tried on
top_route_16's routed database (clean run 7's partition and placed top, with the register tree
change). The two trials ran in separate clones with a copy of that build folder; they are not
clean runs. top_eco_3b's finished top was checked by ``signoff run --only
parasitics,slack,electrical,clocks`` (its own output folder) and by the flat timing check with
that extraction and clean run 7's extraction of the partition; DRC, LVS, IR, EM and the other
checks were not run on it.

The cause
---------

The rounds set a design-wide capacitance limit of 270 fF, a tenth under the smallest Liberty
limit of an output pin (300 fF for a size 1). That limit also stood at drivers whose own limit is
higher (a size 2 has 600 fF) and at the partitions' output pins, which the partition's Liberty
view gives no limit of their own; sign-off reads the layout flat and judges the partition's
output buffer (sg13g2_buf_2, 600 fF) instead. At top_route_16's route 186 pins read over
270 fF, and only 8 of them over their own limit. The round's repair_design then buffered 206
nets, with the resizer's estimates for the changed nets made on no wire (EST-0027: no
estimated parasitics), and after routing one sg13g2_buf_1 on u_part3/xo_dest[0] drove 0.412 pF
with a slew of 2.6 ns: top_eco_2b's worst path, -1.238 ns, ran through it.

The hold repair took the kit's delay cells and had no setup margin: in top_route_16's first
round it took setup from +0.288 ns (+0.29 ns after the electrical repair) to +0.010 ns before
any rerouting; the path that lost it was not read. The 73 endpoints under the round's hold
margin (0.08 ns) were 62 scan inputs, 9 SRAM pins (the worst A_DIN[21] of weight bank 1 at
+0.038 ns) and 2 register data inputs, all with at least 2.5 ns of setup.

The first round also upsized every driver over 60% of its limit (197 drivers), which the
second round's 80% made unnecessary.

The change
----------

- The rounds judge each driver against its Liberty limit less a tenth (overloaded_drivers), and
  the design-wide limit is lifted; a round is needed if any driver is over 90% of its limit or
  has a slew miss, besides setup, hold and markers as before.
- Both rounds upsize drivers over 80% of their limit.
- Buffering by repair_design only for drivers that upsizing leaves over the limit, with a
  capacitance margin of 10% and the partitions' output nets set dont_touch.
- Hold repair with the delay cells set dont_use (the resizer then takes buffers), the round's
  setup margin (0.1 ns in the first round, 0.15 ns in the second) and a list of the endpoints
  under the margin with their setup slack before and after.

Results
-------

top_eco_3a was the change without the Liberty-relative judgement (the design-wide 270 fF still
set, the electrical repair kept off the partitions' nets). top_eco_3b is commit 6b42d66.

=============================  ==============  ==============  ==============
figure (flow, slow / fast)     top_route_16    top_eco_3a      top_eco_3b
=============================  ==============  ==============  ==============
drivers upsized, round 1       197             38              38
buffers from repair_design     53 in 206 nets  27 in 115 nets  none
hold buffers, round 1          73              93              28
setup before rerouting         +0.010 ns       +0.287 ns       +0.287 ns
cells / nets, round 1          644 / 2,148     334 / 1,410     184 / 998
nets over 100 um, round 1      90              19              16
round 1 setup / hold           -0.615 /        +0.232 /        +0.260 /
                               +0.078 ns       +0.079 ns       +0.026 ns
cells / nets, round 2          not given       not run         18 / 279
round 2 setup / hold           +0.011 /        not run         +0.260 /
                               +0.078 ns                       +0.080 ns
router markers, antennas       0, 0            0, 0            0, 0
=============================  ==============  ==============  ==============

top_eco_3a's second round was not a result: its script was edited while the round ran and the
session stopped with a Tcl error; it was not repeated, since top_eco_3b replaced it.

In top_eco_3b's first round the hold repair left no endpoint under 0.08 ns on the resizer's
estimates, but the routed round read +0.026 ns at A_DIN[21] of weight bank 1. That path has no
cell between the register and the SRAM; the round routed the bank's clock net (a trunk with a
non-default rule) and every net of the SRAM again, since an SRAM with one pin reconnected counts
as changed. The second round put a buffer on it and on six other endpoints under 0.08 ns
(six hold buffers, two drivers upsized) and ended at +0.080 ns.

Sign-off's parasitics, slack, electrical and clocks checks on top_eco_3b's finished top passed:
setup +0.2597 ns at slow and hold +0.0801 ns at fast, against release 1.1's +0.107 and
+0.065 ns. The flat timing check (checks/flat_timing.tcl, all three modes at both corners)
passed: in func, skew 0.668 ns at slow over the 11,632 core registers (mean insertion
5.070 ns), setup +0.260 ns, and hold +0.059 ns at fast; shift and mbist hold +0.059 ns at
fast.

Left as it was
--------------

- Each round still routes every clock trunk again (eco_route; clean_7.rst says why), and still
  reroutes every net of a cell that only had a pin reconnected, such as an SRAM or a partition.
  The partition's ECO keeps those wires; the top's does not.
- The top's rounds still use the incremental global route; 16 and 2 rerouted nets reached over
  100 um beyond their pins.
