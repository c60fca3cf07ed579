#!/bin/sh
# Builds the txg_part unit bench with Verilator and runs each case; exits non-zero on any failure
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/part
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module txg_part_tb -Mdir "$build/obj" -o txg_part_tb \
  rtl/txg_pkg.sv rtl/lib/*.sv rtl/model/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  rtl/part/*.sv tests/unit/part/txg_part_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL build, see $build/build.log"
  exit 1
fi

failed=0
while read -r name args; do
  [ -z "$name" ] && continue
  timeout 120 "$build/obj/txg_part_tb" $args > "$build/$name.log" 2>&1
  if [ "$(tail -n 1 "$build/$name.log" | grep -c '^- Verilator: cpu')" -eq 1 ] &&
     grep -q '^BENCH PASS$' "$build/$name.log" && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "pass $name"
  else
    echo "FAIL $name, see $build/$name.log"
    failed=1
  fi
done <<'CASES'
mixed           +seed=1
two_queues      +seed=2 +queues=2
smallest_pools  +seed=4 +host_pool=15 +dev_pool=15
one_queue       +seed=6 +queues=1 +ready_percent=100
short_latency   +seed=8 +ready_percent=100 +latency=5
slow_sink       +seed=10 +ready_percent=30
link_pauses     +seed=11 +link_pause=30
long_latency    +seed=12 +link_pause=60 +host_pool=15 +dev_pool=15 +latency=300
late_last_half  +seed=14 +hold_last=30
rate            +workload=300 +ready_percent=100 +latency=40
CASES

exit $failed
