# ===========================================================================
# btb_top.toml : sign-off of the top on the frozen bank
# ===========================================================================

include = ["signoff/btb_top.limits.toml", "signoff/btb_top_common.toml"]
design  = "designs/btb_top.json"

# Build folder, build/ unless a trial run names another (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/btb_top/1_synth.v"
odb   = "$build/btb_top/6_final.odb"
gds   = "$build/btb_top/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The routed bank, with its own timing view of each corner, and its own
# sign-off run for power and the levels check
[[macro]]
name   = "btb_bank"
report = "$build/signoff/btb_bank/report.json"
lef    = "$build/btb_bank/btb_bank.lef"
gds    = "$build/btb_bank/6_final.gds"
lib    = { slow = "$build/btb_bank/btb_bank_slow.lib", fast = "$build/btb_bank/btb_bank_fast.lib", typical = "$build/btb_bank/btb_bank_typical.lib" }
