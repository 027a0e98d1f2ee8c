# Final layout with chain 5 cut halfway, and a copy where chain 9 (trk) runs on into chain 10 (adc).
read_db build/flow/final/maluku_fsi.odb
set block [ord::get_db_block]

set chain_list build/flow/scan/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_list $::env(SCAN_CHAINS)
}
set chains {}
set handle [open $chain_list]
foreach line [split [read $handle] "\n"] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    dict set chains $index {}
  } else {
    dict lappend chains $index $line
  }
}
close $handle

proc flop {chain position} {
  set name [lindex [dict get $::chains $chain] $position]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of chain $chain is not in the final layout"
  }
  return $inst
}
file mkdir build/flow/cases

# CUT
# The scan input of the middle flop of chain 5 goes to an undriven net.
set cut [flop 5 [expr {[llength [dict get $chains 5]] / 2}]]
set scan_input [$cut findITerm SCD]
set chain_net [$scan_input getNet]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block cut_chain_open]
write_db build/flow/cases/cut_chain.odb
$scan_input disconnect
$scan_input connect $chain_net

# MERGE
# The last flop of chain 9 drives the first flop of chain 10, and the buffers to
# scan_out[9] lose it.
set last_output [[[flop 9 end] findITerm Q] getNet]
set net [[$block findBTerm "scan_out\[9\]"] getNet]
set port_input ""
while {$port_input eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
    error "scan_out\[9\] is not driven through buffers from the last flop of chain 9"
  }
  set input [$driver findITerm A]
  if {[[$input getNet] getId] == [$last_output getId]} {
    set port_input $input
  } else {
    set net [$input getNet]
  }
}
$port_input disconnect
$port_input connect [odb::dbNet_create $block merged_chain_open]
set first_input [[flop 10 0] findITerm SCD]
$first_input disconnect
$first_input connect $last_output
write_db build/flow/cases/merged_chains.odb
