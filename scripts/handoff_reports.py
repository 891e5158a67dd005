#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_reports.py  Hand-off reports, mode list and model copies
# ----------------------------------------------------------------------------
import argparse
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

# Sign-off groups whose items go into the summary, in this order
GROUPS = ["slack", "clocks", "power", "ir", "drc", "lvs", "size", "placement", "routing"]

# Report files of the sign-off run, relative to its folder
SIGNOFF_FILES = ["report.json", "power/power.log", "ir/VDD.log", "ir/VSS.log",
                 "drc/front.log", "drc/back.log", "lvs/extract.log"]

FLOW_FILES = ["6_final.rpt", "6_final_setup.rpt", "6_final_hold.rpt",
              "6_final_latency.rpt", "6_final_skew.rpt"]


def copy(source, target):
    if not source.is_file():
        sys.exit(f"ERROR {source} is missing")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def figure(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value


def collect(args):
    signoff = Path(args.signoff)
    out = Path(args.out)
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]

    # ------------------------------------------------------------------ Files
    for name in SIGNOFF_FILES:
        copy(signoff / name, out / "signoff" / name)
    for mode in args.modes:
        for corner in args.corners:
            for name in ("setup.rpt", "hold.rpt"):
                copy(signoff / "timing" / mode / corner / name, out / "timing" / mode / corner / name)
    for name in FLOW_FILES:
        copy(Path(args.flow_reports) / name, out / "flow" / name)
    for path in args.checks:
        copy(Path(path), out / "checks" / Path(path).name)

    # ------------------------------------------------------------------ Summary
    lines = [f"{report['name']}  sign-off verdict {report['verdict']}", ""]
    lines.append(f"{'mode':<8}{'corner':<18}{'setup ns':>10}{'hold ns':>10}")
    for mode in args.modes:
        for corner in args.corners:
            setup = figure(figures, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(figures, f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                sys.exit(f"ERROR report.json has no slack of mode {mode} at {corner}")
            lines.append(f"{mode:<8}{corner:<18}{setup:>10.3f}{hold:>10.3f}")
    lines.append("")
    for name in ("registers", "logic_cells", "placed_cells", "cell_area_um2", "macro_area_um2",
                 "die_area_um2", "utilisation_pct", "clock_latency_ns", "clock_skew_ns",
                 "power_mw", "ir_drop_pct", "drc_violations"):
        value = figure(figures, name)
        if value is not None:
            lines.append(f"{name:<22}{value:>14.4g}")
    for group in GROUPS:
        check = report["checks"].get(group)
        if check is None:
            sys.exit(f"ERROR report.json has no {group} check")
        lines += ["", f"{group}: {check['status']}"]
        lines += [f"  {item['status']:<5} {item['name']}: {item['text']}" for item in check["items"]]
        lines += [f"  note: {note}" for note in check["notes"]]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")


# Short excerpts of both levels, for a run record
def excerpt(args):
    lines = []
    for level in args.levels:
        summary = Path(args.handoff) / level / "reports" / "summary.txt"
        if not summary.is_file():
            sys.exit(f"ERROR {summary} is missing")
        text = summary.read_text().splitlines()
        table_end = text.index("", 2)
        lines += text[:table_end]
        for line in text[table_end:]:
            stripped = line.strip()
            if stripped.startswith(("registers", "logic_cells", "cell_area", "die_area",
                                    "clock_latency", "clock_skew", "power_mw", "ir_drop",
                                    "drc_violations")):
                lines.append(line)
            elif stripped.startswith(("pass total", "fail total", "pass drop/", "fail drop/",
                                      "pass opens", "fail opens", "pass shorts", "fail shorts",
                                      "pass deck", "fail deck", "pass cells", "fail cells",
                                      "pass tree/", "fail tree/")):
                lines.append(line)
        lines.append("")
    Path(args.out).write_text("\n".join(lines))


# The modes that each level's sign-off configuration judges, which must be
# the same at both levels, since each mode gets one hand-off SDC per level
def modes(args):
    found = {}
    for path in args.configurations:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
        names = [mode["name"] for mode in configuration.get("mode", [])]
        if not names:
            sys.exit(f"ERROR {path} lists no mode")
        found[path] = names
    lists = list(found.values())
    if any(names != lists[0] for names in lists):
        sys.exit("ERROR the levels judge different modes: " +
                 "; ".join(f"{path} {' '.join(names)}" for path, names in found.items()))
    print(" ".join(lists[0]))


# A copy of a Liberty model without the timing groups related to one pin
def strip(args):
    text = Path(args.model).read_text()
    pattern = re.compile(r"\n[ \t]*timing\(\)\s*\{")
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        group = text[match.start():end + 1]
        if re.search(r'related_pin\s*:\s*"%s"\s*;' % re.escape(args.related), group):
            kept.append(text[position:match.start()])
            position = end + 1
            removed += 1
    kept.append(text[position:])
    if not removed:
        sys.exit(f"ERROR {args.model} has no timing group related to {args.related}")
    Path(args.out).write_text("".join(kept))
    print(f"{args.out}: {removed} timing groups related to {args.related} left out")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("collect")
    one.add_argument("--signoff", required=True)
    one.add_argument("--flow-reports", required=True)
    one.add_argument("--checks", nargs="*", default=[])
    one.add_argument("--modes", nargs="+", required=True)
    one.add_argument("--corners", nargs="+", required=True)
    one.add_argument("--out", required=True)
    both = commands.add_parser("excerpt")
    both.add_argument("--handoff", required=True)
    both.add_argument("--levels", nargs="+", required=True)
    both.add_argument("--out", required=True)
    listed = commands.add_parser("modes")
    listed.add_argument("configurations", nargs="+")
    model = commands.add_parser("strip")
    model.add_argument("--related", required=True)
    model.add_argument("model")
    model.add_argument("out")
    args = parser.parse_args()
    {"collect": collect, "excerpt": excerpt, "modes": modes, "strip": strip}[args.command](args)


if __name__ == "__main__":
    main()
