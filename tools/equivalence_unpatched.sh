#!/bin/bash
# usage: BUILD=ECO_BUILD SYNTH_NETLIST=BASE_SYNTH [DESIGN=BASE_DESIGN] [CHECK_NAME=NAME] tools/equivalence_unpatched.sh WORK
# The ECO netlist checked against the design before the ECO must be refused: eqcheck names the new flops as
# registers without a partner, or reports points that differ. Any pass, or a refusal for another reason, fails.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/dv/equivalence-eco1-unpatched}
name=${CHECK_NAME:-eco1-equivalence-unpatched}
mkdir -p "$(dirname "$work")"
CLOCK_GATES=as_enables tools/equivalence.sh "" "$work" > "$work.log"
status=$?
out=$work/layout/eqcheck.out
unpaired=$(grep -o 'registers without partner (none found): .*' "$out" 2>/dev/null | grep -o 'candidate [^ ,]*' | sed 's/candidate //' | paste -sd ' ')
if [ $status -ne 0 ] && { [ -n "$unpaired" ] || grep -q 'points that differ' "$out" 2>/dev/null; }; then
  echo "PASS $name: refused against the unpatched design (exit $status), unpaired: ${unpaired:-none}"
  exit 0
fi
echo "FAIL $name: exit $status, with neither an unpaired flop nor a difference named; see $work.log"
exit 1
