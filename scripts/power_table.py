#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from enable_report import Failure, read_liberty, read_netlist  # noqa: E402

UNITS = ["u_capture", "u_fft", "u_chest", "u_combiner", "u_sss", "u_dmrs", "u_ctrl"]
CLOCK_PORTS = ["clk", "fe_clk"]
FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL = re.compile(r"^(TAP|FILLER|PHY|DECAP)")
HOLD = re.compile(r"^hold\d")
REPAIR = re.compile(r"^(rebuffer|split|remap|load_slew|clone|wire|max_length|max_cap)")
PORT_BUFFER = re.compile(r"^(input|output)\d")
TREE_GROUPS = [
    ("tree buffers (clkbuf)", re.compile(r"^clkbuf")),
    ("macro clock buffers", re.compile(r"^macro_clock")),
    ("candidate link branches", re.compile(r"^candidate_\w*clock")),
    ("other buffers on clock nets", re.compile(r"")),
]
GATING = {"register_gate": "behind a register gate", "unit_gate": "behind a unit gate only", "free": "free"}
TOLERANCE = 0.01
MW = 1e3


# INPUTS

def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input: {path}")
    return path


def read_report(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    figures = report.get("figures", {})
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"report.json has no figure {', '.join(missing)}")
    return {name: figures[name] for name in names}


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Failure(f"{path}: header is {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise Failure(f"{path} line {number}: {len(row)} columns")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed value in {row[2:]}")
            instances[row[0]] = (row[1], *values)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_power_script(run):
    path = need(os.path.join(run, "power", "power.tcl"))
    text = open(path).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{path}: no Liberty list")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    for lib in libs:
        need(lib)
    return libs


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(run, wanted):
    """Density and duty of the pins whose names end in one of the wanted suffixes."""
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}: unparsed line: {line.strip()[:100]}")
            name = match.group(1).replace("\\", "")
            if name.endswith(wanted):
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_macro_figures(config):
    """The per-macro figures that sign-off adds, from the configuration and its includes."""
    figures = {}
    pending = [need(config)]
    while pending:
        path = pending.pop()
        data = tomllib.load(open(path, "rb"))
        figures.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include")
        for name in [include] if isinstance(include, str) else include or []:
            pending.append(need(os.path.join(ROOT, name)))
    if not figures:
        raise Failure(f"{config}: no power.macro_mw figures")
    return figures


def read_clock_pins(folder, run):
    check_path = need(os.path.join(folder, "power_check.tsv"))
    check = {}
    for row in list(csv.reader(open(check_path), delimiter="\t"))[1:]:
        check[row[0]] = row[1]
    for key in ("run", "total", "macro", "flops"):
        if key not in check:
            raise Failure(f"{check_path}: no {key} row")
    if os.path.realpath(check["run"]) != os.path.realpath(run):
        raise Failure(f"{check_path} was made from {check['run']}, not {run}")
    path = need(os.path.join(folder, "clock_pins.tsv"))
    columns = ["instance", "cell", "internal_w", "clock_pin_w", "clock_pin_zero_duty_w"]
    flops = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Failure(f"{path}: header is {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise Failure(f"{path} line {number}: {len(row)} columns")
            flops[row[0]] = tuple(float(value) for value in row[2:])
    if len(flops) != int(check["flops"]):
        raise Failure(f"{path}: {len(flops)} flip-flops, the run counted {check['flops']}")
    return {key: float(value) for key, value in check.items() if key != "run"}, flops


# CLOCK NETWORK

class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        unknown = sorted({master for master, _ in instances.values() if master not in cells})
        if unknown:
            raise Failure(f"no Liberty cell for {', '.join(unknown[:5])}")
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
                else:
                    raise Failure(f"{name}: pin {pin} of {master} has no direction")

    def repeater_input(self, name):
        """The input pin of a buffer or inverter, else None."""
        master, pins = self.instances[name]
        cell = self.cells[master]
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [data for data in cell["pins"].values() if data.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].get("function", "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")"):
            return inputs[0]
        return None

    def is_gate(self, name):
        return self.cells[self.instances[name][0]]["icg"]

    def output_net(self, name):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if self.cells[master]["pins"][pin].get("direction") == "output":
                return net
        return None

    def clock_network(self):
        """Buffers and gates that carry a clock, and the nets between them."""
        repeaters, gates, nets = set(), set(), set()
        queue = [port for port in CLOCK_PORTS if port in self.sinks]
        if len(queue) != len(CLOCK_PORTS):
            raise Failure(f"clock ports {CLOCK_PORTS} not all found in the netlist")
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.sinks[net]:
                if self.repeater_input(name) == pin:
                    repeaters.add(name)
                elif self.is_gate(name) and pin == "CLK":
                    gates.add(name)
                else:
                    continue
                output = self.output_net(name)
                if output is not None:
                    queue.append(output)
        return repeaters, gates, nets

    def gates_above(self, name):
        """Clock gates between a flip-flop's clock pin and the clock port."""
        net = self.instances[name][1].get("CLK")
        if net is None:
            raise Failure(f"flip-flop {name} has no CLK connection")
        gates = []
        seen = set()
        while net not in CLOCK_PORTS:
            if net in seen or net not in self.driver:
                raise Failure(f"the clock of {name} does not come from a clock port (net {net})")
            seen.add(net)
            driver, _ = self.driver[net]
            pin = self.repeater_input(driver)
            if pin is None and self.is_gate(driver):
                gates.append(driver)
                pin = "CLK"
            if pin is None:
                raise Failure(f"the clock of {name} passes {driver}, neither buffer nor clock gate")
            net = self.instances[driver][1].get(pin)
        return gates, net


# TABLES

def table(columns, rows):
    text = [[str(cell) for cell in row] for row in [columns] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(watts, places=3):
    return f"{watts * MW:.{places}f}"


def percent(part, whole, places=1):
    return f"{100.0 * part / whole:.{places}f}%" if whole else "-"


def count(number):
    return f"{number:,}"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


# ANALYSIS

def analyse(args):
    report = read_report(args.run)
    powers = read_instances(args.run)
    libs = read_power_script(args.run)
    check, clock_pins = read_clock_pins(args.clock_pins, args.run)
    macro_figures = read_macro_figures(args.config)
    macros = set(json.load(open(need(os.path.join(ROOT, "design.json"))))["macros"])
    netlist, aliases = read_netlist(need(args.netlist))
    if aliases:
        raise Failure(f"{args.netlist}: {len(aliases)} assignments, which the clock trace does not follow")
    design = Design(netlist, read_liberty(libs))

    # Every instance with power must be in the netlist, and every cell in the netlist must have power.
    logical = {name for name, row in powers.items() if not PHYSICAL.match(row[0])}
    extra = sorted(logical - set(netlist))
    if extra:
        raise Failure(f"{len(extra)} instances of the power table are not in the netlist, first {extra[0]}")
    missing = sorted(set(netlist) - logical)
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    repeaters, gates, _ = design.clock_network()
    unit_gates = {name for name in gates if name.startswith("u_cg_")}
    register_gates = {name for name in gates if "clockgate" in name}
    other_gates = gates - unit_gates - register_gates
    if other_gates:
        raise Failure(f"clock gates neither unit nor register gates: {sorted(other_gates)[:5]}")

    flops = sorted(name for name in netlist if FLOP.match(netlist[name][0]))
    if set(flops) != set(clock_pins):
        raise Failure(f"the clock pin run has {len(clock_pins)} flip-flops, the netlist {len(flops)}")

    activity = read_activity(args.run, (".ENA", ".CLK", ".GCLK"))
    for name in gates:
        for pin in ("ENA", "CLK", "GCLK"):
            if f"{name}.{pin}" not in activity:
                raise Failure(f"no activity for {name}.{pin}")

    logic = report["power_mw"] - report["macro_power_mw"]
    macro_count = defaultdict(int)
    for name, row in powers.items():
        if row[0] in macros:
            macro_count[row[0]] += 1
    unknown = sorted(set(macro_count) - set(macro_figures))
    if unknown:
        raise Failure(f"no power.macro_mw figure for {', '.join(unknown)}")
    added = sum(macro_figures[cell] * number for cell, number in macro_count.items())
    reproduced = check["total"] * MW + added
    error = (reproduced - report["power_mw"]) / report["power_mw"]
    if abs(error) > TOLERANCE:
        raise Failure(f"the clock pin run gives {reproduced:.3f} mW, sign-off {report['power_mw']:.3f} mW "
                      f"({100 * error:+.2f}%, over {100 * TOLERANCE:.0f}%)")

    return {
        "report": report, "powers": powers, "netlist": netlist, "design": design, "macros": macros,
        "repeaters": repeaters, "unit_gates": unit_gates, "register_gates": register_gates,
        "flops": flops, "clock_pins": clock_pins, "activity": activity, "logic": logic,
        "reproduced": reproduced, "error": error, "check": check,
    }


def row_of(name, data):
    """The row of the unit table that an instance counts in."""
    if name in data["repeaters"] or name in data["unit_gates"]:
        return "clock tree"
    unit = unit_of(name)
    if unit:
        return unit
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    return "other top level"


def component_table(data):
    report, logic = data["report"], data["logic"]
    rows = [
        ("total", report["power_mw"], report["power_mw"]),
        ("macros", report["macro_power_mw"], report["power_mw"]),
        ("logic (total less macros)", logic, report["power_mw"]),
        ("clock", report["clock_power_mw"], logic),
        ("sequential", report["sequential_power_mw"], logic),
        ("combinational", report["combinational_power_mw"], logic),
        ("internal", report["internal_power_mw"], logic),
        ("switching", report["switching_power_mw"], logic),
        ("leakage", report["leakage_power_mw"], logic),
    ]
    body = [(name, f"{value:.2f}", percent(value, whole)) for name, value, whole in rows]
    return table(["Component", "Power (mW)", "Share"], body)


UNIT_ROWS = UNITS + ["clock tree", "hold buffers", "repair cells", "port buffers", "other top level"]


def unit_table(data):
    sums = {row: defaultdict(float) for row in UNIT_ROWS}
    for name, (cell, internal, switching, leakage, total) in data["powers"].items():
        if PHYSICAL.match(cell) or cell in data["macros"]:
            continue
        sums_row = sums[row_of(name, data)]
        if FLOP.match(cell):
            sums_row["registers"] += total
            sums_row["flops"] += 1
        elif data["design"].is_gate(name):
            sums_row["gates"] += total
        else:
            sums_row["other"] += total
        sums_row["total"] += total
    body = []
    for row in UNIT_ROWS:
        values = sums[row]
        body.append([row, count(int(values["flops"])), mw(values["registers"]), mw(values["gates"]),
                     mw(values["other"]), mw(values["total"]), percent(values["total"] * MW, data["logic"])])
    totals = [sum(sums[row][key] for row in UNIT_ROWS) for key in ("flops", "registers", "gates", "other", "total")]
    body.append(["all", count(int(totals[0])), mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]),
                 percent(totals[4] * MW, data["logic"])])
    columns = ["Unit", "Flip-flops", "Registers (mW)", "Clock gates (mW)", "Other cells (mW)", "Total (mW)",
               "Share of logic"]
    return table(columns, body), totals[4]


def clock_table(data):
    powers = data["powers"]
    groups = defaultdict(list)
    for name in data["repeaters"]:
        label = next(label for label, pattern in TREE_GROUPS if pattern.match(name))
        groups[label].append(name)
    groups["unit gates"] = sorted(data["unit_gates"])
    groups["register gates"] = sorted(data["register_gates"])
    body = []
    network = [0.0, 0.0, 0.0, 0.0]
    for label in [label for label, _ in TREE_GROUPS] + ["unit gates", "register gates"]:
        members = groups.get(label, [])
        if not members and label == TREE_GROUPS[-1][0]:
            continue
        values = [sum(powers[name][index] for name in members) for index in (1, 2, 3, 4)]
        network = [a + b for a, b in zip(network, values)]
        body.append([label, count(len(members))] + [mw(value) for value in values])
    body.append(["clock network cells", count(sum(len(members) for members in groups.values()))]
                + [mw(value) for value in network])
    clock_pin = sum(values[1] for values in data["clock_pins"].values())
    body.append(["register clock pins", count(len(data["clock_pins"])), mw(clock_pin), "", "", mw(clock_pin)])
    body.append(["clock network and clock pins", "", mw(network[0] + clock_pin), mw(network[1]), mw(network[2]),
                 mw(network[3] + clock_pin)])
    columns = ["Part", "Cells", "Internal (mW)", "Net switching (mW)", "Leakage (mW)", "Total (mW)"]
    return table(columns, body), network[3], clock_pin


def median(values):
    return statistics.median(values) if values else None


def register_table(data):
    design, activity = data["design"], data["activity"]
    per_unit = {unit: defaultdict(float) for unit in UNITS + ["top level"]}
    per_clock = {kind: defaultdict(float) for kind in GATING}
    gate_duty = defaultdict(list)
    unit_gate_flops = defaultdict(int)
    unit_gate_units = defaultdict(set)
    for name in data["flops"]:
        unit = unit_of(name) or "top level"
        gates, _ = design.gates_above(name)
        values = per_unit[unit]
        values["flops"] += 1
        values["clock_pin"] += data["clock_pins"][name][1]
        if any(gate in data["register_gates"] for gate in gates):
            kind = "register_gate"
        elif any(gate in data["unit_gates"] for gate in gates):
            kind = "unit_gate"
        else:
            kind = "free"
        values[kind] += 1
        per_clock[kind]["flops"] += 1
        per_clock[kind]["clock_pin"] += data["clock_pins"][name][1]
        per_clock[kind]["total"] += data["powers"][name][4]
        for gate in gates:
            if gate in data["unit_gates"]:
                unit_gate_flops[gate] += 1
                unit_gate_units[gate].add(unit)
    for gate in data["register_gates"]:
        gate_duty[unit_of(gate) or "top level"].append(activity[f"{gate}.ENA"][1])
    all_duties = [duty for duties in gate_duty.values() for duty in duties]

    body = []
    totals = defaultdict(float)
    for unit in UNITS + ["top level"]:
        values = per_unit[unit]
        duties = gate_duty.get(unit, [])
        for key, value in values.items():
            totals[key] += value
        body.append([unit, count(int(values["flops"])), count(int(values["register_gate"])),
                     count(int(values["unit_gate"])), count(int(values["free"])), count(len(duties)),
                     percent(median(duties), 1) if duties else "-",
                     percent(statistics.mean(duties), 1) if duties else "-", mw(values["clock_pin"])])
    body.append(["all", count(int(totals["flops"])), count(int(totals["register_gate"])),
                 count(int(totals["unit_gate"])), count(int(totals["free"])), count(len(all_duties)),
                 percent(median(all_duties), 1), percent(statistics.mean(all_duties), 1), mw(totals["clock_pin"])])
    columns = ["Unit", "Flip-flops", "Register gate", "Unit gate only", "Free", "Register gates",
               "Median duty", "Mean duty", "Clock pins (mW)"]
    registers = table(columns, body)

    gate_rows = []
    for gate in sorted(data["unit_gates"]):
        enable = activity[f"{gate}.ENA"][1]
        edges = activity[f"{gate}.GCLK"][0] / activity[f"{gate}.CLK"][0] if activity[f"{gate}.CLK"][0] else 0.0
        gate_rows.append([gate, ", ".join(sorted(unit_gate_units[gate])) or "-", count(unit_gate_flops[gate]),
                          percent(enable, 1), percent(edges, 1)])
    gates = table(["Unit gate", "Unit", "Flip-flops below", "Enable duty", "Clock edges passed"], gate_rows)

    clock_rows = []
    for kind, label in GATING.items():
        values = per_clock[kind]
        clock_rows.append([label, count(int(values["flops"])), mw(values["clock_pin"]),
                           f"{values['clock_pin'] / values['flops'] * 1e6:.3f}" if values["flops"] else "-",
                           mw(values["total"])])
    by_clock = table(["Clock", "Flip-flops", "Clock pins (mW)", "Each (uW)", "Flip-flops in all (mW)"], clock_rows)
    return registers, gates, by_clock


def repair_table(data):
    powers, report = data["powers"], data["report"]
    body = []
    for label in ("hold buffers", "repair cells", "port buffers"):
        names = [name for name, row in powers.items()
                 if not PHYSICAL.match(row[0]) and row_of(name, data) == label]
        internal = sum(powers[name][1] for name in names)
        switching = sum(powers[name][2] for name in names)
        total = sum(powers[name][4] for name in names)
        body.append([label, count(len(names)), mw(internal), mw(switching), mw(total),
                     percent(switching * MW, report["switching_power_mw"]), percent(total * MW, data["logic"])])
    columns = ["Cells", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share of switching",
               "Share of logic"]
    return table(columns, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff_full")
    parser.add_argument("--netlist", default="build/flow/final/ssbd.v")
    parser.add_argument("--clock-pins", default="build/power")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "ssbd.toml"))
    args = parser.parse_args()
    try:
        data = analyse(args)
        units, unit_total = unit_table(data)
        clock, network, clock_pin = clock_table(data)
        registers, gates, by_clock = register_table(data)
        repair = repair_table(data)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"POWER TABLE FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    report = data["report"]
    if abs(unit_total * MW - data["logic"]) > TOLERANCE * data["logic"]:
        print(f"POWER TABLE FAIL: the units add up to {unit_total * MW:.3f} mW, logic is {data['logic']:.3f} mW",
              file=sys.stderr)
        sys.exit(1)
    zero_duty = sum(values[2] for values in data["clock_pins"].values())

    print("Power by component, from the sign-off report. Clock, sequential and combinational are shares of "
          "logic, as are the kinds below them, which also hold what the macros' pins draw by Liberty.\n")
    print(component_table(data))
    print("\nPower by unit. The clock tree row holds the tree buffers and the unit gates.\n")
    print(units)
    print("\nClock network. Net switching is the clock nets' power, which counts at their drivers.\n")
    print(clock)
    print(f"\nThe clock network cells draw {network * MW:.3f} mW against sign-off's clock figure of "
          f"{report['clock_power_mw']:.3f} mW. The clock pin run reproduced a total of {data['reproduced']:.2f} mW "
          f"({100 * data['error']:+.2f}% of sign-off's {report['power_mw']:.2f} mW), and with the data pins' "
          f"duty also at zero the clock pins draw {zero_duty * MW:.3f} mW.\n")
    print("Registers by unit and the duty of their register gates' enables.\n")
    print(registers)
    print("\nClock pins of the flip-flops by the gates above them.\n")
    print(by_clock)
    print("\nUnit gates.\n")
    print(gates)
    print("\nHold and repair buffers.\n")
    print(repair)


if __name__ == "__main__":
    main()
