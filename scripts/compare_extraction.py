#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_extraction.py  Layout against sign-off extraction, net by net
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5",
         "TopMetal1": "TM1", "TopMetal2": "TM2"}
FLOW_PARASITICS = Path(__file__).resolve().parent.parent / "flow" / "common" / "parasitics.tcl"

CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# DEF wiring
# ============================================================================

def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if not match and required:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1) if match else ""


def via_cuts(text, path):
    """Cut layer of each via that the DEF defines."""
    cuts = {}
    for statement in section(text, "VIAS", path, required=False).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if words[0] != "-" or not match:
            raise Unreadable(f"{path}: unparsed via: {' '.join(words)[:80]}")
        cuts[words[1]] = match.group(2)
    return cuts


def cut_of(via, cuts, path, net):
    cut = cuts.get(via)
    if cut is None:
        match = re.match(r"(TopVia\d|Via\d)_?", via)
        cut = match.group(1) if match else None
    if cut not in CUTS:
        raise Unreadable(f"{path}: net {net} has via {via} on no known cut layer")
    return cut


def wiring(tokens, start, cuts, path, net):
    """Length per layer in DEF units and vias per cut layer of one net."""
    lengths = dict.fromkeys(LAYERS, 0)
    vias = dict.fromkeys(CUTS, 0)
    layer = last = None
    after_via = False
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ROUTE_STARTS:
                layer, last, after_via = tokens[index + 2], None, False
                index += 3
            elif keyword in NET_KEYWORDS:
                layer = None
                index += 3
            else:
                raise Unreadable(f"{path}: net {net} has unparsed attribute + {keyword}")
            if layer is not None and layer not in LAYERS:
                raise Unreadable(f"{path}: net {net} is routed on unknown layer {layer}")
            continue
        if layer is None:
            raise Unreadable(f"{path}: net {net} has unparsed wiring at {token}")
        if token == "NEW":
            layer, last, after_via = tokens[index + 1], None, False
            if layer not in LAYERS:
                raise Unreadable(f"{path}: net {net} is routed on unknown layer {layer}")
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            # Patches add metal to a pin or via, not to the wire length
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Unreadable(f"{path}: net {net} has an unparsed RECT")
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if after_via or len(values) not in (2, 3):
                raise Unreadable(f"{path}: net {net} has an unparsed point ( {' '.join(values)} )")
            if "*" in values[:2] and last is None:
                raise Unreadable(f"{path}: net {net} starts a wire with *")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        else:
            vias[cut_of(token, cuts, path, net)] += 1
            after_via = True
            index += 1
    return lengths, vias


def read_def(path):
    """{net: (lengths in um, vias, pins as INSTANCE/PIN, use)} of every net."""
    text = read_text(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    units = int(match.group(1))
    cuts = via_cuts(text, path)

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: unparsed net: {' '.join(tokens)[:80]}")
        name = plain(tokens[1])
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append(f"{plain(tokens[index + 1])}/{plain(tokens[index + 2])}")
            index += 4
        lengths, vias = wiring(tokens, index, cuts, path, name)
        use = re.search(r"\+ USE (\S+)", statement)
        nets[name] = ({layer: value / units for layer, value in lengths.items()}, vias, pins,
                      use.group(1) if use else "SIGNAL")
    return nets


# ============================================================================
# SPEF
# ============================================================================

def unit(words, table, path, number):
    if len(words) != 3 or words[2] not in table:
        raise Unreadable(f"{path} line {number}: unparsed unit: {' '.join(words)}")
    return float(words[1]) * table[words[2]]


def read_spef(path):
    """Header and {net: (capacitance fF, resistance ohm)} of one SPEF."""
    header = {}
    names = {}
    nets = {}
    state = "header"
    net = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        keyword = words[0]
        if keyword in HEADER and state == "header":
            header[keyword] = " ".join(words[1:])
            if keyword == "*C_UNIT":
                capacitance_unit = unit(words, CAPACITANCE_UNITS, path, number)
            elif keyword == "*R_UNIT":
                resistance_unit = unit(words, RESISTANCE_UNITS, path, number)
        elif keyword in ("*NAME_MAP", "*PORTS") and state in ("header", "*NAME_MAP"):
            state = keyword
        elif keyword == "*D_NET" and state in ("header", "*NAME_MAP", "*PORTS", "nets") and len(words) == 3:
            if "*C_UNIT" not in header or "*R_UNIT" not in header:
                raise Unreadable(f"{path}: no *C_UNIT or *R_UNIT before the first net")
            net = [plain(names.get(words[1], words[1])), float(words[2]), 0.0, 0.0]
            state = "net"
        elif keyword in ("*CONN", "*CAP", "*RES") and state in ("net", "*CONN", "*CAP", "*RES"):
            state = keyword
        elif keyword == "*END" and state in ("*CONN", "*CAP", "*RES"):
            name, total, summed, resistance = net
            if abs(summed - total) > 0.005 * total + 1e-9:
                raise Unreadable(f"{path}: net {name} totals {total:g} but its *CAP lines add up to {summed:g}")
            nets[name] = (total * capacitance_unit, resistance * resistance_unit)
            state = "nets"
        elif state == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
            names[keyword] = words[1]
        elif state == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            pass
        elif state == "*CONN" and keyword in ("*P", "*I"):
            pass
        elif state == "*CAP" and len(words) in (3, 4):
            net[2] += float(words[-1])
        elif state == "*RES" and len(words) == 4:
            net[3] += float(words[3])
        else:
            raise Unreadable(f"{path} line {number}: unparsed {state} line or section: {line.strip()[:80]}")
    if state not in ("nets", "*NAME_MAP", "*PORTS") or not nets:
        raise Unreadable(f"{path}: ends inside {state}, with {len(nets)} nets read")
    return header, nets


def corner_factor(corner):
    match = re.search(r"corner_wire_capacitance\s+\{([^}]*)\}", read_text(FLOW_PARASITICS))
    if not match:
        raise Unreadable(f"{FLOW_PARASITICS}: no corner_wire_capacitance")
    factors = dict(zip(match.group(1).split()[0::2], match.group(1).split()[1::2]))
    if corner not in factors:
        raise Unreadable(f"{FLOW_PARASITICS}: no factor for corner {corner}")
    return float(factors[corner])


# ============================================================================
# Per-layer fit
# ============================================================================

def fit(rows, columns, values, label):
    """Least-squares coefficients of each column, with the relative rms error."""
    try:
        import numpy
    except ImportError:
        raise Unreadable("the per-layer fit needs NumPy")
    used = [column for column in range(len(columns)) if any(row[column] > 0 for row in rows)]
    if len(rows) < 2 * len(used):
        raise Unreadable(f"{label}: {len(rows)} nets are too few to fit {len(used)} layers")
    matrix = numpy.array([[row[column] for column in used] for row in rows])
    target = numpy.array(values)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(used):
        raise Unreadable(f"{label}: the layers of the chosen nets cannot be told apart (rank {rank} of {len(used)})")
    residual = matrix @ solution - target
    rms = float(numpy.sqrt(numpy.mean(residual ** 2)) / max(numpy.mean(numpy.abs(target)), 1e-12))
    coefficients = dict.fromkeys(columns)
    for column, value in zip(used, solution):
        coefficients[columns[column]] = float(value)
    return coefficients, rms


def per_layer(chosen, nets, layout, signoff, factor):
    """Resistance per um and per cut, and capacitance per um, of each layer."""
    names = sorted(chosen)
    lengths = [[nets[name][0][layer] for layer in LAYERS] for name in names]
    both = [row + [nets[name][1][cut] for cut in CUTS] for row, name in zip(lengths, names)]
    columns = LAYERS + CUTS
    fits = {}
    for label, table, scale in (("layout", layout, factor), ("signoff", signoff, 1.0)):
        resistance = fit(both, columns, [table[name][1] for name in names], f"{label} resistance")
        capacitance = fit(lengths, LAYERS, [table[name][0] * scale for name in names], f"{label} capacitance")
        fits[label] = (resistance, capacitance)

    print(f"Per-layer fit over {len(names)} nets: resistance against length and cuts, capacitance "
          "against length")
    print(f"{'layer':9}  {'length':>9}  {'R layout':>9}  {'R signoff':>9}  {'ratio':>6}"
          f"  {'C layout':>9}  {'C signoff':>9}  {'ratio':>6}")
    print(f"{'':9}  {'um, cuts':>9}  {'ohm/um':>9}  {'ohm/um':>9}  {'':6}  {'fF/um':>9}  {'fF/um':>9}")

    def cell(value, form):
        return f"{value:{form}}" if value is not None else f"{'-':>{len(format(0.0, form))}}"

    for layer in LAYERS:
        total = sum(nets[name][0][layer] for name in names)
        if total == 0:
            continue
        layout_r = fits["layout"][0][0][layer]
        signoff_r = fits["signoff"][0][0][layer]
        layout_c = fits["layout"][1][0][layer]
        signoff_c = fits["signoff"][1][0][layer]
        print(f"{layer:9}  {total:9.1f}  {cell(layout_r, '9.3f')}  {cell(signoff_r, '9.3f')}"
              f"  {ratio(signoff_r, layout_r)}  {cell(layout_c, '9.4f')}  {cell(signoff_c, '9.4f')}"
              f"  {ratio(signoff_c, layout_c)}")
    for cut in CUTS:
        total = sum(nets[name][1][cut] for name in names)
        if total == 0:
            continue
        layout_r = fits["layout"][0][0][cut]
        signoff_r = fits["signoff"][0][0][cut]
        print(f"{cut:9}  {total:9d}  {cell(layout_r, '9.2f')}  {cell(signoff_r, '9.2f')}"
              f"  {ratio(signoff_r, layout_r)}   (ohm a cut)")
    print("rms error of the fit, relative to the mean net: "
          f"R layout {fits['layout'][0][1]:.1%}, R signoff {fits['signoff'][0][1]:.1%}, "
          f"C layout {fits['layout'][1][1]:.1%}, C signoff {fits['signoff'][1][1]:.1%}")


# ============================================================================
# Report
# ============================================================================

def ratio(signoff, layout):
    if signoff is None or layout is None:
        return "     -"
    return f"{signoff / layout:6.2f}" if layout > 0 else "     -"


def routed(net):
    lengths, vias, _, _ = net
    return sum(lengths.values()) > 0 or sum(vias.values()) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--corner", help="scale the layout SPEF's capacitance as the flow does at this corner")
    parser.add_argument("--nets", nargs="*", default=[])
    parser.add_argument("--net-pattern", nargs="*", default=[])
    parser.add_argument("--cell-pattern", nargs="*", default=[])
    parser.add_argument("--pin-pattern", nargs="*", default=[], help="INSTANCE/PIN patterns")
    parser.add_argument("--clock-nets", action="store_true", help="every net that the DEF marks as clock")
    parser.add_argument("--sample", type=int, default=0, help="this many routed signal nets drawn at random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-layer", action="store_true", help="fit R and C of each layer over the chosen nets")
    parser.add_argument("--summary", action="store_true", help="totals and fit only, no line for each net")
    arguments = parser.parse_args()

    try:
        nets = read_def(arguments.def_file)
        layout_header, layout = read_spef(arguments.layout_spef)
        signoff_header, signoff = read_spef(arguments.signoff_spef)
        factor = corner_factor(arguments.corner) if arguments.corner else 1.0
        signals = {name for name, net in nets.items() if net[3] not in ("POWER", "GROUND")}

        # Routed nets that the layout's extraction left without a resistor
        unwired = sorted(name for name in signals if routed(nets[name])
                         and (name not in layout or layout[name][1] == 0))

        # Net selection
        chosen = {plain(name) for name in arguments.nets}
        for pattern in arguments.net_pattern:
            chosen |= {name for name in nets if fnmatch.fnmatchcase(name, pattern)}
        for pattern in arguments.cell_pattern:
            chosen |= {name for name, (_, _, pins, _) in nets.items()
                       if any(fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], pattern) for pin in pins)}
        for pattern in arguments.pin_pattern:
            chosen |= {name for name, (_, _, pins, _) in nets.items()
                       if any(fnmatch.fnmatchcase(pin, pattern) for pin in pins)}
        if arguments.clock_nets:
            clocks = {name for name in signals if nets[name][3] == "CLOCK" and routed(nets[name])}
            if not clocks:
                raise Unreadable(f"{arguments.def_file}: no routed net marked USE CLOCK")
            chosen |= clocks
        if arguments.sample:
            pool = sorted(name for name in signals if nets[name][3] == "SIGNAL" and routed(nets[name])
                          and name not in unwired)
            if len(pool) < arguments.sample:
                raise Unreadable(f"{arguments.def_file}: {len(pool)} routed signal nets, fewer than "
                                 f"the sample of {arguments.sample}")
            chosen |= set(random.Random(arguments.seed).sample(pool, arguments.sample))
        chosen &= signals
        if not chosen:
            raise Unreadable("no net chosen")
        for name in sorted(chosen):
            for source, table in ((arguments.def_file, nets), (arguments.layout_spef, layout),
                                  (arguments.signoff_spef, signoff)):
                if name not in table:
                    raise Unreadable(f"net {name} is not in {source}")
    except Unreadable as error:
        print(f"ERROR compare_extraction: {error}")
        return 1

    # ------------------------------------------------------------------ Nets
    for label, path, header in (("layout ", arguments.layout_spef, layout_header),
                                ("signoff", arguments.signoff_spef, signoff_header)):
        program = " ".join(header.get(key, "").strip('"') for key in ("*PROGRAM", "*VERSION"))
        print(f"{label}  {path}  ({program}, C_UNIT {header['*C_UNIT']})")
    if arguments.corner:
        print(f"layout capacitance x{factor:g} for the {arguments.corner} corner, as the flow times it; "
              "resistance as extracted in both")
    clock_count = sum(1 for name in chosen if nets[name][3] == "CLOCK")
    print(f"{len(chosen)} nets: {clock_count} clock, {len(chosen) - clock_count} signal")
    print()
    used = [layer for layer in LAYERS if any(nets[name][0][layer] > 0 for name in chosen)]
    width = max(len(name) for name in chosen)
    columns = "".join(f"{SHORT[layer]:>9}" for layer in used)
    print(f"{'net':{width}}  use  {columns}   vias   R layout  R signoff  ratio"
          f"   C layout  C signoff  ratio")
    print(f"{'':{width}}       {'um':>{len(columns)}}              ohm        ohm"
          f"             fF         fF")
    totals = [0.0, 0.0, 0.0, 0.0]
    for name in sorted(chosen):
        lengths, vias, _, use = nets[name]
        layout_c, layout_r = layout[name]
        signoff_c, signoff_r = signoff[name]
        layout_c *= factor
        for position, value in enumerate((layout_r, signoff_r, layout_c, signoff_c)):
            totals[position] += value
        if not arguments.summary:
            print(f"{name:{width}}  {use[:3].lower():3}  "
                  + "".join(f"{lengths[layer]:9.1f}" for layer in used)
                  + f"  {sum(vias.values()):5d}  {layout_r:9.1f}  {signoff_r:9.1f} {ratio(signoff_r, layout_r)}"
                  f"  {layout_c:9.2f}  {signoff_c:9.2f} {ratio(signoff_c, layout_c)}")

    # ------------------------------------------------------------------ Totals
    if not arguments.summary:
        print()
    print(f"{'all ' + str(len(chosen)) + ' nets':{width}}       "
          + "".join(f"{sum(nets[name][0][layer] for name in chosen):9.1f}" for layer in used)
          + f"  {sum(sum(nets[name][1].values()) for name in chosen):5d}"
          f"  {totals[0]:9.1f}  {totals[1]:9.1f} {ratio(totals[1], totals[0])}"
          f"  {totals[2]:9.2f}  {totals[3]:9.2f} {ratio(totals[3], totals[2])}")
    print("vias by cut layer: " + ", ".join(
        f"{cut} {sum(nets[name][1][cut] for name in chosen)}" for cut in CUTS))

    # ------------------------------------------------------------------ Layers
    # Neither SPEF ties a resistor or capacitor to a layer, so each layer's
    # share is fitted from the lengths and cuts that the DEF gives each net
    if arguments.per_layer:
        print()
        try:
            per_layer(chosen, nets, layout, signoff, factor)
        except Unreadable as error:
            print(f"ERROR compare_extraction: {error}")
            return 1
    else:
        print("R and C are totals per net: neither SPEF ties a resistor or capacitor to a layer, "
              "so --per-layer fits them against the DEF's lengths and cuts")

    # ------------------------------------------------------------------ Unwired nets
    print()
    print(f"routed nets that the layout's extraction gives no wire: {len(unwired)}")
    for name in unwired[:20]:
        pins = " ".join(nets[name][2][:3])
        signoff_c = f"{signoff[name][0]:.2f} fF" if name in signoff else "missing"
        print(f"  {name}  ({pins})  signoff {signoff_c}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
