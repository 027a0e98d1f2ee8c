# Placed layout with laser A fiber 2's ping SRAM in R0 in place of MX.
set layout build/flow/place/maluku_fsi.odb
if {[info exists ::env(CASE_LAYOUT)]} {
  set layout $::env(CASE_LAYOUT)
}
read_db $layout
set sram [[ord::get_db_block] findInst u_sweep_buffer.u_sram_c1_s0.u_sram]
$sram setPlacementStatus PLACED
$sram setOrient R0
file mkdir build/flow/cases
write_def build/flow/cases/flipped_sram.def
