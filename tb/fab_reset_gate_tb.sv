`timescale 1ns/1ps

module fab_reset_gate_tb;

  parameter real UNIT  = 0.1;  // ns per cell, as in CELL_DELAY
  parameter int  DEPTH = 0;    // units from rst_fab_n to the latest flop D pin
  parameter int  LEAD  = 0;    // largest lead of the toggle's clock that meets hold, units

  localparam real FAB_PERIOD  = 20.0;
  localparam real CORE_PERIOD = 13.333;
  localparam real INPUT_DELAY = 2.0;   // AHB inputs and res_ready after the clk_fab edge
  localparam real SETTLE      = 5.0;   // outputs are read this long after an edge
  localparam int  RESET_CYCLES = 12;   // rst_fab_n low, over the 10-cycle minimum
  localparam int  RESULTS     = 12;
  localparam int  POPPED      = 7;     // pops before the torn one, so that it takes 7 to 8
  localparam real TIME_LIMIT  = 5.0e6;

  localparam logic        WRITE_A = 1'b0;
  localparam logic [10:0] ADDRESS_A = 11'h555;
  localparam logic [16:0] DATA_A = 17'h15555;
  localparam logic        WRITE_B = 1'b1;
  localparam logic [10:0] ADDRESS_B = 11'h2aa;
  localparam logic [16:0] DATA_B = 17'h0aaaa;
  localparam logic        WRITE_C = 1'b1;
  localparam logic [10:0] ADDRESS_C = 11'h3c3;
  localparam logic [16:0] DATA_C = 17'h0c3c3;

  // CLOCKS
  // clk_fab_lead clocks the request toggle alone, and clk_fab follows it by lead.
  logic clk_fab_lead = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_core = 1'b0;
  real  lead = 0.0;

  always #(FAB_PERIOD / 2) clk_fab_lead = ~clk_fab_lead;
  always @(clk_fab_lead) clk_fab <= #(lead) clk_fab_lead;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // DEVICE
  logic        rst_fab_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [63:0] res_data;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire         register_request;
  wire         register_write;
  wire  [10:0] register_address;
  wire  [16:0] register_write_data;
  logic        register_done = 1'b0;
  logic        result_valid = 1'b0;
  logic [63:0] result_data = '0;
  wire         result_full;
  wire  [15:0] drop_result;
  wire  [15:0] result_count;

  fab_reset_top dut (
    .clk_fab             (clk_fab),
    .rst_fab_n           (rst_fab_n),
    .ahb_hsel            (hsel),
    .ahb_haddr           (haddr),
    .ahb_htrans          (htrans),
    .ahb_hwrite          (hwrite),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (hwdata),
    .ahb_hready          (hreadyout),
    .ahb_hreadyout       (hreadyout),
    .ahb_hresp           (hresp),
    .ahb_hrdata          (),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_read_data  (32'h5a5a_5a5a),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_full         (result_full),
    .drop_result         (drop_result),
    .result_count        (result_count)
  );

  // CORE-SIDE RESPONDER
  // Every register_request is one access carried out. It is done three
  // clk_core cycles later.
  logic [28:0] accesses [$];
  int          done_wait = 0;
  int          unknown_requests = 0;

  logic        request;
  logic [28:0] access;

  always @(posedge clk_core) begin
    request = register_request;
    access  = {register_write, register_address, register_write_data};
    #1;
    register_done = 1'b0;
    if (done_wait > 0) begin
      done_wait--;
      register_done = done_wait == 0;
    end
    if (rst_core_n && request !== 1'b0) begin
      if (request !== 1'b1) begin
        unknown_requests++;
      end else begin
        accesses.push_back(access);
        done_wait = 3;
      end
    end
  end

  // RESULT WRITER
  // Each result carries a serial number and its complement.
  int          writes_left = 0;
  int          written = 0;
  logic [31:0] serial = 0;

  logic        accepted;

  always @(posedge clk_core) begin
    accepted = result_valid && result_full === 1'b0;
    #1;
    if (accepted) begin
      written++;
      serial++;
      writes_left--;
    end
    result_valid = writes_left > 0;
    result_data  = {~serial, serial};
  end

  // RESULT READER
  logic [63:0] delivered [$];
  int          unknown_valid = 0;

  always @(posedge clk_fab) begin
    if (res_ready && res_valid === 1'b1) begin
      delivered.push_back(res_data);
    end else if (res_ready && res_valid !== 1'b0) begin
      unknown_valid++;
    end
  end

  // TASKS
  task automatic fab_edges(input int count);
    repeat (count) @(posedge clk_fab);
    #(INPUT_DELAY);
  endtask

  // Both resets from X, then rst_core_n released and the synchronizers settled.
  task automatic reset_all();
    rst_fab_n  = 1'b0;
    rst_core_n = 1'b0;
    hsel       = 1'b0;
    htrans     = 2'b00;
    res_ready  = 1'b0;
    writes_left = 0;
    fab_edges(RESET_CYCLES);
    rst_core_n = 1'b1;
    fab_edges(4);
    rst_fab_n = 1'b1;
    fab_edges(4);
    accesses.delete();
    delivered.delete();
    written = 0;
    unknown_requests = 0;
    unknown_valid = 0;
  endtask

  // One single transfer from INPUT_DELAY after an edge to the same point after
  // the edge that ends its data phase. The address phase is taken at once.
  task automatic transfer(input logic write, input logic [10:0] address, input logic [16:0] data,
                          output bit ended, output bit okay);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = {address, 2'b00};
    fab_edges(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = {data[16], 15'd0, data[15:0]};
    ended  = 1'b0;
    okay   = 1'b0;
    for (int edge_count = 0; edge_count < 40 && !ended; edge_count++) begin
      @(posedge clk_fab);
      ended = hreadyout === 1'b1;
      okay  = ended && hresp === 1'b0;
      #(INPUT_DELAY);
    end
  endtask

  function automatic string access_text(input logic [28:0] access);
    string direction;
    direction = access[28] ? "write" : "read";
    return $sformatf("%0s 0x%03h data 0x%05h", direction, access[27:17], access[16:0]);
  endfunction

  // LAUNCH TRIAL
  // A is carried out, B is taken at edge n, and rst_fab_n falls offset before
  // edge n + 1, which launches B. After the reset the core side must have
  // carried out nothing or exactly B, and C must then go through alone.
  localparam logic [28:0] ACCESS_A = {WRITE_A, ADDRESS_A, DATA_A};
  localparam logic [28:0] ACCESS_B = {WRITE_B, ADDRESS_B, DATA_B};
  localparam logic [28:0] ACCESS_C = {WRITE_C, ADDRESS_C, DATA_C};

  task automatic launch_trial(input real offset, output string problem, output string outcome);
    bit ended;
    bit okay;
    int carried;
    problem = "";
    outcome = "";
    reset_all();

    transfer(WRITE_A, ADDRESS_A, DATA_A, ended, okay);
    fab_edges(4);
    if (!okay || accesses.size() != 1 || accesses[0] !== ACCESS_A) begin
      problem = "access A was not carried out";
      return;
    end

    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = WRITE_B;
    haddr  = {ADDRESS_B, 2'b00};
    fab_edges(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = {DATA_B[16], 15'd0, DATA_B[15:0]};
    #(FAB_PERIOD - INPUT_DELAY - offset);
    rst_fab_n = 1'b0;
    fab_edges(RESET_CYCLES);
    rst_fab_n = 1'b1;
    fab_edges(40);

    carried = accesses.size();
    if (carried == 1) begin
      outcome = "no access";
    end else if (carried == 2 && accesses[1] === ACCESS_B) begin
      outcome = "B carried out";
    end else if (carried == 2 && accesses[1] === ACCESS_A) begin
      problem = {"the core side repeated the previous access (", access_text(ACCESS_A), ")"};
      return;
    end else if (carried == 2) begin
      problem = {"the core side carried out a mixed access (", access_text(accesses[1]),
                 ", B is ", access_text(ACCESS_B), ")"};
      return;
    end else begin
      problem = $sformatf("the core side carried out %0d accesses after the reset", carried - 1);
      return;
    end

    transfer(WRITE_C, ADDRESS_C, DATA_C, ended, okay);
    fab_edges(4);
    if (!ended) begin
      problem = "access C after the reset never ended";
    end else if (!okay) begin
      problem = "access C after the reset ended with ERROR";
    end else if (accesses.size() != carried + 1 || accesses[carried] !== ACCESS_C) begin
      problem = "access C after the reset was not carried out alone and whole";
    end
  endtask

  // POP TRIAL
  // The FIFO is filled, and rst_fab_n falls offset before the edge that takes
  // the eighth result (read pointer 7 to 8). After the reset and the core-side
  // flush, every result written must be delivered once, in order, or counted
  // in DROP_RESULT.
  task automatic pop_trial(input real offset, output string problem, output string outcome);
    logic [31:0] first;
    logic [63:0] entry;
    logic [31:0] number;
    int index;
    int previous;
    int waited;
    int dropped;
    problem = "";
    outcome = "";
    reset_all();
    first = serial;

    writes_left = RESULTS;
    for (waited = 0; waited < 100 && written < 8; waited++) fab_edges(1);
    fab_edges(10);
    if (written != 8 || res_valid !== 1'b1) begin
      problem = $sformatf("the FIFO did not fill (%0d written)", written);
      return;
    end

    res_ready = 1'b1;
    for (waited = 0; waited < 100; waited++) begin
      @(posedge clk_fab);
      #(SETTLE);
      if (delivered.size() == POPPED && res_valid === 1'b1) break;
    end
    if (waited == 100) begin
      problem = "the seventh result never left";
      return;
    end
    #(FAB_PERIOD - SETTLE - offset);
    rst_fab_n = 1'b0;
    fab_edges(RESET_CYCLES);
    rst_fab_n = 1'b1;
    fab_edges(60);

    if (writes_left != 0) begin
      problem = $sformatf("the writer still holds %0d results after the reset", writes_left);
      return;
    end
    if (unknown_valid != 0) begin
      problem = "res_valid was unknown";
      return;
    end
    previous = -1;
    for (int position = 0; position < delivered.size(); position++) begin
      entry  = delivered[position];
      number = entry[31:0];
      index  = number - first;
      if ($isunknown(entry) || entry[63:32] !== ~number) begin
        problem = $sformatf("a corrupt entry was delivered (0x%016h)", entry);
        return;
      end
      if (index < 0 || index >= written) begin
        problem = $sformatf("a stale entry was delivered (serial %0d, this trial wrote %0d to %0d)",
                            number, first, first + written - 1);
        return;
      end
      if (index <= previous) begin
        problem = $sformatf("result %0d was delivered twice or out of order", index);
        return;
      end
      previous = index;
    end
    dropped = written - delivered.size();
    if (drop_result !== 16'(dropped)) begin
      problem = $sformatf("DROP_RESULT is %0d but %0d results were not delivered (%0d written)",
                          drop_result, dropped, written);
      return;
    end
    if (result_count !== 16'(written)) begin
      problem = $sformatf("RESULT_COUNT is %0d but %0d results were written", result_count, written);
      return;
    end
    outcome = $sformatf("%0d delivered, %0d dropped", delivered.size(), dropped);
  endtask

  // SWEEPS
  // The fall lands half a unit off the edge, so that no D pin changes on an
  // edge. Every D pin settles a whole number of units after the fall and at
  // most DEPTH units after it, so the offsets from half a unit after the edge
  // to DEPTH + 1.5 units before it give every split of the flops between their
  // values with and without the reset. With ideal clocks the fall reaches the
  // request toggle before any held flop, and a clock tree can reverse that, so
  // the launch sweep is repeated with the toggle's clock up to LEAD units ahead
  // of the other clk_fab flops (the largest lead that meets hold on the
  // toggle's paths), reaching that much further before the edge.
  initial begin
    real   offset;
    string problem;
    string outcome;
    string launch_failure;
    string pop_failure;
    int    trials;
    int    failures;

    fork
      begin
        #(TIME_LIMIT);
        $display("FAB_RESET FAIL the sweep did not end within %.0f us", TIME_LIMIT / 1000.0);
        $finish;
      end
    join_none

    if (DEPTH <= 0) begin
      $display("FAB_RESET FAIL no depth given");
      $finish;
    end
    launch_failure = "";
    pop_failure    = "";
    trials         = 0;
    failures       = 0;

    for (int lead_units = 0; lead_units <= LEAD; lead_units++) begin
      lead = lead_units * UNIT;
      for (int step = -1; step <= DEPTH + lead_units + 1; step++) begin
        offset = (step + 0.5) * UNIT;
        launch_trial(offset, problem, outcome);
        if (problem == "" && unknown_requests != 0) problem = "register_request was unknown";
        trials++;
        if (problem != "") begin
          failures++;
          $display("launch lead %.2f ns offset %.2f ns: FAIL %s", lead, offset, problem);
          if (launch_failure == "")
            launch_failure = $sformatf("launch at lead %.2f ns, offset %.2f ns: %s", lead, offset, problem);
        end else begin
          $display("launch lead %.2f ns offset %.2f ns: %s", lead, offset, outcome);
        end
      end
    end

    lead = 0.0;
    for (int step = -1; step <= DEPTH + 1; step++) begin
      offset = (step + 0.5) * UNIT;
      pop_trial(offset, problem, outcome);
      trials++;
      if (problem != "") begin
        failures++;
        $display("pop offset %.2f ns: FAIL %s", offset, problem);
        if (pop_failure == "")
          pop_failure = $sformatf("pop at offset %.2f ns: %s", offset, problem);
      end else begin
        $display("pop offset %.2f ns: %s", offset, outcome);
      end
    end

    if (failures == 0) begin
      $display("FAB_RESET PASS %0d offsets, no torn launch or read pointer", trials);
    end else if (launch_failure != "" && pop_failure != "") begin
      $display("FAB_RESET FAIL %0d of %0d offsets; first %0s; first %0s", failures, trials, launch_failure, pop_failure);
    end else begin
      $display("FAB_RESET FAIL %0d of %0d offsets; first %0s%0s", failures, trials, launch_failure, pop_failure);
    end
    $finish;
  end

endmodule
