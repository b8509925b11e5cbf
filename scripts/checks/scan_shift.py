#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and find it at scan_out.

The netlist runs in Icarus with the kit's cell models and the project's macro
models, with scan_en and test_mode high and every scan clock at the shift
period. A chain of L flops must return the bit shifted in at clock c at
clock c + L, inverted when L is odd (SDFH has QN only), and L must be the
length that the flow reported when it stitched the chain.
"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import Results, die, kit_flavours, last_error, need_files, run_logged  # noqa: E402

CHECK = "scan_shift"
SCAN_CLOCKS = ("core_clk", "hclk")
TIED_HIGH = ("scan_en", "test_mode", "core_rst_n", "hresetn")
COMPARED_BITS = 64


def flow_lengths(report, lane_chains):
    """Chain lengths as the flow reported them: a lane's stitch log line, or the top's chain report."""
    with open(report, errors="replace") as handle:
        text = handle.read()
    found = re.findall(r"scan stitch: \d+ flops in (\d+) chains of ([\d ]+) flops", text)
    if found:
        count, lengths = found[-1]
        lengths = [int(length) for length in lengths.split()]
        return lengths if len(lengths) == int(count) else None

    if not lane_chains:
        return None
    with open(lane_chains) as handle:
        lane = [int(length) for length in re.findall(r"^chain \d+ (\d+)$", handle.read(), re.M)]
    rows = re.findall(r"^(\d+) (\S+) (\d+) (\d+)$", text, re.M)
    if not rows or not lane:
        return None
    lengths = {}
    for chain, owner, flops, _ in rows:
        chain, flops = int(chain), int(flops)
        lengths[chain] = flops if owner == "top" else lane[chain % len(lane)] + flops
    if sorted(lengths) != list(range(len(lengths))):
        return None
    return [lengths[chain] for chain in range(len(lengths))]


def top_ports(netlists, top):
    for path in netlists:
        with open(path, errors="replace") as handle:
            text = handle.read()
        found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if found:
            ports = {}
            for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", found.group(2), re.M):
                bits = 1
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = abs(high - low) + 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, bits)
            return ports
    return None


def dut_instance(top, ports):
    lines = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input" and name not in SCAN_CLOCKS + TIED_HIGH + ("scan_in",):
            lines.append(f"  wire [{bits - 1}:0] tie_{name} = '0;")
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in SCAN_CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in TIED_HIGH:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}(tie_{name})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then any block netlists")
    parser.add_argument("--flow-report", required=True, help="stitch log of a lane, or the top's chain report")
    parser.add_argument("--lane-chains", help="lane chain lengths for a top chain report")
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    results = Results(CHECK)
    inputs = arguments.netlist + [arguments.flow_report] + ([arguments.lane_chains] if arguments.lane_chains else [])
    models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    if not need_files(results, inputs) or not models:
        if not models:
            results.item(False, "input", f"no macro models in {arguments.models}")
        return results.close()

    lengths = flow_lengths(arguments.flow_report, arguments.lane_chains)
    ports = top_ports(arguments.netlist, arguments.top)
    if lengths is None:
        die(results, f"no chain lengths read from {arguments.flow_report}")
    if ports is None or "scan_in" not in ports or "scan_out" not in ports:
        die(results, f"no module {arguments.top} with scan_in and scan_out in {' '.join(arguments.netlist)}")
    chains = ports["scan_in"][1]
    results.item(len(lengths) == chains == ports["scan_out"][1], f"{arguments.top} chain count",
                 f"{chains} scan inputs, {ports['scan_out'][1]} scan outputs, {len(lengths)} chains reported by the flow")
    if len(lengths) != chains:
        return results.close()

    # bench, cells and netlist
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as handle:
        handle.write(dut_instance(arguments.top, ports))
    cells = os.path.join(arguments.out, "asap7_cells.v")
    code, log = run_logged([sys.executable, "scripts/sim/kit_cells.py", "--kit", arguments.kit,
                            "--flavours", ",".join(kit_flavours(arguments.netlist)), "--out", cells],
                           os.path.join(arguments.out, "cells.log"), 300)
    if code != 0:
        die(results, f"cell models not written: {last_error(log)}")

    cycles = max(lengths) + COMPARED_BITS + 16
    image = os.path.join(arguments.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, "-I", arguments.out,
                       f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}", f"-DSCAN_SEED={arguments.seed}",
                       "scripts/sim/scan_shift_tb.sv", cells] + models + arguments.netlist
    code, log = run_logged(compile_command, os.path.join(arguments.out, "compile.log"), arguments.timeout)
    if code != 0:
        die(results, f"iverilog failed ({'time-out' if code is None else code}): {last_error(log)}")
    code, log = run_logged(["vvp", "-n", image], os.path.join(arguments.out, "simulate.log"), arguments.timeout)
    if code != 0 or "SCAN END" not in log:
        die(results, f"simulation did not finish ({'time-out' if code is None else code}): {last_error(log)}")

    # each chain against its reported length
    samples = {}
    for cycle, shifted, observed in re.findall(r"^SCAN (\d+) ([01xz]+) ([01xz]+)$", log, re.M):
        samples[int(cycle)] = (shifted[::-1], observed[::-1])
    if sorted(samples) != list(range(cycles)) or any(len(value[0]) != chains or len(value[1]) != chains for value in samples.values()):
        die(results, f"unreadable simulation output in {arguments.out}/simulate.log")

    for chain, length in enumerate(lengths):
        shifted = [samples[cycle][0][chain] for cycle in range(cycles)]
        observed = [samples[cycle][1][chain] for cycle in range(cycles)]

        def matches(delay, inverted):
            for cycle in range(delay, cycles):
                expected = shifted[cycle - delay]
                if inverted:
                    expected = {"0": "1", "1": "0"}.get(expected, expected)
                if observed[cycle] != expected:
                    return False
            return True

        inverted = length % 2 == 1
        unknown = sum(1 for cycle in range(length, cycles) if observed[cycle] not in "01")
        if length < cycles - COMPARED_BITS and matches(length, inverted):
            results.item(True, f"{arguments.top} chain {chain}",
                         f"{length} flops, the pattern returns after {length} clocks{', inverted' if inverted else ''}")
            continue
        found = [(delay, flip) for delay in range(1, cycles - COMPARED_BITS) for flip in (False, True) if matches(delay, flip)]
        if found:
            delay, flip = found[0]
            detail = f"flow reports {length} flops, the pattern returns after {delay} clocks{', inverted' if flip else ''}"
        elif unknown:
            detail = f"flow reports {length} flops, scan_out unknown in {unknown} of {cycles - length} clocks"
        else:
            detail = f"flow reports {length} flops, the pattern does not return at any length"
        results.item(False, f"{arguments.top} chain {chain}", detail)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
