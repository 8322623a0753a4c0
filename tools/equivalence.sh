#!/bin/bash
# usage: [SYNTH_NETLIST=FILE] [DESIGN=design.json] [CLOCK_GATES=as_enables] tools/equivalence.sh [NETLIST [WORK]]
# The exit code is the first failing eqcheck's, or 124 on the outer time-out and 6 for a missing input.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/mps}
start=$SECONDS

synthesized=${SYNTH_NETLIST:-$build/synth/mps.v}
netlist=${1:-$(tools/layout_netlist.sh || echo "$synthesized")}
for file in "$synthesized" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "FAIL equivalence: no netlist $file"
    exit 6
  fi
done

# eqcheck refuses paths through a symbolic link, and build is one
mkdir -p build/dv
work=$(realpath -m "${2:-build/dv/equivalence}")
rm -rf "$work"
mkdir -p "$work"

design=${DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$kit/fakeregfile_128x64.lib" "$kit/fakeregfile_64x64.lib")
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# the scan outputs come off a netlist copy, where they become wires
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, separator, body = text.partition(");")
head, ports = re.subn(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\)?\s*$)", "", head, count=1)
body, declarations = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"scan_out is not a port of {sys.argv[1]}")
open(sys.argv[2], "w").write(head + separator + body)
EOF
}

# Spare flops come off the layout's copy, tied low. Their outputs must reach only scan inputs, through
# buffers, which scan_en = 0 holds off, or the copy is refused; they have no partner in the synthesis.
without_spare_flops() {
  python3 - "$1" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
cells = {}
loads = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\n", text, re.S | re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    cells[name] = (master, pins, match.start(), match.end())
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
spares = [name for name, (master, pins, _, _) in cells.items() if re.fullmatch(r"spare_\w+_flop\d+", name) and master.startswith("SDF")]
for name in spares:
    pending = [cells[name][1]["QN"]]
    while pending:
        net = pending.pop()
        for load, pin in loads.get(net, []):
            master, pins, _, _ = cells[load]
            if load == name or pin in ("SI", "Y", "QN", "CON", "SN"):
                continue
            if master.startswith(("BUF", "HB")) and pin == "A":
                pending.append(pins["Y"])
                continue
            sys.exit(f"spare flop {name} reaches {load}/{pin}")
for name in sorted(spares, key=lambda spare: -cells[spare][2]):
    master, pins, start, end = cells[name]
    text = text[:start] + "\n" + text[end:]
ties = "".join(f"  assign {cells[name][1]['QN']} = 1'b0;\n" for name in spares)
text = re.sub(r"\bendmodule\s*$", ties + "endmodule\n", text)
open(path, "w").write(text)
print(len(spares))
EOF
}

# every clock is listed; scan_clk reaches no register while scan_mode is 0
write_job() {
  {
    echo "input_paths:"
    echo "  - $1"
    echo "  - $2"
    echo "verilog_design1_top: 'mps'"
    echo "verilog_design2_top: 'mps'"
    echo "liberty_files:"
    printf "  - '%s'\n" "${libraries[@]}"
    echo "clock: ['core_clk', 'cfg_clk', 'iommu_clk', 'net_clk', 'scan_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "threads: 2"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    cat
  } > job.yaml
}

# eqcheck wants its inputs one folder below the one it runs in
run_job() {
  local name=$1 began=$SECONDS status outcome
  (cd "$work/$name" && timeout 1200 eqcheck --config job.yaml > eqcheck.out 2>&1)
  status=$?
  case $status in
    0) outcome=proved ;;
    1) outcome="disproved (exit 1)" ;;
    2) outcome="undecided (exit 2)" ;;
    124) outcome="timed out" ;;
    *) outcome="refused (exit $status)" ;;
  esac
  echo "$name $outcome in $((SECONDS - began)) s" >> "$work/summary.txt"
  return $status
}

# hints: the stages of the flow's synthesis, or of a synthesis of our own with the flow's script
stages=$build/synth/stages
if [ ! -d "$stages" ]; then
  own=$(realpath -m build/dv/synth-$(basename "$build"))
  stamp=$( { sha256sum $rtl constraints/* tools/synth.tcl; echo "SLOTS=${SLOTS:-}"; } | sha256sum)
  if [ ! -d "$own/stages" ] || [ "$(cat "$own/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$own"
    mkdir -p "$own"
    cat > "$own/stages.tcl" <<EOF
rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize {*}\$args -stages $own/stages }
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} { flow_set_thread_count 2 }
set argv [lassign \$argv script]
source \$script
EOF
    slots=${SLOTS:-$(sed -n 's/^ *parameter int SLOTS = \([0-9]*\)$/\1/p' rtl/mps.sv)}
    if ! gatesyn "$own/stages.tcl" tools/synth.tcl "$own" "$slots" $rtl > "$own/synth.log" 2>&1; then
      echo "FAIL equivalence: synthesis for the hints failed, see $own/synth.log"
      exit 6
    fi
    echo "$stamp" > "$own/inputs.sha256"
  fi
  stages=$own/stages
fi

# RTL against the synthesized netlist, registers free, guided by the stages
mkdir -p "$work/rtl/in"
cp -r "$stages" "$work/rtl/in/stages"
parameters=()
[ -n "${SLOTS:-}" ] && parameters=(-G "SLOTS=$SLOTS")
if ! gatesyn ref --top mps "${library_flags[@]}" "${parameters[@]}" --remove-port scan_out --threads 2 \
     --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $rtl > "$work/rtl/ref.log" 2>&1; then
  echo "FAIL equivalence: the reference was not written, see $work/rtl/ref.log"
  exit 6
fi
without_scan_out "$synthesized" "$work/rtl/in/net.v" 2>> "$work/rtl/ref.log" \
  || { echo "FAIL equivalence: $synthesized has no scan_out port"; exit 6; }
# the findings name x (a read past the end of a queue), so an x of the reference may take any value
(cd "$work/rtl" && write_job "['in/ref.v', 'in/ref.v.boxes']" "['in/net.v', 'in/ref.v.boxes']") <<'EOF'
mode: replace
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
EOF
run_job rtl
status=$?

# Synthesized netlist against the layout's, register by register. The clock tree copies clock gates,
# which no free relation from the synthesis stages covers; a paired job takes them.
if [ "$(realpath "$netlist")" != "$(realpath "$synthesized")" ]; then
  mkdir -p "$work/layout/in"
  without_scan_out "$synthesized" "$work/layout/in/synth.v" 2> "$work/layout/prepare.log" \
    && without_scan_out "$netlist" "$work/layout/in/layout.v" 2>> "$work/layout/prepare.log" \
    || { echo "FAIL equivalence: $netlist has no scan_out port"; exit 6; }
  spares=$(without_spare_flops "$work/layout/in/layout.v" 2>> "$work/layout/prepare.log") \
    || { echo "FAIL equivalence: a spare flop of $netlist reaches more than scan inputs, see $work/layout/prepare.log"; exit 6; }
  [ "$spares" -gt 0 ] && echo "layout spare flops tied low in the copy: $spares" >> "$work/summary.txt"
  # An ECO's netlist keeps the base's data cones of registers behind clock gates, where the patched synthesis
  # may differ while the gate is closed, so its comparison takes each library clock gate as the enable it is.
  (cd "$work/layout" && { printf 'registers: paired\ncloned_gates: allow\ngolden_x: free\n'; \
    if [ -n "${CLOCK_GATES:-}" ]; then echo "clock_gates: $CLOCK_GATES"; fi; } | write_job "'in/synth.v'" "'in/layout.v'")
  run_job layout
  layout_status=$?
  [ $status -eq 0 ] && status=$layout_status
fi

summary="$netlist against the RTL, $(paste -sd ';' "$work/summary.txt" | sed 's/;/, /g')"
if [ $status -eq 0 ]; then
  echo "PASS equivalence: $summary"
  exit 0
fi

# the usual cause: sources changed after the flow's synthesis
changed=""
if [ -z "${SYNTH_NETLIST:-}" ] && [ -f "$build/synth/inputs.sha256" ]; then
  changed=$(sha256sum $rtl | grep -v -x -F -f "$build/synth/inputs.sha256" | awk '{print $2}' | paste -sd ' ')
fi
[ -n "$changed" ] && summary="$summary; changed since synthesis: $changed"
echo "FAIL equivalence: $summary; see $work"
exit $status
