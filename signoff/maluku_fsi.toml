include = "signoff/maluku_fsi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/maluku_fsi.v"
odb = "build/flow/final/maluku_fsi.odb"
gds = "build/flow/final/maluku_fsi.gds"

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
reason = "the SRAM view's 0.04 ns transition limit is met by no routed cell at ss (a buf_16 beside the pin gives 0.049 ns), so these pins are held to the SDC's own limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with the outputs tied low"

[power]
workload = "test=workload"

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
