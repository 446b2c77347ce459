Netlist simulations
===================

Three of the project's own simulations check the gate-level netlists of both levels: a scan shift through
every chain (``make scansim``), a four-state reset run (``make fourstate``) and March C- on all 19
SRAMs through the TAP (``make mbistsim``). Each takes the routed netlists ``build/ftr_top/final.v``
and ``build/ftr_part/final.v`` unless ``TOP_NETLIST`` and ``PART_NETLIST`` name others, and
fails if a netlist is missing. It never builds one. The first runs below used the placed netlists
(scan) and the synthesized netlists (four-state), and the later ones the netlists listed with them.

Scan shift, first run
---------------------

``tests/netlist/scan_shift.py`` then wrote a netlist from each placed database, traced every chain
from its ``scan_in`` pin and shifted a pseudo-random pattern through all chains at once in shift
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

MBIST through the TAP
---------------------

``tests/netlist/mbist.py`` simulates the top netlist with four partition netlists and the kit's
SRAM models. After the resets, ``tests/netlist/mbist_tb.sv`` checks IDCODE and that
MBIST_STATUS reads 0, shifts MBIST_START with an inject mask (0 unless ``--inject`` gives one),
waits 430 tap_tck cycles in Run-Test/Idle and reads MBIST_STATUS, then again every 50 cycles up
to ten reads. It passes only if done is 1 and all 19 fail bits are 0, and it names every SRAM
whose bit is set or unknown. ``--sram-models`` takes another folder of SRAM models.

The simulations use Icarus. A run simulates 59.45 us (about 7,130 clk cycles, the run itself 5,125) in 45 to
60 s after a build of 10 to 12 s, with the kit's four-state cell models. Verilator on one thread
needed 111 s just to build the top for the scan shift, with two-state cells from the Liberty.

The cell models are simulated from a copy that ``tests/netlist/simulation_inputs.py`` writes
into the run's folder, with 100 ps on the Q and Q_N outputs of every flop and latch. With the
kit's zero delays, a flop whose clock arrives through more buffers can take the new value of a
flop clocked earlier in the same time step. Note that this has not yet shown on these netlists.
With the kit's models as they are, MBIST passed on the partition with its clock tree (and inject
0x5A5A5 read back exactly), and MBIST and four-state passed on the top with its clock tree.

=====================  =======================  ==========================================  =========
top netlist            partition netlist        input                                       result
=====================  =======================  ==========================================  =========
synthesized            synthesized              clean                                       PASS
synthesized            synthesized              inject 0x40021                              FAIL
synthesized            synthesized              SRAM model copy, bit 40 of A_BIST_DIN held  FAIL
                                                at 0 in the 512x64 macro
synthesized            placed                   clean                                       PASS
synthesized            global route             clean                                       PASS
placed                 global route             clean                                       PASS
placed                 global route             inject 0x20010                              FAIL
clock tree             global route             clean                                       PASS
=====================  =======================  ==========================================  =========

Every clean run read done 1 and fail bits 0x00000 at the first read, 465 tap_tck cycles after
the start, and took 58 to 74 s in all, or 104 s with both clock trees. The failing runs read
exactly the injected bits (SRAMs 0, 5 and 18, then 4 and 17), and the corrupted model failed
weight SRAMs A and B (fail bits 0x30000)::

   mbist_tb: MBIST_STATUS done 1, fail bits 20010, read 465 tap_tck cycles after the start (1 reads)
   mbist_tb: ERROR SRAM 4 (partition 1 bank 0) fail bit 1
   mbist_tb: ERROR SRAM 17 (weight SRAM B) fail bit 1

A first corrupted copy cleared bit 40 of A_BIST_BM instead. The bit was then never written and
read back unknown, and the bench failed SRAMs 16 and 17 with unknown fail bits.

Runs on the placed and clock-tree netlists
------------------------------------------

The placed netlists, the partition's netlist after clock tree and global route (632 clock
buffers, 52 hold delay cells and 229 antenna diodes) and the top's after its clock tree (980
clock buffers) were written into ``build/netsim`` with ``openroad -no_init -exit`` from
``read_db`` and ``write_verilog`` on ``place.odb``, ``grt.odb`` and ``cts.odb``. The chains came
out as the flow reported them at both levels.

===========  ================  =======================  ===============================  =======
simulation   top netlist       partition netlist        result                           time
===========  ================  =======================  ===============================  =======
scan shift   none              placed                   2 chains (1,050 and 1,049) pass  31 s
scan shift   placed            global route             2 + 8 chains pass                149 s
scan shift   clock tree        global route             2 + 8 chains pass                179 s
four-state   synthesized       synthesized              PASS, 1,018 samples              23 s
four-state   synthesized       placed                   PASS                             27 s
four-state   synthesized       global route             PASS                             25 s
four-state   placed            global route             PASS                             25 s
four-state   clock tree        global route             PASS                             38 s
===========  ================  =======================  ===============================  =======

The top's chains were 1,451 and 1,450 flops through the partitions, and 1,446 for chain 7 with
its two lockup latches. The scan runs used Verilator with three threads for the partition and
one for both levels, whose top build took 111 s (132 s with the clock tree).

Each script was seen to fail on a bad copy made outside the repository. In a copy of the placed
partition with the scan inputs of two flops swapped, chain 1 traced 1,624 flops against the
reported 1,049 and neither pattern appeared at scan_out. In a copy of the placed top with the
reset of ``u_phase_out.word_point[1]_reg`` (the last top flop of chain 0) tied high, scan_out
was unknown in all 1,018 samples. Without any netlist, each make target stops with the missing
path.

Findings
--------

A dry run on earlier placed, scan-inserted netlists showed two faults of the flow's scan
insertion. Neither showed in the top placement used above:

- The tie cells that hold excluded flops' scan inputs shared their instance name with their
  net, which Icarus rejects. They are now named ``scan_tie_N`` on nets ``scan_tie_N_low``. The
  three scripts still give such an instance a suffix in their simulated copy and print how many
  they renamed. In a copy with one tie named after its net, Icarus stopped with "has already
  been declared in this scope", and the renamed copy compiled.
- Every top chain ended in a partition flop without a reset, so scan_out was unknown after
  reset in functional mode. The four-state run on the placed top now sees every scan_out known.

Routed netlists
---------------

``make scansim fourstate mbistsim`` then ran on the routed netlists of part_route_2 and
top_route_1 (``build/ftr_part/final.v``, ``build/ftr_top/final.v``) with two threads:

===========  ===============================================  =========================
simulation   result                                           time
===========  ===============================================  =========================
scan shift   PASS, 2 partition chains and 8 top chains        47 s and 134 s to build
four-state   PASS, no control output unknown after reset      under a minute
MBIST        PASS, 19 SRAMs done and passed, no fail bit      14 s build, 111 s run
===========  ===============================================  =========================

The top chains were 1,451 and 1,450 flops through the partitions, and 1,446 for chain 7, which
passes from 90 register-port flops to the core's through two lockup latches.

The same three simulations ran again on the routed netlists of part_route_2 and top_route_3,
whose top chains start at the partitions (runs/rtl_after_freeze.rst). Scan shift passed on all
ten chains: every top chain enters its partition chain straight from scan_in and then runs
through 397 to 401 top flops, 1,446 to 1,451 flops in all. Chain 7 carries the 90 register-port
flops after one lockup latch and, in that run, ends on one of them (signoff_2.rst). Four-state
and MBIST passed as before, the MBIST status read 465 tap_tck cycles after the start.

All three passed again on the routed netlist of top_route_4, whose chain 7 returns to the core
clock through a second lockup latch and ends on a core register.

The three simulations ran again on the routed netlists of part_eco_2 and top_route_6 at four
threads (``make scansim fourstate mbistsim THREADS=4``) and all three passed:

- Scan shift: all ten chains. The partition's chains have 1,050 and 1,049 flops. The top
  chains run through 416 top flops each (412 on chain 7, with 89 register-port flops between
  two lockup latches), 1,461 to 1,466 flops in all. The top keeps 108 more registers than
  before now that synthesis no longer merges equal ones.
- Four-state: no control output unknown after reset.
- MBIST: March C- on all 19 SRAMs through the TAP, done and passed with no fail bit. The status
  was read 465 tap_tck cycles after the start, and the run took 99 s.
