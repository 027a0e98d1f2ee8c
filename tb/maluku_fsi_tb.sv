`timescale 1ns/1ps

module maluku_fsi_tb #(
  parameter int LANES = 6  // the block's LANES, set with tb/run.sh TB_LANES
);

  import maluku_fsi_scene::*;

  localparam real FAB_DRIVE = 2.0;  // inside the 0 to 9 ns AHB and result input budget
  localparam real ADC_DRIVE = 2.0;  // inside the 1 to 11 ns ADC input budget
  localparam real CORE_RESET_NS = 150.0;
  localparam real ADC_RESET_NS = 150.0;
  localparam real FAB_RESET_NS = 200.0;
  localparam int RESULT_FIFO_DEPTH = 8;
  localparam int PAIR_PASSES = 4 * ((64 + LANES - 1) / LANES);
  localparam int LANE_CYCLES_LEAST = PAIR_PASSES * 1024;
  localparam int LANE_CYCLES_MOST = PAIR_PASSES * 1040;
  localparam int RUN_GAP_CYCLES = 40;
  localparam int TRIGGER_CYCLES = 8;
  localparam int AHB_WAIT_LIMIT = 250;

  // REGISTER MAP
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CTRL = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_CONFIG = 13'h00C;
  localparam logic [12:0] REG_SWEEP_SEQ = 13'h010;
  localparam logic [12:0] REG_DROP_SHORT = 13'h014;
  localparam logic [12:0] REG_DROP_BUSY = 13'h018;
  localparam logic [12:0] REG_DROP_STOP = 13'h01C;
  localparam logic [12:0] REG_DROP_ADC_RESET = 13'h020;
  localparam logic [12:0] REG_DROP_RESULT = 13'h024;
  localparam logic [12:0] REG_LANE_CYCLES = 13'h028;
  localparam logic [12:0] REG_RESULT_COUNT = 13'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4653_4901;
  localparam logic [31:0] CONFIG_VALUE = 32'(LANES);

  function automatic logic [12:0] target_address(int target, int laser);
    return 13'h100 + 13'(8 * target + 4 * laser);
  endfunction

  function automatic logic [31:0] target_mask(int laser);
    return (laser != 0) ? 32'h0000_FFFF : 32'h8000_FFFF;
  endfunction

  function automatic logic [12:0] history_address(int laser, int target, int slot);
    return ((laser != 0) ? 13'h1800 : 13'h1000) + 13'(4 * (16 * target + slot));
  endfunction

  // PORTS
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [83:0] adc_data = '0;
  logic adc_frame = 1'b0;
  logic sweep_trigger = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // A data phase of another slave on the bus holds hready low without selecting this one.
  logic foreign_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout && !foreign_wait;

  maluku_fsi dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_data      (adc_data),
    .adc_frame     (adc_frame),
    .sweep_trigger (sweep_trigger),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  real core_period = 13.333;
  real adc_period = 25.0;
  real fab_period = 20.0;
  real core_offset = 1.0;
  real adc_offset = 1.0;
  real fab_offset = 1.0;
  bit adc_wander = 1'b0;

  // CLOCKS
  task automatic run_core_clock();
    real next = core_offset;
    forever begin
      #(next - $realtime) clk_core = ~clk_core;
      next += core_period / 2.0;
    end
  endtask

  task automatic run_fab_clock();
    real next = fab_offset;
    forever begin
      #(next - $realtime) clk_fab = ~clk_fab;
      next += fab_period / 2.0;
    end
  endtask

  // In the cadence run every clk_adc period is 50 ps long or short, turning round after 14 ns,
  // so the clk_adc edges slide back and forth across a whole clk_core period every 280 cycles.
  task automatic run_adc_clock();
    real next = adc_offset;
    real drift = 0.0;
    real step = 0.05;
    forever begin
      #(next - $realtime) clk_adc = 1'b1;
      next += adc_period / 2.0;
      #(next - $realtime) clk_adc = 1'b0;
      next += adc_period / 2.0;
      if (adc_wander) begin
        if (drift + step > 14.0 || drift + step < 0.0) step = -step;
        drift += step;
        next += step;
      end
    end
  endtask

  // FAILURES AND PROGRESS
  int error_count = 0;
  string first_error = "";
  string step_name = "start";
  real last_progress = 0.0;
  real stall_limit_ns = 3.0e6;
  real run_limit_ns = 5.0e6;

  // $finish takes effect only when the calling process next waits, so a failure is printed once
  // and the main flow never reaches its pass line after one.
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("[%0.3f ns] %s: %s", $realtime, step_name, reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, step_name, text);
    if (first_error == "") first_error = text;
    if (error_count >= 30) fail($sformatf("%0d errors, the first: %s", error_count, first_error));
  endfunction

  function automatic void note_progress();
    last_progress = $realtime;
  endfunction

  function automatic void set_step(string name);
    step_name = name;
    note_progress();
    $display("[%0.3f ns] %s", $realtime, name);
  endfunction

  task automatic run_watchdog();
    forever begin
      #10000.0;
      if ($realtime - last_progress > stall_limit_ns)
        fail($sformatf("watchdog: no progress for %0.0f us", ($realtime - last_progress) / 1000.0));
      if ($realtime > run_limit_ns)
        fail($sformatf("watchdog: the run passed its limit of %0.0f us", run_limit_ns / 1000.0));
    end
  endtask

  task automatic wait_ns(real length);
    #(length);
  endtask

  task automatic wait_us(real length);
    #(length * 1000.0);
  endtask

  // CLK_FAB SAMPLES
  logic fab_hready_q = 1'b1;
  logic fab_hreadyout_q = 1'b1;
  logic fab_hresp_q = 1'b0;
  logic [31:0] fab_hrdata_q = '0;
  logic fab_res_valid_q = 1'b0;
  logic fab_res_ready_q = 1'b0;

  always @(posedge clk_fab) begin
    fab_hready_q <= ahb_hready;
    fab_hreadyout_q <= ahb_hreadyout;
    fab_hresp_q <= ahb_hresp;
    fab_hrdata_q <= ahb_hrdata;
    fab_res_valid_q <= res_valid;
    fab_res_ready_q <= res_ready;
  end

  // AHB PROTOCOL CHECKS
  bit port_checks = 1'b0;
  bit slave_data_phase = 1'b0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      if (port_checks && (!ahb_hreadyout || ahb_hresp))
        report_error("hreadyout low or hresp high while rst_fab_n is asserted");
      slave_data_phase = 1'b0;
    end else begin
      if (slave_data_phase) begin
        if (ahb_hreadyout) slave_data_phase = 1'b0;
      end else if (port_checks && (!ahb_hreadyout || ahb_hresp)) begin
        report_error("hreadyout low or hresp high outside a data phase");
      end
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) slave_data_phase = 1'b1;
    end
  end

  // AHB MASTER
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [12:0] address;
    logic [31:0] data;
  } ahb_request_t;

  localparam int AHB_SLOTS = 8;
  ahb_request_t ahb_queue [AHB_SLOTS];
  logic [31:0] ahb_rdata [AHB_SLOTS];
  bit ahb_error [AHB_SLOTS];
  int ahb_waits [AHB_SLOTS];
  bit ahb_busy = 1'b0;
  int ahb_fewest_waits = 1000;
  int ahb_most_waits = 0;

  function automatic ahb_request_t transfer(bit write, logic [12:0] address, logic [31:0] data = '0,
                                            logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                            bit select = 1'b1);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  task automatic ahb_present(ahb_request_t request);
    ahb_hsel = request.select;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_haddr = request.address;
  endtask

  task automatic ahb_release_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
    ahb_haddr = 13'($urandom);
  endtask

  task automatic ahb_lock();
    while (ahb_busy) @(posedge clk_fab);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  // Runs ahb_queue[0 .. count-1] back to back, each address phase overlapping the data phase
  // before it. With aligned set the caller stands FAB_DRIVE after a clk_fab edge already.
  task automatic ahb_engine(int count, bit aligned);
    int presented = 0;
    int active = -1;
    int next = 1;
    bit error_seen = 1'b0;
    int waits = 0;
    if (!aligned) begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    ahb_present(ahb_queue[0]);
    while (presented >= 0 || active >= 0) begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
      if (active >= 0) begin
        if (!fab_hreadyout_q) begin
          if (fab_hresp_q) begin
            if (error_seen) report_error("hresp high with hreadyout low for two cycles");
            error_seen = 1'b1;
          end else if (error_seen) begin
            report_error("ERROR response: hresp fell before hreadyout rose");
          end
          waits++;
          if (waits > AHB_WAIT_LIMIT)
            fail($sformatf("AHB %s at 0x%04h: no response after %0d clk_fab cycles",
                           ahb_queue[active].write ? "write" : "read", ahb_queue[active].address, AHB_WAIT_LIMIT));
        end else begin
          if (fab_hresp_q && !error_seen) report_error("ERROR response without its first cycle (hresp high, hreadyout low)");
          if (!fab_hresp_q && error_seen) report_error("ERROR response: hresp low in its second cycle");
          ahb_error[active] = fab_hresp_q;
          ahb_rdata[active] = fab_hrdata_q;
          ahb_waits[active] = waits;
          active = -1;
          note_progress();
        end
      end
      if (presented >= 0 && fab_hready_q) begin
        active = presented;
        error_seen = 1'b0;
        waits = 0;
        ahb_hwdata = ahb_queue[active].write ? ahb_queue[active].data : $urandom;
        presented = -1;
        if (next < count) begin
          ahb_present(ahb_queue[next]);
          presented = next;
          next++;
        end else begin
          ahb_release_bus();
        end
      end
    end
  endtask

  // The engine runs in one process of its own. Verilator copies a task into every caller, and
  // copies of the engine at each access would make the bench take many minutes to compile.
  int ahb_count = 0;
  bit ahb_aligned = 1'b0;
  int ahb_requests = 0;
  int ahb_answers = 0;
  event ahb_request_event;
  event ahb_answer_event;

  task automatic run_ahb_server();
    forever begin
      while (ahb_requests == ahb_answers) @(ahb_request_event);
      ahb_engine(ahb_count, ahb_aligned);
      ahb_answers = ahb_requests;
      -> ahb_answer_event;
    end
  endtask

  task automatic ahb_run(int count, bit aligned = 1'b0);
    ahb_count = count;
    ahb_aligned = aligned;
    ahb_requests++;
    -> ahb_request_event;
    while (ahb_answers != ahb_requests) @(ahb_answer_event);
  endtask

  // HOST OPERATIONS
  // Word accesses and their checks also run in a process of their own, for the same reason.
  localparam int HOST_RAW = 0;
  localparam int HOST_WRITE = 1;
  localparam int HOST_READ = 2;
  localparam int HOST_EXPECT = 3;

  int host_operations [$];
  ahb_request_t host_requests [$];
  logic [31:0] host_wanted [$];
  string host_names [$];
  int host_tickets = 0;
  int host_answers = 0;
  event host_request_event;
  event host_answer_event;
  logic [31:0] host_rdata = '0;
  bit host_error = 1'b0;
  int host_waits = 0;

  // A transfer that is carried out crosses to clk_core and back, which takes more than one wait cycle.
  function automatic void check_carried_out(string what, logic [12:0] address, bit error, int waits);
    if (error) begin
      report_error($sformatf("%s 0x%04h: ERROR response", what, address));
    end else begin
      if (waits < 2) report_error($sformatf("%s 0x%04h: OKAY after %0d wait cycles, expected several", what, address, waits));
      if (waits < ahb_fewest_waits) ahb_fewest_waits = waits;
      if (waits > ahb_most_waits) ahb_most_waits = waits;
    end
  endfunction

  task automatic run_host_server();
    int operation;
    ahb_request_t request;
    logic [31:0] wanted;
    string name;
    forever begin
      while (host_operations.size() == 0) @(host_request_event);
      operation = host_operations.pop_front();
      request = host_requests.pop_front();
      wanted = host_wanted.pop_front();
      name = host_names.pop_front();
      ahb_lock();
      ahb_queue[0] = request;
      ahb_engine(1, 1'b0);
      ahb_unlock();
      host_rdata = ahb_rdata[0];
      host_error = ahb_error[0];
      host_waits = ahb_waits[0];
      if (operation != HOST_RAW)
        check_carried_out(request.write ? "write" : "read", request.address, host_error, host_waits);
      if (operation == HOST_EXPECT && host_rdata !== wanted)
        report_error($sformatf("%s (0x%04h) reads 0x%08h (%0d), expected 0x%08h (%0d)", name, request.address,
                               host_rdata, host_rdata, wanted, wanted));
      host_answers++;
      -> host_answer_event;
    end
  endtask

  // Results stay in host_rdata until the next clk_fab edge, because the engine starts at one.
  task automatic host_call(int operation, ahb_request_t request, logic [31:0] wanted = '0, string name = "");
    int ticket;
    host_tickets++;
    ticket = host_tickets;
    host_operations.push_back(operation);
    host_requests.push_back(request);
    host_wanted.push_back(wanted);
    host_names.push_back(name);
    -> host_request_event;
    while (host_answers < ticket) @(host_answer_event);
  endtask

  task automatic ahb_single(ahb_request_t request, output logic [31:0] rdata, output bit error,
                            output int waits);
    host_call(HOST_RAW, request);
    rdata = host_rdata;
    error = host_error;
    waits = host_waits;
  endtask

  task automatic write_word(logic [12:0] address, logic [31:0] data);
    host_call(HOST_WRITE, transfer(1'b1, address, data));
  endtask

  task automatic read_word(logic [12:0] address, output logic [31:0] data);
    host_call(HOST_READ, transfer(1'b0, address));
    data = host_rdata;
  endtask

  task automatic expect_word(logic [12:0] address, logic [31:0] wanted, string name);
    host_call(HOST_EXPECT, transfer(1'b0, address), wanted, name);
  endtask

  task automatic read_counter(logic [12:0] address, output int value);
    host_call(HOST_READ, transfer(1'b0, address));
    value = int'(host_rdata);
  endtask

  // RESULT STREAM
  localparam byte MARK_REQUIRED = 0;
  localparam byte MARK_REMOVED = 1;

  bit stream_checks = 1'b0;
  int expected_total = 0;
  int expected_next = 0;
  byte expected_mark [EXPECT_WORDS];
  int free_from_seq [32];
  bit stream_free = 1'b0;
  logic [63:0] free_results [$];
  int received_count = 0;
  int matched_count = 0;
  int skip_allowance = 0;
  int skipped_count = 0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  int core_high_edges = 1000;
  bit stall_valid = 1'b0;
  logic [63:0] stall_data = '0;
  bit seed_check = 1'b0;
  bit target_seen [32];

  int ready_mode = 0;  // 0 always, 1 random, 2 held low, 3 driven by the test
  int ready_percent = 50;

  function automatic string result_text(logic [63:0] word);
    return $sformatf("target %0d seeded %0d seq %0d position 0x%04h phase 0x%08h (0x%016h)",
                     word[63:59], word[58], word[55:48], word[47:32], word[31:0], word);
  endfunction

  function automatic int result_target(logic [63:0] word);
    return int'(word[63:59]);
  endfunction

  function automatic int result_seq(logic [63:0] word);
    return int'(word[55:48]);
  endfunction

  function automatic bit seq_at_or_after(int seq, int from);
    return ((seq - from) & 255) < 128;
  endfunction

  function automatic void stream_restart(int total);
    expected_total = total;
    expected_next = 0;
    for (int i = 0; i < EXPECT_WORDS; i++) expected_mark[i] = MARK_REQUIRED;
    for (int t = 0; t < 32; t++) begin
      free_from_seq[t] = -1;
      target_seen[t] = 1'b0;
    end
    stream_free = 1'b0;
    free_results.delete();
    received_count = 0;
    matched_count = 0;
    skip_allowance = 0;
    skipped_count = 0;
  endfunction

  function automatic int required_left();
    int left = 0;
    for (int i = expected_next; i < expected_total; i++) if (expected_mark[i] == MARK_REQUIRED) left++;
    return left;
  endfunction

  // Marks the expected results of a target whose seq lies in first .. last.
  function automatic void mark_expected(int target, int first, int last, byte mark);
    for (int i = 0; i < expected_total; i++) begin
      logic [63:0] word = expect_result(i);
      if (result_target(word) == target && result_seq(word) >= first && result_seq(word) <= last)
        expected_mark[i] = mark;
    end
  endfunction

  function automatic void result_arrived(logic [63:0] word);
    int index = expected_next;
    int skipped = 0;
    int first_required = -1;
    int target = result_target(word);
    received_count++;
    note_progress();
    if (word[57:56] != 2'b00) report_error($sformatf("result %0d has bits 57:56 set: %s", received_count, result_text(word)));
    if (seed_check && !target_seen[target] && !word[58])
      report_error($sformatf("first result of target %0d after rst_core_n is not seeded: %s", target, result_text(word)));
    target_seen[target] = 1'b1;
    if (stream_free || (free_from_seq[target] >= 0 && seq_at_or_after(result_seq(word), free_from_seq[target]))) begin
      free_results.push_back(word);
      return;
    end
    while (index < expected_total) begin
      if (expected_mark[index] == MARK_REMOVED) begin
        index++;
        continue;
      end
      if (expect_result(index) === word) begin
        expected_next = index + 1;
        matched_count++;
        skipped_count += skipped;
        skip_allowance = 0;
        return;
      end
      if (first_required < 0) first_required = index;
      if (skipped >= skip_allowance) break;
      skipped++;
      index++;
    end
    if (first_required < 0) begin
      report_error($sformatf("unexpected result %0d: %s", received_count, result_text(word)));
    end else begin
      report_error($sformatf("result %0d is %s", received_count, result_text(word)));
      report_error($sformatf("  expected entry %0d: %s", first_required, result_text(expect_result(first_required))));
      expected_next = first_required + 1;
    end
  endfunction

  always @(posedge clk_fab) begin
    fab_low_edges = rst_fab_n ? 0 : fab_low_edges + 1;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_high_edges = 1;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
    if (stream_checks) begin
      if (res_valid && fab_low_edges >= 2) report_error("res_valid high while rst_fab_n is asserted");
      if (res_valid && core_low_edges >= 3)
        report_error($sformatf("res_valid high at clk_fab edge %0d after rst_core_n fell", core_low_edges));
      if (res_valid && core_high_edges >= 1 && core_high_edges <= 2)
        report_error($sformatf("res_valid high at the clk_fab edge %0d after rst_core_n rose", core_high_edges));
      if (stall_valid && res_valid && res_data !== stall_data)
        report_error($sformatf("res_data changed from 0x%016h to 0x%016h while res_valid was high and res_ready low",
                               stall_data, res_data));
      stall_valid = res_valid && !res_ready && rst_fab_n && rst_core_n && core_high_edges > 3;
      stall_data = res_data;
      if (res_valid && res_ready) result_arrived(res_data);
    end
  end

  task automatic run_ready();
    forever begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = ($urandom_range(99) < ready_percent);
        3: ;
        default: res_ready = 1'b0;
      endcase
    end
  endtask

  // ADC DRIVER
  int adc_segment = -1;
  longint adc_sample = 0;
  longint samples_sent = 0;
  int trigger_left = 0;
  int trigger_low = 100;
  bit scene_stop = 1'b0;
  bit scene_done = 1'b1;
  bit stream_stop = 1'b0;
  bit stream_done = 1'b1;

  task automatic adc_cycle(bit frame, logic [83:0] data, bit trigger_start);
    @(posedge clk_adc);
    #(ADC_DRIVE);
    adc_frame = frame;
    adc_data = frame ? data : {20'($urandom), $urandom, $urandom};
    if (trigger_start) begin
      if (trigger_left > 0 || trigger_low < 1)
        fail("scene: a trigger starts less than 30 ns after the previous pulse");
      sweep_trigger = 1'b1;
      trigger_left = TRIGGER_CYCLES;
    end else if (trigger_left > 0) begin
      trigger_left--;
      if (trigger_left == 0) begin
        sweep_trigger = 1'b0;
        trigger_low = 0;
      end
    end else if (trigger_low < 100) begin
      trigger_low++;
    end
  endtask

  // Samples are also driven from one process, which takes one job at a time. A segment job
  // streams a segment, or its first count samples, from its own start.
  int adc_job_segment = -1;
  longint adc_job_count = 0;
  bit adc_job_trigger = 1'b0;
  bit adc_job_for_scene = 1'b1;
  int adc_requests = 0;
  int adc_answers = 0;
  event adc_request_event;
  event adc_answer_event;

  task automatic run_adc_server();
    forever begin
      while (adc_requests == adc_answers) @(adc_request_event);
      if (adc_job_segment < 0) begin
        for (longint cycle = 0; cycle < adc_job_count; cycle++) adc_cycle(1'b0, '0, 1'b0);
      end else begin
        segment_start(adc_job_segment);
        adc_segment = adc_job_segment;
        for (longint sample = 0; sample < adc_job_count; sample++) begin
          if (adc_job_for_scene ? scene_stop : stream_stop) break;
          adc_sample = sample;
          adc_cycle(1'b1, sample_set(adc_job_segment), adc_job_trigger && sample == 0);
          segment_advance(adc_job_segment, sample);
          samples_sent++;
          note_progress();
        end
      end
      adc_answers = adc_requests;
      -> adc_answer_event;
    end
  endtask

  task automatic adc_job(int segment, longint count, bit trigger, bit for_scene);
    adc_job_segment = segment;
    adc_job_count = count;
    adc_job_trigger = trigger;
    adc_job_for_scene = for_scene;
    adc_requests++;
    -> adc_request_event;
    while (adc_answers != adc_requests) @(adc_answer_event);
  endtask

  task automatic adc_gap(int cycles);
    adc_job(-1, longint'(cycles), 1'b0, 1'b1);
  endtask

  // Frame low before and after, so that the set of samples entering the block is exact.
  task automatic change_run(bit run);
    adc_gap(RUN_GAP_CYCLES);
    write_word(REG_CTRL, {31'd0, run});
    adc_gap(RUN_GAP_CYCLES);
  endtask

  task automatic play_scene();
    for (int segment = 0; segment < segment_count() && !scene_stop; segment++) begin
      adc_job(segment, segment_total(segment), segment_trigger(segment), 1'b1);
      if (scene_stop) break;
      case (segment_run_after(segment))
        1: change_run(1'b0);
        2: change_run(1'b1);
        default: ;
      endcase
    end
    adc_gap(trigger_left + 1);
    scene_done = 1'b1;
  endtask

  // Traffic outside the scene: one segment, with a trigger at its start if asked, then the same
  // segment again without one until stopped.
  task automatic play_stream(int segment, bit trigger);
    while (!stream_stop) begin
      adc_job(segment, segment_total(segment), trigger, 1'b0);
      trigger = 1'b0;
    end
    adc_gap(trigger_left + 1);
    stream_done = 1'b1;
  endtask

  // The flags are set before the fork, so that a wait straight after it sees the process running.
  task automatic start_scene();
    scene_done = 1'b0;
    scene_stop = 1'b0;
    fork
      play_scene();
    join_none
  endtask

  task automatic start_stream(int segment, bit trigger);
    stream_done = 1'b0;
    stream_stop = 1'b0;
    fork
      play_stream(segment, trigger);
    join_none
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (!stream_done) @(posedge clk_adc);
  endtask

  function automatic real scene_length_ns();
    real length = 0.0;
    for (int segment = 0; segment < segment_count(); segment++) begin
      length += adc_period * segment_total(segment);
      if (segment_run_after(segment) != 0) length += adc_period * 2 * RUN_GAP_CYCLES + 1000.0;
    end
    return length;
  endfunction

  // RESETS
  // The three resets together at their minimum lengths. rst_fab_n is released on a clk_fab edge.
  task automatic reset_together();
    real asserted;
    ahb_lock();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_fab_n = 1'b0;
    asserted = $realtime;
    wait_ns(CORE_RESET_NS);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    do @(posedge clk_fab); while ($realtime + FAB_DRIVE < asserted + FAB_RESET_NS);
    #(FAB_DRIVE);
    rst_fab_n = 1'b1;
    repeat (6) @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_unlock();
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    wait_ns(CORE_RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_adc_reset();
    rst_adc_n = 1'b0;
    wait_ns(ADC_RESET_NS);
    rst_adc_n = 1'b1;
  endtask

  // rst_fab_n at its minimum length from now, released FAB_DRIVE after a clk_fab edge.
  task automatic pulse_fab_reset();
    real asserted = $realtime;
    rst_fab_n = 1'b0;
    skip_allowance = 2 * RESULT_FIFO_DEPTH;
    do @(posedge clk_fab); while ($realtime + FAB_DRIVE < asserted + FAB_RESET_NS);
    #(FAB_DRIVE);
    rst_fab_n = 1'b1;
  endtask

  // One reset (0 core, 1 adc, 2 fab) at its minimum length, then a write whose address phase is
  // at the clk_fab edge edge_number after the release. rst_core_n and rst_adc_n rise late ns after
  // a clk_fab edge, rst_fab_n FAB_DRIVE after one.
  task automatic reset_then_write(int kind, int edge_number, real late, logic [12:0] address, logic [31:0] data,
                                  output bit error);
    int cycles;
    ahb_lock();
    @(posedge clk_fab);
    #(FAB_DRIVE);
    if (kind == 2) begin
      cycles = int'($ceil(FAB_RESET_NS / fab_period));
      rst_fab_n = 1'b0;
      skip_allowance = 2 * RESULT_FIFO_DEPTH;
      repeat (cycles) @(posedge clk_fab);
      #(FAB_DRIVE);
      rst_fab_n = 1'b1;
    end else begin
      cycles = int'($ceil((CORE_RESET_NS + FAB_DRIVE - late) / fab_period));
      fork
        begin
          #(cycles * fab_period + late - FAB_DRIVE - CORE_RESET_NS);
          if (kind == 0) rst_core_n = 1'b0;
          else rst_adc_n = 1'b0;
          #(CORE_RESET_NS);
          if (kind == 0) rst_core_n = 1'b1;
          else rst_adc_n = 1'b1;
        end
      join_none
      repeat (cycles) @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    repeat (edge_number - 1) begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    ahb_queue[0] = transfer(1'b1, address, data);
    ahb_run(1, 1'b1);
    error = ahb_error[0];
    ahb_unlock();
  endtask

  // TARGET TABLE
  logic [31:0] table_value [TABLE_WORDS];

  task automatic write_table();
    for (int index = 0; index < TABLE_WORDS; index++) begin
      table_value[index] = table_word(index) & target_mask(index & 1);
      write_word(target_address(index >> 1, index & 1), table_word(index));
    end
    for (int index = 0; index < TABLE_WORDS; index++)
      expect_word(target_address(index >> 1, index & 1), table_value[index],
                  $sformatf("TARGET_%s(%0d)", (index & 1) != 0 ? "B" : "A", index >> 1));
  endtask

  function automatic bit target_enabled(int target);
    return table_value[2 * target][31];
  endfunction

  function automatic bit target_enabled_in_case(int target);
    return table_word(2 * target)[31];
  endfunction

  // CASES
  bit sine_loaded = 1'b0;
  int case_results = 0;
  int case_counter [4];  // DROP_SHORT, DROP_BUSY, DROP_STOP, SWEEP_SEQ

  task automatic load_case(string name);
    string problem;
    case_name = name;
    if (!sine_loaded) begin
      problem = load_sine({case_dir, "/sine4096.hex"});
      if (problem != "") fail(problem);
      sine_loaded = 1'b1;
    end
    clear_case();
    load_scene({case_dir, "/", name, ".scene.hex"});
    load_expect({case_dir, "/", name, ".expect.hex"});
    if (segment_count() < 1 || segment_base(segment_count()) > SCENE_WORDS)
      fail($sformatf("%s.scene.hex: %0d segments", name, segment_count()));
    if (expect_count() < 0 || expect_count() + 5 > EXPECT_WORDS)
      fail($sformatf("%s.expect.hex: %0d results", name, expect_count()));
    for (int segment = 0; segment < segment_count(); segment++)
      if (segment_total(segment) < 1 || segment_active(segment) > segment_total(segment))
        fail($sformatf("%s.scene.hex: segment %0d has N_TOTAL %0d and N_ACTIVE %0d", name, segment,
                       segment_total(segment), segment_active(segment)));
    case_results = expect_count();
    for (int i = 0; i < 4; i++) case_counter[i] = expect_counter(i);
    stream_restart(case_results);
    run_limit_ns = $realtime + 2.0 * scene_length_ns() + 2.0e7;
    $display("case %s: %0d segments, %0.1f us of samples, %0d results", name, segment_count(),
             scene_length_ns() / 1000.0, expect_count());
  endtask

  // Host setup before RUN, then a quiet ADC bus until the FIFO flush is over.
  task automatic start_case();
    set_step($sformatf("%s: target table and RUN", case_name));
    write_table();
    write_word(REG_CTRL, 32'd1);
    adc_gap(RUN_GAP_CYCLES);
  endtask

  task automatic wait_scene(real limit_us);
    real start = $realtime;
    while (!scene_done) begin
      wait_us(1.0);
      if ($realtime - start > limit_us * 1000.0) fail($sformatf("scene still playing after %0.0f us", limit_us));
    end
  endtask

  // Waits for every expected result. Results flushed by rst_fab_n at the end of the stream are
  // settled against RESULT_COUNT and DROP_RESULT once the lanes have stopped.
  task automatic wait_results(real limit_us);
    real start = $realtime;
    logic [31:0] status;
    int written;
    int flushed;
    while (required_left() > 0) begin
      if (skip_allowance > 0 && required_left() <= skip_allowance) begin
        read_word(REG_STATUS, status);
        read_counter(REG_RESULT_COUNT, written);
        read_counter(REG_DROP_RESULT, flushed);
        if (status[4:2] == 3'b000 && written == received_count + flushed) begin
          skipped_count += required_left();
          expected_next = expected_total;
          break;
        end
        wait_us(5.0);
      end else begin
        wait_us(1.0);
      end
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("timeout: %0d of %0d results after %0.0f us", matched_count, expected_total, limit_us));
    end
  endtask

  task automatic wait_lanes_idle(real limit_us);
    real start = $realtime;
    logic [31:0] status;
    read_word(REG_STATUS, status);
    while (status[4:2] != 3'b000) begin
      wait_us(5.0);
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("timeout: lanes busy or sets full after %0.0f us (STATUS 0x%08h)", limit_us, status));
      read_word(REG_STATUS, status);
    end
  endtask

  task automatic check_counter(logic [12:0] address, int wanted, string name);
    expect_word(address, wanted & 32'hFFFF, name);
  endtask

  // The end of a case: every result, idle lanes, then the counters read with the regions
  // gated, and a quiet stream afterwards.
  task automatic finish_case(int adc_resets = 0);
    set_step($sformatf("%s: waiting for results", case_name));
    wait_scene(2.0 * scene_length_ns() / 1000.0 + 1000.0);
    wait_results(3000.0);
    wait_lanes_idle(2000.0);
    wait_us(5.0);
    set_step($sformatf("%s: counters", case_name));
    check_counter(REG_DROP_SHORT, case_counter[0], "DROP_SHORT");
    check_counter(REG_DROP_BUSY, case_counter[1], "DROP_BUSY");
    check_counter(REG_DROP_STOP, case_counter[2], "DROP_STOP");
    check_counter(REG_SWEEP_SEQ, case_counter[3], "SWEEP_SEQ");
    check_counter(REG_DROP_ADC_RESET, adc_resets, "DROP_ADC_RESET");
    check_counter(REG_DROP_RESULT, skipped_count, "DROP_RESULT");
    check_counter(REG_RESULT_COUNT, received_count + skipped_count, "RESULT_COUNT");
    wait_us(5.0);
    if (required_left() != 0) report_error($sformatf("%0d expected results never arrived", required_left()));
    $display("%s: %0d results received, %0d matched, %0d flushed", case_name, received_count, matched_count, skipped_count);
  endtask

  task automatic run_case(string name);
    load_case(name);
    start_case();
    set_step($sformatf("%s: scene", name));
    start_scene();
    finish_case();
  endtask

  // TESTS
  // SHARED CHECKS
  task automatic check_reset_values();
    expect_word(REG_ID, ID_VALUE, "ID");
    expect_word(REG_CTRL, 32'd0, "CTRL");
    expect_word(REG_STATUS, 32'd0, "STATUS");
    expect_word(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_word(REG_SWEEP_SEQ, 32'd0, "SWEEP_SEQ");
    expect_word(REG_DROP_SHORT, 32'd0, "DROP_SHORT");
    expect_word(REG_DROP_BUSY, 32'd0, "DROP_BUSY");
    expect_word(REG_DROP_STOP, 32'd0, "DROP_STOP");
    expect_word(REG_DROP_ADC_RESET, 32'd0, "DROP_ADC_RESET");
    expect_word(REG_DROP_RESULT, 32'd0, "DROP_RESULT");
    expect_word(REG_LANE_CYCLES, 32'd0, "LANE_CYCLES");
    expect_word(REG_RESULT_COUNT, 32'd0, "RESULT_COUNT");
    for (int index = 0; index < TABLE_WORDS; index++)
      expect_word(target_address(index >> 1, index & 1), 32'd0,
                  $sformatf("TARGET_%s(%0d)", (index & 1) != 0 ? "B" : "A", index >> 1));
  endtask

  task automatic wait_fab_edges(int count);
    repeat (count) @(posedge clk_fab);
    #(FAB_DRIVE);
  endtask

  task automatic wait_sweep_seq(int least, real limit_us);
    real start = $realtime;
    int value;
    read_counter(REG_SWEEP_SEQ, value);
    while (value < least) begin
      wait_us(5.0);
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("timeout: SWEEP_SEQ still %0d after %0.0f us, waiting for %0d", value, limit_us, least));
      read_counter(REG_SWEEP_SEQ, value);
    end
  endtask

  task automatic wait_matched(int count, real limit_us);
    real start = $realtime;
    while (matched_count < count) begin
      wait_us(1.0);
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("timeout: %0d of %0d results after %0.0f us", matched_count, count, limit_us));
    end
  endtask

  // WORKLOAD
  int bin_cycles = 0;
  int last_lane_cycles = 0;
  bit poll_stop = 1'b0;
  bit poll_done = 1'b1;

  function automatic void note_lane_cycles(int value);
    if (value != last_lane_cycles) begin
      $display("[%0.3f ns] LANE_CYCLES %0d", $realtime, value);
      if (value < LANE_CYCLES_LEAST || value > LANE_CYCLES_MOST)
        report_error($sformatf("LANE_CYCLES reads %0d, expected %0d to %0d", value, LANE_CYCLES_LEAST, LANE_CYCLES_MOST));
      last_lane_cycles = value;
    end
    if (value > bin_cycles) bin_cycles = value;
  endfunction

  // The laser A and B extended phases in a history slot average to the phase of the result that
  // wrote them. Each matched result is checked while later pairs keep the history port busy.
  int history_checked = 0;

  task automatic check_history();
    logic [31:0] phase_a;
    logic [31:0] phase_b;
    logic [63:0] word;
    longint sum;
    while (history_checked < expected_next) begin
      word = expect_result(history_checked);
      read_word(history_address(0, result_target(word), result_seq(word) % 16), phase_a);
      read_word(history_address(1, result_target(word), result_seq(word) % 16), phase_b);
      sum = longint'(signed'(phase_a)) + longint'(signed'(phase_b));
      if (32'(sum >>> 1) !== word[31:0])
        report_error($sformatf("HIST_A 0x%08h and HIST_B 0x%08h do not average to the phase of %s", phase_a, phase_b,
                               result_text(word)));
      history_checked++;
    end
  endtask

  task automatic poll_lane_cycles();
    int value;
    while (!poll_stop) begin
      wait_us(20.0);
      read_counter(REG_LANE_CYCLES, value);
      note_lane_cycles(value);
      check_history();
    end
    poll_done = 1'b1;
  endtask

  // After its last result the centres of a target are its two peak positions, whose average is
  // the result's position.
  task automatic check_centres();
    logic [31:0] centre_a;
    logic [31:0] centre_b;
    logic [63:0] word;
    int last;
    for (int t = 0; t < 32; t++) begin
      last = -1;
      for (int i = 0; i < expected_total; i++) if (result_target(expect_result(i)) == t) last = i;
      if (last < 0) continue;
      word = expect_result(last);
      read_word(target_address(t, 0), centre_a);
      read_word(target_address(t, 1), centre_b);
      if (centre_a[31] != 1'b1 || 16'((17'(centre_a[15:0]) + 17'(centre_b[15:0])) >> 1) != word[47:32])
        report_error($sformatf("TARGET_A 0x%08h and TARGET_B 0x%08h after %s", centre_a, centre_b, result_text(word)));
    end
  endtask

  bit idle_window = 1'b0;  // read by tb/region_clock_tb.sv

  task automatic test_workload();
    int value;
    int last_segment;
    load_case("workload");
    start_case();
    set_step("workload: scene");
    start_scene();
    poll_done = 1'b0;
    poll_stop = 1'b0;
    fork
      poll_lane_cycles();
    join_none
    finish_case();
    poll_stop = 1'b1;
    while (!poll_done) wait_us(1.0);
    read_counter(REG_LANE_CYCLES, value);
    note_lane_cycles(value);
    if (bin_cycles == 0) report_error("LANE_CYCLES never held a completed pair");
    $display("FIGURE bin_cycles %0d", bin_cycles);
    check_history();
    if (history_checked != expected_total) report_error($sformatf("history checked for %0d results only", history_checked));
    check_centres();

    // IDLE WINDOW
    // The stream starts with a trigger, which must be ignored while RUN is clear.
    set_step("workload: idle window");
    last_segment = segment_count() - 1;
    change_run(1'b0);
    start_stream(last_segment, 1'b1);
    wait_us(2.0);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle_window = 1'b1;
    wait_us(24.0);
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    stop_stream();
    expect_word(REG_STATUS, 32'd0, "STATUS");
    check_counter(REG_SWEEP_SEQ, case_counter[3], "SWEEP_SEQ");
    check_counter(REG_DROP_SHORT, case_counter[0], "DROP_SHORT");
    check_counter(REG_DROP_BUSY, case_counter[1], "DROP_BUSY");
    check_counter(REG_DROP_STOP, case_counter[2], "DROP_STOP");
    check_counter(REG_RESULT_COUNT, received_count, "RESULT_COUNT");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] held;
    logic [31:0] later;
    bit error;
    int waits;
    logic [12:0] address;
    logic [12:0] unmapped [$];
    logic [12:0] read_only [$];

    set_step("registers: reset values");
    check_reset_values();

    set_step("registers: target table");
    for (int index = 0; index < TABLE_WORDS; index++) begin
      data = $urandom;
      table_value[index] = data & target_mask(index & 1);
      write_word(target_address(index >> 1, index & 1), data);
    end
    for (int index = 0; index < TABLE_WORDS; index++)
      expect_word(target_address(index >> 1, index & 1), table_value[index],
                  $sformatf("TARGET_%s(%0d)", (index & 1) != 0 ? "B" : "A", index >> 1));
    for (int index = 0; index < TABLE_WORDS; index += 7) begin
      write_word(target_address(index >> 1, index & 1), 32'hFFFF_FFFF);
      expect_word(target_address(index >> 1, index & 1), target_mask(index & 1), "target word, all ones");
      write_word(target_address(index >> 1, index & 1), 32'd0);
      expect_word(target_address(index >> 1, index & 1), 32'd0, "target word, zero");
      write_word(target_address(index >> 1, index & 1), table_value[index]);
    end

    set_step("registers: CTRL and STATUS");
    write_word(REG_CTRL, 32'hFFFF_FFFF);
    expect_word(REG_CTRL, 32'd1, "CTRL");
    expect_word(REG_STATUS, 32'd1, "STATUS with RUN set");
    write_word(REG_CTRL, 32'd0);
    expect_word(REG_CTRL, 32'd0, "CTRL");
    expect_word(REG_STATUS, 32'd0, "STATUS with RUN clear");

    set_step("registers: read-only registers");
    read_only = '{REG_ID, REG_STATUS, REG_CONFIG, REG_SWEEP_SEQ, REG_DROP_SHORT, REG_DROP_BUSY, REG_DROP_STOP,
                  REG_DROP_ADC_RESET, REG_DROP_RESULT, REG_LANE_CYCLES, REG_RESULT_COUNT};
    foreach (read_only[i]) begin
      read_word(read_only[i], first);
      write_word(read_only[i], ~first);
      expect_word(read_only[i], first, "read-only register after a write");
    end

    set_step("registers: unmapped addresses");
    unmapped = '{13'h030, 13'h034, 13'h0F8, 13'h0FC, 13'h200, 13'h204, 13'h7FC, 13'h800, 13'hFFC};
    repeat (6) unmapped.push_back(13'h030 + 13'(4 * $urandom_range(51)));
    repeat (6) unmapped.push_back(13'h200 + 13'(4 * $urandom_range(895)));
    foreach (unmapped[i]) begin
      expect_word(unmapped[i], 32'd0, "unmapped address");
      write_word(unmapped[i], 32'hFFFF_FFFF);
      expect_word(unmapped[i], 32'd0, "unmapped address after a write");
    end
    for (int index = 0; index < TABLE_WORDS; index++)
      expect_word(target_address(index >> 1, index & 1), table_value[index], "target word after unmapped writes");
    expect_word(REG_CTRL, 32'd0, "CTRL after unmapped writes");

    set_step("registers: address bits 1:0");
    for (int low = 1; low < 4; low++) begin
      data = {1'b1, 15'd0, 16'($urandom)};
      write_word(target_address(5, 0) + 13'(low), data);
      expect_word(target_address(5, 0), data, "TARGET_A(5) written with haddr[1:0] set");
      expect_word(target_address(5, 0) + 13'(4 - low), data, "TARGET_A(5) read with haddr[1:0] set");
    end
    table_value[10] = data;

    set_step("registers: transfer sizes");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_single(transfer(1'b1, target_address(6, 0), ~table_value[12], 3'(size)), data, error, waits);
      if (!error) report_error($sformatf("write with hsize %0d: OKAY, expected ERROR", size));
      ahb_single(transfer(1'b0, target_address(6, 0), '0, 3'(size)), data, error, waits);
      if (!error) report_error($sformatf("read with hsize %0d: OKAY, expected ERROR", size));
      ahb_single(transfer(1'b1, REG_CTRL, 32'd1, 3'(size)), data, error, waits);
      if (!error) report_error($sformatf("CTRL write with hsize %0d: OKAY, expected ERROR", size));
    end
    expect_word(target_address(6, 0), table_value[12], "TARGET_A(6) after writes of other sizes");
    expect_word(REG_CTRL, 32'd0, "CTRL after writes of other sizes");

    set_step("registers: IDLE, BUSY and unselected transfers");
    for (int trans = 0; trans < 2; trans++) begin
      ahb_single(transfer(1'b1, target_address(7, 0), ~table_value[14], 3'd2, 2'(trans)), data, error, waits);
      if (error || waits != 0)
        report_error($sformatf("htrans %0d: %s after %0d wait cycles, expected a zero-wait OKAY", trans,
                               error ? "ERROR" : "OKAY", waits));
    end
    ahb_single(transfer(1'b1, target_address(7, 0), ~table_value[14], 3'd2, 2'b10, 1'b0), data, error, waits);
    if (error || waits != 0) report_error("unselected transfer: response from the slave");
    expect_word(target_address(7, 0), table_value[14], "TARGET_A(7) after IDLE, BUSY and unselected writes");
    data = {1'b0, 15'd0, 16'($urandom)};
    ahb_single(transfer(1'b1, target_address(7, 0), data, 3'd2, 2'b11), first, error, waits);
    check_carried_out("SEQ write", target_address(7, 0), error, waits);
    expect_word(target_address(7, 0), data, "TARGET_A(7) after a SEQ write");
    table_value[14] = data;

    set_step("registers: back-to-back transfers");
    ahb_lock();
    ahb_queue[0] = transfer(1'b1, target_address(8, 0), 32'h8000_1357);
    ahb_queue[1] = transfer(1'b0, target_address(8, 0));
    ahb_queue[2] = transfer(1'b1, target_address(8, 1), 32'hFFFF_2468);
    ahb_queue[3] = transfer(1'b0, target_address(8, 1));
    ahb_queue[4] = transfer(1'b0, REG_ID);
    ahb_queue[5] = transfer(1'b1, target_address(8, 0), 32'h0000_0BAD, 3'd1);
    ahb_queue[6] = transfer(1'b0, target_address(8, 0));
    ahb_run(7);
    ahb_unlock();
    for (int i = 0; i < 7; i++)
      if (ahb_error[i] != (i == 5)) report_error($sformatf("back-to-back transfer %0d: wrong response", i));
    if (ahb_rdata[1] !== 32'h8000_1357) report_error($sformatf("back-to-back read of TARGET_A(8): 0x%08h", ahb_rdata[1]));
    if (ahb_rdata[3] !== 32'h0000_2468) report_error($sformatf("back-to-back read of TARGET_B(8): 0x%08h", ahb_rdata[3]));
    if (ahb_rdata[4] !== ID_VALUE) report_error($sformatf("back-to-back read of ID: 0x%08h", ahb_rdata[4]));
    if (ahb_rdata[6] !== 32'h8000_1357) report_error($sformatf("TARGET_A(8) after an ERROR write: 0x%08h", ahb_rdata[6]));
    table_value[16] = 32'h8000_1357;
    table_value[17] = 32'h0000_2468;

    set_step("registers: read data held through writes");
    data = {1'b1, 15'd0, 16'($urandom)};
    ahb_lock();
    ahb_queue[0] = transfer(1'b0, REG_ID);
    ahb_queue[1] = transfer(1'b1, target_address(11, 0), data);
    ahb_queue[2] = transfer(1'b1, REG_CTRL, 32'd0);
    ahb_queue[3] = transfer(1'b1, 13'h204, 32'hFFFF_FFFF);
    ahb_queue[4] = transfer(1'b0, target_address(8, 0));
    ahb_queue[5] = transfer(1'b1, history_address(1, 3, 7), 32'd0);
    ahb_queue[6] = transfer(1'b1, REG_SWEEP_SEQ, 32'hFFFF_FFFF);
    ahb_run(7);
    wait_fab_edges(4);
    later = ahb_hrdata;
    ahb_unlock();
    table_value[22] = data;
    for (int i = 0; i < 7; i++) begin
      held = (i < 4) ? ID_VALUE : table_value[16];
      if (ahb_error[i]) report_error($sformatf("transfer %0d around the held read data: ERROR", i));
      if (ahb_rdata[i] !== held)
        report_error($sformatf("hrdata 0x%08h as transfer %0d (%s 0x%04h) completes, expected the last read's 0x%08h",
                               ahb_rdata[i], i, ahb_queue[i].write ? "write" : "read", ahb_queue[i].address, held));
    end
    if (later !== held)
      report_error($sformatf("hrdata 0x%08h after the writes, expected the last read's 0x%08h", later, held));
    expect_word(target_address(11, 0), data, "TARGET_A(11)");

    set_step("registers: another slave's wait states");
    data = {1'b1, 15'd0, 16'($urandom)};
    ahb_lock();
    foreign_wait = 1'b1;
    fork
      begin
        wait_fab_edges(4);
        foreign_wait = 1'b0;
      end
    join_none
    ahb_queue[0] = transfer(1'b1, target_address(9, 0), data);
    ahb_run(1);
    ahb_unlock();
    check_carried_out("write behind another slave's wait states", target_address(9, 0), ahb_error[0], ahb_waits[0]);
    expect_word(target_address(9, 0), data, "TARGET_A(9) written behind another slave's wait states");
    table_value[18] = data;

    set_step("registers: history words");
    for (int i = 0; i < 6; i++) begin
      address = history_address(i & 1, $urandom_range(31), $urandom_range(15));
      read_word(address, first);
      write_word(address, ~first);
      expect_word(address, first, "history word after a write");
    end

    set_step("registers: rst_adc_n and rst_fab_n keep the registers");
    write_word(REG_CTRL, 32'd1);
    ahb_lock();
    pulse_adc_reset();
    wait_us(1.0);
    pulse_fab_reset();
    ahb_unlock();
    expect_word(REG_CTRL, 32'd1, "CTRL after rst_adc_n and rst_fab_n");
    for (int index = 0; index < TABLE_WORDS; index++)
      expect_word(target_address(index >> 1, index & 1), table_value[index], "target word after rst_adc_n and rst_fab_n");
    check_counter(REG_DROP_ADC_RESET, 0, "DROP_ADC_RESET with no pair recording");
    check_counter(REG_DROP_RESULT, 0, "DROP_RESULT with no result pending");

    set_step("registers: rst_core_n clears them");
    ahb_lock();
    pulse_core_reset();
    ahb_unlock();
    wait_fab_edges(5);
    check_reset_values();
  endtask

  // BACKPRESSURE
  // Holds res_ready low until the given number of results is pending or no more can come, then a
  // little longer so that the trk region can gate.
  task automatic hold_ready(int pending, real limit_us);
    real start = $realtime;
    int written;
    int dropped;
    ready_mode = 2;
    forever begin
      read_counter(REG_RESULT_COUNT, written);
      read_counter(REG_DROP_RESULT, dropped);
      if (written - dropped - received_count > RESULT_FIFO_DEPTH)
        report_error($sformatf("%0d results pending in an %0d-entry FIFO", written - dropped - received_count, RESULT_FIFO_DEPTH));
      if (written - dropped - received_count >= pending || written >= expected_total) break;
      if ($realtime - start > limit_us * 1000.0) break;
      wait_us(4.0);
    end
    $display("[%0.3f ns] res_ready low with %0d results pending", $realtime, written - dropped - received_count);
    wait_us(3.0);
  endtask

  task automatic test_backpressure();
    load_case("cadence");
    start_case();
    set_step("backpressure: res_ready toggling");
    ready_mode = 1;
    ready_percent = 30;
    start_scene();
    wait_matched(case_results / 3, scene_length_ns() / 1000.0 + 2000.0);
    set_step("backpressure: res_ready held low");
    hold_ready(RESULT_FIFO_DEPTH, 2000.0);
    set_step("backpressure: res_ready toggling");
    ready_mode = 1;
    ready_percent = 70;
    finish_case();
  endtask

  // RESULT STALL
  // res_ready falls while pair 1 waits behind pair 0, late enough in pair 0 that the lanes still
  // finish it and release set 0. Pair 2 then fills set 0 before res_ready rises again.
  localparam int STALL_RESULTS = 22;
  localparam real STALL_LEAST_US = 300.0;

  task automatic read_lanes_state(output logic [31:0] status, output int pairs_started, output int written);
    read_word(REG_STATUS, status);
    read_counter(REG_SWEEP_SEQ, pairs_started);
    read_counter(REG_RESULT_COUNT, written);
  endtask

  task automatic wait_lanes_start(int least, real limit_us, real released);
    logic [31:0] status;
    int pairs_started;
    int written;
    read_lanes_state(status, pairs_started, written);
    while (pairs_started < least) begin
      if ($realtime - released > limit_us * 1000.0)
        fail($sformatf("lanes stopped after the result stall: SWEEP_SEQ %0d, RESULT_COUNT %0d, STATUS 0x%08h %0.0f us after res_ready rose",
                       pairs_started, written, status, ($realtime - released) / 1000.0));
      wait_us(5.0);
      read_lanes_state(status, pairs_started, written);
    end
    $display("[%0.3f ns] SWEEP_SEQ %0d, RESULT_COUNT %0d", $realtime, pairs_started, written);
  endtask

  task automatic test_result_stall();
    logic [31:0] status;
    int pairs_started;
    int written;
    real held;
    real released;
    load_case("result_stall");
    for (int t = 0; t < 32; t++)
      if (!target_enabled_in_case(t)) fail($sformatf("result_stall: target %0d is disabled in the case", t));
    start_case();
    set_step("result_stall: scene");
    start_scene();

    // PAIR 1 BEHIND PAIR 0
    while (adc_segment < 2) wait_us(1.0);
    expect_word(REG_STATUS, 32'h1D, "STATUS with pair 1 waiting behind pair 0");

    // STALL
    set_step("result_stall: res_ready held low");
    while (matched_count < STALL_RESULTS) begin
      @(posedge clk_fab);
      if (scene_done) fail($sformatf("result_stall: the scene ended with %0d results", matched_count));
    end
    #(FAB_DRIVE);
    ready_mode = 2;
    res_ready = 1'b0;
    held = $realtime;

    // REFILL
    wait_scene(2000.0);
    wait_us(2.0);
    while ($realtime - held < STALL_LEAST_US * 1000.0) wait_us(1.0);
    read_lanes_state(status, pairs_started, written);
    if (status[3:0] != 4'hD || pairs_started != 1 || written - received_count != RESULT_FIFO_DEPTH)
      fail($sformatf("result_stall: no refill of set 0 behind the stall (STATUS 0x%08h, SWEEP_SEQ %0d, %0d results pending)",
                     status, pairs_started, written - received_count));

    // RELEASE
    set_step("result_stall: res_ready high again");
    ready_mode = 0;
    released = $realtime;
    $display("[%0.3f ns] res_ready was low for %0.0f us", $realtime, (released - held) / 1000.0);
    wait_lanes_start(2, 200.0, released);
    wait_lanes_start(3, 200.0 + LANE_CYCLES_MOST * core_period / 1000.0, released);
    finish_case();
  endtask

  // MODEL CASES
  task automatic test_overload();
    run_case("overload");
  endtask

  task automatic test_run_toggle();
    run_case("run_toggle");
  endtask

  task automatic test_first_sweep();
    run_case("first_sweep");
  endtask

  task automatic test_cadence();
    run_case("cadence");
  endtask

  // TARGET WRITE
  function automatic int first_seq_after(int target, int seq);
    for (int i = 0; i < expected_total; i++)
      if (result_target(expect_result(i)) == target && result_seq(expect_result(i)) > seq) return result_seq(expect_result(i));
    return -1;
  endfunction

  function automatic bit has_result(int target, int seq);
    for (int i = 0; i < expected_total; i++)
      if (result_target(expect_result(i)) == target && result_seq(expect_result(i)) == seq) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int results_after(int target, int seq);
    int count = 0;
    for (int i = 0; i < expected_total; i++)
      if (result_target(expect_result(i)) == target && result_seq(expect_result(i)) > seq) count++;
    return count;
  endfunction

  // Waits until every kept result of pair seq has been matched.
  task automatic wait_pair_matched(int seq, real limit_us);
    int last = -1;
    for (int i = 0; i < expected_total; i++)
      if (result_seq(expect_result(i)) == seq && expected_mark[i] != MARK_REMOVED) last = i;
    while (expected_next <= last) begin
      wait_us(1.0);
      limit_us -= 1.0;
      if (limit_us < 0.0) fail($sformatf("timeout: results of pair %0d", seq));
    end
  endtask

  task automatic test_target_write();
    int pairs [$];
    int first_pair;
    int second_pair;
    int rewritten = -1;
    int disabled = -1;
    int next_seq;
    int expected_free;
    int seen;
    logic [31:0] centre_a;
    logic [31:0] centre_b;
    logic [31:0] entry;
    logic [63:0] word;
    int average;
    int distance;

    load_case("few_targets");
    for (int i = 0; i < expected_total; i++)
      if (pairs.size() == 0 || pairs[pairs.size() - 1] != result_seq(expect_result(i)))
        pairs.push_back(result_seq(expect_result(i)));
    if (pairs.size() < 2) fail("target_write: the case has results from fewer than two pairs");
    first_pair = pairs[0];
    second_pair = pairs[1];
    for (int t = 0; t < 32 && rewritten < 0; t++)
      if (has_result(t, first_pair) && first_seq_after(t, first_pair) >= 0) rewritten = t;
    for (int t = 0; t < 32 && disabled < 0; t++)
      if (t != rewritten && has_result(t, second_pair)) disabled = t;
    if (rewritten < 0) fail("target_write: no target has results in two pairs");
    $display("target_write: rewrite target %0d in pair %0d, disable target %0d in pair %0d", rewritten, first_pair,
             disabled, second_pair);

    start_case();
    set_step("target_write: scene");
    start_scene();

    // REWRITE DURING THE FIRST PAIR
    // The wait lets the previous pair's last tracker updates land before the centre is read.
    wait_sweep_seq(first_pair + 1, 4000.0);
    wait_us(20.0);
    set_step($sformatf("target_write: TARGET_B(%0d) rewritten while pair %0d is in the lanes", rewritten, first_pair));
    read_word(target_address(rewritten, 0), centre_a);
    read_word(target_address(rewritten, 1), centre_b);
    write_word(target_address(rewritten, 1), centre_b);
    mark_expected(rewritten, first_pair, 255, MARK_REMOVED);
    free_from_seq[rewritten] = first_pair + 1;
    wait_pair_matched(first_pair, 4000.0);
    expect_word(target_address(rewritten, 0), centre_a, "TARGET_A after the tracker's update was discarded");
    expect_word(target_address(rewritten, 1), centre_b, "TARGET_B after the host write");

    // DISABLE DURING THE SECOND PAIR
    if (disabled >= 0) begin
      wait_sweep_seq(second_pair + 1, 4000.0);
      wait_us(20.0);
      set_step($sformatf("target_write: target %0d disabled while pair %0d is in the lanes", disabled, second_pair));
      read_word(target_address(disabled, 0), entry);
      entry[31] = 1'b0;
      write_word(target_address(disabled, 0), entry);
      mark_expected(disabled, second_pair, 255, MARK_REMOVED);
    end

    finish_case();

    // RESULTS OF THE REWRITTEN TARGET
    // The pair after the write seeds again from the written centres, whose average is within
    // the 96 steps of peak interpolation (plus rounding) of the result's position.
    set_step("target_write: results after the write");
    expected_free = results_after(rewritten, first_pair);
    next_seq = first_seq_after(rewritten, first_pair);
    seen = 0;
    foreach (free_results[i]) begin
      word = free_results[i];
      if (result_target(word) != rewritten) continue;
      if (seen == 0) begin
        if (result_seq(word) != next_seq) report_error($sformatf("first result after the write: %s, expected seq %0d", result_text(word), next_seq));
        if (!word[58]) report_error($sformatf("first result after the write is not seeded: %s", result_text(word)));
        average = (int'(centre_a[15:0]) + int'(centre_b[15:0])) >> 1;
        distance = (int'(word[47:32]) - average + 98304) % 65536 - 32768;
        if (distance > 97 || distance < -97)
          report_error($sformatf("first result after the write: position 0x%04h, centres 0x%04h and 0x%04h",
                                 word[47:32], centre_a[15:0], centre_b[15:0]));
      end else if (word[58]) begin
        report_error($sformatf("result %0d after the write is seeded: %s", seen + 1, result_text(word)));
      end
      seen++;
    end
    if (seen != expected_free)
      report_error($sformatf("target %0d gave %0d results after the write, expected %0d", rewritten, seen, expected_free));
    if (disabled >= 0) expect_word(target_address(disabled, 0), entry, "TARGET_A of the disabled target");
  endtask

  // RESET CORE
  task automatic core_write_after_release(int edge_number, real late);
    bit error;
    logic [31:0] data = {1'b1, 15'd0, 16'($urandom)};
    reset_then_write(0, edge_number, late, target_address(1, 0), data, error);
    if (edge_number <= 2 && !error)
      report_error($sformatf("write at clk_fab edge %0d after rst_core_n rose (%0.1f ns after an edge): OKAY, expected ERROR", edge_number, late));
    if (edge_number >= 4 && error)
      report_error($sformatf("write at clk_fab edge %0d after rst_core_n rose (%0.1f ns after an edge): ERROR", edge_number, late));
    expect_word(target_address(1, 0), error ? 32'd0 : data, $sformatf("TARGET_A(1) after a write at edge %0d with %s", edge_number, error ? "ERROR" : "OKAY"));
  endtask

  task automatic test_reset_core();
    int pair_one = -1;
    load_case("first_sweep");
    for (int t = 0; t < 32; t++)
      if (!target_enabled_in_case(t)) fail($sformatf("reset_core: target %0d is disabled in the case", t));
    for (int i = 0; i < expected_total && pair_one < 0; i++) if (result_seq(expect_result(i)) == 1) pair_one = i;
    if (pair_one < 0) fail("reset_core: the case has no second pair");
    start_case();
    set_step("reset_core: scene");
    start_scene();

    // PAIR 0 COMPLETE
    // The reset waits for the first result of pair 1, by which time every target has set its valid bit.
    wait_matched(pair_one + 1, scene_length_ns() / 1000.0 + 2000.0);
    ready_mode = 2;
    wait_us(10.0);
    while (adc_sample < 10 || segment_total(adc_segment) - adc_sample < 400) begin
      wait_us(1.0);
      if (scene_done) fail("reset_core: the scene ended before the reset");
    end

    // RESET IN MID-TRAFFIC
    // Results wait in the FIFO, the lanes are busy and a pair records as rst_core_n falls.
    set_step("reset_core: rst_core_n in mid-traffic, write at clk_fab edge 1");
    core_write_after_release(1, 18.0);
    scene_stop = 1'b1;
    stream_restart(0);
    ready_mode = 0;
    wait_scene(10.0);
    wait_us(20.0);

    // ACCESSES AFTER THE RELEASE
    set_step("reset_core: writes at clk_fab edges 1 to 4 after the release");
    for (int edge_number = 2; edge_number <= 4; edge_number++) core_write_after_release(edge_number, 18.0);
    for (int edge_number = 1; edge_number <= 4; edge_number++) core_write_after_release(edge_number, FAB_DRIVE);

    // ACCESS WHILE ASSERTED
    set_step("reset_core: read while rst_core_n is asserted");
    ahb_lock();
    @(posedge clk_fab);
    #(FAB_DRIVE);
    rst_core_n = 1'b0;
    wait_fab_edges(3);
    ahb_queue[0] = transfer(1'b0, REG_ID);
    ahb_run(1, 1'b1);
    if (!ahb_error[0]) report_error("read while rst_core_n is asserted: OKAY, expected ERROR");
    wait_ns(CORE_RESET_NS);
    rst_core_n = 1'b1;
    ahb_unlock();
    wait_fab_edges(5);

    // COUNTERS
    // The pair cut by rst_core_n is not counted anywhere.
    set_step("reset_core: registers after the reset");
    check_reset_values();
    if (received_count != 0) report_error("results after rst_core_n flushed the FIFO");

    // REPLAY
    // The first result of every target must seed again, although its valid bit was set before the reset.
    stream_restart(case_results);
    start_case();
    set_step("reset_core: scene again from reset");
    seed_check = 1'b1;
    start_scene();
    finish_case();
    seed_check = 1'b0;
  endtask

  // RESET CORE WAIT
  // rst_core_n falls late ns after clk_fab edge 0 and a transfer has its address phase at edge
  // offset. Two or three accesses since the last reset leave the bridge toggles at an even or odd
  // count, and the last read leaves TARGET_A(9) as the bridge's read data.
  localparam int CORE_ACCESS_LEAST_WAITS = 4;  // fewer than any access to clk_core and back

  task automatic core_reset_transfer(bit odd, bit write, int offset, real late);
    logic [31:0] data = {1'b1, 15'd0, 16'($urandom)};
    ahb_request_t request;
    string what;
    string kind = write ? "write" : "read";
    bit error;
    int waits;
    logic [31:0] rdata;

    ahb_lock();
    pulse_core_reset();
    ahb_unlock();
    wait_fab_edges(5);
    write_word(target_address(9, 0), data);
    if (odd) write_word(target_address(9, 1), {16'd0, data[15:0]});
    expect_word(target_address(9, 0), data, "TARGET_A(9) before the reset");

    request = write ? transfer(1'b1, target_address(9, 0), ~data) : transfer(1'b0, REG_ID);
    what = $sformatf("%s 0x%04h at clk_fab edge %0d, rst_core_n falling %0.0f ns after edge 0, %0d accesses since reset",
                     kind, request.address, offset, late, odd ? 3 : 2);
    ahb_lock();
    @(posedge clk_fab);
    #(FAB_DRIVE);
    fork
      begin
        repeat (4) @(posedge clk_fab);
        #(late);
        rst_core_n = 1'b0;
        #(10 * fab_period);
        rst_core_n = 1'b1;
      end
      begin
        if (offset > -3) wait_fab_edges(3 + offset);
        ahb_queue[0] = request;
        ahb_run(1, 1'b1);
      end
    join
    error = ahb_error[0];
    waits = ahb_waits[0];
    rdata = ahb_rdata[0];
    wait_fab_edges(5);
    ahb_unlock();

    if (!error) begin
      if (offset >= 1) report_error($sformatf("%s: OKAY after %0d wait states, expected ERROR", what, waits));
      else if (waits < CORE_ACCESS_LEAST_WAITS)
        report_error($sformatf("%s: OKAY after %0d wait states, fewer than a core access takes", what, waits));
      if (!write && rdata !== ID_VALUE) report_error($sformatf("%s: OKAY with 0x%08h, not ID", what, rdata));
    end
  endtask

  task automatic test_reset_core_wait();
    real lates [3] = '{6.0, 10.0, 14.0};
    for (int odd = 0; odd < 2; odd++) begin
      set_step($sformatf("reset_core_wait: transfers around rst_core_n after %0d accesses", 2 + odd));
      for (int write = 0; write < 2; write++)
        foreach (lates[i])
          for (int offset = -3; offset <= 4; offset++) core_reset_transfer(odd[0], write[0], offset, lates[i]);
    end
    wait_fab_edges(5);
    expect_word(REG_ID, ID_VALUE, "ID after the resets");
  endtask

  // RESET CORE VALID
  // Results wait with res_valid high as rst_core_n falls late ns after clk_fab edge 0, and
  // res_ready is high from edge ready_edge on. Results may leave at edges 1 and 2 only.
  task automatic core_reset_under_results(int ready_edge, real late);
    int taken = 0;
    stream_restart(case_results);
    start_case();
    set_step($sformatf("reset_core_valid: rst_core_n %0.0f ns after a clk_fab edge, res_ready high from edge %0d",
                       late, ready_edge));
    start_scene();
    wait_matched(4, scene_length_ns() / 1000.0 + 2000.0);
    hold_ready(RESULT_FIFO_DEPTH, 1000.0);

    ahb_lock();
    @(posedge clk_fab);
    #(FAB_DRIVE);
    if (!res_valid) fail("reset_core_valid: res_valid low with results waiting");
    ready_mode = 3;
    res_ready = (ready_edge <= 1);
    #(late - FAB_DRIVE);
    rst_core_n = 1'b0;
    for (int fab_edge = 1; fab_edge <= 10; fab_edge++) begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
      if (fab_res_valid_q && fab_res_ready_q) begin
        taken++;
        if (fab_edge >= 3) report_error($sformatf("a result left at clk_fab edge %0d after rst_core_n fell", fab_edge));
      end
      res_ready = (fab_edge + 1 >= ready_edge);
    end

    // Nothing may leave after the reset, so the stream expects no more results.
    stream_restart(0);
    #(late - FAB_DRIVE);
    rst_core_n = 1'b1;
    ahb_unlock();
    $display("[%0.3f ns] %0d results left after rst_core_n fell", $realtime, taken);
    ready_mode = 0;
    scene_stop = 1'b1;
    wait_scene(100.0);
    wait_fab_edges(5);
    check_counter(REG_RESULT_COUNT, 0, "RESULT_COUNT after rst_core_n");
  endtask

  task automatic test_reset_core_valid();
    load_case("cadence");
    core_reset_under_results(1, 10.0);
    core_reset_under_results(3, 6.0);
    core_reset_under_results(2, 14.0);
    wait_us(5.0);
    if (received_count != 0) report_error($sformatf("%0d results after the last rst_core_n", received_count));
  endtask

  // RESET ADC
  task automatic test_reset_adc();
    longint first_sample;
    int enabled = 0;
    int previous = -1;
    real start;
    bit error;
    logic [31:0] status;
    logic [63:0] word;

    load_case("cadence");
    for (int t = 0; t < 32; t++) if (target_enabled_in_case(t)) enabled++;
    start_case();
    stream_free = 1'b1;

    // RESET WHILE A PAIR RECORDS
    set_step("reset_adc: rst_adc_n while a pair records");
    first_sample = samples_sent;
    start_stream(0, 1'b1);
    while (samples_sent - first_sample < segment_active(0) / 2) wait_us(1.0);
    read_word(REG_STATUS, status);
    if (!status[1]) report_error($sformatf("STATUS 0x%08h half-way through a sweep, expected a pair recording", status));
    wait_ns($urandom_range(25000) / 1000.0);
    ahb_lock();
    pulse_adc_reset();
    ahb_unlock();
    wait_us(2.0);
    check_counter(REG_DROP_ADC_RESET, 1, "DROP_ADC_RESET");
    read_word(REG_STATUS, status);
    if (status[1]) report_error($sformatf("STATUS 0x%08h after rst_adc_n, expected no pair recording", status));
    while (samples_sent - first_sample < segment_total(0)) wait_us(1.0);
    stop_stream();
    wait_us(20.0);
    check_counter(REG_SWEEP_SEQ, 0, "SWEEP_SEQ after the cut pair");
    check_counter(REG_RESULT_COUNT, 0, "RESULT_COUNT after the cut pair");
    check_counter(REG_DROP_SHORT, 0, "DROP_SHORT");
    check_counter(REG_DROP_BUSY, 0, "DROP_BUSY");
    check_counter(REG_DROP_STOP, 0, "DROP_STOP");
    expect_word(REG_CTRL, 32'd1, "CTRL after rst_adc_n");

    // ACCESSES AFTER THE RELEASE
    // The host side is not behind rst_adc_n, so every access is carried out.
    set_step("reset_adc: accesses at clk_fab edges 1 to 4 after the release");
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      reset_then_write(1, edge_number, (edge_number & 1) != 0 ? 18.0 : FAB_DRIVE, REG_ID, 32'hFFFF_FFFF, error);
      if (error) report_error($sformatf("write at clk_fab edge %0d after rst_adc_n rose: ERROR", edge_number));
    end
    expect_word(REG_ID, ID_VALUE, "ID");
    check_counter(REG_DROP_ADC_RESET, 1, "DROP_ADC_RESET with no pair recording");

    // RESET WITH THE FRONT GATED, THEN A PAIR
    // The DC means have taken the samples before the reset, so the pair after it differs from
    // the model's first pair and is checked for its form only.
    set_step("reset_adc: rst_adc_n with RUN clear, then a pair");
    change_run(1'b0);
    wait_us(5.0);
    ahb_lock();
    pulse_adc_reset();
    ahb_unlock();
    wait_us(2.0);
    check_counter(REG_DROP_ADC_RESET, 1, "DROP_ADC_RESET after a reset with RUN clear");
    change_run(1'b1);
    first_sample = samples_sent;
    start_stream(0, 1'b1);
    while (samples_sent - first_sample < segment_total(0)) wait_us(1.0);
    stop_stream();
    start = $realtime;
    while (free_results.size() < enabled) begin
      wait_us(5.0);
      if ($realtime - start > 2.0e6)
        fail($sformatf("timeout: %0d of %0d results from the pair after rst_adc_n", free_results.size(), enabled));
    end
    wait_lanes_idle(100.0);
    wait_us(10.0);
    foreach (free_results[i]) begin
      word = free_results[i];
      if (result_seq(word) != 0) report_error($sformatf("result after rst_adc_n: %s, expected seq 0", result_text(word)));
      if (result_target(word) <= previous) report_error($sformatf("result after rst_adc_n out of target order: %s", result_text(word)));
      if (!target_enabled(result_target(word))) report_error($sformatf("result of a disabled target: %s", result_text(word)));
      if (!word[58]) report_error($sformatf("first result of a target after reset not seeded: %s", result_text(word)));
      previous = result_target(word);
    end
    if (free_results.size() != enabled) report_error($sformatf("%0d results from the pair after rst_adc_n, expected %0d", free_results.size(), enabled));
    check_counter(REG_SWEEP_SEQ, 1, "SWEEP_SEQ after the pair");
    check_counter(REG_RESULT_COUNT, enabled, "RESULT_COUNT after the pair");
    check_counter(REG_DROP_ADC_RESET, 1, "DROP_ADC_RESET");
    check_counter(REG_DROP_SHORT, 0, "DROP_SHORT");
    check_counter(REG_DROP_BUSY, 0, "DROP_BUSY");
    check_counter(REG_DROP_STOP, 0, "DROP_STOP");
    check_counter(REG_DROP_RESULT, 0, "DROP_RESULT");
  endtask

  // RESET FAB
  // Every result waiting in the FIFO as rst_fab_n falls must be dropped and counted. Results the
  // tracker writes while the reset is held may go either way.
  task automatic flush_pending(int pending, real limit_us);
    int dropped_before;
    int dropped_after;
    int written_before;
    int written_after;
    int waiting;
    set_step($sformatf("reset_fab: rst_fab_n with %0d or more results pending", pending));
    hold_ready(pending, limit_us);
    read_counter(REG_DROP_RESULT, dropped_before);
    read_counter(REG_RESULT_COUNT, written_before);
    waiting = written_before - dropped_before - received_count;
    ahb_lock();
    pulse_fab_reset();
    ahb_unlock();
    wait_us(1.0);
    read_counter(REG_DROP_RESULT, dropped_after);
    read_counter(REG_RESULT_COUNT, written_after);
    $display("[%0.3f ns] %0d results pending, %0d dropped", $realtime, waiting, dropped_after - dropped_before);
    if (dropped_after - dropped_before < waiting ||
        dropped_after - dropped_before > waiting + written_after - written_before)
      report_error($sformatf("rst_fab_n with %0d results pending dropped %0d (DROP_RESULT %0d to %0d)",
                             waiting, dropped_after - dropped_before, dropped_before, dropped_after));
    ready_mode = 0;
  endtask

  task automatic test_reset_fab();
    bit error;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] after;
    logic [31:0] again;
    load_case("cadence");

    // ACCESSES AFTER THE RELEASE
    set_step("reset_fab: writes at clk_fab edges 1 to 4 after the release");
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      data = {1'b1, 15'd0, 16'($urandom)};
      reset_then_write(2, edge_number, 0.0, target_address(edge_number, 0), data, error);
      if (error) report_error($sformatf("write at clk_fab edge %0d after rst_fab_n rose: ERROR", edge_number));
      expect_word(target_address(edge_number, 0), data, $sformatf("TARGET_A(%0d) written at clk_fab edge %0d after rst_fab_n rose", edge_number, edge_number));
    end
    check_counter(REG_DROP_RESULT, 0, "DROP_RESULT with no result pending");

    // ACCESS CUT BY THE RESET
    // The cut write may or may not land, but the word must then hold still and later accesses work.
    for (int cut = 0; cut < 4; cut++) begin
      set_step($sformatf("reset_fab: write cut by rst_fab_n %0d cycles after its address phase", cut));
      read_word(target_address(9, 0), old_value);
      data = {1'b1, 15'd0, 16'($urandom)};
      ahb_lock();
      @(posedge clk_fab);
      #(FAB_DRIVE);
      ahb_queue[0] = transfer(1'b1, target_address(9, 0), data);
      fork
        ahb_run(1, 1'b1);
        begin
          repeat (cut + 1) @(posedge clk_fab);
          #(7.0);
          rst_fab_n = 1'b0;
          repeat (10) @(posedge clk_fab);
          #(FAB_DRIVE);
          rst_fab_n = 1'b1;
        end
      join
      ahb_queue[0] = transfer(1'b0, target_address(9, 0));
      ahb_run(1, 1'b1);
      ahb_unlock();
      after = ahb_rdata[0];
      if (ahb_error[0]) report_error("read at the first clk_fab edge after rst_fab_n rose: ERROR");
      if (after !== old_value && after !== data)
        report_error($sformatf("TARGET_A(9) reads 0x%08h after a cut write of 0x%08h over 0x%08h", after, data, old_value));
      read_word(target_address(9, 0), again);
      if (again !== after) report_error($sformatf("TARGET_A(9) changed from 0x%08h to 0x%08h after the reset", after, again));
      data = {1'b0, 15'd0, 16'($urandom)};
      write_word(target_address(10, 0), data);
      expect_word(target_address(10, 0), data, "TARGET_A(10) after the reset");
      expect_word(target_address(9, 0), after, "TARGET_A(9) after a write to TARGET_A(10)");
    end
    check_counter(REG_DROP_RESULT, 0, "DROP_RESULT with no result pending");

    // FLUSHES WITH RESULTS PENDING
    start_case();
    set_step("reset_fab: scene");
    start_scene();
    wait_matched(1, scene_length_ns() / 1000.0 + 2000.0);
    flush_pending(3, 1500.0);
    flush_pending(RESULT_FIFO_DEPTH, 1500.0);
    finish_case();
  endtask

  // RESET ALL
  // One reset (0 core, 2 fab) cut into a write at each clk_fab cycle of its crossing.
  task automatic cut_write(int kind, int cycle, inout logic [31:0] value);
    logic [31:0] data = {1'b1, 15'd0, 16'($urandom)};
    logic [31:0] after;
    logic [31:0] other = {1'b0, 15'd0, 16'($urandom)};
    ahb_lock();
    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_queue[0] = transfer(1'b1, target_address(3, 0), data);
    fork
      ahb_run(1, 1'b1);
      begin
        repeat (cycle + 1) @(posedge clk_fab);
        #(7.0);
        if (kind == 0) begin
          pulse_core_reset();
        end else begin
          pulse_fab_reset();
        end
      end
    join
    if (kind == 2) begin
      ahb_queue[0] = transfer(1'b0, target_address(3, 0));
      ahb_run(1, 1'b1);
      after = ahb_rdata[0];
      if (ahb_error[0]) report_error("read at the first clk_fab edge after rst_fab_n rose: ERROR");
      if (after !== value && after !== data)
        report_error($sformatf("TARGET_A(3) reads 0x%08h after a cut write of 0x%08h over 0x%08h", after, data, value));
    end else begin
      wait_fab_edges(5);
      after = 32'd0;
    end
    ahb_unlock();
    expect_word(target_address(3, 0), after, "TARGET_A(3) after the reset");
    write_word(target_address(4, 0), other);
    expect_word(target_address(4, 0), other, "TARGET_A(4) after the reset");
    expect_word(target_address(3, 0), after, "TARGET_A(3) after a write to TARGET_A(4)");
    expect_word(REG_ID, ID_VALUE, "ID after the reset");
    value = after;
  endtask

  task automatic test_reset_all();
    logic [31:0] value = 32'd0;
    load_case("cadence");

    set_step("reset_all: registers after the power-up reset");
    check_reset_values();

    set_step("reset_all: rst_core_n at each cycle of a host access");
    for (int cycle = 0; cycle < 10; cycle++) cut_write(0, cycle, value);

    set_step("reset_all: rst_fab_n at each cycle of a host access");
    for (int cycle = 0; cycle < 10; cycle++) cut_write(2, cycle, value);

    // RESETS ACROSS SAMPLE CROSSINGS
    // Samples stream with RUN set and no trigger, so nothing records and nothing is counted.
    set_step("reset_all: rst_adc_n at each eighth of a clk_adc cycle");
    write_word(REG_CTRL, 32'd1);
    adc_gap(RUN_GAP_CYCLES);
    start_stream(0, 1'b0);
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge clk_adc);
      #(0.3 + phase * adc_period / 8.0);
      ahb_lock();
      pulse_adc_reset();
      ahb_unlock();
      wait_us(1.0);
    end
    check_counter(REG_DROP_ADC_RESET, 0, "DROP_ADC_RESET with no pair recording");
    expect_word(REG_CTRL, 32'd1, "CTRL after rst_adc_n");

    set_step("reset_all: rst_core_n at each eighth of a clk_adc cycle");
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge clk_adc);
      #(0.3 + phase * adc_period / 8.0);
      ahb_lock();
      pulse_core_reset();
      ahb_unlock();
      wait_fab_edges(5);
      expect_word(REG_CTRL, 32'd0, "CTRL after rst_core_n");
      write_word(REG_CTRL, 32'd1);
      wait_us(1.0);
    end
    stop_stream();

    // ALL TOGETHER
    set_step("reset_all: the three resets together");
    wait_ns($urandom_range(20000) / 1000.0);
    reset_together();
    check_reset_values();
    if (received_count != 0) report_error("results without a pair");

    // A CASE FROM HERE
    start_case();
    set_step("reset_all: scene");
    start_scene();
    finish_case();
  endtask

  // TEST LIST
  // A run may name several tests separated by commas. Each after the first starts from the three
  // resets together, with the scene stopped and the results held back until the reset.
  string test_names [$];

  function automatic void split_test_names();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "overload": test_overload();
      "run_toggle": test_run_toggle();
      "first_sweep": test_first_sweep();
      "target_write": test_target_write();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "reset_fab": test_reset_fab();
      "reset_all": test_reset_all();
      "cadence": test_cadence();
      "result_stall": test_result_stall();
      "reset_core_wait": test_reset_core_wait();
      "reset_core_valid": test_reset_core_valid();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  task automatic restart_bench(string name);
    set_step($sformatf("%s: the three resets together", name));
    ready_mode = 2;
    scene_stop = 1'b1;
    while (!scene_done) wait_us(1.0);
    stop_stream();
    reset_together();
    stream_restart(0);
    seed_check = 1'b0;
    ready_mode = 0;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    split_test_names();
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    core_offset = 0.5 + $urandom_range(12000) / 1000.0;
    adc_offset = 0.5 + $urandom_range(24000) / 1000.0;
    fab_offset = 0.5 + $urandom_range(19000) / 1000.0;
    adc_wander = (test_name == "cadence");
    stream_restart(0);
    $display("test %s: clk_core %0.3f ns from %0.3f, clk_adc %0.3f ns from %0.3f, clk_fab %0.3f ns from %0.3f",
             test_name, core_period, core_offset, adc_period, adc_offset, fab_period, fab_offset);
    fork
      run_core_clock();
      run_adc_clock();
      run_fab_clock();
      run_watchdog();
      run_ready();
      run_ahb_server();
      run_host_server();
      run_adc_server();
    join_none

    // Checks start once the power-up reset has acted on every domain.
    fork
      begin
        wait_ns(120.0);
        port_checks = 1'b1;
        stream_checks = 1'b1;
      end
    join_none
    reset_together();

    foreach (test_names[i]) begin
      if (i > 0) restart_bench(test_names[i]);
      run_test(test_names[i]);
    end

    if (ahb_most_waits > 0)
      $display("AHB transfers carried out with %0d to %0d wait cycles", ahb_fewest_waits, ahb_most_waits);
    if (error_count > 0) begin
      fail($sformatf("%0d errors, the first: %s", error_count, first_error));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
