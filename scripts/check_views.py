#!/usr/bin/env python3
"""Compare the port timing of a top built on the block's views with the block's own."""

import argparse
import csv
import sys

FIGURES = ("slack_max", "slack_min", "arrival_max", "arrival_min")

# Port groups in report order, each with whether a port of it must be timed. The resets are shown
# but not judged, because set_max_delay -ignore_clock_latency bounds them in the block and the view
# turns that into a check against the clock pin. The clock ports' slack is that of paths inside the
# block, which the view leaves out, and the test controls are held by case analysis, so neither
# is shown. A port of no group is judged.
GROUPS = (
    ("in_*", lambda port: port.startswith("in_"), True),
    ("out_*", lambda port: port.startswith("out_"), True),
    ("ahb_*", lambda port: port.startswith("ahb_"), True),
    ("ts_sync", lambda port: port == "ts_sync", True),
    ("scan_in, scan_out", lambda port: port.startswith(("scan_in[", "scan_out[")), False),
    ("resets", lambda port: port in ("core_rst_n", "hresetn", "ts_rst_n"), False),
    ("clocks", lambda port: port in ("core_clk", "hclk", "ts_clk", "scan_clk"), False),
    ("test controls", lambda port: port in ("scan_mode", "scan_en"), False),
)
REQUIRED = {name for name, _, required in GROUPS if required}
UNJUDGED = {"resets", "clocks", "test controls"}
HIDDEN = {"clocks", "test controls"}


class Unreadable(Exception):
    pass


def number(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")


def read_table(path):
    """{port: {direction, figure: ps or None}} from a port timing table."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not rows or rows[0] != ["port", "direction", *FIGURES]:
        raise Unreadable(f"{path}: not a port timing table")
    table = {}
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != 2 + len(FIGURES) or row[1] not in ("input", "output"):
            raise Unreadable(f"{path}:{line}: cannot read {row!r}")
        entry = {"direction": row[1]}
        for name, text in zip(FIGURES, row[2:]):
            entry[name] = number(text, f"{path}:{line}")
        table[row[0]] = entry
    if not table:
        raise Unreadable(f"{path}: no port")
    return table


def read_faults(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not rows or rows[0] != ["port", "view", "fault"]:
        raise Unreadable(f"{path}: not a table of missing pins")
    return [f"{port}: {fault} in the {view}" for port, view, fault in rows[1:]]


def group_of(port):
    for name, test, _ in GROUPS:
        if test(port):
            return name
    return "other"


# Port timing in the view's own terms, in ps from the clock edge at the block pin, uncertainty
# included: the latest and earliest arrival that an input may have, and an output's arrival.
PORT_FIGURES = {
    "input": (("latest_in", "setup: latest input arrival", min), ("earliest_in", "hold: earliest input arrival", max)),
    "output": (("output_max", "clock to output, late", max), ("output_min", "clock to output, early", min)),
}


def port_figures(entry):
    if entry["direction"] == "input":
        late = None if None in (entry["arrival_max"], entry["slack_max"]) else entry["arrival_max"] + entry["slack_max"]
        early = None if None in (entry["arrival_min"], entry["slack_min"]) else entry["arrival_min"] - entry["slack_min"]
        return {"latest_in": late, "earliest_in": early}
    return {"output_max": entry["arrival_max"], "output_min": entry["arrival_min"]}


def binding(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="port timing of the routed block")
    parser.add_argument("--top", required=True, help="port timing of the top on the views")
    parser.add_argument("--missing", required=True, help="pins missing from the views")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    try:
        block = read_table(args.block)
        top = read_table(args.top)
        faults = read_faults(args.missing)
    except Unreadable as error:
        print(f"views-check {args.corner}: unreadable report, {error}")
        return 1

    for port in sorted(set(block) - set(top)):
        faults.append(f"{port}: in the block, not in the top")
    for port in sorted(set(top) - set(block)):
        faults.append(f"{port}: in the top, not in the block")

    # every port and figure, block against view
    largest = {}
    rows = {}
    for port in sorted(set(block) & set(top)):
        mine, view = block[port], top[port]
        group = group_of(port)
        direction = mine["direction"]
        if view["direction"] != direction:
            faults.append(f"{port}: {direction} in the block, {view['direction']} in the view")
            continue
        mine_figures, view_figures = port_figures(mine), port_figures(view)
        for figure, label, _ in PORT_FIGURES[direction]:
            before, after = mine_figures[figure], view_figures[figure]
            rows.setdefault((group, direction, figure), []).append((before, after))
            if group in UNJUDGED or (before is None and after is None):
                continue
            if before is None or after is None:
                side = "block" if after is None else "view"
                faults.append(f"{port}: {label} is timed in the {side} alone")
                continue
            difference = after - before
            key = (group, direction, figure)
            if key not in largest or abs(difference) > abs(largest[key][0]):
                largest[key] = (difference, port)
            if abs(difference) > args.tolerance:
                faults.append(f"{port}: {label} {before:.1f} ps in the block, {after:.1f} ps in the view")

    for name in sorted(REQUIRED):
        if not any(before is not None for key, pairs in rows.items() if key[0] == name for before, _ in pairs):
            faults.append(f"{name}: the block report times no port of the group")

    print(f"views-check {args.corner}: {len(block)} ports; ps from the clock edge at the block pin, "
          f"uncertainty included; tolerance {args.tolerance:g} ps")
    print(f"{'group':<18} {'figure':<30} {'block':>9} {'view':>9} {'diff':>7}  largest difference (port)")
    order = [name for name, _, _ in GROUPS] + ["other"]
    labels = {figure: (label, pick) for figures in PORT_FIGURES.values() for figure, label, pick in figures}
    sequence = [figure for figures in PORT_FIGURES.values() for figure, _, _ in figures]
    for group, direction, figure in sorted(rows, key=lambda key: (order.index(key[0]), sequence.index(key[2]))):
        if group in HIDDEN:
            continue
        pairs = rows[(group, direction, figure)]
        label, pick = labels[figure]
        before = binding([pair[0] for pair in pairs], pick)
        after = binding([pair[1] for pair in pairs], pick)
        difference = "-" if before is None or after is None else f"{after - before:+.1f}"
        if group in UNJUDGED:
            note = "not judged"
        elif (group, direction, figure) in largest:
            change, port = largest[(group, direction, figure)]
            note = f"{change:+.1f} ({port})"
        else:
            note = "-"
        print(f"{group:<18} {label:<30} {show(before):>9} {show(after):>9} {difference:>7}  {note}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"views-check {args.corner}: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
