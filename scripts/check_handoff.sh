#!/usr/bin/env bash
# ===========================================================================
# check_handoff.sh : files and names of the hand-off views
# ===========================================================================

set -euo pipefail

handoff=${1:?usage: check_handoff.sh HANDOFF_DIR LEVEL...}
shift
[ $# -gt 0 ] || { echo "HANDOFF FAIL: no level given"; exit 1; }
for command in grep awk; do
  command -v "$command" > /dev/null || { echo "HANDOFF FAIL: $command not found"; exit 1; }
done

# Nominal conditions of the kit's libraries at each corner
declare -A corner_voltage=([slow]=0.63 [typical]=0.70 [fast]=0.77)
declare -A corner_temperature=([slow]=100 [typical]=25 [fast]=0)
declare -A mode_period=([func]=1111 [shift]=10000)
declare -A mode_case=([func]=0 [shift]=1)

errors=0
error() {
  echo "HANDOFF FAIL: $*"
  errors=$((errors + 1))
}

# True when the file holds a line matching the extended regular expression
has() {
  grep -Eq -- "$2" "$1"
}

# Value of a simple Liberty attribute at library level
liberty_value() {
  awk -v name="$2" '$1 == name && $2 == ":" { gsub(/[;"]/, "", $3); print $3; exit }' "$1"
}

same_number() {
  awk -v a="$1" -v b="$2" 'BEGIN { exit !(a != "" && a + 0 == b + 0) }'
}

for level in "$@"; do
  case $level in
    btb_bank | btb_bank_eco) cell=btb_bank ;;
    btb_top) cell=btb_top ;;
    *) error "unknown level $level"; continue ;;
  esac
  dir=$handoff/$level
  errors_before=$errors

  # ==========================================================================
  # Presence
  # ==========================================================================

  files=("$level.gds" "$level.lef" "$level.v" "${level}_power.v")
  for corner in slow typical fast; do
    files+=("${level}_$corner.lib" "${level}_$corner.spef")
  done
  for mode in func shift; do
    files+=("${level}_$mode.sdc")
  done
  present=1
  for file in "${files[@]}"; do
    if [ ! -s "$dir/$file" ]; then
      error "$dir/$file is missing or empty"
      present=0
    fi
  done
  [ $present = 1 ] || continue

  # ==========================================================================
  # Liberty
  # ==========================================================================

  for corner in slow typical fast; do
    lib=$dir/${level}_$corner.lib
    library=$(awk '/^library *\(/ { gsub(/[ "(){]/, "", $0); sub(/^library/, ""); print; exit }' "$lib")
    [ "$library" = "${level}_$corner" ] || error "$lib names library '$library', not ${level}_$corner"
    cells=$(grep -Ec '^ *cell *\(' "$lib" || true)
    has "$lib" "^ *cell *\\( *\"?$cell\"? *\\)" && [ "$cells" = 1 ] ||
      error "$lib holds $cells cell groups, not exactly one named $cell"
    voltage=$(liberty_value "$lib" nom_voltage)
    temperature=$(liberty_value "$lib" nom_temperature)
    same_number "$voltage" "${corner_voltage[$corner]}" ||
      error "$lib is at $voltage V, the $corner corner is at ${corner_voltage[$corner]} V"
    same_number "$temperature" "${corner_temperature[$corner]}" ||
      error "$lib is at $temperature C, the $corner corner is at ${corner_temperature[$corner]} C"
  done

  # ==========================================================================
  # Abstract, parasitics, netlists
  # ==========================================================================

  has "$dir/$level.lef" "^MACRO $cell\$" || error "$dir/$level.lef has no MACRO $cell"
  for corner in slow typical fast; do
    has "$dir/${level}_$corner.spef" "^\\*DESIGN \"$cell\"" ||
      error "$dir/${level}_$corner.spef is not the SPEF of $cell"
  done

  has "$dir/$level.v" "^module $cell \\(" || error "$dir/$level.v has no module $cell"
  has "$dir/${level}_power.v" "^module $cell \\(" || error "$dir/${level}_power.v has no module $cell"
  has "$dir/$level.v" '\.VDD\(' && error "$dir/$level.v has power pins"
  has "$dir/${level}_power.v" '\.VDD\(' || error "$dir/${level}_power.v has no power pins"

  # The top names the banks and leaves their contents out
  if [ "$level" = btb_top ]; then
    for netlist in "$dir/$level.v" "$dir/${level}_power.v"; do
      banks=$(grep -Ec '^ *btb_bank u_bank[0-7] ' "$netlist" || true)
      [ "$banks" = 8 ] || error "$netlist names $banks btb_bank instances, not 8"
      has "$netlist" '^module btb_bank ' && error "$netlist holds the bank's contents"
    done
  fi

  # ==========================================================================
  # Constraints by mode
  # ==========================================================================

  for mode in func shift; do
    sdc=$dir/${level}_$mode.sdc
    has "$sdc" '^ *source ' && error "$sdc sources another file"
    has "$sdc" "^create_clock -name clk -period ${mode_period[$mode]}(\\.0*)? " ||
      error "$sdc has no clk at ${mode_period[$mode]} ps"
    has "$sdc" '^set_propagated_clock ' || error "$sdc has no propagated clocks"
    has "$sdc" "^set_case_analysis ${mode_case[$mode]} \\[get_ports \\{?scan_en\\}?\\]" ||
      error "$sdc does not hold scan_en at ${mode_case[$mode]}"
  done

  [ $errors = $errors_before ] && echo "handoff: $level, ${#files[@]} files"
done

if [ $errors -gt 0 ]; then
  echo "HANDOFF FAIL: $handoff, $errors problem$([ $errors = 1 ] || echo s)"
  exit 1
fi
echo "handoff: every view of $* in $handoff"
