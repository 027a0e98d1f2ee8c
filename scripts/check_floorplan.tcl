# Run with openroad -exit -no_init from the project root. CHECK_LAYOUT names a
# placed .odb or .def (default: the place stage's database), CHECK_REPORT its
# utilization report and CHECK_STAGE its stage (gpl, place or final; default:
# place).

set layout build/flow/place/maluku_fsi.odb
if {[info exists ::env(CHECK_LAYOUT)]} {
  set layout $::env(CHECK_LAYOUT)
}
set report build/flow/place/utilization.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report $::env(CHECK_REPORT)
}
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set placed_stage [expr {$stage in {gpl place}}]
# Before stitching, the chain settings are read from the scan stage's script.
set scan_script flow/scan.tcl
if {[info exists ::env(CHECK_SCAN_SCRIPT)]} {
  set scan_script $::env(CHECK_SCAN_SCRIPT)
}

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL $message"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}

# INPUTS
if {$stage ni {gpl place final}} {
  stop "unknown stage '$stage'"
}
set inputs [list $layout $report flow/setup.tcl]
if {$placed_stage} {
  lappend inputs $scan_script
}
foreach path $inputs {
  if {![file exists $path]} {
    stop "missing $path"
  }
}
if {[catch {
  if {[file extension $layout] eq ".def"} {
    set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_def $layout
    source flow/setup.tcl
  } else {
    read_db $layout
    source flow/setup.tcl
  }
} message]} {
  stop "cannot read $layout: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION
# Standard cells with taps, plus macros, over the core, fill and decap left out: 45% plus or minus 1 point.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER" || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
    incr fill
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
# The target holds for the placed database, before or after timing repair. On a
# later stage the figure is printed only, since clock trees, repair and diodes
# add to it.
if {!$placed_stage} {
  puts [format "INFO utilization: %.2f%% on the %s database (the 45%% target is judged at placement)" $utilization $stage]
} else {
  verdict utilization [expr {abs($utilization - 45.0) <= 1.0}] [format "%.2f%% (45 +/- 1)" $utilization]
}

set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {utilization: ([0-9.]+)%} $text -> reported]} {
  stop "$report has no utilization line"
}
verdict report [expr {abs($reported - $utilization) < 0.05}] [format "report gives %.2f%%, database %.2f%%" $reported $utilization]

# KEEP-OUT
# South-west 200 x 200 um: no rows, no cells, no pins and no met1 to met3 shapes.
set keepout [expr {round(200.0 * $dbu)}]
proc in_keepout {box} {
  global keepout die
  return [expr {[$box xMin] < [$die xMin] + $keepout && [$box yMin] < [$die yMin] + $keepout}]
}
set intruders {}
set decoder [odb::dbWireDecoder]
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {met1 met2 met3} && [in_keepout $box]} {
        lappend intruders "[$layer getName] shape of [$net getName]"
      }
    }
  }
  # Routed wires are judged by their points, since a wire's bounding box does not
  # reach Tcl.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      if {$x < [$die xMin] + $keepout && $y < [$die yMin] + $keepout && $layer ne "NULL" && [$layer getName] in {met1 met2 met3}} {
        lappend intruders "[$layer getName] wire of [$net getName]"
        break
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set supply [expr {[$term getSigType] in {POWER GROUND}}]
      if {[in_keepout $box] && (!$supply || [[$box getTechLayer] getName] in {met1 met2 met3})} {
        lappend intruders "pin [$term getName]"
      }
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMin] + $keepout && [$box yMax] >= [$die yMin] + $keepout} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
verdict keepout [expr {[llength $intruders] == 0}] "[llength $intruders] objects inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
verdict keepout_obstruction [expr {[llength [lsort -unique $obstructed]] == 3}] "routing obstructions on [lsort -unique $obstructed]"

# PIN SIDES
proc pin_side {term} {
  global die
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

set expected_side {
  adc_* west clk_adc west rst_adc_n west clk_core west rst_core_n west sweep_trigger west
  ahb_* north clk_fab north rst_fab_n north scan_* north test_mode north
  res_* east
}
set misplaced {}
set sides {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set want ""
  foreach {pattern side} $expected_side {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set side [pin_side $term]
  dict set sides $name $side
  if {$want eq ""} {
    lappend misplaced "$name belongs to no pin group"
  } elseif {$side ne $want} {
    lappend misplaced "$name on the $side edge, planned $want"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

proc pin_x {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc pin_y {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set test_east 0
set ahb_west ""
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match scan_* $name] || $name eq "test_mode"} {
    set test_east [expr {max($test_east, [pin_x $name])}]
  } elseif {[string match ahb_* $name] || $name in {clk_fab rst_fab_n}} {
    set ahb_west [expr {$ahb_west eq "" ? [pin_x $name] : min($ahb_west, [pin_x $name])}]
  }
}
verdict test_group [expr {$ahb_west ne "" && $test_east < $ahb_west}] \
  [format "test group ends at x = %.1f um, AHB group starts at %.1f um" [um $test_east] [um [expr {$ahb_west eq "" ? 0 : $ahb_west}]]]

# MACROS
# Sweep SRAMs: channels 0 to 3 from the south in rows R0, MX, R0, MX, ping in the
# west column. History SRAMs: laser A lower and mirrored, laser B upper, both
# against the east edge of the core.
set sweep {}
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[regexp {sweep_buffer.*_c([0-3])_s([01])} [$inst getName] -> channel set]} {
    dict set sweep $channel$set $inst
  } elseif {[regexp {phase_history.*_([ab])\.} [$inst getName] -> laser]} {
    dict set history $laser $inst
  }
}
set wrong {}
if {[dict size $sweep] != 8 || [dict size $history] != 2} {
  lappend wrong "found [dict size $sweep] sweep and [dict size $history] history SRAMs"
} else {
  foreach channel {0 1 2 3} orient {R0 MX R0 MX} {
    foreach set {0 1} {
      set inst [dict get $sweep $channel$set]
      if {[$inst getOrient] ne $orient} {
        lappend wrong "[$inst getName] is [$inst getOrient], planned $orient"
      }
    }
    if {[[[dict get $sweep ${channel}0] getBBox] xMax] >= [[[dict get $sweep ${channel}1] getBBox] xMin]} {
      lappend wrong "channel $channel: ping is not west of pong"
    }
    if {$channel > 0 && [[[dict get $sweep ${channel}0] getBBox] yMin] <= [[[dict get $sweep [expr {$channel - 1}]0] getBBox] yMax]} {
      lappend wrong "channel $channel is not north of channel [expr {$channel - 1}]"
    }
  }
  set lower [dict get $history a]
  set upper [dict get $history b]
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
    lappend wrong "history SRAMs are [$lower getOrient] and [$upper getOrient], planned MX and R0"
  }
  if {[[$lower getBBox] yMax] >= [[$upper getBBox] yMin]} {
    lappend wrong "laser A's history SRAM is not below laser B's"
  }
  foreach inst [list $lower $upper] {
    if {[[$inst getBBox] xMax] != [$core xMax]} {
      lappend wrong "[$inst getName] is not against the east edge of the core"
    }
  }

  # clk_core must enter level with the middle write channel, between rows 2 and 3.
  set channel_bottom [[[dict get $sweep 10] getBBox] yMax]
  set channel_top [[[dict get $sweep 20] getBBox] yMin]
  set clock_y [pin_y clk_core]
  if {$clock_y <= $channel_bottom || $clock_y >= $channel_top} {
    lappend wrong "clk_core is not level with the middle write channel"
  }
}
verdict macros [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [lindex $wrong 0] : "10 SRAMs as planned"}]

# ROUTING LAYERS
# Signals on met1 to met4 only: the flow's setting, the pins and any wire. The
# supply pins are the met5 straps.
set above {}
if {$signal_layers ne {met1 met4}} {
  lappend above "flow signal layers are [join $signal_layers -]"
}
set top_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend above "net [$net getName] on [$layer getName]"
      break
    }
  }
}
verdict routing_layers [expr {[llength $above] == 0}] [expr {[llength $above] ? [lindex $above 0] : "signals and pins on met1 to met4"}]

# SCAN CHAINS
# The specification's chains in port order, and the clock port and region gate
# of each group. clk_adc flops sit behind u_cg_adc or on the ungated clock.
set planned_chains {front 2 buf 1 lane 4 trk 3 adc 1 fab 1}
set planned_clocks {
  front {clk_core u_clock_control.u_cg_front.u_cell}
  buf {clk_core u_clock_control.u_cg_buf.u_cell}
  lane {clk_core u_clock_control.u_cg_lane.u_cell}
  trk {clk_core u_clock_control.u_cg_trk.u_cell}
  adc {clk_adc *}
  fab {clk_fab {}}
}
set chain_count [tcl::mathop::+ {*}[dict values $planned_chains]]

# Input and output pin of a cell with one signal input and one output (buffers,
# inverters, delay cells), by master.
set passing {}
proc passing_pins {inst} {
  global passing
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $passing $name]} {
    set inputs {}
    set outputs {}
    if {![$master isSequential] && ![$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT {lappend inputs [$mterm getName]}
          OUTPUT {lappend outputs [$mterm getName]}
        }
      }
    }
    dict set passing $name [expr {[llength $inputs] == 1 && [llength $outputs] == 1 ? [concat $inputs $outputs] : {}}]
  }
  return [dict get $passing $name]
}

# Port and nearest clock gate behind a clock net, through buffers, inverters
# and gates. An empty port means the walk met an undriven net or another cell.
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  if {$net eq "NULL"} {
    return {{} {}}
  }
  set start [$net getId]
  if {[dict exists $clock_sources $start]} {
    return [dict get $clock_sources $start]
  }
  set port ""
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set port [$term getName]
      }
    }
    if {$port ne ""} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [set pins [passing_pins $driver]]]} {
      set net [[$driver findITerm [lindex $pins 0]] getNet]
    } else {
      break
    }
  }
  dict set clock_sources $start [list $port $gate]
  return [list $port $gate]
}

# Group whose planned clock a source matches, or an empty string.
proc clock_group {source} {
  lassign $source port gate
  dict for {group planned} $::planned_clocks {
    if {$port eq [lindex $planned 0] && [string match [lindex $planned 1] $gate]} {
      return $group
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

# The flops of the ungated clk_core trunk stay off the chains.
proc off_chain {inst source} {
  return [expr {[string match u_clock_control.* [$inst getName]] && $source eq {clk_core {}}}]
}

# Lengths of a group's chains, cut into equal parts as the scan stage cuts them.
proc chain_lengths {total count} {
  set lengths {}
  for {set part 0} {$part < $count} {incr part} {
    lappend lengths [expr {(($part + 1) * $total) / $count - ($part * $total) / $count}]
  }
  return $lengths
}

proc describe {source} {
  lassign $source port gate
  return [expr {$port eq "" ? "no clock port" : $gate eq "" ? $port : "$port through $gate"}]
}

if {$placed_stage} {
  # CHAIN SETTINGS
  set handle [open $scan_script]
  set text [read $handle]
  close $handle
  foreach name {group_of_net chain_plan} {
    if {![regexp "\nset $name \{(\[^\}\]*)\}" $text -> body] || [catch {dict size $body}]} {
      stop "$scan_script has no readable 'set $name {...}'"
    }
    set $name [dict create {*}$body]
  }
  verdict chain_plan [expr {$chain_plan eq [dict create {*}$planned_chains]}] \
    "scan stage plans '$chain_plan', specification '$planned_chains'"

  set wrong {}
  dict for {net_name group} $group_of_net {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend wrong "clock net $net_name of group $group is not in the design"
    } elseif {[clock_group [clock_source $net]] ne $group} {
      lappend wrong "clock net $net_name of group $group comes from [describe [clock_source $net]]"
    }
  }
  dict for {group count} $chain_plan {
    if {[lsearch -exact [dict values $group_of_net] $group] < 0} {
      lappend wrong "group $group has no clock net"
    }
  }
  verdict chain_clocks [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] faults, first [lindex $wrong 0]" : "each group's clock nets come from its planned clock and region"}]

  # Every flop must be a scan flop on a group's clock net or an off-chain trunk
  # flop, the rule that the scan stage stops on.
  set wrong {}
  set group_size {}
  set off 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [string match *sdlclkp* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![is_scan_flop $inst]} {
      lappend wrong "[$inst getName] is not a scan flop"
    } elseif {[dict exists $group_of_net $net_name]} {
      dict incr group_size [dict get $group_of_net $net_name]
    } elseif {$net ne "NULL" && [off_chain $inst [clock_source $net]]} {
      incr off
    } else {
      lappend wrong "[$inst getName] on '$net_name' belongs to no group"
    }
  }
  verdict chain_flops [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] flops, first [lindex $wrong 0]" : "[tcl::mathop::+ {*}[dict values $group_size]] flops in groups, $off clock_control flops off the chains"}]

  set lengths {}
  dict for {group count} $chain_plan {
    set size [expr {[dict exists $group_size $group] ? [dict get $group_size $group] : 0}]
    lappend lengths {*}[chain_lengths $size $count]
  }
  # A chain needs a second flop to move a synchronizer's first stage off its end.
  verdict chain_lengths [expr {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] >= 2}] \
    "chains 0 to [expr {[llength $lengths] - 1}] of $lengths flops"
} elseif {$stage eq "final"} {
  # STITCHED CHAINS
  # Scan inputs and scan_out ports that a net reaches through buffers and
  # inverters, as {flop INST} or {port NAME}.
  proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
          lappend found [list port [$term getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
          lappend found [list flop $inst]
        } elseif {[llength [set pins [passing_pins $inst]]] && $pin eq [lindex $pins 0]} {
          set next [[$inst findITerm [lindex $pins 1]] getNet]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
    return $found
  }

  # Each chain from scan_in[N] along Q to SCD until it reaches a port.
  set chain_of {}
  set traced {}
  set port_faults {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops {}
    set end ""
    set in_term [$block findBTerm "scan_in\[$index\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      set loads {}
    } else {
      set loads [scan_loads [$in_term getNet]]
    }
    while {1} {
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $chain_of [$object getId]]} {
        set end "[$object getName], already on chain [dict get $chain_of [$object getId]]"
        break
      }
      dict set chain_of [$object getId] $index
      lappend flops $object
      set net [[$object findITerm Q] getNet]
      set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend port_faults "chain $index from scan_in\[$index\] ends at $end"
    }
    lappend traced $flops
  }
  verdict scan_ports [expr {[llength $port_faults] == 0}] \
    [expr {[llength $port_faults] ? "[llength $port_faults] chains, first [lindex $port_faults 0]" : "$chain_count chains from scan_in to scan_out of the same index"}]

  # Planned lengths come from the database's own flops, grouped by clock.
  set group_size {}
  set wrong {}
  set off 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source [clock_source $net]
    set group [clock_group $source]
    if {$group ne ""} {
      dict incr group_size $group
    } elseif {[off_chain $inst $source]} {
      incr off
      if {[dict exists $chain_of [$inst getId]]} {
        lappend wrong "clock_control flop [$inst getName] is on chain [dict get $chain_of [$inst getId]]"
      }
    } else {
      lappend wrong "[$inst getName] is clocked from [describe $source]"
    }
  }
  set planned_lengths {}
  set planned_groups {}
  dict for {group count} $planned_chains {
    set size [expr {[dict exists $group_size $group] ? [dict get $group_size $group] : 0}]
    lappend planned_lengths {*}[chain_lengths $size $count]
    lappend planned_groups {*}[lrepeat $count $group]
  }
  set chained [tcl::mathop::+ 0 {*}[lmap flops $traced {llength $flops}]]
  set in_groups [tcl::mathop::+ 0 {*}[dict values $group_size]]
  if {$chained != $in_groups} {
    lappend wrong "$chained flops on the chains, $in_groups in the clock groups"
  }
  verdict chain_flops [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] faults, first [lindex $wrong 0]" : "$chained flops on the chains, $off clock_control flops off them"}]

  set wrong {}
  set lengths [lmap flops $traced {llength $flops}]
  for {set index 0} {$index < $chain_count} {incr index} {
    set length [lindex $lengths $index]
    set planned [lindex $planned_lengths $index]
    if {$length != $planned} {
      lappend wrong "chain $index has $length flops, planned $planned"
    }
  }
  verdict chain_lengths [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] chains, first [lindex $wrong 0]" : "chains 0 to [expr {$chain_count - 1}] of $lengths flops"}]

  set wrong {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set group [lindex $planned_groups $index]
    foreach inst [lindex $traced $index] {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {[clock_group $source] ne $group} {
        lappend wrong "chain $index ($group) holds [$inst getName] from [describe $source]"
        break
      }
    }
  }
  verdict chain_clocks [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] chains, first [lindex $wrong 0]" : "each chain's flops share its planned clock and region"}]
}

# SPARE CELLS
# Spare clusters are placed ahead of the clock trees, so a final layout must
# hold them. Each region (the four clk_core regions, clk_adc, clk_fab and the
# ungated clock_control flops, ctl) needs a cluster and, except ctl, a spare
# flop clocked from it. A clk_core or ctl cluster's flops may hang on any
# clk_core region's gate, the clk_adc and clk_fab ones only on their own.
# No spare lies in the keep-outs. The largest distance from a region's logic
# cell to the nearest spare of each kind is measured on a 10 um grid.
if {$stage eq "final"} {
  if {![file exists flow/spare_plan.tcl]} {
    stop "missing flow/spare_plan.tcl"
  }
  source flow/spare_plan.tcl
  set spare_regions {front buf lane trk adc fab ctl}
  set core_regions {front buf lane trk}
  set spares {}
  set spare_faults {}
  set spare_count {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
      continue
    }
    if {![regexp "^${spare_prefix}(\[a-z\]+)_(\[0-9\]+)_(\[a-z0-9_\]+)\$" $name -> region index type]} {
      lappend spare_faults "$name does not follow ${spare_prefix}<region>_<index>_<type>"
      continue
    }
    if {$type eq "tie"} {
      continue
    }
    if {$region ni $spare_regions || ![dict exists $spare_cells $type]} {
      lappend spare_faults "$name has an unknown region or type"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_cells $type]} {
      lappend spare_faults "$name is a [[$inst getMaster] getName]"
    }
    set kind [spare_kind $type]
    lassign [$inst getLocation] x y
    set clock ""
    if {$kind eq "dff"} {
      set clock [clock_group [clock_source [[$inst findITerm CLK] getNet]]]
      set allowed [expr {$region in {adc fab} ? [list $region] : $core_regions}]
      if {$clock ni $allowed} {
        lappend spare_faults "$name is clocked from [describe [clock_source [[$inst findITerm CLK] getNet]]]"
      }
    }
    dict incr spare_count "$region $kind"
    lappend spares [list $name $region $kind [um $x] [um $y] $clock]
  }
  verdict spare_names [expr {[llength $spare_faults] == 0}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults] faults, first [lindex $spare_faults 0]" : "[llength $spares] spare cells, each of its cluster's type and clock"}]

  set missing {}
  foreach region $spare_regions {
    foreach kind $spare_kinds {
      if {![dict exists $spare_count "$region $kind"]} {
        lappend missing "$region $kind"
      }
    }
  }
  set flop_clocks [lsort -unique [lmap spare $spares {lindex $spare 5}]]
  foreach region {front buf lane trk adc fab} {
    if {$region ni $flop_clocks} {
      lappend missing "spare flop on $region's clock"
    }
  }
  verdict spare_regions [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "every region has each kind, and a spare flop on each region's clock"}]

  set keepouts [spare_keepouts $block]
  set inside {}
  foreach spare $spares {
    set box [[$block findInst [lindex $spare 0]] getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
        lappend inside [lindex $spare 0]
      }
    }
  }
  verdict spare_keepout [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] ? "[llength $inside] spares inside, first [lindex $inside 0]" : "no spare in the SRAM stack, between the history SRAMs or in the monitor corner"}]

  # Off the chains, only spare flops may be plain flops. A spare whose inputs
  # left its tie nets or whose output drives a net is in use.
  set stray {}
  set used {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match $spare_prefix* $name] && ![string match ${spare_prefix}*_tie $name]} {
      regexp "^(${spare_prefix}\[a-z\]+_\[0-9\]+)_" $name -> cluster
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] ? $net ne "NULL" : ($pin ne "CLK" && ($net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]))} {
          lappend used $name
          break
        }
      }
    }
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [string match *sdlclkp* [$master getName]] || [is_scan_flop $inst]} {
      continue
    }
    if {[regexp "^${spare_prefix}\[a-z\]+_\[0-9\]+_dff_\[ab\]\$" $name]} {
      incr spare_flops
    } else {
      lappend stray $name
    }
  }
  verdict spare_flops [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? "[llength $stray] plain flops that are no spares, first [lindex $stray 0]" : "$spare_flops spare flops off the chains, every other flop a scan flop or a clock_control flop"}]
  puts "INFO spare cells in use: [llength $used][expr {[llength $used] ? " ([join [lrange $used 0 9] {, }])" : ""}]"

  # Region of every logic cell, from the clock of the registers it feeds.
  set flop_regions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $spare_prefix* [$inst getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set pin [$inst findITerm clk0]
    } elseif {[$master isSequential] && ![string match *sdlclkp* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set source [clock_source [$pin getNet]]
    set group [clock_group $source]
    if {$group ne ""} {
      dict set flop_regions [$inst getId] $group
    } elseif {[off_chain $inst $source]} {
      dict set flop_regions [$inst getId] ctl
    }
  }
  set labels [spare_label_cells $block $flop_regions]

  # Manhattan distance to the nearest seed on a 10 um grid, two passes.
  set step_um 10.0
  set columns [expr {int(ceil([um [$die dx]] / $step_um)) + 1}]
  set grid_rows [expr {int(ceil([um [$die dy]] / $step_um)) + 1}]
  proc distance_map {seeds} {
    global columns grid_rows step_um
    set far 1e9
    set map [lrepeat [expr {$columns * $grid_rows}] $far]
    foreach seed $seeds {
      lassign $seed x y
      lset map [expr {int($y / $step_um) * $columns + int($x / $step_um)}] 0.0
    }
    for {set row 0} {$row < $grid_rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set here [expr {$row * $columns + $column}]
        set value [lindex $map $here]
        if {$column > 0} {
          set value [expr {min($value, [lindex $map [expr {$here - 1}]] + $step_um)}]
        }
        if {$row > 0} {
          set value [expr {min($value, [lindex $map [expr {$here - $columns}]] + $step_um)}]
        }
        lset map $here $value
      }
    }
    for {set row [expr {$grid_rows - 1}]} {$row >= 0} {incr row -1} {
      for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
        set here [expr {$row * $columns + $column}]
        set value [lindex $map $here]
        if {$column < $columns - 1} {
          set value [expr {min($value, [lindex $map [expr {$here + 1}]] + $step_um)}]
        }
        if {$row < $grid_rows - 1} {
          set value [expr {min($value, [lindex $map [expr {$here + $columns}]] + $step_um)}]
        }
        lset map $here $value
      }
    }
    return $map
  }

  # Grid squares that hold each region's logic.
  set region_squares {}
  dict for {id region} $labels {
    set inst [odb::dbInst_getInst $block $id]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr region_squares $region,[expr {int([um $y] / $step_um) * $columns + int([um $x] / $step_um)}]
  }
  set squares_of {}
  dict for {key count} $region_squares {
    lassign [split $key ,] region square
    dict lappend squares_of $region [list $square $count]
  }
  set farthest {}
  set within {}
  foreach kind $spare_kinds {
    if {$kind ne "dff"} {
      set map [distance_map [lmap spare [lsearch -all -inline -index 2 $spares $kind] {lrange $spare 3 4}]]
    }
    foreach region $spare_regions {
      if {$kind eq "dff"} {
        set seeds {}
        foreach spare [lsearch -all -inline -index 2 $spares dff] {
          if {[lindex $spare 5] eq $region || ($region eq "ctl" && [lindex $spare 5] in $core_regions)} {
            lappend seeds [lrange $spare 3 4]
          }
        }
        set map [distance_map $seeds]
      }
      # Largest distance, and the distance that 95% of the region's cells lie within.
      set distances {}
      set total 0
      if {[dict exists $squares_of $region]} {
        foreach item [dict get $squares_of $region] {
          lassign $item square count
          lappend distances [list [lindex $map $square] $count]
          incr total $count
        }
      }
      set worst 0.0
      set typical 0.0
      set seen 0
      foreach item [lsort -real -index 0 $distances] {
        lassign $item distance count
        incr seen $count
        if {$seen <= 0.95 * $total || $typical == 0.0} {
          set typical $distance
        }
        set worst $distance
      }
      dict set farthest "$region $kind" $worst
      dict set within "$region $kind" $typical
    }
  }
  puts "INFO spare cells by region and kind: count / distance in um from the region's logic cells to the nearest spare of the kind, for 95% of them / for all (flops: those on the region's clock, and for ctl the clusters' own)"
  puts [format "INFO %-6s %s" region [join [lmap kind $spare_kinds {format %15s $kind}] ""]]
  foreach region $spare_regions {
    set cells {}
    foreach kind $spare_kinds {
      set count [expr {[dict exists $spare_count "$region $kind"] ? [dict get $spare_count "$region $kind"] : 0}]
      if {$kind eq "dff" && $region ne "ctl"} {
        set count [llength [lsearch -all -exact -index 5 $spares $region]]
      }
      set distance [dict get $farthest "$region $kind"]
      set typical [dict get $within "$region $kind"]
      lappend cells [format %15s [expr {$distance >= 1e8 ? "$count/none" : [format "%d/%.0f/%.0f" $count $typical $distance]}]]
    }
    puts [format "INFO %-6s %s" $region [join $cells ""]]
  }
  set unreached {}
  dict for {key distance} $farthest {
    if {$distance >= 1e8} {
      lappend unreached $key
    }
  }
  verdict spare_reach [expr {[llength $unreached] == 0}] \
    [expr {[llength $unreached] ? "[llength $unreached] region kinds with no spare, first [lindex $unreached 0]" : "every region's logic has a spare of each kind"}]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
