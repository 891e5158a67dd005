#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_lengths.py  Scan chain lengths from the stitching log
# ----------------------------------------------------------------------------
"""Write the chain lengths as plusargs +chain_length_K=N."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"Scan chain (\d+): (\d+) flops on ")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s")
LATCH = re.compile(r"^\s*sg13g2_dl[hl]\w*\s")
LOCKUP = re.compile(r"(\d+) lockup latches inserted")
PARTITION_CHAINS = 4
PARTITIONS = 4


def read_log(path):
    lengths = {}
    latches = None
    with open(path) as log:
        for line in log:
            if "Scan chain" in line:
                match = CHAIN_LINE.search(line)
                if not match:
                    sys.exit(f"{path}: unparsed scan chain line: {line.strip()}")
                chain, flops = int(match.group(1)), int(match.group(2))
                if chain in lengths:
                    sys.exit(f"{path}: scan chain {chain} stitched twice, the log holds several runs")
                lengths[chain] = flops
            elif LOCKUP.search(line):
                latches = int(LOCKUP.search(line).group(1))
    if not lengths:
        sys.exit(f"{path}: no scan chain lines")
    return lengths, latches


def count_cells(path, pattern):
    with open(path) as netlist:
        return sum(1 for line in netlist if pattern.match(line))


# The stitched flops must add up to the scan flops of the netlist, so that a
# log of another run or a chain missing from it stops the check.
def check_total(name, lengths, chains, netlist):
    missing = [chain for chain in chains if chain not in lengths]
    if missing:
        sys.exit(f"{name}: chains {missing} missing from the log")
    total = sum(lengths[chain] for chain in chains)
    flops = count_cells(netlist, SCAN_FLOP)
    if total != flops:
        sys.exit(f"{name}: the log stitches {total} flops, the netlist {netlist} holds {flops}")
    print(f"{name}: {len(chains)} chains, {total} scan flops, matching the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--port-log", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--top-netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    port_lengths, _ = read_log(args.port_log)
    port_latches = count_cells(args.port_netlist, LATCH)
    if port_latches:
        sys.exit(f"capbuf_port: {port_latches} latches in a partition whose chains need none")
    check_total("capbuf_port", port_lengths, range(PARTITION_CHAINS), args.port_netlist)
    lengths = {chain: port_lengths[chain] for chain in range(PARTITION_CHAINS)}

    # Chains 4n to 4n+3 of the top are those of partition n
    if args.top_log:
        top_lengths, latches = read_log(args.top_log)
        top_chains = sorted(top_lengths)
        if top_chains != list(range(PARTITIONS * PARTITION_CHAINS, top_chains[-1] + 1)):
            sys.exit(f"{args.top_log}: top chains {top_chains} do not follow the partitions' chains")
        check_total("capbuf", top_lengths, top_chains, args.top_netlist)
        # A lockup latch is open while the clock before it is low, so it adds
        # no shift cycle. Its count is checked all the same.
        netlist_latches = count_cells(args.top_netlist, LATCH)
        if latches != netlist_latches:
            sys.exit(f"capbuf: the log inserts {latches} lockup latches, the netlist holds {netlist_latches}")
        print(f"capbuf: {latches} lockup latches, matching the netlist")
        lengths = {}
        for partition in range(PARTITIONS):
            for chain in range(PARTITION_CHAINS):
                lengths[PARTITION_CHAINS * partition + chain] = port_lengths[chain]
        lengths.update(top_lengths)

    with open(args.output, "w") as output:
        output.write(f"// Written by tests/scan/chain_lengths.py from {args.top_log or args.port_log}\n")
        for chain in sorted(lengths):
            output.write(f"+chain_length_{chain}={lengths[chain]}\n")


if __name__ == "__main__":
    main()
