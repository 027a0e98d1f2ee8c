design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with a run-time copy of the kit's LEF that adds an antenna
# gate area to every input pin (Makefile, SRAM VIEWS).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/wmask0", "*u_sram/addr1"]
reason = "the SRAM view's 0.04 ns transition limit is met by no routed cell at ss (a buf_16 beside the pin gives 0.049 ns), so sign-off holds these pins to the SDC's 0.75 ns. The project's own check (scripts/check_sram_pins.tcl) holds them to 0.10 ns at ss on the placed, final and ECO layouts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with the outputs tied low"

# GATE PROBES
# The region clock check reads the gate cells inside the block, which the main bench
# must not do, so it runs as a bench of its own on the RTL. It counts for coverage and
# mutants, and not at a release.
[[extra_bench]]
top = "region_clock_tb"
files = ["tb/maluku_fsi_scene.sv", "tb/maluku_fsi_tb.sv", "tb/region_clock_tb.sv"]
plusargs = ["+test=workload"]


# PORT BUDGETS
# rst_fab_n is HRESETn, released synchronously by the SoC and timed as an AHB
# input. Shift mode keeps the functional budgets on the functional ports, so that
# every endpoint stays timed. Scan ports are timed against their chain's clock
# (chains 0 to 9 on clk_core, 10 on clk_adc, 11 on clk_fab).
[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 9.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[56]", "res_data[57]"]
reason = "bits 57:56 of the result word are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "registers are word-aligned 32-bit words and only HTRANS[1] tells an active transfer from an idle one; no register has bits 30:16, and TARGET bit 31 is the only one of them that is written"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["sweep_trigger"]
to = ["u_clock_control.u_sync_trigger.stage_q"]
reason = "the trigger has no clock outside the block; a two-flop synchronizer on the ungated clk_core trunk, edge detected after it"

[[crossing]]
scheme = "synchroniser"
from = ["adc_gate_enable_q", "u_adc_fifo_*.read_gray_q", "u_adc_fifo_*.write_gray_q", "u_host_bridge.ack_q", "u_host_bridge.request_toggle_q", "u_reg_file.run_q", "u_result_fifo.read_gray_q", "u_result_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, the bridge's request and acknowledge toggles and static levels (RUN, the clk_adc gate enable), each bit through its own synchronizer of two flops, or three for the acknowledge and the result FIFO's write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clock_control.u_reset_sync_core.stage_q", "u_sync_core_reset_adc.stage_q", "u_sync_core_reset_fab.stage_q"]
reason = "rst_core_n is asserted asynchronously and released through a two-flop synchronizer in clk_core, and acts in clk_adc and clk_fab only through their own two-flop synchronizers. The core-side flops it clears reach clk_fab through the acknowledge and write-pointer synchronizers of three flops, so a cleared value never arrives before the synchronized reset, and clk_adc through the ADC FIFO read pointers and RUN, which change only writes that the synchronized reset then clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n"]
to = ["u_reset_sync_adc.stage_q", "u_clock_control.u_sync_adc_reset.stage_q"]
reason = "rst_adc_n is released through a two-flop synchronizer in clk_adc, and reaches clk_core through the clock_control synchronizer on the ungated trunk. The ADC input register samples it rather than clearing at once, so the FIFO write pointers, which it leaves alone, take whole steps"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_clock_control.u_sync_fab_reset.stage_q"]
reason = "rst_fab_n is timed as a clk_fab input and may be asserted asynchronously. It reaches clk_core only through the clock_control synchronizer, which flushes the result FIFO from the core side. The slave flops it clears feed no flop that keeps its state through the reset but the request toggle, a single flop, so a launch it cuts is whole or absent. The result FIFO samples it into the valid flag that gives both res_valid and the pop"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage_q"]
to = ["u_result_fifo.res_data_q"]
reason = "FIFO words written in clk_core are read in clk_fab only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo_*.storage_q"]
to = ["u_dc_remove_*.sample_q"]
reason = "FIFO words written in clk_adc are read in clk_core only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.held_write_q", "u_host_bridge.held_data_q", "u_host_bridge.held_address_q"]
to = ["u_host_bridge.write_q", "u_host_bridge.write_data_q", "u_host_bridge.address_q"]
reason = "the host request is held in clk_fab until the clk_core side takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.read_data_q"]
to = ["u_ahb_slave.read_data_q"]
reason = "read data is held in clk_core and taken in clk_fab on the synchronized acknowledge toggle"

# IR SOURCES
# The top's met5 straps, about 218 um apart, continue the block's own at its
# west and east edges, so each rail is fed at both ends of every eighth met5
# strap.
[power]
workload = "test=workload"
sources.VPWR = [["met5", 11.0, 38.08], ["met5", 3427.0, 38.08], ["met5", 11.0, 255.68], ["met5", 3427.0, 255.68], ["met5", 11.0, 473.28], ["met5", 3427.0, 473.28], ["met5", 11.0, 690.88], ["met5", 3427.0, 690.88], ["met5", 11.0, 908.48], ["met5", 3427.0, 908.48], ["met5", 11.0, 1126.08], ["met5", 3427.0, 1126.08], ["met5", 11.0, 1343.68], ["met5", 3427.0, 1343.68], ["met5", 11.0, 1561.28], ["met5", 3427.0, 1561.28], ["met5", 11.0, 1778.88], ["met5", 3427.0, 1778.88], ["met5", 11.0, 1996.48], ["met5", 3427.0, 1996.48], ["met5", 11.0, 2214.08], ["met5", 3427.0, 2214.08]]
sources.VGND = [["met5", 11.0, 133.28], ["met5", 3427.0, 133.28], ["met5", 11.0, 350.88], ["met5", 3427.0, 350.88], ["met5", 11.0, 568.48], ["met5", 3427.0, 568.48], ["met5", 11.0, 786.08], ["met5", 3427.0, 786.08], ["met5", 11.0, 1003.68], ["met5", 3427.0, 1003.68], ["met5", 11.0, 1221.28], ["met5", 3427.0, 1221.28], ["met5", 11.0, 1438.88], ["met5", 3427.0, 1438.88], ["met5", 11.0, 1656.48], ["met5", 3427.0, 1656.48], ["met5", 11.0, 1874.08], ["met5", 3427.0, 1874.08], ["met5", 11.0, 2091.68], ["met5", 3427.0, 2091.68]]
