# ===========================================================================
# btb_bank_eco.toml : sign-off of the first-miss change on the routed bank
# ===========================================================================

include = "signoff/btb_bank.limits.toml"
design  = "designs/btb_bank_eco.json"

[vars]
eco    = "build/btb_bank_eco"
frozen = "build/btb_bank"

# synth is the changed RTL through flow/synth.tcl (make bank-eco-synth)
[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ===========================================================================
# Change on the routed bank
# ===========================================================================

[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change rewires the update engine's new word with spare and new gates; ports, pin shapes and order, the outline and the clock tree stay as routed"

# 2% of the routed bank's cells, fill aside, may move (654 on run 80's
# bank). Only the cells of the edited cones may be resized, 552 on
# run 80's bank. The change builds 31 gates on run 80's bank (spec 12.5):
# the first-miss terms and selects, five select buffers, clones of the four
# class cells that the parity tree shares, the class and mark changes of
# the parity, and the inverse terms that netlist lacks. Every one may be a
# new cell; a spare gate taken instead adds none. The goals stand one gate
# above that count, as on run 73's bank.
[[goal]]
figure = "cells_moved"
max    = 654

[[goal]]
figure = "cells_resized"
max    = 552

[[goal]]
figure = "cells_added"
max    = 32

# ===========================================================================
# Scan, stitched after placement
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low; the flow swaps in scan flops, opens the clock gates' test enables to scan_en and stitches six chains by location after placement"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/btb_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btb_bank.sdc"]

# ===========================================================================
# Port budgets of the bank (derived in doc/spec.rst, Section 11)
# ===========================================================================

[[timing.port]]
name     = ["fetch_taken*"]
modes    = ["func"]
input_ns = [0.0, 0.811]

[[timing.port]]
name     = ["lkp_wake"]
modes    = ["func"]
input_ns = [0.0, 0.455]

# The lookup address reaches the SRAM in L0. Its earliest change comes
# from a top register through the next-lookup mux, 44 ps after the mean.
[[timing.port]]
name     = ["lkp_sel*"]
modes    = ["func"]
input_ns = [0.044, 0.778]

[[timing.port]]
name     = ["lkp_set0*"]
modes    = ["func"]
input_ns = [0.044, 0.844]

[[timing.port]]
name     = ["lkp_set1*"]
modes    = ["func"]
input_ns = [0.044, 0.822]

[[timing.port]]
name     = ["lkp_sel*", "lkp_set0*", "lkp_set1*"]
modes    = ["shift"]
input_ns = [0.044, 4.0]

# The lookup PC and tags follow in L1 from the top's lookup registers
[[timing.port]]
name     = ["lkp_pc*"]
modes    = ["func"]
input_ns = [0.0, 0.622]

[[timing.port]]
name     = ["lkp_tag0*"]
modes    = ["func"]
input_ns = [0.0, 0.666]

[[timing.port]]
name     = ["lkp_tag1*"]
modes    = ["func"]
input_ns = [0.0, 0.655]

[[timing.port]]
name      = ["prd_*"]
modes     = ["func"]
output_ns = [0.0, 0.922]

[[timing.port]]
name      = ["upd_ready", "upd_urgent"]
modes     = ["func"]
output_ns = [0.0, 0.877]

[[timing.port]]
name     = ["upd_*"]
modes    = ["func"]
input_ns = [0.0, 0.477]

[[timing.port]]
name     = ["rst", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name     = ["ring_in_*", "ring_rst"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ===========================================================================
# Clock-domain crossings (ring node and ring core handshakes)
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_ack_reg", "ctrl_req_reg", "stat_ack_reg", "stat_req_reg"]
reason = "four-phase request and acknowledge of the CTRL and STATUS handshakes, two flops on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst"]
to     = ["u_ring_core.u_ring_reset_sync.meta_reg"]
reason = "distributed ring reset into a two-flop synchronizer on clk, which clears the core side of both handshakes (spec 7.2)"

[[crossing]]
scheme = "qualified"
from   = ["ctrl_data[*]_reg"]
to     = ["ctrl_value[*]_reg", "u_ring_core.status_asked_reg"]
reason = "CTRL word held by the ring node from request to acknowledge, loaded on the core side only when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from   = ["stat_data[*]_reg"]
to     = ["u_ring_node.ctrl_pending_reg", "u_ring_node.status[*]_reg"]
reason = "STATUS word held by the ring core from request to acknowledge, loaded on the ring side only when the synchronized request is accepted"

[[crossing]]
scheme = "static"
from   = ["bank_id"]
to     = ["ring_out_data[*]_reg", "u_ring_node.serve_reg"]
reason = "bank_id is a strap tied by the top, so it never changes while either clock runs"
