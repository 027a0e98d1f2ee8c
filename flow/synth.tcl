yosys -import

set design maluku_fsi
set out_dir build/flow/synth
file mkdir $out_dir

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Cells that the kit ships but a plain digital block must not use. Enable flops are
# left out too, because their scan twin (sedfxtp) adds about 0.39 ns to a path
# against 0.18 ns for sdfxtp.
set dont_use {}
foreach pattern {*lpflow* *probe* *__edfxtp* *__edfxbp* *__dlygate* *__dlymetal*} {
  lappend dont_use -dont_use $pattern
}

# SOURCES
set source_list [exec $::env(PYTHON_EXE) -c {
import json
design = json.load(open("design.json"))
args = ["-I" + path for path in design.get("inc") or []]
args += ["-D" + name for name in design.get("defines") or []]
print(" ".join(args + design["files"]))
}]

read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang --top $design --ignore-assertions {*}$source_list
hierarchy -check -top $design

# DUPLICATED REGISTERS
# The RTL copies registers on purpose (lane inputs, SRAM address registers beside
# each macro), and flat synthesis would merge every copy into one flop. Dead and
# constant flops are removed first, then every remaining flop is kept.
yosys proc
# Arrays of registers become one flop per element bit here, named as the RTL
# names them (name[element][bit]). Left to the memory passes, words are widened
# (eight 16-bit delay-line words into two 64-bit ones), and their flops then
# carry names that match no RTL register (runs/r11).
memory_collect
memory_map
flatten
opt_expr
opt_clean
opt_dff
opt_clean
setattr -set keep 1 {t:$*dff*}

# GENERIC SYNTHESIS
# Adders get a Kogge-Stone carry tree, because the stock ripple carry is too slow
# for the 38-bit lane accumulators at the slow corner.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -booth -noabc -extra-map $carry_map -run fine:check

# Register names follow the RTL so that equivalence can match flops one to one.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Clock gate cells come from the RTL's clock_gate wrapper and must survive as placed there.
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The ABC script maps for delay, then buffers and sizes against the slow Liberty.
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
# One tie cell per constant here. Placement gives each load its own.
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/cells.txt stat -liberty $cell_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
