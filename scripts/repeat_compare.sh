#!/usr/bin/env bash
# Compares two builds of one level, stage by stage: usage
#   scripts/repeat_compare.sh DIR_A DIR_B OUT
# where DIR_A and DIR_B are the level's folders of two builds (for example
# build/txm of two clones). For every database (*.odb) the two files are
# compared by bytes, and where those differ, the DEF that each writes; every
# netlist, extraction, DEF, GDS, view, constraint and table by bytes; every
# log under logs/ with the build folders' paths, run times and memory
# figures masked. One line per file goes to OUT/compare.txt:
#   same|different|missing  KIND  NAME  [detail]
# The script exits 1 when any file differs or is on one side only, and 2
# when a DEF cannot be written, so an unreadable database is never a pass.
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 DIR_A DIR_B OUT" >&2
    exit 2
fi
a=$(realpath "$1")
b=$(realpath "$2")
out="$3"
mkdir -p "$out"
table="$out/compare.txt"
: > "$table"
for dir in "$a" "$b"; do
    if [ ! -d "$dir" ]; then
        echo "no folder $dir" >&2
        exit 2
    fi
done

# The two clones' and build folders' absolute paths, which logs may print.
root_a=$(dirname "$a")
root_b=$(dirname "$b")
clone_a=$(git -C "$a" rev-parse --show-toplevel 2>/dev/null || echo "$a")
clone_b=$(git -C "$b" rev-parse --show-toplevel 2>/dev/null || echo "$b")

row() {
    printf '%-9s %-6s %-34s %s\n' "$1" "$2" "$3" "${4:-}" >> "$table"
}

# Names present on either side, sorted the same way on every machine.
names() {
    (cd "$a" && ls $1 2>/dev/null; cd "$b" && ls $1 2>/dev/null) | LC_ALL=C sort -u
}

write_def() {
    ODB="$1" DEF="$2" openroad -no_init -no_splash -exit \
        <(printf 'read_db $::env(ODB)\nwrite_def $::env(DEF)\n') > "$2.log" 2>&1
    # The DEF's header carries the time of writing.
    [ -s "$2" ] && sed -i '/^#/d' "$2"
}

for name in $(names '*.odb'); do
    if [ ! -f "$a/$name" ] || [ ! -f "$b/$name" ]; then
        row missing odb "$name" "$([ -f "$a/$name" ] && echo "only in A" || echo "only in B")"
        continue
    fi
    if cmp -s "$a/$name" "$b/$name"; then
        row same odb "$name" "bytes"
        continue
    fi
    stem=${name%.odb}
    write_def "$a/$name" "$out/${stem}_A.def"
    write_def "$b/$name" "$out/${stem}_B.def"
    if [ ! -s "$out/${stem}_A.def" ] || [ ! -s "$out/${stem}_B.def" ]; then
        echo "could not write the DEF of $name (see $out/${stem}_A.def.log, ${stem}_B.def.log)" >&2
        exit 2
    fi
    if cmp -s "$out/${stem}_A.def" "$out/${stem}_B.def"; then
        row same odb "$name" "DEF"
        rm -f "$out/${stem}_A.def" "$out/${stem}_B.def"
    else
        lines=$(diff "$out/${stem}_A.def" "$out/${stem}_B.def" | grep -c '^[<>]')
        row different odb "$name" "DEF, $lines lines apart"
    fi
done

for pattern in '*.v' '*.spef' '*.def' '*.gds' '*.lib' '*.lef' '*.sdc' '*.csv' '*.insertion'; do
    for name in $(names "$pattern"); do
        if [ ! -f "$a/$name" ] || [ ! -f "$b/$name" ]; then
            row missing file "$name" "$([ -f "$a/$name" ] && echo "only in A" || echo "only in B")"
        elif cmp -s "$a/$name" "$b/$name"; then
            row same file "$name" "bytes"
        elif [ "$pattern" = '*.spef' ] && cmp -s <(sed '/^\*DATE /d' "$a/$name") <(sed '/^\*DATE /d' "$b/$name"); then
            # An extraction carries the time at which it was written.
            row same file "$name" "bytes but the *DATE line"
        else
            row different file "$name"
        fi
    done
done

# Logs: paths of the clones and build folders, and lines that give run time,
# memory or the date, are masked; so is the name of Yosys's cache of the
# merged Liberty (a hash that changes from run to run) and its log's hash.
mask() {
    sed -E -e "s#$2#CLONE#g; s#$3#BUILD#g; s#$4#BUILD#g; s#[^ \"'=]*/build/#BUILD/#g" \
        -e 's#yosys_merged_[0-9a-f]+#yosys_merged_HASH#g; /Logfile hash:/d' \
        -e '/[Ee]lapsed|[Cc]pu time|CPU time|[Rr]untime|[Pp]eak memory|[Mm]emory|[0-9]{2}:[0-9]{2}:[0-9]{2}|Started|Finished|took [0-9]|Time spent:/d' "$1"
}
for name in $(names 'logs/*.log'); do
    if [ ! -f "$a/$name" ] || [ ! -f "$b/$name" ]; then
        row missing log "$name" "$([ -f "$a/$name" ] && echo "only in A" || echo "only in B")"
        continue
    fi
    lines=$(diff <(mask "$a/$name" "$clone_a" "$a" "$root_a") <(mask "$b/$name" "$clone_b" "$b" "$root_b") | grep -c '^[<>]')
    if [ "$lines" -eq 0 ]; then
        row same log "$name" "masked"
    else
        row different log "$name" "$lines lines apart after masking"
    fi
done

cat "$table"
total=$(wc -l < "$table")
apart=$(grep -c -v '^same' "$table")
echo "$((total - apart)) of $total the same, $apart different or missing"
[ "$total" -gt 0 ] && [ "$apart" -eq 0 ]
