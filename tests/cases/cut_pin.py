#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_pin.py  Netlist copy with one cell pin left open
# ----------------------------------------------------------------------------
"""Open one input pin of the register behind an output port."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|capbuf_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port, e.g. scan_out[2]")
    parser.add_argument("--pin", required=True, help="pin to open, e.g. SCD or RESET_B")
    parser.add_argument("--back", type=int, default=0, help="registers to walk up the scan chain")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Drivers of every net by cell output pin
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)

    # Back through buffers, inverters and delay cells to the register
    def register_behind(net):
        while net in driver:
            name, _ = driver[net]
            master, pins, _ = cells[name]
            if PASS_THROUGH.match(master):
                net = pins["A"]
                continue
            return name
        sys.exit(f"no register drives net {net}")

    port_assign = re.search(r"assign\s+" + re.escape(args.port) + r"\s*=\s*(\S+?)\s*;", text)
    net = port_assign.group(1) if port_assign else args.port
    name = register_behind(net)

    # Up the scan chain, one register a step
    for _ in range(args.back):
        name = register_behind(cells[name][1]["SCD"])

    master, pins, (start, end) = cells[name]
    if args.pin not in pins:
        sys.exit(f"{name} ({master}) has no pin {args.pin}")
    body = text[start:end]
    cut, count = re.subn(r"\." + args.pin + r"\s*\([^()]*\)", "." + args.pin + "()", body)
    if count != 1:
        sys.exit(f"pin {args.pin} of {name} found {count} times")
    with open(args.output, "w") as output:
        output.write(text[:start] + cut + text[end:])
    print(f"{args.port}: pin {args.pin} of {name} ({master}, was {pins[args.pin]}) left open in {args.output}")


if __name__ == "__main__":
    main()
