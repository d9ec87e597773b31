#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

LEVEL = "kelibia_det"
TIMING_LINE = re.compile(r"^(slow|fast)\s+(setup|hold)\s+(\S+)\s+WNS\s+(-?[0-9.]+) ps\s+TNS\s+(-?[0-9.]+) ps\s+(\d+) failing$")
WORST_LINE = re.compile(r"^(slow|fast)\s+worst setup\s+(-?[0-9.]+) ps, worst hold\s+(-?[0-9.]+) ps$")


def pending_keys(path):
    keys = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(item, keys):
    return any(fnmatch.fnmatchcase(item, key) for key in keys)


def router_violations(path):
    count = 0
    with open(path) as file:
        for line in file:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith(("\tsrcs:", "\tbbox", "  srcs:", "  bbox")):
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
    return count


def timing_misses(path):
    misses = []
    seen = set()
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TIMING_LINE.match(line)
            if match:
                corner, check, clock, worst = match.group(1, 2, 3, 4)
                seen.add((corner, check))
                if float(worst) < 0 or int(match.group(6)) > 0:
                    misses.append((corner, check, clock, float(worst), int(match.group(6))))
                continue
            if WORST_LINE.match(line):
                continue
            raise ValueError(f"unparsed line in {path}: {line}")
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            if (corner, check) not in seen:
                raise ValueError(f"{path} has no {check} figures at the {corner} corner")
    return misses


def main():
    parser = argparse.ArgumentParser(description="router faults and final slack of the routed design against the pending list")
    parser.add_argument("drc_report")
    parser.add_argument("timing_report")
    parser.add_argument("pending")
    args = parser.parse_args()

    try:
        keys = pending_keys(args.pending)
        violations = router_violations(args.drc_report)
        misses = timing_misses(args.timing_report)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = False
    if violations:
        state = "listed" if listed(f"{LEVEL}:routing:drc", keys) else "FAIL"
        failed |= state == "FAIL"
        print(f"{state:6}router faults: {violations}")
    else:
        print("ok    router faults: 0")
    for corner, check, clock, worst, count in misses:
        item = f"{LEVEL}:slack:{check}/func/{corner}"
        state = "listed" if listed(item, keys) else "FAIL"
        failed |= state == "FAIL"
        print(f"{state:6}{check} at {corner} on {clock}: WNS {worst:.1f} ps, {count} failing endpoints")
    if not misses:
        print("ok    final slack: no failing endpoint in setup or hold at either corner")
    print("route gate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
