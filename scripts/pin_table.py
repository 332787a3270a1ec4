#!/usr/bin/env python3
"""Write the pin tables of the integration notes from the block's LEF abstract."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


def read_lef(path):
    """Die size and {pin: {"use", "shapes": [(layer, x0, y0, x1, y1)]}} of the one macro."""
    size = None
    pins = {}
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    if size is None or not pins:
        sys.exit(f"pin_table: {path} has no macro size or no pins")
    return size, pins


EDGES = ("west", "east", "south", "north")
CHAIN_PORTS = ("scan_in", "scan_out")


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
        if touches:
            return edge
    return None


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    """'511:0', or '17, 15:0' where the bits are not one run."""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def signal_pins(size, pins):
    """(edge, position along it, base name, bit, layers) of every signal pin."""
    width, height = size
    placed = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = {edge_of(shape, width, height) for shape in pin["shapes"]}
        if len(edges) != 1 or None in edges:
            sys.exit(f"pin_table: {name} is not on exactly one edge of the die")
        edge = edges.pop()
        _, x0, y0, x1, y1 = pin["shapes"][0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        placed.append((edge, along, *split_name(name), {shape[0] for shape in pin["shapes"]}))
    return placed


def signal_rows(placed):
    """A row for each port or bus on an edge, scan chains aside, in order along the edge."""
    groups = defaultdict(lambda: {"bits": [], "layers": set(), "along": []})
    for edge, along, base, bit, layers in placed:
        if base in CHAIN_PORTS:
            continue
        group = groups[(edge, base)]
        group["bits"].append(bit)
        group["layers"] |= layers
        group["along"].append(along)
    rows = []
    for (edge, base), group in groups.items():
        bits = [bit for bit in group["bits"] if bit is not None]
        name = f"``{base}[{bit_ranges(bits)}]``" if bits else f"``{base}``"
        low, high = min(group["along"]), max(group["along"])
        span = f"{low:.1f}" if len(group["along"]) == 1 else f"{low:.1f} to {high:.1f}"
        rows.append((EDGES.index(edge), low, edge, name, len(group["bits"]), ", ".join(sorted(group["layers"])), span))
    return [row[2:] for row in sorted(rows)]


def chain_rows(placed):
    """A row for each scan chain: its edge, layers and the positions of its input and output."""
    chains = defaultdict(dict)
    for edge, along, base, bit, layers in placed:
        if base in CHAIN_PORTS:
            chains[bit][base] = (edge, along, layers)
    rows = []
    for chain in sorted(chains):
        ends = chains[chain]
        if set(ends) != set(CHAIN_PORTS):
            sys.exit(f"pin_table: scan chain {chain} lacks one of {', '.join(CHAIN_PORTS)}")
        edges = {ends[port][0] for port in CHAIN_PORTS}
        layers = set().union(*(ends[port][2] for port in CHAIN_PORTS))
        rows.append((chain, "/".join(sorted(edges)), ", ".join(sorted(layers)),
                     *(f"{ends[port][1]:.1f}" for port in CHAIN_PORTS)))
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, shapes in sorted(by_layer.items()):
            upright = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            centres = sorted((x0 + x1) / 2 if upright else (y0 + y1) / 2 for x0, y0, x1, y1 in shapes)
            widths = {round((x1 - x0) if upright else (y1 - y0), 3) for x0, y0, x1, y1 in shapes}
            steps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
            rows.append((name, layer, "vertical" if upright else "horizontal", len(shapes),
                         ", ".join(f"{value:g}" for value in sorted(widths)),
                         ", ".join(f"{value:g}" for value in sorted(steps)) or "-",
                         f"{centres[0]:.2f}", f"{centres[-1]:.2f}"))
    return rows


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    with open(args.lef, "rb") as lef:
        digest = hashlib.sha256(lef.read()).hexdigest()[:12]
    placed = signal_pins(size, pins)
    signals = signal_rows(placed)
    chains = chain_rows(placed)
    supplies = supply_rows(pins)

    lines = [
        "pws_slice pins",
        "==============",
        "",
        "Generated by ``scripts/pin_table.py`` (``make views-pins``) from the LEF abstract",
        f"``{args.lef}``, SHA-256 {digest}, which ``make views`` writes.",
        "Do not edit by hand.",
        "",
        f"The die is {size[0]:g} x {size[1]:g} um, with its origin at the south-west corner.",
        "Positions are pin centres along the edge in um: y on the west and east edges, x on the",
        "south edge.",
        "",
        "Signal pins",
        "-----------",
        "",
        *table(("edge", "ports", "pins", "layers", "position, um"), (10, 40, 8, 14, 28), signals),
        "",
        "Scan chains",
        "-----------",
        "",
        "The scan ports of each chain, which lie among the other pins of their edge.",
        "",
        *table(("chain", "edge", "layers", "``scan_in`` at, um", "``scan_out`` at, um"), (10, 12, 14, 22, 22),
               chains),
        "",
        f"{len(placed)} signal pins in all.",
        "",
        "Supply pins",
        "-----------",
        "",
        *table(("net", "layer", "straps", "count", "width, um", "pitch, um", "first, um", "last, um"),
               (8, 8, 12, 8, 10, 10, 10, 10), supplies),
        "",
        "Positions are strap centres: x for vertical straps, y for horizontal ones.",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
