#!/usr/bin/env python3
"""Plain-packet latency of the patched design against release 1.0, run by run on the same seeds."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LINE = re.compile(r"latency of every plain packet less its stalled edges: longest (\d+) cycles, (\d+) packets after cycle 12")


def run_name(args):
    return args.strip().lstrip("+").replace(" +", ",")


def read_log(path):
    """Longest latency and late count of one run, or None if the run did not finish cleanly."""
    try:
        text = open(path).read()
    except OSError:
        return None
    found = LINE.findall(text)
    if len(found) != 1:
        return None
    return int(found[0][0]), int(found[0][1]), "BENCH PASS" in text


def simulate(binary, args, period, log):
    with open(log, "w") as out:
        subprocess.run([binary] + args.split() + [f"+period_ns={period}"], stdout=out,
                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=600)


def family(name):
    """The run without its seed: random traffic, random with spells, line rate with dips."""
    return ",".join(part for part in name.split(",") if not part.startswith("seed="))


def compare(release_dir, patched_dir, names):
    """Run by run, then by family: the patched design may not be later in a family's worst
    packet or have more packets after cycle 12. Single runs may differ either way, because
    engine packets that leave at other times change the course of the rest of a run."""
    missing = 0
    later = earlier = 0
    totals = {}
    print(f"{'run':44s} {'release':>14s} {'patched':>14s}")
    for name in names:
        release = read_log(os.path.join(release_dir, name + ".log"))
        patched = read_log(os.path.join(patched_dir, name + ".log"))
        if release is None or patched is None:
            missing += 1
            note = "no latency line"
        elif patched[0] > release[0] or patched[1] > release[1]:
            later += 1
            note = "later"
        elif patched[0] < release[0] or patched[1] < release[1]:
            earlier += 1
            note = "earlier"
        else:
            note = ""
        if release and patched:
            total = totals.setdefault(family(name), [0, 0, 0, 0, 0])
            total[0] = max(total[0], release[0])
            total[1] += release[1]
            total[2] = max(total[2], patched[0])
            total[3] += patched[1]
            total[4] += 1
        shown = [f"{r[0]} / {r[1]}" if r else "-" for r in (release, patched)]
        print(f"{name:44s} {shown[0]:>14s} {shown[1]:>14s}  {note}")
    print(f"{len(names)} runs (longest latency less stalled edges / packets after cycle 12): "
          f"patched later in {later}, earlier in {earlier}, {missing} without a latency line")
    failed = missing
    for name, (r_worst, r_late, p_worst, p_late, runs) in sorted(totals.items()):
        verdict = "pass" if p_worst <= r_worst and p_late <= r_late else "FAIL"
        failed += verdict != "pass"
        print(f"family {name}: {runs} runs, worst {r_worst} and {r_late} late packets in release 1.0, "
              f"worst {p_worst} and {p_late} patched: {verdict}")
    return failed == 0 and len(names) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release")
    parser.add_argument("--patched")
    parser.add_argument("--period", default="0.7407")
    parser.add_argument("--work")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", default="")
    parser.add_argument("--compare-only", nargs=2, metavar=("RELEASE_LOGS", "PATCHED_LOGS"))
    options = parser.parse_args()

    if options.compare_only:
        release_dir, patched_dir = options.compare_only
        names = sorted(f[:-4] for f in os.listdir(release_dir) if f.endswith(".log"))
        return 0 if compare(release_dir, patched_dir, names) else 1

    runs = [r.strip() for r in options.runs.split(",") if r.strip()]
    release_dir = os.path.join(options.work, "release")
    patched_dir = os.path.join(options.work, "patched")
    os.makedirs(release_dir, exist_ok=True)
    os.makedirs(patched_dir, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = []
        for args in runs:
            name = run_name(args)
            jobs.append(pool.submit(simulate, options.release, args, options.period,
                                    os.path.join(release_dir, name + ".log")))
            jobs.append(pool.submit(simulate, options.patched, args, options.period,
                                    os.path.join(patched_dir, name + ".log")))
        for job in jobs:
            job.result()
    return 0 if compare(release_dir, patched_dir, [run_name(r) for r in runs]) else 1


if __name__ == "__main__":
    sys.exit(main())
