#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh    base layer check against generated cases
# ==============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
check="$here/../../scripts/base_layer_check.py"
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

"$python" "$here/make_cases.py" "$work"

# ------------------------------------------------------------------------------
# One case: name, label, layer map, expected exit status, expected reason
# ------------------------------------------------------------------------------

failures=0

run_case() {
  local name=$1 label=$2 map=$3 expected=$4 reason=$5
  local status=0
  "$python" "$check" --before-gds "$work/before.gds" --after-gds "$work/$name.gds" \
      --before-def "$work/before.def" --after-def "$work/$name.def" \
      --layermap "$map" --top tiny_top > "$work/$label.log" 2>&1 || status=$?
  local last
  last=$(tail -n 1 "$work/$label.log")
  if [[ $status -eq $expected ]] && grep -q -- "$reason" <<< "$last"; then
    printf '%-22s ok      exit %d  %s\n' "$label" "$status" "$last"
  else
    printf '%-22s WRONG   exit %d (expected %d, reason "%s")  %s\n' "$label" "$status" "$expected" "$reason" "$last"
    sed 's/^/    /' "$work/$label.log"
    failures=$((failures + 1))
  fi
}

map="$work/layers.map"
run_case good          good          "$map" 0 "BASE LAYERS PASS"
run_case new_cell      new_cell      "$map" 1 "DEF added"
run_case moved_cell    moved_cell    "$map" 1 "DEF moved"
run_case m1_change     m1_change     "$map" 1 "fixed layers changed: M1.drawing 19/0"
run_case def_orient    def_orient    "$map" 1 "DEF orientation changed"
run_case cell_edit     cell_edit     "$map" 1 "cell definitions changed"
run_case unnamed_layer unnamed_layer "$map" 1 "not named in the layer map: 63/0"
run_case def_garbled   def_garbled   "$map" 2 "unreadable input: .*cannot parse placement of component u_inv1"

# The GDS half of the bad cases must fail on its own as well
grep -q "top-cell instances differ in the GDS" "$work/new_cell.log" || {
  echo "new_cell               WRONG   GDS instance difference not reported"; failures=$((failures + 1)); }
grep -q "fixed layers changed: .*Gate.drawing 7/0" "$work/moved_cell.log" || {
  echo "moved_cell             WRONG   base layer XOR not reported"; failures=$((failures + 1)); }

# The kit's own map, which the flow uses; without it the cases fail
kit_map="${PDK_ROOT:-/opt/pdk}/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"
if [[ -f $kit_map ]]; then
  run_case good      good_kit_map      "$kit_map" 0 "BASE LAYERS PASS"
  run_case m1_change m1_change_kit_map "$kit_map" 1 "fixed layers changed: M1.drawing 19/0"
else
  echo "kit layer map          MISSING $kit_map"
  failures=$((failures + 1))
fi

if [[ $failures -eq 0 ]]; then
  echo "BASE LAYER CASES PASS"
else
  echo "BASE LAYER CASES FAIL: $failures wrong"
  exit 1
fi
