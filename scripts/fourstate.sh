#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}/fourstate"
mkdir -p "$build"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
# The tiles are replaced by one whose outputs are all unknown: the control
# outputs must not depend on tile data, and Icarus does not elaborate the
# tile's generate loops.
rtl=$(/usr/bin/python3 -c 'import json
tile = set(json.load(open("designs/txm_tile.json"))["files"]) - {"rtl/txm_pkg.sv", "rtl/txm_clock_gate.sv"}
print(" ".join(f for f in json.load(open("designs/txm.json"))["files"] if f not in tile))')

iverilog -g2012 -o "$build/fourstate.vvp" -s txm_fourstate_tb \
  -y "$cells" -Y .v \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tb/models/fakeram7_256x256.sv $rtl tests/fourstate/txm_tile_unknown.sv tests/fourstate/txm_fourstate_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FOURSTATE FAIL: does not compile"; exit 1; }
vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log" | grep FOURSTATE || true
grep -q "^FOURSTATE PASS" "$build/run.log"
