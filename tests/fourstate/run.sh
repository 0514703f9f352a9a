#!/bin/sh
# Four-state simulation of lfc_top in Icarus: no control output unknown after the resets
#   tests/fourstate/run.sh [RTL_FOLDER]   (default rtl/; build folder from FOURSTATE_BUILD)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${FOURSTATE_BUILD:-$root/build/fourstate}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "fourstate: FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
[ -f "$rtl/lfc_top.sv" ] || fail "no lfc_top.sv in $rtl"
for model in RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x16_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$sram/$model" ] || fail "kit SRAM model $model not found"
done
mkdir -p "$build" || fail "cannot create $build"

# Compile: packages first, then the other RTL files
echo "fourstate: compiling $rtl with Icarus"
packages=$(ls "$rtl"/*_pkg.sv 2>/dev/null)
others=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
iverilog -g2012 -DFUNCTIONAL -o "$build/fourstate.vvp" -s lfc_fourstate_tb \
  "$root/tests/fourstate/lfc_fourstate_tb.sv" $packages $others "$root/tb/cells/kit_cell_models.sv" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "Icarus did not compile the design"; }

# Simulate, printing the progress lines as they come
echo "fourstate: simulating"
timeout 1800 vvp -n "$build/fourstate.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(fourstate|UNKNOWN|FOURSTATE)' "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status; see $build/sim.log"
grep -q '^FOURSTATE PASS$' "$build/sim.log" || fail "see $build/sim.log"
echo "fourstate: PASS"
