include = ["signoff/maluku_fsi.limits.toml", "signoff/maluku_fsi.common.toml"]

# The ECO's layout is build/eco/$eco/ (make eco-metal), judged against the
# release's final database; -D eco=NAME names the change list's layout. A trial
# on another start takes -D start=FILE, and -D synth=FILE for that start's
# synthesised netlist.
[vars]
eco = "change"
layout = "build/eco/$eco"
start = "build/flow/final/maluku_fsi.odb"
synth = "build/flow/synth/maluku_fsi.v"

# equiv compares the final netlist with files.synth. A change that keeps the
# function is proved against the release's synthesised netlist, as here. After
# a functional change, files.synth must be the netlist synthesised from the
# changed RTL, so that equiv proves the rewired layout against it.
[files]
synth = "$synth"
odb = "$layout/maluku_fsi.odb"
gds = "$layout/maluku_fsi.gds"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells in metal and vias, so every cell, fill and decap cell, every pin shape and the outline stay as released, and the base-layer masks are reused"
