#!/bin/bash
# The equivalence check must disprove a synthesized netlist with one gate changed (exit 1), must fail on a
# layout netlist with one gate changed, naming that gate, and on a layout with spares must refuse a spare flop
# wired to a functional pin.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/mps}
cases=build/dv/selftest
work=build/dv/equivalence-selftest
mkdir -p "$cases"
rm -rf "$work"
start=$SECONDS
verdicts=()
failures=0

# synthesized netlist, the RTL job alone
python3 tests/cases/netlist_fault.py gate csr_irq "$build/synth/mps.v" "$cases/synth_gate.v" > "$cases/synth_gate.txt" || exit 1
SYNTH_NETLIST=$cases/synth_gate.v tools/equivalence.sh "$cases/synth_gate.v" "$work/synth" > "$cases/synth_gate.log"
status=$?
sed 's/^/  /' "$cases/synth_gate.log"
if [ $status -eq 1 ]; then
  verdicts+=("synthesized netlist disproved")
else
  verdicts+=("synthesized netlist: exit $status where 1 was due")
  failures=$((failures + 1))
fi

# layout netlist: the paired job may end in no answer beside copied clock gates, but must point at the gate
# or list the output that it drives among the points that differ
if layout=$(tools/layout_netlist.sh); then
  python3 tests/cases/netlist_fault.py gate csr_irq "$layout" "$cases/layout_gate.v" > "$cases/layout_gate.txt" || exit 1
  gate=$(cut -d: -f1 "$cases/layout_gate.txt")
  output=$(sed -n 's/.*, so \([^ ]*\) is inverted$/\1/p' "$cases/layout_gate.txt")
  tools/equivalence.sh "$cases/layout_gate.v" "$work/layout" > "$cases/layout_gate.log"
  status=$?
  sed 's/^/  /' "$cases/layout_gate.log"
  if [ $status -ne 0 ] && grep -q -F "suspect: $gate " "$work/layout/layout/eqcheck.out"; then
    verdicts+=("layout netlist not proved, $gate named (exit $status)")
  elif [ $status -ne 0 ] && [ -n "$output" ] && grep -q -E "points that differ[^:]*: $output(,| and|\$)" "$work/layout/layout/eqcheck.out"; then
    verdicts+=("layout netlist not proved, $output first among the points that differ (exit $status)")
  else
    verdicts+=("layout netlist: exit $status without $gate as a suspect")
    failures=$((failures + 1))
  fi
fi

# a layout with spare flops: one of them wired to a functional pin must be refused before any proof
if [ -n "${layout:-}" ] && grep -q -E '^ *SDF[A-Za-z0-9_]+ +spare_[a-z0-9]+_flop0 ' "$layout"; then
  python3 - "$layout" "$cases/layout_spare.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"^ *SDF\w+ +(spare_[a-z0-9]+_flop0) *\((.*?)\);", text, re.S | re.M)
qn = re.search(r"\.QN\(([^()]*)\)", flop.group(2)).group(1).strip()
gate = re.search(r"^ *NAND2\w+ +(?!spare_)(\S+) *\((.*?)\.A\(([^()]*)\)", text, re.S | re.M)
start, end = gate.span(3)
open(sys.argv[2], "w").write(text[:start] + qn + text[end:])
EOF
  tools/equivalence.sh "$cases/layout_spare.v" "$work/spare" > "$cases/layout_spare.log"
  status=$?
  sed 's/^/  /' "$cases/layout_spare.log"
  if [ $status -eq 6 ] && grep -q "a spare flop of" "$cases/layout_spare.log"; then
    verdicts+=("spare flop on a functional pin refused")
  else
    verdicts+=("spare flop on a functional pin: exit $status where the copy was due to be refused")
    failures=$((failures + 1))
  fi
fi

summary="$(IFS=';'; echo "${verdicts[*]}" | sed 's/;/; /g'), $((SECONDS - start)) s"
if [ $failures -eq 0 ]; then
  echo "PASS equivalence-selftest: $summary"
else
  echo "FAIL equivalence-selftest: $summary"
  exit 1
fi
