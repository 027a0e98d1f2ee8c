# Extraction rewrites the wires that it measures (a short or a layer change on
# about one net in a hundred), so it runs in a session of its own, one rules
# file at a time, and the database is never written (runs/r11).
read_db build/flow/route/maluku_fsi.odb
source flow/setup.tcl

set out_dir $flow_dir/eco
file mkdir $out_dir

set rules $::env(EXTRACT_RULES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $out_dir/route_$rules.spef
