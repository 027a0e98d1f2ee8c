// Trigger handling, buffer set ownership and drop counters for the front region.
module sweep_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        run,
  input  logic        trigger_pulse,
  input  logic        adc_reset_core,
  input  logic        points_done_a,
  input  logic        points_done_b,
  input  logic [1:0]  set_release,
  output logic        record_enable,
  output logic        record_set,
  output logic        record_start,
  output logic        fifo_flush,
  output logic        recording,
  output logic [1:0]  set_full,
  output logic        set_oldest,
  output logic [15:0] drop_short,
  output logic [15:0] drop_busy,
  output logic [15:0] drop_stop,
  output logic [15:0] drop_adc_reset,
  output logic        front_wake
);

  logic        run_seen_q;
  logic        recording_q;
  logic        record_set_q;
  logic        record_start_q;
  logic [1:0]  set_full_q;
  logic        set_oldest_q;
  logic [1:0]  release_seen_q;
  logic [15:0] drop_short_q;
  logic [15:0] drop_busy_q;
  logic [15:0] drop_stop_q;
  logic [15:0] drop_adc_reset_q;

  logic [1:0] release_pending;
  logic       complete;
  logic       stop_adc_reset;
  logic       stop_run;
  logic       trigger;
  logic       cut_short;
  logic [1:0] full_next;
  logic [1:0] free_next;
  logic       start;
  logic       start_set;

  // EVENTS
  // A pair is complete once both lasers hold 1,024 points. A complete pair is
  // never dropped, even when a trigger or a stop arrives in the same cycle. The
  // done flags still show the previous pair in the start cycle.
  assign release_pending = set_release ^ release_seen_q;
  assign complete        = recording_q & ~record_start_q & points_done_a & points_done_b;
  assign stop_adc_reset  = recording_q & ~complete & adc_reset_core;
  assign stop_run        = recording_q & ~complete & ~adc_reset_core & ~run;
  assign trigger         = trigger_pulse & run & ~adc_reset_core;
  assign cut_short       = trigger & recording_q & ~complete;

  // SET STATES
  always_comb begin
    full_next = set_full_q & ~release_pending;
    if (complete) begin
      full_next[record_set_q] = 1'b1;
    end
  end

  always_comb begin
    free_next = ~full_next;
    if (recording_q & ~complete & ~trigger) begin
      free_next[record_set_q] = 1'b0;
    end
  end

  assign start     = trigger & (|free_next);
  assign start_set = ~free_next[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recording_q    <= 1'b0;
      record_set_q   <= 1'b0;
      record_start_q <= 1'b0;
      set_full_q     <= 2'b00;
      set_oldest_q   <= 1'b0;
      release_seen_q <= 2'b00;
      run_seen_q     <= 1'b0;
    end else begin
      record_start_q <= start;
      release_seen_q <= set_release;
      run_seen_q     <= run;
      set_full_q     <= full_next;

      if (start) begin
        recording_q  <= 1'b1;
        record_set_q <= start_set;
      end else if (complete | stop_adc_reset | stop_run) begin
        recording_q <= 1'b0;
      end

      // Oldest full set
      if (complete & ~set_full_q[~record_set_q]) begin
        set_oldest_q <= record_set_q;
      end else if (release_pending[set_oldest_q]) begin
        set_oldest_q <= ~set_oldest_q;
      end
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_short_q     <= 16'd0;
      drop_busy_q      <= 16'd0;
      drop_stop_q      <= 16'd0;
      drop_adc_reset_q <= 16'd0;
    end else begin
      if (cut_short) begin
        drop_short_q <= drop_short_q + 16'd1;
      end
      if (trigger & ~start) begin
        drop_busy_q <= drop_busy_q + 16'd1;
      end
      if (stop_run) begin
        drop_stop_q <= drop_stop_q + 16'd1;
      end
      if (stop_adc_reset) begin
        drop_adc_reset_q <= drop_adc_reset_q + 16'd1;
      end
    end
  end

  // OUTPUTS
  // Recording begins with the start pulse, which also clears the resamplers'
  // pipelines, so no crossing from before the trigger reaches the new set.
  assign record_enable  = recording_q;
  assign record_set     = record_set_q;
  assign record_start   = record_start_q;
  assign recording      = recording_q;
  assign set_full       = set_full_q;
  assign set_oldest     = set_oldest_q;
  assign drop_short     = drop_short_q;
  assign drop_busy      = drop_busy_q;
  assign drop_stop      = drop_stop_q;
  assign drop_adc_reset = drop_adc_reset_q;
  assign fifo_flush     = adc_reset_core | (run & ~run_seen_q);
  assign front_wake     = run | recording_q | (run ^ run_seen_q) | (|release_pending);

endmodule
