#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
jobs="${JOBS:-12}"
passed=0
failed=0
mkdir -p "$build/ci"

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $build/ci/$name.log:"
        tail -25 "$build/ci/$name.log"
    fi
}

# FUNCTION
step tile-function signoff run signoff/txm_tile.toml --only lock,design,bench,coverage,mutants \
    -j "$jobs" --out "$build/signoff/ci-txm_tile"
step top-function signoff run signoff/txm.toml --only lock,design,bench,coverage,mutants \
    -j "$jobs" --out "$build/signoff/ci-txm"
step fourstate env BUILD="$build" scripts/fourstate.sh

# TILE FLOW THROUGH GLOBAL PLACEMENT
step tile-gpl make BUILD="$build" tile-gpl
step tile-floorplan-check env TILE_DIR="$build/txm_tile" ODB="$build/txm_tile/3_1_gpl.odb" \
    openroad -no_init -no_splash -exit scripts/check_floorplan_tile.tcl
step tile-scan-shift scripts/scan_shift.sh "$build/txm_tile/3_1_gpl.odb" "$build/scan-shift/txm_tile"
step tile-early signoff run signoff/txm_tile.toml --early "$build/txm_tile/3_1_gpl.odb" -j "$jobs"

# TOP FLOORPLAN AND CONSTRAINTS
# The top's floorplan needs the tile's views, which CI takes from the placed
# tile rather than from the routed one.
step top-floorplan make BUILD="$build" TILE_DB="$build/txm_tile/3_2_place.odb" top-views top-floorplan
step top-early signoff run signoff/txm.toml --early "$build/txm/2_2_pdn.odb" -j "$jobs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
