// Host register map, with the target table and the phase history behind it.
module reg_file #(
  parameter int LANES = 6
) (
  input  logic        clock,              // clock_trk
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [10:0] word_address,       // haddr[12:2]
  input  logic [16:0] write_data,         // HWDATA bits 31 and 15:0
  output logic        done,
  output logic [31:0] read_data,
  output logic        run,
  input  logic        recording,
  input  logic [1:0]  set_full,
  input  logic        lanes_busy,
  input  logic [15:0] sweep_seq,
  input  logic [15:0] drop_short,
  input  logic [15:0] drop_busy,
  input  logic [15:0] drop_stop,
  input  logic [15:0] drop_adc_reset,
  input  logic [15:0] drop_result,
  input  logic [19:0] lane_cycles,
  input  logic [15:0] result_count,
  output logic        target_write,
  output logic [4:0]  target_index,
  output logic        target_word,
  output logic [16:0] target_data,
  input  logic        target_ready,
  input  logic [31:0] target_read_a,
  input  logic [31:0] target_read_b,
  output logic        history_request,
  output logic [9:0]  history_address,
  input  logic        history_done,
  input  logic [31:0] history_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4653_4901;
  localparam logic [3:0]  LANE_COUNT = 4'(LANES);

  logic        register_space;
  logic        target_space;
  logic        history_space;
  logic        history_read;
  logic        target_store;
  logic        target_wait_q;
  logic        run_q;
  logic [31:0] status;
  logic [31:0] register_data;

  // DECODE
  assign register_space = word_address[10:4] == 7'd0;
  assign target_space   = word_address[10:6] == 5'b00001;
  assign history_space  = word_address[10];
  assign history_read   = history_space & ~write;

  // CTRL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_q <= 1'b0;
    end else if (request & write & register_space & (word_address[3:0] == 4'd1)) begin
      run_q <= write_data[0];
    end
  end

  assign run = run_q;

  // TARGET TABLE AND HISTORY
  // A target write waits while the tracker updates the table. The bridge holds
  // the address and data until done.
  assign target_store    = write & target_space;
  assign target_write    = (request | target_wait_q) & target_store;
  assign target_index    = word_address[5:1];
  assign target_word     = word_address[0];
  assign target_data     = write_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      target_wait_q <= 1'b0;
    end else begin
      target_wait_q <= target_write & ~target_ready;
    end
  end

  assign history_request = request & history_read;
  assign history_address = word_address[9:0];

  // READ DATA
  assign status = {27'd0, lanes_busy, set_full, recording, run_q};

  always_comb begin
    case (word_address[3:0])
      4'd0:    register_data = IDENTIFIER;
      4'd1:    register_data = {31'd0, run_q};
      4'd2:    register_data = status;
      4'd3:    register_data = {28'd0, LANE_COUNT};
      4'd4:    register_data = {16'd0, sweep_seq};
      4'd5:    register_data = {16'd0, drop_short};
      4'd6:    register_data = {16'd0, drop_busy};
      4'd7:    register_data = {16'd0, drop_stop};
      4'd8:    register_data = {16'd0, drop_adc_reset};
      4'd9:    register_data = {16'd0, drop_result};
      4'd10:   register_data = {12'd0, lane_cycles};
      4'd11:   register_data = {16'd0, result_count};
      default: register_data = 32'd0;
    endcase
  end

  always_comb begin
    if (history_space) begin
      read_data = history_data;
    end else if (target_space) begin
      read_data = target_word ? target_read_b : target_read_a;
    end else if (register_space) begin
      read_data = register_data;
    end else begin
      read_data = 32'd0;
    end
  end

  // A history read ends when phase_history has captured the word, and a target
  // write when the table takes it. Every other access, a write to the history
  // region included, ends in its request cycle.
  assign done = (request & ~history_read & ~target_store) | (target_write & target_ready) | history_done;

endmodule
