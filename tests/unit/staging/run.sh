#!/bin/bash
# Staging unit testbench: with no arguments every run below, else one run with the given plusargs
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${STAGING_BUILD:-$root/build/unit/staging}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module staging_tb \
  --Mdir "$build/obj" -o staging_tb \
  "$root/rtl/txg_pkg.sv" "$root/rtl/lib/clock_gate.sv" "$root/rtl/lib/sram_256x128.sv" \
  "$root/rtl/model/fakeram_256x128.sv" "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/part/link_input.sv" "$root/rtl/part/staging_bank_arbiter.sv" \
  "$root/rtl/part/aligner_output.sv" "$root/rtl/part/aligner.sv" \
  "$root/rtl/part/staging.sv" "$root/tests/unit/staging/staging_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

if [ $# -gt 0 ]; then
  exec "$build/obj/staging_tb" "$@"
fi

# runs that must pass, then runs with a bad input that must fail
good=("+test=mixed +seed=1" "+test=mixed +seed=2" "+test=rate +seed=1" "+test=rate_random +seed=1"
      "+test=boundary +seed=1" "+test=tail +seed=1" "+test=stalls +seed=1" "+test=low_slack +seed=1")
bad=("+test=mixed +seed=3 +inject" "+test=low_slack +seed=1 +strict_deadline")
passed=0
failed=0

for run in "${good[@]}" "${bad[@]}"; do
  log=$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  timeout 120 "$build/obj/staging_tb" $run > "$log" 2>&1
  verdict=fail
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  fi
  expected=pass
  for item in "${bad[@]}"; do
    if [ "$item" = "$run" ]; then
      expected=fail
    fi
  done
  if [ "$verdict" = "$expected" ] && grep -q "BENCH" "$log"; then
    passed=$((passed + 1))
    echo "ok    $run ($verdict as expected)"
  else
    failed=$((failed + 1))
    echo "FAIL  $run ($verdict, expected $expected), see $log"
  fi
  grep -E "^test|^deadline|^writes|^stray|^drain|^steady|^FIGURE" "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
