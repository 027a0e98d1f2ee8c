`timescale 1ns/1ps

module region_clock_tb;

  localparam int REGIONS = 4;

  maluku_fsi_tb bench ();

  longint region_edges [REGIONS] = '{default: 0};
  longint idle_edges [REGIONS] = '{default: 0};
  bit window_seen = 1'b0;
  bit window_checked = 1'b0;

  function automatic string region_name(int region);
    case (region)
      0: return "front";
      1: return "buf";
      2: return "lane";
      default: return "trk";
    endcase
  endfunction

  // The region of a gate cell from its instance path, or -1 for the clk_adc gate.
  function automatic int region_of(string path);
    for (int region = 0; region < REGIONS; region++) begin
      string gate = {"u_cg_", region_name(region), "."};
      for (int at = 0; at + gate.len() <= path.len(); at++)
        if (path.substr(at, at + gate.len() - 1) == gate) return region;
    end
    return -1;
  endfunction

  function automatic void count_edge(int region);
    if (bench.idle_window) idle_edges[region]++;
    else region_edges[region]++;
  endfunction

  // IDLE WINDOW
  // The window opens about 3 us after RUN is cleared, long after the last enable that the
  // closing clk_adc gate or a busy resampler may still give, so no region may see an edge in it.
  always @(posedge bench.idle_window) window_seen = 1'b1;

  always @(negedge bench.idle_window) begin
    string counts = "";
    if (window_seen) begin
      for (int region = 0; region < REGIONS; region++) begin
        counts = {counts, $sformatf(" %s %0d (%0d before)", region_name(region), idle_edges[region],
                                    region_edges[region])};
        if (region_edges[region] == 0)
          bench.report_error($sformatf("no edge from the %s gate before the idle window, so its probe sees nothing",
                                       region_name(region)));
        if (idle_edges[region] > 0)
          bench.report_error($sformatf("%0d %s clock edges in the idle window, where the region must be gated",
                                       idle_edges[region], region_name(region)));
      end
      $display("idle window clock edges:%s", counts);
      window_checked = 1'b1;
    end
  end

  final if (!window_checked) $display("BENCH FAIL: no idle window, so the region clocks went unchecked");

endmodule

// GATE PROBES
// Each probe sits on a gate cell, whose instance name survives in the RTL and in the flattened
// copy that the mutant runs use, where the gated nets lose theirs.
module region_clock_probe (input wire gated_clock);
  int region = -1;
  initial region = region_clock_tb.region_of($sformatf("%m"));
  always @(posedge gated_clock) if (region >= 0) region_clock_tb.count_edge(region);
endmodule

bind sky130_fd_sc_hd__sdlclkp_4 region_clock_probe region_clock_probe (.gated_clock(GCLK));
