#!/bin/bash
# ============================================================================
# floorplan_check.sh    floorplan and scan rules, with a self-test
# ============================================================================
# Usage: scripts/floorplan_check.sh PLACED.DEF CHAINS.TXT
set -euo pipefail

def=$1
chains=$2
lef_dir=$FLOW_HOME/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export CHECK_LEFS="$lef_dir/asap7_tech_1x_201209.lef
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  $lef_dir/fakeregfile_64x64.lef
  $lef_dir/fakeregfile_128x64.lef"
export CHECK_SETTINGS="flow/settings.tcl flow/backend_settings.tcl"

run_check() {
  CHECK_DEF=$1 CHECK_CHAINS=$2 openroad -no_init -exit scripts/floorplan_check.tcl 2>&1 \
    | grep -E '^(ok|note|FAIL|FLOORPLAN)'
  return "${PIPESTATUS[0]}"
}

# Self-test: one bank turned to face west, and one chain cut short
sed -E '0,/g_pair.*fakeregfile_64x64 (.*) FN ;/s//g_pair\\[0\\].u_bank.u_macro fakeregfile_64x64 \1 N ;/' "$def" \
  | awk '/^NETS / { nets = 1 } nets && !moved && / ROUTED M[1-7] / { sub(/ ROUTED M[1-7] /, " ROUTED M8 "); moved = 1 } { print }' > "$work/bad.def"
routed=$(grep -c -m1 ' ROUTED M' "$def" || true)
awk '/^chain 0 / { $6 = $6 - 40 } { print }' "$chains" > "$work/bad_chains.txt"
if run_check "$work/bad.def" "$work/bad_chains.txt" > "$work/bad.log"; then
  cat "$work/bad.log"
  echo "FLOORPLAN CHECK FAIL: self-test on a turned macro and a short chain passed"
  exit 1
fi
grep -q "expected FN" "$work/bad.log" || { cat "$work/bad.log"; echo "FLOORPLAN CHECK FAIL: self-test missed the turned macro"; exit 1; }
grep -q "chain lengths" "$work/bad.log" || { cat "$work/bad.log"; echo "FLOORPLAN CHECK FAIL: self-test missed the short chain"; exit 1; }
if [ "$routed" -gt 0 ]; then
  grep -q "above M7" "$work/bad.log" || { cat "$work/bad.log"; echo "FLOORPLAN CHECK FAIL: self-test missed a wire on M8"; exit 1; }
  echo "self-test: turned macro, short chain and a wire on M8 caught"
else
  echo "self-test: turned macro and short chain caught"
fi

run_check "$def" "$chains"
