# Decap cells, sourced by flow/cts.tcl (beside the clock cells, before global
# routing) and flow/final.tcl (the rest of the core, before filler).
# doc/plan.rst, Decap and fill, gives the plan and its figures.

set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Liberty gives decap cells no capacitance. The estimate is each cell's gate
# area (poly over diffusion in the kit's layout, printed by
# scripts/decap_gate_area.py) at 8.3 fF/um2, the thin oxide's 4.15 nm.
set decap_gate_um2 {
  sky130_fd_sc_hd__decap_3 0.838
  sky130_fd_sc_hd__decap_4 1.491
  sky130_fd_sc_hd__decap_6 2.797
  sky130_fd_sc_hd__decap_8 4.104
  sky130_fd_sc_hd__decap_12 6.717
}
set decap_ff_per_um2 8.3

# Clock cells that get decap beside them: the trunk stages and the buffers of
# the ungated clock_control flops, the four region gates, each region's stem
# and roots with their delay chains, and the ungated clock_control flops.
proc decap_clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^clk_core_trunk_stage_|^clk_core_flops_buffer_|^u_clock_control\.u_cg_(front|buf|lane|trk)\.u_cell$|^clock_(front|buf|lane|trk)_(stem|root)_|^clock_(front|buf|lane|trk)_mid_[0-9]+_net_delay_} $name]} {
      lappend cells $inst
    } elseif {[$master isSequential] && [string match u_clock_control.* $name] && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [regexp {^clk_core_(flops|trunk)_} [$net getName]]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Fills the free sites within reach_um of each cell's sides, in its own row and
# the rows_around rows above and below, with decap_12 down to decap_3. A conb_1
# keeps one free site on each side (its placement padding). The new cells are
# FIRM, so that later legalization leaves them beside the clock. Returns the
# number of decap cells.
proc decap_beside {block cells reach_um rows_around prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set rows_by_y {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
  }
  # Windows {row x0 x1} to fill, merged later by occupancy.
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    set y [$box yMin]
    for {set step -$rows_around} {$step <= $rows_around} {incr step} {
      set ry [expr {$y + $step * $row_height}]
      if {![dict exists $rows_by_y $ry]} {
        continue
      }
      foreach row [dict get $rows_by_y $ry] {
        set rbox [$row getBBox]
        set x0 [expr {max([$rbox xMin], [$box xMin] - $reach)}]
        set x1 [expr {min([$rbox xMax], [$box xMax] + $reach)}]
        if {$x1 > $x0} {
          dict lappend windows $ry [list $x0 $x1 [$rbox xMin] [$row getOrient]]
        }
      }
    }
  }
  # Occupied spans on those rows.
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $windows [$box yMin]]} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[[$inst getMaster] getName] eq $::tie_master} {
      set x0 [expr {$x0 - $site_width}]
      set x1 [expr {$x1 + $site_width}]
    }
    dict lappend taken [$box yMin] [list $x0 $x1]
  }
  set widths {}
  foreach name $::decap_masters {
    set master [[ord::get_db] findMaster $name]
    lappend widths [list [expr {[$master getWidth] / $site_width}] $master]
  }
  set count 0
  dict for {ry spans} $windows {
    # Free sites of each window, site by site from its row's origin.
    set free {}
    foreach span $spans {
      lassign $span x0 x1 origin orient
      set first [expr {($x0 - $origin + $site_width - 1) / $site_width}]
      set last [expr {($x1 - $origin) / $site_width - 1}]
      for {set site $first} {$site <= $last} {incr site} {
        dict set free $site [list $origin $orient]
      }
    }
    if {[dict exists $taken $ry]} {
      foreach span [dict get $taken $ry] {
        lassign $span x0 x1
        dict for {site info} $free {
          set sx [expr {[lindex $info 0] + $site * $site_width}]
          if {$sx + $site_width > $x0 && $sx < $x1} {
            dict unset free $site
          }
        }
      }
    }
    # Runs of free sites, filled from the west with the widest decap that fits.
    set sites [lsort -integer [dict keys $free]]
    set index 0
    while {$index < [llength $sites]} {
      set start [lindex $sites $index]
      set end $index
      while {$end + 1 < [llength $sites] && [lindex $sites [expr {$end + 1}]] == [lindex $sites $end] + 1} {
        incr end
      }
      set length [expr {$end - $index + 1}]
      lassign [dict get $free $start] origin orient
      set site $start
      foreach item $widths {
        lassign $item width master
        while {$length >= $width} {
          set inst [odb::dbInst_create $block $master ${prefix}_$count]
          $inst setOrient $orient
          $inst setLocation [expr {$origin + $site * $site_width}] $ry
          $inst setPlacementStatus FIRM
          incr count
          incr site $width
          incr length -$width
        }
      }
      set index [expr {$end + 1}]
    }
  }
  return $count
}

# One fill_1 in the free site on each side of every conb_1, ahead of the decap
# fill, so that no decap abuts a tie cell (npc.2 beside conb_1). Returns the
# number of fill_1 cells placed.
proc fill_beside_ties {block} {
  set dbu [$block getDbUnitsPerMicron]
  set fill [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set site_width [$fill getWidth]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set occupied "$x [$box yMin]" 1
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_master || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      if {[dict exists $occupied "$x $y"] || ![dict exists $rows $y]} {
        continue
      }
      foreach span [dict get $rows $y] {
        lassign $span x0 x1 orient
        if {$x >= $x0 && $x + $site_width <= $x1} {
          set cell [odb::dbInst_create $block $fill tie_fill_$count]
          $cell setOrient $orient
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          dict set occupied "$x $y" 1
          incr count
        }
      }
    }
  }
  return $count
}

# Count and area of decap cells by master.
proc decap_summary {block} {
  set summary {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__decap_* $name]} {
      dict incr summary $name
    }
  }
  return $summary
}
