=====================================
Wenatchee-FTR chip integration notes
=====================================

Wenatchee-FTR is placed as one hard macro, ``ftr_top``, in a 4:1 strip between the
centroider to the north and the DM command block to the south. It contains four instances
of the partition ``ftr_part`` and 19 SRAMs, and it uses one supply. These notes give what
the chip needs at the block's boundary. The block has been built through placement at both
levels. Figures from that first placement run and from hand calculation are marked as
estimates, and the table at the end lists what is not known yet.


Outline and layers
==================

The outline was fixed at RTL freeze from the placed cell area. The die is 304 rows of
3.78 um, 1,149.12 um high and 4,596.48 um wide (5.282 mm2). Its height is a whole number of
rows, so the DM block's rows continue across it.

The block routes on Metal1 to TopMetal1. TopMetal2 is free for the chip over the whole
block, and the chip's supply rails on TopMetal2 connect to the block's supply pins. The
abstract (LEF) will show every Metal1 to TopMetal1 shape of the block as an obstruction,
apart from the pins.


Supply
======

The block has one supply net pair, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
corner). The SRAMs' array supply is tied to VDD inside the block.

Ten VDD and ten VSS pins sit on TopMetal1 at the north edge, one pair at each of
x = (i + 0.5) W / 10 for i = 0 to 9, each pin 28 um wide with VDD west of the tap and VSS east
of it. In the fixed outline that is x = 229.82, 689.47, 1,149.12 and so on in steps of
459.65 um from the west edge. Inside the block a 15-row north margin carries a TopMetal1 VDD
collector (20 um) over a Metal5 VSS collector in two bands with a 3 um slit. Each pin carries
about 15 mA at the peak workload (the top's sign-off reads 182 mW in all). The block's
electromigration rule is 35% of the LEF DC current density, for 20 years at 110 C. At that
rule each TopVia2 array from the chip's rail onto a pin needs at least 5 cuts (15 mA against
3.5 mA a cut).

The block's static IR budget counts from its supply pins inward: 2% per rail at 1.25 times
the peak workload's power, shared as 1.0% in the top and 0.6% in a partition. The chip's
own drop to the pins comes in addition. The top's sign-off of top_route_6 reads 0.36% on VDD
and 0.30% on VSS (runs/signoff_3.rst).


Clocks
======

==========  ==========  ================================================================
port        frequency   notes
==========  ==========  ================================================================
clk         120 MHz     north edge, on Metal4 in the middle of the P1/T channel,
                        25 MHz in scan shift
reg_clk     25 MHz      west edge, asynchronous to clk
tap_tck     10 MHz      west edge, asynchronous to clk and reg_clk
==========  ==========  ================================================================

The block's clock tree is aimed at a mean insertion delay of 5.1 ns from the clk pin to every
core register at slow_1p08V_125C, with at most 0.8 ns of skew at every corner, to match the
neighbouring blocks. The tree has not been built yet. The chip delivers clk to the pin
balanced with the neighbours' clock pins, and the slope and phase budgets below assume that.
In scan shift the tester drives clk and reg_clk from one 25 MHz clock, and tap_tck runs at
10 MHz.


Pins
====

==============  ================================================================
edge            pins
==============  ================================================================
north           VDD and VSS (TopMetal1), and clk, rst_n, slope_valid,
                slope_ready, slope_data and slope_last over the P1/T channel
south           phase_valid, phase_ready, phase_data and phase_last over the
                T/P2 channel
west            reg_*, tap_*, scan_en, test_mode, scan_in and scan_out
==============  ================================================================

The signal pins use Metal2 and Metal4 on the north and south edges and Metal3 and Metal5 on
the west edge. The floorplan script places them within these ranges, so their coordinates
are known only once the outline is fixed.


Timing budgets at the boundary
==============================

Budgets count from the mean clock arrival at the block's port registers. The chip or the
neighbouring block uses the rest of the period.

==============================  ===============  ==============================================
ports                           delay outside    notes
==============================  ===============  ==============================================
slope_* in, slope_ready out     3.3 ns           the centroider sits next to the north edge
phase_* out, phase_ready in     3.75 ns          the DM block's inputs sit deep
reg_*                           20 ns            on reg_clk
tap_tms, tap_tdi                50 ns            sampled on the rising edge of tap_tck
tap_tdo                         50 ns            launched on the falling edge, counted from it
scan_in, scan_out               20% of period    shift mode
==============================  ===============  ==============================================

In shift mode the slope and phase ports also take 20% of the 40 ns period. scan_en and
test_mode are static in each mode. rst_n, reg_rst_n and tap_trst_n are asserted
asynchronously and released through synchronizers inside the block, so each is only bounded
to 8.333 ns from its pin to its synchronizer and its release needs no timing at the boundary.
Each must stay low for at least two cycles of its own clock. In test_mode the raw resets
reach the flops directly and the tester controls them.


Test access
===========

The block's TAP is an IEEE 1149.1 TAP of its own, with a 4-bit instruction register and
IDCODE 0x1F7E0C01. It has no boundary-scan register. tap_tdo has no enable output and is 0
outside the shift states, so the chip provides any tristate or multiplexing that its JTAG
chain needs. The block has eight scan chains (scan_in[7:0] to scan_out[7:0]), shifted at
25 MHz with scan_en and test_mode high. In the first placement run each chain holds 377 to
381 top flops followed by one partition chain of 979 or 980 flops, about 1,360 in all
(estimate, until scan is final). MBIST is started and read through the TAP only.


Hand-off views
==============

The hand-off holds the top GDS with its four partition instances, the LEF abstract, Liberty
views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (each written in its own session,
so the fast view keeps the fast clock-to-output), the netlist, SPEF and SDC, and the IR and EM
reports at the peak workload. Note that the SRAM models' fast corner is at -55 C while the
standard cells' is at -40 C. None of these views has been produced yet. The partition's
abstract and Liberty views exist only as estimates from its placed database, for the top's
own runs.


Not known yet
=============

==========================================  ==================================================
item                                        known when
==========================================  ==================================================
final outline, die width and height         RTL freeze
pin coordinates                             outline fixed
supply current per pin and block power      power run on the peak workload
IR drop and EM figures                      first IR and EM runs at both levels
measured insertion delay and skew           first clock tree at both levels
final scan chain lengths                    scan insertion on the frozen netlist
Liberty timing at the ports                 first hand-off views
==========================================  ==================================================
