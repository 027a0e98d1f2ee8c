# Settings and procedures shared by the detailed route stage (flow/droute.tcl)
# and the route stage (flow/route.tcl), each sourced after read_db and
# flow/setup.tcl.
set_thread_count 12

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
  error "the database read holds no global routes"
}

# The clk_core port and trunk nets are dont_touch so that repair leaves them
# alone, and odb then refuses a diode on them as well. In r28 the routed
# clk_core_trunk_0 broke the met3 side-area rule at the buf gate's clock pin
# (ratio 1,026 against 400) and the stage stopped on ODB-0373. The mark is
# lifted while antennas are repaired.
proc repair_antennas_kept {iterations} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin 30 -allow_congestion
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

proc route_args {out_dir} {
  return [list -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter 64 -verbose 1]
}
