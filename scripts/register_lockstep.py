#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor

from gate_models import ROOT, fail
from register_loads import (DOMAINS, THREADS, Registers, build_bench, call, join_path, log, read_design,
                            run_bench, value_text)

PREFIX = "old_"
MISMATCH_LIMIT = 20


def git_text(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {revision}:{path}: {result.stderr.strip()}")
    return result.stdout


def old_sources(revision, folder):
    design = json.loads(git_text(revision, "design.json"))
    files = []
    for file in design["files"]:
        path = os.path.join(folder, file)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(git_text(revision, file))
        files.append(path)
    return design, files


def new_sources(design, folder, patch):
    files = []
    for file in design["files"]:
        path = os.path.join(folder, file)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, file), path)
        files.append(path)
    if patch:
        call(["patch", "-p1", "--batch", "--forward", "-d", folder, "-i", os.path.abspath(patch)],
             os.path.join(folder, "patch.log"), 60)
    return files


# every module of the old design gets the prefix, at its definition and its instances
def renamed_copies(files, folder):
    texts = {file: open(file).read() for file in files}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    copies = []
    os.makedirs(folder, exist_ok=True)
    for file, text in texts.items():
        path = os.path.join(folder, os.path.basename(file))
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: PREFIX + match.group(1), text))
        copies.append(path)
    return copies


def top_ports(files, top):
    text = "\n".join(open(file).read() for file in files)
    match = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no module {top}")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)
    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)?(\w+)\s*=", header)
    return inputs, parameters


def pair_registers(new, old):
    new_groups = {join_path(group["instance"], group["register"]): group for group in new.groups}
    old_groups = {join_path(group["instance"], group["register"]): group for group in old.groups}
    pairs = []
    differing = []
    for name in sorted(set(new_groups) & set(old_groups)):
        first, second = new_groups[name], old_groups[name]
        if (first["bits"], first["declared"]) != (second["bits"], second["declared"]):
            differing.append(f"{name} ({second['bits']} bits before, {first['bits']} now)")
        elif first["clock"] != second["clock"]:
            differing.append(f"{name} ({second['clock']} before, {first['clock']} now)")
        else:
            pairs.append((name, first, second))
    only_new = sorted(set(new_groups) - set(old_groups))
    only_old = sorted(set(old_groups) - set(new_groups))
    return pairs, only_new, only_old, differing


def lockstep_source(pairs, top, old_top, inputs, parameters):
    domains = list(DOMAINS.items())
    count = len(domains)
    lines = ["`timescale 1ns/1ps", "", "package pgc_lockstep_state;",
             f"  bit on [{count}];",
             f"  longint unsigned edges [{count}];",
             "  int mismatches;",
             "endpackage", ""]

    # The comparison starts at the first edge of a domain that sees its reset
    # port released. The run ends at the edge after the first mismatch.
    ports = ", ".join(f"input logic clock_{index}, input logic reset_{index}" for index in range(count))
    lines += [f"module pgc_lockstep_window ({ports});", f"  bit low [{count}];"]
    for index, (clock, _) in enumerate(domains):
        lines += [f"  always @(posedge clock_{index}) begin",
                  f"    if (pgc_lockstep_state::mismatches != 0)",
                  "      $finish;",
                  f"    if (!reset_{index})",
                  f"      low[{index}] = 1'b1;",
                  f"    else if (low[{index}])",
                  f"      pgc_lockstep_state::on[{index}] = 1'b1;",
                  f"    pgc_lockstep_state::edges[{index}]++;",
                  "  end"]
    lines += ["endmodule", ""]

    # both registers are sampled half a cycle after the edge of their free clock
    lines += ["module pgc_lockstep_compare #(parameter string NAME = \"\", parameter int WIDTH = 1, "
              "parameter int DOMAIN = 0, parameter string CLOCK = \"\") "
              "(input logic clock, input logic [WIDTH-1:0] new_value, input logic [WIDTH-1:0] old_value);",
              "  longint unsigned compared;",
              "  always @(negedge clock)",
              "    if (pgc_lockstep_state::on[DOMAIN]) begin",
              "      compared++;",
              "      if (new_value != old_value) begin",
              "        pgc_lockstep_state::mismatches++;",
              f"        if (pgc_lockstep_state::mismatches <= {MISMATCH_LIMIT})",
              '          $display("MISMATCH\\t%s\\t%s\\t%0d\\t%0d\\t%h\\t%h", NAME, CLOCK, '
              "pgc_lockstep_state::edges[DOMAIN] - 1, $time, new_value, old_value);",
              "      end",
              "    end",
              '  final $display("COMPARED\\t%s\\t%0d\\t%0d", NAME, WIDTH, compared);',
              "endmodule", ""]

    overrides = ", ".join(f".{name}({name})" for name in parameters)
    connections = ", ".join(f".{name}({name})" for name in inputs)
    lines.append(f"bind {top} {old_top} {'#(' + overrides + ') ' if overrides else ''}"
                 f"u_lockstep_old ({connections});")
    window = ", ".join(f".clock_{index}({clock}), .reset_{index}({reset})"
                       for index, (clock, reset) in enumerate(domains))
    lines.append(f"bind {top} pgc_lockstep_window u_lockstep_window ({window});")
    clocks = list(DOMAINS)
    for index, (name, new, old) in enumerate(pairs):
        lines.append(f'bind {top} pgc_lockstep_compare #(.NAME("{name}"), .WIDTH({new["declared"]}), '
                     f'.DOMAIN({clocks.index(new["clock"])}), .CLOCK("{new["clock"]}")) u_lockstep_{index} '
                     f"(.clock({new['clock']}), .new_value({value_text(new, '')}), "
                     f".old_value({value_text(old, 'u_lockstep_old')}));")
    return "\n".join(lines) + "\n"


def judge(run, code, text, pairs):
    result = {"run": run, "problems": [], "mismatches": []}
    compared = {}
    for name, _, cycles in re.findall(r"^COMPARED\t(\S+)\t(\d+)\t(\d+)$", text, re.M):
        compared[name] = int(cycles)
    for fields in re.findall(r"^MISMATCH\t(\S+)\t(\S+)\t(\d+)\t(\d+)\t(\S+)\t(\S+)$", text, re.M):
        result["mismatches"].append({"register": fields[0], "clock": fields[1], "edge": int(fields[2]),
                                     "time": int(fields[3]), "new": fields[4], "old": fields[5]})
    by_clock = {}
    for name, new, _ in pairs:
        if compared.get(name, 0) == 0:
            result["problems"].append(f"{name} was compared in no cycle")
        else:
            by_clock.setdefault(new["clock"], set()).add(compared[name])
    result["registers"] = sum(1 for name, _, _ in pairs if compared.get(name, 0) > 0)
    result["bits"] = sum(new["bits"] for name, new, _ in pairs if compared.get(name, 0) > 0)
    result["cycles"] = {clock: max(values) for clock, values in by_clock.items()}
    if code is None:
        result["problems"].append("the simulation timed out")
    elif not result["mismatches"]:
        if code != 0:
            result["problems"].append(f"the simulation exited with {code}")
        if not re.search(r"^BENCH PASS$", text, re.M):
            result["problems"].append("the bench did not pass")
        for clock, values in by_clock.items():
            if len(values) != 1:
                result["problems"].append(f"{clock} registers were compared in differing numbers of cycles")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", default="5955cf1", help="revision whose RTL runs beside the working tree's")
    parser.add_argument("--patch", help="patch applied to a copy of the working tree's RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lockstep"))
    parser.add_argument("--runs", nargs="*", help="bench runs, all of design.json if left out")
    args = parser.parse_args()

    design = read_design()
    runs = args.runs or [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]
                         if plusarg.startswith("+test=")]
    for run in runs:
        if not os.path.isfile(os.path.join(ROOT, "tests", "cases", run, "stim.hex")):
            fail(f"run {run} has no tests/cases/{run}/stim.hex")
    if not runs:
        fail("no bench run to compare")

    work = os.path.abspath(args.work)
    for folder in ("new", "old", "old_renamed"):
        shutil.rmtree(os.path.join(work, folder), ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    new_files = new_sources(design, os.path.join(work, "new"), args.patch)
    old_design, old_files = old_sources(args.old, os.path.join(work, "old"))
    if old_design["top"] != design["top"]:
        fail(f"the top is {old_design['top']} at {args.old} and {design['top']} now")

    log(f"registers: Yosys on the RTL of {args.old} and of the working tree"
        + (f" with {args.patch}" if args.patch else ""))
    new = Registers(new_files, design["top"], design["macros"], work, "new")
    old = Registers(old_files, old_design["top"], old_design["macros"], work, "old")
    pairs, only_new, only_old, differing = pair_registers(new, old)
    print(f"registers: {len(pairs)} pairs, {sum(new['bits'] for _, new, _ in pairs)} flop bits; "
          f"{len(only_new)} only in the working tree, {len(only_old)} only at {args.old}, "
          f"{len(differing)} in both but not comparable")
    for name in only_new:
        print(f"  only in the working tree: {name}")
    for name in only_old:
        print(f"  only at {args.old}: {name}")
    for name in differing:
        print(f"  not comparable: {name}")
    if not pairs:
        fail("no register is held by both designs, so nothing would be compared")

    inputs, parameters = top_ports(old_files, old_design["top"])
    new_inputs, new_parameters = top_ports(new_files, design["top"])
    missing = [name for name in inputs if name not in new_inputs]
    if missing:
        fail(f"inputs of {args.old} missing now: {', '.join(missing)}")
    renamed = renamed_copies(old_files, os.path.join(work, "old_renamed"))
    source = os.path.join(work, "register_lockstep.sv")
    with open(source, "w") as handle:
        handle.write(lockstep_source(pairs, design["top"], PREFIX + old_design["top"], inputs,
                                     [name for name in parameters if name in new_parameters]))

    log("bench: building with Verilator")
    image = build_bench(work, new_files + renamed + [source], design)

    def play(run):
        code, text = run_bench(image, run, os.path.join(work, f"run_{run}.log"))
        return judge(run, code, text, pairs)

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(play, runs))

    failed = False
    print("run\tclk cycles\tcfg_clk cycles\tregisters\tbits\tverdict")
    for result in results:
        cycles = [str(result["cycles"].get(clock, 0)) for clock in DOMAINS]
        verdict = "pass"
        if result["mismatches"]:
            verdict = "MISMATCH"
        elif result["problems"]:
            verdict = "FAIL"
        failed |= verdict != "pass"
        print("\t".join([result["run"]] + cycles + [str(result["registers"]), str(result["bits"]), verdict]))
    for result in results:
        if result["mismatches"]:
            first = min(result["mismatches"], key=lambda item: item["time"])
            print(f"run {result['run']}: first mismatch {first['register']} at {first['clock']} edge "
                  f"{first['edge']} ({first['time']} ns), {first['new']} now, {first['old']} at {args.old}")
            for other in result["mismatches"]:
                if other is not first and other["time"] == first["time"]:
                    print(f"  also {other['register']}: {other['new']} now, {other['old']} at {args.old}")
        for problem in result["problems"]:
            print(f"run {result['run']}: {problem}")
    if failed:
        fail(f"lockstep against {args.old} failed, logs in {work}")
    print(f"LOCKSTEP PASS: {len(pairs)} registers equal to {args.old}'s in every cycle of {len(runs)} runs")


if __name__ == "__main__":
    main()
