#!/usr/bin/env python3
"""Write MANIFEST.txt for one level's hand-off views (make views).

Usage: scripts/views_manifest.py LEVEL FOLDER --source RESULTS --sdc SDC --logs LOGS

LEVEL is meq_lane or meq_top, FOLDER the views folder, RESULTS the flow's
results folder the views were taken from, SDC the constraints the Liberty
views were written with, and LOGS the folder of the Liberty sessions' logs.
Every expected file must be in FOLDER and not empty, or the script writes
nothing and exits 1. The manifest lists each file with its sha256 and what made
it, and the commit of the checkout that made them.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["meq_lane", "meq_top"])
    parser.add_argument("folder")
    parser.add_argument("--source", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--logs", required=True)
    arguments = parser.parse_args()
    level, source, sdc, logs = arguments.level, arguments.source, arguments.sdc, arguments.logs

    liberty = (f"write_timing_model in an openroad session of this corner alone (flow/common/abstract.tcl), "
               f"from 6_final.odb with {level}.spef and the built clock tree, constraints {sdc} "
               f"without set_driving_cell; session log {logs}/views_CORNER.log (empty when the session printed "
               "no message)")
    files = [
        ("6_final.odb", f"copy of {source}/6_final.odb, the final OpenROAD database"),
        (f"{level}.gds", f"copy of {source}/6_final.gds"
                         + (", the layout with the eight lanes' layout merged by the flow's GDS step"
                            if level == "meq_top" else "")),
        (f"{level}.lef", "write_abstract_lef -bloat_occupied_layers from 6_final.odb "
                         f"(flow/common/abstract.tcl, slow session; log {logs}/views_slow.log)"),
    ]
    for corner, process in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        files.append((f"{level}_{corner}.lib", f"{process}: " + liberty.replace("CORNER", corner)))
    files += [
        (f"{level}.v", f"copy of {source}/6_final.v, the final netlist"),
        (f"{level}.spef", f"copy of {source}/6_final.spef, the flow's extraction (OpenRCX) of the final "
                          "database; ASAP7 has one set of extraction rules, so this one file serves every "
                          "corner (SS, TT, FF)"),
        (f"{level}.func.sdc", f"copy of constraints/{level}.func.sdc, the func mode as signoff/{level}.toml "
                              "names it"),
        (f"{level}.shift.sdc", f"copy of constraints/{level}.shift.sdc, the shift mode as signoff/{level}.toml "
                               "names it"),
    ]

    # what the SDC copies source: a file of the project copied beside them is
    # listed, any other is named as not copied
    notes = []
    for sdc_name in (f"{level}.func.sdc", f"{level}.shift.sdc"):
        sdc_path = os.path.join(arguments.folder, sdc_name)
        if not os.path.isfile(sdc_path):
            continue
        for line in open(sdc_path):
            words = line.split()
            if len(words) != 2 or words[0] != "source":
                continue
            sourced = words[1]
            copy = os.path.basename(sourced)
            if not sourced.startswith("/") and os.path.isfile(os.path.join(arguments.folder, copy)):
                if copy not in [name for name, _ in files]:
                    files.append((copy, f"copy of {sourced}, which {sdc_name} sources by that path "
                                        "(relative to the project's root)"))
            else:
                notes.append(f"{sdc_name} sources {sourced}, which is not copied here "
                             "(it is not a file of the project)")

    missing = [name for name, _ in files
               if not os.path.isfile(os.path.join(arguments.folder, name))
               or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    if missing:
        print(f"views_manifest: ERROR missing or empty in {arguments.folder}: {' '.join(missing)}",
              file=sys.stderr)
        return 1

    commit = (git("rev-parse", "HEAD") or "unknown (git rev-parse failed)").strip()
    status = git("status", "--porcelain")
    if status is None:
        tree = "work tree state unknown (git status failed)"
    elif status.strip():
        tree = f"work tree with uncommitted changes in {len(status.splitlines())} paths"
    else:
        tree = "work tree clean"

    lines = [
        f"Hand-off views of {level}",
        f"made at commit {commit} ({tree}), {time.strftime('%Y-%m-%d %H:%M:%S %Z')}",
        f"by make views (flow/common/views.mk), from the flow's results in {source}",
        "",
        "sha256                                                            file                  made by",
    ]
    for name, made_by in files:
        digest = sha256(os.path.join(arguments.folder, name))
        lines.append(f"{digest}  {name:<20}  {made_by}")
    lines += [""] + notes + ["MANIFEST.txt itself is not listed."]
    with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views_manifest: {arguments.folder}/MANIFEST.txt, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
