#!/usr/bin/env python3
"""Derive a functional ECO from a new synthesis and a layout's netlist, as edits to the layout."""
import argparse
import collections
import glob
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PREFIX = "eco_cr2"

FLIP_FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")


class DeriveError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            for line in file:
                if match := re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line):
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                    pin = None
                elif cell is not None and (match := re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)):
                    pin = match.group(1)
                elif cell is not None and pin and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                elif cell is not None and pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, cell):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if not re.fullmatch(r"[\w\s()~&|]+", expression):
        raise DeriveError(f"{cell}: function '{text}' is not understood")
    if expression in ("0", "1"):
        return [], (lambda values, mask, constant=int(expression): mask if constant else 0)
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, cell, "eval")
    return pins, (lambda values, mask, code=code: eval(code, {}, values) & mask)


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):text.rindex("endmodule")]
        for number, statement in enumerate(body.split(";")[1:]):
            self.statement(statement.strip(), number, library)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            info = library.get(master)
            if info is None:
                raise DeriveError(f"{path}: {name} is a {master}, which no Liberty file has")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in info["outputs"]:
                    if net in self.driver:
                        raise DeriveError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base in info["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    raise DeriveError(f"{path}: {master} has no pin {pin}")
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def statement(self, statement, number, library):
        if not statement:
            return
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.fullmatch(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\s,]+)", statement, re.S)
            if not match:
                raise DeriveError(f"{self.path}: declaration '{statement[:60]}' is not understood")
            for name in [n.strip() for n in match.group(5).split(",")]:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if words[0] == "input" else self.outputs).extend(bits)
            return
        if words[0] in ("wire", "endmodule"):
            return
        if words[0] == "assign":
            raise DeriveError(f"{self.path}: assign statements are not expected in a mapped netlist")
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise DeriveError(f"{self.path}: statement '{statement[:60]}' is not understood")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        self.cells[name.lstrip("\\")] = (master, pins)

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if FLIP_FLOP.match(master)]


# SIMULATION
def variable(name):
    return random.Random("ssbd eco " + name).getrandbits(WIDTH)


class Simulator:
    """Bit-parallel values of a netlist's nets in functional mode, from named state and inputs."""

    def __init__(self, netlist, library, names, scan_enable, source=variable, mask=MASK):
        self.netlist = netlist
        self.library = library
        self.names = names
        self.scan_enable = scan_enable & mask
        self.source = source
        self.mask = mask
        self.functions = {}
        self.values = {}
        self.supports = {}

    def state_name(self, register):
        return "state " + self.names.get(register, self.netlist.path + " " + register)

    def state(self, register):
        return self.source(self.state_name(register))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library[master]["outputs"][pin]
            if text is None:
                raise DeriveError(f"{master} pin {pin} has no function")
            self.functions[key] = compile_function(text, master)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """The net's value, or the input nets still needed."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        cell, pin = driver
        if cell == "port":
            self.values[net] = self.scan_enable if net == "scan_en" else self.source("port " + net)
            return None
        master, pins = self.netlist.cells[cell]
        if FLIP_FLOP.match(master):
            state = self.state(cell)
            self.values[net] = state if pin == "Q" else ~state & self.mask
            return None
        if CLOCK_GATE.match(master) or self.library[master]["outputs"].get(pin) is None:
            self.values[net] = self.source(f"output {cell} {pin}")
            return None
        inputs, function = self.function(master, pin)
        pending = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
        if pending:
            return pending
        self.values[net] = function({p: self.values[pins[p]] if p in pins else 0 for p in inputs}, self.mask)
        return None

    def support(self, net):
        """Names of the states, inputs and macro outputs that the net depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset()
            elif driver[0] == "port":
                self.supports[current] = frozenset() if current == "scan_en" else frozenset(["port " + current])
            else:
                cell, pin = driver
                master, pins = self.netlist.cells[cell]
                if FLIP_FLOP.match(master):
                    self.supports[current] = frozenset([self.state_name(cell)])
                elif CLOCK_GATE.match(master) or self.library[master]["outputs"].get(pin) is None:
                    self.supports[current] = frozenset([f"output {cell} {pin}"])
                else:
                    inputs = [pins[p] for p in self.function(master, pin)[0] if p in pins]
                    pending = [n for n in inputs if n not in self.supports]
                    if pending:
                        stack.extend(pending)
                        continue
                    self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def gate_enable(self, register):
        """Enable of the clock gates on the register's clock path, all ones when ungated."""
        net = self.netlist.cells[register][1]["CLK"]
        enable = self.mask
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return enable
            master, pins = self.netlist.cells[driver[0]]
            if CLOCK_GATE.match(master):
                enable &= self.value(pins["ENA"]) | self.value(pins["SE"])
                net = pins["CLK"]
            elif REPEATER.match(master):
                net = pins["A"]
            else:
                raise DeriveError(f"clock of {register} passes {driver[0]} ({master})")
        raise DeriveError(f"clock of {register} is deeper than 64 cells")

    def next_state(self, register):
        pins = self.netlist.cells[register][1]
        data = self.value(pins["D"])
        if "SE" in pins:
            select = self.value(pins["SE"])
            data = (select & self.value(pins["SI"])) | (~select & data & self.mask)
        enable = self.gate_enable(register)
        return (enable & data) | (~enable & self.state(register) & self.mask)


# EXHAUSTIVE CHECK
# A net of the layout may stand for a net of the new synthesis only if both
# depend on the same states and inputs, and agree on every assignment of
# them. Random states alone once took a reset term ANDed with a condition
# that is almost always true for the bare reset.
SUPPORT_LIMIT = 20


def patterns(names):
    """Every assignment of the names, one per bit."""
    count = 1 << len(names)
    result = {}
    for index, name in enumerate(sorted(names)):
        width = 1 << index
        block = ((1 << width) - 1) << width
        span = 2 * width
        while span < count:
            block |= block << span
            span *= 2
        result[name] = block
    return result, (1 << count) - 1


def same_function(new, new_net, layout, layout_net):
    support = new.support(new_net)
    if support != layout.support(layout_net) or len(support) > SUPPORT_LIMIT:
        return False
    values, mask = patterns(support)

    def source(name):
        if name not in values:
            raise DeriveError(f"{name} lies outside the support of {new_net}")
        return values[name]

    exhaustive_new = Simulator(new.netlist, new.library, new.names, 0, source, mask)
    exhaustive_layout = Simulator(layout.netlist, layout.library, layout.names, 0, source, mask)
    return exhaustive_new.value(new_net) == exhaustive_layout.value(layout_net)


# DERIVATION
class Derivation:
    def __init__(self, new, layout, library):
        self.new = new
        self.layout = layout
        self.library = library
        self.edits = []
        self.log = []
        self.new_cells = {}
        self.new_nets = set()
        self.resolved = {}
        self.rejected = 0

    def match_registers(self):
        new_flops = set(self.new.flops())
        layout_flops = set(self.layout.flops())
        self.names = {name: name for name in new_flops & layout_flops}
        added = sorted(new_flops - layout_flops)
        layout_only = sorted(layout_flops - new_flops)

        # Registers that an earlier change made from spare flops carry the
        # spare's name, so they are found by their next state.
        layout_names = {name: name for name in self.names}
        active = [name for name in layout_only if not self.tied(self.layout, self.layout.cells[name][1]["D"])]
        # A pairing rests on random states, so it must be the only one; the
        # equivalence proof of the final netlist then decides it.
        self.renamed = {}
        for register in list(added):
            matches = []
            for candidate in active:
                if candidate in self.renamed.values():
                    continue
                new_names = dict(self.names, **{register: "pair " + register})
                trial_names = dict(layout_names, **{candidate: "pair " + register})
                new_sim = Simulator(self.new, self.library, new_names, 0)
                layout_sim = Simulator(self.layout, self.library, trial_names, 0)
                if new_sim.next_state(register) == layout_sim.next_state(candidate):
                    matches.append(candidate)
            if len(matches) > 1:
                raise DeriveError(f"register {register} matches {len(matches)} registers of the layout: "
                                  f"{', '.join(matches[:4])}")
            if matches:
                self.renamed[register] = matches[0]
                added.remove(register)
        for register, candidate in self.renamed.items():
            self.names[register] = "pair " + register
            layout_names[candidate] = "pair " + register
            self.log.append(f"register {register} is the layout's {candidate}, matched by its next state")
        self.added = added
        self.removed = [name for name in layout_only if name not in self.renamed.values() and name in active]
        self.new_sim = Simulator(self.new, self.library, self.names, 0)
        self.layout_sim = Simulator(self.layout, self.library, layout_names, 0)
        self.layout_shift = Simulator(self.layout, self.library, layout_names, MASK)

    @staticmethod
    def tied(netlist, net):
        driver = netlist.driver.get(net)
        return driver is None or (driver[0] != "port" and re.match(r"^TIE", netlist.cells[driver[0]][0]))

    def changed_registers(self):
        changed = []
        for register in sorted(self.names):
            layout_name = self.renamed.get(register, register)
            if self.new_sim.gate_enable(register) != self.layout_sim.gate_enable(layout_name):
                raise DeriveError(f"the clock gate enable of {register} changed, which the derivation does not handle")
            if self.new_sim.next_state(register) != self.layout_sim.next_state(layout_name):
                changed.append(register)
        return changed

    def index_layout(self):
        """Layout nets by functional value, for reuse; clocks, constants and scan-dependent nets left out."""
        clocks = set()
        for name, (master, pins) in self.layout.cells.items():
            if FLIP_FLOP.match(master) or CLOCK_GATE.match(master):
                clocks.add(pins.get("CLK"))
            if CLOCK_GATE.match(master):
                clocks.add(pins.get("GCLK"))
        self.by_value = collections.defaultdict(list)
        for net in self.layout.driver:
            if net in clocks:
                continue
            value = self.layout_sim.value(net)
            if value in (0, MASK) or self.layout_shift.value(net) != value:
                continue
            self.by_value[value].append(net)

    def preference(self, net):
        cell, _ = self.layout.driver[net]
        if cell == "port":
            return (0, net)
        master = self.layout.cells[cell][0]
        buffered = bool(re.match(r"^(BUF|HB)", master)) or bool(re.match(r"^hold\d+$", cell))
        return (1 + buffered + 2 * (not cell.startswith("u_ctrl.")), net)

    def new_net(self, name):
        net = f"{PREFIX}_{name}"
        self.new_nets.add(net)
        self.edits.append(("net", net))
        return net

    def resolve(self, net):
        """A layout net with the new net's value, built from copied cells where there is none."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            value = self.new_sim.value(current)
            reuse = None
            for candidate in sorted(self.by_value.get(value, []), key=self.preference):
                if same_function(self.new_sim, current, self.layout_sim, candidate):
                    reuse = candidate
                    break
                self.rejected += 1
            if reuse is not None:
                self.resolved[current] = reuse
                stack.pop()
                continue
            cell, pin = self.new.driver.get(current, (None, None))
            if cell is None or cell == "port":
                raise DeriveError(f"net {current} of the new synthesis has no counterpart in the layout")
            master, pins = self.new.cells[cell]
            if FLIP_FLOP.match(master):
                if cell not in self.flop_names:
                    raise DeriveError(f"net {current} comes from register {cell}, which the layout lacks")
                self.resolved[current] = self.flop_outputs[cell]
                stack.pop()
                continue
            if CLOCK_GATE.match(master):
                raise DeriveError(f"net {current} is a gated clock in a data cone")
            inputs = [pins[p] for p in sorted(pins) if p in self.library[master]["inputs"]]
            pending = [n for n in inputs if n not in self.resolved]
            if pending:
                stack.extend(pending)
                continue
            self.copy_cell(cell)
            stack.pop()
        return self.resolved[net]

    def copy_cell(self, cell):
        master, pins = self.new.cells[cell]
        number = len(self.new_cells)
        name = f"{PREFIX}_{number}"
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in self.library[master]["outputs"]:
                connections[pin] = self.new_net(f"n{number}_{pin}")
                self.resolved[net] = connections[pin]
            else:
                connections[pin] = self.resolved[net]
        self.new_cells[name] = (master, connections, cell)
        self.edits.append(("cell", name, master, connections, f"copy of {cell}"))

    def derive(self):
        self.match_registers()
        changed = self.changed_registers()
        self.index_layout()

        # NEW REGISTERS
        # Each new register becomes the scan twin of its synthesized flop,
        # under its own name, and its output net exists before any cone
        # that reads it is copied.
        self.flop_names = set(self.added)
        self.flop_outputs = {}
        flop_masters = {}
        for register in self.added:
            master, pins = self.new.cells[register]
            match = SCAN_TWIN.match(master)
            if not match:
                raise DeriveError(f"new register {register} is a {master}, which has no scan twin")
            flop_masters[register] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            self.flop_outputs[register] = self.new_net(f"q{len(self.flop_outputs)}")
            self.resolved[pins["QN"]] = self.flop_outputs[register]

        # CLOCK GATES OF NEW REGISTERS
        gates = collections.defaultdict(list)
        for register in self.added:
            net = self.new.cells[register][1]["CLK"]
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port" or not CLOCK_GATE.match(self.new.cells[driver[0]][0]):
                raise DeriveError(f"new register {register} is not behind a clock gate")
            gates[driver[0]].append(register)
        gate_clocks = {}
        for number, (gate, registers) in enumerate(sorted(gates.items())):
            master, pins = self.new.cells[gate]
            enable = self.resolve(pins["ENA"])
            name = f"{PREFIX}_gate{number}"
            gate_clocks[gate] = self.new_net(f"gate{number}_gclk")
            self.edits.append(("gate", name, master, {"ENA": enable, "GCLK": gate_clocks[gate]},
                               f"copy of {gate} for {len(registers)} registers"))

        for register in self.added:
            pins = self.new.cells[register][1]
            gate = self.new.driver[pins["CLK"]][0]
            data = self.resolve(pins["D"])
            self.edits.append(("flop", register, flop_masters[register],
                               {"D": data, "CLK": gate_clocks[gate], "QN": self.flop_outputs[register]},
                               "new register"))

        # CHANGED REGISTERS
        old_data = []
        for register in changed:
            layout_name = self.renamed.get(register, register)
            data = self.resolve(self.new.cells[register][1]["D"])
            old = self.layout.cells[layout_name][1]["D"]
            old_data.append(old)
            self.edits.append(("rewire", layout_name, "D", data, old))

        # DEAD LOGIC
        self.removed_cells = self.sweep(old_data, changed)
        for cell in self.removed_cells:
            self.edits.append(("remove", cell, self.layout.cells[cell][0]))
        return changed

    def sweep(self, nets, changed):
        """Layout cells that drive nothing once the changed registers leave their old data nets."""
        dropped = collections.Counter()
        for register in changed:
            dropped[(self.renamed.get(register, register), "D")] += 1
        removed = []
        queue = list(nets)
        while queue:
            net = queue.pop()
            loads = [load for load in self.layout.loads.get(net, []) if load not in dropped and load[0] not in removed]
            if loads or net not in self.layout.driver:
                continue
            cell, _ = self.layout.driver[net]
            if cell == "port" or cell in removed or cell.startswith("spare_"):
                continue
            master, pins = self.layout.cells[cell]
            if FLIP_FLOP.match(master) or CLOCK_GATE.match(master) or master not in self.library:
                continue
            outputs = [n for p, n in pins.items() if p in self.library[master]["outputs"]]
            if any(self.live(n, dropped, removed) for n in outputs):
                continue
            if any(n in self.reused() for n in outputs):
                continue
            removed.append(cell)
            queue.extend(n for p, n in pins.items() if p in self.library[master]["inputs"])
        return removed

    def live(self, net, dropped, removed):
        return any(load not in dropped and load[0] not in removed for load in self.layout.loads.get(net, []))

    def reused(self):
        return set(self.resolved.values())


# EDITS FILE
def write_edits(path, derivation, changed):
    with open(path, "w") as file:
        file.write(f"# Generated by scripts/eco_derive.py from {derivation.new.path} and {derivation.layout.path}.\n")
        for edit in derivation.edits:
            kind = edit[0]
            if kind == "net":
                file.write(f"net {edit[1]}\n")
            elif kind in ("cell", "gate", "flop"):
                _, name, master, connections, reason = edit
                pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
                file.write(f"{kind} {name} {master} {pins} # {reason}\n")
            elif kind == "rewire":
                _, inst, pin, net, old = edit
                file.write(f"rewire {inst} {pin} {net} # from {old}\n")
            elif kind == "remove":
                file.write(f"remove {edit[1]} # {edit[2]}, dead once the changed registers leave it\n")


def compare(new, layout, library):
    """Registers and outputs of the layout whose next state differs from the new synthesis."""
    derivation = Derivation(new, layout, library)
    derivation.match_registers()
    problems = [f"register {name} is missing" for name in derivation.added]
    problems += [f"register {name} has no counterpart" for name in derivation.removed]
    problems += [f"register {name} has another next state" for name in derivation.changed_registers()]
    for port in new.outputs:
        if port not in layout.outputs:
            problems.append(f"output {port} is missing")
        elif port.startswith("scan_out"):
            continue
        elif derivation.new_sim.value(port) != derivation.layout_sim.value(port):
            problems.append(f"output {port} has another value")
    return derivation, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["derive", "compare"],
                        help="derive the edits, or compare a changed layout's netlist with the new synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the ECO starts from, or its result")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (glob patterns) of every cell")
    parser.add_argument("--edits", help="edits file to write")
    parser.add_argument("--summary", help="summary JSON to write")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("ECO DERIVE FAIL: no Liberty file found")
    try:
        library = read_liberty(paths)
        new = Netlist(args.new, library)
        layout = Netlist(args.layout, library)
        if args.command == "compare":
            derivation, problems = compare(new, layout, library)
        else:
            derivation = Derivation(new, layout, library)
            changed = derivation.derive()
    except DeriveError as error:
        sys.exit(f"ECO {args.command.upper()} FAIL: {error}")

    for line in derivation.log:
        print(line)
    if args.command == "compare":
        for problem in problems[:40]:
            print(problem)
        registers = len(derivation.names)
        if problems:
            sys.exit(f"ECO COMPARE FAIL: {len(problems)} differences in {registers} registers and {len(new.outputs)} outputs")
        print(f"ECO COMPARE PASS: {registers} registers and {len(new.outputs)} outputs as in the new synthesis, "
              f"{WIDTH} random states")
        return

    write_edits(args.edits, derivation, changed)
    masters = collections.Counter(master for master, _, _ in derivation.new_cells.values())
    summary = {
        "new_registers": derivation.added,
        "renamed_registers": derivation.renamed,
        "changed_registers": changed,
        "layout_registers_without_counterpart": derivation.removed,
        "copied_cells": len(derivation.new_cells),
        "copied_masters": dict(sorted(masters.items())),
        "reused_layout_nets": len(set(derivation.resolved.values()) - derivation.new_nets),
        "rejected_reuses": derivation.rejected,
        "removed_cells": derivation.removed_cells,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"new registers {len(derivation.added)}, changed registers {len(changed)}, "
          f"copied cells {len(derivation.new_cells)}, removed cells {len(derivation.removed_cells)}, "
          f"reused nets {len(set(derivation.resolved.values()) - derivation.new_nets)} "
          f"({derivation.rejected} candidates refused by the exhaustive check)")
    if derivation.removed:
        sys.exit(f"ECO DERIVE FAIL: layout registers without a counterpart: {', '.join(derivation.removed[:5])}")
    print("ECO DERIVE PASS")


if __name__ == "__main__":
    main()
