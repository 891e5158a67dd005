#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# proof_results.py  Judge one proof run by its property results
# ----------------------------------------------------------------------------
"""Fail unless every named property of a run has the expected status.

The run time is printed from the run's log, and with --signals the trace of
each failed property is printed as a table of solver steps.
"""

import argparse
import csv
import io
import re
import subprocess
import sys
from pathlib import Path

ELAPSED = re.compile(r"summary: Elapsed clock time .*\((\d+)\)")
OUTCOMES = {
    ("ASSERT", "PASS"): "proven",
    ("ASSERT", "FAIL"): "failed",
    ("COVER", "PASS"): "reached",
    ("COVER", "FAIL"): "unreachable",
}


def read_status(workdir):
    result = subprocess.run(["sby", "--statusfmt", "csv", "--latest", str(workdir)],
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        return None
    rows = {}
    for row in csv.DictReader(io.StringIO(result.stdout)):
        rows[row["name"].split(".")[-1]] = row
    return rows


def read_vcd(path):
    scopes = []
    names = {}
    changes = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scopes[1:] + [words[4]]))
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif time is not None and len(words) == 1 and words[0][0] in "01xz":
                changes.append((time, words[0][1:], words[0][0]))
            elif time is not None and len(words) == 2 and words[0][0] == "b":
                changes.append((time, words[1], words[0][1:]))
    values = {}
    for when, code, value in changes:
        for name in names.get(code, []):
            values.setdefault(name, {})[when] = value

    # Each step starts where the step counter changes, and its last change
    # only closes the trace
    steps = sorted(values.get("smt_step", {}))[:-1]
    return steps, values


def print_trace(path, signals):
    times, values = read_vcd(path)
    missing = [name for name in signals if name not in values]
    if missing or not times:
        print(f"FAIL  trace {path} lacks {' '.join(missing) or 'any step'}")
        return False
    headers = ["step"] + [name.split(".")[-1] for name in signals]
    widths = [max(4, len(header)) for header in headers]
    print("  ".join(header.rjust(width) for header, width in zip(headers, widths)))
    current = dict.fromkeys(signals, "x")
    for step, when in enumerate(times):
        for name in signals:
            current[name] = values[name].get(when, current[name])
        row = [str(step)] + [current[name] for name in signals]
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workdir", type=Path)
    parser.add_argument("properties", nargs="+")
    parser.add_argument("--expect", choices=["PASS", "FAIL"], default="PASS")
    parser.add_argument("--signals", nargs="*", default=[],
                        help="dotted names below the top module, printed for a failed property")
    args = parser.parse_args()

    run = args.workdir.name
    log = args.workdir / "logfile.txt"
    elapsed = ELAPSED.findall(log.read_text()) if log.is_file() else []
    rows = read_status(args.workdir)
    if rows is None or not elapsed:
        print(f"FAIL  {run}: no result, see {args.workdir}")
        return 1
    print(f"INFO  {run}: {elapsed[-1]} s")

    passed = True
    for name in args.properties:
        row = rows.get(name)
        status = row["status"] if row else "MISSING"
        trace = row["trace"] if row else ""
        depth = f" at step {row['depth']}" if row and row["depth"] else ""
        outcome = OUTCOMES.get((row["kind"], status), status.lower()) if row else "missing"
        good = status == args.expect and (args.expect == "PASS" or trace)
        print(f"{'PASS' if good else 'FAIL'}  {run}: {name} {outcome}{depth}")
        if status == "FAIL" and trace and args.signals:
            trace_path = Path(trace)
            if run in trace_path.parts:
                inside = trace_path.parts[trace_path.parts.index(run) + 1:]
                trace_path = args.workdir.joinpath(*inside)
            good = print_trace(trace_path, args.signals) and good
        passed = passed and good
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
