#!/usr/bin/env python3

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import textwrap

from vt_report import DECLARATIONS, PHYSICAL_ONLY, statements

CLOCK_PORT = "ck_in"
DOMAINS = ("ck_in", "ck_div2", "ck_div4", "shared", "none")
GROUPS = ("clock", "sequential", "combinational")
COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns")
GROUP_TOLERANCE = 0.005
TOTAL_TOLERANCE = 0.001
SHARED_UNIT = "clock trunk and shared"
UNATTRIBUTED = "unattributed"
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
NODE_GATE = re.compile(r"(?:^|\.)u_gate_(in|div2|div4)\.")
BANK_PART = re.compile(r"^u_(pattern|pair)\[\d+\]$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PORT = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
CONNECTION = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBdDhHoO][0-9a-fA-F_xXzZ]+|[.(){},]")
LIBERTY = re.compile(r'^[ \t]*(?:(cell|pin|bus|pg_pin|ff|latch)[ \t]*\([ \t]*"?([^")]*?)"?[ \t]*\)'
                     r'|(direction|clock)[ \t]*:[ \t]*"?(\w+)|(clock_gating_integrated_cell)\b)', re.M)
NUMBER = re.compile(r"^-?[\d,.]+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_table(path):
    table = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in ("instance", "cell") + COMPONENTS if column not in header]
        if missing:
            raise ValueError(f"{path}: missing column {', '.join(missing)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            try:
                power = tuple(float(row[column]) for column in COMPONENTS)
            except ValueError:
                raise ValueError(f"{path}:{number}: a power figure is not a number") from None
            if abs(sum(power[:3]) - power[3]) > 1e-5 * abs(power[3]) + 1e-15:
                raise ValueError(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if row["instance"] in table:
                raise ValueError(f"{path}:{number}: {row['instance']} appears twice")
            table[row["instance"]] = (row["cell"], power)
    if not table:
        raise ValueError(f"{path}: no rows")
    return table


def read_figures(path):
    with open(path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
    return report.get("top", "the block"), figures


# pin directions and clock pins by cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            group, name, attribute, value, gate = match.groups()
            if group == "cell":
                standard = STANDARD_CELL.match(name)
                cell = cells[standard.group(1) if standard else name] = {"pins": {}, "clocks": set(),
                                                                          "register": False, "gate": False}
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch"):
                cell["register"] = True
            elif gate:
                cell["gate"] = True
            elif attribute == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif attribute == "clock" and pin is not None and value == "true":
                cell["clocks"].add(pin)
    if not cells:
        raise ValueError(f"no cells in {', '.join(paths)}")
    return cells


def connections(body, name):
    tokens = CONNECTION.findall(body)
    if CONNECTION.sub("", body).strip():
        raise ValueError(f"unparsed connection of {name}: {' '.join(body.split())[:80]}")
    pins = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            raise ValueError(f"unparsed connection of {name} near {' '.join(tokens[position:position + 4])}")
        pin = tokens[position + 1]
        nets = []
        position += 3
        while position < len(tokens) and tokens[position] != ")":
            token = tokens[position]
            if token[0] in "\\_" or token[0].isalpha():
                nets.append("".join(token.split()))
            elif token not in "{}," and not token[0].isdigit():
                raise ValueError(f"unparsed connection of {name}.{pin}: {token}")
            position += 1
        if position + 1 < len(tokens) and tokens[position + 1] != ",":
            raise ValueError(f"unparsed connection of {name} after pin {pin}")
        pins.append((pin, nets))
        position += 2
    return pins


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    ports = {}
    instances = {}
    modules = 0
    for statement in statements(text):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].lstrip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "module":
            modules += 1
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, names = port.groups()
            bits = [f"[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
                if high else [""]
            for port_name in names.split(","):
                for bit in bits:
                    ports[port_name.strip() + bit] = direction
            continue
        if keyword in DECLARATIONS:
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not followed: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        instances[name] = (cell, connections(body, name))
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, a flat netlist has one")
    return ports, instances


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_bank" and len(parts) > 2 and BANK_PART.match(parts[1]):
        return f"u_bank.{parts[1]}"
    return parts[0]


# the union of what a cell's fanout (or fanin) reaches through the cells that pass, iteratively because adder
# chains are deeper than the interpreter's recursion limit
def cone(cells, neighbours, passes, leaf):
    found = {}
    for root in cells:
        if root in found:
            continue
        stack = [(root, False)]
        open_cells = set()
        while stack:
            cell, done = stack.pop()
            if done:
                reached = set()
                for other in neighbours(cell):
                    reached |= found[other] if passes(other) else leaf(other)
                found[cell] = frozenset(reached)
                open_cells.discard(cell)
                continue
            if cell in found:
                continue
            open_cells.add(cell)
            stack.append((cell, True))
            for other in neighbours(cell):
                if passes(other) and other not in found:
                    if other in open_cells:
                        raise ValueError(f"combinational loop through {other}")
                    stack.append((other, False))
    return found


def split(names):
    return {name: 1 / len(names) for name in names}


def analyse(table, ports, instances, liberty):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)

    # netlist against the power table
    for net, direction in ports.items():
        if direction == "input":
            drivers[net] = ("port", net)
        else:
            loads[net].append(("port", net))
    for name, (cell, pins) in instances.items():
        standard = STANDARD_CELL.match(cell)
        model = liberty.get(standard.group(1) if standard else cell)
        if model is None:
            raise ValueError(f"no Liberty cell for {cell} ({name})")
        if name not in table:
            raise ValueError(f"{name} is in the netlist but not in the power table")
        if table[name][0] != cell:
            raise ValueError(f"{name} is {cell} in the netlist and {table[name][0]} in the power table")
        for pin, nets in pins:
            direction = model["pins"].get(pin)
            if direction not in ("input", "output"):
                raise ValueError(f"{name}: pin {pin} of {cell} has direction {direction}")
            for net in nets:
                if direction == "output":
                    if net in drivers:
                        raise ValueError(f"net {net} has two drivers, {drivers[net][1]} and {name}")
                    drivers[net] = ("cell", name)
                else:
                    loads[net].append((name, pin))
        cells[name] = {"cell": cell, "model": model, "standard": bool(standard), "pins": pins,
                       "vt": standard.group(2) if standard else None,
                       "outputs": [net for pin, nets in pins if model["pins"][pin] == "output" for net in nets]}
    for name, (cell, power) in table.items():
        if name not in cells and not PHYSICAL_ONLY.match(cell):
            raise ValueError(f"{name} ({cell}) is in the power table but not in the netlist")
        if name not in cells and power[3] != 0:
            raise ValueError(f"{name} ({cell}) has no netlist entry and {power[3]} W")

    # clock network and net domains
    if CLOCK_PORT not in ports:
        raise ValueError(f"no port {CLOCK_PORT}")
    clock_nets = {CLOCK_PORT: "shared"}
    queue = [CLOCK_PORT]
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            if name == "port":
                continue
            model = cells[name]["model"]
            if not cells[name]["standard"] or model["register"] or (model["gate"] and pin not in model["clocks"]):
                continue
            domain = clock_nets[net]
            # the gates of a clock node set the domain, and functional gates keep that of their branch
            if model["gate"]:
                node = NODE_GATE.search(name)
                domain = f"ck_{node.group(1)}" if node else domain.replace("shared", CLOCK_PORT)
            for output in cells[name]["outputs"]:
                if clock_nets.setdefault(output, domain) != domain:
                    raise ValueError(f"clock net {output} is reached in {clock_nets[output]} and {domain}")
                queue.append(output)

    # a cell counts as clock when any output is in the clock network, before the register test, as the power check
    # counts it
    for name, cell in cells.items():
        if not cell["standard"]:
            cell["group"] = "macro"
        elif any(net in clock_nets for net in cell["outputs"]):
            cell["group"] = "clock"
        elif cell["model"]["register"]:
            cell["group"] = "sequential"
        else:
            cell["group"] = "combinational"
        cell["clock_domains"] = {clock_nets[net].replace("shared", CLOCK_PORT)
                                 for pin, nets in cell["pins"] for net in nets
                                 if net in clock_nets and pin in cell["model"]["clocks"]}

    def fanout(name):
        return [load for net in cells[name]["outputs"] for load, _ in loads[net]]

    def fanin(name):
        model = cells[name]["model"]
        return [drivers[net][1] if drivers.get(net, ("port",))[0] == "cell" else "port"
                for pin, nets in cells[name]["pins"] if model["pins"][pin] == "input" for net in nets]

    def is_group(group):
        return lambda name: name != "port" and cells[name]["group"] == group

    def clocked_unit(name):
        return {unit_of(name)} if name != "port" and cells[name]["group"] in ("sequential", "macro") else set()

    def unnamed_logic(name):
        return name != "port" and cells[name]["group"] == "combinational" and not unit_of(name)

    def named_unit(name):
        return {unit_of(name)} if name != "port" and unit_of(name) else set()

    # named cells go by their name and clock cells by the registers below them, and other cells by the named cells
    # that their unnamed fanout reaches, or by those that drive them when the fanout ends at ports or nowhere
    below = cone([name for name in cells if cells[name]["group"] == "clock"], fanout, is_group("clock"), clocked_unit)
    unnamed = [name for name in cells if unnamed_logic(name)]
    ahead = cone(unnamed, fanout, unnamed_logic, named_unit)
    behind = cone([name for name in unnamed if not ahead[name]], fanin, unnamed_logic, named_unit)
    for name, cell in cells.items():
        units = {unit_of(name)} if unit_of(name) else below.get(name) or ahead.get(name) or behind.get(name)
        cell["by_drivers"] = name in behind and bool(units)
        if not units or None in units:
            cell["units"] = {UNATTRIBUTED: 1.0}
        elif len(units) > 1 and cell["group"] == "clock":
            cell["units"] = {SHARED_UNIT: 1.0}
        else:
            cell["units"] = split(units)

    # clock domains
    logic = [name for name, cell in cells.items() if cell["group"] == "combinational"]
    reached = cone(logic, fanout, is_group("combinational"),
                   lambda name: {"none"} if name == "port" else cells[name]["clock_domains"])
    for name, cell in cells.items():
        if cell["group"] == "clock":
            domains = {clock_nets[net] for net in cell["outputs"] if net in clock_nets}
        elif cell["group"] in ("sequential", "macro"):
            domains = set(cell["clock_domains"])
            if len(domains) != 1 and cell["group"] == "sequential":
                raise ValueError(f"register {name} has clock domains {sorted(domains) or 'none'}")
        elif not any(cell["model"]["pins"][pin] == "input" for pin, _ in cell["pins"]):
            domains = {"none"}
        else:
            domains = set(reached[name]) - {"none"} or {"none"}
        cell["domains"] = split(domains)
    return cells


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed activity line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity


def simple_table(header, rows):
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        lines.append("  ".join(value.rjust(width) if NUMBER.match(value) else value.ljust(width)
                               for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    return lines + [rule, ""]


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def heading(title):
    return [title, "-" * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def breakdown(label, cells, table, total, weights, order=None):
    sums = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["group"] != "macro":
            for item, weight in weights(cell).items():
                sums[item]["cells"] += weight
                sums[item][cell["group"]] += weight * table[name][1][3]
    power = {item: sum(sums[item][group] for group in GROUPS) for item in sums}
    rows = []
    for item in order or sorted(sums, key=lambda item: (item in (SHARED_UNIT, UNATTRIBUTED), -power[item])):
        rows.append([item, f"{sums[item]['cells']:,.0f}"] + [milliwatts(sums[item][group]) for group in GROUPS]
                    + [milliwatts(power[item]), f"{100 * power[item] / total:.1f}"])
    return simple_table([label, "cells", "clock mW", "sequential mW", "combinational mW", "total mW", "share %"], rows)


def check_figures(sums, figures):
    failures = []
    for group in GROUPS:
        figure = figures[group + "_power_mw"]
        if abs(1e3 * sums[group][3] - figure) > GROUP_TOLERANCE * abs(figure):
            failures.append(f"{group} group {1e3 * sums[group][3]:.3f} mW, the figures give {figure:.3f} mW")
    standard = 1e3 * sum(sums[group][3] for group in GROUPS)
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard - expected) > TOTAL_TOLERANCE * abs(expected):
        failures.append(f"standard cells {standard:.3f} mW, the figures give {expected:.3f} mW "
                        f"(power {figures['power_mw']:.3f} less macros {figures['macro_power_mw']:.3f})")
    if failures:
        raise ValueError("the power table does not add up to the figures\n  " + "\n  ".join(failures))


def register_groups(cells, table, activity):
    registers = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["group"] == "sequential":
            registers[re.sub(r"\[\d+\]", "[]", name.split("$")[0])].append(name)
    largest = sorted(registers.items(), key=lambda item: -sum(table[name][1][3] for name in item[1]))[:20]
    rows = []
    for group, names in largest:
        domains = "+".join(sorted({domain for name in names for domain in cells[name]["domains"]}))
        row = [group, f"{len(names)}", domains, milliwatts(sum(table[name][1][3] for name in names))]
        if activity is not None:
            clock_rate = data_rate = 0.0
            for name in names:
                cell = cells[name]
                clock_pins = [pin for pin, _ in cell["pins"] if pin in cell["model"]["clocks"]]
                data_pins = [pin for pin, nets in cell["pins"] if nets and cell["model"]["pins"][pin] == "output"]
                pins = [f"{name}.{pin}" for pin in clock_pins[:1] + data_pins[:1]]
                if len(pins) < 2 or any(pin not in activity for pin in pins):
                    raise ValueError(f"no activity for the clock pin or the output of {name}")
                clock_rate += activity[f"{name}.{clock_pins[0]}"]
                data_rate += activity[f"{name}.{data_pins[0]}"]
            row += [f"{clock_rate / len(names) / 1e6:,.0f}", f"{data_rate / clock_rate:.3f}" if clock_rate else "-"]
        rows.append(row)
    header = ["register group", "bits", "domain", "total mW"]
    if activity is not None:
        header += ["clock Mtr/s", "Q/clock"]
    return simple_table(header, rows)


def report(args, top, table, figures, cells, activity):
    lines = [f"Standard-cell power of {top}", "=" * len(f"Standard-cell power of {top}"), ""]
    lines += simple_table(["input", "file"], [["power table", args.instances], ["figures", args.report],
                                              ["netlist", args.netlist], ["activity", args.activity or "not given"]])

    # fill, decap and tap cells are left out of the netlist, and with no output they count as combinational
    physical = [name for name in table if name not in cells]
    sums = {group: [0.0] * 4 for group in GROUPS + ("macro",)}
    counts = collections.Counter(cell["group"] for cell in cells.values())
    counts["combinational"] += len(physical)
    for name, (_, power) in table.items():
        group = cells[name]["group"] if name in cells else "combinational"
        sums[group] = [total + value for total, value in zip(sums[group], power)]
    check_figures(sums, figures)
    total = sum(sums[group][3] for group in GROUPS)
    expected = figures["power_mw"] - figures["macro_power_mw"]
    rows = [[group, f"{counts[group]:,}"] + [milliwatts(value) for value in sums[group]]
            + [f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS]
    rows.append(["total", f"{sum(counts[group] for group in GROUPS):,}"]
                + [milliwatts(sum(sums[group][index] for group in GROUPS)) for index in range(4)] + [f"{expected:.3f}"])
    lines += heading("By group")
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "figures mW"]
    lines += simple_table(header, rows)
    lines += paragraph(f"The combinational group holds {len(physical):,} fill, decap and tap cells at 0 W. The last "
                       "column gives the power check's figures, and its total is the power less the macro power.")

    # units
    def top_units(cell):
        units = collections.Counter()
        for unit, weight in cell["units"].items():
            units[unit.split(".")[0]] += weight
        return units

    def bank_units(cell):
        return {unit: weight for unit, weight in cell["units"].items() if unit.startswith("u_bank.")}

    bank_order = sorted({unit for cell in cells.values() for unit in bank_units(cell)},
                        key=lambda unit: (unit.split("[")[0], int(re.search(r"\[(\d+)\]", unit).group(1))))
    split_cells = [name for name, cell in cells.items() if cell["group"] != "macro" and len(cell["units"]) > 1]
    split_power = sum(table[name][1][3] for name in split_cells)
    by_drivers = [name for name, cell in cells.items() if cell["by_drivers"]]
    unattributed = [name for name, cell in cells.items() if UNATTRIBUTED in cell["units"]]
    lines += heading("By unit") + breakdown("unit", cells, table, total, top_units)
    lines += heading("Pattern units and pairs of u_bank")
    lines += breakdown("unit", cells, table, total, bank_units, bank_order)
    lines += paragraph(f"A clock cell above the registers of several units is counted as clock trunk and shared. "
                       f"Another cell whose fanout reaches several units is split equally among them "
                       f"({len(split_cells):,} cells, {milliwatts(split_power)} mW). "
                       f"A cell whose fanout ends at ports or nowhere goes to the units that drive it "
                       f"({len(by_drivers):,} cells). Unattributed cells: {len(unattributed):,}"
                       + (f" ({', '.join(unattributed[:5])})." if unattributed else "."))
    # domains
    lines += heading("By clock domain")
    lines += breakdown("domain", cells, table, total, lambda cell: cell["domains"], list(DOMAINS))
    lines += paragraph("Shared is the clock trunk above the gates of the clock nodes, and none holds tie cells and "
                       "logic that drives only ports or nothing. A cell that drives several domains is split equally "
                       "among them.")

    # threshold voltage
    rows = []
    flavours = [(cell["vt"], table[name][1][3]) for name, cell in cells.items() if cell["standard"]]
    for vt in ("R", "L", "SL"):
        count = sum(1 for flavour, _ in flavours if flavour == vt)
        power = sum(value for flavour, value in flavours if flavour == vt)
        rows.append([vt, f"{count:,}", f"{100 * count / len(flavours):.2f}", milliwatts(power),
                     f"{100 * power / total:.1f}"])
    lines += heading("By threshold voltage") + simple_table(["vt", "cells", "cells %", "total mW", "share %"], rows)

    # macros
    macro_types = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in cells.items():
        if cell["group"] == "macro":
            macro_types[cell["cell"]][0] += 1
            macro_types[cell["cell"]][1] += table[name][1][3]
    views = sum(power for _, power in macro_types.values())
    rows = [[macro, f"{count}", milliwatts(power)] for macro, (count, power) in sorted(macro_types.items())]
    rows += [["from views", f"{sum(count for count, _ in macro_types.values())}", milliwatts(views)],
             ["added", "", f"{figures['macro_power_mw'] - 1e3 * views:.3f}"],
             ["macro power", "", f"{figures['macro_power_mw']:.3f}"]]
    lines += heading("Macros") + simple_table(["macro", "count", "mW"], rows)
    lines += paragraph("The added power is the power check's macro power less the macro rows of its table.")

    # register groups and workload
    lines += heading("Largest register groups by power") + register_groups(cells, table, activity)
    if activity is not None:
        lines += paragraph("Clock Mtr/s is the mean clock-pin rate in million transitions a second, and Q/clock the "
                           "rate of the Q or QN pin over it.")

    lines += heading("Workload")
    lines += paragraph(f"The workload lasts {figures['workload_ns']:,.2f} ns, and the standard cells take "
                       f"{expected * figures['workload_ns'] / 1e3:,.1f} nJ over it at {expected:.3f} mW.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by group, unit, clock domain and Vt")
    parser.add_argument("instances", help="per-instance table of the power check")
    parser.add_argument("report", help="report.json of the same sign-off run")
    parser.add_argument("netlist", help="flat netlist that the power was computed on")
    parser.add_argument("--activity", help="activity file of the same run")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", help="macro views, those beside the power table by default")
    parser.add_argument("--output", help="report file, standard output if not given")
    args = parser.parse_args()

    # pin directions do not depend on the threshold voltage, so the RVT views serve every flavour
    try:
        libraries = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_RVT_TT_*.lib*")))
        macros = args.macro_liberty if args.macro_liberty is not None else \
            sorted(glob.glob(os.path.join(os.path.dirname(args.instances), "macro*.lib")))
        if not libraries or not macros:
            raise ValueError(f"no standard-cell Liberty in {args.liberty} or no macro Liberty")
        table = read_table(args.instances)
        top, figures = read_figures(args.report)
        ports, instances = read_netlist(args.netlist)
        cells = analyse(table, ports, instances, read_liberty(libraries + macros))
        activity = read_activity(args.activity) if args.activity else None
        lines = report(args, top, table, figures, cells, activity)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"power breakdown failed: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
