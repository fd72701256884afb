#!/usr/bin/env python3
# Power of a sign-off run by kind, by unit and by macro

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
DEFAULT_LIMITS = os.path.join(SCRIPT_DIR, "..", "signoff", "cardigan_cpe.limits.toml")

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    ("macro_clock", "Macro clock pins"),
    ("macro_other", "Macro other"),
    ("flops", "Flops"),
    ("clock_gates", "Clock gates"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("combinational", "Combinational"),
    ("physical", "Physical only"),
]
SHORT_NAMES = {
    "macro_clock": "Macro clock",
    "macro_other": "Macro other",
    "flops": "Flops",
    "clock_gates": "Clock gates",
    "clock_tree": "Clock tree",
    "combinational": "Combinational",
    "physical": "Physical",
}

STANDARD_CELL = re.compile(r".*_ASAP7_75t_[RLS]")
FLOP = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
FLOW_CLOCK_NAMES = re.compile(
    r"(clkbuf_|clkload|delaybuf_|leaf_split_|leaf_delay_|gate_delay_|macro_gate_delay_|sram_clock_)")

UNIT = re.compile(r"u_idft|u_tap_select|u_norm|u_reduce|u_sequencer|u_ingress|u_egress|g_lane\[\d+\]")
UNIT_IN_NAME = re.compile(
    r"(?:^|(?<=[_./]))(u_idft|u_tap_select|u_norm|u_reduce|u_sequencer|u_ingress|u_egress"
    r"|g_lane(?:\[|__)\d+(?:\]|__))(?=[_./]|$)")
UNIT_ORDER = ["u_idft", "g_lane", "u_tap_select", "u_norm", "u_reduce", "u_sequencer", "u_ingress",
              "u_egress", "top level"]
TOP_LEVEL = "top level"

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Instances

def read_instances(path):
    instances = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{where}: cannot parse '{line[:80]}'")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            fail(f"{where}: the parts of {fields[0]} do not add up to its total")
        instances.append({"name": fields[0], "cell": fields[1], "internal": internal,
                          "switching": switching, "leakage": leakage, "total": total})
    if not instances:
        fail(f"{path} lists no instances")
    return instances


# Activity

def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number_of_line, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue

        # The file ends with the loop that applies the table to the pins.
        if line.startswith("foreach "):
            break

        match = ACTIVITY_LINE.fullmatch(line)
        if match is None:
            fail(f"{path}:{number_of_line}: cannot parse '{line[:80]}'")
        where = f"{path}:{number_of_line}"
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            fail(f"{path}: cannot parse Liberty at character {position}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token.strip('"') if match.group(1) else token)
    return tokens


def liberty_group(tokens, position, path):
    # Returns (attributes, groups, position after the closing brace).
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            attributes[name] = value
            continue
        if tokens[position] != "(":
            fail(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        arguments = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_groups, position = liberty_group(tokens, position + 1, path)
            groups.append((name, arguments, inner_attributes, inner_groups))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            attributes.setdefault(name, arguments)
    fail(f"{path}: a group is not closed")


def energy_unit(attributes, path):
    # Liberty gives internal energy in units of capacitance times voltage squared.
    load = attributes.get("capacitive_load_unit")
    voltage = attributes.get("voltage_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}
    if not load or len(load) != 2 or load[1].lower() not in scale:
        fail(f"{path}: no capacitive_load_unit in ff or pf")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(m?)V", voltage or "")
    if match is None:
        fail(f"{path}: no voltage_unit in V or mV")
    volts = float(match.group(1)) * (1e-3 if match.group(2) else 1.0)
    return float(load[0]) * scale[load[1].lower()] * volts * volts


def table_value(group, cell, pin, path):
    values = group[2].get("values")
    if not values:
        fail(f"{path}: {cell}/{pin} {group[0]} has no values")
    numbers = [number(item, path) for row in values for item in row.replace("\\", "").split(",") if item.strip()]
    if not numbers or max(numbers) - min(numbers) > 1e-9 * max(abs(value) for value in numbers):
        fail(f"{path}: {cell}/{pin} {group[0]} depends on the slew, which the activity does not give")
    return numbers[0]


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        fail(f"{path} is not a Liberty library")
    closing = tokens.index(")")
    if tokens[closing + 1:closing + 2] != ["{"]:
        fail(f"{path} has no library group")
    library_attributes, groups, _ = liberty_group(tokens, closing + 2, path)
    unit = energy_unit(library_attributes, path)

    cells = {}
    for name, arguments, attributes, cell_groups in groups:
        if name != "cell" or not arguments:
            continue
        clock_pins = {}
        for pin_kind, pin_names, pin_attributes, pin_groups in cell_groups:
            if pin_kind != "pin" or pin_attributes.get("clock") != "true":
                continue
            pin = pin_names[0]
            energy = 0.0
            for group in pin_groups:
                if group[0] != "internal_power":
                    continue
                if "when" in group[2]:
                    fail(f"{path}: {arguments[0]}/{pin} has a conditional clock energy")
                tables = {inner[0]: inner for inner in group[3]}
                if "rise_power" not in tables or "fall_power" not in tables:
                    fail(f"{path}: {arguments[0]}/{pin} lacks a rise or fall energy")

                # One transition costs the mean of the rise and fall energies, as in OpenSTA.
                rise = table_value(tables["rise_power"], arguments[0], pin, path)
                fall = table_value(tables["fall_power"], arguments[0], pin, path)
                energy += 0.5 * (rise + fall) * unit
            if energy == 0.0:
                fail(f"{path}: {arguments[0]}/{pin} has no internal energy")
            clock_pins[pin] = energy
        cells[arguments[0]] = clock_pins
    return cells


def macro_energies(macro_cells, liberty_paths):
    energies = {}
    for path in liberty_paths:
        energies.update(read_liberty(path))
    flow_home = os.environ.get("FLOW_HOME")
    for cell in sorted(macro_cells):
        if cell in energies:
            continue
        if not flow_home:
            fail(f"no Liberty for {cell}: none given and FLOW_HOME is not set")
        path = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"{cell}.lib")
        energies.update(read_liberty(path))
        if cell not in energies:
            fail(f"{path} has no cell {cell}")
    for cell in macro_cells:
        if not energies.get(cell):
            fail(f"the Liberty of {cell} gives no clock pin energy")
    return energies


# Configuration and sign-off report

def fixed_macro_power(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    table = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(table, dict):
        fail(f"{path}: power.macro_mw is not a table")
    return {cell: number(str(value), path) for cell, value in table.items()}


def signoff_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


# Classification

def kind_of(instance, activity, clock_density):
    cell = instance["cell"]
    name = instance["name"]
    if not STANDARD_CELL.fullmatch(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "clock_gates"
    if FLOP.match(cell):
        return "flops"
    if BUFFER.match(cell):
        # A buffer or inverter is on the clock tree when the flow named it as one, or when its input
        # toggles at the clock's rate, which no data net does at zero delay.
        leaf = name.rsplit("/", 1)[-1]
        toggles = activity.get(pin_key(name, "A"), (0.0, 0.0))[0]
        if FLOW_CLOCK_NAMES.match(name) or FLOW_CLOCK_NAMES.match(leaf) or toggles >= 0.999 * clock_density:
            return "clock_tree"
    return "combinational"


def unit_of(instance, kind):
    name = instance["name"]
    head = name.split("/", 1)[0]
    if "/" in name:
        match = re.match(r"(g_lane\[\d+\])\.", head)
        if match:
            return match.group(1)
        if UNIT.fullmatch(head):
            return head

    # Tree buffers sit at the top, and many carry the name of the gated clock that they drive.
    if kind == "clock_tree":
        match = UNIT_IN_NAME.search(name)
        if match:
            return re.sub(r"g_lane(?:\[|__)(\d+)(?:\]|__)", r"g_lane[\1]", match.group(1))
        return TOP_LEVEL
    if "/" in name:
        fail(f"instance {name} belongs to no unit")
    return TOP_LEVEL


def unit_rank(unit):
    base = re.sub(r"\[\d+\]$", "", unit)
    index = int(re.search(r"\d+", unit).group()) if base != unit else 0
    return (UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER), index, unit)


# Tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    numeric = [index > 0 and all(not cell or cell[0].isdigit() for cell in column)
               for index, column in enumerate(zip(*rows))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [f"{cell:>{width}}" if right else f"{cell:<{width}}"
                 for cell, width, right in zip(cells, widths, numeric)]
        return "  ".join(parts).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def heading(text, underline):
    return [text, underline * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind, unit and macro.")
    parser.add_argument("folder", help="sign-off output folder that holds power/ and activity/")
    parser.add_argument("liberty", nargs="*", help="Liberty files of the macros (default: the kit's)")
    parser.add_argument("--limits", default=DEFAULT_LIMITS, help="limits file with power.macro_mw")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--csv", help="also write the figures as CSV rows")
    arguments = parser.parse_args()

    folder = arguments.folder
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    figures = signoff_figures(os.path.join(folder, "report.json"))
    fixed_mw = fixed_macro_power(arguments.limits)

    period = figures["period_ns"] * 1e-9
    clock_density = 2.0 / period
    if arguments.clock not in activity:
        fail(f"the clock port {arguments.clock} has no activity")
    if abs(activity[arguments.clock][0] - clock_density) > 1e-6 * clock_density:
        fail(f"the clock port {arguments.clock} toggles {activity[arguments.clock][0]:g} times a second, "
             f"not twice in the sign-off period of {figures['period_ns']:g} ns")

    macro_cells = {instance["cell"] for instance in instances if not STANDARD_CELL.fullmatch(instance["cell"])}
    energies = macro_energies(macro_cells, arguments.liberty)
    for cell in macro_cells:
        if cell not in fixed_mw:
            fail(f"the limits give no fixed power for macro {cell}")

    # Instances by kind and unit
    kinds = {key: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
             for key, _ in KINDS}
    units = {}
    macros = []
    clock_pin_count = 0
    for instance in instances:
        kind = kind_of(instance, activity, clock_density)
        unit = unit_of(instance, kind)
        by_unit = units.setdefault(unit, {key: 0.0 for key, _ in KINDS} | {"fixed": 0.0})
        parts = {"internal": instance["internal"], "switching": instance["switching"],
                 "leakage": instance["leakage"], "total": instance["total"]}

        if kind == "macro":
            clock_power = 0.0
            edges = []
            for pin, energy in sorted(energies[instance["cell"]].items()):
                key = pin_key(instance["name"], pin)
                if key not in activity:
                    fail(f"macro clock pin {instance['name']}/{pin} has no activity")
                density = activity[key][0]
                clock_power += density * energy
                edges.append((pin, density * period))
                clock_pin_count += 1
            macros.append({"name": instance["name"], "cell": instance["cell"], "total": instance["total"],
                           "clock": clock_power, "edges": edges, "unit": unit})

            kinds["macro_clock"]["internal"] += clock_power
            kinds["macro_clock"]["total"] += clock_power
            other = kinds["macro_other"]
            other["count"] += 1
            other["internal"] += instance["internal"] - clock_power
            for part in ("switching", "leakage"):
                other[part] += parts[part]
            other["total"] += instance["total"] - clock_power
            by_unit["macro_clock"] += clock_power
            by_unit["macro_other"] += instance["total"] - clock_power
            by_unit["fixed"] += fixed_mw[instance["cell"]] * 1e-3
            continue

        kinds[kind]["count"] += 1
        for part, value in parts.items():
            kinds[kind][part] += value
        by_unit[kind] += instance["total"]
    kinds["macro_clock"]["count"] = clock_pin_count

    # Totals
    instances_total = sum(instance["total"] for instance in instances)
    kinds_total = sum(row["total"] for row in kinds.values())
    if abs(kinds_total - instances_total) > 1e-5:
        fail(f"the kinds add up to {kinds_total * 1e3:.4f} mW, the instances to {instances_total * 1e3:.4f} mW")
    units_total = sum(sum(value for key, value in row.items() if key != "fixed") for row in units.values())
    if abs(units_total - instances_total) > 1e-5:
        fail(f"the units add up to {units_total * 1e3:.4f} mW, the instances to {instances_total * 1e3:.4f} mW")
    fixed_total = sum(row["fixed"] for row in units.values())
    total = instances_total + fixed_total
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"instances and fixed macro power give {total * 1e3:.2f} mW, sign-off reports "
             f"{figures['power_mw']:.2f} mW")
    macro_fixed_counts = {}
    for macro in macros:
        macro_fixed_counts[macro["cell"]] = macro_fixed_counts.get(macro["cell"], 0) + 1

    # By kind
    kind_rows = []
    for key, label in KINDS:
        row = kinds[key]
        count = f"{row['count']:,} pins" if key == "macro_clock" else f"{row['count']:,}"
        kind_rows.append([label, count, milliwatts(row["internal"]), milliwatts(row["switching"]),
                          milliwatts(row["leakage"]), milliwatts(row["total"]),
                          f"{100.0 * row['total'] / total:.1f}%"])
    kind_rows.append(["Instances", f"{len(instances):,}",
                      milliwatts(sum(row["internal"] for row in kinds.values())),
                      milliwatts(sum(row["switching"] for row in kinds.values())),
                      milliwatts(sum(row["leakage"] for row in kinds.values())),
                      milliwatts(instances_total), f"{100.0 * instances_total / total:.1f}%"])
    fixed_text = ", ".join(f"{count} x {fixed_mw[cell]:g} mW" for cell, count in sorted(macro_fixed_counts.items()))
    kind_rows.append([f"Fixed macro power ({fixed_text})", f"{len(macros)}", "", "", "",
                      milliwatts(fixed_total), f"{100.0 * fixed_total / total:.1f}%"])
    kind_rows.append(["Total", "", "", "", "", milliwatts(total), "100.0%"])

    # By unit
    unit_header = ["Unit"] + [SHORT_NAMES[key] for key, _ in KINDS] + ["Fixed macro", "Total"]
    unit_rows = []
    for unit in sorted(units, key=unit_rank):
        row = units[unit]
        unit_total = sum(row.values())
        unit_rows.append([unit] + [milliwatts(row[key]) for key, _ in KINDS]
                         + [milliwatts(row["fixed"]), milliwatts(unit_total)])
    unit_rows.append(["Total"] + [milliwatts(kinds[key]["total"]) for key, _ in KINDS]
                     + [milliwatts(fixed_total), milliwatts(total)])

    # By macro
    macro_rows = []
    for macro in sorted(macros, key=lambda item: (unit_rank(item["unit"]), item["name"])):
        edges = ", ".join(f"{pin} {value:.2f}" for pin, value in macro["edges"])
        macro_rows.append([macro["name"], macro["cell"], milliwatts(macro["total"]), milliwatts(macro["clock"]),
                           edges, f"{fixed_mw[macro['cell']]:.2f}"])
    macro_rows.append(["Total", "", milliwatts(sum(item["total"] for item in macros)),
                       milliwatts(sum(item["clock"] for item in macros)), "", f"{fixed_total * 1e3:.2f}"])

    lines = [
        *heading("Power by kind", "-"),
        *table(["Kind", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
               kind_rows),
        "",
        f"Sign-off reports {figures['power_mw']:.2f} mW in all.",
        "",
        *heading("Power by unit (mW)", "-"),
        *table(unit_header, unit_rows),
        "",
        *heading("Power by macro", "-"),
        *table(["Instance", "Cell", "Liberty (mW)", "Clock pins (mW)", "Clock edges per cycle", "Fixed (mW)"],
               macro_rows),
        "",
    ]
    sys.stdout.write("\n".join(lines))

    if arguments.csv:
        try:
            with open(arguments.csv, "w", newline="") as output:
                writer = csv.writer(output)
                writer.writerow(["table", "row", "column", "mw"])
                for key, label in KINDS:
                    writer.writerow(["kind", key, "total", f"{kinds[key]['total'] * 1e3:.6f}"])
                writer.writerow(["kind", "fixed_macro", "total", f"{fixed_total * 1e3:.6f}"])
                writer.writerow(["kind", "total", "total", f"{total * 1e3:.6f}"])
                for unit in sorted(units, key=unit_rank):
                    for key, value in units[unit].items():
                        writer.writerow(["unit", unit, key, f"{value * 1e3:.6f}"])
                for macro in macros:
                    writer.writerow(["macro", macro["name"], "liberty", f"{macro['total'] * 1e3:.6f}"])
                    writer.writerow(["macro", macro["name"], "clock_pins", f"{macro['clock'] * 1e3:.6f}"])
        except OSError as error:
            fail(f"cannot write {arguments.csv}: {error.strerror}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.stdout.flush()
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
