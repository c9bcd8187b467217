# ===========================================================================
# btb_bank.toml : sign-off configuration of the bank partition
# ===========================================================================

include = "signoff/btb_bank.limits.toml"
design  = "designs/btb_bank.json"

[files]
synth = "build/btb_bank/1_synth.v"
odb   = "build/btb_bank/6_final.odb"
gds   = "build/btb_bank/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
