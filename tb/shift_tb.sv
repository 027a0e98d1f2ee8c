`timescale 1ns/1ps

module shift_tb;

  localparam int CHAINS = 12;
  localparam int MOST_CYCLES = 8192;
  localparam int LEAST_COMPARED = 64;  // shortest tail that counts as a match
  localparam real PERIOD = 40.0;

  // PORTS
  logic clock = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // Shift mode holds the resets inactive and every other input low.
  maluku_fsi dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .clk_adc       (clock),
    .rst_adc_n     (1'b1),
    .adc_data      (84'd0),
    .adc_frame     (1'b0),
    .sweep_trigger (1'b0),
    .clk_fab       (clock),
    .rst_fab_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  // Rising edges at 20 ns past every multiple of the period.
  always #(PERIOD / 2) clock = ~clock;

  // STIMULUS AND CAPTURE
  logic [MOST_CYCLES-1:0] sent [CHAINS];
  logic [MOST_CYCLES-1:0] received [CHAINS];
  logic [30:0] prbs [CHAINS];
  int cycles;

  // One PRBS31 generator per chain, each from its own seed, so that two chains
  // of equal length swapped or shorted together do not match.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MOST_CYCLES) begin
      $display("SHIFT ERROR +cycles must be given, from 1 to %0d", MOST_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h2545_F491 * (chain + 1) + 31'h1234_5678;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = prbs[chain][30];
        sent[chain][cycle] = prbs[chain][30];
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
      end
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      #(PERIOD * 5 / 8);
    end

    report_delays();
    $finish;
  end

  // DELAY SEARCH
  // The smallest delay at which scan_out repeats scan_in, every sample up to
  // the last one known (X and Z never match).
  task automatic report_delays();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      for (int delay = 0; delay <= cycles - LEAST_COMPARED && found < 0; delay++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = (received[chain][cycle] === sent[chain][cycle - delay]);
        end
        if (match) begin
          found = delay;
        end
      end
      if (found < 0) begin
        $display("SHIFT chain %0d found none compared 0", chain);
      end else begin
        $display("SHIFT chain %0d found %0d compared %0d", chain, found, cycles - found);
      end
    end
  endtask

endmodule
