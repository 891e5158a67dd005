#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_views.py  Interim LEF and Liberty views of the port partition
# ----------------------------------------------------------------------------
import argparse
import math
import re
from pathlib import Path

# ============================================================================
# Pins of the partition boundary
# ============================================================================

# name, direction, width, edge
PINS = [
    ("gmii_rx_clk",   "input",  1,     "south"),
    ("gmii_rx_rst_n", "input",  1,     "south"),
    ("gmii_rxd",      "input",  8,     "south"),
    ("gmii_rx_dv",    "input",  1,     "south"),
    ("gmii_rx_er",    "input",  1,     "south"),
    ("core_clk",      "input",  1,     "north"),
    ("core_rst_n",    "input",  1,     "north"),
    ("port_index",    "input",  2,     "north"),
    ("time_gray",     "input",  32,    "north"),
    ("cfg_valid",     "input",  1,     "north"),
    ("cfg_write",     "input",  1,     "north"),
    ("cfg_addr",      "input",  7,     "north"),
    ("cfg_wdata",     "input",  32,    "north"),
    ("cfg_done",      "output", 1,     "north"),
    ("cfg_rdata",     "output", 32,    "north"),
    ("cfg_error",     "output", 1,     "north"),
    ("head_valid",    "output", 1,     "north"),
    ("head_done",     "output", 1,     "north"),
    ("head_discard",  "output", 1,     "north"),
    ("head_desc",     "output", 64,    "north"),
    ("head_hits",     "output", 16,    "north"),
    ("rec_grant",     "input",  1,     "north"),
    ("rec_pop",       "input",  1,     "north"),
    ("rec_valid",     "output", 1,     "north"),
    ("rec_data",      "output", 64,    "north"),
    ("rec_last",      "output", 1,     "north"),
    ("live",          "output", 1,     "north"),
    ("enabled",       "output", 1,     "north"),
    ("mbist_run",     "input",  1,     "north"),
    ("mbist_access",  "input",  1,     "north"),
    ("mbist_write",   "input",  1,     "north"),
    ("mbist_masked",  "input",  1,     "north"),
    ("mbist_address", "input",  9,     "north"),
    ("mbist_pattern", "input",  2,     "north"),
    ("mbist_fail",    "output", 2,     "north"),
    ("mbist_fail_address", "output", 9, "north"),
    ("mbist_fail_buffer",  "output", 1, "north"),
    ("scan_clk",      "input",  1,     "north"),
    ("scan_en",       "input",  1,     "north"),
    ("test_mode",     "input",  1,     "north"),
    ("scan_in",       "input",  4,     "north"),
    ("scan_out",      "output", 4,     "north"),
]

CLOCKS = {"gmii_rx_clk", "core_clk"}

# ============================================================================
# Timing budgets
# ============================================================================

# Inputs may take half of the core period inside the partition and outputs
# leave 70% of it outside, the self-test's half. The receive inputs leave the top 0.3 ns of wire
# after its own 45% input delay. The time bus gets the partition's 1.5 ns
# share of its bound into the receive synchronizers. Scan pins follow the
# tree of their chain.
# Each entry: clock, kind, slow ns, fast ns
SYNC = {
    "cfg_valid":  ("core_clk",    "setup", 4.35, 2.20),
    "cfg_write":  ("core_clk",    "setup", 4.35, 2.20),
    "cfg_addr":   ("core_clk",    "setup", 4.35, 2.20),
    "cfg_wdata":  ("core_clk",    "setup", 4.35, 2.20),
    "rec_grant":  ("core_clk",    "setup", 4.35, 2.20),
    "rec_pop":    ("core_clk",    "setup", 4.35, 2.20),
    "gmii_rxd":   ("gmii_rx_clk", "setup", 3.85, 1.90),
    "gmii_rx_dv": ("gmii_rx_clk", "setup", 3.85, 1.90),
    "gmii_rx_er": ("gmii_rx_clk", "setup", 3.85, 1.90),
    "scan_en":    ("core_clk",    "setup", 4.35, 2.20),
    "time_gray":  ("gmii_rx_clk", "setup", 1.50, 0.75),
    "cfg_done":   ("core_clk",    "clock_to_out", 2.61, 1.10),
    "cfg_rdata":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "cfg_error":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "head_valid": ("core_clk",    "clock_to_out", 2.61, 1.10),
    "head_done":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "head_discard": ("core_clk",  "clock_to_out", 2.61, 1.10),
    "head_desc":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "head_hits":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "rec_valid":  ("core_clk",    "clock_to_out", 2.61, 1.10),
    "rec_data":   ("core_clk",    "clock_to_out", 2.61, 1.10),
    "rec_last":   ("core_clk",    "clock_to_out", 2.61, 1.10),
    "live":       ("core_clk",    "clock_to_out", 2.61, 1.10),
    "enabled":           ("core_clk",    "clock_to_out", 2.61, 1.10),
    "mbist_run":         ("core_clk",    "setup", 4.35, 2.20),
    "mbist_access":      ("core_clk",    "setup", 4.35, 2.20),
    "mbist_write":       ("core_clk",    "setup", 4.35, 2.20),
    "mbist_masked":      ("core_clk",    "setup", 4.35, 2.20),
    "mbist_address":     ("core_clk",    "setup", 4.35, 2.20),
    "mbist_pattern":     ("core_clk",    "setup", 4.35, 2.20),
    "mbist_fail":        ("core_clk",    "clock_to_out", 4.35, 2.20),
    "mbist_fail_address": ("core_clk",    "clock_to_out", 4.35, 2.20),
    "mbist_fail_buffer": ("core_clk",    "clock_to_out", 4.35, 2.20),
}

# Chains 0 and 1 shift on the receive tree and chains 2 and 3 on the core
# tree. The receive tree takes scan_clk behind the partition's own test mux,
# which this view leaves out, so those chains are timed from gmii_rx_clk.
SCAN_BITS = {0: "gmii_rx_clk", 1: "gmii_rx_clk", 2: "core_clk", 3: "core_clk"}

# The typical view takes the mean of the other two
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ":  ("typ_1p20V_25C",   1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}


def corner_value(corner, slow, fast):
    return {"slow": slow, "typ": (slow + fast) / 2, "fast": fast}[corner]

# ============================================================================
# Outline and pins
# ============================================================================


def read_def(path):
    """Outline in um and pin shapes {name: [(layer, x0, y0, x1, y1)]}."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    shapes = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        rects = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if place is None or place.group(3) != "N":
            raise SystemExit(f"pin {name}: unplaced or not in orientation N")
        px, py = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in rects:
            shapes.setdefault(name, []).append(
                (layer, (px + int(x0)) / units, (py + int(y0)) / units,
                 (px + int(x1)) / units, (py + int(y1)) / units))
    return die[2] - die[0], die[3] - die[1], shapes


def estimate_pins(pins, width, height):
    """Signal pins spread over their edges, supply straps as in the partition grid."""
    shapes = {}
    for edge in ("south", "north"):
        bits = [(name, width_bits) for name, _, width_bits, side in pins if side == edge]
        names = [name if count == 1 else f"{name}[{i}]" for name, count in bits for i in range(count)]
        # MAC pins in the middle third of the south edge, the rest over the north edge
        left, right = (width / 3, 2 * width / 3) if edge == "south" else (10.0, width - 10.0)
        step = (right - left) / len(names)
        for index, name in enumerate(names):
            x = round((left + (index + 0.5) * step) / 0.48) * 0.48
            y0, y1 = (0.0, 0.72) if edge == "south" else (height - 0.72, height)
            shapes[name] = [("Metal4", x - 0.1, y0, x + 0.1, y1)]
    # TopMetal1 straps of 2.2 um, VDD and VSS alternating every 75.6 um
    for index in range(int((width - 13.6) / 37.8) + 1):
        x = 13.6 + index * 37.8
        if x + 1.1 > width:
            break
        net = "VDD" if index % 2 == 0 else "VSS"
        shapes.setdefault(net, []).append(("TopMetal1", x - 1.1, 0.0, x + 1.1, height))
    return shapes


# ============================================================================
# LEF
# ============================================================================


def pin_widths(shapes):
    """Bus widths as the DEF has them, so the rule count follows the partition."""
    widths = {}
    for name in shapes:
        base, _, index = name.partition("[")
        if base in ("VDD", "VSS"):
            continue
        if base not in {pin for pin, _, _, _ in PINS}:
            raise SystemExit(f"pin {name} of the DEF is not a partition pin")
        widths[base] = max(widths.get(base, 0), int(index[:-1]) + 1 if index else 1)
    return widths


def write_lef(path, pins, width, height, shapes):
    direction = {}
    for name, kind, count, _ in pins:
        for i in range(count):
            direction[name if count == 1 else f"{name}[{i}]"] = kind.upper()
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO capbuf_port",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             "  FOREIGN capbuf_port 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for name in sorted(shapes):
        if name in ("VDD", "VSS"):
            lines += [f"  PIN {name}", "    DIRECTION INOUT ;",
                      f"    USE {'POWER' if name == 'VDD' else 'GROUND'} ;"]
        else:
            if name not in direction:
                raise SystemExit(f"pin {name} of the DEF is not a partition pin")
            lines += [f"  PIN {name}", f"    DIRECTION {direction[name]} ;", "    USE SIGNAL ;"]
        lines.append("    PORT")
        for layer, x0, y0, x1, y1 in shapes[name]:
            lines += [f"      LAYER {layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"]
        lines += ["    END", f"  END {name}"]
    missing = set(direction) - set(shapes)
    if missing:
        raise SystemExit(f"partition pins without a shape: {sorted(missing)[:5]}")

    # Metal1 to Metal5 are the partition's own. TopMetal1 is free only on the
    # supply straps, and TopMetal2 stays open for the top's grid.
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    straps = sorted((x0, x1) for net in ("VDD", "VSS") for layer, x0, _, x1, _ in shapes[net]
                    if layer == "TopMetal1")
    lines.append("    LAYER TopMetal1 ;")
    edge = 0.0
    for x0, x1 in straps:
        if x0 > edge:
            lines.append(f"      RECT {edge:.3f} 0.000 {x0:.3f} {height:.3f} ;")
        edge = max(edge, x1)
    if edge < width:
        lines.append(f"      RECT {edge:.3f} 0.000 {width:.3f} {height:.3f} ;")
    lines += ["  END", "END capbuf_port", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Liberty
# ============================================================================


def scalar(value):
    return f'values ("{value:.3f}");'


def write_liberty(path, pins, corner, width, height):
    name, voltage, temperature = CORNERS[corner]
    out = [f"library (capbuf_port_{name}) {{",
           "  delay_model : table_lookup;",
           '  time_unit : "1ns";',
           '  voltage_unit : "1V";',
           '  current_unit : "1uA";',
           "  capacitive_load_unit (1,pf);",
           '  leakage_power_unit : "1pW";',
           '  pulling_resistance_unit : "1kohm";',
           "  nom_process : 1;",
           f"  nom_voltage : {voltage};",
           f"  nom_temperature : {temperature};",
           "  input_threshold_pct_rise : 50;",
           "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;",
           "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 20;",
           "  slew_lower_threshold_pct_fall : 20;",
           "  slew_upper_threshold_pct_rise : 80;",
           "  slew_upper_threshold_pct_fall : 80;",
           "  slew_derate_from_library : 1;"]
    for width_bits in sorted({count for _, _, count, _ in pins if count > 1}):
        out += [f"  type (bus{width_bits}) {{", "    base_type : array;", "    data_type : bit;",
                f"    bit_width : {width_bits};", f"    bit_from : {width_bits - 1};",
                "    bit_to : 0;", "    downto : true;", "  }"]
    out += ["  cell (capbuf_port) {", f"    area : {width * height:.1f};",
            "    dont_touch : true;", "    interface_timing : true;"]

    def arcs(pin, kind, clock, value):
        if kind == "setup":
            return ["      timing () {", f'        related_pin : "{clock}";',
                    "        timing_type : setup_rising;",
                    f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                    f"        fall_constraint (scalar) {{ {scalar(value)} }}", "      }",
                    "      timing () {", f'        related_pin : "{clock}";',
                    "        timing_type : hold_rising;",
                    f"        rise_constraint (scalar) {{ {scalar(0.0)} }}",
                    f"        fall_constraint (scalar) {{ {scalar(0.0)} }}", "      }"]
        return ["      timing () {", f'        related_pin : "{clock}";',
                "        timing_type : rising_edge;", "        timing_sense : non_unate;",
                f"        cell_rise (scalar) {{ {scalar(value)} }}",
                f"        cell_fall (scalar) {{ {scalar(value)} }}",
                f"        rise_transition (scalar) {{ {scalar(0.15)} }}",
                f"        fall_transition (scalar) {{ {scalar(0.15)} }}", "      }"]

    for pin, kind, count, _ in pins:
        body = [f"      direction : {kind};"]
        if kind == "input":
            body.append(f"      capacitance : {0.010 if pin in CLOCKS else 0.005};")
        else:
            body.append("      max_capacitance : 0.3;")
        if pin in CLOCKS:
            body.append("      clock : true;")
        if pin in SYNC:
            clock, arc, slow, fast = SYNC[pin]
            body += arcs(pin, arc, clock, corner_value(corner, slow, fast))
        if pin in ("scan_in", "scan_out"):
            arc = "setup" if pin == "scan_in" else "clock_to_out"
            value = {"setup": (2.0, 1.0), "clock_to_out": (2.61, 1.10)}[arc]
            out += [f"    bus ({pin}) {{", f"      bus_type : bus{count};"] + body
            for bit, clock in SCAN_BITS.items():
                out += [f"      pin ({pin}[{bit}]) {{"]
                out += ["  " + line for line in arcs(pin, arc, clock, corner_value(corner, *value))]
                out += ["      }"]
            out += ["    }"]
            continue
        if count == 1:
            out += [f"    pin ({pin}) {{"] + body + ["    }"]
        else:
            out += [f"    bus ({pin}) {{", f"      bus_type : bus{count};"] + body + ["    }"]
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed partition DEF")
    parser.add_argument("--size", nargs=2, type=float, default=(840.0, 1680.0),
                        help="estimated outline in um, used without a DEF")
    parser.add_argument("--rules", type=int, default=16, help="match rules, used without a DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.def_file:
        width, height, shapes = read_def(args.def_file)
        widths = pin_widths(shapes)
        source = f"outline and pins of {args.def_file}"
    else:
        width = math.floor(args.size[0] / 0.48) * 0.48
        height = math.floor(args.size[1] / 3.78) * 3.78
        widths = {"head_hits": args.rules}
        source = "estimated outline and pins"
    pins = [(name, kind, widths.get(name, count), edge) for name, kind, count, edge in PINS]
    if not args.def_file:
        shapes = estimate_pins(pins, width, height)
    write_lef(out / "capbuf_port.lef", pins, width, height, shapes)
    for corner in CORNERS:
        write_liberty(out / f"capbuf_port_{corner}.lib", pins, corner, width, height)
    (out / "source.txt").write_text(f"{source}\ntiming arcs are port budgets (estimate)\n")
    print(f"capbuf_port views {width:.2f} x {height:.2f} um from {source}")


if __name__ == "__main__":
    main()
