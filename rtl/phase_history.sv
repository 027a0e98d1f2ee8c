// Phase history SRAMs of laser A and laser B, shared by the tracker and host reads.
module phase_history (
  input  logic        clock,              // clock_trk
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,            // laser 9, target 8:4, slot 3:0
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        host_request,
  input  logic [9:0]  host_address,
  output logic        host_done,
  output logic [31:0] host_data
);

  logic        host_pending_q;
  logic        host_grant;
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic        read_issued_q;
  logic        read_laser_q;
  logic        host_read_q;
  logic        host_done_q;
  logic [31:0] sram_data_a;
  logic [31:0] sram_data_b;
  logic [31:0] capture_q;

  // PORT 0 ARBITER
  // The tracker always owns port 0 when it asks. A host read waits for the
  // first cycle without a tracker request.
  assign host_grant     = (host_request | host_pending_q) & ~request;
  assign access         = request | host_grant;
  assign access_write   = request & write;
  assign access_address = request ? address : host_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_pending_q <= 1'b0;
      read_issued_q  <= 1'b0;
      host_read_q    <= 1'b0;
      host_done_q    <= 1'b0;
    end else begin
      host_pending_q <= (host_request | host_pending_q) & request;
      read_issued_q  <= access & ~access_write;
      host_read_q    <= host_grant;
      host_done_q    <= host_read_q;
    end
  end

  always_ff @(posedge clock) begin
    if (access) begin
      read_laser_q <= access_address[9];
    end
  end

  // SRAMS
  // Port 1 is unused, but its clock pin stays on the trk gate like every other
  // SRAM clock pin.
  sram_512x32 u_sram_a (
    .clock_write   (clock),
    .write_select  (access & ~access_address[9]),
    .write_enable  (access_write),
    .write_mask    (4'b1111),
    .write_address (access_address[8:0]),
    .write_data    (write_data),
    .read_data0    (sram_data_a),
    .clock_read    (clock),
    .read_select   (1'b0),
    .read_address  (9'd0),
    .read_data     ()
  );

  sram_512x32 u_sram_b (
    .clock_write   (clock),
    .write_select  (access & access_address[9]),
    .write_enable  (access_write),
    .write_mask    (4'b1111),
    .write_address (access_address[8:0]),
    .write_data    (write_data),
    .read_data0    (sram_data_b),
    .clock_read    (clock),
    .read_select   (1'b0),
    .read_address  (9'd0),
    .read_data     ()
  );

  // CAPTURE
  // dout0 is valid only until just after the next rising edge, so the word is
  // taken at that edge into the register beside the two macros.
  always_ff @(posedge clock) begin
    if (read_issued_q) begin
      capture_q <= read_laser_q ? sram_data_b : sram_data_a;
    end
  end

  assign read_data = capture_q;
  assign host_data = capture_q;
  assign host_done = host_done_q;

endmodule
