# Own clock trees below the four clk_core region gates, sourced by flow/cts.tcl.
#
# Each region net gets a stem buffer beside its gate and four levels below it:
#   root  clkbuf_16 beside the gate, which drives the long haul itself
#   mid   clkinv_16, at its taps' centre or, far from the gate, 30% of the way
#   tap   clkinv_16 at its leaves' centre
#   leaf  clkbuf_16 at its sinks' centre, at most 24 sinks or 0.08 pF
# Two inverter levels keep the polarity. Groups are halved along their longer
# side until the estimated load of each level fits. An inverter costs about
# 0.10 ns before load at ss against 0.26 ns for a clkbuf_16, and a clkbuf_16
# leaf input (7.5 fF) keeps the tap level light. Delay chains ahead of the
# roots balance the branches afterwards (balance_roots).

# Clock wire capacitance in pF per um: met3 at ss, from the same rules row as
# the placement estimate in flow/setup.tcl (ground and both neighbours).
proc tree_wire_cap {} {
  set handle [open $::rules_dir/rules.openrcx.sky130A.max.calibre]
  set lines [split [read $handle] "\n"]
  close $handle
  lassign [rules_table_row $lines "Metal 4 OVER 3 UNDER 5" 2] spacing coupling ground
  return [expr {$ground + 2.0 * $coupling}]
}
set tree_cap_per_um [tree_wire_cap]

set tree_limits [dict create \
  leaf_count 24 leaf_load 0.08 \
  tap_count 8 tap_load 0.15 \
  mid_count 6 mid_load 0.28 \
  root_count 4 root_load 0.32]
set tree_far_um 500.0
set tree_pull 0.3

# An item is {x y cap payload}, x and y in um.
proc tree_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  set n [llength $items]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Steiner length estimate in um of a net over the points.
proc tree_steiner {points} {
  set n [llength $points]
  if {$n < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {max($w + $h, 0.75 * sqrt($n * $w * $h))}]
}

# Load in pF of a driver at x y on the items.
proc tree_load {items x y} {
  set cap 0.0
  set points [list [list $x $y]]
  foreach item $items {
    set cap [expr {$cap + [lindex $item 2]}]
    lappend points [lrange $item 0 1]
  }
  return [expr {$cap + $::tree_cap_per_um * [tree_steiner $points]}]
}

# Where a mid goes: its taps' centre, or 30% of the way there from a far root,
# so that the clkinv_16 rather than the root drives most of a long haul. At 60%
# (until r27) the root drove 0.48 pF on the longest haul and the mid took
# 0.72 ns of input slew; on that haul 30% made the latest sink 0.11 ns earlier,
# with 0.39 ns of slew at the mid and 0.63 ns at the tap, and 20% left the tap
# 0.72 ns, too near the 0.75 ns limit (scripts/probe_haul.tcl, runs/r28_clock_stage.rst).
proc tree_mid_spot {items root_x root_y} {
  lassign [tree_centre $items] x y
  if {abs($x - $root_x) + abs($y - $root_y) > $::tree_far_um} {
    set x [expr {$root_x + $::tree_pull * ($x - $root_x)}]
    set y [expr {$root_y + $::tree_pull * ($y - $root_y)}]
  }
  return [list $x $y]
}

proc tree_fits {level items root_x root_y} {
  if {[llength $items] > [dict get $::tree_limits ${level}_count]} {
    return 0
  }
  switch $level {
    root {
      lassign [list $root_x $root_y] x y
    }
    mid {
      lassign [tree_mid_spot $items $root_x $root_y] x y
    }
    default {
      lassign [tree_centre $items] x y
    }
  }
  return [expr {[tree_load $items $x $y] <= [dict get $::tree_limits ${level}_load]}]
}

# Groups halved along their longer side until each fits the level.
proc tree_split {level items root_x root_y} {
  if {[llength $items] <= 1 || [tree_fits $level $items $root_x $root_y]} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$w >= $h ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split $level [lrange $sorted 0 [expr {$half - 1}]] $root_x $root_y] \
    [tree_split $level [lrange $sorted $half end] $root_x $root_y]]
}

# A spot outside every macro (with 6 um to spare) and inside the core and
# outside the monitor keep-out, for the legalizer to start from.
proc tree_spot {x y} {
  set core [$::block getCoreArea]
  set lx [expr {[um [$core xMin]] + 3.0}]
  set ly [expr {[um [$core yMin]] + 3.0}]
  set ux [expr {[um [$core xMax]] - 14.0}]
  set uy [expr {[um [$core yMax]] - 4.0}]
  set x [expr {min(max($x, $lx), $ux)}]
  set y [expr {min(max($y, $ly), $uy)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [expr {[um [$box xMin]] - 6.0 - 11.0}]
    set by0 [expr {[um [$box yMin]] - 6.0 - 2.72}]
    set bx1 [expr {[um [$box xMax]] + 6.0}]
    set by1 [expr {[um [$box yMax]] + 6.0}]
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
        [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
      set best [lindex [lsort -real -index 0 $moves] 0]
      lassign [lrange $best 1 2] x y
    }
  }
  set keepout 210.0
  if {$x < $keepout && $y < $keepout} {
    if {$keepout - $x < $keepout - $y} {
      set x $keepout
    } else {
      set y $keepout
    }
  }
  return [list $x $y]
}

proc tree_cell {master name input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[string match clkinv* $master] ? "Y" : "X"}]] connect $net
  lassign [tree_spot $x $y] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::region_tree_cells $inst
  dict set ::region_tree_spots $inst [$inst getLocation]
  return [list $inst $net]
}

# Builds the tree of one region net. Returns the root nets.
set region_tree_cells {}
set region_tree_spots [dict create]
proc build_region_tree {region} {
  set source [$::block findNet clock_$region]
  set gate [$::block findInst u_clock_control.u_cg_$region.u_cell]
  if {$source eq "NULL" || $gate eq "NULL" || [[$gate findITerm GCLK] getNet] ne $source} {
    error "clock_$region is not driven by u_clock_control.u_cg_$region.u_cell"
  }
  lassign [$gate getLocation] gx gy
  set gx [um $gx]
  set gy [um $gy]
  set sinks {}
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      error "clock_$region has a load that is no clock pin: [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "no position for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    # Clock pin capacitance at ss: scan flops 1.7 to 2.4 fF, the SRAM 6.9 fF.
    set cap [expr {[$master isBlock] ? 0.0069 : 0.0024}]
    lappend sinks [list [um $x] [um $y] $cap $iterm]
  }

  # Input capacitance at ss of clkbuf_16 and clkinv_16.
  set leaf_cap 0.00745
  set inv_cap 0.03835

  set leaves {}
  foreach group [tree_split leaf $sinks $gx $gy] {
    lassign [tree_centre $group] x y
    lappend leaves [list $x $y $leaf_cap $group]
  }
  set taps {}
  foreach group [tree_split tap $leaves $gx $gy] {
    lassign [tree_centre $group] x y
    lappend taps [list $x $y $inv_cap $group]
  }
  set mids {}
  foreach group [tree_split mid $taps $gx $gy] {
    lassign [tree_mid_spot $group $gx $gy] x y
    lappend mids [list $x $y $inv_cap $group]
  }
  set roots [tree_split root $mids $gx $gy]

  # A stem buffer beside the gate drives the roots, so that the gate sees one
  # load whatever chains the balancing puts ahead of the roots. Without it
  # each chain unloaded the gate by 5 fF and moved every branch of the region
  # (about 0.035 ns a root on the sdlclkp_4), and the rounds did not settle.
  lassign [tree_cell clkbuf_16 clock_${region}_stem_0 $source [expr {$gx + 8.0}] [expr {$gy + 2.72}]] - stem_net
  set root_nets {}
  set counts [dict create root 0 mid 0 tap 0 leaf 0]
  foreach root_group $roots {
    set index [dict get $counts root]
    dict incr counts root
    # Roots stand in a column east of the gate, two rows apart.
    set rx [expr {$gx + 14.0 + 12.0 * ($index % 2)}]
    set ry [expr {$gy + 2.72 * 2 * ($index / 2)}]
    lassign [tree_cell clkbuf_16 clock_${region}_root_$index $stem_net $rx $ry] root_inst root_net
    lappend root_nets $root_net
    foreach mid $root_group {
      lassign $mid mx my - tap_group
      lassign [tree_cell clkinv_16 clock_${region}_mid_[dict get $counts mid] $root_net $mx $my] - mid_net
      dict incr counts mid
      foreach tap $tap_group {
        lassign $tap tx ty - leaf_group
        lassign [tree_cell clkinv_16 clock_${region}_tap_[dict get $counts tap] $mid_net $tx $ty] - tap_net
        dict incr counts tap
        foreach leaf $leaf_group {
          lassign $leaf lx ly - sink_group
          lassign [tree_cell clkbuf_16 clock_${region}_leaf_[dict get $counts leaf] $tap_net $lx $ly] - leaf_net
          dict incr counts leaf
          foreach sink $sink_group {
            set iterm [lindex $sink 3]
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $leaf_net
            $inst setDoNotTouch $kept
          }
        }
      }
    }
  }
  puts [format "clock_%s: %d sinks, %d roots, %d mids, %d taps, %d leaves" $region [llength $sinks] \
    [dict get $counts root] [dict get $counts mid] [dict get $counts tap] [dict get $counts leaf]]
  return $root_nets
}

# BALANCING OF ROOTS
# A branch is a net whose driver is a root buffer (or a trunk flop buffer). Its
# delay chain stands between that driver's input and the net above it. The same
# procedure balances single mids against a given target (balance_mids).
#
# The target is the latest sink of the branches without a chain. Those
# branches cannot be made earlier, so the target is the least insertion that
# the trees allow. Every other branch takes the sum of menu cells that best
# fills its room to a guard below the target, and comes out again only when it
# ends past the target by more than a tolerance. No delay cell then puts a
# region much past its slowest tree. Until r18 each branch took the cell
# nearest its deficit, which put the latest sink of every region up to 0.1 ns
# past the target. A branch whose earliest sink would stay more than the window
# below the target may fill the tolerance as well.
#
# Delay cells ahead of a root unload the stem, so the rounds measure again. A
# chain on one of the large front branches moves the whole front region by
# about 0.03 ns, and the tolerance keeps that from swinging the rounds.
proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc chain_cells {name} {
  set cells {}
  for {set i 0} {[$::block findInst ${name}_delay_$i] ne "NULL"} {incr i} {
    lappend cells [$::block findInst ${name}_delay_$i]
  }
  return $cells
}

proc remove_chain_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    set load_inst [$iterm getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load_inst setDoNotTouch $kept
  }
  odb::dbNet_destroy $out_net
}

proc add_chain_cell {name cell} {
  set root [branch_driver [$::block findNet $name]]
  set count [llength [chain_cells $name]]
  set root_input [$root findITerm A]
  lassign [$root getLocation] x y
  set upstream [$root_input getNet]
  set kept_net [$upstream isDoNotTouch]
  set kept_root [$root isDoNotTouch]
  $upstream setDoNotTouch 0
  $root setDoNotTouch 0
  # The newest cell drives the root, so the chain's cells are found by number
  # from the root upwards; older cells are renumbered by name order below.
  # West of the root, or east of it where the core edge is too near.
  set chain_x [expr {$x - (8 + 5 * $count) * $::dbu}]
  if {$chain_x < [[$::block getCoreArea] xMin] + $::dbu} {
    set chain_x [expr {$x + (8 + 5 * $count) * $::dbu}]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [list "[$root getName]/A"] \
    -location [list [um $chain_x] [um $y]] \
    -buffer_name ${name}_delay_$count -net_name ${name}_delay_net_$count
  $upstream setDoNotTouch $kept_net
  $root setDoNotTouch $kept_root
  # The tool may number the name it was given, so the cell is found from the
  # root and named as the chain expects.
  set cell_inst [branch_driver [$root_input getNet]]
  if {[$cell_inst getName] ne "${name}_delay_$count"} {
    $cell_inst rename ${name}_delay_$count
  }
}

# Delay of each chain cell on a clkbuf_16 or delay-cell input at ss, as the
# first rounds measured them on the clock-stage database.
set chain_menu {clkbuf_2 0.19 clkdlybuf4s15_2 0.365 clkdlybuf4s25_2 0.50 clkdlybuf4s50_2 0.90}

# Every sum of up to four menu cells, as {delay cells}, in rising delay.
proc chain_sums {} {
  set sums [list [list 0.0 {}]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set grown {}
    foreach sum $sums {
      lassign $sum delay cells
      foreach {cell cell_delay} $::chain_menu {
        # Cells are kept in menu order, so that each set is made once.
        if {[llength $cells] > 0 && [lsearch [dict keys $::chain_menu] $cell] < [lsearch [dict keys $::chain_menu] [lindex $cells end]]} {
          continue
        }
        lappend grown [list [expr {$delay + $cell_delay}] [concat $cells [list $cell]]]
      }
    }
    set sums [concat $sums $grown]
  }
  return [lsort -real -index 0 $sums]
}
set chain_sums [chain_sums]

# The cells of the largest sum that fits the room, shortest first.
proc chain_fill {room {sums ""}} {
  if {$sums eq ""} {
    set sums $::chain_sums
  }
  set best {}
  foreach sum $sums {
    if {[lindex $sum 0] <= $room} {
      set best [lindex $sum 1]
    }
  }
  return $best
}

proc balance_roots {branches guard tolerance window rounds {fixed_target ""} {menu ""}} {
  set sums ""
  if {$menu eq ""} {
    set menu $::chain_menu
  } else {
    # A given menu is used one cell at a time.
    set sums [list [list 0.0 {}]]
    foreach {cell cell_delay} $menu {
      lappend sums [list $cell_delay [list $cell]]
    }
    set sums [lsort -real -index 0 $sums]
  }
  set added 0
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest [dict create]
    set earliest [dict create]
    set chainless {}
    foreach name $branches {
      lassign [branch_arrivals [$::block findNet $name]] - low high
      dict set latest $name $high
      dict set earliest $name $low
      if {[llength [chain_cells $name]] == 0} {
        lappend chainless $high
      }
    }
    if {[llength $chainless] == 0} {
      set chainless [dict values $latest]
    }
    set target [tcl::mathfunc::max {*}$chainless]
    if {$fixed_target ne ""} {
      set target $fixed_target
    }
    puts [format "balance round %d: target %.3f ns, sinks %.3f to %.3f ns" $round $target \
      [tcl::mathfunc::min {*}[dict values $earliest]] [tcl::mathfunc::max {*}[dict values $latest]]]
    set changed 0
    foreach name $branches {
      set room [expr {$target - [dict get $latest $name]}]
      # Late by more than the tolerance: chain cells come out, nearest the
      # root first.
      set cells [chain_cells $name]
      while {$room < -$tolerance && [llength $cells] > 0} {
        set last [lindex $cells end]
        set cell [string map {sky130_fd_sc_hd__ ""} [[$last getMaster] getName]]
        remove_chain_cell $last
        set cells [lrange $cells 0 end-1]
        set room [expr {$room + [dict get $menu $cell]}]
        incr removed
        incr changed
        puts [format "  %s: %s removed" $name $cell]
        # The timer's parasitics must be made again before the next edit
        # (EST-0104 otherwise).
        estimate_parasitics -placement
      }
      # The room is filled to the guard below the target. A branch whose
      # earliest sink is still outside the window may take the tolerance too,
      # so that it does not widen the skew across the regions.
      set fill [chain_fill [expr {$room - $guard}] $sums]
      set low [expr {[dict get $earliest $name] - $room + $target - [dict get $latest $name]}]
      if {[llength $fill] == 0 && $low < $target - $window} {
        set fill [chain_fill [expr {$room + $tolerance}] $sums]
      }
      if {[llength $cells] + [llength $fill] > 8} {
        error "$name needs more than 8 delay cells"
      }
      foreach cell $fill {
        add_chain_cell $name $cell
        incr added
        incr changed
      }
      if {[llength $fill] > 0} {
        puts [format "  %s: %s added for %.3f ns of room" $name [join $fill " "] $room]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  puts "balancing of roots: $added delay cells added, $removed removed"
  return $added
}

# BALANCING OF MIDS
# A root's mids can lie at very different distances from it, and a root chain
# moves them all alike. In r28's first clock-stage trial the earliest clk_core
# sinks were whole mids near a gate (clock_buf_mid_10, 23 sinks at 2.827 to
# 2.903 ns, and clock_buf_mid_3, 4 sinks at 2.93 ns) in branches whose latest
# sinks reached 3.35 to 3.40 ns, and the sinks spanned 0.604 ns across the
# regions on placement estimates against the 0.6 ns limit. Each mid whose
# earliest sink lies more than the window below the latest clk_core sink of
# the branches gets a chain ahead of its input, from the same menu, that fills
# its room to the guard below that latest sink. The chain cells are named after
# the mid's output net, as a root's are after its root net. A mid's input
# (clkinv_16, 0.038 pF) is five times a root's, so the root menu's delays are
# half of what a cell adds there: the second trial's rounds swung past the
# target and back. A mid takes one cell from its own menu, the delay that each
# cell added ahead of four mids of the trial's tree database at ss (0.252 to
# 0.258, 0.367 to 0.374, 0.484 to 0.495, 0.660 to 0.679 and 0.778 to 0.793 ns).
set mid_chain_menu {clkbuf_8 0.255 clkbuf_4 0.37 clkbuf_2 0.49 clkdlybuf4s15_2 0.67 clkdlybuf4s25_2 0.79}
proc region_mids {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_(front|buf|lane|trk)_mid_[0-9]+$} [$inst getName]]} {
      lappend names [[[$inst findITerm Y] getNet] getName]
    }
  }
  return [lsort -dictionary $names]
}

proc balance_mids {branches guard tolerance window rounds} {
  estimate_parasitics -placement
  set latest 0.0
  foreach name $branches {
    set latest [expr {max($latest, [lindex [branch_arrivals [$::block findNet $name]] 2])}]
  }
  set early {}
  foreach name [region_mids] {
    if {[lindex [branch_arrivals [$::block findNet $name]] 1] < $latest - $window} {
      lappend early $name
    }
  }
  puts [format "mid balancing: %d mids with a sink more than %.2f ns before the latest sink at %.3f ns" \
    [llength $early] $window $latest]
  if {[llength $early] == 0} {
    return 0
  }
  return [balance_roots $early $guard $tolerance $window $rounds $latest $::mid_chain_menu]
}

