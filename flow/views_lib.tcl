set design maluku_fsi
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
set liberty $::env(VIEWS_OUT)
file mkdir [file dirname $liberty]
set_thread_count 4

# The model adds the delay of a driving cell on the clock ports to every arc,
# so the SDC read here must set none (Makefile, HAND-OFF VIEWS).
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^[^#]*set_driving_cell} $text]} {
  error "$sdc sets a driving cell, which the model would add to every arc"
}

# ONE CORNER
# Only this corner's Liberty and SPEF are loaded. With several corners the
# model takes every arc at its worst over all of them, so a fast view would get
# the slow clock-to-output and hide hold at the top.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/flow/views/$sram_master.lib
read_db build/flow/final/$design.odb

tee -quiet -variable messages [list read_spef $spef]
if {[regexp {WARNING|ERROR} $messages]} {
  error "$spef does not read cleanly: [lindex [split [string trim $messages] \n] 0]"
}
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc]
if {[regexp {WARNING|ERROR} $messages]} {
  error "$sdc does not read cleanly: [lindex [split [string trim $messages] \n] 0]"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.raw
set handle [open $liberty.raw]
set text [read $handle]
close $handle
file delete $liberty.raw

# REPAIRS
# The writer leaves the semicolon off the cell's area, and writes the supply
# ports as plain inputs. They become pg_pin groups on voltage maps at the
# corner's own voltage.
if {[regsub {\n(    area : [0-9.]+) \n} $text "\n\\1 ;\n" text] != 1} {
  error "no area line in the written model"
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> voltage]} {
  error "no nominal voltage in the written model"
}
set maps "  voltage_map (VPWR, $voltage);\n  voltage_map (VGND, 0.0);\n"
regsub {(\n  nom_voltage +: [0-9.]+;\n)} $text "\\1$maps" text
foreach {pin type} {VPWR primary_power VGND primary_ground} {
  set plain "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }\n"
  if {[string first $plain $text] < 0} {
    error "the written model has no plain input $pin"
  }
  set text [string map [list $plain $supply] $text]
}

set header [join [list \
  "/* Timing model of $design at $corner in the functional mode, written by make views" \
  "   (flow/views_lib.tcl) from the final database, [file tail $spef] and constraints/func.sdc" \
  "   without its driving cells. The SDC's derates and clock uncertainty are not in the arcs." \
  "   The SRAM has a typical view only, which is read at every corner, so at ss and ff the" \
  "   figures through the SRAMs are estimates. */"] "\n"]
set handle [open $liberty w]
puts -nonewline $handle "$header\n$text"
close $handle
