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

# Views of the routed bank join here once it is routed; until then the top's
# early run takes the bank's ports from its RTL.
[[macro]]
name = "btb_bank"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/btb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btb_top.sdc"]

# ===========================================================================
# Ports the locked budgets leave open
# ===========================================================================

# A ready gets the budget of its valid
[[timing.port]]
name      = ["redirect_ready"]
modes     = ["func"]
output_ns = [0.0, 0.555]

# Scan ports in functional mode, where scan_en holds them still
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.444]
