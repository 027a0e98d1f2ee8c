// Eight-entry FIFO that carries one ADC channel from clk_adc to clk_core.
module adc_fifo (
  input  logic        clock_write,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [13:0] write_data,
  input  logic        clock_read,
  input  logic        reset_n,
  input  logic        pop,
  input  logic        drain,
  output logic [13:0] read_data,
  output logic        not_empty
);

  logic [13:0] storage_q [8];
  logic [3:0]  write_gray_q;
  logic [3:0]  write_binary;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        push;
  logic [3:0]  read_gray_q;
  logic [3:0]  read_binary;
  logic [3:0]  write_gray_sync;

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
  // The write pointer has no reset. Only the synchronized core reset clears it,
  // so that a clk_adc reset leaves it in step with the read side.
  sync_vector #(
    .WIDTH     (4),
    .USE_RESET (1'b0)
  ) u_sync_read_pointer (
    .clock    (clock_write),
    .reset_n  (1'b1),
    .data_in  (read_gray_q),
    .data_out (read_gray_sync)
  );

  assign write_binary = gray_to_binary(write_gray_q);
  assign full         = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push         = write_valid & ~full;

  always_ff @(posedge clock_write) begin
    if (write_clear) begin
      write_gray_q <= 4'd0;
    end else if (push) begin
      write_gray_q <= binary_to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge clock_write) begin
    if (push) begin
      storage_q[write_binary[2:0]] <= write_data;
    end
  end

  // READ SIDE
  sync_vector #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clock    (clock_read),
    .reset_n  (reset_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_sync)
  );

  assign read_binary = gray_to_binary(read_gray_q);
  assign not_empty   = read_gray_q != write_gray_sync;
  assign read_data   = storage_q[read_binary[2:0]];

  always_ff @(posedge clock_read or negedge reset_n) begin
    if (!reset_n) begin
      read_gray_q <= 4'd0;
    end else if (drain) begin
      read_gray_q <= write_gray_sync;
    end else if (pop) begin
      read_gray_q <= binary_to_gray(read_binary + 4'd1);
    end
  end

endmodule
