#!/usr/bin/env python3
"""Fail on router DRC markers, global-route overflow, unrouted nets or negative routed slack in
either mode that signoff/pending does not list."""

import argparse
import math
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL  check-route: cannot read {path} ({error.strerror})")


def one_number(text, pattern, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        sys.exit(f"FAIL  check-route: {path} has {len(found)} lines matching '{pattern}', not one")
    try:
        value = float(found[0])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        sys.exit(f"FAIL  check-route: '{found[0]}' in {path} is not a number")
    return value


def pending_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            for row in handle.read().splitlines():
                words = row.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1] if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--route", required=True, help="route summary of the flow")
    parser.add_argument("--timing", required=True, help="routed timing summary of the flow")
    parser.add_argument("--shift-timing", required=True, help="routed timing summary of the shift mode")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    route = read(arguments.route)
    figures = {
        "routed_overflow": one_number(route, r"^global route overflow:\s+(\S+)\s*$", arguments.route),
        "routed_drc": one_number(route, r"^router DRC markers:\s+(\S+)\s*$", arguments.route),
        "routed_unrouted": one_number(route, r"^unrouted nets:\s+(\S+)\s*$", arguments.route),
    }
    slack_keys = []
    for mode, path in (("", arguments.timing), ("shift_", arguments.shift_timing)):
        timing = read(path)
        for corner in ("ss", "ff"):
            for check in ("setup", "hold"):
                key = f"routed_{mode}{check}_{corner}"
                pattern = rf"^{corner}\s+{check}\s+(\S+)\s+\S+\s+\S+\s*$"
                figures[key] = one_number(timing, pattern, path)
                slack_keys.append(key)

    rows = pending_rows(arguments.pending)
    failed = False
    for key, value in figures.items():
        miss = value < 0 if key in slack_keys else value > 0
        if not miss:
            if key in rows:
                print(f"FAIL  check-route: {key} is {value:g}, so its row in {arguments.pending} must go")
                failed = True
            else:
                print(f"PASS  check-route: {key} {value:g}")
        elif key in rows:
            print(f"OPEN  check-route: {key} {value:g}, pending: {rows[key]}")
        else:
            print(f"FAIL  check-route: {key} {value:g}, and {arguments.pending} has no row for it")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
