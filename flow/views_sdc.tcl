read_db build/flow/final/maluku_fsi.odb
source flow/setup.tcl
set_thread_count 4

set mode $::env(VIEWS_MODE)
set out_dir build/flow/views_out

# The port budgets count from the register nearest the mean clock arrival at
# every corner, so all three are loaded with their own parasitics.
foreach {corner rules} $corner_rules {
  set spef $out_dir/${design}_$rules.spef
  tee -quiet -variable messages [list read_spef -corner $corner $spef]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$spef does not read cleanly: [lindex [split [string trim $messages] \n] 0]"
  }
}

set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
if {[regexp {WARNING|ERROR} $messages]} {
  error "constraints/$mode.sdc does not read cleanly: [lindex [split [string trim $messages] \n] 0]"
}
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
