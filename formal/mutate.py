#!/usr/bin/env python3
"""Writes a copy of one RTL module with one line replaced and the module renamed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--line", type=int, required=True)
parser.add_argument("--old", required=True, help="exact text of the line, without indentation")
parser.add_argument("--new", required=True)
parser.add_argument("--rename", required=True, metavar="OLD:NEW")
args = parser.parse_args()

with open(args.source) as file:
    lines = file.read().split("\n")

# The line is matched by its text as well as its number, so that an edited RTL file stops the
# build instead of mutating some other line.
found = lines[args.line - 1]
if found.strip() != args.old:
    sys.exit(f"mutate: {args.source}:{args.line} reads '{found.strip()}', not '{args.old}'")
indent = found[: len(found) - len(found.lstrip())]
lines[args.line - 1] = indent + args.new

old_name, new_name = args.rename.split(":")
pattern = re.compile(rf"^module\s+{re.escape(old_name)}\b")
headers = [index for index, text in enumerate(lines) if pattern.match(text)]
if len(headers) != 1:
    sys.exit(f"mutate: {len(headers)} headers of module {old_name} in {args.source}")
lines[headers[0]] = pattern.sub(f"module {new_name}", lines[headers[0]])

with open(args.output, "w") as file:
    file.write("\n".join(lines))
