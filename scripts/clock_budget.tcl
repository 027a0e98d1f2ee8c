# INPUTS
set database $::env(BUDGET_DB)
set spef ""
if {[info exists ::env(BUDGET_SPEF)]} {
  set spef $::env(BUDGET_SPEF)
}
set report $::env(BUDGET_OUT)
file mkdir [file dirname $report]
set corner ss_100C_1v60
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib build/flow/views/$sram_master.lib
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# LOAD
set_thread_count 2
read_db $database
set block [ord::get_db_block]
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
set ::clock_tree_built 1
tee -quiet -variable messages {read_sdc constraints/func.sdc}
if {[regexp {WARNING|ERROR} $messages]} {
  error "constraints/func.sdc does not read cleanly: $messages"
}

# PARASITICS
# A SPEF for a routed layout; otherwise the clock report's placement estimate.
if {$spef ne ""} {
  tee -quiet -variable messages [list read_spef -corner $corner $spef]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$spef does not read cleanly"
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  set handle [open $rules_file]
  set rules [split [read $handle] "\n"]
  close $handle
  foreach layer {met1 met2 met3 met4 met5} index {2 3 4 5 6} {
    set header "Metal $index OVER [expr {$index - 1}] UNDER [expr {$index + 1}]"
    if {$index == 6} {
      set header "Metal $index OVER [expr {$index - 1}]"
    }
    set resistance [lindex [lindex $rules [expr {[lsearch -exact $rules "Metal $index RESOVER 0"] + 2}]] 3]
    lassign [lindex $rules [expr {[lsearch -exact $rules $header] + 3}]] spacing coupling ground
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$ground + 2.0 * $coupling}]
  }
  set_wire_rc -signal -layer met2 -corner $corner
  set_wire_rc -clock -layer met3 -corner $corner
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc arrival {pin {edge rise}} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

# STAGES
# Each region's latest sink is followed back to its gate. A cell's step runs
# from its input to the next cell's input, so it holds the wire it drives.
# Above an inverter the falling edge is followed.
proc stage_of {name master} {
  if {[regexp {_stem_[0-9]+$} $name]} {
    return stem
  }
  if {[regexp {_delay_[0-9]+$} $name]} {
    return chain
  }
  foreach level {root mid tap leaf} {
    if {[regexp "_${level}_\[0-9\]+\$" $name]} {
      return $level
    }
  }
  if {[regexp {^clock_pin_buffer|^clock_repeat|^eco_} $name]} {
    return repair
  }
  return [regsub {^sky130_fd_sc_hd__} $master {}]
}

set lines [list "Insertion budget of each clk_core region's latest sink at $corner, late and derated" \
  "database $database, $parasitics" ""]
set columns {trunk gate stem chain root mid tap leaf repair}
lappend lines [format "%-7s %-62s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s" region sink {*}$columns total]
foreach region {front buf lane trk} {
  set gate u_clock_control.u_cg_$region.u_cell
  set latest ""
  set high 0.0
  set pending [list [[$block findInst $gate] findITerm GCLK]]
  set sinks {}
  while {[llength $pending] > 0} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending $out
          }
        }
      }
    }
  }
  foreach sink $sinks {
    set value [arrival $sink]
    if {$value > $high} {
      set high $value
      set latest $sink
    }
  }
  if {$latest eq ""} {
    error "no sinks behind $gate"
  }

  set steps [dict create]
  foreach column $columns {
    dict set steps $column 0.0
  }
  set iterm [sta::sta_to_db_pin [get_pins $latest]]
  set next $high
  set edge rise
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver above [$iterm getInst]"
    }
    if {$driver eq [$block findInst $gate]} {
      set gate_in [arrival $gate/CLK]
      dict set steps gate [expr {$next - $gate_in}]
      dict set steps trunk $gate_in
      break
    }
    if {[string match *__clkinv_* [[$driver getMaster] getName]] || [string match *__inv_* [[$driver getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input [arrival [$driver getName]/A $edge]
    set stage [stage_of [$driver getName] [[$driver getMaster] getName]]
    if {![dict exists $steps $stage]} {
      error "unexpected cell [$driver getName] ([[$driver getMaster] getName]) above $latest"
    }
    dict set steps $stage [expr {[dict get $steps $stage] + $next - $input}]
    set next $input
    set iterm [$driver findITerm A]
  }
  set row [format "%-7s %-62s" $region [string map {\\ ""} $latest]]
  foreach column $columns {
    append row [format " %7.3f" [dict get $steps $column]]
  }
  lappend lines [format "%s %8.3f" $row $high]
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
