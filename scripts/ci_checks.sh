#!/usr/bin/env bash
# CI checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named check and record its result
check() {
  local name="$1"
  shift
  echo "ci: --- $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Accept SIGNOFF PASS or PARTIAL, with --only or --early
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

# Check the model against its own decoder
check model_roundtrip python3 model/check_roundtrip.py

# Check the generated cases are current
check cases_current make cases-check

# Run lock, design, bench and mutants at each level
check signoff_top_function signoff_partial signoff/lfc_top.toml --only lock,design,bench,mutants --out build/ci/signoff_top
check signoff_partition_function signoff_partial signoff/lfc_partition.toml --only lock,design --out build/ci/signoff_partition

# Check no control output is unknown after reset
check fourstate bash tests/fourstate/run.sh

# Place the partition and hold it to the floorplan and scan targets
check flow_partition make ci-flow

# Run the early checks on every level
check early_partition signoff_partial signoff/lfc_partition.toml --early build/lfc_partition/placed.odb --out build/ci/early_partition
check early_top signoff_partial signoff/lfc_top.toml --early build/lfc_top/synth.v --out build/ci/early_top

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
