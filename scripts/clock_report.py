#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import statistics
import sys

DOMAINS = ["ck_in", "ck_div2", "ck_div4"]
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SKEW_LIMIT = 60.0
LINKS = {"func": "functional link", "scan": "scan hop"}

PORT_GROUPS = {"input": "ck_in", "sync": "ck_in", "counter": "ck_in", "command": "divided", "output": "divided"}
PORT_TARGETS = {"ck_in": 380, "divided": 450}
PORT_TOLERANCE = 10
BAND_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "clock_bands.tsv")


def read_bands(path):
    table = {"bands": [], "facing": [], "limits": {}, "ocv": {}}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if not fields[0] or fields[0].startswith("#"):
                continue
            if fields[0] == "band":
                band, target, low, high, variable, selector, registers = fields[1:8]
                terms = {}
                for term in selector.split():
                    key, values = term.split("=", 1)
                    terms[key] = values.split(",")
                table["bands"].append({"band": band, "target": int(target), "low": int(low), "high": int(high),
                                       "variable": variable, "selector": terms, "registers": registers})
            elif fields[0] == "facing":
                table["facing"].append({"pair": (fields[1], fields[2]), "ocv": fields[3], "registers": fields[4]})
            elif fields[0] in ("limit", "ocv"):
                table["limits" if fields[0] == "limit" else "ocv"][fields[1]] = float(fields[2])
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    if not table["bands"]:
        raise ValueError(f"{path}: no bands")
    return table


def read_groups(path):
    groups = {}
    with open(path) as file:
        for line in file:
            name, group = line.rstrip("\n").split("\t")
            groups[name] = group
    return groups


# a register takes the first band whose selector it matches; macros are named by instance in the groups
def band_of(register, groups, table):
    instance = register["name"].split("/")[0] if register["kind"] == "macro" else register["name"]
    fields = {"group": groups.get(instance, "other"), "domain": register["domain"], "region": register["region"],
              "name": register["name"], "kind": register["kind"]}
    for band in table["bands"]:
        if all(any(fnmatch.fnmatchcase(fields[key], value) for value in values)
               for key, values in band["selector"].items()):
            return band
    raise ValueError(f"no band for {register['name']}")


# facing groups: the gap between their targets plus the traced OCV must leave the estimate's share of the skew limit
def facing_lines(table):
    targets = {band["band"]: band["target"] for band in table["bands"]}
    budget = table["limits"]["skew"] - table["limits"]["estimate"]
    lines = [f"Facing bands (gap between targets plus OCV, at most {budget:.0f} ps)",
             f"{'bands':10} {'gap':>5} {'OCV':>5} {'total':>6}  registers"]
    broken = []
    for facing in table["facing"]:
        first, second = facing["pair"]
        gap = abs(targets[second] - targets[first])
        ocv = table["ocv"][facing["ocv"]]
        total = gap + ocv
        over = total > budget
        lines.append(f"{first + ' ' + second:10} {gap:5.0f} {ocv:5.0f} {total:6.0f}  {facing['registers']}"
                     + (f" (over {budget:.0f})" if over else ""))
        if over:
            broken.append(f"facing bands {first} and {second}: {gap:.0f} ps apart plus {ocv:.0f} ps OCV "
                          f"({facing['ocv']}) is {total:.0f} ps, over {budget:.0f}")
    return lines, broken


def read_pair(fields):
    if len(fields) != 12:
        raise ValueError(f"{len(fields)} fields")
    launch, capture, launch_domain, capture_domain, launch_region, capture_region, setup, hold, links = fields[3:12]
    links = links.split(",")
    if not all(link in LINKS for link in links):
        raise ValueError(f"unknown link kind in {','.join(links)}")
    return {"pins": (launch, capture), "domains": (launch_domain, capture_domain),
            "regions": (launch_region, capture_region), "setup": float(setup), "hold": float(hold), "links": links}


def read(path):
    data = {"registers": [], "skews": {}, "region_skews": {}, "scan": None, "slacks": {}, "notes": [],
            "watch": None, "pairs": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "pair":
                try:
                    pair = read_pair(fields)
                except ValueError as error:
                    raise ValueError(f"{path}, line {number}: unreadable pair line ({error})")
                if pair["pins"] in data["pairs"]:
                    raise ValueError(f"{path}, line {number}: a second line for {pair['pins'][0]} -> {pair['pins'][1]}")
                data["pairs"][pair["pins"]] = pair
            elif kind == "watch":
                if data["watch"] is not None or len(fields) != 5:
                    raise ValueError(f"{path}, line {number}: a second or unreadable watch line")
                data["watch"] = {"line": float(fields[3]), "count": int(fields[4])}
            elif kind == "note":
                data["notes"].append(fields[3])
            elif kind == "register":
                name, domain, cell, group, crossing, early, late, region = fields[3:11]
                data["registers"].append({"name": name, "domain": domain, "kind": cell, "group": group,
                                          "crossing": crossing == "1", "arrival": (float(early) + float(late)) / 2,
                                          "region": region, "bias": float(fields[11]) if len(fields) > 11 else 0.0})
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

    # the pair lines are what the report lists, so a file without them, or with fewer than written, fails
    watch = data["watch"]
    if watch is None:
        raise ValueError(f"{path}: no watch line, so the launch-capture pairs are not listed")
    if not 0 < watch["line"] < SKEW_LIMIT:
        raise ValueError(f"{path}: watch line {watch['line']:.1f} ps is not below the limit")
    if len(data["pairs"]) != watch["count"]:
        raise ValueError(f"{path}: {len(data['pairs'])} pair lines where the watch line gives {watch['count']}")
    return data


def worst_skew(skew):
    return skew["setup"] if abs(skew["setup"]) > abs(skew["hold"]) else skew["hold"]


def port_insertion(sessions, say, misses, tolerance=PORT_TOLERANCE):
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
                f"{target} +/- {tolerance:g}" + ("" if corner == "slow" else " (SS only)"))
            if corner == "slow":
                for register in sorted(registers, key=lambda r: (r["arrival"], r["name"])):
                    if register["group"] == group and abs(register["arrival"] - target) > tolerance:
                        misses.append(f"port register {register['name']} ({group}) at {register['arrival']:.1f} ps "
                                      f"at SS, outside {target} +/- {tolerance:g} ps")
    say("")


# launch-capture skew by domain pair and region pair, and the scan hops
def pair_skews(sessions, say, misses, limit=SKEW_LIMIT):
    say(f"Launch-capture skew by ordered domain pair, ps (limit {limit:.0f})")
    say(f"{'mode':6} {'corner':6} {'launch':8} {'capture':8} {'links':>6} {'setup':>7} {'hold':>7}  worst pair")
    for mode, corner in SESSIONS:
        skews = sessions[(mode, corner)]["skews"]
        if not skews:
            misses.append(f"no launch-capture pairs in {mode} at {CORNER_NAMES[corner]}")
        for source in DOMAINS:
            for target in DOMAINS:
                skew = skews.get((source, target))
                if skew is None:
                    continue
                worst = worst_skew(skew)
                pins = skew["setup_pins"] if worst == skew["setup"] else skew["hold_pins"]
                say(f"{mode:6} {CORNER_NAMES[corner]:6} {source:8} {target:8} {skew['links']:6} {skew['setup']:7.1f} "
                    f"{skew['hold']:7.1f}  {pins[0]} -> {pins[1]}")
    say("")

    # by region pair, every pair at SS in func mode and the worst elsewhere
    say(f"Launch-capture skew by ordered region pair, ps (limit {limit:.0f}); a region is named by its clock node")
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

    listed_pairs(sessions, say, misses, limit)


# a worst pair of the tables beyond the watch line must have its own pair line with the same figure and kind
def unlisted(session, mode, corner):
    summaries = [(f"skew from {source} to {target}", skew, "domains", (source, target))
                 for (source, target), skew in session["skews"].items()]
    summaries += [(f"skew from region {source} to {target}", skew, "regions", (source, target))
                  for (source, target), skew in session["region_skews"].items()]
    if session["scan"]:
        summaries.append(("scan hop", session["scan"], "links", None))
    found = []
    for label, skew, field, expected in summaries:
        for side in ("setup", "hold"):
            value = skew[side]
            if abs(value) <= session["watch"]["line"]:
                continue
            pair = session["pairs"].get(skew[f"{side}_pins"])
            matches = pair is not None and abs(pair[side] - value) < 0.006 and (
                "scan" in pair["links"] if expected is None else pair[field] == expected)
            if not matches:
                pins = skew[f"{side}_pins"]
                found.append(f"{label} {value:.1f} ps ({side} side) in {mode} at {CORNER_NAMES[corner]} "
                             f"({pins[0]} -> {pins[1]}) has no matching pair line")
    return found


# every pair past the limit, once in each session with all its kinds
def listed_pairs(sessions, say, misses, limit=SKEW_LIMIT):
    say(f"Launch-capture pairs beyond the watch line, ps (limit {limit:.0f})")
    say(f"{'mode':6} {'corner':6} {'watch':>6} {'listed':>7} {'past limit':>10} {'scan hops':>10}")
    for mode, corner in SESSIONS:
        session = sessions[(mode, corner)]
        past = [pair for pair in session["pairs"].values() if abs(worst_skew(pair)) > limit]
        hops = sum(1 for pair in past if "scan" in pair["links"])
        say(f"{mode:6} {CORNER_NAMES[corner]:6} {session['watch']['line']:6.1f} {len(session['pairs']):7} "
            f"{len(past):10} {hops:10}")
        misses.extend(unlisted(session, mode, corner))
        for pair in sorted(past, key=lambda pair: (-abs(worst_skew(pair)), pair["pins"])):
            worst = worst_skew(pair)
            if abs(pair["setup"]) > limit and abs(pair["hold"]) > limit:
                side = f"setup side {pair['setup']:.1f} ps and hold side {pair['hold']:.1f} ps"
            else:
                side = "setup side" if worst == pair["setup"] else "hold side"
            links = " and ".join(LINKS[link] for link in pair["links"])
            misses.append(f"pair skew {worst:.1f} ps in {mode} at {CORNER_NAMES[corner]} "
                          f"({pair['pins'][0]} -> {pair['pins'][1]}), {side}, {links}, "
                          f"domains {pair['domains'][0]} to {pair['domains'][1]}, "
                          f"regions {pair['regions'][0]} to {pair['regions'][1]}")
    say("")


# the worst of each judged item, skews by size, for the estimate's comparison with extraction
def worst_items(sessions):
    items = []
    for mode, corner in SESSIONS:
        session = sessions[(mode, corner)]
        name = f"{mode} {CORNER_NAMES[corner]}"
        if session["skews"]:
            pair, skew = max(session["skews"].items(), key=lambda item: abs(worst_skew(item[1])))
            items.append((f"{name} domain pair", abs(worst_skew(skew)), f"{pair[0]} to {pair[1]}"))
        if session["region_skews"]:
            pair, skew = max(session["region_skews"].items(), key=lambda item: abs(worst_skew(item[1])))
            items.append((f"{name} region pair", abs(worst_skew(skew)), f"{pair[0]} to {pair[1]}"))
        if session["scan"]:
            items.append((f"{name} scan hop", abs(worst_skew(session["scan"])), ""))
    registers = sessions[("func", "slow")]["registers"]
    for group in PORT_GROUPS:
        arrivals = [r["arrival"] for r in registers if r["group"] == group]
        if arrivals:
            items.append((f"func SS {group} port registers, earliest", min(arrivals), ""))
            items.append((f"func SS {group} port registers, latest", max(arrivals), ""))
    return items


# the clock plan's bands, listed only: the requirements judge the skew and the port registers, not the bands
def list_bands(registers, bands, groups, say):
    say("Arrival bands of the clock plan (func, SS), ps; listed only, without a verdict")
    table = None
    try:
        if not groups:
            raise ValueError("no sink groups of the clock plan given")
        table = read_bands(bands)
        groups = read_groups(groups)
        by_band = collections.defaultdict(list)
        for register in registers:
            by_band[band_of(register, groups, table)["band"]].append(register["arrival"])
    except (OSError, ValueError) as error:
        table = None
        say(f"bands not listed: {error}")
    if table:
        say(f"{'band':5} {'arrival':>9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'outside':>7}  registers")
        for band in table["bands"]:
            arrivals = by_band.get(band["band"], [])
            figures = f"{0:6} {'-':>7} {'-':>7} {'-':>7} {'-':>7}"
            if arrivals:
                outside = sum(1 for a in arrivals if not band["low"] <= a <= band["high"])
                figures = (f"{len(arrivals):6} {min(arrivals):7.1f} {statistics.mean(arrivals):7.1f} "
                           f"{max(arrivals):7.1f} {outside:7}")
            say(f"{band['band']:5} {band['low']:4}-{band['high']:<4} {figures}  {band['registers']}")
        say("")
        for line in facing_lines(table)[0]:
            say(line)
    say("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="holds MODE_CORNER.tsv of each session")
    parser.add_argument("report")
    parser.add_argument("--bands", default=BAND_FILE, help="the clock plan's band table")
    parser.add_argument("--groups", help="the clock plan's sink groups, for the band listing")
    options = parser.parse_args()

    lines = []
    misses = []
    say = lines.append

    say("Clock report")
    say("")
    sessions = {}
    try:
        for mode, corner in SESSIONS:
            path = f"{options.folder}/{mode}_{corner}.tsv"
            sessions[(mode, corner)] = read(path)
            if not sessions[(mode, corner)]["registers"]:
                raise ValueError(f"no register arrivals in {path}")
    except (OSError, ValueError) as error:
        say(f"FAIL  {error}")
        say("FAIL: the sessions cannot be read")
        write_report(lines, options.report)
        sys.exit(1)

    for note in sessions[("func", "slow")]["notes"]:
        say(note)
    say("Arrivals are the midpoint of the early and late arrival with the SDC's derates; skews take the late launch")
    say("against the early capture (setup side) and the reverse (hold side), less the common-path pessimism.")
    say("Links count each capture pin once for every leaf net of the tree that launches into it. Pairs beyond the")
    say("watch line are kept by launch and capture register, and a leaf net that launches into a capture pin gives its")
    say("latest launch register for the setup side and its earliest for the hold side. Every pair past the limit is")
    say("listed once in each session, with the kinds of link that join it.")
    say("")

    port_insertion(sessions, say, misses)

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

    list_bands(sessions[("func", "slow")]["registers"], options.bands, options.groups, say)

    pair_skews(sessions, say, misses)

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
    write_report(lines, options.report)
    sys.exit(1 if misses else 0)


def write_report(lines, path):
    text = "\n".join(lines) + "\n"
    with open(path, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
