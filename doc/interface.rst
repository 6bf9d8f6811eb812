Shaddock-NCE interface
======================

This document gives what is seen at the ports and registers of ``nce_top`` and
``nce_part``. The behaviour behind them is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_i``
     - in
     - 1
     -
     - core clock, 9.71 ns
   * - ``rst_ni``
     - in
     - 1
     -
     - core reset, low active, sampled by ``clk_i``: the core enters and leaves
       reset two rising edges after it falls or rises
   * - ``l1_req_o``
     - out
     - 1
     - ``clk_i``
     - L1 request, held until granted
   * - ``l1_we_o``
     - out
     - 1
     - ``clk_i``
     - 1 for a write
   * - ``l1_addr_o``
     - out
     - [31:3]
     - ``clk_i``
     - word address
   * - ``l1_wdata_o``
     - out
     - 72
     - ``clk_i``
     - write codeword (check bits 71:64)
   * - ``l1_gnt_i``
     - in
     - 1
     - ``clk_i``
     - grant, in the cycle of the request
   * - ``l1_rvalid_i``
     - in
     - 1
     - ``clk_i``
     - read response, the cycle after a read's grant; ignored in every other
       cycle
   * - ``l1_rdata_i``
     - in
     - 72
     - ``clk_i``
     - read codeword
   * - ``fault_ce_o``
     - out
     - 1
     - ``clk_i``
     - one-cycle pulse per cycle with a corrected error
   * - ``fault_ue_o``
     - out
     - 1
     - ``clk_i``
     - one-cycle pulse per cycle with an uncorrectable error
   * - ``fault_mismatch_o``
     - out
     - 1
     - ``clk_i``
     - one-cycle pulse per mismatching tile
   * - ``irq_o``
     - out
     - 1
     - ``clk_i``
     - interrupt, level
   * - ``pclk_i``
     - in
     - 1
     -
     - APB clock, 25 ns, asynchronous to ``clk_i``
   * - ``presetn_i``
     - in
     - 1
     -
     - APB reset, low active, asynchronous assertion
   * - ``apb_psel_i``, ``apb_penable_i``, ``apb_pwrite_i``
     - in
     - 1
     - ``pclk_i``
     - APB3 control
   * - ``apb_paddr_i``
     - in
     - 12
     - ``pclk_i``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata_i``
     - in
     - 32
     - ``pclk_i``
     - write data
   * - ``apb_prdata_o``
     - out
     - 32
     - ``pclk_i``
     - read data, valid with ``apb_pready_o``
   * - ``apb_pready_o``
     - out
     - 1
     - ``pclk_i``
     - transfer complete
   * - ``apb_pslverr_o``
     - out
     - 1
     - ``pclk_i``
     - transfer refused, valid with ``apb_pready_o``
   * - ``scan_en_i``
     - in
     - 1
     -
     - scan shift enable, 0 in mission mode
   * - ``test_mode_i``
     - in
     - 1
     -
     - test mode, 0 in mission mode
   * - ``scan_in_i``
     - in
     - 40
     -
     - chains: bits 7:0 the top, 8p+15:8p+8 partition p
   * - ``scan_out_o``
     - out
     - 40
     -
     - as ``scan_in_i``

All outputs come straight from registers. ``apb_prdata_o`` and ``apb_pslverr_o``
are 0 when ``apb_pready_o`` is low.

Registers
---------

Every register is 32 bits at a word address. Reserved bits read 0 and ignore
writes. An access to an address not listed completes with ``PSLVERR`` and has no
effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``MODE`` (0 performance, 1 redundancy), [1] ``RELOAD``, [2] ``IRQ_EN``
   * - 0x04
     - ``CMD``
     - W
     - 0
     - [0] ``START``; reads 0
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [2] ``ERR_UE``, [3] ``ERR_REPLAY``,
       [4] ``ERR_MODE``, [5] ``ERR_CFG``, [6] ``SAT`` (a committed tile
       clipped), [8] ``WVALID`` (R), [9] ``WMODE`` (R); writing 1 clears
       bits 6:1
   * - 0x0C
     - ``WADDR``
     - RW
     - 0
     - [31:3] weight array address
   * - 0x10
     - ``IADDR``
     - RW
     - 0
     - [31:3] input array address
   * - 0x14
     - ``OADDR``
     - RW
     - 0
     - [31:3] output array address
   * - 0x18
     - ``DIMS``
     - RW
     - 0
     - [7:0] ``OUT_W``, [15:8] ``OUT_H``, [23:16] ``IN_GROUPS``,
       [31:24] ``OUT_GROUPS``
   * - 0x1C
     - ``QUANT``
     - RW
     - 0
     - [15:0] ``SCALE``, [20:16] ``SHIFT``, [31:24] ``ZERO_POINT`` (signed)
   * - 0x20
     - ``CE_COUNT``
     - R, write clears
     - 0
     - [15:0] cycles with a corrected error, saturating
   * - 0x24
     - ``UE_COUNT``
     - R, write clears
     - 0
     - [15:0] cycles with an uncorrectable error, saturating
   * - 0x28
     - ``MISMATCH_COUNT``
     - R, write clears
     - 0
     - [15:0] mismatching tiles, saturating
   * - 0x2C
     - ``DIAG``
     - RW
     - 0
     - [6:0] ``BIT`` (0 to 95 a data bit, 96 the clip flag), [9:8] ``PART``,
       [16] ``ARM`` (clears when used), [17] ``PERSIST``
   * - 0x30
     - ``PERF_CYCLES``
     - R
     - 0
     - cycles from the first to the last issue of the last job, inclusive;
       while a job runs, up to the latest issue before the access cycle
   * - 0x3C
     - ``ID``
     - R
     - 0x4E43_4501
     - engine identifier

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``CTRL``, ``WADDR``, ``IADDR``, ``OADDR``, ``DIMS`` or ``QUANT``
       while ``BUSY``
     - ``PSLVERR``, no effect; the mode of a running job can't change
   * - ``CMD.START`` while ``BUSY``
     - ``PSLVERR``, no effect
   * - ``CMD.START`` in the cycles after a stop
     - ``PSLVERR`` while ``BUSY`` stays set, up to the end of cycle t+21
       (specification, Errors); a job started after that runs alone
   * - ``CMD.START`` with a refused descriptor or mode
     - transfer completes without error, ``ERR_CFG`` or ``ERR_MODE`` set (both
       when both hold), nothing issues
   * - Write to ``PERF_CYCLES`` or ``ID``
     - ignored, no error
   * - ``DIAG`` write in the core cycle in which ``ARM`` is used
     - the write wins, so a newly written ``ARM`` stays set
   * - APB transfer whose access the core has not made when the core reset
       begins
     - ``PSLVERR``, no effect
   * - APB transfer whose access the core has made, still waiting for its
       acknowledge when the core reset begins
     - completes normally with the access's read data, or with ``PSLVERR``,
       never a mix; the reset undoes whatever the access did
   * - Counter clear in the core cycle of an event
     - the counter becomes 1
   * - Counter saturated at 65535 and an event
     - stays at 65535
   * - ``STATUS`` W1C in the core cycle in which a job sets the same bit
     - the bit stays set
   * - ``DIAG`` write while ``BUSY``
     - accepted; it applies from the next drained tile
   * - Read response arriving after the core entered reset (edge k+2, with
       ``rst_ni`` falling between edges k and k+1)
     - ignored
   * - Requests presented at edges k+1 and k+2, with ``rst_ni`` falling between
       edges k and k+1
     - ordinary requests of the job, each held until granted or until edge k+3;
       a write granted before edge k+3 completes, and ``l1_req_o`` is low from
       edge k+3
   * - Register request raised before the APB side has seen the core reset
     - no access; the transfer completes as in the two rows above
   * - APB transfer while the core is not ready (from the core reset until
       the APB side has seen it)
     - ``PSLVERR``, no effect
   * - Core reset soon after another, while the APB side's view still shows
       the core as it was between the two
     - the core is ready again only once the APB side has seen the second
       reset; a transfer launched on that view completes with ``PSLVERR`` and
       has no effect
   * - APB reset during a transfer
     - the access takes effect once or not at all, with its own direction,
       address and data; the next transfer waits for the idle handshake
   * - Mismatch in the last tile of a job
     - the tile is replayed; the job ends after it commits
   * - Mismatch in the last tile of a bank
     - the tile is replayed from the same bank, which stays owned until the
       tile commits; the fill of that bank waits
   * - Partners' drain beats differ only in ``drn_sat_o``
     - a mismatch, as for a data bit
   * - Double-bit error during a replay
     - the job stops with ``ERR_UE``; nothing more is committed
   * - Mismatch register set in the cycle of a double-bit stop
     - counted, and ``fault_mismatch_o`` pulses; the job stops with ``ERR_UE``
   * - Weight load and issue
     - never together: the weight load ends before the first issue

Partition ports
---------------

Every partition port is registered at the partition edge except ``halt_i``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_i``, ``rst_ni``
     - in
     - 1
     - core clock and the top's synchronized core reset
   * - ``load_en_i``, ``load_addr_i``, ``load_data_i``
     - in
     - 1, 10, 72
     - weight write, codeword as received; written to the SRAMs in the next cycle
   * - ``iss_valid_i``, ``iss_first_i``, ``iss_last_i``, ``iss_raddr_i``
     - in
     - 1, 1, 1, 10
     - weight read issue; first marks row 0 of a tile's first step, last marks
       row 3 of its last step
   * - ``act_load_i``, ``act_col_i``, ``act_data_i``
     - in
     - 1, 2, 64
     - decoded activation word for column ``act_col_i``
   * - ``halt_i``
     - in
     - 1
     - clears the issue valid register in the same cycle (3.3 ns input delay)
   * - ``drn_valid_o``, ``drn_data_o``
     - out
     - 1, ``CHANNELS`` * 24
     - drained accumulators, one pixel column per cycle
   * - ``drn_sat_o``
     - out
     - 1
     - with each drain beat, 1 when an accumulator of that pixel column clipped
       at any MAC of the drained tile; 0 outside a drain
   * - ``ecc_ce_o``, ``ecc_ue_o``
     - out
     - 1
     - decode event of the weight read, one cycle
   * - ``scan_en_i``, ``test_mode_i``
     - in
     - 1
     - test controls
   * - ``scan_in_i``, ``scan_out_o``
     - in, out
     - 8
     - scan chains
