#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# LIBERTY

def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


ATTRIBUTE = re.compile(r'^\s*([a-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*([a-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if depth == 1 and kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "ff": None, "latch": None, "icg": None}
                            cells[name] = cell
                    elif cell is not None and depth == 2:
                        if kind in ("pin", "ff", "latch", "statetable", "bus"):
                            group = (kind, name)
                            group_depth = depth + 1
                            if kind == "pin":
                                cell["pins"][name] = {"direction": None, "function": None}
                            elif kind in ("ff", "latch"):
                                cell[kind] = {"vars": [v.strip() for v in name.split(",")]}
                            elif kind == "bus":
                                raise CheckError(f"{path}: bus pins of {name} are not modelled")
                elif cell is not None and group is not None and depth == group_depth:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.groups()
                        kind, name = group
                        if kind == "pin" and key in ("direction", "function", "state_function"):
                            cell["pins"][name]["function" if key != "direction" else key] = value.strip()
                        elif kind in ("ff", "latch"):
                            cell[kind][key] = value.strip()
                elif cell is not None and depth == 2:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell["icg"] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if depth < 2:
                    cell = None
    return cells


def verilog_expression(text, names):
    """Liberty function to a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()|&']|\s+|.", text)
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        if token in names:
            kind = "name"
            out.append(token)
        elif token in ("0", "1"):
            kind = "name"
            out.append("1'b" + token)
        elif token == "!":
            kind = "op"
            out.append("~")
        elif token in ("*", "&"):
            kind = "op"
            out.append("&")
        elif token in ("+", "|"):
            kind = "op"
            out.append("|")
        elif token == "^":
            kind = "op"
            out.append("^")
        elif token == "(":
            kind = "open"
            out.append("(")
        elif token == ")":
            kind = "close"
            out.append(")")
        else:
            raise CheckError(f"unparsed function '{text}' (at '{token}')")
        # Liberty allows a space for AND. The kit never uses it, so refuse it.
        if previous in ("name", "close") and kind in ("name", "open"):
            raise CheckError(f"implicit AND in function '{text}'")
        if kind == "op" and token == "!":
            kind = "not"
        previous = kind
    return " ".join(out)


def cell_model(name, cell):
    inputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input")
    outputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    if cell["icg"] is not None:
        # Clock gate with the enable latched while the clock is low
        if cell["icg"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise CheckError(f"clock gate {name} of an unknown kind")
        lines += ["  reg open_latch;",
                  "  always @(CLK or ENA or SE) if (!CLK) open_latch = ENA | SE;",
                  f"  assign {outputs[0]} = CLK & open_latch;"]
        lines.append("endmodule")
        return "\n".join(lines)

    states = []
    if cell["ff"] is not None:
        ff = cell["ff"]
        states = ff["vars"]
        for key in ff:
            if key not in ("vars", "clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
                           "clear_preset_var2", "power_down_function"):
                raise CheckError(f"{name}: ff attribute {key} is not modelled")
        names = set(inputs)
        clock = ff["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        if clock not in names:
            raise CheckError(f"{name}: clock '{ff['clocked_on']}' is not a pin")
        next_state = verilog_expression(ff["next_state"], names)
        events = [f"{edge} {clock}"]
        body = []
        # A clear or preset is taken as active low on a single pin.
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                match = re.fullmatch(r"\(?\s*!\s*([A-Za-z_0-9]+)\s*\)?", ff[key])
                if not match or match.group(1) not in names:
                    raise CheckError(f"{name}: {key} '{ff[key]}' is not modelled")
                events.append(f"negedge {match.group(1)}")
                body.append((match.group(1), value))
        if len(body) == 2:
            if ff.get("clear_preset_var1", "L") != "L":
                raise CheckError(f"{name}: clear_preset_var1 '{ff.get('clear_preset_var1')}' is not modelled")
            body.sort(key=lambda item: item[1])
        lines.append(f"  reg {states[0]};")
        lines.append(f"  wire {states[1]} = ~{states[0]};")
        lines.append(f"  always @({' or '.join(events)})")
        first = True
        for pin, value in body:
            lines.append(f"    {'if' if first else 'else if'} (!{pin}) {states[0]} <= {value};")
            first = False
        lines.append(f"    {'' if first else 'else '}{states[0]} <= {next_state};")
    elif cell["latch"] is not None:
        latch = cell["latch"]
        states = latch["vars"]
        names = set(inputs)
        enable = verilog_expression(latch["enable"], names)
        data = verilog_expression(latch["data_in"], names)
        lines.append(f"  reg {states[0]};")
        lines.append(f"  wire {states[1]} = ~{states[0]};")
        lines.append(f"  always @* if ({enable}) {states[0]} = {data};")

    names = set(inputs) | set(states)
    for pin in outputs:
        function = cell["pins"][pin]["function"]
        if function is None:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


def tokenize(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # in order of the header
        self.direction = {}
        self.width = {}                 # name to (msb, lsb) or None
        self.instances = []             # (cell, name, {pin: [tokens]})
        self.assigns = []               # ([lhs tokens], [rhs tokens])


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(path)
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise CheckError(f"{path}: expected '{value}', found '{tokens[position]}'")
            position += 1

        while position < len(tokens):
            if tokens[position] != "module":
                raise CheckError(f"{path}: unparsed token '{tokens[position]}'")
            module = Module(plain(tokens[position + 1]))
            position += 2
            expect("(")
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(plain(tokens[position]))
                position += 1
            position += 1
            expect(";")
            while tokens[position] != "endmodule":
                word = tokens[position]
                if word in ("input", "output", "inout", "wire"):
                    position += 1
                    width = None
                    if tokens[position] == "[":
                        width = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                    while True:
                        name = plain(tokens[position])
                        position += 1
                        if word != "wire":
                            module.direction[name] = word
                        module.width[name] = width
                        if tokens[position] == ";":
                            break
                        expect(",")
                    position += 1
                elif word == "assign":
                    position += 1
                    start = position
                    while tokens[position] != "=":
                        position += 1
                    lhs = tokens[start:position]
                    position += 1
                    start = position
                    while tokens[position] != ";":
                        position += 1
                    module.assigns.append((lhs, tokens[start:position]))
                    position += 1
                else:
                    cell = plain(word)
                    name = plain(tokens[position + 1])
                    position += 2
                    expect("(")
                    pins = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(".")
                        pin = plain(tokens[position])
                        position += 1
                        expect("(")
                        depth = 1
                        start = position
                        while depth:
                            if tokens[position] == "(":
                                depth += 1
                            elif tokens[position] == ")":
                                depth -= 1
                            position += 1
                        pins[pin] = tokens[start:position - 1]
                    position += 1
                    expect(";")
                    module.instances.append((cell, name, pins))
            position += 1
            modules[module.name] = module
    return modules


def bits_of(module, tokens):
    """The bits of a connection, most significant first. A constant gives 'const'."""
    bits = []
    position = 0
    tokens = [t for t in tokens if t not in ("{", "}")]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            size = int(token.split("'")[0])
            bits += ["const"] * size
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        width = module.width.get(name)
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
        position += 1
    return bits


def port_bits(module, port):
    width = module.width.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


# CHAIN TRACING

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")


class Netlist:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.conflicts = {}
        for name, module in modules.items():
            self.drivers[name] = self.index(module)

    def index(self, module):
        """For each bit: what drives it, ('port',), ('alias', bit) or (instance, pin bit)."""
        drivers = {}
        self.conflicts.setdefault(module.name, {})

        def drive(bit, driver):
            if bit in drivers:
                self.conflicts[module.name].setdefault(bit, [describe(drivers[bit])]).append(describe(driver))
            drivers[bit] = driver

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    drive(bit, ("port", bit))
        for lhs, rhs in module.assigns:
            for target, source in zip(bits_of(module, lhs), bits_of(module, rhs)):
                drive(target, ("alias", source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, tokens in pins.items():
                    if child.direction.get(pin) == "output":
                        for bit, child_bit in zip(bits_of(module, tokens), port_bits(child, pin)):
                            drive(bit, ("child", (cell, name, pins), child_bit))
            elif cell in self.cells:
                for pin, tokens in pins.items():
                    if self.cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                        for bit in bits_of(module, tokens):
                            drive(bit, ("cell", (cell, name, pins), pin))
        return drivers

    def trace(self, module_name, out_bit, in_bit, path):
        """Walk back from out_bit to in_bit. Returns stages as (path, flop, cell) and the
        number of inverting buffers, or raises with the place of the break."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        stages = []
        inverters = 0
        bit = out_bit
        for _ in range(1_000_000):
            driver = drivers.get(bit)
            if bit in self.conflicts[module_name]:
                raise CheckError(f"{path or module_name}: net {bit} has several drivers: "
                                 f"{', '.join(self.conflicts[module_name][bit])}")
            if driver is None:
                raise CheckError(f"{path or module_name}: net {bit} has no driver")
            if driver[0] == "port":
                if bit != in_bit:
                    raise CheckError(f"{path or module_name}: chain reaches port {bit}, not {in_bit}")
                stages.reverse()
                return stages, inverters
            if driver[0] == "alias":
                bit = driver[1]
                if bit == "const":
                    raise CheckError(f"{path or module_name}: chain is tied to a constant")
                continue
            if driver[0] == "child":
                _, (cell, name, pins), child_bit = driver
                child = self.modules[cell]
                port, index = child_bit, None
                match = re.fullmatch(r"(.*)\[(\d+)\]", child_bit)
                if match:
                    port, index = match.group(1), int(match.group(2))
                if port != "scan_out":
                    raise CheckError(f"{path or module_name}: chain driven by {name}/{child_bit}")
                child_in = "scan_in" if index is None else f"scan_in[{index}]"
                inner, inner_inverters = self.trace(cell, child_bit, child_in, f"{path}{name}/")
                stages += list(reversed(inner))
                inverters += inner_inverters
                source = dict(zip(port_bits(child, "scan_in"), bits_of(module, pins["scan_in"])))
                bit = source[child_in]
                continue
            _, (cell, name, pins), pin = driver
            if SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise CheckError(f"{path}{name}: chain leaves through {pin}")
                stages.append((path, name, cell))
                bit = bits_of(module, pins.get("SI", []))
                if len(bit) != 1 or bit[0] == "const":
                    raise CheckError(f"{path}{name}: SI is open or tied")
                bit = bit[0]
                continue
            model = self.cells[cell]
            inputs = [p for p, d in model["pins"].items() if d["direction"] == "input"]
            function = (model["pins"][pin]["function"] or "").replace(" ", "")
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                if function != inputs[0]:
                    inverters += 1
                bit = bits_of(module, pins[inputs[0]])
                if len(bit) != 1 or bit[0] == "const":
                    raise CheckError(f"{path}{name}: {cell} input is open or tied")
                bit = bit[0]
                continue
            raise CheckError(f"{path}{name}: chain driven by {cell}/{pin}")
        raise CheckError(f"{path or module_name}: chain does not end")


def describe(driver):
    if driver[0] in ("port", "alias"):
        return f"{driver[0]} {driver[1]}"
    return f"{driver[1][1]}/{driver[2]} ({driver[1][0]})"


def scan_flops(netlist, module_name, path=""):
    found = []
    for cell, name, _ in netlist.modules[module_name].instances:
        if cell in netlist.modules:
            found += scan_flops(netlist, cell, f"{path}{name}/")
        elif SCAN_FLOP.match(cell):
            found.append(f"{path}{name}")
    return found


# SIMULATION NETLIST

def emit(module):
    lines = [f"module {module.name} ({', '.join(escape(p) for p in module.ports)});"]
    names = list(module.width)
    for name in names:
        width = module.width[name]
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        kind = module.direction.get(name, "wire")
        lines.append(f" {kind} {range_text}{escape(name)};")
    for lhs, rhs in module.assigns:
        lines.append(f" assign {' '.join(lhs)} = {' '.join(rhs)} ;")
    for cell, name, pins in module.instances:
        connections = ", ".join(f".{pin}({' '.join(tokens)} )" for pin, tokens in pins.items())
        lines.append(f" {cell} {escape(name)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z_0-9$]*", name) else f"\\{name} "


def stub_model(name, modules):
    """A macro with every pin as an input: only its own outputs would read it."""
    widths = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell == name:
                for pin, tokens in pins.items():
                    widths[pin] = max(widths.get(pin, 1), len(bits_of(module, tokens)))
    lines = [f"module {name} ({', '.join(sorted(widths))});"]
    for pin in sorted(widths):
        width = widths[pin]
        lines.append(f"  input {'' if width == 1 else f'[{width - 1}:0] '}{pin};")
    lines.append("endmodule")
    return "\n".join(lines)


# FAULTS

def apply_faults(path, chains, modules):
    """Lines of 'open CHAIN STAGE PIN' or 'tie CHAIN STAGE PIN VALUE', stages counted from 1 at scan_in."""
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    applied = []
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].split()
        if not text:
            continue
        if text[0] not in ("open", "tie") or len(text) != (4 if text[0] == "open" else 5):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain = int(text[1])
        stage = int(text[2])
        pin = text[3]
        if chain not in chains or not 1 <= stage <= len(chains[chain]["stages"]):
            raise CheckError(f"{path}:{number}: no stage {stage} in chain {chain}")
        hier, flop, _ = chains[chain]["stages"][stage - 1]
        module_name = chains[chain]["module_of"][hier]
        for cell, name, pins in modules[module_name].instances:
            if name == flop:
                if pin not in pins:
                    raise CheckError(f"{path}:{number}: {flop} has no pin {pin}")
                pins[pin] = [] if text[0] == "open" else [f"1'b{text[4]}"]
                applied.append(f"{text[0]} {hier}{flop}/{pin}" + (f" = {text[4]}" if text[0] == "tie" else ""))
                break
    return applied


# TESTBENCH

def testbench(top, module, numbers, clocks, cycles, stimulus_file):
    inputs = [p for p in module.ports if module.direction[p] == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in module.ports:
        width = module.width[port]
        range_text = "" if width is None else f"[{width[0]}:{width[1]}] "
        kind = "reg" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {range_text}{port};")
    connections = ", ".join(f".{p}({p})" for p in module.ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  reg [{len(numbers) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stimulus_file}\", stimulus);")
    for port in inputs:
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #2;")
    for index, number in enumerate(numbers):
        lines.append(f"      scan_in[{number}] = stimulus[cycle][{index}];")
    lines.append("      #5;")
    sampled = ", ".join(f"scan_out[{n}]" for n in reversed(numbers))
    lines.append(f"      $display(\"SO %0d %b\", cycle, {{{sampled}}});")
    lines.append("      #1;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #2;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"SIM DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--fault", help="faults applied to the simulated netlist only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")
    os.makedirs(args.out, exist_ok=True)

    modules = parse_netlists(args.netlist)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in the netlists")
    used = {cell for m in modules.values() for cell, _, _ in m.instances if cell not in modules}
    cells = read_liberty(args.liberty, used)
    macros = sorted(used - set(cells))
    # Taps and fill have no signal pins, and the macros' outputs feed only functional logic.
    for name in macros:
        connected = any(pins for m in modules.values() for cell, _, pins in m.instances if cell == name)
        if connected and not name.startswith("fake"):
            raise CheckError(f"cell {name} is in no Liberty file")
    netlist = Netlist(modules, cells)
    top = modules[args.top]

    # Trace each chain back from its scan_out
    outs = port_bits(top, "scan_out")
    chains = {}
    failures = []
    for bit in outs:
        number = int(re.fullmatch(r"scan_out\[(\d+)\]", bit).group(1))
        try:
            stages, inverters = netlist.trace(args.top, bit, f"scan_in[{number}]", "")
        except CheckError as error:
            failures.append(f"chain {number}: broken: {error}")
            continue
        module_of = {"": args.top}
        for cell, name, _ in top.instances:
            if cell in modules:
                module_of[f"{name}/"] = cell
        inversions = (len(stages) + inverters) % 2
        chains[number] = {"stages": stages, "inverters": inverters, "inverted": inversions, "module_of": module_of}
    if len(outs) != args.chains:
        failures.append(f"{len(outs)} scan_out bits, expected {args.chains}")

    flops = scan_flops(netlist, args.top)
    on_chain = {f"{s[0]}{s[1]}" for c in chains.values() for s in c["stages"]}
    off_chain = sorted(set(flops) - on_chain)
    if off_chain and len(chains) == len(outs):
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[:3]}")
    duplicated = sum(len(c["stages"]) for c in chains.values()) - len(on_chain)
    if duplicated:
        failures.append(f"{duplicated} flops on more than one chain")

    faults = []
    if args.fault:
        faults = apply_faults(args.fault, chains, modules)
        if not faults:
            raise CheckError(f"{args.fault} names no fault")

    # Stimulus: a flush of 0011 as long as the longest chain, then a random pattern as long
    numbers = sorted(set(chains) | {int(re.search(r"\d+", b).group()) for b in outs})
    longest = max([len(c["stages"]) for c in chains.values()] or [1])
    generator = random.Random(args.seed)
    flush = [(k // 2) % 2 for k in range(longest)]
    stimulus = {n: flush + [generator.randint(0, 1) for _ in range(longest)] for n in numbers}
    loaded = 2 * longest
    cycles = loaded + longest + 2
    for n in numbers:
        stimulus[n] += [0] * (cycles - loaded)

    stimulus_file = os.path.join(args.out, "stimulus.mem")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[n][cycle]) for n in reversed(numbers)) + "\n")
    sources = os.path.join(args.out, "netlist.v")
    with open(sources, "w") as handle:
        handle.write("// Written by scripts/scan_shift_sim.py from the netlists and Liberty files it was given.\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n")
        for name in macros:
            handle.write(stub_model(name, modules) + "\n")
        for module in modules.values():
            handle.write(emit(module) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(args.top, top, numbers, args.clock, cycles,
                               os.path.abspath(stimulus_file)) + "\n")

    # Build and run
    start = time.time()
    binary = os.path.join(args.out, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb", bench, sources],
                           capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.out, "iverilog.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"iverilog failed, see {args.out}/iverilog.log:\n{build.stderr[-2000:]}")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                         timeout=max(1, args.timeout - int(time.time() - start)))
    with open(os.path.join(args.out, "vvp.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"vvp exited with {run.returncode}, see {args.out}/vvp.log")

    # Compare: before edge t the last stage shows the bit shifted in at edge t - length
    seen = {}
    done = False
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"SO (\d+) ([01xz]+)", line)
        if match and not done:
            seen[int(match.group(1))] = match.group(2)[::-1]
        elif line == "SIM DONE" and not done:
            done = True
        elif done and re.search(r"\$finish called at", line):
            continue
        else:
            raise CheckError(f"unparsed simulator line '{line}'")
    if not done or sorted(seen) != list(range(cycles)):
        raise CheckError(f"simulation ended early: {len(seen)} of {cycles} cycles")

    report = []
    for index, number in enumerate(numbers):
        if number not in chains:
            report.append(f"chain {number:2d}  broken")
            continue
        chain = chains[number]
        length = len(chain["stages"])
        wrong = []
        for cycle in range(length, loaded + length):
            expected = str(stimulus[number][cycle - length] ^ chain["inverted"])
            value = seen[cycle][index]
            if value != expected:
                wrong.append((cycle, expected, value))
        flush_wrong = sum(1 for c, _, _ in wrong if c < length + longest)
        verdict = "PASS" if not wrong else "FAIL"
        if wrong:
            cycle, expected, value = wrong[0]
            failures.append(f"chain {number}: {len(wrong)} of {loaded} bits wrong ({flush_wrong} in the flush),"
                            f" first at cycle {cycle}: expected {expected}, seen {value}")
        first = chain["stages"][0]
        last = chain["stages"][-1]
        report.append(f"chain {number:2d}  length {length:5d}  inverters {chain['inverters']}  "
                      f"{'inverted' if chain['inverted'] else 'true':8s}  {first[0]}{first[1]} .. "
                      f"{last[0]}{last[1]}  {verdict}")

    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(report + faults + failures) + "\n")
    print("\n".join(report))
    print(f"scan flops {len(flops)}, on chains {len(on_chain)}, {cycles} shift cycles in "
          f"{time.time() - start:.0f} s")
    for fault in faults:
        print(f"fault: {fault}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}\nSCAN SHIFT FAIL")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"ERROR: time-out after {error.timeout} s: {error.cmd[0]}\nSCAN SHIFT FAIL")
        sys.exit(1)
