// Ping-pong sweep SRAMs of the four fiber channels with their write and read registers.
module sweep_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        point_valid_a,
  input  logic        point_set_a,
  input  logic [9:0]  point_index_a,
  input  logic [15:0] point_fiber1_a,
  input  logic [15:0] point_fiber2_a,
  input  logic        point_valid_b,
  input  logic        point_set_b,
  input  logic [9:0]  point_index_b,
  input  logic [15:0] point_fiber1_b,
  input  logic [15:0] point_fiber2_b,
  input  logic        read_enable,
  input  logic        read_set,
  input  logic [1:0]  read_channel,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_data_valid,
  output logic        buffer_wake
);

  // Channels 0 to 3 are laser A fiber 1, laser A fiber 2, laser B fiber 1 and
  // laser B fiber 2. Index 2 * channel + set names one SRAM.
  logic        point_valid [4];
  logic        point_set [4];
  logic [9:0]  point_index [4];
  logic [15:0] point_data [4];

  logic [8:0]  write_address_q [4];
  logic [3:0]  write_mask_q [4];
  logic [15:0] write_data_q [4];
  logic [7:0]  write_select_q;

  logic [7:0]  read_select;
  logic [31:0] sram_data [8];
  logic        capture_valid_q;
  logic [2:0]  capture_sram_q;
  logic [7:0]  capture_enable;
  logic [31:0] capture_q [8];
  logic        select_valid_q;
  logic [2:0]  select_sram_q;
  logic [31:0] read_data_q;
  logic        read_data_valid_q;

  assign point_valid[0] = point_valid_a;
  assign point_valid[1] = point_valid_a;
  assign point_valid[2] = point_valid_b;
  assign point_valid[3] = point_valid_b;
  assign point_set[0]   = point_set_a;
  assign point_set[1]   = point_set_a;
  assign point_set[2]   = point_set_b;
  assign point_set[3]   = point_set_b;
  assign point_index[0] = point_index_a;
  assign point_index[1] = point_index_a;
  assign point_index[2] = point_index_b;
  assign point_index[3] = point_index_b;
  assign point_data[0]  = point_fiber1_a;
  assign point_data[1]  = point_fiber2_a;
  assign point_data[2]  = point_fiber1_b;
  assign point_data[3]  = point_fiber2_b;

  // WRITE REGISTERS
  // Address, mask and data feed the SRAM pins with no logic in between. Even
  // points go to bits 15:0 and odd points to bits 31:16 of word n >> 1.
  for (genvar channel = 0; channel < 4; channel++) begin : g_write
    always_ff @(posedge clock) begin
      write_address_q[channel] <= point_index[channel][9:1];
      write_mask_q[channel]    <= point_index[channel][0] ? 4'b1100 : 4'b0011;
      write_data_q[channel]    <= point_data[channel];
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        write_select_q[2*channel+1:2*channel] <= 2'b00;
      end else begin
        write_select_q[2*channel]   <= point_valid[channel] & ~point_set[channel];
        write_select_q[2*channel+1] <= point_valid[channel] & point_set[channel];
      end
    end
  end

  // SRAMS
  // The lanes' address register drives addr1 of every SRAM directly, so read
  // data leaves three cycles after read_enable.
  for (genvar sram = 0; sram < 8; sram++) begin : g_read_select
    assign read_select[sram] = read_enable & (read_channel == 2'(sram / 2)) & (read_set == 1'(sram % 2));
  end

  sram_512x32 u_sram_c0_s0 (
    .clock_write   (clock),
    .write_select  (write_select_q[0]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[0]),
    .write_address (write_address_q[0]),
    .write_data    ({write_data_q[0], write_data_q[0]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[0]),
    .read_address  (read_address),
    .read_data     (sram_data[0])
  );

  sram_512x32 u_sram_c0_s1 (
    .clock_write   (clock),
    .write_select  (write_select_q[1]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[0]),
    .write_address (write_address_q[0]),
    .write_data    ({write_data_q[0], write_data_q[0]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[1]),
    .read_address  (read_address),
    .read_data     (sram_data[1])
  );

  sram_512x32 u_sram_c1_s0 (
    .clock_write   (clock),
    .write_select  (write_select_q[2]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[1]),
    .write_address (write_address_q[1]),
    .write_data    ({write_data_q[1], write_data_q[1]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[2]),
    .read_address  (read_address),
    .read_data     (sram_data[2])
  );

  sram_512x32 u_sram_c1_s1 (
    .clock_write   (clock),
    .write_select  (write_select_q[3]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[1]),
    .write_address (write_address_q[1]),
    .write_data    ({write_data_q[1], write_data_q[1]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[3]),
    .read_address  (read_address),
    .read_data     (sram_data[3])
  );

  sram_512x32 u_sram_c2_s0 (
    .clock_write   (clock),
    .write_select  (write_select_q[4]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[2]),
    .write_address (write_address_q[2]),
    .write_data    ({write_data_q[2], write_data_q[2]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[4]),
    .read_address  (read_address),
    .read_data     (sram_data[4])
  );

  sram_512x32 u_sram_c2_s1 (
    .clock_write   (clock),
    .write_select  (write_select_q[5]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[2]),
    .write_address (write_address_q[2]),
    .write_data    ({write_data_q[2], write_data_q[2]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[5]),
    .read_address  (read_address),
    .read_data     (sram_data[5])
  );

  sram_512x32 u_sram_c3_s0 (
    .clock_write   (clock),
    .write_select  (write_select_q[6]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[3]),
    .write_address (write_address_q[3]),
    .write_data    ({write_data_q[3], write_data_q[3]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[6]),
    .read_address  (read_address),
    .read_data     (sram_data[6])
  );

  sram_512x32 u_sram_c3_s1 (
    .clock_write   (clock),
    .write_select  (write_select_q[7]),
    .write_enable  (1'b1),
    .write_mask    (write_mask_q[3]),
    .write_address (write_address_q[3]),
    .write_data    ({write_data_q[3], write_data_q[3]}),
    .read_data0    (),
    .clock_read    (clock),
    .read_select   (read_select[7]),
    .read_address  (read_address),
    .read_data     (sram_data[7])
  );

  // CAPTURE REGISTERS
  // dout1 is valid from about 3 ns after the falling edge until 1 ns after the
  // next rising edge, so each SRAM's capture flops sit beside its pins and load
  // at that rising edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    capture_sram_q <= {read_channel, read_set};
  end

  for (genvar sram = 0; sram < 8; sram++) begin : g_capture
    assign capture_enable[sram] = capture_valid_q & (capture_sram_q == 3'(sram));

    always_ff @(posedge clock) begin
      if (capture_enable[sram]) begin
        capture_q[sram] <= sram_data[sram];
      end
    end
  end

  // CHANNEL MUX
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_valid_q    <= 1'b0;
      read_data_valid_q <= 1'b0;
    end else begin
      select_valid_q    <= capture_valid_q;
      read_data_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    select_sram_q <= capture_sram_q;
    read_data_q   <= capture_q[select_sram_q];
  end

  assign read_data       = read_data_q;
  assign read_data_valid = read_data_valid_q;

  // The region clock must run until the write selects have cleared and the
  // valid flag of the last read has dropped again.
  assign buffer_wake = point_valid_a | point_valid_b | read_enable | capture_valid_q | select_valid_q;

endmodule
