#!/usr/bin/env python3

import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 25
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign")

# escaped names may hold any character but white space, so they are taken whole before comments and semicolons
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", re.S)


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)
    rest = "".join(statement).split()
    if any(word != "endmodule" for word in rest):
        raise ValueError(f"unparsed text at the end of the netlist: {' '.join(rest)[:80]}")


def read_instances(path):
    with open(path) as file:
        text = file.read()
    modules = []
    instances = []
    for statement in statements(text):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].lstrip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "module":
            modules.append(statement.split()[1].split("(")[0])
            continue
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(statement.split())[:80]}")
        instances.append((match.group(1), match.group(2)))
    if not modules:
        raise ValueError(f"no module in {path}")
    if not instances:
        raise ValueError(f"no cell instances in {path}")

    # a submodule's cells would be counted once per definition, not once per use
    for cell, name in instances:
        if cell in modules:
            raise ValueError(f"hierarchical netlist, {name} is an instance of module {cell}")
    return instances


# every ASAP7 cell in the netlist counts, tie cells included, as in the SLVT bound of the flow; macros and the
# physical-only taps, fillers and decaps do not (the final netlist is written without these three)
def classify(instances, macros):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    macro_count = 0
    physical_count = 0
    for cell, name in instances:
        if cell in macros:
            macro_count += 1
            continue
        match = STANDARD_CELL.match(cell)
        if not match or match.group(2) not in FLAVOURS:
            raise ValueError(f"unclassified cell {cell} ({name})")
        if PHYSICAL_ONLY.match(match.group(1)):
            physical_count += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    if not sum(counts.values()):
        raise ValueError("no standard cells in the netlist")
    return counts, macro_count, physical_count


def main():
    parser = argparse.ArgumentParser(description="threshold-voltage mix of the standard cells of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--macros", nargs="*", default=[], help="cell names of the macros")
    args = parser.parse_args()

    lines = [f"vt mix of {args.netlist}"]
    try:
        counts, macro_count, physical_count = classify(read_instances(args.netlist), set(args.macros))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        lines.append(f"FAIL  {error}")
        status = 1
    else:
        total = sum(counts.values())
        lines.append(f"{'flavour':10}{'cells':>10}{'share':>10}")
        for flavour, count in counts.items():
            lines.append(f"{flavour:10}{count:>10,}{100 * count / total:>9.2f}%")
        lines.append(f"{'total':10}{total:>10,}")
        lines.append(f"not counted: {macro_count} macros, {physical_count} taps, fillers and decaps")

        # the limit as a whole number of cells, so that a share a hair above it never rounds down to it
        slvt = counts["SLVT"]
        limit = SLVT_LIMIT_PCT * total // 100
        failed = slvt > limit
        lines.append(f"{'FAIL' if failed else 'PASS'}  SLVT {slvt:,} of {total:,} standard cells "
                     f"({100 * slvt / total:.2f}%), limit {limit:,} ({SLVT_LIMIT_PCT}%)")
        status = 1 if failed else 0

    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
