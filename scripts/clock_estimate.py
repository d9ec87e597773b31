#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys

import clock_report

# the specification holds back 5 ps of every pair's skew for estimated against extracted clock wires
TOLERANCE = 5.0
# the tree is aimed with 5 ps of margin on every pair and port register once every bias agrees with the extraction
# within 1 ps, and with 7 ps until then
AGREED = 1.0
AIMS = {True: (55.0, 5.0), False: (53.0, 7.0)}
CLASSES = [
    ("reader port registers", "input_port"),
    ("other port registers and the counter", "port"),
    ("macros", "macro"),
    ("other registers", "register"),
]


def class_of(register):
    if register["group"] == "input":
        return CLASSES[0]
    if register["group"] != "-":
        return CLASSES[1]
    if register["kind"] == "macro":
        return CLASSES[2]
    return CLASSES[3]


# the plan's bias table: a figure for each class, and for the other registers one for each clock node
def plan_biases(path):
    biases = {}
    nodes = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "bias":
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}, line {number}: unreadable bias line")
            _, kind, node, value, _ = fields
            if node == "-":
                biases[kind] = float(value)
            else:
                nodes[node] = float(value)
    for _, name in CLASSES:
        if name not in biases:
            raise ValueError(f"{path}: no {name} bias")
    return biases, nodes


def bias_of(register, biases, nodes):
    _, name = class_of(register)
    if name == "register" and register["region"] in nodes:
        return nodes[register["region"]]
    return biases[name]


def read_sessions(folder):
    sessions = {}
    for mode, corner in clock_report.SESSIONS:
        path = f"{folder}/{mode}_{corner}.tsv"
        sessions[(mode, corner)] = clock_report.read(path)
        if not sessions[(mode, corner)]["registers"]:
            raise ValueError(f"no register arrivals in {path}")
    return sessions


# the slow sessions must have taken off exactly the plan's bias of each register
def check_applied(sessions, biases, nodes):
    wrong = []
    for mode in ("func", "shift"):
        for register in sessions[(mode, "slow")]["registers"]:
            if abs(register["bias"] - bias_of(register, biases, nodes)) > 0.005:
                wrong.append(register["name"])
        if wrong:
            return [f"{len(wrong)} registers of the {mode} SS estimate do not carry the plan's bias "
                    f"(first {wrong[0]})"]
    return []


# the estimate before the bias against extraction, by class and by the node of the other registers, at SS in func
# mode; returns the misses and the largest distance of a measured mean from the plan's figure
def check_biases(predicted, extracted, biases, nodes, added, say):
    misses = []
    estimated = {register["name"]: register for register in predicted}
    differences = {}
    for register in extracted:
        if register["name"] not in estimated:
            if any(fnmatch.fnmatchcase(register["name"], pattern) for pattern in added):
                say(f"added after the clock-tree stage, not compared: {register['name']}")
                continue
            raise ValueError(f"{register['name']} has no estimated arrival")
        before = estimated[register["name"]]
        value = before["arrival"] + before["bias"] - register["arrival"]
        label, name = class_of(register)
        differences.setdefault((label, name, None), []).append(value)
        if name == "register" and register["region"] in nodes:
            differences.setdefault((f"other registers of {register['region']}", name, register["region"]),
                                   []).append(value)
    say("Estimated less extracted arrival at SS (func), against the plan's bias, ps")
    say(f"{'registers':52}{'count':>7}{'mean':>8}{'min':>8}{'max':>8}{'bias':>8}")
    furthest = 0.0
    rows = [(label, name, None) for label, name in CLASSES]
    rows += sorted(key for key in differences if key[2] is not None)
    for key in rows:
        label, name, node = key
        values = differences.get(key)
        if not values:
            raise ValueError(f"no {label} in the extracted arrivals")
        mean = statistics.mean(values)
        bias = nodes[node] if node is not None else biases[name]
        say(f"{label:52}{len(values):>7}{mean:>8.1f}{min(values):>8.1f}{max(values):>8.1f}{bias:>8.1f}")
        # the class figure of the other registers stands only for the registers of nodes without a figure of their own
        if name == "register" and node is None and nodes:
            continue
        furthest = max(furthest, abs(mean - bias))
        if abs(mean - bias) > TOLERANCE:
            misses.append(f"{label}: the plan's {name} bias of {bias:.1f} ps is {mean - bias:+.1f} ps off the "
                          f"measured {mean:.1f} ps")
    unknown = sorted(node for node in nodes if (f"other registers of {node}", "register", node) not in differences)
    if unknown:
        misses.append(f"the bias table names nodes without registers: {', '.join(unknown)}")
    say("")
    return misses, furthest


def compare(predicted, extracted, say):
    say("Predicted at the clock-tree stage against extracted, worst of each item, ps")
    say(f"{'item':44} {'predicted':>9} {'extracted':>9} {'error':>7}  predicted worst")
    measured = {item: value for item, value, _ in clock_report.worst_items(extracted)}
    for item, value, where in clock_report.worst_items(predicted):
        other = measured.get(item)
        figures = f"{other:9.1f} {value - other:+7.1f}" if other is not None else f"{'-':>9} {'-':>7}"
        say(f"{item:44} {value:9.1f} {figures}  {where}")
    say("")


def main():
    parser = argparse.ArgumentParser(description="clock items predicted at the clock-tree stage")
    parser.add_argument("estimated", help="folder with the four sessions of the clock-tree stage, less the biases")
    parser.add_argument("extracted", help="folder with the four sessions of the routed, extracted layout")
    parser.add_argument("plan", help="the clock plan's bias table")
    parser.add_argument("report")
    parser.add_argument("--bands", default=clock_report.BAND_FILE, help="the clock plan's band table")
    parser.add_argument("--groups", required=True, help="the clock plan's sink groups")
    parser.add_argument("--added", action="append", default=[],
                        help="registers that an ECO added after the clock-tree stage (a name with * wildcards)")
    options = parser.parse_args()

    lines = []
    say = lines.append
    misses = []
    say("Clock items predicted at the clock-tree stage")
    say("")
    aim = AIMS[False]
    try:
        biases, nodes = plan_biases(options.plan)
        predicted = read_sessions(options.estimated)
        extracted = read_sessions(options.extracted)
        for note in predicted[("func", "slow")]["notes"]:
            say(note)
        say("")
        misses.extend(check_applied(predicted, biases, nodes))
        found, furthest = check_biases(predicted[("func", "slow")]["registers"],
                                       extracted[("func", "slow")]["registers"], biases, nodes, options.added, say)
        misses.extend(found)
        aim = AIMS[furthest <= AGREED]
        say(f"Every bias within {furthest:.1f} ps of the extraction, so the prediction is held to {aim[0]:.0f} ps on "
            f"every pair and {aim[1]:.0f} ps inside the window at every port register "
            f"({'within' if furthest <= AGREED else 'not within'} {AGREED:.0f} ps)")
        say("")
        clock_report.port_insertion(predicted, say, misses, clock_report.PORT_TOLERANCE - aim[1])
        clock_report.pair_skews(predicted, say, misses, aim[0])
        compare(predicted, extracted, say)
        clock_report.list_bands(predicted[("func", "slow")]["registers"], options.bands, options.groups, say)
    except (OSError, ValueError, KeyError) as error:
        misses.append(str(error))

    lines.extend(f"FAIL  {miss}" for miss in misses)
    if not misses:
        lines.append(f"PASS  every bias within {TOLERANCE:.0f} ps of the extraction, every predicted pair and hop "
                     f"within {aim[0]:.0f} ps and every port register {aim[1]:.0f} ps inside its window")
    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
