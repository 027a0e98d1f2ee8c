// The clk_fab side of the block with the host bridge and the result FIFO, wired as in maluku_fsi.
module fab_reset_top (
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
  input  logic        clk_core,           // stands in for clock_trk
  input  logic        rst_core_n,
  output logic        register_request,
  output logic        register_write,
  output logic [10:0] register_address,
  output logic [16:0] register_write_data,
  input  logic        register_done,
  input  logic [31:0] register_read_data,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_full,
  output logic [15:0] drop_result,
  output logic [15:0] result_count
);

  logic        core_reset_n;
  logic        core_reset_fab;
  logic        host_request_toggle;
  logic        host_request_sync;
  logic        fab_reset_core;
  logic        bridge_request;
  logic        bridge_write;
  logic [10:0] bridge_address;
  logic [16:0] bridge_write_data;
  logic        bridge_busy;
  logic [31:0] bridge_read_data;

  // CLK_CORE SYNCHRONIZERS
  reset_sync u_reset_sync_core (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  sync_bit u_sync_host_request (
    .clock     (clk_core),
    .reset_n   (core_reset_n),
    .data_in   (host_request_toggle),
    .test_mode (1'b0),
    .data_out  (host_request_sync)
  );

  sync_bit u_sync_fab_reset (
    .clock     (clk_core),
    .reset_n   (core_reset_n),
    .data_in   (~rst_fab_n),
    .test_mode (1'b0),
    .data_out  (fab_reset_core)
  );

  // CLK_FAB RESET
  sync_bit #(
    .USE_RESET (1'b0),
    .BYPASS    (1'b1)
  ) u_sync_core_reset_fab (
    .clock     (clk_fab),
    .reset_n   (1'b1),
    .data_in   (~rst_core_n),
    .test_mode (1'b0),
    .data_out  (core_reset_fab)
  );

  // BRIDGE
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
    .clock_core      (clk_core),
    .core_reset_n    (core_reset_n),
    .request_sync    (host_request_sync),
    .ack             (),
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

  // RESULT FIFO
  result_fifo u_result_fifo (
    .clock_write    (clk_core),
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

endmodule
