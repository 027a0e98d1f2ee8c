# INPUTS
set netlist $::env(IDLE_NETLIST)
set activity $::env(IDLE_SAIF)
set spef $::env(IDLE_SPEF)
set report $::env(IDLE_REPORT)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# LIBRARIES AND NETLIST
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/$sram_master.lib
read_verilog $netlist
link_design maluku_fsi

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation > $report.parasitics.txt
}

# ACTIVITY AND POWER
read_saif -scope maluku_fsi $activity
report_activity_annotation > $report.annotation.txt
report_power > $report.power.txt
report_power -format json -digits 6 > $report.power.json
set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] == 0} {
  error "no $sram_master instances in $netlist"
}
report_power -instances $srams -format json -digits 6 > $report.sram.json
