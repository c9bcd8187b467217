# ===========================================================================
# btb_top_eco.toml : sign-off of the top on the changed bank
# ===========================================================================

include = ["signoff/btb_top.limits.toml", "signoff/btb_top_common.toml"]
design  = "designs/btb_top_eco.json"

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

# The changed bank (make bank-eco), with its own timing view of each
# corner, and its own sign-off run for power and the levels check. The
# cell keeps the name btb_bank.
[[macro]]
name   = "btb_bank"
report = "$build/signoff/btb_bank_eco/report.json"
lef    = "$build/btb_bank_eco/btb_bank_eco.lef"
gds    = "$build/btb_bank_eco/6_final.gds"
lib    = { slow = "$build/btb_bank_eco/btb_bank_eco_slow.lib", fast = "$build/btb_bank_eco/btb_bank_eco_fast.lib", typical = "$build/btb_bank_eco/btb_bank_eco_typical.lib" }
