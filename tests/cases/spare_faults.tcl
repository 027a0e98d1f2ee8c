# Final layout with one spare fault, by SPARE_CASE: no_trk_flop removes the trk
# region's spare flops, in_channel moves a cluster into the read channel between
# the first two rows of sweep SRAMs, and stray_flop adds a plain flop that is
# neither a scan flop nor a spare.
set case $::env(SPARE_CASE)
read_db build/flow/final/maluku_fsi.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/flow/cases

switch $case {
  no_trk_flop {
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
  }
  in_channel {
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
  }
  stray_flop {
    set spare [$block findInst spare_lane_01_dff_a]
    if {$spare eq "NULL"} {
      error "the final layout has no spare_lane_01_dff_a"
    }
    set flop [odb::dbInst_create $block [$spare getMaster] stray_flop]
    [$flop findITerm CLK] connect [[$spare findITerm CLK] getNet]
    lassign [$spare getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
  }
  default {
    error "unknown spare case '$case'"
  }
}
write_db build/flow/cases/spare_$case.odb
