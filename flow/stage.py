#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

import yaml


DIGESTS = {}


def digest_file(path):
    if path not in DIGESTS:
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        DIGESTS[path] = sha.hexdigest()
    return DIGESTS[path]


# A stage reads the variables that variables.yaml gives it, those of every
# stage, and those that config.mk sets and ORFS does not list.
def stage_variables(stage, config):
    listed = yaml.safe_load(open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")))
    names = {name for name, entry in listed.items()
             if not entry.get("stages") or stage in entry["stages"] or "All stages" in entry["stages"]}
    own = re.findall(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", open(config).read(), re.M)
    names.update(name for name in own if name not in listed)
    names.update({"CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES"})
    # run-time settings that do not change a result
    names -= {"NUM_CORES", "GUI_TIMING", "GENERATE_ARTIFACTS_ON_FAILURE", "RUN_LOG_NAME_STEM"}
    return sorted(names)


def variable_values(orfs, names):
    command = orfs + ["print-" + name for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("stage: reading the flow variables failed:\n" + result.stderr)
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Z][A-Z0-9_]*): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit("stage: no value printed for " + " ".join(missing))
    return values


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True)
        versions.append(result.stdout.strip())
    return versions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--orfs", required=True, help="make command line for ORFS")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("targets", nargs="+", help="ORFS do- targets")
    args = parser.parse_args()

    orfs = shlex.split(args.orfs)
    inputs = [os.path.join(args.results, name) for name in args.inputs]
    outputs = [os.path.join(args.results, name) for name in args.outputs]
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.step}: input {path} is missing")

    # The digest covers the step's input files, its variables, the contents of
    # every file that a variable names and the tool versions, never file dates,
    # because the build folder can come back from an earlier session.
    items = [f"input {os.path.basename(path)} {digest_file(path)}" for path in inputs]
    values = variable_values(orfs, stage_variables(args.stage, args.config))
    for name in sorted(values):
        items.append(f"{name}={values[name]}")
        for word in values[name].split():
            if os.path.isfile(word):
                items.append(f"file {word} {digest_file(word)}")
    # a script that a target names, such as RUN_SCRIPT=..., counts as well
    for target in args.targets:
        name, equals, value = target.partition("=")
        if equals:
            items.append(f"target {target}")
            if os.path.isfile(value):
                items.append(f"file {value} {digest_file(value)}")
    items.extend(f"tool {version}" for version in tool_versions())
    input_digest = hashlib.sha256("\n".join(items).encode()).hexdigest()

    stamp_path = os.path.join(args.stamps, args.step + ".json")
    stamp = {}
    if os.path.isfile(stamp_path):
        stamp = json.load(open(stamp_path))
    current = stamp.get("inputs") == input_digest and all(
        os.path.isfile(path) and stamp.get("outputs", {}).get(os.path.basename(path)) == digest_file(path)
        for path in outputs)
    if current:
        print(f"stage {args.step}: inputs unchanged, kept")
        return
    changed = sorted(set(items) - set(stamp.get("items", [])))
    for item in changed[:10]:
        print(f"stage {args.step}: changed {item[:160]}")

    os.makedirs(args.stamps, exist_ok=True)
    if os.path.isfile(stamp_path):
        os.remove(stamp_path)
    start = time.time()
    result = subprocess.run(orfs + args.targets)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"stage {args.step}: failed after {elapsed:.0f} s")
    for path in outputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.step}: output {path} was not written")

    stamp = {"inputs": input_digest,
             "items": items,
             "outputs": {os.path.basename(path): digest_file(path) for path in outputs},
             "seconds": round(elapsed)}
    with open(stamp_path, "w") as handle:
        json.dump(stamp, handle, indent=1)
    with open(os.path.join(args.stamps, "times.tsv"), "a") as handle:
        handle.write(f"{args.step}\t{elapsed:.0f}\t{time.strftime('%Y-%m-%d %H:%M:%S')}\n")
    print(f"stage {args.step}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
