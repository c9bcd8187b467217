#!/usr/bin/env bash
# ===========================================================================
# check_floorplan_cases.sh : floorplan rules on good and bad cases
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/floorplan/cases}
rm -rf "$out_dir"
mkdir -p "$out_dir"
openroad=(openroad -no_splash -threads 1 -exit)
failures=0

# NAME EXPECTED COMMAND...: EXPECTED is empty for a pass, else a line that
# the failing run must print
expect() {
  local name=$1 expected=$2 status=0
  shift 2
  timeout 120 "$@" > "$out_dir/$name.log" 2>&1 || status=$?
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "pass  $name: $(grep -E '^(pass|n/a) ' "$out_dir/$name.log" | tail -1 | sed -E 's/^(pass|n\/a) +//')"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q -- "$expected" "$out_dir/$name.log"; then
    echo "pass  $name: fails with \"$(grep -m1 -- "$expected" "$out_dir/$name.log")\""
  else
    echo "FAIL  $name: exit $status, see $out_dir/$name.log"
    failures=$((failures + 1))
  fi
}

# ============================================================================
# Databases
# ============================================================================

# CASE LEVEL RULES EXPECTED: the case database is built, then checked
database_case() {
  local name=$1 level=$2 rules=$3 expected=$4 odb
  if ! CASE=$name OUT_DIR=$out_dir timeout 60 "${openroad[@]}" tests/cases/floorplan_cases.tcl \
      > "$out_dir/$name.build.log" 2>&1; then
    echo "FAIL  $name: no database, see $out_dir/$name.build.log"
    failures=$((failures + 1))
    return
  fi
  odb=$(ls "$out_dir/$name"/*.odb)
  expect "$name" "$expected" env FLOORPLAN_ODB="$odb" FLOORPLAN_LEVEL="$level" FLOORPLAN_RULES="$rules" \
    "${openroad[@]}" scripts/check_floorplan.tcl
}

top_rules="pins layers chains"
database_case bank_good        btb_bank chains      ""
database_case bank_placed      btb_bank chains      ""
database_case bank_unstitched  btb_bank chains      "FAIL  chain 0: scan_in\[0\] reaches no scan pin"
database_case bank_broken      btb_bank chains      "FAIL  chain 2: c2_0_reg/QN reaches no scan pin"
database_case bank_crossed     btb_bank chains      "FAIL  chain 1 ends at scan_out\[2\], not scan_out\[1\]"
database_case bank_clock       btb_bank chains      "FAIL  chain 5 runs on clk and ring_clk"
database_case top_good         btb_top  "$top_rules" ""
database_case top_pred_north   btb_top  "$top_rules" "FAIL  1 of 3 pins (fetch_\* redirect_\* pred_\*) off the west edge: pred_valid"
database_case top_resolve_west btb_top  "$top_rules" "FAIL  1 of 1 pins (resolve_\*) off the south edge: resolve_valid"
database_case top_wire         btb_top  "$top_rules" "FAIL  signal pins and wires above M7: {si\[0\] wire on M8}"
database_case top_limit        btb_top  "$top_rules" "FAIL  signal pins and wires above M7: {routing layer limit M8}"
database_case top_chain        btb_top  "$top_rules" "FAIL  chain 3: scan_in\[3\] reaches no scan pin"
database_case top_bank         btb_top  "$top_rules" "FAIL  u_bank1/scan_out\[2\] reaches scan_out\[15\]"
expect no_database "cannot read" env FLOORPLAN_ODB="$out_dir/missing/6_final.odb" FLOORPLAN_LEVEL=btb_top \
  "${openroad[@]}" scripts/check_floorplan.tcl
expect no_stage "FAIL  cannot tell whether" env FLOORPLAN_ODB="$out_dir/bank_good/5_1_cts.odb" \
  FLOORPLAN_LEVEL=btb_bank FLOORPLAN_RULES=chains FLOORPLAN_STAGE=routed "${openroad[@]}" scripts/check_floorplan.tcl

# ============================================================================
# Flow settings
# ============================================================================

# NAME FILE SED EXPECTED: a copy of flow/btb_top with one edit to FILE
settings_case() {
  local name=$1 file=$2 edit=$3 expected=$4 copy=$out_dir/$1
  cp -r flow/btb_top "$copy"
  sed -i "$edit" "$copy/$file"
  if cmp -s "flow/btb_top/$file" "$copy/$file"; then
    echo "FAIL  $name: the edit left $file unchanged"
    failures=$((failures + 1))
    return
  fi
  expect "$name" "$expected" tclsh scripts/check_top_settings.tcl "$copy"
}

expect settings_good "" tclsh scripts/check_top_settings.tcl flow/btb_top
settings_case settings_resolve_north place.tcl 's/-region "bottom:/-region "top:/' \
  "FAIL  resolve_\* placed by resolve_\* north, not south only"
settings_case settings_pred_dropped place.tcl 's/{fetch_\* redirect_\* pred_\*}/{fetch_* redirect_*}/' \
  "FAIL  pred_\* has no pin constraint"
settings_case settings_pred_east place.tcl 's/{ring_in_\* /{pred_valid ring_in_* /' \
  "FAIL  pred_\* placed by pred_\* west, pred_valid east, not west only"
settings_case settings_signal_m8 setup.tcl 's/^set signal_layers  M2-M7/set signal_layers  M2-M8/' \
  "FAIL  setup.tcl: -signal M2-M8 reaches above M7"
settings_case settings_pins_m8 place.tcl 's/-ver_layers \$pin_layer_v/-ver_layers M8/' \
  "FAIL  place.tcl: -ver_layers M8 reaches above M7"
expect settings_missing "FAIL  cannot read" tclsh scripts/check_top_settings.tcl "$out_dir/missing"

if [ "$failures" -gt 0 ]; then
  echo "check_floorplan_cases: $failures cases wrong"
  exit 1
fi
echo "check_floorplan_cases: all cases as expected"
