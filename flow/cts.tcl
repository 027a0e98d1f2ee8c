read_db build/flow/spares/maluku_fsi.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/cts
file mkdir $out_dir

tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}
unset_case_analysis [get_ports scan_en]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# UNGATED CLK_ADC FLOPS
# The synchronizers beside the clk_adc gate get a buffer of their own, so that
# their branch can be delayed to meet the gated tree.
set adc_net [[$block findBTerm clk_adc] getNet]
set adc_gate [$block findInst u_cg_adc.u_cell]
set adc_flops {}
foreach iterm [$adc_net getITerms] {
  if {[$iterm getInst] ne $adc_gate && [[[$iterm getInst] getMaster] isSequential]} {
    lappend adc_flops [$iterm getInst]
  }
}
set adc_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clk_adc_flops_buffer]
set adc_flop_net [odb::dbNet_create $block clk_adc_flops]
$adc_flop_net setSigType CLOCK
[$adc_buffer findITerm A] connect $adc_net
[$adc_buffer findITerm X] connect $adc_flop_net
foreach flop $adc_flops {
  set iterm [$flop findITerm CLK]
  $iterm disconnect
  $iterm connect $adc_flop_net
}
lassign [$adc_gate getLocation] x y
$adc_buffer setLocation [expr {$x - 10 * $dbu}] $y
$adc_buffer setPlacementStatus PLACED
puts "clk_adc: [llength $adc_flops] ungated flops moved to clk_adc_flops"
global_connect

# DISTANT CLK_FAB FLOPS
# The placer put the two flops of the rst_core_n synchronizer into clk_fab
# (u_sync_core_reset_fab) at the west of the core, 2.9 mm west and 0.75 mm
# south of the median clk_fab flop, near clk_fab's pin in the north-east. Their branch alone then
# reached 1.27 ns of slew and 2.25 ns of insertion, 0.64 ns behind the other
# clk_fab sinks. Their input is asynchronous and bounded by a maximum delay
# only, so they move beside the other clk_fab flops, and the wire they need is
# a data wire.
set fab_net [[$block findBTerm clk_fab] getNet]
set fab_sinks {}
foreach iterm [$fab_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend fab_sinks [$iterm getInst]
  }
}
set xs [lsort -integer [lmap inst $fab_sinks {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $fab_sinks {lindex [$inst getLocation] 1}]]
set fab_x [lindex $xs [expr {[llength $xs] / 2}]]
set fab_y [lindex $ys [expr {[llength $ys] / 2}]]
set fab_moved 0
foreach inst $fab_sinks {
  lassign [$inst getLocation] x y
  if {abs($x - $fab_x) + abs($y - $fab_y) > 900 * $dbu} {
    puts [format "clk_fab: %s moved from %.1f %.1f um" [$inst getName] [um $x] [um $y]]
    $inst setLocation [expr {$fab_x + $fab_moved * 12 * $dbu}] $fab_y
    $inst setPlacementStatus PLACED
    incr fab_moved
  }
}
puts "clk_fab: $fab_moved distant flops moved beside the median clk_fab sink"

# DISTANT REGION FLOPS
# A region's tree cannot bring a sink that lies far from the gate in time: in
# r27 the placer put the 64 DROP counter flops of u_sweep_control (front) at
# x = 2,860 to 3,030 um, 3.58 mm from the front gate at the trunk's west end,
# and their branch alone set the balancing target at 3.628 ns on placement
# estimates, against at most 3.33 ns for every other branch of clk_core, so
# every region was delayed past the 3.5 ns limit. In release 1.2 (r26) the
# same flops stood 3.04 mm away and set the target at 3.478 ns. The flops of
# a region more than region_far_um from its gate move as one group, in x,
# towards the gate, until the farthest is region_far_um away. Their logic stays
# where the placer put it, and the wire they then need is a data wire, timed
# and repaired like any other. The limit lies beyond every other clk_core
# sink (at most 2.10 mm in r27), so only such a group moves.
set region_far_um 2800.0
foreach region {front buf lane trk} {
  set gate [$block findInst u_clock_control.u_cg_$region.u_cell]
  lassign [$gate getLocation] gx gy
  set far {}
  set farthest 0
  foreach iterm [[$block findNet clock_$region] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance > $region_far_um * $dbu} {
      lappend far $inst
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set shift [expr {$farthest - round($region_far_um * $dbu)}]
  set east 0
  foreach inst $far {
    if {[lindex [$inst getLocation] 0] > $gx} {
      incr east
    }
  }
  if {$east != 0 && $east != [llength $far]} {
    error "clock_$region: distant flops lie on both sides of the gate"
  }
  set step [expr {$east ? -$shift : $shift}]
  foreach inst $far {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
  }
  puts [format "clock_%s: %d flops over %.0f um from the gate (farthest %.0f um) moved %.1f um in x" \
    $region [llength $far] $region_far_um [um $farthest] [um $step]]
}

# REGION TREES
# The four clk_core region nets get the stage's own trees (flow/region_trees.tcl)
# instead of the tree builder's, whose per-pin buffers and six to eight levels
# below each gate put every region's latest sink 1.2 to 1.7 ns over its limit
# once routed (runs/r10, runs/r11).
source flow/region_trees.tcl
set region_root_nets {}
foreach region {front buf lane trk} {
  foreach net [build_region_tree $region] {
    lappend region_root_nets [$net getName]
  }
}
global_connect

# BRANCH ROOTS
# clk_adc's gated net and clk_fab keep the tree builder's trees.
# The tree builder moves a net's first buffer to its sinks' centre, which left
# the weak gate output or port driving up to 1.5 mm of wire (2 to 3 ns). Each
# clock net therefore gets fixed clkbuf_16 roots beside its driver: one for the
# registers, one for the SRAM clock pins (so that the tree builder adds no
# buffer to split macros from registers) and one for registers more than 900 um
# from the median sink, whose distant tail would otherwise stretch the whole
# tree. A tree is built below each root.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set far_um 900.0
set tree_nets {}
set branch_roots {}

proc branch_root {name source x y} {
  set buffer [odb::dbInst_create $::block $::root_master ${name}_root]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::tree_nets $name
  lappend ::branch_roots $buffer
  return $net
}

set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock_net {clock_adc_gated clk_fab} {
  set source [$block findNet $clock_net]
  set sinks {}
  set driver_xy ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [[$iterm getInst] getLocation]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver_xy eq ""} {
    set pin_box [[lindex [[$block findBTerm $clock_net] getBPins] 0] getBBox]
    set driver_xy [list [$pin_box xMin] [expr {[$pin_box yMin] - 8 * $row_dbu}]]
  }
  lassign $driver_xy driver_x driver_y
  set xs [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set median_y [lindex $ys [expr {[llength $ys] / 2}]]

  set groups {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups macro $iterm
    } elseif {abs($x - $median_x) + abs($y - $median_y) > $far_um * $dbu} {
      dict lappend groups far $iterm
    } else {
      dict lappend groups regs $iterm
    }
  }
  set offset 0
  foreach group {regs macro far} {
    if {![dict exists $groups $group]} {
      continue
    }
    set net [branch_root ${clock_net}_$group $source [expr {$driver_x + 6 * $dbu}] [expr {$driver_y + $offset * $row_dbu}]]
    foreach iterm [dict get $groups $group] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "$clock_net: [llength [dict get $groups $group]] sinks on ${clock_net}_$group"
    incr offset 2
  }
}
global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
# A dont_touch cell keeps global_connect off its supply pins, so the roots are
# marked only once they are connected.
foreach buffer [concat $branch_roots $region_tree_cells] {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
set farthest 0.0
dict for {inst spot} $region_tree_spots {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, [um [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]])}]
}
puts [format "region trees: %d cells, legalization moved them by at most %.1f um" [llength $region_tree_cells] $farthest]

# CLOCK TREES
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -balance_levels -apply_ndr none -dont_use_dummy_load
detailed_placement
global_connect
write_db $out_dir/${design}_tree.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# BRANCH ARRIVALS
# Sinks are the clock pins of flops and SRAMs reached from a net through
# buffers and delay cells.
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|clkinv|inv)_} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[$master isSequential] || [$master isBlock]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc branch_arrivals {net} {
  set arrivals {}
  foreach sink [branch_sinks $net] {
    lappend arrivals [get_property [get_pins $sink] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no sinks behind [$net getName]"
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc branch_report {title branches} {
  set lines [list $title [format "%-22s %6s %8s %8s %8s %8s %8s" branch sinks "mean ns" "min ns" "max ns" "skew ns" "slew ns"]]
  foreach name $branches {
    lassign [branch_arrivals [$::block findNet $name]] mean low high count
    set slew 0.0
    foreach sink [branch_sinks [$::block findNet $name]] {
      set slew [expr {max($slew, [get_property [get_pins $sink] slew_max_rise])}]
    }
    lappend lines [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $count $mean $low $high [expr {$high - $low}] $slew]
  }
  return $lines
}

proc branches_of {names} {
  set found {}
  foreach name $names {
    foreach group {regs macro far} {
      if {[$::block findNet ${name}_$group] ne "NULL"} {
        lappend found ${name}_$group
      }
    }
  }
  return $found
}
# CLOCK PIN SLEW
# The trees leave some SRAM clock pins and distant leaves at up to 1.5 ns at
# ss, against about 0.20 ns that keeps every clock pin within 150 ps at tt. A
# slow pin's driver becomes a clkbuf_16, or, where it already is one, the pin
# gets a clkbuf_8 of its own beside it.
proc repair_sink_slew {branches limit} {
  set resized 0
  set added 0
  foreach name $branches {
    foreach sink [branch_sinks [$::block findNet $name]] {
      set pin [get_pins $sink]
      if {[get_property $pin slew_max_rise] <= $limit} {
        continue
      }
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {__clkbuf_(1|2|4|8)$} $master]} {
        set inst [sta::sta_to_db_inst $cell]
        $inst setDoNotTouch 0
        replace_cell $cell sky130_fd_sc_hd__clkbuf_16
        $inst setPlacementStatus PLACED
        incr resized
      } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list $sink] \
          -location [list [um $x] [um $y]] -buffer_name clock_pin_buffer_$::pin_buffers -net_name clock_pin_net_$::pin_buffers
        incr ::pin_buffers
        incr added
      }
    }
  }
  estimate_parasitics -placement
  puts "clock pin slew over $limit ns: $resized drivers resized, $added buffers added"
  return [expr {$resized + $added}]
}
set pin_buffers 0

set core_branches [concat $region_root_nets {clk_core_flops_west clk_core_flops_middle clk_core_flops_east}]
set adc_branches [concat [branches_of {clock_adc_gated}] {clk_adc_flops}]
set fab_branches [branches_of {clk_fab}]
set all_branches [concat $core_branches $adc_branches $fab_branches]
# Per-pin buffers only on the tree builder's trees; the region trees' leaves are
# sized for their slew.
for {set round 0} {$round < 3} {incr round} {
  if {[repair_sink_slew [concat $adc_branches $fab_branches] 0.20] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
set report [branch_report "Built trees at $slow_corner, before balancing" $all_branches]

# BALANCING
# The tree builder does not balance separate nets against each other, so each
# branch gets delay cells until its mean sink arrival is within a few tens of
# picoseconds of the latest branch of its clock with at least 100 sinks. A small
# distant group that is later than that stays as it is, rather than delaying
# the whole clock. The cells go ahead of the
# branch's root buffer, which keeps driving the long wire itself.
proc balance {branches tolerance} {
  set means {}
  foreach name $branches {
    dict set means $name [lindex [branch_arrivals [$::block findNet $name]] 0]
  }
  set large {}
  foreach name $branches {
    if {[lindex [branch_arrivals [$::block findNet $name]] 3] >= 100} {
      lappend large [dict get $means $name]
    }
  }
  set target [tcl::mathfunc::max {*}$large]
  set inserted 0
  foreach name $branches {
    set root ""
    foreach iterm [[$::block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
    set root_input [$root findITerm A]
    lassign [$root getLocation] x y
    set count 0
    while {$target - [dict get $means $name] > $tolerance} {
      set deficit [expr {$target - [dict get $means $name]}]
      set cell [expr {$deficit > 0.9 ? "clkdlybuf4s50_2" : $deficit > 0.45 ? "clkdlybuf4s25_2" : $deficit > 0.2 ? "clkdlybuf4s15_2" : "clkbuf_2"}]
      set upstream [$root_input getNet]
      set kept_net [$upstream isDoNotTouch]
      set kept_root [$root isDoNotTouch]
      $upstream setDoNotTouch 0
      $root setDoNotTouch 0
      insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [list "[$root getName]/A"] \
        -location [list [um [expr {$x - (6 + 4 * $count) * $::dbu}]] [um $y]] \
        -buffer_name ${name}_delay_$count -net_name ${name}_delay_net_$count
      $upstream setDoNotTouch $kept_net
      $root setDoNotTouch $kept_root
      incr count
      incr inserted
      estimate_parasitics -placement
      set before [dict get $means $name]
      dict set means $name [lindex [branch_arrivals [$::block findNet $name]] 0]
      puts [format "%s: %s added %.3f ns" $name $cell [expr {[dict get $means $name] - $before}]]
      if {$count > 12} {
        error "$name needs more than 12 delay cells"
      }
    }
  }
  return $inserted
}

set inserted [expr {[balance_roots $core_branches 0.02 0.03 0.45 6] + [balance_mids $core_branches 0.02 0.03 0.40 3] \
  + [balance $adc_branches 0.04] + [balance $fab_branches 0.04]}]
puts "balancing: $inserted delay cells"
detailed_placement
global_connect
estimate_parasitics -placement
set report [concat $report [list ""] [branch_report "After balancing ($inserted delay cells)" $all_branches]]
set handle [open $out_dir/clock_branches.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

write_db $out_dir/${design}_balanced.odb

# TIMING REPAIR
# The SDC is read again so that port budgets follow the balanced arrivals. The
# scan enable stays free, so that shift paths inside each chain get hold repair
# as well.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_wns
report_tns
# The distant region flops moved above drive and take wires that the place
# stage's design repair never saw (an xor2_1 on 0.16 pF with 4.9 ns of slew in
# r28's first trial), so design repair runs again ahead of timing repair.
repair_design -max_utilization 60
estimate_parasitics -placement
report_wns
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 60
repair_timing -hold -hold_margin 0.05 -max_utilization 60
detailed_placement
global_connect

# CLOCK DECAP
# The free sites within 15 um of each trunk stage, trunk-flop buffer, region
# gate, stem, root and delay-chain cell and ungated clock_control flop, in its
# row and two rows either side, take decap cells before global routing, so that
# the router sees them. The rest of the core gets decap in the final stage.
source flow/decap.tcl
set decap_cells [decap_clock_cells $block]
set clock_decap [decap_beside $block $decap_cells 15.0 2 decap_clock]
global_connect
puts "clock decap: $clock_decap cells beside [llength $decap_cells] clock cells"
tee -file $out_dir/check_placement.txt {check_placement -verbose}

write_db $out_dir/$design.odb

# REPORTS
estimate_parasitics -placement
set handle [open $out_dir/timing_summary.txt w]
foreach {corner kind} [list $slow_corner max $fast_corner min] {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set paths [find_timing_paths -path_group [list $group] -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    puts $handle [format "%-4s %-14s %-12s WNS %8.3f ns  worst at %s" $kind $corner $group [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
close $handle
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -endpoint_path_count 1 -format end > $out_dir/timing.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -endpoint_path_count 1 -format end >> $out_dir/timing.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_design_area
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} $out_dir/${design}_full.png
