// Zoom lanes with their pass sequencer, sweep buffer reads and result hand-off.
module lane_array #(
  parameter int LANES = 6
) (
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic [1:0]             set_full,
  input  logic                   set_oldest,
  output logic [1:0]             set_release,

  output logic                   read_enable,
  output logic                   read_set,
  output logic [1:0]             read_channel,
  output logic [8:0]             read_address,
  input  logic [31:0]            read_data,
  input  logic                   read_data_valid,

  output logic [5:0]             centre_select,
  input  logic [15:0]            centre,
  output logic                   pair_start,

  output logic                   results_valid,
  output logic [1:0]             results_channel,
  output logic [3:0]             results_pass,
  output logic [LANES*24-1:0]    results_i,
  output logic [LANES*24-1:0]    results_q,
  input  logic                   results_taken,
  input  logic                   tracker_busy,

  output logic [15:0]            pair_seq,
  output logic [19:0]            lane_cycles,
  output logic                   lanes_busy,

  output logic                   lane_wake,
  output logic                   buf_wake,
  output logic                   trk_wake
);

  localparam int PASSES    = (64 + LANES - 1) / LANES;
  localparam int LAST_PASS = PASSES - 1;
  localparam int LOAD_BINS = PASSES * LANES;
  localparam int LOAD_WORD = 8;   // loads for the next pass start at this word

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    START,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        set_q;
  logic [1:0]  channel_q;
  logic [3:0]  pass_q;
  logic        pass_active_q;
  logic        pass_due_q;
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic [1:0]  set_release_q;
  logic        released_q;                // the drained set has been seen free
  logic [15:0] pair_seq_q;
  logic        results_valid_q;
  logic        unmoved_q;
  logic        move_wait_q;

  // READ CADENCE
  // One word every second cycle, so a pass of 512 words lasts 1,024 cycles.
  logic issue;
  logic end_of_pass;
  logic last_pass_of_pair;
  logic pair_done;

  assign issue             = pass_active_q & ~read_enable_q;
  assign end_of_pass       = read_enable_q & (read_address_q == 9'd511);
  assign last_pass_of_pair = (channel_q == 2'd3) & (pass_q == 4'(LAST_PASS));
  assign pair_done         = end_of_pass & last_pass_of_pair;

  // PASS START
  // A pass may start while the previous one drains only if the result registers
  // are free, so that the previous pass moves out before this one accumulates.
  logic load_busy;
  logic start_request;
  logic start_blocked;
  logic start_pass;

  assign start_request = (end_of_pass & ~last_pass_of_pair) | pass_due_q;
  assign start_blocked = results_valid_q & (unmoved_q | end_of_pass);
  assign start_pass    = start_request & ~start_blocked & ~load_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_active_q <= 1'b0;
      pass_due_q    <= 1'b0;
      pass_q        <= 4'(LAST_PASS);
      channel_q     <= 2'd3;
    end else begin
      if (issue & (read_address_q == 9'd510)) begin
        pass_active_q <= 1'b0;
      end else if (start_pass) begin
        pass_active_q <= 1'b1;
      end

      if (state_q == START) begin
        pass_due_q <= 1'b1;
      end else begin
        pass_due_q <= start_request & ~start_pass;
      end

      if (start_pass) begin
        if (pass_q == 4'(LAST_PASS)) begin
          pass_q    <= 4'd0;
          channel_q <= channel_q + 2'd1;
        end else begin
          pass_q <= pass_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable_q  <= 1'b0;
      read_address_q <= 9'd511;
    end else begin
      read_enable_q <= issue;
      if (issue) begin
        read_address_q <= read_address_q + 9'd1;
      end
    end
  end

  assign read_enable  = read_enable_q;
  assign read_address = read_address_q;
  assign read_channel = channel_q;
  assign read_set     = set_q;

  // PAIR SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q       <= IDLE;
      set_q         <= 1'b0;
      set_release_q <= 2'b00;
      released_q    <= 1'b0;
      pair_seq_q    <= 16'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (set_full != 2'b00) begin
            state_q <= ARM;
            set_q   <= (set_full == 2'b11) ? set_oldest : set_full[1];
          end
        end
        ARM: begin
          state_q <= START;
        end
        START: begin
          state_q    <= RUN;
          pair_seq_q <= pair_seq_q + 16'd1;
        end
        RUN: begin
          if (pair_done) begin
            state_q              <= DRAIN;
            set_release_q[set_q] <= ~set_release_q[set_q];
            released_q           <= 1'b0;
          end
        end
        // While results are held back, a trigger can record a whole new pair into
        // the released set, so the set is waited for only until it is seen free once.
        DRAIN: begin
          if (!set_full[set_q]) begin
            released_q <= 1'b1;
          end
          if ((released_q || !set_full[set_q]) && !unmoved_q && !results_valid_q && !tracker_busy) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign pair_start  = (state_q == START);
  assign pair_seq    = pair_seq_q;
  assign set_release = set_release_q;
  assign lanes_busy  = (state_q != IDLE);

  // CENTRE LOADING
  // Bins run on across passes within a channel, so one counter gives the target
  // and bin of every lane. The two spare bins of the last pass load harmless words.
  logic [6:0]       load_bin_q;
  logic [1:0]       load_channel_q;
  logic             load_active_q;
  logic [LANES-1:0] load_lane_q;
  logic             select_valid_q;
  logic [5:0]       select_target_q;
  logic [1:0]       select_bin_q;
  logic [LANES-1:0] select_lane_q;
  logic [15:0]      frequency_next_q;
  logic [LANES-1:0] frequency_load_q;
  logic             load_go;
  logic [15:0]      bin_offset;

  assign load_go = (state_q == START) | (issue & (read_address_q == 9'(LOAD_WORD - 1)) & ~last_pass_of_pair);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_active_q    <= 1'b0;
      load_lane_q      <= '0;
      load_bin_q       <= 7'd0;
      load_channel_q   <= 2'd0;
      select_valid_q   <= 1'b0;
      select_target_q  <= 6'd0;
      frequency_load_q <= '0;
    end else begin
      if (load_go) begin
        load_active_q <= 1'b1;
        load_lane_q   <= {{(LANES - 1){1'b0}}, 1'b1};
      end else if (load_active_q) begin
        load_lane_q <= load_lane_q << 1;
        if (load_lane_q[LANES-1]) begin
          load_active_q <= 1'b0;
        end
      end

      if (load_active_q) begin
        if (load_bin_q == 7'(LOAD_BINS - 1)) begin
          load_bin_q     <= 7'd0;
          load_channel_q <= load_channel_q + 2'd1;
        end else begin
          load_bin_q <= load_bin_q + 7'd1;
        end
      end

      select_valid_q   <= load_active_q;
      frequency_load_q <= select_valid_q ? select_lane_q : '0;
      if (load_active_q) begin
        select_target_q <= {load_channel_q, load_bin_q[5:2]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load_active_q) begin
      select_bin_q    <= load_bin_q[1:0];
      select_lane_q   <= load_lane_q;
    end
  end

  always_comb begin
    case (select_bin_q)
      2'd0: bin_offset = 16'hffa0;   // -96
      2'd1: bin_offset = 16'hffe0;   // -32
      2'd2: bin_offset = 16'h0020;   // +32
      2'd3: bin_offset = 16'h0060;   // +96
    endcase
  end

  always_ff @(posedge clock) begin
    if (select_valid_q) begin
      frequency_next_q <= centre + bin_offset;
    end
  end

  assign centre_select = select_target_q;
  assign load_busy     = load_active_q | select_valid_q | (frequency_load_q != '0);

  // READ DATA PIPELINE
  // The first and last word flags follow read_enable for the three cycles the
  // buffer takes. The odd point of a word is held one cycle and broadcast after
  // the even point.
  logic [2:0]  word_first_q;
  logic [2:0]  word_last_q;
  logic        broadcast_valid_q;
  logic        broadcast_start_q;
  logic        broadcast_end_q;
  logic [15:0] broadcast_point_q;
  logic        odd_pending_q;
  logic        odd_last_q;
  logic [15:0] odd_point_q;
  logic [4:0]  end_delay_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_first_q      <= 3'd0;
      word_last_q       <= 3'd0;
      broadcast_valid_q <= 1'b0;
      broadcast_start_q <= 1'b0;
      broadcast_end_q   <= 1'b0;
      odd_pending_q     <= 1'b0;
      odd_last_q        <= 1'b0;
      end_delay_q       <= 5'd0;
    end else begin
      word_first_q      <= {word_first_q[1:0], read_enable_q & (read_address_q == 9'd0)};
      word_last_q       <= {word_last_q[1:0], end_of_pass};
      broadcast_valid_q <= read_data_valid | odd_pending_q;
      broadcast_start_q <= word_first_q[2];
      broadcast_end_q   <= odd_pending_q & odd_last_q;
      odd_pending_q     <= read_data_valid;
      odd_last_q        <= word_last_q[2];
      end_delay_q       <= {end_delay_q[3:0], broadcast_end_q};
    end
  end

  always_ff @(posedge clock) begin
    if (read_data_valid) begin
      broadcast_point_q <= read_data[15:0];
      odd_point_q       <= read_data[31:16];
    end else if (odd_pending_q) begin
      broadcast_point_q <= odd_point_q;
    end
  end

  // LANES
  logic result_load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zoom_lane u_lane (
      .clock          (clock),
      .reset_n        (reset_n),
      .point_valid    (broadcast_valid_q),
      .point          (broadcast_point_q),
      .pass_start     (broadcast_start_q),
      .frequency_next (frequency_next_q),
      .frequency_load (frequency_load_q[lane]),
      .result_load    (result_load),
      .result_i       (results_i[lane*24 +: 24]),
      .result_q       (results_q[lane*24 +: 24])
    );
  end

  // RESULT HAND-OFF
  // The last accumulate of a pass lands five cycles after its last broadcast.
  // If the tracker still holds the previous pass, the sums wait in the accumulators.
  logic       move_due;
  logic [1:0] end_channel_q;
  logic [3:0] end_pass_q;
  logic [1:0] results_channel_q;
  logic [3:0] results_pass_q;

  assign move_due    = end_delay_q[4] | move_wait_q;
  assign result_load = move_due & ~results_valid_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      results_valid_q   <= 1'b0;
      unmoved_q         <= 1'b0;
      move_wait_q       <= 1'b0;
      end_channel_q     <= 2'd0;
      end_pass_q        <= 4'd0;
      results_channel_q <= 2'd0;
      results_pass_q    <= 4'd0;
    end else begin
      if (result_load) begin
        results_valid_q <= 1'b1;
      end else if (results_taken) begin
        results_valid_q <= 1'b0;
      end

      if (end_of_pass) begin
        unmoved_q     <= 1'b1;
        end_channel_q <= channel_q;
        end_pass_q    <= pass_q;
      end else if (result_load) begin
        unmoved_q <= 1'b0;
      end

      move_wait_q <= move_due & results_valid_q;

      if (result_load) begin
        results_channel_q <= end_channel_q;
        results_pass_q    <= end_pass_q;
      end
    end
  end

  assign results_valid   = results_valid_q;
  assign results_channel = results_channel_q;
  assign results_pass    = results_pass_q;

  // LANE CYCLES
  // Counted from the first read of a pair to the move of its last pass, both
  // cycles included.
  logic [19:0] cycle_count_q;
  logic [19:0] lane_cycles_q;
  logic        first_read;
  logic        last_move;

  assign first_read = issue & (read_address_q == 9'd511) & (channel_q == 2'd0) & (pass_q == 4'd0);
  assign last_move  = result_load & (end_channel_q == 2'd3) & (end_pass_q == 4'(LAST_PASS));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count_q <= 20'd0;
      lane_cycles_q <= 20'd0;
    end else begin
      if (first_read) begin
        cycle_count_q <= 20'd1;
      end else if (state_q != IDLE) begin
        cycle_count_q <= cycle_count_q + 20'd1;
      end

      if (last_move) begin
        lane_cycles_q <= cycle_count_q;
      end
    end
  end

  assign lane_cycles = lane_cycles_q;

  // WAKE TERMS
  assign lane_wake = (state_q != IDLE) | (set_full != 2'b00);
  assign buf_wake  = pass_active_q;
  assign trk_wake  = results_valid_q | (state_q == ARM) | (state_q == START);

endmodule
