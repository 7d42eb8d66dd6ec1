#!/usr/bin/env python3
"""A1 sources: a copy of rtl/, tb/ and the design files with the A1 patches applied, the design files naming the copy."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("out", type=Path)
parser.add_argument("patches", nargs="+", type=Path)
args = parser.parse_args()

if args.out.exists():
    shutil.rmtree(args.out)
args.out.mkdir(parents=True)
for folder in ("rtl", "tb", "designs"):
    shutil.copytree(folder, args.out / folder)
design_files = [Path("design.json"), *sorted(Path("designs").glob("*.json"))]
shutil.copy(design_files[0], args.out / design_files[0])

# The bench patch also edits the design files, for the A1 bench's data.
for patch in args.patches:
    with open(patch) as text:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(args.out)], stdin=text, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


def moved(path):
    return str(args.out / path) if path.split("/")[0] in ("rtl", "tb") else path


# Design files, with each path under rtl/ or tb/ moved into the copy
for source in design_files:
    target = args.out / source
    design = json.loads(target.read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    target.write_text(json.dumps(design, indent=2) + "\n")
