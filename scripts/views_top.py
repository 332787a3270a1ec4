#!/usr/bin/env python3
"""Write a Verilog top that holds one pws_slice and passes every block port straight out."""

import argparse
import re
import sys


def read_ports(path):
    """{name: direction} from the block session's port table (port, direction, ...)."""
    ports = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                continue
            if len(fields) < 2 or fields[1] not in ("input", "output"):
                sys.exit(f"views_top: {path}: cannot read the line {line.strip()!r}")
            ports[fields[0]] = fields[1]
    if not ports:
        sys.exit(f"views_top: {path} lists no port")
    return ports


def buses(ports):
    """Scalars and buses in name order: (name, direction, msb or None, lsb or None)."""
    grouped = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            sys.exit(f"views_top: {base} has bits of both directions")
        entry["bits"].append(bit)
    found = []
    for base in sorted(grouped):
        bits = grouped[base]["bits"]
        if bits == [None]:
            found.append((base, grouped[base]["direction"], None, None))
            continue
        if None in bits or sorted(bits) != list(range(len(bits))):
            sys.exit(f"views_top: the bits of {base} are not one range from 0")
        found.append((base, grouped[base]["direction"], len(bits) - 1, 0))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, help="port table of the block session")
    parser.add_argument("--block", default="pws_slice")
    parser.add_argument("--top", default="pws_slice_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signals = buses(read_ports(args.ports))
    lines = [f"// written by scripts/views_top.py from {args.ports}",
             f"module {args.top} ({', '.join(name for name, *_ in signals)});"]
    for name, direction, msb, lsb in signals:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in signals)
    lines += [f"  {args.block} u_slice (\n    {connections}\n  );", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
