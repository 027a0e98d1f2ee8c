# Final layout with a met2 wire inside the keep-out and a met5 wire on a signal net.
read_db build/flow/final/maluku_fsi.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
foreach {name layer x0 y0 x1 y1} {stray_keepout met2 20000 50000 120000 50000 stray_met5 met5 1000000 1000000 1200000 1000000} {
  set net [odb::dbNet_create $block $name]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}
file mkdir build/flow/cases
write_db build/flow/cases/stray_wires.odb
