import argparse
import os
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ.get("RESULTS_DIR", ".")
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=os.path.join(results, "5_1_grt.odb"),
                    help="global route database, rewritten with the trunks")
parser.add_argument("--out", help="database to write, by default the input")
parser.add_argument("--scratch", default=os.path.join(results, "5_1_trunks_alone.odb"),
                    help="database of the trunk route alone")
parser.add_argument("--layers", default=os.environ.get("CLOCK_TRUNK_LAYERS"),
                    help="trunk layers, for example M5-M6")
parser.add_argument("--clock-ports", nargs="+", default=os.environ.get("CLOCK_TRUNK_PORTS", "").split())
parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
parser.add_argument("--partial", action="store_true", default=os.environ.get("CLOCK_TRUNK_PARTIAL") == "1",
                    help="leave nets with an unplanned pin to the detailed router")
parser.add_argument("--drop-violating", action="store_true",
                    default=os.environ.get("CLOCK_TRUNK_DROP_VIOLATING") == "1",
                    help="leave nets that the trunk route alone leaves in violation to the detailed router")
parser.add_argument("--rule-spacing", action="store_true",
                    default=os.environ.get("CLOCK_TRUNK_RULE_SPACING") == "1",
                    help="keep a non-default rule's spacing around its nets' stacks where possible")
args = parser.parse_args()
if not args.layers or not args.clock_ports:
    print("clock_trunks: trunk layers and clock ports are required", file=sys.stderr)
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
design.evalTclString(f"set_thread_count {args.threads}")
block = design.getBlock()
db_tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
logger = design.getLogger()
SUPPLY = ("POWER", "GROUND")


def fail(message):
    print(f"clock_trunks: {message}", file=sys.stderr)
    sys.exit(1)


routing = [layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
names = [layer.getName() for layer in routing]
low_name, high_name = args.layers.split("-")
if low_name not in names or high_name not in names:
    fail(f"unknown trunk layers {args.layers}")
landing = names.index(low_name)
if low_name not in ("M5", "M6"):
    fail(f"stacks are planned to M5 or M6, not {low_name}")

# Pin access shapes below the trunk layers stay within this distance of
# their pin, as the clock trunk rule allows. Other nets' shapes are kept this
# far from the stacks, the largest end-of-line and corner spacing in the kit:
# on M4 to M7 the end-of-line keep-out reaches 0.048 um ahead of a wire end.
STUB = round(0.192 * dbu)
MARGIN = {"M1": 25, "M2": 25, "M3": 25, "M4": 48, "M5": 48, "M6": 48, "M7": 48,
          "V1": 18, "V2": 18, "V3": 34, "V4": 48, "V5": 48, "V6": 48}
# Wide metal on M4 and above (straps) needs 0.072 um, by the layers' spacing tables.
WIDE = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
WIDE_SPACING = 72
MIN_AREA_SPAN = {"M2": 20, "M3": 20, "M4": 60, "M5": 60, "M6": 46, "M7": 46}


def grow(shape, margin):
    return (shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def rect_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


# TRUNK NETS
# Clock nets are traced from the clock ports through buffers, inverters and
# clock gates. A trunk feeds a tree cell or leaves the block.
def register_pin(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock() or (master.isCore() and iterm.getMTerm().getSigType() == "CLOCK"):
        return True
    return all(i.getNet() is None for i in iterm.getInst().getITerms() if i.isOutputSignal())


clock_nets = {}
frontier = []
for port in args.clock_ports:
    bterm = block.findBTerm(port)
    if bterm is not None and bterm.getNet() is not None:
        frontier.append(bterm.getNet())
frontier += [net for net in block.getNets() if net.getSigType() == "CLOCK"]
while frontier:
    net = frontier.pop()
    if net.getName() in clock_nets:
        continue
    clock_nets[net.getName()] = net
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if not inst.getMaster().isCore():
            continue
        inputs = [i for i in inst.getITerms()
                  if i.getMTerm().getIoType() == "INPUT" and i.getSigType() not in SUPPLY]
        gate = inst.getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK"
        if gate or (len(inputs) == 1 and not register_pin(iterm)):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                frontier.append(output.getNet())

trunks = []
for net in clock_nets.values():
    sinks = [i for i in net.getITerms() if i.getMTerm().getIoType() == "INPUT"]
    if any(b.getIoType() == "OUTPUT" for b in net.getBTerms()) or not all(register_pin(i) for i in sinks):
        trunks.append(net)
trunks.sort(key=lambda net: net.getName())
trunk_names = {net.getName() for net in trunks}
print(f"clock_trunks: {len(clock_nets)} clock nets, {len(trunks)} trunks on {args.layers}")

# OBSTACLES
# Supply shapes, macro and block pins and obstructions, ports and routing
# obstructions on the stack layers, in 2 um buckets.
BUCKET = 2 * dbu
obstacles = {}


def add_obstacle(layer_name, shape, owner, spacing=0):
    if layer_name not in MARGIN:
        return
    margin = max(MARGIN[layer_name], spacing)
    if layer_name in WIDE and min(shape[2] - shape[0], shape[3] - shape[1]) > WIDE[layer_name]:
        margin = max(margin, WIDE_SPACING)
    zone = grow(shape, margin)
    for bx in range(zone[0] // BUCKET, zone[2] // BUCKET + 1):
        for by in range(zone[1] // BUCKET, zone[3] // BUCKET + 1):
            obstacles.setdefault((layer_name, bx, by), []).append((zone, owner))


def blocked(layer_name, shape, owners, extra=0):
    shape = grow(shape, extra)
    for bx in range(shape[0] // BUCKET, shape[2] // BUCKET + 1):
        for by in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
            for zone, other_owner in obstacles.get((layer_name, bx, by), ()):
                if other_owner not in owners and overlaps(shape, zone):
                    return (layer_name, other_owner)
    return None


ORIENT = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
          "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def place_point(inst, x, y):
    a, b, c, d = ORIENT[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    return (a * x + b * y + origin_x, c * x + d * y + origin_y)


def placed(inst, shape):
    xs, ys = zip(place_point(inst, shape.xMin(), shape.yMin()), place_point(inst, shape.xMax(), shape.yMax()))
    return (min(xs), min(ys), max(xs), max(ys))


def via_boxes(via, x, y):
    return [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
            for b in via.getBoxes()]


for net in block.getNets():
    if not net.getSigType() in SUPPLY:
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for layer_name, shape in via_boxes(via, x, y):
                    add_obstacle(layer_name, shape, net.getName())
            else:
                add_obstacle(sbox.getTechLayer().getName(), rect_of(sbox), net.getName())
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    add_obstacle(shape.getTechLayer().getName(), rect_of(shape), "obstruction")
for bterm in block.getBTerms():
    owner = bterm.getNet().getName() if bterm.getNet() is not None else bterm.getName()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            add_obstacle(shape.getTechLayer().getName(), rect_of(shape), owner)
for inst in block.getInsts():
    master = inst.getMaster()
    if not (master.isBlock() or master.getType() == "BLOCK"):
        continue
    for shape in master.getObstructions():
        add_obstacle(shape.getTechLayer().getName(), placed(inst, shape), inst.getName())
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() is not None else iterm.getName()
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                add_obstacle(shape.getTechLayer().getName(), placed(inst, shape), owner)

# TRACKS
tracks = {}
for grid in block.getTrackGrids():
    layer_name = grid.getTechLayer().getName()
    vertical = grid.getTechLayer().getDirection() == "VERTICAL"
    patterns = ([grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if vertical else
                [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())])
    tracks[layer_name] = patterns


def nearest_tracks(layer_name, value, count):
    found = set()
    for start, number, step in tracks[layer_name]:
        index = round((value - start) / step)
        for offset in range(-count, count + 1):
            if 0 <= index + offset < number:
                found.add(start + (index + offset) * step)
    return sorted(found, key=lambda coordinate: (abs(coordinate - value), coordinate))[:count]


VIA = {}
for via in db_tech.getVias():
    if via.isDefault() and via.getBottomLayer() is not None:
        VIA[via.getBottomLayer().getName()] = via


def segment(layer_name, first, second, span):
    """Wire between two points on one track, stretched to the minimum area."""
    layer = db_tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    if first == second:
        horizontal = layer.getDirection() == "HORIZONTAL"
    else:
        horizontal = first[1] == second[1]
    if horizontal:
        low, high = sorted((first[0], second[0]))
        extra = max(0, span - (high - low))
        low, high = low - extra // 2, high + extra - extra // 2
        return (layer_name, (low, first[1]), (high, first[1]), (low - half, first[1] - half, high + half, first[1] + half))
    low, high = sorted((first[1], second[1]))
    extra = max(0, span - (high - low))
    low, high = low - extra // 2, high + extra - extra // 2
    return (layer_name, (first[0], low), (first[0], high), (first[0] - half, low - half, first[0] + half, high + half))


# STACKS
# Each trunk pin below the trunk layers gets a straight stack up to the
# landing layer. On each layer the stack runs along the layer's direction to
# a track of the layer above, so that every wire is on its track as the kit's
# right-way-on-grid rule asks. A cell pin starts with V1 on an M1 access
# point. A port or block pin starts on its own layer.
TRACK_CHOICES = {"M1": 1, "M2": 2, "M3": 2, "M4": 6, "M5": 4, "M6": 4}


def along_move(layer_name, point, coordinate):
    """Point reached by a wire on the layer from point to the given coordinate along it."""
    if db_tech.findLayer(layer_name).getDirection() == "HORIZONTAL":
        return (coordinate, point[1])
    return (point[0], coordinate)


def along(layer_name, point):
    return point[0] if db_tech.findLayer(layer_name).getDirection() == "HORIZONTAL" else point[1]


def stack_options(start, point):
    """Every way up from point on layer index start: lists of points, one per layer."""
    routes = [[point]]
    for index in range(start, landing):
        layer_name, upper = names[index], names[index + 1]
        grown = []
        for route in routes:
            here = route[-1]
            if layer_name == "M1":
                grown.append(route + [here])
                continue
            for coordinate in nearest_tracks(upper, along(layer_name, here), TRACK_CHOICES[layer_name]):
                grown.append(route + [along_move(layer_name, here, coordinate)])
        routes = grown
    return routes


def build_stack(start, route):
    wires = []
    vias = []
    for step, index in enumerate(range(start, landing)):
        layer_name = names[index]
        first, second = route[step], route[step + 1]
        if layer_name != "M1" and (first != second or index > start):
            wires.append(segment(layer_name, first, second, MIN_AREA_SPAN.get(layer_name, 0)))
        vias.append((layer_name, second[0], second[1]))
    wires.append(segment(names[landing], route[-1], landing_end(route[-1]), MIN_AREA_SPAN[names[landing]]))
    return wires, vias


# A landing must hold a via to a free track of the layer above, where that
# layer is a trunk layer with obstructed tracks (the top's M7 reserve).
upper_name = names[landing + 1] if landing + 1 <= names.index(high_name) else None
upper_blocked = []
if upper_name is not None:
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer().getName() == upper_name:
            upper_blocked.append(rect_of(shape))


def landing_end(point):
    """Where a landing runs to: over the nearest free track of the layer
    above when that layer has obstructed tracks, else nowhere."""
    if not upper_blocked:
        return point
    horizontal = db_tech.findLayer(names[landing]).getDirection() == "HORIZONTAL"
    along_value = point[0] if horizontal else point[1]
    across_value = point[1] if horizontal else point[0]
    for track in nearest_tracks(upper_name, along_value, 4):
        if horizontal and not any(shape[0] <= track <= shape[2] and shape[1] <= across_value <= shape[3]
                                  for shape in upper_blocked):
            return (track, point[1])
        if not horizontal and not any(shape[1] <= track <= shape[3] and shape[0] <= across_value <= shape[2]
                                      for shape in upper_blocked):
            return (point[0], track)
    return point


def landing_reaches_up(landing_wire):
    if not upper_blocked:
        return True
    layer_name, first, second, box = landing_wire
    via = [b for b in VIA[layer_name].getBoxes() if b.getTechLayer().getName() == layer_name][0]
    centre_y = (box[1] + box[3]) // 2
    for track in nearest_tracks(upper_name, (box[0] + box[2]) // 2, 3):
        if track + via.xMin() < box[0] or track + via.xMax() > box[2]:
            continue
        if not any(shape[0] <= track <= shape[2] and shape[1] <= centre_y <= shape[3] for shape in upper_blocked):
            return True
    return False


die = rect_of(block.getDieArea())
EDGE = round(0.15 * dbu)


# A net with a non-default rule (the tree's root nets, at double spacing)
# keeps that rule's spacing around its stacks where some stack allows it, and
# the default spacing otherwise. In clean run 7 two such stacks, of
# clknet_1_0_2_clk_regs and clknet_1_1_2_clk_regs on BUFx12 cells stacked in
# two rows, kept only the default spacing, and the trunk route alone left a
# violation between them.
def rule_spacing(net_name):
    net = block.findNet(net_name)
    rule = net.getNonDefaultRule() if net is not None and args.rule_spacing else None
    if rule is None:
        return {}
    spacing = {}
    for layer in routing:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getSpacing() > MARGIN.get(layer.getName(), 0):
            spacing[layer.getName()] = layer_rule.getSpacing()
    return spacing


def plan_stack(name, start, points, pin_box, owner, rules=True):
    spacing = rule_spacing(owner) if rules else {}
    stack = None
    if spacing:
        stack = plan_stack_spaced(name, start, points, pin_box, owner, spacing)
    if stack is None:
        stack = plan_stack_spaced(name, start, points, pin_box, owner, {})
    return stack


def plan_stack_spaced(name, start, points, pin_box, owner, spacing):
    zone = grow(pin_box, STUB)
    reasons = []
    failures[name] = reasons
    for point in points:
        options = []
        for route in stack_options(start, point):
            cost = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(route, route[1:]))
            options.append((cost, route))
        options.sort(key=lambda option: option[0])
        for _, route in options:
            wires, vias = build_stack(start, route)
            # The router reaches a port's landing only away from the die edge
            if name.startswith("port:") and not inside(wires[-1][3], grow(die, -EDGE)):
                reasons.append("edge")
                continue
            shapes = [(layer_name, box) for layer_name, _, _, box in wires]
            for lower, vx, vy in vias:
                shapes += via_boxes(VIA[lower], vx, vy)
            if any(not inside(box, zone) for _, _, _, box in wires[:-1]):
                reasons.append("zone")
                continue
            # Stacks of one net keep their spacing from each other too
            owners = (owner, "stack:" + name)
            hits = [blocked(layer_name, box, owners, max(0, spacing.get(layer_name, 0) - MARGIN.get(layer_name, 0)))
                    for layer_name, box in shapes if layer_name != "M1"]
            hits = [hit for hit in hits if hit is not None]
            if hits:
                reasons.append(hits[0])
                continue
            if not landing_reaches_up(wires[-1]):
                reasons.append("no free track above")
                continue
            for layer_name, box in shapes:
                add_obstacle(layer_name, box, "stack:" + name, spacing.get(layer_name, 0))
            return {"wires": wires, "vias": vias, "landing": wires[-1]}
    return None


VIA12_M1 = [box for box in VIA["M1"].getBoxes() if box.getTechLayer().getName() == "M1"][0]


def cell_points(iterm):
    """The router's access point, then points on the pin's M1 shapes where
    VIA12's M1 enclosure lies inside the shape, nearest first. An access
    point counts only where it lies on the pin: a stored access point can be
    stale, from before a cell was resized or moved (at the top, BUFx16f tree
    buffers kept their BUFx12f access point, 0.1 um off the new pin, and
    their stacks missed the pin). The router's points on a pin's edge stand,
    with VIA12's enclosure reaching past the pin: requiring the whole
    enclosure on the pin moved the stack of the partition's
    clkbuf_2_0_0_c5_data_clk/Y (BUFx12) from such a point to the pin's
    other strip, and the detailed route then stopped with DRT-1231 on that
    pin (first partition build of clean run 4)."""
    inst = iterm.getInst()
    half_x, half_y = VIA12_M1.xMax(), VIA12_M1.yMax()
    pin_shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M1":
                pin_shapes.append(placed(inst, shape))

    def on_pin(point):
        return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in pin_shapes)

    points = [place_point(inst, *access.getPoint()) for access in iterm.getPrefAccessPoints()
              if access.getLayer().getName() == "M1"]
    points = [point for point in points if on_pin(point)]
    extra = []
    for x0, y0, x1, y1 in pin_shapes:
        if x1 - x0 < 2 * half_x or y1 - y0 < 2 * half_y:
            continue
        for y in nearest_tracks("M2", (y0 + y1) // 2, 12):
            if y0 + half_y <= y <= y1 - half_y:
                extra.append(((x0 + x1) // 2, y))
    if points:
        extra.sort(key=lambda point: abs(point[0] - points[0][0]) + abs(point[1] - points[0][1]))
    return points + [point for point in extra if point not in points]


def pin_points(boxes):
    """Centres of a port's or block pin's shapes on its lowest layer."""
    lowest = min(names.index(layer_name) for layer_name, _ in boxes)
    points = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for layer_name, box in boxes
              if names.index(layer_name) == lowest]
    return lowest, points


stacks = {}
unplanned = []
failures = {}


def plan(name, stack):
    if stack is None:
        unplanned.append(name)
    else:
        stacks[name] = stack


# Ports first, since they have the least room, at the die edge. Where one
# port's stack takes another's room, the one left out goes first next time.
ports = []
for net in trunks:
    for bterm in net.getBTerms():
        boxes = [(shape.getTechLayer().getName(), rect_of(shape)) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        start, points = pin_points(boxes)
        if start >= landing:
            continue
        pin_box = (min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
                   max(b[2] for _, b in boxes), max(b[3] for _, b in boxes))
        ports.append(("port:" + bterm.getName(), start, points, pin_box, net.getName(), False))
placed_ports = {}
for attempt in range(len(ports)):
    saved = {key: list(value) for key, value in obstacles.items()}
    placed_ports = {port[0]: plan_stack(*port) for port in ports}
    left = [port for port in ports if placed_ports[port[0]] is None]
    if not left or attempt == len(ports) - 1:
        break
    obstacles.clear()
    obstacles.update(saved)
    ports = left + [port for port in ports if placed_ports[port[0]] is not None]
for name, stack in placed_ports.items():
    plan(name, stack)
# Cell pins of nets with a non-default rule go first, since they need the most room.
for net in sorted(trunks, key=lambda net: not rule_spacing(net.getName())):
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isCore():
            plan(iterm.getName(), plan_stack(iterm.getName(), 0, cell_points(iterm), rect_of(iterm.getBBox()), net.getName()))
            continue
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING":
                    boxes.append((shape.getTechLayer().getName(), placed(iterm.getInst(), shape)))
        start, points = pin_points(boxes)
        if start < landing:
            plan(iterm.getName(), plan_stack(iterm.getName(), start, points, rect_of(iterm.getBBox()), net.getName()))
print(f"clock_trunks: {len(stacks)} pin stacks, {len(unplanned)} pins without a stack")
for name in unplanned:
    print(f"clock_trunks: no stack for {name}: {sorted(set(map(str, failures.get(name, ['no access point']))))}")
if unplanned and not args.partial:
    fail(f"{len(unplanned)} trunk pins have no legal stack")
skipped = set()
for name in unplanned:
    if name.startswith("port:"):
        skipped.add(block.findBTerm(name[len("port:"):]).getNet().getName())
    else:
        skipped.add(block.findITerm(name).getNet().getName())
trunks = [net for net in trunks if net.getName() not in skipped]
trunk_names = {net.getName() for net in trunks}

# TRUNK ROUTE ALONE
# Every other signal net is removed, and each stacked pin becomes a port on
# the landing layer, so that the router sees only the trunk layers. Block and
# macro pins stay as they are.
for net in list(block.getNets()):
    if net.getSigType() in SUPPLY or net.getName() in trunk_names:
        continue
    odb.dbNet.destroy(net)
for bterm in list(block.getBTerms()):
    if bterm.getNet() is None:
        odb.dbBTerm.destroy(bterm)
for net in trunks:
    net.setSigType("CLOCK")
    pins = [(iterm.getName(), iterm) for iterm in net.getITerms()]
    pins += [("port:" + bterm.getName(), bterm) for bterm in net.getBTerms()]
    for pin_name, pin in pins:
        stack = stacks.get(pin_name)
        if stack is None:
            continue
        if pin_name.startswith("port:"):
            odb.dbBTerm.destroy(pin)
        else:
            pin.disconnect()
        bterm = odb.dbBTerm.create(net, "stack:" + pin_name)
        bterm.setIoType("INPUT")
        bpin = odb.dbBPin.create(bterm)
        name, _, _, box = stack["landing"]
        odb.dbBox.create(bpin, db_tech.findLayer(name), *box)
        bpin.setPlacementStatus("FIRM")
for inst in list(block.getInsts()):
    if inst.getMaster().isCore() and all(i.getNet() is None or i.getNet().getSigType() in SUPPLY
                                         for i in inst.getITerms()):
        odb.dbInst.destroy(inst)
design.evalTclString(f"set_routing_layers -signal {args.layers} -clock {args.layers}")
start = time.time()
design.evalTclString("global_route -allow_congestion -verbose")
report = args.scratch + ".drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"detailed_route -verbose 1 -droute_end_iter 20 -output_drc {report}")
print(f"clock_trunks: trunks routed alone in {time.time() - start:.0f} s")
odb.write_db(block.getDb(), args.scratch)
if not os.path.exists(report):
    fail(f"the detailed route of the trunks alone ended without its report {report}")
with open(report) as stream:
    lines = stream.read().splitlines()
violations = [line.strip() for line in lines if line.startswith("violation type")]
if violations and not args.drop_violating:
    fail(f"the trunk route alone leaves {len(violations)} violations, listed in {report}")
# With --drop-violating, each net named in a violation is left out of the
# trunks and goes to the detailed router as a signal net. Leaving a net's
# wires out cannot break the other trunks' spacing, so the rest stay clean.
# Every violation must name a trunk net, or the step fails.
dropped = set()
sources = [line.strip() for line in lines if line.strip().startswith("srcs:")]
if len(sources) != len(violations):
    fail(f"{len(violations)} violations but {len(sources)} source lines in {report}")
for line in sources:
    # The report escapes hierarchy separators and brackets with a backslash.
    named = {name for token in line.split() if token.startswith("net:")
             for name in (token[len("net:"):], token[len("net:"):].replace("\\", ""))}
    named &= trunk_names
    if not named:
        fail(f"a violation in {report} names no trunk net: {line}")
    dropped |= named
if dropped:
    print(f"clock_trunks: the trunk route alone leaves {len(violations)} violations on {len(dropped)} nets, "
          f"which go to the detailed router: {' '.join(sorted(dropped))}")
    trunks = [net for net in trunks if net.getName() not in dropped]
    trunk_names -= dropped


# TRANSFER
# The trunk route is decoded shape by shape and written, with the stacks, as
# fixed wiring of the real nets, which the detailed router then keeps.
# The decoder's getRect takes output arguments, which the Python binding
# cannot pass, so a patch's offsets are read from the wire's own records: a
# RECT opcode holds the first offset and three operands follow it.
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def decode(net):
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    rects = wire_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    current = None
    rule = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, current, rule = decoder.getLayer(), None, None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, rule = decoder.getLayer(), None
            current = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            value = decoder.getPoint()
            point = (value[0], value[1], "custom" if opcode == odb.dbWireDecoder.POINT_EXT else None)
            if current is not None and current[:2] != point[:2]:
                items.append(("wire", layer, rule, current, point))
            current = point
            points[decoder.getJunctionId()] = (point[0], point[1], None)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            items.append(("via", layer, via, current))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            current = (current[0], current[1], None)
            points[decoder.getJunctionId()] = current
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"{net.getName()}: more patches decoded than the wire records hold")
            items.append(("rect", layer, (current[0], current[1], None), rects.pop(0)))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"unknown wire opcode {opcode} in {net.getName()}")
    if rects:
        fail(f"{net.getName()}: {len(rects)} patch records were not decoded")
    return items


def patch_shape(item):
    _, layer, point, deltas = item
    return (layer.getName(), (point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3]))


def wire_shapes(net):
    """Every shape of the net's wire: paths and vias by the path iterator,
    which skips patches, and the patches from the wire's records."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    shapes += [patch_shape(item) for item in decode(net) if item[0] == "rect"]
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                x, y = shape.getViaXY()
                shapes += via_boxes(via, x, y)
            else:
                shapes.append((shape.getTechLayer().getName(), rect_of(shape)))
    return sorted(shapes)


def width_of(layer, rule):
    """Wire width on a layer, under the path's non-default rule if it has one."""
    if rule is not None:
        layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


# The decoder here returns no custom end extension, so it is read back from
# the routed wire's shape that the segment lies in.
def settle_extensions(items, shapes):
    settled = []
    for item in items:
        if item[0] != "wire" or (item[3][2] != "custom" and item[4][2] != "custom"):
            settled.append(item)
            continue
        _, layer, rule, first, second = item
        half = width_of(layer, rule) // 2
        horizontal = first[1] == second[1]
        axis = 0 if horizontal else 1
        found = None
        loose = None
        for name, shape in shapes:
            if name != layer.getName():
                continue
            across = (shape[1], shape[3]) if horizontal else (shape[0], shape[2])
            centre = first[1] if horizontal else first[0]
            if across != (centre - half, centre + half):
                continue
            low, high = shape[axis], shape[axis + 2]
            ends = []
            for point in (first, second):
                coordinate = point[axis]
                other = second[axis] if point is first else first[axis]
                extension = low - coordinate if coordinate < other else high - coordinate
                ends.append(-extension if coordinate < other else extension)
            if min(ends) < 0:
                continue
            exact = (first[2] is not None or ends[0] == half) and (second[2] is not None or ends[1] == half)
            if exact:
                found = ends
                break
            if loose is None:
                loose = ends
        found = found or loose
        if found is None:
            near = [shape for name, shape in shapes if name == layer.getName()
                    and overlaps(shape, (min(first[0], second[0]) - 1, min(first[1], second[1]) - 1,
                                         max(first[0], second[0]) + 1, max(first[1], second[1]) + 1))]
            fail(f"no routed shape holds the {layer.getName()} segment {first} to {second}, near {near}")
        settled.append(("wire", layer, rule,
                        (first[0], first[1], found[0] if first[2] == "custom" else None),
                        (second[0], second[1], found[1] if second[2] == "custom" else None)))
    return settled


def item_shapes(items):
    shapes = []
    for item in items:
        if item[0] == "via":
            shapes += via_boxes(item[2], item[3][0], item[3][1])
            continue
        if item[0] == "rect":
            shapes.append(patch_shape(item))
            continue
        _, layer, rule, first, second = item
        half = width_of(layer, rule) // 2
        ends = []
        for point in (first, second):
            ends.append(half if point[2] is None else point[2])
        (x1, y1, e1), (x2, y2, e2) = (first[0], first[1], ends[0]), (second[0], second[1], ends[1])
        if (x1, y1) > (x2, y2):
            (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
        if y1 == y2:
            shapes.append((layer.getName(), (x1 - e1, y1 - half, x2 + e2, y2 + half)))
        else:
            shapes.append((layer.getName(), (x1 - half, y1 - e1, x2 + half, y2 + e2)))
    return shapes


# The router's patches (RECT records) are decoded with the wires and vias, and
# every shape of the routed wire must be explained by them.
expected = {net.getName(): wire_shapes(net) for net in trunks}
routed = {net.getName(): settle_extensions(decode(net), expected[net.getName()]) for net in trunks}
patch_count = 0
for net in trunks:
    explained = set(item_shapes(routed[net.getName()]))
    unexplained = [shape for shape in expected[net.getName()] if shape not in explained]
    if unexplained:
        fail(f"{net.getName()}: decoded wire leaves {unexplained[:3]} unexplained")
    patch_count += sum(1 for item in routed[net.getName()] if item[0] == "rect")
print(f"clock_trunks: {patch_count} router patches in the trunk route")
scratch_pins = {net.getName(): [bterm.getName()[len("stack:"):] for bterm in net.getBTerms()
                                if bterm.getName().startswith("stack:")] for net in trunks}

target = odb.dbDatabase.create()
odb.read_db(target, args.odb)
target_block = target.getChip().getBlock()
target_tech = target.getTech()


def target_via(via):
    if isinstance(via, odb.dbTechVia):
        return via.getName(), target_tech.findVia(via.getName())
    found = target_block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(target_block, via)
    return via.getName(), found


for net in trunks:
    real = target_block.findNet(net.getName())
    if real.getWire() is not None:
        odb.dbWire.destroy(real.getWire())
    wire = odb.dbWire.create(real)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    layer_rule = {}
    ndr = real.getNonDefaultRule()
    if ndr is not None:
        for layer in target_tech.getLayers():
            if ndr.getLayerRule(layer) is not None:
                layer_rule[layer.getName()] = ndr.getLayerRule(layer)

    def new_path(layer_name):
        layer = target_tech.findLayer(layer_name)
        if layer_name in layer_rule:
            encoder.newPath(layer, "FIXED", layer_rule[layer_name])
        else:
            encoder.newPath(layer, "FIXED")

    for pin in scratch_pins[net.getName()]:
        stack = stacks[pin]
        for layer_name, first, second, _ in stack["wires"]:
            new_path(layer_name)
            encoder.addPoint(*first)
            encoder.addPoint(*second)
        for layer_name, x, y in stack["vias"]:
            new_path(layer_name)
            encoder.addPoint(x, y)
            encoder.addTechVia(target_tech.findVia(VIA[layer_name].getName()))
            expected[net.getName()] += via_boxes(VIA[layer_name], x, y)
        expected[net.getName()] += [(name, box) for name, _, _, box in stack["wires"]]
    for item in routed[net.getName()]:
        if item[0] == "wire":
            _, layer, rule, first, second = item
            new_path(layer.getName())
            for point in (first, second):
                if point[2] is None:
                    encoder.addPoint(point[0], point[1])
                else:
                    encoder.addPoint(point[0], point[1], point[2])
        elif item[0] == "via":
            _, layer, via, point = item
            new_path(layer.getName())
            encoder.addPoint(point[0], point[1])
            name, found = target_via(via)
            if isinstance(via, odb.dbTechVia):
                encoder.addTechVia(found)
            else:
                encoder.addVia(found)
        elif item[0] == "rect":
            # A patch is written as the router writes it, a rectangle about
            # a point. Without the patches the route has gaps that the router
            # had filled, such as 2 nm corner gaps between via enclosures.
            _, layer, point, deltas = item
            new_path(layer.getName())
            encoder.addPoint(point[0], point[1])
            encoder.addRect(*deltas)
    encoder.end()
# The wires stay unordered, one path for each wire, via and patch, as the
# detailed router writes its own. The router reads fixed wiring shape by
# shape, and the wires are ordered after the detailed route
# (flow/common/clock_trunk_order.py).

# CHECK
# Every shape of the trunk route and the stacks must come back from the
# written wire, and nothing else.
def covered(shape, others):
    """True when the union of the other boxes covers the box."""
    near = [other for other in others if overlaps(shape, other)]
    xs = sorted({shape[0], shape[2]} | {x for other in near for x in (other[0], other[2]) if shape[0] < x < shape[2]})
    ys = sorted({shape[1], shape[3]} | {y for other in near for y in (other[1], other[3]) if shape[1] < y < shape[3]})
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            if not any(other[0] <= x_low and x_high <= other[2] and other[1] <= y_low and y_high <= other[3]
                       for other in near):
                return False
    return True


def same_region(first, second):
    for layer_name in {name for name, _ in first} | {name for name, _ in second}:
        one = [shape for name, shape in first if name == layer_name]
        two = [shape for name, shape in second if name == layer_name]
        if not all(covered(shape, two) for shape in one) or not all(covered(shape, one) for shape in two):
            return False
    return True


mismatched = 0
for net in trunks:
    real = target_block.findNet(net.getName())
    written = wire_shapes(real)
    if not same_region(written, expected[net.getName()]):
        mismatched += 1
        extra = sorted(set(written) - set(expected[net.getName()]))[:3]
        missing = sorted(set(expected[net.getName()]) - set(written))[:3]
        print(f"clock_trunks: {net.getName()} written {len(written)} shapes, expected "
              f"{len(expected[net.getName()])}; extra {extra}, missing {missing}")
if mismatched:
    fail(f"{mismatched} trunk nets were not written as routed")
# GUIDES AROUND THE TRUNKS
# The signal nets' global routes were made before the trunks existed. Each
# trunk wire on the trunk layers is added as a marked obstruction, for the
# global route that follows this step, which takes the marks out again.
trunk_layers = set(names[landing:names.index(high_name) + 1])
marked = 0
for net in trunks:
    for layer_name, box in wire_shapes(target_block.findNet(net.getName())):
        if layer_name not in trunk_layers:
            continue
        obstruction = odb.dbObstruction.create(target_block, target_tech.findLayer(layer_name), *box)
        odb.dbBoolProperty.create(obstruction, "clock_trunk_wire", True)
        marked += 1
odb.write_db(target, args.out or args.odb)
print(f"clock_trunks: {len(trunks)} trunk nets written as fixed wiring to {args.out or args.odb}, "
      f"{marked} wires marked for the global route")
