#!/usr/bin/env python3

import argparse
import collections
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
# the bias that the clock plan adds to each band's target; every other band takes register_bias
BAND_BIASES = {"target_input_port": "input_port_bias", "target_in_port": "port_bias", "target_divided_port": "port_bias",
               "target_divided_port_crossing": "port_bias"}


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


def band_bias(band, biases):
    if band["variable"] in BAND_BIASES:
        return biases[BAND_BIASES[band["variable"]]]
    if band["selector"].get("kind") == ["macro"]:
        return biases["macro_bias"]
    return biases["register_bias"]


# the estimate less the plan's bias is the routed arrival that the plan expects, which the bands are drawn for
def judge_bands(estimated, biases, table, groups, lines):
    misses = []
    members = collections.defaultdict(list)
    for register in estimated:
        band = clock_report.band_of(register, groups, table)
        members[band["band"]].append((register["arrival"] - band_bias(band, biases), register["name"]))
    lines.append("")
    lines.append("Arrival bands at SS (func), the estimate less the plan's bias of each band, ps")
    lines.append(f"{'band':5} {'arrival':>9} {'bias':>5} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'outside':>7}"
                 "  registers")
    for band in table["bands"]:
        entries = members.get(band["band"], [])
        bias = band_bias(band, biases)
        if not entries:
            lines.append(f"{band['band']:5} {band['low']:4}-{band['high']:<4} {bias:5.0f} {0:6}  {band['registers']}")
            misses.append(f"band {band['band']}: no registers")
            continue
        arrivals = [arrival for arrival, _ in entries]
        outside = [(arrival, name) for arrival, name in entries if not band["low"] <= arrival <= band["high"]]
        lines.append(f"{band['band']:5} {band['low']:4}-{band['high']:<4} {bias:5.0f} {len(entries):6} "
                     f"{min(arrivals):7.1f} {statistics.mean(arrivals):7.1f} {max(arrivals):7.1f} {len(outside):7}"
                     f"  {band['registers']}")
        if outside:
            early = sum(1 for arrival, _ in outside if arrival < band["low"])
            misses.append(f"band {band['band']}: {len(outside)} of {len(entries)} registers outside {band['low']} to "
                          f"{band['high']} ps ({early} early, {len(outside) - early} late; "
                          f"{min(arrivals):.1f} to {max(arrivals):.1f})")
            for arrival, name in sorted(outside, key=lambda entry: -abs(entry[0] - band["target"]))[:3]:
                lines.append(f"      {name} {arrival:.1f}")
    lines.append("")
    facing, broken = clock_report.facing_lines(table)
    lines.extend(facing)
    return misses + broken


def main():
    parser = argparse.ArgumentParser(description="clock arrivals estimated at the clock-tree stage against extraction")
    parser.add_argument("estimated", help="folder with func_slow.tsv of the clock-tree stage")
    parser.add_argument("extracted", help="folder with func_slow.tsv of the routed, extracted layout")
    parser.add_argument("plan", help="the clock plan that holds the biases")
    parser.add_argument("report")
    parser.add_argument("--bands", default=clock_report.BAND_FILE, help="the clock plan's band table")
    parser.add_argument("--groups", required=True, help="the clock plan's sink groups")
    parser.add_argument("--added", action="append", default=[],
                        help="registers that an ECO added after the clock-tree stage (a name with * wildcards)")
    options = parser.parse_args()

    lines = ["Clock arrivals at SS (func), estimated at the clock-tree stage less extracted after routing, ps"]
    misses = []
    try:
        biases = plan_biases(options.plan)
        estimated_registers = clock_report.read(f"{options.estimated}/func_slow.tsv")["registers"]
        if not estimated_registers:
            raise ValueError(f"no register arrivals in {options.estimated}/func_slow.tsv")
        estimated = {r["name"]: r for r in estimated_registers}
        extracted = clock_report.read(f"{options.extracted}/func_slow.tsv")["registers"]
        differences = {name: [] for name, _ in CLASSES}
        added = [register for register in extracted if register["name"] not in estimated
                 and any(fnmatch.fnmatchcase(register["name"], pattern) for pattern in options.added)]
        for register in added:
            lines.append(f"added after the clock-tree stage, not compared: {register['name']}")
        for register in extracted:
            if register in added:
                continue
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
                misses.append(f"{name}: the plan's {bias_name} of {bias:.1f} ps is {mean - bias:+.1f} ps off the "
                              f"measured {mean:.1f} ps")
        table = clock_report.read_bands(options.bands)
        groups = clock_report.read_groups(options.groups)
        misses.extend(judge_bands(estimated_registers, biases, table, groups, lines))
    except (OSError, ValueError, KeyError) as error:
        misses.append(str(error))

    lines.append("")
    lines.extend(f"FAIL  {miss}" for miss in misses)
    if not misses:
        lines.append(f"PASS  every mean difference within {TOLERANCE:.0f} ps of the plan's bias, every register in its band")
    print("\n".join(lines))
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
