#!/usr/bin/env python3
"""Remove the parameter list that Yosys writes on black-box lane instances.

The lane is placed as a hardened cell, which has no parameters, and OpenSTA's
netlist reader rejects them.
"""
import re
import sys

source, target, cell = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(^\s*" + re.escape(cell) + r") #\(\n.*?\n\s*\)( \S+ \()", re.S | re.M)
text, count = pattern.subn(r"\1\2", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"{cell}: parameters dropped from {count} instances")
