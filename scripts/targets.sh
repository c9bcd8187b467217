#!/usr/bin/env bash
# ===========================================================================
# targets.sh : project targets that signoff does not judge
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}
out_dir=${OUT_DIR:-$build/targets}
signoff_dir=${SIGNOFF_DIR:-$build/signoff}
bank_level=${BANK_LEVEL:-btb_bank_eco}
top_run=${TOP_RUN:-btb_top_eco}
mkdir -p "$out_dir"

# Limits
slvt_limit=28.0
bank_plan=54.0
channel_limit=12.0
aspect_target=2.0
aspect_margin=0.01
idle_limit=15.0
annotated_limit=95.0
ir_limit=3.0

fail() {
  echo "TARGETS FAIL: $*"
  exit 1
}

for command in verilator openroad python3; do
  command -v "$command" > /dev/null || fail "$command not found"
done

# Final database of a level, else the placed one
database() {
  local level=$1 variable=$2
  if [ -n "${!variable:-}" ]; then
    echo "${!variable}"
  elif [ -f "$build/$level/6_final.odb" ]; then
    echo "$build/$level/6_final.odb"
  else
    echo "$build/$level/4_place.odb"
  fi
}
bank_db=$(database "$bank_level" BANK_DB)
top_db=$(database btb_top TOP_DB)
for file in "$bank_db" "$top_db"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Activity of the stall and workload runs
# ============================================================================

# The bench runs as it is, beside a module that records the inputs it
# drives. A traced replay of the RTL from that record gives the VCD, since
# Verilator cannot trace the bench itself (V3Localize internal error).
sim_dir=$out_dir/sim
mkdir -p "$sim_dir"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/btb_top.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/btb_top.json'))['bench']['files']))")
models="tb/models/fakeram_256x128.sv scripts/models/ICGx1_ASAP7_75t_R.v"
verilator_args="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"

verilator $verilator_args --prefix Vrecord --Mdir "$sim_dir/record" \
  $rtl $models $bench scripts/power_record.sv > "$sim_dir/record_build.log" 2>&1 &
record_build=$!
verilator $verilator_args --trace --trace-max-array 4096 --trace-max-width 4096 --top-module power_replay --prefix Vreplay --Mdir "$sim_dir/replay" \
  $rtl $models scripts/power_replay.sv > "$sim_dir/replay_build.log" 2>&1 &
replay_build=$!
wait $record_build || fail "bench build, see $sim_dir/record_build.log"
wait $replay_build || fail "replay build, see $sim_dir/replay_build.log"

for run in stall:idle workload:active; do
  test=${run%%:*}
  window=${run##*:}
  timeout 600 "$sim_dir/record/Vrecord" +test=$test +record="$sim_dir/$test.rec" > "$sim_dir/$test.log" 2>&1 \
    || fail "+test=$test did not finish, see $sim_dir/$test.log"
  grep -q '^BENCH PASS' "$sim_dir/$test.log" || fail "+test=$test did not pass, see $sim_dir/$test.log"
  timeout 600 "$sim_dir/replay/Vreplay" +record="$sim_dir/$test.rec" +dump="$sim_dir/$test.vcd" \
    > "$sim_dir/$test.replay.log" 2>&1 || fail "replay of +test=$test, see $sim_dir/$test.replay.log"
  grep '^REPLAY' "$sim_dir/$test.replay.log"
  python3 scripts/activity.py "$sim_dir/$test.vcd" power_replay.dut $window "$out_dir/$test.activity" \
    || fail "no activity from $sim_dir/$test.vcd"
  rm -f "$sim_dir/$test.vcd"
done
activity="stall $out_dir/stall.activity workload $out_dir/workload.activity"

# ============================================================================
# Figures of each level
# ============================================================================

# Each bank copy gets its own activity, the top its own cells
run_level() {
  local level=$1 db=$2 scopes=$3
  echo "== $level from $db"
  TARGETS_LEVEL=$level TARGETS_DB=$db TARGETS_RESULTS=$out_dir/$level.txt \
    TARGETS_ACTIVITY="$activity" TARGETS_SCOPES="$scopes" \
    openroad -no_splash -threads 4 -exit scripts/targets.tcl > "$out_dir/$level.log" 2>&1 \
    || { tail -20 "$out_dir/$level.log"; fail "openroad on $db, see $out_dir/$level.log"; }
  grep '^  ' "$out_dir/$level.log" | grep -v '_found\|_flops \|_macro_pins \|_inputs ' || true
}
run_level btb_bank "$bank_db" "u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7"
run_level btb_top "$top_db" "."

# ============================================================================
# Verdict
# ============================================================================

figure() {
  awk -v name="$2" '$1 == name { print $2 }' "$out_dir/$1.txt"
}

failures=0
check() {
  local verdict=$1 text=$2 source=$3
  printf '%-5s %-52s %s\n' "$verdict" "$text" "$source"
  [ "$verdict" != FAIL ] || failures=$((failures + 1))
}
pass_if() {
  awk "BEGIN { exit !($1) }" && echo pass || echo FAIL
}

echo
for level in btb_bank btb_top; do
  db=$([ $level = btb_bank ] && echo "$bank_db" || echo "$top_db")
  share=$(figure $level slvt_share_pct)
  check "$(pass_if "$share <= $slvt_limit")" "$level SLVT share $share % (limit $slvt_limit)" "$db"
done
check note "btb_bank utilization $(figure btb_bank utilization_pct) % (plan $bank_plan)" "$bank_db"
aspect=$(figure btb_top aspect)
check "$(pass_if "($aspect - $aspect_target) ^ 2 <= ($aspect_target * $aspect_margin) ^ 2")" \
  "btb_top aspect $aspect (target $aspect_target, within 1 %)" "$top_db"
widest=$(figure btb_top channel_max_um)
narrowest=$(figure btb_top channel_min_um)
check "$(pass_if "$widest <= $channel_limit && $narrowest >= 0")" \
  "btb_top channels $narrowest to $widest um (limit $channel_limit)" "$top_db"

# Share of flops, macro outputs and inputs annotated from the RTL, the
# lowest over both runs and every bank copy
for level in btb_bank btb_top; do
  db=$([ $level = btb_bank ] && echo "$bank_db" || echo "$top_db")
  for class in flops macro_pins inputs; do
    lowest=$(awk -v class="$class" '
      { value[$1] = $2 }
      END {
        lowest = ""
        for (name in value) {
          suffix = "_" class "_found"
          if (substr(name, length(name) - length(suffix) + 1) != suffix) continue
          total = value[substr(name, 1, length(name) - 6)]
          if (total == 0) continue
          share = 100.0 * value[name] / total
          if (lowest == "" || share < lowest) { lowest = share; text = value[name] " of " total }
        }
        if (lowest != "") printf "%.1f %s\n", lowest, text
      }' "$out_dir/$level.txt")
    if [ -z "$lowest" ]; then
      check FAIL "$level $class: no annotation figures" "$out_dir/$level.txt"
      continue
    fi
    check "$(pass_if "${lowest%% *} >= $annotated_limit")" \
      "$level $class from the RTL, lowest ${lowest%% *} % (${lowest#* })" "$out_dir/$level.txt"
  done
done

# Driver pins that kept the tool's default activity, the most over both
# runs and every bank copy
for level in btb_bank btb_top; do
  most=$(awk '$1 ~ /_defaulted$/ { seen = 1; if ($2 > most) most = $2 } END { if (seen) print most + 0 }' \
    "$out_dir/$level.txt")
  if [ -z "$most" ]; then
    check FAIL "$level default activity: no figures" "$out_dir/$level.txt"
    continue
  fi
  check "$(pass_if "$most == 0")" "$level drivers on the default activity, most $most" "$out_dir/$level.txt"
done

stall=$(awk '{ total += $1 } END { printf "%.6e", total }' \
  <(figure btb_bank stall_power_w) <(figure btb_top stall_power_w))
workload=$(awk '{ total += $1 } END { printf "%.6e", total }' \
  <(figure btb_bank workload_power_w) <(figure btb_top workload_power_w))
ratio=$(awk "BEGIN { if ($workload > 0) printf \"%.2f\", 100.0 * $stall / $workload; else print \"none\" }")
check "$(pass_if "$workload > 0 && $ratio <= $idle_limit")" \
  "idle power ratio $ratio % (limit $idle_limit): $stall W over $workload W" "$out_dir/btb_*.txt"

# Bank power in the top and the summed drop, from both signoff runs
power_log=$out_dir/level_power.log
power_status=0
python3 scripts/check_level_power.py --bank "$signoff_dir/$bank_level/report.json" \
  --top "$signoff_dir/$top_run/report.json" --copies 8 --ir-limit-pct "$ir_limit" > "$power_log" 2>&1 || power_status=$?
while read -r verdict text; do
  case $verdict in
    pass|FAIL) check "$verdict" "$text" "$signoff_dir/{$bank_level,$top_run}/report.json" ;;
  esac
done < "$power_log"
if [ "$power_status" -ne 0 ] && ! grep -q '^FAIL' "$power_log"; then
  check FAIL "$(tail -1 "$power_log")" "$signoff_dir/{$bank_level,$top_run}/report.json"
fi

echo
if [ "$failures" -gt 0 ]; then
  echo "TARGETS FAIL: $failures targets failed or could not be judged"
  exit 1
fi
echo "TARGETS PASS"
