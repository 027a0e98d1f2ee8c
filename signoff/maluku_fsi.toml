include = ["signoff/maluku_fsi.limits.toml", "signoff/maluku_fsi.common.toml"]

# A stage's database can be judged before the layout is finished with
# -D stage=cts (or route).
[vars]
stage = "final"

[files]
synth = "build/flow/synth/maluku_fsi.v"
odb = "build/flow/$stage/maluku_fsi.odb"
gds = "build/flow/final/maluku_fsi.gds"

# The committed abstract and timing models are the ones that make views writes
# from the final layout.
[[rebuilt]]
committed = "views/maluku_fsi.lef"
built = "build/flow/views_out/maluku_fsi.lef"

[[rebuilt]]
committed = "views/maluku_fsi_ss_100C_1v60.lib"
built = "build/flow/views_out/maluku_fsi_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/maluku_fsi_tt_025C_1v80.lib"
built = "build/flow/views_out/maluku_fsi_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/maluku_fsi_ff_n40C_1v95.lib"
built = "build/flow/views_out/maluku_fsi_ff_n40C_1v95.lib"
