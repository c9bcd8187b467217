#!/usr/bin/env bash
# ===========================================================================
# check_level_power_cases.sh : level power check on good and bad reports
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/level_power/cases}
rm -rf "$out_dir"
mkdir -p "$out_dir"
cases=tests/cases
failures=0

# NAME EXPECTED TOP: EXPECTED is empty for a pass, else a line that the
# failing run must print
run_case() {
  local name=$1 expected=$2 top=$3 status=0
  timeout 60 python3 scripts/check_level_power.py --bank $cases/level_power_bank.json --top "$top" \
    > "$out_dir/$name.log" 2>&1 || status=$?
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "pass  $name: $(tail -1 "$out_dir/$name.log")"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q -- "$expected" "$out_dir/$name.log"; then
    echo "pass  $name: fails with \"$(grep -m1 -- "$expected" "$out_dir/$name.log")\""
  else
    echo "FAIL  $name: exit $status, see $out_dir/$name.log"
    failures=$((failures + 1))
  fi
}

run_case good      ""                                   $cases/level_power_top_good.json
run_case no_banks  "FAIL  top's macro power 0.000 mW"   $cases/level_power_top_no_banks.json
run_case no_figure "figure 'macro_power_mw' missing"    $cases/level_power_top_no_figure.json
run_case drop      "FAIL  IR drop sum 3.100 %"          $cases/level_power_top_drop.json
run_case no_report "cannot read top report"             "$out_dir/missing.json"

if [ "$failures" -gt 0 ]; then
  echo "check_level_power_cases: $failures cases wrong"
  exit 1
fi
echo "check_level_power_cases: all cases as expected"
