read_db build/flow/cts/maluku_fsi.odb
source flow/setup.tcl
set_thread_count 8

set block [ord::get_db_block]
set out_dir $flow_dir/groute
file mkdir $out_dir

set ::clock_tree_built 1
tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Signals on met1 to met4, clocks on met3 and met4. Usage is 12 to 16% on every
# layer, so the adjustments stay low: with 0.5 and 0.4 on met1 and met2 the
# channels between the SRAM rows had 1,244 overflows after 5 rounds and had not
# cleared after 60, against 275 after 30 rounds here. What is left sits in
# gcells that the SRAM obstructions close to one direction, and is left to
# detailed routing.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_master -left 1 -right 1

global_route -guide_file $out_dir/route.guide -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $out_dir/congestion.rpt -verbose
write_db $out_dir/${design}_initial.odb

# REPAIR AT GLOBAL ROUTE
# Routed wires and the trees' skew cost the tracker's unwrap paths about 1.5 ns
# against the placement estimate (-1.33 ns at ss), so design and timing are
# repaired again on the global routes, each followed by an incremental route.
estimate_parasitics -global_routing
report_wns
report_tns
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 60
repair_timing -hold -hold_margin 0.05 -max_utilization 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_timing.rpt
write_db $out_dir/$design.odb

estimate_parasitics -global_routing
tee -file $out_dir/timing_global.txt {report_wns}
tee -append -file $out_dir/timing_global.txt {report_tns}
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -endpoint_path_count 1 -format end >> $out_dir/timing_global.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -endpoint_path_count 1 -format end >> $out_dir/timing_global.txt

