# Route stage: antenna rounds, repair on extracted parasitics and the ECO on the
# detailed route stage's database (flow/droute.tcl), read back from disk.
read_db build/flow/droute/maluku_fsi.odb
source flow/setup.tcl
source flow/route_setup.tcl

set block [ord::get_db_block]
set out_dir $flow_dir/route
file mkdir $out_dir
set route_args [route_args $out_dir]

# Extraction rewrites the wires that it measures, so a database written by
# this session is extracted in two sessions of their own (flow/extract.tcl,
# max and min rules), and this session reads only their SPEF.
proc read_routed_parasitics {database name} {
  global out_dir slow_corner fast_corner
  set jobs {}
  foreach rules {max min} {
    lappend jobs "EXTRACT_DB=$database EXTRACT_RULES=$rules EXTRACT_OUT=$out_dir/${name}_$rules.spef\
 openroad -exit -no_init flow/extract.tcl > $out_dir/extract_${name}_$rules.log 2>&1"
  }
  exec sh -c "([lindex $jobs 0]) & ([lindex $jobs 1]) & wait"
  foreach rules {max min} {
    if {![file exists $out_dir/${name}_$rules.spef] || [file size $out_dir/${name}_$rules.spef] == 0} {
      error "extraction with the $rules rules wrote no SPEF, see $out_dir/extract_${name}_$rules.log"
    }
  }
  foreach {rules spef_corners} [list max [list $slow_corner tt_025C_1v80] min [list $fast_corner]] {
    foreach corner $spef_corners {
      read_spef -corner $corner $out_dir/${name}_$rules.spef
    }
  }
}

proc report_routed {path} {
  global slow_corner
  tee -file $path {report_worst_slack -max}
  tee -append -file $path {report_worst_slack -min}
  tee -append -file $path [list report_check_types -max_slew -max_capacitance -violators -scenes $slow_corner]
  tee -append -file $path {report_check_types -max_slew -violators -scenes tt_025C_1v80}
}

# Nets without wires are routed with the router's state kept. The router can
# stop on a pin whose access point it no longer finds (DRT-1231). That net
# loses its wire and the route is run again, at most ten times. Antenna
# rounds follow until the router's own check is clean.
proc route_changes {step} {
  global block route_args
  set attempts 0
  while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set failed_pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $failed_pins] == 0 || [incr attempts] > 10} {
      error "detailed route after the $step: $message"
    }
    foreach {- pin_name} $failed_pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: no instance for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$step: net [$net getName] unrouted for pin $pin_name"
    }
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas_kept 1
    detailed_route {*}$route_args
    incr rounds
  }
  puts "$step: antenna rounds $rounds"
}

# ANTENNA ROUNDS
# The routed wires break the rule on about a hundred nets where the global
# routes broke it on two, so diodes are added and the router run again in this
# session until its own check is clean. The global router of this session takes
# its routes from the guides read with the database, the clock nets' own guides
# among them, so the reroutes of these rounds start from the guides that the
# detailed routes follow.
#
# Each round inserts diodes in one pass only: on detailed routes the global
# router warns that repair_antennas should run one iteration (GRT-0121), since
# every further pass checks the nets it has just stripped of their wires on
# their global routes and adds diodes to them, and each diode's legalization
# strips the wires of the nets around it. In r29's one session the first round's
# four passes (111, 23, 11 and 2 diodes) left 14,254 violations to the router.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas_kept 1
  detailed_route {*}$route_args
  incr rounds
}
puts "antenna rounds: $rounds"
write_db $out_dir/${design}_unrepaired.odb

# REPAIR ON EXTRACTED PARASITICS
# Slew, load and hold are repaired once more on parasitics extracted from the
# routed wires, and the changed nets are routed again in this session, whose
# router keeps its state.
read_routed_parasitics $out_dir/${design}_unrepaired.odb routed
tee -file $out_dir/repair_before.txt {report_worst_slack -max}
tee -append -file $out_dir/repair_before.txt {report_worst_slack -min}
tee -append -file $out_dir/repair_before.txt {report_check_types -max_slew -max_capacitance -violators}

# Cells that the repair neither adds nor resizes are locked while the new ones
# are legalized, so that routed cells stay where they are.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_utilization 60
repair_timing -setup -setup_margin 0.0 -max_utilization 60 -skip_buffer_removal
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "post-route repair: $changed cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
end_incremental_route $out_dir/congestion_repair.rpt
global_connect

route_changes "post-route repair"
write_db $out_dir/${design}_repaired.odb

# ECO
source flow/eco.tcl
tee -file $out_dir/antenna.txt {check_antennas}
write_db $out_dir/$design.odb

# RESULT
read_routed_parasitics $out_dir/$design.odb final
report_routed $out_dir/route_after.txt
report_sram_pins $out_dir/sram_pins.txt
