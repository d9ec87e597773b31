#!/usr/bin/env python3

import argparse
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
        return CLASSES[0][0]
    if register["group"] != "-":
        return CLASSES[1][0]
    if register["kind"] == "macro":
        return CLASSES[2][0]
    return CLASSES[3][0]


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


def main():
    parser = argparse.ArgumentParser(description="clock arrivals estimated at the clock-tree stage against extraction")
    parser.add_argument("estimated", help="folder with func_slow.tsv of the clock-tree stage")
    parser.add_argument("extracted", help="folder with func_slow.tsv of the routed, extracted layout")
    parser.add_argument("plan", help="the clock plan that holds the biases")
    parser.add_argument("report")
    options = parser.parse_args()

    lines = ["Clock arrivals at SS (func), estimated at the clock-tree stage less extracted after routing, ps"]
    failed = False
    try:
        biases = plan_biases(options.plan)
        estimated = {r["name"]: r for r in clock_report.read(f"{options.estimated}/func_slow.tsv")["registers"]}
        extracted = clock_report.read(f"{options.extracted}/func_slow.tsv")["registers"]
        differences = {name: [] for name, _ in CLASSES}
        for register in extracted:
            if register["name"] not in estimated:
                raise ValueError(f"{register['name']} has no estimated arrival")
            differences[class_of(register)].append(estimated[register["name"]]["arrival"] - register["arrival"])
        lines.append(f"{'registers':40}{'count':>7}{'mean':>8}{'min':>8}{'max':>8}{'bias':>8}")
        for name, bias_name in CLASSES:
            values = differences[name]
            if not values:
                raise ValueError(f"no {name} in the extracted arrivals")
            mean = statistics.mean(values)
            bias = biases[bias_name]
            lines.append(f"{name:40}{len(values):>7}{mean:>8.1f}{min(values):>8.1f}{max(values):>8.1f}{bias:>8.1f}")
            if abs(mean - bias) > TOLERANCE:
                lines.append(f"FAIL  {name}: the plan's {bias_name} of {bias:.1f} ps is {mean - bias:+.1f} ps off the "
                             f"measured {mean:.1f} ps")
                failed = True
    except (OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL  {error}")
        failed = True
    if not failed:
        lines.append(f"PASS  every mean difference within {TOLERANCE:.0f} ps of the plan's bias")

    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
