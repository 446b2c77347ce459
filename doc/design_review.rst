===========================
Wenatchee-FTR design review
===========================

The plan was reviewed against the requirements before design work began. R1 to R8 are its
serious findings and M1 to M9 its minor ones. A second review later worked six more cases
through the plan (S1 to S6). Every fix below is part of the specification and is built into
the RTL, the constraints or the floorplan.

The covers that exist are the model's tests (``tests/test_model.py``, 29 tests, each of 18
deliberate faults caught by at least one of them), the bench runs workload, frame (the frame,
lowmode, ramp and tilt cases, tilt with backpressure), regwrite, resets (the framing cases
included), mbist and, at the partition's level, coupling (March C- on a coupling fault planted in
one partition SRAM), the single-port assertions at the SRAM pins, live in every bench run, coverage and
mutants of both levels, and the placement runs of both levels with their floorplan, grid and
sizing checks (runs/). A cover marked
planned has not run yet. The clock tree, routing, GDS and a full sign-off run of both levels
have run to the end at both levels. The latest runs, on part_eco_2 and top_route_6, are
SIGNOFF PASS at both levels (runs/signoff_3.rst); supply EM at the top's VSS collector stays
open in the project's own check. The scan shift, four-state and MBIST simulations pass on the
routed netlists (runs/netlist_sims.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Halving every stage of both transforms loses 12 bits. A low-order phase of amplitude
       1,000 comes out below one LSB, the fill slopes round to zero, and full-scale random
       slopes still overflow once (a - b) is rotated by 45 degrees.
     - serious
     - Per-pass shift schedules set by the model from three extremes, saturation at every
       rounding point, the edge shift restoring the round trip, and the phase format and
       error bound in the specification. No rounding point saturates in the model's 61
       extreme runs.
     - Model tests, with the overflow analysis and the comparison with the double-precision
       iteration. Bench workload and frame runs (lowmode among them) checked bit for bit
       against the model.
   * - R2
     - A bank chosen by even or odd x puts x = 0 and x = 32 of one butterfly in one SRAM,
       and a class taken from the frequency changes in the corner turn, so half the
       landings hit the bank being read.
     - serious
     - Class and member on stored positions, member as the parity of all position bits, the
       read class alternating every cycle in a turn with the odd 5-cycle latency, and
       stage-major order.
     - Single-port assertion at the partition's bank pins in every bench run. With the fault
       patch that drops the bubble before the span-one stage, the assertion stops every bench
       run that computes a frame (runs/checks.rst).
   * - R3
     - An in-place edge update in raster order reads and writes one member 5 or 6 cycles
       apart, which collides on about half the points and costs about 450 cycles.
     - serious
     - x visited in pairs with the member alternating every cycle, and an odd read-to-write
       delay of 9 cycles.
     - Single-port assertion at the partition's bank pins. The bench's workload run measured
       15,664 cycles an iteration against the limit of 17,000.
   * - R4
     - A 64-bit weight written through a 32-bit port can be used half written by the filter,
       and a mask changed after iteration 1 leaves P0 built from the old mask.
     - serious
     - A 64-bit staging register, so an entry is one SRAM write. Weight and mask accesses
       during a frame are refused (S2), and the hold bit makes a set change between frames
       (S4).
     - Bench regwrite run, with weight and mask accesses in every pass of an update_a frame
       and the update_b set loaded under hold for the next frame, both checked against the
       model.
   * - R5
     - At 300 rows and 4:1, four partitions at 52% and a T wide enough for its SRAM leave too
       little area for a realistic cell, so the strip leaves 4:1 or T becomes narrower than
       its SRAM.
     - serious
     - The outline follows from the placed cell area at 52%, 4:1 and whole rows, with a floor
       of 288 rows set by the macros. It was fixed at RTL freeze: partitions 843.36 um wide
       (the banks' floor) and 289 rows high, die 304 rows, 4,596.48 um by 1,149.12 um.
     - Placement of the frozen RTL at 52.1% in the partition (run part_route_2). Floorplan
       script on the routed design.
   * - R6
     - The weight SRAMs cover 98% of T's north and south edges and block the lower four
       metals, so slope, clk and phase pins above and below T have no route.
     - serious
     - Slope pins, rst_n and clk over the P1/T channel on the north edge, phase pins over the
       T/P2 channel on the south edge.
     - Floorplan check script for pin sides in the first placement run. Top global route
       without overflow at the pins (top_route_1, before repair).
   * - R7
     - TDO launches on the falling edge of tap_tck, and a 50 ns output delay against the next
       rising edge leaves about -2 ns after the route to the west edge.
     - serious
     - The 50 ns counted from the falling edge with a written reason, and the TDO flop fixed
       in the west margin.
     - The bench's TDO monitor, which fails any change away from the falling edge, in the
       mbist and resets runs. Top timing in every mode and corner (signoff_3, passes).
   * - R8
     - One TopMetal1 collector feeding straps of both nets shorts VDD to VSS, top straps over
       the whole die overlap the partitions' grids, and Metal5 straps run parallel to the
       rails they should feed.
     - serious
     - Two collectors on different layers in the north margin (VDD on 20 um of TopMetal1,
       VSS on two slit bands of Metal5, 416 TopVia1 cuts a VSS pin). Partition straps end as
       its pins, TopMetal1 via stacks reach the rails, and Metal5 is used only over SRAM
       supply pins. The top's sign-off of top_route_6 passes IR (0.36% on VDD, 0.30% on
       VSS) and DRC. EM at the VSS collector's bridges is 296% of its share and at the pin
       drops 109%; it stays open (runs/signoff_3.rst).
     - Grid check on VDD and VSS at both levels in the first placement run. LVS, IR and EM
       of the partition pass (signoff_1 to signoff_3); the top's LVS and IR pass (signoff_3),
       its VSS EM is open.
   * - M1
     - One fail bit per partition cannot name the failing SRAM.
     - minor
     - bist_fail[3:0] per partition, 19 fail bits at the TAP.
     - Bench mbist run, with a forced failure at every SRAM position.
   * - M2
     - The second multiplier saves about 380 cycles, not 1,000, because the filter is
       bank-limited.
     - minor
     - Recorded in the specification. As built it saves 379 cycles (FILTER 1,039 against 660),
       and the sizing rule keeps one multiplier.
     - Sizing check in the first placement run (17,733 cells with one, 29,647 with two).
   * - M3
     - The SRAM read path keeps about 0.8 ns after scan and OCV, and the SRAM inputs need up
       to 0.9 ns of hold at the slow corner.
     - minor
     - SRAM clocks about 0.6 ns ahead of their registers, held within 0.3 ns. The weight
       SRAMs' MBIST compare now takes the raw output from a register first.
     - First placement run with ideal clocks (estimates): partition setup +0.311 ns, top
       -0.510 ns on the weight SRAM output before the compare fix. Clock tree with the
       offset (part_route_2, 0.65 to 0.67 ns); flat clock script on top_route_6, 0.67 to
       0.74 ns at slow at all 19 SRAMs (signoff_3, passes).
   * - M4
     - The Metal5 count over P1 left out the register port and TAP wires.
     - minor
     - Count corrected to about 440 wires against about 1,100 free tracks.
     - Top global and detailed route (top_route_1).
   * - M5
     - Partitions leave reset a cycle after the top, reset synchronizers in the chains reset
       flops during shift, asynchronously reset SRAM pin flops can corrupt a word, and a
       synchronized TAP reset release ignores the first TCK edges.
     - minor
     - slope_ready low and the sequencer idle until the partitions are out of reset, raw
       resets in test_mode, no asynchronous reset on functional SRAM pin flops, and the TAP
       release specified as two absorbed edges.
     - Bench resets run, with each reset alone in mid-traffic and an access in the first
       cycle after it. Scan shift simulation (placed netlists) and four-state simulation
       (synthesized netlists), both to be repeated on the final netlists.
   * - M6
     - The in-place edge update overwrites phi(y, 0) before x = 63 needs it, and phase
       differences need 17 bits.
     - minor
     - phi(y, 0) kept in a register for each partition, differences saturated.
     - Bench frame run on the ramp case. The model's tests on the overload case, which
       produces 17-bit differences.
   * - M7
     - Setup was timed only at the slow corner.
     - minor
     - Setup and hold at every corner.
     - Signoff timing at the slow and fast corners (signoff_3, passes at both levels).
   * - M8
     - The locked ceiling of 30,000 cells does not stop a partition beyond the 20,000-cell
       limit for a second multiplier.
     - minor
     - No change to the lock, since the ceiling is twice the estimate because synthesis
       settings alone move the count by half. The sizing check enforces the limit.
     - Sizing check in the first placement run, which passes with MULTIPLIERS = 1.
   * - M9
     - The requirements describe whole-grid ping-pong between stages, but the plan runs the
       stages in place.
     - minor
     - Kept, because a whole-grid ping-pong fills all 2048 words of a partition with two
       copies of its quarter grid and leaves no room for P0. The in-place scheme needs
       256 + 128 + 128 words a bank, exactly the 512-word macro.
     - The specification's section on the departure and the README's note.
   * - S1
     - Fill slopes stored at the measured slopes' scale clip on any tilt above 0.38 of full
       scale. At full scale the final slope inside the pupil is 0.125c, where the textbook
       iteration gives 0.227c.
     - serious
     - Settled by storing the fill slopes at a quarter scale, with FILTER_SHIFT_LATER =
       FILTER_SHIFT_FIRST - 2 and a full-scale pupil tilt among the model's extremes. The
       model now gives 0.2262c against the textbook's 0.2275c.
     - Model tests. Bench frame run on the tilt case, with backpressure, against the model.
   * - S2
     - A weight write withheld during a frame hangs the register port when the slope burst
       stops part way, so not even status can be read.
     - serious
     - Settled by acknowledging weight and mask accesses during a frame or MBIST at once,
       performing nothing and setting STATUS.refused. The port never withholds ack.
     - Bench regwrite run, with accesses refused throughout a frame, the slope burst
       included, and STATUS read after each.
   * - S3
     - After rst_n is pulsed in mid-burst, the centroider resumes mid-frame and every later
       frame is shifted by the same number of points.
     - serious
     - Settled by making slope_last the frame boundary. A frame whose slope_last does not
       come with word 4095 is dropped and counted in STATUS.dropped.
     - Bench resets run, with rst_n pulsed in mid-burst and short and long bursts.
   * - S4
     - A weight reload that runs past the gap between frames leaves a frame with some old and
       some new entries.
     - serious
     - Settled by CONTROL.hold, which keeps new frames from starting until the host clears
       it.
     - Bench regwrite run, with hold set during a frame and the next set loaded while the
       next frame's first word waits at the port.
   * - S5
     - reg_rst_n during a write clears address and data while the synchronized request is
       still high in the core, so zeros are written to the wrong entry.
     - serious
     - Settled by staging, address and write-type registers without reset, held until the
       request has dropped in the core. The reset release (80 ns) outlasts the request's fall
       (25 ns).
     - Bench resets run, pulsing reg_rst_n at eight points of weight and mask writes.
       Crossing check (signoff_1, passes at both levels).
   * - S6
     - Accesses and slope words accepted during MBIST are lost, a burst during MBIST produces
       a meaningless phase map, and the weights read zero afterwards.
     - serious
     - Settled by starting MBIST only when idle, keeping slope_ready low and refusing weight
       and mask accesses while it is pending or running, and setting the hold bit.
     - Bench mbist run, with a start request during a frame, slope_ready checked low after
       the run until hold is cleared, and a core reset during a run.


Review of the overrun change
============================

Before release 1.1's functional ECO was written, the changed specification of the overrun case
(word 4095 without slope_last) was reviewed against the requirements and worked through cycle
by cycle: a core reset, a CONTROL.hold write, an MBIST request and a weight or mask access in
each cycle around word 4095 and around the slope_last that ends the skip, and slope_last on
word 4095 with and without hold. E1 is its serious finding and E2 to E6 its minor ones. The
timings were measured on a throwaway skip patch of the released RTL, and each fix below is in
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The MBIST start from an overrun had no bound: "the same bound as from idle" named none,
       a request already pending at word 4095 keeps slope_ready low for 5,137 cycles rather
       than the 5,129 of an idle start, and "the run starts after the last phase word" has no
       phase word to wait for after a drop.
     - serious
     - A request reaches the core and lowers slope_ready within 16 clk cycles of Update-DR
       when the block is idle or skipping; a request pending at word 4095 or in the 9 cycles
       after it keeps slope_ready low for exactly 5,137 cycles; the MBIST row names the drop.
     - Bench overrun run: check_mbist_pending_at_overrun (exactly 5,137 cycles), the 16-cycle
       bound in check_mbist_in_skip, and MBIST requests swept around word 4095 and the closing
       slope_last (sweep_requests).
   * - E2
     - STATUS.busy and the weight and mask refusal fall in the second cycle after word 4095,
       not the first, and "idle" meant two things.
     - minor
     - The interface gives the second cycle, as after an early slope_last, and the refusal
       window names the drop.
     - Partly. sweep_requests offers weight writes around word 4095 and checks that no word
       is lost and the outcome is one of the two documented ones, but the bench can't see the
       core's decision cycle, so the second-cycle boundary itself is not checked. A probe
       over every offset (not kept as a check) refused the write up to 6 cycles before and
       performed it from 5 cycles before, as the two-edge synchronizer predicts.
   * - E3
     - Whether the slope_last that ends the skip sets STATUS.dropped again was open.
     - minor
     - STATUS.dropped is set once, at word 4095.
     - Bench overrun run, check_dropped_cleared_in_skip.
   * - E4
     - A CONTROL.hold write during the skip can still let one word through, as in IDLE.
     - minor
     - The order is free, as in IDLE; at most one word passes after the write takes effect.
     - Bench overrun run, check_hold_in_skip and the hold requests of sweep_requests around
       the closing slope_last.
   * - E5
     - "A few cycles" of slope_ready low while a register request is served had no number.
     - minor
     - 3 cycles for a register write or read, 6 for a weight or mask read, from 2 cycles after
       the request reaches the core.
     - Bench overrun run, check_access_in_skip (one low run of exactly 3 or 6 cycles for each
       access, its start bounded by the synchronizer and the acknowledge).
   * - E6
     - The note on release 1.0 was inaccurate: STATUS.busy already fell in 1.0, and 1.1 adds
       the 9 cycles of slope_ready low after word 4095.
     - minor
     - The note says what 1.0 held off and what 1.1 adds.
     - None beyond E1 and E2: a correction of the document.


Review of the core inset
========================

Release 1.2 insets the rows of both levels from their outlines (specification, "Core inset").
Before its sign-off the change was reviewed against the requirements by a reviewer who had not
worked on it, reading the floorplan and power-grid sections and the changed scripts and
placing both levels with the release 1.1 and the release 1.2 scripts from the same netlists.
The review looked at the edge rows and their rails, the strap ends at the four corners, the
partitions' edges inside the top, the pins on the edges and the north margin. F1 to F3 are its
serious findings and F4 to F10 its minor ones. Nothing it found reached outside either outline.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - pdngen counts a strap's offset from the core, so with the inset every strap and supply
       pin of both levels moved 0.48 um east, and the north margin's fingers and cut counts
       changed with them (tap 0 from 1,020 to 1,032 cuts).
     - serious
     - Both grids take the inset off their offsets. The partition's 34 supply pins and the
       top's strap pairs are back where release 1.1 had them.
     - The top's grid log prints the five taps with release 1.1's fingers and cuts, and the
       partition's LEF pins, supply pins included, equal release 1.1's (run record "Core
       inset 1").
   * - F2
     - The top's placed timing got worse with the new floorplan alone: the crossbar's inputs
       from the partitions went from about -0.3 to -1.2 ns at placement with ideal clocks
       (TNS -6.1 to -43.5 ns).
     - serious
     - None in the floorplan. The placed figure depends on the partition's estimate views and
       moves with every placement. The top is judged after its tree and at global route,
       where the flow's own margins apply.
     - The top's flow to its final database and sign-off's slack in every mode.
   * - F3
     - Shapes of the macros and of the margin still touch the outline without crossing it:
       the SRAMs' NWell, Metal3 and Metal4 pins, a partition's bank-grid Metal5 at its sides
       and the margin's TopMetal1 collectors at the strip's ends. A neighbour must keep the
       full spacing rule there, which the specification did not say.
     - serious
     - The specification lists them, and the integration notes give each layer's clearance
       from each edge as the outline check measures it on the released GDS.
     - checks/outline.py, whose clearance table the run record quotes; the integration notes
       take it over from the release run.
   * - F4
     - The integration notes still described release 1.1's core and its shapes below the
       south edge.
     - minor
     - Rewritten from the release 1.2 layout.
     - The outline check's tables in the run record.
   * - F5
     - The specification said that the top's core runs from 3.78 um; only its rows do, since
       the global placer wants the partitions inside the core's height.
     - minor
     - Corrected.
     - flow/lib/flow.tcl inset_core, and the floorplan log's row count.
   * - F6
     - The free area before the inset was 602,424 um2, not 602,413, and most of the loss is
       the side columns, not the south and north rows.
     - minor
     - Corrected.
     - Hand calculation in the specification.
   * - F7
     - The reach table left out Activ at the VDD edge and Cont, and implied that the rail and
       the via stack were measured by flow/cell_extents.py.
     - minor
     - Completed, and the rail and the stack are said to come from the grid and the kit's
       rules (TV1.a, TV1.d).
     - flow/cell_extents.py output.
   * - F8
     - With macros allowed outside the core, the flow check no longer rejected a macro in the
       north margin.
     - minor
     - The check takes the outline less the north margin where a level has one.
     - flow/check_flow.tcl, seen to fail with the mask SRAM moved into the margin.
   * - F9
     - A partition strap ending lower than the rest would lose its supply pin silently.
     - minor
     - The grid step stops unless every TopMetal1 strap of a net has its pin.
     - flow/ftr_part/pdn.tcl.
   * - F10
     - The specification defined utilization twice, and gave the top's strap pitch as
       49.17 um (48.80 um built, an error older than the change). Two new comments cited a
       document by file name, one comment sat above the wrong procedure, and the hand-off named
       a pin table that was not yet committed.
     - minor
     - Corrected; the pin table is committed with its generator.
     - make handoff-check, which compares the LEF with the pin table.

It found fine: every signal pin of both levels and the TDO flop's place equal release 1.1's,
the track grids are unchanged, cells stop 0.18 um inside the side edges, the top's channel
rows end 2.40 um from every partition edge as before, and the channels stay 35.04 um. It did
not run DRC, LVS, IR or EM, nor judge abutment by a DRC run with a neighbour placed beside the
block. Release 1.2's run, clean run 8 (run record "Clean run 8"), is the run that the last
column names for F2 to F4: sign-off's slack passed in every mode at both levels, the outline
check passed on the partition, the top and the merged top, and the integration notes' edge
clearances are its table.

Review of the release 1.3 clock gates
=====================================

The clock gates that release 1.3 puts on held registers (specification, "Clock gates") were
read by a reviewer who had not written them, against the requirements and the changed units.
P1 to P11 are its findings and P12 to P14 those of the first layout of the change
(runs/clean_9.rst). The lock-step test is ``make lockstep`` (tests/lockstep/): release 1.2's RTL
and the current RTL on one random stimulus with core, register-port and TAP resets alone, MBIST
runs, overrun bursts, register traffic and scan bursts, every top output and partition port
compared each cycle. It passed ten seeds with no mismatch, and ``make lockstep-fault`` fails it
on each of four planted gate faults.

The fix of P12 adds the reset of a group's own domain to the enables of ten gates of the top.
That change was reviewed in turn by trying to break it, and P15 to P23 are the findings. Two
tests came out of the review. ``make gate-resets`` finds, in the elaborated RTL of each
level, every gated register with a reset (an asynchronous reset pin, a synchronous reset or a
reset net in its data cone) and requires each gate on its clock path to be open while that
reset alone is asserted, whatever the other registers hold, and no gate to open on a reset of
another clock. ``make reset-sweep`` runs the lock-step test with extra resets of each domain
cut into the cycles in which a gated group holds live values, and ``make reset-sweep-fault``
fails it with a planted fault. In silicon an asynchronous reset acts on its level whether the
clock runs or not, so for the asynchronously reset groups the change serves simulation. What
it adds in silicon is a clock edge just after release (P18) and new enable paths (P19).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - A gate whose test enable is not scan_en, or a flop clocked other than through gates
       from a clock port, breaks scan shift.
     - none found
     - Every gate takes scan_en; every flop is clocked from clk, reg_clk or tap_tck.
     - tests/lockstep/clock_gates.py at both levels; scan shift of all chains on clean run 9's
       routed netlists.
   * - P2
     - State left by an MBIST run in a gated register that release 1.2 overwrote.
     - none found
     - No functional read runs during MBIST, and the gated pin, output and bus registers load
       again before use.
     - Lock-step runs with MBIST; MBIST through the TAP on synthesized and routed netlists.
   * - P3
     - A synchronous reset behind a gate that is closed in reset.
     - none found
     - Every group with a synchronous reset sits behind a gate whose enable holds !rst_n.
     - Lock-step resets of each domain alone; bench run resets.
   * - P4
     - The overrun skip with the gated slope pipeline and counters.
     - none found
     - The counters' gate is open outside idle and while slope_ready is high.
     - Lock-step overrun bursts; bench run overrun.
   * - P5
     - An SRAM pin register not loaded in the cycle its access is registered.
     - none found
     - Each gate opens on the request that registers the access.
     - Lock-step; planted fault mask_pins.
   * - P6
     - A register that now holds where release 1.2 showed a new value.
     - none found
     - The held values are read only under their valid bits; the P0 line keeps its contents.
     - Lock-step; planted faults edge_line and p0_line, which the locked bench also catches.
   * - P7
     - A gate enable unknown after reset.
     - none found
     - Every enable comes from reset flops or settles in the reset cycles.
     - Four-state simulation on synthesized and routed netlists.
   * - P8
     - Gate enables on port paths (xi_valid, the crossbar's take) are timed to the gate's early
       clock.
     - minor
     - Open, to be read on a layout that meets timing.
     - Sign-off slack and port items.
   * - P9
     - 16 weak gates in the partition, four behind the datapath gate.
     - minor
     - Gated branches padded to the latest branch (flow/lib/flow.tcl, pad_clock_gates),
       nested branches included; the gates clustered within 100 um by the tree builder, long
       tree nets driven by buf_8 or buf_16, and the partition's ungated registers padded at
       their tree's root. The top's trunks take the partition's latency behind its pin.
     - Flat skew: 0.891 ns in clean run 9; clean run 14 in runs/clean_14.rst.
   * - P10
     - The specification did not describe the gates.
     - minor
     - Specification, "Clock gates".
     - This review.
   * - P11
     - With scan_en high in an RTL run without chains, the gated registers load every cycle.
     - none
     - Harmless in silicon; a bench must not raise scan_en in functional operation.
     - Lock-step compares nothing while scan_en is high.
   * - P12
     - From a random start, an asynchronously reset counter behind a closed gate keeps its
       random value in simulation (FRAME_COUNT read 6445006e).
     - serious
     - The reset of the group's domain is in the enable of every gate whose group has a reset
       (specification, "Clock gates"). Ten gates of the top took it, and the partition's two
       such gates (datapath and MBIST) already had it.
     - Sign-off gatesim on the synthesized netlists of both levels; the routed netlists are
       not yet run again.
   * - P13
     - A clock gate's enable from the other clock domain is held in shift, where the D pins of
       such paths are not (hold -2.086 ns).
     - serious
     - In shift the constraints leave out of hold the enables of every core gate from reg_clk,
       as they leave out the unselected D pins (flow/sdc/ftr_top.sdc). No clk path reaches the
       register port's two gates. Gating checks from a gate's own clock stay timed.
     - Sign-off slack and exceptions, shift, in clean run 14; an early sign-off run on the
       top's netlist (exceptions 3 of 3).
   * - P14
     - Gated clock roots with up to 16 loads, and bank write registers placed beside their
       banks (setup -1.091 ns).
     - serious
     - Gated roots over a fanout of 8 have their loads split under copies of the root buffer
       after the tree (split_clock_fanout, flow/lib/flow.tcl). For the setup miss, the
       partition's ECO has a second round, and its global route a second setup pass on the
       routes of the first one's changes. Moving the write registers beside their selection
       before the chains were stitched was tried in development runs and dropped: it made the
       data inputs' nets from the ports longer (0.275 and 0.458 pF on an input buffer).
     - Sign-off electrical and slack in clean run 14.
   * - P15
     - A gated register with a reset whose gate stays closed while that reset is asserted, at
       either level, or a gate that opens on the reset of another clock domain.
     - none found
     - The registers with a reset behind gates are those of the ten gates of the change and of
       each partition's datapath and MBIST gates, and each of these gates opens on its
       group's reset alone. No other gate of the 16 in a partition or the 34 of the top has a
       register with a reset behind it. The register port's read data gate opens on the
       synchronized reg_rst_n, the reset of reg_rdata, and no gate opens on a reset of
       another clock. The P0 line and the edge-point line open on the partition reset without
       a reset of their own, as before.
     - ``make gate-resets`` at both levels (the top with its four partitions, 98 gates). It
       fails on the parent of the change at exactly the ten gates, with the edge gate opened
       by the register port's reset, and with the datapath gate's reset term removed.
   * - P16
     - Each reset alone in mid-traffic, asserted while a gated group holds live values, with
       slope words, register requests and TAP sequences following its release at once.
     - none found
     - Every top output and partition port equals release 1.2's in every cycle.
     - ``make reset-sweep``, four seeds of 2,000,000 cycles. 110 core resets were cut in at a
       random point of a cycle in which the FIFO held words (13), a word was written to it
       (13), a frame ended (10), a cycle counter carried (13), the results loaded (13), MBIST
       ran (13), an edge pass ran (13), the slope input counted (11) or the core served a
       register access (11). 1,037 register-port resets came while the read data was taken,
       before it and during the acknowledge, and 48 TAP resets, 25 of them while MBIST was
       pending or running. The lock-step test's own resets added 120 core, 2,468
       register-port and 1,661 TAP resets. ``make reset-sweep-fault`` fails it with the top's
       engines on a synchronous reset and no reset term (567,379 output mismatches), and a
       synchronous frame counter without the term fails it too (FRAME_COUNT read 1, not 0).
       Lock-step seeds 1 and 2 and the bench's resets run at both levels pass.
   * - P17
     - The phase FIFO entry at write_ptr is written on every clk edge while the core reset is
       asserted, and on the edge after its release.
     - none found
     - The entry is never read. fill is 0 from the assertion on, the first word after release
       is written to entry 0 on the edge that makes fill 1, and a pop reads entry 0 one edge
       later at the earliest. phase_data loads only on a pop.
     - Reset sweep, FIFO kinds. Lock-step seed 1 compares phase_data in every cycle.
   * - P18
     - Each gate latches its enable while the reset is still asserted, so the first clk edge
       after release now reaches the group. A counter whose next value differs from its reset
       value there (frame_count, write_ptr and word_point, each one up) would leave reset at
       1 if its reset released after that edge. Before the change the edge was gated off.
     - minor
     - Nothing in the RTL. Sign-off's removal check already times these reset pins, since a
       gate's enable does not enter it. In clean run 9 the least removal slack of the ten
       groups at the fast corner was 0.35 ns (reg_rdata) and 0.49 ns (an MBIST engine's
       mismatch register), and the counters named above had 0.67 ns or more.
     - Sign-off slack, removal, in clean run 9; to be read again on the next layout.
   * - P19
     - The reset term reaches a latch-based gate's enable asynchronously at assertion and
       through the synchronizer's output flop at release.
     - minor
     - At release the term changes after a rising clk edge, while the latch is closed, so it
       cannot cut a pulse. It is an ordinary path from u_core_reset.held_reg
       (u_reg_reset.held_reg for the read data gate) through the reset net into GATE, timed
       by sign-off's setup and hold in func and mbist. At assertion it can fall in the latch's
       setup window and shorten one pulse. The registers with a reset behind those gates are
       being cleared then, and the others (FIFO entries, phase_data, the edge lanes' data,
       the engines' address, data and read registers) are dead after a core reset. Enables
       from asynchronously reset flops (fill, word_valid, active, edge_active) already fell
       the same way before the change. Open: the new GATE paths are not timed yet. In clean
       run 9 the same net reached these groups' reset pins with 3.05 ns of recovery slack at
       the slow corner.
     - Sign-off slack of the next layout, setup and hold at the ten gates.
   * - P20
     - Scan shift and capture with the reset term.
     - none found
     - In shift scan_en opens every gate whatever its enable, and test_mode passes the raw
       resets, which shift holds inactive, so the term is a constant 0 and adds no shift path.
       P13's enables are unchanged, since each new term comes from its gate's own domain. In
       capture with the resets inactive every enable equals its functional one. A capture
       that pulses a raw reset opens the ten gates, and the netlist shows that to the test
       tool as it shows any logic.
     - Lock-step and reset-sweep scan bursts, each followed by resets of all three domains.
       Chain shift was not simulated, because no placed netlist of the change exists.
   * - P21
     - MBIST at 120 MHz through the TAP, a core or TAP reset during a run, and function after
       MBIST.
     - none found
     - The top's engines clear in a core reset as before, and their gate closes when the reset
       is released, since active is then low. A TAP reset leaves a run going.
     - Bench mbist run at both levels. MBIST through the TAP on the synthesized netlists of
       both levels (the 19 SRAMs pass, and inject mask 70001 reads back as the fail bits).
       Lock-step and reset-sweep runs with 7 to 23 MBIST runs a seed and frames after the
       reloads, 13 core resets during a run and 25 TAP resets while one was pending or
       running.
   * - P22
     - Gate-level simulation from random starts, the case of P12.
     - minor
     - Sign-off gatesim of the synthesized partition netlist (the top in RTL) passes every run
       from three random starts and all ones, and on the parent of the change it fails every
       run from seed 2 (FRAME_COUNT read 6445006e). Gatesim of the synthesized top netlist (the
       partitions in RTL) passes from all four starts before the change as well as after it,
       so it does not show the fix. Open: P12's cover names both levels, where only the
       partition's runs show the fault and its fix.
     - Sign-off gatesim, files.synth, at both levels. Four-state simulation of the synthesized
       netlists passes. The routed netlists are not run again.
   * - P23
     - The specification says that reg_rst_n resets only the register port's request flop and
       ack, but it resets reg_rdata too, as release 1.2 did, and that is the reset the read
       data gate now takes.
     - minor
     - "Register port reset" in "Frame control" and the reg_rst_n row of "Resets" now name
       the read data register. The interface specification qualifies reg_rdata by reg_ack, so
       nothing at the ports changes.
     - ``make gate-resets`` lists reg_rdata behind the gate with reg_rst_n's reset.
