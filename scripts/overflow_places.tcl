# Run with openroad -exit -no_init from the project root. OVERFLOW_REPORT names
# a global route congestion report (default: the groute stage's) and
# OVERFLOW_LAYOUT a database with the macros placed (default: the floorplan's).
# Counts the congested gcells by place: the mouths and insides of the sweep SRAM
# channels, the gap between the SRAM columns, the edges of the SRAMs, and
# elsewhere; vertical congestion is met2 and met4, horizontal met1 and met3.

set report build/flow/groute/congestion.rpt
if {[info exists ::env(OVERFLOW_REPORT)]} {
  set report $::env(OVERFLOW_REPORT)
}
set layout build/flow/floorplan/maluku_fsi.odb
if {[info exists ::env(OVERFLOW_LAYOUT)]} {
  set layout $::env(OVERFLOW_LAYOUT)
}
foreach path [list $report $layout] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SRAM BOXES
set sweep {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  lappend macros $corners
  if {[string match *u_sweep_buffer.* [$inst getName]]} {
    lappend sweep $corners
  }
}
if {[llength $sweep] != 8} {
  puts "FAIL $layout holds [llength $sweep] sweep SRAMs, not 8"
  exit 1
}
set stack_x0 [tcl::mathfunc::min {*}[lmap box $sweep {lindex $box 0}]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $sweep {lindex $box 2}]]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $sweep {lindex $box 1}]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $sweep {lindex $box 3}]]
set west_x1 [tcl::mathfunc::min {*}[lmap box $sweep {expr {[lindex $box 0] < ($stack_x0 + $stack_x1) / 2 ? [lindex $box 2] : 1e9}}]]
set east_x0 [tcl::mathfunc::max {*}[lmap box $sweep {expr {[lindex $box 0] > ($stack_x0 + $stack_x1) / 2 ? [lindex $box 0] : -1e9}}]]

proc place_of {x y} {
  global stack_x0 stack_x1 stack_y0 stack_y1 west_x1 east_x0 macros
  set mouth 30.0
  if {$y > $stack_y0 && $y < $stack_y1} {
    if {abs($x - $stack_x0) <= $mouth} {
      return "west mouth"
    }
    if {abs($x - $stack_x1) <= $mouth} {
      return "east mouth"
    }
    if {$x > $west_x1 - 10.0 && $x < $east_x0 + 10.0} {
      return "column gap"
    }
    if {$x > $stack_x0 && $x < $stack_x1} {
      return "channel"
    }
  }
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 10.0 && $x < $x1 + 10.0 && $y > $y0 - 10.0 && $y < $y1 + 10.0} {
      return "SRAM edge"
    }
  }
  return elsewhere
}

# REPORT
set handle [open $report]
set kind ""
set counts {}
set total 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {violation type: (Horizontal|Vertical) congestion} $line -> kind]} {
    continue
  }
  if {[regexp {comment: capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage overflow]} {
    set amount $overflow
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$kind eq ""} {
      puts "FAIL bbox without a violation type in $report"
      exit 1
    }
    set place [place_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr counts "$place|$kind" $amount
    incr total $amount
    set kind ""
    continue
  }
  if {[string trim $line] ne "" && ![regexp {^\s*srcs:} $line]} {
    puts "FAIL unparsed line in $report: $line"
    exit 1
  }
}
close $handle
puts [format "%-12s %10s %10s" place horizontal vertical]
foreach place {"west mouth" "east mouth" "column gap" "channel" "SRAM edge" "elsewhere"} {
  set h [expr {[dict exists $counts "$place|Horizontal"] ? [dict get $counts "$place|Horizontal"] : 0}]
  set v [expr {[dict exists $counts "$place|Vertical"] ? [dict get $counts "$place|Vertical"] : 0}]
  puts [format "%-12s %10d %10d" $place $h $v]
}
puts "total overflow $total"
