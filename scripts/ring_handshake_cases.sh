#!/usr/bin/env bash
# ===========================================================================
# ring_handshake_cases.sh : ring handshake bench on good and broken RTL
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-${BUILD_ROOT:-build}/ring_handshake/cases}
rm -rf "$out_dir"
mkdir -p "$out_dir"
failures=0

# NAME EXPECTED: the RTL is rtl/ with every tests/cases/ring_NAME.MODULE.sed
# applied to MODULE.sv. EXPECTED is empty for a pass, else a line that the
# failing run must print.
run_case() {
  local name=$1 expected=$2 status=0 script module
  mkdir -p "$out_dir/$name"
  cp -r rtl "$out_dir/$name/rtl"
  for script in tests/cases/ring_"$name".*.sed; do
    [ -f "$script" ] || continue
    module=${script#tests/cases/ring_"$name".}
    module=${module%.sed}
    sed -f "$script" "rtl/$module.sv" > "$out_dir/$name/rtl/$module.sv"
    if cmp -s "rtl/$module.sv" "$out_dir/$name/rtl/$module.sv"; then
      echo "FAIL  $name: $script changes nothing in rtl/$module.sv"
      failures=$((failures + 1))
      return
    fi
  done
  RTL_DIR=$out_dir/$name/rtl OUT_DIR=$out_dir/$name scripts/ring_handshake.sh > "$out_dir/$name.log" 2>&1 || status=$?
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "pass  $name: $(grep -m1 '^RING HANDSHAKE PASS' "$out_dir/$name.log")"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q -- "$expected" "$out_dir/$name.log"; then
    echo "pass  $name: fails with \"$(grep -m1 -- "$expected" "$out_dir/$name.log")\""
  else
    echo "FAIL  $name: exit $status, see $out_dir/$name.log"
    failures=$((failures + 1))
  fi
}

if [ ! -f tests/cases/ring_data_reset.btb_ring_core.sed ] || [ ! -f tests/cases/ring_data_reset.btb_ring_node.sed ]; then
  echo "ring_handshake_cases: the data reset scripts are missing"
  exit 1
fi

run_case good          ""
run_case data_reset    "RING ERROR data held"
run_case reset_value   "RING ERROR value"
run_case status_value  "RING ERROR status read"
run_case unknown_ack   "RING ERROR unknown"

if [ "$failures" -gt 0 ]; then
  echo "ring_handshake_cases: $failures cases wrong"
  exit 1
fi
echo "ring_handshake_cases: all cases as expected"
