#!/usr/bin/env bash
# Four-state reset check of txg_top in Icarus, from the repository root.
# Each argument is a changed copy of one RTL file, used in place of the file of the same name.
set -u
cd "$(dirname "$0")/../.."

out=build/tests/reset_x
mkdir -p "$out"
rm -f "$out/txg_top.v" "$out/sim"

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "reset_x: FAIL, $tool not found"; exit 1; }
done

mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ ${#rtl[@]} -gt 0 ] || { echo "reset_x: FAIL, no file list in design.json"; exit 1; }
for replacement in "$@"; do
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      echo "reset_x: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "reset_x: FAIL, $replacement replaces no RTL file"; exit 1; }
done

# Icarus does not take the RTL's named assignment patterns, so Yosys converts it to plain Verilog first.
start=$SECONDS
yosys -q -l "$out/yosys.log" -p "read_slang --keep-hierarchy --top txg_top \
  --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R \
  ${rtl[*]} rtl/model/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv; \
  hierarchy -top txg_top; proc; opt_clean; write_verilog -noattr $out/txg_top.v" > /dev/null 2>&1 \
  || { echo "reset_x: FAIL, Yosys conversion, see $out/yosys.log"; exit 1; }
echo "reset_x: conversion took $((SECONDS - start)) s"

start=$SECONDS
iverilog -g2012 -s reset_x_tb -o "$out/sim" "$out/txg_top.v" rtl/model/fakeram_256x128.sv \
  tests/models/ICGx1_ASAP7_75t_R.sv tests/reset_x/reset_x_tb.sv > "$out/iverilog.log" 2>&1 \
  || { echo "reset_x: FAIL, Icarus build, see $out/iverilog.log"; exit 1; }
echo "reset_x: Icarus build took $((SECONDS - start)) s"

start=$SECONDS
timeout 120 vvp -n "$out/sim" > "$out/run.log" 2>&1
echo "reset_x: simulation took $((SECONDS - start)) s"
grep -E '^(unknown|desc_ready) ' "$out/run.log"
if grep -q '^RESET_X FAIL' "$out/run.log" || ! grep -q '^RESET_X PASS$' "$out/run.log"; then
  echo "reset_x: FAIL, see $out/run.log"
  exit 1
fi
echo "reset_x: pass, no control output unknown in 20 cycles after reset"
