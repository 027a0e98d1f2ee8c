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

  // The reset is sampled rather than clearing the flag at once. The flag feeds the
  // FIFO writes, and an asynchronous clear inside an edge's setup window could move
  // a write pointer, which this reset leaves alone, by more than one step.
  always_ff @(posedge clock) begin
    frame_q <= adc_frame & reset_n;
  end

  always_ff @(posedge clock) begin
    sample_q <= adc_data;
  end

  // No writes while the core reset clears the FIFO write pointers
  assign sample_valid = frame_q & ~core_reset;
  assign sample       = sample_q;

endmodule
