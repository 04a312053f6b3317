#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# KIT UPDATE RULES
CAPACITANCE_SCALE = {**{f"M{n}": 1.10 for n in (1, 2, 3)}, **{f"M{n}": 1.15 for n in (4, 5, 6, 7)}}
# The placement estimate's average signal and clock wire spans every layer,
# so it takes the larger factor.
AVERAGE_WIRE_SCALE = 1.15
DRIVE = re.compile(r"x(\d*)p(\d+)")
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
TOLERANCE = 1e-6
CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)


def scale_of(layer):
    return CAPACITANCE_SCALE.get(layer, 1.0)


def base_name(cell):
    return cell.split("_ASAP7")[0]


def is_banned(cell):
    """A fractional drive above x1: the drive token xNpM with N at least 1 and M above 0."""
    found = DRIVE.search(base_name(cell))
    return bool(found and found[1] and int(found[1]) >= 1 and int(found[2]) > 0)


def family_of(cell):
    return DRIVE.sub("x*", base_name(cell), count=1)


def read_text(path):
    with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as handle:
        return handle.read()


def write_text(path, text):
    with (gzip.open(path, "wt") if path.suffix == ".gz" else open(path, "w")) as handle:
        handle.write(text)


def cells_in(text):
    return CELL_GROUP.findall(text)


def kit_cells(lib_dir):
    cells = set()
    for path in sorted(lib_dir.glob("asap7sc7p5t_*.lib*")):
        cells.update(cells_in(read_text(path)))
    return cells


def used_libraries(lib_dir, vt_tags):
    return [lib_dir / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{corner}_nldm_{end}"
            for corner in CORNERS for vt in vt_tags for group, end in GROUPS.items()]


# LIBERTY WITHOUT BANNED CELLS
def group_end(text, start):
    depth, at, quoted = 0, text.index("{", start), False
    while True:
        char = text[at]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def without_banned(text):
    pieces, last = [], 0
    for found in CELL_GROUP.finditer(text):
        if found.start() < last or not is_banned(found[1]):
            continue
        pieces.append(text[last:found.start()])
        last = group_end(text, found.start())
        while last < len(text) and text[last] == "\n":
            last += 1
    return "".join(pieces) + text[last:]


# LAYER RC
def read_layer_rc(path):
    """{layer or via: (resistance, capacitance)} and {signal or clock: (resistance, capacitance)}; a later line wins, as in Tcl."""
    layers, wires = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer") or options.get("-via")
            layers[name] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
        elif words[:1] == ["set_wire_rc"]:
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, wires


def scaled_layer_rc(text):
    lines = []
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            at = words.index("-capacitance") + 1
            words[at] = f"{float(words[at]) * scale_of(words[2]):.8E}"
            line = " ".join(words)
        elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            at = words.index("-capacitance") + 1
            words[at] = f"{float(words[at]) * AVERAGE_WIRE_SCALE:.8E}"
            line = " ".join(words)
        elif line.startswith("#"):
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


# EXTRACTION RULES
def rule_tables(text):
    """[(header, metal, resistance only, rows)] in file order; a row is a list of numbers."""
    tables, header, metal, rows = [], None, 0, None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            header, metal = line.strip(), int(words[1])
        elif words[:1] == ["DIST"]:
            rows = []
        elif words[:2] == ["END", "DIST"]:
            tables.append((header, metal, "RESOVER" in header, rows))
            rows = None
        elif rows is not None and words:
            rows.append([float(word) for word in words])
    return tables


def scaled_rules(text):
    """Coupling and fringe capacitance (the second and third column of a DIST row) grow on M1 to M7; resistance stays."""
    lines, factor, inside = [], 1.0, False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            factor = 1.0 if "RESOVER" in line else scale_of(f"M{words[1]}")
        elif words[:1] == ["DIST"]:
            inside = True
        elif words[:2] == ["END", "DIST"]:
            inside = False
        elif inside and words and factor != 1.0:
            numbers = [float(word) for word in words]
            numbers[1] *= factor
            numbers[2] *= factor
            line = " ".join(f"{value:.10g}" for value in numbers)
        lines.append(line)
    return "\n".join(lines) + "\n"


# DERIVATION
def derive(platform, out, vt_tags):
    lib_dir = platform / "lib" / "NLDM"
    banned = sorted(cell for cell in kit_cells(lib_dir) if is_banned(cell))
    if not banned:
        sys.exit(f"no fractional drive above x1 in {lib_dir}")
    (out / "lib").mkdir(parents=True, exist_ok=True)
    for old in (out / "lib").glob("*.lib*"):
        old.unlink()
    note = f"Generated by scripts/kit_update.py from {platform}."

    families = defaultdict(list)
    for cell in banned:
        families[family_of(cell)].append(cell)
    summary = [note, "", "Banned cells by family", ""]
    summary += [f"{family:16} {len(cells):3}  {' '.join(sorted({base_name(cell) for cell in cells}))}"
                for family, cells in sorted(families.items())]
    summary += ["", f"{len(banned)} banned cells in {len(families)} families", ""]
    (out / "banned.txt").write_text(f"# {note}\n" + "\n".join(banned) + "\n")

    (out / "setRC.tcl").write_text(f"# {note}\n" + scaled_layer_rc((platform / "setRC.tcl").read_text()))
    (out / "rcx_patterns.rules").write_text(scaled_rules((platform / "rcx_patterns.rules").read_text()))

    removed = 0
    for path in used_libraries(lib_dir, vt_tags):
        text = read_text(path)
        kept = without_banned(text)
        removed += len(cells_in(text)) - len(cells_in(kept))
        write_text(out / "lib" / path.name, kept)

    summary += ["Capacitance per unit length", ""]
    summary += [f"{layer} x{factor:.2f}" for layer, factor in CAPACITANCE_SCALE.items()]
    summary += [f"average signal and clock wire x{AVERAGE_WIRE_SCALE:.2f}", "resistance, M8, M9 and vias unchanged", "",
                f"Liberty without banned cells: {len(used_libraries(lib_dir, vt_tags))} files, {removed} cells left out"]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


# SELF-CHECK
def check(platform, derived, vt_tags):
    lib_dir = platform / "lib" / "NLDM"
    faults = []
    needed = [derived / name for name in ("banned.txt", "setRC.tcl", "rcx_patterns.rules")]
    faults += [f"{path}: missing" for path in needed if not path.exists()]
    if faults:
        return faults

    expected = {cell for cell in kit_cells(lib_dir) if is_banned(cell)}
    listed = {line.strip() for line in (derived / "banned.txt").read_text().splitlines() if line.strip() and not line.startswith("#")}
    faults += [f"banned.txt: {cell} is a fractional drive above x1 and is not listed" for cell in sorted(expected - listed)]
    faults += [f"banned.txt: {cell} is listed but is no fractional drive above x1 of the kit" for cell in sorted(listed - expected)]

    for path in used_libraries(lib_dir, vt_tags):
        if not (derived / "lib" / path.name).exists():
            faults.append(f"lib/{path.name}: missing")
    for path in sorted((derived / "lib").glob("*.lib*")):
        cells = cells_in(read_text(path))
        faults += [f"lib/{path.name}: banned cell {cell} is left in" for cell in cells if is_banned(cell)]
        original = lib_dir / path.name
        if original.exists():
            lost = {cell for cell in cells_in(read_text(original)) if not is_banned(cell)} - set(cells)
            faults += [f"lib/{path.name}: allowed cell {cell} is missing" for cell in sorted(lost)]

    kit_layers, kit_wires = read_layer_rc(platform / "setRC.tcl")
    new_layers, new_wires = read_layer_rc(derived / "setRC.tcl")
    for name, (resistance, capacitance) in kit_layers.items():
        if name not in new_layers:
            faults.append(f"setRC.tcl: {name} is missing")
            continue
        factor = scale_of(name) if capacitance == capacitance else 1.0
        now_resistance, now_capacitance = new_layers[name]
        if abs(now_resistance - resistance) > TOLERANCE * abs(resistance):
            faults.append(f"setRC.tcl: {name} resistance {now_resistance:g} differs from the kit's {resistance:g}")
        if capacitance == capacitance and abs(now_capacitance - capacitance * factor) > TOLERANCE * abs(capacitance * factor):
            faults.append(f"setRC.tcl: {name} capacitance {now_capacitance:g} is not x{factor:.2f} the kit's {capacitance:g}")
    for kind, (resistance, capacitance) in kit_wires.items():
        now = new_wires.get(kind)
        if not now or abs(now[0] - resistance) > TOLERANCE * resistance or \
                abs(now[1] - capacitance * AVERAGE_WIRE_SCALE) > TOLERANCE * capacitance:
            faults.append(f"setRC.tcl: the {kind} wire is not the kit's with capacitance x{AVERAGE_WIRE_SCALE:.2f}")

    kit_tables = rule_tables((platform / "rcx_patterns.rules").read_text())
    new_tables = rule_tables((derived / "rcx_patterns.rules").read_text())
    if [table[0] for table in kit_tables] != [table[0] for table in new_tables]:
        faults.append("rcx_patterns.rules: its tables differ from the kit's in name or order")
    else:
        wrong = defaultdict(int)
        for (header, metal, resistance_only, rows), (_, _, _, new_rows) in zip(kit_tables, new_tables):
            factor = 1.0 if resistance_only else scale_of(f"M{metal}")
            if len(rows) != len(new_rows):
                wrong[f"M{metal}"] += 1
                continue
            for row, new_row in zip(rows, new_rows):
                targets = [row[0], row[1] * factor, row[2] * factor, *row[3:]]
                if len(new_row) != len(row) or any(abs(a - b) > TOLERANCE * max(abs(b), 1e-12) for a, b in zip(new_row, targets)):
                    wrong[f"M{metal}"] += 1
        faults += [f"rcx_patterns.rules: {count} rows of M{layer[1:]} are not the kit's with capacitance x{scale_of(layer):.2f}"
                   for layer, count in sorted(wrong.items())]
    return faults


def main():
    parser = argparse.ArgumentParser(description="Kit update: restricted cells, scaled layer RC and extraction rules.")
    parser.add_argument("action", choices=("derive", "check"))
    parser.add_argument("--platform", type=Path, required=True, help="the installed kit's platform folder")
    parser.add_argument("--out", type=Path, required=True, help="the derived files' folder")
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"], help="threshold flavours of the flow")
    args = parser.parse_args()

    if args.action == "derive":
        derive(args.platform, args.out, args.vt)
    faults = check(args.platform, args.out, args.vt)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"kit update check: {len(faults)} faults in {args.out}")
        return 1
    print(f"kit update check: {args.out} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
