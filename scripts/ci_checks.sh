#!/usr/bin/env bash
# CI checks
#   scripts/ci_checks.sh [CHECK...]   every check when none is named
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${NUM_CORES:-4}
logs=build/ci
mkdir -p "$logs"

top_results=build/lfc_top/results/ihp-sg13g2/lfc_top/base
checks=(model_roundtrip cases_current signoff_top coverage signoff_partition fourstate flow_partition
  early_partition synth_top early_top)
if [ "$#" -gt 0 ]; then
  checks=("$@")
fi

passed=0
failed=0
failures=()

# Run signoff within a time limit, and accept only an exit status of 0 with a verdict of
# PASS, PARTIAL or OPEN
signoff_verdict() {
  local limit=$1
  shift
  timeout "$limit" signoff run "$@" -j "$threads" | tee "$logs/$current.signoff"
  local status=$?
  local verdict
  verdict=$(grep '^SIGNOFF ' "$logs/$current.signoff" | tail -n 1)
  echo "verdict: ${verdict:-none}, exit status $status"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"* | "SIGNOFF PARTIAL"* | "SIGNOFF OPEN"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Run one check by name, with a time limit
run_check() {
  case "$1" in
    model_roundtrip) timeout 600 python3 model/check_roundtrip.py ;;
    cases_current) timeout 600 make --no-print-directory cases-check ;;
    signoff_top)
      signoff_verdict 3600 signoff/lfc_top.toml --only lock,design,bench,mutants --out "$logs/signoff_top" ;;
    coverage)
      signoff_verdict 900 signoff/lfc_top.toml --only coverage --out "$logs/coverage" ;;
    signoff_partition)
      signoff_verdict 600 signoff/lfc_partition.toml --only lock,design --out "$logs/signoff_partition" ;;
    fourstate) FOURSTATE_BUILD=$logs/fourstate timeout 1800 bash tests/fourstate/run.sh ;;
    flow_partition) timeout 3600 make --no-print-directory ci-flow NUM_CORES="$threads" ;;
    early_partition)
      signoff_verdict 1800 signoff/lfc_partition.toml --early build/lfc_partition/placed.odb \
        --out "$logs/early_partition" ;;
    # The top reads the placed partition's views, which this makes first
    synth_top)
      timeout 3600 make --no-print-directory partition-views top-synth PARTITION_VIEW_STAGE=place \
        NUM_CORES="$threads" ;;
    early_top)
      signoff_verdict 1800 signoff/lfc_top.toml --early "$top_results/1_2_yosys.v" --out "$logs/early_top" ;;
    *)
      echo "no check named $1"
      return 1
      ;;
  esac
}

for current in "${checks[@]}"; do
  echo "ci: $current started"
  start=$SECONDS
  run_check "$current" >"$logs/$current.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $current passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$current")
    [ "$status" -eq 124 ] && echo "ci: $current timed out"
    echo "ci: $current FAILED in $((SECONDS - start)) s, from $logs/$current.log:"
    tail -n 20 "$logs/$current.log" | sed 's/^/    /'
  fi
done

echo "ci: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
