#!/usr/bin/env python3
"""Scan chain flush test of a gate-level netlist, simulated in Icarus Verilog.

Usage:
  scripts/scan_flush.py meq_lane LANE_NETLIST [--out DIR]
  scripts/scan_flush.py meq_top TOP_NETLIST --lane LANE_NETLIST [--out DIR]

The netlists are Verilog as OpenROAD's write_verilog writes them (6_final.v,
or a netlist written from 3_place.odb). At the top the lanes are instances of
meq_lane, taken from the lane's own netlist, and the SRAMs come from
tb/fakeram_256x64.sv. The kit's cell models are read from
/opt/orfs/flow/platforms/asap7/verilog/stdcell at run time; the LVT and SLVT
names are made from the RVT models in the work folder (default
build/scanflush/LEVEL), where every flip-flop and latch output is given a
10 ps delay, so that the zero-delay clock tree cannot let a bit run through
two flip-flops on one edge.

Chains (4 in the lane, 36 at the top) are first traced in the netlist, from
scan_in[i] through buffers, inverters and lockup latches, flip-flop by
flip-flop through SI and QN, and at the top through the lane's own chain,
to scan_out[i]; this gives each chain's length and inversion parity (every
SDFH flip-flop inverts). The bench (tb/scan_flush_tb.sv) then holds
scan_mode and scan_en at 1, clocks the scan clock at 100 MHz (scan_clk at
the top; at the lane the one clock of the shift constraints drives clk_core,
clk_half and clk_qtr) and shifts into every chain a walking one, a walking
zero and 64 random bits, followed by random fill. Every flip-flop starts
unknown, so the first known bit at scan_out measures the length again. A
chain passes when the traced and the measured length agree, the chain is not
empty, and scan_out equals scan_in delayed by that length and inverted when
the parity is odd, over the whole pattern. The script prints one line per
chain (length, parity, last flip-flop, PASS or FAIL), fails when a scan
flip-flop of the level or of a lane instance is on no chain, reports where each reset
synchronizer first stage (u_rst_*.meta_q) and each clock-generator flip-flop
(u_clkgen) stands in its chain, and "SCAN FLUSH PASS" or "SCAN FLUSH FAIL".
It exits 0 only on PASS; a netlist that cannot be read, a missing tool or
model, an empty or broken chain or a wrong chain count fail.

Failing cases, run once on a lane netlist written from 3_4_place_resized.odb
(copies under build/scanflush/broken/, made by editing one pin connection):
  meq_lane_se.v, the SE pin of u_cfg/gain[9] (chain 2, position 101 of 239)
  tied to 1'b0. The trace still passes; the simulation printed
      2     239        -    odd       0  FAIL   u_cfg/wdata_q[16]$_DFF_P_
        chain 2: scan_out never known
        chain 2: 934 of 934 bits differ from the pattern, first at cycle 239
    and SCAN FLUSH FAIL, exit 1.
  meq_lane.v, the SI pin of u_mimo/line[3] moved from the QN of
  u_xfir/out_valid to the QN of the flip-flop before it (chain 1, position
  501). It printed
      1     500     1012   even       0  FAIL   u_mimo/line[9]$_SDFFE_PN0P_
        chain 1: after u_mimo/line[9]$_SDFFE_PN0P_ the chain reaches flop
        u_mimo/line[3]$_SDFFE_PN0P_, flop u_xfir/out_valid$_SDFF_PN0_
    and "513 scan flip-flops on no chain", SCAN FLUSH FAIL, exit 1.
"""

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
CELL_DIR = PLATFORM / "verilog" / "stdcell"
CHAINS = {"meq_lane": 4, "meq_top": 36}
LANE_CHAINS = 4
SCAN_PERIOD_NS = 10
SYNC_FIRST = ("*u_rst_*meta_q*",)
CLOCK_GENERATOR = ("*u_clkgen*",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


# ---- netlist reading


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize_reference(text):
    """Bits of a connection expression, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation {text[:60]}")
        bits = []
        for part in split_top_level(text[1:-1]):
            bits.extend(tokenize_reference(part))
        return bits
    return [text]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def expand(self, reference):
        """One reference (name, name[i], name[a:b]) as a list of bit names, MSB first."""
        reference = reference.strip()
        if reference.startswith("\\"):
            return [reference[1:].strip()]
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", reference) or re.fullmatch(r"\d+", reference):
            width, value = constant_bits(reference)
            return [f"1'b{bit}" for bit in value]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", reference)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", reference)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if reference in self.vectors:
            high, low = self.vectors[reference]
            step = -1 if high >= low else 1
            return [f"{reference}[{index}]" for index in range(high, low + step, step)]
        if re.fullmatch(r"[A-Za-z_][\w$]*", reference):
            return [reference]
        raise NetlistError(f"{self.name}: unparsed reference {reference[:60]}")


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        return 32, format(value, "032b")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    return width, bits.rjust(width, "0")[-width:]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = strip_comments(text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1).lstrip("\\"))
        body = match.group(3)
        statements = split_statements(body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                                   statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                names = [name.strip().lstrip("\\").strip() for name in declaration.group(4).split(",")]
                for name in names:
                    if not name:
                        continue
                    if declaration.group(2) is not None:
                        module.vectors[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                left = []
                for part in tokenize_reference(assign.group(1)):
                    left.extend(module.expand(part))
                right = []
                for part in tokenize_reference(assign.group(2)):
                    right.extend(module.expand(part))
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign widths differ: {statement[:80]}")
                module.assigns.extend(zip(left, right))
                continue
            instance = re.match(r"(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise NetlistError(f"{module.name}: unparsed statement {statement[:80]}")
            cell = instance.group(1).lstrip("\\")
            name = instance.group(2).lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
                start = pin.end()
                depth = 1
                end = start
                while depth:
                    if instance.group(3)[end] == "(":
                        depth += 1
                    elif instance.group(3)[end] == ")":
                        depth -= 1
                    end += 1
                expression = instance.group(3)[start:end - 1]
                bits = []
                for part in tokenize_reference(expression):
                    bits.extend(module.expand(part))
                pins[pin.group(1)] = bits
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def split_statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


# ---- chain tracing


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.parity = 0
        self.error = ""

    @property
    def length(self):
        return len(self.flops)


def pin_direction(cell, pin, macros):
    if cell in macros:
        return macros[cell].ports.get(pin, "input")
    if cell.startswith("fakeram"):
        return "output" if pin == "rd_out" else "input"
    return "output" if pin in OUTPUT_PINS else "input"


def trace(module, chain_count, macros, lane_chains):
    """Chains of one module, from scan_in[i] to scan_out[i]."""
    loads = {}
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            direction = pin_direction(cell, pin, macros)
            for position, bit in enumerate(reversed(bits)):
                entry = (cell, name, pin, position, pins)
                if direction == "output":
                    drivers[bit] = entry
                else:
                    loads.setdefault(bit, []).append(entry)
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)

    def targets(start):
        """Scan destinations reached from a net through buffers and inverters."""
        found = []
        seen = set()
        pending = [(start, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for alias in aliases.get(net, []):
                pending.append((alias, parity))
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and module.ports.get("scan_out") == "output":
                found.append(("port", int(match.group(1)), parity, None))
            for cell, name, pin, position, pins in loads.get(net, []):
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, parity, pins))
                elif re.match(r"DLL|DHL", cell) and pin == "D":
                    found.append(("latch", name, parity, pins))
                elif cell in macros and pin == "scan_in":
                    found.append(("macro", name, parity, (cell, position, pins)))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((pins["Y"][0], parity))
                elif re.match(r"INV", cell) and pin == "A":
                    pending.append((pins["Y"][0], parity ^ 1))
        return found

    chains = []
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            reached = targets(net)
            if len(reached) != 1:
                where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                described = ", ".join(f"{kind} {name}" for kind, name, _, _ in reached) or "nothing"
                chain.error = f"after {where} the chain reaches {described}"
                break
            kind, name, parity, pins = reached[0]
            chain.parity ^= parity
            if kind == "port":
                if name != index:
                    chain.error = f"ends at scan_out[{name}], not scan_out[{index}]"
                break
            if name in visited:
                chain.error = f"loops at {name}"
                break
            visited.add(name)
            if kind == "flop":
                chain.flops.append(name)
                chain.parity ^= 1
                net = pins["QN"][0]
            elif kind == "latch":
                chain.latches.append(name)
                net = pins["Q"][0]
            else:
                cell, position, macro_pins = pins
                inner = lane_chains[position]
                if inner.error:
                    chain.error = f"lane chain {position} of {name}: {inner.error}"
                    break
                chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
                chain.latches.extend(f"{name}/{latch}" for latch in inner.latches)
                chain.parity ^= inner.parity
                outputs = list(reversed(macro_pins["scan_out"]))
                net = outputs[position]
        if not chain.error and not chain.flops:
            chain.error = "empty chain"
    return chains


# ---- cell models


def write_cell_models(path):
    """The kit's RVT models under their R, L and SL names; sequential outputs 10 ps late."""
    sources = sorted(CELL_DIR.glob("asap7sc7p5t_*_RVT_*.v")) + [CELL_DIR / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        raise NetlistError(f"kit cell models missing in {CELL_DIR}")
    output = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            if count < 20:
                raise NetlistError(f"{source.name}: sequential outputs not found")
        for threshold in ("R", "L", "SL"):
            renamed = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + threshold, text)
            output.append(f"// from {source}, cells renamed to _ASAP7_75t_{threshold}\n")
            output.append(renamed)
    Path(path).write_text("".join(output))


# ---- patterns


def patterns(chains_count, cycles, pattern_length, seed):
    streams = []
    for index in range(chains_count):
        generator = random.Random(seed + index)
        walking_one = []
        for gap in range(1, 9):
            walking_one += [1] + [0] * gap
        walking_zero = [1 - bit for bit in walking_one]
        stream = walking_one + walking_zero + [generator.randint(0, 1) for _ in range(64)]
        stream = stream[:pattern_length]
        stream += [generator.randint(0, 1) for _ in range(cycles - len(stream))]
        streams.append(stream)
    return streams


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("--lane", help="the lane's netlist, for meq_top")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)
    out = Path(arguments.out or f"build/scanflush/{arguments.level}")

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if arguments.level == "meq_top" and not arguments.lane:
        fail("meq_top needs --lane LANE_NETLIST")

    # netlists and chains
    try:
        modules = read_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise NetlistError(f"no module {arguments.level} in {arguments.netlist}")
        top = modules[arguments.level]
        macros = {}
        lane_chains = None
        if arguments.level == "meq_top":
            lane_modules = read_netlist(arguments.lane)
            if "meq_lane" not in lane_modules:
                raise NetlistError(f"no module meq_lane in {arguments.lane}")
            lane = lane_modules["meq_lane"]
            macros["meq_lane"] = lane
            lane_chains = trace(lane, LANE_CHAINS, {}, None)
        for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            if port not in top.ports:
                raise NetlistError(f"{arguments.level} has no port {port}")
        width = abs(top.vectors.get("scan_in", (0, 0))[0] - top.vectors.get("scan_in", (0, 0))[1]) + 1
        if width != CHAINS[arguments.level]:
            raise NetlistError(f"scan_in has {width} bits, expected {CHAINS[arguments.level]}")
        chains = trace(top, CHAINS[arguments.level], macros, lane_chains)
    except NetlistError as error:
        fail(str(error))

    flops = sum(1 for cell, _, _ in top.instances if cell.startswith("SDFH"))
    print(f"scan_flush: {arguments.level} from {arguments.netlist}: {len(top.instances)} instances, "
          f"{flops} scan flip-flops of its own")
    if arguments.level == "meq_top":
        lanes = sum(1 for cell, _, _ in top.instances if cell == "meq_lane")
        print(f"scan_flush: {lanes} lane instances, lane chains {[chain.length for chain in lane_chains]}")

    # bench inputs
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    try:
        write_cell_models(out / "cells.v")
    except NetlistError as error:
        fail(str(error))
    longest = max(chain.length for chain in chains)
    pattern_length = 2 * 44 + 64
    cycles = longest + pattern_length + 8
    streams = patterns(len(chains), cycles, pattern_length, arguments.seed)
    with open(out / "scan_in.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

    sources = ["tb/scan_flush_tb.sv", str(out / "cells.v")]
    defines = [f"-DCHAINS={len(chains)}", f"-DCYCLES={cycles}",
               f"-DSCAN_IN_FILE=\"{out / 'scan_in.txt'}\"", f"-DSCAN_OUT_FILE=\"{out / 'scan_out.txt'}\""]
    if arguments.level == "meq_top":
        defines.append("-DSCAN_TOP")
        sources += ["tb/fakeram_256x64.sv", arguments.lane]
    sources.append(arguments.netlist)
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "scan_flush_tb"] + defines + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    compile_log.write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(line for line in result.stdout.splitlines() if "error" in line.lower())[:3000])
        fail(f"the bench does not compile, see {compile_log}")
    # the top takes about 26 minutes with the lane's netlist; a run past four hours fails
    try:
        result = subprocess.run(["vvp", "-n", str(out / "sim.vvp")], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=4 * 3600)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past four hours")
    (out / "sim.log").write_text(result.stdout)
    if result.returncode != 0 or "SCAN BENCH DONE" not in result.stdout:
        fail(f"the simulation did not finish, see {out / 'sim.log'}")
    lines = (out / "scan_out.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        fail(f"{out / 'scan_out.txt'} has {len(lines)} lines, expected {cycles}")
    observed = [[line[len(chains) - 1 - index] for line in lines] for index in range(len(chains))]

    # per chain: measured length, parity and the whole pattern
    failures = 0
    print(f"{'chain':>5} {'length':>7} {'measured':>8} {'parity':>6} {'latches':>7}  {'result':6} last flip-flop")
    for chain in chains:
        seen = observed[chain.index]
        stream = streams[chain.index]
        measured = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        problems = []
        if chain.error:
            problems.append(chain.error)
        if measured is None:
            problems.append("scan_out never known")
        elif chain.length and measured != chain.length:
            problems.append(f"first known bit after {measured} cycles, netlist length {chain.length}")
        delay = chain.length if chain.length else measured
        if delay is not None and delay + pattern_length <= cycles:
            wrong = [cycle for cycle in range(delay, cycles)
                     if seen[cycle] != str(stream[cycle - delay] ^ chain.parity)]
            if wrong:
                problems.append(f"{len(wrong)} of {cycles - delay} bits differ from the pattern, "
                                f"first at cycle {wrong[0]}")
        result_text = "FAIL" if problems else "PASS"
        failures += bool(problems)
        last = chain.flops[-1] if chain.flops else "-"
        print(f"{chain.index:>5} {chain.length:>7} {measured if measured is not None else '-':>8} "
              f"{'odd' if chain.parity else 'even':>6} {len(chain.latches):>7}  {result_text:6} {last}")
        for problem in problems:
            print(f"      chain {chain.index}: {problem}")

    # synchronizer first stages and clock-generator flip-flops in the chains
    for label, patterns_list in (("synchronizer first stage", SYNC_FIRST), ("clock generator", CLOCK_GENERATOR)):
        found = False
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                if any(fnmatch.fnmatchcase(flop, pattern) for pattern in patterns_list):
                    found = True
                    place = "LAST, the chain ends on it" if position == chain.length - 1 else \
                        f"followed by {chain.flops[position + 1]}"
                    print(f"scan_flush: {label} {flop}: chain {chain.index}, "
                          f"position {position + 1} of {chain.length}, {place}")
        if not found:
            print(f"scan_flush: no {label} flip-flop on any chain")

    # every scan flip-flop of the level, and of every lane instance, on exactly one chain
    on_chains = {flop for chain in chains for flop in chain.flops}
    own = [name for cell, name, _ in top.instances if cell.startswith("SDFH")]
    expected = set(own)
    if arguments.level == "meq_top":
        lane_flops = [name for cell, name, _ in macros["meq_lane"].instances if cell.startswith("SDFH")]
        for cell, instance, _ in top.instances:
            if cell == "meq_lane":
                expected |= {f"{instance}/{flop}" for flop in lane_flops}
    off_chains = sorted(expected - on_chains)
    if off_chains:
        failures += 1
        print(f"scan_flush: FAIL, {len(off_chains)} scan flip-flops on no chain, first {off_chains[0]}")

    total = sum(chain.length for chain in chains)
    print(f"scan_flush: {len(chains)} chains, {total} flip-flops, {cycles} shift cycles of {SCAN_PERIOD_NS} ns, "
          f"{failures} failing")
    print("SCAN FLUSH PASS" if failures == 0 else "SCAN FLUSH FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
