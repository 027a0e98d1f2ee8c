// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan runs the flops behind this reset straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : stage_q[1];

endmodule
