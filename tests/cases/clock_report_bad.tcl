# Three broken copies of a clk_core tree, on which scripts/clock_report.tcl must
# fail: two on the one-gate rule, one on the insertion limit of an ungated flop.
# CLOCK_DB picks the source (default: the trunk stage).
set source build/flow/trunk/maluku_fsi.odb
if {[info exists ::env(CLOCK_DB)]} {
  set source $::env(CLOCK_DB)
}
set out_dir build/clock_report
file mkdir $out_dir

read_db $source
set block [ord::get_db_block]

# Clock pins of dont_touch cells and nets can only move with the mark lifted.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch] $old [$old isDoNotTouch]]
  foreach {object kept} $marked {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object kept} $marked {
    $object setDoNotTouch $kept
  }
}

proc gate_pin {region pin} {
  set gate [$::block findInst u_clock_control.u_cg_$region.u_cell]
  if {$gate eq "NULL"} {
    error "u_cg_$region is missing from $::source"
  }
  return [$gate findITerm $pin]
}

# First lane flop by name, through whatever buffers follow the gate.
set lane_flops {}
set pending [list [[gate_pin lane GCLK] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend lane_flops [$inst getName]
    } elseif {[regexp {__(clk)?buf_|__dly|__clkdly} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {[llength $lane_flops] == 0} {
  error "no flop found behind u_cg_lane"
}
set flop [lindex [lsort $lane_flops] 0]
set flop_pin [[$block findInst $flop] findITerm CLK]
set lane_net [$flop_pin getNet]

# VARIANTS
# One lane flop on the ungated net that feeds the lane gate.
move_pin $flop_pin [[gate_pin lane CLK] getNet]
write_db $out_dir/ungated_flop.odb
move_pin $flop_pin $lane_net

# The buf gate behind the front gate, so that every buf sink passes two gates.
set buf_clock [gate_pin buf CLK]
set buf_trunk [$buf_clock getNet]
move_pin $buf_clock [[gate_pin front GCLK] getNet]
write_db $out_dir/two_gates.odb
move_pin $buf_clock $buf_trunk

# An ungated clock_control flop behind five delay cells, about 4.5 ns late. On
# a database without region trees the regions fail as well, so only the
# ungated flops' own item is looked for.
set late_flop u_clock_control.enable_front_q\$_DFF_PN1_
set late_inst [$block findInst $late_flop]
if {$late_inst eq "NULL"} {
  error "$late_flop is missing from $source"
}
set late_pin [$late_inst findITerm CLK]
set late_net [$late_pin getNet]
lassign [$late_inst getLocation] x y
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set upstream $late_net
for {set index 0} {$index < 5} {incr index} {
  set cell [odb::dbInst_create $block $delay_master late_flop_delay_$index]
  set net [odb::dbNet_create $block late_flop_delay_net_$index]
  $net setSigType CLOCK
  [$cell findITerm A] connect $upstream
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set upstream $net
}
move_pin $late_pin $upstream
write_db $out_dir/late_ungated_flop.odb

# REPORTS
proc run_report {variant} {
  set ::env(CLOCK_DB) $::out_dir/$variant.odb
  set ::env(CLOCK_OUT) $::out_dir/$variant.txt
  unset -nocomplain ::env(CLOCK_SPEF)
  set status 0
  if {[catch {exec openroad -exit -no_init scripts/clock_report.tcl >@ stdout 2>@ stderr}]} {
    set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
  }
  set handle [open $::env(CLOCK_OUT)]
  set text [read $handle]
  close $handle
  return [list $status $text]
}

proc figure {text key} {
  if {![regexp -line "^FIGURE $key (\\S+)$" $text -> value]} {
    return ""
  }
  return $value
}

set failures {}
set flop_name [string map {\\ ""} $flop]/CLK

lassign [run_report ungated_flop] status text
if {$status != 1} {
  lappend failures "ungated_flop: exit status $status, expected 1"
}
if {![regexp -line {^FAIL 1 clk_core sinks break the one-gate rule$} $text]} {
  lappend failures "ungated_flop: no one-gate failure in the report"
}
if {[string first "\n  $flop_name (behind no gate)\n" $text] < 0 || [figure $text one_gate_violations] ne "1"} {
  lappend failures "ungated_flop: $flop_name is not the only violator"
}

lassign [run_report two_gates] status text
set buf_sinks [figure $text clock_buf_sinks]
if {$status != 1} {
  lappend failures "two_gates: exit status $status, expected 1"
}
if {![regexp -line {^FAIL [0-9]+ clk_core sinks break the one-gate rule$} $text]} {
  lappend failures "two_gates: no one-gate failure in the report"
}
if {$buf_sinks eq "" || $buf_sinks == 0 || [figure $text one_gate_violations] ne $buf_sinks} {
  lappend failures "two_gates: violators ([figure $text one_gate_violations]) are not the buf sinks ($buf_sinks)"
}

lassign [run_report late_ungated_flop] status text
set late_max [figure $text clock_control_max_ns]
if {$status != 1} {
  lappend failures "late_ungated_flop: exit status $status, expected 1"
}
if {![regexp -line {^FAIL ungated clk_core flops insertion [0-9.]+ ns is over 3.5 ns$} $text]} {
  lappend failures "late_ungated_flop: no insertion failure of the ungated flops in the report"
}
if {[figure $text one_gate_violations] ne "0"} {
  lappend failures "late_ungated_flop: the one-gate rule fails as well"
}
set listed 0
foreach row [split $text "\n"] {
  if {[lindex $row 0] eq "$late_flop/CLK" && [lindex $row 1] eq "late_flop_delay_4"} {
    set listed 1
  }
}
if {!$listed} {
  lappend failures "late_ungated_flop: the late flop is not listed behind its delay cells"
}

foreach reason $failures {
  puts "FAIL $reason"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock report fails the broken trees: the one-gate rule ($flop_name alone, then $buf_sinks buf sinks), and an ungated flop at $late_max ns"
