#!/usr/bin/env python3
"""Hold the placed lane and top to the floorplan and scan targets.

Each JSON report is written by flow/shiso_ckpt/report_floorplan.tcl from a
placed database. A missing report, a missing field or a failed target exits 1.
"""
import argparse
import json
import re
import sys

LANE = "ckpt_lane"
TOP = "shiso_ckpt"
LANE_UTILIZATION_PCT = 53.0
LANE_UTILIZATION_TOLERANCE_PCT = 2.0
CHAIN_TOLERANCE = 0.02
MAX_CHANNEL_UM = 12.0
LANE_LAYERS = {f"M{index}" for index in range(1, 7)}
TOP_SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
LANE_MACRO_ORDER = ["fakeregfile", "fakeram_256x64", "fakeram7_256x32"]


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def check(self, passed, what, detail=""):
        status = "PASS" if passed else "FAIL"
        line = f"{status} {self.name}: {what}"
        if detail:
            line += f" ({detail})"
        print(line)
        if not passed:
            self.failures += 1


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: cannot read the report: {error}")
        sys.exit(1)


def expected_side(name):
    if name.startswith("west_"):
        return "west"
    if name.startswith("east_"):
        return "east"
    return "north"


def check_pins(report, data):
    wrong = [f"{pin['name']} {pin['side']}" for pin in data["pins"] if pin["side"] != expected_side(pin["name"])]
    report.check(not wrong and data["pins"], "pins on their edges", ", ".join(wrong[:5]) or f"{len(data['pins'])} pins")


def check_keepouts(report, data):
    faults = []
    for macro in data["macros"]:
        if min(macro["halo"]) <= 0:
            faults.append(f"{macro['name']} has no halo")
        if macro["rows_in_halo"] or macro["cells_in_halo"]:
            faults.append(f"{macro['name']}: {macro['rows_in_halo']} rows and {macro['cells_in_halo']} cells in its halo")
    report.check(not faults and data["macros"], "macro keep-outs", "; ".join(faults[:4]) or f"{len(data['macros'])} macros")


def check_chains(report, data, count, lane_of_chain):
    chains = sorted(data["chains"], key=lambda chain: chain["index"])
    report.check(len(chains) == count, "scan chain count", f"{len(chains)} against {count}")
    broken = [str(chain["index"]) for chain in chains if chain["end"] != f"scan_out[{chain['index']}]" or chain["length"] <= 0]
    report.check(not broken, "every chain runs from scan_in to its scan_out", "broken: " + " ".join(broken[:8]) if broken else "")
    lengths = [chain["length"] for chain in chains]
    if not lengths:
        report.check(False, "chain lengths", "no chains")
        return
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) / mean for length in lengths)
    report.check(worst <= CHAIN_TOLERANCE, "chain lengths within 2% of the mean",
                 f"{min(lengths)} to {max(lengths)}, mean {mean:.1f}, worst {100 * worst:.2f}%")
    misrouted = [str(chain["index"]) for chain in chains if chain["lanes"] != lane_of_chain(chain["index"])]
    report.check(not misrouted, "chains pass through their own lane", " ".join(misrouted[:8]))


def check_lane(report, data):
    settings = data["settings"]
    utilization = data["utilization_pct"]
    report.check(settings["utilization"] * 100 == LANE_UTILIZATION_PCT, "flow's utilization setting",
                 f"{settings['utilization']}")
    report.check(abs(utilization - LANE_UTILIZATION_PCT) <= LANE_UTILIZATION_TOLERANCE_PCT,
                 "utilization 53% +-2", f"{utilization:.2f}%")
    check_keepouts(report, data)
    check_pins(report, data)

    macros = sorted(data["macros"], key=lambda macro: macro["box"][0])
    report.check(len(macros) == 12, "twelve macros", str(len(macros)))
    south = data["die"][1]
    bottoms = {macro["box"][1] for macro in macros}
    in_row = len(bottoms) == 1 and min(bottoms) - south <= settings["macro_halo"]
    report.check(in_row, "macros in one row on the south edge", " ".join(f"{bottom:.3f}" for bottom in sorted(bottoms)))
    roles = []
    banks = []
    for macro in macros:
        role = next((index for index, prefix in enumerate(LANE_MACRO_ORDER) if macro["master"].startswith(prefix)), None)
        roles.append(role)
        found = re.search(r"bank\D*(\d+)", macro["name"])
        banks.append(int(found.group(1)) if found else None)
    expected = [(bank, role) for bank in range(4) for role in range(3)]
    report.check(list(zip(banks, roles)) == expected, "macro order bank by bank, state, value, meta from the west",
                 " ".join(f"{bank}/{role}" for bank, role in zip(banks, roles)))
    mirrored = all(left["orient"] != right["orient"] for left, right in zip(macros, macros[1:]))
    report.check(mirrored, "neighbouring macros mirrored", " ".join(macro["orient"] for macro in macros))

    check_chains(report, data, settings["lane_chains"], lambda index: [])

    pin_layers = {pin["layer"] for pin in data["pins"]}
    report.check(pin_layers <= LANE_LAYERS, "pins on M1 to M6", " ".join(sorted(pin_layers)))
    supply = data["supply_layers"]
    faults = [f"{net} {' '.join(layers)}" for net, layers in supply.items() if not set(layers) <= LANE_LAYERS or "M6" not in layers]
    report.check(supply and not faults, "supply wiring on M1 to M6 with M6 for the top", "; ".join(faults))
    wires = set(data["signal_wire_layers"])
    report.check(wires <= LANE_LAYERS, "signal wiring on M1 to M6", " ".join(sorted(wires)))
    limit = data["routing_layers"]["max"]
    report.check(limit is None or limit in LANE_LAYERS, "routing layer limit of the database",
                 "not set, so pins and wires stand for it" if limit is None else limit)


def check_top(report, data):
    settings = data["settings"]
    lanes = sorted((macro for macro in data["macros"] if macro["master"] == LANE), key=lambda macro: macro["name"])
    tables = sorted((macro for macro in data["macros"] if macro["master"] == "fakeram_256x64"), key=lambda macro: macro["box"][0])
    report.check(len(lanes) == 4, "four lanes", str(len(lanes)))
    report.check(len(tables) == 2, "two cycle-table macros", str(len(tables)))
    if len(lanes) != 4 or len(tables) != 2:
        return

    names = [lane["name"] for lane in lanes]
    north_to_south = sorted(lanes, key=lambda lane: -lane["box"][1])
    report.check([lane["name"] for lane in north_to_south] == [f"u_lane{index}" for index in range(4)],
                 "lanes stacked north to south from u_lane0", " ".join(lane["name"] for lane in north_to_south))
    report.check(all(lane["orient"] == "R0" for lane in lanes), "lanes unmirrored", " ".join(lane["orient"] for lane in lanes))

    die = data["die"]
    west = min(lane["box"][0] for lane in lanes) - die[0]
    east = die[2] - max(lane["box"][2] for lane in lanes)
    gaps = [upper["box"][1] - lower["box"][3] for upper, lower in zip(north_to_south, north_to_south[1:])]
    south = north_to_south[-1]["box"][1] - die[1]
    strip = die[3] - north_to_south[0]["box"][3]
    channels = [west, east, south] + gaps
    report.check(all(0 < channel <= MAX_CHANNEL_UM for channel in channels), "channels at most 12 um",
                 f"west {west:.2f}, east {east:.2f}, between {' '.join(f'{gap:.2f}' for gap in gaps)}, south {south:.2f}")
    report.check(abs(strip - settings["strip_height"]) <= 1.0, "top strip height", f"{strip:.2f} um")
    report.check(all(table["box"][1] >= north_to_south[0]["box"][3] for table in tables), "cycle table in the top strip")
    report.check([table["orient"] for table in tables] == ["MY", "R0"], "cycle-table pin edges face each other",
                 " ".join(table["orient"] for table in tables))

    check_keepouts(report, data)
    check_pins(report, data)
    slices = []
    for index, lane in enumerate(sorted(lanes, key=lambda lane: lane["name"])):
        low, high = lane["box"][1], lane["box"][3]
        for pin in data["pins"]:
            found = re.match(r"(west|east)_(valid|addr|data)\[(\d+)\]$", pin["name"])
            if not found:
                continue
            width = {"valid": 1, "addr": 7, "data": 64}[found.group(2)]
            if int(found.group(3)) // (4 * width) == index and not low <= pin["y"] <= high:
                slices.append(pin["name"])
    report.check(not slices, "west and east slices beside their lane", " ".join(slices[:5]))

    scan_inputs = [pin for pin in data["pins"] if pin["name"].startswith("scan_in[")]
    lane_chains = settings["lane_chains"]
    check_chains(report, data, len(scan_inputs),
                 lambda index: [names[index // lane_chains]] if index < lane_chains * len(lanes) else [])

    pin_layers = {pin["layer"] for pin in data["pins"]}
    report.check(pin_layers <= TOP_SIGNAL_LAYERS, "pins on M1 to M7", " ".join(sorted(pin_layers)))
    report.check(data["routing_layers"]["max"] == "M7" and settings["signal_layers"].endswith("M7"),
                 "signal routing up to M7", f"database {data['routing_layers']['max']}, setting {settings['signal_layers']}")
    wires = set(data["signal_wire_layers"])
    report.check(wires <= TOP_SIGNAL_LAYERS, "no signal wiring on M8 or M9", " ".join(sorted(wires)))
    supply = data["supply_layers"]
    faults = [net for net, layers in supply.items() if not {"M7", "M8", "M9"} <= set(layers)]
    report.check(supply and not faults, "supply mesh on M7, M8 and M9", " ".join(faults))
    layers = set(data["block_layers"].get(LANE, []))
    report.check(layers and layers <= LANE_LAYERS, "lane abstract on M1 to M6", " ".join(sorted(layers)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", help="report of the placed lane")
    parser.add_argument("--top", help="report of the placed top")
    arguments = parser.parse_args()
    if not arguments.lane and not arguments.top:
        parser.error("give --lane, --top or both")

    failures = 0
    for path, level, check in ((arguments.lane, LANE, check_lane), (arguments.top, TOP, check_top)):
        if not path:
            continue
        data = load(path)
        report = Report(f"{level} {path}")
        try:
            report.check(data["level"] == level, "level", data["level"])
            if data["level"] == level:
                check(report, data)
        except (KeyError, TypeError, IndexError, ValueError) as error:
            report.check(False, "report readable", f"missing or malformed field {error}")
        failures += report.failures
    print("check_floorplan:", "FAIL" if failures else "PASS", f"({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
