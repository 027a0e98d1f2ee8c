// Ungated clk_core trunk logic with the four region gates and their enables.
module clock_control (
  input  logic clock_core,
  input  logic rst_core_n,
  input  logic rst_adc_n,
  input  logic rst_fab_n,
  input  logic sweep_trigger,
  input  logic test_mode,
  input  logic host_request_toggle,
  input  logic host_ack,
  input  logic adc_gate_open,
  input  logic front_wake,
  input  logic buf_wake,
  input  logic lane_wake,
  input  logic trk_wake,
  output logic clock_front,
  output logic clock_buf,
  output logic clock_lane,
  output logic clock_trk,
  output logic core_reset_n,
  output logic trigger_pulse,
  output logic host_request_sync,
  output logic adc_reset_core,
  output logic fab_reset_core
);

  logic       trigger_sync;
  logic       trigger_last_q;
  logic [1:0] adc_flush_count_q;
  logic [1:0] fab_flush_count_q;
  logic       adc_gate_open_sync;
  logic       adc_flush_busy;
  logic       fab_flush_busy;
  logic       enable_front_q;
  logic       enable_buf_q;
  logic       enable_lane_q;
  logic       enable_trk_q;

  // CORE RESET
  reset_sync u_reset_sync_core (
    .clock       (clock_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // SYNCHRONIZERS
  sync_bit u_sync_trigger (
    .clock     (clock_core),
    .reset_n   (core_reset_n),
    .data_in   (sweep_trigger),
    .test_mode (1'b0),
    .data_out  (trigger_sync)
  );

  sync_bit u_sync_host_request (
    .clock     (clock_core),
    .reset_n   (core_reset_n),
    .data_in   (host_request_toggle),
    .test_mode (1'b0),
    .data_out  (host_request_sync)
  );

  sync_bit u_sync_adc_reset (
    .clock     (clock_core),
    .reset_n   (core_reset_n),
    .data_in   (~rst_adc_n),
    .test_mode (1'b0),
    .data_out  (adc_reset_core)
  );

  sync_bit u_sync_fab_reset (
    .clock     (clock_core),
    .reset_n   (core_reset_n),
    .data_in   (~rst_fab_n),
    .test_mode (1'b0),
    .data_out  (fab_reset_core)
  );

  sync_bit u_sync_adc_gate (
    .clock     (clock_core),
    .reset_n   (core_reset_n),
    .data_in   (adc_gate_open),
    .test_mode (1'b0),
    .data_out  (adc_gate_open_sync)
  );

  // TRIGGER EDGE
  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      trigger_last_q <= 1'b0;
    end else begin
      trigger_last_q <= trigger_sync;
    end
  end

  assign trigger_pulse = trigger_sync & ~trigger_last_q;

  // FLUSH HOLD
  // Keep the receiving region clocked for a few cycles after a foreign reset
  // releases, so that its flush sees the settled pointers.
  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      adc_flush_count_q <= 2'd0;
    end else if (adc_reset_core) begin
      adc_flush_count_q <= 2'd3;
    end else if (adc_flush_busy) begin
      adc_flush_count_q <= adc_flush_count_q - 2'd1;
    end
  end

  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fab_flush_count_q <= 2'd0;
    end else if (fab_reset_core) begin
      fab_flush_count_q <= 2'd3;
    end else if (fab_flush_busy) begin
      fab_flush_count_q <= fab_flush_count_q - 2'd1;
    end
  end

  assign adc_flush_busy = |adc_flush_count_q;
  assign fab_flush_busy = |fab_flush_count_q;

  // ENABLE REGISTERS
  // Every gate is held open during reset, so that each region sees clock edges
  // while its reset is low. A reset that is already low when simulation starts
  // gives no falling edge, and the regions would otherwise keep their start state.
  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_front_q <= 1'b1;
      enable_buf_q   <= 1'b1;
      enable_lane_q  <= 1'b1;
      enable_trk_q   <= 1'b1;
    end else begin
      enable_front_q <= front_wake | adc_reset_core | adc_flush_busy | adc_gate_open_sync;
      enable_buf_q   <= buf_wake;
      enable_lane_q  <= lane_wake;
      enable_trk_q   <= trk_wake | (host_request_sync ^ host_ack) | fab_reset_core | fab_flush_busy;
    end
  end

  // REGION GATES
  clock_gate u_cg_front (
    .clock       (clock_core),
    .enable      (enable_front_q),
    .test_enable (test_mode),
    .gated_clock (clock_front)
  );

  clock_gate u_cg_buf (
    .clock       (clock_core),
    .enable      (enable_buf_q),
    .test_enable (test_mode),
    .gated_clock (clock_buf)
  );

  clock_gate u_cg_lane (
    .clock       (clock_core),
    .enable      (enable_lane_q),
    .test_enable (test_mode),
    .gated_clock (clock_lane)
  );

  clock_gate u_cg_trk (
    .clock       (clock_core),
    .enable      (enable_trk_q),
    .test_enable (test_mode),
    .gated_clock (clock_trk)
  );

endmodule
