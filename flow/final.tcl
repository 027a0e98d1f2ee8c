# FINAL_FROM names another stage to finish instead of the route stage.
set source_stage route
if {[info exists ::env(FINAL_FROM)]} {
  set source_stage $::env(FINAL_FROM)
}
read_db build/flow/$source_stage/maluku_fsi.odb
source flow/setup.tcl

set out_dir $flow_dir/final
file mkdir $out_dir

# FILL
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
if {$fill == 0} {
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
}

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
# Standard cells with taps, plus macros, over the core, fill left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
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
