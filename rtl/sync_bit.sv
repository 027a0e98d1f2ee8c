// Flop chain that brings one asynchronous bit into the local clock.
module sync_bit #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0,
  parameter bit USE_RESET   = 1'b1,
  parameter bit BYPASS      = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  input  logic test_mode,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_q <= {STAGES{RESET_VALUE}};
      end else begin
        stage_q <= {stage_q[STAGES-2:0], data_in};
      end
    end
  end else begin : g_plain
    always_ff @(posedge clock) begin
      stage_q <= {stage_q[STAGES-2:0], data_in};
    end
  end

  assign data_out = (BYPASS && test_mode) ? data_in : stage_q[STAGES-1];

endmodule
