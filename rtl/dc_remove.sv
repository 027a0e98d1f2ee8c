// Running-mean removal for one ADC channel.
module dc_remove (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [13:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data
);

  logic               valid_q;
  logic signed [13:0] sample_q;
  logic               out_valid_q;
  logic signed [15:0] out_data_q;
  logic signed [24:0] accumulator_q;
  logic signed [14:0] mean;
  logic signed [15:0] difference;

  // POP REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    sample_q <= in_data;
  end

  // MEAN SUBTRACTION
  assign mean       = 15'(accumulator_q >>> 10);
  assign difference = 16'(sample_q) - 16'(mean);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid_q   <= 1'b0;
      accumulator_q <= 25'sd0;
    end else begin
      out_valid_q <= valid_q;
      if (valid_q) begin
        accumulator_q <= accumulator_q + 25'(difference);
      end
    end
  end

  always_ff @(posedge clock) begin
    out_data_q <= difference;
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
