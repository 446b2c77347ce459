include = "signoff/ftr_top.limits.toml"
design = "designs/ftr_top.json"
patience = 4

[files]
synth = "build/ftr_top/synth/ftr_top.v"
odb = "build/ftr_top/final/ftr_top.odb"
gds = "build/ftr_top/final/ftr_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ftr_part"
lef = "build/ftr_part/abstract/ftr_part.lef"
gds = "build/ftr_part/final/ftr_part.gds"
lib = { slow = "build/ftr_part/abstract/ftr_part_slow.lib", typical = "build/ftr_part/abstract/ftr_part_typ.lib", fast = "build/ftr_part/abstract/ftr_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ftr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ftr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ftr_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
