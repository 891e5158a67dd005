#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_sdc.py  Constraints for a level's timing views
# ----------------------------------------------------------------------------
import re
import sys

# The routed level's constraints time the functional clocks and scan_clk
# with scan_en and test_mode free, so one model holds both kinds of arc.
source, target = sys.argv[1], sys.argv[2]
commands = open(source).read().replace("\\\n", " ").splitlines()

# ============================================================================
# Clocks
# ============================================================================

# A second clock on a port that already has one is left out. It adds no arc,
# since a model relates each arc to a pin, but its paths set the pin's
# minimum period. scan_core raised that of the partition's core_clk pin from
# 7.616 ns to 8.855 ns, over the gigabit period.
sources = {}
dropped = set()
for command in commands:
    match = re.match(r"create_clock\s.*-name\s+(\S+)\s.*\[get_ports \{?([^\]}\s]+)\}?\]\s*$", command)
    if not match:
        continue
    name, port = match.groups()
    if port in sources:
        dropped.add(name)
    else:
        sources[port] = name

if "scan_clk" not in sources:
    sys.exit(f"ERROR {source} defines no clock on the scan_clk port, so the views would have no scan arcs")


def names(command, clock):
    return re.search(r"\b" + re.escape(clock) + r"\b", command) is not None


# ============================================================================
# Commands
# ============================================================================

kept = []
for command in commands:
    # set_driving_cell names the slow library and adds its delay to every arc
    if command.startswith("set_driving_cell"):
        continue

    # The scan pins stay free, so that scan_clk reaches the receive root
    if command.startswith("set_case_analysis") and re.search(r"get_ports \{?(scan_en|test_mode)\b", command):
        continue

    # Hold exceptions from ports alone are left out, or the views lose the
    # hold arcs of those pins, which the test modes time (time_gray from the
    # top's Gray register). The level above sets its own for the functional
    # modes.
    if (command.startswith("set_false_path") and "-hold" in command and "-from" in command
            and not re.search(r"-(rise_|fall_)?(to|through)\b|get_(clocks|pins|cells|nets)", command)):
        continue

    for clock in sorted(dropped):
        if command.startswith("set_clock_groups"):
            command = command.replace(f"[get_clocks {{{clock}}}]", "")
            if re.search(r"-group\s+(\[list\s*\]|-group|$)", command):
                command = ""
        elif names(command, clock):
            command = ""
    if command:
        kept.append(command)

open(target, "w").write("\n".join(kept) + "\n")
