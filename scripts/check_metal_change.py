#!/usr/bin/env python3
"""Compare the wiring of a metal-only change with its start, layer by layer, and hold its cells and held layers."""
import argparse
import collections
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


# DEF SECTIONS
def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise DefError(f"{path} has no {name} section")
    return found[1]


def via_layers(text, lef):
    """{via name: cut layer} from the technology LEF and the DEF's own VIAS."""
    cuts = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", lef, re.M | re.S):
        layers = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", body) if re.fullmatch(r"V\d+", layer)]
        if layers:
            cuts[name] = layers[0]
    vias = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    for entry in (vias[1].split(";") if vias else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+", entry) or re.search(r"RECT\s+(V\d+)", entry)
        if name and layer:
            cuts[name[1]] = layer[1]
    return cuts


def components(text, path):
    found = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS", path)):
        place = PLACE.search(rest)
        found[name] = (master, place.group(1, 2, 3, 4) if place else None)
    return found


def pins(text, path):
    return {entry.split()[1]: " ".join(entry.split()) for entry in section(text, "PINS", path).split(";") if entry.strip()}


def wiring(body, cuts):
    """Shapes of one net's routing as (layer, kind, tag, where, extra)."""
    shapes = collections.Counter()
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    routing = False
    layer, tag, points, index = None, "", [], 0
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += keyword == "SHIELD"
                routing, layer, points = True, words[index], []
                tag = ""
                index += 1
            elif keyword == "SHAPE" and routing:
                tag = f"{tag} {words[index]}"
                index += 1
            elif keyword == "MASK" and routing:
                index += 1
            else:
                routing = False
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, tag, points = words[index + 1], "", []
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            if points:
                a, b = sorted((points[-1], (x, y)))
                if a != b:
                    shapes[(layer, "wire", tag, a, b)] += 1
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            shapes[(layer, "rect", tag, points[-1] if points else None, tuple(words[index + 2:close]))] += 1
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            points.append((int(words[index + 2]), int(words[index + 3])))
            index = close + 1
        elif re.fullmatch(r"-?\d+", word) and not points:
            tag = f"{tag} w{word}"
            index += 1
        elif word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if word == "TAPER" else 2
        elif word == "DO":
            shapes[(cuts.get(words[index - 1], layer), "array", tag, points[-1], tuple(words[index:index + 7]))] += 1
            index += 7
        else:
            cut = cuts.get(word)
            if cut is None:
                raise DefError(f"via {word} has no cut layer in the LEF or the DEF")
            shapes[(cut, "via", word, points[-1] if points else None, None)] += 1
            index += 1
    return shapes


def nets(text, name, path, cuts):
    found = {}
    for entry in re.split(r";\s*\n", section(text, name, path)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))
        found[head[1]] = (connections, wiring(entry, cuts))
    return found


def length(shape):
    if shape[1] != "wire":
        return 0
    (x1, y1), (x2, y2) = shape[3], shape[4]
    return abs(x2 - x1) + abs(y2 - y1)


def layer_order(layer):
    number = re.search(r"\d+", layer)
    return (int(number[0]) if number else 99, layer.startswith("V"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="DEF the change starts from")
    parser.add_argument("--final", type=Path, required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--held", nargs="*", default=[], help="layers whose shapes must stay exactly as they are")
    parser.add_argument("--nets", type=Path, help="nets that the patch touched; any other net must keep its wiring")
    args = parser.parse_args()

    try:
        for path in (args.start, args.final, args.lef):
            if not path.is_file():
                raise DefError(f"no {path}")
        lef = args.lef.read_text()
        texts = [path.read_text() for path in (args.start, args.final)]
        units = [re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M) for text in texts]
        if not all(units):
            raise DefError("a DEF states no UNITS DISTANCE MICRONS")
        if units[0].group(1) != units[1].group(1):
            raise DefError(f"the DEFs differ in units ({units[0].group(1)} and {units[1].group(1)} per um)")
        dbu = int(units[0].group(1))
        cuts = [via_layers(text, lef) for text in texts]
        before_cells, after_cells = (components(text, path) for text, path in zip(texts, (args.start, args.final)))
        before_pins, after_pins = (pins(text, path) for text, path in zip(texts, (args.start, args.final)))
        before = {**nets(texts[0], "NETS", args.start, cuts[0]),
                  **{f"special {name}": value for name, value in nets(texts[0], "SPECIALNETS", args.start, cuts[0]).items()}}
        after = {**nets(texts[1], "NETS", args.final, cuts[1]),
                 **{f"special {name}": value for name, value in nets(texts[1], "SPECIALNETS", args.final, cuts[1]).items()}}
    except DefError as error:
        print(f"METAL CHANGE FAIL: {error}")
        return 1
    touched = set(args.nets.read_text().split()) if args.nets else None
    failed = []

    # BASE LAYERS
    # Every cell, fill and taps too, keeps its master, place and orientation.
    for name in sorted(before_cells.keys() | after_cells.keys()):
        if before_cells.get(name) != after_cells.get(name):
            failed.append(f"cell {name}: {before_cells.get(name) or 'absent'} -> {after_cells.get(name) or 'absent'}")
    for name in sorted(before_pins.keys() | after_pins.keys()):
        if before_pins.get(name) != after_pins.get(name):
            failed.append(f"pin {name} changed")

    # WIRING BY LAYER
    removed = collections.defaultdict(collections.Counter)
    added = collections.defaultdict(collections.Counter)
    changed_nets = collections.defaultdict(set)
    rewired, untouched_moved = [], []
    for name in sorted(before.keys() | after.keys()):
        old_connections, old_shapes = before.get(name, ([], collections.Counter()))
        new_connections, new_shapes = after.get(name, ([], collections.Counter()))
        if old_connections != new_connections:
            rewired.append(name)
        if old_shapes == new_shapes:
            continue
        for shape, count in (old_shapes - new_shapes).items():
            removed[shape[0]][shape[1]] += count
            removed[shape[0]]["length"] += count * length(shape)
            changed_nets[shape[0]].add(name)
        for shape, count in (new_shapes - old_shapes).items():
            added[shape[0]][shape[1]] += count
            added[shape[0]]["length"] += count * length(shape)
            changed_nets[shape[0]].add(name)
        if touched is not None and name not in touched:
            untouched_moved.append(name)

    print(f"{'layer':6} {'nets':>6} {'removed um':>11} {'added um':>10} {'vias -':>7} {'vias +':>7}")
    for layer in sorted(changed_nets, key=layer_order):
        print(f"{layer:6} {len(changed_nets[layer]):6} {removed[layer]['length'] / dbu:11.2f} "
              f"{added[layer]['length'] / dbu:10.2f} {removed[layer]['via']:7} {added[layer]['via']:7}")
    touched_layers = sorted(changed_nets, key=layer_order)
    print(f"nets with new connections: {len(rewired)}")
    print(f"nets with changed wiring: {len(set().union(*changed_nets.values()) if changed_nets else set())}")
    print(f"layers touched: {' '.join(touched_layers) if touched_layers else 'none'}")

    for layer in args.held:
        if layer in changed_nets:
            failed.append(f"held layer {layer} changed on {len(changed_nets[layer])} nets: {' '.join(sorted(changed_nets[layer])[:5])}")
    if untouched_moved:
        failed.append(f"{len(untouched_moved)} nets that the patch did not touch were rerouted: {' '.join(untouched_moved[:8])}")

    for line in failed[:20]:
        print(f"FAIL {line}")
    if failed:
        print(f"METAL CHANGE FAIL: {len(failed)} faults")
        return 1
    print("METAL CHANGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
