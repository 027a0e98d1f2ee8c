# Final layout without the trk region's spare flops, and with one cluster moved
# into the read channel between the first two rows of sweep SRAMs.
read_db build/flow/final/maluku_fsi.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/flow/cases

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_trk_[0-9]+_dff_[ab]$} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "the final layout has no trk spare flops to remove"
}
write_db build/flow/cases/spare_no_trk_flop.odb

read_db build/flow/final/maluku_fsi.odb
set block [ord::get_db_block]
set channel_y 0
foreach inst [$block getInsts] {
  if {[string match *u_sram_c0_s0.u_sram [$inst getName]]} {
    set channel_y [expr {[[$inst getBBox] yMax] + 20 * $dbu}]
    set channel_x [expr {[[$inst getBBox] xMin] + 300 * $dbu}]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare_lane_01_* [$inst getName]]} {
    $inst setLocation [expr {$channel_x + $moved * 10 * $dbu}] $channel_y
    incr moved
  }
}
if {$moved == 0 || $channel_y == 0} {
  error "no spare_lane_01 cluster or no SRAM c0_s0 in the final layout"
}
write_db build/flow/cases/spare_in_channel.odb
