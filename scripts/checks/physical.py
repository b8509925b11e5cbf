#!/usr/bin/env python3
"""Hold a placed or routed database to the specification's SLVT, hold buffer and skew targets.

Utilization, keep-outs, pins, macro orientation, routing layers, chain
balance and top channels are scripts/check_floorplan.py's.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import Results, die, last_error, need_files, run_logged  # noqa: E402

CHECK = "physical"
SLVT_SHARE_MAX = 0.25
HOLD_AREA_SHARE_MAX = 0.08
SKEW_MAX_PS = 100.0
CORNERS = ("SS", "FF")
# A built tree leaves almost no register on the clock port's own net.
DIRECT_SHARE_MAX = 0.02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True, help="constraints whose clocks are measured")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of a hardened block, with CORNER for the corner")
    parser.add_argument("--spef", help="parasitics, with CORNER for the corner; else a placement estimate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    results = Results(CHECK)
    block_libs = {corner: [path.replace("CORNER", corner) for path in arguments.block_lib] for corner in CORNERS}
    spefs = {corner: arguments.spef.replace("CORNER", corner) if arguments.spef else "" for corner in CORNERS}
    inputs = [arguments.db, arguments.sdc] + [path for paths in block_libs.values() for path in paths] + [path for path in spefs.values() if path]
    if not need_files(results, inputs):
        return results.close()

    figures = {}
    os.makedirs(arguments.out, exist_ok=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    for corner in CORNERS:
        json_path = os.path.join(arguments.out, f"{corner}.json")
        if os.path.exists(json_path):
            os.remove(json_path)
        os.environ.update(KIT=kit, KIT_LIB=os.environ.get("KIT_LIB", "build/kit/lib"), CHECK_CORNER=corner,
                          CHECK_DB=arguments.db, CHECK_SDC=arguments.sdc, CHECK_JSON=json_path,
                          CHECK_BLOCK_LIBS=" ".join(block_libs[corner]), CHECK_SPEF=spefs[corner])
        code, log = run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", "scripts/checks/physical_figures.tcl"],
                               os.path.join(arguments.out, f"{corner}.log"), arguments.timeout)
        if code != 0 or not os.path.exists(json_path):
            die(results, f"figures at {corner} not written ({'time-out' if code is None else code}): {last_error(log)}")
        try:
            with open(json_path) as handle:
                figures[corner] = json.load(handle)
        except ValueError as error:
            die(results, f"unreadable {json_path}: {error}")

    try:
        data = figures["SS"]
        print(f"{CHECK}: {data['level']} from {arguments.db}, parasitics {data['parasitics']}")
        cells = data["cells"]
        if cells <= 0:
            die(results, "no standard cells in the database")
        flavours = data["flavours"]
        slvt = flavours["SL"] / cells
        results.item(slvt <= SLVT_SHARE_MAX, "SLVT share", f"{flavours['SL']} of {cells} cells, {100 * slvt:.2f}% against 25%"
                     + (f", {flavours['other']} cells of no flavour" if flavours["other"] else ""))
        hold = data["hold_buffer_area_um2"] / data["cell_area_um2"]
        masters = ", ".join(f"{name} {count}" for name, count in sorted(data["hold_masters"].items())) or "none"
        results.item(hold < HOLD_AREA_SHARE_MAX, "hold buffer area",
                     f"{data['hold_buffers']} cells named hold<N> or of HB masters ({masters}), "
                     f"{data['hold_buffer_area_um2']:.2f} of {data['cell_area_um2']:.2f} um2, {100 * hold:.2f}% against 8%")

        for corner in CORNERS:
            for clock, figure in sorted(figures[corner]["clocks"].items()):
                if not figure["sources"]:
                    print(f"{CHECK}: {clock} at {corner} is a virtual clock and has no registers")
                    continue
                registers = figure["registers"]
                if registers == 0:
                    results.item(False, f"{clock} skew at {corner}", "no register clock pins found")
                    continue
                direct = figure["direct_from_port"]
                built = direct <= DIRECT_SHARE_MAX * registers
                results.item(built, f"{clock} tree at {corner}", f"{direct} of {registers} register clock pins on the port net")
                skew = figure["latest_ps"] - figure["earliest_ps"]
                results.item(built and skew <= SKEW_MAX_PS, f"{clock} skew at {corner}",
                             f"{skew:.1f} ps against 100 over {registers} registers, "
                             f"{figure['earliest_ps']:.1f} ps at {figure['earliest_pin']} to {figure['latest_ps']:.1f} ps at {figure['latest_pin']}")
    except (KeyError, TypeError, ZeroDivisionError) as error:
        die(results, f"figures incomplete: {error}")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
