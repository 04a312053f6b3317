#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

UNITS = ["u_capture", "u_fft", "u_chest", "u_combiner", "u_sss", "u_dmrs", "u_ctrl"]
MAX_VARIABLES = 20
MAX_DEPTH = 3


class Failure(Exception):
    pass


# LIBERTY

LIBERTY_KEYS = re.compile(r"\s*(cell|pin|ff|latch|statetable|area|direction|function|next_state|"
                          r"clocked_on|clock_gating_integrated_cell)\b")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if "{" in line or "}" in line or LIBERTY_KEYS.match(line):
                yield line


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in liberty_lines(path):
            for match in LIBERTY_TOKEN.finditer(line):
                group, argument, key, value = match.groups()
                if group:
                    name = argument.strip().strip('"')
                    stack.append((group, name))
                    if group == "cell" and len(stack) == 2:
                        cell = {"area": 0.0, "pins": {}, "ff": None, "latch": False, "icg": False}
                        cells[name] = cell
                    elif group == "pin" and cell is not None and len(stack) == 3:
                        cell["pins"][name] = {}
                    elif group == "ff" and cell is not None:
                        state = [part.strip() for part in name.split(",")]
                        cell["ff"] = {"state": state}
                    elif group in ("latch", "statetable") and cell is not None:
                        cell["latch"] = True
                elif key:
                    value = value.strip().strip('"')
                    if cell is None or len(stack) < 2:
                        continue
                    where = stack[-1][0]
                    if key == "area" and where == "cell":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif where == "pin" and len(stack) == 3 and key in ("direction", "function"):
                        cell["pins"][stack[-1][1]][key] = value
                    elif where == "ff" and key in ("next_state", "clocked_on"):
                        cell["ff"][key] = value
                else:
                    if not stack:
                        raise Failure(f"{path}: unbalanced braces")
                    group, _ = stack.pop()
                    if group == "cell":
                        cell = None
    if not cells:
        raise Failure("no cells read from the Liberty files")
    return cells


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()'])")


# Functions evaluate on Python integers as truth tables, one bit per input pattern
def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed function: {text}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if "'" in tokens:
        raise Failure(f"postfix negation not handled: {text}")
    words = []
    names = []
    previous = None
    for token in tokens:
        operand = token not in "!*&+|^()"
        if previous is not None and (operand or token in "!(") and previous not in "!*&+|^(":
            words.append("&")
        if token == "1":
            words.append("(-1)")
        elif token == "0":
            words.append("0")
        elif operand:
            words.append(f"v[{token!r}]")
            names.append(token)
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = "x" if operand else token
    return eval("lambda v: " + " ".join(words)), sorted(set(names))


# Buffer 0, inverter 1, anything else None
def is_transparent(cell):
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    if len(outputs) != 1 or len(inputs) != 1 or cell["ff"] or cell["latch"]:
        return None
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
    name = inputs[0]
    if function in (name, f"({name})"):
        return 0
    if function in (f"!{name}", f"(!{name})", f"!({name})"):
        return 1
    return None


def prepare_cells(cells):
    for name, cell in cells.items():
        cell["outputs"] = {}
        cell["inputs"] = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        cell["sequential"] = bool(cell["ff"] or cell["latch"] or cell["icg"])
        for pin, data in cell["pins"].items():
            if data.get("direction") == "output" and "function" in data:
                cell["outputs"][pin] = compile_function(data["function"])
        if cell["ff"] and "next_state" in cell["ff"]:
            cell["ff"]["compiled"] = compile_function(cell["ff"]["next_state"])
        cell["transparent"] = is_transparent(cell)


# NETLIST

STATEMENT_HEAD = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()])*)\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if text[1:].split() else ""
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    body = text.split(";", 1)[1]
    instances = {}
    aliases = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            target, _, source = statement.split("assign", 1)[1].partition("=")
            aliases.append((net_name(target), net_name(source)))
            continue
        head = STATEMENT_HEAD.match(statement)
        if not head:
            raise Failure(f"{path}: unparsed statement: {statement.strip()[:120]}")
        master, instance = head.group(1), net_name(head.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(statement[head.end() - 1:]):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = net_name(net)
        instances[instance] = (master.lstrip("\\"), pins)
    return instances, aliases


# ANALYSIS

def unit_of(name, units):
    for unit in units:
        if name == unit or name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "top level"


def variable_pattern(index, count):
    width = 1 << count
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    period = 2 * block
    while period < width:
        pattern |= pattern << period
        period *= 2
    return pattern & ((1 << width) - 1)


class Design:
    def __init__(self, instances, aliases, cells, scan_enable_pin):
        self.cells = cells
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.scan_enable_pin = scan_enable_pin
        unknown = set()
        for instance, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        self.unknown = unknown
        for target, source in aliases:
            self.driver.setdefault(target, ("=" + source, None))

    def master(self, instance):
        return self.cells[self.instances[instance][0]]

    def comb_driver(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0].startswith("="):
            return None
        cell = self.master(driver[0])
        if cell["sequential"] or driver[1] not in cell["outputs"]:
            return None
        return driver

    # The net that a chain of buffers and inverters repeats, and its inversion
    def root(self, net):
        polarity = 0
        for _ in range(64):
            driver = self.comb_driver(net)
            if driver is None:
                break
            cell = self.master(driver[0])
            if cell["transparent"] is None:
                break
            polarity ^= cell["transparent"]
            net = self.instances[driver[0]][1][cell["inputs"][0]]
        return net, polarity

    def flops(self):
        for instance, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell and cell["ff"] and "compiled" in cell["ff"]:
                yield instance, cell, pins

    # Nets that carry the state through buffers and inverters, with their inversion
    def state_nets(self, cell, pins):
        state = cell["ff"]["state"][0]
        found = {}
        for pin, (function, names) in cell["outputs"].items():
            net = pins.get(pin)
            if net is None:
                continue
            truth = function({name: (0b10 if name == state else 0b01) for name in names}) & 0b11
            if truth == 0b10:
                found[net] = 0
            elif truth == 0b01:
                found[net] = 1
        queue = list(found)
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, ()):
                load = self.master(instance)
                if load["transparent"] is None:
                    continue
                output = next(iter(load["outputs"]))
                out_net = self.instances[instance][1].get(output)
                if out_net is not None and out_net not in found:
                    found[out_net] = found[net] ^ load["transparent"]
                    queue.append(out_net)
        return found

    def analyse(self, instance, cell, pins, depth_limit):
        state_nets = self.state_nets(cell, pins)
        next_function, next_names = cell["ff"]["compiled"]
        state = cell["ff"]["state"]
        data_pins = [name for name in next_names if name not in state and name != self.scan_enable_pin]
        if self.scan_enable_pin in next_names:
            data_pins = [name for name in data_pins if name != "SI"]

        # Cone near the data pins
        depth = {}
        order = []
        frontier = [(pins[pin], 0) for pin in data_pins if pin in pins]
        while frontier:
            net, level = frontier.pop()
            if net in state_nets or (net in depth and depth[net] <= level):
                continue
            driver = self.comb_driver(net)
            if driver is None:
                continue
            master = self.master(driver[0])
            step = 0 if master["transparent"] is not None else 1
            if level + step > depth_limit:
                continue
            depth[net] = level
            order.append(net)
            for pin in master["inputs"]:
                source = self.instances[driver[0]][1].get(pin)
                if source is not None:
                    frontier.append((source, level + step))

        # Nets of the cone that depend on the state
        dependent = {}

        def depends(net):
            if net in state_nets:
                return True
            if net not in depth:
                return False
            if net in dependent:
                return dependent[net]
            dependent[net] = False
            driver = self.comb_driver(net)
            master = self.master(driver[0])
            result = [depends(self.instances[driver[0]][1].get(pin)) for pin in master["inputs"]]
            dependent[net] = any(result)
            return dependent[net]

        data_nets = [pins[pin] for pin in data_pins if pin in pins]
        for net in order:
            depends(net)
        if not any(depends(net) for net in data_nets):
            return {"kind": "plain"}

        # Variables: one per use of the state, one per free root net
        occurrences = []
        free = {}
        region = []
        seen = set()

        def collect(net):
            if net in seen or net in state_nets or not dependent.get(net):
                return
            seen.add(net)
            driver = self.comb_driver(net)
            region.append(driver)
            master = self.master(driver[0])
            for pin in master["inputs"]:
                source = self.instances[driver[0]][1].get(pin)
                if source in state_nets:
                    occurrences.append((driver[0], pin, source))
                elif dependent.get(source):
                    collect(source)
                else:
                    root, _ = self.root(source) if source is not None else ("<open>", 0)
                    free.setdefault(root, len(free))

        for net in data_nets:
            if net in state_nets:
                occurrences.append((instance, None, net))
            else:
                collect(net)
        count = len(occurrences) + len(free)
        if count > MAX_VARIABLES:
            return {"kind": "too large", "variables": count}

        occurrence_index = {(inst, pin): index for index, (inst, pin, _) in enumerate(occurrences)}
        free_offset = len(occurrences)
        patterns = [variable_pattern(index, count) for index in range(count)]
        mask = (1 << (1 << count)) - 1
        values = {}

        def value(net, reader, reader_pin):
            if net in state_nets:
                return patterns[occurrence_index[(reader, reader_pin)]] ^ (mask if state_nets[net] else 0)
            if dependent.get(net):
                if net not in values:
                    driver = self.comb_driver(net)
                    master = self.master(driver[0])
                    function, names = master["outputs"][driver[1]]
                    inputs = {name: value(self.instances[driver[0]][1].get(name), driver[0], name) for name in names}
                    values[net] = function(inputs) & mask
                return values[net]
            if net is None:
                raise Failure(f"{reader}/{reader_pin} is open")
            root, polarity = self.root(net)
            if root not in free:
                raise Failure(f"{reader}/{reader_pin}: net {net} left out of the variables")
            return patterns[free_offset + free[root]] ^ (mask if polarity else 0)

        inputs = {}
        for name in next_names:
            if name == state[0]:
                inputs[name] = None
            elif len(state) > 1 and name == state[1]:
                inputs[name] = None
            elif name == self.scan_enable_pin:
                inputs[name] = 0
            elif name in data_pins:
                inputs[name] = value(pins[name], instance, None if pins[name] in state_nets else name)
            else:
                inputs[name] = 0

        # The next state as a function of each use of the state
        best = None
        for index, (reader, reader_pin, _) in enumerate(occurrences):
            pattern = patterns[index]
            trial = dict(inputs)
            trial[state[0]] = pattern
            if len(state) > 1:
                trial[state[1]] = pattern ^ mask
            following = next_function(trial) & mask
            low = following & ~pattern & mask
            high = following & pattern
            low_shifted = low << (1 << index)
            # Monotone in this use: where the use is 0 the next state never exceeds its value where it is 1
            if low_shifted & ~high & mask:
                continue
            hold = (high & ~low_shifted) >> (1 << index)
            if not hold:
                continue
            hold &= ~pattern & mask
            best = (index, reader, reader_pin, hold, following)
            break
        if best is None:
            return {"kind": "feedback", "variables": count}

        index, reader, reader_pin, hold, following = best
        names = {position: root for root, position in free.items()}
        enables = []
        resets = []
        for position in range(len(free)):
            pattern = patterns[free_offset + position]
            if hold & ~pattern & ~patterns[index] & mask == 0:
                required, other = 1, ~pattern & mask
            elif hold & pattern & ~patterns[index] & mask == 0:
                required, other = 0, pattern
            else:
                continue
            # A synchronous reset also blocks the hold, but it loads a constant
            if following & other in (0, other):
                resets.append((names[position], required))
            else:
                enables.append((names[position], required))
        if not enables:
            enables = resets
        if not enables:
            for position in range(len(free)):
                pattern = patterns[free_offset + position]
                if ((hold & ~pattern) << (1 << (free_offset + position))) & mask != hold & pattern:
                    enables.append((names[position], None))

        # Cells between the held use and the data pin, and those that serve only them
        hold_cells = set()
        if reader != instance:
            downstream = {reader}
            changed = True
            while changed:
                changed = False
                for driver in region:
                    if driver[0] in downstream:
                        continue
                    master = self.master(driver[0])
                    sources = [self.instances[driver[0]][1].get(pin) for pin in master["inputs"]]
                    for source in sources:
                        source_driver = self.comb_driver(source) if source is not None else None
                        if source_driver and source_driver[0] in downstream:
                            downstream.add(driver[0])
                            changed = True
                            break
            hold_cells = downstream
        repeater = occurrences[index][2]
        own = set(hold_cells)
        while True:
            driver = self.comb_driver(repeater)
            if driver is None or self.master(driver[0])["transparent"] is None:
                break
            if len(self.loads.get(repeater, ())) != 1:
                break
            own.add(driver[0])
            repeater = self.instances[driver[0]][1][self.master(driver[0])["inputs"][0]]
        exclusive = set()
        for cell_name in own:
            master = self.master(cell_name)
            outputs = [self.instances[cell_name][1].get(pin) for pin in master["outputs"]]
            readers = {load for net in outputs if net for load, _ in self.loads.get(net, ())}
            if readers <= own | {instance}:
                exclusive.add(cell_name)
        # Repair buffers on the way are not part of the multiplexer
        counted = [name for name in exclusive if self.master(name)["transparent"] != 0]
        return {"kind": "enable", "enable": tuple(sorted(enables, key=str)), "cells": counted,
                "area": sum(self.master(name)["area"] for name in counted)}


def report_netlist(path, cells, units, scan_enable_pin, details=None):
    instances, aliases = read_netlist(path)
    design = Design(instances, aliases, cells, scan_enable_pin)
    rows = {unit: {"flops": 0, "enable": 0, "enables": set(), "keys": [], "cells": 0, "area": 0.0,
                   "feedback": 0, "too large": 0} for unit in units + ["top level"]}
    missing = [master for master in design.unknown if not master.startswith(("fake", "TAPCELL", "FILLER", "DECAP"))]
    if missing:
        raise Failure(f"{path}: cells without a Liberty view: {', '.join(sorted(missing))}")
    for instance, cell, pins in design.flops():
        row = rows[unit_of(instance, units)]
        row["flops"] += 1
        result = design.analyse(instance, cell, pins, MAX_DEPTH)
        depth = MAX_DEPTH
        while result["kind"] == "too large" and depth > 1:
            depth -= 1
            result = design.analyse(instance, cell, pins, depth)
        if details is not None:
            enable = " ".join(f"{'!' if level == 0 else ''}{net}" for net, level in result.get("enable", ()))
            details.write(f"{instance}\t{result['kind']}\t{len(result.get('cells', ()))}\t{enable}\n")
        if result["kind"] == "enable":
            row["enable"] += 1
            row["keys"].append(result["enable"])
            row["cells"] += len(result["cells"])
            row["area"] += result["area"]
        elif result["kind"] in ("feedback", "too large"):
            row[result["kind"]] += 1

    # Where the select also takes bit-level terms, the net that most registers share names the enable
    for row in rows.values():
        shared = defaultdict(int)
        for key in row["keys"]:
            for net in key:
                shared[net] += 1
        row["enables"] = {max(key, key=lambda net: (shared[net], net)) for key in row["keys"] if key}
        del row["keys"]
    return rows


# RTL COUNT

def report_rtlil(path, units):
    rows = {unit: {"flops": 0, "enable": 0, "enables": set()} for unit in units + ["top level"]}
    registers = re.compile(r"^\$_?(dff|sdff|adff|aldff|dffsr)", re.I)
    cell = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                cell = {"type": words[1], "width": 1, "connect": {}} if registers.match(words[1]) else None
            elif cell is None:
                continue
            elif words[0] == "parameter" and words[1] == "\\WIDTH":
                cell["width"] = int(words[2])
            elif words[0] == "connect":
                cell["connect"][words[1]] = " ".join(words[2:])
            elif words[0] == "end":
                output = cell["connect"].get("\\Q")
                if output is None:
                    raise Failure(f"{path}: register {cell['type']} without an output")
                # Register bits may be merged into one cell under a generated name
                named = re.search(r"\\([A-Za-z_][\w.]*)", output)
                row = rows[unit_of(named.group(1), units) if named else "top level"]
                row["flops"] += cell["width"]
                if "\\EN" in cell["connect"]:
                    row["enable"] += cell["width"]
                    row["enables"].add(cell["connect"]["\\EN"])
                cell = None
    return rows


# OUTPUT

def print_table(title, rows, columns):
    print(title)
    header = ["unit"] + [name for name, _ in columns]
    table = [header]
    for unit, row in rows.items():
        if row["flops"]:
            table.append([unit] + [key(row) for _, key in columns])
    widths = [max(len(str(line[column])) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(str(cell).rjust(width) if position else str(cell).ljust(width)
                        for position, (cell, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description="Registers with a load enable, by unit, in a gate netlist")
    parser.add_argument("netlist", nargs="*", help="flat gate netlist (Verilog)")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lib-pattern", default="asap7sc7p5t_*_SS_*.lib*")
    parser.add_argument("--units", default=" ".join(UNITS))
    parser.add_argument("--scan-enable-pin", default="SE")
    parser.add_argument("--details", help="write one line a flip-flop: name, kind, hold-mux cells, enable")
    parser.add_argument("--rtlil", help="RTLIL of the RTL after opt_dff, for the count of enable flip-flops")
    arguments = parser.parse_args()
    units = arguments.units.split()
    if not arguments.netlist and not arguments.rtlil:
        parser.error("give a netlist or --rtlil")
    try:
        if arguments.netlist:
            paths = sorted(glob.glob(os.path.join(arguments.lib_dir, arguments.lib_pattern)))
            if not paths:
                raise Failure(f"no Liberty files match {arguments.lib_pattern} in {arguments.lib_dir}")
            cells = read_liberty(paths)
            prepare_cells(cells)
        for path in arguments.netlist:
            details = open(arguments.details, "w") if arguments.details else None
            rows = report_netlist(path, cells, units, arguments.scan_enable_pin, details)
            if details:
                details.close()
            rows["all"] = total(rows)
            print_table(f"netlist {path}", rows, [
                ("flip-flops", lambda row: row["flops"]),
                ("load enable", lambda row: row["enable"]),
                ("share", lambda row: f"{100.0 * row['enable'] / row['flops']:.1f}%"),
                ("enables", lambda row: row["enable_count"]),
                ("hold-mux cells", lambda row: row["cells"]),
                ("area (um2)", lambda row: f"{row['area']:.1f}"),
                ("other feedback", lambda row: row["feedback"]),
                ("too large", lambda row: row["too large"]),
            ])
            undecided = rows["all"]["too large"]
            if undecided:
                print(f"{undecided} flip-flops have a data cone too large to decide at depth 1")
            print()
        if arguments.rtlil:
            rows = report_rtlil(arguments.rtlil, units)
            rows["all"] = total(rows)
            print_table(f"RTL {arguments.rtlil}", rows, [
                ("flip-flops", lambda row: row["flops"]),
                ("with enable", lambda row: row["enable"]),
                ("share", lambda row: f"{100.0 * row['enable'] / row['flops']:.1f}%"),
                ("enables", lambda row: row["enable_count"]),
            ])
    except (Failure, OSError) as error:
        print(f"enable report: {error}", file=sys.stderr)
        return 1
    return 0


def total(rows):
    summary = defaultdict(float)
    enables = set()
    for unit, row in rows.items():
        row["enable_count"] = len(row["enables"])
        enables |= {(unit, item) for item in row["enables"]}
        for key, figure in row.items():
            if key not in ("enables", "enable_count"):
                summary[key] += figure
    summary = {key: int(figure) if key != "area" else figure for key, figure in summary.items()}
    summary["enable_count"] = len(enables)
    return summary


if __name__ == "__main__":
    sys.exit(main())
