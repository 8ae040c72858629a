#!/usr/bin/env python3
"""Copies the design's sources into a folder, applies a change's patches to the copy, and points the copy's
design.json at its own files."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess

FOLDERS = ["rtl", "tb", "model", "tests", "sim", "scripts"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, help="folder of the patched copy, emptied first")
parser.add_argument("patches", nargs="+", help="unified diffs against the repository root, applied in order")
args = parser.parse_args()

root = pathlib.Path.cwd()
out = root / os.path.normpath(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in FOLDERS:
    shutil.copytree(root / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
shutil.copy(root / "design.json", out / "design.json")

# A patch must fit the sources exactly: a hunk that needs fuzz or lands at an offset stops the build
for patch in args.patches:
    with open(patch, "rb") as diff:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out)],
                                stdin=diff, capture_output=True, text=True)
    if result.returncode != 0 or re.search(r"offset|fuzz", result.stdout):
        raise SystemExit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"{patch}: {len([line for line in result.stdout.splitlines() if line.startswith('patching file')])} files")

# The sign-off tool reads design.json's paths from the repository root
prefix = os.path.relpath(out, root)


def relocate(path):
    return f"{prefix}/{path}" if path.split("/")[0] in FOLDERS else path


design = json.loads((out / "design.json").read_text())
design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design.get("inc", [])]
for key in ("files", "inc", "data"):
    design["bench"][key] = [relocate(path) for path in design["bench"].get(key, [])]
design["model"] = relocate(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
