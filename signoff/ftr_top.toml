include = "signoff/ftr_top.limits.toml"
design = "designs/ftr_top.json"
patience = 4

# The routed partition's views; CI's early run, before any routing, takes the placed one's
# (-D part_views=build/ftr_part/abstract)
[vars]
part_views = "build/ftr_part/views"

[files]
synth = "build/ftr_top/ftr_top.v"
odb = "build/ftr_top/final.odb"
gds = "build/ftr_top/final.gds"

# The bench's own model of the weight SRAMs, which behaves as the kit's and stops a run whose
# BIST port leaves the March C- order
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_512x64_march.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ftr_part"
lef = "$part_views/ftr_part.lef"
gds = "build/ftr_part/final.gds"
lib = { slow = "$part_views/ftr_part_slow.lib", typical = "$part_views/ftr_part_typ.lib", fast = "$part_views/ftr_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ftr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ftr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ftr_top.sdc"]

# Lockup latches where a scan chain passes from the register port's flops to the core's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, inserted by the flow where a chain changes clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

# Register port and TAP handshakes into and out of the core clock
[[crossing]]
scheme = "synchroniser"
from = ["core_ack_reg", "core_req_reg", "mbist_ack_reg", "mbist_done_reg", "mbist_req_reg", "u_mask_store.bist_fail_reg", "u_part*.bist_fail", "u_weight_store.g_bank[*].u_mbist.fail_reg"]
reason = "request, acknowledge, MBIST done and fail levels, each held until the other side has seen it through two flops"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_tap_reset.held_reg", "u_tap_reset.meta_reg"]
reason = "TAP reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.held_reg", "u_reg_reset.meta_reg"]
reason = "register-port reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.held_reg", "u_core_reset.meta_reg"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

# Held words, loaded by the receiving side only after the synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data is held in the core from before core_ack rises until the register port has taken it on the synchronized acknowledge"

# The core reads these words in the state that its synchronized request starts, which the
# structural search can't follow through the state register; the bench's regwrite and resets
# runs cut reg_rst_n and the core reset during such requests
[[crossing]]
scheme = "other"
from = ["hold_addr[*]_reg", "hold_wdata[*]_reg", "hold_we_reg", "u_reg_core.weight_bank_reg", "u_reg_core.weight_high_reg"]
reason = "the register port holds address, data and write type from before core_req rises until the synchronized acknowledge returns, and the core reads them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["mbist_inject[*]_reg"]
to = ["part_bist_inject[*]_reg", "u_mask_store.bist_inject_reg", "u_weight_store.g_bank[*].u_mbist.inject_reg"]
reason = "the TAP's inject mask has no reset and is written only with a start request; the core takes it on the synchronized request"

# Release 1.3: at least 10% below release 1.2's 182.99 mW for the block at the peak workload
[[goal]]
figure = "power_mw"
max = 164.5

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
