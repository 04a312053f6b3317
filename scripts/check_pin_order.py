#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")
HEADER = ["edge", "order", "pin", "layer", "position_um"]
TOLERANCE_UM = 0.0005

# Only the orientations that a pin placement can take without a flip across
# a diagonal are read; any other stops the check.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class CheckError(Exception):
    pass


# DEF
def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("no %s section in the DEF" % section)
    body = match.group(1)
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for statement in def_statements(text, "PINS"):
        head = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not head:
            raise CheckError("unread DEF pin: %s" % statement[:80])
        name = head.group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        ports = statement.split("+ PORT")[1:] or [statement]
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if re.search(r"\+ (?:POLYGON|VIA) ", port):
                raise CheckError("pin %s has a polygon or via shape, which is not read" % name)
            if not layers:
                continue
            if not place:
                raise CheckError("pin %s has shapes but no placement" % name)
            orient = place.group(3)
            if orient not in ORIENTATIONS:
                raise CheckError("pin %s: orientation %s is not read" % (name, orient))
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                corners = [ORIENTATIONS[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        pins[name] = {"use": use, "shapes": shapes}
    return die, pins


def pin_edge(name, shape, die):
    layer, x1, y1, x2, y2 = shape
    die_x1, die_y1, die_x2, die_y2 = die
    if abs(x1 - die_x1) < TOLERANCE_UM:
        return "west", (y1 + y2) / 2
    if abs(x2 - die_x2) < TOLERANCE_UM:
        return "east", (y1 + y2) / 2
    if abs(y2 - die_y2) < TOLERANCE_UM:
        return "north", (x1 + x2) / 2
    if abs(y1 - die_y1) < TOLERANCE_UM:
        return "south", (x1 + x2) / 2
    raise CheckError("pin %s touches no edge of the die" % name)


def layout_order(die, pins):
    rows = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise CheckError("pin %s has %d shapes in the DEF, expected one" % (name, len(pin["shapes"])))
        edge, position = pin_edge(name, pin["shapes"][0], die)
        rows[name] = {"edge": edge, "layer": pin["shapes"][0][0], "position": position}
    for edge in EDGES:
        names = sorted((row["position"], name) for name, row in rows.items() if row["edge"] == edge)
        for order, (position, name) in enumerate(names, 1):
            rows[name]["order"] = order
    return rows


# PIN ORDER FILE
def read_pin_order(path):
    rows = {}
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != HEADER:
        raise CheckError("%s: the first line must be %s" % (path, ",".join(HEADER)))
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(HEADER):
            raise CheckError("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(HEADER)))
        edge, order, name, layer, position = fields
        if edge not in EDGES:
            raise CheckError("%s line %d: unknown edge %s" % (path, number, edge))
        try:
            order, position = int(order), float(position)
        except ValueError:
            raise CheckError("%s line %d: unread order or position" % (path, number))
        if name in rows:
            raise CheckError("%s line %d: pin %s listed twice" % (path, number, name))
        rows[name] = {"edge": edge, "order": order, "layer": layer, "position": position}
    for edge in EDGES:
        orders = sorted(row["order"] for row in rows.values() if row["edge"] == edge)
        if orders != list(range(1, len(orders) + 1)):
            raise CheckError("%s: the %s edge is not numbered 1 to %d" % (path, edge, len(orders)))
    return rows


def compare_order(listed, layout):
    faults = []
    for name in sorted(set(layout) - set(listed)):
        faults.append("pin %s is in the layout but not in the pin order file" % name)
    for name in sorted(set(listed) - set(layout)):
        faults.append("pin %s is in the pin order file but not in the layout" % name)
    for name in sorted(set(listed) & set(layout)):
        row, actual = listed[name], layout[name]
        if (row["edge"], row["order"]) != (actual["edge"], actual["order"]):
            faults.append("pin %s: listed %s %d, placed %s %d" % (
                name, row["edge"], row["order"], actual["edge"], actual["order"]))
        if row["layer"] != actual["layer"]:
            faults.append("pin %s: listed on %s, placed on %s" % (name, row["layer"], actual["layer"]))
        if abs(row["position"] - actual["position"]) > TOLERANCE_UM:
            faults.append("pin %s: listed at %.3f um, placed at %.3f um" % (name, row["position"], actual["position"]))
    return faults


# LEF ABSTRACT
def read_lef(path, design):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not macro:
        raise CheckError("%s has no MACRO %s" % (path, design))
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise CheckError("%s: MACRO %s has no SIZE" % (path, design))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise CheckError("%s: unread shape of pin %s: %s" % (path, name, line.strip()))
                shapes.append((layer,) + tuple(float(value) for value in words[1:]))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def compare_lef(size, lef_pins, die, def_pins, supply_layer):
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
        faults.append("abstract is %.3f by %.3f um, the die %.3f by %.3f um" % (size + (width, height)))
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append("pin %s is in the layout but not in the abstract" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append("pin %s is in the abstract but not in the layout" % name)
    for name in sorted(set(lef_pins) & set(def_pins)):
        pin = lef_pins[name]
        if not pin["shapes"]:
            faults.append("pin %s has no shape in the abstract" % name)
        if pin["use"] in ("POWER", "GROUND"):
            stray = sorted(set(shape[0] for shape in pin["shapes"]) - {supply_layer})
            if stray:
                faults.append("supply pin %s has shapes on %s, not only on %s" % (name, " ".join(stray), supply_layer))
            continue
        expected = sorted(def_pins[name]["shapes"])
        actual = sorted(shape[:1] + tuple(value - offset for value, offset in zip(shape[1:], die[:2] * 2)) for shape in pin["shapes"])
        if [shape[0] for shape in actual] != [shape[0] for shape in expected]:
            faults.append("pin %s: abstract on %s, layout on %s" % (
                name, " ".join(shape[0] for shape in actual), " ".join(shape[0] for shape in expected)))
        elif any(abs(a - b) > TOLERANCE_UM for left, right in zip(actual, expected) for a, b in zip(left[1:], right[1:])):
            faults.append("pin %s: abstract shape differs from the layout" % name)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pin order file and the abstract with the layout's DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--design", default="ssbd")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    try:
        die, def_pins = read_def(args.def_file)
        layout = layout_order(die, def_pins)
        faults = compare_order(read_pin_order(args.pin_order), layout)
        if args.lef:
            size, lef_pins = read_lef(args.lef, args.design)
            faults += compare_lef(size, lef_pins, die, def_pins, args.supply_layer)
    except (CheckError, OSError) as error:
        print("PIN ORDER FAIL: %s" % error)
        return 1

    for fault in faults:
        print("FAIL %s" % fault)
    counts = ", ".join("%s %d" % (edge, sum(row["edge"] == edge for row in layout.values())) for edge in EDGES)
    if faults:
        print("PIN ORDER FAIL: %d faults (%s)" % (len(faults), counts))
        return 1
    print("PIN ORDER PASS: %d signal pins match the layout (%s)%s" % (
        len(layout), counts, ", abstract agrees" if args.lef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
