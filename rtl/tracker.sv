// Peak interpolation, phase unwrap and result write for every target of a sweep pair.
module tracker #(
  parameter int LANES = 6
) (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 results_valid,
  input  logic [1:0]           results_channel,
  input  logic [3:0]           results_pass,
  input  logic [LANES*24-1:0]  results_i,
  input  logic [LANES*24-1:0]  results_q,
  output logic                 results_taken,
  input  logic [7:0]           pair_seq,

  output logic [4:0]           target_select,
  input  logic                 target_enable,
  input  logic [15:0]          target_centre_a,
  input  logic [15:0]          target_centre_b,
  input  logic                 target_valid,
  input  logic                 target_written,
  output logic                 target_update,
  output logic [15:0]          target_update_centre_a,
  output logic [15:0]          target_update_centre_b,

  output logic                 history_request,
  output logic                 history_write,
  output logic [9:0]           history_address,
  output logic [31:0]          history_write_data,
  input  logic [31:0]          history_read_data,

  output logic                 result_valid,
  output logic [63:0]          result_data,
  input  logic                 result_full,

  output logic                 trk_wake
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ROTATE,
    ACCUMULATE,
    DOUBLE,
    ABSOLUTE,
    DIVIDE,
    STORE,
    READ_A,
    READ_B,
    UNWRAP_A,
    UNWRAP_B,
    COMMIT,
    WRITE_A,
    WRITE_B
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [1:0]  channel_q;
  logic [5:0]  bin_q;
  logic [2:0]  lane_q;
  logic        results_taken_q;
  logic [4:0]  target;
  logic [1:0]  bin_index;
  logic        last_lane;
  logic        laser_b;

  assign target    = {channel_q[0], bin_q[5:2]};
  assign bin_index = bin_q[1:0];
  assign last_lane = (lane_q == 3'(LANES - 1)) | (bin_q == 6'd63);
  assign laser_b   = channel_q[1];

  // SEQUENCE NUMBERS
  // pair_seq counts the pairs started, so the pair in hand is one less.
  logic [7:0] sequence_number;
  logic [3:0] slot;
  logic [3:0] previous_slot;

  assign sequence_number = pair_seq - 8'd1;
  assign slot            = sequence_number[3:0];
  assign previous_slot   = slot - 4'd1;

  // CORDIC
  logic        cordic_done;
  logic [24:0] magnitude;
  logic [15:0] phase;

  cordic u_cordic (
    .clock     (clock),
    .reset_n   (reset_n),
    .start     (state_q == LOAD),
    .in_i      (results_i[lane_q*24 +: 24]),
    .in_q      (results_q[lane_q*24 +: 24]),
    .done      (cordic_done),
    .magnitude (magnitude),
    .phase     (phase)
  );

  // PEAK AND CENTROID SUMS
  // num weights the four bins by -3, -1, +1, +3. The outer bins take a second
  // cycle that adds the doubled magnitude.
  logic [28:0] num_q;
  logic [26:0] den_q;
  logic [24:0] best_magnitude_q;
  logic [15:0] best_phase_q;
  logic        best_odd_q;   // peak bin index is odd
  logic [28:0] num_base;
  logic [28:0] num_term;
  logic [28:0] num_double;

  assign num_base   = (bin_index == 2'd0) ? 29'd0 : num_q;
  assign num_term   = bin_index[1] ? {4'd0, magnitude} : -{4'd0, magnitude};
  assign num_double = bin_index[1] ? {3'd0, magnitude, 1'b0} : -{3'd0, magnitude, 1'b0};

  // DIVIDER
  // One quotient bit per cycle. The remainder is compared with twice the
  // denominator and doubled after each step, and |num| <= 3 * den keeps the
  // quotient within seven bits.
  logic [29:0] trial;
  logic [6:0]  quotient_q;
  logic        negative_q;
  logic        zero_q;
  logic [2:0]  step_q;
  logic [7:0]  offset;

  assign trial = {1'b0, num_q} - {2'd0, den_q, 1'b0};

  always_comb begin
    if (zero_q) begin
      offset = 8'd0;
    end else if (negative_q) begin
      offset = -{1'b0, quotient_q};
    end else begin
      offset = {1'b0, quotient_q};
    end
  end

  // PEAK PHASE
  // The peak phase is referred to the interpolated position by adding
  // 49152 - 32768 * p + 512 * q, which leaves the low nine bits untouched.
  logic [6:0]  phase_turns;
  logic [15:0] peak_phase;

  assign phase_turns = best_phase_q[15:9] + offset[6:0] + {~best_odd_q, 6'b100000};
  assign peak_phase  = {phase_turns, best_phase_q[8:0]};

  // LASER A STORE
  logic [15:0] store_phase_q [32];
  logic [7:0]  store_offset_q [32];

  always_ff @(posedge clock) begin
    if (state_q == STORE) begin
      store_phase_q[target]  <= peak_phase;
      store_offset_q[target] <= offset;
    end
  end

  // UNWRAP
  // The wrapped difference uses the low half of the base only.
  logic [15:0] phase_a_q;
  logic [15:0] position_a_q;
  logic [15:0] position_b_q;
  logic [31:0] extended_a_q;
  logic [31:0] extended_b_q;
  logic [31:0] unwrap_base;
  logic [15:0] unwrap_phase;
  logic [15:0] unwrap_difference;
  logic [31:0] unwrapped;

  always_comb begin
    if (state_q == UNWRAP_A) begin
      unwrap_base  = target_valid ? history_read_data : 32'd0;
      unwrap_phase = phase_a_q;
    end else begin
      unwrap_base  = target_valid ? history_read_data : extended_a_q;
      unwrap_phase = best_phase_q;
    end
  end

  assign unwrap_difference = unwrap_phase - unwrap_base[15:0];
  assign unwrapped         = unwrap_base + {{16{unwrap_difference[15]}}, unwrap_difference};

  // RESULT
  logic        commit;
  logic [15:0] position;
  logic [31:0] phase_average;

  assign commit        = target_enable & ~target_written;
  assign position      = 16'(({1'b0, position_a_q} + {1'b0, position_b_q}) >> 1);
  assign phase_average = 32'(({extended_a_q[31], extended_a_q} + {extended_b_q[31], extended_b_q}) >> 1);

  assign result_valid           = (state_q == COMMIT) & commit & ~result_full;
  assign result_data            = {target, ~target_valid, 2'b00, sequence_number, position, phase_average};
  assign target_update          = result_valid;
  assign target_update_centre_a = position_a_q;
  assign target_update_centre_b = position_b_q;
  assign target_select          = target;

  // STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (results_valid) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = ROTATE;
      end
      ROTATE: begin
        if (cordic_done) begin
          state_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if ((bin_index == 2'd0) || (bin_index == 2'd3)) begin
          state_next = DOUBLE;
        end else if (last_lane) begin
          state_next = IDLE;
        end else begin
          state_next = LOAD;
        end
      end
      DOUBLE: begin
        if (bin_index == 2'd3) begin
          state_next = ABSOLUTE;
        end else if (last_lane) begin
          state_next = IDLE;
        end else begin
          state_next = LOAD;
        end
      end
      ABSOLUTE: begin
        state_next = DIVIDE;
      end
      DIVIDE: begin
        if ((step_q == 3'd6) && laser_b) begin
          state_next = READ_A;
        end else if (step_q == 3'd6) begin
          state_next = STORE;
        end
      end
      READ_A: begin
        state_next = READ_B;
      end
      READ_B: begin
        state_next = UNWRAP_A;
      end
      UNWRAP_A: begin
        state_next = UNWRAP_B;
      end
      UNWRAP_B: begin
        state_next = COMMIT;
      end
      COMMIT: begin
        if (!commit && last_lane) begin
          state_next = IDLE;
        end else if (!commit) begin
          state_next = LOAD;
        end else if (!result_full) begin
          state_next = WRITE_A;
        end
      end
      WRITE_A: begin
        state_next = WRITE_B;
      end
      STORE,
      WRITE_B: begin
        if (last_lane) begin
          state_next = IDLE;
        end else begin
          state_next = LOAD;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q         <= IDLE;
      channel_q       <= 2'd0;
      bin_q           <= 6'd0;
      lane_q          <= 3'd0;
      results_taken_q <= 1'b0;
    end else begin
      state_q         <= state_next;
      results_taken_q <= (state_q == LOAD) & last_lane;
      if (state_q == IDLE) begin
        channel_q <= results_channel;
        bin_q     <= 6'(LANES * results_pass);
        lane_q    <= 3'd0;
      end else if ((state_next == LOAD) && (state_q != LOAD)) begin
        bin_q  <= bin_q + 6'd1;
        lane_q <= lane_q + 3'd1;
      end
    end
  end

  assign results_taken = results_taken_q;
  assign trk_wake      = (state_q != IDLE);

  // DATAPATH
  always_ff @(posedge clock) begin
    case (state_q)
      ACCUMULATE: begin
        den_q <= ((bin_index == 2'd0) ? 27'd0 : den_q) + {2'd0, magnitude};
        num_q <= num_base + num_term;
        if ((bin_index == 2'd0) || (magnitude > best_magnitude_q)) begin
          best_magnitude_q <= magnitude;
          best_phase_q     <= phase;
          best_odd_q       <= bin_index[0];
        end
      end
      DOUBLE: begin
        num_q <= num_q + num_double;
      end
      ABSOLUTE: begin
        num_q      <= num_q[28] ? -num_q : num_q;
        negative_q <= num_q[28];
        zero_q     <= (den_q == 27'd0);
        step_q     <= 3'd0;
      end
      DIVIDE: begin
        step_q     <= step_q + 3'd1;
        quotient_q <= {quotient_q[5:0], ~trial[29]};
        if (!trial[29]) begin
          num_q <= trial[28:0] << 1;
        end else begin
          num_q <= num_q << 1;
        end
      end
      READ_A: begin
        phase_a_q    <= store_phase_q[target];
        position_a_q <= target_centre_a + {{8{store_offset_q[target][7]}}, store_offset_q[target]};
      end
      READ_B: begin
        position_b_q <= target_centre_b + {{8{offset[7]}}, offset};
        best_phase_q <= peak_phase;
      end
      UNWRAP_A: begin
        extended_a_q <= unwrapped;
      end
      UNWRAP_B: begin
        extended_b_q <= unwrapped;
      end
      default: begin
      end
    endcase
  end

  // HISTORY PORT
  // Requests leave from registers. Read data is taken two cycles after the
  // request cycle, from the capture register beside the macro.
  logic       history_request_q;
  logic       history_write_q;
  logic [9:0] history_address_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history_request_q <= 1'b0;
      history_write_q   <= 1'b0;
      history_address_q <= 10'd0;
    end else begin
      history_request_q <= 1'b0;
      history_write_q   <= 1'b0;
      case (state_next)
        READ_A: begin
          history_request_q <= 1'b1;
          history_address_q <= {1'b0, target, previous_slot};
        end
        READ_B: begin
          history_request_q <= 1'b1;
          history_address_q <= {1'b1, target, previous_slot};
        end
        WRITE_A: begin
          history_request_q <= 1'b1;
          history_write_q   <= 1'b1;
          history_address_q <= {1'b0, target, slot};
        end
        WRITE_B: begin
          history_request_q <= 1'b1;
          history_write_q   <= 1'b1;
          history_address_q <= {1'b1, target, slot};
        end
        default: begin
        end
      endcase
    end
  end

  assign history_request    = history_request_q;
  assign history_write      = history_write_q;
  assign history_address    = history_address_q;
  assign history_write_data = history_address_q[9] ? extended_b_q : extended_a_q;

endmodule
