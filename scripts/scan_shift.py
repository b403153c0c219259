#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

PROJECT   = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SUFFIXES  = ("R", "L", "SL")

SCAN_MASTER      = re.compile(r"^SDFH")
FLOP_MASTER      = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER_MASTER    = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_MASTER  = re.compile(r"^(INV|CKINV)")
CLOCK_GATE       = re.compile(r"^ICG")
PARTITION_MASTER = "hzc_part"
OUTPUT_PINS      = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# Walking-one phase, then random bits, per chain
MARKER_SPACING = 8
RANDOM_CYCLES  = 256


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist writing
# ----------------------------------------------------------------------------
# Netlist of a database, after an optional edit
def write_netlist(database, output, edit=None):
    output.parent.mkdir(parents=True, exist_ok=True)
    if output.exists():
        output.unlink()
    script = output.with_suffix(".tcl")
    lines = [f"read_db {database}"]
    if edit:
        lines.append(f"source {Path(edit).resolve()}")
    lines.append(f"write_verilog {output}")
    script.write_text("\n".join(lines) + "\n")
    log = output.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.exists():
        fail(f"openroad could not write {output} from {database} (see {log})")
    return output


# Verilog netlist for a netlist or database path
def netlist_path(source, work, name, edit=None):
    source = Path(source)
    if not source.exists():
        fail(f"{source} does not exist")
    if source.suffix == ".odb":
        return write_netlist(source.resolve(), work / f"{name}.v", edit)
    if edit:
        fail(f"an edit needs a database, not {source}")
    return source


# ----------------------------------------------------------------------------
# Structural Verilog reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = {}
        self.loads     = {}
        self.driver    = {}
        self.alias     = {}
        self.names     = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits.rjust(width, "0")[-width:]
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                       for digit in digits).rjust(width, "0")[-width:]
    else:
        bits = format(int(digits), f"0{width}b")[-width:]
    return [f"'{bit}" for bit in bits]


# Bit nets of one expression, MSB first
def read_expression(stream, position, module):
    kind, value = stream[position]
    if kind == "sym" and value == "{":
        bits = []
        position += 1
        while not (stream[position] == ("sym", "}")):
            if stream[position] == ("sym", ","):
                position += 1
                continue
            part, position = read_expression(stream, position, module)
            bits.extend(part)
        return bits, position + 1
    if kind == "const":
        return constant_bits(value), position + 1
    if kind == "id":
        position += 1
        if stream[position] == ("sym", "["):
            first = int(stream[position + 1][1])
            if stream[position + 2] == ("sym", ":"):
                last = int(stream[position + 3][1])
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)], position + 5
            return [f"{value}[{first}]"], position + 3
        return module.bits(value), position
    raise ValueError(f"unexpected {value} in an expression")


# Modules of a structural netlist
def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != ("id", "module"):
            position += 1
            continue
        module = Module(stream[position + 1][1])
        modules[module.name] = module
        position += 2
        while stream[position] != ("sym", ";"):
            if stream[position][0] == "id":
                module.ports.append(stream[position][1])
            position += 1
        position += 1
        while stream[position] != ("id", "endmodule"):
            position = read_statement(stream, position, module)
    return modules


def read_statement(stream, position, module):
    kind, word = stream[position]
    end = position
    while stream[end] != ("sym", ";"):
        end += 1

    if word in ("input", "output", "inout", "wire"):
        position += 1
        bounds = None
        if stream[position] == ("sym", "["):
            bounds = (int(stream[position + 1][1]), int(stream[position + 3][1]))
            position += 5
        while position < end:
            if stream[position][0] == "id":
                name = stream[position][1]
                if bounds:
                    module.ranges[name] = bounds
                if word != "wire":
                    for bit in module.bits(name):
                        module.direction[bit] = word
            position += 1
        return end + 1

    if word == "assign":
        target, position = read_expression(stream, position + 1, module)
        source, position = read_expression(stream, position + 1, module)
        for left, right in zip(target, source):
            if not right.startswith("'"):
                module.alias[left] = right
        return end + 1

    # Instance: MASTER NAME ( .PIN(expression), ... );
    master, name = word, stream[position + 1][1]
    pins = {}
    position += 3
    while position < end:
        if stream[position] == ("sym", "."):
            pin = stream[position + 1][1]
            position += 3
            if stream[position] == ("sym", ")"):
                pins[pin] = []
                position += 1
            else:
                bits, position = read_expression(stream, position, module)
                pins[pin] = bits
                position += 1
        else:
            position += 1
    module.instances[name] = (master, pins)
    return end + 1


# Load and driver maps
def connect(modules):
    for module in modules.values():
        for name in module.alias:
            module.names.setdefault(module.find(name), set()).add(name)
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    if net.startswith("'"):
                        continue
                    net = module.find(net)
                    if child is not None:
                        pin_bit = f"{pin}[{width - 1 - offset}]" if pin in child.ranges else pin
                        output = child.direction.get(pin_bit) == "output"
                    else:
                        pin_bit = pin
                        output = pin in OUTPUT_PINS
                    if output:
                        module.driver[net] = (name, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((name, pin_bit))


# Verilog keeps instances and nets in one name space, and Verilator rejects
# a netlist in which they meet, so each such instance gets a suffix in the
# simulated copy.
def rename_clashes(modules, netlist, work):
    clashes = set()
    for module in modules.values():
        nets = set(module.ranges) | set(module.alias) | set(module.loads) | set(module.driver)
        clashes |= {name for name in module.instances if name in nets}
    if not clashes:
        return netlist, clashes
    copy = work / f"{Path(netlist).stem}_sim.v"
    statement = re.compile(r"^(\s*[A-Za-z_]\S*\s+)(\S+)(\s+\()")
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            match = statement.match(line)
            # parsed names carry no escape backslash
            if match and match.group(2).lstrip("\\") in clashes:
                line = f"{match.group(1)}{match.group(2)}_cell{match.group(3)}{line[match.end():]}"
            target.write(line)
    return copy, clashes


def pin_net(module, instance, pin):
    master, pins = module.instances[instance]
    name, _, index = pin.partition("[")
    bits = pins.get(name, [])
    if index:
        offset = len(bits) - 1 - int(index.rstrip("]"))
        bits = bits[offset:offset + 1] if 0 <= offset < len(bits) else []
    if len(bits) != 1 or bits[0].startswith("'"):
        return None
    return module.find(bits[0])


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def stripped(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Chain elements fed from a net through buffers
def chain_targets(module, net):
    found = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        net, parity = queue.popleft()
        for name in {net} | module.names.get(net, set()):
            if module.direction.get(name) == "output" and name.startswith("scan_out["):
                found.append((("port", name), parity))
        for instance, pin in module.loads.get(net, []):
            master = stripped(module.instances[instance][0])
            if SCAN_MASTER.match(master) and pin == "SI":
                found.append((("flop", instance), parity))
            elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                found.append((("partition", instance, pin), parity))
            elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                if pin != "A":
                    continue
                output = pin_net(module, instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, parity ^ bool(INVERTER_MASTER.match(master))))
    return found


# Clock port behind a net
def clock_source(module, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        ports = [name for name in {net} | module.names.get(net, set())
                 if module.direction.get(name) == "input"]
        if ports:
            cache[net] = ports[0]
            break
        driver = module.driver.get(net)
        if driver is None:
            cache[net] = None
            break
        instance, pin = driver
        master = stripped(module.instances[instance][0])
        if CLOCK_GATE.match(master):
            net = pin_net(module, instance, "CLK")
        elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            net = pin_net(module, instance, "A")
        else:
            cache[net] = None
            break
        if net is None or net in path:
            cache[path[-1]] = None
            break
    source = cache.get(net) if net is not None else None
    for item in path:
        cache[item] = source
    return source


# Length, inversion and faults of every chain
def trace_chains(module, chain_count, partition=None):
    chains = []
    owner = {}
    passed = {}
    clocks = {}
    faults = []
    for chain in range(chain_count):
        net = module.find(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        flops = 0
        parity = 0
        segments = []
        clock_ports = set()
        while True:
            targets = chain_targets(module, net)
            if not targets:
                faults.append(f"chain {chain} is broken after {flops} flops: net {net} feeds no scan input or {end}")
                break
            if len(targets) > 1:
                names = ", ".join(describe(target) for target, _ in targets)
                faults.append(f"chain {chain} forks after {flops} flops at net {net}: {names}")
                break
            (target, inverted), = targets
            parity ^= inverted
            if target[0] == "port":
                if target[1] != end:
                    faults.append(f"chain {chain} ends at {target[1]} instead of {end}")
                break
            if target[0] == "flop":
                instance = target[1]
                if instance in owner:
                    faults.append(f"chain {chain} reaches {instance} again (first on chain {owner[instance]})")
                    break
                owner[instance] = chain
                flops += 1
                parity ^= 1
                clock_ports.add(clock_source(module, pin_net(module, instance, "CLK"), clocks))
                net = pin_net(module, instance, "QN")
                if net is None:
                    faults.append(f"chain {chain} stops at {instance}, whose QN is open")
                    break
                continue
            instance, pin = target[1], target[2]
            index = int(pin[len("scan_in["):-1])
            if partition is None or index >= len(partition):
                faults.append(f"chain {chain} enters {instance} {pin}, which has no traced chain")
                break
            if (instance, index) in passed:
                faults.append(f"chain {chain} passes {instance} chain {index}, already on chain {passed[(instance, index)]}")
                break
            passed[(instance, index)] = chain
            inner = partition[index]
            segments.append((flops, instance, index))
            flops += inner["flops"]
            parity ^= inner["parity"]
            clock_ports.add(clock_source(module, pin_net(module, instance, "clk_core"), clocks))
            net = pin_net(module, instance, f"scan_out[{index}]")
            if net is None:
                faults.append(f"chain {chain}: {instance} scan_out[{index}] is open")
                break
        chains.append({"flops": flops, "parity": parity, "segments": segments,
                       "clocks": sorted(str(port) for port in clock_ports)})

    scan_flops = [name for name, (master, _) in module.instances.items()
                  if SCAN_MASTER.match(stripped(master))]
    missed = [name for name in scan_flops if name not in owner]
    if missed:
        faults.append(f"{len(missed)} scan flops are on no chain, for example {missed[0]}")
    plain = [name for name, (master, _) in module.instances.items()
             if FLOP_MASTER.match(stripped(master)) and not SCAN_MASTER.match(stripped(master))]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    for number, chain in enumerate(chains):
        if len(chain["clocks"]) > 1:
            faults.append(f"chain {number} mixes clocks {', '.join(chain['clocks'])}")
    return chains, faults


def describe(target):
    if target[0] == "partition":
        return f"{target[1]} {target[2]}"
    return target[1]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's sequential models are UDP tables, which Verilator does not take,
# so flops and clock gates get two-state models here. The unused tables in
# the combinational files are skipped through their include guards.
SEQUENTIAL_MODELS = """
module SDFHx{size}_ASAP7_75t_{suffix} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

CLOCK_GATE_MODEL = """
module ICGx1_ASAP7_75t_{suffix} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

UDP_GUARDS = ("altos_latch_", "altos_dff_err_", "altos_dff_", "altos_dff_r_err_", "altos_dff_r_",
              "altos_dff_s_err_", "altos_dff_s_", "altos_dff_sr_err_", "altos_dff_sr_0",
              "altos_dff_sr_1", "altos_latch_r_", "altos_latch_s_", "altos_latch_sr_0",
              "altos_latch_sr_1")


# Kit cell models for all three threshold flavours
def cell_library(work, sequential):
    groups = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020"]
    if sequential == "kit":
        groups.append("SEQ_RVT_TT_220101")
    sources = [KIT_CELLS / f"asap7sc7p5t_{group}.v" for group in groups] + [KIT_CELLS / "empty.v"]
    for source in sources:
        if not source.exists():
            fail(f"cell models not found: {source}")
    text = [source.read_text() for source in sources]
    output = work / f"cells_{sequential}.v"
    with open(output, "w") as handle:
        for suffix in SUFFIXES:
            for block in text:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", block))
            if sequential == "own":
                handle.write("`timescale 1ns/10ps\n")
                for size in range(1, 5):
                    handle.write(SEQUENTIAL_MODELS.format(size=size, suffix=suffix))
                handle.write(CLOCK_GATE_MODEL.format(suffix=suffix))
    return output


def check_models(netlists, library):
    defined = set(re.findall(r"^\s*module\s+(\S+?)\s*\(", library.read_text(), flags=re.M))
    defined |= set(re.findall(r"^\s*module\s+(\S+?)\s*;", library.read_text(), flags=re.M))
    defined |= {"fakeram7_64x256", "fakeram7_128x64", PARTITION_MASTER}
    missing = set()
    for modules in netlists:
        for module in modules.values():
            missing |= {master for master, _ in module.instances.values() if master not in defined}
    if missing:
        fail(f"no simulation model for {', '.join(sorted(missing))}")


# ----------------------------------------------------------------------------
# Stimulus and simulation
# ----------------------------------------------------------------------------
# Walking one per chain, then random bits
def stimulus(chain_count, cycles, seed):
    generator = random.Random(seed)
    marker_cycles = MARKER_SPACING * (chain_count + 1)
    words = []
    for cycle in range(cycles):
        if cycle < marker_cycles:
            word = sum(1 << chain for chain in range(chain_count)
                       if cycle == MARKER_SPACING * (chain + 1))
        else:
            word = generator.getrandbits(chain_count)
        words.append(word)
    return words


def simulate(level, simulator, netlists, work, words, chain_count, threads):
    pattern = work / "scan_in.hex"
    pattern.write_text("".join(f"{word:x}\n" for word in words))
    captured = work / "scan_out.hex"
    if captured.exists():
        captured.unlink()
    bench = PROJECT / "tb/scan_shift_tb.sv"
    memories = sorted((PROJECT / "tb/models").glob("*.sv"))
    defines = ["SCAN_TOP"] if level == "top" else []
    plusargs = [f"+cycles={len(words)}", f"+pattern={pattern}", f"+capture={captured}"]
    log = work / f"{simulator}.log"

    if simulator == "verilator":
        library = cell_library(work, "own")
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", str(build),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                   "-o", "scan_shift_tb"]
        command += [f"+define+_udp_def_{guard}" for guard in UDP_GUARDS]
        command += [f"+define+{define}" for define in defines]
        command += [str(bench)] + [str(netlist) for netlist in netlists] + [str(library)]
        command += [str(memory) for memory in memories]
        run = [str(build / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs
    else:
        library = cell_library(work, "kit")
        image = work / "scan_shift_tb.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines]
        command += [str(bench)] + [str(netlist) for netlist in netlists] + [str(library)]
        command += [str(memory) for memory in memories]
        run = ["vvp", "-n", str(image)] + plusargs

    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + " ".join(run) + "\n")
        handle.flush()
        started = time.time()
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{simulator} could not build the bench (see {log})")
        built = time.time()
        if subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the {simulator} simulation stopped (see {log})")
        finished = time.time()
    if not captured.exists():
        fail(f"the simulation wrote no {captured.name} (see {log})")
    print(f"{simulator}: build {built - started:.0f} s, {len(words)} shift cycles {finished - built:.0f} s")

    streams = [[] for _ in range(chain_count)]
    for line in captured.read_text().split():
        text = line.strip().lower().rjust((chain_count + 3) // 4, "0")
        bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else "x" * 4
                       for digit in text)[-chain_count:]
        for chain in range(chain_count):
            streams[chain].append(bits[chain_count - 1 - chain])
    if len(streams[0]) != len(words):
        fail(f"{captured.name} holds {len(streams[0])} cycles, {len(words)} expected")
    return streams


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------
# Bit stream as an integer, unknowns as 0
def as_integer(bits):
    return sum(1 << cycle for cycle, bit in enumerate(bits) if bit == "1")


# Input, delay and inversion closest to an output
def best_explanation(output, inputs, cycles, start):
    window = ((1 << cycles) - 1) ^ ((1 << start) - 1)
    best = None
    for source, word in enumerate(inputs):
        for delay in range(0, start + 1):
            shifted = (word << delay) & window
            for inverted in (0, 1):
                candidate = shifted ^ (window if inverted else 0)
                errors = bin((candidate ^ output) & window).count("1")
                if best is None or errors < best[0]:
                    best = (errors, source, delay, inverted)
    return best


def check(chains, streams, words, chain_count):
    cycles = len(words)
    inputs = [sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(words))
              for chain in range(chain_count)]
    failures = 0
    print(f"{'chain':>5}  {'flops':>5}  {'inverts':>7}  {'marker out':>10}  {'checked':>7}  result")
    for chain, traced in enumerate(chains):
        length, parity = traced["flops"], traced["parity"]
        errors = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(((words[cycle - length] >> chain) & 1) ^ parity)
            if streams[chain][cycle] != expected:
                errors += 1
                first = cycle if first is None else first
        marker = MARKER_SPACING * (chain + 1) + length
        seen = streams[chain][marker] if marker < cycles else "-"
        result = "pass" if errors == 0 else f"FAIL {errors} bits wrong, first at cycle {first}"
        print(f"{chain:>5}  {length:>5}  {'yes' if parity else 'no':>7}  "
              f"{str(marker) + ' (' + seen + ')':>10}  {cycles - length:>7}  {result}")
        if errors:
            failures += 1
            start = max(traced["flops"] for traced in chains)
            found = best_explanation(as_integer(streams[chain]), inputs, cycles, start)
            wrong, source, delay, inverted = found
            if wrong <= (cycles - start) // 20:
                print(f"       scan_out[{chain}] follows scan_in[{source}] delayed {delay} cycles"
                      f"{', inverted' if inverted else ''} ({wrong} of {cycles - start} bits differ)")
            else:
                print(f"       scan_out[{chain}] follows no scan input at any delay up to {start} cycles")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist.")
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--part-netlist", help="partition netlist or database, for the top")
    parser.add_argument("--edit", help="Tcl edit applied to the database first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlists
    part_source = arguments.netlist if arguments.level == "part" else arguments.part_netlist
    if part_source is None:
        fail("the top needs --part-netlist")
    part_edit = arguments.edit if arguments.level == "part" else None
    part_netlist = netlist_path(part_source, work, "hzc_part", part_edit)
    netlists = [part_netlist]
    if arguments.level == "top":
        netlists.append(netlist_path(arguments.netlist, work, "hzc_top", arguments.edit))
    modules = {}
    found = [read_netlist(netlist) for netlist in netlists]
    for netlist_modules in found:
        modules.update(netlist_modules)
    connect(modules)
    simulated = []
    for netlist, netlist_modules in zip(netlists, found):
        copy, clashes = rename_clashes(netlist_modules, netlist, work)
        simulated.append(copy)
        if clashes:
            print(f"note: {len(clashes)} instances in {Path(netlist).name} share a net's name "
                  f"(for example {sorted(clashes)[0]}), renamed in the simulated copy")
    for name in (PARTITION_MASTER, "hzc_top")[: len(netlists)]:
        if name not in modules:
            fail(f"no module {name} in {', '.join(str(netlist) for netlist in netlists)}")

    # Chains
    faults = []
    part = modules[PARTITION_MASTER]
    part_chains, part_faults = trace_chains(part, len(part.bits("scan_in")))
    faults += [f"hzc_part: {fault}" for fault in part_faults]
    chains = part_chains
    if arguments.level == "top":
        top = modules["hzc_top"]
        chains, top_faults = trace_chains(top, len(top.bits("scan_in")), part_chains)
        faults += [f"hzc_top: {fault}" for fault in top_faults]
        for number, chain in enumerate(chains[:16]):
            expected = [(f"u_part{number // 2}", number % 2)]
            if [(instance, index) for _, instance, index in chain["segments"]] != expected:
                faults.append(f"hzc_top: chain {number} passes {chain['segments']}, "
                              f"not chain {number % 2} of u_part{number // 2}")
        for number, chain in enumerate(part_chains):
            print(f"hzc_part chain {number}: {chain['flops']} flops, clock {', '.join(chain['clocks'])}")
    for number, chain in enumerate(chains):
        content = ""
        if len(chain["segments"]) == 1:
            (before, instance, index), = chain["segments"]
            after = chain["flops"] - before - part_chains[index]["flops"]
            content = f"{before} top flops, {instance} chain {index}, {after} top flops"
        print(f"{arguments.level} chain {number}: {chain['flops']} flops, clock {', '.join(chain['clocks'])}"
              f"{', ' + content if content else ''}")
    for fault in faults:
        print(f"FAIL  {fault}")

    # Simulation
    chain_count = len(chains)
    check_models([modules], cell_library(work, "own" if arguments.simulator == "verilator" else "kit"))
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + MARKER_SPACING * (chain_count + 1) + RANDOM_CYCLES
    words = stimulus(chain_count, cycles, arguments.seed)
    streams = simulate(arguments.level, arguments.simulator, simulated, work, words, chain_count,
                       arguments.threads)
    failures = check(chains, streams, words, chain_count)

    elapsed = time.time() - started
    if faults or failures:
        print(f"FAIL  scan shift {arguments.level}: {len(faults)} structural faults, "
              f"{failures} of {chain_count} chains shift wrong ({elapsed:.0f} s)")
        return 1
    print(f"PASS  scan shift {arguments.level}: {chain_count} chains, longest {longest} flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
