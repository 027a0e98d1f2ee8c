# Placed layout with the driver of one SRAM address pin at the weakest drive of its kind.
set layout build/flow/scan/maluku_fsi.odb
if {[info exists ::env(CASE_LAYOUT)]} {
  set layout $::env(CASE_LAYOUT)
}
set sram_name u_sweep_buffer.u_sram_c1_s0.u_sram
set pin_name addr0\[3\]

read_db $layout
set block [ord::get_db_block]
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "$sram_name is missing from $layout"
}
set net [[$sram findITerm $pin_name] getNet]
if {$net eq "NULL"} {
  error "$sram_name/$pin_name is on no net"
}
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "$sram_name/$pin_name has no driving cell"
}

# The weakest master of the same function, by the drive in its name.
set master_name [[$driver getMaster] getName]
if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> kind drive]} {
  error "cannot tell the drive of $master_name"
}
set weakest ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp "^${kind}_(\[0-9\]+)\$" [$master getName] -> other]
        && ($weakest eq "" || $other < [lindex $weakest 0])} {
      set weakest [list $other $master]
    }
  }
}
if {[lindex $weakest 0] >= $drive} {
  error "$master_name driving $sram_name/$pin_name is already the weakest of its kind"
}
set held [$driver isDoNotTouch]
$driver setDoNotTouch 0
$driver swapMaster [lindex $weakest 1]
$driver setDoNotTouch $held
puts "[$driver getName]: $master_name replaced by [[lindex $weakest 1] getName]"

file mkdir build/flow/cases
write_db build/flow/cases/weak_sram_driver.odb
