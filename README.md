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

![Top level routed, run top-final-1: the four partitions as abstracts, the column with both activation banks between them](runs/nce_top_routed.png)

The design is **not signed off**. Both levels reach GDS in one build with
the flow of commit 68dc3fa; the partition's stages were built before the
last commits, whose changes apply to the top alone, and were not rebuilt
(runs/top_closure.rst). The partition `nce_part` gives SIGNOFF PASS (run
part-signoff-6). The top `nce_top` has been through the whole sign-off once
(run top-signoff-1), which ended SIGNOFF FAIL on hold, antennas, slew,
capacitance and fanout, and on its missing record. Each miss is now a row of
signoff/pending with its figure and cause, the top's figures are recorded,
and a second full run on the same layout (top-signoff-3) ends SIGNOFF OPEN:
28 checks pass and antenna, slack and electrical are open. The table gives
each target against the measured figure and the run that gave it
(runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 9.71 ns at the slow corner with 5% OCV, 0.3 ns setup uncertainty | partition +0.253 ns; top +0.024 ns | part-signoff-6, top-signoff-1 |
| Hold, all corners | 50 ps uncertainty | partition +0.046 ns; top -0.017 ns in mode `func` (2 endpoints miss), -1.407 ns in mode `shift` (194 to 258 endpoints between the APB and core clocks miss) | part-signoff-6, top-signoff-1 |
| Throughput, performance mode | 16 MACs per cycle per channel | 16.00 | bench `perf_workload` |
| Throughput, redundancy mode | 8 MACs per cycle per channel | 8.00 | bench `redundant_workload` |
| Read latency | 4 cycles (weights), 5 (activations) | cycle-exact against the model in 12 runs | bench, all runs |
| Halt after a mismatch | next cycle, both halves and all address-generator copies | cycle-exact against the model; the flat halt paths have 1.85 ns or more of setup slack | bench `replay`, `make flat-timing` |
| Partition utilization | 52% | 52.2% placed, 56.3% after the tree, repair and ECO | part-signoff-6, `make targets-report` |
| Partition outline | fixed by 52% at RTL freeze | 1150.08 x 1171.80 um | part-place-2 |
| Top outline | near 1.4:1 | 3624.48 x 2555.28 um (1.42:1) | top-place-10 |
| Channels between partitions | at most 30 um | 29.82 um, no logic in them | `make targets-report` |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.08%; top 0.21 (0.29% with the partition's)% | part-signoff-6, top-signoff-1 |
| Scan | 8 chains per partition and 8 at the top | all 40 chains shift a full-length alternating pattern on the final netlists (partition 8 chains of 303 to 306 flops, top 8 of 635 to 642 with one lockup latch) | `make scan-sim-nce_part`, `make scan-sim-nce_top` |
| Cells, partition | about 16,000 (limit 48,000 synthesized) | 16,332 synthesized, 20,555 placed | part-signoff-6 |
| Cells, top | about 13,000 (limit 39,000 synthesized) | 38,571 synthesized, 50,642 placed before fill | top-signoff-1, top-final-1 |
| DRC and LVS | clean | partition clean; top: LVS clean, DRC clean (SRAMs and partitions as black boxes) | part-signoff-6, top-signoff-1 |
| Antennas | none over the ratio | partition none; top one net (ratio 544 against 200) | top-signoff-1 |
| Slew, capacitance, fanout | the kit's limits | partition within; top 8 slews, 9 loads and one clock fanout over | top-signoff-1 |
| Withdrawn 1024x64 | in no netlist, DEF or GDS | none in the 8 netlists, DEFs and GDS of both levels | `make withdrawn` |
| Control outputs after reset | never unknown | none unknown in a four-state run | `make xprop` |
| Flat timing across both levels | setup and hold at both corners, both modes | setup met everywhere (func +0.024 ns); hold misses: L1 inputs -0.068 ns (fast), shift mode -1.41 ns | `make flat-timing` |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 (both benches) | top-signoff-1 |
| Coverage | 90% of lines and branches | top 100% and 99.65%, partition 100% and 100% | top-signoff-1, part-signoff-6 |
| Sign-off | SIGNOFF PASS at each level | partition SIGNOFF PASS; top SIGNOFF OPEN (antenna, slack and electrical pending) | part-signoff-6, top-signoff-3 |

The RTL is frozen at commit c56c220 (specification, section RTL freeze):
from there on an RTL change needs a reason from a report, a review finding or
a failing test.

## Open

- The top's sign-off misses, each a row of signoff/pending: hold in mode
  `shift` between the APB and core clocks (the APB clock's tree is not
  balanced to the core clock's), two hold endpoints in mode `func`, one net
  over the antenna ratio, 8 slews, 9 loads (SRAM outputs among them, because
  the capture registers were placed beside the bank multiplexer rather than
  between the SRAMs) and one clock buffer's fanout.
- The ECO's router report lists six shorts to an SRAM's Metal4 supply over
  bank A. The sign-off's router check counts none, and a KLayout probe of the
  GDS on Metal4 found none, but the sign-off's DRC and LVS take the SRAMs as
  black boxes, so routing obstructions over the SRAMs are still the next
  fix (runs/top_closure.rst).
- The top's capture registers were placed in the centre band beside the bank
  multiplexer, not between each bank's 512x64 as the plan places them; a
  region that held them there made global placement diverge.
- Flat timing finds hold misses at the L1 inputs (-0.068 ns fast) that the
  sign-off does not; the difference has not been examined.
- The flow's final_fast.spef carries 0.786 of the nominal capacitance, not
  the sign-off's 0.88, because the flow's corner scaling divides by the
  factor applied before. The routing, ECO and final stages have repaired the
  fast corner on it, and `make flat-timing` reads it; the hand-off takes its
  SPEFs from the nominal extraction instead (runs/handoff_views.rst).
- `make signoff` from a clean checkout has not finished: it was started
  once and stopped when the top's flow changed, so the build behind these
  figures is incremental (runs/top_closure.rst).
- At a release only the main bench counts for mutants, and it alone catches
  22 of 30 at the top, so the release's mutant check would fail.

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
