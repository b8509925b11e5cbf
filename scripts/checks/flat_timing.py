#!/usr/bin/env python3
"""Flat timing of the top with every lane copy as its routed netlist and parasitics."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

RESULT = re.compile(r"^FLAT RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
SKEW = re.compile(r"^FLAT SKEW (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$")
SKEW_MAX_PS = 100.0
SKEW_CLOCK = "core_clk"
UNANNOTATED = re.compile(r"^Found (\d+) (partially )?unannotated drivers")


def run_session(mode, corner, arguments):
    spef = {
        "top": arguments.top_spef.replace("CORNER", corner),
        "lane": arguments.lane_spef.replace("CORNER", corner),
    }
    environment = dict(
        os.environ,
        FLAT_MODE=mode,
        FLAT_CORNER=corner,
        FLAT_SDC=arguments.sdc.replace("MODE", mode),
        FLAT_TOP_NETLIST=arguments.top_netlist,
        FLAT_LANE_NETLIST=arguments.lane_netlist,
        FLAT_TOP_SPEF=spef["top"],
        FLAT_LANE_SPEF=spef["lane"],
        FLAT_REPORT_DIR=arguments.out,
    )
    log_path = os.path.join(arguments.out, f"{mode}_{corner}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(
                ["sta", "-no_init", "-exit", "-threads", "1", "scripts/checks/flat_timing.tcl"],
                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
            ).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"timed out after {arguments.timeout} s", []
    with open(log_path) as log:
        text = log.read()
    found = [RESULT.match(line) for line in text.splitlines()]
    found = [match for match in found if match]
    if status != 0 or len(found) != 1:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        return mode, corner, None, f"session failed (status {status}): {'; '.join(errors[:3]) or 'no result line'}", []
    match = found[0]
    if (match.group(1), match.group(2)) != (mode, corner):
        return mode, corner, None, "result line names another mode or corner", []
    values = [float(value) for value in match.groups()[2:]]
    skews = [SKEW.match(line) for line in text.splitlines()]
    skews = [(m.group(3), int(m.group(4)), float(m.group(5)), float(m.group(6)), m.group(7), m.group(8))
             for m in skews if m and (m.group(1), m.group(2)) == (mode, corner)]
    return mode, corner, values, "", skews


def annotation_misses(path):
    """Drivers without parasitics, whole or partial; None when the report has no count."""
    if not os.path.exists(path):
        return None
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = UNANNOTATED.match(line)
            if match:
                counts[bool(match.group(2))] = int(match.group(1))
    if len(counts) != 2:
        return None
    return counts[False] + counts[True]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--lane-spef", required=True, help="CORNER stands for SS or FF")
    parser.add_argument("--sdc", default="constraints/shiso_ckpt/MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # each session holds one corner and one mode, since case analysis cannot be taken back
    sessions = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: run_session(*item, arguments), sessions))

    passed = 0
    failed = 0
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ps)")
    for mode, corner, values, problem, skews in results:
        if values is None:
            print(f"FAIL flat {mode} {corner}: {problem}")
            failed += 2
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = values
        print(f"{mode:8} {corner:6} {setup_wns:10.1f} {setup_tns:10.1f} {hold_wns:10.1f} {hold_tns:10.1f}")
        for check, wns in (("setup", setup_wns), ("hold", hold_wns)):
            if wns < 0:
                print(f"FAIL flat {check}/{mode}/{corner}: WNS {wns:.1f} ps")
                failed += 1
            else:
                passed += 1
        # skew across both levels, within each clock; the core clock must be there
        if SKEW_CLOCK not in [skew[0] for skew in skews]:
            print(f"FAIL flat skew/{mode}/{corner}: no arrival figures for {SKEW_CLOCK}")
            failed += 1
        for clock, count, earliest, latest, early_pin, late_pin in skews:
            spread = latest - earliest
            line = (f"{clock} skew {spread:.1f} ps over {count} registers and latches, "
                    f"{earliest:.1f} ps at {early_pin} to {latest:.1f} ps at {late_pin}")
            if spread > SKEW_MAX_PS:
                print(f"FAIL flat skew/{clock}/{mode}/{corner}: {line}, limit {SKEW_MAX_PS:.0f} ps")
                failed += 1
            else:
                print(f"  {line}")
                passed += 1
        misses = annotation_misses(os.path.join(arguments.out, f"{mode}_{corner}_annotation.rpt"))
        if misses is None:
            print(f"FAIL flat annotation/{mode}/{corner}: no count of unannotated nets in the report")
            failed += 1
        elif misses > 0:
            print(f"FAIL flat annotation/{mode}/{corner}: {misses} nets without parasitics")
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
