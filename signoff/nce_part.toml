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

# SUPPLY FEED
# The top feeds the partition only where its horizontal TopMetal2 straps
# cross the partition's TopMetal1 supply pins, one via stack at each
# crossing. The top's straps are 10 um wide at a pitch of 50.40 um, with a
# VSS strap on the centre line of the 29.82 um channel between the two
# partitions of a half. With the outline of 1150.08 x 1171.80 um and the
# south strip of 21 rows, VDD straps cross the partition at y = 10.29 um and
# every 50.40 um above, and VSS straps at y = 35.49 um and every 50.40 um
# above. The four orientations map this pattern onto itself, so one set of
# points serves every copy. The x values are the 15 full-height TopMetal1
# straps of each net.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 10.29], ["TopMetal1", 137.08, 10.29], ["TopMetal1", 212.68, 10.29], ["TopMetal1", 288.28, 10.29], ["TopMetal1", 363.88, 10.29],
  ["TopMetal1", 439.48, 10.29], ["TopMetal1", 515.08, 10.29], ["TopMetal1", 590.68, 10.29], ["TopMetal1", 666.28, 10.29], ["TopMetal1", 741.88, 10.29],
  ["TopMetal1", 817.48, 10.29], ["TopMetal1", 893.08, 10.29], ["TopMetal1", 968.68, 10.29], ["TopMetal1", 1044.28, 10.29], ["TopMetal1", 1119.88, 10.29],
  ["TopMetal1", 61.48, 60.69], ["TopMetal1", 137.08, 60.69], ["TopMetal1", 212.68, 60.69], ["TopMetal1", 288.28, 60.69], ["TopMetal1", 363.88, 60.69],
  ["TopMetal1", 439.48, 60.69], ["TopMetal1", 515.08, 60.69], ["TopMetal1", 590.68, 60.69], ["TopMetal1", 666.28, 60.69], ["TopMetal1", 741.88, 60.69],
  ["TopMetal1", 817.48, 60.69], ["TopMetal1", 893.08, 60.69], ["TopMetal1", 968.68, 60.69], ["TopMetal1", 1044.28, 60.69], ["TopMetal1", 1119.88, 60.69],
  ["TopMetal1", 61.48, 111.09], ["TopMetal1", 137.08, 111.09], ["TopMetal1", 212.68, 111.09], ["TopMetal1", 288.28, 111.09], ["TopMetal1", 363.88, 111.09],
  ["TopMetal1", 439.48, 111.09], ["TopMetal1", 515.08, 111.09], ["TopMetal1", 590.68, 111.09], ["TopMetal1", 666.28, 111.09], ["TopMetal1", 741.88, 111.09],
  ["TopMetal1", 817.48, 111.09], ["TopMetal1", 893.08, 111.09], ["TopMetal1", 968.68, 111.09], ["TopMetal1", 1044.28, 111.09], ["TopMetal1", 1119.88, 111.09],
  ["TopMetal1", 61.48, 161.49], ["TopMetal1", 137.08, 161.49], ["TopMetal1", 212.68, 161.49], ["TopMetal1", 288.28, 161.49], ["TopMetal1", 363.88, 161.49],
  ["TopMetal1", 439.48, 161.49], ["TopMetal1", 515.08, 161.49], ["TopMetal1", 590.68, 161.49], ["TopMetal1", 666.28, 161.49], ["TopMetal1", 741.88, 161.49],
  ["TopMetal1", 817.48, 161.49], ["TopMetal1", 893.08, 161.49], ["TopMetal1", 968.68, 161.49], ["TopMetal1", 1044.28, 161.49], ["TopMetal1", 1119.88, 161.49],
  ["TopMetal1", 61.48, 211.89], ["TopMetal1", 137.08, 211.89], ["TopMetal1", 212.68, 211.89], ["TopMetal1", 288.28, 211.89], ["TopMetal1", 363.88, 211.89],
  ["TopMetal1", 439.48, 211.89], ["TopMetal1", 515.08, 211.89], ["TopMetal1", 590.68, 211.89], ["TopMetal1", 666.28, 211.89], ["TopMetal1", 741.88, 211.89],
  ["TopMetal1", 817.48, 211.89], ["TopMetal1", 893.08, 211.89], ["TopMetal1", 968.68, 211.89], ["TopMetal1", 1044.28, 211.89], ["TopMetal1", 1119.88, 211.89],
  ["TopMetal1", 61.48, 262.29], ["TopMetal1", 137.08, 262.29], ["TopMetal1", 212.68, 262.29], ["TopMetal1", 288.28, 262.29], ["TopMetal1", 363.88, 262.29],
  ["TopMetal1", 439.48, 262.29], ["TopMetal1", 515.08, 262.29], ["TopMetal1", 590.68, 262.29], ["TopMetal1", 666.28, 262.29], ["TopMetal1", 741.88, 262.29],
  ["TopMetal1", 817.48, 262.29], ["TopMetal1", 893.08, 262.29], ["TopMetal1", 968.68, 262.29], ["TopMetal1", 1044.28, 262.29], ["TopMetal1", 1119.88, 262.29],
  ["TopMetal1", 61.48, 312.69], ["TopMetal1", 137.08, 312.69], ["TopMetal1", 212.68, 312.69], ["TopMetal1", 288.28, 312.69], ["TopMetal1", 363.88, 312.69],
  ["TopMetal1", 439.48, 312.69], ["TopMetal1", 515.08, 312.69], ["TopMetal1", 590.68, 312.69], ["TopMetal1", 666.28, 312.69], ["TopMetal1", 741.88, 312.69],
  ["TopMetal1", 817.48, 312.69], ["TopMetal1", 893.08, 312.69], ["TopMetal1", 968.68, 312.69], ["TopMetal1", 1044.28, 312.69], ["TopMetal1", 1119.88, 312.69],
  ["TopMetal1", 61.48, 363.09], ["TopMetal1", 137.08, 363.09], ["TopMetal1", 212.68, 363.09], ["TopMetal1", 288.28, 363.09], ["TopMetal1", 363.88, 363.09],
  ["TopMetal1", 439.48, 363.09], ["TopMetal1", 515.08, 363.09], ["TopMetal1", 590.68, 363.09], ["TopMetal1", 666.28, 363.09], ["TopMetal1", 741.88, 363.09],
  ["TopMetal1", 817.48, 363.09], ["TopMetal1", 893.08, 363.09], ["TopMetal1", 968.68, 363.09], ["TopMetal1", 1044.28, 363.09], ["TopMetal1", 1119.88, 363.09],
  ["TopMetal1", 61.48, 413.49], ["TopMetal1", 137.08, 413.49], ["TopMetal1", 212.68, 413.49], ["TopMetal1", 288.28, 413.49], ["TopMetal1", 363.88, 413.49],
  ["TopMetal1", 439.48, 413.49], ["TopMetal1", 515.08, 413.49], ["TopMetal1", 590.68, 413.49], ["TopMetal1", 666.28, 413.49], ["TopMetal1", 741.88, 413.49],
  ["TopMetal1", 817.48, 413.49], ["TopMetal1", 893.08, 413.49], ["TopMetal1", 968.68, 413.49], ["TopMetal1", 1044.28, 413.49], ["TopMetal1", 1119.88, 413.49],
  ["TopMetal1", 61.48, 463.89], ["TopMetal1", 137.08, 463.89], ["TopMetal1", 212.68, 463.89], ["TopMetal1", 288.28, 463.89], ["TopMetal1", 363.88, 463.89],
  ["TopMetal1", 439.48, 463.89], ["TopMetal1", 515.08, 463.89], ["TopMetal1", 590.68, 463.89], ["TopMetal1", 666.28, 463.89], ["TopMetal1", 741.88, 463.89],
  ["TopMetal1", 817.48, 463.89], ["TopMetal1", 893.08, 463.89], ["TopMetal1", 968.68, 463.89], ["TopMetal1", 1044.28, 463.89], ["TopMetal1", 1119.88, 463.89],
  ["TopMetal1", 61.48, 514.29], ["TopMetal1", 137.08, 514.29], ["TopMetal1", 212.68, 514.29], ["TopMetal1", 288.28, 514.29], ["TopMetal1", 363.88, 514.29],
  ["TopMetal1", 439.48, 514.29], ["TopMetal1", 515.08, 514.29], ["TopMetal1", 590.68, 514.29], ["TopMetal1", 666.28, 514.29], ["TopMetal1", 741.88, 514.29],
  ["TopMetal1", 817.48, 514.29], ["TopMetal1", 893.08, 514.29], ["TopMetal1", 968.68, 514.29], ["TopMetal1", 1044.28, 514.29], ["TopMetal1", 1119.88, 514.29],
  ["TopMetal1", 61.48, 564.69], ["TopMetal1", 137.08, 564.69], ["TopMetal1", 212.68, 564.69], ["TopMetal1", 288.28, 564.69], ["TopMetal1", 363.88, 564.69],
  ["TopMetal1", 439.48, 564.69], ["TopMetal1", 515.08, 564.69], ["TopMetal1", 590.68, 564.69], ["TopMetal1", 666.28, 564.69], ["TopMetal1", 741.88, 564.69],
  ["TopMetal1", 817.48, 564.69], ["TopMetal1", 893.08, 564.69], ["TopMetal1", 968.68, 564.69], ["TopMetal1", 1044.28, 564.69], ["TopMetal1", 1119.88, 564.69],
  ["TopMetal1", 61.48, 615.09], ["TopMetal1", 137.08, 615.09], ["TopMetal1", 212.68, 615.09], ["TopMetal1", 288.28, 615.09], ["TopMetal1", 363.88, 615.09],
  ["TopMetal1", 439.48, 615.09], ["TopMetal1", 515.08, 615.09], ["TopMetal1", 590.68, 615.09], ["TopMetal1", 666.28, 615.09], ["TopMetal1", 741.88, 615.09],
  ["TopMetal1", 817.48, 615.09], ["TopMetal1", 893.08, 615.09], ["TopMetal1", 968.68, 615.09], ["TopMetal1", 1044.28, 615.09], ["TopMetal1", 1119.88, 615.09],
  ["TopMetal1", 61.48, 665.49], ["TopMetal1", 137.08, 665.49], ["TopMetal1", 212.68, 665.49], ["TopMetal1", 288.28, 665.49], ["TopMetal1", 363.88, 665.49],
  ["TopMetal1", 439.48, 665.49], ["TopMetal1", 515.08, 665.49], ["TopMetal1", 590.68, 665.49], ["TopMetal1", 666.28, 665.49], ["TopMetal1", 741.88, 665.49],
  ["TopMetal1", 817.48, 665.49], ["TopMetal1", 893.08, 665.49], ["TopMetal1", 968.68, 665.49], ["TopMetal1", 1044.28, 665.49], ["TopMetal1", 1119.88, 665.49],
  ["TopMetal1", 61.48, 715.89], ["TopMetal1", 137.08, 715.89], ["TopMetal1", 212.68, 715.89], ["TopMetal1", 288.28, 715.89], ["TopMetal1", 363.88, 715.89],
  ["TopMetal1", 439.48, 715.89], ["TopMetal1", 515.08, 715.89], ["TopMetal1", 590.68, 715.89], ["TopMetal1", 666.28, 715.89], ["TopMetal1", 741.88, 715.89],
  ["TopMetal1", 817.48, 715.89], ["TopMetal1", 893.08, 715.89], ["TopMetal1", 968.68, 715.89], ["TopMetal1", 1044.28, 715.89], ["TopMetal1", 1119.88, 715.89],
  ["TopMetal1", 61.48, 766.29], ["TopMetal1", 137.08, 766.29], ["TopMetal1", 212.68, 766.29], ["TopMetal1", 288.28, 766.29], ["TopMetal1", 363.88, 766.29],
  ["TopMetal1", 439.48, 766.29], ["TopMetal1", 515.08, 766.29], ["TopMetal1", 590.68, 766.29], ["TopMetal1", 666.28, 766.29], ["TopMetal1", 741.88, 766.29],
  ["TopMetal1", 817.48, 766.29], ["TopMetal1", 893.08, 766.29], ["TopMetal1", 968.68, 766.29], ["TopMetal1", 1044.28, 766.29], ["TopMetal1", 1119.88, 766.29],
  ["TopMetal1", 61.48, 816.69], ["TopMetal1", 137.08, 816.69], ["TopMetal1", 212.68, 816.69], ["TopMetal1", 288.28, 816.69], ["TopMetal1", 363.88, 816.69],
  ["TopMetal1", 439.48, 816.69], ["TopMetal1", 515.08, 816.69], ["TopMetal1", 590.68, 816.69], ["TopMetal1", 666.28, 816.69], ["TopMetal1", 741.88, 816.69],
  ["TopMetal1", 817.48, 816.69], ["TopMetal1", 893.08, 816.69], ["TopMetal1", 968.68, 816.69], ["TopMetal1", 1044.28, 816.69], ["TopMetal1", 1119.88, 816.69],
  ["TopMetal1", 61.48, 867.09], ["TopMetal1", 137.08, 867.09], ["TopMetal1", 212.68, 867.09], ["TopMetal1", 288.28, 867.09], ["TopMetal1", 363.88, 867.09],
  ["TopMetal1", 439.48, 867.09], ["TopMetal1", 515.08, 867.09], ["TopMetal1", 590.68, 867.09], ["TopMetal1", 666.28, 867.09], ["TopMetal1", 741.88, 867.09],
  ["TopMetal1", 817.48, 867.09], ["TopMetal1", 893.08, 867.09], ["TopMetal1", 968.68, 867.09], ["TopMetal1", 1044.28, 867.09], ["TopMetal1", 1119.88, 867.09],
  ["TopMetal1", 61.48, 917.49], ["TopMetal1", 137.08, 917.49], ["TopMetal1", 212.68, 917.49], ["TopMetal1", 288.28, 917.49], ["TopMetal1", 363.88, 917.49],
  ["TopMetal1", 439.48, 917.49], ["TopMetal1", 515.08, 917.49], ["TopMetal1", 590.68, 917.49], ["TopMetal1", 666.28, 917.49], ["TopMetal1", 741.88, 917.49],
  ["TopMetal1", 817.48, 917.49], ["TopMetal1", 893.08, 917.49], ["TopMetal1", 968.68, 917.49], ["TopMetal1", 1044.28, 917.49], ["TopMetal1", 1119.88, 917.49],
  ["TopMetal1", 61.48, 967.89], ["TopMetal1", 137.08, 967.89], ["TopMetal1", 212.68, 967.89], ["TopMetal1", 288.28, 967.89], ["TopMetal1", 363.88, 967.89],
  ["TopMetal1", 439.48, 967.89], ["TopMetal1", 515.08, 967.89], ["TopMetal1", 590.68, 967.89], ["TopMetal1", 666.28, 967.89], ["TopMetal1", 741.88, 967.89],
  ["TopMetal1", 817.48, 967.89], ["TopMetal1", 893.08, 967.89], ["TopMetal1", 968.68, 967.89], ["TopMetal1", 1044.28, 967.89], ["TopMetal1", 1119.88, 967.89],
  ["TopMetal1", 61.48, 1018.29], ["TopMetal1", 137.08, 1018.29], ["TopMetal1", 212.68, 1018.29], ["TopMetal1", 288.28, 1018.29], ["TopMetal1", 363.88, 1018.29],
  ["TopMetal1", 439.48, 1018.29], ["TopMetal1", 515.08, 1018.29], ["TopMetal1", 590.68, 1018.29], ["TopMetal1", 666.28, 1018.29], ["TopMetal1", 741.88, 1018.29],
  ["TopMetal1", 817.48, 1018.29], ["TopMetal1", 893.08, 1018.29], ["TopMetal1", 968.68, 1018.29], ["TopMetal1", 1044.28, 1018.29], ["TopMetal1", 1119.88, 1018.29],
  ["TopMetal1", 61.48, 1068.69], ["TopMetal1", 137.08, 1068.69], ["TopMetal1", 212.68, 1068.69], ["TopMetal1", 288.28, 1068.69], ["TopMetal1", 363.88, 1068.69],
  ["TopMetal1", 439.48, 1068.69], ["TopMetal1", 515.08, 1068.69], ["TopMetal1", 590.68, 1068.69], ["TopMetal1", 666.28, 1068.69], ["TopMetal1", 741.88, 1068.69],
  ["TopMetal1", 817.48, 1068.69], ["TopMetal1", 893.08, 1068.69], ["TopMetal1", 968.68, 1068.69], ["TopMetal1", 1044.28, 1068.69], ["TopMetal1", 1119.88, 1068.69],
  ["TopMetal1", 61.48, 1119.09], ["TopMetal1", 137.08, 1119.09], ["TopMetal1", 212.68, 1119.09], ["TopMetal1", 288.28, 1119.09], ["TopMetal1", 363.88, 1119.09],
  ["TopMetal1", 439.48, 1119.09], ["TopMetal1", 515.08, 1119.09], ["TopMetal1", 590.68, 1119.09], ["TopMetal1", 666.28, 1119.09], ["TopMetal1", 741.88, 1119.09],
  ["TopMetal1", 817.48, 1119.09], ["TopMetal1", 893.08, 1119.09], ["TopMetal1", 968.68, 1119.09], ["TopMetal1", 1044.28, 1119.09], ["TopMetal1", 1119.88, 1119.09],
]
sources.VSS = [
  ["TopMetal1", 23.68, 35.49], ["TopMetal1", 99.28, 35.49], ["TopMetal1", 174.88, 35.49], ["TopMetal1", 250.48, 35.49], ["TopMetal1", 326.08, 35.49],
  ["TopMetal1", 401.68, 35.49], ["TopMetal1", 477.28, 35.49], ["TopMetal1", 552.88, 35.49], ["TopMetal1", 628.48, 35.49], ["TopMetal1", 704.08, 35.49],
  ["TopMetal1", 779.68, 35.49], ["TopMetal1", 855.28, 35.49], ["TopMetal1", 930.88, 35.49], ["TopMetal1", 1006.48, 35.49], ["TopMetal1", 1082.08, 35.49],
  ["TopMetal1", 23.68, 85.89], ["TopMetal1", 99.28, 85.89], ["TopMetal1", 174.88, 85.89], ["TopMetal1", 250.48, 85.89], ["TopMetal1", 326.08, 85.89],
  ["TopMetal1", 401.68, 85.89], ["TopMetal1", 477.28, 85.89], ["TopMetal1", 552.88, 85.89], ["TopMetal1", 628.48, 85.89], ["TopMetal1", 704.08, 85.89],
  ["TopMetal1", 779.68, 85.89], ["TopMetal1", 855.28, 85.89], ["TopMetal1", 930.88, 85.89], ["TopMetal1", 1006.48, 85.89], ["TopMetal1", 1082.08, 85.89],
  ["TopMetal1", 23.68, 136.29], ["TopMetal1", 99.28, 136.29], ["TopMetal1", 174.88, 136.29], ["TopMetal1", 250.48, 136.29], ["TopMetal1", 326.08, 136.29],
  ["TopMetal1", 401.68, 136.29], ["TopMetal1", 477.28, 136.29], ["TopMetal1", 552.88, 136.29], ["TopMetal1", 628.48, 136.29], ["TopMetal1", 704.08, 136.29],
  ["TopMetal1", 779.68, 136.29], ["TopMetal1", 855.28, 136.29], ["TopMetal1", 930.88, 136.29], ["TopMetal1", 1006.48, 136.29], ["TopMetal1", 1082.08, 136.29],
  ["TopMetal1", 23.68, 186.69], ["TopMetal1", 99.28, 186.69], ["TopMetal1", 174.88, 186.69], ["TopMetal1", 250.48, 186.69], ["TopMetal1", 326.08, 186.69],
  ["TopMetal1", 401.68, 186.69], ["TopMetal1", 477.28, 186.69], ["TopMetal1", 552.88, 186.69], ["TopMetal1", 628.48, 186.69], ["TopMetal1", 704.08, 186.69],
  ["TopMetal1", 779.68, 186.69], ["TopMetal1", 855.28, 186.69], ["TopMetal1", 930.88, 186.69], ["TopMetal1", 1006.48, 186.69], ["TopMetal1", 1082.08, 186.69],
  ["TopMetal1", 23.68, 237.09], ["TopMetal1", 99.28, 237.09], ["TopMetal1", 174.88, 237.09], ["TopMetal1", 250.48, 237.09], ["TopMetal1", 326.08, 237.09],
  ["TopMetal1", 401.68, 237.09], ["TopMetal1", 477.28, 237.09], ["TopMetal1", 552.88, 237.09], ["TopMetal1", 628.48, 237.09], ["TopMetal1", 704.08, 237.09],
  ["TopMetal1", 779.68, 237.09], ["TopMetal1", 855.28, 237.09], ["TopMetal1", 930.88, 237.09], ["TopMetal1", 1006.48, 237.09], ["TopMetal1", 1082.08, 237.09],
  ["TopMetal1", 23.68, 287.49], ["TopMetal1", 99.28, 287.49], ["TopMetal1", 174.88, 287.49], ["TopMetal1", 250.48, 287.49], ["TopMetal1", 326.08, 287.49],
  ["TopMetal1", 401.68, 287.49], ["TopMetal1", 477.28, 287.49], ["TopMetal1", 552.88, 287.49], ["TopMetal1", 628.48, 287.49], ["TopMetal1", 704.08, 287.49],
  ["TopMetal1", 779.68, 287.49], ["TopMetal1", 855.28, 287.49], ["TopMetal1", 930.88, 287.49], ["TopMetal1", 1006.48, 287.49], ["TopMetal1", 1082.08, 287.49],
  ["TopMetal1", 23.68, 337.89], ["TopMetal1", 99.28, 337.89], ["TopMetal1", 174.88, 337.89], ["TopMetal1", 250.48, 337.89], ["TopMetal1", 326.08, 337.89],
  ["TopMetal1", 401.68, 337.89], ["TopMetal1", 477.28, 337.89], ["TopMetal1", 552.88, 337.89], ["TopMetal1", 628.48, 337.89], ["TopMetal1", 704.08, 337.89],
  ["TopMetal1", 779.68, 337.89], ["TopMetal1", 855.28, 337.89], ["TopMetal1", 930.88, 337.89], ["TopMetal1", 1006.48, 337.89], ["TopMetal1", 1082.08, 337.89],
  ["TopMetal1", 23.68, 388.29], ["TopMetal1", 99.28, 388.29], ["TopMetal1", 174.88, 388.29], ["TopMetal1", 250.48, 388.29], ["TopMetal1", 326.08, 388.29],
  ["TopMetal1", 401.68, 388.29], ["TopMetal1", 477.28, 388.29], ["TopMetal1", 552.88, 388.29], ["TopMetal1", 628.48, 388.29], ["TopMetal1", 704.08, 388.29],
  ["TopMetal1", 779.68, 388.29], ["TopMetal1", 855.28, 388.29], ["TopMetal1", 930.88, 388.29], ["TopMetal1", 1006.48, 388.29], ["TopMetal1", 1082.08, 388.29],
  ["TopMetal1", 23.68, 438.69], ["TopMetal1", 99.28, 438.69], ["TopMetal1", 174.88, 438.69], ["TopMetal1", 250.48, 438.69], ["TopMetal1", 326.08, 438.69],
  ["TopMetal1", 401.68, 438.69], ["TopMetal1", 477.28, 438.69], ["TopMetal1", 552.88, 438.69], ["TopMetal1", 628.48, 438.69], ["TopMetal1", 704.08, 438.69],
  ["TopMetal1", 779.68, 438.69], ["TopMetal1", 855.28, 438.69], ["TopMetal1", 930.88, 438.69], ["TopMetal1", 1006.48, 438.69], ["TopMetal1", 1082.08, 438.69],
  ["TopMetal1", 23.68, 489.09], ["TopMetal1", 99.28, 489.09], ["TopMetal1", 174.88, 489.09], ["TopMetal1", 250.48, 489.09], ["TopMetal1", 326.08, 489.09],
  ["TopMetal1", 401.68, 489.09], ["TopMetal1", 477.28, 489.09], ["TopMetal1", 552.88, 489.09], ["TopMetal1", 628.48, 489.09], ["TopMetal1", 704.08, 489.09],
  ["TopMetal1", 779.68, 489.09], ["TopMetal1", 855.28, 489.09], ["TopMetal1", 930.88, 489.09], ["TopMetal1", 1006.48, 489.09], ["TopMetal1", 1082.08, 489.09],
  ["TopMetal1", 23.68, 539.49], ["TopMetal1", 99.28, 539.49], ["TopMetal1", 174.88, 539.49], ["TopMetal1", 250.48, 539.49], ["TopMetal1", 326.08, 539.49],
  ["TopMetal1", 401.68, 539.49], ["TopMetal1", 477.28, 539.49], ["TopMetal1", 552.88, 539.49], ["TopMetal1", 628.48, 539.49], ["TopMetal1", 704.08, 539.49],
  ["TopMetal1", 779.68, 539.49], ["TopMetal1", 855.28, 539.49], ["TopMetal1", 930.88, 539.49], ["TopMetal1", 1006.48, 539.49], ["TopMetal1", 1082.08, 539.49],
  ["TopMetal1", 23.68, 589.89], ["TopMetal1", 99.28, 589.89], ["TopMetal1", 174.88, 589.89], ["TopMetal1", 250.48, 589.89], ["TopMetal1", 326.08, 589.89],
  ["TopMetal1", 401.68, 589.89], ["TopMetal1", 477.28, 589.89], ["TopMetal1", 552.88, 589.89], ["TopMetal1", 628.48, 589.89], ["TopMetal1", 704.08, 589.89],
  ["TopMetal1", 779.68, 589.89], ["TopMetal1", 855.28, 589.89], ["TopMetal1", 930.88, 589.89], ["TopMetal1", 1006.48, 589.89], ["TopMetal1", 1082.08, 589.89],
  ["TopMetal1", 23.68, 640.29], ["TopMetal1", 99.28, 640.29], ["TopMetal1", 174.88, 640.29], ["TopMetal1", 250.48, 640.29], ["TopMetal1", 326.08, 640.29],
  ["TopMetal1", 401.68, 640.29], ["TopMetal1", 477.28, 640.29], ["TopMetal1", 552.88, 640.29], ["TopMetal1", 628.48, 640.29], ["TopMetal1", 704.08, 640.29],
  ["TopMetal1", 779.68, 640.29], ["TopMetal1", 855.28, 640.29], ["TopMetal1", 930.88, 640.29], ["TopMetal1", 1006.48, 640.29], ["TopMetal1", 1082.08, 640.29],
  ["TopMetal1", 23.68, 690.69], ["TopMetal1", 99.28, 690.69], ["TopMetal1", 174.88, 690.69], ["TopMetal1", 250.48, 690.69], ["TopMetal1", 326.08, 690.69],
  ["TopMetal1", 401.68, 690.69], ["TopMetal1", 477.28, 690.69], ["TopMetal1", 552.88, 690.69], ["TopMetal1", 628.48, 690.69], ["TopMetal1", 704.08, 690.69],
  ["TopMetal1", 779.68, 690.69], ["TopMetal1", 855.28, 690.69], ["TopMetal1", 930.88, 690.69], ["TopMetal1", 1006.48, 690.69], ["TopMetal1", 1082.08, 690.69],
  ["TopMetal1", 23.68, 741.09], ["TopMetal1", 99.28, 741.09], ["TopMetal1", 174.88, 741.09], ["TopMetal1", 250.48, 741.09], ["TopMetal1", 326.08, 741.09],
  ["TopMetal1", 401.68, 741.09], ["TopMetal1", 477.28, 741.09], ["TopMetal1", 552.88, 741.09], ["TopMetal1", 628.48, 741.09], ["TopMetal1", 704.08, 741.09],
  ["TopMetal1", 779.68, 741.09], ["TopMetal1", 855.28, 741.09], ["TopMetal1", 930.88, 741.09], ["TopMetal1", 1006.48, 741.09], ["TopMetal1", 1082.08, 741.09],
  ["TopMetal1", 23.68, 791.49], ["TopMetal1", 99.28, 791.49], ["TopMetal1", 174.88, 791.49], ["TopMetal1", 250.48, 791.49], ["TopMetal1", 326.08, 791.49],
  ["TopMetal1", 401.68, 791.49], ["TopMetal1", 477.28, 791.49], ["TopMetal1", 552.88, 791.49], ["TopMetal1", 628.48, 791.49], ["TopMetal1", 704.08, 791.49],
  ["TopMetal1", 779.68, 791.49], ["TopMetal1", 855.28, 791.49], ["TopMetal1", 930.88, 791.49], ["TopMetal1", 1006.48, 791.49], ["TopMetal1", 1082.08, 791.49],
  ["TopMetal1", 23.68, 841.89], ["TopMetal1", 99.28, 841.89], ["TopMetal1", 174.88, 841.89], ["TopMetal1", 250.48, 841.89], ["TopMetal1", 326.08, 841.89],
  ["TopMetal1", 401.68, 841.89], ["TopMetal1", 477.28, 841.89], ["TopMetal1", 552.88, 841.89], ["TopMetal1", 628.48, 841.89], ["TopMetal1", 704.08, 841.89],
  ["TopMetal1", 779.68, 841.89], ["TopMetal1", 855.28, 841.89], ["TopMetal1", 930.88, 841.89], ["TopMetal1", 1006.48, 841.89], ["TopMetal1", 1082.08, 841.89],
  ["TopMetal1", 23.68, 892.29], ["TopMetal1", 99.28, 892.29], ["TopMetal1", 174.88, 892.29], ["TopMetal1", 250.48, 892.29], ["TopMetal1", 326.08, 892.29],
  ["TopMetal1", 401.68, 892.29], ["TopMetal1", 477.28, 892.29], ["TopMetal1", 552.88, 892.29], ["TopMetal1", 628.48, 892.29], ["TopMetal1", 704.08, 892.29],
  ["TopMetal1", 779.68, 892.29], ["TopMetal1", 855.28, 892.29], ["TopMetal1", 930.88, 892.29], ["TopMetal1", 1006.48, 892.29], ["TopMetal1", 1082.08, 892.29],
  ["TopMetal1", 23.68, 942.69], ["TopMetal1", 99.28, 942.69], ["TopMetal1", 174.88, 942.69], ["TopMetal1", 250.48, 942.69], ["TopMetal1", 326.08, 942.69],
  ["TopMetal1", 401.68, 942.69], ["TopMetal1", 477.28, 942.69], ["TopMetal1", 552.88, 942.69], ["TopMetal1", 628.48, 942.69], ["TopMetal1", 704.08, 942.69],
  ["TopMetal1", 779.68, 942.69], ["TopMetal1", 855.28, 942.69], ["TopMetal1", 930.88, 942.69], ["TopMetal1", 1006.48, 942.69], ["TopMetal1", 1082.08, 942.69],
  ["TopMetal1", 23.68, 993.09], ["TopMetal1", 99.28, 993.09], ["TopMetal1", 174.88, 993.09], ["TopMetal1", 250.48, 993.09], ["TopMetal1", 326.08, 993.09],
  ["TopMetal1", 401.68, 993.09], ["TopMetal1", 477.28, 993.09], ["TopMetal1", 552.88, 993.09], ["TopMetal1", 628.48, 993.09], ["TopMetal1", 704.08, 993.09],
  ["TopMetal1", 779.68, 993.09], ["TopMetal1", 855.28, 993.09], ["TopMetal1", 930.88, 993.09], ["TopMetal1", 1006.48, 993.09], ["TopMetal1", 1082.08, 993.09],
  ["TopMetal1", 23.68, 1043.49], ["TopMetal1", 99.28, 1043.49], ["TopMetal1", 174.88, 1043.49], ["TopMetal1", 250.48, 1043.49], ["TopMetal1", 326.08, 1043.49],
  ["TopMetal1", 401.68, 1043.49], ["TopMetal1", 477.28, 1043.49], ["TopMetal1", 552.88, 1043.49], ["TopMetal1", 628.48, 1043.49], ["TopMetal1", 704.08, 1043.49],
  ["TopMetal1", 779.68, 1043.49], ["TopMetal1", 855.28, 1043.49], ["TopMetal1", 930.88, 1043.49], ["TopMetal1", 1006.48, 1043.49], ["TopMetal1", 1082.08, 1043.49],
  ["TopMetal1", 23.68, 1093.89], ["TopMetal1", 99.28, 1093.89], ["TopMetal1", 174.88, 1093.89], ["TopMetal1", 250.48, 1093.89], ["TopMetal1", 326.08, 1093.89],
  ["TopMetal1", 401.68, 1093.89], ["TopMetal1", 477.28, 1093.89], ["TopMetal1", 552.88, 1093.89], ["TopMetal1", 628.48, 1093.89], ["TopMetal1", 704.08, 1093.89],
  ["TopMetal1", 779.68, 1093.89], ["TopMetal1", 855.28, 1093.89], ["TopMetal1", 930.88, 1093.89], ["TopMetal1", 1006.48, 1093.89], ["TopMetal1", 1082.08, 1093.89],
  ["TopMetal1", 23.68, 1144.29], ["TopMetal1", 99.28, 1144.29], ["TopMetal1", 174.88, 1144.29], ["TopMetal1", 250.48, 1144.29], ["TopMetal1", 326.08, 1144.29],
  ["TopMetal1", 401.68, 1144.29], ["TopMetal1", 477.28, 1144.29], ["TopMetal1", 552.88, 1144.29], ["TopMetal1", 628.48, 1144.29], ["TopMetal1", 704.08, 1144.29],
  ["TopMetal1", 779.68, 1144.29], ["TopMetal1", 855.28, 1144.29], ["TopMetal1", 930.88, 1144.29], ["TopMetal1", 1006.48, 1144.29], ["TopMetal1", 1082.08, 1144.29],
]

# PROJECT CHECKS ON BAD INPUTS
[[fault]]
name = "withdrawn_macro_in_netlist"
build = "cat tests/cases/withdrawn_macro.v >> build/nce_part/1_synth.v"
command = "python3 flow/kit/check_withdrawn.py build/nce_part/1_synth.v"
says = "holds the withdrawn macro"
needs = ["build/nce_part/1_synth.v"]

[[fault]]
name = "rotated_sram"
build = "openroad -no_init -no_splash -exit tests/faults/rotate_sram.tcl"
command = "openroad -python -no_splash flow/check_targets.py nce_part build/nce_part/6_place.odb"
says = "stands R90"
needs = ["build/nce_part/6_place.odb"]
