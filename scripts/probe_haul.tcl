# Measurement aid, not a check: the latest sink of one region branch on a clock-stage
# database, with the branch's mid moved along the line from its root to its tap,
# at ss on placement estimates (runs/r28_clock_stage.rst). It edits only its own
# session's copy of the database.
#   PROBE_DB=build/flow/cts/maluku_fsi_tree.odb PROBE_ROOT=clock_front_root_9 \
#   PROBE_MID=clock_front_mid_18 PROBE_TAP=clock_front_tap_41 \
#   openroad -exit -no_init scripts/probe_haul.tcl
foreach name {PROBE_DB PROBE_ROOT PROBE_MID PROBE_TAP} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(PROBE_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

source scripts/probe_common.tcl

set insts {}
foreach name [list $::env(PROBE_ROOT) $::env(PROBE_MID) $::env(PROBE_TAP)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  lappend insts $inst
}
lassign $insts root mid tap
set root_net [[$root findITerm X] getNet]
lassign [$root getLocation] rx ry
lassign [$tap getLocation] tx ty
puts [format "PROBE as built: latest sink %.3f ns" [latest $root_net]]
foreach share {0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8} {
  $mid setLocation [expr {round($rx + $share * ($tx - $rx))}] [expr {round($ry + $share * ($ty - $ry))}]
  set value [latest $root_net]
  puts [format "PROBE mid at %.0f%% of the way: latest sink %.3f ns, slew at mid %.3f ns, at tap %.3f ns" \
    [expr {100 * $share}] $value [get_property [get_pins $::env(PROBE_MID)/A] slew_max] \
    [get_property [get_pins $::env(PROBE_TAP)/A] slew_max]]
}
