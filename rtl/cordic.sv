// Vectoring CORDIC for magnitude and angle of one bin, one iteration per cycle.
module cordic (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  output logic        done,
  output logic [24:0] magnitude,
  output logic [15:0] phase
);

  logic               busy_q;
  logic               done_q;
  logic [3:0]         iteration_q;
  logic signed [26:0] x_q;
  logic signed [26:0] y_q;
  logic        [15:0] z_q;

  // PRE-ROTATION
  logic signed [26:0] x_start;
  logic signed [26:0] y_start;

  assign x_start = {{3{in_i[23]}}, in_i};
  assign y_start = {{3{in_q[23]}}, in_q};

  // ITERATION
  logic signed [26:0] x_shift;
  logic signed [26:0] y_shift;
  logic        [15:0] angle_step;

  assign x_shift = x_q >>> iteration_q;
  assign y_shift = y_q >>> iteration_q;

  always_comb begin
    case (iteration_q)
      4'd0:    angle_step = 16'd8192;
      4'd1:    angle_step = 16'd4836;
      4'd2:    angle_step = 16'd2555;
      4'd3:    angle_step = 16'd1297;
      4'd4:    angle_step = 16'd651;
      4'd5:    angle_step = 16'd326;
      4'd6:    angle_step = 16'd163;
      4'd7:    angle_step = 16'd81;
      4'd8:    angle_step = 16'd41;
      4'd9:    angle_step = 16'd20;
      4'd10:   angle_step = 16'd10;
      4'd11:   angle_step = 16'd5;
      4'd12:   angle_step = 16'd3;
      default: angle_step = 16'd1;
    endcase
  end

  always_ff @(posedge clock) begin
    if (start) begin
      if (in_i[23]) begin
        x_q <= -x_start;
        y_q <= -y_start;
        z_q <= 16'h8000;
      end else begin
        x_q <= x_start;
        y_q <= y_start;
        z_q <= 16'h0000;
      end
    end else if (busy_q) begin
      if (!y_q[26]) begin
        x_q <= x_q + y_shift;
        y_q <= y_q - x_shift;
        z_q <= z_q + angle_step;
      end else begin
        x_q <= x_q - y_shift;
        y_q <= y_q + x_shift;
        z_q <= z_q - angle_step;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_q      <= 1'b0;
      done_q      <= 1'b0;
      iteration_q <= 4'd0;
    end else begin
      done_q <= busy_q & (iteration_q == 4'd14);
      if (start) begin
        busy_q      <= 1'b1;
        iteration_q <= 4'd0;
      end else if (busy_q) begin
        iteration_q <= iteration_q + 4'd1;
        if (iteration_q == 4'd14) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign done      = done_q;
  assign magnitude = x_q[24:0];
  assign phase     = z_q;

endmodule
