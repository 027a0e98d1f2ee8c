# Spare-cell plan, sourced by flow/spares.tcl, which places the clusters, and by
# scripts/check_floorplan.tcl, which reports them (doc/plan.rst, Spare cells).
#
# One cluster holds what a small state change and a compare need: two
# inverters, a buffer, two NAND2, NOR2, AND2, OR2, XOR2, a mux2, a21oi, o21ai and
# two flip-flops with asynchronous reset, all at drive 2, with one conb_1 whose
# LO output holds every input and whose HI output holds the flops' RESET_B.
# Instances are named spare_<region>_<index>_<type>, so that an ECO change list
# and a [frozen] except can match them.

set spare_prefix spare_
set spare_cells {
  inv_a sky130_fd_sc_hd__inv_2
  inv_b sky130_fd_sc_hd__inv_2
  buf sky130_fd_sc_hd__buf_2
  nand2_a sky130_fd_sc_hd__nand2_2
  nand2_b sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  and2 sky130_fd_sc_hd__and2_2
  or2 sky130_fd_sc_hd__or2_2
  xor2 sky130_fd_sc_hd__xor2_2
  mux2 sky130_fd_sc_hd__mux2_2
  a21oi sky130_fd_sc_hd__a21oi_2
  o21ai sky130_fd_sc_hd__o21ai_2
  dff_a sky130_fd_sc_hd__dfrtp_2
  dff_b sky130_fd_sc_hd__dfrtp_2
}
set spare_tie_master sky130_fd_sc_hd__conb_1

# Kinds by which the floorplan check reports the nearest spare.
proc spare_kind {type} {
  return [regsub {_[ab]$} $type {}]
}
set spare_kinds [lsort -unique [lmap {type master} $spare_cells {spare_kind $type}]]

# Clusters: one for each region and 200 um square of the core (counted from the
# core's south-west corner) that holds at least spare_min_cells of the region's
# logic, at the centre of that logic (spare_min_cells by region). The buf
# region's logic lies in the channels along the SRAMs, 60 um wide, so a square
# holds fewer of its cells; for the ungated clock_control flops (ctl) only the
# flops count. A region's clusters that come within spare_merge_um of each
# other after leaving the keep-outs merge.
set spare_pitch_um 200.0
set spare_min_cells {front 150 buf 40 lane 150 trk 150 adc 150 fab 150 ctl 4}
set spare_merge_um 100.0

# No spare lies in the sweep SRAM stack, between the history SRAMs or within
# spare_margin_um of either, since the channels between the SRAMs already
# overflow at their mouths in global routing, nor in the monitor keep-out.
set spare_margin_um 10.0

# Keep-out boxes {x0 y0 x1 y1} in um: the sweep SRAM stack and the history SRAM
# pair, each as the box around its SRAMs and the channels between them, grown
# by the margin, and the 200 um monitor corner.
proc spare_keepouts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach group {sweep history} pattern {*u_sweep_buffer.* *u_phase_history.*} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {[llength $xs] == 0} {
      error "spare plan: no $group SRAMs"
    }
    set m $::spare_margin_um
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $m}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $m}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $m}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $m}]]
  }
  set die [$block getDieArea]
  lappend boxes [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMin] / double($dbu) + 200.0}] [expr {[$die yMin] / double($dbu) + 200.0}]]
  return $boxes
}

proc spare_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Region labels of logic cells. flop_regions maps the id of each register and
# SRAM to its region; every other cell with signal pins takes the region of the
# nearest register or SRAM input (in cells) that its output reaches, by a
# breadth-first walk backwards from all of them at once. Clock pins and clock
# nets are not walked. Cells that reach no register (output port drivers) stay
# without a region. Returns a dict of instance id to region.
proc spare_label_cells {block flop_regions} {
  set labels $flop_regions
  set frontier {}
  dict for {id region} $flop_regions {
    lappend frontier [list [odb::dbInst_getInst $block $id] $region]
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item inst region
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk* [$mterm getName]]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set id [$source getId]
          if {[dict exists $labels $id]} {
            continue
          }
          set master [$source getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            continue
          }
          dict set labels $id $region
          lappend next [list $source $region]
        }
      }
    }
    set frontier $next
  }
  return $labels
}
