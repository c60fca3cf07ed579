#!/usr/bin/env bash
# Read data path of txg_top against the edge-6 write bound, from the repository root.
# Arguments ending in .sv are changed copies of RTL files, used in place of the file of the same name.
# Other arguments are passed to the simulation (+seed, +cycles, +deadline, +latency_min, +latency_max).
set -u
cd "$(dirname "$0")/../.."

out=build/read_path
replacements=()
plusargs=()
for argument in "$@"; do
  case "$argument" in
    *.sv) replacements+=("$argument") ;;
    *) plusargs+=("$argument") ;;
  esac
done

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "read_path: FAIL, $tool not found"; exit 1; }
done

mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ ${#rtl[@]} -gt 0 ] || { echo "read_path: FAIL, no file list in design.json"; exit 1; }

# one build folder per set of replacements
build=$out/obj
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || { echo "read_path: FAIL, $replacement not found"; exit 1; }
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      echo "read_path: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "read_path: FAIL, $replacement replaces no RTL file"; exit 1; }
  build=${build}_$(basename "$(dirname "$replacement")")_$(basename "$replacement" .sv)
done
mkdir -p "$build"

start=$SECONDS
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module read_path_tb -Mdir "$build" -o read_path_tb \
  "${rtl[@]}" rtl/model/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  tests/read_path/read_path_tb.sv > "$build/build.log" 2>&1 \
  || { echo "read_path: FAIL, Verilator build, see $build/build.log"; exit 1; }
echo "read_path: build took $((SECONDS - start)) s"

log=$build/run$( [ ${#plusargs[@]} -gt 0 ] && printf "_%s" "${plusargs[@]}" | tr -d "+" | tr "=" "-").log
start=$SECONDS
timeout 300 "$build/read_path_tb" "${plusargs[@]}" > "$log" 2>&1
echo "read_path: simulation took $((SECONDS - start)) s, log $log"
grep -E '^(run|read ports|late|worst|violation|split):|^latency |^READ_PATH |^ +[0-9]+  ' "$log"
if ! grep -q '^READ_PATH PASS$' "$log" || grep -q '^READ_PATH FAIL' "$log"; then
  echo "read_path: FAIL"
  exit 1
fi
echo "read_path: pass"
