#!/usr/bin/env python3
"""Run one flow stage when what it reads has changed, judged by content.

Usage (from the checkout's root, called by make):

    scripts/stage.py STAMP [--inputs FILE...] [--vars NAME=VALUE...]
                     [--outputs FILE...] -- COMMAND [ARG...]

STAMP is a text file beside the stage's results. It holds the sha256 of every
input file, the variables, the command line, the variables given on make's
command line (from MAKEFLAGS, less those named in --vars and in the
environment variable STAGE_FREE_VARS), and the sha256 of every output as the
stage wrote it. The stage runs when the stamp is missing, when any of these
differ, when an output is missing, or when an output no longer has the content
that the stage wrote (another command wrote over it). The old stamp is removed
before the command starts, and the new one is written only after the command
exits 0 and every output exists, so a stage that failed or was stopped runs
again. File dates play no part.

A single COMMAND word runs with bash -o pipefail -c; several run as they are.
Under make -n (an "n" among MAKEFLAGS' letters) the stage prints whether it
would run and why, and runs and writes nothing.

Exit status: that of the command when it runs; 0 when the stage is up to date;
2 when an input is missing, an output is missing after the command, or another
process holds the stage's lock.
"""

import fcntl
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time


def usage(message):
    print(f"stage: {message}", file=sys.stderr)
    print(__doc__.split("\n\n")[1], file=sys.stderr)
    sys.exit(2)


def parse(argv):
    if "--" not in argv:
        usage("no '--' before the command")
    split = argv.index("--")
    options, command = argv[:split], argv[split + 1:]
    if not options or options[0].startswith("--"):
        usage("the first argument is the stamp file")
    if not command:
        usage("no command after '--'")
    stamp = options[0]
    lists = {"--inputs": [], "--vars": [], "--outputs": []}
    current = None
    for word in options[1:]:
        if word in lists:
            current = lists[word]
        elif current is None:
            usage(f"unexpected argument '{word}'")
        else:
            current.append(word)
    for var in lists["--vars"]:
        if "=" not in var:
            usage(f"variable '{var}' has no '='")
    return stamp, lists["--inputs"], lists["--vars"], lists["--outputs"], command


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def make_flags():
    """make's single-letter flags and its command-line variables, from MAKEFLAGS."""
    words = shlex.split(os.environ.get("MAKEFLAGS", ""))
    letters = words[0] if words and not words[0].startswith("-") else ""
    overrides = words[words.index("--") + 1:] if "--" in words else []
    return letters, overrides


def relative(text):
    """The command with the checkout's own path left out, so that a checkout
    of the same commit elsewhere reads the same."""
    root = os.getcwd().rstrip("/") + "/"
    return text.replace(root, "")


def wanted(inputs, variables, command):
    """The lines of the stamp that describe what the stage reads, in order."""
    lines = []
    text = command[0] if len(command) == 1 else shlex.join(command)
    # make passes a recipe's continued lines on with their backslashes
    text = " ".join(re.sub(r"\\\n\s*", " ", text).split())
    lines.append(f"command {relative(text)}")
    named = set()
    for var in variables:
        name, value = var.split("=", 1)
        named.add(name)
        lines.append(f"var {name}={value}")
    free = set(os.environ.get("STAGE_FREE_VARS", "").split())
    _, overrides = make_flags()
    for item in sorted(overrides):
        name = item.split("=", 1)[0]
        if name not in named and name not in free:
            lines.append(f"override {item}")
    for path in inputs:
        lines.append(f"input {sha256(path)} {path}")
    return lines


def read_stamp(path):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    except FileNotFoundError:
        return None, {}
    described = [line for line in lines if not line.startswith("output ")]
    outputs = {}
    for line in lines:
        if line.startswith("output "):
            _, digest, name = (line.split(" ", 2) + ["", ""])[:3]
            outputs[name] = digest
    return described, outputs


def differences(old, new):
    """Readable reasons why the stamp's description differs from the new one."""
    def keyed(lines):
        table = {}
        for line in lines:
            kind, _, rest = line.partition(" ")
            if kind == "input":
                digest, _, name = rest.partition(" ")
                table[("input", name)] = digest
            elif kind in ("var", "override"):
                name, _, value = rest.partition("=")
                table[(kind, name)] = value
            else:
                table[(kind, "")] = rest
        return table

    before, after = keyed(old), keyed(new)
    reasons = []
    for key in after:
        kind, name = key
        label = f"{kind} {name}".strip()
        if key not in before:
            reasons.append(f"new {label}")
        elif before[key] != after[key]:
            reasons.append(f"changed {label}")
    for key in before:
        if key not in after:
            reasons.append(f"dropped {' '.join(key).strip()}")
    if not reasons and old != new:
        reasons.append("order of inputs changed")
    return reasons


def main():
    stamp, inputs, variables, outputs, command = parse(sys.argv[1:])
    name = os.path.basename(stamp).removesuffix(".stamp")
    letters, _ = make_flags()
    dry_run = "n" in letters

    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing and dry_run:
        print(f"stage {name}: would run once an earlier stage has made: {' '.join(missing)}")
        return 0
    if missing:
        for path in missing:
            print(f"stage {name}: ERROR input missing: {path}", file=sys.stderr)
        return 2

    if not dry_run:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        lock = open(stamp + ".lock", "w")
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"stage {name}: ERROR another process runs this stage ({stamp}.lock)", file=sys.stderr)
            return 2

    described = wanted(inputs, variables, command)
    old, old_outputs = read_stamp(stamp)
    if old is None:
        reasons = ["no stamp"]
    else:
        reasons = differences(old, described)
    for path in outputs:
        if not os.path.isfile(path):
            reasons.append(f"output missing: {path}")
        elif old is not None and not reasons:
            if old_outputs.get(path) != sha256(path):
                reasons.append(f"output changed since the stage wrote it: {path}")

    if not reasons:
        print(f"stage {name}: up to date ({stamp})")
        return 0
    shown = "; ".join(reasons[:12]) + ("; ..." if len(reasons) > 12 else "")
    if dry_run:
        print(f"stage {name}: would run: {shown}")
        return 0

    print(f"stage {name}: runs: {shown}", flush=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    if len(command) == 1:
        status = subprocess.call(["bash", "-o", "pipefail", "-c", command[0]])
    else:
        status = subprocess.call(command)
    minutes = (time.time() - start) / 60
    if status != 0:
        print(f"stage {name}: FAILED with exit {status} after {minutes:.1f} min; no stamp written",
              file=sys.stderr)
        return status
    absent = [path for path in outputs if not os.path.isfile(path)]
    if absent:
        for path in absent:
            print(f"stage {name}: ERROR output missing after the command: {path}", file=sys.stderr)
        return 2

    # the inputs are hashed again: a stage must not change what it reads
    after = wanted(inputs, variables, command)
    if after != described:
        print(f"stage {name}: ERROR inputs changed while the stage ran: {'; '.join(differences(described, after))}",
              file=sys.stderr)
        return 2
    lines = [f"# stage {name}, written by scripts/stage.py after the command exited 0 "
             f"({minutes:.1f} min, {time.strftime('%Y-%m-%d %H:%M:%S')})"]
    lines += described
    lines += [f"output {sha256(path)} {path}" for path in outputs]
    temporary = stamp + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, stamp)
    print(f"stage {name}: done after {minutes:.1f} min ({stamp})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
