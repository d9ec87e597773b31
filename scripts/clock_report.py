#!/usr/bin/env python3

import argparse
import collections
import statistics
import sys

DOMAINS = ["ck_in", "ck_div2", "ck_div4"]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SKEW_LIMIT = 60.0

# arrival bands at SS in functional mode, in ps; the divided registers that face a divided port register (430 to
# 440 ps) lie inside the band of the other divided registers
BANDS = [
    ("A ck_in port registers and the divider counter", 375, 385),
    ("B other ck_in registers off crossing paths", 385, 405),
    ("C registers and macros on any path between domains", 410, 425),
    ("D other divided-clock registers", 415, 440),
    ("F divided-clock port registers on a crossing path", 443, 450),
    ("G other divided-clock port registers", 445, 455),
]
PORT_GROUPS = {"input": "ck_in", "sync": "ck_in", "counter": "ck_in", "command": "divided", "output": "divided"}
PORT_TARGETS = {"ck_in": 380, "divided": 450}
PORT_TOLERANCE = 10


def band_of(register):
    if register["group"] != "-":
        if PORT_GROUPS[register["group"]] == "ck_in":
            return BANDS[0][0]
        return BANDS[4][0] if register["crossing"] else BANDS[5][0]
    if register["crossing"]:
        return BANDS[2][0]
    return BANDS[1][0] if register["domain"] == "ck_in" else BANDS[3][0]


def read(path):
    data = {"registers": [], "skews": {}, "region_skews": {}, "scan": None, "slacks": {}, "notes": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "note":
                data["notes"].append(fields[3])
            elif kind == "register":
                name, domain, cell, group, crossing, early, late, region = fields[3:11]
                data["registers"].append({"name": name, "domain": domain, "kind": cell, "group": group,
                                          "crossing": crossing == "1", "arrival": (float(early) + float(late)) / 2,
                                          "region": region})
            elif kind in ("skew", "region_skew", "scan_skew"):
                source, target, links, setup, setup_from, setup_to, hold, hold_from, hold_to = fields[3:12]
                figures = {
                    "links": int(links), "setup": float(setup), "setup_pins": (setup_from, setup_to),
                    "hold": float(hold), "hold_pins": (hold_from, hold_to)}
                if kind == "skew":
                    data["skews"][(source, target)] = figures
                elif kind == "region_skew":
                    data["region_skews"][(source, target)] = figures
                else:
                    data["scan"] = figures
            elif kind == "slack":
                source, target, setup, hold = fields[3:7]
                data["slacks"][(source, target)] = (setup, hold)
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    return data


def worst_skew(skew):
    return skew["setup"] if abs(skew["setup"]) > abs(skew["hold"]) else skew["hold"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="holds MODE_CORNER.tsv of each session")
    parser.add_argument("report")
    options = parser.parse_args()

    sessions = {}
    for mode, corner in SESSIONS:
        path = f"{options.folder}/{mode}_{corner}.tsv"
        try:
            sessions[(mode, corner)] = read(path)
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if not sessions[(mode, corner)]["registers"]:
            sys.exit(f"FAIL: no register arrivals in {path}")

    lines = []
    misses = []
    say = lines.append

    say("Clock report")
    say("")
    for note in sessions[("func", "slow")]["notes"]:
        say(note)
    say("Arrivals are the midpoint of the early and late arrival with the SDC's derates; skews take the late launch")
    say("against the early capture (setup side) and the reverse (hold side), less the common-path pessimism.")
    say("Links count each capture pin once for every leaf net of the tree that launches into it.")
    say("")

    # insertion at the port registers
    say("Insertion at the port registers (func), ps")
    say(f"{'group':10} {'clock':8} {'corner':6} {'count':>5} {'min':>7} {'mean':>7} {'max':>7}  target")
    for corner in ("slow", "fast"):
        registers = sessions[("func", corner)]["registers"]
        for group, clock in PORT_GROUPS.items():
            arrivals = [r["arrival"] for r in registers if r["group"] == group]
            if not arrivals:
                misses.append(f"no {group} port registers found")
                continue
            target = PORT_TARGETS[clock]
            say(f"{group:10} {clock:8} {CORNER_NAMES[corner]:6} {len(arrivals):5} {min(arrivals):7.1f} "
                f"{statistics.mean(arrivals):7.1f} {max(arrivals):7.1f}  "
                f"{target} +/- {PORT_TOLERANCE}" + ("" if corner == "slow" else " (SS only)"))
            if corner == "slow":
                outside = [a for a in arrivals if abs(a - target) > PORT_TOLERANCE]
                if outside:
                    misses.append(f"{len(outside)} of {len(arrivals)} {group} port registers outside "
                                  f"{target} +/- {PORT_TOLERANCE} ps at SS ({min(arrivals):.1f} to {max(arrivals):.1f})")
    say("")

    # domain means
    say("Mean arrival by domain, ps")
    say(f"{'mode':6} {'corner':6} " + " ".join(f"{d:>9}" for d in DOMAINS) + f" {'macros':>9}")
    for mode, corner in SESSIONS:
        registers = sessions[(mode, corner)]["registers"]
        means = []
        for domain in DOMAINS:
            arrivals = [r["arrival"] for r in registers if r["domain"] == domain and r["kind"] == "flop"]
            means.append(f"{statistics.mean(arrivals):9.1f}" if arrivals else f"{'-':>9}")
        macros = [r["arrival"] for r in registers if r["kind"] == "macro"]
        means.append(f"{statistics.mean(macros):9.1f}" if macros else f"{'-':>9}")
        say(f"{mode:6} {CORNER_NAMES[corner]:6} " + " ".join(means))
    say("")

    # bands
    say("Arrival bands (func, SS), ps")
    say(f"{'registers':50} {'band':>9} {'count':>6} {'min':>7} {'max':>7} {'outside':>7}")
    by_band = collections.defaultdict(list)
    registers = sessions[("func", "slow")]["registers"]
    for register in registers:
        by_band[band_of(register)].append(register)
    for name, low, high in BANDS:
        members = by_band.get(name, [])
        if not members:
            say(f"{name:50} {low:4}-{high:<4} {0:6}")
            continue
        arrivals = [r["arrival"] for r in members]
        outside = [r for r in members if not low <= r["arrival"] <= high]
        say(f"{name:50} {low:4}-{high:<4} {len(members):6} {min(arrivals):7.1f} {max(arrivals):7.1f} {len(outside):7}")
        if outside:
            misses.append(f"{len(outside)} of {len(members)} {name} outside {low} to {high} ps at SS")
            for register in sorted(outside, key=lambda r: -max(low - r["arrival"], r["arrival"] - high))[:3]:
                say(f"    {register['name']} ({register['domain']}) {register['arrival']:.1f}")
    facing = [r for r in registers if r["group"] != "-" and r["crossing"] and PORT_GROUPS[r["group"]] == "ck_in"]
    say(f"ck_in port registers on a path between domains: {len(facing)}")
    for register in facing[:5]:
        say(f"    {register['name']} ({register['group']}, {register['domain']})")
    if facing:
        misses.append(f"{len(facing)} ck_in port registers on a path between domains")
    say("")

    # launch-capture skew
    say(f"Launch-capture skew by ordered domain pair, ps (limit {SKEW_LIMIT:.0f})")
    say(f"{'mode':6} {'corner':6} {'launch':8} {'capture':8} {'links':>6} {'setup':>7} {'hold':>7}  worst pair")
    for mode, corner in SESSIONS:
        skews = sessions[(mode, corner)]["skews"]
        for source in DOMAINS:
            for target in DOMAINS:
                skew = skews.get((source, target))
                if skew is None:
                    continue
                worst = worst_skew(skew)
                pins = skew["setup_pins"] if worst == skew["setup"] else skew["hold_pins"]
                say(f"{mode:6} {CORNER_NAMES[corner]:6} {source:8} {target:8} {skew['links']:6} {skew['setup']:7.1f} "
                    f"{skew['hold']:7.1f}  {pins[0]} -> {pins[1]}")
                if abs(worst) > SKEW_LIMIT:
                    misses.append(f"skew {worst:.1f} ps from {source} to {target} in {mode} at "
                                  f"{CORNER_NAMES[corner]} ({pins[0]} -> {pins[1]})")
    say("")

    # by region pair, every pair at SS in func mode and the worst elsewhere
    say(f"Launch-capture skew by ordered region pair, ps (limit {SKEW_LIMIT:.0f}); a region is named by its clock node")
    say(f"{'mode':6} {'corner':6} {'launch region':26} {'capture region':26} {'links':>6} {'setup':>7} {'hold':>7}")
    for mode, corner in SESSIONS:
        pairs = sessions[(mode, corner)]["region_skews"]
        if not pairs:
            misses.append(f"no region pairs in {mode} at {CORNER_NAMES[corner]}")
            continue
        ranked = sorted(pairs.items(), key=lambda item: -abs(worst_skew(item[1])))
        shown = ranked if (mode, corner) == ("func", "slow") else ranked[:8]
        for (source, target), skew in shown:
            say(f"{mode:6} {CORNER_NAMES[corner]:6} {source:26} {target:26} {skew['links']:6} {skew['setup']:7.1f} "
                f"{skew['hold']:7.1f}")
        for (source, target), skew in ranked:
            worst = worst_skew(skew)
            if abs(worst) > SKEW_LIMIT:
                pins = skew["setup_pins"] if worst == skew["setup"] else skew["hold_pins"]
                misses.append(f"skew {worst:.1f} ps from region {source} to {target} in {mode} at "
                              f"{CORNER_NAMES[corner]} ({pins[0]} -> {pins[1]})")
    say("")

    # scan hops
    say("Scan hops (shift), ps")
    for corner in ("slow", "fast"):
        hops = sessions[("shift", corner)]["scan"]
        if hops is None:
            misses.append(f"no scan hops in shift at {CORNER_NAMES[corner]}")
            continue
        say(f"{CORNER_NAMES[corner]:6} {hops['links']:6} hops, setup side {hops['setup']:7.1f} "
            f"({hops['setup_pins'][0]} -> {hops['setup_pins'][1]}), hold side {hops['hold']:7.1f} "
            f"({hops['hold_pins'][0]} -> {hops['hold_pins'][1]})")
    say("")

    # crossing table of the hand-off
    say("Crossings (func), register to register, ps")
    say(f"{'launch':8} {'capture':8} {'SS setup':>9} {'SS hold':>8} {'SS skew':>8} {'FF setup':>9} {'FF hold':>8} {'FF skew':>8}")
    for source in DOMAINS:
        for target in DOMAINS:
            row = f"{source:8} {target:8}"
            for corner in ("slow", "fast"):
                setup, hold = sessions[("func", corner)]["slacks"].get((source, target), ("-", "-"))
                skew = sessions[("func", corner)]["skews"].get((source, target))
                skew_text = f"{worst_skew(skew):.1f}" if skew else "-"
                row += f" {setup:>9} {hold:>8} {skew_text:>8}"
            say(row)
    row = f"{'ck_shift':8} {'ck_shift':8}"
    for corner in ("slow", "fast"):
        setup, hold = sessions[("shift", corner)]["slacks"].get(("ck_shift", "ck_shift"), ("-", "-"))
        # in shift mode every register runs on ck_shift, and the domain pairs name the functional clocks
        skews = [worst_skew(skew) for skew in sessions[("shift", corner)]["skews"].values()]
        skew_text = f"{max(skews, key=abs):.1f}" if skews else "-"
        row += f" {setup:>9} {hold:>8} {skew_text:>8}"
    say(row + "  (shift mode)")
    say("")

    for miss in misses:
        say(f"FAIL  {miss}")
    say(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")

    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
