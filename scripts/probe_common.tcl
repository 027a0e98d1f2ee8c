# Shared by scripts/probe_haul.tcl and scripts/probe_mid_menu.tcl: the clock
# sinks behind a net, and its latest sink at ss on placement estimates.
proc sinks_of {net} {
  set out {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach it [$n getITerms] {
        if {[$it isOutputSignal]} {
          continue
        }
        set inst [$it getInst]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|clkinv|inv)_} [[$inst getMaster] getName]]} {
          foreach o [$inst getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
              lappend next [$o getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          lappend out "[$inst getName]/[[$it getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  if {[llength $out] == 0} {
    error "no sinks behind [$net getName]"
  }
  return $out
}

proc latest {net} {
  estimate_parasitics -placement
  set values {}
  foreach sink [sinks_of $net] {
    lappend values [get_property [get_pins $sink] arrival_max_rise]
  }
  return [tcl::mathfunc::max {*}$values]
}
