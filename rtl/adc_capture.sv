// Input register for the six-channel ADC bus on the gated clk_adc.
module adc_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset,
  input  logic [83:0] adc_data,
  input  logic        adc_frame,
  output logic        sample_valid,
  output logic [83:0] sample
);

  logic        frame_q;
  logic [83:0] sample_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= adc_frame;
    end
  end

  always_ff @(posedge clock) begin
    sample_q <= adc_data;
  end

  // No writes while the core reset clears the FIFO write pointers
  assign sample_valid = frame_q & ~core_reset;
  assign sample       = sample_q;

endmodule
