# Detailed route stage: the first antenna round on the global routes, the clock
# nets' own guides, and the detailed route. It is a stage of its own so that
# its three hours survive a stop of the later steps (flow/route.tcl).
read_db build/flow/groute/maluku_fsi.odb
source flow/setup.tcl
source flow/route_setup.tcl

set block [ord::get_db_block]
set out_dir $flow_dir/droute
file mkdir $out_dir

# ANTENNAS
# The SRAM LEF copy carries gate areas on its inputs, so nets into the SRAMs
# are repaired as well. One round only: on the r20 layout the second round's
# reroute stopped the router (GRT-0183, heap underflow in the 3D maze, a known
# fault of this router version after diode insertion). The antenna rounds after
# detailed routing repair what the first round leaves.
repair_antennas_kept 1
check_placement -verbose
global_connect
tee -file $out_dir/antenna_global.txt {check_antennas}
write_db $out_dir/${design}_antenna.odb

# CLOCK GUIDES
# The clock nets are routed alone in a session of their own on the database
# just written, diodes included, and those guides replace the full route's on
# the trunk and on every clock net that the full route took more than 50 um out
# of its way (flow/groute.tcl, "CLOCK GUIDES"). The stage fails before detailed
# routing if the trunk's guides leave its row.
source flow/trunk_row.tcl
exec sh -c "CLOCK_DB=$out_dir/${design}_antenna.odb CLOCK_GUIDES=$out_dir/clock_guides.txt\
 openroad -exit -no_init flow/clock_guides.tcl > $out_dir/clock_guides.log 2>&1"
restore_clock_guides $block $out_dir/clock_guides.txt $out_dir/clock_detours.txt 50.0
check_trunk_row $block [trunk_row_y $block] 30.0
write_db $out_dir/${design}_clock_guides.odb

# DETAILED ROUTE
detailed_route {*}[route_args $out_dir]
tee -file $out_dir/antenna.txt {check_antennas}
write_db $out_dir/$design.odb
