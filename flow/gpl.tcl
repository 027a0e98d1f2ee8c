# place.tcl stops after a global placement without its timing-driven rounds.
# The database feeds CI's early checks and no later stage.
set place_stop global
source flow/place.tcl

set out_dir $flow_dir/gpl
file mkdir $out_dir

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

# REPORTS
tee -file $out_dir/check_setup.txt {check_setup -verbose}
set setup_messages [read [set handle [open $out_dir/check_setup.txt]]]
close $handle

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
set handle [open $out_dir/utilization.txt w]
puts $handle [format "standard cells (with taps): %d cells, %.0f um2" $cell_count $cell_area]
puts $handle [format "macros: %.0f um2" $macro_area]
puts $handle [format "core: %.0f um2" $core_area]
puts $handle [format "utilization: %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

if {[regexp {unconstrained|missing|Warning} $setup_messages]} {
  error "check_setup is not clean, see $out_dir/check_setup.txt"
}
