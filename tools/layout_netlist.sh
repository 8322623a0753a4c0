#!/bin/bash
# usage: tools/layout_netlist.sh [synth]
# Prints the newest stage netlist under $BUILD. For a layout stage that left only its database,
# laypnr writes one under build/dv/layout first. With synth, the synthesized netlist is the last resort.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/mps}

for stage in final eco route cts place; do
  if [ -f "$build/$stage/mps.v" ]; then
    echo "$build/$stage/mps.v"
    exit 0
  fi
  if [ -f "$build/$stage/mps.odb" ]; then
    netlist=build/dv/layout/$(basename "$build")-$stage.v
    if [ ! -f "$netlist" ] || [ "$build/$stage/mps.odb" -nt "$netlist" ]; then
      mkdir -p build/dv/layout
      LAYOUT_DB=$build/$stage/mps.odb LAYOUT_NETLIST=$netlist \
        laypnr -threads 2 -no_splash -exit -log "${netlist%.v}.log" scripts/scan_shift.tcl > /dev/null || exit 1
    fi
    echo "$netlist"
    exit 0
  fi
done
if [ "${1:-}" = synth ] && [ -f "$build/synth/mps.v" ]; then
  echo "$build/synth/mps.v"
  exit 0
fi
exit 1
