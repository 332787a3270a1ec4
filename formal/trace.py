#!/usr/bin/env python3
"""Prints chosen signals of a solver's counterexample, one row for each step."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("signals", nargs="+", help="dotted names below the top, such as u_real.s1_op")
args = parser.parse_args()

codes = {}
scope = []
values = {}
rows = []
step = None
with open(args.vcd) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            codes.setdefault(words[3], []).append(name)
        elif words[0].startswith("b") and len(words) == 2:
            for name in codes.get(words[1], []):
                values[name] = words[0][1:]
                if name == "smt_step":
                    if step is not None:
                        rows.append(dict(values, smt_step=step))
                    step = int(words[0][1:], 2)
if step is not None:
    rows.append(dict(values, smt_step=step))

missing = [name for name in args.signals if name not in values]
if missing:
    sys.exit(f"trace: no signal {', '.join(missing)} in {args.vcd}")

print("step " + " ".join(args.signals))
for row in rows:
    cells = [f"{row['smt_step']:4}"]
    for name in args.signals:
        bits = row[name]
        value = format(int(bits, 2), "x") if set(bits) <= {"0", "1"} else bits
        cells.append(value.rjust(len(name)))
    print(" ".join(cells))
