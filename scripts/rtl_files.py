#!/usr/bin/env python3
"""Print the RTL sources of the top, from design.json or else rtl/files.f."""
import json
import pathlib

design = pathlib.Path("design.json")
file_list = pathlib.Path("rtl/files.f")
if design.exists():
    print(" ".join(json.loads(design.read_text())["files"]))
elif file_list.exists():
    lines = [line.split("//")[0].strip() for line in file_list.read_text().splitlines()]
    print(" ".join(line for line in lines if line and not line.startswith("#")))
