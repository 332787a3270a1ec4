#!/usr/bin/env python3
"""Damaged copies of the hand-off views, for views-check-bad."""

import argparse
import re
import sys


def slow_arc(text, port, delta):
    """Adds delta ps to the delay tables of the first clock-to-output arc of the port, which
    holds its early times."""
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"views_damage: the Liberty has no pin {port}")
    arc = text.find("timing_type : rising_edge;", start)
    following = text.find("pin(", start + 1)
    if arc < 0 or (following >= 0 and arc > following):
        sys.exit(f"views_damage: {port} has no clock-to-output arc")
    end = text.find("timing()", arc)
    end = following if end < 0 or (following >= 0 and following < end) else end
    body = text[arc:end]

    def shift(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + delta:.2f}", match.group(2))
        return match.group(1) + values

    damaged, count = re.subn(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^)]*)", shift, body)
    if count != 2:
        sys.exit(f"views_damage: found {count} delay tables on the arc of {port}, not 2")
    return text[:arc] + damaged + text[end:]


def drop_pin(text, port):
    """Removes the port's PIN section from a LEF abstract."""
    pattern = re.compile(rf"^\s*PIN {re.escape(port)}\n.*?^\s*END {re.escape(port)}\n", re.M | re.S)
    damaged, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"views_damage: the LEF has {count} pins {port}, not 1")
    return damaged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", required=True)
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--slow-arc", type=float, metavar="PS", help="Liberty: slow the port's output arc")
    what.add_argument("--drop-pin", action="store_true", help="LEF: remove the port's pin")
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()
    text = drop_pin(text, args.port) if args.drop_pin else slow_arc(text, args.port, args.slow_arc)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
