#!/usr/bin/env python3

import argparse
import os
import time

from gate_models import ROOT, compile_netlist, fail, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--core-reset-cycles", type=int, default=2,
                        help="clk cycles of rst_n low, 0 to leave it out")
    parser.add_argument("--config-reset-cycles", type=int, default=2,
                        help="cfg_clk cycles of cfg_rst_n low, 0 to leave it out")
    parser.add_argument("--idle-cycles", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    bench = os.path.join(ROOT, "scripts", "xcheck_tb.v")
    image = compile_netlist(args.build, args.netlist, bench, "xcheck_tb")
    compiled = time.time()
    log = run(["vvp", "-n", image,
               f"+core_reset_cycles={args.core_reset_cycles}",
               f"+config_reset_cycles={args.config_reset_cycles}",
               f"+idle_cycles={args.idle_cycles}"],
              os.path.join(args.build, "simulation.log"), 3600)
    finished = time.time()
    for line in log.splitlines():
        if line.startswith("xcheck:") or ": unknown" in line or "XCHECK" in line:
            print(line)
    print(f"xcheck: {args.netlist}, compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    verdicts = [line for line in log.splitlines() if "XCHECK" in line]
    if len(verdicts) != 1 or not verdicts[0].startswith("XCHECK PASS"):
        fail("four-state check")


if __name__ == "__main__":
    main()
