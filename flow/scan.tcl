# SCAN STAGE
# Stitches the scan chains by location on the trunk stage's database, then
# repairs slew, capacitance and fanout on every signal net (the chains, the scan
# enable, the SRAM address pins) before the clock trees are built.
read_db build/flow/trunk/maluku_fsi.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/scan
file mkdir $out_dir

# CHAIN GROUPS
# A flop's group is the clock net on its CLK pin: one of the four regional
# gates, clk_adc (gated or not) or clk_fab. The clock_control flops on the
# ungated clk_core trunk belong to no region and stay off the chains; their scan
# input keeps their own output, so in shift mode they hold.
set group_of_net {
  clock_front front
  clock_buf buf
  clock_lane lane
  clock_trk trk
  clock_adc_gated adc
  clk_adc adc
  clk_fab fab
}
# Chains per group, numbered in this order: 0 and 1 front, 2 buf, 3 to 6 lane,
# 7 to 9 trk (all clk_core), 10 adc, 11 fab.
set chain_plan {front 2 buf 1 lane 4 trk 3 adc 1 fab 1}

set members {}
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  if {[dict exists $group_of_net $clock_name]} {
    dict lappend members [dict get $group_of_net $clock_name] $inst
  } elseif {[string match clk_core_flops_* $clock_name] && [string match u_clock_control.* [$inst getName]]} {
    lappend unchained $inst
  } else {
    error "scan flop [$inst getName] is clocked by '$clock_name', which belongs to no chain group"
  }
}

# A synchronizer's first stage must not end a chain.
proc first_stage {inst} {
  return [regexp {sync.*\.stage_q\[0\]} [$inst getName]]
}

# ORDER BY LOCATION
# Flops run in horizontal bands 40 um tall, west to east in even bands and east
# to west in odd ones, and the group's sequence is cut into equal chains.
set band_dbu [expr {40 * $dbu}]
proc band_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $::band_dbu}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  return [list $band $along [$inst getName]]
}
proc by_band {a b} {
  lassign $a band_a along_a name_a
  lassign $b band_b along_b name_b
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  if {$along_a != $along_b} {
    return [expr {$along_a < $along_b ? -1 : 1}]
  }
  return [string compare $name_a $name_b]
}

set chains {}
set chain_group {}
foreach {group count} $chain_plan {
  if {![dict exists $members $group]} {
    error "no scan flops in group $group"
  }
  set keyed {}
  foreach inst [dict get $members $group] {
    lappend keyed [concat [band_key $inst] [list $inst]]
  }
  set ordered {}
  foreach entry [lsort -command by_band $keyed] {
    lappend ordered [lindex $entry 3]
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {($part * $total) / $count}]
    set last [expr {(($part + 1) * $total) / $count - 1}]
    set chain [lrange $ordered $first $last]
    # Move a first stage off the end by swapping it with an earlier flop.
    set index [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain end]]} {
      incr index -1
      if {$index < 0} {
        error "chain [llength $chains] of $group holds only synchronizer first stages"
      }
      set end [lindex $chain end]
      lset chain end [lindex $chain $index]
      lset chain $index $end
    }
    lappend chains $chain
    lappend chain_group $group
  }
}

# STITCHING
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    error "scan flop [$inst getName] ([[$inst getMaster] getName]) has no Q pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SCD]
  $iterm disconnect
  $iterm connect $net
}

# Places a new cell at a point; legalization settles it afterwards.
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report {}
set index -1
foreach chain $chains group $chain_group {
  incr index
  # Scan input: a buffer beside the port drives the first flop.
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set in_net [$in_term getNet]
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_in\[$index\] already drives [llength [$in_net getITerms]] pins"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set in_buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm X] connect $in_buffered
  set pin_box [[lindex [$in_term getBPins] 0] getBBox]
  place_near $in_buffer [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 3 * 2720}]
  connect_scan_input [lindex $chain 0] $in_buffered

  for {set position 1} {$position < [llength $chain]} {incr position} {
    connect_scan_input [lindex $chain $position] [output_net [lindex $chain [expr {$position - 1}]]]
  }

  # Scan output: the port buffer that synthesis left on a tie cell now takes
  # the last flop's output, and the tie cell goes if nothing else uses it.
  set out_buffer ""
  foreach iterm [[$out_term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match *__buf_* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$out_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [output_net [lindex $chain end]]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match *conb_1 [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  lassign [[lindex $chain 0] getLocation] first_x first_y
  lassign [[lindex $chain end] getLocation] last_x last_y
  lappend report [format "chain %2d  %-5s %5d flops  first %s  last %s" $index $group [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# The chain list, one flop a line in shift order, for the shift simulation.
set handle [open $out_dir/scan_chains.txt w]
puts $handle "# Scan chains of maluku_fsi, written by flow/scan.tcl: 'chain N GROUP LENGTH', then the"
puts $handle "# flops from scan_in\[N\] to scan_out\[N\], one a line."
set index -1
foreach chain $chains group $chain_group {
  incr index
  puts $handle "chain $index $group [llength $chain]"
  foreach inst $chain {
    puts $handle [$inst getName]
  }
}
close $handle

lappend report "[llength $unchained] clock_control flops on the ungated clk_core trunk are on no chain:"
foreach inst [lsort [lmap inst $unchained {$inst getName}]] {
  lappend report "  $inst"
}
set handle [open $out_dir/scan_report.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

global_connect

# DESIGN REPAIR
# Slew, capacitance and fanout on the signal nets, with the scan enable free so
# that its tree is built. The flow's SRAM view asks 0.10 ns of the address and
# mask pins, so their drivers are sized and buffered here.
tee -file $out_dir/sdc.log -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "constraints/func.sdc does not read cleanly, see $out_dir/sdc.log"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
set_placement_padding -masters $tie_master -left 1 -right 1

# The clock gates are dont_touch, which also bars buffering the nets into
# them (test_mode reaches every SCE pin), so the mark is lifted for repair and
# the gates are checked to keep their cell.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
unset_dont_touch $clock_gates
repair_design -slew_margin 10 -cap_margin 10
foreach gate $clock_gates {
  if {[get_property $gate ref_name] ne "sky130_fd_sc_hd__sdlclkp_4"} {
    error "repair resized clock gate [get_full_name $gate] to [get_property $gate ref_name]"
  }
}
set_dont_touch $clock_gates

# SRAM PIN DRIVERS
# Repair meets the address and mask limits with weak buffers that land near
# 0.37 ns at ss, so each pin over the limit gets a buf_8 as its last driver,
# either by resizing a buffer that already stands beside it or by a new one.
set strong_buffer sky130_fd_sc_hd__buf_8
set resized 0
set added 0
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
               -filter "lib_pin_name =~ addr* || lib_pin_name =~ wmask0*"] {
  if {[get_property $pin slew_max] <= 0.09} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] driver_x driver_y
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] ok pin_x pin_y
  set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  if {[regexp {__(clk)?buf_[0-9]+$} [get_property $cell ref_name]] && $distance < 40.0 && $loads == 1} {
    replace_cell $cell $strong_buffer
    incr resized
  } else {
    insert_buffer -buffer_cell $strong_buffer -load_pins [list [get_full_name $pin]] \
      -buffer_name sram_pin_buffer_$added -net_name sram_pin_net_$added -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    incr added
  }
}
puts "SRAM pin drivers: $resized buffers resized, $added added"
detailed_placement
tee -file $out_dir/check_placement.txt {check_placement -verbose}
global_connect

write_db $out_dir/$design.odb

estimate_parasitics -placement
tee -file $out_dir/repair_check.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_design_area
