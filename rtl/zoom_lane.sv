// One zoom bin with its phase accumulator, sine lookup and complex multiply-accumulate.
module zoom_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        point_valid,
  input  logic [15:0] point,
  input  logic        pass_start,      // with point 0
  input  logic [15:0] frequency_next,
  input  logic        frequency_load,
  input  logic        result_load,
  output logic [23:0] result_i,
  output logic [23:0] result_q
);

  // INPUT REGISTER
  logic        input_valid_q;
  logic        input_start_q;
  logic [15:0] input_point_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      input_start_q <= 1'b0;
    end else begin
      input_valid_q <= point_valid;
      input_start_q <= point_valid & pass_start;
    end
  end

  always_ff @(posedge clock) begin
    input_point_q <= point;
  end

  // PHASE ACCUMULATOR
  logic [15:0] frequency_pending_q;
  logic [15:0] frequency_q;
  logic [15:0] theta_q;
  logic [9:0]  angle;

  always_ff @(posedge clock) begin
    if (frequency_load) begin
      frequency_pending_q <= frequency_next;
    end
  end

  // Point 0 uses angle 0 and takes the pending word, so theta holds F for point 1.
  always_ff @(posedge clock) begin
    if (input_valid_q) begin
      if (input_start_q) begin
        frequency_q <= frequency_pending_q;
        theta_q     <= frequency_pending_q;
      end else begin
        theta_q <= theta_q + frequency_q;
      end
    end
  end

  assign angle = input_start_q ? 10'd0 : theta_q[15:6];

  // SINE AND COSINE LOOKUP
  logic [7:0]  sine_address;
  logic [7:0]  cosine_address;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign sine_address   = angle[8] ? ~angle[7:0] : angle[7:0];
  assign cosine_address = angle[8] ? angle[7:0] : ~angle[7:0];

  sine_table u_sine (
    .address   (sine_address),
    .magnitude (sine_magnitude)
  );

  sine_table u_cosine (
    .address   (cosine_address),
    .magnitude (cosine_magnitude)
  );

  logic        table_valid_q;
  logic        table_start_q;
  logic [15:0] table_point_q;
  logic [10:0] sine_magnitude_q;
  logic [10:0] cosine_magnitude_q;
  logic        sine_negative_q;
  logic        cosine_negative_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_valid_q <= 1'b0;
      table_start_q <= 1'b0;
    end else begin
      table_valid_q <= input_valid_q;
      table_start_q <= input_start_q;
    end
  end

  always_ff @(posedge clock) begin
    table_point_q      <= input_point_q;
    sine_magnitude_q   <= sine_magnitude;
    cosine_magnitude_q <= cosine_magnitude;
    sine_negative_q    <= angle[9];
    cosine_negative_q  <= angle[9] ^ angle[8];
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // The point is split into a signed high byte and an unsigned low byte.
  logic signed [7:0]  point_high;
  logic        [7:0]  point_low;
  logic signed [18:0] sine_high;
  logic signed [18:0] cosine_high;

  assign point_high  = table_point_q[15:8];
  assign point_low   = table_point_q[7:0];
  assign sine_high   = point_high * $signed({1'b0, sine_magnitude_q});
  assign cosine_high = point_high * $signed({1'b0, cosine_magnitude_q});

  logic               partial_valid_q;
  logic               partial_start_q;
  logic signed [18:0] sine_high_q;
  logic signed [18:0] cosine_high_q;
  logic        [18:0] sine_low_q;
  logic        [18:0] cosine_low_q;
  logic               sine_partial_negative_q;
  logic               cosine_partial_negative_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid_q <= 1'b0;
      partial_start_q <= 1'b0;
    end else begin
      partial_valid_q <= table_valid_q;
      partial_start_q <= table_start_q;
    end
  end

  always_ff @(posedge clock) begin
    sine_high_q               <= sine_high;
    cosine_high_q             <= cosine_high;
    sine_low_q                <= point_low * sine_magnitude_q;
    cosine_low_q              <= point_low * cosine_magnitude_q;
    sine_partial_negative_q   <= sine_negative_q;
    cosine_partial_negative_q <= cosine_negative_q;
  end

  // MULTIPLY, FINAL SUM
  logic signed [26:0] sine_product;
  logic signed [26:0] cosine_product;

  assign sine_product   = {sine_high_q, 8'd0} + {8'd0, sine_low_q};
  assign cosine_product = {cosine_high_q, 8'd0} + {8'd0, cosine_low_q};

  logic               product_valid_q;
  logic               product_start_q;
  logic signed [26:0] sine_product_q;
  logic signed [26:0] cosine_product_q;
  logic               sine_product_negative_q;
  logic               cosine_product_negative_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid_q <= 1'b0;
      product_start_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q;
      product_start_q <= partial_start_q;
    end
  end

  always_ff @(posedge clock) begin
    sine_product_q            <= sine_product;
    cosine_product_q          <= cosine_product;
    sine_product_negative_q   <= sine_partial_negative_q;
    cosine_product_negative_q <= cosine_partial_negative_q;
  end

  // ACCUMULATE
  // A negative table value inverts the product and adds one as carry in.
  logic [37:0] accumulator_i_q;
  logic [37:0] accumulator_q_q;
  logic [37:0] base_i;
  logic [37:0] base_q;
  logic [37:0] addend_i;
  logic [37:0] addend_q;

  assign base_i   = product_start_q ? 38'd0 : accumulator_i_q;
  assign base_q   = product_start_q ? 38'd0 : accumulator_q_q;
  assign addend_i = {{11{cosine_product_q[26]}}, cosine_product_q} ^ {38{cosine_product_negative_q}};
  assign addend_q = {{11{sine_product_q[26]}}, sine_product_q} ^ {38{sine_product_negative_q}};

  always_ff @(posedge clock) begin
    if (product_valid_q) begin
      accumulator_i_q <= base_i + addend_i + {37'd0, cosine_product_negative_q};
      accumulator_q_q <= base_q + addend_q + {37'd0, sine_product_negative_q};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clock) begin
    if (result_load) begin
      result_i <= accumulator_i_q[37:14];
      result_q <= accumulator_q_q[37:14];
    end
  end

endmodule
