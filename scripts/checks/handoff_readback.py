#!/usr/bin/env python3
"""Read the hand-off views back as a user of the block would: the manifest,
the files that sign-off judged, each level's pins against the pin plan, the
top's timing from its own netlist, SPEF and SDC against its sign-off run, and
the top's Liberty view against flat timing of the whole block at its ports.
"""
import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from results import Results, pending_reason, run_logged  # noqa: E402

LEVELS = ("ckpt_lane", "shiso_ckpt")

# Pin plan of both levels (flow/ckpt_lane/pins.tcl, flow/shiso_ckpt/floorplan.tcl):
# writes in on the west edge and old words out on the east edge on M4, every
# other signal on the north edge on M5, nothing on the south edge. The first
# pattern that matches binds.
SIGNAL_PLAN = [("west_*", "west", "M4"), ("east_*", "east", "M4"), ("*", "north", "M5")]

# Supply pins: the top's on its M9 straps, under the chip's bumps. The lane's
# abstract is the one that the top was built and signed off with, and it lists
# the M1 and M2 rails besides the M6 straps, on which the top's M7 lands.
SUPPLY_LAYERS = {"ckpt_lane": {"M1", "M2", "M6"}, "shiso_ckpt": {"M9"}}

# Obstructions: the lane's routing layers, and every metal over the top,
# whose M8 and M9 carry the supply mesh.
OBSTRUCTED = {"ckpt_lane": {f"M{index}" for index in range(1, 7)}, "shiso_ckpt": {f"M{index}" for index in range(1, 10)}}

# Sign-off times each corner in a session of its own and refers every port
# budget to the register nearest the mean clock arrival at that corner. The
# hand-off SDC names one register for SS and FF together, so port paths may
# move by the distance between the two registers' arrivals, under 1 ps in the
# top-signoff-2 layout. Register paths must agree more closely than that.
TOLERANCE_PS = 1.0

# Port groups of the top for the comparison of its view with flat timing, by
# the port's name without its index. The first pattern that matches binds, and
# any other port makes a group of its own.
PORT_GROUPS = [("west", ("west_*",)), ("east", ("east_*",)), ("AHB-Lite", ("ahb_*",)),
               ("TAP", ("tms", "tdi", "tdo")), ("scan", ("scan_in", "scan_out")),
               ("reset", ("core_rst_n", "hresetn", "trst_n"))]

# The reset inputs are bounded by set_max_delay -ignore_clock_latency, which
# a Liberty view can't hold: its checks fold the clock latency in. They are
# listed and left out of the bar, and the chip keeps the block's bound.
UNJUDGED_GROUPS = ("reset",)

# the clock ports, which the views are written at a given slew instead of a driver
CLOCK_PORTS = ("core_clk", "hclk", "tck")

# The view may read at most this much slack above flat timing at any port of
# a group, and at most this much below it at the group's worst port.
VIEW_OPTIMISM_PS = 2.0
VIEW_PESSIMISM_PS = 10.0

# a row of the pending list under this key holds the bar's misses open
VIEW_PENDING_KEY = "views:top_ports"

TIMEOUT_S = 3600


class Recorded(Results):
    """Results that also keep their lines for the summary file."""

    def __init__(self, check):
        super().__init__(check)
        self.lines = []

    def open(self, what, detail, key):
        self.lines.append(f"OPEN {self.check} {what}: {detail} [pending {key}]")
        return super().open(what, detail, key)

    def item(self, passed, what, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {self.check} {what}{': ' + detail if detail else ''}")
        return super().item(passed, what, detail)


def sha256(path):
    with open(path, "rb") as file:
        return hashlib.file_digest(file, "sha256").hexdigest()


def read_manifest(handoff):
    """{file: sha256} and {level: database sha256} from MANIFEST.txt."""
    files = {}
    databases = {}
    with open(os.path.join(handoff, "MANIFEST.txt")) as file:
        for line in file:
            match = re.match(r"database (\w+): (\S+) sha256 ([0-9a-f]{64})$", line.strip())
            if match:
                databases[match.group(1)] = (match.group(2), match.group(3))
                continue
            match = re.match(r"(\S+/\S+)\s+([0-9a-f]{64})\s", line)
            if match:
                files[match.group(1)] = match.group(2)
    return files, databases


def check_manifest(handoff, results):
    try:
        files, databases = read_manifest(handoff)
    except OSError as error:
        results.item(False, "manifest", f"can't read it: {error}")
        return {}
    if not files or set(databases) != set(LEVELS):
        results.item(False, "manifest", f"lists {len(files)} files and the databases of {sorted(databases)}")
        return databases
    faults = 0
    for name, digest in sorted(files.items()):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            faults += not results.item(False, f"manifest {name}", "missing")
        elif sha256(path) != digest:
            faults += not results.item(False, f"manifest {name}", "sha256 differs from the manifest")
    if not faults:
        results.item(True, "manifest", f"{len(files)} files present with their sha256")
    return databases


def check_signed(handoff, signoff_root, top_build, results):
    """The GDS of each level, and the lane views that the top was judged with,
    are the files that the sign-off runs read."""
    pairs = [("ckpt_lane", "ckpt_lane/ckpt_lane.gds", "build/ckpt_lane/final.gds"),
             ("shiso_ckpt", "shiso_ckpt/shiso_ckpt.gds", f"{top_build}/final.gds"),
             ("shiso_ckpt", "ckpt_lane/ckpt_lane.lef", "build/abstract/ckpt_lane.lef")]
    pairs += [("shiso_ckpt", f"ckpt_lane/ckpt_lane_{corner}.lib", f"build/abstract/ckpt_lane_{corner}.lib") for corner in ("SS", "TT", "FF")]
    for level, name, judged_name in pairs:
        report_path = os.path.join(signoff_root, level, "report.json")
        path = os.path.join(handoff, name)
        try:
            with open(report_path) as file:
                judged = json.load(file).get("inputs", {}).get(judged_name)
        except (OSError, ValueError) as error:
            results.item(False, f"signed {name}", f"can't read {report_path}: {error}")
            continue
        if not os.path.isfile(path):
            results.item(False, f"signed {name}", "missing")
        elif judged is None:
            results.item(False, f"signed {name}", f"{report_path} lists no {judged_name}")
        else:
            results.item(sha256(path) == judged, f"signed {name}",
                         f"{'same as' if sha256(path) == judged else 'differs from'} the {judged_name} that {report_path} judged")


def run(command, env, log, results, name):
    """Runs a tool session; a crash, a time-out or a missing tool fails the item."""
    os.environ.update(env)
    code, text = run_logged(command, log, TIMEOUT_S)
    if code != 0:
        results.item(False, name, f"session {'timed out' if code is None else f'exit {code}'}, see {log}")
        return False
    return True


def netlist_declarations(path, module):
    """[(direction, high, low, name)] of the module's ports, high and low None for a single bit."""
    declarations = []
    inside = False
    with open(path) as file:
        for line in file:
            if re.match(rf"module {re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                kind, high, low, name = match.groups()
                declarations.append((kind, None if high is None else int(high), None if low is None else int(low), name))
    return declarations


def netlist_ports(path, module):
    """{port: direction} from the module's declarations, buses bit by bit."""
    ports = {}
    for kind, high, low, name in netlist_declarations(path, module):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def planned(name):
    for pattern, side, layer in SIGNAL_PLAN:
        if fnmatch.fnmatchcase(name, pattern):
            return side, layer
    return None, None


def check_pins(handoff, out, results):
    for level in LEVELS:
        lef = os.path.join(handoff, level, f"{level}.lef")
        netlist = os.path.join(handoff, level, f"{level}.v")
        missing = [path for path in (lef, netlist) if not os.path.isfile(path)]
        if missing:
            results.item(False, f"pins {level}", f"missing {', '.join(missing)}")
            continue
        report = os.path.join(out, f"pins_{level}.txt")
        if os.path.exists(report):
            os.remove(report)
        env = {"READBACK_TASK": "pins", "READBACK_HANDOFF": handoff, "READBACK_LEVEL": level, "READBACK_REPORT": report}
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/checks/handoff_readback.tcl"]
        if not run(command, env, os.path.join(out, f"pins_{level}.log"), results, f"pins {level}"):
            continue

        size = None
        obstructed = set()
        shapes = {}
        directions = {}
        uses = {}
        with open(report) as file:
            for line in file:
                words = line.split()
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    name, direction, use, layer = words[1:5]
                    box = tuple(float(value) for value in words[5:9])
                    shapes.setdefault(name, []).append((layer, box))
                    directions[name] = direction
                    uses[name] = use
                elif words[0] == "OBS":
                    obstructed.add(words[1])
        if size is None:
            results.item(False, f"pins {level}", f"{report} has no SIZE line")
            continue
        width, height = size

        ports = netlist_ports(netlist, level)
        if not ports:
            results.item(False, f"pins {level}", f"no ports of module {level} read from {netlist}")
            continue
        faults = []
        signal_pins = {name for name, use in uses.items() if use not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - signal_pins):
            faults.append(f"{name} has no pin in the LEF")
        for name in sorted(signal_pins - set(ports)):
            faults.append(f"{name} is a LEF pin but no port of the netlist")
        counts = {}
        for name in sorted(signal_pins & set(ports)):
            side, layer = planned(name)
            if directions[name] != ports[name]:
                faults.append(f"{name} is {directions[name]} in the LEF and {ports[name]} in the netlist")
            layers = {shape_layer for shape_layer, _ in shapes[name]}
            if layers != {layer}:
                faults.append(f"{name} on {', '.join(sorted(layers))}, planned on {layer}")
            x0 = min(box[0] for _, box in shapes[name])
            y0 = min(box[1] for _, box in shapes[name])
            x1 = max(box[2] for _, box in shapes[name])
            y1 = max(box[3] for _, box in shapes[name])
            edges = [edge for edge, touches in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                                ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if touches]
            if edges != [side]:
                faults.append(f"{name} at ({x0:.3f}, {y0:.3f}) on the {' and '.join(edges) or 'no'} edge, planned on the {side} edge")
            counts[side] = counts.get(side, 0) + 1
        for name in sorted(name for name, use in uses.items() if use in ("POWER", "GROUND")):
            layers = {shape_layer for shape_layer, _ in shapes[name]}
            if layers != SUPPLY_LAYERS[level]:
                faults.append(f"supply {name} on {', '.join(sorted(layers))}, planned on {', '.join(sorted(SUPPLY_LAYERS[level]))}")
        if not OBSTRUCTED[level] <= obstructed:
            faults.append(f"no obstruction on {', '.join(sorted(OBSTRUCTED[level] - obstructed))}")
        supplies = sorted(name for name, use in uses.items() if use in ("POWER", "GROUND"))
        if len(supplies) != 2:
            faults.append(f"supply pins {supplies}, expected VDD and VSS")
        for fault in faults:
            results.item(False, f"pins {level}", fault)
        if not faults:
            sides = ", ".join(f"{counts.get(side, 0)} {side}" for side in ("west", "east", "north", "south"))
            results.item(True, f"pins {level}", f"{len(ports)} ports on their planned side and layer ({sides}); "
                                                 f"{' and '.join(supplies)} on {', '.join(sorted(SUPPLY_LAYERS[level]))}; "
                                                 f"M1 to M{len(OBSTRUCTED[level])} obstructed; {width} x {height} um")


def signoff_item(report, name):
    """(slack in ps, start, end) of a sign-off slack item."""
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[\d.e+-]+) ns \(at least 0\), (\S+) to (\S+?)[;\s]", item["text"] + " ")
            if match:
                return float(match.group(1)) * 1000.0, match.group(2), match.group(3)
    return None


def check_timing(handoff, out, signoff, databases, results):
    report_path = os.path.join(signoff, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        results.item(False, "timing", f"can't read {report_path}: {error}")
        return []
    top = databases.get("shiso_ckpt")
    judged = report.get("inputs", {}).get(top[0]) if top else None
    if not top or judged != top[1]:
        results.item(False, "timing", f"{report_path} did not judge the database of the views ({top[0] if top else 'none in the manifest'})")
        return []

    rows = []
    for corner, kind, side_items in (("SS", "setup", ("setup", "output_setup", "recovery")),
                                     ("FF", "hold", ("hold", "output_hold", "removal"))):
        name = f"timing func {kind} {corner}"
        result = os.path.join(out, f"timing_func_{corner}.txt")
        for stale in (result, result + ".annotation"):
            if os.path.exists(stale):
                os.remove(stale)
        env = {"READBACK_TASK": "timing", "READBACK_HANDOFF": handoff, "READBACK_CORNER": corner, "READBACK_MODE": "func",
               "READBACK_REPORT": result}
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/checks/handoff_readback.tcl"]
        if not run(command, env, os.path.join(out, f"timing_func_{corner}.log"), results, name):
            continue

        found = {}
        unannotated = {}
        with open(result) as file:
            for line in file:
                words = line.split()
                if len(words) == 5 and words[0] == kind:
                    found[words[1]] = (float(words[2]), words[3], words[4])
                elif len(words) == 3 and words[0] == "unannotated":
                    unannotated[words[1]] = int(words[2])
        if set(found) != {"all", "output"}:
            results.item(False, name, f"{result} has {sorted(found)}, not the worst path and the worst output path")
            continue

        # every driver with a load annotated; one that drives nothing has no wire
        with open(result + ".annotation") as file:
            counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", file.read())
        if len(counts) != 2 or sum(int(count) for count in counts) != len(unannotated):
            results.item(False, f"{name} annotation", f"{result}.annotation counts {counts} drivers, {len(unannotated)} were traced")
            continue
        loaded = sorted(driver for driver, loads in unannotated.items() if loads)
        idle = sorted(driver for driver, loads in unannotated.items() if not loads)
        results.item(not loaded, f"{name} annotation", f"{len(loaded)} drivers with loads lack parasitics{': ' + ', '.join(loaded[:12]) if loaded else ''}; "
                                                       f"{len(idle)} drive nothing ({', '.join(idle[:3])}{' and others' if len(idle) > 3 else ''})")

        signoff_items = {item: signoff_item(report, f"{item}/func/{corner}") for item in side_items}
        if None in signoff_items.values():
            results.item(False, name, f"{report_path} lacks {[item for item, value in signoff_items.items() if value is None]}")
            continue
        worst_item = min(signoff_items, key=lambda item: signoff_items[item][0])
        for group, reference_item in (("all", worst_item), (f"output", f"output_{kind}")):
            slack, start, end = found[group]
            reference, reference_start, reference_end = signoff_items[reference_item]
            difference = slack - reference
            same_path = (start, end) == (reference_start, reference_end)
            rows.append((kind, corner, group, slack, reference, difference, f"{start} to {end}", same_path))
            text = (f"{slack:+.2f} ps against {reference:+.2f} ps in {reference_item}/func/{corner}, difference {difference:+.2f} ps; "
                    f"{start} to {end}{'' if same_path else f' (sign-off: {reference_start} to {reference_end})'}")
            results.item(abs(difference) <= TOLERANCE_PS, f"{name} {group}", text)
    return rows


def sdc_statements(path):
    """The statements of an SDC file, continuation lines joined, comments left out."""
    statements = []
    pending = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statement = (pending + line).strip()
            pending = ""
            if statement and not statement.startswith("#"):
                statements.append(statement)
    return statements


REFERENCE = re.compile(r"\s-reference_pin\s+\[get_(?:pins|ports)\s+(?:\{[^}]*\}|\S+)\]")
INSIDE = re.compile(r"\[get_(?:pins|cells|nets)\b")


def write_context_sdc(mode_sdc, flat_path, view_path):
    """Writes the mode's constraints for the flat and the view session; returns
    (port delays, statements that the view session leaves out)."""
    # Sign-off refers every port budget to the register nearest the mean clock
    # arrival inside the block (-reference_pin), which the view has no pin for.
    # Both sessions refer the budgets to the ideal edge at the clock port
    # instead, so that they time the same budget. The reference is taken out
    # of the text, because OpenSTA can't safely unset a delay that had one.
    # The clock ports lose their driving cells, since the views are written
    # at a given clock slew, which the sessions set instead.
    delays = 0
    flat = []
    view = []
    left_out = []
    for statement in sdc_statements(mode_sdc):
        command = statement.split()[0]
        if command == "current_design":
            continue
        if command == "set_driving_cell" and re.search(r"\[get_ports \{(%s)\}\]$" % "|".join(CLOCK_PORTS), statement):
            continue
        if command in ("set_input_delay", "set_output_delay"):
            statement = REFERENCE.sub("", statement)
            if "-reference_pin" in statement:
                raise ValueError(f"{mode_sdc}: a reference pin that can't be taken out: {statement[:160]}")
            delays += 1
        flat.append(statement)
        if INSIDE.search(statement):
            left_out.append(statement)
        else:
            view.append(statement)
    for path, statements in ((flat_path, flat), (view_path, view)):
        with open(path, "w") as file:
            file.write(f"# {mode_sdc} for {os.path.basename(path)}, written by scripts/checks/handoff_readback.py\n")
            file.write("\n".join(statements) + "\n")
    return delays, left_out


def write_context_netlist(netlist, module, path):
    """A wrapper with the block's ports, wired one to one to the block as a single cell."""
    declarations = netlist_declarations(netlist, module)
    names = [name for _, _, _, name in declarations]
    with open(path, "w") as file:
        file.write(f"// ports of {module} in {netlist}, written by scripts/checks/handoff_readback.py\n")
        file.write(f"module {module}_context ({', '.join(names)});\n")
        for kind, high, low, name in declarations:
            file.write(f"  {kind} {'' if high is None else f'[{high}:{low}] '}{name};\n")
        file.write(f"  {module} u_block (\n")
        file.write(",\n".join(f"    .{name}({name})" for name in names) + "\n  );\n")
        file.write("endmodule\n")
    return len(declarations)


def views_session(handoff, out, mode, corner, session, wrapper):
    """Runs one session of the views part; returns (report path or None, problem)."""
    tag = f"views_{session}_{mode}_{corner}"
    report = os.path.join(out, f"{tag}.tsv")
    for stale in (report, report + ".annotation", report + ".drivers"):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, VIEWS_HANDOFF=handoff, VIEWS_CORNER=corner, VIEWS_SESSION=session, VIEWS_REPORT=report,
               VIEWS_SDC=os.path.join(out, f"views_{session}_{mode}.sdc"), VIEWS_WRAPPER=wrapper,
               VIEWS_VIEW=os.path.join(handoff, "shiso_ckpt", f"shiso_ckpt_{corner}.lib"))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/checks/handoff_views.tcl"]
    log = os.path.join(out, f"{tag}.log")
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n")
        file.flush()
        try:
            code = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {TIMEOUT_S} s, see {log}"
        except OSError as error:
            return None, f"can't start sta: {error}"
    if code != 0 or not os.path.isfile(report):
        with open(log, errors="replace") as file:
            errors = [line.strip() for line in file if re.match(r"(Error|\[ERROR)", line)]
        return None, f"exit {code}{': ' + errors[0] if errors else ''}, see {log}"
    return report, ""


def read_port_slacks(path):
    """{port: (direction, setup, setup far end, hold, hold far end)}, slack None where no path was found."""
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: can't read {line.strip()!r}")
            name, direction, setup, setup_end, hold, hold_end = fields
            ports[name] = (direction, None if setup == "none" else float(setup), setup_end,
                           None if hold == "none" else float(hold), hold_end)
    return ports


def unannotated_drivers(report):
    """(drivers with loads, drivers without) of a flat session; None when the reports disagree."""
    with open(report + ".annotation") as file:
        counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", file.read())
    drivers = {}
    with open(report + ".drivers") as file:
        for line in file:
            name, loads = line.split()
            drivers[name] = int(loads)
    if len(counts) != 2 or sum(int(count) for count in counts) != len(drivers):
        return None
    return sorted(name for name, loads in drivers.items() if loads), sorted(name for name, loads in drivers.items() if not loads)


def port_group(name):
    base = name.split("[")[0]
    for group, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return group
    return base


def compare_group(ports, flat, view, check):
    """Figures of one group and check: the worst flat port with both slacks, the
    largest error with its port, and the ports timed in one session alone."""
    index = 1 if check == "setup" else 3
    worst = None
    largest = None
    flat_only = []
    view_only = []
    for name in ports:
        flat_slack = flat[name][index]
        view_slack = view[name][index]
        if flat_slack is None and view_slack is None:
            continue
        if view_slack is None:
            flat_only.append(name)
            continue
        if flat_slack is None:
            view_only.append(name)
            continue
        error = view_slack - flat_slack
        if worst is None or flat_slack < worst[0]:
            worst = (flat_slack, view_slack, name)
        if largest is None or error > largest[0]:
            largest = (error, name)
    return dict(worst=worst, largest=largest, flat_only=flat_only, view_only=view_only)


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def check_views(handoff, out, modes, corners, jobs, pending, results):
    netlist = os.path.join(handoff, "shiso_ckpt", "shiso_ckpt.v")
    inputs = [netlist, os.path.join(handoff, "ckpt_lane", "ckpt_lane.v")]
    for corner in corners:
        inputs += [os.path.join(handoff, "shiso_ckpt", f"shiso_ckpt_{corner}.lib"),
                   os.path.join(handoff, "shiso_ckpt", f"shiso_ckpt_{corner}.spef"),
                   os.path.join(handoff, "ckpt_lane", f"ckpt_lane_{corner}.spef")]
    inputs += [os.path.join(handoff, "shiso_ckpt", f"shiso_ckpt_{mode}.sdc") for mode in modes]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        results.item(False, "views", f"missing {', '.join(missing)}")
        return []
    ports = netlist_ports(netlist, "shiso_ckpt")
    if not ports:
        results.item(False, "views", f"no ports of module shiso_ckpt read from {netlist}")
        return []
    wrapper = os.path.join(out, "shiso_ckpt_context.v")
    write_context_netlist(netlist, "shiso_ckpt", wrapper)

    usable = []
    for mode in modes:
        mode_sdc = os.path.join(handoff, "shiso_ckpt", f"shiso_ckpt_{mode}.sdc")
        try:
            delays, left_out = write_context_sdc(mode_sdc, os.path.join(out, f"views_flat_{mode}.sdc"),
                                                 os.path.join(out, f"views_view_{mode}.sdc"))
        except (OSError, ValueError) as error:
            results.item(False, f"views {mode} constraints", str(error))
            continue
        if not delays:
            results.item(False, f"views {mode} constraints", f"{mode_sdc} sets no port delay")
            continue
        # pins inside the block have no name in the view session, and the view was written under the functional constraints
        print(f"views {mode}: {delays} port delays referred to the clock ports; {len(left_out)} statements on objects "
              f"inside the block left out of the view session ({os.path.join(out, f'views_view_{mode}.sdc')})")
        usable.append(mode)

    sessions = [(mode, corner, session) for mode in usable for corner in corners for session in ("flat", "view")]
    with concurrent.futures.ThreadPoolExecutor(max(1, jobs)) as pool:
        done = dict(zip(sessions, pool.map(lambda item: views_session(handoff, out, *item, wrapper), sessions)))

    rows = []
    table = open(os.path.join(out, "views_error.tsv"), "w")
    table.write("mode\tcorner\tgroup\tports\tsetup flat\tsetup view\tsetup port\tsetup largest error\tits port"
                "\thold flat\thold view\thold port\thold largest error\tits port\n")
    for mode in usable:
        for corner in corners:
            name = f"views {mode} {corner}"
            slacks = {}
            for session in ("flat", "view"):
                report, problem = done[(mode, corner, session)]
                if report is None:
                    results.item(False, f"{name} {session}", f"session failed: {problem}")
                    continue
                try:
                    slacks[session] = read_port_slacks(report)
                except (OSError, ValueError) as error:
                    results.item(False, f"{name} {session}", str(error))
                    continue
                if set(slacks[session]) != set(ports):
                    results.item(False, f"{name} {session}", f"{report} has {len(slacks[session])} ports, "
                                                            f"the netlist {len(ports)}")
                    del slacks[session]
                    continue
                if session == "flat":
                    try:
                        drivers = unannotated_drivers(report)
                    except (OSError, ValueError) as error:
                        drivers = None
                        print(f"views: {error}")
                    if drivers is None:
                        results.item(False, f"{name} annotation", f"{report}.annotation and .drivers disagree or are missing")
                    else:
                        loaded, idle = drivers
                        results.item(not loaded, f"{name} annotation",
                                     f"{len(loaded)} drivers with loads lack parasitics{': ' + ', '.join(loaded[:8]) if loaded else ''}; "
                                     f"{len(idle)} drive nothing")
            if len(slacks) != 2:
                continue
            flat, view = slacks["flat"], slacks["view"]

            groups = {}
            for port in sorted(ports):
                groups.setdefault("clock" if flat[port][0] == "clock" else port_group(port), []).append(port)
            print(f"view against flat at the ports of shiso_ckpt, {mode} {corner} (ps; error is view minus flat, "
                  "at the port of the worst flat slack and the largest over the group):")
            print(f"  {'group':12} {'ports':>5} {'setup flat':>10} {'view':>7} {'error':>6} {'largest':>7}"
                  f"  {'hold flat':>9} {'view':>7} {'error':>6} {'largest':>7}")
            port_table = open(os.path.join(out, f"views_ports_{mode}_{corner}.tsv"), "w")
            port_table.write("port\tgroup\tdirection\tsetup flat\tsetup view\tsetup error\thold flat\thold view\thold error\n")
            for group, members in groups.items():
                for port in members:
                    fields = [port, group, flat[port][0]]
                    for index in (1, 3):
                        pair = (flat[port][index], view[port][index])
                        error = None if None in pair else pair[1] - pair[0]
                        fields += [figure(pair[0]), figure(pair[1]), figure(error)]
                    port_table.write("\t".join(fields) + "\n")
                if group == "clock":
                    print(f"  {group:12} {len(members):5d}  clock sources, not timed as data: {' '.join(members)}")
                    continue
                line = f"  {group:12} {len(members):5d}"
                fields = [mode, corner, group, str(len(members))]
                misses = []
                bar_misses = []
                notes = []
                for check in ("setup", "hold"):
                    found = compare_group(members, flat, view, check)
                    worst, largest = found["worst"], found["largest"]
                    flat_slack, view_slack, worst_port = worst if worst else (None, None, "-")
                    difference = None if worst is None else view_slack - flat_slack
                    error, error_port = largest if largest else (None, "-")
                    line += (f" {figure(flat_slack):>{10 if check == 'setup' else 11}} {figure(view_slack):>7}"
                             f" {figure(difference):>6} {figure(error):>7}")
                    fields += [figure(flat_slack), figure(view_slack), worst_port, figure(error), error_port]
                    rows.append((mode, corner, group, check, flat_slack, view_slack, worst_port, error, error_port))
                    if error is not None and error > VIEW_OPTIMISM_PS:
                        bar_misses.append((check, f"largest error {error:+.1f} ps at {error_port}, "
                                                  f"above +{VIEW_OPTIMISM_PS:.1f} ps (view optimistic)"))
                    if difference is not None and difference < -VIEW_PESSIMISM_PS:
                        bar_misses.append((check, f"error {difference:+.1f} ps at the worst port {worst_port}, "
                                                  f"below -{VIEW_PESSIMISM_PS:.1f} ps (view pessimistic)"))
                    for kind, listed in (("timed flat have no path in the view", found["flat_only"]),
                                         ("have a path in the view and none flat", found["view_only"])):
                        if listed:
                            misses.append((check, f"{len(listed)} ports {kind} "
                                                  f"({', '.join(listed[:4])}{' and others' if len(listed) > 4 else ''})"))
                    if worst is None and not found["flat_only"] and not found["view_only"]:
                        notes.append(f"no {check} path in either session")
                    elif worst is not None:
                        notes.append(f"{check} error {difference:+.1f} ps at {worst_port} (flat {flat_slack:+.1f} ps), "
                                     f"largest {error:+.1f} ps at {error_port}")
                print(line)
                table.write("\t".join(fields) + "\n")
                if group in UNJUDGED_GROUPS:
                    print(f"  {group}: not judged, bounded by set_max_delay -ignore_clock_latency; "
                          + "; ".join(notes + [miss for _, miss in misses + bar_misses]))
                    continue
                for check, miss in misses:
                    results.item(False, f"{name} {group} {check}", miss)
                for check, miss in bar_misses:
                    if pending is None:
                        results.item(False, f"{name} {group} {check}", miss)
                    else:
                        results.open(f"{name} {group} {check}", miss, VIEW_PENDING_KEY)
                if not misses and not bar_misses:
                    results.item(True, f"{name} {group}", "; ".join(notes))
            port_table.close()
    table.close()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff", help="folder of both levels' sign-off runs")
    parser.add_argument("--top-build", default="build/shiso_ckpt", help="the top's build folder, as its sign-off names its files")
    parser.add_argument("--parts", default="manifest,signed,pins,timing,views")
    parser.add_argument("--view-modes", default="func", help="modes of the views part, comma-separated")
    parser.add_argument("--view-corners", default="SS,FF", help="corners of the views part, comma-separated")
    parser.add_argument("--jobs", type=int, default=2, help="sessions of the views part at a time, one thread each")
    parser.add_argument("--pending", default="signoff/pending", help="pending list; empty for none")
    args = parser.parse_args()
    parts = args.parts.split(",")
    os.makedirs(args.out, exist_ok=True)

    results = Recorded("handoff_readback")
    unknown = sorted(set(parts) - {"manifest", "signed", "pins", "timing", "views"})
    if unknown:
        results.item(False, "parts", f"no part {', '.join(unknown)}")
    databases = {}
    if "manifest" in parts:
        databases = check_manifest(args.handoff, results)
    elif "timing" in parts:
        try:
            databases = read_manifest(args.handoff)[1]
        except OSError as error:
            results.item(False, "manifest", f"can't read it: {error}")
    if "signed" in parts:
        check_signed(args.handoff, args.signoff, args.top_build, results)
    if "pins" in parts:
        check_pins(args.handoff, args.out, results)
    rows = check_timing(args.handoff, args.out, os.path.join(args.signoff, "shiso_ckpt"), databases, results) if "timing" in parts else []
    view_rows = []
    if "views" in parts:
        try:
            pending = pending_reason(args.pending, VIEW_PENDING_KEY)
        except OSError as error:
            results.item(False, "views pending", f"can't read {args.pending}: {error}")
            pending = None
        view_rows = check_views(args.handoff, args.out, args.view_modes.split(","), args.view_corners.split(","),
                                args.jobs, pending, results)

    with open(os.path.join(args.out, "readback.txt"), "w") as file:
        file.write("\n".join(results.lines) + "\n")
        if rows:
            file.write("\ncheck  corner  paths   read back   sign-off   difference  (ps)\n")
            for kind, corner, group, slack, reference, difference, path, _ in rows:
                file.write(f"{kind:6} {corner:6}  {group:6}  {slack:10.2f} {reference:10.2f} {difference:+11.2f}  {path}\n")
        if view_rows:
            file.write("\nview against flat at the ports, error is view minus flat (ps)\n")
            file.write(f"{'mode':6} {'corner':6} {'group':10} {'check':6} {'flat':>8} {'view':>8} {'error':>7}  "
                       f"{'worst port':24} {'largest':>8}  its port\n")
            for mode, corner, group, check, flat_slack, view_slack, worst_port, error, error_port in view_rows:
                difference = None if flat_slack is None else view_slack - flat_slack
                file.write(f"{mode:6} {corner:6} {group:10} {check:6} {figure(flat_slack):>8} {figure(view_slack):>8} "
                           f"{figure(difference):>7}  {worst_port:24} {figure(error):>8}  {error_port}\n")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
