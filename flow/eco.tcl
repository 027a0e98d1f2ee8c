# ECO on the routed database: port buffers, design repair with extracted
# parasitics, clock-pin slew, supply pins of the branch roots, then an
# incremental route, post-route antenna rounds and fill.
read_db build/flow/route/maluku_fsi.odb
source flow/setup.tcl
set_thread_count 8

set block [ord::get_db_block]
set out_dir $flow_dir/eco
file mkdir $out_dir

set ::clock_tree_built 1
tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}
unset_case_analysis [get_ports scan_en]
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_master -left 1 -right 1

# PARASITICS
# Every net is extracted from its routed wires with the kit's rules: max for
# the slow and typical corners, min for the fast one. No estimate is made,
# since it would replace the extracted values on every net.
set rules_dir_rcx $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {rules spef_corners} [list max [list $slow_corner tt_025C_1v80] min [list $fast_corner]] {
  set spef $out_dir/before_$rules.spef
  extract_parasitics -ext_model_file $rules_dir_rcx/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  foreach corner $spef_corners {
    read_spef -corner $corner $spef
  }
}
tee -file $out_dir/before.txt {report_wns}
tee -append -file $out_dir/before.txt {report_tns}
tee -append -file $out_dir/before.txt {report_worst_slack -min}
tee -append -file $out_dir/before.txt {report_check_types -max_slew -max_capacitance -violators}

# Record every cell and every net's pins before the edits, to find what changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$bbox xMin] [$bbox yMin] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# PORT BUFFERS
# Each signal port meets a single buffer (diodes aside). Ports whose buffer the
# earlier repairs removed get a buf_2 beside the pin.
proc is_buffer {master_name} {
  return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} $master_name]
}
set clock_ports {clk_core clk_adc clk_fab}
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![string match *__diode_* $master_name]} {
      lappend cells $master_name
    }
  }
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    continue
  }
  # Beside the pin, 10 um inside the core edge that the pin sits on.
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set inset [expr {10 * $dbu}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set port_name [$bterm getName]
  set name port_buf_[regsub -all {[^A-Za-z0-9]} $port_name _]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
  incr port_buffers
}
puts "port buffers inserted: $port_buffers"

# CLOCK SLEW
# Design repair leaves clock nets alone, and every slow clock net already has a
# clkbuf_16 driver, so the wire is cut instead. A net is slow when a flop or
# SRAM clock pin sees over 0.20 ns at ss (150 ps at tt is about 0.23 ns at
# ss) or a buffer sees over 0.70 ns. Its loads are grouped within 300 um; each
# group over 400 um from the driver gets a clkbuf_16 at its centre, with
# repeaters every 700 um back towards the driver.
set cluster_um 300.0
set near_um 400.0
set repeat_um 700.0
set clock_buffers 0

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_buffer {net_name load_pins x y} {
  set name clock_repeat_$::clock_buffers
  incr ::clock_buffers
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $net_name] -load_pins $load_pins \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name $name -net_name ${name}_net
  # The tool may rename the buffer, so it is found from a load.
  set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  $net setSigType CLOCK
  return [[$net getFirstOutput] getInst]
}

set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets [$net getName]]
  if {[llength [get_pins -quiet -of_objects $sta_net -filter "direction == output"]] != 1} {
    continue
  }
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set load_master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *__diode_* $load_master]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set sink [expr {![regexp {__(clkbuf|clkdlybuf4s|buf|dlclkp|sdlclkp|clkinv|inv)} $load_master]}]
    if {$slew > 0.70 || ($sink && $slew > 0.20)} {
      lappend slow_nets [list [$net getName] $slew]
      break
    }
  }
}
puts "slow clock nets: [llength $slow_nets]"

foreach entry $slow_nets {
  lassign $entry net_name slew
  set sta_net [get_nets $net_name]
  lassign [pin_xy [get_pins -of_objects $sta_net -filter "direction == output"]] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    if {![string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads [list $pin {*}[pin_xy $pin]]
    }
  }
  set all_loads $loads
  set groups 0
  while {[llength $loads] > 0} {
    # Farthest load from the driver seeds the group.
    set seed_index 0
    set seed_distance -1
    foreach load $loads index [lsearch -all $loads *] {
      set distance [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
      if {$distance > $seed_distance} {
        set seed_distance $distance
        set seed_index $index
      }
    }
    lassign [lindex $loads $seed_index] - seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      if {abs([lindex $load 1] - $seed_x) + abs([lindex $load 2] - $seed_y) <= $cluster_um * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $near_um * $dbu} {
      continue
    }
    set pins {}
    foreach load $group {
      lappend pins [lindex $load 0]
    }
    set buffer [clock_buffer $net_name $pins $x $y]
    incr groups
    while {$distance > $repeat_um * $dbu} {
      set step [expr {$repeat_um * $dbu / $distance}]
      set x [expr {$x + ($driver_x - $x) * $step}]
      set y [expr {$y + ($driver_y - $y) * $step}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set buffer [clock_buffer $net_name [get_pins [$buffer getName]/A] $x $y]
    }
  }
  # A compact net that is slow from its load alone has its farther half split off.
  if {$groups == 0 && [llength $all_loads] > 1} {
    set ranked {}
    foreach load $all_loads {
      lappend ranked [list [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}] {*}$load]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set half [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $half {
      lappend pins [lindex $load 1]
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    clock_buffer $net_name $pins [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    incr groups
  }
  puts "clock net $net_name ([format %.3f $slew] ns): $groups groups buffered"
}
puts "clock buffers added: $clock_buffers"

# DESIGN REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_utilization 60
repair_timing -hold -hold_margin 0.03 -max_utilization 60

# LEGALIZATION
# Cells that the ECO neither made nor resized stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that touch a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set bbox [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$bbox xMin] [$bbox yMin] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_cells
  }
}
# Nets that gained or lost a pin, such as two nets merged by a removed buffer.
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# The router misreads its own wires when it reads them back from the database:
# paths are joined across a zero extension (DRT-1010, non-orthogonal wire) and
# the first iteration found 624,000 shorts and spacing errors on untouched nets.
# Every signal net is therefore routed again from its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed_cells cells new, changed, moved or removed; $destroyed nets unrouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

global_connect
write_db $out_dir/${design}_placed.odb

# DETAILED ROUTE
set route_args [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $out_dir/${design}_routed.odb

# ANTENNAS
# Routed wires differ from the global routes that the first repair judged, so
# repair and route in rounds until the router's own check is clean.
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
tee -file $out_dir/antenna.txt {check_antennas}
puts "antenna rounds: $rounds"

# FILL AND SUPPLIES
# The branch roots are dont_touch, which global_connect passes over, so it is
# lifted for the connection.
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
tee -file $out_dir/check_placement.txt {check_placement -verbose}
set released {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
}
global_connect
foreach inst $released {
  $inst setDoNotTouch 1
}
write_db $out_dir/$design.odb
