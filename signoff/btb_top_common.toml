# ===========================================================================
# btb_top_common.toml : top sign-off settings for either bank
# ===========================================================================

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

# A scan_out from a west bank crosses the die to the east edge, and nothing
# samples it in func mode (constraints/btb_top.sdc)
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.111]

# ===========================================================================
# Scan
# ===========================================================================

# The top's own chains are stitched after placement, and the banks' inside
# the banks. Clock gates take scan_en at their test pin.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and clock gate test enables are added after synthesis"

# ===========================================================================
# Clock-domain crossings (ring node and ring core handshakes)
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_ack_reg", "ctrl_req_reg", "stat_ack_reg", "stat_req_reg"]
reason = "four-phase request and acknowledge of the CTRL and STATUS handshakes, two flops on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_reg"]
to     = ["u_ring_core.u_ring_reset_sync.meta_reg"]
reason = "distributed ring reset into a two-flop synchronizer on clk, which clears the core side of both handshakes (spec 7.2)"

# Since the F7 change the bank takes ring_rst on both sides, so its timing
# view relates the pin to clk as well as ring_clk. The clk side is the
# bank's own two-flop synchronizer, which the bank's sign-off lists.
[[crossing]]
scheme = "other"
from   = ["ring_rst_reg"]
to     = ["u_bank*.ring_rst"]
reason = "distributed ring reset into each bank's ring_rst pin; inside the bank it reaches the ring side on ring_clk and a two-flop synchronizer on clk (u_ring_core.u_ring_reset_sync), which clears the core side of both handshakes (spec 7.2)"

[[crossing]]
scheme = "qualified"
from   = ["ctrl_data[*]_reg"]
to     = ["ctrl_value[*]_reg", "u_ring_core.status_asked_reg"]
reason = "CTRL word held by the ring node from request to acknowledge, loaded on the core side only when the synchronized request is accepted"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.meta_n_reg"]
modes  = ["func"]
reason = "core reset port taken into a two-flop synchronizer on clk, so both its edges reach the core two cycles later"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.meta_n_reg"]
modes  = ["func"]
reason = "ring reset port taken into a two-flop synchronizer on ring_clk, so both its edges reach the ring side two cycles later"

[[crossing]]
scheme = "qualified"
from   = ["stat_data[*]_reg"]
to     = ["u_ring_node.ctrl_pending_reg", "u_ring_node.status[*]_reg"]
reason = "STATUS word held by the ring core from request to acknowledge, loaded on the ring side only when the synchronized request is accepted"

# ===========================================================================
# Power
# ===========================================================================

# Bumps of each rail every 50 um in both directions, 16 um wide. Each feeds
# the M9 strap under it at five points along the bump.
[power]
sources.VDD = [
  ["M9", 33.2, 17.0], ["M9", 33.2, 21.0], ["M9", 33.2, 25.0], ["M9", 33.2, 29.0], ["M9", 33.2, 33.0],
  ["M9", 83.2, 17.0], ["M9", 83.2, 21.0], ["M9", 83.2, 25.0], ["M9", 83.2, 29.0], ["M9", 83.2, 33.0],
  ["M9", 133.2, 17.0], ["M9", 133.2, 21.0], ["M9", 133.2, 25.0], ["M9", 133.2, 29.0], ["M9", 133.2, 33.0],
  ["M9", 183.2, 17.0], ["M9", 183.2, 21.0], ["M9", 183.2, 25.0], ["M9", 183.2, 29.0], ["M9", 183.2, 33.0],
  ["M9", 233.2, 17.0], ["M9", 233.2, 21.0], ["M9", 233.2, 25.0], ["M9", 233.2, 29.0], ["M9", 233.2, 33.0],
  ["M9", 283.2, 17.0], ["M9", 283.2, 21.0], ["M9", 283.2, 25.0], ["M9", 283.2, 29.0], ["M9", 283.2, 33.0],
  ["M9", 333.2, 17.0], ["M9", 333.2, 21.0], ["M9", 333.2, 25.0], ["M9", 333.2, 29.0], ["M9", 333.2, 33.0],
  ["M9", 383.2, 17.0], ["M9", 383.2, 21.0], ["M9", 383.2, 25.0], ["M9", 383.2, 29.0], ["M9", 383.2, 33.0],
  ["M9", 433.2, 17.0], ["M9", 433.2, 21.0], ["M9", 433.2, 25.0], ["M9", 433.2, 29.0], ["M9", 433.2, 33.0],
  ["M9", 483.2, 17.0], ["M9", 483.2, 21.0], ["M9", 483.2, 25.0], ["M9", 483.2, 29.0], ["M9", 483.2, 33.0],
  ["M9", 533.2, 17.0], ["M9", 533.2, 21.0], ["M9", 533.2, 25.0], ["M9", 533.2, 29.0], ["M9", 533.2, 33.0],
  ["M9", 33.2, 67.0], ["M9", 33.2, 71.0], ["M9", 33.2, 75.0], ["M9", 33.2, 79.0], ["M9", 33.2, 83.0],
  ["M9", 83.2, 67.0], ["M9", 83.2, 71.0], ["M9", 83.2, 75.0], ["M9", 83.2, 79.0], ["M9", 83.2, 83.0],
  ["M9", 133.2, 67.0], ["M9", 133.2, 71.0], ["M9", 133.2, 75.0], ["M9", 133.2, 79.0], ["M9", 133.2, 83.0],
  ["M9", 183.2, 67.0], ["M9", 183.2, 71.0], ["M9", 183.2, 75.0], ["M9", 183.2, 79.0], ["M9", 183.2, 83.0],
  ["M9", 233.2, 67.0], ["M9", 233.2, 71.0], ["M9", 233.2, 75.0], ["M9", 233.2, 79.0], ["M9", 233.2, 83.0],
  ["M9", 283.2, 67.0], ["M9", 283.2, 71.0], ["M9", 283.2, 75.0], ["M9", 283.2, 79.0], ["M9", 283.2, 83.0],
  ["M9", 333.2, 67.0], ["M9", 333.2, 71.0], ["M9", 333.2, 75.0], ["M9", 333.2, 79.0], ["M9", 333.2, 83.0],
  ["M9", 383.2, 67.0], ["M9", 383.2, 71.0], ["M9", 383.2, 75.0], ["M9", 383.2, 79.0], ["M9", 383.2, 83.0],
  ["M9", 433.2, 67.0], ["M9", 433.2, 71.0], ["M9", 433.2, 75.0], ["M9", 433.2, 79.0], ["M9", 433.2, 83.0],
  ["M9", 483.2, 67.0], ["M9", 483.2, 71.0], ["M9", 483.2, 75.0], ["M9", 483.2, 79.0], ["M9", 483.2, 83.0],
  ["M9", 533.2, 67.0], ["M9", 533.2, 71.0], ["M9", 533.2, 75.0], ["M9", 533.2, 79.0], ["M9", 533.2, 83.0],
  ["M9", 33.2, 117.0], ["M9", 33.2, 121.0], ["M9", 33.2, 125.0], ["M9", 33.2, 129.0], ["M9", 33.2, 133.0],
  ["M9", 83.2, 117.0], ["M9", 83.2, 121.0], ["M9", 83.2, 125.0], ["M9", 83.2, 129.0], ["M9", 83.2, 133.0],
  ["M9", 133.2, 117.0], ["M9", 133.2, 121.0], ["M9", 133.2, 125.0], ["M9", 133.2, 129.0], ["M9", 133.2, 133.0],
  ["M9", 183.2, 117.0], ["M9", 183.2, 121.0], ["M9", 183.2, 125.0], ["M9", 183.2, 129.0], ["M9", 183.2, 133.0],
  ["M9", 233.2, 117.0], ["M9", 233.2, 121.0], ["M9", 233.2, 125.0], ["M9", 233.2, 129.0], ["M9", 233.2, 133.0],
  ["M9", 283.2, 117.0], ["M9", 283.2, 121.0], ["M9", 283.2, 125.0], ["M9", 283.2, 129.0], ["M9", 283.2, 133.0],
  ["M9", 333.2, 117.0], ["M9", 333.2, 121.0], ["M9", 333.2, 125.0], ["M9", 333.2, 129.0], ["M9", 333.2, 133.0],
  ["M9", 383.2, 117.0], ["M9", 383.2, 121.0], ["M9", 383.2, 125.0], ["M9", 383.2, 129.0], ["M9", 383.2, 133.0],
  ["M9", 433.2, 117.0], ["M9", 433.2, 121.0], ["M9", 433.2, 125.0], ["M9", 433.2, 129.0], ["M9", 433.2, 133.0],
  ["M9", 483.2, 117.0], ["M9", 483.2, 121.0], ["M9", 483.2, 125.0], ["M9", 483.2, 129.0], ["M9", 483.2, 133.0],
  ["M9", 533.2, 117.0], ["M9", 533.2, 121.0], ["M9", 533.2, 125.0], ["M9", 533.2, 129.0], ["M9", 533.2, 133.0],
  ["M9", 33.2, 167.0], ["M9", 33.2, 171.0], ["M9", 33.2, 175.0], ["M9", 33.2, 179.0], ["M9", 33.2, 183.0],
  ["M9", 83.2, 167.0], ["M9", 83.2, 171.0], ["M9", 83.2, 175.0], ["M9", 83.2, 179.0], ["M9", 83.2, 183.0],
  ["M9", 133.2, 167.0], ["M9", 133.2, 171.0], ["M9", 133.2, 175.0], ["M9", 133.2, 179.0], ["M9", 133.2, 183.0],
  ["M9", 183.2, 167.0], ["M9", 183.2, 171.0], ["M9", 183.2, 175.0], ["M9", 183.2, 179.0], ["M9", 183.2, 183.0],
  ["M9", 233.2, 167.0], ["M9", 233.2, 171.0], ["M9", 233.2, 175.0], ["M9", 233.2, 179.0], ["M9", 233.2, 183.0],
  ["M9", 283.2, 167.0], ["M9", 283.2, 171.0], ["M9", 283.2, 175.0], ["M9", 283.2, 179.0], ["M9", 283.2, 183.0],
  ["M9", 333.2, 167.0], ["M9", 333.2, 171.0], ["M9", 333.2, 175.0], ["M9", 333.2, 179.0], ["M9", 333.2, 183.0],
  ["M9", 383.2, 167.0], ["M9", 383.2, 171.0], ["M9", 383.2, 175.0], ["M9", 383.2, 179.0], ["M9", 383.2, 183.0],
  ["M9", 433.2, 167.0], ["M9", 433.2, 171.0], ["M9", 433.2, 175.0], ["M9", 433.2, 179.0], ["M9", 433.2, 183.0],
  ["M9", 483.2, 167.0], ["M9", 483.2, 171.0], ["M9", 483.2, 175.0], ["M9", 483.2, 179.0], ["M9", 483.2, 183.0],
  ["M9", 533.2, 167.0], ["M9", 533.2, 171.0], ["M9", 533.2, 175.0], ["M9", 533.2, 179.0], ["M9", 533.2, 183.0],
  ["M9", 33.2, 217.0], ["M9", 33.2, 221.0], ["M9", 33.2, 225.0], ["M9", 33.2, 229.0], ["M9", 33.2, 233.0],
  ["M9", 83.2, 217.0], ["M9", 83.2, 221.0], ["M9", 83.2, 225.0], ["M9", 83.2, 229.0], ["M9", 83.2, 233.0],
  ["M9", 133.2, 217.0], ["M9", 133.2, 221.0], ["M9", 133.2, 225.0], ["M9", 133.2, 229.0], ["M9", 133.2, 233.0],
  ["M9", 183.2, 217.0], ["M9", 183.2, 221.0], ["M9", 183.2, 225.0], ["M9", 183.2, 229.0], ["M9", 183.2, 233.0],
  ["M9", 233.2, 217.0], ["M9", 233.2, 221.0], ["M9", 233.2, 225.0], ["M9", 233.2, 229.0], ["M9", 233.2, 233.0],
  ["M9", 283.2, 217.0], ["M9", 283.2, 221.0], ["M9", 283.2, 225.0], ["M9", 283.2, 229.0], ["M9", 283.2, 233.0],
  ["M9", 333.2, 217.0], ["M9", 333.2, 221.0], ["M9", 333.2, 225.0], ["M9", 333.2, 229.0], ["M9", 333.2, 233.0],
  ["M9", 383.2, 217.0], ["M9", 383.2, 221.0], ["M9", 383.2, 225.0], ["M9", 383.2, 229.0], ["M9", 383.2, 233.0],
  ["M9", 433.2, 217.0], ["M9", 433.2, 221.0], ["M9", 433.2, 225.0], ["M9", 433.2, 229.0], ["M9", 433.2, 233.0],
  ["M9", 483.2, 217.0], ["M9", 483.2, 221.0], ["M9", 483.2, 225.0], ["M9", 483.2, 229.0], ["M9", 483.2, 233.0],
  ["M9", 533.2, 217.0], ["M9", 533.2, 221.0], ["M9", 533.2, 225.0], ["M9", 533.2, 229.0], ["M9", 533.2, 233.0],
  ["M9", 33.2, 267.0], ["M9", 33.2, 271.0], ["M9", 33.2, 275.0], ["M9", 33.2, 279.0], ["M9", 33.2, 283.0],
  ["M9", 83.2, 267.0], ["M9", 83.2, 271.0], ["M9", 83.2, 275.0], ["M9", 83.2, 279.0], ["M9", 83.2, 283.0],
  ["M9", 133.2, 267.0], ["M9", 133.2, 271.0], ["M9", 133.2, 275.0], ["M9", 133.2, 279.0], ["M9", 133.2, 283.0],
  ["M9", 183.2, 267.0], ["M9", 183.2, 271.0], ["M9", 183.2, 275.0], ["M9", 183.2, 279.0], ["M9", 183.2, 283.0],
  ["M9", 233.2, 267.0], ["M9", 233.2, 271.0], ["M9", 233.2, 275.0], ["M9", 233.2, 279.0], ["M9", 233.2, 283.0],
  ["M9", 283.2, 267.0], ["M9", 283.2, 271.0], ["M9", 283.2, 275.0], ["M9", 283.2, 279.0], ["M9", 283.2, 283.0],
  ["M9", 333.2, 267.0], ["M9", 333.2, 271.0], ["M9", 333.2, 275.0], ["M9", 333.2, 279.0], ["M9", 333.2, 283.0],
  ["M9", 383.2, 267.0], ["M9", 383.2, 271.0], ["M9", 383.2, 275.0], ["M9", 383.2, 279.0], ["M9", 383.2, 283.0],
  ["M9", 433.2, 267.0], ["M9", 433.2, 271.0], ["M9", 433.2, 275.0], ["M9", 433.2, 279.0], ["M9", 433.2, 283.0],
  ["M9", 483.2, 267.0], ["M9", 483.2, 271.0], ["M9", 483.2, 275.0], ["M9", 483.2, 279.0], ["M9", 483.2, 283.0],
  ["M9", 533.2, 267.0], ["M9", 533.2, 271.0], ["M9", 533.2, 275.0], ["M9", 533.2, 279.0], ["M9", 533.2, 283.0],
]
sources.VSS = [
  ["M9", 55.0, 17.0], ["M9", 55.0, 21.0], ["M9", 55.0, 25.0], ["M9", 55.0, 29.0], ["M9", 55.0, 33.0],
  ["M9", 105.0, 17.0], ["M9", 105.0, 21.0], ["M9", 105.0, 25.0], ["M9", 105.0, 29.0], ["M9", 105.0, 33.0],
  ["M9", 155.0, 17.0], ["M9", 155.0, 21.0], ["M9", 155.0, 25.0], ["M9", 155.0, 29.0], ["M9", 155.0, 33.0],
  ["M9", 205.0, 17.0], ["M9", 205.0, 21.0], ["M9", 205.0, 25.0], ["M9", 205.0, 29.0], ["M9", 205.0, 33.0],
  ["M9", 255.0, 17.0], ["M9", 255.0, 21.0], ["M9", 255.0, 25.0], ["M9", 255.0, 29.0], ["M9", 255.0, 33.0],
  ["M9", 305.0, 17.0], ["M9", 305.0, 21.0], ["M9", 305.0, 25.0], ["M9", 305.0, 29.0], ["M9", 305.0, 33.0],
  ["M9", 355.0, 17.0], ["M9", 355.0, 21.0], ["M9", 355.0, 25.0], ["M9", 355.0, 29.0], ["M9", 355.0, 33.0],
  ["M9", 405.0, 17.0], ["M9", 405.0, 21.0], ["M9", 405.0, 25.0], ["M9", 405.0, 29.0], ["M9", 405.0, 33.0],
  ["M9", 455.0, 17.0], ["M9", 455.0, 21.0], ["M9", 455.0, 25.0], ["M9", 455.0, 29.0], ["M9", 455.0, 33.0],
  ["M9", 505.0, 17.0], ["M9", 505.0, 21.0], ["M9", 505.0, 25.0], ["M9", 505.0, 29.0], ["M9", 505.0, 33.0],
  ["M9", 555.0, 17.0], ["M9", 555.0, 21.0], ["M9", 555.0, 25.0], ["M9", 555.0, 29.0], ["M9", 555.0, 33.0],
  ["M9", 55.0, 67.0], ["M9", 55.0, 71.0], ["M9", 55.0, 75.0], ["M9", 55.0, 79.0], ["M9", 55.0, 83.0],
  ["M9", 105.0, 67.0], ["M9", 105.0, 71.0], ["M9", 105.0, 75.0], ["M9", 105.0, 79.0], ["M9", 105.0, 83.0],
  ["M9", 155.0, 67.0], ["M9", 155.0, 71.0], ["M9", 155.0, 75.0], ["M9", 155.0, 79.0], ["M9", 155.0, 83.0],
  ["M9", 205.0, 67.0], ["M9", 205.0, 71.0], ["M9", 205.0, 75.0], ["M9", 205.0, 79.0], ["M9", 205.0, 83.0],
  ["M9", 255.0, 67.0], ["M9", 255.0, 71.0], ["M9", 255.0, 75.0], ["M9", 255.0, 79.0], ["M9", 255.0, 83.0],
  ["M9", 305.0, 67.0], ["M9", 305.0, 71.0], ["M9", 305.0, 75.0], ["M9", 305.0, 79.0], ["M9", 305.0, 83.0],
  ["M9", 355.0, 67.0], ["M9", 355.0, 71.0], ["M9", 355.0, 75.0], ["M9", 355.0, 79.0], ["M9", 355.0, 83.0],
  ["M9", 405.0, 67.0], ["M9", 405.0, 71.0], ["M9", 405.0, 75.0], ["M9", 405.0, 79.0], ["M9", 405.0, 83.0],
  ["M9", 455.0, 67.0], ["M9", 455.0, 71.0], ["M9", 455.0, 75.0], ["M9", 455.0, 79.0], ["M9", 455.0, 83.0],
  ["M9", 505.0, 67.0], ["M9", 505.0, 71.0], ["M9", 505.0, 75.0], ["M9", 505.0, 79.0], ["M9", 505.0, 83.0],
  ["M9", 555.0, 67.0], ["M9", 555.0, 71.0], ["M9", 555.0, 75.0], ["M9", 555.0, 79.0], ["M9", 555.0, 83.0],
  ["M9", 55.0, 117.0], ["M9", 55.0, 121.0], ["M9", 55.0, 125.0], ["M9", 55.0, 129.0], ["M9", 55.0, 133.0],
  ["M9", 105.0, 117.0], ["M9", 105.0, 121.0], ["M9", 105.0, 125.0], ["M9", 105.0, 129.0], ["M9", 105.0, 133.0],
  ["M9", 155.0, 117.0], ["M9", 155.0, 121.0], ["M9", 155.0, 125.0], ["M9", 155.0, 129.0], ["M9", 155.0, 133.0],
  ["M9", 205.0, 117.0], ["M9", 205.0, 121.0], ["M9", 205.0, 125.0], ["M9", 205.0, 129.0], ["M9", 205.0, 133.0],
  ["M9", 255.0, 117.0], ["M9", 255.0, 121.0], ["M9", 255.0, 125.0], ["M9", 255.0, 129.0], ["M9", 255.0, 133.0],
  ["M9", 305.0, 117.0], ["M9", 305.0, 121.0], ["M9", 305.0, 125.0], ["M9", 305.0, 129.0], ["M9", 305.0, 133.0],
  ["M9", 355.0, 117.0], ["M9", 355.0, 121.0], ["M9", 355.0, 125.0], ["M9", 355.0, 129.0], ["M9", 355.0, 133.0],
  ["M9", 405.0, 117.0], ["M9", 405.0, 121.0], ["M9", 405.0, 125.0], ["M9", 405.0, 129.0], ["M9", 405.0, 133.0],
  ["M9", 455.0, 117.0], ["M9", 455.0, 121.0], ["M9", 455.0, 125.0], ["M9", 455.0, 129.0], ["M9", 455.0, 133.0],
  ["M9", 505.0, 117.0], ["M9", 505.0, 121.0], ["M9", 505.0, 125.0], ["M9", 505.0, 129.0], ["M9", 505.0, 133.0],
  ["M9", 555.0, 117.0], ["M9", 555.0, 121.0], ["M9", 555.0, 125.0], ["M9", 555.0, 129.0], ["M9", 555.0, 133.0],
  ["M9", 55.0, 167.0], ["M9", 55.0, 171.0], ["M9", 55.0, 175.0], ["M9", 55.0, 179.0], ["M9", 55.0, 183.0],
  ["M9", 105.0, 167.0], ["M9", 105.0, 171.0], ["M9", 105.0, 175.0], ["M9", 105.0, 179.0], ["M9", 105.0, 183.0],
  ["M9", 155.0, 167.0], ["M9", 155.0, 171.0], ["M9", 155.0, 175.0], ["M9", 155.0, 179.0], ["M9", 155.0, 183.0],
  ["M9", 205.0, 167.0], ["M9", 205.0, 171.0], ["M9", 205.0, 175.0], ["M9", 205.0, 179.0], ["M9", 205.0, 183.0],
  ["M9", 255.0, 167.0], ["M9", 255.0, 171.0], ["M9", 255.0, 175.0], ["M9", 255.0, 179.0], ["M9", 255.0, 183.0],
  ["M9", 305.0, 167.0], ["M9", 305.0, 171.0], ["M9", 305.0, 175.0], ["M9", 305.0, 179.0], ["M9", 305.0, 183.0],
  ["M9", 355.0, 167.0], ["M9", 355.0, 171.0], ["M9", 355.0, 175.0], ["M9", 355.0, 179.0], ["M9", 355.0, 183.0],
  ["M9", 405.0, 167.0], ["M9", 405.0, 171.0], ["M9", 405.0, 175.0], ["M9", 405.0, 179.0], ["M9", 405.0, 183.0],
  ["M9", 455.0, 167.0], ["M9", 455.0, 171.0], ["M9", 455.0, 175.0], ["M9", 455.0, 179.0], ["M9", 455.0, 183.0],
  ["M9", 505.0, 167.0], ["M9", 505.0, 171.0], ["M9", 505.0, 175.0], ["M9", 505.0, 179.0], ["M9", 505.0, 183.0],
  ["M9", 555.0, 167.0], ["M9", 555.0, 171.0], ["M9", 555.0, 175.0], ["M9", 555.0, 179.0], ["M9", 555.0, 183.0],
  ["M9", 55.0, 217.0], ["M9", 55.0, 221.0], ["M9", 55.0, 225.0], ["M9", 55.0, 229.0], ["M9", 55.0, 233.0],
  ["M9", 105.0, 217.0], ["M9", 105.0, 221.0], ["M9", 105.0, 225.0], ["M9", 105.0, 229.0], ["M9", 105.0, 233.0],
  ["M9", 155.0, 217.0], ["M9", 155.0, 221.0], ["M9", 155.0, 225.0], ["M9", 155.0, 229.0], ["M9", 155.0, 233.0],
  ["M9", 205.0, 217.0], ["M9", 205.0, 221.0], ["M9", 205.0, 225.0], ["M9", 205.0, 229.0], ["M9", 205.0, 233.0],
  ["M9", 255.0, 217.0], ["M9", 255.0, 221.0], ["M9", 255.0, 225.0], ["M9", 255.0, 229.0], ["M9", 255.0, 233.0],
  ["M9", 305.0, 217.0], ["M9", 305.0, 221.0], ["M9", 305.0, 225.0], ["M9", 305.0, 229.0], ["M9", 305.0, 233.0],
  ["M9", 355.0, 217.0], ["M9", 355.0, 221.0], ["M9", 355.0, 225.0], ["M9", 355.0, 229.0], ["M9", 355.0, 233.0],
  ["M9", 405.0, 217.0], ["M9", 405.0, 221.0], ["M9", 405.0, 225.0], ["M9", 405.0, 229.0], ["M9", 405.0, 233.0],
  ["M9", 455.0, 217.0], ["M9", 455.0, 221.0], ["M9", 455.0, 225.0], ["M9", 455.0, 229.0], ["M9", 455.0, 233.0],
  ["M9", 505.0, 217.0], ["M9", 505.0, 221.0], ["M9", 505.0, 225.0], ["M9", 505.0, 229.0], ["M9", 505.0, 233.0],
  ["M9", 555.0, 217.0], ["M9", 555.0, 221.0], ["M9", 555.0, 225.0], ["M9", 555.0, 229.0], ["M9", 555.0, 233.0],
  ["M9", 55.0, 267.0], ["M9", 55.0, 271.0], ["M9", 55.0, 275.0], ["M9", 55.0, 279.0], ["M9", 55.0, 283.0],
  ["M9", 105.0, 267.0], ["M9", 105.0, 271.0], ["M9", 105.0, 275.0], ["M9", 105.0, 279.0], ["M9", 105.0, 283.0],
  ["M9", 155.0, 267.0], ["M9", 155.0, 271.0], ["M9", 155.0, 275.0], ["M9", 155.0, 279.0], ["M9", 155.0, 283.0],
  ["M9", 205.0, 267.0], ["M9", 205.0, 271.0], ["M9", 205.0, 275.0], ["M9", 205.0, 279.0], ["M9", 205.0, 283.0],
  ["M9", 255.0, 267.0], ["M9", 255.0, 271.0], ["M9", 255.0, 275.0], ["M9", 255.0, 279.0], ["M9", 255.0, 283.0],
  ["M9", 305.0, 267.0], ["M9", 305.0, 271.0], ["M9", 305.0, 275.0], ["M9", 305.0, 279.0], ["M9", 305.0, 283.0],
  ["M9", 355.0, 267.0], ["M9", 355.0, 271.0], ["M9", 355.0, 275.0], ["M9", 355.0, 279.0], ["M9", 355.0, 283.0],
  ["M9", 405.0, 267.0], ["M9", 405.0, 271.0], ["M9", 405.0, 275.0], ["M9", 405.0, 279.0], ["M9", 405.0, 283.0],
  ["M9", 455.0, 267.0], ["M9", 455.0, 271.0], ["M9", 455.0, 275.0], ["M9", 455.0, 279.0], ["M9", 455.0, 283.0],
  ["M9", 505.0, 267.0], ["M9", 505.0, 271.0], ["M9", 505.0, 275.0], ["M9", 505.0, 279.0], ["M9", 505.0, 283.0],
  ["M9", 555.0, 267.0], ["M9", 555.0, 271.0], ["M9", 555.0, 275.0], ["M9", 555.0, 279.0], ["M9", 555.0, 283.0],
]
