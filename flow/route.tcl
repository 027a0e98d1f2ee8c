read_db build/flow/groute/maluku_fsi.odb
source flow/setup.tcl
set_thread_count 12

set block [ord::get_db_block]
set out_dir $flow_dir/route
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_master -left 1 -right 1
if {![grt::have_routes]} {
  error "the global route stage's database holds no routes"
}

# ANTENNAS
# The SRAM LEF copy carries gate areas on its inputs, so nets into the SRAMs
# are repaired as well.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
tee -file $out_dir/antenna_global.txt {check_antennas}
write_db $out_dir/${design}_antenna.odb

# DETAILED ROUTE
set route_args [list -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $out_dir/${design}_detailed.odb

# ANTENNA ROUNDS
# The routed wires break the rule on about a hundred nets where the global
# routes broke it on two, so diodes are added and the router run again in this
# session until its own check is clean.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
tee -file $out_dir/antenna.txt {check_antennas}
puts "antenna rounds: $rounds"
write_db $out_dir/$design.odb
