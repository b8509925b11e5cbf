#!/usr/bin/env python3
"""Four-state reset simulation of shiso_ckpt: no control output may be unknown after reset.

The RTL of design.json runs by default; --netlist runs netlists in its place.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from icarus import rtl_sources, simulate  # noqa: E402
from results import Results, die, need_files  # noqa: E402

CHECK = "reset_xcheck"
WATCHED = ["ahb_hreadyout", "ahb_hresp", "ahb_irq", "tdo", "east_valid", "scan_out"] + [
    f"lane{lane}.rec_{name}" for lane in range(4) for name in ("valid", "count", "drop", "drop_strobe", "drained", "busy", "error")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[], help="top netlist, then the lane netlist")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-clocks", type=int, default=8, help="tck clocks in reset")
    parser.add_argument("--clocks", type=int, default=32, help="tck clocks checked after release")
    parser.add_argument("--scan-chains", type=int, default=36)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    results = Results(CHECK)
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.netlist:
        if not need_files(results, arguments.netlist):
            return results.close()
        sources = arguments.netlist
    else:
        if not need_files(results, [arguments.design]):
            return results.close()
        try:
            sources = rtl_sources(arguments.design, arguments.out, arguments.patch)
        except (OSError, ValueError, KeyError) as error:
            die(results, f"cannot read the design's files: {error}")

    defines = [f"XCHECK_RESET_CLOCKS={arguments.reset_clocks}", f"XCHECK_CLOCKS={arguments.clocks}",
               f"XCHECK_SCAN_CHAINS={arguments.scan_chains}"]
    log = simulate(results, arguments, sources, defines, "scripts/sim/reset_xcheck_tb.sv", "reset_xcheck_tb", "reset_xcheck")
    if "XCHECK END" not in log:
        die(results, f"the bench did not finish: {last_error(log)}")

    reports = {name: (int(checked), int(unknown), float(first), bits)
               for name, checked, unknown, first, bits in re.findall(r"^XCHECK (\S+) (\d+) (\d+) (\S+) (\S+)$", log, re.M)}
    source = "netlist " + " ".join(arguments.netlist) if arguments.netlist else "RTL of " + arguments.design
    if arguments.patch:
        source += " with " + arguments.patch
    print(f"{CHECK}: {source}, {arguments.reset_clocks} tck clocks in reset, {arguments.clocks} checked after release")
    for name in WATCHED:
        if name not in reports:
            results.item(False, name, "no report from the bench")
            continue
        checked, unknown, first, bits = reports[name]
        if checked < arguments.clocks:
            results.item(False, name, f"only {checked} clocks checked")
        elif unknown:
            results.item(False, name, f"unknown in {unknown} of {checked} clocks, first at {first:.3f} ns, bits {bits} (hex mask)")
        else:
            results.item(True, name, f"known in all {checked} clocks")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
