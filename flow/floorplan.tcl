source flow/setup.tcl

read_verilog $flow_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $flow_dir/floorplan
file mkdir $out_dir

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them before
# placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# MACROS
# Both groups are found by master and by the hierarchy that the RTL gives them.
set sweep_srams {}
set history_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {sweep_buffer.*_c([0-3])_s([01])} $name -> channel set]} {
    dict set sweep_srams $channel $set $inst
  } elseif {[regexp {phase_history.*_([ab])\.} $name -> laser]} {
    dict set history_srams $laser $inst
  } else {
    error "SRAM $name belongs to neither the sweep buffer nor the phase history"
  }
}
set sweep_count 0
dict for {channel sets} $sweep_srams {
  incr sweep_count [dict size $sets]
}
if {$sweep_count != 8 || [dict size $history_srams] != 2} {
  error "expected 8 sweep SRAMs and 2 history SRAMs, found $sweep_count and [dict size $history_srams]"
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_gap 60.0
set stack_x 500.0

# A macro's top edge is put 0.8 um above a multiple of 6.9 um, because other
# offsets have left global-routing overflow at the met4 pins of these SRAMs.
proc snap_sram_y {bottom} {
  set top [expr {$bottom + $::sram_height}]
  set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {round(($top - $::sram_height) * 200.0) / 200.0}]
}

# OUTLINE
# The core and die are frozen at RTL freeze: 3:2 at 45% utilization of the
# cell area with scan flops and the macros, taps included (doc/plan.rst). The
# utilization that this outline gives is printed here and judged at placement.
set site_width 0.46
set row_height 2.72
set core_w 3419.18
set core_h 2279.36
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set keepout 200.0

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
set die_w [expr {$core_ux + $margin_x}]
set die_h [expr {$core_uy + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site unithd
source $platform_dir/make_tracks.tcl

# Sweep SRAMs: four rows of ping (west) and pong (east), channels A1, A2, B1
# and B2 from the south. Odd rows are mirrored so that port 0 faces a write
# channel and port 1 a read channel.
set core_mid_y [expr {($core_ly + $core_uy) / 2.0}]
set stack_h [expr {4 * $sram_height + 3 * $sram_gap}]
set stack_y [expr {$core_mid_y - $stack_h / 2.0}]
foreach channel {0 1 2 3} orient {R0 MX R0 MX} {
  set y [snap_sram_y [expr {$stack_y + $channel * ($sram_height + $sram_gap)}]]
  foreach set {0 1} {
    set x [expr {$stack_x + $set * ($sram_width + $sram_gap)}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $sweep_srams $channel $set] getName] -location [list $x $y] -orientation $orient -exact
  }
}

# History SRAMs: flush with the east edge around its middle, lower one mirrored,
# so that port 0 of both faces the channel between them.
set x [expr {floor(($core_ux - $sram_width) * 200.0) / 200.0}]
set lower_y [snap_sram_y [expr {$core_mid_y - $sram_gap / 2.0 - $sram_height}]]
set upper_y [snap_sram_y [expr {$core_mid_y + $sram_gap / 2.0}]]
place_macro -macro_name [[dict get $history_srams a] getName] -location [list $x $lower_y] -orientation MX -exact
place_macro -macro_name [[dict get $history_srams b] getName] -location [list $x $upper_y] -orientation R0 -exact

# Keep-out for the process and temperature monitor: no rows, cells or met1 to
# met3 shapes in the south-west corner. met4 and met5 straps may cross it.
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set skip [expr {($keepout_dbu - [$box xMin] + $site_dbu - 1) / $site_dbu}]
  set sites [expr {[$row getSiteCount] - $skip}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x [expr {[$box xMin] + $skip * $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_dbu
}

# Rows beside and under the macros are cut with a 2 um halo, and each row gets
# taps at most 14 um from any cell.
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x 2 -halo_width_y 2

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, taps %.0f um2, utilization %.2f%%" \
  $core_w $core_h $die_w $die_h $tap_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_w * $core_h)}]]

set blockage [odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu]
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

apply_design_settings

# PINS
# West pins are met3 on the met3 tracks, north and east pins alike on their own
# layer's tracks. Each group is placed in order from a start along its edge.
proc place_pin_group {names edge start step} {
  global die_w die_h
  set layer [expr {$edge eq "north" ? "met2" : "met3"}]
  set size [expr {$edge eq "north" ? {0.14 0.5} : {0.8 0.3}}]
  set track [expr {$edge eq "north" ? 0.46 : 0.68}]
  set position $start
  foreach name $names {
    set along [expr {(floor($position / $track) + 0.5) * $track}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_w $along] }
      north { set location [list $along $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: clk_core level with the middle write channel, laser A's ADC channels
# below it and laser B's above it, with clk_adc next to the core clock group.
set trunk_y $core_mid_y
place_pin_group {rst_core_n clk_core sweep_trigger} west [expr {$trunk_y - 5.44}] 5.44
place_pin_group [concat {rst_adc_n clk_adc adc_frame} [lreverse [bus adc_data 0 41]]] west [expr {$trunk_y - 16.32}] -2.72
place_pin_group [bus adc_data 42 83] west [expr {$trunk_y + 16.32}] 2.72

# North: the AHB group towards the north-east corner, where the clk_fab logic
# sits, and the test group west of it.
set ahb_pins [concat {clk_fab rst_fab_n ahb_hsel} [bus ahb_htrans 0 1] {ahb_hwrite} [bus ahb_hsize 0 2] \
  {ahb_hready} [bus ahb_haddr 0 12] [bus ahb_hwdata 0 31] {ahb_hreadyout ahb_hresp} [bus ahb_hrdata 0 31]]
set ahb_start [expr {$die_w - 80.0 - 2.76 * [llength $ahb_pins]}]
place_pin_group $ahb_pins north $ahb_start 2.76
set test_pins [concat {scan_en test_mode} [bus scan_in 0 11] [bus scan_out 0 11]]
place_pin_group $test_pins north [expr {$ahb_start - 40.0 - 2.76 * [llength $test_pins]}] 2.76

# East: the result stream above the upper history SRAM.
set result_pins [concat {res_ready res_valid} [bus res_data 0 63]]
place_pin_group $result_pins east [expr {$die_h - 80.0 - 2.72 * [llength $result_pins]}] 2.72

# POWER
source flow/pdn.tcl

# CHECKS
# Macros must sit inside the core without overlap, and every supply pin must be
# on its net.
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macro_boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        error "macro [$inst getName] overlaps another macro"
      }
    }
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $out_dir/$design.odb
