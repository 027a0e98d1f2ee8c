// Zero-crossing resampler for one laser's reference and two fiber channels.
module resampler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sample_valid,
  input  logic [15:0] reference_data,
  input  logic [15:0] fiber1_data,
  input  logic [15:0] fiber2_data,
  input  logic        record_enable,
  input  logic        record_set,
  input  logic        record_start,
  output logic        point_valid,
  output logic        point_set,
  output logic [9:0]  point_index,
  output logic [15:0] point_fiber1,
  output logic [15:0] point_fiber2,
  output logic        points_done,
  output logic        point_wake
);

  localparam int DEPTH = 8;

  // CROSSING DETECTION
  logic        sign_last_q;
  logic [13:0] magnitude_last_q;
  logic [13:0] magnitude;
  logic        crossing_flag;

  // DIVIDER
  logic [DEPTH-1:0] divide_valid_q;
  logic [14:0]      remainder_q [DEPTH];
  logic [14:0]      divisor_q [DEPTH];
  logic [7:0]       quotient_q [DEPTH];
  logic [14:0]      remainder_next [DEPTH];
  logic [DEPTH-1:0] quotient_bit;

  // FRACTION QUEUE
  logic [7:0] fraction_q [DEPTH];
  logic [3:0] queue_write_q;
  logic [3:0] queue_read_q;
  logic       queue_not_empty;
  logic [7:0] fraction;

  // DELAY LINES
  logic [15:0]      line_fiber1_q [DEPTH];
  logic [15:0]      line_fiber2_q [DEPTH];
  logic [DEPTH-1:0] line_flag_q;

  // INTERPOLATION
  logic               interpolate_valid_q;
  logic signed [15:0] last_fiber1_q;
  logic signed [15:0] last_fiber2_q;
  logic signed [15:0] base_fiber1_q;
  logic signed [15:0] base_fiber2_q;
  logic signed [16:0] slope_fiber1_q;
  logic signed [16:0] slope_fiber2_q;
  logic               product_valid_q;
  logic signed [15:0] product_base1_q;
  logic signed [15:0] product_base2_q;
  logic signed [16:0] step_fiber1_q;
  logic signed [16:0] step_fiber2_q;
  logic signed [25:0] product_fiber1;
  logic signed [25:0] product_fiber2;

  // OUTPUT
  logic        accept;
  logic [10:0] point_count_q;
  logic        point_valid_q;
  logic [9:0]  point_index_q;
  logic [15:0] point_fiber1_q;
  logic [15:0] point_fiber2_q;

  // CROSSING DETECTION
  // The sign history follows every sample, recorded or not, so a sweep's first
  // crossing can pair the last sample before the trigger with the first after it.
  assign magnitude     = reference_data[15] ? 14'(-reference_data) : reference_data[13:0];
  assign crossing_flag = sample_valid & record_enable & (reference_data[15] ^ sign_last_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sign_last_q      <= 1'b0;
      magnitude_last_q <= 14'd0;
    end else if (sample_valid) begin
      sign_last_q      <= reference_data[15];
      magnitude_last_q <= magnitude;
    end
  end

  // DIVIDER
  // Restoring division gives floor(256 * a / (a + b)) one bit per stage. With
  // b = 0 every stage subtracts and the quotient saturates at 255 by itself.
  always_ff @(posedge clock) begin
    remainder_q[0] <= {1'b0, magnitude_last_q};
    divisor_q[0]   <= {1'b0, magnitude_last_q} + {1'b0, magnitude};
    quotient_q[0]  <= 8'd0;
  end

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_divide
    logic [16:0] trial;

    assign trial                 = {1'b0, remainder_q[stage], 1'b0} - {2'b00, divisor_q[stage]};
    assign quotient_bit[stage]   = ~trial[16];
    assign remainder_next[stage] = quotient_bit[stage] ? trial[14:0] : {remainder_q[stage][13:0], 1'b0};

    if (stage < DEPTH - 1) begin : g_register
      always_ff @(posedge clock) begin
        remainder_q[stage+1] <= remainder_next[stage];
        divisor_q[stage+1]   <= divisor_q[stage];
        quotient_q[stage+1]  <= {quotient_q[stage][6:0], quotient_bit[stage]};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divide_valid_q <= '0;
    end else if (record_start) begin
      divide_valid_q <= {{(DEPTH-1){1'b0}}, crossing_flag};
    end else begin
      divide_valid_q <= {divide_valid_q[DEPTH-2:0], crossing_flag};
    end
  end

  // FRACTION QUEUE
  assign queue_not_empty = queue_write_q != queue_read_q;
  assign fraction        = fraction_q[queue_read_q[2:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_write_q <= 4'd0;
      queue_read_q  <= 4'd0;
    end else if (record_start) begin
      queue_write_q <= 4'd0;
      queue_read_q  <= 4'd0;
    end else begin
      if (divide_valid_q[DEPTH-1]) begin
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (interpolate_valid_q) begin
        queue_read_q <= queue_read_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (divide_valid_q[DEPTH-1]) begin
      fraction_q[queue_write_q[2:0]] <= {quotient_q[DEPTH-1][6:0], quotient_bit[DEPTH-1]};
    end
  end

  // DELAY LINES
  // Sample n+8 pushes sample n, with its crossing flag, into the interpolation
  // register, where it meets the sample before it.
  always_ff @(posedge clock) begin
    if (sample_valid) begin
      line_fiber1_q[0] <= fiber1_data;
      line_fiber2_q[0] <= fiber2_data;
      for (int i = 1; i < DEPTH; i++) begin
        line_fiber1_q[i] <= line_fiber1_q[i-1];
        line_fiber2_q[i] <= line_fiber2_q[i-1];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_flag_q <= '0;
    end else if (record_start) begin
      line_flag_q <= {{(DEPTH-1){1'b0}}, crossing_flag};
    end else if (sample_valid) begin
      line_flag_q <= {line_flag_q[DEPTH-2:0], crossing_flag};
    end
  end

  // INTERPOLATION REGISTER
  always_ff @(posedge clock) begin
    if (sample_valid) begin
      last_fiber1_q  <= line_fiber1_q[DEPTH-1];
      last_fiber2_q  <= line_fiber2_q[DEPTH-1];
      base_fiber1_q  <= last_fiber1_q;
      base_fiber2_q  <= last_fiber2_q;
      slope_fiber1_q <= 17'(signed'(line_fiber1_q[DEPTH-1])) - 17'(last_fiber1_q);
      slope_fiber2_q <= 17'(signed'(line_fiber2_q[DEPTH-1])) - 17'(last_fiber2_q);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interpolate_valid_q <= 1'b0;
    end else begin
      interpolate_valid_q <= sample_valid & line_flag_q[DEPTH-1] & ~record_start;
    end
  end

  // WINDOW CHECK
  always @(posedge clock) begin
    if (reset_n && interpolate_valid_q) begin
      window_check: assert (queue_not_empty);
    end
  end

  // PRODUCT
  assign product_fiber1 = slope_fiber1_q * signed'({1'b0, fraction});
  assign product_fiber2 = slope_fiber2_q * signed'({1'b0, fraction});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= interpolate_valid_q & ~record_start;
    end
  end

  always_ff @(posedge clock) begin
    product_base1_q <= base_fiber1_q;
    product_base2_q <= base_fiber2_q;
    step_fiber1_q   <= 17'(product_fiber1 >>> 8);
    step_fiber2_q   <= 17'(product_fiber2 >>> 8);
  end

  // POINT OUTPUT
  // Crossings past the 1,024th point of a sweep are dropped here.
  assign accept = product_valid_q & record_enable & ~point_count_q[10] & ~record_start;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      point_count_q <= 11'd0;
      point_valid_q <= 1'b0;
    end else begin
      point_valid_q <= accept;
      if (record_start) begin
        point_count_q <= 11'd0;
      end else if (accept) begin
        point_count_q <= point_count_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    point_index_q  <= point_count_q[9:0];
    point_fiber1_q <= 16'(product_base1_q + step_fiber1_q);
    point_fiber2_q <= 16'(product_base2_q + step_fiber2_q);
  end

  assign point_valid  = point_valid_q;
  assign point_set    = record_set;
  assign point_index  = point_index_q;
  assign point_fiber1 = point_fiber1_q;
  assign point_fiber2 = point_fiber2_q;
  assign points_done  = point_count_q[10];
  assign point_wake   = accept;

endmodule
