#!/bin/bash
# Runs one bench test in Poppy: tools/run_bench.sh TEST [PLUSARGS OR POPPY OPTIONS...]
# The RTL and bench file lists come from design.json, or the file that DESIGN names; the kit's cell models stand in for the cells
# that the RTL wrappers instantiate. BENCH_OUT and BENCH_CACHE move the run's folder and the compile cache.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
test=${1:-workload}
shift || true
out=${BENCH_OUT:-build/bench/$test}
cache=${BENCH_CACHE:-build/bench/cache}
mkdir -p "$out"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
design=${DESIGN:-design.json}
python3 - "$out/files.f" "$cells" "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[3]))
bench = design["bench"]
lines = ["+incdir+" + d for d in design.get("inc", []) + bench.get("inc", [])]
for cell in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"):
    lines.append("-v " + sys.argv[2] + "/" + cell)
lines += design["files"] + bench["files"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
poppy sim --timescale 1ns/1ps --top mps_tb -f "$out/files.f" --threads 2 --cache "$cache" \
  +test="$test" "$@" +period_ns="$period" 2>&1 | tee "$out/run.log"
