#!/bin/sh
# Builds and runs the spine unit testbench, from the repository root
set -e

out=build/unit/spine
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-assign unique --x-initial unique \
  --top-module spine_tb -Mdir "$out/obj" \
  rtl/txg_pkg.sv \
  rtl/lib/clock_gate.sv rtl/lib/sync_cell.sv rtl/lib/reset_sync.sv \
  tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/spine/*.sv \
  tests/unit/spine/spine_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  "$out/obj/Vspine_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/run_$seed.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/run_$seed.log" | tail -1)
  [ "$result" = "BENCH PASS" ] || status=1
  echo "seed $seed: ${result:-no result}"
done
exit $status
