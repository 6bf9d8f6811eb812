Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding below came with a failing case
worked through the plan. The fixes are in the specification, and each finding
names the test or run that covers it. Findings S1 to S7 came up while the plan
was turned into the specification and were reviewed the same way. Findings from
the protocol models are listed in the protocol model notes and repeated here
when they changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - With one operand register per PE row and column, the four activation
       words of a step land on four different cycles, so without a stall columns
       1 to 3 multiply step s+1 weights by step s activations. With a stall a
       step takes 14 cycles (36.6 MACs per cycle in place of 64).
     - Double-buffered operand registers, filled within the fixed latency and
       copied to the active registers together at the step boundary.
     - Bench runs ``perf_workload`` and ``redundant_workload`` at full rate, and
       ``step_index`` (activation byte = step index, weights 1).
   * - R2
     - high
     - The throughput figure per output channel read 4, and layers with 8
       output channels, 3 input channels or a width of 30 lower it further.
     - The figure is useful MACs over (last issue - first issue + 1) divided by
       ``CHANNELS``, on a layer that keeps every lane busy.
     - ``perf_workload``: 589,824 MACs in 9,216 cycles (16.0);
       ``redundant_workload``: 18,432 cycles (8.0).
   * - R3
     - medium
     - The 24-bit accumulator overflows above 56 input channels (9 x 64 x 16,129
       wraps to -7,486,912 and requantizes to -128 for +127).
     - Saturation at +-(2^23 - 1) with a sticky ``STATUS.SAT``; the model does
       the same.
     - ``saturation``: 56 and 64 input channels, operands all +127 and all -128.
   * - R4
     - high
     - The halt shares (3.5 ns top, 5.9 ns partition, to clock-gate enables) add
       to 9.40 of 9.41 ns, with no room for the gate's setup, its early clock and
       OCV between the levels. Each level passes alone and flat timing fails.
     - The halt clears the issue valid registers beside the partition pins, the
       address-generator copies hold through a multiplexer, and a registered copy
       stops the clock gates a cycle later. Top share 3.0 ns, partition input
       delay 3.3 ns.
     - ``replay`` checks that nothing issues in the cycle after the mismatch.
       Flat timing through ``halt_i`` of each partition copy ran only on placed
       netlists without parasitics (7.8 to 8.3 ns of slack); the routed flat
       run waits for the routed top.
   * - R5
     - high
     - A START applied just before a 5 ns core reset is applied again after it on
       the reset-value descriptor, because the request is still high.
     - The core acts only on a request that rises after its reset ends, and
       answers a request already high with ``PSLVERR``.
     - ``core_reset``: ``rst_ni`` pulses of 5, 20 and 40 ns across a START.
   * - R6
     - high
     - After a redundancy job, a performance job on the resident weights makes
       half 1 compute with half 0's weights; the reverse gives false mismatch
       pulses.
     - The voted stream state records the mode of the resident weights, and a
       START in the other mode without a reload is refused with
       ``STATUS.ERR_MODE`` before anything issues.
     - ``mode_refusal``: job pairs in both orders without a reload.
   * - R7
     - high
     - ``rst_ni`` falling 1 ns before an edge clears an asynchronously reset
       request register inside the same-cycle grant window.
     - The L1 output registers have no asynchronous reset and are cleared at an
       edge. The core reset is asserted as well as released synchronously
       (R13), so they clear one edge after the controller state, and a request
       presented before that edge completes normally.
     - ``core_reset`` and ``core_reset_window``: ``rst_ni`` falling at five
       and at six points of a cycle that presents a write, the second in a
       burst of writes, in the zero-delay RTL bench. They show the order at the ports: the requests of edges k+1 and k+2
       complete, ``l1_req_o`` is low from edge k+3, and every accepted write
       is a result word. They were shown to fail on a zero-delay stand-in
       fault only, and they do not show that the L1 output registers meet
       setup and hold when the reset lands near an edge, since the simulation
       has no such window. That is the setup and hold of the paths from the
       core reset synchronizer to the L1 output registers' inputs, in
       sign-off's mode ``func`` and in ``make flat-timing``. Run
       top-reset-sta-1 gives +3.41 ns setup and +0.69 ns hold there. The
       paths through the controller's asynchronous clears, which neither
       check counts, hold by +1.33 ns. Their setup miss at edge k+3 (-4.88
       ns, slow) is masked by the synchronous clear in that netlist only.
   * - R8
     - high
     - Full scan stitches the reset synchronizers into the chains, and the first
       0 that reaches the output stage clears every flop.
     - Under ``test_mode_i`` the synchronizer wrappers pass the resets straight
       through.
     - ``make scan-sim-nce_part`` and ``make scan-sim-nce_top``: every chain of
       both levels shifts a full-length alternating pattern.
   * - R9
     - high
     - Two stacked banks with the 1024x16 above each 512x64 pair leave about
       300 um of a 2,300 um column for all logic bands.
     - The 1024x16 stands beside its pair; the column is about 1.15 mm and the
       die about 3.4 x 2.4 mm.
     - Runs top-place-3 and top-grt-2 (runs/top_place.rst): the bands fit,
       and bank A still overflows vertically at global route.
   * - R10
     - medium
     - The APB's 83 nets need 87 to 99% of the usable east-west tracks of a
       30 um channel.
     - Inputs through the channel between partitions 0 and 1, outputs through
       the strip between partition 0 and the north edge.
     - Runs top-grt-1 (overflow in both channels) and top-grt-2 (93.8% of the
       horizontal tracks, no overflow).
   * - R11
     - high
     - Two 512x64 side by side do not fit a 1.1 mm partition, so one would be
       rotated and its Metal4 supply pins would get no via from Metal5 straps.
     - No SRAM is rotated; the weight buffer is a strip along the north edge.
     - ``check_power_grid`` on each supply net of the partition floorplan, the
       floorplan check of macro orientation in CI, and the partition's grid and
       IR-drop checks in run part-signoff-3.
   * - R12
     - high
     - In redundancy mode, a fill that overwrote a bank before the last tile of
       the row that read it had passed comparison would make a replay of that
       tile read the next row's data.
     - None needed. A bank is released only by the commit of the last tile of
       its row, and a tile commits only after its comparison has passed, so the
       loader waits while the tile replays. The specification states the rule.
     - ``case_bank_release``.
   * - R13
     - high
     - ``rst_ni`` falling about 1 ns before an edge clears the asynchronously
       reset controller state between edges, so the inputs of the L1 output
       registers (synchronous clear only) change inside their setup window.
       ``l1_req_o`` and ``l1_we_o`` can capture 1 while address or data bits
       capture a cleared value, and the L1 takes a write at a wrong address.
     - The core reset is asserted synchronously as well as released
       synchronously. Its synchronizer has no asynchronous clear, so the core's
       registers clear just after the second edge after ``rst_ni`` falls and the
       L1 output registers at the third. ``presetn_i`` keeps asynchronous
       assertion.
     - ``core_reset_window``: ``rst_ni`` falling at several points of a cycle
       during a write burst, with the L1 model checking every accepted write.
   * - R14
     - medium
     - An APB reset while the core has seen a request but not yet acknowledged
       it could let the APB side launch the next transfer and change the held
       direction, address and data while the core still acts on them.
     - None needed in the logic. The held payload has no reset and loads only at
       a launch. After an APB reset the APB side first samples the acknowledge
       at least two ``pclk_i`` periods after the cut request fell (50 ns at
       40 MHz), and the acknowledge of a cut access reaches it within four core
       cycles (about 39 ns). The specification states the clock ratio that this
       needs.
     - ``apb_reset_payload``.
   * - R15
     - high
     - Without an invalid state in the record of the resident weights' mode, a
       START without reload after a core reset, or after a load cut by a stop,
       would run on missing or partial weights.
     - None needed. ``WVALID`` is cleared by the core reset and by every START
       with reload, and set only when the last weight word is written. A START
       without reload is refused with ``ERR_MODE`` while it is 0, whatever the
       mode.
     - ``weights_after_reset``.
   * - R16
     - high
     - One voter fed all three copies of the address generator, and one all
       three stream copies, so a single upset in a voter's output corrupted the
       next state of every copy and was never outvoted.
     - Three feedback voters for each triplicated unit, each kept as its own
       hierarchy, with voter k feeding only copy k. The output voters are
       unchanged.
     - ``voter_upset``: one bit of ``u_agu_voter0`` and of ``u_stream_voter0``
       inverted for one cycle, with no effect at any port.
   * - R17
     - medium
     - The partition had no saturation output, so the top saw only drained
       values. A sum that clipped and was then pulled back inside the range
       left ``STATUS.SAT`` clear, and an exact sum at the limit set it.
     - Each partition drains a clip flag with every beat (``drn_sat_o``). The
       comparator compares it between partners like a data bit, and
       ``STATUS.SAT`` is set when a tile commits with a clip in a partition
       whose results are committed. ``DIAG.BIT`` 96 flips a clip flag, since
       no legal stimulus makes partners' flags differ.
     - ``saturation_recovered`` and ``saturation`` for the flag.
       ``clip_flag`` for the flags' partner comparison (a flip in partition
       0 and in partition 3 each replays tile 0) and for the clip status in
       performance mode. It fails with the flags left out of the comparison
       or of the clip status (runs bench-3, clip-fault-1 to clip-fault-3).
   * - S1
     - medium
     - The bench can't see the issue cycles inside the engine, so it can't
       measure the throughput figure that R2 defines.
     - ``PERF_CYCLES`` counts from the first issue to the last, and the bench
       reads it over APB.
     - ``perf_workload`` and ``redundant_workload``.
   * - S2
     - high
     - A withheld grant leaves a committed tile's words in the write buffer when
       the next tile commits, and a third tile would overflow it.
     - The write buffer holds 16 words (two tiles) and a tile starts only when
       every word of the tile before the previous one has been granted.
     - ``grants`` in both modes; the pipeline protocol model.
   * - S3
     - medium
     - Performance mode with an odd ``OUT_GROUPS`` leaves half 1 without a
       group in the last group pair.
     - ``ERR_CFG`` refuses it.
     - ``registers``.
   * - S4
     - medium
     - At a halt, half 1 loses the issue of cycle M while half 0 has taken it,
       and the bank reads of cycles M and M+1 still reach the operand registers.
     - No fix needed: every such write lands before the replayed tile's first
       operand write (cycle M+5), and the replayed tile's first MAC reloads the
       accumulators. The registered halt clears the tokens in flight.
     - ``replay``.
   * - S5
     - low
     - The partition reports no saturation, so the top sees only drained values.
     - First taken as a requantized value equal to +-(2^23 - 1), which R17
       shows to be wrong. The partition now drains a clip flag.
     - ``saturation``, ``saturation_recovered``.
   * - S6
     - medium
     - A request register without a reset, cleared at the edge, can capture a
       reset that falls within its setup window one cycle late.
     - With the synchronous assertion of R13 the clear comes from the core's
       reset synchronizer one edge after the controller state is cleared, so it
       meets the setup of the L1 output registers as an ordinary timed path.
       Only the synchronizer's first stage samples ``rst_ni``.
     - ``core_reset`` and ``core_reset_window``.
   * - S7
     - medium
     - The Hsiao matrix was not fixed, so the encoder, decoders, model and L1
       images could disagree.
     - The specification fixes the columns.
     - ``ecc``.
   * - P1
     - high
     - After a mismatch, half 1 takes half 0's issue of the abandoned tile sent
       before the halt and starts it while half 0 restarts the mismatching tile.
     - In the design half 1 is a one-cycle copy of half 0's issue stream, not an
       agent of its own, so the late copy is one issue, not a tile. Half 0
       issues nothing in M+1, and the specification shows that the late copy's
       operand write, copy and MACs end before the replayed tile's first operand
       write and accumulation in half 1.
     - Protocol model (pipeline); ``replay``.
   * - P3
     - high
     - The replay of a row's first tile waits for a bank-complete notice that
       its first start used up, and the job deadlocks.
     - Completion is a flag held until the bank is released, and a replay starts
       without the stall checks.
     - Protocol model (both); ``replay`` (mismatch in the first and last tile of
       a bank).
   * - P5
     - high
     - With one-tile rows and withheld grants, a complete flag that stays set
       until the next fill lets a tile start on the previous row's data.
     - The complete flag falls at the release.
     - Protocol model (pipeline); ``grants``.
   * - P6
     - high
     - A tile of 2 steps reaches its last issue before the halt of the previous
       tile's mismatch and drains into the comparator during the replay.
     - Tiles have at least 9 steps, which leaves 51 cycles of margin.
     - Protocol model (pipeline, 3-step tiles and a 9-step run).
   * - P7
     - high
     - A released flag that falls only at the end of the next fill lets the fill
       of row 2 start while tile 0 still reads bank 0.
     - The released flag falls when the first read of the fill is chosen.
     - Protocol model (pipeline); ``redundant_workload``.
