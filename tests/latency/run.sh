#!/usr/bin/env bash
# Port-to-lane latency
#
# The RTL assertion in lfc_partition checks every beat's latency against LATENCY_LIMIT. The
# bench's workload run is built twice in a scratch copy, with the limit as written and with
# one cycle less. The largest latency is the limit exactly when the first passes and the
# second fails, and the log then gets a FIGURE line that make targets-check reads.
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${LATENCY_BUILD:-build/latency}
threads=${NUM_CORES:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out"
mkdir -p "$out"

limit=$(sed -n 's/^ *localparam int LATENCY_LIMIT = \([0-9]*\);.*/\1/p' rtl/lfc_partition.sv)
if [ -z "$limit" ]; then
  echo "latency: no LATENCY_LIMIT in rtl/lfc_partition.sv"
  exit 1
fi

# Build and run the workload with the assertion at a given limit; print the run's last line
run_at() {
  local value=$1 folder=$out/limit_$1
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/"
  sed -i "s/localparam int LATENCY_LIMIT = $limit;/localparam int LATENCY_LIMIT = $value;/" "$folder/rtl/lfc_partition.sv"
  if ! grep -q "LATENCY_LIMIT = $value;" "$folder/rtl/lfc_partition.sv"; then
    echo "latency: could not set the limit to $value"
    return 2
  fi
  echo "latency: building the bench with the limit at $value"

  # Compile at -O0, with the bench's own SRAM models around the kit's cores, as sign-off builds
  # the bench. The bench's timing code is one 16 MB C++ file, which gcc took over 15
  # minutes to compile at -O1 on a loaded machine, while the workload runs in seconds either way.
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" -CFLAGS -O0 --top-module lfc_tb -o bench \
      -Mdir "$folder/obj" "$folder/rtl/lfc_pkg.sv" $(ls "$folder"/rtl/*.sv | grep -v lfc_pkg.sv) \
      tb/cells/kit_cell_models.sv tb/cells/kit_sram_models.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/lfc_tb_ring.sv tb/lfc_tb_tap.sv tb/lfc_tb.sv \
      >"$folder/build.log" 2>&1; then
    echo "latency: the build with the limit at $value failed, see $folder/build.log"
    return 2
  fi
  timeout 300 "$folder/obj/bench" +test=workload +period_ns=9.708 >"$folder/run.log" 2>&1
  echo "latency: limit $value: $(grep -c 'has no bin of its last pixel' "$folder/run.log") beats over the limit," \
    "last line: $(grep -v '^-' "$folder/run.log" | grep . | tail -n 1)"
}

run_at "$limit" || exit 1
run_at $((limit - 1)) || exit 1

at_limit=$out/limit_$limit/run.log
below=$out/limit_$((limit - 1))/run.log
if ! grep -q '^BENCH PASS' "$at_limit" || grep -q 'has no bin of its last pixel' "$at_limit"; then
  echo "latency: FAIL, the workload breaks the limit of $limit cycles"
  exit 1
fi
if ! grep -q 'has no bin of its last pixel' "$below"; then
  echo "latency: FAIL, no beat takes $limit cycles, so the largest latency is below the limit and not measured"
  exit 1
fi

# Hand the figure on in the passing run's log
echo "FIGURE lane_latency_cycles $limit" >>"$at_limit"
cp "$at_limit" "$out/workload.log"
echo "latency: largest port-to-lane latency is $limit cycles, in $out/workload.log"
