read_db build/flow/route/maluku_fsi.odb
source flow/setup.tcl
set_thread_count 12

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
# Extracted from the routed database in sessions of their own (flow/extract.tcl):
# max rules for the slow and typical corners, min for the fast one.
foreach {rules spef_corners} [list max [list $slow_corner tt_025C_1v80] min [list $fast_corner]] {
  foreach corner $spef_corners {
    read_spef -corner $corner $out_dir/route_$rules.spef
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
# A cell near a new or resized one can lose the access point that its routed
# pins used, and the router then stops on that untouched net (DRT-1231). The
# signal nets of every cell within 5 um, in the same row or the rows above and
# below, are routed again as well.
set rows [dict create]
set changed_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  dict lappend rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax] $inst]
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$bbox xMin] [$bbox yMin] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_boxes [list [$bbox xMin] [$bbox xMax] [$bbox yMin]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set near [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set neighbours 0
foreach box $changed_boxes {
  lassign $box low high y
  foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
    if {![dict exists $rows $row_y]} {
      continue
    }
    foreach cell [dict get $rows $row_y] {
      if {[lindex $cell 1] < $low - $near || [lindex $cell 0] > $high + $near} {
        continue
      }
      foreach iterm [[lindex $cell 2] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "ECO: $neighbours nets of nearby cells added"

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
# The router can still stop on a pin of an untouched net whose access point it
# no longer finds (DRT-1231). That net loses its wire and the route is run
# again, at most ten times.
set route_args [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
set attempts 0
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set failed_pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $failed_pins] == 0 || [incr attempts] > 10} {
    error "detailed route: $message"
  }
  foreach {- pin_name} $failed_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "detailed route: pin $pin_name has no access point and its net is already unrouted"
    }
    odb::dbWire_destroy [$net getWire]
    puts "ECO: net [$net getName] unrouted for pin $pin_name"
  }
}
unset route_log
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
