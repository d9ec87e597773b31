#!/usr/bin/env python3

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    return f"{args.root}/{path}"


# sources, bench, cases and model come from the copy; the documents stay those of the repository
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +case_root={args.root}/tests/cases" for plusargs in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
