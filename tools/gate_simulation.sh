#!/bin/bash
# usage: [SCAN_REPORT=FILE] [DESIGN=design.json] tools/gate_simulation.sh scan-shift|xcheck [NETLIST [WORK]],
#        or scan-shift-selftest|xcheck-selftest
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/mps}
start=$SECONDS

# The kit models only the regular threshold. The low and super-low cells are the same logic under
# other names, so copies are renamed, without the primitives that the regular files already hold.
kit_models() {
  local work=$1 flavour
  local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit/empty.v")
  printf -- "-v %s\n" "${models[@]}"
  for flavour in L SL; do
    cat "${models[@]}" | sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      > "$work/asap7sc7p5t_$flavour.v"
    echo "-v $work/asap7sc7p5t_$flavour.v"
  done
}

# four states from x, zero delay
simulate() {
  local top=$1 work=$2 netlist=$3 bench=$4
  {
    kit_models "$work"
    echo "+incdir+$work"
    python3 -c 'import json, sys; print("\n".join("macros/%s.sv" % name for name in json.load(open(sys.argv[1]))["macros"]))' \
      "${DESIGN:-design.json}"
    echo "$netlist"
    echo "$bench"
  } > "$work/files.f"
  timeout 600 poppy sim -f "$work/files.f" --top "$top" -nospecify --timescale 1ns/1ps --threads 2 --seed 1 \
    > "$work/sim.log" 2>&1
}

# A self-test breaks a copy of the netlist that the check takes, and passes only if the check then
# fails for that reason: exactly one chain refused, or strm_valid left unknown.
selftest() {
  local check=$1 cases=build/dv/selftest work=build/dv/$1-selftest netlist status failed
  mkdir -p "$cases"
  if [ "$check" = scan-shift ]; then
    netlist=$(tools/layout_netlist.sh) || { echo "FAIL scan-shift-selftest: no layout netlist"; exit 1; }
    python3 tests/cases/netlist_fault.py link "$netlist" "$cases/scan_link.v" > "$cases/scan_link.txt" || exit 1
    "$0" scan-shift "$cases/scan_link.v" "$work" > "$cases/scan_link.log"
    status=$?
    sed 's/^/  /' "$cases/scan_link.log"
    failed=$(grep '^chain [0-9]*:' "$work/sim.log" | grep -c -v ' ok$')
    if [ $status -ne 0 ] && [ "$failed" -eq 1 ]; then
      echo "PASS scan-shift-selftest: one chain refused, $(cat "$cases/scan_link.txt") ($((SECONDS - start)) s)"
      exit 0
    fi
    echo "FAIL scan-shift-selftest: exit $status with $failed chains refused, where one was due"
    exit 1
  fi
  python3 tests/cases/netlist_fault.py reset strm_valid "$build/synth/mps.v" "$cases/xcheck_reset.v" > "$cases/xcheck_reset.txt" || exit 1
  "$0" xcheck "$cases/xcheck_reset.v" "$work" > "$cases/xcheck_reset.log"
  status=$?
  sed 's/^/  /' "$cases/xcheck_reset.log"
  if [ $status -ne 0 ] && grep -q '^unknown: strm_valid ' "$work/sim.log"; then
    echo "PASS xcheck-selftest: refused, $(cat "$cases/xcheck_reset.txt") ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "FAIL xcheck-selftest: exit $status without strm_valid unknown"
  exit 1
}

check=${1:-}
netlist=${2:-}
case "$check" in
  scan-shift-selftest | xcheck-selftest)
    selftest "${check%-selftest}"
    ;;
  scan-shift)
    if [ -z "$netlist" ]; then
      netlist=$(tools/layout_netlist.sh) || { echo "FAIL scan-shift: no layout netlist under $build"; exit 1; }
    fi
    report=${SCAN_REPORT:-$build/scan/scan.log}
    ;;
  xcheck)
    netlist=${netlist:-$build/synth/mps.v}
    ;;
  *)
    sed -n 2p "$0"
    exit 2
    ;;
esac
if [ ! -f "$netlist" ]; then
  echo "FAIL $check: no netlist $netlist"
  exit 1
fi
work=${3:-build/dv/$check}
rm -rf "$work"
mkdir -p "$work"

if [ "$check" = scan-shift ]; then
  if [ ! -f "$report" ]; then
    echo "FAIL scan-shift: no scan report $report"
    exit 1
  fi
  python3 scripts/scan_shift.py chains "$report" "$netlist" "$work" > "$work/trace.log" 2>&1 \
    || { echo "FAIL scan-shift: chains not read, see $work/trace.log"; exit 1; }
  simulate scan_shift_tb "$work" "$netlist" tb/scan_shift_tb.sv
  line=$(python3 scripts/scan_shift.py verdict "$work" "$work/sim.log" $?)
else
  simulate xcheck_tb "$work" "$netlist" tb/xcheck_tb.sv
  line=$(python3 scripts/xcheck.py "$work/sim.log" $? "$netlist")
fi
status=$?
echo "$line ($((SECONDS - start)) s)"
exit $status
