#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and shift a pattern through all of them in simulation."""

import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 18
EXTRA_CYCLES = 512
SIMULATION_LIMIT_S = 1200
KIT_LIBRARIES = [
    "asap7sc7p5t_SEQ_{vt}VT_SS_nldm_*.lib",
    "asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_*.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_*.lib.gz",
    "asap7sc7p5t_AO_{vt}VT_SS_nldm_*.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_SS_nldm_*.lib.gz",
]
MACRO_LIBRARIES = ["fakeram7_2048x39.lib", "fakeram_256x128.lib"]


class Unsupported(Exception):
    pass


# Liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_starts(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Unsupported(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Unsupported(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise Unsupported(f"cannot read function {text!r}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "pin":
        return node[1]
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# Liberty cells

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Unsupported("unbalanced braces in Liberty")


def groups(body):
    """(kind, name, body) of each group directly inside body."""
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = header.search(body, position)
        if not match:
            return
        end = block_end(body, match.end() - 1)
        yield match.group(1), match.group(2).strip().strip('"'), body[match.end():end - 1]
        position = end


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_attributes(body):
    """The body with every nested group removed, so attributes of timing groups are not read."""
    kept, position = [], 0
    for match in re.compile(r"\w+\s*\([^)]*\)\s*\{").finditer(body):
        if match.start() < position:
            continue
        kept.append(body[position:match.start()])
        position = block_end(body, match.end() - 1)
    kept.append(body[position:])
    return "".join(kept)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs, self.outputs = [], []
        self.widths = {}
        self.functions = {}
        self.gate_pins = {}
        self.flop = None
        self.latch = None
        self.gate = None
        self.macro = False


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        widths = {}
        library = next(groups(text), None)
        for kind, name, body in groups(library[2]) if library else []:
            if kind == "type":
                widths[name] = int(attribute(body, "bit_width") or 1)
            if kind != "cell" or name not in wanted or name in cells:
                continue
            cell = Cell(name)
            cell.gate = attribute(top_attributes(body), "clock_gating_integrated_cell")
            for part, argument, part_body in groups(body):
                own = top_attributes(part_body)
                if part in ("pin", "bus"):
                    direction = attribute(own, "direction")
                    if direction not in ("input", "output"):
                        continue
                    (cell.inputs if direction == "input" else cell.outputs).append(argument)
                    cell.widths[argument] = widths.get(attribute(own, "bus_type"), 1) if part == "bus" else 1
                    if part == "bus":
                        cell.macro = True
                    function = attribute(own, "function") or attribute(own, "state_function")
                    if direction == "output" and function:
                        cell.functions[argument] = parse_function(function)
                    for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                        if attribute(own, flag) == "true":
                            cell.gate_pins.setdefault(flag, []).append(argument)
                elif part == "ff":
                    states = [word.strip() for word in argument.split(",")]
                    cell.flop = {"states": states}
                    for key in ("clocked_on", "next_state", "clear", "preset"):
                        value = attribute(own, key)
                        if value is not None:
                            cell.flop[key] = parse_function(value)
                    cell.flop["both"] = attribute(own, "clear_preset_var1")
                elif part == "latch" and not cell.gate:
                    cell.latch = {"states": [word.strip() for word in argument.split(",")],
                                  "enable": parse_function(attribute(own, "enable") or "0"),
                                  "data_in": parse_function(attribute(own, "data_in") or "0")}
            cells[name] = cell
    return cells


def cell_model(cell):
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for direction, names in (("input", cell.inputs), ("output", cell.outputs)):
        for name in names:
            width = cell.widths[name]
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")

    # macros stay empty, so their outputs float and read as X
    if cell.macro:
        lines.append("endmodule")
        return "\n".join(lines)

    if cell.gate:
        if cell.gate != "latch_posedge_precontrol":
            raise Unsupported(f"{cell.name}: clock gate type {cell.gate}")
        clock = cell.gate_pins["clock_gate_clock_pin"][0]
        enables = cell.gate_pins.get("clock_gate_enable_pin", []) + cell.gate_pins.get("clock_gate_test_pin", [])
        lines += ["  reg IQ;",
                  f"  always @({' or '.join([clock] + enables)})",
                  f"    if (!{clock}) IQ = {' | '.join(enables)};",
                  f"  assign {cell.outputs[0]} = {clock} & IQ;"]
    elif cell.latch:
        state, inverse = cell.latch["states"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", "  always @*",
                  f"    if ({to_verilog(cell.latch['enable'])}) {state} = {to_verilog(cell.latch['data_in'])};"]
    elif cell.flop:
        state, inverse = cell.flop["states"]
        clock = cell.flop["clocked_on"]
        if clock[0] == "pin":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "pin":
            edge = f"negedge {clock[1][1]}"
        else:
            raise Unsupported(f"{cell.name}: clock function {to_verilog(clock)}")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events, branches = [edge], []
        if "clear" in cell.flop and "preset" in cell.flop:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(cell.flop["both"])
            if both is None:
                raise Unsupported(f"{cell.name}: clear_preset_var1 {cell.flop['both']}")
            branches.append(f"(clear_active && preset_active) {state} <= {both};")
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in cell.flop:
                lines.append(f"  wire {key}_active = {to_verilog(cell.flop[key])};")
                events.append(f"posedge {key}_active")
                branches.append(f"({key}_active) {state} <= {value};")
        lines.append(f"  always @({' or '.join(events)})")
        for index, branch in enumerate(branches):
            lines.append(f"    {'if' if index == 0 else 'else if'} {branch}")
        lines.append(f"    {'else ' if branches else ''}{state} <= {to_verilog(cell.flop['next_state'])};")

    for output in cell.outputs:
        if output not in cell.functions and not cell.gate:
            raise Unsupported(f"{cell.name}: output {output} has no function")
        if not cell.gate:
            lines.append(f"  assign {output} = {to_verilog(cell.functions[output])};")
    lines.append("endmodule")
    return "\n".join(lines)


def polarity(tree, variable):
    """0 or 1 when tree is variable or its inverse, None otherwise."""
    if pins_of(tree) != {variable}:
        return None
    low, high = evaluate(tree, {variable: 0}), evaluate(tree, {variable: 1})
    return None if low == high else low


def roles(cells):
    """Which pin of each cell continues a scan chain backwards, and whether it inverts."""
    result = {}
    for cell in cells.values():
        if cell.macro or cell.gate:
            continue
        if cell.flop and {"SI", "SE"} <= set(cell.inputs):
            state, inverse = cell.flop["states"]
            follows = set()
            for data in (0, 1):
                values = {pin: data for pin in cell.inputs}
                values["SE"] = 1
                follows.add(tuple(evaluate(cell.flop["next_state"], dict(values, SI=bit)) for bit in (0, 1)))
            if len(follows) != 1 or follows.pop() not in ((0, 1), (1, 0)):
                continue
            to_state = evaluate(cell.flop["next_state"], {**{pin: 0 for pin in cell.inputs}, "SE": 1, "SI": 0})
            for output in cell.outputs:
                tree = cell.functions[output]
                sense = polarity(tree, state)
                if sense is None:
                    sense = polarity(tree, inverse)
                    sense = None if sense is None else 1 - sense
                if sense is not None:
                    result[(cell.name, output)] = ("flop", "SI", to_state ^ sense)
        elif cell.latch:
            # a lockup latch passes its data within the cycle, like a buffer
            state, inverse = cell.latch["states"]
            data = cell.latch["data_in"]
            if len(pins_of(data)) != 1 or polarity(data, next(iter(pins_of(data)))) is None:
                continue
            pin = next(iter(pins_of(data)))
            for output in cell.outputs:
                tree = cell.functions[output]
                sense = polarity(tree, state)
                if sense is None:
                    sense = polarity(tree, inverse)
                    sense = None if sense is None else 1 - sense
                if sense is not None:
                    result[(cell.name, output)] = ("buffer", pin, polarity(data, pin) ^ sense)
        elif not cell.flop and len(cell.inputs) == 1:
            for output in cell.outputs:
                sense = polarity(cell.functions[output], cell.inputs[0])
                if sense is not None:
                    result[(cell.name, output)] = ("buffer", cell.inputs[0], sense)
    return result


# netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module (\S+)\s*\(", text, re.M)
        self.top = module.group(1)
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports.append((direction, width.strip(), name.strip()))
        self.instances = {}
        for cell, name, body in re.findall(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", text, re.M | re.S):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    pins[pin] = [net_name(item) for item in value.strip("{}").split(",")]
                elif value:
                    pins[pin] = net_name(value)
            self.instances[net_name(name)] = (cell, pins)
        self.aliases = {net_name(left): net_name(right)
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}

    def port_bits(self, direction):
        bits = set()
        for kind, width, name in self.ports:
            if kind != direction:
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
        return bits


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def trace(netlist, cells, chain_roles):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        model = cells.get(cell)
        for pin in model.outputs if model else []:
            net = pins.get(pin)
            if isinstance(net, str):
                drivers[net] = (name, pin)
    inputs = netlist.port_bits("input")
    flop_cells = {key[0] for key, value in chain_roles.items() if value[0] == "flop"}
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell in flop_cells}

    chains, owner = [], {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        result = {"flops": 0, "inverters": 0, "inversions": 0, "problem": None, "path": []}
        seen = set()
        while True:
            net = netlist.aliases.get(net, net)
            if net in inputs:
                if net != f"scan_in[{chain}]":
                    result["problem"] = f"starts at {net}, not scan_in[{chain}]"
                break
            if net not in drivers:
                result["problem"] = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            role = chain_roles.get((cell, pin))
            if role is None:
                result["problem"] = f"net {net} is driven by {cell} {name}"
                break
            if name in seen:
                result["problem"] = f"loops at {name}"
                break
            seen.add(name)
            kind, source, sense = role
            result["inversions"] += sense
            if kind == "flop":
                result["flops"] += 1
                result["path"].append(name)
                if name in owner:
                    result["problem"] = f"{name} is on chain {owner[name]} too"
                owner[name] = chain
            else:
                result["inverters"] += sense
            net = pins.get(source)
            if not isinstance(net, str):
                result["problem"] = f"{name} pin {source} is open"
                break
        result["path"].reverse()
        chains.append(result)
    missing = sorted(scan_flops - set(owner))
    return chains, missing, len(scan_flops)


# defects for the negative test

def corrupt(netlist_path, chains, output_path):
    """Swap one link between chains 0 and 1, take one flop of chain 2 off its clock, and put an
    inverter into a link of chain 3, which must then still pass with the other parity."""
    with open(netlist_path) as handle:
        text = handle.read()

    def instance_span(name):
        escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
        start = text.index(f" {escaped} (")
        return start, text.index(");\n", start) + 3

    def pin_value(span, pin):
        match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, *span)
        return match

    first, second = chains[0]["path"][10], chains[1]["path"][10]
    spans = [instance_span(first), instance_span(second)]
    matches = [pin_value(span, "SI") for span in spans]
    values = [match.group(1) for match in matches]
    edits = [(matches[0].start(1), matches[0].end(1), values[1]), (matches[1].start(1), matches[1].end(1), values[0])]

    stopped = chains[2]["path"][len(chains[2]["path"]) // 2]
    clock = pin_value(instance_span(stopped), "CLK")
    edits.append((clock.start(1), clock.end(1), "hclk"))

    inverted = chains[3]["path"][10]
    link = pin_value(instance_span(inverted), "SI")
    edits.append((link.start(1), link.end(1), "scan_defect_inverted"))
    inverter = (f" wire scan_defect_inverted;\n"
                f" INVx1_ASAP7_75t_R scan_defect_inverter (.A({link.group(1)}), .Y(scan_defect_inverted));\n")
    end = text.rindex("endmodule")
    edits.append((end, end, inverter))

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(output_path, "w") as handle:
        handle.write(text)
    return [f"SI of {first} (chain 0) and {second} (chain 1) swapped",
            f"CLK of {stopped} (chain 2) moved to the hclk port, which the testbench holds low",
            f"an inverter added ahead of SI of {inverted} (chain 3), which must still pass"]


# testbench

def testbench(netlist, chains, cycles):
    expected = "\n".join(f"    length[{index}] = {chain['flops']}; parity[{index}] = {chain['inversions'] % 2};"
                         for index, chain in enumerate(chains))
    declarations, connections = [], []
    for direction, width, name in netlist.ports:
        declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width + ' ' if width else ''}{name};")
        connections.append(f".{name}({name})")
    inputs = [name for direction, _, name in netlist.ports if direction == "input"]
    held = {"scan_mode": "'1", "scan_en": "'1", "core_rst_n": "'1", "hresetn": "'1", "ts_rst_n": "'1"}
    settings = "\n".join(f"    {name} = {held.get(name, chr(39) + '0')};" for name in inputs if name != "scan_clk")
    return f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  {netlist.top} dut ({', '.join(connections)});

  int length [CHAINS];
  bit parity [CHAINS];
  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first [CHAINS];
  int unknown [CHAINS];

  initial scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  initial begin
    bit [31:0] state;
    int j;
{settings}

    // traced length and inversion parity
{expected}

    // one xorshift stream per chain
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (c * 32'h01000193 + 1);
      for (int k = 0; k < CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[c][k] = state[7];
      end
      first[c] = -1;
    end

    // Each bit is applied while the clock is low and the outputs are read at the falling edge,
    // so the bit that entered at rising edge k - length + 1 is on scan_out after rising edge k.
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = sent[c][k];
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        j = k - length[c] + 1;
        if (length[c] > 0 && j >= 0) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) unknown[c]++;
          if (scan_out[c] !== (sent[c][j] ^ parity[c])) begin
            mismatches[c]++;
            if (first[c] < 0) first[c] = k;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan chain %0d checked %0d mismatches %0d unknown %0d first %0d",
               c, checked[c], mismatches[c], unknown[c], first[c]);
    $display("scan shift done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog of the placed or routed layout")
    parser.add_argument("--work", required=True, help="folder for the models, testbench, logs and report")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs Verilog files, with its options")
    parser.add_argument("--top-option", required=True, help="the simulator's option that names the top module")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the ASAP7 SS libraries of the flow)")
    parser.add_argument("--corrupt", action="store_true",
                        help="simulate a copy of the netlist with two broken chain links and one added inverter")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.monotonic()

    if args.liberty:
        libraries = args.liberty
    else:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        libraries = [path for pattern in KIT_LIBRARIES for vt in ("R", "L", "SL")
                     for path in sorted(glob.glob(os.path.join(folder, pattern.format(vt=vt))))]
        libraries += [os.path.join(folder, name) for name in MACRO_LIBRARIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if not os.path.isfile(args.netlist) or missing or not libraries:
        print(f"scan shift: FAIL, missing input {args.netlist if not os.path.isfile(args.netlist) else missing or 'Liberty'}")
        return 2

    netlist = Netlist(args.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    try:
        cells = read_cells(libraries, used)
        # cells without pins (taps) have no Liberty view
        empty = sorted(cell for cell in used - set(cells)
                       if all(not pins for master, pins in netlist.instances.values() if master == cell))
        unknown = sorted(used - set(cells) - set(empty))
        if unknown:
            raise Unsupported(f"no Liberty view for {', '.join(unknown[:5])}")
        models = [cell_model(cells[name]) for name in sorted(cells)]
        models += [f"module {name} ();\nendmodule" for name in empty]
    except Unsupported as problem:
        print(f"scan shift: FAIL, {problem}")
        return 2
    chain_roles = roles(cells)
    chains, unchained, scan_total = trace(netlist, cells, chain_roles)

    notes = []
    netlist_path = args.netlist
    if args.corrupt:
        if any(len(chain["path"]) < 20 for chain in chains[:4]):
            print("scan shift: FAIL, chains 0 to 3 are too short to corrupt")
            return 2
        netlist_path = os.path.join(args.work, "netlist_bad.v")
        notes = corrupt(args.netlist, chains, netlist_path)
        netlist = Netlist(netlist_path)
        chains, unchained, scan_total = trace(netlist, cells, chain_roles)
    traced = time.monotonic()

    models_path = os.path.join(args.work, "cells.v")
    with open(models_path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the Liberty functions\n`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    cycles = max(chain["flops"] for chain in chains) + EXTRA_CYCLES
    bench_path = os.path.join(args.work, "tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(testbench(netlist, chains, cycles))

    command = shlex.split(args.simulator) + [models_path, netlist_path, bench_path, args.top_option, "tb"]
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_LIMIT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as problem:
            log.write(f"\nscan shift: the simulator did not run to its end: {problem}\n")
            status = None
    simulated = time.monotonic()
    with open(log_path) as log:
        output = log.read()
    results = {int(c): (int(n), int(m), int(u), int(f)) for c, n, m, u, f in re.findall(
        r"scan chain (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", output)}
    finished = "scan shift done" in output

    lines = [f"scan shift of {netlist_path}"]
    lines += [f"  changed: {note}" for note in notes]
    lines.append(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'inversions':>10} {'parity':>6} "
                 f"{'checked':>7} {'mismatches':>10} {'unknown':>7}  result")
    failed = 0
    for index, chain in enumerate(chains):
        checked, mismatches, unknown, first = results.get(index, (0, 0, 0, -1))
        problems = []
        if chain["problem"]:
            problems.append("trace: " + chain["problem"])
        if chain["flops"] == 0:
            problems.append("no flop")
        if index not in results:
            problems.append("no simulation result")
        elif checked < EXTRA_CYCLES:
            problems.append(f"only {checked} bits checked")
        if mismatches:
            problems.append(f"first mismatch at cycle {first}")
        failed += bool(problems)
        lines.append(f"{index:>5} {chain['flops']:>6} {chain['inverters']:>9} {chain['inversions']:>10} "
                     f"{'odd' if chain['inversions'] % 2 else 'even':>6} {checked:>7} {mismatches:>10} "
                     f"{unknown:>7}  {'FAIL ' + '; '.join(problems) if problems else 'pass'}")
    total = sum(chain["flops"] for chain in chains)
    lines.append(f"{total} flops on {CHAINS} chains, {scan_total} scan flops in the netlist"
                 + (f", {len(unchained)} on no chain (such as {unchained[0]})" if unchained else ""))
    if not finished:
        lines.append(f"the simulation did not finish (exit {status}), see {log_path}")
    lines.append(f"{cycles} shift cycles at 10 ns; trace {traced - started:.0f} s, "
                 f"build and simulation {simulated - traced:.0f} s")
    ok = failed == 0 and not unchained and finished and status == 0
    lines.append(f"scan shift: {'PASS' if ok else 'FAIL'}")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(args.work, "scan_shift.rpt"), "w") as handle:
        handle.write(report + "\n")
    return 0 if ok else 1 if finished else 2


if __name__ == "__main__":
    sys.exit(main())
