#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGISTER_COLUMNS = ["register", "flops", "qualifier", "unit_enable", "note"]
UNIT_COLUMNS = ["unit", "valid"]
SCOPE = "ssbd_tb.dut."
MODULE = "ssbd_power_shares"
FLOP = re.compile(r"^\s*(?:SDF|DFF)\w*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
BIT_SUFFIX = r"(\[\d+\])*(\$\w*)?"
REGISTER = re.compile(r"^[A-Za-z_][\w]*(\.[A-Za-z_][\w]*)*(\[\d+\])*\*?$")
EXPRESSION_CHARACTERS = re.compile(r"^[\w.\[\]\s()!~&|^?:'=<>+\-*/%,{}$]+$")
TOKEN = re.compile(r"\$[A-Za-z_]\w*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|(?<![\w.\]$])[A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*")
LINT_ERROR = re.compile(r"^%Error[^:]*: (\S+?):(\d+):(\d+): (.*)$")


class Failure(Exception):
    pass


# LISTS

def read_tsv(path, columns):
    """Rows of a list, with the problems of each row that could not be taken."""
    if not os.path.isfile(path):
        raise Failure(f"missing list: {path}")
    with open(path, newline="") as handle:
        lines = [line for line in csv.reader(handle, delimiter="\t") if line and not line[0].startswith("#")]
    if not lines:
        raise Failure(f"{path}: empty")
    header = [name.strip() for name in lines[0]]
    missing = [name for name in columns if name not in header]
    if missing:
        raise Failure(f"{path}: header lacks column {', '.join(missing)}")
    rows, problems = [], []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != len(header):
            problems.append(f"{path} row {number}: {len(line)} columns, the header has {len(header)}")
            continue
        row = {name: value.strip() for name, value in zip(header, line)}
        row["where"] = f"{path} row {number}"
        rows.append(row)
    return rows, problems


def expression(text, where):
    """The expression with every name prefixed by the bench's design instance."""
    if not text or not EXPRESSION_CHARACTERS.match(text):
        raise Failure(f"{where}: not an expression: {text!r}")
    return TOKEN.sub(lambda match: SCOPE + match.group(0) if re.match(r"[A-Za-z_]", match.group(0))
                     else match.group(0), text)


def check_registers(rows, flops):
    problems = []
    for row in rows:
        pattern = row["register"]
        if not REGISTER.match(pattern):
            problems.append(f"{row['where']}: not a register name: {pattern!r}")
            continue
        if pattern.endswith("*"):
            matched = [name for name in flops if name.startswith(pattern[:-1])]
        else:
            # A row may name one element of an unpacked array (tag[0]), whose bits are tag[0][0] and up.
            bits = re.compile(re.escape(pattern) + BIT_SUFFIX)
            matched = [name for name in flops if bits.fullmatch(name)]
        if not matched:
            problems.append(f"{row['where']}: no flip-flop of the netlist matches {pattern}")
            continue
        try:
            declared = int(row["flops"])
        except ValueError:
            problems.append(f"{row['where']}: flops is {row['flops']!r}, not a number")
            continue
        if declared != len(matched):
            problems.append(f"{row['where']}: {pattern} has {len(matched)} flip-flops in the netlist, "
                            f"the list says {declared}")
    return problems


def read_flops(path):
    if not os.path.isfile(path):
        raise Failure(f"missing netlist: {path}")
    text = open(path).read()
    names = [name.lstrip("\\") for name in FLOP.findall(text)]
    if not names:
        raise Failure(f"{path}: no flip-flops")
    return names


# COUNTING MODULE

def generate(rows, units, path):
    """Counters per row and unit, bound into the bench top; returns the source line of each expression."""
    lines = [f"module {MODULE};", "", "  // COUNTERS",
             "  longint cycles = 0;",
             "  longint measured = 0;",
             f"  longint enabled [{max(len(rows), 1)}];",
             f"  longint used [{max(len(rows), 1)}];",
             f"  longint valid [{max(len(units), 1)}];",
             f"  longint valid_measured [{max(len(units), 1)}];",
             "",
             "  initial begin",
             "    foreach (enabled[i]) enabled[i] = 0;",
             "    foreach (used[i]) used[i] = 0;",
             "    foreach (valid[i]) valid[i] = 0;",
             "    foreach (valid_measured[i]) valid_measured[i] = 0;",
             "  end",
             "",
             "  // The bench's design instance is read before its registers load at this edge.",
             f"  always @(posedge {SCOPE}clk) begin",
             "    cycles = cycles + 1;",
             "    if (ssbd_tb.measuring) measured = measured + 1;"]
    where = {}
    for index, row in enumerate(rows):
        enable = expression(row["unit_enable"], row["where"])
        qualifier = expression(row["qualifier"], row["where"])
        where[len(lines) + 1] = row
        lines.append(f"    if ({enable}) enabled[{index}] = enabled[{index}] + 1;")
        where[len(lines) + 1] = row
        lines.append(f"    if (({enable}) && ({qualifier})) used[{index}] = used[{index}] + 1;")
    for index, unit in enumerate(units):
        valid = expression(unit["valid"], unit["where"])
        where[len(lines) + 1] = unit
        lines.append(f"    if ({valid}) begin")
        lines.append(f"      valid[{index}] = valid[{index}] + 1;")
        lines.append(f"      if (ssbd_tb.measuring) valid_measured[{index}] = valid_measured[{index}] + 1;")
        lines.append("    end")
    lines += ["  end", "", "  // REPORT", "  final begin",
              '    $display("SHARES cycles %0d %0d", cycles, measured);']
    for index in range(len(rows)):
        lines.append(f'    $display("SHARES register {index} %0d %0d", enabled[{index}], used[{index}]);')
    for index in range(len(units)):
        lines.append(f'    $display("SHARES unit {index} %0d %0d", valid[{index}], valid_measured[{index}]);')
    lines += ["  end", "", "endmodule", "", f"bind ssbd_tb {MODULE} u_{MODULE} ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return where


def verilator(out, source, lint):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    models = sorted(os.path.join("sim", "models", name) for name in os.listdir(os.path.join(ROOT, "sim", "models"))
                    if name.endswith(".sv"))
    files = design["files"] + models + design["bench"]["files"] + [source]
    command = ["verilator", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"]]
    if lint:
        command += ["--lint-only"]
    else:
        command += ["--binary", "-j", "4", "-Mdir", os.path.join(out, "obj"), "-o", "bench"]
    return subprocess.run(command + files, cwd=ROOT, capture_output=True, text=True), design


def lint(out, source, where):
    result, _ = verilator(out, source, lint=True)
    problems = []
    for line in (result.stdout + result.stderr).splitlines():
        match = LINT_ERROR.match(line)
        if not match:
            continue
        if os.path.basename(match.group(1)) == os.path.basename(source) and int(match.group(2)) in where:
            row = where[int(match.group(2))]
            problems.append(f"{row['where']}: {match.group(4)}")
        else:
            problems.append(line)
    if result.returncode != 0 and not problems:
        problems.append("the simulator rejected the counting module:\n" + (result.stdout + result.stderr)[-2000:])
    return problems


def simulate(out, source, test):
    result, design = verilator(out, source, lint=False)
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"the bench did not build with the counting module, see {log}")
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(out, "obj", "bench"), f"+test={test}", f"+period_ns={period}"]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = os.path.join(out, f"{test}.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line.strip() for line in run.stdout.splitlines() if line.strip()]
    if run.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise Failure(f"the {test} run did not pass, see {log}")
    return lines, log


def counts(lines, rows, units, log):
    cycles, registers, unit_counts = None, {}, {}
    for line in lines:
        words = line.split()
        if words[:2] == ["SHARES", "cycles"]:
            cycles = (int(words[2]), int(words[3]))
        elif words[:2] == ["SHARES", "register"]:
            registers[int(words[2])] = (int(words[3]), int(words[4]))
        elif words[:2] == ["SHARES", "unit"]:
            unit_counts[int(words[2])] = (int(words[3]), int(words[4]))
    if cycles is None or not cycles[0] or len(registers) != len(rows) or len(unit_counts) != len(units):
        raise Failure(f"{log}: the counts are missing or incomplete")
    return cycles, registers, unit_counts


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


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="*")
    parser.add_argument("--units", default=os.path.join(ROOT, "scripts", "power_registers", "units.tsv"))
    parser.add_argument("--netlist", default="build/flow/final/ssbd.v")
    parser.add_argument("--build", default="build/power/shares")
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()
    out = os.path.abspath(args.build)
    os.makedirs(out, exist_ok=True)
    source = os.path.join(out, f"{MODULE}.sv")

    try:
        if not args.lists:
            raise Failure("no register list given")
        rows, problems = [], []
        for path in args.lists:
            taken, bad = read_tsv(path, REGISTER_COLUMNS)
            rows += taken
            problems += bad
        units, bad = read_tsv(args.units, UNIT_COLUMNS)
        problems += bad
        problems += check_registers(rows, read_flops(args.netlist))
        where = generate(rows, units, source)
        problems += lint(out, source, where)
        if problems:
            raise Failure(f"{len(problems)} problems in the lists:\n" + "\n".join(problems))
        lines, log = simulate(out, source, args.test)
        cycles, registers, unit_counts = counts(lines, rows, units, log)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"REGISTER SHARES FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    total, measured = cycles
    body = []
    for index, row in enumerate(rows):
        enabled, used = registers[index]
        idle = int(row["flops"]) * (enabled - used) / total
        body.append([row["register"], row["flops"], share(enabled, total), share(used, enabled),
                     share(enabled - used, enabled), f"{idle:.1f}"])
    print(f"Registers on the {args.test} run, {total:,} clock cycles.\n")
    columns = ["Register", "Flip-flops", "Unit clock runs", "Load used", "Load unused", "Unused loads a cycle"]
    print(table(columns, body))
    body = []
    for index, unit in enumerate(units):
        valid, valid_measured = unit_counts[index]
        body.append([unit["unit"], unit["valid"], share(valid, total), share(valid_measured, measured)])
    print(f"\nUnits, over the whole run and over the {measured:,} cycles between the bench's measure marks.\n")
    print(table(["Unit", "Valid", "Run", "Measured frames"], body))


if __name__ == "__main__":
    main()
