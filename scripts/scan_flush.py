#!/usr/bin/env python3

import argparse
import csv
import os
import re
import time

from gate_models import ROOT, compile_netlist, fail, run

CHAINS = 8


def chain_report(path):
    if not os.path.isfile(path):
        fail(f"chain report {path} is missing")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[int(row["chain"])] = row
                int(row["length"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable line {row}")
    if sorted(rows) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(rows)}, expected 0 to {CHAINS - 1}")
    return rows


def instance_text(netlist, name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", netlist, re.M | re.S)
    if not match:
        fail(f"instance {name} is not in the netlist")
    return match


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(\s*(\S+?)\s*\)", connections)
    if not match:
        fail(f"pin {pin} is not connected")
    return match.group(1)


# the instance statement that drives a net, with its pins
def driver_text(netlist, net):
    match = re.search(r"\.(?:Q|X|Y)\(\s*" + re.escape(net) + r"\s*\)", netlist)
    if not match:
        fail(f"nothing drives {net}")
    start = netlist.rfind(";", 0, match.start()) + 1
    return netlist[start:netlist.find(";", match.end())]


# The last flop of the chain takes its scan data from the flop two places back,
# so the chain is one flop shorter than its report says. Buffers that repair
# put into the chain are passed through.
def bypass_last(netlist, row):
    last = instance_text(netlist, row["last"].replace("\\", ""))
    scan_data = pin_net(last.group(1), "SCD")
    net = scan_data
    for _ in range(100):
        previous = driver_text(netlist, net)
        if ".SCD(" in previous:
            break
        net = pin_net(previous, "A")
    else:
        fail(f"no flop found behind {scan_data}")
    skipped = pin_net(previous, "SCD")
    connections, count = re.subn(r"\.SCD\(\s*" + re.escape(scan_data) + r"\s*\)",
                                 lambda match: f".SCD({skipped} )", last.group(1))
    if count != 1:
        fail(f"the scan data pin of {row['last']} was not rewired")
    print(f"scan_flush: chain {row['chain']} bypasses the flop on {net}")
    return netlist[:last.start(1)] + connections + netlist[last.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_flush"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bypass", type=int, metavar="CHAIN",
                        help="cut the last flop of a chain out of the netlist")
    args = parser.parse_args()

    rows = chain_report(args.chains)
    netlist = args.netlist
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} is missing")
    os.makedirs(args.build, exist_ok=True)
    if args.bypass is not None:
        netlist = os.path.join(args.build, "bypassed.v")
        with open(netlist, "w") as handle:
            handle.write(bypass_last(open(args.netlist).read(), rows[args.bypass]))

    start = time.time()
    bench = os.path.join(ROOT, "scripts", "scan_flush_tb.v")
    image = compile_netlist(args.build, netlist, bench, "scan_flush_tb")
    compiled = time.time()
    lengths = [f"+length{chain}={rows[chain]['length']}" for chain in range(CHAINS)]
    log = run(["vvp", "-n", image, f"+seed={args.seed}"] + lengths,
              os.path.join(args.build, "simulation.log"), 3600)
    finished = time.time()
    for line in log.splitlines():
        if line.startswith("chain ") or "SCAN FLUSH" in line:
            print(line)
    print(f"scan_flush: {netlist}, compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    verdicts = [line for line in log.splitlines() if "SCAN FLUSH" in line]
    if len(verdicts) != 1 or not verdicts[0].startswith("SCAN FLUSH PASS"):
        fail("scan flush")


if __name__ == "__main__":
    main()
