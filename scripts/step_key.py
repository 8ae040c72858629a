#!/usr/bin/env python3
"""Writes the key of a layout step, a hash of what the step reads, whenever that hash changes."""
import argparse
import hashlib
import pathlib
import re


def config_values(path):
    """Assignments of a make settings file, by variable name, with continued lines joined."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            values.setdefault(name, []).append(f"{operator} {value.strip()}")
    return values


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("key", help="key file to write")
parser.add_argument("--after", help="key file of the step before")
parser.add_argument("--files", nargs="*", default=[], help="scripts and sources that the step reads")
parser.add_argument("--config", default="flow/config.mk", help="settings file")
parser.add_argument("--settings", nargs="*", default=[], help="variables of the settings file that the step reads")
parser.add_argument("--except", dest="others", nargs="*", help="take every variable of the settings file but these")
parser.add_argument("--text", default="", help="further settings, such as make variables")
args = parser.parse_args()

digest = hashlib.sha256()
if args.after:
    after = pathlib.Path(args.after)
    digest.update(after.read_bytes() if after.exists() else b"none")
for name in args.files:
    path = pathlib.Path(name)
    digest.update(name.encode() + b"\0")
    digest.update(path.read_bytes() if path.is_file() else b"missing")
if args.settings or args.others is not None:
    values = config_values(args.config)
    names = args.settings
    if args.others is not None:
        names = sorted(name for name in values if name not in args.others)
    for name in names:
        digest.update(f"{name} {values.get(name, 'unset')}\n".encode())
digest.update(args.text.encode())

key = digest.hexdigest()[:16] + "\n"
path = pathlib.Path(args.key)
path.parent.mkdir(parents=True, exist_ok=True)
if not path.exists() or path.read_text() != key:
    path.write_text(key)
print(key.strip())
