// Shared body of the nce_top testbenches, included inside the bench module.
  // CASE SIZES
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int GRANT_DEPTH = 1 << 16;
  localparam int L1_DEPTH = 1 << 16;
  localparam int RESULT_DEPTH = 8192;
  localparam int CHANNELS = 4;

  // TIME BASE (ns)
  localparam real APB_PERIOD = 25.0;
  localparam real APB_FIRST_RISE = 3.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 1.0;
  localparam real WATCHDOG_MARGIN = 1000.0;

  // Chained cases start a whole number of common periods of both clocks
  // apart (2,500 x 9.71 ns = 971 x 25 ns), so each sees the clock phases that
  // the model assumed.
  localparam longint CHAIN_CORE_CYCLES = 2500;
  localparam longint CHAIN_APB_CYCLES = 971;
  localparam real CHAIN_GAP = 2000.0;

  // STIMULUS RECORD KINDS
  localparam logic [7:0] KIND_CORE_RESET = 8'h01;
  localparam logic [7:0] KIND_APB_RESET = 8'h02;
  localparam logic [7:0] KIND_APB_WRITE = 8'h10;
  localparam logic [7:0] KIND_APB_READ = 8'h11;
  localparam logic [7:0] KIND_UPSET = 8'h20;
  localparam logic [7:0] KIND_FIGURE = 8'h30;
  localparam logic [7:0] KIND_END = 8'hFF;

  typedef struct packed {
    logic [7:0] kind;
    logic [47:0] at;            // picoseconds, or the earliest APB setup cycle
    logic [15:0] address;       // APB byte address, figure id or upset target
    logic [31:0] data;          // write data, reset level (bit 0), MAC count, upset bit or value kept
    logic [31:0] read_data;
    logic [7:0] flags;          // bit 0 pslverr, bit 1 check data, bit 2 check cycle, bit 3 check last write
    logic [47:0] ready_cycle;
  } stim_record_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0] flags;          // req, we, ce, ue, mismatch, irq from bit 0
    logic [31:0] address;
    logic [71:0] wdata;
  } expect_record_t;

  // DESIGN PORTS
  logic clk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic l1_req_o;
  logic l1_we_o;
  logic [31:3] l1_addr_o;
  logic [71:0] l1_wdata_o;
  logic l1_gnt_i;
  logic l1_rvalid_i = 1'b0;
  logic [71:0] l1_rdata_i = '0;
  logic fault_ce_o;
  logic fault_ue_o;
  logic fault_mismatch_o;
  logic irq_o;
  logic pclk_i = 1'b0;
  logic presetn_i = 1'b0;
  logic apb_psel_i = 1'b0;
  logic apb_penable_i = 1'b0;
  logic apb_pwrite_i = 1'b0;
  logic [11:0] apb_paddr_i = '0;
  logic [31:0] apb_pwdata_i = '0;
  logic [31:0] apb_prdata_o;
  logic apb_pready_o;
  logic apb_pslverr_o;
  logic scan_en_i = 1'b0;
  logic test_mode_i = 1'b0;
  logic [39:0] scan_in_i = '0;
  logic [39:0] scan_out_o;

  nce_top dut (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .l1_req_o         (l1_req_o),
    .l1_we_o          (l1_we_o),
    .l1_addr_o        (l1_addr_o),
    .l1_wdata_o       (l1_wdata_o),
    .l1_gnt_i         (l1_gnt_i),
    .l1_rvalid_i      (l1_rvalid_i),
    .l1_rdata_i       (l1_rdata_i),
    .fault_ce_o       (fault_ce_o),
    .fault_ue_o       (fault_ue_o),
    .fault_mismatch_o (fault_mismatch_o),
    .irq_o            (irq_o),
    .pclk_i           (pclk_i),
    .presetn_i        (presetn_i),
    .apb_psel_i       (apb_psel_i),
    .apb_penable_i    (apb_penable_i),
    .apb_pwrite_i     (apb_pwrite_i),
    .apb_paddr_i      (apb_paddr_i),
    .apb_pwdata_i     (apb_pwdata_i),
    .apb_prdata_o     (apb_prdata_o),
    .apb_pready_o     (apb_pready_o),
    .apb_pslverr_o    (apb_pslverr_o),
    .scan_en_i        (scan_en_i),
    .test_mode_i      (test_mode_i),
    .scan_in_i        (scan_in_i),
    .scan_out_o       (scan_out_o)
  );

  // CASE DATA
  stim_record_t stim [STIM_DEPTH];
  expect_record_t expected_trace [EXPECT_DEPTH];
  logic [31:0] grant_words [GRANT_DEPTH];
  logic [71:0] l1_memory [L1_DEPTH];
  logic [91:0] result_list [RESULT_DEPTH];     // valid bit 88, word address 87:72, codeword 71:0
  bit result_allowed [logic [87:0]];

  real period_ns = 9.71;
  real end_ns = 0.0;
  int stim_count = 0;
  int expect_count = 0;
  int end_index = 0;
  longint first_cycle = 0;
  bit loaded = 1'b0;
  bit case_live = 1'b0;
  int fail_count = 0;
  int report_limit = 5;
  string case_names [$];
  string case_name;

  // Offsets of the running case in a chain
  real base_ns = 0.0;
  longint base_core = 0;
  longint base_apb = 0;

  // REPORTING
  task automatic report(input string text);
    fail_count++;
    $display("BENCH FAIL %s: %s", case_name, text);
    if (fail_count >= report_limit) begin
      $fatal(1, "BENCH FAIL stopped after %0d reports", fail_count);
    end
  endtask

  task automatic abort(input string text);
    $display("BENCH FAIL %s", text);
    $fatal(1, "BENCH FAIL the run cannot go on");
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // LOADING
  task automatic load_case(input string name);
    string folder;
    int result_count;

    folder = {"tests/cases/", name, "/"};
    foreach (stim[i]) stim[i] = '0;
    foreach (expected_trace[i]) expected_trace[i] = '1;
    foreach (grant_words[i]) grant_words[i] = '1;
    foreach (l1_memory[i]) l1_memory[i] = '0;
    foreach (result_list[i]) result_list[i] = '0;
    result_allowed.delete();

    // Every file must be present, since a missing grant pattern would silently allow every cycle.
    if (!file_exists({folder, "stim.hex"})) abort({"cannot read ", folder, "stim.hex"});
    if (!file_exists({folder, "expect.hex"})) abort({"cannot read ", folder, "expect.hex"});
    if (!file_exists({folder, "grant.hex"})) abort({"cannot read ", folder, "grant.hex"});
    if (!file_exists({folder, "l1_init.hex"})) abort({"cannot read ", folder, "l1_init.hex"});
    if (!file_exists({folder, "results.hex"})) abort({"cannot read ", folder, "results.hex"});
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expected_trace);
    $readmemh({folder, "grant.hex"}, grant_words);
    $readmemh({folder, "l1_init.hex"}, l1_memory);
    $readmemh({folder, "results.hex"}, result_list);

    // STIMULUS
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count].kind != '0) begin
      stim_count++;
    end
    if (stim_count == STIM_DEPTH) abort("stim.hex fills the bench's stimulus array");
    end_index = -1;
    for (int i = 0; i < stim_count; i++) begin
      case (stim[i].kind)
        KIND_CORE_RESET, KIND_APB_RESET, KIND_APB_WRITE, KIND_APB_READ, KIND_UPSET, KIND_FIGURE: ;
        KIND_END: begin
          if (end_index < 0) end_index = i;
        end
        default: abort($sformatf("stim.hex record %0d has the unknown kind 0x%02h", i, stim[i].kind));
      endcase
    end
    if (end_index != stim_count - 1) abort("stim.hex does not end with exactly one END record");
    end_ns = base_ns + real'(stim[end_index].at) / 1000.0;

    // EXPECTED TRACE
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expected_trace[expect_count].cycle != '1) begin
      if (expect_count > 0 && expected_trace[expect_count].cycle <= expected_trace[expect_count - 1].cycle) begin
        abort($sformatf("expect.hex record %0d does not ascend in cycle", expect_count));
      end
      expect_count++;
    end
    if (expect_count == 0) abort("expect.hex holds no record");
    if (expect_count == EXPECT_DEPTH) abort("expect.hex fills the bench's trace array");
    first_cycle = longint'(expected_trace[0].cycle);

    // RESULT WORDS
    result_count = 0;
    while (result_count < RESULT_DEPTH && result_list[result_count][88]) begin
      result_allowed[result_list[result_count][87:0]] = 1'b1;
      result_count++;
    end
    if (result_count == RESULT_DEPTH) abort("results.hex fills the bench's result array");

    $display("nce_tb: %s, %0d stimulus records, %0d trace records, %0d result words, from %0.3f to %0.3f ns, period %0.3f ns",
             name, stim_count, expect_count, result_count, base_ns, end_ns, period_ns);
  endtask

  initial begin : read_plusargs
    string names;
    int from;

    if (!$value$plusargs("test=%s", names)) begin
      abort("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.71;
    end
    if (!$value$plusargs("report_limit=%d", report_limit)) begin
      report_limit = 5;
    end
    if (period_ns <= 2.0 * (DRIVE_DELAY + SAMPLE_LEAD)) begin
      abort($sformatf("period_ns %0.3f is too short for the drive and sample points", period_ns));
    end

    // +test=NAME or a chain +test=NAME,NAME,...
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i == from) abort({"+test=", names, " holds an empty case name"});
        case_names.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (case_names.size() > 1) begin
      if (real'(CHAIN_CORE_CYCLES) * period_ns - real'(CHAIN_APB_CYCLES) * APB_PERIOD > 0.001 ||
          real'(CHAIN_APB_CYCLES) * APB_PERIOD - real'(CHAIN_CORE_CYCLES) * period_ns > 0.001) begin
        abort($sformatf("cases can be chained only at a core period of 9.71 ns, not %0.3f ns", period_ns));
      end
    end
    case_name = case_names[0];
    load_case(case_name);
    case_live = 1'b1;
    loaded = 1'b1;
  end

  // CORE CLOCK, L1 MODEL AND OUTPUT CHECK
  logic allow_now = 1'b0;
  logic grant_held = 1'b0;
  bit grant_live = 1'b0;
  bit read_return = 1'b0;
  logic [71:0] read_word = '0;
  int expect_next = 0;
  longint core_cycle = 0;
  expect_record_t expected_now = '0;
  longint cycles_checked = 0;

  // The grant follows the request only from the drive point on, so that it never changes at the clock edge.
  assign l1_gnt_i = grant_live ? (l1_req_o & allow_now) : grant_held;

  function automatic real core_rise(input longint cycle);
    return (real'(cycle) + 0.5) * period_ns;
  endfunction

  function automatic logic allowed(input longint cycle);
    if (cycle >= longint'(GRANT_DEPTH) * 32) begin
      return 1'b1;
    end
    return grant_words[cycle / 32][cycle % 32];
  endfunction

  task automatic drive_l1(input longint cycle);
    l1_rvalid_i = read_return;
    l1_rdata_i = read_return ? read_word : '0;
    read_return = 1'b0;
    allow_now = case_live && cycle >= base_core + first_cycle ? allowed(cycle - base_core) : 1'b0;
    grant_live = 1'b1;
  endtask

  // Every write that the L1 takes must carry a result word of a job of the case at its own address.
  task automatic serve_l1(input longint cycle);
    if (l1_req_o) begin
      if (l1_addr_o[31:19] != '0) begin
        report($sformatf("core cycle %0d l1_addr_o 0x%08h lies outside the 65,536-word L1", cycle, l1_addr_o));
      end else if (l1_gnt_i) begin
        if (l1_we_o) begin
          if (!result_allowed.exists({l1_addr_o[18:3], l1_wdata_o})) begin
            report($sformatf("core cycle %0d L1 took a write of 0x%018h to 0x%04h, which is no result word of the case",
                             cycle, l1_wdata_o, l1_addr_o[18:3]));
          end
          l1_memory[l1_addr_o[18:3]] = l1_wdata_o;
        end else begin
          read_return = 1'b1;
          read_word = l1_memory[l1_addr_o[18:3]];
        end
      end
    end
  endtask

  task automatic compare_bit(input longint cycle, input string name, input logic expected_value, input logic seen);
    if (seen !== expected_value) begin
      report($sformatf("core cycle %0d %s expected %0b seen %0b", cycle, name, expected_value, seen));
    end
  endtask

  task automatic compare_outputs(input longint cycle);
    while (expect_next < expect_count && longint'(expected_trace[expect_next].cycle) <= cycle) begin
      expected_now = expected_trace[expect_next];
      expect_next++;
    end
    compare_bit(cycle, "l1_req_o", expected_now.flags[0], l1_req_o);
    compare_bit(cycle, "l1_we_o", expected_now.flags[1], l1_we_o);
    compare_bit(cycle, "fault_ce_o", expected_now.flags[2], fault_ce_o);
    compare_bit(cycle, "fault_ue_o", expected_now.flags[3], fault_ue_o);
    compare_bit(cycle, "fault_mismatch_o", expected_now.flags[4], fault_mismatch_o);
    compare_bit(cycle, "irq_o", expected_now.flags[5], irq_o);
    if ({3'b000, l1_addr_o} !== expected_now.address) begin
      report($sformatf("core cycle %0d l1_addr_o expected 0x%08h seen 0x%08h", cycle, expected_now.address, l1_addr_o));
    end
    if (l1_wdata_o !== expected_now.wdata) begin
      report($sformatf("core cycle %0d l1_wdata_o expected 0x%018h seen 0x%018h", cycle, expected_now.wdata, l1_wdata_o));
    end
    cycles_checked++;
  endtask

  initial begin : core_clock
    wait (loaded);
    for (longint cycle = 0; ; cycle++) begin
      wait_until(core_rise(cycle));
      core_cycle = cycle;
      grant_held = l1_gnt_i;
      grant_live = 1'b0;
      clk_i = 1'b1;

      wait_until(core_rise(cycle) + DRIVE_DELAY);
      drive_l1(cycle);

      wait_until(core_rise(cycle) + period_ns / 2.0);
      clk_i = 1'b0;

      wait_until(core_rise(cycle + 1) - SAMPLE_LEAD);
      if (case_live && cycle >= base_core + first_cycle) begin
        serve_l1(cycle - base_core);
        compare_outputs(cycle - base_core);
      end
    end
  end

  // APB CLOCK AND MASTER
  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  apb_phase_t apb_phase = APB_IDLE;
  int apb_next = 0;
  int apb_current = 0;
  longint apb_previous_end = -1;
  logic [31:0] last_read_data = '0;
  logic [31:0] last_write_data = '0;
  logic last_write_error = 1'b0;
  int transfers_done = 0;
  int transfers_cut = 0;
  longint apb_cycle = 0;

  function automatic real apb_rise(input longint cycle);
    return APB_FIRST_RISE + real'(cycle) * APB_PERIOD;
  endfunction

  function automatic string transfer_name(input int index);
    string direction;
    direction = "write";
    if (stim[index].kind == KIND_APB_READ) begin
      direction = "read";
    end
    return $sformatf("APB %s of 0x%03h (record %0d)", direction, stim[index].address[11:0], index);
  endfunction

  task automatic print_figure(input int index);
    string name;
    real value;
    case (stim[index].address)
      16'd1: name = "perf_macs_per_channel";
      16'd2: name = "redundant_macs_per_channel";
      default: begin
        report($sformatf("figure record %0d has the unknown id %0d", index, stim[index].address));
        return;
      end
    endcase
    if (last_read_data == '0) begin
      report($sformatf("figure %s follows a read of 0 cycles", name));
      return;
    end
    value = real'(stim[index].data) / real'(last_read_data) / real'(CHANNELS);
    $display("FIGURE %s %0.2f", name, value);
  endtask

  // Skip the records of other processes, print figures, and stop at the next transfer or at END.
  task automatic find_next_transfer();
    while (apb_next < end_index && stim[apb_next].kind != KIND_APB_WRITE && stim[apb_next].kind != KIND_APB_READ) begin
      if (stim[apb_next].kind == KIND_FIGURE) begin
        print_figure(apb_next);
      end
      apb_next++;
    end
  endtask

  task automatic drive_apb(input longint cycle);
    longint start;
    case (apb_phase)
      APB_SETUP: begin
        apb_penable_i = 1'b1;
        apb_phase = APB_ACCESS;
      end
      APB_ACCESS: ;
      default: begin
        find_next_transfer();
        start = base_apb + longint'(stim[apb_next].at);
        if (apb_previous_end + 1 > start) begin
          start = apb_previous_end + 1;
        end
        if (case_live && apb_next < end_index && cycle >= start) begin
          apb_current = apb_next;
          apb_next++;
          apb_psel_i = 1'b1;
          apb_penable_i = 1'b0;
          apb_pwrite_i = stim[apb_current].kind == KIND_APB_WRITE;
          apb_paddr_i = stim[apb_current].address[11:0];
          apb_pwdata_i = stim[apb_current].kind == KIND_APB_WRITE ? stim[apb_current].data : '0;
          apb_phase = APB_SETUP;
        end else begin
          apb_psel_i = 1'b0;
          apb_penable_i = 1'b0;
          apb_pwrite_i = 1'b0;
          apb_paddr_i = '0;
          apb_pwdata_i = '0;
        end
      end
    endcase
  endtask

  task automatic check_transfer(input longint cycle);
    stim_record_t record;
    record = stim[apb_current];
    cycle -= base_apb;
    if (apb_pslverr_o !== record.flags[0]) begin
      report($sformatf("APB cycle %0d %s pslverr expected %0b seen %0b", cycle, transfer_name(apb_current),
                       record.flags[0], apb_pslverr_o));
    end
    if (record.flags[1] && apb_prdata_o !== record.read_data) begin
      report($sformatf("APB cycle %0d %s prdata expected 0x%08h seen 0x%08h", cycle, transfer_name(apb_current),
                       record.read_data, apb_prdata_o));
    end
    if (record.flags[2] && cycle != longint'(record.ready_cycle)) begin
      report($sformatf("APB cycle %0d %s pready expected in APB cycle %0d", cycle, transfer_name(apb_current),
                       record.ready_cycle));
    end
    if (record.kind == KIND_APB_READ) begin
      last_read_data = apb_prdata_o;
    end else begin
      last_write_data = record.data;
      last_write_error = apb_pslverr_o;
    end

    // Judged on the design's own PSLVERR, so that it holds whatever the model says.
    if (record.flags[3]) begin
      if (last_write_error && apb_prdata_o !== record.data) begin
        report($sformatf("APB cycle %0d %s returned 0x%08h after a write that ended with pslverr, expected 0x%08h",
                         cycle, transfer_name(apb_current), apb_prdata_o, record.data));
      end
      if (!last_write_error && apb_prdata_o !== last_write_data) begin
        report($sformatf("APB cycle %0d %s returned 0x%08h after a write of 0x%08h that ended without pslverr",
                         cycle, transfer_name(apb_current), apb_prdata_o, last_write_data));
      end
    end
  endtask

  // Drop a transfer unchecked when its cycle sees presetn_i low, since the APB reset ends it.
  task automatic sample_apb(input longint cycle);
    if (apb_phase == APB_IDLE) begin
      return;
    end
    if (!presetn_i) begin
      transfers_cut++;
      apb_phase = APB_IDLE;
      apb_previous_end = cycle;
    end else if (apb_phase == APB_ACCESS && apb_pready_o) begin
      check_transfer(cycle);
      transfers_done++;
      apb_phase = APB_IDLE;
      apb_previous_end = cycle;
      find_next_transfer();
    end
  endtask

  initial begin : apb_clock
    wait (loaded);
    for (longint cycle = 0; ; cycle++) begin
      wait_until(apb_rise(cycle));
      apb_cycle = cycle;
      pclk_i = 1'b1;

      wait_until(apb_rise(cycle) + DRIVE_DELAY);
      drive_apb(cycle);

      wait_until(apb_rise(cycle) + APB_PERIOD / 2.0);
      pclk_i = 1'b0;

      wait_until(apb_rise(cycle + 1) - SAMPLE_LEAD);
      sample_apb(cycle);
    end
  end

  // RESETS, UPSETS AND END OF EACH CASE
  task automatic finish_case();
    if (apb_phase != APB_IDLE) begin
      report($sformatf("%s is not complete at the end of %s", transfer_name(apb_current), case_name));
    end else begin
      find_next_transfer();
      if (apb_next < end_index) begin
        report($sformatf("%s has not started at the end of %s", transfer_name(apb_next), case_name));
      end
    end
  endtask

  // The next case starts at the first common period of both clocks after a gap,
  // with both resets asserted from the end of this one.
  task automatic chain_case(input string name);
    longint periods;

    rst_ni = 1'b0;
    presetn_i = 1'b0;
    case_live = 1'b0;
    periods = longint'((end_ns + CHAIN_GAP) / (real'(CHAIN_CORE_CYCLES) * period_ns)) + 1;
    base_core = periods * CHAIN_CORE_CYCLES;
    base_apb = periods * CHAIN_APB_CYCLES;
    base_ns = real'(base_core) * period_ns;
    case_name = name;
    load_case(name);
    apb_next = 0;
    apb_previous_end = base_apb - 1;
    last_write_data = '0;
    last_write_error = 1'b0;
    expect_next = 0;
    expected_now = '0;
    read_return = 1'b0;
    case_live = 1'b1;
  endtask

`ifdef BENCH_PROBES
  // Inverts one bit of the first copy's voter output for one core cycle. A
  // netlist without these instances fails to elaborate rather than pass.
  logic [$bits(dut.u_agu_voter0.y_o)-1:0] agu_upset_value;
  logic [$bits(dut.u_stream_voter0.y_o)-1:0] stream_upset_value;

  task automatic upset(input int index);
    int bit_index;
    longint cycle;
    bit_index = int'(stim[index].data);
    cycle = core_cycle - base_core;
    case (stim[index].address)
      16'd0: begin
        if (bit_index >= $bits(agu_upset_value)) abort($sformatf("upset record %0d: bit %0d of u_agu_voter0.y_o", index, bit_index));
        agu_upset_value = dut.u_agu_voter0.y_o;
        agu_upset_value[bit_index] = ~agu_upset_value[bit_index];
        force dut.u_agu_voter0.y_o = agu_upset_value;
        #0.001;
        if (dut.u_agu_voter0.y_o !== agu_upset_value) abort("the force on dut.u_agu_voter0.y_o did not take");
        #(period_ns - 0.001);
        release dut.u_agu_voter0.y_o;
      end
      16'd1: begin
        if (bit_index >= $bits(stream_upset_value)) abort($sformatf("upset record %0d: bit %0d of u_stream_voter0.y_o", index, bit_index));
        stream_upset_value = dut.u_stream_voter0.y_o;
        stream_upset_value[bit_index] = ~stream_upset_value[bit_index];
        force dut.u_stream_voter0.y_o = stream_upset_value;
        #0.001;
        if (dut.u_stream_voter0.y_o !== stream_upset_value) abort("the force on dut.u_stream_voter0.y_o did not take");
        #(period_ns - 0.001);
        release dut.u_stream_voter0.y_o;
      end
      default: abort($sformatf("upset record %0d has the unknown target %0d", index, stim[index].address));
    endcase
    $display("nce_tb: core cycle %0d bit %0d of voter copy 0 (target %0d) inverted for one cycle",
             cycle, bit_index, stim[index].address);
  endtask
`else
  task automatic upset(input int index);
    abort($sformatf("record %0d forces a voter inside the design, which needs the bench built with +define+BENCH_PROBES", index));
  endtask
`endif

  initial begin : case_sequence
    wait (loaded);
    for (int c = 0; c < case_names.size(); c++) begin
      if (c > 0) begin
        chain_case(case_names[c]);
      end
      for (int i = 0; i <= end_index; i++) begin
        case (stim[i].kind)
          KIND_CORE_RESET: begin
            wait_until(base_ns + real'(stim[i].at) / 1000.0);
            rst_ni = stim[i].data[0];
          end
          KIND_APB_RESET: begin
            wait_until(base_ns + real'(stim[i].at) / 1000.0);
            presetn_i = stim[i].data[0];
          end
          KIND_UPSET: begin
            wait_until(base_ns + real'(stim[i].at) / 1000.0);
            fork
              upset(i);
            join_none
          end
          KIND_END: begin
            wait_until(end_ns);
            finish_case();
          end
          default: ;
        endcase
      end
    end
    if (fail_count != 0) begin
      $fatal(1, "BENCH FAIL %0d reports", fail_count);
    end
    $display("nce_tb: %0d cases, %0d core cycles compared, %0d APB transfers checked, %0d cut by the APB reset",
             case_names.size(), cycles_checked, transfers_done, transfers_cut);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (loaded);
    while ($realtime < end_ns + WATCHDOG_MARGIN) begin
      wait_until(end_ns + WATCHDOG_MARGIN);
    end
    abort($sformatf("watchdog: the run passed the end of %s at %0.3f ns by 1 us", case_name, end_ns));
  end

  // PORT ASSERTIONS
  l1_request_held: assert property (
    @(posedge clk_i) disable iff (!rst_ni)
    l1_req_o && !l1_gnt_i |=> l1_req_o && $stable(l1_we_o) && $stable(l1_addr_o) && $stable(l1_wdata_o)
  ) else report($sformatf("core cycle %0d l1_req_o, l1_we_o, l1_addr_o or l1_wdata_o changed while the request waited",
                          core_cycle - base_core - 1));

  core_outputs_known: assert property (
    @(posedge clk_i) disable iff (!rst_ni)
    !$isunknown({l1_req_o, fault_ce_o, fault_ue_o, fault_mismatch_o, irq_o})
  ) else report($sformatf("core cycle %0d a fault, interrupt or request output is unknown", core_cycle - base_core - 1));

  apb_quiet_when_not_ready: assert property (
    @(posedge pclk_i) disable iff (!presetn_i)
    !apb_pready_o |-> apb_prdata_o == '0 && !apb_pslverr_o
  ) else report($sformatf("APB cycle %0d apb_prdata_o or apb_pslverr_o is not 0 while apb_pready_o is low", apb_cycle - base_apb - 1));

  apb_ready_in_access: assert property (
    @(posedge pclk_i) disable iff (!presetn_i)
    apb_pready_o |-> apb_psel_i && apb_penable_i
  ) else report($sformatf("APB cycle %0d apb_pready_o is high outside an access phase", apb_cycle - base_apb - 1));

  apb_ready_single: assert property (
    @(posedge pclk_i) disable iff (!presetn_i)
    apb_pready_o |=> !apb_pready_o
  ) else report($sformatf("APB cycle %0d apb_pready_o is high for more than one cycle", apb_cycle - base_apb - 1));

`ifdef BENCH_PROBES
  // The core may sample the payload in any cycle in which the request or its
  // acknowledge is high, so it must hold from the one to the next. The core
  // clock sees every level of both, since the acknowledge is its own. While
  // the core is not ready after a core reset it holds the acknowledge high and
  // makes no access, and the APB side may still launch on its stale view.
  apb_payload_held: assert property (
    @(posedge clk_i) disable iff (!loaded)
    dut.u_apb.reg_req_o || (dut.u_apb.reg_ack_i && dut.u_apb.core_ready_i)
      |=> $stable({dut.u_apb.reg_write_o, dut.u_apb.reg_addr_o, dut.u_apb.reg_wdata_o})
  ) else report($sformatf("core cycle %0d the register payload changed while the request or acknowledge was high",
                          core_cycle - base_core - 1));
`endif
