// Workload testbench around the gate-level block, with its load and idle windows marked.
`timescale 1ns/1ps

module idle_power_bench;

  import maluku_fsi_scene::*;
  import "DPI-C" function void activity_window(input string path);

  localparam int LOAD_SEGMENT = 2;

  maluku_fsi_tb bench ();

  string activity_dir = ".";
  int load_results = 0;

  // LOAD WINDOW
  // The window opens as segment 2 starts with the trigger of pair 2 and closes when the
  // last result of pair 1 has left the block. Pair 2 records while the lanes run pair 1,
  // so the front, buf and lane gates stay open and the trk gate opens for every pass.
  initial begin
    void'($value$plusargs("activity_dir=%s", activity_dir));
    wait (bench.adc_segment == LOAD_SEGMENT);
    for (int i = 0; i < expect_count(); i++)
      if (int'(expect_result(i)[55:48]) < LOAD_SEGMENT) load_results++;
    activity_window({activity_dir, "/load.vcd"});
    $display("WINDOW load_start_ns %0.3f", $realtime);
    wait (bench.received_count >= load_results);
    $display("WINDOW load_end_ns %0.3f", $realtime);
    activity_window("");
  end

  // IDLE WINDOW
  // Dumped from the start of the testbench's idle step to the end of the run, and cut
  // later to the window that the testbench prints.
  initial begin
    // A string literal inside wait() breaks Verilator's generated C++, so the step is polled.
    while (bench.step_name != "workload: idle window") @(bench.step_name);
    activity_window({activity_dir, "/idle.vcd"});
  end

endmodule
