// Toggle handshake that carries host accesses from clk_fab to the trk region.
module host_bridge (
  input  logic        clock_fab,
  input  logic        core_reset_fab,
  input  logic        fab_request,
  input  logic        fab_write,
  input  logic [10:0] fab_address,
  input  logic [16:0] fab_write_data,     // HWDATA bits 31 and 15:0
  output logic        fab_busy,
  output logic [31:0] fab_read_data,
  output logic        request_toggle,
  input  logic        clock_core,         // clock_trk
  input  logic        core_reset_n,
  input  logic        request_sync,
  output logic        ack,
  output logic        core_request,
  output logic        core_write,
  output logic [10:0] core_address,
  output logic [16:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  logic        request_toggle_q;
  logic        held_write_q;
  logic [10:0] held_address_q;
  logic [16:0] held_data_q;
  logic        ack_sync;

  logic        start;
  logic        active_q;
  logic        ack_q;
  logic        request_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [16:0] write_data_q;
  logic [31:0] read_data_q;

  // FAB SIDE
  // Neither the toggle nor the held access sees rst_fab_n, so an access in flight
  // during that reset completes on the core side and is acknowledged as usual.
  // The request can fall at any time under rst_fab_n, so the toggle is the only
  // flop that samples it. The held access follows the slave while the bridge is
  // idle and is whole at every launch.
  always_ff @(posedge clock_fab) begin
    if (core_reset_fab) begin
      request_toggle_q <= 1'b0;
    end else if (fab_request) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  always_ff @(posedge clock_fab) begin
    if (!fab_busy) begin
      held_write_q   <= fab_write;
      held_address_q <= fab_address;
      held_data_q    <= fab_write_data;
    end
  end

  // Three stages, one more than the core reset synchronizer, so that an
  // acknowledge cleared by rst_core_n never arrives before the reset itself.
  sync_bit #(
    .STAGES    (3),
    .USE_RESET (1'b0)
  ) u_sync_ack (
    .clock     (clock_fab),
    .reset_n   (1'b1),
    .data_in   (ack_q),
    .test_mode (1'b0),
    .data_out  (ack_sync)
  );

  assign request_toggle = request_toggle_q;
  assign fab_busy       = request_toggle_q ^ ack_sync;
  assign fab_read_data  = read_data_q;

  // CORE SIDE
  assign start = (request_sync ^ ack_q) & ~active_q;

  always_ff @(posedge clock_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active_q  <= 1'b0;
      ack_q     <= 1'b0;
      request_q <= 1'b0;
    end else begin
      request_q <= start;
      if (core_done) begin
        active_q <= 1'b0;
        ack_q    <= ~ack_q;
      end else if (start) begin
        active_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock_core) begin
    if (start) begin
      write_q      <= held_write_q;
      address_q    <= held_address_q;
      write_data_q <= held_data_q;
    end
  end

  always_ff @(posedge clock_core) begin
    if (core_done & ~write_q) begin
      read_data_q <= core_read_data;
    end
  end

  assign ack             = ack_q;
  assign core_request    = request_q;
  assign core_write      = write_q;
  assign core_address    = address_q;
  assign core_write_data = write_data_q;

endmodule
