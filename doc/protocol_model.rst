Protocol model notes
====================

In redundancy mode the engine runs each output tile twice, half 1 one cycle
behind half 0, and commits the tile only after the comparator has found the
drained accumulators of both halves equal. A mismatch halts issue and replays
the tile. The same control decides when the loader may overwrite an activation
bank, when the address generator may read it and when results go to L1. We
checked these rules with two Murphi models before the control RTL was written,
and again against the cycle numbers of the specification.

- ``model/murphi/redundancy_messages.m`` treats the loader, the two banks, half 0
  with the address generator, half 1, the comparator and the writer as agents
  that exchange messages in any order. A message that its receiver does not
  expect in its current state is an error.
- ``model/murphi/redundancy_pipeline.m`` steps the issue, drain, compare, commit
  and write-back pipeline one core cycle at a time, with the tables and the
  stall rules of the specification and no other stall or bypass.

``make model`` runs both with rumur (Debian package ``rumur``). It stops with a
message when rumur is missing, compiles each verifier with ``cc -O2 -mcx16``,
runs it with two threads and a five-minute limit, and fails unless the verifier
reports no error and every coverage goal is hit. It then runs the mutants
described under Results. Nothing of this runs in CI.

Sizes
-----

Both models use the smallest job in which requests collide. Three rows need
bank 0 twice, so the fill of row 2 waits for the release of row 0 while row 1
computes. The row length is chosen at reset, one tile or two, so the same run
covers a row whose only tile is both the first and the last reader of its bank.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Messages
     - Pipeline
     - Specification
   * - Rows
     - 3
     - 3
     - ``OUT_H``
   * - Tiles per row
     - 1 or 2
     - 1 or 2
     - ``OUT_W`` / 4 x ``OUT_GROUPS``
   * - Steps per tile
     - one issue event
     - 3 of 8 cycles
     - 9 x ``IN_GROUPS`` of 8 cycles
   * - Words per bank fill
     - 2
     - 2
     - 3 x ``IN_W`` x ``IN_GROUPS``
   * - Result words per tile
     - 2
     - 4
     - 4
   * - ``REPLAY_LIMIT``
     - 3
     - 3
     - 3

Every comparison may mismatch, and every L1 request may wait any number of
cycles for its grant. Fields that carry nothing in a state (a message slot, a
pipeline stage without a valid tile) are undefined, which keeps the state count
small.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Message
     - From
     - To
     - Meaning
   * - ``FILL_DONE`` (row)
     - loader
     - bank
     - the last word of the row's fill is in the bank
   * - ``FULL`` (row)
     - bank
     - address generator
     - the first tile of the row may start
   * - ``ISSUE`` (tile)
     - half 0
     - half 1
     - half 1 issues the tile one cycle later
   * - ``DRAINED`` (tile)
     - each half
     - comparator
     - the half's drained accumulators of the tile
   * - ``MISMATCH`` (tile)
     - comparator
     - half 0
     - halt, discard the tiles in flight, restart at the tile
   * - ``REPLAY`` (tile)
     - half 0, half 1
     - half 1, comparator
     - marker behind everything sent before the halt
   * - ``COMMIT`` (tile)
     - comparator
     - writer
     - the tile passed, its results may be written
   * - ``RELEASE``
     - comparator
     - bank
     - the last tile that reads the bank has committed
   * - ``RELEASED``
     - bank
     - loader
     - the bank may be filled again
   * - ``WRITTEN`` (tile)
     - writer
     - address generator
     - every result word of the tile has been granted

A channel is a FIFO of three entries between one sender and one receiver.
Timing enters only where the hardware fixes it. Half 0 starts a tile only after
half 1 has taken the previous issue, since half 1 runs exactly one cycle behind.
A half's drain waits in its channel until the comparator has compared the
previous tile, as the drain register does. The replay-limit stop is a state of
the stream controller that every agent reads, not a message.

Pipeline model
--------------

One Murphi rule is one core cycle. Its two inputs are ``l1_gnt_i`` for the
presented request and a mismatch of the tile in the comparator. The model keeps
the cycle numbers of the specification, with L the last half-0 issue of a tile.

- A tile starts in cycle n if its stall rules hold as the flags read in n-1. A
  tile that follows another without a stall starts two cycles after its last
  issue.
- The drain and compare take the latency of the specification: the mismatch
  register is high in M = L+18+j for the first mismatching beat j (0 to 3), and
  a tile without a mismatch commits in C = L+21.
- Nothing issues in M+1 in either half. The replay's first issue is in M+2,
  without the stall rules. The halt clears nothing else, as in the
  specification.
- Word m of a committed tile enters the write buffer in C+2m+3. At the end of a
  cycle with no request, or with a granted one, the next request is the oldest
  word of the write buffer, else the loader's next read.
- A read granted in cycle c writes its bank word at the end of c+2, so the
  bank's complete flag reads 1 from c+3 after the grant of the fill's last read.
  The bank of the committed last tile of a row reads released from C+1.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
   * - Address generator
     - phase (waiting, issuing, halted, idle), tile, step, cycle in the step
   * - Half 1 issue
     - tile of half 0's issue one cycle earlier, and whether the halt cleared it
   * - Drain pipeline
     - up to two tiles past their last issue, with the cycles since L
   * - Commit
     - committed tiles, consecutive mismatches of the current tile, stop
   * - Requantizer
     - committed tile whose words are entering the write buffer, cycles since C
   * - Write buffer
     - tiles and words not yet presented, the presented request, tiles whose
       every word has been granted
   * - Banks
     - complete and released flags of each bank
   * - Loader
     - row being filled, reads presented and granted, the two-cycle response
       pipeline

The loader runs on through a replay. It may fill the other bank while the
replayed tile issues, and it waits for the bank of a replayed last tile until
that tile commits, since only a commit releases a bank. Coverage goals confirm
all three situations, and the ownership check below holds through them.

A tile of 3 steps (24 cycles) is the shortest for which the next tile cannot
reach its last issue before M. We also ran tiles of 9 steps, the shortest that
a descriptor allows, with the same result.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check in both models
   * - Ownership
     - Every bank read, of half 0 and of half 1 (the pipeline model includes
       the reads of M and M+1), finds its bank complete with the tile's row.
       The loader never writes a bank that a tile from the oldest uncommitted
       one to the newest started one reads.
   * - Data
     - A tile commits only after both halves drained it and the comparison
       passed, never twice. A result word is written only after its tile has
       committed. The abandoned tile never reaches its last issue before the
       halt (pipeline). Nothing is committed after the replay-limit stop.
   * - Order
     - Tiles commit in order, and result words are granted in tile order.
   * - Bounds
     - The write buffer holds at most two tiles, and at most two tiles are
       uncommitted.
   * - Deadlock
     - From every reachable state the job can still end, normally or with the
       replay error (rumur liveness). The message model also fails on a state
       with no enabled rule before the job has ended.

The pipeline model further asserts that the stall rules still hold when a
replay starts without them, as the specification states, and that nothing
issues in the cycle after a mismatch. Coverage goals confirm that the runs reach
a mismatch on the last tile of the job, on the last tile of a bank while the
loader waits for that bank, on the tile after a replayed one and on the last
beat, a next tile partly issued at the mismatch, both stalls, and write words
queued behind a loader read. In the pipeline model they also reach a loader
waiting for the bank of a replaying last tile, a fill of the other bank during
a replay, and a refill that begins after the replayed last tile commits.

What the models leave out
-------------------------

- The three voted copies of the address generator and stream controller. Each
  model has one copy.
- Performance mode, the weight load, ``CMD.START`` and the descriptor checks.
- Data values, the Hsiao decode and its errors, the double-bit stop, and the
  requantizer arithmetic.
- The read slots of the single bank port, the step-level tokens inside the
  partitions and the registered halt that clears them. The pipeline model
  follows the tile from its issue cycles to its drain, compare and commit
  cycles.
- Core and APB resets, and the L1 read response data.
- Rows longer than two tiles, more than three rows and full-size fills. Runs
  with four rows of up to three tiles and three words per fill also pass.

Decisions
---------

- A bank's complete flag falls in the cycle its release takes effect (C+1),
  and no issue clears it. A replay of the first tile of a row therefore starts
  without a new fill.
- A bank's released flag falls when the first read of its fill is chosen, so
  the bank belongs to the loader from then until the fill's last word.
- Half 1 loses its issue in M+1 together with half 0. In the message model the
  replay reaches half 1 through the stream it follows, behind every issue that
  half 0 sent before the halt.
- The replay-limit stop is the third consecutive mismatch of one tile. It halts
  like a mismatch, nothing is compared or committed after it, and words still
  in the write buffer are dropped. The job stays busy to the end of t+21, with
  t the stop cycle M or the grant cycle of a request still presented in M.
- The abandoned tile is discarded by timing alone. Its last issue comes at
  least 9 x 8 cycles after its first, which is after M+1, so it never drains.

Findings
--------

Each finding came from a failing run, during the writing of the models or
against the specification. The scenario is the bench test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 26 30

   * - ID
     - Counterexample
     - Decision
     - Bench scenario
   * - P1
     - A mismatch on tile 0 arrives while tile 1 is partly issued. Half 1
       rewinds to tile 0, then receives half 0's issue of tile 1 sent before
       the halt and starts tile 1 while half 0 restarts tile 0.
     - The halt clears half 1's issue in M+1 as well as half 0's.
     - ``DIAG`` mismatch on tile T while T+1 is issuing. No partition issues in
       M+1, and the first issue of each half after the halt is step 0 of T,
       half 1 one cycle after half 0.
   * - P2
     - Tiles 0 and 1 are fully issued and drained by half 0 before tile 0
       mismatches. The drain of tile 1 reaches the comparator, which now waits
       for the replayed tile 0.
     - The abandoned tile must not reach its last issue before the halt. The
       specification holds this by the tile length (P6).
     - ``DIAG`` mismatch on a tile followed by a tile of 9 steps
       (``IN_GROUPS`` = 1). One mismatch is counted and the results match the
       model. ``DIAG`` flips only the first beat (j = 0), so the margin at
       j = 3 rests on the pipeline model.
   * - P3
     - The address generator consumed the full notice of bank 0 when tile 0
       started. Tile 0 mismatches, and its replay waits for a notice that never
       comes, a deadlock.
     - See the first decision.
     - ``DIAG`` mismatch on the first tile of a row, and on the last tile of a
       row while the next row's first tile is issuing. The replay starts in
       M+2 without a new fill of its bank, and the job ends.
   * - P4
     - The third mismatch stops the job while tile 1 is in flight. Its drain
       still reaches the comparator.
     - See the fourth decision.
     - ``replay_limit``: three mismatches on tile T with T+1 issuing. Exactly
       three ``fault_mismatch_o`` pulses, no write of tile T or later,
       ``ERR_REPLAY`` with ``BUSY`` falling at the end of M+21.
   * - P5
     - One-tile rows. The complete flag of bank 0 stays set until the next fill
       writes it. Grants are withheld, so tile 0's words wait and the fill of
       row 2 starts late. Tile 2 starts right after tile 1, reads row 0's
       data, and the loader writes bank 0 under it.
     - See the first decision.
     - One-tile rows (``OUT_W`` = 4, ``OUT_GROUPS`` = 1) with grants withheld
       from tile 0's commit on. Row 2's first issue comes no earlier than four
       cycles after the grant of its fill's last read.
   * - P6
     - Tiles of 2 steps (16 cycles). The next tile's last half-0 issue lands in
       L+16 and M can be as late as L+21, so it drains into the comparator.
     - Tiles of at least 3 steps. The descriptor's minimum of 9 steps leaves 51
       cycles between M+1 and the earliest last issue of the abandoned tile.
     - Same as P2.
   * - P7
     - With the released flag falling only at the fill's last word, bank 0
       still reads released from the start of the job, so the fill of row 2
       begins right after row 1's and writes bank 0 under tile 0.
     - See the second decision.
     - Any redundancy job of three rows with grants every cycle. No read of
       row 2's input is presented before C+2 of row 0's last tile.

Two more failures were faults of the models alone. A channel overflowed when
half 0 ran ahead of half 1, and half 0's drain of the next tile overtook half
1's drain of the current one. Both are excluded by the fixed one-cycle offset,
which the message model now expresses as described above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - Messages
     - 88,719
     - 314,904
     - 1.3
   * - Pipeline
     - 84,759
     - 162,246
     - 2.2
   * - Messages, 4 rows of up to 3 tiles, 3 words per fill and per tile
     - 407,274
     - 1,483,433
     - 6.5
   * - Pipeline, 4 rows of up to 3 tiles, 3 words per fill
     - 469,700
     - 949,518
     - 16.1
   * - Pipeline, tiles of 9 steps
     - 140,577
     - 265,690
     - 10.9

Times are for two verifier threads. The larger runs were made once by editing
the constants and are not part of ``make model``.

``model/murphi/mutants.py`` breaks one rule at a time, 19 mutants of the message
model and 16 of the pipeline model, and requires each verifier to fail with the
named property. Every property and every unexpected-message error above fails
on at least one mutant, so none of them passes by construction. All 35 fail as
expected. Among them, a bank released by the mismatch of its last tile lets
the loader refill it under the replay, and the ownership check fails. One guard
of the model's own structure, a second committed tile while the words of the
previous one still enter the write buffer, is not among the mutants. It failed
once while the pipeline model was written.

Reset handshake
---------------

We check the register handshake and the reset handshake between the APB side
and the core (specification, Clocks and resets) with ``model/handshake.py``,
an explicit-state explorer in Python. ``model/tests/test_handshake.py`` runs
it under ``make ci-model``, and ``python3 model/handshake.py`` runs one
combination of report, window and bounds from the command line.

The explorer holds the flops of ``nce_apb_if`` and the handshake flops of
``nce_regs``, with the reset values and loading conditions of the RTL. On the
core side these are the request and echo synchronizers, the count of edges
since the core reset, the epoch bit, the count of matches, the ready flag, the
acknowledge and the error flag. On the APB side they are the ready, epoch and
acknowledge synchronizers, the request, the echo, ``PREADY`` and ``PSLVERR``.
One step is one rising edge of ``clk_i`` or of ``pclk_i``. Edges come in any
order, so the runs cover any ratio of the two clocks and either clock stopped
for a while. A core reset begins just after a ``clk_i`` edge and ends just
after a later one, so the shortest holds the core through one edge. An APB
reset is asserted at any time and holds the APB side through two ``pclk_i``
edges. The APB master starts a read or write of one register whenever it is
idle. Address, data and read data are reduced to the number of the transfer
that they belong to.

The first stage of a synchronizer may take the old value when its input has
changed since the previous edge of its own clock (window "since edge"). The
narrower window "at change" allows the old value only while the change comes
from the latest edge of the sending clock. In both, a value that a core flop
holds between a ``clk_i`` edge and the core reset just after it may be taken
by the next ``pclk_i`` edge.

After an APB reset that cuts a request, the first working ``pclk_i`` edge
comes only after the fourth ``clk_i`` edge. Since that edge is at least two
``pclk_i`` periods after the reset, this holds while two ``pclk_i`` periods
exceed four ``clk_i`` periods, the bound of the specification (Clocks and
resets, APB reset alone). With the bound lowered to the third ``clk_i`` edge
the explorer completes the next transfer on the acknowledge of the cut
request's access (one APB reset, 39 steps in the wider window and 38 in the
narrower).

Ghost state records the accesses of each transfer and, for each sampled value
of the ready flag, whether it was taken after the latest core reset began. The
properties are:

- A transfer that completes with ``PSLVERR`` has had no access since the
  latest core reset began.
- A transfer that completes without ``PSLVERR`` has had one access and loads
  its error flag, which has not moved since the previous ``pclk_i`` edge.
- No transfer gets a second access or an access after it completed, and an
  access uses its own transfer's payload.
- No access is made for a request launched on a view of the ready flag sampled
  before the latest core reset began.
- With both clocks running, at most three edges of one in a row, no further
  reset and the master opening a transfer whenever it is idle, each path from
  each reachable state comes to a transfer that completes without
  ``PSLVERR``.

The report that the explorer checks is the design's epoch echo. The core
reset clears the epoch bit, the core sets it to the inverse of the
synchronized echo at the third edge after the reset, inverts it at the first
two matches and becomes ready at the third. The APB side copies the
synchronized bit into its echo while its view shows not ready and it holds no
request. Three other reports are kept as inputs that must fail, so that the
properties are seen to catch a launch on a stale view:

- A level, high while the APB side's view shows not ready and it holds no
  request. A level still high from an earlier reset completes the handshake
  of a later core reset that the APB side has not yet seen.
- An epoch bit cleared by the core reset, with the core ready at the first
  match. An echo copied from a sample taken before the latest core reset
  matches at once and completes the handshake.
- An epoch bit without reset, which the APB side copies only while a valid
  flag from the core reads high. The APB side copies the bit and the flag as
  sampled just before a core reset, and since the reset leaves the bit as it
  was, that copy completes the handshake.

In each, a transfer launched on a view of the ready flag from before the
latest core reset then gets an access. The test runs these three in the
narrower window, in which they fail already. With the match count edited so
that the epoch echo becomes ready at the second match, the explorer finds the
same kind of launch in 31 steps in the wider window (two core resets, or one
core reset and one APB reset) and none in the narrower one.

.. list-table::
   :header-rows: 1

   * - Run (resets after power-up, 2 transfers)
     - Window
     - States
     - Time (s)
     - Result
   * - Level report, 2 core resets (test)
     - at change
     - 7,312
     - 0.2
     - stale launch, 19 steps
   * - Cleared epoch bit, ready at the first match, 2 core resets (test)
     - at change
     - 18,258
     - 0.7
     - stale launch, 26 steps
   * - Epoch bit with valid flag, 1 core reset, 1 APB reset (test)
     - at change
     - 34,678
     - 1.2
     - stale launch, 28 steps
   * - Epoch echo, 2 core resets (test)
     - since edge
     - 79,132
     - 3.3
     - pass
   * - Epoch echo, 2 core resets (test)
     - at change
     - 39,602
     - 1.5
     - pass
   * - Epoch echo, 1 core reset, 1 APB reset (test)
     - since edge
     - 137,305
     - 5.7
     - pass
   * - Epoch echo, 1 core reset, 1 APB reset (test)
     - at change
     - 75,713
     - 3.0
     - pass
   * - Epoch echo, 1 core reset, liveness (test)
     - since edge
     - 13,307 (82,567 nodes)
     - 5.6
     - pass, at most 159 edges
   * - Epoch echo, 1 core reset, liveness (test)
     - at change
     - 9,827 (59,065 nodes)
     - 4.0
     - pass, at most 141 edges
   * - Epoch echo, 1 APB reset, liveness (test)
     - since edge
     - 9,242 (51,910 nodes)
     - 3.7
     - pass, at most 159 edges
   * - Epoch echo, 1 APB reset, liveness (test)
     - at change
     - 7,055 (37,502 nodes)
     - 2.4
     - pass, at most 141 edges
   * - Epoch echo, 2 core resets, liveness
     - since edge
     - 79,132 (408,620 nodes)
     - 19.6
     - pass, at most 159 edges
   * - Epoch echo, 2 core resets, liveness
     - at change
     - 39,602 (210,384 nodes)
     - 9.0
     - pass, at most 141 edges
   * - Epoch echo, 1 core reset, 1 APB reset, liveness
     - since edge
     - 137,305 (746,843 nodes)
     - 37.4
     - pass, at most 159 edges
   * - Epoch echo, 1 core reset, 1 APB reset, liveness
     - at change
     - 75,713 (411,268 nodes)
     - 18.3
     - pass, at most 141 edges
   * - Epoch echo, 2 core resets, 1 APB reset, liveness
     - since edge
     - 500,626 (2,460,587 nodes)
     - 136.7
     - pass, at most 159 edges
   * - Epoch echo, 2 core resets, 1 APB reset, liveness
     - at change
     - 214,693 (1,089,658 nodes)
     - 53.2
     - pass, at most 141 edges
   * - Epoch echo, 3 core resets, liveness
     - since edge
     - 216,689 (1,015,972 nodes)
     - 55.2
     - pass, at most 159 edges
   * - Epoch echo, 3 core resets, liveness
     - at change
     - 86,608 (432,024 nodes)
     - 20.3
     - pass, at most 141 edges

The runs marked (test) are those of the test, which stops each safety run at
its first violation and takes about 35 s. The other runs were made once from
the command line. A liveness result gives the most edges from a reachable
state to a completed transfer. Times were taken on a shared machine and vary
by about a third.
We did not run three transfers, two APB resets, three core resets with an APB
reset or a liveness ratio other than three. The explorer is written by hand
from the RTL and is not linked to it, so a change of the handshake in either
module needs the same change here.
