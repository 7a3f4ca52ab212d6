#!/usr/bin/env python3
"""Summary of a detailed router's violation report (DRT -output_drc format).

Groups the violations by place (west or east die edge, a named row such as
the lanes' top edge, or elsewhere), layer, kind, and whether a supply net is
among the sources, and prints counts and a few examples.

    scripts/drc_summary.py REPORT [--die-width UM] [--row NAME=Y ...]

Exit 2 when the report cannot be read or holds a line that is not parsed.
"""

import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--die-width", type=float, default=None)
    parser.add_argument("--row", action="append", default=[], help="NAME=Y: violations within 0.3 um of y")
    args = parser.parse_args()
    rows = []
    for item in args.row:
        name, _, y = item.partition("=")
        rows.append((name, float(y)))
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"drc_summary: {error}", file=sys.stderr)
        return 2
    entries = []
    current = None
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            current = {"kind": text.split(":", 1)[1].strip()}
        elif text.startswith("srcs:") and current is not None:
            current["srcs"] = text.split(":", 1)[1].strip()
        elif text.startswith("bbox") and current is not None:
            match = BOX.match(text)
            if not match:
                print(f"drc_summary: line {number} not parsed: {text}", file=sys.stderr)
                return 2
            current.update(x=float(match.group(1)), y=float(match.group(2)), layer=match.group(5))
            entries.append(current)
            current = None
        else:
            print(f"drc_summary: line {number} not parsed: {text}", file=sys.stderr)
            return 2
    groups = collections.Counter()
    for entry in entries:
        place = "elsewhere"
        if entry["x"] < 2.0:
            place = "west edge"
        elif args.die_width is not None and entry["x"] > args.die_width - 2.0:
            place = "east edge"
        else:
            for name, y in rows:
                if abs(entry["y"] - y) < 0.3:
                    place = name
        supply = "supply" if re.search(r"net:(VDD|VSS)\b", entry.get("srcs", "")) else "signal only"
        groups[(place, entry["layer"], entry["kind"], supply)] += 1
    print(f"total {len(entries)}")
    for (place, layer, kind, supply), count in groups.most_common():
        print(f"{count:5d}  {place:16s} {layer:4s} {kind:24s} {supply}")
    for entry in entries[:4]:
        print(f"  e.g. {entry['kind']}: {entry.get('srcs', '')} at ({entry['x']:.3f}, {entry['y']:.3f}) on {entry['layer']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
