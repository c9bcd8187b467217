# ===========================================================================
# btb_top.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/btb_top.limits.toml"
design  = "designs/btb_top.json"

[files]
synth = "build/btb_top/1_synth.v"
odb   = "build/btb_top/6_final.odb"
gds   = "build/btb_top/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
