#!/usr/bin/env python3
"""Hand-off table of clock insertion and crossing skew from flat timing.

Reads DESIGN.MODE.CORNER.csv as scripts/flat_timing.tcl writes them, for both
modes at the slow and the fast corner, and prints a reStructuredText table of
insertion delay per clock and worst skew per crossing direction. Exit 2 when a
file is missing or cannot be parsed or a parasitics file left a driver
unannotated, 1 when a limit is missed or a register is not reached by a
propagated clock, else 0.
"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")
INSERTION_LIMIT = {"clk_core": 600.0, "clk_half": 710.0, "clk_qtr": 710.0}
INSERTION_TARGET = 520.0
SKEW_LIMIT = 100.0
SKEW_TARGET = 60.0
CROSSING_LIMIT = 60.0
CROSSING_TARGET = 35.0
DIRECTIONS = (("clk_core", "clk_half"), ("clk_half", "clk_core"), ("clk_core", "clk_qtr"), ("clk_qtr", "clk_core"))
SECTIONS = {"meta", "annotation", "slack", "insertion", "crossing", "end"}


class InputError(Exception):
    pass


def read_run(path, design, mode, corner):
    if not path.is_file():
        raise InputError(f"missing {path}")
    with path.open(newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != ["section", "clock", "other", "figure", "value"]:
        raise InputError(f"{path}: no header line")
    run = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5 or row[0] not in SECTIONS:
            raise InputError(f"{path}, line {number}: no parse of {row}")
        section, clock, other, figure, value = row
        run[(section, clock, other, figure)] = value
    if ("end", "", "", "misses") not in run:
        raise InputError(f"{path}: no end line, the run stopped early")
    for key, expected in (("design", design), ("mode", mode), ("corner", corner)):
        found = run.get(("meta", "", "", key))
        if found != expected:
            raise InputError(f"{path}: {key} is {found}, expected {expected}")
    for figure in ("unannotated_drivers", "partially_unannotated_drivers"):
        count = number_of(run, path, ("annotation", "", "", figure))
        if count != 0:
            raise InputError(f"{path}: {int(count)} {figure.replace('_', ' ')}")
    return run


def number_of(run, path, key):
    if key not in run:
        raise InputError(f"{path}: no {' '.join(part for part in key if part)}")
    try:
        return float(run[key])
    except ValueError:
        raise InputError(f"{path}: no number in {key}: {run[key]!r}") from None


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder of the flat timing runs")
    parser.add_argument("--design", default="meq_top")
    parser.add_argument("--out", type=Path, help="write the table here as well")
    arguments = parser.parse_args()

    runs = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            path = arguments.folder / f"{arguments.design}.{mode}.{corner}.csv"
            runs[(mode, corner)] = (path, read_run(path, arguments.design, mode, corner))

    misses = []
    for (mode, corner), (path, run) in runs.items():
        for (section, clock, other, figure), value in run.items():
            if section == "insertion" and figure in ("without_arrival", "unclocked_registers"):
                count = number_of(run, path, (section, clock, other, figure))
                if count:
                    misses.append(f"{mode} at {dict(CORNERS)[corner]}: {count:.0f} registers "
                                  f"{'of ' + clock + ' ' if clock else ''}not reached by a propagated clock")
    rows = []
    clocks = [(clock, "func") for clock in INSERTION_LIMIT] + [("scan_clk", "shift")]
    for clock, mode in clocks:
        row = [f"``{clock}``", mode]
        registers = []
        for corner, label in CORNERS:
            path, run = runs[(mode, corner)]
            figures = [number_of(run, path, ("insertion", clock, "all", figure))
                       for figure in ("min_ps", "mean_ps", "max_ps", "spread_ps")]
            registers.append(f"{number_of(run, path, ('insertion', clock, 'all', 'registers')):.0f}")
            row += ["{:.1f} / {:.1f} / {:.1f}".format(*figures[:3]), f"{figures[3]:.1f}"]
            limit = INSERTION_LIMIT.get(clock)
            if limit is not None and figures[2] > limit:
                misses.append(f"{clock} insertion {figures[2]:.1f} ps at {label}, limit {limit:.0f} ps")
            if figures[3] > SKEW_LIMIT:
                misses.append(f"{clock} skew {figures[3]:.1f} ps at {label}, limit {SKEW_LIMIT:.0f} ps")
        row.insert(2, " / ".join(registers))
        limit = INSERTION_LIMIT.get(clock)
        row += [f"{limit:.0f} / {SKEW_LIMIT:.0f}" if limit else f"none / {SKEW_LIMIT:.0f}",
                f"{INSERTION_TARGET:.0f} / {SKEW_TARGET:.0f}" if limit else f"none / {SKEW_TARGET:.0f}"]
        rows.append(row)
    insertion = table(["Clock", "Mode", "Registers SS / FF", "SS min / mean / max", "SS skew",
                       "FF min / mean / max", "FF skew", "Limit", "Target"], rows)

    rows = []
    for launch, capture in DIRECTIONS:
        row = [f"``{launch}``", f"``{capture}``"]
        for corner, label in CORNERS:
            path, run = runs[("func", corner)]
            if ("crossing", launch, capture, "all_pairs") not in run:
                row += ["0", "no timed pair"]
                continue
            pairs = number_of(run, path, ("crossing", launch, capture, "all_pairs"))
            low = number_of(run, path, ("crossing", launch, capture, "all_min_ps"))
            high = number_of(run, path, ("crossing", launch, capture, "all_max_ps"))
            worst = number_of(run, path, ("crossing", launch, capture, "all_worst_ps"))
            row += [f"{pairs:.0f}", f"{worst:+.1f} ({low:+.1f} to {high:+.1f})"]
            if abs(worst) > CROSSING_LIMIT:
                misses.append(f"{launch} to {capture} crossing skew {worst:+.1f} ps at {label}, "
                              f"limit {CROSSING_LIMIT:.0f} ps")
        row += [f"{CROSSING_LIMIT:.0f}", f"{CROSSING_TARGET:.0f}"]
        rows.append(row)
    crossing = table(["Launch", "Capture", "SS pairs", "SS worst (range)", "FF pairs", "FF worst (range)",
                      "Limit", "Target"], rows)

    _, slow = runs[("func", "slow")]
    sources = [slow.get(("meta", "", "", key), "") for key in ("top_netlist", "top_spef", "block_netlist")]
    copies = slow.get(("meta", "", "", "block_copies"))
    text = "\n".join([
        f".. Generated by scripts/clock_table.py from the flat timing of {arguments.design}; do not edit.",
        "",
        f"Flat timing of ``{arguments.design}`` from ``{sources[0]}`` with ``{sources[1]}``"
        + (f", and ``{sources[2]}`` linked in {copies} times with its own parasitics" if copies else "")
        + ", clocks propagated, one corner a session.",
        "Insertion delay is the arrival at the register clock pins, midway between early and late,",
        "as minimum, mean and maximum in ps, over the registers counted (the SRAMs are not counted).",
        "Skew within a clock is the spread of those arrivals.",
        "The insertion limit holds the latest register.",
        "",
        insertion,
        "",
        "Skew at crossing register pairs is the capture register's clock arrival less the launch",
        "register's, in ps, over every register pair that a timed path joins; worst is the largest",
        "in magnitude.",
        "",
        crossing,
        "",
    ] + (["Limits missed:", ""] + [f"* {miss}" for miss in misses] if misses else ["No limit is missed."]) + [""])
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"clock_table: ERROR {error}", file=sys.stderr)
        sys.exit(2)
