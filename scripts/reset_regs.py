#!/usr/bin/env python3
"""Write the register checks of the four-state reset simulation.

Usage: reset_regs.py DESIGN.json OUT.svh [DIMENSIONS]

DESIGN.json is the flattened design that Yosys writes after proc and opt_dff
(scripts/reset_sim.sh runs it). Without DIMENSIONS, OUT.svh holds one task,
probe_dimensions, that prints the unpacked dimensions of every register as the
simulator sees them ("DIMENSIONS name count"); reset_sim.sh runs it once and
passes its output back as DIMENSIONS. With DIMENSIONS, OUT.svh holds the
SystemVerilog tasks of tb/meq_reset_tb.sv, one per check:

  check_reset_core, check_reset_half, check_reset_qtr
      on the last edge of the domain's reset at the lane's logic, every
      register of the domain's clock that the domain's reset clears must be
      known
  check_control_core, check_control_half, check_control_qtr
      the same for the registers of the domain's clock that have no reset
      but a control name; the bench runs these when one pin pulses alone,
      because with all three pulsing a domain that is released first may
      still sample a domain that is not yet reset
  check_final
      every register must be known after the idle clocks that follow the
      reset, except data registers that have no reset in the RTL; a register
      without reset whose name marks it as control state (valid, counter,
      state, delay line, accumulator and so on) must be known as well

A register counts as reset when its synchronous reset signal is, or is built
from, a net whose name contains "rst". Registers are found by name, so a
register that lost its reset keeps its control name and is still checked.
"""

import json
import re
import sys
from pathlib import Path

# control state by name, after the specification's reset rule (valid bits,
# counters, state machines and delay lines are reset)
CONTROL = re.compile(
    r"valid|ready|state|count|cnt|ptr|phase|pend|busy|full|flag|toggle|rst|sync|meta|"
    r"overflow|mismatch|event|irq|req|ack|enable|active|running|done|seen|step|"
    r"copy|_we_q|_sel_q|(^|\.)bank_q|(^|\.)line_q|(^|\.)acc_q"
)

DOMAINS = ("core", "half", "qtr")


def load(path):
    design = json.loads(Path(path).read_text())
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"reset_regs: expected one top module in {path}, found {len(tops)}")
    return design["modules"][tops[0]]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    module = load(sys.argv[1])
    dimensions = None
    if len(sys.argv) == 4:
        dimensions = {}
        for line in Path(sys.argv[3]).read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "DIMENSIONS":
                dimensions[fields[1]] = int(fields[2])

    # named nets of every bit, and the cell that drives each bit
    names = {}
    nets = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        nets[name] = net
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    driver = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = cell

    def reset_nets(bit, depth=4):
        """Names of the nets that a reset signal is built from."""
        found = {name for name, _ in names.get(bit, [])}
        if depth and bit in driver and not any("rst" in name for name in found):
            cell = driver[bit]
            if "dff" not in cell["type"]:
                for port, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port) == "input":
                        for source in bits:
                            if isinstance(source, int):
                                found |= reset_nets(source, depth - 1)
        return found

    # register bits, with their reset domain or None
    register_bits = {}
    clock_of = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if not re.match(r"\$(a?l?dff|sdff|dffe|sdffe|sdffce|adff|dlatch)", kind):
            continue
        reset = None
        if "SRST" in cell["connections"]:
            sources = reset_nets(cell["connections"]["SRST"][0])
            for candidate in DOMAINS:
                if any("rst" in name and candidate in name for name in sources):
                    reset = candidate
        # clock domain by the clock net's names; a gated clk_core counts as core
        clock_names = [name for name, _ in names.get(cell["connections"]["CLK"][0], [])]
        clock = "core"
        for candidate in ("half", "qtr"):
            if any(candidate in name for name in clock_names):
                clock = candidate
        for bit in cell["connections"]["Q"]:
            register_bits[bit] = reset
            clock_of[bit] = clock
    if not register_bits:
        sys.exit("reset_regs: no registers found")

    # one net name per register: all its bits are register bits or constants, a _q name first
    chosen = {}
    for bit in register_bits:
        candidates = [name for name, _ in names.get(bit, [])
                      if all(b in register_bits or not isinstance(b, int) for b in nets[name]["bits"])]
        if not candidates:
            sys.exit(f"reset_regs: register bit {bit} has no name of its own")
        best = min(candidates, key=lambda name: (not name.endswith("_q"), -name.count("."), len(name), name))
        chosen.setdefault(best, set()).add(bit)

    lines = ["// generated by scripts/reset_regs.py from the design under test; not edited by hand", ""]
    if dimensions is None:
        lines.append("task automatic probe_dimensions();")
        for name in sorted(chosen):
            lines.append(f"  $display(\"DIMENSIONS {name} %0d\", $unpacked_dimensions(dut.{name}));")
        lines.append("endtask")
        # empty checks, so that the same bench compiles around the probe
        for task in ("check_reset_core", "check_reset_half", "check_reset_qtr", "check_control_core",
                     "check_control_half", "check_control_qtr", "check_final"):
            lines.append(f"task automatic {task}(); endtask")
        for constant in ("REGISTER_NAMES", "REGISTER_BITS", "RESET_NAMES", "CONTROL_NAMES", "DATA_NAMES"):
            lines.append(f"localparam int {constant} = 0;")
        Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
        print(f"reset_regs: {len(chosen)} registers to probe")
        return
    missing = sorted(set(chosen) - set(dimensions))
    if missing:
        sys.exit(f"reset_regs: no dimensions for {len(missing)} registers, first {missing[0]}")
    per_domain = {domain: [] for domain in DOMAINS}
    control_domain = {domain: [] for domain in DOMAINS}
    final = []
    counts = {"reset": 0, "control": 0, "data": 0}
    for name in sorted(chosen):
        net = nets[name]
        bits = net["bits"]
        width = len(bits)
        domains = {register_bits.get(bit) for bit in bits}
        unpacked = dimensions[name]
        path = "dut." + name
        leaf = name.split(".")[-1]
        mask = 0
        for index, bit in enumerate(bits):
            if register_bits.get(bit) is not None:
                mask |= 1 << index
        reset_domains = sorted(d for d in domains if d)
        clocks = {clock_of[bit] for bit in bits if isinstance(bit, int)}
        if reset_domains:
            counts["reset"] += 1
            kind = "reset"
            for domain in reset_domains:
                if domain in clocks:
                    per_domain[domain].append(check(path, name, width, unpacked, mask, "reset"))
        elif CONTROL.search(leaf):
            counts["control"] += 1
            kind = "control"
            for domain in sorted(clocks):
                control_domain[domain].append(check(path, name, width, unpacked, (1 << width) - 1, "control"))
        else:
            counts["data"] += 1
            kind = "data"
        # the final check: all bits of reset and control registers; data registers are counted
        full = (1 << width) - 1
        final.append(check(path, name, width, unpacked, full, kind))

    for domain in DOMAINS:
        lines.append(f"task automatic check_reset_{domain}();")
        lines.extend(per_domain[domain] or ["  ;"])
        lines.append("endtask")
        lines.append("")
        lines.append(f"task automatic check_control_{domain}();")
        lines.extend(control_domain[domain] or ["  ;"])
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic check_final();")
    lines.extend(final)
    lines.append("endtask")
    lines.append("")
    lines.append(f"localparam int REGISTER_NAMES = {len(chosen)};")
    lines.append(f"localparam int REGISTER_BITS = {len(register_bits)};")
    lines.append(f"localparam int RESET_NAMES = {counts['reset']};")
    lines.append(f"localparam int CONTROL_NAMES = {counts['control']};")
    lines.append(f"localparam int DATA_NAMES = {counts['data']};")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"reset_regs: {len(chosen)} registers ({len(register_bits)} bits): "
          f"{counts['reset']} reset, {counts['control']} control without reset, "
          f"{counts['data']} data without reset")


def check(path, name, width, unpacked, mask, kind):
    """One SystemVerilog check; report(name, kind) counts and prints a miss.

    The reduction XOR is unknown when any bit is X or Z. It stands in for
    $isunknown, which Icarus 13 answers wrongly for array words selected by a
    variable index after the first one.
    """
    if unpacked == 0:
        if mask == (1 << width) - 1:
            condition = f"(^{path}) === 1'bx"
        else:
            condition = f"(^({path} & {width}'h{mask:x})) === 1'bx"
        return f"  if ({condition}) report(\"{name}\", \"{kind}\");"
    # unpacked arrays are checked element by element, all bits
    loops = []
    index = ""
    for dimension in range(unpacked):
        variable = f"i{dimension}"
        loops.append(f"for (int {variable} = 0; {variable} < $size({path}, {dimension + 1}); {variable}++)")
        index += f"[{variable}]"
    return (f"  begin automatic bit unknown = 0; "
            + " ".join(loops)
            + f" if ((^{path}{index}) === 1'bx) unknown = 1; "
            + f"if (unknown) report(\"{name}\", \"{kind}\"); end")


if __name__ == "__main__":
    main()
