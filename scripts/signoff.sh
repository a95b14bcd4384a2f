#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
threads="${THREADS:-8}"
jobs="${JOBS:-$threads}"
logs="$build/signoff-logs"
passed=0
failed=0
mkdir -p "$logs"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log"
    fi
}

vt_mix() {
    ODB="$1" openroad -no_init -no_splash -exit scripts/vt_mix.tcl
}

# TILE
# The tile's whole run must come first, since the top's levels check reads it.
step tile-flow make tile-vt BUILD="$build" THREADS="$threads"
step tile-signoff signoff run signoff/txm_tile.toml -j "$jobs"
step tile-vt-mix vt_mix "$build/txm_tile/8_vt.odb"
step tile-scan-shift scripts/scan_shift.sh "$build/txm_tile/8_vt.odb" "$build/scan-shift/txm_tile"

# TOP
step top-flow make top-vt BUILD="$build" THREADS="$threads"
step top-signoff signoff run signoff/txm.toml -j "$jobs"
step top-vt-mix vt_mix "$build/txm/7_vt.odb"
step top-scan-shift make top-scan-shift BUILD="$build" THREADS="$threads" \
    TOP_FINAL_DB="$build/txm/7_vt.odb"
step flat-timing make flat-timing BUILD="$build" THREADS="$threads" \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step clock-report make clock-report BUILD="$build" THREADS="$threads" \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step fourstate env BUILD="$build" scripts/fourstate.sh
step handoff make handoff BUILD="$build" THREADS="$threads"
step vt-report make vt-report BUILD="$build"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
