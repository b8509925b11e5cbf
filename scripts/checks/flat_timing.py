#!/usr/bin/env python3
"""Flat timing of the top with every lane copy as its routed netlist and parasitics, compared at the lane
pins with the top timed alone against the lane's timing view."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import pending_reason  # noqa: E402

RESULT = re.compile(r"^FLAT (RESULT|VIEW) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
SKEW = re.compile(r"^FLAT SKEW (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$")
MEAN = re.compile(r"^FLAT MEAN (\S+) (\S+) (\S+) (top|lane) (\d+) (\S+)$")
DRIVER = re.compile(r"^FLAT UNANNOTATED (\S+) (\S+) (pin|port|unknown) (-?\d+) (\S+)$")
BOUNDARY = re.compile(r"^FLAT BOUNDARY (\S+) (\S+) (\d+)$")
REFERENCE = re.compile(r"^FLAT REFERENCE (\S+) (\S+) (\S+) (\S+)$")
SKEW_MAX_PS = 100.0
SKEW_CLOCK = "core_clk"
# the view may read at most this much slack above flat anywhere in a pin group,
# and at most this much below it at the group's worst pin
VIEW_OPTIMISM_PS = 2.0
VIEW_PESSIMISM_PS = 10.0
# a row of the pending list under this key holds the bar's misses open
VIEW_PENDING_KEY = "views:lane_pins"
UNANNOTATED = re.compile(r"^Found (\d+) (partially )?unannotated drivers")

# lane pins by the port group of the lane's constraints
PIN_GROUPS = {
    "west inputs": ("west_valid", "west_addr", "west_data", "west_cycle_end"),
    "north inputs": ("core_rst_n", "seq_arm", "seq_clear", "seq_close", "seq_cycle", "seq_cycle_load", "seq_pop",
                     "seq_pop_total", "seq_steps", "bist_mode", "bist_write", "bist_read", "bist_addr", "bist_data",
                     "bist_clear"),
    "static inputs": ("scan_en", "test_mode"),
    "scan inputs": ("scan_in",),
    "east outputs": ("east_valid", "east_addr", "east_data"),
    "north outputs": ("rec_busy", "rec_count", "rec_drained", "rec_drop", "rec_drop_strobe", "rec_error", "rec_valid",
                      "bist_fail"),
    "scan outputs": ("scan_out",),
}


def run_session(mode, corner, level, arguments, view_future=None):
    # a flat session counts the port budgets from the registers that its view session chose
    references = ""
    if view_future is not None:
        view = view_future.result()
        if view["values"] is None:
            return dict(mode=mode, corner=corner, level=level, values=None,
                        problem="its view session failed, which chooses the port budgets' reference registers")
        if not view["references"] or any(len(pins) != 1 for pins in view["references"].values()):
            return dict(mode=mode, corner=corner, level=level, values=None,
                        problem="its view session chose no single reference register for each clock")
        references = " ".join(f"{clock} {{{next(iter(pins))}}}" for clock, pins in sorted(view["references"].items()))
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
        FLAT_LANE_VIEW=arguments.lane_view.replace("CORNER", corner) if level == "view" else "",
        FLAT_REFERENCES=references,
    )
    tag = f"{mode}_{corner}" if level == "flat" else f"view_{mode}_{corner}"
    log_path = os.path.join(arguments.out, f"{tag}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(
                ["sta", "-no_init", "-exit", "-threads", "1", "scripts/checks/flat_timing.tcl"],
                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
            ).returncode
        except subprocess.TimeoutExpired:
            return dict(mode=mode, corner=corner, level=level, values=None,
                        problem=f"timed out after {arguments.timeout} s")
    with open(log_path) as log:
        lines = log.read().splitlines()
    kind = "RESULT" if level == "flat" else "VIEW"
    found = [match for match in map(RESULT.match, lines) if match and match.group(1) == kind]
    if status != 0 or len(found) != 1:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        return dict(mode=mode, corner=corner, level=level, values=None,
                    problem=f"session failed (status {status}): {'; '.join(errors[:3]) or 'no result line'}")
    match = found[0]
    if (match.group(2), match.group(3)) != (mode, corner):
        return dict(mode=mode, corner=corner, level=level, values=None,
                    problem="result line names another mode or corner")
    here = (mode, corner)
    skews = [(m.group(3), int(m.group(4)), float(m.group(5)), float(m.group(6)), m.group(7), m.group(8))
             for m in map(SKEW.match, lines) if m and m.group(1, 2) == here]
    means = {(m.group(3), m.group(4)): (int(m.group(5)), float(m.group(6)))
             for m in map(MEAN.match, lines) if m and m.group(1, 2) == here}
    drivers = [(m.group(3), int(m.group(4)), m.group(5)) for m in map(DRIVER.match, lines) if m and m.group(1, 2) == here]
    boundary = [int(m.group(3)) for m in map(BOUNDARY.match, lines) if m and m.group(1, 2) == here]
    references = {}
    for m in map(REFERENCE.match, lines):
        if m and m.group(1, 2) == here:
            references.setdefault(m.group(3), set()).add(m.group(4))
    return dict(mode=mode, corner=corner, level=level, values=[float(value) for value in match.groups()[3:]],
                problem="", skews=skews, means=means, drivers=drivers, references=references,
                boundary=read_boundary(os.path.join(arguments.out, f"{tag}_boundary.tsv"), boundary))


def read_boundary(path, announced):
    """Slack through each lane pin, {(lane, pin): (direction, setup, hold)}; None when the file is short."""
    if len(announced) != 1 or not os.path.exists(path):
        return None
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                return None
            lane, pin, direction, setup, hold = fields
            pins[(lane, pin)] = (direction, float(setup), float(hold))
    return pins if len(pins) == announced[0] else None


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


def pin_group(pin, direction):
    base = pin.split("[")[0]
    for group, names in PIN_GROUPS.items():
        if base in names:
            return group
    return f"other {direction}s"


def view_error(flat, view):
    """Per pin group and check: the pin of the worst flat slack, its slack in both sessions, and the largest
    view minus flat over the group with its pin."""
    rows = {}
    for key, (direction, flat_setup, flat_hold) in flat.items():
        _, view_setup, view_hold = view[key]
        row = rows.setdefault(pin_group(key[1], direction), {"pins": 0})
        row["pins"] += 1
        pin = "/".join(key)
        for check, flat_slack, view_slack in (("setup", flat_setup, view_setup), ("hold", flat_hold, view_hold)):
            if not (math.isfinite(flat_slack) and math.isfinite(view_slack)):
                continue
            if flat_slack < row.get(check, (math.inf,))[0]:
                row[check] = (flat_slack, view_slack, pin)
            if view_slack - flat_slack > row.get(f"{check} error", (-math.inf,))[0]:
                row[f"{check} error"] = (view_slack - flat_slack, pin)
    return rows


def format_references(references):
    if not references:
        return "no register"
    return ", ".join(f"{' or '.join(sorted(pins))} ({clock})" for clock, pins in sorted(references.items()))


def figure(value):
    return "-" if value is None or not math.isfinite(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER stands for SS, TT or FF")
    parser.add_argument("--lane-spef", required=True, help="CORNER stands for SS, TT or FF")
    parser.add_argument("--lane-view", default="build/abstract/ckpt_lane_CORNER.lib",
                        help="the lane's timing view, which the top alone is timed against for comparison; empty for none")
    parser.add_argument("--sdc", default="constraints/shiso_ckpt/MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--pending", default="signoff/pending", help="pending list; empty for none")
    parser.add_argument("--own-references", action="store_true",
                        help="let the flat sessions choose their own reference registers from every register of "
                             "the block, as before they took the view sessions'; the comparison must then fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    pending = pending_reason(arguments.pending, VIEW_PENDING_KEY)

    # Each session holds one corner and one mode, since case analysis cannot be taken back. The view
    # sessions are queued first: each flat session waits for its view session's reference registers.
    pairs = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        views = {pair: pool.submit(run_session, *pair, "view", arguments) for pair in pairs} if arguments.lane_view else {}
        flats = [pool.submit(run_session, *pair, "flat", arguments,
                             None if arguments.own_references else views.get(pair)) for pair in pairs]
        flat_results = [future.result() for future in flats]
        view_results = {pair: future.result() for pair, future in views.items()}

    passed = 0
    failed = 0
    opened = 0
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ps)")
    for result in flat_results:
        mode, corner, values = result["mode"], result["corner"], result["values"]
        if values is None:
            print(f"FAIL flat {mode} {corner}: {result['problem']}")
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
        skews = result["skews"]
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
        means = result["means"]
        if (SKEW_CLOCK, "top") in means and (SKEW_CLOCK, "lane") in means:
            print(f"  {SKEW_CLOCK} mean arrival {means[(SKEW_CLOCK, 'top')][1]:.1f} ps over the top's "
                  f"{means[(SKEW_CLOCK, 'top')][0]} registers, {means[(SKEW_CLOCK, 'lane')][1]:.1f} ps over the lanes' "
                  f"{means[(SKEW_CLOCK, 'lane')][0]}")

        # An input port that drives nothing has no net, so it is listed and passed.
        # A cell output without a load is a dead cell that the flow left behind.
        misses = annotation_misses(os.path.join(arguments.out, f"{mode}_{corner}_annotation.rpt"))
        drivers = result["drivers"]
        idle_ports = [name for kind, loads, name in drivers if kind == "port" and loads == 0]
        dead_cells = [name for kind, loads, name in drivers if kind == "pin" and loads == 0]
        unannotated = [name for kind, loads, name in drivers if loads != 0 or kind == "unknown"]
        if misses is None:
            print(f"FAIL flat annotation/{mode}/{corner}: no count of unannotated nets in the report")
            failed += 1
        elif misses != len(drivers):
            print(f"FAIL flat annotation/{mode}/{corner}: {misses} drivers in the report, {len(drivers)} looked up")
            failed += 1
        else:
            if idle_ports:
                print(f"  {len(idle_ports)} input ports drive nothing and have no parasitics: {' '.join(idle_ports)}")
            if dead_cells:
                print(f"FAIL flat annotation/{mode}/{corner}: {len(dead_cells)} cell outputs drive no load: "
                      f"{' '.join(dead_cells[:6])}{' ...' if len(dead_cells) > 6 else ''}")
            if unannotated:
                print(f"FAIL flat annotation/{mode}/{corner}: {len(unannotated)} driven "
                      f"{'net' if len(unannotated) == 1 else 'nets'} without parasitics: "
                      f"{' '.join(unannotated[:6])}{' ...' if len(unannotated) > 6 else ''}")
            failed += bool(dead_cells) + bool(unannotated)
            passed += not dead_cells and not unannotated

    # the lane view against flat timing at every lane pin
    if not arguments.lane_view:
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0
    table = open(os.path.join(arguments.out, "view_error.tsv"), "w")
    table.write("mode\tcorner\tgroup\tpins\tsetup flat\tsetup view\tsetup pin\tsetup largest error\tits pin"
                "\thold flat\thold view\thold pin\thold largest error\tits pin\n")
    largest = {}
    for result in flat_results:
        mode, corner = result["mode"], result["corner"]
        view = view_results[(mode, corner)]
        if view["values"] is None:
            print(f"FAIL flat view/{mode}/{corner}: {view['problem']}")
            failed += 1
            continue
        if result["values"] is None:
            continue
        # the view also carries the supply pins, which have no timing
        flat, lane_view = result["boundary"], view["boundary"]
        extra = set(lane_view or {}) - set(flat or {})
        if (flat is None or lane_view is None or not set(flat) <= set(lane_view)
                or any(math.isfinite(slack) for key in extra for slack in lane_view[key][1:])):
            print(f"FAIL flat view/{mode}/{corner}: the lane pins of the two sessions do not match")
            failed += 1
            continue
        passed += 1
        # both sessions must count the port budgets from the same register of each clock
        if not result["references"] or result["references"] != view["references"]:
            print(f"FAIL flat view reference/{mode}/{corner}: the port budgets count from "
                  f"{format_references(result['references'])} flat and {format_references(view['references'])} "
                  "in the view session")
            failed += 1
            continue
        passed += 1
        print(f"  port budgets of both sessions count from {format_references(result['references'])}")
        print(f"view against flat at the lane pins, {mode} {corner} (ps; error is view minus flat, "
              "at the pin of the worst flat slack and the largest over the group):")
        print(f"  {'group':14} {'pins':>5} {'setup flat':>10} {'view':>7} {'error':>6} {'largest':>7}"
              f"  {'hold flat':>9} {'view':>7} {'error':>6} {'largest':>7}")
        misses = []
        for group, row in sorted(view_error(flat, lane_view).items()):
            fields = [mode, corner, group, str(row["pins"])]
            line = f"  {group:14} {row['pins']:5d}"
            for check in ("setup", "hold"):
                flat_slack, view_slack, worst_pin = row.get(check, (None, None, "-"))
                error, error_pin = row.get(f"{check} error", (None, "-"))
                difference = None if flat_slack is None else view_slack - flat_slack
                line += (f" {figure(flat_slack):>{10 if check == 'setup' else 11}} {figure(view_slack):>7}"
                         f" {figure(difference):>6} {figure(error):>7}")
                fields += [figure(flat_slack), figure(view_slack), worst_pin, figure(error), error_pin]
                if error is not None and error > largest.get((check, corner), (-math.inf,))[0]:
                    largest[(check, corner)] = (error, error_pin, mode)
                if error is not None and error > VIEW_OPTIMISM_PS:
                    misses.append(f"{group} {check} {error:+.1f} ps at {error_pin}, limit +{VIEW_OPTIMISM_PS:.0f}")
                if difference is not None and difference < -VIEW_PESSIMISM_PS:
                    misses.append(f"{group} {check} {difference:+.1f} ps at the worst pin {worst_pin}, "
                                  f"limit -{VIEW_PESSIMISM_PS:.0f}")
            print(line)
            table.write("\t".join(fields) + "\n")
        for miss in misses:
            if pending is None:
                print(f"FAIL flat view error/{mode}/{corner}: {miss}")
            else:
                print(f"OPEN flat view error/{mode}/{corner}: {miss} [pending {VIEW_PENDING_KEY}]")
        if pending is None:
            failed += len(misses)
        else:
            opened += len(misses)
        passed += not misses
    table.close()
    for (check, corner), (error, pin, mode) in sorted(largest.items()):
        print(f"  largest view error, {check} at {corner}: {error:+.1f} ps at {pin} in {mode}")
    print(f"{passed} passed, {f'{opened} open, ' if opened else ''}{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
