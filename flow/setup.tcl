# DESIGN
set design maluku_fsi
set flow_dir build/flow
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

set_thread_count 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# The SRAM views are run-time copies made by make. The LEF gains antenna gate
# areas, and the Liberty's 0.04 ns transition limit on addr0, wmask0 and addr1,
# which no cell meets and which stops repair at the slow corner, becomes 0.10 ns.
set sram_lef $flow_dir/views/$sram_master.lef
set sram_lib $flow_dir/views/$sram_master.lib

# A stage that starts from a database takes the LEF views from it.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $sram_lef
}

# CORNERS
# Slow and fast close timing, typical is kept for reference. The SRAM has a
# typical view only, so it is read at every corner and derated in the SDC.
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set corner_rules {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}

# WIRE PARASITICS
# Placement estimates take their R and C from the kit's extraction rules for the
# corner, the same files that sign-off extracts with. R is the rules' resistance
# at minimum width. C counts the ground term and both neighbours at twice the
# minimum spacing, with the layers above and below present. That errs high on
# purpose, to cover the detours that a placement estimate leaves out.
proc rules_table_row {lines header row} {
  set start [lsearch -exact $lines $header]
  if {$start < 0} {
    error "extraction rules have no table '$header'"
  }
  return [lindex $lines [expr {$start + 1 + $row}]]
}

set routing_layers {met1 met2 met3 met4 met5}
foreach {corner rules} $corner_rules {
  set handle [open $rules_dir/rules.openrcx.sky130A.$rules.calibre]
  set lines [split [read $handle] "\n"]
  close $handle

  # Rule index 1 is li1, so met1 is index 2.
  foreach layer $routing_layers index {2 3 4 5 6} {
    set resistance [lindex [rules_table_row $lines "Metal $index RESOVER 0" 1] 3]
    set header "Metal $index OVER [expr {$index - 1}] UNDER [expr {$index + 1}]"
    if {$index == 6} {
      set header "Metal $index OVER [expr {$index - 1}]"
    }
    lassign [rules_table_row $lines $header 2] spacing coupling ground
    set capacitance [expr {$ground + 2.0 * $coupling}]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# DESIGN SETTINGS
# Signals and clocks use met1 to met4, and met4 and met5 also carry the power
# grid. Repair keeps to the cells that synthesis maps to, delay cells aside.
# These settings need a design with routing tracks, so the floorplan stage calls
# this once it has made them.
set signal_layers {met1 met4}
proc apply_design_settings {} {
  # Per corner, since set_wire_rc without -corner takes the LEF's own RC at
  # every corner instead of the extraction rules set above.
  foreach corner $::corners {
    set_wire_rc -signal -layer met2 -corner $corner
    set_wire_rc -clock -layer met3 -corner $corner
  }
  set_routing_layers -signal [join $::signal_layers -] -clock met3-met4
  foreach pattern {*/*lpflow* */*probe* */*__edfxtp* */*__edfxbp*} {
    set_dont_use [get_lib_cells $pattern]
  }
}

if {[[ord::get_db] getChip] ne "NULL" && [llength [[ord::get_db_block] getTrackGrids]] > 0} {
  apply_design_settings
}

# SCAN TWINS
# Every flop becomes the scan flop of the same kind and drive (dfrtp_1 to sdfrtp_1).
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master_name -> kind drive]} {
    return ""
  }
  set twin sky130_fd_sc_hd__s${kind}_$drive
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# SRAM address and mask pins against the 0.10 ns of the flow's SRAM view. The
# SDC cannot hold pins to a transition limit (STA-0100 on set_max_transition),
# so the flow measures them at placement and on the final routes.
proc report_sram_pins {path} {
  set handle [open $path w]
  set over 0
  foreach sram [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ addr* || lib_pin_name =~ wmask0*"] {
      set slew [get_property $pin slew_max]
      if {$slew > 0.10} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_property $pin lib_pin_name]
      }
    }
    puts $handle [format "%-40s worst %.3f ns at %s" [get_full_name $sram] $worst $worst_pin]
  }
  puts $handle "$over pins over 0.10 ns"
  close $handle
}


# CONGESTION REPORTS
# global_route copies the -congestion_report_file name only when it builds its
# grid, so the name is not used by -end_incremental and a dangling copy of it
# names a stray file later. The reports are written from the router's
# "Global route" markers instead, cleared first because they are kept in the
# database and an incremental route replaces them only when it overflows.
proc write_congestion {file_name} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    close [open $file_name w]
  } else {
    $category writeTR $file_name
  }
}

proc end_incremental_route {file_name} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -end_incremental -allow_congestion -verbose
  write_congestion $file_name
}
