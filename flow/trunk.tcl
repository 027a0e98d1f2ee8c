read_db build/flow/place/maluku_fsi.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/trunk
file mkdir $out_dir

tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# FLOORPLAN
set core_lx [um [[$block getCoreArea] xMin]]

set clock_port [$block findBTerm clk_core]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Sweep SRAMs by channel (row from the south) and set (column from the west)
set sweep_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {sweep_buffer.*_c([0-3])_s([01])} [$inst getName] -> channel set]} {
    set box [$inst getBBox]
    dict set sweep_boxes $channel $set [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set sweep_count 0
dict for {channel sets} $sweep_boxes {
  incr sweep_count [dict size $sets]
}
if {[dict size $sweep_boxes] != 4 || $sweep_count != 8} {
  error "expected eight sweep SRAMs in four rows, found $sweep_count in [dict size $sweep_boxes]"
}

proc sweep_edge {channels sets index pick} {
  set values {}
  foreach channel $channels {
    foreach set $sets {
      lappend values [lindex [dict get $::sweep_boxes $channel $set] $index]
    }
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# The middle write channel lies between the second and third rows.
set channel_low [sweep_edge {1} {0 1} 3 max]
set channel_high [sweep_edge {2} {0 1} 1 min]
set stack_east [sweep_edge {0 1 2 3} {0 1} 2 max]
set gap_x [expr {([sweep_edge {0 1 2 3} {0} 2 max] + [sweep_edge {0 1 2 3} {1} 0 min]) / 2.0}]
if {$port_y <= $channel_low || $port_y >= $channel_high} {
  error [format "clk_core pin at y = %.2f um is outside the middle write channel (%.2f to %.2f um)" $port_y $channel_low $channel_high]
}

set trunk_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] <= $port_y && $port_y < [um [$box yMax]] && [um [$box xMin]] <= $core_lx + 1.0} {
    set trunk_row $row
  }
}
if {$trunk_row eq ""} {
  error "no row at the height of the clk_core pin"
}
set trunk_y [um [[$trunk_row getBBox] yMin]]
set row_height [um [[$trunk_row getSite] getHeight]]

# SINKS
set port_net [$clock_port getNet]
set gates {}
foreach region {front buf lane trk} {
  set gate [$block findInst u_clock_control.u_cg_$region.u_cell]
  if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $port_net} {
    error "clock gate u_clock_control.u_cg_$region.u_cell is missing or not on clk_core"
  }
  dict set gates $region $gate
}

set enables {}
dict for {region gate} $gates {
  set enable ""
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match u_clock_control.enable_${region}_q* [[$iterm getInst] getName]]} {
      set enable [$iterm getInst]
    }
  }
  if {$enable eq ""} {
    error "the GATE pin of u_cg_$region is not driven by its enable register"
  }
  dict set enables $region $enable
}

# The other flops on clk_core are the synchronizers and their companions. The
# host request and fab reset synchronizers, with the flush counter behind the
# latter, go to the east end beside enable_trk_q, because their inputs arrive
# from the north-east and they feed only enable_trk_q and the trk region. The
# rest go to the trunk's start.
set west_flops {}
set east_flops {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$inst in [dict values $gates] || $inst in [dict values $enables]} {
    continue
  }
  if {![[$inst getMaster] isSequential] || ![string match u_clock_control.* $name]} {
    error "unexpected sink $name on the ungated clk_core net"
  }
  if {[regexp {u_sync_host_request|u_sync_fab_reset|fab_flush_count} $name]} {
    lappend east_flops $inst
  } else {
    lappend west_flops $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set west_flops [lsort -command $by_name $west_flops]
set east_flops [lsort -command $by_name $east_flops]

# STAGE POSITIONS
# The trunk runs from the pin to just past the stack's east end, where the lane
# and trk gates sit. It is cut into spans of about the stage pitch, and each
# span starts with a stage. A clkbuf_16 costs about 0.27 ns at ss before its
# load and the wire's RC over the whole span about 0.08 ns, so one stage at the
# pin drives all 1.95 mm. On placement estimates at ss that reached the east
# gates at 0.78 ns with 0.66 ns of slew, against 1.12 ns and 0.34 ns with two
# 1 mm spans; the slower edge costs each gate about 0.1 ns (runs/r19).
set stage_pitch 2000.0
set trunk_start $core_lx
set trunk_end [expr {$stack_east + 5.0}]
set spans [expr {max(1, round(($trunk_end - $trunk_start) / $stage_pitch))}]
set stage_xs {}
for {set stage 0} {$stage < $spans} {incr stage} {
  lappend stage_xs [expr {$trunk_start + $stage * ($trunk_end - $trunk_start) / $spans}]
}

# NETLIST
set stage_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set flop_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set stages {}
set trunk_nets [list $port_net]
foreach x $stage_xs {
  set index [llength $stages]
  set stage [odb::dbInst_create $block $stage_master clk_core_trunk_stage_$index]
  set net [odb::dbNet_create $block clk_core_trunk_$index]
  [$stage findITerm A] connect [lindex $trunk_nets end]
  [$stage findITerm X] connect $net
  lappend stages $stage
  lappend trunk_nets $net
}

# A sink hangs on the last stage west of it.
proc stage_net {x} {
  foreach stage_x $::stage_xs net [lrange $::trunk_nets 1 end] {
    if {$stage_x <= $x + 1.0} {
      set found $net
    }
  }
  return $found
}

# The clock gates are dont_touch from placement, which also bars reconnecting
# a pin, so the mark is lifted while the clock pin moves.
proc move_clock {inst net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# A trunk net that reaches a flop's clock pin counts as a leaf net, which the
# router keeps off the clock layers and the estimate gives the signal RC. The
# flops on the trunk get a clkbuf_8 of their own, so the trunk nets stay
# non-leaf. With a clkbuf_4 the west group saw 0.22 ns of slew, and the global
# route stage cut that net with a repeater that put seven of its flops 0.29 ns
# behind the rest (r18).
set flop_buffers {}
proc flop_buffer {name trunk_net flops} {
  set buffer [odb::dbInst_create $::block $::flop_master clk_core_flops_buffer_$name]
  set net [odb::dbNet_create $::block clk_core_flops_$name]
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    move_clock $flop $net
  }
  $net setSigType CLOCK
  lappend ::flop_buffers $buffer
  return $buffer
}

# PLACEMENT
# A cell goes on the site grid of the row under the given point, in the row's
# orientation, and the legalizer settles it afterwards.
proc place_cell {inst x y} {
  global block dbu
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y_dbu && $y_dbu < [$box yMax] && [$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}] [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "no row under [format {%.2f %.2f} $x $y] for [$inst getName]"
}

# A group fills rows upward from its corner, a few cells to a row.
proc place_group {insts x y columns} {
  set count 0
  set row_x $x
  foreach inst $insts {
    place_cell $inst $row_x [expr {$y + ($count / $columns) * $::row_height}]
    set row_x [expr {$row_x + [um [[$inst getMaster] getWidth]] + 2.0}]
    incr count
    if {$count % $columns == 0} {
      set row_x $x
    }
  }
}

foreach stage $stages x $stage_xs {
  place_cell $stage $x $trunk_y
}

# Gates
set front_x [expr {$trunk_start + 12.0}]
set east_x [expr {$trunk_end + 12.0}]
set gate_spots [dict create \
  front [list $front_x $trunk_y] \
  buf [list [expr {$gap_x - 4.0}] $trunk_y] \
  lane [list $east_x $trunk_y] \
  trk [list $east_x [expr {$trunk_y - $row_height}]]]
dict for {region gate} $gates {
  lassign [dict get $gate_spots $region] x y
  move_clock $gate [stage_net $x]
  place_cell $gate $x $y
}

# Enable registers and synchronizers
set west_buffer [flop_buffer west [stage_net $front_x] [concat [dict get $enables front] $west_flops]]
place_cell $west_buffer [expr {$front_x + 10.0}] $trunk_y
place_cell [dict get $enables front] $front_x [expr {$trunk_y + $row_height}]
place_group $west_flops [expr {$front_x + 18.0}] [expr {$trunk_y + $row_height}] 4

set middle_buffer [flop_buffer middle [stage_net $gap_x] [list [dict get $enables buf]]]
place_cell $middle_buffer [expr {$gap_x - 4.0}] [expr {$trunk_y - $row_height}]
place_cell [dict get $enables buf] [expr {$gap_x - 6.0}] [expr {$trunk_y + $row_height}]

set east_clocked [concat [dict get $enables lane] [dict get $enables trk] $east_flops]
set east_buffer [flop_buffer east [stage_net $east_x] $east_clocked]
place_cell $east_buffer [expr {$east_x + 12.0}] $trunk_y
place_group $east_clocked $east_x [expr {$trunk_y + $row_height}] 3

# PRIVATE LOGIC
# Gates that feed only the moved flops, directly or through each other, follow
# them, so that no path in clock_control crosses the die and back. Buffers stay,
# because the placer put them there to repeat a long wire.
set moved [concat [dict values $enables] $west_flops $east_flops]
set followers {}
set found 1
while {$found} {
  set found 0
  foreach inst [concat $moved $followers] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || $driver in $moved || $driver in $followers || [$master isSequential] \
              || [regexp {__(clk)?buf_|__sdlclkp} [$master getName]]} {
          continue
        }
        set private 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
          foreach load [[$output getNet] getITerms] {
            if {$load ne $output && [$load getInst] ni $moved && [$load getInst] ni $followers} {
              set private 0
            }
          }
        }
        if {$private} {
          lassign [$inst getLocation] x y
          place_cell $driver [expr {[um $x] - 4.0}] [expr {[um $y] - $row_height}]
          lappend followers $driver
          set found 1
        }
      }
    }
  }
}
puts "clock_control: [llength $moved] flops and [llength $followers] gates of their own logic moved"

global_connect
foreach net $trunk_nets {
  $net setSigType CLOCK
}
foreach inst [concat $stages $flop_buffers] {
  $inst setDoNotTouch 1
}

# Spots before legalization
set planned {}
foreach inst [concat $stages $flop_buffers [dict values $gates] $moved] {
  dict set planned $inst [$inst getLocation]
}

# LEGALIZATION
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
tee -file $out_dir/check_placement.txt {check_placement -verbose}

set farthest_move 0.0
dict for {inst spot} $planned {
  lassign [$inst getLocation] x y
  set farthest_move [expr {max($farthest_move, [um [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]])}]
}
puts [format "legalization moved the trunk, gates and clock_control flops by at most %.1f um" $farthest_move]
foreach inst [concat $stages $flop_buffers [dict values $gates] [dict values $enables]] {
  $inst setPlacementStatus FIRM
}

# NON-DEFAULT RULE
# The placement estimate takes the width ratio from the rule's lowest layer
# (li1), so it still gives the trunk minimum-width met3 resistance, which errs
# slow by about 0.02 ns at the east gates.
create_ndr -name clk_core_trunk -width {met3 *2 li1:met2 *1 met4:met5 *1} -spacing {met3 *2 li1:met2 *1 met4:met5 *1}
foreach net $trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clk_core_trunk -net [$net getName]
}

write_db $out_dir/$design.odb

# CLOCK_CONTROL PATHS
# Data paths of the moved flops with ideal clocks, as the place stage reports
# them, to show that the moves left them whole.
estimate_parasitics -placement
set moved_cells {}
foreach cell [get_cells u_clock_control.*] {
  if {[sta::sta_to_db_inst $cell] in $moved} {
    lappend moved_cells $cell
  }
}
set moved_inputs [get_pins -of_objects $moved_cells -filter "lib_pin_name == D"]
report_checks -path_delay max -scenes $slow_corner -to $moved_inputs -format end -group_path_count 25 -endpoint_path_count 1 > $out_dir/clock_control.txt
report_checks -path_delay max -scenes $slow_corner -from $moved_cells -format end -group_path_count 25 -endpoint_path_count 1 >> $out_dir/clock_control.txt
report_checks -path_delay min -scenes $fast_corner -to $moved_inputs -format end -group_path_count 25 -endpoint_path_count 1 >> $out_dir/clock_control.txt

source scripts/trunk_timing.tcl
