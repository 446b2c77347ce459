Partition ECO attempts on part_route_2
======================================

part_route_2 missed setup at sign-off by 0.059 ns on two endpoints (xi_data0 into bank 0's
write-data registers), while the flow's own report read +0.189 ns. These runs tried to close
that with the ECO stage. Neither result was taken, and the partition stays at part_route_2.

Why the flow read more slack than sign-off
------------------------------------------

The gap was first put down to the extraction rules, but the platform's rcx_patterns.rules is a
link to the very file that sign-off reads. Reading sign-off's own SPEF into the flow's timing
gave -0.0586 ns, its figure exactly, and the headers differ in one line: sign-off writes
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88`` at the fast one, its maximum and minimum RC.
A second, smaller part came from the port budgets. They follow the register whose clock
arrives nearest the mean, and the flow had picked it before the extraction was read (+0.189 ns
became +0.136 ns once the constraints were read again after it).

The flow now writes a copy of its SPEF for each corner with sign-off's scaling and reads the
constraints again after it (``read_parasitics`` in flow/lib/flow.tcl). On part_route_2 it then
reads -0.059 ns, a clock mean of 1.749 ns and the same two endpoints as sign-off.

First ECO (commit 3dc1eb3, old extraction reading)
--------------------------------------------------

The stage repaired with a 0.3 ns setup margin: 90 cells changed on 388 nets. It then removed
every signal wire and routed the whole partition again, globally and in detail (0 markers,
0 antenna nets). Setup came back at -0.650 ns. One net that the repair had not touched
(_01054_, into bank 1's wr_data[2] register) went from 30 fF to 181 fF: its new route left the
driver 128 um below the register and went 300 um east and back. Fresh guides for every net
after a repair give such detours, so the stage now builds the guides for the whole partition
from the routed netlist first and reroutes only the changed nets globally.

Second ECO (commit 80c575f)
---------------------------

With guides first, the repair has to read the extraction again, since the global route puts its
own estimates in its place (the first try of this run found no setup violation and added 67
hold buffers on those estimates). With the extraction read again it started from -0.059 ns,
resized 7 cells, added 26 buffers for slew and long wires and 3 hold buffers, and ended at
+0.093 ns on its estimates. The incremental global route then gave guides to the 98 changed
cells' nets. The first detailed route ended with 0 markers and 19 antenna nets, and the
antenna round's detailed route was down to one marker when the run was stopped, so that the
sign-off runs could start on a fixed partition. Its result was not used; the stage's
timing on the routed result is therefore unknown.
