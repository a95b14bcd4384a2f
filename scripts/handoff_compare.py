#!/usr/bin/env python3
"""Sets the chip's reading of txm through its hand-off views beside flat
timing of the block, port class by port class, and fails where they part.

    handoff_compare.py OUT.rpt CORNER:CHIP_ROWS:FLAT_ROWS ...

Each ROWS file comes from scripts/handoff_compare.tcl: a comment line naming
its reading and corner, then one line a context and class, tab-separated:
context, its clk slew/input slew/load, class, worst setup slack, worst hold
slack (ps, or NA where no path was found) and the worst paths' ends. Setup
and hold are compared at every corner given. A row that one reading has and
the other has not, a slack that is NA, or two slacks more than the
tolerance apart, fails.
"""
import sys

TOLERANCE_PS = 5.0


def read_rows(path, reading, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} cannot be read ({error.strerror})")
    if not lines or lines[0] != f"# {reading} reading, {corner} corner":
        raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} is not the {reading} reading at {corner}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} line {number} cannot be read: {line!r}")
        context, point, name, setup, hold, ends = fields
        key = (context, name)
        if key in rows:
            raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} holds context {context} {name} twice")
        slacks = []
        for value in (setup, hold):
            if value == "NA":
                slacks.append(None)
                continue
            try:
                slacks.append(float(value))
            except ValueError:
                raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} line {number} cannot be read: {line!r}")
        rows[key] = (point, slacks[0], slacks[1], ends)
    if not rows:
        raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} holds no class")
    return rows


def slack_text(value):
    return "NA" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report = sys.argv[1]
    lines = [f"Hand-off views: the chip's reading through the views against flat timing of txm "
             f"(slack in ps; difference = chip - flat; tolerance {TOLERANCE_PS:.0f} ps)",
             "Context: clk slew ps / input slew ps / output load fF", ""]
    lines.append(f"{'Corner':6} {'Context':12} {'Check':5} {'Class':28} {'Chip':>8} {'Flat':>8} {'Diff':>7}")
    misses = []
    compared = 0
    for spec in sys.argv[2:]:
        corner, chip_path, flat_path = spec.split(":")
        chip = read_rows(chip_path, "chip", corner)
        flat = read_rows(flat_path, "flat", corner)
        for key in sorted(set(chip) ^ set(flat)):
            misses.append(f"{corner} context {key[0]} {key[1]}: in the {'chip' if key in chip else 'flat'} reading only")
        for key in [key for key in flat if key in chip]:
            context, name = key
            point = f"{context} {flat[key][0]}"
            if chip[key][0] != flat[key][0]:
                misses.append(f"{corner} context {context}: the readings ran at {chip[key][0]} and {flat[key][0]}")
            for check, index in (("setup", 1), ("hold", 2)):
                chip_slack = chip[key][index]
                flat_slack = flat[key][index]
                compared += 1
                if chip_slack is None or flat_slack is None:
                    misses.append(f"{corner} {check} {name} ({context}): no path in the "
                                  f"{'chip' if chip_slack is None else 'flat'} reading")
                    lines.append(f"{corner:6} {point:12} {check:5} {name:28} {slack_text(chip_slack):>8} "
                                 f"{slack_text(flat_slack):>8} {'':>7}  missing")
                    continue
                difference = chip_slack - flat_slack
                mark = ""
                if abs(difference) > TOLERANCE_PS:
                    mark = "  over"
                    misses.append(f"{corner} {check} {name} ({context}): {difference:+.1f} ps")
                lines.append(f"{corner:6} {point:12} {check:5} {name:28} {chip_slack:8.1f} "
                             f"{flat_slack:8.1f} {difference:+7.1f}{mark}")
    lines.append("")
    if misses:
        lines.append(f"HANDOFFCOMPARE FAIL: {len(misses)} of {compared} comparisons over {TOLERANCE_PS:.0f} ps "
                     f"or missing: " + "; ".join(misses[:8]) + ("; ..." if len(misses) > 8 else ""))
    else:
        lines.append(f"HANDOFFCOMPARE PASS: {compared} comparisons within {TOLERANCE_PS:.0f} ps")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
