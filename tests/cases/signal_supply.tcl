# Final layout with VGND made a signal pin.
read_db build/flow/final/maluku_fsi.odb
[[ord::get_db_block] findBTerm VGND] setSigType SIGNAL
file mkdir build/flow/cases
write_db build/flow/cases/signal_supply.odb
