#!/usr/bin/env python3
"""Functional patch of a routed layout from the fan-in cones of the registers that the new netlist changes."""

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import KIT_LIBRARIES, MACRO_LIBRARIES, pins_of, read_cells  # noqa: E402

WORDS = 256
SCAN_PINS = ("SI", "SE")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# netlists

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            bits = []
            for name in (item.strip() for item in names.split(",")):
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        body = text[text.index(";", text.index("module")) + 1:]
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
            if master in ("module", "assign", "wire", "input", "output"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    items = [item for item in value.strip("{} \n").split(",")]
                    for index, item in enumerate(reversed(items)):
                        connections[f"{pin}[{index}]"] = net_name(item)
                elif value:
                    connections[pin] = net_name(value)
            self.instances[net_name(name)] = (master, connections)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.aliases[net_name(left)] = net_name(right)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def odb_name(name):
    """Name as the layout database keeps it: brackets inside an escaped name are escaped."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def library_paths():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = [path for pattern in KIT_LIBRARIES for vt in ("R", "L", "SL")
             for path in sorted(glob.glob(os.path.join(folder, pattern.format(vt=vt))))]
    return paths + [os.path.join(folder, name) for name in MACRO_LIBRARIES]


# cell kinds and compiled functions

class Kinds:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        if cell.macro:
            return "macro"
        if cell.gate:
            return "gate"
        if cell.flop or cell.latch:
            return "flop"
        if not cell.outputs:
            return "fill"
        if all(not pins_of(cell.functions[pin]) for pin in cell.outputs):
            return "tie"
        return "logic"

    def clock_pins(self, master):
        cell = self.cells[master]
        if cell.gate:
            return set(cell.gate_pins.get("clock_gate_clock_pin", []))
        if cell.flop:
            return pins_of(cell.flop["clocked_on"])
        return {pin for pin in cell.inputs if pin.lower() in ("clk", "clock")}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            tree = self.cells[master].functions[pin]
            arguments = sorted(pins_of(tree))
            source = f"lambda {', '.join(arguments) or '_unused=None'}: {expression(tree)}"
            self.compiled[key] = (arguments, eval(source, {"ONES": ONES, "np": np}))
        return self.compiled[key]


def expression(node):
    kind = node[0]
    if kind == "const":
        return "ONES" if node[1] else "np.uint64(0)"
    if kind == "pin":
        return node[1]
    if kind == "not":
        return f"(~{expression(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(node[1])} {operator} {expression(node[2])})"


# random simulation over the sources

class Sources:
    """Random words for each source, the same for every netlist that has it. Some of the vectors
    are biased towards 0 or 1 (a quarter, an eighth and a sixteenth of the bits differ from the
    rest), so that wide AND and OR terms and rare conditions toggle too."""

    BIAS = (0, 0, 2, -2, 3, -3, 4, -4)

    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def get(self, key):
        if key not in self.values:
            digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            draw = lambda: generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=WORDS, dtype=np.uint64)
            value = draw()
            part = WORDS // len(self.BIAS)
            for index, bias in enumerate(self.BIAS):
                window = slice(index * part, (index + 1) * part)
                for _ in range(abs(bias) - 1):
                    extra = draw()[window]
                    value[window] = value[window] & extra if bias > 0 else value[window] | extra
            self.values[key] = value
        return self.values[key]


class Design:
    """A netlist with its drivers, sources, anchors and simulated net values."""

    def __init__(self, netlist, kinds, sources):
        self.netlist = netlist
        self.kinds = kinds
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = kinds.cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_cones: {netlist.path}: no Liberty cell {master} for {name}")
            outputs = set()
            for pin in cell.outputs:
                for bit in [pin] if cell.widths.get(pin, 1) == 1 else [f"{pin}[{i}]" for i in range(cell.widths[pin])]:
                    outputs.add(bit)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[self.alias(net)] = (name, pin)
                else:
                    self.loads[self.alias(net)].append((name, pin))
        self.values = {}
        self.source_key = {}
        for port in netlist.inputs:
            self.source_key[port] = ("port", port)
        for net, (name, pin) in self.drivers.items():
            kind = kinds.kind(netlist.instances[name][0])
            if kind in ("flop", "macro", "gate"):
                self.source_key[net] = ("pin", name, pin)
        self.simulate(sources)

    def alias(self, net):
        return self.netlist.aliases.get(net, net)

    def master(self, name):
        return self.netlist.instances[name][0]

    def simulate(self, sources):
        netlist, kinds = self.netlist, self.kinds
        for net, key in self.source_key.items():
            self.values[net] = sources.get(key)
        self.values["1'b0"] = np.zeros(WORDS, dtype=np.uint64)
        self.values["1'b1"] = np.full(WORDS, ONES, dtype=np.uint64)
        pending = {}
        ready = collections.deque()
        for name, (master, pins) in netlist.instances.items():
            if kinds.kind(master) not in ("logic", "tie"):
                continue
            cell = kinds.cells[master]
            inputs = {self.alias(pins[pin]) for pin in cell.inputs if pin in pins}
            waiting = {net for net in inputs if net not in self.values}
            pending[name] = waiting
            if not waiting:
                ready.append(name)
        waiters = collections.defaultdict(list)
        for name, waiting in pending.items():
            for net in waiting:
                waiters[net].append(name)
        undriven = set()
        for net in waiters:
            if net not in self.drivers and net not in self.values:
                undriven.add(net)
                self.values[net] = sources.get(("undriven", net))
        for net in undriven:
            for name in waiters[net]:
                pending[name].discard(net)
                if not pending[name]:
                    ready.append(name)
        self.undriven = undriven
        done = 0
        while ready:
            name = ready.popleft()
            master, pins = netlist.instances[name]
            cell = kinds.cells[master]
            for output in cell.outputs:
                net = pins.get(output)
                arguments, function = kinds.function(master, output)
                value = function(*[self.values[self.alias(pins[pin])] for pin in arguments])
                if np.isscalar(value) or np.ndim(value) == 0:
                    value = np.full(WORDS, value, dtype=np.uint64)
                if net is None:
                    continue
                net = self.alias(net)
                self.values[net] = value
                for waiter in waiters.get(net, ()):
                    pending[waiter].discard(net)
                    if not pending[waiter]:
                        ready.append(waiter)
            done += 1
        stuck = [name for name, waiting in pending.items() if waiting]
        if stuck:
            raise SystemExit(f"eco_cones: {netlist.path}: {len(stuck)} gates never evaluated (a loop?), e.g. {stuck[0]}")

    def clock_root(self, net):
        """First cell behind a clock pin that is neither buffer nor inverter, or the port."""
        net = self.alias(net)
        for _ in range(64):
            if net not in self.drivers:
                return net
            name, _pin = self.drivers[net]
            master, pins = self.netlist.instances[name]
            cell = self.kinds.cells[master]
            if not (BUFFER.match(master) and len(cell.inputs) == 1):
                return name
            net = self.alias(pins[cell.inputs[0]])
        raise SystemExit(f"eco_cones: clock path of {net} does not end")

    ignored_ports = ()

    def anchors(self):
        """{key: net} of every end: register and gate data pins, macro inputs and output ports,
        and {instance: clock root} of every clocked cell."""
        ends, clocks = {}, {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kinds.kind(master)
            if kind not in ("flop", "gate", "macro"):
                continue
            cell = self.kinds.cells[master]
            clock_pins = self.kinds.clock_pins(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in cell.inputs or base in SCAN_PINS:
                    continue
                if base in clock_pins:
                    clocks[name] = self.clock_root(net)
                else:
                    ends[(name, pin)] = self.alias(net)
        for port in self.netlist.outputs:
            if port.split("[")[0] not in self.ignored_ports:
                ends[("port", port)] = self.alias(port)
        return ends, clocks

    def value(self, net):
        return self.values.get(self.alias(net))

    def reach(self, names):
        """Nets that the outputs of the named cells reach through logic."""
        queue = [net for net, (name, _pin) in self.drivers.items() if name in names]
        reached = set(queue)
        while queue:
            net = queue.pop()
            for name, _pin in self.loads.get(net, ()):
                master, pins = self.netlist.instances[name]
                if self.kinds.kind(master) != "logic":
                    continue
                for output in self.kinds.cells[master].outputs:
                    if output in pins and self.alias(pins[output]) not in reached:
                        reached.add(self.alias(pins[output]))
                        queue.append(self.alias(pins[output]))
        return reached


def signature(value):
    return value.tobytes()


def informative(value):
    ones = int(np.bitwise_count(value).sum())
    return 256 <= ones <= WORDS * 64 - 256


# comparison of two designs

def compare(old, new, base):
    """Ends whose value differs, and ends that structurally read a register that is new or gone:
    a rare condition can hide such a read from the random vectors."""
    old_ends, old_clocks = old.anchors()
    new_ends, new_clocks = new.anchors()
    base_ends, _ = base.anchors()
    clocked = lambda design: {name for name, (master, _) in design.netlist.instances.items()
                              if design.kinds.kind(master) in ("flop", "gate", "macro")}
    new_cells = clocked(new) - clocked(old)
    gone_cells = clocked(old) - clocked(new)
    reads_new = new.reach(new_cells)
    reads_gone = base.reach(gone_cells)
    changed, added, removed = [], [], []
    for key, net in new_ends.items():
        if key not in old_ends:
            added.append(key)
            continue
        before, after = old.value(old_ends[key]), new.value(net)
        if before is None or after is None or not np.array_equal(before, after) or new.alias(net) in reads_new \
                or (key in base_ends and base_ends[key] in reads_gone):
            changed.append(key)
    removed = [key for key in old_ends if key not in new_ends]
    clock_changed = [name for name, root in new_clocks.items() if name in old_clocks and old_clocks[name] != root]
    return changed, added, removed, clock_changed, new_clocks


# the patch

class Patch:
    # Nets of the layout are not taken by value unless asked: of about 1,400 taken on 16,384
    # vectors, five to eleven differed on fresh vectors each time, and the patch was wrong there.
    reuse = False

    def __init__(self, old, new, base, kinds, banned=()):
        self.old, self.new, self.base, self.kinds = old, new, base, kinds
        self.banned = set(banned)
        self.reuse = Patch.reuse
        self.reuses = []
        self.lines = []
        self.refs = {}
        self.copied = collections.Counter()
        self.reused = 0
        self.inverted = 0
        self.count = 0
        self.new_registers = {}
        self.index = {}
        self.complements = {}
        if self.reuse:
            self.build_index()

    def build_index(self):
        """Nets of the layout by value, sources first, then logic, buffers and hold cells last.
        Nets that read a register that is gone are left out."""
        gone = self.base.reach({name for name in self.old.netlist.instances if name not in self.new.netlist.instances
                                and self.kinds.kind(self.old.master(name)) in ("flop", "gate")})
        ranked = []
        for net, value in self.base.values.items():
            if net in ("1'b0", "1'b1") or net in gone or net in self.base.undriven or not informative(value):
                continue
            if net in self.base.source_key:
                key = self.base.source_key[net]
                if key[0] == "pin" and self.kinds.kind(self.base.master(key[1])) == "gate":
                    continue
                rank = 0
            elif net in self.base.drivers:
                master = self.base.master(self.base.drivers[net][0])
                rank = 3 if master.startswith("HB") else 2 if BUFFER.match(master) else 1
            else:
                continue
            ranked.append((rank, net))
        for rank, net in sorted(ranked, key=lambda item: item[0]):
            data = signature(self.base.values[net])
            self.index.setdefault(data, net)
            inverse = signature(~self.base.values[net])
            self.complements.setdefault(inverse, net)

    def name(self, prefix):
        self.count += 1
        return f"eco_{prefix}{self.count}"

    def emit(self, *fields):
        self.lines.append("\t".join(fields))

    def base_ref(self, net):
        """The layout's net as the instance and pin that drive it, or the port."""
        if net in self.base.netlist.inputs:
            return ("port", net)
        name, pin = self.base.drivers[net]
        return ("pin", odb_name(name), pin)

    def resolve(self, net):
        net = self.new.alias(net)
        if net in self.refs:
            return self.refs[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.refs:
                stack.pop()
                continue
            ref, inputs = self.try_resolve(current)
            if ref is not None:
                self.refs[current] = ref
                stack.pop()
                continue
            missing = [item for item in inputs if item not in self.refs]
            if missing:
                stack.extend(missing)
                continue
            self.refs[current] = self.copy_gate(current)
            stack.pop()
        return self.refs[net]

    def try_resolve(self, net):
        """A reference without copying, or the input nets that the copy of the driver needs."""
        new = self.new
        if net in ("1'b0", "1'b1"):
            return self.tie(net == "1'b1"), []
        if net in new.netlist.inputs:
            return ("port", net), []
        if net not in new.drivers:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        name, pin = new.drivers[net]
        master, pins = new.netlist.instances[name]
        kind = self.kinds.kind(master)
        if kind in ("flop", "gate", "macro"):
            if name in self.new_registers:
                return ("net", self.new_registers[name][pin]), []
            if name not in self.base.netlist.instances:
                raise SystemExit(f"eco_cones: source {name} is in neither netlist")
            return ("pin", odb_name(name), pin), []
        if kind == "tie":
            return None, []
        value = new.value(net)
        if self.reuse and informative(value) and net not in self.banned:
            data = signature(value)
            if data in self.index:
                self.reused += 1
                self.reuses.append((net, self.index[data], False))
                return self.base_ref(self.index[data]), []
            if data in self.complements:
                self.reuses.append((net, self.complements[data], True))
                source = self.base_ref(self.complements[data])
                inverter = self.name("inverter")
                output = inverter + "_y"
                self.emit("cell", inverter, "INVx1_ASAP7_75t_R")
                self.emit("net", output)
                self.emit("connect", inverter, "A", *source)
                self.emit("connect", inverter, "Y", "net", output)
                self.inverted += 1
                return ("net", output), []
        cell = self.kinds.cells[master]
        return None, [new.alias(pins[pin]) for pin in cell.inputs if pin in pins]

    def tie(self, high):
        cell = self.name("tie")
        master = "TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R"
        output = cell + "_y"
        self.emit("cell", cell, master)
        self.emit("net", output)
        self.emit("connect", cell, "H" if high else "L", "net", output)
        self.copied[master] += 1
        return ("net", output)

    def copy_gate(self, net):
        name, pin = self.new.drivers[net]
        master, pins = self.new.netlist.instances[name]
        cell = self.kinds.cells[master]
        copy = self.name("cell")
        self.emit("cell", copy, master)
        self.copied[master] += 1
        result = None
        for output in cell.outputs:
            if output not in pins:
                continue
            output_net = f"{copy}_{output.lower()}"
            self.emit("net", output_net)
            self.emit("connect", copy, output, "net", output_net)
            self.refs.setdefault(self.new.alias(pins[output]), ("net", output_net))
            if output == pin:
                result = ("net", output_net)
        for input_pin in cell.inputs:
            if input_pin in pins:
                self.emit("connect", copy, input_pin, *self.refs[self.new.alias(pins[input_pin])])
        return result


def layout_master(master):
    """The master that the layout uses for a new flop (its scan twin) or clock gate (LVT)."""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_([RL])", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    match = re.fullmatch(r"(ICGx\d+)_ASAP7_75t_[RL]", master)
    if match:
        return f"{match.group(1)}_ASAP7_75t_L"
    return None


def build(old, new, base, kinds, forced, banned):
    changed, added, removed, clock_changed, new_clocks = compare(old, new, base)
    changed = sorted(set(changed) | forced)
    new_cells = {key[0] for key in added if key[0] != "port"} - set(old.netlist.instances)
    gone_cells = {key[0] for key in removed if key[0] != "port"} - set(new.netlist.instances)
    missing = sorted(name for name in new_cells | gone_cells if kinds.kind(
        (new if name in new_cells else old).master(name)) == "macro")
    if missing:
        raise SystemExit(f"eco_cones: macros added or removed, which an ECO cannot do: {missing[:4]}")
    unmatched = sorted(name for name in set(new.netlist.instances) & set(old.netlist.instances)
                       if kinds.kind(new.master(name)) in ("flop", "gate") and name not in base.netlist.instances)
    if unmatched:
        raise SystemExit(f"eco_cones: {len(unmatched)} registers of both netlists are missing in the layout, e.g. {unmatched[0]}")

    patch = Patch(old, new, base, kinds, banned)
    ordered_new = sorted(new_cells)
    for name in ordered_new:
        master = new.master(name)
        twin = layout_master(master)
        if twin is None:
            raise SystemExit(f"eco_cones: new register {name} is a {master}, which has no scan twin")
        outputs = kinds.cells[master].outputs
        patch.new_registers[name] = {pin: patch.name("q") for pin in outputs}

    # new registers and clock gates with their outputs
    for name in ordered_new:
        master, pins = new.netlist.instances[name]
        cell = kinds.cells[master]
        patch.emit("register" if kinds.kind(master) == "flop" else "gate", odb_name(name), layout_master(master))
        for output in cell.outputs:
            if output in pins:
                net = patch.new_registers[name][output]
                patch.emit("net", net)
                patch.emit("connect", odb_name(name), output, "net", net)
        if "SE" in cell.inputs or kinds.kind(master) == "flop":
            patch.emit("connect", odb_name(name), "SE", "port", "scan_en")

    # data pins of changed and new ends
    reconnect = sorted(set(changed) | {key for key in added if key[0] != "port"})
    for name, pin in reconnect:
        if name == "port":
            patch.emit("output", pin, *patch.resolve(pin))
        else:
            patch.emit("anchor", odb_name(name), pin, *patch.resolve(new.netlist.instances[name][1][pin]))

    # clock pins of new cells and of cells that changed their gate
    for name in sorted(set(ordered_new) | set(clock_changed)):
        root = new_clocks[name]
        if root in new.netlist.inputs:
            raise SystemExit(f"eco_cones: {name} is clocked straight from port {root}")
        pin = sorted(kinds.clock_pins(new.master(name)))[0]
        patch.emit("clock", odb_name(name), pin, odb_name(root))

    for name in sorted(gone_cells):
        patch.emit("remove", odb_name(name))
    return patch, changed, added, removed, clock_changed, new_cells, gone_cells


def bus_of(key):
    """A register's bus and pin: its name without the last index and the cell suffix."""
    name, pin = key
    return re.sub(r"\[\d+\](\$[^.\[\]]*)?$", "", name), pin


def write_patch(designs, kinds, folder):
    """The patch from the first set of vectors, checked on the others: an end that differs there
    counts as changed, and a net whose reuse fails there is copied, until no check finds more."""
    (new, base, old), checks = designs[0], designs[1:]
    forced, banned = set(), set()
    new_ends, _ = new.anchors()
    for attempt in range(8):
        patch, changed, added, removed, clock_changed, new_cells, gone_cells = build(old, new, base, kinds, forced, banned)
        more_forced, more_banned = set(), set()

        # A register bus changes as a whole: the vectors found some bits of the channels'
        # read positions changed and missed others, whose change needs a rarer condition.
        changed_buses = {bus_of(key) for key in changed}
        for key in new_ends:
            if key not in changed and key not in forced and bus_of(key) in changed_buses:
                more_forced.add(key)
        for check_new, check_base, check_old in checks:
            old_ends, _ = check_old.anchors()
            for key, net in check_new.anchors()[0].items():
                if key in old_ends and key not in changed and \
                        not np.array_equal(check_new.value(net), check_old.value(old_ends[key])):
                    more_forced.add(key)
            for net, base_net, inverted in patch.reuses:
                value = check_base.value(base_net)
                if not np.array_equal(check_new.value(net), ~value if inverted else value):
                    more_banned.add(net)
        print(f"attempt {attempt + 1}: {len(more_forced)} more ends changed, {len(more_banned)} reused nets refused")
        if not more_forced and not more_banned:
            break
        forced |= more_forced
        banned |= more_banned
    else:
        raise SystemExit("eco_cones: the checks on other vectors still find differences after 8 attempts")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "edits.txt"), "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")

    registers = lambda names, design: sum(1 for name in names if kinds.kind(design.master(name)) == "flop")
    changed_cells = {key[0] for key in changed if key[0] != "port"}
    report = [
        f"ends compared: {len(new.anchors()[0])} (new netlist), {len(old.anchors()[0])} (release)",
        f"ends changed: {len(changed)} on {len(changed_cells - {'port'})} cells and "
        f"{sum(1 for key in changed if key[0] == 'port')} output ports",
        f"registers changed: {registers(changed_cells, new)}, added: {registers(new_cells, new)}, "
        f"removed: {registers(gone_cells, old)}",
        f"clock gates changed: {sum(1 for name in changed_cells if kinds.kind(new.master(name)) == 'gate')}, "
        f"added: {len(new_cells) - registers(new_cells, new)}, removed: {len(gone_cells) - registers(gone_cells, old)}",
        f"macros with changed inputs: {sum(1 for name in changed_cells if kinds.kind(new.master(name)) == 'macro')}",
        f"cells moved to another clock gate: {len(clock_changed)}",
        f"cells copied: {sum(patch.copied.values())}",
        f"layout nets reused by value: {patch.reused}, through a new inverter: {patch.inverted}",
        f"undriven nets: release {len(old.undriven)}, new {len(new.undriven)}, layout {len(base.undriven)}",
        "",
        "cells copied by master:",
    ]
    report += [f"  {master:28s} {count}" for master, count in sorted(patch.copied.items(), key=lambda item: -item[1])]
    report += ["", "changed registers and gates by module:"]
    modules = collections.Counter(re.sub(r"\.[^.]*$", "", name) for name in changed_cells | new_cells | gone_cells)
    report += [f"  {module:60s} {count}" for module, count in sorted(modules.items(), key=lambda item: -item[1])[:40]]
    with open(os.path.join(folder, "cones.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:10]))


def check(reference, design):
    """Every end of the reference netlist must have the same value in the design."""
    reference_ends, reference_clocks = reference.anchors()
    design_ends, design_clocks = design.anchors()
    differ = [key for key, net in reference_ends.items()
              if key not in design_ends or not np.array_equal(reference.value(net), design.value(design_ends[key]))]
    clocks = [name for name, root in reference_clocks.items() if design_clocks.get(name) != root]
    print(f"check: {len(reference_ends)} ends, {len(differ)} differ; {len(reference_clocks)} clocked cells, "
          f"{len(clocks)} on another gate")
    for key in differ[:10]:
        print(f"  differs: {key[0]} {key[1]}")
    for name in clocks[:10]:
        print(f"  clock: {name} on {design_clocks.get(name)} where the netlist has {reference_clocks[name]}")
    return 1 if differ or clocks else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout database")
    parser.add_argument("--out", help="folder for edits.txt and cones.txt")
    parser.add_argument("--check", action="store_true", help="only compare the layout's ends with the new netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse", action="store_true",
                        help="take nets of the layout whose value matches, where random vectors cannot tell a rare difference")
    parser.add_argument("--ignore-port", action="append", default=[], help="output port that is not compared")
    arguments = parser.parse_args()
    Design.ignored_ports = tuple(arguments.ignore_port)
    Patch.reuse = arguments.reuse

    netlists = [Netlist(path) for path in ([arguments.new, arguments.layout] + ([] if arguments.check else [arguments.release]))]
    masters = {master for netlist in netlists for master, _ in netlist.instances.values()}
    kinds = Kinds(read_cells(library_paths(), masters))
    if arguments.check:
        sources = Sources(arguments.seed)
        sys.exit(check(*[Design(netlist, kinds, sources) for netlist in netlists]))
    # The patch comes from the first set of vectors, and seven more sets check it. With one set
    # of checks, a fresh seed still found the host slot's two ends changed, which need an engine
    # asking for a gap and a host access in the same slot.
    designs = []
    for seed in [arguments.seed] + [arguments.seed + 1000 * k for k in range(1, 8)]:
        sources = Sources(seed)
        designs.append([Design(netlist, kinds, sources) for netlist in netlists])
    write_patch(designs, kinds, arguments.out)


if __name__ == "__main__":
    main()
