yosys -import

set design fab_reset_top
set rtl_dir $::env(RTL_DIR)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {}
foreach pattern {*lpflow* *probe* *__edfxtp* *__edfxbp* *__dlygate* *__dlymetal*} {
  lappend dont_use -dont_use $pattern
}

# SOURCES
set sources {}
foreach name {sync_bit sync_vector reset_sync host_bridge ahb_slave result_fifo} {
  lappend sources $rtl_dir/$name.sv
}
lappend sources tb/fab_reset_top.sv

read_liberty -lib $cell_lib
read_slang --top $design --ignore-assertions {*}$sources
hierarchy -check -top $design

# REGISTERS
# The same steps as flow/synth.tcl, so that every flop keeps its own reset and
# enable structure and the FIFO storage becomes one flop per bit.
yosys proc
memory_collect
memory_map
flatten
opt_expr
opt_clean
opt_dff
opt_clean
setattr -set keep 1 {t:$*dff*}

# GENERIC SYNTHESIS
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine
synth -top $design -flatten -noabc -extra-map $carry_map -run fine:check
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5"
close $handle
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $abc_constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/cells.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
