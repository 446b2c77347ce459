Top, sixth run to GDS, with two ECO rounds
==========================================

This run took the top from synthesis to GDS at eight threads. Synthesis through the first ECO
round ran with the flow of commit bd887e0. The second ECO round and the finishing stage ran with
the scripts of commit 624e7de, which adds the round's resizing and useful skew and routes the
clock trunks again in every round; a rebuild from that commit therefore runs both steps in the
first round too. Placement and the clock tree read the views of part_route_2, and the later
stages read those of part_eco_2. The two partitions differ only on the xi_data0 write-data
paths. top_route_5 (the same flow with ripple-carry adders) was stopped
during detailed routing, since its global route already missed by 0.260 ns. The figures come
from the flow's reports in build/ftr_top/reports, and the sign-off of the result is in
signoff_3.rst.

What changed since top_route_4, and why
---------------------------------------

- Synthesis keeps every register (``KEEP_REGISTERS = 1`` in flow/synth/synth.tcl). top_route_4's
  RTL check found 465 registers without an RTL partner: equal registers had been merged, the
  sequencer's state recoded, and reset-to-one flops mapped between inverters, which cost them
  their names. Every opt now runs with -keepdc, there is no FSM pass and no ROM inference, and
  flops are named before dfflibmap. All 3,434 registers keep their RTL names.
- Adders take Kogge-Stone carries (``LCU_MAP = kogge-stone``). At the netlist's zero-wire
  timing, the edge lane's difference into the crossbar went from 3.95 ns to 3.26 ns.
- Wire estimates scale capacitance as sign-off scales its extraction: 1.12 at slow and 0.88 at
  fast. top_route_4 read +0.010 ns at global route and -0.633 ns once extracted.
- Global route repairs setup to a 0.2 ns margin instead of 0.
- Each clock gate now sits beside the root buffer of its subtree. In top_route_4 the MBIST gate
  was 150 um from both its driver and its subtree root. Its slgcp_1 output drove 66 fF (the
  estimate read 22 fF), and its 302 registers arrived 0.37 ns after the rest.
- Cells that the tree builder's wire repair leaves over a partition are moved off it before
  legalization. One buf_16 sat 265 um inside P1, beyond the legalizer's reach (DPL-0036).
- The VSS collector's bridges are 15 um wide, up from 5, because the whole VSS current crosses
  them (own EM check).
- The ECO now routes only what it changed (runs/part_eco_2.rst), and there is a second round,
  ``eco2``, which only resizes cells and swaps pins. Each round routes the clock trunks again,
  since the first round's global route writes new guides for every net; the trunks' old wires
  had lost their connections (DRT-0206). A useful-skew step comes first: a register whose D
  misses setup gets a delay cell in front of its clock pin. It is used only where the
  register's hold and the paths it launches have ample room.

Stages
------

==============================  =========  ==========  ============  =========  =========  ==========
figure                          placement  clock tree  global route  routed     ECO        ECO 2
==============================  =========  ==========  ============  =========  =========  ==========
cells                           18,083     19,267      19,471        19,471     19,503     19,505
cell area (um2)                 342,370    369,024     370,696       370,696    371,027    371,054
setup WNS, slow (ns)            -0.491     +0.098      +0.122        -0.417     -0.060     +0.064
setup TNS, slow (ns)            -2.487     0           0             -2.479     -0.060     0
hold WNS, fast (ns)             -0.290     +0.052      +0.052        +0.033     +0.033     +0.018
clock mean, slow (ns)           ideal      4.708       5.104         5.087      4.975      5.100
clock spread, slow (ns)         ideal      0.429       0.370         0.381      0.428      0.386
overflow (gcells)               n/a        n/a         0             n/a        n/a        n/a
router markers                  n/a        n/a         n/a           0          0          0
changed cells                   n/a        n/a         n/a           n/a        148        6
stage time (s)                  215        273         174           1,085      673        447
==============================  =========  ==========  ============  =========  =========  ==========

Estimates at placement and later read capacitance with the corner scaling. Routed columns
read the flow's extraction. "Clock spread" is taken over the top's registers and the
partitions' register means, each partition's registers 1.75 ns behind its pin.

- The first ECO round repaired slew and capacitance (194 buffers, mostly for fanout), resized
  19 cells and added 7 setup buffers and 3 hold buffers. It ended with one endpoint at
  -0.060 ns and two drivers at 310 fF.
- The second round's first version resized and swapped pins alone. Its in-session estimates
  read +0.107 ns, but the route read -0.063 ns (kept aside, not used). The round as recorded
  does this:
  - it upsized the two drivers over 300 fF;
  - it delayed the clocks of u_xbar.xi_data0[44] (by a dlygate4sd1_1: setup -0.060 to
    +0.123 ns estimated, hold +0.385 ns left) and u_xbar.xi_data0[38] (by a buf_2);
  - its detailed route went from 181 markers to none.
- The worst hold is now the scan input of the delayed register, +0.018 ns at fast.
- The branches behind the clock gates arrive within 0.04 ns of the ungated one. The
  partitions' register means lie -0.061 to +0.109 ns from the top's mean.
- The SRAMs are clocked 0.71 to 0.74 ns ahead of their registers. The plan allows 0.6 +- 0.3 ns.

The layout picture is img/ftr_top_route.png.
