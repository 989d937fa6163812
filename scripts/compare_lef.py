#!/usr/bin/env python3

import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            match = re.match(r"^\s*RECT\s+(?:MASK \d+\s+)?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if not match:
                sys.exit(f"compare_lef: {path}:{number}: unread shape: {line.strip()}")
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in match.groups())))
    if size is None or not pins:
        sys.exit(f"compare_lef: {path}: no SIZE or no PIN found")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference_size, reference_pins = read_abstract(args.reference)
    size, pins = read_abstract(args.candidate)
    differences = []
    if size != reference_size:
        differences.append(f"outline {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {name} added")
    for name in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != reference_pins[name][key]:
                differences.append(f"pin {name} {key} {pins[name][key]}, reference {reference_pins[name][key]}")
    for line in differences:
        print("compare_lef:", line)
    print(f"compare_lef: {len(pins)} pins, outline {size[0]} x {size[1]} um, "
          f"{len(differences)} differences against {args.reference}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
