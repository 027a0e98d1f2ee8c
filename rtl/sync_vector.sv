// Independent bit synchronizers for a Gray-coded pointer.
module sync_vector #(
  parameter int WIDTH       = 4,
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0,
  parameter bit USE_RESET   = 1'b1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit #(
      .STAGES      (STAGES),
      .RESET_VALUE (RESET_VALUE),
      .USE_RESET   (USE_RESET)
    ) u_sync (
      .clock     (clock),
      .reset_n   (reset_n),
      .data_in   (data_in[i]),
      .test_mode (1'b0),
      .data_out  (data_out[i])
    );
  end

endmodule
