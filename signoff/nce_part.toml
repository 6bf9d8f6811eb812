include = "signoff/nce_part.limits.toml"
design = "designs/nce_part.json"

[files]
synth = "build/nce_part/1_synth.v"
odb = "build/nce_part/final.odb"
gds = "build/nce_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nce_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_part.shift.sdc"]

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# PARTITION PORT BUDGETS
# The partition's share of the plan's budgets: 4.0 ns outside every registered
# port and 3.3 ns before halt_i, which ends on the issue valid registers.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "load_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "iss_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "act_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_ni"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 10.0]
