#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py  Partition utilization and channels between partitions
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TARGET = 52.0
TOLERANCE = 0.5
CHANNEL_LIMIT = 40.0
PARTITION = "capbuf_port"
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]
ORIENT_SWAPS = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


failures = 0


def result(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Synthesis reports
# ============================================================================

def synthesized_area(results_path, cells_path):
    """Total area of results.txt and the cell table of cells.txt."""
    total = None
    for line in read_text(results_path).splitlines():
        match = re.fullmatch(r"area\s+([0-9.]+)", line.strip())
        if match:
            total = float(match.group(1))
    if total is None:
        raise Unreadable(f"no area line in {results_path}")

    cells = {}
    table_total = None
    chip_area = None
    for number, line in enumerate(read_text(cells_path).splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"=== \S+ ===", text):
            continue
        if re.fullmatch(r"\d+\s+-\s+(ports|port bits)", text):
            continue
        match = re.fullmatch(r"Chip area for module '\S+': ([0-9.]+)", text)
        if match:
            chip_area = float(match.group(1))
            continue
        if re.fullmatch(r"of which used for sequential elements: [0-9.]+ \([0-9.]+%\)", text):
            continue
        match = re.fullmatch(r"(\d+)\s+([0-9.]+)\s+(\S+)", text)
        if not match:
            raise Unreadable(f"{cells_path} line {number} unparsed: {text}")
        count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == "cells":
            table_total = area
        else:
            cells[name] = (count, area)
    if table_total is None or chip_area is None or not cells:
        raise Unreadable(f"no cell table or chip area in {cells_path}")
    return total, table_total, chip_area, cells


# ============================================================================
# LEF and DEF
# ============================================================================

def lef_sizes(paths):
    """SIZE of every SITE and MACRO in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("SITE", "MACRO"):
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_statements(path):
    """The DEF as statements ended by ';', with comments dropped."""
    text = re.sub(r"#[^\n]*", "", read_text(path))
    # Section ends carry no semicolon of their own
    text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", text, flags=re.MULTILINE)
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def def_units(statements, path):
    for statement in statements:
        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+)", statement)
        if match:
            return int(match.group(1))
    raise Unreadable(f"no UNITS in {path}")


def core_box(path, sites):
    """Bounding box of the rows, in um."""
    statements = def_statements(path)
    dbu = def_units(statements, path)
    box = None
    for statement in statements:
        if not statement.startswith("ROW "):
            continue
        match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed row: {statement}")
        site, x, y, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise Unreadable(f"{path}: site {site} is in no LEF given")
        width, height = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + (int(across) - 1) * int(step_x) / dbu + width
        y1 = y0 + (int(up) - 1) * int(step_y) / dbu + height
        box = (x0, y0, x1, y1) if box is None else (
            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if box is None:
        raise Unreadable(f"no ROW in {path}")
    return box


def die_size(path):
    statements = def_statements(path)
    dbu = def_units(statements, path)
    for statement in statements:
        match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
            return x1 - x0, y1 - y0
    raise Unreadable(f"no rectangular DIEAREA in {path}")


def placed_instances(path, master):
    """{name: (x, y, orient)} of the placed instances of one master, in um."""
    statements = def_statements(path)
    dbu = def_units(statements, path)
    found = {}
    inside = False
    for statement in statements:
        if statement.startswith("COMPONENTS "):
            inside = True
            statement = statement.split(" ", 2)[2] if statement.count(" ") >= 2 else ""
        if not inside:
            continue
        if statement.startswith("END COMPONENTS"):
            break
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and words[2] == master:
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise Unreadable(f"{path}: {words[1]} is not placed")
            found[words[1]] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
    return found


def placed_masters(path):
    """{master: count} of every component in the DEF."""
    statements = def_statements(path)
    counts = {}
    inside = False
    for statement in statements:
        if statement.startswith("COMPONENTS "):
            inside = True
            statement = statement.split(" ", 2)[2] if statement.count(" ") >= 2 else ""
        if not inside:
            continue
        if statement.startswith("END COMPONENTS"):
            break
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            counts[words[2]] = counts.get(words[2], 0) + 1
    if not counts:
        raise Unreadable(f"no COMPONENTS in {path}")
    return counts


def macro_halo(settings):
    """MACRO_PLACE_HALO of the partition's flow settings, in um."""
    match = re.search(r"^export MACRO_PLACE_HALO\s*=\s*(\S+)\s+(\S+)\s*$", read_text(settings), re.MULTILINE)
    if not match:
        raise Unreadable(f"no MACRO_PLACE_HALO in {settings}")
    return float(match.group(1)), float(match.group(2))


# ============================================================================
# Checks
# ============================================================================

def check_partition(arguments, sizes):
    reports = Path(arguments.synth_reports)
    total, table_total, chip_area, cells = synthesized_area(reports / "results.txt", reports / "cells.txt")
    summed = sum(area for _, area in cells.values())
    agree = all(abs(value - total) <= 1e-4 * total for value in (summed, table_total, chip_area))
    result(agree, f"cell table adds up to the synthesized area ({summed:.1f} summed, {table_total:.1f} "
                  f"and {chip_area:.1f} in the table, {total:.1f} um2 in the results)")

    # The floorplan removes the buffers that synthesis put in
    buffers = sum(area for name, (_, area) in cells.items() if name.startswith("sg13g2_buf_"))
    macros = sum(area for name, (_, area) in cells.items() if name.startswith("RM_IHPSG13_"))
    outline_area = total - buffers

    x0, y0, x1, y1 = core_box(arguments.port_def, sizes)
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * outline_area / core
    result(abs(utilization - TARGET) <= TOLERANCE,
           f"partition utilization {utilization:.2f}%, target {TARGET:.0f} +/- {TOLERANCE} "
           f"({total:.0f} um2 less {buffers:.0f} of buffers, SRAMs {macros:.0f} included, "
           f"over a core of {x1 - x0:.2f} x {y1 - y0:.2f} um)")

    # The routed partition, for comparison: fill and decoupling cells are
    # left out, and the SRAMs' halos are taken off the core
    counts = placed_masters(arguments.port_def)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        raise Unreadable(f"{arguments.port_def}: no LEF size for {', '.join(missing[:3])}")
    standard = sum(count * sizes[name][0] * sizes[name][1] for name, count in counts.items()
                   if name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_", name))
    placed_macros = sum(count * sizes[name][0] * sizes[name][1] for name, count in counts.items()
                        if name.startswith("RM_IHPSG13_"))
    halo_x, halo_y = macro_halo(arguments.port_settings)
    halos = sum(count * (sizes[name][0] + 2 * halo_x) * (sizes[name][1] + 2 * halo_y)
                for name, count in counts.items() if name.startswith("RM_IHPSG13_"))
    print(f"FIGURE routed partition utilization {100.0 * (standard + placed_macros) / core:.1f}% "
          f"(standard cells {standard:.0f} um2 and SRAMs {placed_macros:.0f} um2 over the core)")
    print(f"FIGURE routed partition standard-cell density {100.0 * standard / (core - halos):.1f}% "
          f"(standard cells over the core less the SRAMs and their {halo_x:.2f} x {halo_y:.2f} um halos, "
          f"{core - halos:.0f} um2)")


def check_channels(arguments, sizes):
    if PARTITION not in sizes:
        raise Unreadable(f"no MACRO {PARTITION} in {arguments.port_lef}")
    width, height = sizes[PARTITION]
    die_width, die_height = die_size(arguments.port_def)
    result(abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001,
           f"{PARTITION} LEF outline {width:.2f} x {height:.2f} um matches its die "
           f"{die_width:.2f} x {die_height:.2f} um")

    placed = placed_instances(arguments.top_def, PARTITION)
    result(sorted(placed) == PARTITIONS, f"four partitions placed at the top ({', '.join(sorted(placed))})")
    if not placed:
        return

    boxes = []
    for name, (x, y, orient) in placed.items():
        across, up = (height, width) if orient in ORIENT_SWAPS else (width, height)
        boxes.append((x, y, x + across, y + up, name))
    boxes.sort()
    for left, right in zip(boxes, boxes[1:]):
        side_by_side = min(left[3], right[3]) > max(left[1], right[1])
        channel = right[0] - left[2]
        result(side_by_side and 0.0 <= channel <= CHANNEL_LIMIT,
               f"channel {left[4]} to {right[4]} {channel:.2f} um, at most {CHANNEL_LIMIT:.0f} um"
               + ("" if side_by_side else " (not side by side)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-reports", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--port-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--port-settings", required=True)
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lefs + [arguments.port_lef])
        check_partition(arguments, sizes)
        check_channels(arguments, sizes)
    except Unreadable as error:
        result(False, str(error))

    if failures:
        print(f"check_utilization: {failures} items failed")
        return 1
    print("check_utilization: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
