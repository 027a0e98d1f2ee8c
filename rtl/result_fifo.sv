// Eight-entry FIFO that carries tracker results from the trk region to clk_fab.
module result_fifo (
  input  logic        clock_write,        // clock_trk
  input  logic        reset_n,            // core_reset_n
  input  logic        fab_reset_core,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        full,
  output logic [15:0] drop_result,
  output logic [15:0] result_count,
  input  logic        clock_read,         // clk_fab
  input  logic        reset_fab_n,        // rst_fab_n pin
  input  logic        core_reset_fab,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  logic [63:0] storage_q [8];
  logic [3:0]  write_binary_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_sync;
  logic [3:0]  read_binary_sync;
  logic [3:0]  occupancy;
  logic        pointer_full;
  logic        push;
  logic [1:0]  flush_delay_q;
  logic        flush;
  logic [15:0] drop_result_q;
  logic [15:0] result_count_q;

  logic [3:0]  write_gray_sync;
  logic [3:0]  read_gray_q;
  logic [3:0]  read_step;                 // the one Gray bit that a pop flips
  (* keep *)
  logic [3:0]  read_flip;
  logic [3:0]  read_gray_next;
  logic [3:0]  read_binary_next;
  logic        pop;
  logic        valid_next;
  logic        load;
  logic        res_valid_q;
  logic [63:0] res_data_q;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // WRITE SIDE
  sync_vector #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clock    (clock_write),
    .reset_n  (reset_n),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  assign read_binary_sync  = gray_to_binary(read_gray_sync);
  assign occupancy         = write_binary_q - read_binary_sync;
  assign pointer_full      = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign flush             = flush_delay_q[1];
  assign full              = pointer_full | fab_reset_core | (|flush_delay_q);
  assign push              = write_valid & ~full;
  assign write_binary_next = write_binary_q + 4'd1;

  // The flush acts two clock_trk edges after fab_reset_core is first seen. The trk
  // gate may just have opened, and the read pointer synchronizer then still holds
  // a value from before it closed.
  always_ff @(posedge clock_write or negedge reset_n) begin
    if (!reset_n) begin
      write_binary_q <= 4'd0;
      write_gray_q   <= 4'd0;
      flush_delay_q  <= 2'b00;
      drop_result_q  <= 16'd0;
      result_count_q <= 16'd0;
    end else begin
      flush_delay_q <= {flush_delay_q[0], fab_reset_core};
      if (flush) begin
        write_binary_q <= read_binary_sync;
        write_gray_q   <= read_gray_sync;
        drop_result_q  <= drop_result_q + {12'd0, occupancy};
      end else if (push) begin
        write_binary_q <= write_binary_next;
        write_gray_q   <= binary_to_gray(write_binary_next);
        result_count_q <= result_count_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clock_write) begin
    if (push) begin
      storage_q[write_binary_q[2:0]] <= write_data;
    end
  end

  assign drop_result  = drop_result_q;
  assign result_count = result_count_q;

  // READ SIDE
  // Three stages, one more than the core reset synchronizer, so that a write
  // pointer cleared by rst_core_n only arrives once res_valid is held low.
  sync_vector #(
    .WIDTH     (4),
    .STAGES    (3),
    .USE_RESET (1'b0)
  ) u_sync_write_pointer (
    .clock    (clock_read),
    .reset_n  (1'b1),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  // The synchronized core reset holds res_valid low from the edge at which it
  // arrives, as it does the AHB side.
  assign res_valid = res_valid_q & ~core_reset_fab;
  assign pop       = res_valid & res_ready;

  // GRAY READ POINTER
  // The pointer is kept in Gray code alone, and a pop reaches only the one bit it
  // flips, so a res_ready that changes inside an edge's setup window moves the
  // pointer by a whole step or not at all.
  always_comb begin
    read_step = 4'b0000;
    if (!(^read_gray_q)) begin
      read_step[0] = 1'b1;
    end else if (read_gray_q[0]) begin
      read_step[1] = 1'b1;
    end else if (read_gray_q[1]) begin
      read_step[2] = 1'b1;
    end else begin
      read_step[3] = 1'b1;
    end
  end

  assign read_flip        = read_step & {4{pop}};
  assign read_gray_next   = read_gray_q ^ read_flip;
  assign read_binary_next = gray_to_binary(read_gray_next);
  assign valid_next       = ~core_reset_fab & (read_gray_next != write_gray_sync);
  assign load             = valid_next & (~res_valid_q | res_ready);

  // The read pointer keeps its place through rst_fab_n
  always_ff @(posedge clock_read) begin
    if (core_reset_fab) begin
      read_gray_q <= 4'd0;
    end else begin
      read_gray_q <= read_gray_next;
    end
  end

  // rst_fab_n is sampled rather than clearing the flag at once. The flag gives
  // both res_valid and the pop, so the sink and the read pointer see the same
  // value at every edge and each result is either taken or counted as flushed.
  always_ff @(posedge clock_read) begin
    res_valid_q <= valid_next & reset_fab_n;
  end

  always_ff @(posedge clock_read) begin
    if (load) begin
      res_data_q <= storage_q[read_binary_next[2:0]];
    end
  end

  assign res_data = res_data_q;

endmodule
