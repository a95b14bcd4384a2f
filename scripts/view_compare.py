#!/usr/bin/env python3
"""Sets the top's reading of the tile boundary through the tile's view
beside flat timing's, class by class, and fails where they part.

    view_compare.py OUT.rpt MODE:CORNER:VIEW_ROWS:FLAT_ROWS ...

Each ROWS file comes from scripts/view_compare.tcl: a comment line naming
its reading, mode and corner, then one line a class, tab-separated: name,
worst setup slack, worst hold slack (ps), and the worst paths' ends. Setup
is compared at the slow corner and hold at every corner given. A class
that one reading has and the other has not, or whose two slacks differ by
more than the tolerance, fails.
"""
import sys

TOLERANCE_PS = 5.0


def read_rows(path, reading, mode, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"# {reading} reading, {mode} mode, {corner} corner":
        raise SystemExit(f"VIEWCOMPARE FAIL: {path} is not the {reading} reading of {mode} at {corner}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"VIEWCOMPARE FAIL: {path} line {number} cannot be read: {line!r}")
        name, setup, hold, ends = fields
        if name in rows:
            raise SystemExit(f"VIEWCOMPARE FAIL: {path} holds {name} twice")
        rows[name] = (float(setup), float(hold), ends)
    if not rows:
        raise SystemExit(f"VIEWCOMPARE FAIL: {path} holds no class")
    return rows


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report = sys.argv[1]
    lines = [f"Tile boundary: the top's reading through the tile's view against flat timing "
             f"(slack in ps; difference = view - flat; tolerance {TOLERANCE_PS:.0f} ps)", ""]
    lines.append(f"{'Mode':6} {'Corner':6} {'Check':5} {'Class':42} {'View':>8} {'Flat':>8} {'Diff':>7}")
    misses = []
    compared = 0
    for spec in sys.argv[2:]:
        mode, corner, view_path, flat_path = spec.split(":")
        view = read_rows(view_path, "view", mode, corner)
        flat = read_rows(flat_path, "flat", mode, corner)
        for name in sorted(set(view) ^ set(flat)):
            misses.append(f"{mode} {corner} {name}: in the {'view' if name in view else 'flat'} reading only")
        checks = [("setup", 0), ("hold", 1)] if corner == "slow" else [("hold", 1)]
        for name in [name for name in flat if name in view]:
            for check, index in checks:
                difference = view[name][index] - flat[name][index]
                compared += 1
                mark = ""
                if abs(difference) > TOLERANCE_PS:
                    mark = "  over"
                    misses.append(f"{mode} {corner} {check} {name}: {difference:+.1f} ps")
                lines.append(f"{mode:6} {corner:6} {check:5} {name:42} {view[name][index]:8.1f} "
                             f"{flat[name][index]:8.1f} {difference:+7.1f}{mark}")
    lines.append("")
    if misses:
        lines.append(f"VIEWCOMPARE FAIL: {len(misses)} of {compared} comparisons over {TOLERANCE_PS:.0f} ps "
                     f"or missing: " + "; ".join(misses[:8]) + ("; ..." if len(misses) > 8 else ""))
    else:
        lines.append(f"VIEWCOMPARE PASS: {compared} comparisons within {TOLERANCE_PS:.0f} ps")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
