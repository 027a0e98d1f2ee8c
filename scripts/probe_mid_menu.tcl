# Measurement aid, not a check: the delay that one cell of each kind adds to the
# latest sink of a mid when put ahead of the mid's input, on a clock-stage
# database at ss on placement estimates (runs/r28_clock_stage.rst); the source of
# mid_chain_menu in flow/region_trees.tcl. It edits only its own session's copy.
#   PROBE_DB=build/flow/cts/maluku_fsi_tree.odb PROBE_MIDS="clock_buf_mid_3 ..." \
#   openroad -exit -no_init scripts/probe_mid_menu.tcl
foreach name {PROBE_DB PROBE_MIDS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(PROBE_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
source scripts/probe_common.tcl

foreach mid_name $::env(PROBE_MIDS) {
  set mid [$block findInst $mid_name]
  if {$mid eq "NULL"} {
    error "no instance $mid_name"
  }
  set out_net [[$mid findITerm Y] getNet]
  set base [latest $out_net]
  lassign [$mid getLocation] x y
  set line [format "PROBE %s latest %.3f ns, added:" $mid_name $base]
  foreach cell {clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    [[$mid findITerm A] getNet] setDoNotTouch 0
    $mid setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [list "$mid_name/A"] \
      -location [list [expr {$x / 1000.0 - 8}] [expr {$y / 1000.0}]] -buffer_name probe_cell -net_name probe_net
    append line [format " %s %.3f" $cell [expr {[latest $out_net] - $base}]]
    set added ""
    foreach iterm [[[$mid findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set added [$iterm getInst]
      }
    }
    set in_net [[$added findITerm A] getNet]
    set probe_net [[$added findITerm X] getNet]
    odb::dbInst_destroy $added
    [$mid findITerm A] disconnect
    [$mid findITerm A] connect $in_net
    odb::dbNet_destroy $probe_net
    estimate_parasitics -placement
  }
  puts $line
}
