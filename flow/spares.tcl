# SPARE STAGE
# Places the spare-cell clusters of flow/spare_plan.tcl on the scan stage's
# database, before the clock trees are built, so that each spare flop becomes a
# sink of its region's tree. Spare flops are plain dfrtp_2 cells off the scan
# chains (doc/plan.rst, Spare cells).
read_db build/flow/scan/maluku_fsi.odb
source flow/setup.tcl
source flow/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/spares
file mkdir $out_dir

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# REGIONS
# A register's region is the clock net on its CLK pin (an SRAM's, on clk0): the
# four gated clk_core nets, clk_adc gated or not, clk_fab, and the ungated
# clock_control trunk (ctl).
set region_of_clock {
  clock_front front
  clock_buf buf
  clock_lane lane
  clock_trk trk
  clock_adc_gated adc
  clk_adc adc
  clk_fab fab
}
# The net each region's spare flops are clocked from. A clk_core cluster's
# flops hang on the gate of the region with the most registers around the
# cluster, which is its own region except at the channel mouths. A buf flop
# at a mouth would pull a clock haul of the buf tree through the channel, where
# the trunk then lost its met3 track and ran 830 um on met1 (runs/r23). The
# ungated trunk takes no spare flop, so that every flop other than the
# enables' own stays behind one gate.
set spare_clock_of {
  front clock_front
  buf clock_buf
  lane clock_lane
  trk clock_trk
  adc clock_adc_gated
  fab clk_fab
}
set flop_regions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $spare_prefix* [$inst getName]]} {
    error "the scan database already holds spare cell [$inst getName]"
  }
  if {[$master isBlock]} {
    set pin [$inst findITerm clk0]
  } elseif {[$master isSequential] && ![string match *sdlclkp* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "register [$inst getName] has no clock net"
  }
  set net_name [[$pin getNet] getName]
  if {[dict exists $region_of_clock $net_name]} {
    dict set flop_regions [$inst getId] [dict get $region_of_clock $net_name]
  } elseif {[regexp {^clk_core_(flops|trunk)_} $net_name] && [string match u_clock_control.* [$inst getName]]} {
    dict set flop_regions [$inst getId] ctl
  } else {
    error "register [$inst getName] is clocked by '$net_name', which belongs to no region"
  }
}
set labels [spare_label_cells $block $flop_regions]

# CLUSTER SPOTS
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set keepouts [spare_keepouts $block]
set members {}
dict for {id region} $labels {
  set inst [odb::dbInst_getInst $block $id]
  set master [$inst getMaster]
  if {[$master isBlock] || ($region eq "ctl" && ![$master isSequential])} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set gx [expr {int(($x - $core_x0) / $spare_pitch_um)}]
  set gy [expr {int(($y - $core_y0) / $spare_pitch_um)}]
  dict lappend members "$region $gx $gy" [list $x $y]
}

# A cluster's cells fill two rows 40 um long east of spot x - 20 um and north
# of spot y. A spot whose cluster would come within spare_clear_um of a
# keep-out moves to the nearest point that clears it, within the core, since
# legalization can move a spare by some 30 um.
set spare_clear_um 25.0
proc free_spot {x y} {
  set core [$::block getCoreArea]
  set lx [expr {[um [$core xMin]] + 25.0}]
  set ly [expr {[um [$core yMin]] + 5.0}]
  set ux [expr {[um [$core xMax]] - 25.0}]
  set uy [expr {[um [$core yMax]] - 10.0}]
  set clear $::spare_clear_um
  for {set round 0} {$round < 4} {incr round} {
    set x [expr {min(max($x, $lx), $ux)}]
    set y [expr {min(max($y, $ly), $uy)}]
    set inside ""
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      set grown [list [expr {$x0 - 20.0 - $clear}] [expr {$y0 - 5.44 - $clear}] [expr {$x1 + 20.0 + $clear}] [expr {$y1 + $clear}]]
      if {[spare_in_box $x $y $grown]} {
        set inside $grown
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set moves {}
    foreach {nx ny} [list [expr {$x0 - 1.0}] $y [expr {$x1 + 1.0}] $y $x [expr {$y0 - 1.0}] $x [expr {$y1 + 1.0}]] {
      if {$nx >= $lx && $nx <= $ux && $ny >= $ly && $ny <= $uy} {
        lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
      }
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  error [format "no spot outside the keep-outs near %.1f %.1f um" $x $y]
}

# The clk_core region with the most registers within one pitch of a spot.
proc nearest_core_region {x y own} {
  set counts {front 0 buf 0 lane 0 trk 0}
  dict for {id region} $::flop_regions {
    if {![dict exists $counts $region]} {
      continue
    }
    lassign [[odb::dbInst_getInst $::block $id] getLocation] fx fy
    if {abs([um $fx] - $x) + abs([um $fy] - $y) <= $::spare_pitch_um} {
      dict incr counts $region
    }
  }
  set best front
  dict for {region count} $counts {
    if {$count > [dict get $counts $best]} {
      set best $region
    }
  }
  if {[dict get $counts $best] == 0} {
    if {$own eq "ctl"} {
      error [format "no clk_core register within %.0f um of the spare spot %.1f %.1f um" $::spare_pitch_um $x $y]
    }
    return $own
  }
  return $best
}

# Candidate spots of a region that lie within spare_merge_um of each other
# after leaving the keep-outs (the mouths of one channel, say) merge into one
# at their weighted centre.
set candidates {}
foreach key [lsort -dictionary [dict keys $members]] {
  lassign $key region gx gy
  set points [dict get $members $key]
  set needed [dict get $spare_min_cells $region]
  if {[llength $points] < $needed} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  lassign [free_spot [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]] x y
  dict lappend candidates $region [list $x $y [llength $points]]
}
set clusters {}
dict for {region spots} $candidates {
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $spots]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
        lassign [lindex $spots $i] xi yi ni
        lassign [lindex $spots $j] xj yj nj
        if {abs($xi - $xj) + abs($yi - $yj) <= $spare_merge_um} {
          set n [expr {$ni + $nj}]
          lassign [free_spot [expr {($xi * $ni + $xj * $nj) / $n}] [expr {($yi * $ni + $yj * $nj) / $n}]] x y
          set spots [lreplace [lreplace $spots $j $j] $i $i [list $x $y $n]]
          set merged 1
        }
      }
    }
  }
  foreach spot $spots {
    lassign $spot x y n
    set clock_region [expr {$region in {adc fab} ? $region : [nearest_core_region $x $y $region]}]
    lappend clusters [list $region 0 0 $x $y $n $clock_region]
  }
}

# FLOP HOSTS
# A cluster's two flops go beside the register of their clock nearest to the
# spot, at least 12 um outside the keep-outs, so that they share that
# register's leaf; a cluster with no such register within one pitch gets no
# flops. Flops at the spot itself drew their own hauls and leaves: in r24 a
# spare flop on the stack's north edge ended 0.37 ns after the buf region's
# other sinks.
set hosts {}
dict for {id region} $flop_regions {
  set inst [odb::dbInst_getInst $block $id]
  if {[[$inst getMaster] isBlock] || $region eq "ctl"} {
    continue
  }
  lassign [$inst getLocation] hx hy
  set hx [um $hx]
  set hy [um $hy]
  set clear 1
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {[spare_in_box $hx $hy [list [expr {$x0 - 12.0}] [expr {$y0 - 12.0}] [expr {$x1 + 12.0}] [expr {$y1 + 12.0}]]]} {
      set clear 0
    }
  }
  if {$clear} {
    dict lappend hosts $region [list $hx $hy [$inst getName]]
  }
}
proc flop_host {region x y} {
  set best ""
  set best_distance 1e12
  foreach host [dict get $::hosts $region] {
    lassign $host hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$distance < $best_distance} {
      set best $host
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $region register outside the keep-outs to host spare flops"
  }
  return $best
}

# CELLS
# Each cluster's gates and tie start in two rows from its spot and are
# legalized into the free sites around it. Every input is held by the
# cluster's tie cell.
set tie_master_db [[ord::get_db] findMaster $spare_tie_master]
set index_of {}
set created {}
set spots {}
set lines [list [format "%-18s %-6s %9s %9s %6s %-16s %9s  %s" cluster region "x um" "y um" cells "flop clock" "host um" "flop host"]]
foreach cluster $clusters {
  lassign $cluster region gx gy x y count clock_region
  dict incr index_of $region
  set index [dict get $index_of $region]
  set name [format "%s%s_%02d" $spare_prefix $region $index]
  set clock_net [$block findNet [dict get $spare_clock_of $clock_region]]
  if {$clock_net eq "NULL"} {
    error "clock net [dict get $spare_clock_of $clock_region] is not in the design"
  }
  set tie [odb::dbInst_create $block $tie_master_db ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  lassign [flop_host $clock_region $x $y] host_x host_y host_name
  set host_distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
  foreach {type master} $spare_cells {
    if {[[[ord::get_db] findMaster $master] isSequential] && $host_distance > $spare_pitch_um} {
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$type]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK {$iterm connect $clock_net}
        RESET_B {$iterm connect $high}
        default {$iterm connect $low}
      }
    }
    lappend cells $inst
  }
  # Two rows of cells west to east from the spot, the flops beside their host.
  set row_h 2.72
  set offset 0.0
  set row 0
  set flop_offset 5.0
  foreach inst $cells {
    set width [um [[$inst getMaster] getWidth]]
    if {[[$inst getMaster] isSequential]} {
      $inst setLocation [expr {round(($host_x + $flop_offset) * $dbu)}] [expr {round($host_y * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set spots $inst [list [expr {$host_x + $flop_offset}] $host_y]
      set flop_offset [expr {$flop_offset + 10.0}]
      lappend created $inst
      continue
    }
    if {$offset + $width > 40.0} {
      set offset 0.0
      incr row
    }
    $inst setLocation [expr {round(($x - 20.0 + $offset) * $dbu)}] [expr {round(($y + $row * $row_h) * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set spots $inst [list $x $y]
    set offset [expr {$offset + $width + 0.46}]
    lappend created $inst
  }
  if {$host_distance > $spare_pitch_um} {
    lappend lines [format "%-18s %-6s %9.1f %9.1f %6d %-16s %9s  %s" $name $region $x $y $count none - \
      "no flops: the nearest [$clock_net getName] register lies [format %.0f $host_distance] um away"]
  } else {
    lappend lines [format "%-18s %-6s %9.1f %9.1f %6d %-16s %9.1f  %s" $name $region $x $y $count [$clock_net getName] $host_distance $host_name]
  }
}
puts "spares: [llength $clusters] clusters, [llength $created] cells"

global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
tee -file $out_dir/check_placement.txt {check_placement -verbose}
global_connect

# Spare logic and ties are dont_touch, so that no repair removes, resizes or
# reuses them; it is set after global_connect, which skips dont_touch cells.
# Spare flops stay free, since a dont_touch sink stops the tree builder.
set inside {}
foreach inst $created {
  lassign [$inst getLocation] ix iy
  foreach box $keepouts {
    if {[spare_in_box [um $ix] [um $iy] $box]} {
      lappend inside [$inst getName]
    }
  }
}
if {[llength $inside]} {
  error "[llength $inside] spares legalized into a keep-out, first [lindex $inside 0]"
}
set farthest 0.0
set area 0.0
foreach inst $created {
  lassign [$inst getLocation] ix iy
  lassign [dict get $spots $inst] x y
  set farthest [expr {max($farthest, abs([um $ix] - $x) + abs([um $iy] - $y))}]
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$master getName] ne $tap_master && ![string match $spare_prefix* [$inst getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
lappend lines "" [format "%d clusters, %d cells, %.0f um2, %.2f%% of the other standard-cell area (%.0f um2, taps left out); legalization moved spares by at most %.1f um" \
  [llength $clusters] [llength $created] $area [expr {100.0 * $area / $cell_area}] $cell_area $farthest]
set handle [open $out_dir/spares.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

write_db $out_dir/$design.odb
