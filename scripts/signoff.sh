#!/usr/bin/env bash
# Every level from a clean checkout to its final database, `signoff run
# --release` on each, and the project's own checks. Each step's verdict and
# wall time go to stdout and to $BUILD/signoff-logs/verdicts.
#
# Thread counts are pinned per level, since a run repeats exactly only at the
# thread count that made it: the tile's records were made with 6, the top's
# with 8. The top's sign-off runs beside the checks of the hierarchy, which
# take HIER_THREADS each.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
tile_threads="${TILE_THREADS:-6}"
top_threads="${TOP_THREADS:-8}"
hier_threads="${HIER_THREADS:-2}"
jobs="${JOBS:-8}"
logs="$build/signoff-logs"
verdicts="$logs/verdicts"
mkdir -p "$logs"

# The sign-off configurations name their files under build/, so that folder
# must be the one that the flow writes.
if [ "$(realpath build 2>/dev/null)" != "$(realpath "$build")" ]; then
    echo "build/ is not $build: link it there (ln -s $build build) before the run" >&2
    exit 1
fi
: > "$verdicts"
# The commit that this build is made of, and the release name if one is
# given (RELEASE=1.3 make signoff), for the reports that read the build.
{ git rev-parse --short HEAD
  git status --porcelain --untracked-files=no | grep -q . && echo "with uncommitted changes"
} > "$logs/commit"
if [ -n "${RELEASE:-}" ]; then echo "$RELEASE" > "$logs/release"; else rm -f "$logs/release"; fi

step() {
    local name="$1"
    shift
    local start=$SECONDS
    local line
    if "$@" > "$logs/$name.log" 2>&1; then
        line="PASS $name ($((SECONDS - start)) s)"
        echo "$line" | tee -a "$verdicts"
    else
        line="FAIL $name ($((SECONDS - start)) s)"
        echo "$line" >> "$verdicts"
        echo "$line, last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log"
    fi
}

vt_mix() {
    ODB="$1" openroad -no_init -no_splash -exit scripts/vt_mix.tcl
}

# TILE
# The tile's whole run must come first, since the top's levels check reads it.
# Its views are built with it, since its sign-off compares the committed ones.
# The views come after the tile's database, in a make of their own: started
# in one make, each would run the tile flow's synthesis into the same files.
tile_flow() {
    make tile-vt BUILD="$build" THREADS="$tile_threads" &&
        make -j3 top-views BUILD="$build" THREADS="$tile_threads"
}
step tile-flow tile_flow
step tile-signoff signoff run signoff/txm_tile.toml --release -j "$jobs"
step tile-vt-mix vt_mix "$build/txm_tile/8_vt.odb"
step tile-scan-shift env THREADS="$hier_threads" scripts/scan_shift.sh "$build/txm_tile/8_vt.odb" \
    "$build/scan-shift/txm_tile"

# TOP
step top-flow make top-vt BUILD="$build" THREADS="$top_threads"
# The hand-off views come before the sign-off run, which compares the
# committed ones with them.
step handoff make -j3 handoff BUILD="$build" THREADS="$hier_threads"
# The sign-off run and the checks of the hierarchy read the same final
# databases and write to folders of their own, so they run side by side.
step top-signoff signoff run signoff/txm.toml --release -j "$jobs" &
signoff_pid=$!
step top-vt-mix vt_mix "$build/txm/7_vt.odb"
step flat-timing make -k -j2 flat-timing BUILD="$build" THREADS=1 \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step clock-report make clock-report BUILD="$build" THREADS="$hier_threads" \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step view-compare make -k -j2 view-compare BUILD="$build" THREADS=1 \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step handoff-compare make -k -j2 handoff-compare BUILD="$build" THREADS=1 \
    TOP_NETLIST="$build/txm/7_vt.v" TOP_SPEF="$build/txm/7_vt.spef"
step top-scan-shift make top-scan-shift BUILD="$build" THREADS="$hier_threads" \
    TOP_FINAL_DB="$build/txm/7_vt.odb"
step fourstate env BUILD="$build" scripts/fourstate.sh
wait "$signoff_pid"
step vt-report make vt-report BUILD="$build"

passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 15 ]
