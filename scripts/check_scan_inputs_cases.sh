#!/usr/bin/env bash
# ===========================================================================
# check_scan_inputs_cases.sh : scan input check on good and bad netlists
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/scan_inputs/cases}
rm -rf "$out_dir"
mkdir -p "$out_dir"

# The cases use RVT cells only, so three small views are enough
lib_dir=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/lib/NLDM
liberty=(--liberty "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
         --liberty "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
         --liberty "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
cases=tests/cases
failures=0

# NAME EXPECTED ARGS...: EXPECTED is empty for a pass, else a line that
# the failing run must print
run_case() {
  local name=$1 expected=$2 status=0
  shift 2
  timeout 120 "${PYTHON_EXE:-python3}" scripts/check_scan_inputs.py -v "${liberty[@]}" "$@" > "$out_dir/$name.log" 2>&1 || status=$?
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "pass  $name: $(tail -1 "$out_dir/$name.log")"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q -- "$expected" "$out_dir/$name.log"; then
    echo "pass  $name: fails with \"$(grep -m1 -- "$expected" "$out_dir/$name.log" | sed 's/^ *//')\""
  else
    echo "FAIL  $name: exit $status, see $out_dir/$name.log"
    failures=$((failures + 1))
  fi
}

run_case good         ""                                                   $cases/scan_inputs_good.v
run_case d_pin        "scan_in\[1\] reaches logic gate pin A of data_gate" $cases/scan_inputs_bad_d_pin.v
run_case direct_d     "scan_in\[0\] reaches D pin D of c0_f1"             $cases/scan_inputs_bad_direct_d.v
run_case output       "scan_in\[0\] reaches output port data_out"         $cases/scan_inputs_bad_output.v
run_case enable       "scan enable of c1_f0 is driven by mode_reg"        $cases/scan_inputs_bad_enable.v
run_case enable_port  "scan enable of c0_f0 is driven from port data_valid" $cases/scan_inputs_bad_enable_port.v
run_case polarity     "scan enable of c0_f0 is 1 while scan_en"           $cases/scan_inputs_bad_polarity.v
run_case no_scan_in   "module scan_inputs_slice has no scan_in input"     --top scan_inputs_slice $cases/scan_inputs_good.v
run_case no_netlist   "SCAN INPUTS FAIL: missing netlist"                 "$out_dir/missing.v"

if [ "$failures" -gt 0 ]; then
  echo "check_scan_inputs_cases: $failures cases wrong"
  exit 1
fi
echo "check_scan_inputs_cases: all cases as expected"
