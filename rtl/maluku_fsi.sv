// Absolute-distance processor for a two-laser frequency-scanned interferometer.
module maluku_fsi #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [83:0] adc_data,
  input  logic        adc_frame,
  input  logic        sweep_trigger,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // CLOCKS AND RESETS
  logic clock_front;
  logic clock_buf;
  logic clock_lane;
  logic clock_trk;
  logic core_reset_n;
  logic trigger_pulse;
  logic host_request_toggle;
  logic host_request_sync;
  logic host_ack;
  logic adc_reset_core;
  logic fab_reset_core;
  logic front_wake;
  logic buf_wake;
  logic lane_wake;
  logic trk_wake;

  logic clock_adc_gated;
  logic adc_reset_n;
  logic core_reset_adc;
  logic run_adc;
  logic adc_gate_enable_q;
  logic core_reset_fab;

  // FRONT
  logic        sample_valid;
  logic [83:0] sample;
  logic [5:0]  fifo_not_empty;
  logic [13:0] fifo_data [6];
  logic        fifo_pop;
  logic        fifo_flush;
  logic [5:0]  dc_valid;
  logic [15:0] dc_data [6];

  logic        record_enable;
  logic        record_set;
  logic        record_start;
  logic        recording;
  logic [1:0]  set_full;
  logic        set_oldest;
  logic [1:0]  set_release;
  logic [15:0] drop_short;
  logic [15:0] drop_busy;
  logic [15:0] drop_stop;
  logic [15:0] drop_adc_reset;

  logic        point_valid_a;
  logic        point_set_a;
  logic [9:0]  point_index_a;
  logic [15:0] point_fiber1_a;
  logic [15:0] point_fiber2_a;
  logic        points_done_a;
  logic        point_wake_a;
  logic        point_valid_b;
  logic        point_set_b;
  logic [9:0]  point_index_b;
  logic [15:0] point_fiber1_b;
  logic [15:0] point_fiber2_b;
  logic        points_done_b;
  logic        point_wake_b;

  // SWEEP BUFFER AND LANES
  logic        read_enable;
  logic        read_set;
  logic [1:0]  read_channel;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        read_data_valid;
  logic        buffer_wake;
  logic        lane_buf_wake;
  logic        lane_trk_wake;

  logic [5:0]          centre_select;
  logic [15:0]         centre;
  logic                pair_start;
  logic [15:0]         pair_seq;
  logic [19:0]         lane_cycles;
  logic                lanes_busy;
  logic                results_valid;
  logic [1:0]          results_channel;
  logic [3:0]          results_pass;
  logic [LANES*24-1:0] results_i;
  logic [LANES*24-1:0] results_q;
  logic                results_taken;

  // TRACKER AND HOST
  logic [4:0]  target_select;
  logic        target_enable;
  logic [15:0] target_centre_a;
  logic [15:0] target_centre_b;
  logic        target_valid;
  logic        target_written;
  logic        target_update;
  logic [15:0] target_update_centre_a;
  logic [15:0] target_update_centre_b;
  logic        tracker_wake;

  logic        history_request;
  logic        history_write;
  logic [9:0]  history_address;
  logic [31:0] history_write_data;
  logic [31:0] history_read_data;
  logic        host_history_request;
  logic [9:0]  host_history_address;
  logic        host_history_done;
  logic [31:0] host_history_data;

  logic        result_valid;
  logic [63:0] result_data;
  logic        result_full;
  logic [15:0] drop_result;
  logic [15:0] result_count;

  logic        target_host_write;
  logic        target_host_ready;
  logic [4:0]  target_host_index;
  logic        target_host_word;
  logic [16:0] target_host_data;
  logic [31:0] target_host_read_a;
  logic [31:0] target_host_read_b;

  logic        run;
  logic        register_request;
  logic        register_write;
  logic [10:0] register_address;
  logic [16:0] register_write_data;
  logic        register_done;
  logic [31:0] register_read_data;

  logic        bridge_request;
  logic        bridge_write;
  logic [10:0] bridge_address;
  logic [16:0] bridge_write_data;
  logic        bridge_busy;
  logic [31:0] bridge_read_data;

  // CLK_CORE TRUNK
  assign buf_wake = buffer_wake | point_wake_a | point_wake_b | lane_buf_wake;
  assign trk_wake = lane_trk_wake | tracker_wake;

  clock_control u_clock_control (
    .clock_core          (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_adc_n           (rst_adc_n),
    .rst_fab_n           (rst_fab_n),
    .sweep_trigger       (sweep_trigger),
    .test_mode           (test_mode),
    .host_request_toggle (host_request_toggle),
    .host_ack            (host_ack),
    .adc_gate_open       (adc_gate_enable_q),
    .front_wake          (front_wake),
    .buf_wake            (buf_wake),
    .lane_wake           (lane_wake),
    .trk_wake            (trk_wake),
    .clock_front         (clock_front),
    .clock_buf           (clock_buf),
    .clock_lane          (clock_lane),
    .clock_trk           (clock_trk),
    .core_reset_n        (core_reset_n),
    .trigger_pulse       (trigger_pulse),
    .host_request_sync   (host_request_sync),
    .adc_reset_core      (adc_reset_core),
    .fab_reset_core      (fab_reset_core)
  );

  // CLK_ADC GATE AND RESETS
  reset_sync u_reset_sync_adc (
    .clock       (clk_adc),
    .reset_in_n  (rst_adc_n),
    .test_mode   (test_mode),
    .reset_out_n (adc_reset_n)
  );

  // The core reset acts in clk_adc as a synchronous clear of the FIFO write pointers
  sync_bit #(
    .USE_RESET (1'b0),
    .BYPASS    (1'b1)
  ) u_sync_core_reset_adc (
    .clock     (clk_adc),
    .reset_n   (1'b1),
    .data_in   (~rst_core_n),
    .test_mode (test_mode),
    .data_out  (core_reset_adc)
  );

  sync_bit u_sync_run_adc (
    .clock     (clk_adc),
    .reset_n   (adc_reset_n),
    .data_in   (run),
    .test_mode (1'b0),
    .data_out  (run_adc)
  );

  // The gate stays open during the ADC reset, so that a core reset asserted at
  // the same time can still clear the FIFO write pointers.
  always_ff @(posedge clk_adc or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      adc_gate_enable_q <= 1'b1;
    end else begin
      adc_gate_enable_q <= run_adc | core_reset_adc;
    end
  end

  clock_gate u_cg_adc (
    .clock       (clk_adc),
    .enable      (adc_gate_enable_q),
    .test_enable (test_mode),
    .gated_clock (clock_adc_gated)
  );

  // CLK_FAB RESET
  // The core reset acts in clk_fab as a synchronous clear of the bridge and FIFO pointers
  sync_bit #(
    .USE_RESET (1'b0),
    .BYPASS    (1'b1)
  ) u_sync_core_reset_fab (
    .clock     (clk_fab),
    .reset_n   (1'b1),
    .data_in   (~rst_core_n),
    .test_mode (test_mode),
    .data_out  (core_reset_fab)
  );

  // ADC FRONT
  adc_capture u_adc_capture (
    .clock        (clock_adc_gated),
    .reset_n      (adc_reset_n),
    .core_reset   (core_reset_adc),
    .adc_data     (adc_data),
    .adc_frame    (adc_frame),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  assign fifo_pop = (&fifo_not_empty) & ~fifo_flush;

  adc_fifo u_adc_fifo_0 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[13:0]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[0]),
    .not_empty   (fifo_not_empty[0])
  );

  adc_fifo u_adc_fifo_1 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[27:14]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[1]),
    .not_empty   (fifo_not_empty[1])
  );

  adc_fifo u_adc_fifo_2 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[41:28]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[2]),
    .not_empty   (fifo_not_empty[2])
  );

  adc_fifo u_adc_fifo_3 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[55:42]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[3]),
    .not_empty   (fifo_not_empty[3])
  );

  adc_fifo u_adc_fifo_4 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[69:56]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[4]),
    .not_empty   (fifo_not_empty[4])
  );

  adc_fifo u_adc_fifo_5 (
    .clock_write (clock_adc_gated),
    .write_clear (core_reset_adc),
    .write_valid (sample_valid),
    .write_data  (sample[83:70]),
    .clock_read  (clock_front),
    .reset_n     (core_reset_n),
    .pop         (fifo_pop),
    .drain       (fifo_flush),
    .read_data   (fifo_data[5]),
    .not_empty   (fifo_not_empty[5])
  );

  dc_remove u_dc_remove_0 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[0]),
    .out_valid (dc_valid[0]),
    .out_data  (dc_data[0])
  );

  dc_remove u_dc_remove_1 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[1]),
    .out_valid (dc_valid[1]),
    .out_data  (dc_data[1])
  );

  dc_remove u_dc_remove_2 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[2]),
    .out_valid (dc_valid[2]),
    .out_data  (dc_data[2])
  );

  dc_remove u_dc_remove_3 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[3]),
    .out_valid (dc_valid[3]),
    .out_data  (dc_data[3])
  );

  dc_remove u_dc_remove_4 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[4]),
    .out_valid (dc_valid[4]),
    .out_data  (dc_data[4])
  );

  dc_remove u_dc_remove_5 (
    .clock     (clock_front),
    .reset_n   (core_reset_n),
    .in_valid  (fifo_pop),
    .in_data   (fifo_data[5]),
    .out_valid (dc_valid[5]),
    .out_data  (dc_data[5])
  );

  resampler u_resampler_a (
    .clock          (clock_front),
    .reset_n        (core_reset_n),
    .sample_valid   (dc_valid[0]),
    .reference_data (dc_data[0]),
    .fiber1_data    (dc_data[1]),
    .fiber2_data    (dc_data[2]),
    .record_enable  (record_enable),
    .record_set     (record_set),
    .record_start   (record_start),
    .point_valid    (point_valid_a),
    .point_set      (point_set_a),
    .point_index    (point_index_a),
    .point_fiber1   (point_fiber1_a),
    .point_fiber2   (point_fiber2_a),
    .points_done    (points_done_a),
    .point_wake     (point_wake_a)
  );

  resampler u_resampler_b (
    .clock          (clock_front),
    .reset_n        (core_reset_n),
    .sample_valid   (dc_valid[3]),
    .reference_data (dc_data[3]),
    .fiber1_data    (dc_data[4]),
    .fiber2_data    (dc_data[5]),
    .record_enable  (record_enable),
    .record_set     (record_set),
    .record_start   (record_start),
    .point_valid    (point_valid_b),
    .point_set      (point_set_b),
    .point_index    (point_index_b),
    .point_fiber1   (point_fiber1_b),
    .point_fiber2   (point_fiber2_b),
    .points_done    (points_done_b),
    .point_wake     (point_wake_b)
  );

  sweep_control u_sweep_control (
    .clock          (clock_front),
    .reset_n        (core_reset_n),
    .run            (run),
    .trigger_pulse  (trigger_pulse),
    .adc_reset_core (adc_reset_core),
    .points_done_a  (points_done_a),
    .points_done_b  (points_done_b),
    .set_release    (set_release),
    .record_enable  (record_enable),
    .record_set     (record_set),
    .record_start   (record_start),
    .fifo_flush     (fifo_flush),
    .recording      (recording),
    .set_full       (set_full),
    .set_oldest     (set_oldest),
    .drop_short     (drop_short),
    .drop_busy      (drop_busy),
    .drop_stop      (drop_stop),
    .drop_adc_reset (drop_adc_reset),
    .front_wake     (front_wake)
  );

  // SWEEP BUFFER
  sweep_buffer u_sweep_buffer (
    .clock           (clock_buf),
    .reset_n         (core_reset_n),
    .point_valid_a   (point_valid_a),
    .point_set_a     (point_set_a),
    .point_index_a   (point_index_a),
    .point_fiber1_a  (point_fiber1_a),
    .point_fiber2_a  (point_fiber2_a),
    .point_valid_b   (point_valid_b),
    .point_set_b     (point_set_b),
    .point_index_b   (point_index_b),
    .point_fiber1_b  (point_fiber1_b),
    .point_fiber2_b  (point_fiber2_b),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .read_channel    (read_channel),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .buffer_wake     (buffer_wake)
  );

  // LANES
  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clock           (clock_lane),
    .reset_n         (core_reset_n),
    .set_full        (set_full),
    .set_oldest      (set_oldest),
    .set_release     (set_release),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .read_channel    (read_channel),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .centre_select   (centre_select),
    .centre          (centre),
    .pair_start      (pair_start),
    .pair_seq        (pair_seq),
    .lane_cycles     (lane_cycles),
    .results_valid   (results_valid),
    .results_channel (results_channel),
    .results_pass    (results_pass),
    .results_i       (results_i),
    .results_q       (results_q),
    .results_taken   (results_taken),
    .tracker_busy    (tracker_wake),
    .lanes_busy      (lanes_busy),
    .lane_wake       (lane_wake),
    .buf_wake        (lane_buf_wake),
    .trk_wake        (lane_trk_wake)
  );

  // TRACKER
  tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clock                  (clock_trk),
    .reset_n                (core_reset_n),
    .results_valid          (results_valid),
    .results_channel        (results_channel),
    .results_pass           (results_pass),
    .results_i              (results_i),
    .results_q              (results_q),
    .results_taken          (results_taken),
    .pair_seq               (pair_seq[7:0]),
    .target_select          (target_select),
    .target_enable          (target_enable),
    .target_centre_a        (target_centre_a),
    .target_centre_b        (target_centre_b),
    .target_valid           (target_valid),
    .target_written         (target_written),
    .target_update          (target_update),
    .target_update_centre_a (target_update_centre_a),
    .target_update_centre_b (target_update_centre_b),
    .history_request        (history_request),
    .history_write          (history_write),
    .history_address        (history_address),
    .history_write_data     (history_write_data),
    .history_read_data      (history_read_data),
    .result_valid           (result_valid),
    .result_data            (result_data),
    .result_full            (result_full),
    .trk_wake               (tracker_wake)
  );

  phase_history u_phase_history (
    .clock        (clock_trk),
    .reset_n      (core_reset_n),
    .request      (history_request),
    .write        (history_write),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data),
    .host_request (host_history_request),
    .host_address (host_history_address),
    .host_done    (host_history_done),
    .host_data    (host_history_data)
  );

  target_table u_target_table (
    .clock           (clock_trk),
    .reset_n         (core_reset_n),
    .host_write      (target_host_write),
    .host_ready      (target_host_ready),
    .host_index      (target_host_index),
    .host_word       (target_host_word),
    .host_data       (target_host_data),
    .host_read_a     (target_host_read_a),
    .host_read_b     (target_host_read_b),
    .target_select   (target_select),
    .target_enable   (target_enable),
    .target_centre_a (target_centre_a),
    .target_centre_b (target_centre_b),
    .target_valid    (target_valid),
    .target_written  (target_written),
    .update          (target_update),
    .update_centre_a (target_update_centre_a),
    .update_centre_b (target_update_centre_b),
    .centre_select   (centre_select),
    .centre          (centre),
    .pair_start      (pair_start)
  );

  // HOST SIDE
  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clock           (clock_trk),
    .reset_n         (core_reset_n),
    .request         (register_request),
    .write           (register_write),
    .word_address    (register_address),
    .write_data      (register_write_data),
    .done            (register_done),
    .read_data       (register_read_data),
    .run             (run),
    .recording       (recording),
    .set_full        (set_full),
    .lanes_busy      (lanes_busy),
    .sweep_seq       (pair_seq),
    .drop_short      (drop_short),
    .drop_busy       (drop_busy),
    .drop_stop       (drop_stop),
    .drop_adc_reset  (drop_adc_reset),
    .drop_result     (drop_result),
    .lane_cycles     (lane_cycles),
    .result_count    (result_count),
    .target_write    (target_host_write),
    .target_ready    (target_host_ready),
    .target_index    (target_host_index),
    .target_word     (target_host_word),
    .target_data     (target_host_data),
    .target_read_a   (target_host_read_a),
    .target_read_b   (target_host_read_b),
    .history_request (host_history_request),
    .history_address (host_history_address),
    .history_done    (host_history_done),
    .history_data    (host_history_data)
  );

  host_bridge u_host_bridge (
    .clock_fab       (clk_fab),
    .core_reset_fab  (core_reset_fab),
    .fab_request     (bridge_request),
    .fab_write       (bridge_write),
    .fab_address     (bridge_address),
    .fab_write_data  (bridge_write_data),
    .fab_busy        (bridge_busy),
    .fab_read_data   (bridge_read_data),
    .request_toggle  (host_request_toggle),
    .clock_core      (clock_trk),
    .core_reset_n    (core_reset_n),
    .request_sync    (host_request_sync),
    .ack             (host_ack),
    .core_request    (register_request),
    .core_write      (register_write),
    .core_address    (register_address),
    .core_write_data (register_write_data),
    .core_done       (register_done),
    .core_read_data  (register_read_data)
  );

  ahb_slave u_ahb_slave (
    .clock           (clk_fab),
    .reset_n         (rst_fab_n),
    .core_reset_fab  (core_reset_fab),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[12:2]),
    .ahb_htrans      (ahb_htrans[1]),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata_used ({ahb_hwdata[31], ahb_hwdata[15:0]}),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (bridge_request),
    .write           (bridge_write),
    .address         (bridge_address),
    .write_data      (bridge_write_data),
    .busy            (bridge_busy),
    .read_data       (bridge_read_data)
  );

  result_fifo u_result_fifo (
    .clock_write    (clock_trk),
    .reset_n        (core_reset_n),
    .fab_reset_core (fab_reset_core),
    .write_valid    (result_valid),
    .write_data     (result_data),
    .full           (result_full),
    .drop_result    (drop_result),
    .result_count   (result_count),
    .clock_read     (clk_fab),
    .reset_fab_n    (rst_fab_n),
    .core_reset_fab (core_reset_fab),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  // SCAN
  // Chains are stitched in the flow, so the RTL only holds the ports
  assign scan_out = 12'b0;

endmodule
