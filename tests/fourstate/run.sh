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

command -v yosys >/dev/null || fail "yosys not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$rtl/lfc_top.sv" ] || fail "no lfc_top.sv in $rtl"
for model in RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_1024x16_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$sram/$model" ] || fail "kit SRAM model $model not found"
done
mkdir -p "$build" || fail "cannot create $build"

# Elaborate the RTL into plain Verilog, since Icarus does not take every SystemVerilog construct
# that the RTL uses. Assertions are removed here because the bench checks them.
echo "fourstate: elaborating $rtl with Yosys"
packages=$(ls "$rtl"/*_pkg.sv 2>/dev/null)
others=$(ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
yosys -q -l "$build/elaborate.log" -p "read_slang --top lfc_top $root/tests/fourstate/leaf_cells.sv $(echo $packages $others); \
  proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $build/lfc_top_elaborated.v" > /dev/null 2>&1 \
  || { tail -20 "$build/elaborate.log"; fail "Yosys did not elaborate the design"; }

# Compile with the kit's SRAM models and the project's cell models
echo "fourstate: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$build/fourstate.vvp" -s lfc_fourstate_tb \
  "$root/tests/fourstate/lfc_fourstate_tb.sv" "$build/lfc_top_elaborated.v" "$root/tb/cells/kit_cell_models.sv" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$build/compile.log" | tail -20; fail "Icarus did not compile the design"; }

# Simulate, printing the progress lines as they come
echo "fourstate: simulating"
timeout 600 vvp -n "$build/fourstate.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(fourstate|UNKNOWN|FOURSTATE)' "$build/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status; see $build/sim.log"
grep -q '^FOURSTATE PASS$' "$build/sim.log" || fail "see $build/sim.log"
echo "fourstate: PASS"
