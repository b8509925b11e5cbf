#!/usr/bin/env python3
"""Write a lane view whose clock reaches the lane's registers SHIFT ps late:
clocked outputs later, setup checks smaller and hold checks larger."""
import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
moves = {"rising_edge": shift, "falling_edge": shift, "setup_rising": -shift, "setup_falling": -shift,
         "hold_rising": shift, "hold_falling": shift}
move = 0.0
lines = []
for line in open(source):
    kind = re.search(r"timing_type : (\w+);", line)
    if kind:
        move = moves.get(kind.group(1), 0.0)
    table = re.match(r"\s*(\w+)\(", line)
    if table and table.group(1) not in ("values", "index_1", "index_2"):
        scaled = table.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
    values = re.match(r'(\s*values\(")([^"]*)("\);)$', line.rstrip("\n"))
    if values and move and scaled:
        numbers = ", ".join(f"{float(value) + move:.5f}" for value in values.group(2).split(","))
        line = f"{values.group(1)}{numbers}{values.group(3)}\n"
    lines.append(line)
open(target, "w").writelines(lines)
