#!/usr/bin/env python3
# ============================================================================
# ir_activity.py : workload SAIF renamed to the routed netlists
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

NET_LINE           = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
INSTANCE_LINE      = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION_LINE      = re.compile(r"^\(DURATION (\d+)\)")
TIMESCALE_LINE     = re.compile(r"^\(TIMESCALE (\d+) ?([a-z]+)\)")
WINDOW_LINE        = re.compile(r"^IR WINDOW from (\d+) ps, (\d+) core cycles")
NETLIST_INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
NETLIST_PIN        = re.compile(r"\.(\w+)\s*\(")
PORT_DECLARATION   = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)")
SYNTHESIS_SUFFIX   = re.compile(r"\$_[A-Z0-9_]+_$")
FLAT_BIT           = re.compile(r"^(.*)\[(\d+)\]$")
ARRAY_BIT          = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")
KEYWORDS           = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Output pin of each sequential cell, and whether it carries the inverse of
# the register bit
OUTPUT_PINS = (("QN", True), ("Q", False), ("GCLK", False))


def fail(message):
    sys.exit(f"ir_activity: {message}")


# ----------------------------------------------------------------------------
# RTL activity
# ----------------------------------------------------------------------------
def read_rtl_saif(path, root):
    nets = {}
    stack = []
    duration = None
    timescale_ps = None
    with open(path) as handle:
        for line in handle:
            match = NET_LINE.match(line)
            if match:
                if stack[:len(root)] == root:
                    scopes = [scope for scope in stack[len(root):] if scope is not None]
                    name = ".".join(scopes + [match.group(1).replace("\\", "")])
                    nets[name] = (int(match.group(3)), int(match.group(4)))
                continue
            match = INSTANCE_LINE.match(line)
            if match:
                stack.append(match.group(1).replace("\\", ""))
                continue
            if line.strip() == "(NET":
                stack.append(None)
                continue
            if line.strip() == ")":
                if stack:
                    stack.pop()
                continue
            match = DURATION_LINE.match(line)
            if match:
                duration = int(match.group(1))
                continue
            match = TIMESCALE_LINE.match(line)
            if match:
                scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
                timescale_ps = int(match.group(1)) * scale
    if duration is None or timescale_ps is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    if not nets:
        fail(f"{path} has no nets under {'/'.join(root)}")
    return nets, duration * timescale_ps


def read_window(path):
    with open(path) as handle:
        for line in handle:
            match = WINDOW_LINE.match(line)
            if match:
                return int(match.group(1)), int(match.group(2))
    fail(f"{path} does not report the activity window")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in NETLIST_INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        instances.append((cell, name.lstrip("\\"), set(NETLIST_PIN.findall(body))))
    return instances


def read_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    header = text[start.end():end]
    header = header[:header.find(" wire ")] if " wire " in header else header
    ports = {"input": [], "output": [], "inout": []}
    for direction, msb, lsb, name in PORT_DECLARATION.findall(header):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[direction] += [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            ports[direction].append(name)
    return ports


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
class Level:
    def __init__(self):
        self.nets = []
        self.children = defaultdict(list)
        self.registers = 0
        self.registers_found = 0
        self.gates = 0
        self.gates_found = 0
        self.toggles = 0
        self.missing = []


def array_shapes(rtl):
    shapes = {}
    for key in rtl:
        match = ARRAY_BIT.match(key)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            elements, width = shapes.get(base, (0, 0))
            shapes[base] = (max(elements, element + 1), max(width, bit + 1))
    return shapes


# A register's bits are looked up under its RTL name. Yosys flattens an
# unpacked array with element 0 at the top, so bit N of the flat name is bit
# N % W of element D - 1 - N / W. A register of which any bit is missing
# (an FSM that synthesis encoded anew, or a vector not based at bit 0) is
# left to the timer as a whole, so no bit is given another bit's activity.
def register_keys(bits, prefix, rtl, shapes):
    keys = {name: prefix + register for name, register in bits}
    if all(key in rtl for key in keys.values()):
        return keys
    keys = {}
    for name, register in bits:
        match = FLAT_BIT.match(register)
        base = prefix + match.group(1) if match else None
        if base not in shapes:
            return {}
        elements, width = shapes[base]
        index = int(match.group(2))
        keys[name] = f"{base}[{elements - 1 - index // width}][{index % width}]"
        if index >= elements * width or keys[name] not in rtl:
            return {}
    return keys


def annotate(level, instances, prefix, rtl, macro_ports, shapes):
    registers = defaultdict(list)
    outputs = {}
    for cell, name, pins in instances:
        if cell in macro_ports:
            for port in macro_ports[cell]:
                key = f"{prefix}{name}.{port}"
                if key in rtl:
                    level.children[name].append((port, rtl[key], False))
            continue
        output = next(((pin, inverted) for pin, inverted in OUTPUT_PINS if pin in pins), None)
        if output is None:
            continue
        outputs[name] = output
        if output[0] == "GCLK":
            level.gates += 1
            key = f"{prefix}{name}.GCLK"
            if key in rtl:
                level.gates_found += 1
                level.children[name].append(("GCLK", rtl[key], False))
            else:
                level.missing.append(name)
            continue
        level.registers += 1
        register = SYNTHESIS_SUFFIX.sub("", name)
        match = FLAT_BIT.match(register)
        registers[match.group(1) if match else register].append((name, register))

    for bits in registers.values():
        keys = register_keys(bits, prefix, rtl, shapes)
        for name, _ in bits:
            if name not in keys:
                level.missing.append(name)
                continue
            pin, inverted = outputs[name]
            level.children[name].append((pin, rtl[keys[name]], inverted))
            level.toggles += rtl[keys[name]][1]
            level.registers_found += 1


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_nets(out, indent, nets, duration):
    out.write(f"{indent}(NET\n")
    for name, (high, toggles), inverted in nets:
        high = duration - high if inverted else high
        high = min(max(high, 0), duration)
        out.write(f"{indent} ({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))\n")
    out.write(f"{indent})\n")


def main():
    parser = argparse.ArgumentParser(description="rename an RTL workload SAIF to the routed netlists' names")
    parser.add_argument("--rtl-saif", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the window line")
    parser.add_argument("--scope", required=True, help="RTL scope of the top, e.g. hzc_top_tb/dut")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-cell", default="hzc_part")
    parser.add_argument("--macro-model", action="append", default=[], help="CELL=FILE with the macro's ports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    root = args.scope.split("/")
    start_ps, cycles = read_window(args.log)
    rtl, end_ps = read_rtl_saif(args.rtl_saif, root)

    # Verilator counts toggles and high time from the window's start, but its
    # DURATION runs from time zero.
    duration = round(end_ps - start_ps)
    clock_toggles = rtl.get("clk_core", (0, 0))[1]
    if duration <= 0 or abs(clock_toggles - 2 * cycles) > 1:
        fail(f"window of {duration} ps with {clock_toggles} clock edges does not match {cycles} cycles")

    # Macro ports: outputs drive the level's logic, inputs are the partition's
    # own ports when it is read as a level.
    macro_ports = {}
    for entry in args.macro_model:
        cell, _, path = entry.partition("=")
        ports = read_ports(path, cell)
        macro_ports[cell] = ports["output"]
    part_ports = read_ports(args.part_netlist, args.part_cell)
    macro_ports[args.part_cell] = part_ports["output"] + part_ports["input"]
    top_ports = read_ports(args.top_netlist, "hzc_top")

    shapes = array_shapes(rtl)
    top = Level()
    top_instances = read_instances(args.top_netlist)
    annotate(top, top_instances, "", rtl, macro_ports, shapes)
    top.nets = [(port, rtl[port], False) for port in top_ports["input"] if port in rtl]

    part_instances = read_instances(args.part_netlist)
    parts = {}
    for cell, name, _ in top_instances:
        if cell == args.part_cell:
            parts[name] = Level()
            annotate(parts[name], part_instances, f"{name}.", rtl, macro_ports, shapes)

    with open(args.output, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"hzc_top\")\n")
        out.write("(PROGRAM_NAME \"ir_activity.py\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        out.write(f"(DURATION {duration})\n")
        for depth, name in enumerate(root):
            out.write(f"{' ' * depth}(INSTANCE {name}\n")
        indent = " " * len(root)
        write_nets(out, indent, top.nets, duration)
        # The timer's SAIF reader stays in its scope after the scope's instance
        # closes, so the partitions come last, where what follows a partition
        # scope can only be other partitions, which it does not find.
        order = sorted(top.children, key=lambda name: name in parts)
        for name in order:
            nets = top.children[name]
            out.write(f"{indent}(INSTANCE {name}\n")
            write_nets(out, indent + " ", nets, duration)
            if name in parts:
                for child, child_nets in parts[name].children.items():
                    out.write(f"{indent} (INSTANCE {child}\n")
                    write_nets(out, indent + "  ", child_nets, duration)
                    out.write(f"{indent} )\n")
            out.write(f"{indent})\n")
        for depth in reversed(range(len(root))):
            out.write(f"{' ' * depth})\n")
        out.write(")\n")

    print(f"window      {cycles} core cycles, {duration} ps from {start_ps} ps")
    print(f"{'level':<14} {'registers':>10} {'found':>7} {'clock gates':>12} {'found':>6} {'toggles/cycle':>14}")
    for name, level in [("hzc_top", top)] + sorted(parts.items()):
        print(f"{name:<14} {level.registers:>10} {level.registers_found:>7} {level.gates:>12} "
              f"{level.gates_found:>6} {level.toggles / cycles:>14.1f}")
    for name, level in [("hzc_top", top)] + sorted(parts.items())[:1]:
        for missing in level.missing[:10]:
            print(f"not in the RTL activity ({name}): {missing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
