Top register tree 1
===================

Clean run 7 (clean_7.rst) failed the own flat timing check on a flat skew of 1.029 ns at slow,
from the top's own registers. This record covers a development top, top_route_16, built in a
separate clone of commit 541e82f with one change to flow/ftr_top/clock.tcl, on clean run 7's
partition (part_route_10, copied with its sign-off run) and clean run 7's placed top (the same
place.odb, so the clock tree stage is the first that differs). It is not a clean run and was not
signed off; its flat timing was checked with sign-off's extraction of its top alone
(``signoff run --only parasitics``) and clean run 7's extraction of the partition.

The cause
---------

The clock tree builder makes the top's register tree under a root buffer, clkbuf_regs_0_clk,
whose only load is the tree's first buffer, clkbuf_0_clk_regs. It places both at the middle of
the top's registers, which lies over the mask SRAM (x = 2,195 to 2,432 um, y = 487.62 to
606.40 um), and the legalizer moves each to the nearest free row. In top_route_14 both landed
south of the SRAM at y = 472.50 um, 7.2 um apart. In top_route_15 (clean run 7) the root landed
south and the first buffer north at y = 623.70 um, 153 um apart round the SRAM, with the root
driving 0.067 pF against 0.009 pF. Its branch feeds the weight store's read-data registers,
whose clock arrived at 5.696 ns against 5.241 ns, and the top's registers spread over 0.717 ns
after routing against 0.403 ns.

The change
----------

After clock_tree_synthesis, a register tree root (clkbuf_regs_*) whose only load is more than
20 um away goes beside that load, before the tree stage's legalization
(register_roots_beside_loads in flow/ftr_top/clock.tcl). In top_route_16 it moved
clkbuf_regs_0_clk beside clkbuf_0_clk_regs, north of the SRAM at y = 623.70 um.

Results
-------

=========================  ==============  ==============  ==============
figure (flow, slow)        top_route_14    top_route_15    top_route_16
=========================  ==============  ==============  ==============
top skew after the tree    0.362 ns        0.480 ns        0.453 ns
top skew, global route     0.424 ns        0.747 ns        0.511 ns
setup, global route        -0.217 ns       -0.674 ns       +0.142 ns
top skew, detailed route   0.403 ns        0.717 ns        0.530 ns
setup, detailed route      -0.256 ns       -0.300 ns       +0.288 ns
setup, first ECO round     +0.113 ns       -0.430 ns       -0.615 ns
setup / hold, second       +0.176 /        +0.134 /        +0.011 /
ECO round                  +0.068 ns       +0.063 ns       +0.078 ns
=========================  ==============  ==============  ==============

The flat check on top_route_16's final netlist in mode func gave skew 0.661 ns at slow (top
registers 4.876 to 5.410 ns, partitions' 4.749 to 5.316 ns), setup +0.080 ns and hold +0.207 ns
at slow, and hold +0.059 ns at fast with skew 0.315 ns: it passes where clean run 7 failed. The
shift and mbist modes were not checked.

The route met setup with +0.288 ns, but hold read +0.038 ns at fast, under the ECO's target, so
the first ECO round ran. Its hold repair, with the test controls free, took setup to +0.010 ns
before any rerouting, changed 644 cells and routed 2,148 nets again with the incremental global
route (90 nets over 100 um beyond their pins), and read -0.615 ns after it. The second round's
resizing brought it back to +0.011 ns, which is 96 ps below release 1.1's +0.107 ns. A trial of
the partition's ECO routing on the same route (top_eco_2b: no incremental start and a full
global route of the nets without wires) rerouted 1,081 nets for 395 cells, with 33 over
100 um, and read -1.238 ns after the first round; its second round stopped with a
segmentation fault in the global router's callback (GlobalRouter::addDirtyNet under
dbInst::swapMaster during repair_timing's resizing), since that session never started the
global router. It is not committed. The partition's ECO stage runs without that start as well;
its resizing of the bank-input drivers passed there (part_eco_4g, clean run 7), but a
repair_timing that resizes in it may meet the same fault. The top's ECO, and its
hold repair in particular, is what the next run has to settle; the tree change is kept because
it removes the flat check's failure at its cause.
