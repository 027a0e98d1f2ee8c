# INPUTS
# ECO_BASE replaces the release for a trial before it exists.
set base build/flow/final/maluku_fsi.odb
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
set changes_file $::env(ECO_CHANGES)
set out_dir $::env(ECO_DIR)
set eco_name [file rootname [file tail $changes_file]]
if {![file exists $base]} {
  error "ECO: no database $base to start from"
}
if {![file exists $changes_file]} {
  error "ECO: no change list $changes_file"
}
set start_time [clock seconds]

read_db $base
source flow/setup.tcl
source flow/spare_plan.tcl
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir

proc stop {message} {
  error "ECO: $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CHANGE LIST
# Names are read as words, so that the database's escaped brackets stay as
# they are.
set spares {}
set cuts {}
set joins {}
set handle [open $changes_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $rest] != 1} {
        stop "$changes_file:$line_number: a spare line names one instance"
      }
      lappend spares [lindex $rest 0]
    }
    cut {
      if {[llength $rest] != 1} {
        stop "$changes_file:$line_number: a cut line names one pin"
      }
      lappend cuts [list $line_number [lindex $rest 0]]
    }
    join {
      if {[llength $rest] < 2} {
        stop "$changes_file:$line_number: a join line names at least two pins or a net and a pin"
      }
      lappend joins [list $line_number $rest]
    }
    default {
      stop "$changes_file:$line_number: '[lindex $words 0]' is not spare, cut or join"
    }
  }
}
close $handle
if {[llength $spares] == 0} {
  stop "$changes_file names no spare"
}

# Returns the iterm of INSTANCE/PIN, or NULL if there is none.
proc find_pin {name} {
  set slash [string last / $name]
  if {$slash < 1} {
    return NULL
  }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [expr {[$pin getIoType] eq "INPUT"}]
  }
  return [$pin isOutputSignal]
}

# SPARES
# A spare is unused while every input is on its cluster's tie net (RESET_B on
# the HI net, CLK on its clock) and its output is on no net.
set spare_masters [dict create {*}$spare_cells]
set spare_of_inst {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "spare $name does not exist in $base"
  }
  if {![regexp "^(${spare_prefix}\[a-z\]+_\[0-9\]+)_(\[a-z0-9_\]+)\$" $name - cluster type]
      || ![dict exists $spare_masters $type]} {
    stop "$name is not named as a spare cell (spare_<region>_<NN>_<type>)"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $type]} {
    stop "spare $name is a [[$inst getMaster] getName], not the plan's [dict get $spare_masters $type]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        stop "spare $name is already used: its output [$mterm getName] is on $net_name"
      }
    } elseif {[$mterm getName] eq "CLK"} {
      continue
    } else {
      set tie_net ${cluster}_[expr {[$mterm getName] eq "RESET_B" ? "hi" : "lo"}]
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        stop "spare $name is already used: its input [$mterm getName] is on $net_name, not on its tie net $tie_net"
      }
    }
  }
  dict set spare_of_inst $name $cluster
}

# PINS AND NETS
# A pin of a spare cell may be cut or joined only if a spare line names it.
proc check_spare_pin {iterm line_number} {
  set name [[$iterm getInst] getName]
  if {[string match $::spare_prefix* $name] && ![dict exists $::spare_of_inst $name]} {
    stop "line $line_number: [pin_name $iterm] is a pin of $name, which no spare line names"
  }
}

set cut_pins {}
foreach item $cuts {
  lassign $item line_number name
  set iterm [find_pin $name]
  if {$iterm eq "NULL"} {
    stop "line $line_number: no pin $name to cut"
  }
  if {[$iterm getNet] eq "NULL"} {
    stop "line $line_number: $name is on no net, so there is nothing to cut"
  }
  check_spare_pin $iterm $line_number
  lappend cut_pins $iterm
}

# Each join ends on one net: the one it names, the one net that its pins are
# still on after the cuts, or a new net. A spare input is first cut from its
# tie net.
set plans {}
set new_count 0
foreach item $joins {
  lassign $item line_number names
  set pins {}
  set target NULL
  foreach name $names {
    set iterm [find_pin $name]
    if {$iterm ne "NULL"} {
      check_spare_pin $iterm $line_number
      lappend pins $iterm
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "line $line_number: $name is neither a pin nor a net"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
      stop "line $line_number: $name is a [string tolower [$net getSigType]] net, which an ECO does not join"
    }
    if {$target ne "NULL" && $target ne $net} {
      stop "line $line_number: a join names one net at most"
    }
    set target $net
  }
  if {[llength $pins] == 0} {
    stop "line $line_number: a join needs at least one pin"
  }
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || $iterm in $cut_pins || [dict exists $spare_of_inst [[$iterm getInst] getName]]} {
      continue
    }
    if {$target ne "NULL" && $target ne $net} {
      stop "line $line_number: [pin_name $iterm] is on [$net getName], so the join would short it to [$target getName]"
    }
    set target $net
  }
  if {$target eq "NULL"} {
    set target "eco_${eco_name}_[incr new_count]"
  }
  lappend plans [list $line_number $target $pins]
}

# Every net that the change touches keeps exactly one driver while it has loads.
set members {}
foreach iterm $cut_pins {
  dict set members [[$iterm getNet] getName] {}
}
foreach plan $plans {
  lassign $plan line_number target pins
  set target_name [expr {[string match *dbNet* $target] ? [$target getName] : $target}]
  dict set members $target_name {}
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      dict set members [[$iterm getNet] getName] {}
    }
  }
}
dict for {net_name -} $members {
  set net [$block findNet $net_name]
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend pins $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
  }
  set moved {}
  foreach iterm $cut_pins {
    lappend moved $iterm
  }
  foreach plan $plans {
    lassign $plan - target joined
    set target_name [expr {[string match *dbNet* $target] ? [$target getName] : $target}]
    foreach iterm $joined {
      if {$target_name eq $net_name} {
        if {$iterm ni $pins} {
          lappend pins $iterm
        }
      } else {
        lappend moved $iterm
      }
    }
  }
  set drivers {}
  set loads 0
  foreach pin $pins {
    if {$pin in $moved} {
      continue
    }
    if {[drives $pin]} {
      lappend drivers [expr {[string match *dbBTerm* $pin] ? "port [$pin getName]" : [pin_name $pin]}]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1} {
    stop "net $net_name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {[llength $drivers] == 0 && $loads > 0} {
    stop "net $net_name would keep $loads loads with no driver"
  }
}

# DISTANCE
# A spare may lie at most spare_reach_um (Manhattan, pin to pin) from every
# pin that it joins, and from the nearest pin of a net that it joins. The
# clusters of a region stand on a 200 um grid at the centre of their squares'
# logic, so 95% of the front, lane and trk logic has a spare within about
# 150 um. At about 0.2 fF/um (met2, max rules) 250 um of
# wire is 50 fF, which an and2_2 drives at about 0.4 ns at ss, inside the SDC's
# 0.75 ns. A join beyond that is a placement ECO, not a metal one.
set spare_reach_um 250.0
foreach plan $plans {
  lassign $plan line_number target pins
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    if {![dict exists $spare_of_inst $name]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set others {}
    foreach other $pins {
      if {[$other getInst] ne [$iterm getInst]} {
        lappend others [list [pin_name $other] [pin_centre $other]]
      }
    }
    if {[string match *dbNet* $target]} {
      set nearest {}
      foreach other [concat [$target getITerms] [$target getBTerms]] {
        if {[string match *dbITerm* $other] && [$other getInst] eq [$iterm getInst]} {
          continue
        }
        lassign [pin_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [expr {[string match *dbBTerm* $other] ? "port [$other getName]" : [pin_name $other]}] [list $ox $oy]]
        }
      }
      if {$nearest ne ""} {
        lappend others [list "[lindex $nearest 1] on [$target getName]" [lindex $nearest 2]]
      }
    }
    foreach other $others {
      lassign $other other_name centre
      lassign $centre ox oy
      set distance [um [expr {abs($ox - $x) + abs($oy - $y)}]]
      if {$distance > $spare_reach_um} {
        stop [format "spare %s lies %.1f um from %s, farther than the %.0f um limit" $name $distance $other_name $spare_reach_um]
      }
    }
  }
}
puts "ECO: [llength $spares] spares, [llength $cut_pins] cuts and [llength $plans] joins checked"

# CELLS BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# CONNECTIONS
# The routing settings are the route stage's. Spare logic is dont_touch, which
# odb honours on connect and disconnect, so it is lifted around each change.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set touched {}
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  $inst setDoNotTouch $held
}

foreach iterm $cut_pins {
  puts "ECO: cut [pin_name $iterm] from [[$iterm getNet] getName]"
  rewire $iterm NULL
}
foreach plan $plans {
  lassign $plan line_number target pins
  if {![string match *dbNet* $target]} {
    set target [odb::dbNet_create $block $target]
  }
  foreach iterm $pins {
    if {[$iterm getNet] ne $target} {
      puts "ECO: join [pin_name $iterm] to [$target getName]"
      rewire $iterm $target
    }
  }
}

# ROUTING
# The touched nets lose their wires and are routed again. A router started on
# a routed database read from disk does not know the access points that the
# route stage chose, and can stop on an untouched pin (DRT-1231). That net
# loses its wire for the rest of the session and the route runs again, at most
# ten times. Its own wire, which the route stage left clean, goes back at the
# end, because the router's new route for it can break spacing to a neighbour
# that only later iterations would mend.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
end_incremental_route $out_dir/congestion.rpt

# KEPT WIRES
# Read from disk and written back, the router drops the extended met3 segments
# of non-default-rule wires (the clk_core port stub, for one), which opens the
# clk_core trunk. Every untouched net with a non-default rule keeps a copy of
# its wire, which goes back after each run. The other untouched nets are
# compared by their wire's size before and after.
set kept {}
set sizes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  dict set sizes [$net getName] "[$wire count] [$wire length]"
  if {[$net getNonDefaultRule] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set kept [$net getName] $copy
  }
}

# Only iteration 0 is run. Read from disk, the router marks untouched nets that
# the route stage left clean (met3 spacing on the clk_core trunk's wide wires),
# and from iteration 1 on it rips up nets around its markers, which can break
# the trunk's connectivity (DRT-0206). Iteration 0 routes only the nets without
# wires and leaves every other net as it is. The nets of a marker on a rerouted
# net, untouched ones included, lose their wires and the route runs again, at
# most twice. A marker left on a rerouted net fails the change.
# Sign-off's routing check judges the other markers afresh.
set route_args [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 0 -verbose 1]
set extra_nets {}
set borrowed {}
set route_logs {}

proc unroute {net reason} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $::kept [$net getName]]} {
    odb::dbWire_destroy [dict get $::kept [$net getName]]
    dict unset ::kept [$net getName]
  }
  dict set ::extra_nets [$net getName] $reason
  puts "ECO: net [$net getName] unrouted ($reason)"
}

# The kept copies go back after every run, so that the next run starts from
# whole wires.
proc put_back {} {
  dict for {net_name copy} $::kept {
    set net [$::block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
  }
}

proc route_once {} {
  global route_args route_log
  set attempts 0
  while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    lappend ::route_logs $route_log
    set failed_pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $failed_pins] == 0 || [incr attempts] > 10} {
      stop "detailed route: $message"
    }
    foreach {- name} $failed_pins {
      set iterm [find_pin $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "detailed route stopped on pin $name, which is on no net"
      }
      if {[[$iterm getNet] getWire] eq "NULL"} {
        stop "the router finds no access point on pin $name of net [[$iterm getNet] getName], which it was routing anew"
      }
      set net [$iterm getNet]
      set copy [odb::dbWire_create $::block]
      $copy append [$net getWire]
      dict set ::borrowed [$net getName] $copy
      odb::dbWire_destroy [$net getWire]
      puts "ECO: net [$net getName] unrouted for this session (DRT-1231 on $name)"
    }
  }
  lappend ::route_logs $route_log
  put_back
}

# Markers of the last run: those that name a rerouted net, and the count of
# the others.
proc read_markers {} {
  set own {}
  set others 0
  if {![file exists $::out_dir/route_drc.rpt]} {
    return [list $own $others]
  }
  set handle [open $::out_dir/route_drc.rpt]
  set report [read $handle]
  close $handle
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $report] {
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set hit 0
    foreach net $nets {
      if {[dict exists $::touched $net] || [dict exists $::extra_nets $net]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend own [list $type $nets]
    } else {
      incr others
    }
  }
  return [list $own $others]
}

set round 0
while {1} {
  route_once
  lassign [read_markers] own_markers other_markers
  puts "ECO: router markers on rerouted nets [llength $own_markers], on untouched nets $other_markers"
  if {[llength $own_markers] == 0} {
    break
  }
  lassign [lindex $own_markers 0] type nets
  if {[incr round] > 2} {
    stop "the router leaves [llength $own_markers] markers on rerouted nets ($type on [join $nets {, }]), see $out_dir/route_drc.rpt"
  }
  foreach marker $own_markers {
    lassign $marker type nets
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $borrowed $name]} {
        continue
      }
      if {[dict exists $touched $name] || [dict exists $extra_nets $name]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
      if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        stop "the router leaves $type between a rerouted net and $name, which the stage does not reroute"
      }
      unroute $net "$type beside [join $nets {, }]"
    }
  }
}

dict for {net_name copy} $borrowed {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
}
dict for {net_name copy} $kept {
  odb::dbWire_destroy $copy
}
set altered {}
dict for {net_name size} $sizes {
  set wire [[$block findNet $net_name] getWire]
  if {![dict exists $touched $net_name] && ![dict exists $extra_nets $net_name]
      && ($wire eq "NULL" || "[$wire count] [$wire length]" ne $size)} {
    lappend altered $net_name
  }
}
if {[llength $altered]} {
  stop "the router changed [llength $altered] untouched nets: [lrange $altered 0 9]"
}
puts "ECO: [dict size $kept] non-default-rule wires put back"

# ANTENNAS
# A metal-only change cannot add a diode, so an antenna violation fails it.
set antenna_count [tee -file $out_dir/antenna.txt {check_antennas}]
if {$antenna_count > 0} {
  stop "check_antennas finds $antenna_count violations after rerouting ($out_dir/antenna.txt); a metal-only change cannot add diodes, so this change fails"
}

# CELLS AFTER
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] || [dict size $cells_before] != [llength [$block getInsts]]} {
  stop "cells were added, removed or moved: [lrange $changed 0 9]"
}

# OUTPUTS
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

set lines [list "base: $base" "changes: $changes_file"]
lappend lines "spares: [join $spares {, }]"
lappend lines "nets rerouted for the change: [join [lsort [dict keys $touched]] {, }]"
lappend lines "nets rerouted besides: [expr {[dict size $extra_nets] ? {} : {none}}]"
dict for {net_name reason} $extra_nets {
  lappend lines "  $net_name ($reason)"
}
lappend lines "wires put back after DRT-1231: [expr {[dict size $borrowed] ? [join [dict keys $borrowed] {, }] : {none}}]"
lappend lines "non-default-rule wires put back after routing: [dict size $kept]"
lappend lines "router runs: [llength $route_logs]"
set run 0
foreach log $route_logs {
  incr run
  set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
  lappend lines "run $run: markers after iteration 0: [expr {[llength $counts] ? $counts : {none, stopped}}]"
}
lappend lines "router markers at the end: [llength $own_markers] on rerouted nets, $other_markers on untouched nets"
lappend lines "antenna violations: $antenna_count"
lappend lines "cells added, removed or moved: 0"
lappend lines "run time: [expr {[clock seconds] - $start_time}] s"
set handle [open $out_dir/eco.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
