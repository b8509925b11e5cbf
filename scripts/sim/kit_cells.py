#!/usr/bin/env python3
"""Write the kit's cell models for Icarus in every Vt flavour that a netlist uses.

The kit ships RVT models only. The other flavours have the same functions, so
their modules are copies with the flavour's suffix. Flops and latches get a
10 ps delay on their data outputs, because with zero-delay cells a flop whose
clock comes a few buffers later would sample its neighbour's new value.
Clock gates keep zero delay, so that gated registers switch with the others.
"""
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_R\b")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
STORAGE = re.compile(r"\baltos_(dff\w*|latch)\s*\(")
OUTPUT_DELAY = "0.01"


def registered(name, body):
    return STORAGE.search(body) is not None and not name.startswith("ICG")


def wrap(text):
    """Rename each flop and latch to NAME_function and put a delaying shell in its place."""
    shells = []

    def rename(match):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        if not registered(name, body):
            return match.group(0)
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(port.strip() for port in declaration.split(","))
        port_names = [port.strip() for port in ports.split(",")]
        lines = [f"module {name} ({', '.join(port_names)});"]
        for port in port_names:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        for port in port_names:
            if port in outputs:
                lines.append(f"  wire {port}_function;")
                lines.append(f"  assign #{OUTPUT_DELAY} {port} = {port}_function;")
        connections = ", ".join(f".{port}({port}_function)" if port in outputs else f".{port}({port})" for port in port_names)
        lines.append(f"  {name}_function storage ({connections});")
        lines.append("endmodule")
        shells.append("\n".join(lines))
        return match.group(0).replace(f"module {name}", f"module {name}_function", 1)

    text = MODULE.sub(rename, text)
    return text, shells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--flavours", default="R", help="Vt suffixes, for example R,L,SL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = []
    for name in KIT_FILES:
        path = os.path.join(arguments.kit, name)
        try:
            with open(path) as handle:
                sources.append(handle.read())
        except OSError as error:
            print(f"kit_cells: cannot read {path}: {error}", file=sys.stderr)
            return 1

    flavours = [flavour for flavour in arguments.flavours.split(",") if flavour]
    parts = [f"// written by scripts/sim/kit_cells.py from {arguments.kit}, flavours {' '.join(flavours)}"]
    count = 0
    for flavour in flavours:
        for text in sources:
            renamed = SUFFIX.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", text)
            renamed, shells = wrap(renamed)
            parts.append(renamed)
            if shells:
                parts.append("`timescale 1ns/10ps")
                parts.extend(shells)
            count += len(MODULE.findall(renamed))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    print(f"kit_cells: {count} modules in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
