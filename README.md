# Shaddock-NCE

Shaddock-NCE is a mode-switchable redundant INT8 convolution engine for a
satellite payload processor, built in IHP SG13G2 for a 103 MHz core clock. Its
64 processing elements sit in four identical hardened partitions (`nce_part`,
4 output channels by 4 pixels each, with a weight buffer and a Hsiao (72,64)
decoder). The top (`nce_top`) holds the ping-pong activation buffer, the
triplicated address generator and stream controller with their voters, the
partner comparator, requantization, the 72-bit L1 request/grant port and the
APB3 registers. In performance mode the two halves compute separate tiles (64
MACs per cycle); in redundancy mode half 1 repeats half 0's tile one cycle later
and a mismatch replays the tile (32 MACs per cycle). The engine uses 18 SRAM
macros (512x64 and 1024x16 only; the release withdraws the 1024x64).

![Top level routed in the clean build clean-6: the four partitions as abstracts, the column with both activation banks between them](runs/nce_top_routed.png)

Release 1.1 is commit e881ed9: the RTL, constraints, flow and checks that
the clean build `clean-6` ran, a `make signoff` from a fresh clone with an
empty build folder (runs/clean_build.rst). It follows release 1.0 (a73b74e,
clean-4). The design is **not signed off**: the partition passed its
sign-off, and its release run, with SIGNOFF PASS; the top ended SIGNOFF
FAIL on two setup endpoints (-0.054 ns), one capture register's load
(300.8 fF against 300) and one antenna net, each a row of signoff/pending,
and on three pending rows of clean-4 that its own items had closed.

After the release, the clean build clean-7 (commit 354945d, a fresh clone,
runs/clean_build.rst) ran the ECO changes made for those misses together
with a fix of the partition's timing views, which had carried the SDC's
output load into every clock-to-output arc. Its partition passed the
sign-off and the release run again with clean-6's figures, and its views
now agree with the netlist's timing within 0.1 ps. Its top did not close:
the first ECO pass left 10 routing shorts at partition 0's edge, which
stopped the antenna rounds (286 nets left), and with the ECO changed so
that the next pass routes such nets again (clean-7c, commit 3c163f0), the
shorts cleared but the antenna round's rerouting left 125 violations over
bank A. The top therefore has no signed-off layout of the current flow,
and signoff/pending lists its antenna, setup, routing and LVS items from
clean-7. The table gives each target against
clean-6's figure; runs/index.rst lists every run.

| Target | Specification | Measured (clean-6) |
|---|---|---|
| Core clock | 9.71 ns at the slow corner with 5% OCV, 0.3 ns setup uncertainty | partition +0.125 ns; top -0.054 ns (2 endpoints, 0.094 ns in all) |
| Hold, all corners | 50 ps uncertainty | partition +0.027 ns (fast); top +0.021 ns (fast) in modes `func` and `shift` |
| Throughput, performance mode | 16 MACs per cycle per channel | 16.00 (bench `perf_workload`) |
| Throughput, redundancy mode | 8 MACs per cycle per channel | 8.00 (bench `redundant_workload`) |
| Read latency | 4 cycles (weights), 5 (activations) | cycle-exact against the model in 12 bench runs |
| Halt after a mismatch | next cycle, both halves and all address-generator copies | cycle-exact against the model (bench `replay`) |
| Partition utilization | 52% | 52.1% placed, 56.3% final |
| Partition outline | fixed by 52% at RTL freeze | 1150.08 x 1171.80 um (goal 1,340,000 to 1,348,000 um2 met) |
| Top outline | near 1.4:1 | 3624.48 x 2555.28 um (1.42:1) |
| Channels between partitions | at most 30 um | 29.82 um |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.08%, top 0.20% |
| Scan | 8 chains per partition and 8 at the top | all 40 chains shift (partition 303 to 306 flops, top 635 to 642 with one lockup latch) |
| Cells, partition | about 16,000 | 16,332 synthesized, 20,553 placed |
| Cells, top | about 13,000 (setting 40,000 synthesized) | 37,769 synthesized, 49,815 placed |
| DRC and LVS | clean | both levels clean (the top with SRAMs and partitions as black boxes); router reports empty after routing and all three ECO passes |
| Antennas | none over the ratio | partition none; top one net (254 against 200) |
| Slew, capacitance, fanout | the kit's limits | partition within; top one load over (300.8 fF against 300), slews and fanout within |
| Withdrawn 1024x64 | in no netlist, DEF or GDS | none in the 8 netlists, DEFs and GDS of both levels |
| Control outputs after reset | never unknown | none unknown in the four-state run |
| Flat timing across both levels | setup and hold at both corners, both modes | func: setup -0.054 ns at the slow corner (the sign-off's miss), hold met; shift: met at both corners |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 with both benches; the main bench alone, which binds at a release, 22 of 30 and 16 of 20 |
| Coverage | 90% of lines and branches | top 100% and 99.65%, partition 100% and 100% |
| Sign-off | SIGNOFF PASS at each level | partition SIGNOFF PASS (and with `--release`); top SIGNOFF FAIL (setup, one load, one antenna net, three stale pending rows) |

The RTL is frozen at commit c56c220 (specification, section RTL freeze).
One change was made after it, with its reason: `DIAG` `BIT` 96 flips a
beat's clip flag, so that the partners' clip-flag comparison can be
exercised (runs/clip_flag.rst).

## Release 1.1

- Contents: the RTL of both levels, the testbench and reference model with
  the `clip_flag` case, the constraints of modes `func` and `shift`, the kit
  script, the flow of both levels to GDS with the top's fixed capture
  registers, SRAM routing obstructions, APB tree delay chain, shift-mode
  hold stage and three ECO passes (timing, shift-mode hold on the routed
  wires, and a final pass that mends slews and loads at their drivers), the
  project's checks, and the hand-off views (`make handoff`).
- Checked with: `make signoff` (clean-6, 246 minutes: 10 steps passed;
  the top's sign-off and flat timing failed), `signoff run
  signoff/nce_part.toml --release` on clean-6's partition (SIGNOFF PASS),
  `signoff run signoff/nce_top.toml --release` on the top of exp9, whose
  final netlist and DEF equal clean-6's (SIGNOFF FAIL: the misses above and
  the mutant bar), `make handoff` on clean-6's build (views-3: both
  abstracts and the top's timing views pass, the partition's timing views
  fail their check, so the hand-off folder has no manifest), and `make ci`
  on a clean clone (8 passed, 0 failed).

## Open

- The top is not signed off. In clean-7 (the first clean build of the ECO
  changes after release 1.1) its first ECO pass left 10 shorts of one net
  on TopMetal1 and Metal5 at partition 0's east edge, and since the antenna
  rounds stop while the router reports violations, 286 antenna nets were
  left; the stopped sign-off of that layout also showed setup at -0.010 ns
  (one endpoint) and one LVS short. In clean-7c the next pass routed the
  short net again in its own session and cleared it, but the first antenna
  round's rerouting of 283 nets left 125 violations over bank A, mostly
  TopMetal1 shorts, and the router was still lowering the count when its
  thirteen iterations ended. Routing those nets again in a session of their
  own (rr-test-2), or every net with a pin in the area (rr-test-3), did not
  clear it: this layout is short of TopMetal1 tracks there once the diodes'
  nets are rerouted. Each item is a row of signoff/pending; what was
  not tried is listed in runs/clean_build.rst. clean-6's misses (setup
  -0.054 ns, one load, one antenna net) were closed by the same ECO changes
  on clean-6's own routed database (top-eco-13), which no clean build has
  reproduced (runs/top_eco_passes.rst).
- `make handoff` failed on clean-6's partition views (216 clock-to-output
  arcs 12 to 18 ps late). The cause was the SDC's 10 fF output load, read
  before the wires in the view session and kept in every clock-to-output
  arc (view-test-2); the partition's SDC now sets it only outside that
  session, and clean-7's partition views agree with the netlist's timing
  within 0.1 ps at each corner (views-4). The top's sign-off reads these
  views, so clean-6's top was timed with partition outputs up to 7.6 ps
  late at the fast corner. `make handoff` has not run on clean-7, whose top
  did not reach its final database in a form that could be handed off.
- At a release only the main bench counts for mutants, and it catches 22
  of 30 at the top against the bar of 26: eight survivors sit in one copy of
  a voted controller or on a voter pin that such a copy drives, or only add
  SRAM reads that nothing uses (runs/mutants.rst).
- The core reset reaches its registers through chains of `sg13g2_buf_1` that
  timing-driven global placement inserts; no planned buffer tree was built
  for it. In clean-6's top the core reset net reaches 1,621 sinks through
  277 buffers, 251 of them `sg13g2_buf_1`, up to nine deep. In clean-7 such
  a chain (slews up to 2.2 ns) left the routed top at -1.252 ns on a
  recovery check, which the first ECO pass repaired to +0.81 ns.
- At the partition the capture registers are not fixed at the SRAM pins and
  its SRAMs get no routing obstructions: both were tried (part-route-1,
  clean-1) and cost setup after routing (-0.63 and -0.68 ns against
  -0.20 ns), and the fixed registers stopped the ECO with RSZ-0074. The
  partition's capture registers stand up to 132 um from their pins, with
  nothing in front of them.
- A non-default rule on the top's tree root nets (top-ndr-1, from clean-6's
  global route) converged at global route and routed clean, with setup
  0.09 ns and fast hold 0.10 ns worse before the ECO; it was not adopted,
  since no clean build has run with it (runs/clock_trunk_ndr.rst).
- The paths from the core reset synchronizer through the controllers'
  asynchronous clears into the L1 output registers are timed by no check.
  The reset mask check (`make reset-mask`, and in CI on the synthesized
  netlists) shows instead that the core reset alone holds all 103 of those
  registers' D pins at 0 while it is low, so those paths cannot decide a
  capture (reset-mask-1, on clean-6's netlists; runs/core_reset_timing.rst).
- Repeated code that `duplicates` lists and that was not merged: the
  top's and the partition's scan stitching (flow/nce_top/scan_stitch.tcl,
  flow/scan_stitch.tcl) and power grids (flow/nce_part/pdn.tcl,
  flow/nce_top/pdn.tcl), and the two view checks' argument handling. The two
  levels' abstract scripts now share flow/abstract.tcl; both LEFs written
  with it from clean-6's databases equal the earlier ones byte for byte.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, tcllib, and the IHP
SG13G2 kit with the OpenROAD-flow-scripts platform files (`$PDK_ROOT`,
`$FLOW_HOME`). `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, design, bench, coverage and mutants at both levels, the partition flow to detailed placement, the floorplan and scan target check, the withdrawn-macro check, the core reset mask on the synthesized netlists with its bad input, and the early sign-off runs |
| `make nce_part-final`, `make nce_top-final` | a level to its final database and GDS (the top needs the partition's views, `make nce_part-views`) |
| `make model` | the Murphi protocol models (outside CI) |
| `make checks` | four-state simulation, scan shift simulation, flat timing, the core reset mask at the L1 output registers, the targets report and the withdrawn-macro check of every final netlist, DEF and GDS |
| `make signoff` | every level from the kit script to GDS, the sign-off of each level and the checks (hours, outside CI) |
| `make handoff` | GDS, netlist, SPEF of each corner, constraints, LEF and Liberty of each corner of both levels and the kit script in build/handoff, each view checked against its GDS or netlist, with a MANIFEST (`make views-bad-inputs` runs the checks on their bad inputs) |
| `signoff run signoff/nce_top.toml` | the sign-off of a level, after its flow has run |

The kit script (`flow/kit/build_platform.py`) builds the flow's run-time
platform under build/ without the withdrawn macro and runs first in every build.

## Documents

- doc/specification.rst: the design's specification, cycle by cycle
- doc/interface.rst: ports, registers, and the outcome where requests meet
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: clocks, resets, the L1 port, power, scan and the hand-off views
- doc/reference_model.rst, doc/protocol_model.rst: the reference model and the Murphi models
- runs/index.rst: the run table and records
