#!/usr/bin/env bash
# CI steps, with a pass and fail count at the end
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF) ' "$log" | sed "s/^/  $name: /" || true
}

# the partition's flow runs beside the function checks
(
  step part_flow make part-place part-check
  step part_check_bad_input make part-check-bad
  step top_synth make top-synth
  step early_txg_part signoff run signoff/txg_part.toml -j 4 --early build/part/place.odb
  step early_txg_top signoff run signoff/txg_top.toml -j 4 --early build/top/synth/txg_top.v
  echo "$passed $failed ${failures[*]:-}" >build/ci/flow.result
) &
flow=$!

step function_txg_top signoff run signoff/txg_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/txg_top.function
step function_txg_part signoff run signoff/txg_part.toml -j 4 --only lock,design,bench,coverage --out build/signoff/txg_part.function
step reset_x make reset-x
step tag_count make tag-count
step clock_report_judge make clock-report-judge
step checkpoint_check make checkpoint-check
step late_leaves_check make late-leaves-check

wait $flow
read -r flow_passed flow_failed flow_failures <build/ci/flow.result || true
passed=$((passed + ${flow_passed:-0}))
failed=$((failed + ${flow_failed:-1}))
failures+=(${flow_failures:-})

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
