#!/usr/bin/env python3
"""Sets the chip's reading of txm through its hand-off views beside flat
timing of the block, port class by port class, and fails where they part.

    handoff_compare.py OUT.rpt CORNER:CHIP_ROWS:REFERENCE_ROWS ...

Each ROWS file comes from scripts/handoff_compare.tcl: a comment line naming
its reading and corner, then one line a context and class, tab-separated:
context, its clk slew/input slew/load, class, worst setup slack, worst hold
slack (ps, or NA where no path was found) and the worst paths' ends. The
chip reads txm with its AXI4-Lite master on clk or on its own register clock
(reg_clk), and each chip reading is set beside flat timing or, for reg_clk,
beside the chip's reading on clk. Setup and hold are compared at every
corner given, one table for each pair of readings. A row that one reading
has and the other has not, a slack that is NA, or two slacks more than the
tolerance apart, fails.
"""
import sys

TOLERANCE_PS = 5.0

# Header line and column
READINGS = {
    "flat": ("# flat reading, {corner} corner", "Flat"),
    "chip": ("# chip reading, {corner} corner", "Chip"),
    "reg_clk": ("# chip reading, {corner} corner, master on reg_clk", "Reg clk"),
}
PAIRS = {
    ("chip", "flat"): "The chip's master on clk, against flat timing",
    ("reg_clk", "flat"): "The chip's master on reg_clk, against flat timing",
    ("reg_clk", "chip"): "The chip's master on reg_clk, against its master on clk",
}


def read_rows(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} cannot be read ({error.strerror})")
    readings = [reading for reading, (header, _) in READINGS.items()
                if lines and lines[0] == header.format(corner=corner)]
    if not readings:
        raise SystemExit(f"HANDOFFCOMPARE FAIL: {path} is no reading at {corner}")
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
    return readings[0], rows


def slack_text(value):
    return "NA" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report = sys.argv[1]

    # READINGS
    tables = {}
    for spec in sys.argv[2:]:
        fields = spec.split(":")
        if len(fields) != 3:
            raise SystemExit(f"HANDOFFCOMPARE FAIL: {spec!r} is not CORNER:CHIP_ROWS:REFERENCE_ROWS")
        corner, chip_path, reference_path = fields
        chip_reading, chip = read_rows(chip_path, corner)
        reference_reading, reference = read_rows(reference_path, corner)
        pair = (chip_reading, reference_reading)
        if pair not in PAIRS:
            raise SystemExit(f"HANDOFFCOMPARE FAIL: {chip_path} and {reference_path} are the {chip_reading} "
                             f"and {reference_reading} readings, which are not compared")
        tables.setdefault(pair, []).append((corner, chip, reference))

    # TABLES
    lines = [f"Hand-off views: the chip's readings through the views against flat timing of txm "
             f"(slack in ps; difference = chip - reference; tolerance {TOLERANCE_PS:.0f} ps)",
             "Context: clk slew ps / input slew ps / output load fF"]
    misses = []
    compared = 0
    for pair in [pair for pair in PAIRS if pair in tables]:
        chip_reading, reference_reading = pair
        chip_column = READINGS[chip_reading][1]
        reference_column = READINGS[reference_reading][1]
        prefix = "" if pair == ("chip", "flat") else f"{chip_reading} against {reference_reading}: "
        lines += ["", PAIRS[pair]]
        lines.append(f"{'Corner':6} {'Context':12} {'Check':5} {'Class':28} {chip_column:>8} "
                     f"{reference_column:>8} {'Diff':>7}")
        for corner, chip, reference in tables[pair]:
            for key in sorted(set(chip) ^ set(reference)):
                only = chip_reading if key in chip else reference_reading
                misses.append(f"{prefix}{corner} context {key[0]} {key[1]}: in the {only} reading only")
            for key in [key for key in reference if key in chip]:
                context, name = key
                point = f"{context} {reference[key][0]}"
                if chip[key][0] != reference[key][0]:
                    misses.append(f"{prefix}{corner} context {context}: the readings ran at {chip[key][0]} "
                                  f"and {reference[key][0]}")
                for check, index in (("setup", 1), ("hold", 2)):
                    chip_slack = chip[key][index]
                    reference_slack = reference[key][index]
                    compared += 1
                    if chip_slack is None or reference_slack is None:
                        empty = chip_reading if chip_slack is None else reference_reading
                        misses.append(f"{prefix}{corner} {check} {name} ({context}): no path in the {empty} reading")
                        lines.append(f"{corner:6} {point:12} {check:5} {name:28} {slack_text(chip_slack):>8} "
                                     f"{slack_text(reference_slack):>8} {'':>7}  missing")
                        continue
                    difference = chip_slack - reference_slack
                    mark = ""
                    if abs(difference) > TOLERANCE_PS:
                        mark = "  over"
                        misses.append(f"{prefix}{corner} {check} {name} ({context}): {difference:+.1f} ps")
                    lines.append(f"{corner:6} {point:12} {check:5} {name:28} {chip_slack:8.1f} "
                                 f"{reference_slack:8.1f} {difference:+7.1f}{mark}")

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
