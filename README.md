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

![Placed top level, run top-place-3](runs/nce_top_placed.png)

The design is **not signed off**. The partition `nce_part` gives SIGNOFF PASS
(run part-signoff-3); the top `nce_top` has been taken through placement,
and its global route still overflows over bank A (run top-grt-2), so the engine
as a whole is open and the top's sign-off has not been run. The table gives what has
been measured, with the run that gave it (runs/index.rst); the partition's
figures come from its layout at commit 3f1c6a0 and the top's placement from
commit 2e1226d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 9.71 ns at the slow corner with 5% OCV, 0.3 ns setup uncertainty | partition: +0.333 ns setup, routed and extracted; top: +0.016 ns after placement, ideal clocks | part-signoff-3, top-place-3 |
| Hold, slow and fast corners | 50 ps uncertainty | partition: +0.048 ns | part-signoff-3 |
| Throughput, performance mode | 16 MACs per cycle per channel | 16.00 | bench `perf_workload` |
| Throughput, redundancy mode | 8 MACs per cycle per channel | 8.00 | bench `redundant_workload` |
| Read latency | 4 cycles (weights), 5 (activations) | cycle-exact against the model in 12 runs | bench, all runs |
| Halt after a mismatch | next cycle, both halves and all address-generator copies | cycle-exact against the model | bench `replay` |
| Partition utilization | 52% | 52.0% placed, 56.1% after the clock tree and repair | part-place-2, part-signoff-3 |
| Top outline | near 1.4:1 | 3463 x 2415 um (1.43) | top-place-3 |
| Channels between partitions | at most 30 um | 29.82 um, 93.8% of horizontal tracks used | top-place-3, top-grt-2 |
| Static IR drop | 3% per rail, 1.5% per level | partition: 0.09%; top not measured | part-signoff-3 |
| Scan | 8 chains per partition and 8 at the top | 8 + 32 chains, shift simulation passes | `make scan-sim-nce_part`, `make scan-sim-nce_top` |
| Cells, partition | about 16,000 (limit 48,000 synthesized) | 16,429 synthesized | part-signoff-3 |
| DRC and LVS, partition | clean | clean | part-signoff-3 |
| Cells, top | about 13,000 (limit 39,000 synthesized) | 36,916 synthesized | `make nce_top-synth` |
| Withdrawn 1024x64 | in no netlist, DEF or GDS | none found | `make ci` (ci-withdrawn) |
| Control outputs after reset | never unknown | none unknown in a four-state run | `make xprop` |
| Flat timing across both levels | setup and hold at both corners, both modes | not run: the top is not routed | none |
| Top sign-off | SIGNOFF PASS | not run | none |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with NumPy and pytest, tcllib, and the IHP
SG13G2 kit with the OpenROAD-flow-scripts platform files (`$PDK_ROOT`,
`$FLOW_HOME`). `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, design, bench, coverage and mutants at both levels, the partition flow to detailed placement, the floorplan and scan target check, the withdrawn-macro check, and the early sign-off runs |
| `make nce_part-place`, `make nce_top-place` | a level through detailed placement |
| `make model` | the Murphi protocol models (outside CI) |
| `make checks` | four-state simulation, scan shift simulation, flat timing and the targets report |
| `make signoff` | every level from the kit script, the sign-off of each level and the checks (hours; the top stops after global routing for now) |
| `make handoff-nce_part` | the partition's GDS, LEF, Liberty, netlist, SPEF and constraints in build/handoff |
| `signoff run signoff/nce_part.toml` | the sign-off of a level, after its flow has run |

The kit script (`flow/kit/build_platform.py`) builds the flow's run-time
platform under build/ without the withdrawn macro and runs first in every build.

## Documents

- doc/specification.rst: the design's specification, cycle by cycle
- doc/interface.rst: ports, registers, and the outcome where requests meet
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: clocks, resets, the L1 port, power, scan and the hand-off views
- doc/reference_model.rst, doc/protocol_model.rst: the reference model and the Murphi models
- runs/index.rst: the run table and records
