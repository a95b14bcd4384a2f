import concurrent.futures
import datetime
import hashlib
import math
import os
import subprocess
import sys
import textwrap
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = "scripts/vt_report.tcl"
LEVELS = ("tile", "top")
COLUMNS = ("before", "after")
MODES = ("func", "shift")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
TIMING_FIGURES = {"slow": ("setup_wns", "setup_tns", "hold_wns"), "fast": ("hold_wns",)}
POWER_FIGURES = ("slvt", "lvt", "rvt", "activity_pins", "annotated_pins", "leakage_mw", "macro_leakage_mw")
TOP_FIGURES = ("tiles", "srams", "sram_leakage_mw")
FLAVORS = (("slvt", "SLVT"), ("lvt", "LVT"), ("rvt", "RVT"))
LEVEL_TITLES = {"tile": "Tile", "top": "Top's own cells", "block": "Whole block"}

# Sign-off asks the workload for the activity of 95% of the pins.
ACTIVITY_FLOOR = 0.95


class ReportError(Exception):
    pass


def setting(name, default):
    return os.environ.get(name) or str(default)


# SETTINGS
os.chdir(REPO)
build = Path(setting("BUILD", "build"))
tile_dir = Path(setting("TILE_DIR", build / "txm_tile"))
top_dir = Path(setting("TOP_DIR", build / "txm"))
tile_views = Path(setting("TILE_VIEWS", tile_dir / "views"))
constraints = Path(setting("CONSTRAINTS", "constraints"))
work_dir = Path(setting("VT_REPORT_DIR", build / "vt-report"))
report_file = Path(setting("REPORT", "runs/vt-report.rst"))
csv_file = Path(setting("REPORT_CSV", report_file.with_suffix(".csv")))
# What built the databases, as make signoff records it in the build folder.
build_record = build / "signoff-logs"


def provenance():
    """One sentence on the build that made the databases and one on the
    checkout that writes the report."""
    commit_file = build_record / "commit"
    release_file = build_record / "release"
    if commit_file.exists():
        commit = " ".join(commit_file.read_text().split())
        release = release_file.read_text().strip() if release_file.exists() else ""
        built = (f"The databases are those of the build of commit {commit}"
                 + (f", release {release}," if release else "")
                 + f" as ``make signoff`` recorded it in ``{commit_file}``.")
    else:
        built = (f"No build commit is recorded in ``{commit_file}``, so the commit that"
                 " built the databases is not known to this report.")
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
        written = (f"The report was written in a checkout of commit {head}"
                   + (" with uncommitted changes." if dirty else "."))
    except (OSError, subprocess.CalledProcessError):
        written = "The checkout that wrote the report is not a git checkout."
    return built + " " + written
sessions_at_once = int(setting("SESSIONS", 4))
session_threads = int(setting("SESSION_THREADS", 1))
level_dirs = {"tile": tile_dir, "top": top_dir}
stages = {
    ("tile", "before"): setting("TILE_BEFORE_STAGE", "7_eco"),
    ("tile", "after"): setting("TILE_AFTER_STAGE", "8_vt"),
    ("top", "before"): setting("TOP_BEFORE_STAGE", "6_final"),
    ("top", "after"): setting("TOP_AFTER_STAGE", "7_vt"),
}
activities = {
    "tile": Path(setting("TILE_ACTIVITY", build / "signoff/txm_tile/activity/activity.tcl")),
    "top": Path(setting("TOP_ACTIVITY", build / "signoff/txm/activity/activity.tcl")),
}
designs = {"tile": "txm_tile", "top": "txm"}


def database(level, column):
    return level_dirs[level] / f"{stages[level, column]}.odb"


def extraction(level, column):
    return level_dirs[level] / f"{stages[level, column]}.spef"


def constraint_file(level, mode):
    return constraints / f"{designs[level]}_{mode}.sdc"


# INPUTS
def inputs():
    found = []
    for level in LEVELS:
        for column in COLUMNS:
            found.append((f"{level} {column}, database", database(level, column)))
            found.append((f"{level} {column}, extraction", extraction(level, column)))
        found.append((f"{level} workload activity", activities[level]))
        for name in ("common",) + MODES:
            found.append((f"{level} constraints", constraints / f"{designs[level]}_{name}.sdc"))
    for name in ("txm_tile.lef", "txm_tile_ss.lib", "txm_tile_tt.lib", "txm_tile_ff.lib"):
        found.append(("tile view for the top", tile_views / name))
    return found


def check_inputs(found):
    missing = [f"{what}: {path}" for what, path in found if not path.is_file()]
    if missing:
        raise ReportError("missing input\n  " + "\n  ".join(missing))


def file_state(path):
    stat = path.stat()
    return stat.st_size, stat.st_mtime_ns


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# SESSIONS
def session_list():
    found = []
    for level in ("top", "tile"):
        for column in COLUMNS:
            found.append((level, column, "typical", ""))
            for corner in ("slow", "fast"):
                for mode in MODES:
                    found.append((level, column, corner, mode))
    return found


def session_name(level, column, corner, mode):
    return "_".join(part for part in (level, column, CORNER_NAMES[corner].lower(), mode) if part)


def run_session(key):
    level, column, corner, mode = key
    environment = dict(os.environ, VT_LEVEL=level, VT_DB=str(database(level, column)),
                       VT_SPEF=str(extraction(level, column)), VT_CORNER=corner, VT_MODE=mode,
                       THREADS=str(session_threads), TOP_DIR=str(top_dir), TILE_VIEWS=str(tile_views))
    if corner == "typical":
        environment["VT_ACTIVITY"] = str(activities[level])
        environment["VT_WORK"] = str(work_dir / session_name(*key))
    else:
        environment["VT_SDC"] = str(constraint_file(level, mode))
    log = work_dir / f"{session_name(*key)}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(session_threads),
                                 SESSION_SCRIPT], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    if result.returncode:
        tail = "\n  ".join(text.splitlines()[-8:])
        raise ReportError(f"session {session_name(*key)} ended with status {result.returncode}, see {log}:\n  {tail}")
    figures = parse_figures(key, text, log)
    if corner == "typical":
        share = figures["annotated_pins"] / max(figures["activity_pins"], 1)
        if share < ACTIVITY_FLOOR:
            raise ReportError(f"{activities[level]} gives activity to {100 * share:.1f}% of the pins of "
                              f"{database(level, column)}, under {100 * ACTIVITY_FLOOR:.0f}%")
    return figures, seconds


def parse_figures(key, text, log):
    level, column, corner, mode = key
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "VTREPORT":
            try:
                value = float(words[2])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise ReportError(f"session {session_name(*key)} gave '{words[2]}' for {words[1]}, see {log}")
            figures[words[1]] = value
    wanted = TIMING_FIGURES.get(corner, POWER_FIGURES + (TOP_FIGURES if level == "top" else ()))
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise ReportError(f"session {session_name(*key)} gave no {', '.join(missing)}, see {log}")
    return figures


def run_sessions():
    figures = {}
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions_at_once) as pool:
        futures = {pool.submit(run_session, key): key for key in session_list()}
        try:
            for future in concurrent.futures.as_completed(futures):
                key = futures[future]
                figures[key], times[key] = future.result()
                print(f"vt-report: {session_name(*key)} done in {times[key]:.0f} s", flush=True)
        except ReportError:
            for other in futures:
                other.cancel()
            raise
    return figures, times


# FIGURES
def collect(session_figures):
    levels = {}
    for level in LEVELS:
        for column in COLUMNS:
            merged = {"database": stages[level, column]}
            merged.update(session_figures[level, column, "typical", ""])
            for mode in MODES:
                for corner in ("slow", "fast"):
                    for name, value in session_figures[level, column, corner, mode].items():
                        merged[f"{name}_{CORNER_NAMES[corner].lower()}_{mode}"] = value
            merged["cells"] = sum(merged[flavor] for flavor, _ in FLAVORS)
            if level == "top":
                srams = merged["srams"] * merged["sram_leakage_mw"]
                if abs(merged["macro_leakage_mw"] - srams) > 1e-3 * srams:
                    raise ReportError(f"report_power gives the macros of {database(level, column)} "
                                      f"{1e3 * merged['macro_leakage_mw']:.2f} uW of leakage and the SRAMs' "
                                      f"Liberty {1e3 * srams:.2f} uW")
            if merged["cells"] == 0:
                raise ReportError(f"no cells counted in {database(level, column)}")
            levels.setdefault(level, {})[column] = merged

    # The tiles' own paths are timed in the tile's sessions, and their
    # boundary through its views in the top's, so the block takes the worse
    # of the two and adds the tiles' TNS once for each tile.
    levels["block"] = {}
    for column in COLUMNS:
        tile = levels["tile"][column]
        top = levels["top"][column]
        if top["tiles"] == 0 or top["srams"] == 0:
            raise ReportError(f"{database('top', column)} holds {top['tiles']:.0f} tiles and {top['srams']:.0f} SRAMs")
        block = {"database": f"{tile['database']} + {top['database']}", "tiles": top["tiles"], "srams": top["srams"]}
        for name in ("slvt", "lvt", "rvt", "cells"):
            block[name] = top["tiles"] * tile[name] + top[name]
        block["leakage_tiles_mw"] = top["tiles"] * tile["leakage_mw"]
        block["leakage_top_mw"] = top["leakage_mw"]
        block["leakage_srams_mw"] = top["srams"] * top["sram_leakage_mw"]
        block["leakage_mw"] = block["leakage_tiles_mw"] + block["leakage_top_mw"] + block["leakage_srams_mw"]
        for mode in MODES:
            for name in (f"setup_wns_ss_{mode}", f"hold_wns_ss_{mode}", f"hold_wns_ff_{mode}"):
                block[name] = min(tile[name], top[name])
            name = f"setup_tns_ss_{mode}"
            block[name] = top[name] + top["tiles"] * tile[name]
        levels["block"][column] = block
    return levels


# TABLES
def count_share(figures, flavor):
    return f"{figures[flavor]:,.0f} ({100 * figures[flavor] / figures['cells']:.1f}%)"


def slack(value):
    return f"{value:+,.1f}" if value else "0"


def microwatts(value):
    return f"{1e3 * value:,.2f}"


def table_rows(level, columns):
    rows = [("Database", *(figures["database"] for figures in columns))]
    if level == "block":
        rows.append(("Tiles / SRAMs", *(f"{figures['tiles']:.0f} / {figures['srams']:.0f}" for figures in columns)))
    rows.append(("Cells", *(f"{figures['cells']:,.0f}" for figures in columns)))
    for flavor, title in FLAVORS:
        rows.append((title, *(count_share(figures, flavor) for figures in columns)))
    if level == "block":
        tiles, srams = columns[0]["tiles"], columns[0]["srams"]
        rows.append((f"Leakage at TT, {tiles:.0f} tiles (uW)",
                     *(microwatts(figures["leakage_tiles_mw"]) for figures in columns)))
        rows.append(("Leakage at TT, top's own cells (uW)",
                     *(microwatts(figures["leakage_top_mw"]) for figures in columns)))
        rows.append((f"Leakage at TT, {srams:.0f} SRAMs (uW)",
                     *(microwatts(figures["leakage_srams_mw"]) for figures in columns)))
    rows.append(("Leakage at TT (uW)", *(microwatts(figures["leakage_mw"]) for figures in columns)))
    for mode in MODES:
        rows.append((f"Setup WNS at SS, {mode} (ps)", *(slack(figures[f"setup_wns_ss_{mode}"]) for figures in columns)))
        rows.append((f"Setup TNS at SS, {mode} (ps)", *(slack(figures[f"setup_tns_ss_{mode}"]) for figures in columns)))
        rows.append((f"Hold WNS at SS, {mode} (ps)", *(slack(figures[f"hold_wns_ss_{mode}"]) for figures in columns)))
        rows.append((f"Hold WNS at FF, {mode} (ps)", *(slack(figures[f"hold_wns_ff_{mode}"]) for figures in columns)))
    return rows


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def csv_rows(levels):
    rows = [("level", "figure", "unit", "before", "after")]
    names = [("database", "", str), ("cells", "", "{:.0f}".format)]
    for flavor, _ in FLAVORS:
        names.append((flavor, "", "{:.0f}".format))
    for flavor, _ in FLAVORS:
        names.append((f"{flavor}_share", "%", "{:.2f}".format))
    names.append(("leakage_tt", "uW", "{:.4f}".format))
    for mode in MODES:
        for name in ("setup_wns_ss", "setup_tns_ss", "hold_wns_ss", "hold_wns_ff"):
            names.append((f"{name}_{mode}", "ps", "{:.3f}".format))
    for level in LEVELS + ("block",):
        values = {}
        for column in COLUMNS:
            figures = dict(levels[level][column])
            figures["leakage_tt"] = 1e3 * figures["leakage_mw"]
            for flavor, _ in FLAVORS:
                figures[f"{flavor}_share"] = 100 * figures[flavor] / figures["cells"]
            values[column] = figures
        for name, unit, form in names:
            rows.append((level, name, unit, *(form(values[column][name]) for column in COLUMNS)))
        if level == "block":
            for name in ("tiles", "srams"):
                rows.append((level, name, "", *(f"{values[column][name]:.0f}" for column in COLUMNS)))
            for name in ("leakage_tiles", "leakage_top", "leakage_srams"):
                rows.append((level, f"{name}_tt", "uW",
                             *(f"{1e3 * values[column][f'{name}_mw']:.4f}" for column in COLUMNS)))
    return rows


# REPORT
def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def coverage(columns):
    return min(100 * figures["annotated_pins"] / figures["activity_pins"] for figures in columns.values())


def write_report(found, levels, hashes, times, seconds):
    top = levels["top"]["after"]
    rows = []
    for what, path in found:
        stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        rows.append((what, str(path), hashes[path], stamp.strftime("%Y-%m-%d %H:%M UTC")))
    lines = [
        "Vt report: tile and top before and after Vt recovery",
        "=====================================================", "",
        paragraph(f"""Written by ``scripts/vt_report.py`` (``make vt-report``), with its
            figures in ``{csv_file.name}`` beside it. Do not edit it by hand; run the target
            again. {provenance()}"""), "",
        "Inputs", "------", "",
        simple_table(("Input", "File", "sha256", "Written"), rows), "",
        paragraph("""Every figure of a column comes from that column's database, each corner
            and mode in an openroad session of its own. The timing sessions read the
            database, its extraction and then the mode's constraints, as sign-off's do.
            The top's sessions read the tile's timing views above for every tile, in
            both columns alike."""), "",
        paragraph(f"""Leakage is ``report_power``'s at TT under the activity of sign-off's
            workload run, set pin by pin from the activity files above. The leakage
            session reads no constraints, since an SDC clock would replace that
            activity on the clock pins, and reads the macros' views with their clock
            arcs made combinational, as sign-off's power check does. It reached
            {coverage(levels['tile']):.1f}% of the tile's pins and {coverage(levels['top']):.1f}% of the
            top's, in the column where it reached fewer."""), "",
        paragraph("""Cell counts leave out taps, fillers, decaps and macros. They are
            taken by ``vt_mix_counts`` in ``scripts/vt_mix.tcl``, which also counts the
            hand-off Vt table."""), "",
        paragraph(f"""The whole block is {top['tiles']:.0f} tiles, the top's own cells and
            {top['srams']:.0f} SRAMs. Its leakage takes the tile's {top['tiles']:.0f} times and the
            SRAM's Liberty figure ({microwatts(top['sram_leakage_mw'])} uW) {top['srams']:.0f} times.
            Its WNS is the worse of tile and top, and its TNS the top's plus the tile's
            for each tile."""), ""]

    for level in LEVELS + ("block",):
        columns = [levels[level][column] for column in COLUMNS]
        title = LEVEL_TITLES[level]
        lines += [title, "-" * len(title), "",
                  simple_table(("Figure", "Before", "After"), table_rows(level, columns)), ""]

    slowest = max(times, key=times.get)
    threads = f"{session_threads} thread{'s' if session_threads > 1 else ''}"
    lines += [paragraph(f"""The {len(times)} sessions ran {sessions_at_once} at a time on {threads}
        each and took {seconds / 60:.1f} min in all, the longest ({session_name(*slowest)})
        {times[slowest]:.0f} s."""), ""]
    report_file.parent.mkdir(parents=True, exist_ok=True)
    report_file.write_text("\n".join(lines))
    with open(csv_file, "w") as handle:
        for row in csv_rows(levels):
            handle.write(",".join(row) + "\n")


def main():
    start = time.monotonic()
    found = inputs()
    check_inputs(found)
    work_dir.mkdir(parents=True, exist_ok=True)
    states = {path: file_state(path) for _, path in found}
    hashes = {path: short_hash(path) for _, path in found}
    figures, times = run_sessions()

    # Other runs rebuild these folders. A file rewritten while the sessions
    # read it would mix two databases in one column, so the report stops.
    changed = [str(path) for path, state in states.items() if not path.is_file() or file_state(path) != state]
    if changed:
        raise ReportError("inputs changed while the report ran: " + ", ".join(changed))
    levels = collect(figures)
    write_report(found, levels, hashes, times, time.monotonic() - start)
    print(f"vt-report: wrote {report_file} and {csv_file}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"vt-report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
