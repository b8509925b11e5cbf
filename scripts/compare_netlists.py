#!/usr/bin/env python3
"""Figures of two builds' netlists of one design, for a run record: cells by
kind, cells of one name in both, and those whose cell type differs."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for master, name in INSTANCE.findall(text):
        if master not in SKIP:
            found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"compare_netlists: no instance read from {path}")
    return found


def kind(master):
    for prefix, label in (("SDF", "scan flops"), ("DFF", "flops"), ("DLL", "latches"), ("ICG", "clock gates"),
                          ("BUF", "buffers"), ("HB", "delay cells"), ("INV", "inverters"), ("TAP", "taps"),
                          ("FILL", "fill"), ("DECAP", "decap"), ("TIE", "ties")):
        if master.startswith(prefix):
            return label
    return "logic" if master.endswith("_ASAP7_75t_R") or "_ASAP7_75t_" in master else "macros"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first = instances(arguments.first)
    second = instances(arguments.second)
    kinds = sorted({kind(master) for master in list(first.values()) + list(second.values())})
    counts = [collections.Counter(kind(master) for master in side.values()) for side in (first, second)]
    print(f"{'cells':14} {'first':>8} {'second':>8}")
    for label in kinds:
        print(f"{label:14} {counts[0][label]:8} {counts[1][label]:8}")
    print(f"{'all':14} {len(first):8} {len(second):8}")
    common = set(first) & set(second)
    retyped = [name for name in common if first[name] != second[name]]
    print(f"same name in both: {len(common)}, of them with another cell type: {len(retyped)}")
    print(f"only in the first: {len(set(first) - common)}, only in the second: {len(set(second) - common)}")


if __name__ == "__main__":
    main()
