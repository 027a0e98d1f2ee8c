// AHB-Lite slave on clk_fab that hands each word access to the host bridge.
module ahb_slave (
  input  logic        clock,              // clk_fab
  input  logic        reset_n,            // rst_fab_n pin
  input  logic        core_reset_fab,
  input  logic        ahb_hsel,
  input  logic [12:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [16:0] ahb_hwdata_used,    // HWDATA bits 31 and 15:0
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request,
  output logic        write,
  output logic [10:0] address,
  output logic [16:0] write_data,
  input  logic        busy,
  input  logic [31:0] read_data
);

  logic        taken;
  logic        refuse;
  logic        waiting;
  logic        abort;
  logic        pending_q;                 // taken, not yet launched
  logic        wait_q;                    // launched, acknowledge due
  logic        error_first_q;
  logic        error_second_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [31:0] read_data_q;

  // ADDRESS PHASE
  assign taken  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign refuse = (ahb_hsize != 3'b010) | core_reset_fab;

  always_ff @(posedge clock) begin
    if (taken) begin
      write_q   <= ahb_hwrite;
      address_q <= ahb_haddr;
    end
  end

  // DATA PHASE
  // A transfer taken just after rst_fab_n can find the bridge still busy with an
  // access from before the reset. It is launched once that one is acknowledged.
  // A launched transfer whose acknowledge arrives on the edge that first sees
  // the core reset still ends with ERROR, since the acknowledge may be the reset's.
  assign request = pending_q & ~busy & ~core_reset_fab;
  assign waiting = pending_q | (wait_q & (busy | core_reset_fab));
  assign abort   = waiting & core_reset_fab;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_q      <= 1'b0;
      wait_q         <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      pending_q      <= (taken & ~refuse) | (pending_q & busy & ~core_reset_fab);
      wait_q         <= request | (wait_q & busy & ~core_reset_fab);
      error_first_q  <= (taken & refuse) | abort;
      error_second_q <= error_first_q;
    end
  end

  // The read data is sampled on every edge while the bridge is busy. The last
  // sample is taken two clk_fab cycles after the acknowledge reached the first
  // synchronizer stage, when the data held on the core side has settled. The
  // enable does not use the flops that rst_fab_n clears, so that the reset never
  // leaves a partly loaded word.
  always_ff @(posedge clock) begin
    if (busy) begin
      read_data_q <= read_data;
    end
  end

  assign write      = write_q;
  assign address    = address_q;
  assign write_data = ahb_hwdata_used;

  assign ahb_hreadyout = ~(waiting | error_first_q);
  assign ahb_hresp     = error_first_q | error_second_q;
  assign ahb_hrdata    = read_data_q;

endmodule
