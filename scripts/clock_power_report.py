#!/usr/bin/env python3
"""Tables of a measure_clock_power.tcl output folder: power by group at
typical, the clock tree's cells by kind and size, and register arrivals by
branch at slow."""

import argparse
import collections
import csv
import statistics
import sys


def read(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock_power_report: {error}")


def power(row):
    return float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


UNITS = ["lanes", "sample_in", "carrier", "dump_queue", "back_end", "stream_out", "registers",
         "trace_pipe", "other", "spare"]
TREE_KINDS = {
    "clock_port_buffer": "port buffer",
    "clock_repeater": "repeaters",
    "clock_gate_buffer": "buffers behind clock gates",
    "clock_gate": "clock gates",
    "clock_tree_buffer": "other tree buffers",
    "clock_delay_buffer": "delay buffers (cfg_clk chain, trace stages, tree balance)",
    "clock_dummy_load": "dummy loads",
}


def power_table(folder, print_row):
    cells = read(f"{folder}/cells_typ.tsv")
    pins = read(f"{folder}/register_clock_typ.tsv")
    sinks = {row["pin"].replace("\\", ""): row for row in read(f"{folder}/sinks.tsv")}
    by_name = {row["cell"]: row for row in cells}

    # A register's clock pin is charged by the tree cell that drives it, so
    # that share moves from the driver's row to the register's unit.
    moved = collections.defaultdict(float)
    clock_pins = collections.defaultdict(lambda: [0, 0.0])
    clock_internal = {}
    for row in pins:
        name = row["cell"].replace("\\", "")
        sink = sinks.get(f"{name}/CLK")
        if sink is None:
            sys.exit(f"clock_power_report: {name}/CLK is not a sink of the clock trees")
        driver = by_name.get(sink["parent"])
        switching = float(row["pin_switching_w"])
        if driver is not None:
            moved[driver["class"]] += switching
        entry = clock_pins[row["unit"]]
        entry[0] += 1
        entry[1] += float(row["clock_internal_w"]) + switching
        clock_internal[name] = float(row["clock_internal_w"])

    groups = collections.defaultdict(lambda: [0, 0.0])
    for row in cells:
        name, kind = row["cell"].replace("\\", ""), row["class"]
        value = power(row)
        if kind in ("register", "spare") and name in clock_internal:
            value -= clock_internal[name]
        groups[kind][0] += 1
        groups[kind][1] += value
    for kind, value in moved.items():
        groups[kind][1] -= value

    total = sum(value for _, value in groups.values()) + sum(value for _, value in clock_pins.values())
    print_row("group", "cells", "mW")
    for row in cells:
        if row["class"] == "macro":
            print_row(f"macro {row['cell']}", 1, milliwatts(power(row)))
    tree_total = 0.0
    for kind, label in TREE_KINDS.items():
        count, value = groups.get(kind, [0, 0.0])
        tree_total += value
        print_row(f"clock tree: {label}", count, milliwatts(value))
    for unit in UNITS:
        count, value = clock_pins.get(unit, [0, 0.0])
        tree_total += value
        print_row(f"clock tree: register clock pins, {unit}", count, milliwatts(value))
    print_row("clock trees, total", "", milliwatts(tree_total))
    cells_only = sum(power(row) for row in cells if row["class"].startswith("clock_"))
    print_row("clock tree cells with their nets (sign-off's clock power)", "", milliwatts(cells_only))
    for kind, label in [("register", "registers, other than the clock pin"), ("combinational", "combinational"),
                        ("hold", "hold cells"), ("spare", "spare cells, other than the flops' clock pins")]:
        count, value = groups.get(kind, [0, 0.0])
        print_row(label, count, milliwatts(value))
    print_row("total", len(cells), milliwatts(total))


def tree_tables(folder, print_row, mode):
    tree = read(f"{folder}/tree.tsv")
    sinks = read(f"{folder}/sinks.tsv")
    print_row("tree cells", "kind", "master", "count")
    counts = collections.Counter((row["clock"], row["kind"], row["master"]) for row in tree)
    for (clock, kind, master), count in sorted(counts.items()):
        print_row(clock, kind, master, count)

    # A repeater above a large share of a clock's registers is on its trunk
    # and says nothing about one branch, so a register is behind a repeater
    # only below one that feeds a tenth of them or fewer.
    parent = {row["cell"]: row["parent"] for row in tree}
    kind = {row["cell"]: row["kind"] for row in tree}
    below = collections.Counter()
    per_clock = collections.Counter(row["clock"] for row in sinks if row["kind"] == "register")
    for row in sinks:
        if row["kind"] != "register":
            continue
        cell = row["parent"]
        while cell in parent:
            below[cell] += 1
            cell = parent[cell]

    def branch(row):
        gated = repeated = False
        cell = row["parent"]
        while cell in parent:
            if kind[cell] == "gate":
                gated = True
            if kind[cell] == "repeater" and below[cell] <= per_clock[row["clock"]] / 10:
                repeated = True
            cell = parent[cell]
        return "behind a gate and a repeater" if gated and repeated else (
            "behind a gate" if gated else ("behind a repeater" if repeated else "free"))

    depths = collections.defaultdict(list)
    for row in sinks:
        if row["kind"] == "register":
            depths[row["clock"]].append(int(row["depth"]))
    for clock, values in sorted(depths.items()):
        print_row(f"{clock} register depth", "min", min(values), "max", max(values), "mean",
                  f"{statistics.mean(values):.1f}")
    trunk = [cell for cell in parent if kind[cell] == "repeater" and below[cell] > per_clock.get("clk", 0) / 10]
    print_row("trunk repeaters", len(trunk), " ".join(sorted(trunk)))

    arrivals_path = f"{folder}/arrivals_{mode}_slow.tsv"
    arrivals = {row["pin"]: float(row["arrival_ns"]) for row in read(arrivals_path)}
    table = collections.defaultdict(list)
    for row in sinks:
        if row["kind"] != "register":
            continue
        if row["pin"] not in arrivals:
            sys.exit(f"clock_power_report: no arrival for {row['pin']} in {arrivals_path}")
        spare = row["pin"].startswith("spare_")
        table[(row["clock"], "spare flops" if spare else branch(row))].append(arrivals[row["pin"]])
    units = collections.defaultdict(list)
    for row in sinks:
        if row["kind"] == "register" and row["clock"] == "clk":
            name = row["pin"].replace("\\", "")
            unit = "spare" if name.startswith("spare_") else name.split(".")[0].split("[")[0]
            units[(unit, branch(row))].append(arrivals[row["pin"]])
    print_row("clk arrivals at slow", "unit", "branch", "registers", "min", "mean", "max")
    for (unit, label), found in sorted(units.items()):
        print_row("", unit, label, len(found), f"{min(found):.3f}", f"{statistics.mean(found):.3f}",
                  f"{max(found):.3f}")
    print_row("arrivals at slow", "branch", "registers", "min", "mean", "max", "spread")
    for clock in ("clk", "cfg_clk"):
        values = [value for (name, label), found in table.items() if name == clock and label != "spare flops"
                  for value in found]
        if values:
            print_row(clock, "all registers", len(values), f"{min(values):.3f}", f"{statistics.mean(values):.3f}",
                      f"{max(values):.3f}", f"{max(values) - min(values):.3f}")
        for (name, label), found in sorted(table.items()):
            if name == clock:
                print_row(clock, label, len(found), f"{min(found):.3f}", f"{statistics.mean(found):.3f}",
                          f"{max(found):.3f}", f"{max(found) - min(found):.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--skip-power", action="store_true")
    arguments = parser.parse_args()

    def print_row(*fields):
        print("\t".join(str(field) for field in fields))

    if not arguments.skip_power:
        power_table(arguments.folder, print_row)
        print()
    tree_tables(arguments.folder, print_row, arguments.mode)


if __name__ == "__main__":
    main()
