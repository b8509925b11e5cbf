"""Detailed routing of the ECO's listed nets with the wires near them held.

Run by the Tcl procedure route_held (flow/shiso_ckpt_eco/patch.tcl) under
openroad -python, with ECO_ROUTE_IN (the placed database), ECO_ROUTE_NETS
(the nets to route, one a line), ECO_ROUTE_OUT and ECO_ROUTE_ITERATIONS.
A scratch copy keeps the routed nets near the listed ones as real wires and
drops the rest; the routed wires are spliced into the input, and the run
fails unless every other net's wire is unchanged. Status 3, 4 or 5 asks the
caller for another round (see "detailed route" below).
"""
import bisect
import os
import re
import sys
import time

import odb
import openroad

# the Tech must outlive the Design, or evalTclString crashes
tech = openroad.Tech()
design = openroad.Design(tech)
started = time.time()
step_started = started


def fail(message):
    print(f"route_held: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# evalTclString returns an error's message as its result, so every command
# runs under catch and its status is checked
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} route_held_result")
    result = design.evalTclString("set route_held_result")
    if status != "0":
        fail(f"{command}: {result}")
    return result


def step_done(name):
    global step_started
    now = time.time()
    print(f"route_held: {name} took {now - step_started:.1f} s", flush=True)
    step_started = now


def net_pins(net):
    return len(net.getITerms()) + len(net.getBTerms())


def wire_stream(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# Segments come with their true extents. The path iterator skips patches
# (RECT), and the decoder's getRect has no Python binding, so the four
# deltas are read from the wire's data after the RECT opcode.
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                yield via, (shape.point.x(), shape.point.y())
            else:
                box = shape.shape.getBox()
                yield shape.shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield decoder.getLayer(), (x + x1, y + y1, x + x2, y + y2)


def shape_list(wire):
    return sorted((item.getName(),) + coordinates for item, coordinates in wire_shapes(wire))


input_path = os.environ["ECO_ROUTE_IN"]
output_path = os.environ["ECO_ROUTE_OUT"]
threads = int(os.environ["THREADS"])
with open(os.environ["ECO_ROUTE_NETS"]) as file:
    route_names = set(line.strip() for line in file if line.strip())
if not route_names:
    fail(f"{os.environ['ECO_ROUTE_NETS']} lists no net")
scratch_base = os.path.splitext(output_path)[0] + "_scratch"
drc_report = scratch_base + "_drc.rpt"
tcl(f"set_thread_count {threads}")
tcl("source flow/shiso_ckpt/settings.tcl")

# input and its DEF
source_db = odb.dbDatabase.create()
odb.read_db(source_db, input_path)
source = source_db.getChip().getBlock()
missing = sorted(name for name in route_names if source.findNet(name) is None)
if missing:
    fail(f"{len(missing)} listed nets are not in {input_path}: {missing[:10]}")
odb.write_def(source, scratch_base + ".def")

# scratch session from the DEF
# The scratch block is read back from a DEF in a session of its own, and
# the input database stays as it was read.
tcl("read_lef $tech_lef")
tcl("foreach lef $cell_lefs { read_lef $lef }")
tcl("read_lef $table_lef")
tcl("read_lef $lane_lef")
tcl(f"read_def {scratch_base}.def")
scratch = openroad.get_db_block()
scratch_tech = scratch.getTech()


top_level = scratch_tech.findLayer(tcl("lindex [split $signal_layers -] end")).getRoutingLevel()
bottom_level = scratch_tech.findLayer(tcl("lindex [split $signal_layers -] 0")).getRoutingLevel()
grid = source.getGCellGrid()
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
die = scratch.getDieArea()


def gcell_span(low, high, lines, limit):
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = max(bisect.bisect_left(lines, high), first + 1)
    return lines[first], lines[last] if last < len(lines) else limit


# The input's guides of an old net predate the top's repair and can miss its
# pins (DRT-0218), so an old net that is routed again is guided by the
# gcells of its own wire and of its pins.
def wire_guides(net, wire):
    boxes = set()

    def add(layer, via_layer, x1, y1, x2, y2):
        if 0 < layer.getRoutingLevel() <= top_level:
            left, right = gcell_span(x1, x2, grid_x, die.xMax())
            bottom, top = gcell_span(y1, y2, grid_y, die.yMax())
            boxes.add((layer.getName(), via_layer.getName(), left, bottom, right, top))

    for item, coordinates in wire_shapes(wire):
        if isinstance(item, (odb.dbTechVia, odb.dbVia)):
            x, y = coordinates
            below, above = item.getBottomLayer(), item.getTopLayer()
            add(above, above, x, y, x, y)
            add(below, below if below.getRoutingLevel() >= bottom_level else above, x, y, x, y)
        else:
            add(item, item, *coordinates)
    for iterm in net.getITerms():
        pin = iterm.getBBox()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                if layer.getRoutingLevel() < bottom_level:
                    above = scratch_tech.findRoutingLayer(layer.getRoutingLevel() + 1)
                    add(layer, above, pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax())
                    layer = above
                add(layer, layer, pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax())
    for layer_name, via_layer_name, left, bottom, right, top in sorted(boxes):
        guide = odb.dbGuide_create(net, scratch_tech.findLayer(layer_name), scratch_tech.findLayer(via_layer_name),
                                   odb.Rect(left, bottom, right, top), False)
        guide.setIsConnectedToTerm(layer_name != via_layer_name)
    return len(boxes)


# The scratch copy keeps the routed nets near the listed ones as they are,
# real wires of real nets, and drops the others. The router judges its wires
# against real wires only: with the old wires held as special shapes its own
# DRC check found 13 markers in the ECO's area of a spliced top where the
# same check on the real wires found 226 (corner spacing and shorts among
# them, which the sign-off's routing check failed). A net is kept when a
# shape of its wire lies in a gcell within two gcells of a listed net's
# guides, wire or pins; the router's first two passes keep every wire of a
# net that has one, and the dropped nets lie where the listed nets cannot
# go. Without them each pass over the die takes a minute or two in place of
# twenty.
margin = 2
marked = set()


def gcell_range(low, high, lines):
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = max(bisect.bisect_right(lines, high) - 1, 0)
    return first, last


def mark(x1, y1, x2, y2):
    i1, i2 = gcell_range(x1, x2, grid_x)
    j1, j2 = gcell_range(y1, y2, grid_y)
    for i in range(i1 - margin, i2 + margin + 1):
        for j in range(j1 - margin, j2 + margin + 1):
            marked.add((i, j))


def touches(x1, y1, x2, y2):
    i1, i2 = gcell_range(x1, x2, grid_x)
    j1, j2 = gcell_range(y1, y2, grid_y)
    return any((i, j) in marked for i in range(i1, i2 + 1) for j in range(j1, j2 + 1))


def shape_box(item, coordinates):
    if len(coordinates) == 2:
        x, y = coordinates
        return x, y, x, y
    return coordinates


for name in route_names:
    net = source.findNet(name)
    for guide in net.getGuides():
        box = guide.getBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if net.getWire() is not None:
        for item, coordinates in wire_shapes(net.getWire()):
            mark(*shape_box(item, coordinates))
    for iterm in net.getITerms():
        box = iterm.getBBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Gcells that an earlier round found routed wires in, beyond the marked
# ones (see "escape" below), are marked too.
region_path = os.environ["ECO_ROUTE_NETS"] + ".region"
region = set()
if os.path.exists(region_path):
    with open(region_path) as file:
        for line in file:
            i, j = (int(field) for field in line.split())
            region.add((i, j))
for i, j in region:
    for di in range(-margin, margin + 1):
        for dj in range(-margin, margin + 1):
            marked.add((i + di, j + dj))

held = 0
dropped = 0
rewired = 0
guides = 0
held_names = set()
held_before = {}
for net in list(scratch.getNets()):
    if net.isSpecial():
        continue
    wire = net.getWire()
    name = net.getName()
    if name in route_names:
        if wire is not None:
            guides += wire_guides(net, wire)
            odb.dbWire_destroy(wire)
            rewired += 1
        continue
    if wire is not None and any(touches(*shape_box(item, coordinates)) for item, coordinates in wire_shapes(wire)):
        guides += wire_guides(net, wire)
        held_names.add(name)
        held_before[name] = shape_list(wire)
        held += 1
        continue
    odb.dbNet_destroy(net)
    dropped += 1
print(f"route_held: {held} nets held as they are near the listed ones, {dropped} nets dropped from the scratch copy, "
      f"{len(route_names)} nets to route, {rewired} of them old nets guided by their own wires; "
      f"{len(marked)} gcells marked", flush=True)
step_done("scratch build")

# guides from the input for the nets without wires
# The global router gets M8 at no capacity and the detailed router stops at
# M7, so a guide above the signal layers would stop detailed routing.
above = []
for name in sorted(route_names):
    net = scratch.findNet(name)
    if list(net.getGuides()):
        continue
    for guide in source.findNet(name).getGuides():
        layer = scratch_tech.findLayer(guide.getLayer().getName())
        if layer.getRoutingLevel() > top_level and name not in above:
            above.append(name)
        via_layer = guide.getViaLayer()
        via_layer = scratch_tech.findLayer(via_layer.getName()) if via_layer is not None else None
        copy = odb.dbGuide_create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        guides += 1
    if net_pins(net) > 1 and not list(net.getGuides()):
        fail(f"net {name} has no guides in {input_path}")
if above:
    fail(f"{len(above)} nets have guides above the signal layers: {above[:10]}")
print(f"route_held: {guides} guides", flush=True)
step_done("guides")

# detailed route
# A new pin can need the place of an old wire, which the router keeps in
# its first two passes. The first round therefore stops after those two
# passes, and a held net at a marker is added to the list; the run ends
# with status 3 for the caller to run it again, since a second
# detailed_route in one session reads stale guides. Markers between listed
# nets alone end the run with status 4, and the caller runs it again with
# the router's later passes, which may move held wires: those nets are then
# spliced too and counted. A later pass can stop on an old pin without an
# access point (DRT-1231, seen on a scan enable pin when the whole top was
# routed): that pin's net is added to the list, status 5. Such a stop
# comes before the round's passes have ended, so the caller runs the next
# round with the same number of passes.
route_iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "2"))
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
route_started = time.time()
if os.path.exists(drc_report):
    os.remove(drc_report)
# the router's messages also go to a file, where a stop's pin is read
route_log = scratch_base + "_route.log"
tcl(f"utl::teeFileBegin {route_log}")
status = design.evalTclString(f"catch {{detailed_route -output_drc {drc_report} -drc_report_iter_step 4 "
                              f"-droute_end_iter {route_iterations} -verbose 1}} route_held_result")
tcl("utl::teeFileEnd")
if status != "0":
    message = design.evalTclString("set route_held_result")
    with open(route_log) as file:
        pin = re.search(r"Pin (\S+) does not have access point", file.read())
    iterm = scratch.findITerm(pin.group(1)) if pin else None
    if iterm is None or iterm.getNet() is None:
        fail(f"detailed_route: {message}")
    name = iterm.getNet().getName()
    if name in route_names:
        fail(f"detailed_route: listed net {name}: {message}")
    with open(os.environ["ECO_ROUTE_NETS"], "w") as file:
        file.write("\n".join(sorted(route_names | {name})) + "\n")
    print(f"route_held: {pin.group(1)} had no access point (DRT-1231); its net {name} added to "
          f"{os.environ['ECO_ROUTE_NETS']}; run again", flush=True)
    sys.exit(5)
if not os.path.exists(drc_report):
    fail(f"the router wrote no marker report {drc_report}")
with open(drc_report) as file:
    text = file.read()
sources = re.findall(r"violation type:[^\n]*\n\s*srcs:([^\n]*)", text)
if text.count("violation type:") != len(sources):
    fail(f"{drc_report}: {text.count('violation type:')} markers, {len(sources)} parsed")
markers = [re.findall(r"net:(\S+)", line) for line in sources]
blockers = sorted(set(name for names in markers for name in names if name in held_names))
route_minutes = (time.time() - route_started) / 60
print(f"route_held: detailed routing took {route_minutes:.1f} min in {route_iterations} passes at most, "
      f"{len(markers)} DRC markers, {len(blockers)} held nets at them", flush=True)
if markers and blockers:
    with open(os.environ["ECO_ROUTE_NETS"], "w") as file:
        file.write("\n".join(sorted(route_names | set(blockers))) + "\n")
    print(f"route_held: {len(blockers)} held nets added to {os.environ['ECO_ROUTE_NETS']}; run again", flush=True)
    sys.exit(3)
if markers:
    print(f"route_held: {len(markers)} DRC markers between listed or supply nets; run again with more passes",
          flush=True)
    sys.exit(4)
moved = sorted(name for name in held_names if shape_list(scratch.findNet(name).getWire()) != held_before[name])
print(f"route_held: the router moved {len(moved)} held nets: {moved[:20]}", flush=True)

# escape: the router's later passes may route a net, a moved held net above
# all, out of the marked gcells, where the scratch copy has dropped the
# other nets and the router saw none of them. In release build 8 two moved
# nets shorted there with four dropped ones, and its sign-off's routing
# check failed. Every new shape must lie in a gcell whose eight neighbours
# are marked; otherwise those gcells join the region file and the round
# runs again with the nets there held.
escaped = set()
escaped_nets = set()
for name in sorted(route_names | set(moved)):
    wire = scratch.findNet(name).getWire()
    if wire is None:
        continue
    old_shapes = set(held_before.get(name, []))
    for item, coordinates in wire_shapes(wire):
        if (item.getName(),) + tuple(coordinates) in old_shapes:
            continue
        x1, y1, x2, y2 = shape_box(item, coordinates)
        i1, i2 = gcell_range(x1, x2, grid_x)
        j1, j2 = gcell_range(y1, y2, grid_y)
        for i in range(i1, i2 + 1):
            for j in range(j1, j2 + 1):
                if any((i + di, j + dj) not in marked for di in (-1, 0, 1) for dj in (-1, 0, 1)):
                    escaped.add((i, j))
                    escaped_nets.add(name)
if escaped:
    with open(region_path, "a") as file:
        for i, j in sorted(escaped):
            file.write(f"{i} {j}\n")
    print(f"route_held: {len(escaped_nets)} nets routed into {len(escaped)} gcells beside unmarked ones: "
          f"{sorted(escaped_nets)[:20]}; those gcells added to {region_path}; run again", flush=True)
    sys.exit(3)
step_done("detailed route")

# splice into the input
target_db = odb.dbDatabase.create()
odb.read_db(target_db, input_path)
target = target_db.getChip().getBlock()
target_tech = target.getTech()
created_vias = []


def target_rule(rule):
    name = rule.getNonDefaultRule().getName()
    owner = target.findNonDefaultRule(name) or target_tech.findNonDefaultRule(name)
    if owner is None:
        fail(f"non-default rule {name} is not in {input_path}")
    return owner.getLayerRule(target_tech.findLayer(rule.getLayer().getName()))


def target_via(via):
    copy = target.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(target, via.getName())
    if via.hasParams():
        params = via.getViaParams()
        new = odb.dbViaParams()
        for field in ("XCutSize", "YCutSize", "XCutSpacing", "YCutSpacing", "XTopEnclosure", "YTopEnclosure",
                      "XBottomEnclosure", "YBottomEnclosure", "NumCutRows", "NumCutCols", "XOrigin", "YOrigin",
                      "XTopOffset", "YTopOffset", "XBottomOffset", "YBottomOffset"):
            getattr(new, "set" + field)(getattr(params, "get" + field)())
        new.setTopLayer(target_tech.findLayer(params.getTopLayer().getName()))
        new.setCutLayer(target_tech.findLayer(params.getCutLayer().getName()))
        new.setBottomLayer(target_tech.findLayer(params.getBottomLayer().getName()))
        copy.setViaParams(new)
        if via.getViaGenerateRule() is not None:
            copy.setViaGenerateRule(target_tech.findViaGenerateRule(via.getViaGenerateRule().getName()))
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, target_tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if via.getPattern():
        copy.setPattern(via.getPattern())
    created_vias.append(via.getName())
    return copy


def splice(source_net, net):
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    source_wire = source_net.getWire()
    decoder.begin(source_wire)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and decoder.getColor() is not None:
            fail(f"net {net.getName()}: mask colours are not copied")
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            value = decoder.getJunctionValue() if opcode != odb.dbWireDecoder.PATH else None
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = target_rule(decoder.getRule())
            arguments = [layer, wire_type] + ([rule] if rule else [])
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(*arguments)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[value], *arguments)
            else:
                encoder.newPathVirtualWire(junctions[value], *arguments)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction = junctions[decoder.getJunctionValue()]
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = target_rule(decoder.getRule())
            extra = [rule] if rule else []
            # the encoder writes the branch's first point itself
            following = decoder.next()
            if following == odb.dbWireDecoder.POINT_EXT:
                encoder.newPathExt(junction, decoder.getPoint_ext()[2], wire_type, *extra)
            elif following == odb.dbWireDecoder.POINT:
                encoder.newPath(junction, wire_type, *extra)
            else:
                fail(f"net {net.getName()}: a junction without a point")
            junctions[decoder.getJunctionId()] = junction
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source_wire.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = target.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {net.getName()}: unexpected wire opcode {opcode}")
    encoder.end()


spliced = 0
for name in sorted(route_names | set(moved)):
    scratch_net = scratch.findNet(name)
    if scratch_net.getWire() is not None:
        splice(scratch_net, target.findNet(name))
        spliced += 1
print(f"route_held: {spliced} wires spliced, block vias created: {created_vias}", flush=True)

odb.write_db(target_db, output_path + ".unchecked")
step_done("splice")

# checks on the written database
written_db = odb.dbDatabase.create()
odb.read_db(written_db, output_path + ".unchecked")
written = written_db.getChip().getBlock()
unrouted = []
misplaced = []
spliced_names = route_names | set(moved)
for name in sorted(spliced_names):
    net = written.findNet(name)
    if net.getWire() is None:
        if net_pins(net) > 1:
            unrouted.append(name)
    elif shape_list(net.getWire()) != shape_list(scratch.findNet(name).getWire()):
        misplaced.append(name)
changed = []
compared = 0
for net in source.getNets():
    name = net.getName()
    if name in spliced_names:
        continue
    copy = written.findNet(name)
    if copy is None or copy.isSpecial() != net.isSpecial() or wire_stream(copy) != wire_stream(net):
        changed.append(name)
    compared += 1
print(f"route_held: {compared} other nets compared with the input, {len(changed)} differ; "
      f"{len(unrouted)} listed nets unrouted, {len(misplaced)} differ from the scratch routing", flush=True)
if unrouted:
    fail(f"{len(unrouted)} listed nets have no wire: {unrouted[:10]}")
if misplaced:
    fail(f"{len(misplaced)} spliced wires differ from the scratch routing: {misplaced[:10]}")
if changed:
    fail(f"{len(changed)} nets that were not listed changed: {changed[:10]}")
os.replace(output_path + ".unchecked", output_path)
if moved:
    # the list names every net whose wire changed
    with open(os.environ["ECO_ROUTE_NETS"], "w") as file:
        file.write("\n".join(sorted(spliced_names)) + "\n")
step_done("checks")
print(f"route_held: wrote {output_path} in {(time.time() - started) / 60:.1f} min", flush=True)
