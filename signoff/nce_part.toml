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
