#!/usr/bin/env bash
# Workload and whole-burst rates of txg_top at other tag counts, from the repository root
set -u
cd "$(dirname "$0")/../.."

counts=${*:-40 48 64}
package=${TAG_COUNT_PACKAGE:-rtl/txg_pkg.sv}
out=${TAG_COUNT_OUT:-build/tests/tag_count}
jobs=${TAG_COUNT_JOBS:-2}
pattern='^\(  localparam int NUM_TAGS = \)[0-9][0-9]*;$'

command -v verilator > /dev/null || { echo "tag_count: FAIL, verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "tag_count: FAIL, python3 not found"; exit 1; }

# RTL and bench lists, with the package swapped out
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
  echo "tag_count: FAIL, no file list in design.json"
  exit 1
fi
if [ "${rtl[0]}" != rtl/txg_pkg.sv ]; then
  echo "tag_count: FAIL, design.json does not start with rtl/txg_pkg.sv"
  exit 1
fi

# Holds the next job back while enough are running
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
}

# One package per count
for count in $counts; do
  mkdir -p "$out/$count"
  if [ "$(grep -c "$pattern" "$package")" -ne 1 ]; then
    echo "tag_count: FAIL, NUM_TAGS not found exactly once in $package"
    exit 1
  fi
  sed -e "s/$pattern/\1$count;/" "$package" > "$out/$count/txg_pkg.sv"
  if ! grep -q "^  localparam int NUM_TAGS = $count;$" "$out/$count/txg_pkg.sv"; then
    echo "tag_count: FAIL, NUM_TAGS = $count not written"
    exit 1
  fi
done

# Builds in parallel, four threads each
start=$SECONDS
pids=()
for count in $counts; do
  throttle
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module txg_tb -Mdir "$out/$count/obj" -o txg_tb \
    "$out/$count/txg_pkg.sv" "${rtl[@]:1}" rtl/model/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
    "${bench[@]}" > "$out/$count/build.log" 2>&1 &
  pids+=($!)
done
built=1
index=0
for count in $counts; do
  if ! wait "${pids[$index]}"; then
    echo "tags $count: FAIL, build failed, see $out/$count/build.log"
    built=0
  fi
  index=$((index + 1))
done
echo "tag_count: builds took $((SECONDS - start)) s"
[ $built -eq 1 ] || exit 1

# Runs in parallel
start=$SECONDS
pids=()
for count in $counts; do
  for test in workload whole_burst; do
    throttle
    timeout 300 "$out/$count/obj/txg_tb" +test=$test +period_ns=0.94118 > "$out/$count/$test.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done
echo "tag_count: runs took $((SECONDS - start)) s"

# Figure and result of one run, appended to the count's line
status=0
judge() {
  local log=$1
  local name=$2
  local figure
  local result
  figure=$(sed -n "s/^FIGURE $name \([0-9.]*\)\$/\1/p" "$log" | tail -n 1)
  result=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    result="BENCH FAIL"
  fi
  line="$line $name ${figure:-none}, ${result:-no result};"
  if [ -z "$figure" ] || [ "$result" != "BENCH PASS" ]; then
    see="$see  see $log\n"
    status=1
  fi
}

# One line per count
for count in $counts; do
  line="tags $count:"
  see=""
  judge "$out/$count/workload.log" beats_per_cycle
  judge "$out/$count/whole_burst.log" whole_burst_beats_per_cycle
  echo "${line%;}"
  printf "%b" "$see"
done
exit $status
