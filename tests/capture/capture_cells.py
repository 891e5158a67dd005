#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capture_cells.py  Scan cells and patterns for the capture simulation
# ----------------------------------------------------------------------------
"""Write the scan cell map, patterns and reference tasks of one level."""

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chain_lengths import read_log  # noqa: E402

SCAN_FLOP    = re.compile(r"^sg13g2_sdf\w+$")
LATCH        = re.compile(r"^sg13g2_dl[hl]\w*$")
BUFFER       = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER     = re.compile(r"^sg13g2_inv\w*$")
CLOCK_GATE   = re.compile(r"^sg13g2_s?lgcp\w*$")
CLOCK_MUX    = re.compile(r"^sg13g2_mux2\w*$")
MACRO        = re.compile(r"^RM_IHPSG13_\w+$")
CELL_OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# Register name, then the synthesis cell type: clock edge, reset polarity and
# value, enable polarity ($_DFF_PN0_, $_DFFE_PN1P_, $_DFF_N_). A type with a
# leading S has a synchronous reset ($_SDFF_NP0_), built from logic ahead of
# the flop, which therefore holds the register's own value.
REGISTER = re.compile(r"^(?P<register>.+?)\$_(?P<type>S?DFFE?|SDFFCE)_(?P<clock>[PN])"
                      r"(?:(?P<reset>[PN])(?P<value>[01]))?(?P<enable>[PN])?_$")
BIT = re.compile(r"^(?P<variable>.+)\[(?P<index>\d+)\]$")

PATTERNS   = [("zeros", None), ("ones", None), ("random1", 1), ("random2", 2), ("random3", 3)]
VALUE_BITS = 4096


def fail(message):
    sys.exit(f"capture_cells.py: {message}")


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_]+|\d+|[(){}\[\]:;,.=])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def tokens(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    found = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: unparsed text '{text[position:position + 60].strip()}'")
            return found
        found.append(match.group(1))
        position = match.end()


def expand(net, high, low):
    step = -1 if high >= low else 1
    return [f"{net}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path, modules):
    stream = tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail(f"{path}: ends early")
        token = stream[index]
        index += 1
        if expected and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found")
        return token

    def peek():
        return stream[index]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(module):
        token = take()
        if token == "{":
            found = []
            while True:
                found += bits(module)
                if take() == "}":
                    return found
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return list(format(number, "b").rjust(int(width), "0")[-int(width):])
        net = name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            return expand(net, high, low)
        if net in module.vectors:
            return expand(net, *module.vectors[net])
        return [net]

    while index < len(stream):
        take("module")
        module = Module(name(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    width = (high, int(take()))
                    take("]")
                while True:
                    net = name(take())
                    if width:
                        module.vectors[net] = width
                    if keyword != "wire":
                        module.ports[net] = (keyword, width)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = bits(module)
                take("=")
                right = bits(module)
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                instance = name(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = bits(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (keyword, pins)
        take("endmodule")


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.clocks = {}
        for module in modules.values():
            drivers = {}
            for instance, (master, pins) in module.instances.items():
                for pin, nets in pins.items():
                    if self.is_output(master, pin):
                        for position, net in enumerate(nets):
                            drivers[net] = (instance, pin, len(nets) - 1 - position)
            for left, right in module.assigns:
                drivers[left] = (None, right, None)
            self.drivers[module.name] = drivers

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0] == "output"
        return pin in CELL_OUTPUTS

    # Driver across assigns and hierarchy
    def driver(self, stack, net):
        module = self.modules[stack[-1][0]]
        found = self.drivers[module.name].get(net)
        if found is None:
            match = BIT.match(net)
            port, index = (match.group("variable"), int(match.group("index"))) if match else (net, 0)
            direction, width = module.ports.get(port, (None, None))
            if direction != "input":
                return ("undriven", stack, net)
            if len(stack) == 1:
                return ("port", stack, net)
            parent = self.modules[stack[-2][0]]
            nets = parent.instances[stack[-1][1]][1].get(port)
            if not nets:
                return ("open", stack, net)
            return self.driver(stack[:-1], nets[len(nets) - 1 - index + (min(width) if width else 0)])
        instance, pin, index = found
        if instance is None:
            return self.driver(stack, pin)
        master = module.instances[instance][0]
        if master in self.modules:
            width = self.modules[master].ports[pin][1]
            inner = f"{pin}[{index + min(width)}]" if width else pin
            return self.driver(stack + [(master, instance)], inner)
        return ("cell", stack, instance)

    def cell(self, stack, instance):
        return self.modules[stack[-1][0]].instances[instance]


def path_of(stack, instance):
    return ".".join([entry[1] for entry in stack[1:]] + [instance])


# ============================================================================
# Clocks and chains
# ============================================================================

# The port behind buffers and inverters, and the number of inversions
def trace_port(design, stack, net):
    inversions = 0
    while True:
        kind, stack, where = design.driver(stack, net)
        if kind == "port":
            return where, inversions
        if kind != "cell":
            return None, inversions
        master, pins = design.cell(stack, where)
        if INVERTER.match(master):
            inversions ^= 1
        elif not BUFFER.match(master):
            return None, inversions
        net = pins["A"][0]


# Inversions back to a clock root
def clock_inversions(design, stack, net, roots, what):
    key = (tuple(stack), net)
    if key not in design.clocks:
        design.clocks[key] = trace_clock(design, stack, net, roots, what)
    return design.clocks[key]


def trace_clock(design, stack, net, roots, what):
    inversions = 0
    while True:
        kind, stack, where = design.driver(stack, net)
        if kind == "port":
            if where not in roots:
                fail(f"clock of {what} comes from port {where}, not from {' or '.join(sorted(roots))}")
            return inversions
        if kind != "cell":
            fail(f"clock of {what} ends at {kind} net {where}")
        master, pins = design.cell(stack, where)
        if BUFFER.match(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            inversions ^= 1
            net = pins["A"][0]
        elif CLOCK_GATE.match(master):
            net = pins["CLK"][0]
        elif CLOCK_MUX.match(master) and trace_port(design, stack, pins["S"][0])[0] == "test_mode":
            # Repair can put inverters on the select, and an odd number of
            # them gives test mode the other input
            select_inverted = trace_port(design, stack, pins["S"][0])[1]
            net = pins["A0" if select_inverted else "A1"][0]
        else:
            fail(f"clock of {what} passes {master} {path_of(stack, where)}")


class Element:
    def __init__(self, kind, stack, path, master, pins, edge):
        self.kind = kind
        self.stack = stack
        self.path = path
        self.master = master
        self.pins = pins
        self.edge = edge
        self.invert = 0


# Chain elements from scan_in to scan_out
def trace_chain(design, chain, roots):
    stack = [(design.top, None)]
    net = f"scan_out[{chain}]"
    elements = []
    invert = 0
    while True:
        kind, stack, where = design.driver(stack, net)
        if kind == "port":
            if where != f"scan_in[{chain}]":
                fail(f"chain {chain} starts at port {where}")
            break
        if kind != "cell":
            fail(f"chain {chain} reaches {kind} net {where}")
        master, pins = design.cell(stack, where)
        path = path_of(stack, where)
        if SCAN_FLOP.match(master):
            inversions = clock_inversions(design, stack, pins["CLK"][0], roots, path)
            element = Element("flop", stack, path, master, pins, "fall" if inversions else "rise")
            net = pins["SCD"][0]
        elif LATCH.match(master):
            gate = "GATE_N" if "GATE_N" in pins else "GATE"
            inversions = clock_inversions(design, stack, pins[gate][0], roots, path)
            open_low = (gate == "GATE_N") != bool(inversions)
            element = Element("latch", stack, path, master, pins, "low" if open_low else "high")
            net = pins["D"][0]
        elif BUFFER.match(master):
            net = pins["A"][0]
            continue
        elif INVERTER.match(master):
            invert ^= 1
            net = pins["A"][0]
            continue
        else:
            fail(f"chain {chain} passes {master} {path}, which is no buffer, inverter, latch or scan flop")
        element.invert = invert
        invert = 0
        elements.append(element)
    elements.reverse()

    # Inversions at each element's input
    shifted = [element.invert for element in elements]
    for position, element in enumerate(elements):
        element.invert = shifted[position - 1] if position else invert
    return elements, shifted[-1] if elements else invert


# Cone reaches a memory output
def reads_memory(design, stack, net, known):
    key = (tuple(stack), net)
    if key not in known:
        known[key] = False
        kind, stack, where = design.driver(stack, net)
        found = False
        if kind == "cell":
            master, pins = design.cell(stack, where)
            if MACRO.match(master):
                found = True
            elif not SCAN_FLOP.match(master) and not LATCH.match(master):
                found = any(reads_memory(design, stack, bit, known)
                            for pin, bits in pins.items() if not design.is_output(master, pin)
                            for bit in bits)
        known[key] = found
    return known[key]


# ============================================================================
# Shift model
# ============================================================================

# Time is counted in phases of scan_clk: phase 2c is the low phase of shift
# cycle c, in which scan_in is set and scan_out sampled, and 2c + 1 its high
# phase. A value that reaches an element's input in one phase leaves its
# output in the phase returned here. Flops change on entering their phase,
# latches pass in theirs.
def arrival(element, phase):
    odd = phase % 2 == 1
    if element.kind == "flop":
        return phase + 1 if odd != (element.edge == "rise") else phase + 2
    return phase if odd == (element.edge == "high") else phase + 1


# Load and unload maps of one chain
def shift_maps(chain, out_invert, cycles):
    capture = 2 * cycles
    load = {}
    phase = 0
    parity = 0
    for position, element in enumerate(chain):
        phase = arrival(element, phase)
        parity ^= element.invert
        if element.kind == "flop":
            cycle = (capture - phase) // 2
            if cycle < 0:
                return None
            load[position] = (cycle, parity)
    if len({cycle for cycle, _ in load.values()}) != len(load):
        return None

    # Delays to scan_out for even and odd arrivals
    suffix = [((0, 0), out_invert)]
    for element in reversed(chain):
        later, parity = suffix[-1]
        delays = []
        for start in (0, 1):
            passed = arrival(element, start) - start
            delays.append(passed + later[(start + passed) % 2])
        suffix.append((tuple(delays), parity ^ element.invert))
    suffix.reverse()

    unload = {}
    seen = []
    for position, element in enumerate(chain):
        if element.kind != "flop":
            continue
        # The capture pulse takes phases 2K + 1 and 2K + 2 with scan_en 0. A
        # flop that would shift in either of them loses the value.
        phase = capture + (1 if element.edge == "rise" else 2)
        following = position + 1
        while following < len(chain):
            downstream = chain[following]
            phase = arrival(downstream, phase)
            following += 1
            if downstream.kind == "flop":
                if phase <= capture + 2:
                    return None
                break
        phase += suffix[following][0][phase % 2]
        seen.append((phase, position, suffix[position + 1][1]))

    # Sample cycle of each captured value
    seen.sort()
    for number, (phase, position, parity) in enumerate(seen):
        sample = max(phase + phase % 2, capture + 2)
        if number + 1 < len(seen) and seen[number + 1][0] <= sample:
            return None
        cycle = (sample - capture - 2) // 2
        if cycle >= cycles or cycle in unload:
            return None
        unload[cycle] = (position, parity)
    return load, unload


# ============================================================================
# Register names
# ============================================================================

class Cell:
    def __init__(self, element, chain, position, design, known):
        self.path = element.path
        self.chain = chain
        self.position = position
        match = REGISTER.match(element.path)
        if not match or (match.group("type") == "DFF" and match.group("enable")) \
                or (match.group("type").startswith("S") and not match.group("reset")):
            fail(f"scan flop {element.path} has no register name with a synthesis suffix")
        register = match.group("register")
        bit = BIT.match(register)
        self.variable = bit.group("variable") if bit else register
        self.index = int(bit.group("index")) if bit else None
        self.register = register
        # The scan flops reset to 0, so a register that resets to 1 is held
        # inverted
        self.inverted = match.group("value") == "1" and not match.group("type").startswith("S")
        self.reads_memory = any(reads_memory(design, element.stack, net, known)
                                for pin in ("D", "CLK", "RESET_B") for net in element.pins.get(pin, []))
        clock = "fall" if match.group("clock") == "N" else "rise"
        if clock != element.edge:
            fail(f"{element.path} captures on the {element.edge} of scan_clk, its register on the {clock}")


# ============================================================================
# Output
# ============================================================================

def write_reference(path, cells, macros, scope, netlist_names):
    variables = {}
    for number, cell in enumerate(cells):
        variables.setdefault(cell.variable, []).append((number, cell))
    with open(path, "w") as output:
        output.write(f"// Written by tests/capture/capture_cells.py from {netlist_names}\n\n")

        # Static, because force takes no automatic variable
        output.write(f"logic [{VALUE_BITS - 1}:0] deposit_value;\n\n")
        output.write("task deposit(input int base);\n")
        for variable, members in variables.items():
            target = f"{scope}.{variable}"
            if members[0][1].index is None:
                number, cell = members[0]
                output.write(f"    deposit_value[0] = {'~' if cell.inverted else ''}loaded[base + {number}];\n")
                output.write(f"    force {target} = deposit_value[0];\n")
            else:
                output.write("    deposit_value = 'x;\n")
                for number, cell in members:
                    output.write(f"    deposit_value[{cell.index} - $right({target})] = "
                                 f"{'~' if cell.inverted else ''}loaded[base + {number}];\n")
                output.write(f"    force {target} = deposit_value;\n")
            output.write(f"    release {target};\n")
        output.write("endtask\n\n")

        output.write("task automatic read_next(output logic next_value [CELLS]);\n")
        output.write(f"    logic [{VALUE_BITS - 1}:0] value;\n")
        for variable, members in variables.items():
            target = f"{scope}.{variable}"
            if members[0][1].index is None:
                number, cell = members[0]
                output.write(f"    next_value[{number}] = {'~' if cell.inverted else ''}{target};\n")
            else:
                output.write(f"    value = {target};\n")
                for number, cell in members:
                    output.write(f"    next_value[{number}] = {'~' if cell.inverted else ''}"
                                 f"value[{cell.index} - $right({target})];\n")
        output.write("endtask\n\n")

        output.write("task force_read_data(input logic level);\n")
        for macro, pin, width in macros:
            output.write(f"    force {scope}.{macro}.{pin} = {{{width}{{level}}}};\n")
        output.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="netlists, partition first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port-log", required=True, help="stitching log of the partition")
    parser.add_argument("--top-log", help="stitching log of the top")
    parser.add_argument("--clock-root", action="append", required=True,
                        help="ports that carry scan_clk in the capture cycle")
    parser.add_argument("--scope", required=True, help="hierarchical name of the RTL instance")
    parser.add_argument("--output", required=True, help="folder for the written files")
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    design = Design(modules, args.top)
    roots = set(args.clock_root)
    chains = design.modules[args.top].ports["scan_out"][1][0] + 1

    # Chains against the stitching logs
    traced = [trace_chain(design, chain, roots) for chain in range(chains)]
    port_lengths, _ = read_log(args.port_log)
    top_lengths, latches = read_log(args.top_log) if args.top_log else ({}, 0)
    scan_only = []
    for chain, (elements, _) in enumerate(traced):
        flops = sum(1 for element in elements if element.kind == "flop")
        logged = top_lengths.get(chain, port_lengths.get(chain % 4))
        if logged is None:
            fail(f"chain {chain} is missing from the stitching log")
        if flops != logged:
            fail(f"chain {chain} holds {flops} scan flops, the stitching log {logged}")
        scan_only += [element for element in elements if element.kind == "latch"]
    if len(scan_only) != (latches or 0):
        fail(f"{len(scan_only)} lockup latches in the chains, the stitching log inserts {latches or 0}")

    # Shift cycles that load and unload every chain
    longest = max(len(elements) for elements, _ in traced)
    cycles = max(sum(1 for element in elements if element.kind == "flop") for elements, _ in traced)
    while True:
        maps = [shift_maps(elements, out_invert, cycles) for elements, out_invert in traced]
        if all(maps):
            break
        cycles += 1
        if cycles > 2 * longest + 2:
            fail("no shift count loads and unloads every chain")

    # Scan cells in chain order
    sys.setrecursionlimit(100000)
    known = {}
    cells = []
    numbers = {}
    for chain, (elements, _) in enumerate(traced):
        for position, element in enumerate(elements):
            if element.kind == "flop":
                numbers[(chain, position)] = len(cells)
                cells.append(Cell(element, chain, position, design, known))

    registers = {}
    for cell in cells:
        if cell.index is not None and cell.index >= VALUE_BITS:
            fail(f"{cell.path}: bit {cell.index} beyond the {VALUE_BITS} bits of a deposit")
        if cell.register in registers:
            fail(f"scan flops {registers[cell.register]} and {cell.path} hold the same register bit")
        registers[cell.register] = cell.path

    # Memory outputs and latches, by instance path
    macros = []
    latches = []

    def walk(module, prefix):
        for instance, (master, pins) in module.instances.items():
            if master in design.modules:
                walk(design.modules[master], f"{prefix}{instance}.")
            elif MACRO.match(master):
                macros.extend((f"{prefix}{instance}", pin, len(nets))
                              for pin, nets in sorted(pins.items()) if pin.endswith("_DOUT"))
            elif LATCH.match(master):
                latches.append(f"{prefix}{instance}")

    walk(design.modules[args.top], "")
    stray = sorted(set(latches) - {element.path for element in scan_only})
    if stray:
        fail(f"latches {', '.join(stray)} are on no scan chain")

    # Patterns as scan cell contents
    patterns = []
    for name, seed in PATTERNS:
        if seed is None:
            patterns.append((name, [1 if name == "ones" else 0] * len(cells)))
        else:
            draw = random.Random(seed)
            patterns.append((name, [draw.getrandbits(1) for _ in cells]))

    # No stale expected values
    os.makedirs(args.output, exist_ok=True)
    stale = os.path.join(args.output, "expected.mem")
    if os.path.exists(stale):
        os.remove(stale)
    netlist_names = ", ".join(args.netlist)

    def output(name):
        return open(os.path.join(args.output, name), "w")

    with output("cells.txt") as listing:
        for cell in cells:
            listing.write(f"{cell.path} (chain {cell.chain}, cell {cell.position}, register "
                          f"{cell.register}{', inverted' if cell.inverted else ''})\n")
    with output("scan_only.txt") as listing:
        for element in scan_only:
            listing.write(f"{element.path} {element.master} lockup latch, open while scan_clk is {element.edge}\n")
    with output("patterns.txt") as listing:
        for name, _ in patterns:
            listing.write(f"{name}\n")

    # scan_in words of each cycle, chain 0 in the lowest bit
    with output("load.mem") as memory:
        for _, values in patterns:
            words = [[0] * chains for _ in range(cycles)]
            for chain, (load, _) in enumerate(maps):
                for position, (cycle, parity) in load.items():
                    words[cycle][chain] = values[numbers[(chain, position)]] ^ parity
            for word in words:
                memory.write("".join(str(bit) for bit in reversed(word)) + "\n")

    # Cell and parity seen at scan_out in each unload cycle, ffffffff for none
    with output("unload.mem") as memory:
        for cycle in range(cycles):
            for chain, (_, unload) in enumerate(maps):
                if cycle in unload:
                    position, parity = unload[cycle]
                    memory.write(f"{2 * numbers[(chain, position)] + parity:08x}\n")
                else:
                    memory.write("ffffffff\n")

    with output("read_cone.mem") as memory:
        memory.write("".join(f"{int(cell.reads_memory)}\n" for cell in cells))

    with output("loaded.mem") as memory:
        for _, values in patterns:
            memory.write("".join(f"{bit}\n" for bit in values))

    write_reference(os.path.join(args.output, "reference.svh"), cells, macros, args.scope, netlist_names)

    with output("capture.f") as arguments:
        arguments.write(f"// Written by tests/capture/capture_cells.py from {netlist_names}\n")
        arguments.write(f"+incdir+{os.path.abspath(args.output)}\n")
        arguments.write(f"+define+CAPTURE_CELLS={len(cells)}\n")
        arguments.write(f"+define+CAPTURE_CYCLES={cycles}\n")
        arguments.write(f"+define+CAPTURE_PATTERNS={len(patterns)}\n")
        arguments.write(f"+capture_dir={os.path.abspath(args.output)}\n")

    print(f"{args.top}: {chains} chains, {len(cells)} scan flops named after registers, "
          f"{len(scan_only)} lockup latches, {sum(cell.reads_memory for cell in cells)} "
          f"reading memory data, {cycles} shift cycles")


if __name__ == "__main__":
    main()
