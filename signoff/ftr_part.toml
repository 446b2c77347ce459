include = "signoff/ftr_part.limits.toml"
design = "designs/ftr_part.json"
patience = 3

[files]
synth = "build/ftr_part/ftr_part.v"
odb = "build/ftr_part/final.odb"
gds = "build/ftr_part/final.gds"

# the bench's own model, which plants a coupling fault for the coupling run and otherwise
# behaves as the kit's
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_512x32_fault.sv"]

# the top's memories, for the top-level bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# exchange, weights, sequencer and MBIST to and from the top's registers: one register-to-register
# cycle each, shared 5.0 ns outside and 3.08 ns inside (specification, partition port budgets)
[[timing.port]]
name = ["seq_*", "xo_*", "xi_*", "wt_*", "bist_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

# synchronous reset from the top's reset register
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

# clock, identity, scan and test controls
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to a constant at each instance in the top"

[[mode]]
name = "func"
sdc = ["flow/sdc/ftr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ftr_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ftr_part.sdc"]

# The partition has no clock or reset bypass of its own: its clock gates open on scan_en, and
# its reset comes synchronized from the top, whose test_mode already selects the raw reset
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept so that every partition instance has the top's full test interface; nothing inside the partition depends on it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

# Release 1.3: at least 10% below release 1.2's 41.22 mW for one partition at the peak workload
[[goal]]
figure = "power_mw"
max = 37.0

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the SRAM wrapper's single-port assertion must stop the bench on a wrong butterfly schedule
[[fault]]
patch = "tests/faults/no_span_one_bubble.patch"
fails = "bench"
