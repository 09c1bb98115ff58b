#!/usr/bin/env python3
# Patched copy of the sources

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--copy", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = os.path.join(args.out, "src")


def fail(message):
    print(f"patched-copy: FAIL {message}")
    sys.exit(1)


# Start from an empty copy
shutil.rmtree(source, ignore_errors=True)
os.makedirs(source)

# Copy the release sources
for path in args.copy:
    if os.path.isdir(path):
        shutil.copytree(path, os.path.join(source, path))
    else:
        shutil.copy2(path, os.path.join(source, path))
print(f"patched-copy: copied {' '.join(args.copy)} to {source}")

# Apply the patch
# The patch is written against this very tree, so a hunk that lands at an
# offset or with fuzz means it was made against another one, and fails too.
result = subprocess.run(
    ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
     "-d", source, "-i", os.path.abspath(args.patch)],
    capture_output=True, text=True)
print(result.stdout, end="")
print(result.stderr, end="")
if result.returncode != 0:
    fail(f"{args.patch} does not apply to {source}")
if re.search(r"^Hunk #\d+ succeeded at .*(offset|fuzz)", result.stdout, re.MULTILINE):
    fail(f"{args.patch} applies only at an offset or with fuzz")
print(f"patched-copy: applied {args.patch}")

# Write the design description with every path inside the copy
# The sign-off reads paths from the project root, so they carry the copy's
# folder. The specification and the flow stay the release's.
design = json.load(open(os.path.join(source, "design.json")))
design["files"] = [os.path.join(source, path) for path in design["files"]]
design["inc"] = [os.path.join(source, path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [os.path.join(source, path) for path in design["bench"].get(key, [])]
design["model"] = os.path.join(source, design["model"])
missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
           if not os.path.isfile(path)]
if missing:
    fail(f"the patched design names missing files: {' '.join(missing)}")
with open(os.path.join(args.out, "design.json"), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"patched-copy: wrote {args.out}/design.json, {len(design['files'])} RTL files")
