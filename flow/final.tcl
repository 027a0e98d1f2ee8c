# FINAL_FROM names another stage to finish instead of the route stage.
set source_stage route
if {[info exists ::env(FINAL_FROM)]} {
  set source_stage $::env(FINAL_FROM)
}
read_db build/flow/$source_stage/maluku_fsi.odb
source flow/setup.tcl

set out_dir $flow_dir/final
file mkdir $out_dir

# DECAP AND FILL
# Every empty site takes decap_12 down to decap_3 where it fits, and fill_2 or
# fill_1 where it does not (doc/plan.rst, Decap and fill). Decap leakage at
# ss is about 3.5 pW a cell (Liberty), so filling the core costs nothing that
# the power figures show. A fill_1 goes first on each side of every conb_1,
# so that no decap abuts a tie cell. The decap is added after routing: its
# cells hold li1 and mcon only, on which no signal is routed, and sign-off's
# routing, drc and lvs checks judge the result.
source flow/decap.tcl
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
if {$fill == 0} {
  set tie_fill [fill_beside_ties $block]
  puts "fill beside tie cells: $tie_fill"
  filler_placement [concat $decap_masters {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}]
}

# Decap cells by master, beside the clock (decap_clock_*, from the clock
# stage) and in the rest of the core.
set decap_lines {}
set decap_total 0
set decap_area 0.0
set decap_pf 0.0
set dbu [$block getDbUnitsPerMicron]
foreach group {clock rest} {
  set counts {}
  set group_pf 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__decap_* [$master getName]]} {
      continue
    }
    if {($group eq "clock") != [string match decap_clock_* [$inst getName]]} {
      continue
    }
    dict incr counts [$master getName]
    incr decap_total
    set group_pf [expr {$group_pf + [dict get $decap_gate_um2 [$master getName]] * $decap_ff_per_um2 / 1000.0}]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach name [lsort [dict keys $counts]] {
    lappend decap_lines [format "%-6s %-26s %8d" $group $name [dict get $counts $name]]
  }
  lappend decap_lines [format "%-6s about %.1f pF" $group $group_pf]
  set decap_pf [expr {$decap_pf + $group_pf}]
}
lappend decap_lines [format "decap cells: %d, %.0f um2, about %.1f nF" $decap_total $decap_area [expr {$decap_pf / 1000.0}]]
set handle [open $out_dir/decap.txt w]
puts $handle [join $decap_lines "\n"]
close $handle
puts [join $decap_lines "\n"]

# SUPPLY PINS
# The branch roots of the clock stage were marked dont_touch before
# global_connect ran, which left their supply pins on no net. They abut the
# rails, so connecting the pins is all that is missing.
set block [ord::get_db_block]
set released {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released $inst
      break
    }
  }
}
global_connect
foreach inst $released {
  $inst setDoNotTouch 1
}
puts "supply pins connected on [llength $released] dont_touch cells"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

# UTILIZATION
# Standard cells with taps, plus macros, over the core, fill and decap left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set handle [open $out_dir/utilization.txt w]
puts $handle [format "standard cells (with taps): %d cells, %.0f um2" $cell_count $cell_area]
puts $handle [format "macros: %.0f um2" $macro_area]
puts $handle [format "core: %.0f um2" $core_area]
puts $handle [format "utilization: %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
