#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys

import clock_report

# the specification holds back 5 ps of every pair's skew for estimated against extracted clock wires
TOLERANCE = 5.0
CLASSES = [
    ("reader port registers", "input_port_bias"),
    ("other port registers and the counter", "port_bias"),
    ("macros", "macro_bias"),
    ("other registers", "register_bias"),
]


def class_of(register):
    if register["group"] == "input":
        return CLASSES[0]
    if register["group"] != "-":
        return CLASSES[1]
    if register["kind"] == "macro":
        return CLASSES[2]
    return CLASSES[3]


def plan_biases(path):
    with open(path) as file:
        text = file.read()
    biases = {}
    for _, name in CLASSES:
        found = re.findall(rf"^set {name} (-?[0-9.]+)$", text, re.M)
        if len(found) != 1:
            raise ValueError(f"{path}: expected one setting of {name}, found {len(found)}")
        biases[name] = float(found[0])
    return biases


def read_sessions(folder):
    sessions = {}
    for mode, corner in clock_report.SESSIONS:
        path = f"{folder}/{mode}_{corner}.tsv"
        sessions[(mode, corner)] = clock_report.read(path)
        if not sessions[(mode, corner)]["registers"]:
            raise ValueError(f"no register arrivals in {path}")
    return sessions


# the slow sessions must have taken off exactly the plan's bias of each register's class
def check_applied(sessions, biases):
    wrong = []
    for mode in ("func", "shift"):
        for register in sessions[(mode, "slow")]["registers"]:
            _, name = class_of(register)
            if abs(register["bias"] - biases[name]) > 0.005:
                wrong.append(register["name"])
        if wrong:
            return [f"{len(wrong)} registers of the {mode} SS estimate do not carry the plan's bias of their class "
                    f"(first {wrong[0]})"]
    return []


# the estimate before the bias against extraction, by class, at SS in func mode
def check_biases(predicted, extracted, biases, added, say):
    misses = []
    estimated = {register["name"]: register for register in predicted}
    differences = {name: [] for name, _ in CLASSES}
    for register in extracted:
        if register["name"] not in estimated:
            if any(fnmatch.fnmatchcase(register["name"], pattern) for pattern in added):
                say(f"added after the clock-tree stage, not compared: {register['name']}")
                continue
            raise ValueError(f"{register['name']} has no estimated arrival")
        before = estimated[register["name"]]
        differences[class_of(register)[0]].append(before["arrival"] + before["bias"] - register["arrival"])
    say("Estimated less extracted arrival at SS (func), against the plan's bias, ps")
    say(f"{'registers':40}{'count':>7}{'mean':>8}{'min':>8}{'max':>8}{'bias':>8}")
    for name, bias_name in CLASSES:
        values = differences[name]
        if not values:
            raise ValueError(f"no {name} in the extracted arrivals")
        mean = statistics.mean(values)
        bias = biases[bias_name]
        say(f"{name:40}{len(values):>7}{mean:>8.1f}{min(values):>8.1f}{max(values):>8.1f}{bias:>8.1f}")
        if abs(mean - bias) > TOLERANCE:
            misses.append(f"{name}: the plan's {bias_name} of {bias:.1f} ps is {mean - bias:+.1f} ps off the "
                          f"measured {mean:.1f} ps")
    say("")
    return misses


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
    parser.add_argument("plan", help="the clock plan that holds the biases")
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
    try:
        biases = plan_biases(options.plan)
        predicted = read_sessions(options.estimated)
        extracted = read_sessions(options.extracted)
        for note in predicted[("func", "slow")]["notes"]:
            say(note)
        say("")
        misses.extend(check_applied(predicted, biases))
        misses.extend(check_biases(predicted[("func", "slow")]["registers"], extracted[("func", "slow")]["registers"],
                                   biases, options.added, say))
        clock_report.port_insertion(predicted, say, misses)
        clock_report.pair_skews(predicted, say, misses)
        compare(predicted, extracted, say)
        clock_report.list_bands(predicted[("func", "slow")]["registers"], options.bands, options.groups, say)
    except (OSError, ValueError, KeyError) as error:
        misses.append(str(error))

    lines.extend(f"FAIL  {miss}" for miss in misses)
    if not misses:
        lines.append(f"PASS  every class within {TOLERANCE:.0f} ps of the plan's bias, every predicted pair, hop and "
                     "port register within the specification's limits")
    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
