#!/usr/bin/env bash
# BIST request timing
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${BIST_TIMING_BUILD:-build/bist_timing}
jobs=${BIST_TIMING_JOBS:-3}
started=$(date +%s)

# Check the tools and the kit
for tool in verilator python3 timeout xargs; do
  if ! command -v "$tool" >/dev/null; then
    echo "bist_timing: FAIL, $tool is not on PATH"
    exit 1
  fi
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models tests/cases/mbist.svf; do
  if [ ! -f "$model" ]; then
    echo "bist_timing: FAIL, $model is missing"
    exit 1
  fi
done

rm -rf "$out/obj" "$out/cases"
mkdir -p "$out/obj" "$out/cases"

# Build the bench once
echo "bist_timing: building the bench in $out/obj"
# shellcheck disable=SC2086
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" -CFLAGS -O0 --top-module bist_timing_tb -o bench \
    -Mdir "$out/obj" rtl/lfc_pkg.sv $(ls rtl/*.sv | grep -v lfc_pkg.sv) tb/cells/kit_cell_models.sv $models \
    tb/lfc_tb_tap.sv tb/lfc_tb_idle_top.sv tests/bist_timing/bist_timing_tb.sv >"$out/build.log" 2>&1; then
  echo "bist_timing: FAIL, the build failed, see $out/build.log"
  exit 1
fi
echo "bist_timing: built in $(( $(date +%s) - started )) s"

# Write the case lists
# Ties between a clk rising edge and a TCK edge or the rst_n rise would leave the order to the
# simulator. TCK offsets are whole multiples of 4 ps and every rise time is an odd number of ps,
# so that no such tie can occur.
if ! python3 - "$out/cases" <<'EOF'
import sys

folder = sys.argv[1]

def write(name, limit, rows):
    with open(f"{folder}/{name}.list", "w") as handle:
        for index, arguments in enumerate(rows):
            handle.write(f"{name} {index:05d} {len(rows)} {limit} {arguments}\n")

# Reset sweeps: rst_n rises a phase in ns after a TCK falling edge, and B falls on the k-th
# running TCK falling edge after the rise
def reset_rows(offsets, phases, counts, rti, fall):
    rows = []
    for offset in offsets:
        for phase in phases:
            for count in counts:
                lead = 40.0 * count - phase
                rows.append(f"+test=reset +tck_offset={13.13 + offset:.3f} +rti_cycles={rti} "
                            f"+fall_cycles={fall} +rise_lead={lead:.3f}")
    return rows

fine = [0.001 + 0.25 * i for i in range(160)]
coarse = [0.001 + 1.0 * i for i in range(40)]
counts = range(1, 13)
write("reset_main", 60, reset_rows([1.212 * j for j in range(8)], fine, counts, 17, 20))
rows = []
for rti in range(8, 18):
    rows += reset_rows([0.0], coarse, counts, rti, 20)
write("reset_rti", 60, rows)
rows = []
for fall in (10, 40, 60):
    rows += reset_rows([0.0], coarse, counts, 17, fall)
write("reset_fall", 60, rows)

# TCK stopped for 10 periods in Run-Test/Idle, early between the requests and just ahead of B's
# scan, with the rise before, during and after the stop
rows = [f"+test=reset +tck_offset=13.130 +rti_cycles=17 +fall_cycles=20 +rise_lead={40.001 + j:.3f} "
        "+stop_after=6 +stop_slots=10" for j in range(1230)]
rows += [f"+test=reset +tck_offset=13.130 +rti_cycles=17 +fall_cycles=20 +rise_lead={40.001 + j:.3f} "
         "+stop_after=16 +stop_slots=10" for j in range(1230)]
write("reset_stop", 60, rows)

# Request sweep over eight core cycles in 0.1 ns steps, and pattern replays
write("length", 300, [f"+test=length +tck_offset={13.13 + 0.1 * i:.3f}" for i in range(777)])
write("pattern", 300, [f"+test=pattern +tck_offset={13.13 + 3.2 * i:.3f}" for i in range(24)])
EOF
then
  echo "bist_timing: FAIL, could not write the case lists"
  exit 1
fi

# Run one case and keep its log; a case passes only with BENCH PASS and one RESULT line
run_case() {
  local sweep=$1 index=$2 total=$3 limit=$4
  shift 4
  local log=$BIST_CASES/$sweep/$index.log
  if ! timeout "$limit" "$BIST_BENCH" "$@" >"$log" 2>&1; then
    echo "bist_timing: $sweep case $index ended with an error or a time-out ($*), see $log"
    return 1
  fi
  if ! grep -q '^BENCH PASS' "$log" || [ "$(grep -c '^RESULT ' "$log")" != 1 ]; then
    echo "bist_timing: $sweep case $index gave no result ($*), see $log"
    return 1
  fi
  if [ $(( (10#$index + 1) % ((total + 9) / 10) )) -eq 0 ]; then
    echo "bist_timing: $sweep case $((10#$index + 1)) of $total done at $(date +%T)"
  fi
}
export -f run_case
export BIST_CASES=$out/cases
export BIST_BENCH=$out/obj/bench

# Run every sweep, three cases at a time
failed=0
for sweep in reset_main reset_rti reset_fall reset_stop length pattern; do
  mkdir -p "$out/cases/$sweep"
  echo "bist_timing: $sweep, $(wc -l <"$out/cases/$sweep.list") cases from $(date +%T)"
  if ! xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _ <"$out/cases/$sweep.list"; then
    echo "bist_timing: $sweep had failing cases"
    failed=1
  fi
done
if [ "$failed" != 0 ]; then
  echo "bist_timing: FAIL, some cases failed"
  exit 1
fi

# Collect the figures
echo "bist_timing: collecting the figures"
if ! python3 - "$out/cases" >"$out/figures.txt" <<'EOF'
import math
import sys

folder = sys.argv[1]
TCK = 40.0
CLK = 9.708
PATTERN_FINAL_TCK = 2761.5
PATTERN_EARLY_TCK = 1013.5
IDLE_RUN_CYCLES = 10253

def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)

# Read each sweep's RESULT lines
def results(sweep):
    rows = []
    with open(f"{folder}/{sweep}.list") as handle:
        cases = [line.split()[1] for line in handle if line.strip()]
    for index in cases:
        lines = [line for line in open(f"{folder}/{sweep}/{index}.log") if line.startswith("RESULT ")]
        if len(lines) != 1:
            fail(f"{sweep} case {index} has {len(lines)} RESULT lines")
        fields = {}
        for word in lines[0].split()[2:]:
            if "=" not in word:
                fail(f"{sweep} case {index}: cannot parse '{word}'")
            key, value = word.split("=", 1)
            fields[key] = value
        fields["case"] = index
        rows.append(fields)
    if not rows:
        fail(f"{sweep} has no cases")
    return rows

def number(row, key):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        fail(f"case {row.get('case')}: no number for {key}")

def describe(row):
    return (f"case {row['case']}: tck_offset {row['tck_offset'] if 'tck_offset' in row else '-'}, "
            f"rti_cycles {row['rti_cycles']}, fall_cycles {row['fall_cycles']}, rise {row['rise_ns']} ns "
            f"({row['rise_tck_phase']} ns after a TCK fall, {row['rise_clk_phase']} ns after a clk rise), "
            f"low {row['low_ns']} ns, B {row['after_ns']} ns after the rise, {row['falls']} running TCK falls, "
            f"{row['core_edges']} clk rises, handshake closed {row['close_ns']} ns after the rise"
            + (f", rise {row['rise_stop']} the TCK stop" if row["rise_stop"] != "none" else ""))

# Reset sweeps
print("Request after a core reset")
print("==========================")
bounds = []
for sweep in ("reset_main", "reset_rti", "reset_fall", "reset_stop"):
    rows = results(sweep)
    for row in rows:
        if row["outcome"] not in ("taken", "ignored"):
            fail(f"{sweep} case {row['case']}: outcome {row['outcome']}")
        for key in ("after_ns", "running_ns", "falls", "core_edges", "close_ns", "close_falls", "low_ns",
                    "taken_cycles"):
            row[key + "_value"] = number(row, key)
    ignored = [row for row in rows if row["outcome"] == "ignored"]
    taken = [row for row in rows if row["outcome"] == "taken"]
    print(f"\n{sweep}: {len(rows)} cases, {len(ignored)} ignored, {len(taken)} taken, "
          f"rst_n low {min(r['low_ns_value'] for r in rows):.1f} to {max(r['low_ns_value'] for r in rows):.1f} ns")
    if not ignored or not taken:
        fail(f"{sweep} has no ignored or no taken case, so it bounds nothing")

    # Largest ignored and smallest taken distance, by each measure
    for key, unit in (("after_ns", "ns"), ("running_ns", "running ns"), ("falls", "running TCK falls"),
                      ("core_edges", "clk rises")):
        worst = max(ignored, key=lambda r: r[key + "_value"])
        best = min(taken, key=lambda r: r[key + "_value"])
        always = [r for r in taken if r[key + "_value"] > worst[key + "_value"]]
        always_text = min(always, key=lambda r: r[key + "_value"])[key] if always else "none"
        print(f"  {unit}: largest ignored {worst[key]}, smallest taken {best[key]}, always taken from {always_text}")
    worst = max(ignored, key=lambda r: r["running_ns_value"])
    best = min(taken, key=lambda r: r["running_ns_value"])
    print(f"  worst ignored: {describe(worst)}")
    print(f"  best taken: {describe(best)}")
    print(f"  handshake closed {min(r['close_ns_value'] for r in rows):.3f} to {max(r['close_ns_value'] for r in rows):.3f} ns"
          f" after the rise, on running TCK fall {min(r['close_falls_value'] for r in rows):.0f} to "
          f"{max(r['close_falls_value'] for r in rows):.0f}")
    print(f"  a taken B left IDLE {min(r['taken_cycles_value'] for r in taken):.0f} to "
          f"{max(r['taken_cycles_value'] for r in taken):.0f} clk rises after its falling edge")

    # Outcomes by running TCK falls and by clk rises from the rise to B
    for key, unit in (("falls", "running TCK falls"), ("core_edges", "clk rises")):
        counts = {}
        for row in rows:
            counts.setdefault(int(row[key + "_value"]), [0, 0])[row["outcome"] == "taken"] += 1
        last_ignored = max(value for value, (no, yes) in counts.items() if no)
        first_taken = min(value for value, (no, yes) in counts.items() if yes)
        shown = [value for value in sorted(counts) if min(last_ignored, first_taken) - 2 <= value
                 <= max(last_ignored, first_taken) + 2]
        print(f"  by {unit}, ignored/taken: " + ", ".join(f"{v}: {counts[v][0]}/{counts[v][1]}" for v in shown))

    # Where the rise came against a TCK stop
    for place in ("before", "during", "after"):
        group = [r for r in rows if r["rise_stop"] == place]
        if not group:
            continue
        late = [r["falls_value"] for r in group if r["outcome"] == "ignored"]
        early = [r["falls_value"] for r in group if r["outcome"] == "taken"]
        late_text = f"{max(late):.0f}" if late else "none"
        early_text = f"{min(early):.0f}" if early else "none"
        print(f"  rise {place} the TCK stop: {len(group)} cases, B {min(r['falls_value'] for r in group):.0f} to "
              f"{max(r['falls_value'] for r in group):.0f} running TCK falls after the rise, largest ignored "
              f"{late_text}, smallest taken {early_text}, handshake closed on running TCK fall "
              f"{min(r['close_falls_value'] for r in group):.0f} to {max(r['close_falls_value'] for r in group):.0f}")

    # Bound in running TCK cycles
    bound = math.ceil(max(r["running_ns_value"] for r in ignored) / TCK)
    late_ignored = [r for r in ignored if r["falls_value"] > bound]
    if late_ignored:
        fail(f"{sweep}: {len(late_ignored)} ignored cases beyond {bound} running TCK cycles")
    print(f"  N = {bound}: every B more than {bound} running TCK cycles after the rise was taken "
          f"({sum(1 for r in taken if r['falls_value'] > bound)} cases), the latest ignored B came "
          f"{max(r['running_ns_value'] for r in ignored) / TCK:.3f} running TCK cycles after it")
    bounds.append(bound)

    # With the TCK grid and B fixed, an earlier rise can only close the handshake earlier, so B
    # must be ignored up to one rise time and taken for every earlier one
    settings = {}
    for row in rows:
        key = (row["tck_offset"], row["rti_cycles"], row["fall_cycles"], row["stop_after"], row["stop_slots"])
        settings.setdefault(key, []).append(row)
    broken = 0
    for group in settings.values():
        group.sort(key=lambda r: r["after_ns_value"])
        outcomes = [r["outcome"] for r in group]
        if "taken" in outcomes and "ignored" in outcomes[outcomes.index("taken"):]:
            broken += 1
    print(f"  {len(settings)} settings of the TCK grid and B, {broken} in which an earlier rise left B ignored "
          "while a later one had it taken")
print(f"\nN over every reset sweep: {max(bounds)}")

# Request on the idle block
print("\nRun length of the idle block")
print("============================")
rows = results("length")
figures = [
    ("the BIST controller leaving IDLE", None, "taken_cycles"),
    ("first capture reading running", "first_running_tck", "first_running_cycles"),
    ("last capture reading running", "last_running_tck", "last_running_cycles"),
    ("first pixK_ready high after the test", None, "ready_first"),
    ("last pixK_ready high before the run", None, "ready_last"),
    ("first capture reading done", "first_done_tck", "first_done_cycles"),
]
spans = {}
for row in rows:
    for key in ("falling_clk_phase", "taken_cycles", "first_running_tck", "first_running_cycles", "last_running_tck",
                "last_running_cycles", "first_done_tck", "first_done_cycles"):
        row[key + "_value"] = number(row, key)
    for key in ("ready_first", "ready_last", "gap"):
        try:
            values = [int(v) for v in row[key].split(",")]
        except (KeyError, ValueError):
            fail(f"length case {row['case']}: cannot parse {key}")
        if len(values) != 4:
            fail(f"length case {row['case']}: {key} has {len(values)} values")
        row[key + "_values"] = values
print(f"{len(rows)} requests, falling edge of TCK in Update-DR from {rows[0]['falling_ns']} to {rows[-1]['falling_ns']} ns")
print(f"\n{'from the falling edge of TCK in Update-DR to':48} {'core cycles':>16} {'TCK cycles':>18}")
for label, tck_key, cycle_key in figures:
    if cycle_key.startswith("ready"):
        values = [v for row in rows for v in row[cycle_key + "_values"]]
    else:
        values = [row[cycle_key + "_value"] for row in rows]
    tck = ""
    if tck_key:
        tck_values = [row[tck_key + "_value"] for row in rows]
        tck = f"{min(tck_values):.1f} to {max(tck_values):.1f}"
        spans[tck_key] = (min(tck_values), max(tck_values))
    spans[cycle_key] = (min(values), max(values))
    print(f"{label:48} {min(values):>7.0f} to {max(values):<6.0f} {tck:>18}")
gaps = sorted({v for row in rows for v in row["gap_values"]})
print(f"\npixK_ready low between the last high before the run and the first after: {gaps} core cycles")
if gaps != [IDLE_RUN_CYCLES]:
    print(f"  differs from {IDLE_RUN_CYCLES}")
for label, tck_key, cycle_key in figures:
    key = cycle_key + ("_values" if cycle_key.startswith("ready") else "_value")
    low = min(rows, key=lambda r: min(r[key]) if isinstance(r[key], list) else r[key])
    high = max(rows, key=lambda r: max(r[key]) if isinstance(r[key], list) else r[key])
    print(f"  {label}: lowest at TCK fall {low['falling_ns']} ns ({low['falling_clk_phase']} ns after a clk rise), "
          f"highest at {high['falling_ns']} ns ({high['falling_clk_phase']} ns after a clk rise)")

# Pattern margins from the sweep
final_cycles = [math.floor((PATTERN_FINAL_TCK * TCK + r["falling_clk_phase_value"]) / CLK) for r in rows]
early_cycles = [math.floor((PATTERN_EARLY_TCK * TCK + r["falling_clk_phase_value"]) / CLK) for r in rows]
margins = [f - r["first_done_cycles_value"] for f, r in zip(final_cycles, rows)]
print(f"\nPattern final capture at {PATTERN_FINAL_TCK} TCK cycles, {min(final_cycles)} to {max(final_cycles)} core cycles;"
      f" margin after the latest first capture reading done {PATTERN_FINAL_TCK - spans['first_done_tck'][1]:.1f} TCK cycles,"
      f" {min(margins):.0f} to {max(margins):.0f} core cycles per request phase")
print(f"Pattern early capture at {PATTERN_EARLY_TCK} TCK cycles, {min(early_cycles)} to {max(early_cycles)} core cycles;"
      f" {PATTERN_EARLY_TCK - spans['first_running_tck'][1]:.1f} TCK cycles after the latest first capture reading running,"
      f" {spans['last_running_tck'][0] - PATTERN_EARLY_TCK:.1f} TCK cycles before the earliest last one")

# Pattern replays
print("\nPattern replays")
print("===============")
rows = results("pattern")
for row in rows:
    print(f"  tck_offset {row['tck_offset']}: {row['verdict']}, early capture {row['early_tck']} TCK reads "
          f"{row['early_status']}, final capture {row['final_tck']} TCK reads {row['final_status']}, "
          f"pix0_ready closed {row['closed']} core cycles")
bad = [row for row in rows if row["verdict"] != "pass" or row["final_status"] != "080000"
       or row["early_tck"] != "1013.5" or row["final_tck"] != "2761.5"]
if bad:
    fail(f"{len(bad)} pattern replays did not read done at 2761.5 TCK cycles")
print("\nFIGURES COMPLETE")
EOF
then
  cat "$out/figures.txt"
  echo "bist_timing: FAIL, the figures could not be collected"
  exit 1
fi
cat "$out/figures.txt"
echo "bist_timing: PASS in $(( $(date +%s) - started )) s, figures in $out/figures.txt"
