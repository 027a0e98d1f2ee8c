# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_adc -period 25.0 [get_ports clk_adc]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps test_mode low, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% either way.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION LIMIT
# The SRAM view limits addr0, wmask0 and addr1 to 0.04 ns, which no cell meets at
# ss (a buf_16 beside the pin gives 0.049 ns). Those pins are held to this
# design-wide limit instead, and the flow's own copy of the view asks 0.10 ns of
# them, which a register or strong buffer beside the pin meets.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# ADC INTERFACE
# The ADC receiver forwards clk_adc with the data, so the budget counts from the clock pin.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock clk_adc -max 11.0 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# AHB-LITE INTERFACE
set fab_outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# RESULT STREAM
set_input_delay {*}$fab_outside -max 9.0 [get_ports res_ready]
set_input_delay {*}$fab_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$fab_outside -max 8.0 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {res_data[*] res_valid}]

# SCAN PORTS
# Chains 0 to 9 shift on clk_core, chain 10 on clk_adc and chain 11 on clk_fab.
# The ports carry no data in this mode and get a small budget only so that every
# endpoint stays timed.
set scan_core [at_mean_arrival clk_core]
set scan_adc [at_mean_arrival clk_adc]
set scan_fab [at_mean_arrival clk_fab]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$scan_core -max 2.0 $core_chains
set_input_delay {*}$scan_core -min 0.0 $core_chains
set_output_delay {*}$scan_core -max 2.0 $core_chain_outputs
set_output_delay {*}$scan_core -min 0.0 $core_chain_outputs
set_input_delay {*}$scan_adc -max 2.0 [get_ports {scan_in[10]}]
set_input_delay {*}$scan_adc -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$scan_adc -max 2.0 [get_ports {scan_out[10]}]
set_output_delay {*}$scan_adc -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$scan_fab -max 2.0 [get_ports {scan_in[11]}]
set_input_delay {*}$scan_fab -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$scan_fab -max 2.0 [get_ports {scan_out[11]}]
set_output_delay {*}$scan_fab -min 0.0 [get_ports {scan_out[11]}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing is a Gray pointer, a held word
# or a toggle behind a two-flop synchronizer, so each pair is bounded to one
# clk_core period without clock latency, and its hold check is dropped because
# no phase relation exists.
set crossing_bound 13.333
foreach {launch capture} {clk_adc clk_core  clk_core clk_adc  clk_core clk_fab  clk_fab clk_core} {
  # Asynchronous pair: bound the skew between the bits of a crossing word.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous pair: no hold relation between unrelated edges.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ASYNCHRONOUS INPUTS
# sweep_trigger, rst_core_n and rst_adc_n have no clock outside the block and
# enter through synchronizers. Each gets a zero delay on the clock that receives
# it only so that its paths are timed, and the bound below replaces that relation.
set_input_delay -clock clk_core 0.0 [get_ports {sweep_trigger rst_core_n}]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set async_inputs [get_ports {sweep_trigger rst_core_n rst_adc_n}]
# Asynchronous inputs: bound the wire to the first synchronizer stage.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
# Asynchronous inputs: no clock outside the block, so no hold relation.
set_false_path -hold -from $async_inputs
