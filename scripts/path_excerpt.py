#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Failure(Exception):
    pass


# REPORT PARSING

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene|Mode):\s*(.*)$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
SLACK = re.compile(r"^slack\s+\((MET|VIOLATED)\)$")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def table_line(line, path, index):
    words = line.split()
    values = []
    while words and number(words[0]) is not None:
        values.append(number(words.pop(0)))
    description = " ".join(words)
    if not values or not description:
        raise Failure(f"{path}:{index}: unparsed line: {line.strip()}")
    entry = {"description": description, "time": values[-1]}
    if len(values) >= 2:
        entry["delay"] = values[-2]
    if len(values) == 5:
        entry["fanout"] = int(values[0])
    pin = PIN.match(description)
    if pin:
        entry["pin"] = pin.group(2)
        entry["cell"] = pin.group(3)
    elif len(values) >= 3:
        raise Failure(f"{path}:{index}: unparsed pin line: {line.strip()}")
    return entry


def read_paths(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    paths = []
    current = None
    last_key = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        stripped = line.strip()
        header = HEADER.match(stripped)
        if header:
            if header.group(1) == "Startpoint":
                if current is not None and "slack" not in current:
                    raise Failure(f"{path}:{index}: path from {current['Startpoint']} has no slack")
                current = {"Startpoint": header.group(2), "lines": [], "section": "arrival"}
                paths.append(current)
            elif current is None:
                raise Failure(f"{path}:{index}: {header.group(1)} before any Startpoint")
            else:
                current[header.group(1)] = header.group(2)
            last_key = header.group(1)
            continue
        if not stripped or stripped.startswith("---") or stripped.startswith("Fanout"):
            continue
        if current is None:
            raise Failure(f"{path}:{index}: unparsed line before any path: {stripped}")
        if stripped.startswith("(") and last_key in ("Startpoint", "Endpoint") and not current["lines"]:
            current[last_key + " kind"] = stripped.strip("()")
            continue
        if "slack" in current:
            raise Failure(f"{path}:{index}: line after the slack of a path: {stripped}")
        entry = table_line(stripped, path, index)
        slack = SLACK.match(entry["description"])
        if slack:
            current["slack"] = entry["time"]
        elif entry["description"] == "data arrival time":
            if current["section"] == "arrival":
                current["arrival"] = entry["time"]
                current["section"] = "required"
        elif entry["description"] == "data required time":
            current["required"] = entry["time"]
            current["section"] = "done"
        elif current["section"] != "done":
            entry["section"] = current["section"]
            current["lines"].append(entry)
    if not paths:
        raise Failure(f"no paths in {path}")
    for item in paths:
        for key in ("Endpoint", "arrival", "required", "slack"):
            if key not in item:
                raise Failure(f"{path}: path from {item['Startpoint']} has no {key} (report cut short?)")
    return paths


# PATH FIGURES

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(item):
    arrival = [line for line in item["lines"] if line["section"] == "arrival"]
    required = [line for line in item["lines"] if line["section"] == "required"]
    start = item["Startpoint"].split()[0]
    figures = {"external": 0.0}

    # Launch clock, then the data path
    data_from = None
    for position, line in enumerate(arrival):
        if line["description"] == "input external delay":
            figures["launch"] = arrival[position - 1]["time"] if position else 0.0
            figures["external"] = line["delay"]
            data_from = position + 1
            break
        if "pin" in line and instance_of(line["pin"]) == start and "fanout" not in line:
            figures["launch"] = line["time"] - arrival[0]["time"]
            data_from = position + 1
            break
        if "pin" in line and line["pin"] == start:
            figures["launch"] = arrival[position - 1]["time"] if position else 0.0
            data_from = position
            break
    if data_from is None:
        raise Failure(f"path from {start}: no launch point found")
    data = arrival[data_from:]
    figures["data"] = item["arrival"] - (arrival[data_from - 1]["time"] if data_from else 0.0)
    figures["cells"] = [line for line in data if "fanout" in line and not line["description"].endswith("(in)")]
    figures["wires"] = sum(line["delay"] for line in data if "pin" in line and "fanout" not in line)

    # Capture clock and the checks against it
    edge = required[0]["time"] if required and "edge" in required[0]["description"] else None
    clock_end = None
    for line in required:
        text = line["description"]
        if "pin" in line or text.startswith("clock network delay") or text.startswith("clock source latency"):
            clock_end = line["time"]
        elif text == "clock uncertainty":
            figures["uncertainty"] = line["delay"]
        elif text == "clock reconvergence pessimism":
            figures["crpr"] = line["delay"]
        elif text.startswith("library"):
            figures["library"] = line["delay"]
        elif text in ("output external delay",):
            figures["external"] = line["delay"]
        elif text in ("max_delay", "min_delay"):
            figures["limit"] = line["delay"]
    if edge is not None and clock_end is not None:
        figures["capture"] = clock_end - edge
        figures["skew"] = figures["capture"] - figures["launch"]
    return figures


def ps(value):
    return f"{value * 1000:+.1f}"


def excerpt(item, title, rank, largest):
    figures = analyse(item)
    end = item["Endpoint"].split()[0]
    start = item["Startpoint"].split()[0]
    lines = [f"{title} #{rank}  slack {ps(item['slack'])} ps  group {item.get('Path Group', '?')}",
             f"  from {start}",
             f"  to   {end}"]
    clock = f"  launch clock {figures['launch'] * 1000:.1f} ps"
    if "capture" in figures:
        clock += f", capture clock {figures['capture'] * 1000:.1f} ps, skew {ps(figures['skew'])} ps"
    if "limit" in figures:
        clock += f", {item.get('Path Type', '')} delay limit {figures['limit'] * 1000:.1f} ps"
    for key, label in (("crpr", "crpr"), ("uncertainty", "uncertainty"), ("library", "library check"),
                       ("external", "external delay")):
        if figures.get(key):
            clock += f", {label} {ps(figures[key])}"
    lines.append(clock)
    cells = figures["cells"]
    lines.append(f"  data path {figures['data'] * 1000:.1f} ps: {len(cells)} stages "
                 f"{sum(line['delay'] for line in cells) * 1000:.1f} ps, input-pin wires {figures['wires'] * 1000:.1f} ps")
    ranked = sorted(cells, key=lambda line: -line["delay"])[:largest]
    if ranked:
        parts = [f"{line['cell'].split('_ASAP7')[0]} {line['delay'] * 1000:.1f} (fanout {line['fanout']})" for line in ranked]
        lines.append("  largest stages (ps): " + ", ".join(parts))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Short excerpts of the worst paths of a sign-off run")
    parser.add_argument("run", help="sign-off run folder, holding timing/MODE/CORNER/*.rpt")
    parser.add_argument("--setup", nargs="*", default=["func/SS"], help="MODE/CORNER for setup")
    parser.add_argument("--hold", nargs="*", default=["func/FF", "shift/FF"], help="MODE/CORNER for hold")
    parser.add_argument("--setup-count", type=int, default=5)
    parser.add_argument("--hold-count", type=int, default=3)
    parser.add_argument("--largest", type=int, default=3, help="stages listed by delay")
    arguments = parser.parse_args()
    try:
        blocks = []
        for check, places, count in (("setup", arguments.setup, arguments.setup_count),
                                     ("hold", arguments.hold, arguments.hold_count)):
            for place in places:
                report = os.path.join(arguments.run, "timing", place, f"{check}.rpt")
                paths = sorted(read_paths(report), key=lambda item: item["slack"])
                title = f"{check} {place.replace('/', ' ')}"
                for rank, item in enumerate(paths[:count], 1):
                    blocks.append(excerpt(item, title, rank, arguments.largest))
    except Failure as error:
        print(f"path excerpt: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
