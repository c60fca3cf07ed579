#!/usr/bin/env bash
# Scan shift simulation of a final netlist in Icarus, from the repository root.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

level=""
netlist=""
part_netlist=""
report=""
limit=1200
fault=""
out=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --level) level=$2 ;;
    --netlist) netlist=$2 ;;
    --part-netlist) part_netlist=$2 ;;
    --report) report=$2 ;;
    --limit) limit=$2 ;;
    --fault) fault=$2 ;;
    --out) out=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

case "$level" in
  part) top=txg_part; chains=8; netlists=("$netlist"); top_parameter=0 ;;
  top) top=txg_top; chains=44; netlists=("$part_netlist" "$netlist"); top_parameter=1 ;;
  *) fail "--level must be part or top" ;;
esac
out=${out:-build/scan_shift/$level}
mkdir -p "$out"
rm -f "$out"/{models.v,libs.txt,extra.v,netlist.json,chains.json,patterns.txt,trace.txt,sim,*.log}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" $report tests/models/ICGx1_ASAP7_75t_R.sv rtl/model/fakeram_256x128.sv \
    flow/common/platform.tcl; do
  [ -n "$file" ] || fail "no netlist given"
  [ -f "$file" ] || fail "$file not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty can't be found"
echo "scan_shift: $level netlist ${netlists[*]}"

# Cell models from Liberty, then the clock gates and physical cells
start=$SECONDS
SCAN_STEP=models SCAN_MODELS=$out/models.v SCAN_LIBS=$out/libs.txt \
  yosys -q -l "$out/models.log" -c tests/scan_shift/models.tcl > /dev/null 2>&1 \
  || fail "Yosys models, see $out/models.log"
python3 tests/scan_shift/chains.py extra --models "$out/models.v" --libs "$out/libs.txt" \
  --output "$out/extra.v" "${netlists[@]}" || fail "models for the netlist"

read_netlist() {
  SCAN_STEP=netlist SCAN_EXTRA=$out/extra.v SCAN_TOP=$top SCAN_NETLISTS="$*" SCAN_JSON=$out/netlist.json \
    yosys -q -l "$out/netlist.log" -c tests/scan_shift/models.tcl > /dev/null 2>&1 \
    || fail "Yosys could not read the netlist, see $out/netlist.log"
}

read_netlist "${netlists[@]}"

# The must-fail runs change the level's own netlist in the build folder.
if [ -n "$fault" ]; then
  python3 tests/scan_shift/chains.py corrupt --json "$out/netlist.json" --top $top --fault "$fault" \
    --netlist "$netlist" --output "$out/$fault.v" || fail "no $fault edit"
  netlist=$out/$fault.v
  netlists[-1]=$netlist
  read_netlist "${netlists[@]}"
fi
echo "scan_shift: models and netlist took $((SECONDS - start)) s"

python3 tests/scan_shift/chains.py trace --json "$out/netlist.json" --top $top --output "$out/chains.json" \
  || fail "tracing the chains"

# Lengths up to an eighth over the limit are measured, each on at least 128
# cycles of its pattern.
overlap=128
cycles=$((limit * 9 / 8 + overlap))
python3 tests/scan_shift/chains.py patterns --chains $chains --cycles $cycles --output "$out/patterns.txt" \
  || fail "patterns"

start=$SECONDS
iverilog -g2012 -s scan_shift_tb -o "$out/sim" -P scan_shift_tb.TOP=$top_parameter \
  -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.CYCLES=$cycles \
  "$out/models.v" "$out/extra.v" tests/models/ICGx1_ASAP7_75t_R.sv rtl/model/fakeram_256x128.sv \
  "${netlists[@]}" tests/scan_shift/scan_shift_tb.sv > "$out/iverilog.log" 2>&1 \
  || fail "Icarus build, see $out/iverilog.log"
echo "scan_shift: Icarus build took $((SECONDS - start)) s"

start=$SECONDS
# The top's 1,478 cycles took 922 s on run 19's netlist on an idle machine,
# and ran past 1,200 s beside a detailed route: the simulation gets an hour
# before it counts as failed.
timeout 3600 vvp -n "$out/sim" +patterns="$out/patterns.txt" +trace="$out/trace.txt" > "$out/sim.log" 2>&1
status=$?
echo "scan_shift: $cycles shift cycles took $((SECONDS - start)) s"
[ $status -eq 0 ] && grep -q "^SCAN_SHIFT DONE" "$out/sim.log" || fail "simulation, see $out/sim.log"

python3 tests/scan_shift/chains.py judge --chains "$out/chains.json" --patterns "$out/patterns.txt" \
  --trace "$out/trace.txt" --limit $limit --overlap $overlap ${report:+--report "$report"} \
  || fail "$level chains, see above"
echo "scan_shift: pass, $chains chains of $top shift"
