Shaddock-NCE specification
==========================

Shaddock-NCE is an output-stationary INT8 convolution engine with 24-bit
accumulators, built in IHP SG13G2 for a 103 MHz core clock (9.71 ns). Its 64
processing elements (PEs) sit in four identical partitions of ``CHANNELS`` x 4
PEs (``CHANNELS`` = 4 output channels by 4 pixels). Partitions 0 and 1 form half
0, partitions 2 and 3 form half 1, and partition p is the partner of partition
p+2. The engine runs in one of two modes:

- Performance mode. The halves compute separate output tiles, 64 MACs per cycle.
- Redundancy mode. Both halves compute the same tile, half 1 exactly one cycle
  behind half 0. A comparator checks the drained accumulators of partners bit by
  bit and replays the tile on a mismatch. 32 MACs per cycle.

Operands come from the cluster's shared L1 as Hsiao (72,64) SEC-DED codewords
over a 72-bit request/grant port. Software programs a job over APB3.

We build two levels: ``nce_part`` is hardened once and placed four times, and
``nce_top`` holds the four copies, its own logic and six SRAMs. Ports and
registers are given in the interface specification. This document gives the
behaviour that the reference model (``model/nce_model.py``) implements and that
the testbench checks cycle by cycle.

Data layout
-----------

A word is 64 bits, stored in L1 with its 8 check bits as a 72-bit codeword
(bits 63:0 data, bits 71:64 check). Byte b of a word is channel b of a group of
8 channels. ``IN_W`` = ``OUT_W`` + 2 and ``IN_H`` = ``OUT_H`` + 2, because the
3x3 convolution is computed without padding. ``IN_GROUPS`` and ``OUT_GROUPS`` are
the input and output channel counts divided by 8. All L1 addresses below are word
addresses (byte address bits 31:3). Word addresses are taken modulo 2^29, so
an array may wrap past the top of the address space.

.. list-table::
   :header-rows: 1

   * - Array
     - Word address
     - Word contents
   * - Input
     - ``IADDR`` + (y * ``IN_W`` + x) * ``IN_GROUPS`` + g
     - input channels 8g to 8g+7 of pixel (y, x)
   * - Weights
     - ``WADDR`` + (((k * 2 + q) * 9 + pos) * ``IN_GROUPS`` + g) * 4 + c
     - weights of input channels 8g to 8g+7 for output channel 8k + 4q + c at
       kernel position pos = 3 * ky + kx
   * - Output
     - ``OADDR`` + (y * ``OUT_W`` + x) * ``OUT_GROUPS`` + k
     - output channels 8k to 8k+7 of pixel (y, x), INT8

Output channel group k (8 channels) is computed by one half: its channels 0 to 3
by the even partition of the half (q = 0) and 4 to 7 by the odd one (q = 1).

Arithmetic
----------

Each PE multiplies a signed weight byte by a signed activation byte and adds the
16-bit product to its 24-bit accumulator. Every addition saturates at
+(2^23 - 1) and -(2^23 - 1). The first MAC of a tile loads the product, so a
tile's sum starts from zero. The MACs of a tile are applied in step order and,
within a step, in byte order 0 to 7, which fixes the result of saturation.

Requantization turns an accumulator value a into an output byte::

    product = a * SCALE                      (SCALE unsigned 16 bits)
    rounded = (product + (1 << (SHIFT - 1))) >>> SHIFT   (SHIFT > 0)
    rounded = product                        (SHIFT = 0)
    out     = clamp(rounded + ZERO_POINT, -128, 127)

``>>>`` is an arithmetic shift and ``ZERO_POINT`` is signed.

Saturation
----------

An addition clips when its unclamped sum lies outside +-(2^23 - 1). The first
MAC of a tile loads the product and never clips. Each PE keeps a clip flag for
the tile, because a later product can pull a clipped sum back inside the range,
and the partition drains it with the accumulators: ``drn_sat_o`` is 1 with a
drain beat when any accumulator of that pixel column clipped at any MAC of the
drained tile. A sum that ends exactly at +-(2^23 - 1) without clipping leaves
the flag at 0.

``STATUS.SAT`` is sticky. It is set at the end of the commit cycle C of a tile,
and reads 1 from cycle C+1, when any drain beat of that tile from a partition
whose results are committed had ``drn_sat_o`` = 1: partitions 0 to 3 in
performance mode, partitions 0 and 1 in redundancy mode, where the partners'
flags have been found equal. A tile that does not commit (a mismatch, or a stop
in or before its commit cycle) does not set it.

Job
---

A job computes one 3x3 layer. Software writes the descriptor registers, then
``CMD.START``. The start is checked in the core cycle in which the write takes
effect:

- ``STATUS.ERR_CFG`` refuses a descriptor that the engine can't run: ``OUT_W`` zero
  or not a multiple of 4, ``OUT_H``, ``IN_GROUPS`` or ``OUT_GROUPS`` zero,
  ``OUT_GROUPS`` odd in performance mode, a bank image larger than 1024 words
  (3 * ``IN_W`` * ``IN_GROUPS``), or a weight image larger than a partition's 1024
  words (36 * ``IN_GROUPS`` * ``OUT_GROUPS`` / 2 in performance mode, 36 *
  ``IN_GROUPS`` * ``OUT_GROUPS`` in redundancy mode).
- ``STATUS.ERR_MODE`` refuses a start without ``CTRL.RELOAD`` when no weights are
  resident (``STATUS.WVALID`` = 0) or when the resident weights were loaded in the
  other mode (``STATUS.WMODE`` differs from ``CTRL.MODE``). Otherwise half 1 would
  compute with half 0's weights, or the comparator would see false mismatches.
  ``WVALID`` is cleared by the core reset and at the start of every weight load,
  and is set only when a load's last word is written. A start without
  ``CTRL.RELOAD`` is therefore refused while ``WVALID`` is 0 in either mode, also
  after a reset and after a load cut by a stop, whatever ``WMODE`` reads.

A refused start sets its bit from cycle a+1 and nothing else: no L1 request follows and no
fault output pulses. An accepted start sets ``STATUS.BUSY``, clears
``PERF_CYCLES`` and runs the job in three phases.

1. Weight load, when ``CTRL.RELOAD`` is set. The loader reads the weight array in
   address order (``OUT_GROUPS`` * ``IN_GROUPS`` * 72 words) and writes each
   word, as received, into the weight buffers. In performance mode group k goes
   to half k mod 2 only; in redundancy mode every word goes to both partners.
   Within a partition the word lands at address kl * 36 * ``IN_GROUPS`` + (pos *
   ``IN_GROUPS`` + g) * 4 + c, where kl = k / 2 (performance) or k (redundancy).
   ``WVALID`` reads 0 from cycle a+2 of a start with ``CTRL.RELOAD`` and is set,
   with ``WMODE`` = ``CTRL.MODE``, when the load's last word is written.
2. Fill of bank 0 with the input rows 0 to 2 (3 * ``IN_W`` * ``IN_GROUPS`` words
   from ``IADDR`` + 0, in address order, to bank addresses 0 upwards).
3. Compute. Output row y reads bank y mod 2, which holds input rows y to y+2 at
   bank address (r * ``IN_W`` + x) * ``IN_GROUPS`` + g. While row y computes,
   the loader fills the other bank for row y+1 as soon as that bank is released.

The job ends when every tile has committed and every result word has been
granted on L1. ``BUSY`` then falls and ``DONE`` rises in the same cycle.

Tiles and steps
---------------

Row y is computed as a sequence of tiles. For each group pair kp (0 to
``OUT_GROUPS`` / 2 - 1 in performance mode, 0 to ``OUT_GROUPS`` - 1 in
redundancy mode), for each pixel group xg (0 to ``OUT_W`` / 4 - 1), one tile
computes pixels x = 4 xg to 4 xg + 3. Half h computes group k = 2 kp + h in
performance mode; both halves compute k = kp in redundancy mode. Since both halves
read the same pixels at the same partition addresses, the address generator
produces one issue stream, and half 1 receives it one cycle after half 0.

A tile has 9 * ``IN_GROUPS`` steps (pos 0 to 8, and g 0 to ``IN_GROUPS`` - 1
inside each pos) of 8 cycles each. In step cycles 0, 2, 4 and 6 the address
generator issues read i (i = 0 to 3): weight row i at partition address kl * 36 *
``IN_GROUPS`` + (pos * ``IN_GROUPS`` + g) * 4 + i, and activation column i at bank
address (ky * ``IN_W`` + 4 xg + i + kx) * ``IN_GROUPS`` + g. The next tile's first
step follows the last step of the previous tile with no gap unless a stall rule
below holds it.

Issue pipeline
--------------

Cycle n is the cycle in which a half-0 issue leaves the top's issue registers
(``iss_valid_i`` high at partitions 0 and 1, bank address register loaded). The
active bank serves half 0 in that cycle and half 1, with the same address, in
cycle n+1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Weight row i (partition)
     - Activation column i (top)
   * - n
     - at the partition pins
     - bank address register, SRAM samples at the end
   * - n+1
     - issue register at the pins, SRAM samples at the end
     - SRAM access
   * - n+2
     - SRAM access
     - capture register at the bank
   * - n+3
     - capture register at the macro pins, Hsiao decode
     - bank mux and decode, launch register beside the partitions
   * - n+4
     - operand register
     - operand register (``act_load_i`` at the pins in n+3)

This is the fixed latency of the plan: 4 cycles from the partition's read
address register to the PE operand register, and 5 from the top's bank address
register. Each operand register (one per weight row and one per activation
column, a whole decoded word) is double-buffered. All of them are copied into the
active registers at the end of cycle n+10 of a step whose first issue was in cycle
n, and the step's MACs then run in cycles n+11 to n+18, byte t in cycle n+11+t.

The accumulator of the last step takes its final value at the end of cycle n+19,
and the drain register copies it there. With L the cycle of the last issue of a
tile at the partition pins (``iss_last_i``), the partition shows its drain on
``drn_data_o`` in cycles L+15 to L+18, one pixel column per cycle (column 0
first), channel c in bits 24c+23 to 24c, and 0 in every other cycle. Half 1
does the same one cycle later.

Comparison and commit
---------------------

The top registers the four drain ports at the pins (cycles L+16 to L+19 for half
0) into a drain buffer of 4 beats per partition. In redundancy mode the
comparator compares partition p's beat, delayed by one cycle, with partition
p+2's beat, and registers the result. Each beat is compared together with its
``drn_sat_o`` flag, and a difference in the flag is a mismatch like a
difference in a data bit. A mismatching beat j sets the mismatch
register in cycle M = L+18+j. Only the first mismatching beat of a tile counts.

- Pass. If no beat mismatches, the tile commits in cycle C = L+21. In performance
  mode the comparator is off and every tile commits in cycle L+21.
- Mismatch. In cycle M the mismatch register drives ``halt_i`` of all four
  partitions and the hold multiplexers of the three address-generator copies:
  half 0 issues nothing in cycle M+1 and the address generator restarts the
  mismatching tile, whose first issue is in cycle M+2. Everything in flight for the abandoned
  tile is discarded, since the replayed tile's first MAC reloads the accumulators.
  ``fault_mismatch_o`` pulses in cycle M+1 and ``MISMATCH_COUNT`` counts the tile
  from cycle M+1.
  On the ``REPLAY_LIMIT`` (3) th consecutive mismatch of one tile the job stops
  with ``STATUS.ERR_REPLAY``.

At most two tiles are uncommitted at a time (the one being drained and the one
being issued), so the address generator keeps the start state of both. The
abandoned tile never reaches its last issue before the halt, because a tile has
at least 9 steps: its last issue comes at least 51 cycles after M+1. A tile of 2
steps would drain into the comparator after the replay had begun (protocol
model findings P2 and P6).

Requantization and write-back
-----------------------------

From cycle C the requantizer reads the drain buffer of the committed tile, one
partition beat (4 values) per cycle, in the order half, pixel, partition: entry
i = 8h + 2j + q (performance, 16 entries) or i = 2j + q (redundancy, half 0 only,
8 entries). Word m = 4h + j (performance) or j (redundancy) holds pixel j of
half h, bytes 0 to 3 from partition 2h and 4 to 7 from partition 2h+1. It enters
the write buffer in cycle C + 2m + 3. The write buffer holds 16 words, and each
word is Hsiao-encoded as it is loaded into the L1 request register.

L1 port
-------

A request is presented on ``l1_req_o`` with ``l1_we_o``, ``l1_addr_o`` and
``l1_wdata_o`` and held unchanged until ``l1_gnt_i`` is high in the same cycle.
The read response (``l1_rvalid_i``, ``l1_rdata_i``) comes in the cycle after
the grant. At the end of each cycle in which no request is presented or the
presented one is granted, the next request is chosen:

1. the oldest word of the write buffer, if the buffer holds one in that cycle;
2. otherwise the loader's next read, if it has one: the next weight word while
   loading weights, else the next input word of a bank fill that may run.

With no request, ``l1_req_o`` is low and the other outputs keep the values of the
last request. They are cleared (all zero) at every clock edge while the core is
in reset.

A read granted in cycle c returns in cycle c+1 and is registered at the pins, so
its word is at the top in cycle c+2. A bank word is written at the end of cycle
c+2. A weight word is at the partitions' ``load_*`` pins in cycle c+2 and written
at the end of c+3. The bank's complete flag is visible from cycle c+3 after the
grant of its last read, and ``WVALID`` from cycle c+4 after the grant of the last
weight read.

An accepted ``CMD.START`` write takes effect in core cycle a (the cycle in which
the core side sees the register request). The stream controller sees the start in
cycle a+1 and the first read request (weights, or bank 0 without a reload) is
presented in cycle a+2. ``STATUS.BUSY`` reads 1 from cycle a+2.

Stall rules
-----------

The address generator starts a tile in cycle n (its first issue) only if, in
cycle n-1, every one of these holds, each as its flag reads in that cycle:

- the tile's bank is complete;
- every result word of the tile before the previous one has been granted, so that
  the write buffer holds at most two tiles;
- no mismatch, stop or replay is in progress.

A bank's complete flag falls when the bank is released (cycle C+1 after the
commit of the last tile that reads it), and its released flag falls when the
first read of its next fill is chosen. A flag that lingered would let a tile
start on the previous row's data, or a fill write a bank that a tile still reads
(protocol model findings P5 and P7). A word counts as granted from the cycle
after its grant. The first tile of the
job thus starts no earlier than cycle c+4, where c is the grant of bank 0's last
read, and a tile that follows another without a stall starts two cycles after the
previous tile's last issue.

The loader's reads form one sequence: the weights, the fill of row 0, the fill of
row 1 and so on. The fill of row y+1 (y+1 below ``OUT_H``) may begin only when
the last read of row y's fill has been granted and the bank of row y+1 is
released. A bank is released at the start of the job, and in cycle C+1 after the
commit (cycle C) of the last tile of the row that read it. A replayed tile starts
in cycle M+2 without these checks, since they held when it first started.

Only a commit releases a bank, and a tile commits only after its comparison has
passed. A tile that mismatches therefore keeps its bank through every replay,
and the loader waits with the next fill of that bank until the replayed tile
commits, so a replay always reads the data that the tile first read.

The halt is high in cycle M only and clears only the partitions' issue
registers, so the weight reads at the partition pins in cycle M (half 0's issue
of M and half 1's copy of M-1) are dropped. Every weight read issued before M,
half 1's copy of half 0's issue of M (at its pins in M+1), and the bank reads of
cycles M and M+1 still happen and are decoded, so their error events count. The
registered halt clears the copy, MAC and accumulate tokens in flight in cycle
M+1. Half 1's late copy starts its own tokens after that clear, but its operand
write lands by the end of M+4, a copy it causes falls in M+5 and its MACs end in
M+14, all before the replayed tile's first operand write (M+6) and first
accumulation (M+15) in half 1, which reload what they touch.

Errors
------

Every weight and activation read is decoded. A single-bit error is corrected,
counted in ``CE_COUNT`` and pulses ``fault_ce_o``. A double-bit error is counted
in ``UE_COUNT``, pulses ``fault_ue_o`` and stops the job with ``STATUS.ERR_UE``,
since both partners would use the same bad word. The counters count cycles with
at least one event from any of the five decoders (four weight decoders and the
activation decoder). An event of a weight read issued in cycle n reaches the top
in cycle n+4 (``ecc_ce_o``, ``ecc_ue_o``), an activation event is registered
with the launch register in cycle n+3, and both are merged into one event
register in the next cycle. The fault outputs pulse one cycle after that.

A stop (double-bit error, replay limit) takes effect in the cycle e in which the
merged event register shows the double-bit error, or in the cycle M of the last
mismatch. Half 0 issues nothing from cycle e+1 (or M+1). Half 1 still receives
its copy of half 0's issue of cycle e (or M) one cycle later, and those reads
are decoded and counted. No new L1 request is chosen at the end of cycle e (or
M) or later, and a request already presented is held until it is granted.
Nothing more is committed, and words still in the write buffer are dropped.

The stopped job stays busy until its work in flight has drained. Let t be e
(or M), or the grant of a request still presented then if that comes later.
``BUSY`` falls, and the error bit rises, at the end of cycle t+21, the commit
cycle of a tile whose last issue was in t. Up to then the job's reads are
decoded and their events counted, its drains are neither compared nor
committed (a drain still uses ``DIAG.ARM``), and its granted reads still
write the banks and weight buffers. Since ``CMD.START`` is refused while
``BUSY`` is set, a job started after a stop meets none of this work.

At the normal end of a job ``BUSY`` falls and ``DONE`` rises at the end of the
cycle in which the last word is granted.

``CE_COUNT`` and ``UE_COUNT`` take an event in the cycle in which the merged
event register shows it, and show it from the next cycle, together with the
fault pulse. Counters saturate at 65535 and are cleared by any APB write to
them. When the clear and an event meet in one core cycle, the counter becomes
1, so no event is lost.

Interrupt
---------

``irq_o`` is a level: ``CTRL.IRQ_EN`` and any of ``STATUS.DONE``, ``ERR_UE``,
``ERR_REPLAY``, ``ERR_MODE`` or ``ERR_CFG``, registered once at the north edge.
Software clears it by writing 1 to the status bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk_i``
     - 9.71 ns
     - everything but the APB slave
   * - APB
     - ``pclk_i``
     - 25 ns, asynchronous to the core
     - ``nce_apb_if``
   * - scan shift
     - ``clk_i`` and ``pclk_i``
     - 40 ns
     - mode ``shift`` only

Each reset passes a two-stage synchronizer in its own domain. The core's
synchronizer has no asynchronous clear, so the core domain's reset is ``rst_ni``
delayed by two rising edges of ``clk_i``, for assertion and release alike.
``presetn_i`` is asserted asynchronously and released synchronously, and the APB
domain leaves reset at the second rising edge of ``pclk_i`` after ``presetn_i``
rises. Under ``test_mode_i`` the synchronizers pass both resets straight
through, so that scan shift cannot clear the chains.

In mode ``shift`` the tester drives ``clk_i`` and ``pclk_i`` from one scan
clock, in phase, and the paths between the two domains are timed as
synchronous. The core tree reaches its registers late, after the partitions'
insertion delay, so the APB tree starts with a chain of buffers that brings
its mean arrival at the slow corner to the core tree's. The functional
crossings ignore clock latency, and the APB port budgets count from the APB
tree's own mean arrival, so the chain changes neither.

The core reset is asserted at a clock edge because the L1 output registers have
no asynchronous reset, only a synchronous clear. Controller state cleared
between edges would change their inputs inside the setup window, and
``l1_req_o`` could capture 1 while address or data bits captured cleared values.
The core reset therefore needs ``clk_i`` running, and ``rst_ni`` must be low at a
rising edge of ``clk_i`` to take effect. A change of ``rst_ni`` close to an edge
is taken at that edge or at the next one. After power-up the core's outputs are
defined from the third rising edge of ``clk_i`` with ``rst_ni`` low.

Register access crosses the domains by a four-phase handshake. The APB side
holds address, direction and write data stable and raises a request. The core
side synchronizes it (two stages), performs the access in the cycle in which the
synchronized request is first seen high, and raises an acknowledge with the read
data and error flag, held until the request falls. While the request is low
they read 0 and 1. The core reset changes neither, so the APB side never
samples them while they move. The APB side synchronizes the
acknowledge (two stages), completes the transfer with ``PREADY`` high for one
cycle, drops the request, and starts the next transfer only once the
synchronized acknowledge is low again.

The handshake runs cycle by cycle as follows. Both synchronizers have two
stages, so a signal that changes at an edge of one clock is seen at the second
edge of the other clock after it.

- APB cycle m is a transfer's setup phase and m+1 the first cycle of its access
  phase. If the APB side's view of the core reset shows reset in any cycle of
  the access phase, ``PREADY`` and ``PSLVERR`` are high in the next cycle, the
  request (if raised) falls, and the transfer ends. Otherwise, if
  the synchronized acknowledge is low in m+1, the request rises at the edge
  that ends m+1. If it is high, the APB side waits and raises the request at the
  end of the first cycle in which it reads low.
- The core performs the access in the first core cycle a in which the
  synchronized request reads high after having read low, and its acknowledge,
  read data and error are visible from cycle a+1.
- In the first APB cycle p in which the synchronized acknowledge reads high,
  the APB side loads ``PRDATA`` and ``PSLVERR``, drops the request at the end of
  p, and shows ``PREADY`` high in p+1.
- The core drops the acknowledge at the end of the first core cycle in which the
  synchronized request reads low.
- The core reset makes the core not ready and sets the acknowledge. The core
  stays not ready, holds the acknowledge high and makes no access until the
  APB side reports that it has seen the reset and holds no request. The
  report is the APB side's echo of an epoch bit that the core sets after
  each reset and inverts twice during the handshake. A request still high
  when the core becomes ready gets no access either.
- The APB side's view of the core reset is the core's ready flag passed
  through a two-stage synchronizer on ``pclk_i``, which the APB reset sets to
  1, so it changes only at ``pclk_i`` edges. The epoch bit passes a second
  two-stage synchronizer on ``pclk_i``, which the APB reset clears. In every
  cycle in which its view shows not ready and it holds no request, the APB
  side copies the synchronized epoch bit into its echo, which the APB reset
  clears. The echo passes a two-stage synchronizer on ``clk_i``, which the
  core reset clears. The APB side's acknowledge synchronizer resets to 1.
- The core reset clears the epoch bit. At the third rising edge of ``clk_i``
  after the core reset ends, when the echo's synchronizer holds only values
  taken after the reset, the core sets the epoch bit to the inverse of the
  synchronized echo. At each later edge at which the synchronized echo
  equals the epoch bit, the core inverts the bit, the first two times, and
  becomes ready, the third time. The handshake thus needs three changes of
  the echo after the reset. At most two of the APB side's copies after the
  reset began come from samples taken before it (the two held in its
  synchronizer), so the third change comes from a sample that the APB side
  took after the reset began, in which it saw the core not ready, or from an
  APB reset, after which the APB side launches nothing on earlier samples.
  No echo left from an earlier reset completes the handshake.

Core reset alone
    Let ``rst_ni`` fall between rising edges k and k+1 of ``clk_i``. Requests
    presented at edges k+1 and k+2 are ordinary requests of the running job.
    Just after edge k+2 every core register with an asynchronous reset, in the
    top and in the partitions, returns to its reset value: the job is aborted,
    ``WVALID`` falls (so the next job needs ``CTRL.RELOAD``), and a read
    response that arrives after edge k+2 is ignored. The L1 output registers
    clear at edge k+3, so a write granted before that edge completes normally,
    and ``l1_req_o`` is low from edge k+3. The core reset ends just after the
    second rising edge after ``rst_ni`` rises. The core acts on register
    requests again only once the APB side has seen the reset, however short it
    was. A request raised before then gets no access, so a START cut by a short
    core reset can't run again on reset values. While the core is not ready, as
    seen through the synchronizer in the APB domain, an APB transfer completes
    with ``PSLVERR`` and has no effect. A transfer whose access the core had not
    made when its reset began also completes with ``PSLVERR``. One whose access
    was made before completes either normally, with the access's read data, or
    with ``PSLVERR``, depending on which of the two synchronizers shows the
    reset first. Whatever the access did in the core is undone by the reset.
Core reset, first access after it
    A transfer whose access phase starts in the first APB cycle in which the
    APB side's view shows the core ready again is carried over the handshake
    normally.
APB reset alone
    The job keeps running. A transfer cut by the APB reset takes effect once or
    not at all, depending on whether the core had seen its request. The next
    transfer waits until the handshake is idle, because the APB side leaves reset
    assuming the acknowledge is high. The held direction, address and data have
    no reset and are loaded only when a transfer is launched, so a cut request
    keeps its own payload while the core may still act on it.

    The remaining window, in which the core has seen a cut request but has not
    acknowledged it yet, is closed by timing, and this rule binds the clocks.
    The APB side first samples the acknowledge at the third rising edge of
    ``pclk_i`` after ``presetn_i`` rises (two edges of reset release, then the
    sample), at least two ``pclk_i`` periods after the cut request fell. If the
    core performs the cut access, its acknowledge rises up to three ``clk_i``
    periods after the fall (one period of maximum crossing delay and two
    synchronizer stages) and reaches the APB side's synchronizer up to one more
    period later, four ``clk_i`` periods or about 39 ns after the fall. A
    sample taken before then can read low, and the next transfer is then
    launched on it and completed on the acknowledge of the cut access. A later
    sample reads the acknowledge high, and the launch waits for it to fall, or
    reads it low once it has ended. Two ``pclk_i`` periods must therefore
    exceed four ``clk_i`` periods, which holds for ``pclk_i`` below about 51
    MHz at the core's 103 MHz and leaves about 11 ns of margin at 40 MHz. The
    launch comes two ``pclk_i`` periods after that first sample, so the cut
    request's payload is held until the core has acted on it.
APB reset, first access after it
    A transfer whose access phase starts in the first APB cycle after the APB
    reset ends waits for the idle handshake and then completes normally.

Timing budgets
--------------

All budgets hold at the slow corner (1.08 V, 125 C) with 5% OCV, 0.3 ns of
setup and 50 ps of hold uncertainty. Port delays count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside
     - How it is met
   * - L1 port (``l1_*``)
     - 6.3 ns in and out
     - 3.1 ns
     - the grant, response and request registers and the three controller
       copies that use the grant sit under the north edge; no L1 path crosses
       the top in one cycle
   * - Fault and interrupt outputs
     - 4.9 ns
     - 4.5 ns
     - straight from registers at the north edge
   * - APB (``apb_*``, on ``pclk_i``)
     - 11 ns in and out
     - 13.7 ns
     - covers the channel from the west edge
   * - ``halt_i`` of each partition
     - 3.3 ns (partition's input delay)
     - top 3.0 ns, 0.3 ns for OCV between the levels
     - ends on the issue valid registers beside the partition pins
   * - Other partition ports
     - 4.0 ns in the partition's constraints
     - the rest of the cycle to the top
     - every such port is registered at the partition edge

The crossings between ``clk_i`` and ``pclk_i`` are bounded by a maximum delay,
never cut by clock groups. The SRAMs give read data 6.4 to 7.3 ns after the
clock at the slow corner, so their capture registers sit at the macro pins with
no logic in front, and their inputs need about 1 ns of hold.

Floorplan
---------

The partition outline is fixed by 52% placed utilization of its core:
1150.08 x 1171.80 um, core 1129.92 x 1149.12 um. The weight buffer is a strip
along the north edge. The two 512x64 (784.5 x 191.3 um) face each other across
a 120 um channel that holds their capture registers (40 um halos and 40 um of
rows), beside a 40 um routing corridor at the west edge. The 1024x16
(236.8 x 336.5 um) stands in the north-east corner. No SRAM is rotated (R0 and
MX only), because their Metal4 supply pins must cross the horizontal Metal5
straps. Rows stop 4.8 um beside each macro and 40 um above and below, where the
pins are. The PE array fills the south, and every signal pin is on the east
edge within 250 um of the south-east corner.

The top is 3624.48 x 2555.28 um (1.42:1). Half 0 stands on the west
(partition 0 north, R0; partition 1 south, MX) and half 1 on the east
(partition 2 north, MY; partition 3 south, R180), so every pin cluster faces
the centre column of 1304.16 um. Each pair is separated by a plain channel of
29.82 um, and strips of 21 rows lie above and below each pair. The column
holds, from north to south, the L1 band (340 um: the three stream controller
copies with their voters, the L1 interface and the port registers), bank A,
the centre band (bank mux, decoder, launch registers, address generator copies,
comparator, requantizer and registers), bank B, which mirrors bank A, and a
south band for the buffers of the scan ports. In each bank the two 512x64 face
each other across 120 um for their capture registers, with a corridor of two
halos (80.6 um) on their west side and one of three halos (121.0 um) between
them and the 1024x16. The corridors carry the wires between the L1 band and
the centre band past bank A, because the SRAMs block Metal1 to Metal4, and
give the channel between the 512x64 an exit at each end. Each of the top's
capture registers is placed and fixed before global placement in the first
free rows beyond its SRAM's halo, under the output pin that it captures; the
partition's placer puts them in its channel unaided. Metal1 to Metal4
are obstructed over the top's SRAMs, except a 2 um strip at each pin edge, so
the top's signals cross them on TopMetal1. The partition keeps the SRAMs'
own obstructions, since it has no layer above Metal5 to cross them. The L1 port, the fault outputs,
``irq_o``, ``clk_i`` and ``rst_ni`` are on the north edge of the column, the
APB port with ``pclk_i`` and ``presetn_i`` on the west edge, and the scan and
test ports on the south edge.

Power
-----

The partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails
joined to vertical TopMetal1 straps, which are also its supply pins, with
horizontal Metal5 straps over each SRAM's Metal4 supply pins. The top routes
signals up to TopMetal1 and carries power on TopMetal2, joined to the
partitions' TopMetal1 pins. The static IR-drop limit of 3% per rail is shared
as 1.5% in each level.

Test
----

Full scan with 8 chains in each partition and 8 at the top, shifted at 25 MHz in
mode ``shift``. Clock gates are ``sg13g2_slgcp_1`` with the test enable
(``test_mode_i`` or ``scan_en_i``) on SCE. No chain ends on a synchronizer's first
stage, and a lockup latch separates the APB and core domains in a chain.

Diagnostics
-----------

``DIAG`` flips bit ``BIT`` of the first drained beat of partition ``PART`` as
the top registers it, once when ``ARM`` is set (``ARM`` then clears) or on every
tile while ``PERSIST`` is set. ``BIT`` 0 to 95 selects a data bit; ``BIT`` 96
selects the beat's clip flag, as the comparator and the tile's clip status see
it; 97 to 127 flip nothing. In redundancy mode a flip gives a mismatch and a
replay. In performance mode a flipped data bit reaches the output, and a
flipped clip flag the tile's clip status.

Throughput
----------

``PERF_CYCLES`` counts the cycles from the first issue of half 0 in a job to the
last issue of half 1, inclusive, replays included (a cycle in which either half
issues moves the last issue). While a job runs, it reads the span from the
first issue to the latest issue before the access cycle. It is 32 bits wide
and wraps. The throughput per output channel is the useful MACs of the layer
divided by ``PERF_CYCLES`` and by ``CHANNELS``. With operands resident and grants
every cycle no bubble separates tiles, so a layer of 16 input channels, 16 output
channels and 8 x 32 outputs (589,824 MACs) takes 9,216 cycles in performance
mode (16.0) and 18,432 in redundancy mode (8.0).

RTL freeze
----------

The RTL is frozen at commit c56c220, with ``CHANNELS`` = 4 and the partition
outline above, which 52% placed utilization of the first placed partition
fixed. From there on an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it.

Changes after the freeze:

- ``DIAG`` ``BIT`` 96 flips the first beat's clip flag (section Diagnostics),
  in the comparator alone. Reason: the partner comparison of the clip flags
  (design review, R17) was exercised by no run, since partners that agree on
  their data agree on their clip flags, so no legal stimulus reached it.
- A stop keeps ``BUSY`` set until the stopped job's work has drained (section
  Errors), and a mismatch in the cycle of a double-bit stop is counted. Reason:
  the bench's directed cases of a start right after a stop, of
  ``PERF_CYCLES`` after a stop and of a mismatch at a stop failed.
- The APB side takes the core reset through a synchronizer with no
  asynchronous clear, and the core reset no longer changes the register read
  data and error flag (section Clocks and resets). Reason: the project's
  reset-crossing check failed on the core reset's paths into the APB transfer
  registers.
- The APB side's report that it has seen the core reset is its echo of an
  epoch bit that the core sets after each reset and inverts twice, in place
  of a level (section Clocks and resets). Reason: the bench's case of a
  second short core reset placed just after the APB side had first sampled
  the ready flag failed, since the report left high from the first reset
  made the core ready again before the APB side had seen the second, and a
  write that completed with ``PSLVERR`` took effect.
