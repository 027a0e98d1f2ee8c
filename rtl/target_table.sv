// Centres, enables and history flags of the 32 targets.
module target_table (
  input  logic        clock,              // clock_trk
  input  logic        reset_n,
  input  logic        host_write,
  input  logic [4:0]  host_index,
  input  logic        host_word,          // 0 TARGET_A, 1 TARGET_B
  input  logic [16:0] host_data,          // HWDATA bits 31 and 15:0
  output logic        host_ready,
  output logic [31:0] host_read_a,
  output logic [31:0] host_read_b,
  input  logic [4:0]  target_select,
  output logic        target_enable,
  output logic [15:0] target_centre_a,
  output logic [15:0] target_centre_b,
  output logic        target_valid,
  output logic        target_written,
  input  logic        update,
  input  logic [15:0] update_centre_a,
  input  logic [15:0] update_centre_b,
  input  logic [5:0]  centre_select,      // laser 5, target 4:0
  output logic [15:0] centre,
  input  logic        pair_start
);

  logic [31:0] enable;
  logic [31:0] valid;
  logic [31:0] written;
  logic [15:0] centre_a [32];
  logic [15:0] centre_b [32];
  logic [15:0] write_centre_a;
  logic [15:0] write_centre_b;

  // WRITE BUS
  // A host write is taken only in a cycle without a tracker update, so both share
  // one data bus. Deferring the host write by a cycle is the same as the host
  // writing a cycle later, and then its write stands over the update.
  assign host_ready     = ~update;
  assign write_centre_a = update ? update_centre_a : host_data[15:0];
  assign write_centre_b = update ? update_centre_b : host_data[15:0];

  // ENTRIES
  // A host write in the cycle of a pair start keeps its written flag.
  for (genvar t = 0; t < 32; t++) begin : g_entry
    logic        enable_q;
    logic        valid_q;
    logic        written_q;
    logic [15:0] centre_a_q;
    logic [15:0] centre_b_q;
    logic        host_hit;
    logic        update_hit;

    assign host_hit   = host_write & ~update & (host_index == 5'(t));
    assign update_hit = update & (target_select == 5'(t)) & ~written_q;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_q   <= 1'b0;
        valid_q    <= 1'b0;
        written_q  <= 1'b0;
        centre_a_q <= 16'd0;
        centre_b_q <= 16'd0;
      end else begin
        if (host_hit & ~host_word) begin
          enable_q <= host_data[16];
        end

        if ((host_hit & ~host_word) | update_hit) begin
          centre_a_q <= write_centre_a;
        end

        if ((host_hit & host_word) | update_hit) begin
          centre_b_q <= write_centre_b;
        end

        if (host_hit) begin
          valid_q <= 1'b0;
        end else if (update_hit) begin
          valid_q <= 1'b1;
        end

        if (host_hit) begin
          written_q <= 1'b1;
        end else if (pair_start) begin
          written_q <= 1'b0;
        end
      end
    end

    assign enable[t]   = enable_q;
    assign valid[t]    = valid_q;
    assign written[t]  = written_q;
    assign centre_a[t] = centre_a_q;
    assign centre_b[t] = centre_b_q;
  end

  // READ PORTS
  assign host_read_a = {enable[host_index], 15'd0, centre_a[host_index]};
  assign host_read_b = {16'd0, centre_b[host_index]};

  assign target_enable   = enable[target_select];
  assign target_centre_a = centre_a[target_select];
  assign target_centre_b = centre_b[target_select];
  assign target_valid    = valid[target_select];
  assign target_written  = written[target_select];

  assign centre = centre_select[5] ? centre_b[centre_select[4:0]] : centre_a[centre_select[4:0]];

endmodule
