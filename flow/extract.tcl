# Extraction rewrites the wires that it measures (a short or a layer change on
# about one net in a hundred), so it runs in a session of its own, one rules
# file at a time, and the database is never written (runs/r11).
# EXTRACT_DB and EXTRACT_OUT name another database and SPEF; by default the
# route stage's database is read and the SPEF goes beside it.
set database build/flow/route/maluku_fsi.odb
if {[info exists ::env(EXTRACT_DB)]} {
  set database $::env(EXTRACT_DB)
}
read_db $database
source flow/setup.tcl
set_thread_count 4

set rules $::env(EXTRACT_RULES)
set spef $flow_dir/route/route_$rules.spef
if {[info exists ::env(EXTRACT_OUT)]} {
  set spef $::env(EXTRACT_OUT)
}
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
