# Run alone, TRUNK_LAYOUT picks the database, such as one after the tree.
if {[[ord::get_db] getChip] eq "NULL"} {
  set layout build/flow/trunk/maluku_fsi.odb
  if {[info exists ::env(TRUNK_LAYOUT)]} {
    set layout $::env(TRUNK_LAYOUT)
  }
  if {![file exists $layout]} {
    error "missing $layout"
  }
  read_db $layout
  source flow/setup.tcl
  tee -quiet -variable sdc_messages {read_sdc constraints/func.sdc}
  if {[regexp {WARNING|ERROR} $sdc_messages]} {
    error "constraints/func.sdc does not read cleanly: $sdc_messages"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report build/flow/trunk/trunk_timing.txt
if {[info exists ::env(TRUNK_REPORT)]} {
  set report $::env(TRUNK_REPORT)
}
file mkdir [file dirname $report]
set gate_limit 1.2

# WIRE PARASITICS
# set_wire_rc without -corner takes the LEF's met3 values (0.157 ohm/um and
# 0.086 fF/um) at every corner, well under the extraction rules at ss (0.232 and
# 0.203), so the clock wire is set again for each corner. The estimate ignores
# clock nets until the clock is propagated.
foreach corner $corners {
  set_wire_rc -clock -layer met3 -corner $corner
}
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement

set scene [sta::find_scene $slow_corner]
set wire_cap_per_um [expr {[est::wire_clk_capacitance $scene] * 1e9}]
set wire_res_per_um [expr {[est::wire_clk_resistance $scene] * 1e-6}]

# TRUNK
# The trunk is every buffer between the clk_core port and the four gates.
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set gate_paths {}
proc follow_trunk {net path} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_clock_control\.u_cg_([a-z]+)\.u_cell$} [$inst getName] -> region]} {
      dict set ::gate_paths $region $path
      continue
    }
    if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        follow_trunk [$out getNet] [concat $path [list $inst]]
      }
    }
  }
}
follow_trunk [$port getNet] {}

set regions {front buf lane trk}
foreach region $regions {
  if {![dict exists $gate_paths $region]} {
    error "u_cg_$region is not reached from the clk_core port through buffers"
  }
  if {[llength [dict get $gate_paths $region]] == 0} {
    error "u_cg_$region hangs on the clk_core port net without a trunk stage"
  }
}

set stages {}
dict for {region path} $gate_paths {
  foreach inst $path {
    if {$inst ni $stages} {
      lappend stages $inst
    }
  }
}

# Late values are the worst over the loaded corners, which at every trunk pin
# are the slow corner's.
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc late_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max_rise]
}

proc net_caps {net_name} {
  set net [get_nets $net_name]
  set wire [expr {[$net wire_capacitance $::scene max] * 1e15}]
  set total [expr {[$net capacitance $::scene max] * 1e15}]
  return [list $wire $total]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# STAGES
set driver ""
set handle [open constraints/func.sdc]
regexp {set_driving_cell\s+-lib_cell\s+sky130_fd_sc_hd__(\S+)} [read $handle] -> driver
close $handle

set stages [lsort -command {apply {{a b} {expr {[late_arrival [$a getName]/A] < [late_arrival [$b getName]/A] ? -1 : 1}}}} $stages]
lassign [net_caps clk_core] wire total
set port_arrival [late_arrival [[lindex $stages 0] getName]/A]
set stage_rows [list [list clk_core "port, $driver" $port_x $port_y 0.0 $port_arrival $port_arrival [late_slew [[lindex $stages 0] getName]/A] $total [expr {$wire / $wire_cap_per_um}]]]
set wire_length [expr {$wire / $wire_cap_per_um}]
foreach stage $stages {
  set name [$stage getName]
  set output [[$stage findITerm X] getNet]
  lassign [net_caps [$output getName]] wire total
  lassign [location $stage] x y
  set input_arrival [late_arrival $name/A]
  set output_arrival [late_arrival $name/X]
  lappend stage_rows [list $name [regsub {^sky130_fd_sc_hd__} [[$stage getMaster] getName] {}] $x $y $input_arrival $output_arrival \
    [expr {$output_arrival - $input_arrival}] [late_slew $name/X] $total [expr {$wire / $wire_cap_per_um}]]
  set wire_length [expr {$wire_length + $wire / $wire_cap_per_um}]
}

# GATES
set gate_rows {}
set missed {}
foreach region $regions {
  set gate [$block findInst u_clock_control.u_cg_$region.u_cell]
  set name [$gate getName]
  lassign [location $gate] x y
  set path [dict get $gate_paths $region]
  set arrival [late_arrival $name/CLK]
  if {$arrival > $gate_limit} {
    lappend missed $region
  }

  set setup [get_property [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay max -scenes $slow_corner] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay min -scenes $fast_corner] 0] slack]

  # Farthest load of the gate's output net, which before the tree is the
  # region's farthest sink.
  lassign [[$gate findITerm CLK] getAvgXY] ok gate_x gate_y
  set farthest 0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
    incr loads
  }

  lappend gate_rows [list u_cg_$region $x $y [expr {abs($x - $port_x) + abs($y - $port_y)}] [[lindex $path end] getName] \
    $arrival [late_slew $name/CLK] [expr {$gate_limit - $arrival}] $setup $hold $loads [expr {double($farthest) / $dbu}]]
}

# REPORT
set lines {}
lappend lines "clk_core trunk at $slow_corner"
lappend lines [format "Placement estimate, met3 clock wire at %.3f ohm/um and %.3f fF/um." $wire_res_per_um $wire_cap_per_um]
lappend lines "Rising arrivals from the clk_core port (driving cell $driver), with the SDC's late derate."
lappend lines ""
lappend lines [format "%-18s %-16s %8s %8s %8s %8s %8s %8s %8s %8s" stage cell "x um" "y um" "in ns" "out ns" "delay ns" "slew ns" "load fF" "wire um"]
foreach row $stage_rows {
  lassign $row name cell x y input output delay slew load wire
  lappend lines [format "%-18s %-16s %8.1f %8.1f %8.3f %8.3f %8.3f %8.3f %8.1f %8.0f" $name $cell $x $y $input $output $delay $slew $load $wire]
}
lappend lines [format "trunk wire %.0f um" $wire_length]
set rules {}
foreach net_name [concat clk_core [lmap stage $stages {[[$stage findITerm X] getNet] getName}]] {
  set rule [[$block findNet $net_name] getNonDefaultRule]
  lappend rules [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
}
lappend lines "non-default rule on the trunk nets: [join [lsort -unique $rules] {, }] (the estimate keeps minimum-width resistance)"
lappend lines ""
lappend lines [format "%-11s %8s %8s %9s %-18s %10s %8s %9s %9s %9s %6s %10s" gate "x um" "y um" "pin um" "driven by" "arrival ns" "slew ns" "margin ns" "setup ns" "hold ns" sinks "farthest um"]
foreach row $gate_rows {
  lassign $row name x y distance stage arrival slew margin setup hold loads farthest
  lappend lines [format "%-11s %8.1f %8.1f %9.0f %-18s %10.3f %8.3f %9.3f %9.3f %9.3f %6d %10.0f" $name $x $y $distance $stage $arrival $slew $margin $setup $hold $loads $farthest]
}
lappend lines [format "limit %.1f ns at every gate; setup and hold are the gating checks at %s and %s" $gate_limit $slow_corner $fast_corner]
if {[llength $missed] > 0} {
  lappend lines "MISSED at [join $missed {, }]"
}

set handle [open $report w]
puts $handle [join $lines "\n"]
puts $handle ""
close $handle

# Farthest gate's clock path, as the timer gives it.
set farthest_gate [lindex [lsort -real -index 5 $gate_rows] end 0]
report_checks -path_delay max -scenes $slow_corner -to [get_pins u_clock_control.$farthest_gate.u_cell/GATE] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

foreach row $gate_rows {
  lassign $row name x y distance stage arrival
  puts [format "%-11s x %7.1f um  arrival %.3f ns  (limit %.1f)" $name $x $arrival $gate_limit]
}
puts [format "trunk wire %.0f um, report in %s" $wire_length $report]

if {[llength $missed] > 0} {
  error "clk_core trunk misses $gate_limit ns at [join $missed {, }]"
}
