"""Bad input for handoff_readback: a Liberty timing view timed as if its clock
pins were late. Every clocked output arc leaves later, every setup and
recovery check closes earlier and every hold and removal check later.

python3 tests/cases/handoff/late_clock.py GOOD.lib BAD.lib PICOSECONDS
"""

import re
import sys

source, target, late_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as file:
    text = file.read()

unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"late_clock: no time_unit of 1ps or 1ns in {source}")
late = late_ps if unit.group(1) == "ps" else late_ps / 1000.0

# clock pin later by the same amount for every arc and check against it
SHIFTS = {"rising_edge": late, "falling_edge": late,
          "setup_rising": -late, "setup_falling": -late, "recovery_rising": -late, "recovery_falling": -late,
          "hold_rising": late, "hold_falling": late, "removal_rising": late, "removal_falling": late}
TABLES = {"rising_edge": ("cell_rise", "cell_fall"), "falling_edge": ("cell_rise", "cell_fall")}
CONSTRAINTS = ("rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"late_clock: unbalanced braces in {source}")


def shift_values(body, shift):
    def quoted(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(1)) + '"'

    def values(match):
        return match.group(1) + re.sub(r'"([^"]*)"', quoted, match.group(2)) + match.group(3)

    return re.sub(r"(\bvalues\s*\()(.*?)(\)\s*;)", values, body, flags=re.S)


counts = {}
pieces = []
position = 0
for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    end = group_end(text, match.end() - 1)
    block = text[match.start():end]
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
    kind = kind.group(1) if kind else "combinational"
    if kind in SHIFTS:
        names = TABLES.get(kind, CONSTRAINTS)
        edited = []
        inner = 0
        for table in re.finditer(rf"\b({'|'.join(names)})\s*\([^)]*\)\s*\{{", block):
            table_end = group_end(block, table.end() - 1)
            edited.append(block[inner:table.start()])
            edited.append(shift_values(block[table.start():table_end], SHIFTS[kind]))
            inner = table_end
        edited.append(block[inner:])
        block = "".join(edited)
        counts[kind] = counts.get(kind, 0) + 1
    pieces.append(text[position:match.start()])
    pieces.append(block)
    position = end
pieces.append(text[position:])

edges = counts.get("rising_edge", 0) + counts.get("falling_edge", 0)
setups = sum(count for kind, count in counts.items() if kind.startswith(("setup", "recovery")))
holds = sum(count for kind, count in counts.items() if kind.startswith(("hold", "removal")))
if not edges or not setups or not holds:
    sys.exit(f"late_clock: {source} has {edges} clocked output arcs, {setups} setup and {holds} hold checks")
with open(target, "w") as file:
    file.write("".join(pieces))
print(f"late_clock: {edges} clocked output arcs, {setups} setup or recovery and {holds} hold or removal checks "
      f"moved as for a clock {late_ps:g} ps late in {target}")
