Reference model
===============

The reference model is a cycle-accurate model of ``nce_top`` at its ports,
written in Python from the specification and the interface specification only.
It produces, for every bench run, the stimulus, the L1 image, the grant pattern
and the expected port trace that the testbench checks cycle by cycle.

- ``model/nce_model.py`` holds the engine (``Engine``: core domain, register
  handshake and APB slave) and the bench's environment (``Simulation``: clocks,
  L1 memory, grant pattern, APB master and reset inputs).
- ``model/hsiao.py`` holds the Hsiao (72,64) code with the columns of the
  specification's data layout.
- ``model/gen_cases.py`` writes ``tests/cases/NAME/`` for the twenty-seven cases.
  ``--check`` regenerates them into a scratch folder and fails on any
  difference from the committed files.
- ``model/tests/`` holds the model's own tests
  (``python3 -m pytest -p no:cacheprovider model/tests``).
- ``model/probe_bench.py`` builds the bench with its probes inside the design
  and runs the cases that need them (see Runs with probes).

Structure
---------

Every state element of the engine changes only at a clock edge or at the
assertion of its reset. At the edge that ends core cycle k, the model computes
the next state from the values visible in cycle k, in the way a register
transfer description would. Effects that the specification places several
cycles later are scheduled for the cycle in which they become visible. Tiles
are computed when their last issue leaves the address generator, from the
decoded buffer contents, with saturation in step order and byte order.

The bench side follows the contract between the model and the testbench. Inputs
change 1 ns after the edge that starts a cycle, outputs are sampled 1 ns before
the edge that ends it, the grant is ``l1_req_o & allow[k]``, and a transfer whose
cycle sees ``presetn_i`` low at its sample point is dropped unchecked.

``rst_ni`` acts only at core edges, through the core's two synchronizer stages.
When it falls between edges k and k+1, the second stage turns 0 at edge k+2,
and the model clears every core register right after that edge's update. The
L1 output registers keep what they loaded at k+2 and clear at k+3.
``presetn_i`` still clears the APB slave at the moment it falls.

Each case also holds ``results.hex``, the output words that the direct
convolution gives for every job that the case configures. The bench's L1 model
fails on an accepted write whose address and codeword are not among them, and
the generator fails when the model itself writes such a word, for example
during a reset. A bench run may chain cases (``+test=a,b``). Each case after
the first starts a whole number of common periods of both clocks (2,500 core
cycles, 971 APB cycles, 24.275 us) after the previous one ends, with both
resets asserted in between, so it sees the clock phases of its own
generation.

The cases are built online. A script drives the model one transfer at a time,
and the model supplies each transfer's completion cycle, ``PSLVERR`` and read
data. The script then checks them against what the case intends (for example a
``PERF_CYCLES`` of 9,216), and checks every finished job's L1 results against a
direct convolution. Every APB record carries its actual setup cycle, so the
bench and the model start each transfer in the same cycle. After power-up and
after every core reset, the script runs the model until the first stage of the
APB side's view of the core rises and sets up the next transfer in that cycle,
so that its access is the first to find the core ready (``Case.wait_view``).

The time base is fixed at T = 9.71 ns. The reset times are absolute picoseconds,
so a bench run with another ``+period_ns`` needs cases generated for that
period.

Latencies
---------

Every latency sits in one block of named constants at the top of
``model/nce_model.py``. The table gives the values, in core cycles.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``START_SEEN``
     - 1
     - the stream controller sees an accepted START in a+1, first request in a+2
   * - ``START_BUSY``
     - 2
     - ``BUSY`` set, ``WVALID`` and ``PERF_CYCLES`` cleared, visible from a+2
   * - ``START_REFUSED``
     - 1
     - ``ERR_CFG`` or ``ERR_MODE`` visible from a+1
   * - ``REGISTER_WRITE``
     - 1
     - a written register shows its value from a+1
   * - ``FILL_COMPLETE``
     - 3
     - bank complete from c+3 after the grant of its last read
   * - ``WEIGHTS_VALID``
     - 4
     - ``WVALID`` and ``WMODE`` from c+4 after the grant of the last weight read
   * - ``TILE_CHECK``
     - 1
     - stall rules read in L+1, so an unstalled tile starts in L+2
   * - ``HALF1_DELAY``
     - 1
     - half 1 receives every issue one cycle after half 0
   * - ``DIAG_SAMPLE``
     - 15
     - beat 0 of half h registered, and ``DIAG`` applied, at the end of L+15+h
   * - ``MISMATCH_BEAT0``
     - 18
     - mismatch register in M = L+18+j for beat j
   * - ``COMMIT``
     - 21
     - commit in C = L+21
   * - ``WORD_ENTRY``, ``ENTRY_CYCLES``
     - 3, 2
     - word m enters the write buffer in C+2m+3
   * - ``SAT_VISIBLE``
     - 1
     - ``STATUS.SAT`` from C+1 for a committed tile with a clip flag
   * - ``BANK_RELEASE``
     - 1
     - bank released in C+1
   * - ``REPLAY_START``
     - 2
     - replayed tile's first issue in M+2
   * - ``HALT_CYCLES``
     - 1
     - ``halt_i`` high in M only
   * - ``ACT_EVENT``
     - 4
     - bank read in n, merged event register in n+4
   * - ``WEIGHT_EVENT``
     - 5
     - weight read at the partition pins in n, merged event register in n+5
   * - ``FAULT_PULSE``, ``MISMATCH_PULSE``, ``IRQ_DELAY``
     - 1
     - one register between the source and ``fault_*_o`` or ``irq_o``
   * - ``GRANTED_VISIBLE``
     - 1
     - a written word counts as granted from the cycle after its grant
   * - ``STOP_DRAIN``
     - 21
     - a stop in t, or the grant in t of a request still presented at the
       stop, ends the job in t+21, the commit cycle of a tile last issued in t
   * - ``JOB_END``, ``STOP_END``
     - 1
     - ``BUSY`` low with ``DONE`` or the error bit from the cycle after the last
       grant, or after the cycle in which the stopped job ends
   * - ``EPOCH_EDGE``
     - 3
     - the epoch bit is loaded from the inverted echo at the third edge after
       the core reset ends
   * - ``EPOCH_ROUNDS``
     - 2
     - matches of echo and epoch bit that invert the bit, before the match
       that makes the core ready

The synchronizers of the request, the acknowledge, the ready flag, the epoch
bit and the echo, and both reset synchronizers, have two stages, as the
specification gives them, and are modelled flop by flop.

Readings of open points
-----------------------

Where the specification leaves a port-visible detail open, we took the simplest
reading below. Each is a named constant or one place in the code.

- ``PERF_CYCLES`` counts from the first issue of half 0 to the last issue of
  half 1, inclusive. The last issue of half 0 comes one cycle earlier, and only
  the half-1 reading gives the specification's 9,216 and 18,432 cycles.
- ``l1_wdata_o`` keeps the last write data while a read is presented
  (``WDATA_ON_READ_HOLDS``).
- A write to ``PERF_CYCLES`` or ``ID`` completes without ``PSLVERR`` and has no
  effect (``READ_ONLY_WRITE_ERROR``). A ``CMD`` write with bit 0 clear does
  nothing, also while busy.
- When a descriptor is refused for both reasons, both ``ERR_CFG`` and
  ``ERR_MODE`` are set.
- ``DIAG.BIT`` from 97 to 127 flips nothing, but ``ARM`` is still used up. A
  ``DIAG`` write in the cycle in which ``ARM`` is used wins over the clear.
- The core's request synchronizer and its acknowledge reset to 1. The core
  reset also makes the core not ready (``Engine.resetting``), and while it is
  not ready the acknowledge stays high and no access is made. The acknowledge
  then follows the synchronized request one cycle later, so a request already
  high when the core becomes ready gets no access, and the APB side waits
  until the core has seen the request low. The read data and error flag have
  no reset. They take the access's values when the acknowledge rises, 0 and 1
  at every core edge at which the synchronized request is low, and hold
  through the core reset.
- The APB side's view of the core is the core's ready flag through two
  ``pclk_i`` stages, which ``presetn_i`` sets to 1, so it falls two ``pclk_i``
  edges after the core reset begins. The epoch bit (``Engine.epoch``) and the
  APB side's echo of it (``ApbSide.echo``) follow the specification. The core
  loads the bit at ``EPOCH_EDGE``, inverts it at the first two matches with
  the synchronized echo and becomes ready at the third. When the APB side
  has copied the cleared bit before the core first samples the echo, which
  is the usual case, the handshake takes three round trips of the echo after
  the core sets the bit. After a short reset the copy of the cleared bit can
  make the first match, and the handshake ends earlier. The integration
  notes (Resets) give the latest end at 103 and 40 MHz.
- The held address, direction and write data have no reset, so a request
  still seen by the core after an APB reset carries the cut transfer.
- The APB side checks its view of the core in every cycle of the access
  phase. A transfer in progress when the view shows not ready ends with
  ``PSLVERR`` in the next cycle and drops its request. A request that the APB
  side raises on its old view after a short core reset gets no access and ends
  with ``PSLVERR``. One whose access was made before the reset ends either
  normally with that access's read data or with ``PSLVERR`` and read data 0
  (run ``core_reset``).
- The halt is high in cycle M only. It drops the weight reads of the issues at
  the partition pins in M (half 0's issue of M and half 1's of M-1). Half 1's
  copy of the issue of M still reads its weights in M+1, so its decode events
  count. No run has a corrected error in that window.
- After a stop, drains still load and ``DIAG`` still applies, but the comparator
  and the commit are off. The requantizer finishes a tile committed before the
  stop, while its words are dropped. ``BUSY`` stays high until the stopped job
  ends (``STOP_DRAIN``), so a START before then is refused, and
  ``PERF_CYCLES`` includes half 1's copy of the stop cycle's issue. A mismatch
  register that reads 1 in the cycle of a double-bit stop is counted and
  pulses ``fault_mismatch_o``, but starts no replay.
- The clip flags of a tile are computed with its sums. A partition's flag for
  pixel column j is set when any of its channels clipped in that column, and
  the comparator compares the flags of partners with the data. ``DIAG.BIT``
  96 (``DIAG_CLIP_BIT``) flips partition ``PART``'s flag for pixel column 0,
  the first drained beat, at the point where a data bit would flip, so the
  comparison and the commit's clip status both see the flipped flag.
- The APB side loads the held direction, address and data when it raises the
  request, not when the access phase begins, so they never change while the
  core may still act on a request or hold its acknowledge. The one exception
  is a request raised on the APB side's old view after a core reset, which
  loads them while the not-ready core holds its acknowledge high and makes no
  access.
- A register read returns the value visible in the access cycle.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Core cycles
   * - ``perf_workload``
     - 16 in, 16 out, 8 x 32 outputs, performance mode with reload,
       ``PERF_CYCLES`` 9,216, figure 16.00, interrupt and W1C
     - 10,007
   * - ``redundant_workload``
     - the same layer in redundancy mode, ``PERF_CYCLES`` 18,432, figure 8.00
     - 19,219
   * - ``ecc``
     - single-bit errors at all 72 bit positions in the weights of each
       partition and over the 72 input words, corrected and counted in both
       modes, with one error per weight read slot so that no two weight
       decoders report in one cycle. Then a double-bit input error stops a job
       with ``ERR_UE`` after four committed tiles, and the counters are read
       and cleared
     - 6,325
   * - ``replay``
     - ``DIAG`` flips in tile 0, in the last tile of bank 0's first row (tile 3)
       and in the last tile of the job, timed from the model's schedule; exact
       results and ``MISMATCH_COUNT`` 3
     - 1,652
   * - ``replay_limit``
     - ``DIAG.PERSIST`` stops a job with ``ERR_REPLAY`` after three mismatches,
       then the same job runs clean without reload
     - 993
   * - ``saturation``
     - 56 and 64 input channels with operands +127 and -128 in all four sign
       pairs; 8,257,536 exact, saturation both ways, ``SAT`` read. Then sums
       built from products of 16,384 and -16,256 bring every PE to margins of
       1 to 299 inside both limits (``SAT`` 0), and then exactly to both limits
       and one past them (``SAT`` 1). Last, 128 tiles each take a single PE one
       past a limit, every PE once per sign, with ``SAT`` read and cleared
       after each commit
     - 99,958
   * - ``step_index``
     - weights 1 and activation bytes equal to the step index of the first
       tile's column 0, (3y + x) * ``IN_GROUPS`` + g, in both modes and with 1
       and 2 input groups. Then weight images of 576 words per partition, which
       reach the upper 512 x 64 macro, in both modes (``IN_GROUPS`` 4 and
       ``OUT_GROUPS`` 8 in performance mode, 2 and 8 in redundancy mode)
     - 8,488
   * - ``mode_refusal``
     - ``ERR_MODE`` with no resident weights and for both mode changes, no
       request and no fault pulse; START, ``CTRL``, ``DIMS`` and ``OADDR``
       writes while busy refused with ``PSLVERR``
     - 1,580
   * - ``core_reset``
     - ``rst_ni`` pulses of 5, 20 and 40 ns at seven points of a START
       handshake, each leaving ``STATUS`` at 0, with ``PSLVERR`` for every START
       that the core had not performed before the reset. Then resets at five
       points within a cycle that presents a write, accesses one cycle before
       and in the first cycle after the reset view clears, a request already
       high when the reset ends, and a clean job
     - 5,231
   * - ``apb_reset``
     - ``presetn_i`` pulses during a job: a write cut before its request rises
       (no effect), a write cut after the core performed it (one effect), and
       a reset between transfers, each followed by an access in the first cycle
       after it; the job ends normally
     - 1,032
   * - ``grants``
     - a fixed-seed grant pattern with dense, blocked and sparse stretches that
       stalls tiles on the bank and on the write buffer in each mode
     - 3,215
   * - ``registers``
     - reset values, every register written and read back with reserved bits,
       address bits 1:0 ignored, five unmapped addresses, ``ERR_CFG`` for each
       of nine refused descriptors, odd ``OUT_GROUPS`` accepted in redundancy
       mode, a counter clear and a ``STATUS`` W1C each in the cycle of the event
       that sets them
     - 3,174
   * - ``case_bank_release``
     - redundancy mode, 224 input channels, one 4-pixel tile per row and three
       rows, ``DIAG`` on tile 0, the last reader of bank A. The fill of row 1
       has ended before the mismatch, and the first read of row 2's fill is
       chosen in C+1 of the replayed tile's commit
     - 10,875
   * - ``core_reset_window``
     - ``rst_ni`` falling 0.15 ns after an edge and 5, 2.5, 1, 0.5 and 0.2 ns
       before one, in a burst of back-to-back writes built by withholding
       grants for 100 cycles. The writes at the two edges after the fall are
       taken, the L1 outputs clear at the third, and every accepted write is a
       result word of the job
     - 3,959
   * - ``core_reset_twice``
     - ten trials, each with a core reset that holds ``rst_ni`` low at three
       edges and then one that holds it low at a single edge, the first edge
       after the view's first sample of the ready flag or one of the four
       after it. The view takes that sample about 22 ns after the flag rises
       in five trials and about 2.8 ns after it in the other five. A
       ``QUANT`` write has its access phase in the first cycle of the ready
       view, and ``QUANT`` is read back once the core is ready again. The
       read must return 0 after a write that ended with ``PSLVERR`` and the
       written value after one that did not, and the bench judges this on the
       design's own ``PSLVERR``. Then 52 trials in which a core reset that
       holds ``rst_ni`` low at eight edges is followed by one that holds it
       low at a single edge, each of the first 26 edges after the first
       reset ends, before the core can be ready again. A ``QUANT`` write is
       set up so that its request would rise at the first or the second APB
       edge after the second reset ends. The view shows not ready throughout,
       so each write ends with ``PSLVERR`` and the read returns 0
     - 5,741
   * - ``apb_reset_payload``
     - ``presetn_i`` falling after a ``WADDR`` write's request rises (no
       effect), after the core's first synchronizer stage has taken it, after
       the acknowledge and after the APB side has seen the acknowledge (one
       effect each), every time followed by an ``IADDR`` write in the first
       cycle after the reset. Both are read back
     - 424
   * - ``weights_after_reset``
     - redundancy weights loaded, then a core reset, and starts without reload
       in performance and in redundancy mode. Then a core reset in the middle
       of a weight load and the same two starts. Then a core reset that holds
       a single edge, timed so that the last weight read of a load is granted
       at edge k+2 and its response comes back after the reset has ended.
       The response is ignored, so ``WVALID`` reads 0 and a start without
       reload is refused. Each start is refused with ``ERR_MODE``, with no
       request and no fault pulse, and a job with reload ends the case
     - 2,445
   * - ``saturation_recovered``
     - 64 input channels, 576 products per accumulator: 570 of +16,384 clip at
       8,388,607 and six of -16,256 end at 8,291,071 (exact sum 9,241,344),
       ``SAT`` set. Then sums that end exactly at 8,388,607 without a clip,
       ``SAT`` clear. Both in performance and redundancy mode. Last, two
       performance jobs with 128 input channels whose sums pass once through
       the band of 255 below a limit, 1 to 254 from it, and come back to
       127 - m, read with scale 1 and shift 0. Every partition meets both
       signs, so a compare that clips inside the band shows in the result
     - 20,033
   * - ``voter_upset``
     - a redundancy job with one bit of ``u_agu_voter0`` inverted for one cycle
       three times and one of ``u_stream_voter0`` three times, in the weight
       load, a fill, a tile, a tile boundary and the write-back. Every port
       matches the clean job (probe build only)
     - 1,737
   * - ``job_mix``
     - under a fixed-seed grant pattern: a performance job, a redundancy job
       with a ``DIAG`` replay of tile 0, a performance start on redundancy
       weights refused, the replay limit, a double-bit input error that stops
       a job after its first commits, and a core reset after the first commit
       of a job, followed by a refused start and a job with reload (second
       bench only)
     - 5,911
   * - ``clip_flag``
     - ``DIAG.BIT`` 96 on the first beat's clip flag. In redundancy mode the
       flip sets partition 0's flag in a tile that does not clip, and clears
       partition 3's in a tile that clips in every partition. Each gives one
       mismatch and a replay of tile 0, and ``SAT`` follows the replayed
       tile. ``BIT`` 97 in partition 1 flips nothing and clears ``ARM``. In
       performance mode the flip sets ``SAT`` for a job that does not clip
       (partition 2). A job whose only clip is output channel 5 at pixel 0
       (partition 1) sets ``SAT``, and the same job with that flag flipped
       leaves it clear. Results exact throughout, ``MISMATCH_COUNT`` 2
     - 10,159
   * - ``restart_after_stop``
     - performance mode, one tile, four input words of row 2 with double-bit
       errors. The stop comes in n+56 with no request presented, and a START
       with its access in the next cycle or the one after is refused with
       ``PSLVERR``. ``STATUS`` is polled until ``BUSY`` reads 0, and a job on
       a clean input copy ends with ``DONE`` and exact results
     - 831
   * - ``stop_drain_restart``
     - the same job with one double-bit error read first at the tile's last
       issue L, so the stop comes in L+4, and a START with its access in L+7,
       before the tile drains. The START is refused, nothing of the stopped
       tile is written, and the restarted job ends with ``DONE``
     - 854
   * - ``stop_drain_compare``
     - the same in redundancy mode with ``DIAG.ARM`` on partition 0. The
       stopped tile's drain uses up ``ARM`` after the stop, no mismatch is
       counted, and the restarted job ends with ``DONE``
     - 751
   * - ``perf_after_stop``
     - performance mode, single-bit errors in every weight word of output
       group 1 and a double-bit input error that stops the job in n+34.
       ``PERF_CYCLES`` reads 36, which includes half 1's copy of the stop
       cycle's issue, and the counters are read
     - 499
   * - ``mismatch_at_stop``
     - redundancy mode, two tiles, ``DIAG`` on tile 0 and a double-bit error
       read first by tile 1, so the mismatch register reads 1 in the stop cycle
       M. One ``fault_mismatch_o`` pulse in M+1, ``MISMATCH_COUNT`` 1 and
       ``ERR_UE``
     - 666
   * - ``stop_held_request``
     - two performance jobs stopped by a double-bit error in cycle e while a
       request is presented, a result write of tile 0 (a weight error of
       output group 2 in tile 1) and then a loader read of the next row's fill
       (an input error of row 0). The L1 withholds the grant from e to e+7, so
       each job ends in e+29, 21 cycles after the grant, and ``irq_o`` rises
       two cycles later. ``ERR_UE`` and ``UE_COUNT`` are read
     - 1,055

The twenty-seven cases total 226,814 core cycles. The sign-off allows twelve
runs, so the run list chains ``ecc,perf_after_stop,mismatch_at_stop``,
``replay,case_bank_release,clip_flag``,
``replay_limit,restart_after_stop,stop_drain_restart,stop_drain_compare,stop_held_request``,
``saturation,saturation_recovered``, ``mode_refusal,weights_after_reset``,
``core_reset,core_reset_window,core_reset_twice`` and
``apb_reset,apb_reset_payload``.
``voter_upset`` and ``job_mix`` are not in the list.

Runs with probes
----------------

The sign-off's bench may not reach inside the design, so two checks are built
only with ``+define+BENCH_PROBES``:

- The voter upsets of ``voter_upset`` are forced on ``dut.u_agu_voter0.y_o``
  and ``dut.u_stream_voter0.y_o`` from just after an edge to just after the
  next. The bench aborts when the forced value does not read back, and a
  design without these instances does not elaborate. Without the define, a
  case with upset records aborts, so it never passes unforced.
- An assertion requires ``reg_write_o``, ``reg_addr_o`` and ``reg_wdata_o`` of
  ``dut.u_apb`` to hold from one core edge to the next while ``reg_req_o`` is
  high, or ``reg_ack_i`` is high while ``core_ready_i`` shows the core ready.

``python3 model/probe_bench.py`` builds this bench with Verilator and the kit's
SRAM and cell models and runs ``voter_upset``, ``apb_reset,apb_reset_payload``
and ``core_reset,core_reset_window,core_reset_twice``. It does not run in CI.

Bench with a broken copy
------------------------

A fault inside one copy of the address generator or stream controller, or on
one input of a voter, is outvoted at every port while the other two copies are
healthy, so the main bench can't see it. ``tb/nce_tmr_tb.sv`` is a second bench
of ``nce_top`` that holds one copy at a constant wherever a voter reads it. It
includes the main bench's body (``tb/nce_bench.svh``, which ``tb/nce_tb.sv``
includes as well), so it checks every port against the same model trace. A
fault in either remaining copy, or on a voter input that they drive, then
reaches the ports.

- The broken copy's own feedback voters (``u_agu_voterK`` and
  ``u_stream_voterK``) give the constant at every bit.
- Every other voter gives the majority of the constant and the other two
  copies. These are the other copies' feedback voters, ``u_issue_voter``,
  ``u_status_voter`` and the voters of ``u_l1``. The copy's outputs towards the
  port are thus broken as well as its state.
- A probe bound into each voter multiplexer (``sg13g2_mux2_1``: copy 0 on A0,
  copy 2 on A1, copy 0 xor copy 1 on S) forces its output from time 0,
  through every reset of the run. It rebuilds the majority from the pins, so
  a fault on a pin still counts. The mutant check simulates a flattened
  netlist in which ``dut.u_agu_voter0.y_o`` no longer exists, but the kit
  cells keep their instance names, so the probe works in both simulations.
- The bench counts the probed bits of each of the 16 voters against its
  width and aborts on a voter that it does not know or on a force that does
  not read back, so a renamed voter can't let a run pass unbroken.

The runs are ``job_mix`` for each copy held at 0 and at 1, six in all, listed
under ``[[extra_bench]]`` in the top's sign-off configuration. They count for
coverage and mutants but not at a release. The forces make a simulated cycle
ten to twenty times slower than in the main bench, which is why the runs use
the one short case. The second bench covers what ``voter_upset`` shows, that a
wrong copy is outvoted at every port, for every voter bit over whole jobs
instead of six single-cycle upsets. ``voter_upset`` stays in the probe build
with the payload assertion.

Limits
------

- The results of the runs against the RTL are kept in the run records, not
  here.
- The cases hold for T = 9.71 ns only.
- Every ``presetn_i`` change keeps at least 200 ps from each clock edge,
  sample point and drive point, so no case depends on the order of
  simultaneous events in the simulator. ``rst_ni`` changes keep at least 100 ps
  from every edge. In ``core_reset_window`` one falls at the core sample point,
  where it has no effect on any port.
- In a chain the SRAMs keep the previous case's contents. No case reads a word
  before writing it, since ``WVALID`` is 0 after a reset and every bank read
  follows its fill.
- A core reset pulse that holds no core edge is no reset. The 5 ns pulses of
  ``core_reset`` are moved later, where needed, until they hold one.
- The ``DIAG`` writes of ``replay``, the two meeting cases of ``registers`` and
  the ``STATUS`` reads between the tiles of ``saturation`` are timed from the
  model's own schedule. A design whose schedule differs fails these runs
  rather than testing something else, since the bench also checks every cycle
  of the trace.
- In ``ecc`` an activation event can share a cycle with a weight event, and
  the counters count cycles, so those cycles don't tell the activation decoder
  from a weight decoder.
- The model computes a tile's sums in one step at its last issue, so a fault in
  the operand registers shows only in the drained results, as it does at the
  ports.
