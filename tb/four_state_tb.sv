`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_HIGH = 6.667;  // the two halves make 13.333 ns at 1 ps resolution
  localparam real CORE_HALF_LOW = 6.666;
  localparam real ADC_HALF = 12.5;
  localparam real FAB_HALF = 10.0;
  localparam real FAB_DRIVE = 2.0;  // inside the 0 to 9 ns AHB input budget
  localparam real CORE_ADC_RELEASE_NS = 155.0;  // 6 clk_adc cycles, released clear of every clock edge
  localparam real FAB_RESET_NS = 200.0;
  localparam int IDLE_CYCLES = 60;
  localparam int TAIL_CYCLES = 20;
  localparam int LEAST_CYCLES = 50;
  localparam int AHB_WAIT_LIMIT = 40;
  localparam real RUN_LIMIT_NS = 20000.0;
  localparam int CONTROL_BITS = 15;
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [31:0] ID_VALUE = 32'h4653_4901;

  // PORTS
  // Every input is defined from time zero, and the resets are low from the start
  // without a falling edge, so only clock edges under reset can clear the flops.
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_fab = 1'b0;
`ifdef NO_CORE_RESET
  logic rst_core_n = 1'b1;
`else
  logic rst_core_n = 1'b0;
`endif
  logic rst_adc_n = 1'b0;
`ifdef NO_FAB_RESET
  logic rst_fab_n = 1'b1;
`else
  logic rst_fab_n = 1'b0;
`endif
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
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // HREADY follows the slave only in its own data phase, as the AHB multiplexer does
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  maluku_fsi u_dut (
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

  // CLOCKS
  // The start offsets keep the three clocks' edges apart, so no result depends
  // on the order of events within one time step.
  initial begin
    #1.0;
    forever begin
      #(CORE_HALF_HIGH) clk_core = 1'b1;
      #(CORE_HALF_LOW) clk_core = 1'b0;
    end
  end

  initial begin
    #2.0;
    forever #(ADC_HALF) clk_adc = ~clk_adc;
  end

  initial begin
    #3.0;
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  // FAILURES
  int failures = 0;
  string first_failure = "";

  function automatic void report_failure(string text);
    failures++;
    if (first_failure == "") first_failure = text;
    $display("FAILURE [%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic string control_bit_name(int index);
    case (index)
      0: return "ahb_hreadyout bit 0";
      1: return "ahb_hresp bit 0";
      2: return "res_valid bit 0";
      default: return $sformatf("scan_out bit %0d", index - 3);
    endcase
  endfunction

  function automatic int unknown_count(logic [63:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    return count;
  endfunction

  function automatic int ones(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'b1) count++;
    return count;
  endfunction

  // OUTPUT MONITOR
  // Both clk_fab edges are sampled. At the rising edge the process runs before the
  // flops update, so it sees what the AHB master and the result sink capture.
  bit checking = 1'b0;
  int edges = 0;
  logic [CONTROL_BITS-1:0] control_seen = '0;
  logic [63:0] res_data_seen = '0;
  logic [31:0] hrdata_seen = '0;
  int res_valid_edges = 0;
  real last_unknown_in_reset = -1.0;

  always @(clk_fab) begin
    logic [CONTROL_BITS-1:0] control;
    control = {scan_out, res_valid, ahb_hresp, ahb_hreadyout};
    if (!checking && edges == 0 && unknown_count(64'(control), CONTROL_BITS) != 0) last_unknown_in_reset = $realtime;
    if (checking) begin
      edges++;
      for (int i = 0; i < CONTROL_BITS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (!control_seen[i])
            report_failure($sformatf("%s is %b, clk_fab %s edge", control_bit_name(i), control[i],
                                     clk_fab ? "rising" : "falling"));
          control_seen[i] = 1'b1;
        end
      end

      // res_data counts only while res_valid is high
      if (res_valid === 1'b1) begin
        res_valid_edges++;
        for (int i = 0; i < 64; i++) begin
          if (res_data[i] !== 1'b0 && res_data[i] !== 1'b1 && !res_data_seen[i]) begin
            report_failure($sformatf("res_data bit %0d is %b with res_valid high", i, res_data[i]));
            res_data_seen[i] = 1'b1;
          end
        end
      end
    end
  end

  // RESETS
  // NO_CORE_RESET and NO_FAB_RESET hold that reset high from the start. Only the
  // first makes the check fail. Without rst_fab_n the synchronized rst_core_n
  // still clears the AHB slave flops and res_valid.
  initial begin
    #(CORE_ADC_RELEASE_NS);
    rst_adc_n = 1'b1;
`ifndef NO_CORE_RESET
    rst_core_n = 1'b1;
`endif
    $display("[%0.3f ns] rst_core_n and rst_adc_n high", $realtime);
  end

  // rst_fab_n is released FAB_DRIVE after a clk_fab rising edge, as the SoC drives HRESETn
`ifndef NO_FAB_RESET
  initial begin
    do @(posedge clk_fab); while ($realtime + FAB_DRIVE < FAB_RESET_NS);
    #(FAB_DRIVE);
    rst_fab_n = 1'b1;
    $display("[%0.3f ns] rst_fab_n released", $realtime);
  end
`endif

  // AHB READ
  task automatic read_register(logic [12:0] address, logic [31:0] expected);
    int edges_waited = 0;

    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;

    @(posedge clk_fab);
    if (ahb_hready !== 1'b1) report_failure("address phase not taken, ahb_hready not high");
    #(FAB_DRIVE);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;

    do begin
      @(posedge clk_fab);
      edges_waited++;
    end while (ahb_hreadyout !== 1'b1 && edges_waited <= AHB_WAIT_LIMIT);

    if (ahb_hreadyout !== 1'b1) begin
      report_failure($sformatf("read of 0x%03h not answered in %0d clk_fab cycles", address, AHB_WAIT_LIMIT));
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (ahb_hrdata[i] !== 1'b0 && ahb_hrdata[i] !== 1'b1) begin
          report_failure($sformatf("ahb_hrdata bit %0d is %b at the end of the read", i, ahb_hrdata[i]));
          hrdata_seen[i] = 1'b1;
        end
      end
      if (ahb_hresp !== 1'b0) report_failure($sformatf("read of 0x%03h answered with hresp %b", address, ahb_hresp));
      else if (ahb_hrdata !== expected)
        report_failure($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, ahb_hrdata, expected));
      $display("[%0.3f ns] read 0x%03h: 0x%08h, hresp %b, %0d wait cycles", $realtime, address, ahb_hrdata,
               ahb_hresp, edges_waited - 1);
    end
    #(FAB_DRIVE);
    data_phase = 1'b0;
  endtask

  // SEQUENCE
  int unknown_outputs;

  initial begin
    wait (rst_fab_n === 1'b1 && rst_core_n === 1'b1 && rst_adc_n === 1'b1);
    checking = 1'b1;
    $display("[%0.3f ns] checking outputs from the last release", $realtime);
    if (last_unknown_in_reset < 0.0) $display("DATA control outputs known at every clk_fab edge in reset");
    else $display("DATA control outputs last unknown in reset at %0.3f ns", last_unknown_in_reset);
    $display("DATA ahb_hrdata %0d of 32 bits unknown after reset", unknown_count(64'(ahb_hrdata), 32));
    $display("DATA res_data %0d of 64 bits unknown after reset", unknown_count(res_data, 64));

    repeat (IDLE_CYCLES) @(posedge clk_fab);
    read_register(REG_ID, ID_VALUE);
    repeat (TAIL_CYCLES) @(posedge clk_fab);
    #(FAB_DRIVE);
    checking = 1'b0;

    // SUMMARY
    if (edges < 2 * LEAST_CYCLES)
      report_failure($sformatf("only %0d clk_fab edges checked, at least %0d needed", edges, 2 * LEAST_CYCLES));
    $display("DATA ahb_hrdata %0d of 32 bits unknown at the end", unknown_count(64'(ahb_hrdata), 32));
    $display("DATA res_data %0d of 64 bits unknown at the end, res_valid high at %0d edges",
             unknown_count(res_data, 64), res_valid_edges);
    unknown_outputs = ones(64'(control_seen)) + ones(64'(hrdata_seen)) + ones(res_data_seen);
    $display("FOUR_STATE edges %0d", edges);
    $display("FOUR_STATE unknown_outputs %0d", unknown_outputs);
    if (failures == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL %0d failures, the first: %s", failures, first_failure);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RUN_LIMIT_NS);
    $display("FOUR_STATE FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
