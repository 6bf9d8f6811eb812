include = "signoff/nce_top.limits.toml"
design = "designs/nce_top.json"

[files]
synth = "build/nce_top/1_synth.v"
odb = "build/nce_top/final.odb"
gds = "build/nce_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "nce_part"
lef = "build/nce_part/views/nce_part.lef"
gds = "build/nce_part/final.gds"
lib = { slow = "build/nce_part/views/nce_part_slow.lib", typical = "build/nce_part/views/nce_part_typ.lib", fast = "build/nce_part/views/nce_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_top.shift.sdc"]

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Drivers and loads of every port, the scan ports, and the functional ports'
# budgets kept in shift mode, where the same boundary registers shift.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "fault_*"
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 10.0]
