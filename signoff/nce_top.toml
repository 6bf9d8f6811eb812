include = "signoff/nce_top.limits.toml"
design = "designs/nce_top.json"

# The top is 9.3 mm2 with its partitions flattened, and its rule decks run
# for over an hour.
patience = 3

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

# SECOND BENCH
# One controller copy held at 0 or 1 wherever a voter reads it, in turn for
# each copy, so that a fault in either of the other two shows at the ports.
[[extra_bench]]
top = "nce_tmr_tb"
files = ["tb/nce_tmr_tb.sv"]
plusargs = [
  "+test=job_mix +broken_copy=0 +broken_value=0",
  "+test=job_mix +broken_copy=0 +broken_value=1",
  "+test=job_mix +broken_copy=1 +broken_value=0",
  "+test=job_mix +broken_copy=1 +broken_value=1",
  "+test=job_mix +broken_copy=2 +broken_value=0",
  "+test=job_mix +broken_copy=2 +broken_value=1",
]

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

# LOCKUP LATCH
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where top scan chain 0 passes from the APB flops to the core flops"

# CLOCK DOMAIN CROSSINGS
# Register accesses cross between pclk_i and clk_i by a four-phase handshake:
# the request and its acknowledge pass two-stage synchronizers, as do the
# core's ready flag and epoch bit and the APB side's echo of that bit, and
# the payload of each side is held stable while the other side uses it.
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_ack", "reg_ready", "reg_epoch", "reg_echo"]
reason = "request and acknowledge of the register handshake, the core's ready flag and epoch bit, which the core reset clears, and the APB side's echo of the epoch bit, its report that it has seen the core reset"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "held in the APB domain from the request's rise until the acknowledge falls; the core uses them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata", "reg_err"]
reason = "loaded by the core only at the edge that raises the acknowledge, and set to their idle values only while the request is low; the core reset leaves them as they are; the APB side samples them only when its synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_ni"]
to = ["u_core_reset.first_q"]
modes = ["func"]
reason = "the core reset is sampled by a two-stage synchronizer on clk_i for its assertion and its release"

[[crossing]]
scheme = "reset"
from = ["presetn_i"]
to = ["u_apb_reset.first_q", "u_apb_reset.second_q"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-stage synchronizer on pclk_i"


# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr_i[0]", "apb_paddr_i[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is not decoded"

# SUPPLY FEED
# The chip's supply ring is assumed to meet the top's horizontal TopMetal2
# straps (10 um wide at a pitch of 50.40 um) where they reach the west and
# east edges of the die, so each strap is fed at both ends. The points below
# are printed by make nce_top-feed-points from the top's grid.
[power]
sources.VDD = [
  ["TopMetal2", 5.00, 2512.23], ["TopMetal2", 3619.48, 2512.23],
  ["TopMetal2", 5.00, 2461.83], ["TopMetal2", 3619.48, 2461.83],
  ["TopMetal2", 5.00, 2411.43], ["TopMetal2", 3619.48, 2411.43],
  ["TopMetal2", 5.00, 2361.03], ["TopMetal2", 3619.48, 2361.03],
  ["TopMetal2", 5.00, 2310.63], ["TopMetal2", 3619.48, 2310.63],
  ["TopMetal2", 5.00, 2260.23], ["TopMetal2", 3619.48, 2260.23],
  ["TopMetal2", 5.00, 2209.83], ["TopMetal2", 3619.48, 2209.83],
  ["TopMetal2", 5.00, 2159.43], ["TopMetal2", 3619.48, 2159.43],
  ["TopMetal2", 5.00, 2109.03], ["TopMetal2", 3619.48, 2109.03],
  ["TopMetal2", 5.00, 2058.63], ["TopMetal2", 3619.48, 2058.63],
  ["TopMetal2", 5.00, 2008.23], ["TopMetal2", 3619.48, 2008.23],
  ["TopMetal2", 5.00, 1957.83], ["TopMetal2", 3619.48, 1957.83],
  ["TopMetal2", 5.00, 1907.43], ["TopMetal2", 3619.48, 1907.43],
  ["TopMetal2", 5.00, 1857.03], ["TopMetal2", 3619.48, 1857.03],
  ["TopMetal2", 5.00, 1806.63], ["TopMetal2", 3619.48, 1806.63],
  ["TopMetal2", 5.00, 1756.23], ["TopMetal2", 3619.48, 1756.23],
  ["TopMetal2", 5.00, 1705.83], ["TopMetal2", 3619.48, 1705.83],
  ["TopMetal2", 5.00, 1655.43], ["TopMetal2", 3619.48, 1655.43],
  ["TopMetal2", 5.00, 1605.03], ["TopMetal2", 3619.48, 1605.03],
  ["TopMetal2", 5.00, 1554.63], ["TopMetal2", 3619.48, 1554.63],
  ["TopMetal2", 5.00, 1504.23], ["TopMetal2", 3619.48, 1504.23],
  ["TopMetal2", 5.00, 1453.83], ["TopMetal2", 3619.48, 1453.83],
  ["TopMetal2", 5.00, 1403.43], ["TopMetal2", 3619.48, 1403.43],
  ["TopMetal2", 5.00, 1353.03], ["TopMetal2", 3619.48, 1353.03],
  ["TopMetal2", 5.00, 1302.63], ["TopMetal2", 3619.48, 1302.63],
  ["TopMetal2", 5.00, 1252.23], ["TopMetal2", 3619.48, 1252.23],
  ["TopMetal2", 5.00, 1201.83], ["TopMetal2", 3619.48, 1201.83],
  ["TopMetal2", 5.00, 1151.43], ["TopMetal2", 3619.48, 1151.43],
  ["TopMetal2", 5.00, 1101.03], ["TopMetal2", 3619.48, 1101.03],
  ["TopMetal2", 5.00, 1050.63], ["TopMetal2", 3619.48, 1050.63],
  ["TopMetal2", 5.00, 1000.23], ["TopMetal2", 3619.48, 1000.23],
  ["TopMetal2", 5.00, 949.83], ["TopMetal2", 3619.48, 949.83],
  ["TopMetal2", 5.00, 899.43], ["TopMetal2", 3619.48, 899.43],
  ["TopMetal2", 5.00, 849.03], ["TopMetal2", 3619.48, 849.03],
  ["TopMetal2", 5.00, 798.63], ["TopMetal2", 3619.48, 798.63],
  ["TopMetal2", 5.00, 748.23], ["TopMetal2", 3619.48, 748.23],
  ["TopMetal2", 5.00, 697.83], ["TopMetal2", 3619.48, 697.83],
  ["TopMetal2", 5.00, 647.43], ["TopMetal2", 3619.48, 647.43],
  ["TopMetal2", 5.00, 597.03], ["TopMetal2", 3619.48, 597.03],
  ["TopMetal2", 5.00, 546.63], ["TopMetal2", 3619.48, 546.63],
  ["TopMetal2", 5.00, 496.23], ["TopMetal2", 3619.48, 496.23],
  ["TopMetal2", 5.00, 445.83], ["TopMetal2", 3619.48, 445.83],
  ["TopMetal2", 5.00, 395.43], ["TopMetal2", 3619.48, 395.43],
  ["TopMetal2", 5.00, 345.03], ["TopMetal2", 3619.48, 345.03],
  ["TopMetal2", 5.00, 294.63], ["TopMetal2", 3619.48, 294.63],
  ["TopMetal2", 5.00, 244.23], ["TopMetal2", 3619.48, 244.23],
  ["TopMetal2", 5.00, 193.83], ["TopMetal2", 3619.48, 193.83],
  ["TopMetal2", 5.00, 143.43], ["TopMetal2", 3619.48, 143.43],
  ["TopMetal2", 5.00, 93.03], ["TopMetal2", 3619.48, 93.03],
  ["TopMetal2", 5.00, 42.63], ["TopMetal2", 3619.48, 42.63],
]
sources.VSS = [
  ["TopMetal2", 5.00, 2537.43], ["TopMetal2", 3619.48, 2537.43],
  ["TopMetal2", 5.00, 2487.03], ["TopMetal2", 3619.48, 2487.03],
  ["TopMetal2", 5.00, 2436.63], ["TopMetal2", 3619.48, 2436.63],
  ["TopMetal2", 5.00, 2386.23], ["TopMetal2", 3619.48, 2386.23],
  ["TopMetal2", 5.00, 2335.83], ["TopMetal2", 3619.48, 2335.83],
  ["TopMetal2", 5.00, 2285.43], ["TopMetal2", 3619.48, 2285.43],
  ["TopMetal2", 5.00, 2235.03], ["TopMetal2", 3619.48, 2235.03],
  ["TopMetal2", 5.00, 2184.63], ["TopMetal2", 3619.48, 2184.63],
  ["TopMetal2", 5.00, 2134.23], ["TopMetal2", 3619.48, 2134.23],
  ["TopMetal2", 5.00, 2083.83], ["TopMetal2", 3619.48, 2083.83],
  ["TopMetal2", 5.00, 2033.43], ["TopMetal2", 3619.48, 2033.43],
  ["TopMetal2", 5.00, 1983.03], ["TopMetal2", 3619.48, 1983.03],
  ["TopMetal2", 5.00, 1932.63], ["TopMetal2", 3619.48, 1932.63],
  ["TopMetal2", 5.00, 1882.23], ["TopMetal2", 3619.48, 1882.23],
  ["TopMetal2", 5.00, 1831.83], ["TopMetal2", 3619.48, 1831.83],
  ["TopMetal2", 5.00, 1781.43], ["TopMetal2", 3619.48, 1781.43],
  ["TopMetal2", 5.00, 1731.03], ["TopMetal2", 3619.48, 1731.03],
  ["TopMetal2", 5.00, 1680.63], ["TopMetal2", 3619.48, 1680.63],
  ["TopMetal2", 5.00, 1630.23], ["TopMetal2", 3619.48, 1630.23],
  ["TopMetal2", 5.00, 1579.83], ["TopMetal2", 3619.48, 1579.83],
  ["TopMetal2", 5.00, 1529.43], ["TopMetal2", 3619.48, 1529.43],
  ["TopMetal2", 5.00, 1479.03], ["TopMetal2", 3619.48, 1479.03],
  ["TopMetal2", 5.00, 1428.63], ["TopMetal2", 3619.48, 1428.63],
  ["TopMetal2", 5.00, 1378.23], ["TopMetal2", 3619.48, 1378.23],
  ["TopMetal2", 5.00, 1327.83], ["TopMetal2", 3619.48, 1327.83],
  ["TopMetal2", 5.00, 1277.43], ["TopMetal2", 3619.48, 1277.43],
  ["TopMetal2", 5.00, 1227.03], ["TopMetal2", 3619.48, 1227.03],
  ["TopMetal2", 5.00, 1176.63], ["TopMetal2", 3619.48, 1176.63],
  ["TopMetal2", 5.00, 1126.23], ["TopMetal2", 3619.48, 1126.23],
  ["TopMetal2", 5.00, 1075.83], ["TopMetal2", 3619.48, 1075.83],
  ["TopMetal2", 5.00, 1025.43], ["TopMetal2", 3619.48, 1025.43],
  ["TopMetal2", 5.00, 975.03], ["TopMetal2", 3619.48, 975.03],
  ["TopMetal2", 5.00, 924.63], ["TopMetal2", 3619.48, 924.63],
  ["TopMetal2", 5.00, 874.23], ["TopMetal2", 3619.48, 874.23],
  ["TopMetal2", 5.00, 823.83], ["TopMetal2", 3619.48, 823.83],
  ["TopMetal2", 5.00, 773.43], ["TopMetal2", 3619.48, 773.43],
  ["TopMetal2", 5.00, 723.03], ["TopMetal2", 3619.48, 723.03],
  ["TopMetal2", 5.00, 672.63], ["TopMetal2", 3619.48, 672.63],
  ["TopMetal2", 5.00, 622.23], ["TopMetal2", 3619.48, 622.23],
  ["TopMetal2", 5.00, 571.83], ["TopMetal2", 3619.48, 571.83],
  ["TopMetal2", 5.00, 521.43], ["TopMetal2", 3619.48, 521.43],
  ["TopMetal2", 5.00, 471.03], ["TopMetal2", 3619.48, 471.03],
  ["TopMetal2", 5.00, 420.63], ["TopMetal2", 3619.48, 420.63],
  ["TopMetal2", 5.00, 370.23], ["TopMetal2", 3619.48, 370.23],
  ["TopMetal2", 5.00, 319.83], ["TopMetal2", 3619.48, 319.83],
  ["TopMetal2", 5.00, 269.43], ["TopMetal2", 3619.48, 269.43],
  ["TopMetal2", 5.00, 219.03], ["TopMetal2", 3619.48, 219.03],
  ["TopMetal2", 5.00, 168.63], ["TopMetal2", 3619.48, 168.63],
  ["TopMetal2", 5.00, 118.23], ["TopMetal2", 3619.48, 118.23],
  ["TopMetal2", 5.00, 67.83], ["TopMetal2", 3619.48, 67.83],
  ["TopMetal2", 5.00, 17.43], ["TopMetal2", 3619.48, 17.43],
]
