# maluku-fsi

maluku-fsi is the absolute-distance processor of a multi-target frequency-scanned
interferometry chip. Six 14-bit ADC channels from two lasers that sweep in opposite
directions are resampled at the reference interferometers' zero crossings, buffered
in eight SRAMs, correlated in six zoom lanes and tracked into 64-bit distance
results for up to 32 targets. It is one flat block in sky130 (sky130_fd_sc_hd and
ten sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz, with a planned and gated
clk_core trunk. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/place.png)

The design is **not signed off**. It has been carried through placement and the
clk_core trunk; leaf clock trees, routing and GDS are not built yet. The figures
below come from commit e1f5cc7. The table gives the targets and
what has been measured so far, and [runs/README.rst](runs/README.rst) lists every
run.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | bench, test=workload |
| testbench on RTL | 12 runs pass | 12 of 12 | signoff --only bench |
| coverage of lines and branches | 90% | passes | signoff --only coverage |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 / 19 | signoff --only mutants |
| SRAM address and mask pin transition (ss) | 0.10 ns | 133 pins over, worst 0.426 ns | r02, placement |
| utilization, placed with scan flops | 45% +/- 1 | 45.65% | r02, placement |
| clk_core setup slack at ss, placed, ideal clocks | no worse than -0.67 ns | +0.53 ns | r02, placement |
| clk_adc / clk_fab setup slack at ss, placed | 0 ns | +12.45 / +2.44 ns | r02, placement |
| trunk insertion at each gate (ss), trunk alone, estimated wires | 1.2 ns | 0.49 / 1.10 / 1.12 / 1.12 ns (front, buf, lane, trk) | r04, trunk |
| region insertion / skew (ss) | 3.5 / 0.6 ns | not built | |
| clk_adc, clk_fab insertion / skew | 3.0 / 0.5 ns | not built | |
| idle standard-cell power ratio | 15% | not measured | |
| static IR drop per rail | 3% | not measured | |
| setup and hold, both modes, ss and ff, extracted | 0 ns | not routed | |
| DRC, LVS, antennas | clean | not routed | |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`. Nothing else is
fetched.

## Test command

    make ci

This runs the model's self-check, `signoff run signoff/maluku_fsi.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
own checks (unconstrained endpoints, unmatched constraints, macro legality,
supply connections), `signoff run --early` on the placed database, and the
trunk timing, and the floorplan check together with its failing case. The
floorplan check holds utilization, the keep-out, pin sides, macro orientation and
routing layers. Scan flops are swapped in at placement, but the chains are not
stitched yet, so no chain is checked and no shift simulation exists.
It took 38 minutes on this machine, most of it placement (about 30 minutes with
four threads).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated cases (do not edit; `python3 model/generate.py`) |
| sim/ | the SRAM's simulation model |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | the Tcl flow, one script per stage, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table, testbench plan |
| runs/ | the table of runs, their records and the layout picture |

`build/` holds every generated file and is not committed.
