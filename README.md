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

![Top level routed in the clean build clean-4: the four partitions as abstracts, the column with both activation banks between them](runs/nce_top_routed.png)

Release 1.0 is commit a73b74e: the RTL, constraints, flow and checks that
the clean build `clean-4` ran, a `make signoff` from a fresh clone with an
empty build folder (runs/clean_build.rst). The commits after it add only
the run records, the figures recorded from that build, the pending rows,
the documents, and one change to `make signoff` that clean-4 showed to be
needed: each of the project's checks is now a step of its own, since as
one step they stopped at flat timing's failure. The design is **not signed off**: the partition passed every check of its sign-off but the record, whose figures this build moved and which were recorded from it afterwards; the top ended SIGNOFF FAIL on one shift-mode hold path at its first scan input, 8 slews and 8 loads, one antenna net, its record and the partition's verdict, each now a row of signoff/pending or recorded. The table gives each target against clean-4's figure; runs/index.rst lists every run.

| Target | Specification | Measured (clean-4) |
|---|---|---|
| Core clock | 9.71 ns at the slow corner with 5% OCV, 0.3 ns setup uncertainty | partition +0.125 ns; top +0.001 ns |
| Hold, all corners | 50 ps uncertainty | partition +0.027 ns (fast); top +0.007 ns in mode `func` (fast); in mode `shift` one path misses by 0.102 ns (fast), `scan_in_i[0]` to the head of chain 0 (194 to 258 paths missed by up to 1.407 ns before the APB tree's delay chain) |
| Throughput, performance mode | 16 MACs per cycle per channel | 16.00 (bench `perf_workload`) |
| Throughput, redundancy mode | 8 MACs per cycle per channel | 8.00 (bench `redundant_workload`) |
| Read latency | 4 cycles (weights), 5 (activations) | cycle-exact against the model in 12 bench runs; the bank-mux and capture paths meet setup at the slow corner |
| Halt after a mismatch | next cycle, both halves and all address-generator copies | cycle-exact against the model (bench `replay`) |
| Partition utilization | 52% | 52.1% placed, 56.3% final |
| Partition outline | fixed by 52% at RTL freeze | 1150.08 x 1171.80 um (goal 1,340,000 to 1,348,000 um2 met) |
| Top outline | near 1.4:1 | 3624.48 x 2555.28 um (1.42:1) |
| Channels between partitions | at most 30 um | 29.82 um |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.08%, top 0.20% |
| Scan | 8 chains per partition and 8 at the top | all 40 chains shift (partition 303 to 306 flops, top 635 to 642 with one lockup latch) |
| Cells, partition | about 16,000 | 16,332 synthesized, 20,553 placed |
| Cells, top | about 13,000 (setting 40,000 synthesized) | 37,769 synthesized, 49,779 placed |
| DRC and LVS | clean | partition clean; top clean (SRAMs and partitions as black boxes); router reports empty after routing and both ECO passes |
| Antennas | none over the ratio | partition none; top one net |
| Slew, capacitance, fanout | the kit's limits | partition within; top 8 slews, 9 loads and 26 to 28 fanouts over (second ECO pass stopped early) |
| Withdrawn 1024x64 | in no netlist, DEF or GDS | none in the 8 netlists, DEFs and GDS of both levels |
| Control outputs after reset | never unknown | none unknown in the four-state run |
| Flat timing across both levels | setup and hold at both corners, both modes | func: setup -0.011 ns at the slow corner, hold met at the fast corner; shift: hold -0.097 ns (slow) and -0.102 ns (fast) at the top's scan inputs |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 with both benches (main bench alone 22 of 30) |
| Coverage | 90% of lines and branches | top 100% and 99.65%, partition 100% and 100% |
| Sign-off | SIGNOFF PASS at each level | partition: every check but the record passed; SIGNOFF FAIL on shift hold (one path), slew and load, record and the partition's verdict; antenna open |

The RTL is frozen at commit c56c220 (specification, section RTL freeze).
One change was made after it, with its reason: `DIAG` `BIT` 96 flips a
beat's clip flag, so that the partners' clip-flag comparison can be
exercised (runs/clip_flag.rst).

## Release 1.0

- Contents: the RTL of both levels, the testbench and reference model with
  the `clip_flag` case, the constraints of modes `func` and `shift`, the kit
  script, the flow of both levels to GDS with the top's fixed capture
  registers, SRAM routing obstructions, APB tree delay chain, shift-mode hold
  stage and two-pass ECO, the project's checks, and the hand-off views
  (`make handoff`).
- Checked with: `make signoff` (clean-4, 200 minutes: partition flow and sign-off 37, top flow 113, top sign-off 47, checks 3; the targets report and withdrawn-shape check by hand afterwards, both passing), `make ci` on a
  clean clone (8 passed, 0 failed).
- Not run on this build: `make handoff` (the views were last built and
  checked in views-2, on the build before), `signoff run ... --release` on
  either level, and a second clean build after the figures were recorded.

## Open

- The top's sign-off misses in clean-4, each a row of signoff/pending with
  its figure and cause: one shift-mode hold path at `scan_in_i[0]`
  (-0.102 ns), 8 slews (worst 2.686 ns against 2.507), 8 loads (worst
  351 fF against 300, six of them bank B's capture registers driving the
  wire across the SRAM), one antenna net (256.6 against 200) and the top's
  record. The top's `levels` check also failed, because the partition's
  report said FAIL on its record.
- The record check of both levels compares against runs/signoff.csv, which
  held the figures of earlier builds. The partition's two moved figures were
  recorded from clean-4's layout afterwards (part-signoff-7); the top's were
  not, and no clean build has run since.
- The second ECO pass's electrical repair stops at the first net that an
  antenna diode joined after its global route (RSZ-0074); the pass reports
  it and goes on with its hold repair done, so the slew, load and fanout
  repair after the first pass is partial (runs/top_closure_classes.rst).
- The antenna rounds end with one net over the ratio at the top, which
  gains and loses its violation from round to round.
- The core reset reaches its registers through chains of `sg13g2_buf_1` that
  timing-driven global placement inserts, up to six deep; no planned buffer
  tree was built for it.
- At the partition the capture registers are not fixed at the SRAM pins and
  its SRAMs get no routing obstructions: both were tried (part-route-1,
  clean-1) and cost setup after routing (-0.63 and -0.68 ns against
  -0.20 ns), and the fixed registers stopped the ECO with RSZ-0074. The
  partition's capture registers stand up to 132 um from their pins, with
  nothing in front of them.
- A non-default rule on the top's clock trunk was not tried.
- At a release only the main bench counts for mutants, and it alone catches
  22 of 30 at the top against the bar of 26; the survivors and the reason
  for each are in runs/mutants.rst. `signoff run ... --release` was not run
  on either level.
- The paths from the core reset synchronizer through the controllers'
  asynchronous clears into the L1 output registers are timed by no check
  (runs/core_reset_timing.rst).

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, tcllib, and the IHP
SG13G2 kit with the OpenROAD-flow-scripts platform files (`$PDK_ROOT`,
`$FLOW_HOME`). `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, design, bench, coverage and mutants at both levels, the partition flow to detailed placement, the floorplan and scan target check, the withdrawn-macro check, and the early sign-off runs |
| `make nce_part-final`, `make nce_top-final` | a level to its final database and GDS (the top needs the partition's views, `make nce_part-views`) |
| `make model` | the Murphi protocol models (outside CI) |
| `make checks` | four-state simulation, scan shift simulation, flat timing, the targets report and the withdrawn-macro check of every final netlist, DEF and GDS |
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
