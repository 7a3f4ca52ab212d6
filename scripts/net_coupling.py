#!/usr/bin/env python3
"""Capacitance and resistance of named nets in a SPEF file.

For each net named on the command line, prints the total capacitance of its
*D_NET line, the part to ground and the part to other nets (coupling) from its
*CAP section, the sum of its *RES section, and the nets it couples to most.
Used to compare two extractions of the same routed design.

    python3 scripts/net_coupling.py FILE.spef NET [NET ...] [--partners N]

Capacitance is printed in fF and resistance in ohm, assuming the file's units
are pF and ohm (*C_UNIT 1 PF, *R_UNIT 1 OHM); other units stop the script.
Exit 2 if the file can't be read, a unit is not the assumed one, or a named
net is not in the file.
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--partners", type=int, default=4)
    args = parser.parse_args()

    wanted = set(args.nets)
    names = {}
    found = {}
    partners = collections.defaultdict(collections.Counter)
    section = None
    current = None
    try:
        stream = open(args.spef)
    except OSError as error:
        print(f"net_coupling: ERROR {error}")
        return 2
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                print(f"net_coupling: ERROR unexpected unit: {line.strip()}")
                return 2
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                print(f"net_coupling: ERROR unexpected unit: {line.strip()}")
                return 2
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if name in wanted else None
                if current:
                    found[current] = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0,
                                      "resistance": 0.0}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                current = None
                section = None
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 3:
                found[current]["ground"] += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                other = fields[2].split(":")[0]
                other = names.get(other, other)
                found[current]["coupling"] += float(fields[3])
                partners[current][other] += float(fields[3])
            elif section == "res" and len(fields) == 4:
                found[current]["resistance"] += float(fields[3])
            elif section in ("cap", "res") and fields:
                print(f"net_coupling: ERROR unread line in {current}: {line.strip()}")
                return 2

    missing = [net for net in args.nets if net not in found]
    if missing:
        print(f"net_coupling: ERROR not in {args.spef}: {' '.join(missing)}")
        return 2
    print(f"{'net':24} {'total fF':>9} {'ground':>8} {'coupling':>9} {'share':>6} {'R ohm':>9}  largest coupling (fF)")
    for net in args.nets:
        figures = found[net]
        share = figures["coupling"] / figures["total"] if figures["total"] else 0.0
        top = ", ".join(f"{other} {value * 1000:.1f}" for other, value in
                        partners[net].most_common(args.partners))
        print(f"{net:24} {figures['total'] * 1000:9.1f} {figures['ground'] * 1000:8.1f} "
              f"{figures['coupling'] * 1000:9.1f} {share:6.0%} {figures['resistance']:9.1f}  {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
