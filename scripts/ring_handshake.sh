#!/usr/bin/env bash
# ===========================================================================
# ring_handshake.sh : ring handshake bench in Icarus
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out_dir=${OUT_DIR:-${BUILD_ROOT:-build}/ring_handshake}
time_limit=${TIME_LIMIT:-120}
mkdir -p "$out_dir"

for command in iverilog vvp; do
  command -v "$command" > /dev/null || { echo "RING HANDSHAKE FAIL: $command not found"; exit 1; }
done

sources=""
for name in btb_pkg btb_sync btb_clock_gate btb_ring_core btb_ring_node; do
  [ -f "$rtl_dir/$name.sv" ] || { echo "RING HANDSHAKE FAIL: $rtl_dir/$name.sv missing"; exit 1; }
  sources="$sources $rtl_dir/$name.sv"
done

# Older RTL carries concurrent assertions, which Icarus cannot run, so
# -gsupported-assertions leaves them out. The bench's own checks are
# procedural.
iverilog -g2012 -gsupported-assertions -o "$out_dir/ring_handshake.vvp" -s ring_handshake_tb \
  $sources scripts/models/ICGx1_ASAP7_75t_R.v tb/ring_handshake_tb.sv \
  > "$out_dir/compile.log" 2>&1 || { cat "$out_dir/compile.log"; echo "RING HANDSHAKE FAIL: compile"; exit 1; }

status=0
timeout "$time_limit" vvp -n "$out_dir/ring_handshake.vvp" > "$out_dir/ring_handshake.log" 2>&1 || status=$?
grep '^RING' "$out_dir/ring_handshake.log" || true
if [ "$status" -ne 0 ] || [ "$(grep '^RING' "$out_dir/ring_handshake.log" | tail -1)" != "RING HANDSHAKE PASS" ]; then
  echo "RING HANDSHAKE FAIL: exit $status, log $out_dir/ring_handshake.log"
  exit 1
fi
echo "ring_handshake: $rtl_dir passed, log $out_dir/ring_handshake.log"
