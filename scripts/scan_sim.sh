#!/usr/bin/env bash
# ===========================================================================
# scan_sim.sh : shift a pattern through every scan chain
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_sim.sh LEVEL}
build=${BUILD_ROOT:-build}
design=${SCAN_DESIGN:-$build/$level/6_final.odb}
chains=${SCAN_CHAINS:-$build/$level/reports/scan_chains.txt}
bank_design=${BANK_DESIGN:-$build/btb_bank/6_final.odb}
bank_chains=${BANK_CHAINS:-$build/btb_bank/reports/scan_chains.txt}
out_dir=${OUT_DIR:-$build/scan_sim/$level}
time_limit=${TIME_LIMIT:-1800}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for command in yosys verilator openroad; do
  command -v "$command" > /dev/null || fail "$command not found"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# ============================================================================
# Netlists
# ============================================================================

# A database is written out as Verilog first. Nets named like an instance
# (the spare gates' ties) are renamed, since Verilog keeps one name space.
netlist_of() {
  local source=$1 target=$2
  [ -f "$source" ] || fail "missing $source"
  case $source in
    *.v) cp "$source" "$target" ;;
    *.odb)
      cat > "$out_dir/write_verilog.tcl" <<EOF
read_db $source
set block [ord::get_db_block]
foreach net [\$block getNets] {
  if {[\$block findInst [\$net getName]] ne "NULL"} {
    \$net rename "[\$net getName]_net"
  }
}
write_verilog $target
EOF
      openroad -no_splash -threads 4 -exit "$out_dir/write_verilog.tcl" > "$out_dir/write_verilog.log" 2>&1 \
        || fail "openroad could not write $target, see $out_dir/write_verilog.log" ;;
    *) fail "$source is neither .v nor .odb" ;;
  esac
}

netlist_of "$design" "$out_dir/$level.v"
netlists=("$out_dir/$level.v")

# The top links the bank's netlist, so the bank chains run through it
if [ "$level" = btb_top ]; then
  netlist_of "$bank_design" "$out_dir/btb_bank.v"
  netlists+=("$out_dir/btb_bank.v")
fi

# ============================================================================
# Chain lists against the netlists
# ============================================================================

# Scan flop instances of a netlist, one name a line, unescaped
scan_flops() {
  awk '$1 ~ /^SDF/ { name = $2; sub(/^\\/, "", name); print name }' "$1" | sort
}

# Chain number first, then instance name
check_chains() {
  local list=$1 netlist=$2
  [ -s "$list" ] || fail "missing or empty $list"
  awk 'NF != 2 || $1 !~ /^[0-9]+$/ { bad = 1; print "bad line " NR ": " $0 } END { exit bad }' "$list" \
    || fail "$list is not one chain number and one instance a line"
  local missing
  missing=$(comm -23 <(awk '{ print $2 }' "$list" | sort) <(scan_flops "$netlist") | head -5)
  [ -z "$missing" ] || fail "$list names flops that $netlist lacks: $missing"
  local flops listed
  flops=$(scan_flops "$netlist" | wc -l)
  listed=$(awk '{ print $2 }' "$list" | sort -u | wc -l)
  [ "$flops" -eq "$listed" ] || fail "$netlist has $flops scan flops, $list lists $listed"
  echo "scan_sim: $list lists all $flops scan flops of $netlist"
}

check_chains "$chains" "$out_dir/$level.v"
[ "$level" != btb_top ] || check_chains "$bank_chains" "$out_dir/btb_bank.v"

# Length of each scan_in bit: own chains first, bank b at 6b+6 to 6b+11
ports=$(sed -n 's/^\s*input \[\([0-9]*\):0\] scan_in;/\1/p' "$out_dir/$level.v")
[ -n "$ports" ] || fail "no scan_in bus in $out_dir/$level.v"
ports=$((ports + 1))

{
  awk '{ print $1 }' "$chains"
  if [ "$level" = btb_top ]; then
    for bank in 0 1 2 3 4 5 6 7; do
      awk -v base=$((6 * bank + 6)) '{ print $1 + base }' "$bank_chains"
    done
  fi
} | sort -n | uniq -c | awk -v ports="$ports" '
  { length_of[$2] = $1 }
  END {
    for (port = 0; port < ports; port++) {
      if (!(port in length_of)) { print "scan_in[" port "] has no chain" > "/dev/stderr"; exit 1 }
      lengths = lengths (port ? ", " : "") length_of[port]
    }
    for (port in length_of) if (port + 0 >= ports) { print "chain " port " has no port" > "/dev/stderr"; exit 1 }
    print "localparam int PORTS = " ports ";"
    print "localparam int CHAIN_LENGTH [PORTS] = \x27{" lengths "};"
  }' > "$out_dir/scan_ports.svh" || fail "chains and scan ports of $level disagree"

# ============================================================================
# Cell models
# ============================================================================

# Liberty functions of every flavour. Yosys leaves the clock gates out,
# which have their own model.
liberty_reads=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    liberty_reads+="read_liberty -ignore_miss_func $(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz); "
  done
  liberty_reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib; "
done
yosys -q -l "$out_dir/cells.log" -p "$liberty_reads write_verilog -noattr $out_dir/cells.v" > /dev/null \
  || fail "yosys could not read the Liberty files, see $out_dir/cells.log"

# Empty modules for cells with no pins (taps, fill)
cat "${netlists[@]}" | awk '/^[ \t]*[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);/ { print $1 }' | sort -u \
  | while read -r cell; do
      grep -q "^module $cell(" "$out_dir/cells.v" || echo "module $cell (); endmodule"
    done > "$out_dir/physical.v"

# Clock gates: every gate cell in the netlists, of any size or threshold
# voltage, takes the behaviour of scripts/models/ICGx1_ASAP7_75t_R.v under
# its own name (the top's change stage makes two gates SLVT)
grep -ohE "^\s*ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " "${netlists[@]}" | tr -d ' \t' | sort -u \
  | while read -r cell; do
      sed "s/^module ICGx1_ASAP7_75t_R (/module $cell (/" scripts/models/ICGx1_ASAP7_75t_R.v
    done > "$out_dir/clock_gates.v"
[ "$(grep -c '^module ' "$out_dir/clock_gates.v")" -gt 0 ] || fail "no clock gate cell in the netlists"

# ============================================================================
# Simulation
# ============================================================================

verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out_dir/obj" -I"$out_dir" +define+SCAN_TOP="$level" \
  scripts/scan_tb.sv "$out_dir/cells.v" "$out_dir/physical.v" "$out_dir/clock_gates.v" \
  tb/models/fakeram_256x128.sv "${netlists[@]}" > "$out_dir/build.log" 2>&1 \
  || { tail -20 "$out_dir/build.log"; fail "verilator build, see $out_dir/build.log"; }

status=0
timeout "$time_limit" "$out_dir/obj/Vscan_tb" > "$out_dir/scan.log" 2>&1 || status=$?
grep -v '^SCAN port .* bits right$' "$out_dir/scan.log" | grep '^SCAN' || true
if [ "$status" -ne 0 ] || [ "$(grep '^SCAN' "$out_dir/scan.log" | tail -1)" != "SCAN PASS" ]; then
  fail "exit $status, log $out_dir/scan.log"
fi
echo "scan_sim: every chain of $level shifts, log $out_dir/scan.log"
