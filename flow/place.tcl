read_db build/flow/floorplan/maluku_fsi.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/place
file mkdir $out_dir

# A constraint that matches nothing only warns in the timer, so every message
# from reading the SDC stops the stage.
tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}

# SCAN FLOPS
# Each flop is swapped for its scan twin with the scan enable on scan_en. Until
# the chains are stitched, a flop's scan input takes its own output (its data
# input where no output is used), which keeps the pin driven and gives shift
# mode a path to time.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_fd_sc_hd__d* [$master getName]] || ![$master isSequential]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  foreach pin {Q Q_N D} {
    if {[dict exists $connections $pin]} {
      [$scan_flop findITerm SCD] connect [dict get $connections $pin]
      break
    }
  }
  incr replaced
}
puts "scan flops: $replaced replaced, [llength $kept] without a scan twin"
foreach name $kept {
  puts "  kept $name"
}
global_connect

# CLOCK GATES
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch $clock_gates
puts "clock gates: [llength $clock_gates] held as the RTL instantiates them"

# CAPTURE FLOPS
# dout1 can drive only 27.6 fF, so the 32 flops that capture each sweep SRAM's
# read word are placed by script in the rows just outside its dout1 edge, each
# as close as a free site allows to its own pin. They are found by connectivity,
# at most a few gates (the load enable) away from the pin, and by name. They are
# not marked dont_touch, because timing repair must still be free to buffer the
# nets that reach their data pins.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo_dbu [expr {round(2.0 * $dbu)}]

proc capture_flop {pin_net} {
  set nets [list $pin_net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string match *capture* [$inst getName]]} {
            return $inst
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next_nets [$out getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Sites taken in each row, as {x_min x_max} pairs in database units.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {row_y row_x row_end want width} {
  global taken site_dbu
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$want + $step * $site_dbu}] [expr {$want - $step * $site_dbu}]] {
      set clear [expr {$x >= $row_x && $x + $width <= $row_end}]
      foreach span $busy {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

set capture_report {}
set capture_flops {}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master || ![string match *sweep_buffer* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {!$mirrored && [$row_box yMin] >= [$box yMax] + $halo_dbu} {
      lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
    } elseif {$mirrored && [$row_box yMax] <= [$box yMin] - $halo_dbu} {
      lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]
  if {$mirrored} {
    set rows [lreverse $rows]
  }
  set rows [lrange $rows 0 3]

  set found 0
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [capture_flop [$iterm getNet]]
    if {$flop eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set width [[$flop getMaster] getWidth]
    set x ""
    foreach row $rows {
      lassign $row row_y row_orient row_x row_end
      set want [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_dbu) * $site_dbu}]
      set x [free_x $row_y $row_x $row_end $want $width]
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      error "no free site for [$flop getName] beside [$inst getName]"
    }
    $flop setOrient $row_orient
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    lappend capture_flops [list $flop $pin_x $pin_y]
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($row_y + $row_dbu / 2 - $pin_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr found
  }
  lappend capture_report [format "%-40s %2d capture flops" [$inst getName] $found]
  if {$found != 32} {
    error "[$inst getName]: found $found capture flops on dout1, expected 32"
  }
}
lappend capture_report [format "farthest capture flop from its dout1 pin: %.1f um (Manhattan)" $farthest]
if {$farthest > 50.0} {
  error "a capture flop lies [format %.1f $farthest] um from its dout1 pin"
}

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_master -left 1 -right 1

# flow/gpl.tcl stops here with a placement that has no timing-driven rounds,
# because their repair takes most of this stage's half hour.
if {[info exists place_stop]} {
  global_placement -density 0.60 -pad_left 0 -pad_right 0
  return
}
global_placement -timing_driven -density 0.60 -pad_left 0 -pad_right 0

# TIE CELLS
# Synthesis leaves one tie cell for each constant, wired to every load across
# the die. Each load gets its own tie cell beside it instead.
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

# CAPTURE FLOPS RELEASED
# Timing repair in global placement can upsize a capture flop onto a tap, so the
# flops are released for legalization, which moves them by a few sites at most.
foreach entry $capture_flops {
  [lindex $entry 0] setPlacementStatus PLACED
}

# DETAILED PLACEMENT
detailed_placement

set farthest 0.0
foreach entry $capture_flops {
  lassign $entry flop pin_x pin_y
  set box [$flop getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
lappend capture_report [format "after legalization: %.1f um (Manhattan)" $farthest]
if {$farthest > 50.0} {
  error "a capture flop lies [format %.1f $farthest] um from its dout1 pin after legalization"
}
tee -file $out_dir/check_placement.txt {check_placement -verbose}

# SUPPLY CHECK
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# REPORTS
estimate_parasitics -placement

tee -file $out_dir/check_setup.txt {check_setup -verbose}
set setup_messages [read [set handle [open $out_dir/check_setup.txt]]]
close $handle

set handle [open $out_dir/capture.txt w]
puts $handle [join $capture_report "\n"]
close $handle

tee -file $out_dir/utilization.txt {report_design_area}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set handle [open $out_dir/utilization.txt a]
puts $handle [format "standard cells (with taps): %d cells, %.0f um2" $cell_count $cell_area]
puts $handle [format "macros: %.0f um2" $macro_area]
puts $handle [format "core: %.0f um2" $core_area]
puts $handle [format "utilization: %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# Timing at the slow corner, per path group. Groups carry the capture clock's
# name, and crossings and asynchronous inputs fall in the path delay group.
set handle [open $out_dir/timing_summary.txt w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set paths [find_timing_paths -path_group [list $group] -scenes $slow_corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $handle [format "%-12s WNS %8.3f ns  TNS %10.3f ns  %6d endpoints  worst at %s" $group $worst $total [llength $paths] $endpoint]
}
close $handle

report_wns > $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -endpoint_path_count 1 -format end >> $out_dir/timing.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $out_dir/timing.txt
report_checks -path_delay min -scenes $fast_corner -format end >> $out_dir/timing.txt

report_sram_pins $out_dir/sram_pins.txt

# LAYOUT PICTURE
# The viewer leaves out cells narrower than about a pixel, so the picture is
# drawn at 1600 pixels and scaled down.
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} $out_dir/${design}_full.png
exec klayout -zz -rd source=$out_dir/${design}_full.png -rd target=$out_dir/$design.png -rd width=800 -r flow/scale_image.py >@ stdout 2>@ stderr

if {[regexp {unconstrained|missing|Warning} $setup_messages]} {
  error "check_setup is not clean, see $out_dir/check_setup.txt"
}
