# Routed ECO helper for flow/eco_route.tcl, run under openroad -python

import argparse
import hashlib
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# Opcodes of odb's wire encoding (dbWireCodec.h)
OPCODE_MASK = 0x1F
PATH = 0x00
SHORT = 0x01
JUNCTION = 0x02
X = 0x04
Y = 0x05
VIA = 0x07
TECH_VIA = 0x08
VWIRE = 0x0D
RECT = 0x0E


def say(message):
    print(f"ECO route: {message}", flush=True)


def fail(message):
    say(f"ERROR: {message}")
    sys.exit(1)


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, area):
    return area.xMin() <= box[0] and area.yMin() <= box[1] and box[2] <= area.xMax() and box[3] <= area.yMax()


def touch_inside(box, area):
    return box[0] < area.xMax() and area.xMin() < box[2] and box[1] < area.yMax() and area.yMin() < box[3]


def clip(box, area):
    return (max(box[0], area.xMin()), max(box[1], area.yMin()), min(box[2], area.xMax()), min(box[3], area.yMax()))


def routable(net):
    if net.getSigType() in ("POWER", "GROUND"):
        return False
    return len(net.getITerms()) + len(net.getBTerms()) >= 2


def changed_nets(block):
    return [net for net in block.getNets() if routable(net) and net.getWire() is None]


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def raw_wire(wire):
    count = wire.length()
    opcodes = bytes(wire.getOpcode(i) for i in range(count))
    data = ",".join(str(wire.getData(i)) for i in range(count))
    return opcodes + data.encode()


def rule_spacings(block):
    """Each rule net's non-default rule: its name and its spacing on the
    layers where that exceeds the layer's minimum, by net name."""
    layers = [layer for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    rules = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        spacings = {}
        for layer in layers:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() > layer.getSpacing():
                spacings[layer.getName()] = layer_rule.getSpacing()
        rules[net.getName()] = (rule.getName(), spacings)
    return rules


def rule_text(rule, dbu):
    name, spacings = rule
    return name + "".join(f" {layer} {spacing / dbu:.3f}" for layer, spacing in sorted(spacings.items()))


class WireReader:
    """Shapes of one block's wires: segments and patches as (layer, box),
    vias as (via, x, y)."""

    def __init__(self, block):
        tech = block.getDb().getTech()
        self.layers = {layer.getId(): layer for layer in tech.getLayers()}
        self.tech_vias = {via.getId(): via for via in tech.getVias()}
        self.block_vias = {via.getId(): via for via in block.getVias()}
        self.via_boxes = {}

    def shapes(self, wire):
        segments = []
        vias = []
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = path_shape.point
                    vias.append((via, point.getX(), point.getY()))
                else:
                    segments.append((shape.getTechLayer(), box_tuple(shape.getBox())))
        return segments + self.patches(wire), vias

    def patches(self, wire):
        # The path iterator leaves out patches (RECT), so they are decoded
        # here: a path sets the layer, a via flips it, a branch takes the
        # layer at its junction, and a patch is an offset from the last point.
        patches = []
        layer_at = []
        layer = None
        x = y = 0
        count = wire.length()
        for index in range(count):
            opcode = wire.getOpcode(index) & OPCODE_MASK
            if opcode == X:
                x = wire.getData(index)
            elif opcode == Y:
                y = wire.getData(index)
            elif opcode == PATH:
                layer = self.layers[wire.getData(index)]
            elif opcode in (JUNCTION, SHORT, VWIRE):
                layer = layer_at[wire.getData(index)]
            elif opcode in (VIA, TECH_VIA):
                vias = self.tech_vias if opcode == TECH_VIA else self.block_vias
                via = vias[wire.getData(index)]
                bottom = via.getBottomLayer()
                layer = via.getTopLayer() if layer == bottom else bottom
            elif opcode == RECT:
                offsets = [wire.getData(index + k) for k in range(4)]
                patches.append((layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            layer_at.append(layer)
        return patches

    def via_shapes(self, via, x, y):
        name = via.getName()
        if name not in self.via_boxes:
            self.via_boxes[name] = [(box.getTechLayer().getName(), box_tuple(box)) for box in via.getBoxes()]
        return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in self.via_boxes[name]]

    def keys(self, wire):
        segments, vias = self.shapes(wire)
        keys = [(layer.getName(),) + box for layer, box in segments]
        keys += [(via.getName(), x, y) for via, x, y in vias]
        return sorted(keys)


class Grid:
    """Site-by-row map of the die, marking the region that is routed."""

    def __init__(self, block):
        die = block.getDieArea()
        site = block.getRows()[0].getSite()
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.x1, self.y1 = die.xMax(), die.yMax()
        self.step_x, self.step_y = site.getWidth(), site.getHeight()
        self.columns = -(-(self.x1 - self.x0) // self.step_x)
        self.rows = [bytearray(self.columns) for _ in range(-(-(self.y1 - self.y0) // self.step_y))]

    def span(self, box):
        first_column = max((box[0] - self.x0) // self.step_x, 0)
        last_column = min(-(-(box[2] - self.x0) // self.step_x), self.columns)
        first_row = max((box[1] - self.y0) // self.step_y, 0)
        last_row = min(-(-(box[3] - self.y0) // self.step_y), len(self.rows))
        return first_column, first_row, max(last_column, first_column + 1), max(last_row, first_row + 1)

    def mark(self, box):
        first_column, first_row, last_column, last_row = self.span(box)
        ones = b"\x01" * (last_column - first_column)
        for row in self.rows[first_row:last_row]:
            row[first_column:last_column] = ones

    def hits(self, box):
        first_column, first_row, last_column, last_row = self.span(box)
        return any(row.find(1, first_column, last_column) >= 0 for row in self.rows[first_row:last_row])

    def area(self):
        return sum(row.count(1) for row in self.rows) * self.step_x * self.step_y

    def bounds(self):
        marked = [index for index, row in enumerate(self.rows) if row.find(1) >= 0]
        first_column = min(row.find(1) for row in self.rows if row.find(1) >= 0)
        last_column = max(row.rfind(1) for row in self.rows) + 1
        return self.box((first_column, last_column), marked[0], marked[-1] + 1)

    def free_boxes(self):
        boxes = []
        open_runs = {}
        for index in range(len(self.rows) + 1):
            runs = set()
            if index < len(self.rows):
                row = self.rows[index]
                start = row.find(0)
                while start >= 0:
                    end = row.find(1, start)
                    end = self.columns if end < 0 else end
                    runs.add((start, end))
                    start = row.find(0, end)
            for run in list(open_runs):
                if run not in runs:
                    boxes.append(self.box(run, open_runs.pop(run), index))
            for run in runs:
                open_runs.setdefault(run, index)
        return boxes

    def box(self, run, first_row, last_row):
        return (self.x0 + run[0] * self.step_x,
                self.y0 + first_row * self.step_y,
                min(self.x0 + run[1] * self.step_x, self.x1),
                min(self.y0 + last_row * self.step_y, self.y1))


def window_around(block, boxes):
    """Mark the boxes and keep every instance that they touch whole, so that
    no kept pin lies under the blockage around the window. Every other
    instance is taken out."""
    window = Grid(block)
    for box in boxes:
        window.mark(box)
    instances = list(block.getInsts())
    kept = [False] * len(instances)
    grown = True
    while grown:
        grown = False
        for index, inst in enumerate(instances):
            box = box_tuple(inst.getBBox())
            if not kept[index] and window.hits(box):
                kept[index] = True
                window.mark(box)
                grown = True
    # The scratch is thrown away once its new wiring is read, so dont_touch
    # is taken off the instances and nets that go: a dont_touch net, such
    # as a spare cluster's tie net, stops an instance on it from being
    # destroyed (ODB-0372)
    for net in block.getNets():
        if net.isDoNotTouch():
            net.setDoNotTouch(False)
    for index, inst in enumerate(instances):
        if not kept[index]:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    say(f"window {window.area() / dbu / dbu:.0f} um2 of {die.dx() * die.dy() / dbu / dbu:.0f}, "
        f"{sum(kept)} of {len(instances)} instances kept")
    return window


def pin_boxes(nets):
    boxes = [box_tuple(iterm.getInst().getBBox()) for net in nets for iterm in net.getITerms()]
    boxes += [box_tuple(bterm.getBBox()) for net in nets for bterm in net.getBTerms()]
    return boxes


def near(window, box, margin):
    return window.hits(expand(box, margin))


def prune_supplies(block, window, margin):
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in list(swire.getWires()):
                    if not near(window, box_tuple(sbox), margin):
                        odb.dbSBox_destroy(sbox)


def cut_die(block, window, keep_names):
    """Cut the die to the window on the global route's cell grid and drop
    the terminals of other nets that fall off it."""
    gcells = block.getGCellGrid()
    bounds = window.bounds()
    old_die = block.getDieArea()
    patterns = []
    edges = []
    # The grid's last cell stops short of the die's far edges (229.7 of
    # 231.12 um here): a window that reaches it keeps the die's own edge, or
    # a port there falls off the die and has no access point (DRT-1231)
    for axis, low, high, die_low, die_high in (("X", bounds[0], bounds[2], old_die.xMin(), old_die.xMax()),
                                               ("Y", bounds[1], bounds[3], old_die.yMin(), old_die.yMax())):
        origin, count, step = getattr(gcells, f"getGridPattern{axis}")(0)
        first = max((low - origin) // step, 0)
        last = min(-(-(high - origin) // step), count)
        patterns.append((origin + first * step, last - first, step))
        edges.append((die_low if first == 0 else origin + first * step,
                      die_high if last == count else origin + last * step))
    die = odb.Rect(edges[0][0], edges[1][0], edges[0][1], edges[1][1])
    block.setDieArea(die)
    gcells.resetGrid()
    gcells.addGridPatternX(*patterns[0])
    gcells.addGridPatternY(*patterns[1])
    for bterm in list(block.getBTerms()):
        net = bterm.getNet()
        if (net is None or net.getName() not in keep_names) and not inside(box_tuple(bterm.getBBox()), die):
            odb.dbBTerm_destroy(bterm)
    dbu = block.getDbUnitsPerMicron()
    say(f"scratch die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um")
    return die


def route(args):
    started = time.time()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reader = WireReader(block)

    changed = changed_nets(block)
    if not changed:
        fail("no net without wires to route")
    unguided = [net.getName() for net in changed if not net.getGuides()]
    if unguided:
        fail(f"{len(unguided)} nets without wires have no global route guides: {' '.join(unguided)}")
    changed_names = {net.getName() for net in changed}
    say(f"{len(changed)} nets to route: {' '.join(sorted(changed_names))}")
    rules = rule_spacings(block)
    for name in sorted(changed_names & set(rules)):
        say(f"{name} is routed on its rule {rule_text(rules[name], dbu)}")

    # Routing window: the changed nets' guides and cells, widened by the margin
    margin = round(args.margin * dbu)
    boxes = [box_tuple(guide.getBox()) for net in changed for guide in net.getGuides()]
    window = window_around(block, [expand(box, margin) for box in boxes + pin_boxes(changed)])
    keep_margin = round(args.keep_margin * dbu)
    prune_supplies(block, window, keep_margin)

    # Held wires as blocks
    # The held nets are marked special and lose their wires and guides, so
    # that the router neither routes nor moves them. Each one's shapes near
    # the window become the obstructions of a block of its own, placed over
    # them. As special wiring the router did not check corner spacing
    # against them (20 markers on 44 nets in the final check), as design
    # obstructions it took twice the memory and three times as long, and
    # as blocks of 5 um tiles twice as long. A net split over several
    # blocks is no longer one shape, which hid a corner spacing marker.
    #
    # A block keeps only the layer's minimum spacing around its shapes, so
    # the shapes of a net on a non-default rule are widened by the rule's
    # extra spacing on each layer. Note that the router then spaces a
    # widened shape as a wide wire, at the spacing table's 0.072 um on M4 to
    # M7 (seen on M5, with and without a design rule width on the shape), so
    # that new wires stay one track further from a held rule net than the
    # rule asks.
    tech_db = block.getDb().getTech()
    library = odb.dbLib_create(block.getDb(), "eco_route_held", tech_db, "/")
    held = 0
    held_names = []
    held_shapes = 0
    blocks = 0
    rule_held = 0
    widened = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        segments, vias = reader.shapes(wire)
        shapes = segments + [(tech_db.findLayer(name), box)
                             for via, x, y in vias for name, box in reader.via_shapes(via, x, y)]
        shapes = [(layer, box) for layer, box in shapes if near(window, box, keep_margin)]
        spacings = rules[net.getName()][1] if net.getName() in rules else {}
        if spacings and shapes:
            rule_held += 1
            widened += sum(1 for layer, _ in shapes if layer.getName() in spacings)
            shapes = [(layer, expand(box, spacings[layer.getName()] - layer.getSpacing()))
                      if layer.getName() in spacings else (layer, box) for layer, box in shapes]
        if shapes:
            x = min(box[0] for _, box in shapes)
            y = min(box[1] for _, box in shapes)
            master = odb.dbMaster_create(library, f"held_{held}")
            master.setType("BLOCK")
            master.setWidth(max(box[2] for _, box in shapes) - x)
            master.setHeight(max(box[3] for _, box in shapes) - y)
            for layer, box in shapes:
                odb.dbBox_create(master, layer, box[0] - x, box[1] - y, box[2] - x, box[3] - y)
            master.setFrozen()
            inst = odb.dbInst_create(block, master, f"held_{held}")
            held_names.append((f"held_{held}", net.getName()))
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            held_shapes += len(shapes)
            blocks += 1
        odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
        held += 1
    say(f"{held} held nets, {held_shapes} of their shapes near the window in {blocks} blocks")
    say(f"{rule_held} held nets near the window on a non-default rule, {widened} of their shapes widened")
    # Which net each block holds, for the caller to read the router's
    # markers, which name the block
    with open(f"{args.output}.held", "w") as names:
        for name, net_name in held_names:
            names.write(f"{name} {net_name}\n")

    # The router's first passes visit every region of the die, so the die
    # is cut to the window as well.
    die = cut_die(block, window, changed_names)

    # Blockage outside the window
    top_level = max(block.getDb().getTech().findLayer(layers.split("-")[1]).getRoutingLevel()
                    for layers in (args.signal_layers, args.clock_layers))
    blocked_layers = [layer for layer in block.getDb().getTech().getLayers()
                      if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() <= top_level]
    boxes = [clip(box, die) for box in window.free_boxes() if touch_inside(box, die)]
    for box in boxes:
        for layer in blocked_layers:
            odb.dbObstruction_create(block, layer, *box)
    say(f"{len(boxes)} blockages on {' '.join(layer.getName() for layer in blocked_layers)}")

    # Access points
    # A scratch that kept the previous routing's access points crashed at
    # the end of routing, in odb::dbITerm::setAccessPoint, so they are
    # cleared first.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    say(f"scratch ready in {time.time() - started:.0f} s")

    # Detailed routing
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"set_routing_layers -signal {args.signal_layers} -clock {args.clock_layers}")
    routing_started = time.time()
    # A capped run: violations that the router has not cleared by then it
    # did not clear at all (the hold step of the routed tree of 1173701 sat
    # at 2 from its 5th to its 39th iteration, a minute each); the caller
    # then routes the nets that they name again with those nets' neighbours
    end_iteration = f" -droute_end_iter {args.end_iteration}" if args.end_iteration > 0 else ""
    design.evalTclString(f"detailed_route -output_drc {{{args.drc_report}}} -verbose 1{end_iteration}")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    say(f"detailed routing took {time.time() - routing_started:.0f} s, {violations} violations")
    if violations:
        fail(f"the router left {violations} violations (see {args.drc_report})")
    unrouted = [net.getName() for net in changed if net.getWire() is None]
    if unrouted:
        fail(f"{len(unrouted)} nets have no wires after routing: {' '.join(unrouted)}")
    design.writeDb(args.output)


def wire_shapes(net, reader):
    segments, vias = reader.shapes(net.getWire())
    return [(layer.getName(), box) for layer, box in segments] + \
           [(name, box) for via, x, y in vias for name, box in reader.via_shapes(via, x, y)]


def side_by_side(first, second):
    """Edge-to-edge distance of two boxes and the length of their parallel
    run. Boxes that do not face each other have no run, and overlapping
    ones a negative distance."""
    gap_x = max(first[0] - second[2], second[0] - first[2])
    gap_y = max(first[1] - second[3], second[1] - first[3])
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    if gap_x >= 0 and gap_y >= 0:
        return max(gap_x, gap_y), 0
    if gap_x >= 0:
        return gap_x, overlap_y
    if gap_y >= 0:
        return gap_y, overlap_x
    return max(gap_x, gap_y), min(overlap_x, overlap_y)


def rule_spacing_violations(block, reader, names, rules):
    """Wires of the routed nets that run beside another net's wire on one
    layer closer than the rule of either net: edge to edge, along a
    parallel run. By net pair and layer, the closest with its run and box."""
    reach = max([spacing for _, spacings in rules.values() for spacing in spacings.values()], default=0)
    if not reach:
        return {}
    bucket = 2 * block.getDbUnitsPerMicron()
    index = {}
    for name in names:
        for layer, box in wire_shapes(block.findNet(name), reader):
            grown = expand(box, reach)
            for column in range(grown[0] // bucket, grown[2] // bucket + 1):
                for row in range(grown[1] // bucket, grown[3] // bucket + 1):
                    index.setdefault((layer, column, row), []).append((name, box))
    # A routed net without a rule meets only rule nets, one with a rule
    # meets every net.
    if any(name in rules for name in names):
        others = list(block.getNets())
    else:
        others = [block.findNet(name) for name in rules]
    found = {}
    for net in others:
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        other = net.getName()
        for layer, box in wire_shapes(net, reader):
            for column in range(box[0] // bucket, box[2] // bucket + 1):
                for row in range(box[1] // bucket, box[3] // bucket + 1):
                    for name, routed_box in index.get((layer, column, row), ()):
                        if name == other:
                            continue
                        required = max(rules[net_name][1].get(layer, 0) if net_name in rules else 0
                                       for net_name in (name, other))
                        if not required:
                            continue
                        distance, run = side_by_side(box, routed_box)
                        if run <= 0 or distance >= required:
                            continue
                        key = (*sorted((name, other)), layer)
                        closest = (distance, -run, routed_box, name, other, required)
                        if key not in found or closest < found[key]:
                            found[key] = closest
    return found


def pieces(net, reader):
    """Number of separate conductors among a net's wires and pins."""
    nodes = []
    segments, vias = reader.shapes(net.getWire())
    nodes += [[(layer.getName(), box)] for layer, box in segments]
    nodes += [reader.via_shapes(via, x, y) for via, x, y in vias]
    for iterm in net.getITerms():
        nodes.append([(layer.getName(), box_tuple(box)) for layer, box in iterm.getGeometries()])
    for bterm in net.getBTerms():
        nodes.append([(box.getTechLayer().getName(), box_tuple(box))
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, node in enumerate(nodes):
        for layer, box in node:
            by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort()
        for first, (box, index) in enumerate(items):
            for other, other_index in items[first + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    parent[root(index)] = root(other_index)
    return len({root(index) for index in range(len(nodes))})


def drc_markers(report):
    markers = []
    with open(report) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("violation type:"):
                markers.append({"type": line.split(":", 1)[1].strip(), "sources": []})
            elif line.startswith("srcs:"):
                markers[-1]["sources"] = line.split()[1:]
            elif line.startswith("bbox"):
                corners = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                markers[-1]["box"] = tuple(corners)
                markers[-1]["layer"] = line.split()[-1]
    return markers


def check_tiles(shapes, die, tile, margin):
    """Tiles of the die near the shapes."""
    tiles = set()
    for box in shapes:
        for column in range((box[0] - margin) // tile, (box[2] + margin) // tile + 1):
            for row in range((box[1] - margin) // tile, (box[3] + margin) // tile + 1):
                tiles.add((row, column))
    boxes = [(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile) for row, column in sorted(tiles)]
    return [clip(box, die) for box in boxes if touch_inside(box, die)]


def check(args):
    started = time.time()
    before = read_block(args.input)
    scratch = read_block(args.scratch)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.output)
    after = design.getBlock()
    dbu = after.getDbUnitsPerMicron()
    problems = []

    # Held wires, unchanged
    held = 0
    moved = []
    digest_before = hashlib.sha256()
    digest_after = hashlib.sha256()
    for net in before.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        held += 1
        name = net.getName()
        raw_before = raw_wire(wire)
        other = after.findNet(name)
        raw_after = raw_wire(other.getWire()) if other is not None and other.getWire() is not None else b""
        digest_before.update(name.encode() + raw_before)
        digest_after.update(name.encode() + raw_after)
        if raw_after != raw_before:
            moved.append(name)
    say(f"{held} held nets, wire checksum before {digest_before.hexdigest()[:16]}, "
        f"after {digest_after.hexdigest()[:16]}")
    if moved:
        problems.append(f"{len(moved)} held nets have other wires than before: {' '.join(moved[:20])}")

    # Routed nets: spliced as the scratch routed them, and connected
    routed = changed_nets(before)
    names = sorted(net.getName() for net in routed)
    scratch_reader = WireReader(scratch)
    after_reader = WireReader(after)
    for name in names:
        net = after.findNet(name)
        if net is None or net.getWire() is None:
            problems.append(f"{name} has no wires")
            continue
        source = scratch.findNet(name)
        if source is None or source.getWire() is None or \
                scratch_reader.keys(source.getWire()) != after_reader.keys(net.getWire()):
            problems.append(f"{name} has other wires than the scratch routing gave it")
        count = pieces(net, after_reader)
        if count != 1:
            problems.append(f"{name} is open: its wires and pins form {count} separate pieces")
    say(f"{len(names)} routed nets checked for splice and connection")

    # Non-default rules
    # Each routed net keeps its rule through the scratch, and no routed wire
    # comes closer to a rule net's wire than the rule's spacing (a reset net
    # on the track beside a scan_clk branch delayed every mc_clk register
    # 14.3 ps in shift mode).
    rules_before = rule_spacings(before)
    rules_scratch = rule_spacings(scratch)
    rules = rule_spacings(after)
    for name in names:
        texts = [rule_text(table[name], dbu) if name in table else "the default rule"
                 for table in (rules_before, rules_scratch, rules)]
        if len(set(texts)) != 1:
            problems.append(f"{name} had {texts[0]} before, {texts[1]} in the scratch, {texts[2]} after")
    wired = [name for name in names if after.findNet(name) is not None and after.findNet(name).getWire() is not None]
    close = rule_spacing_violations(after, after_reader, wired, rules)
    for (first, second, layer), (distance, run, box, name, other, required) in sorted(close.items()):
        rule_nets = " and ".join(net_name for net_name in (name, other) if net_name in rules)
        say(f"rule spacing: routed net {name} and net {other} on {layer}: {distance / dbu:.3f} um apart over "
            f"{-run / dbu:.3f} um at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}), "
            f"{required / dbu:.3f} um on the rule of {rule_nets}")
    rule_routed = sorted(set(names) & set(rules))
    say(f"rule spacing: {len(rules)} nets on a non-default rule, {len(rule_routed)} of them routed, "
        f"{len(close)} pairs of nets closer than their rule")
    if close:
        problems.append(f"{len(close)} pairs of a routed net and another net run closer than the rule spacing: "
                        + " ".join(f"{first}/{second}/{layer}" for first, second, layer in sorted(close)[:20]))

    # The router's own check around the routed nets
    # Each call of check_drc costs seconds however small its box, and its
    # time grows with the cells and wires in the box, so it runs in tiles
    # along the routed wires on a copy without guides that keeps only the
    # cells and wires near them. The die is not cut here, because a cut die
    # gave end-of-line markers of its own. Markers that name only other
    # nets are not judged, and those away from the routed wires (where the
    # copy lost cells) are not even listed.
    shapes = []
    for name in names:
        net = after.findNet(name)
        if net.getWire() is None:
            continue
        segments, vias = after_reader.shapes(net.getWire())
        shapes += [box for _, box in segments]
        shapes += [box for via, x, y in vias for _, box in after_reader.via_shapes(via, x, y)]
    routed_after = [after.findNet(name) for name in names]
    touched = {iterm.getInst().getName() for net in routed_after for iterm in net.getITerms()}
    keep_margin = round(args.keep_margin * dbu)
    window = window_around(after, [expand(box, keep_margin) for box in shapes + pin_boxes(routed_after)])
    prune_supplies(after, window, keep_margin)
    for net in after.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in names:
            continue
        segments, vias = after_reader.shapes(wire)
        boxes = [box for _, box in segments] + \
                [box for via, x, y in vias for _, box in after_reader.via_shapes(via, x, y)]
        if not any(near(window, box, keep_margin) for box in boxes):
            odb.dbWire_destroy(wire)
    for net in after.getNets():
        net.clearGuides()
    die = after.getDieArea()
    tiles = check_tiles(shapes, die, round(args.tile * dbu), dbu // 2)
    design.evalTclString(f"set_thread_count {args.threads}")
    check_started = time.time()
    markers = {}
    report = f"{args.drc_report}.tile"
    for box in tiles:
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {{{report}}}")
        for marker in drc_markers(report):
            markers[(marker["type"], marker["layer"], marker["box"], " ".join(marker["sources"]))] = marker
    say(f"check_drc over {len(tiles)} tiles around the routed nets took {time.time() - check_started:.0f} s")
    ours = []
    others = []
    for key, marker in sorted(markers.items()):
        sources = {source.split(":", 1)[-1] for source in marker["sources"]}
        if sources & (set(names) | touched):
            ours.append(key)
        elif window.hits(tuple(round(value * dbu) for value in marker["box"])):
            others.append(key)

    # check_drc also reports false markers at its tiles' edges (as sign-off
    # notes of a bare check_drc). Its tiles are those of the global route's
    # cell grid, whatever box it is given: on the routing stage's database
    # of the build of 366dbea, whose detailed routing ended with 0 violations
    # and which sign-off's routing check passed, check_drc in one 30 x 25 um
    # box gave 98, 40 and 11 markers with the grid as it is and moved by
    # 0.285 and 0.1 um, none of them in more than one of the three; a wire
    # drawn 0.010 um from another net gave the same three markers under all
    # three grids (runs/flow_build_2_0_held.rst). So each marker on a routed
    # net is checked again in a box centred on it under the grid moved by
    # each of those offsets, and one that does not come back under both is
    # listed apart and not judged. Those that do come back get the nets with
    # shapes within 0.05 um of them on their layer as sources too (a held
    # neighbour that the marker does not name), so that the caller routes
    # those with them.
    confirmed = []
    edge = []
    recheck = round(args.recheck * dbu)
    near_margin = dbu // 20
    gcells = after.getGCellGrid()
    patterns = [gcells.getGridPatternX(0), gcells.getGridPatternY(0)]
    if gcells.getNumGridPatternsX() != 1 or gcells.getNumGridPatternsY() != 1:
        fail("the global route's cell grid has more than one pattern on an axis")

    def move_grid(offset):
        gcells.resetGrid()
        for add, (origin, count, step) in ((gcells.addGridPatternX, patterns[0]),
                                           (gcells.addGridPatternY, patterns[1])):
            if offset:
                add(origin + offset - step, count + 1, step)
            else:
                add(origin, count, step)

    offsets = [round(value * dbu) for value in (0.285, 0.1)]
    for key in ours:
        kind, layer, box, _ = key
        centre = (round((box[0] + box[2]) / 2 * dbu), round((box[1] + box[3]) / 2 * dbu))
        area = clip((centre[0] - recheck, centre[1] - recheck, centre[0] + recheck, centre[1] + recheck), die)
        found = 0
        for offset in offsets:
            move_grid(offset)
            design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {{{report}}}")
            if any(marker["type"] == kind and marker["layer"] == layer and marker["box"] == box
                   for marker in drc_markers(report)):
                found += 1
        (confirmed if found == len(offsets) else edge).append(key)
    move_grid(0)
    if os.path.exists(report):
        os.remove(report)
    near_nets = {}
    if confirmed:
        boxes = {key: tuple(round(value * dbu) for value in key[2]) for key in confirmed}
        for net in after.getNets():
            wire = net.getWire()
            if wire is None or net.isSpecial():
                continue
            segments, vias = after_reader.shapes(wire)
            shapes = [(layer.getName(), box) for layer, box in segments] + \
                     [(name, box) for via, x, y in vias for name, box in after_reader.via_shapes(via, x, y)]
            for key, mbox in boxes.items():
                grown = expand(mbox, near_margin)
                if any(layer == key[1] and box[0] <= grown[2] and grown[0] <= box[2] and box[1] <= grown[3]
                       and grown[1] <= box[3] for layer, box in shapes):
                    near_nets.setdefault(key, set()).add(net.getName())
    # A marker that names one net alone, with no other net's shape within
    # 0.05 um of it on its layer, is a pattern of that net's own shapes (an
    # end of line between the router's patches on one track, in the hold step
    # of the routed tree of 1173701): the check lists such markers apart and
    # does not judge them, because it finds the same kinds on nets that no
    # step touched, whose routing sign-off's routing check passed (release
    # run, routed tree of 1173701). Sign-off's routing check judges them on
    # the whole design.
    own_net = [key for key in confirmed
               if len(key[3].split()) == 1 and key[3].startswith("net:") and key[0] != "Short"
               and not near_nets.get(key, set()) - {key[3].split(":", 1)[1]}]
    confirmed = [key for key in confirmed if key not in own_net]
    with open(args.drc_report, "w") as report:
        report.write(f"# eco_route.py check: check_drc in {len(tiles)} tiles around {len(names)} routed nets\n")
        report.write(f"# {len(confirmed)} markers on routed nets or their cells\n")
        for key in confirmed:
            neighbours = " ".join(f"net:{name}" for name in sorted(near_nets.get(key, set())) if f"net:{name}" not in key[3].split())
            report.write(f"{key[0]} | {key[3]} | {key[1]} {' '.join(f'{value:.4f}' for value in key[2])}"
                         f"{' | near ' + neighbours if neighbours else ''}\n")
        for title, keys in (("on routed nets at tile edges, not found again in a box centred on them under both moved grids", edge),
                            ("on one routed net alone, no other net's shape within 0.05 um (not judged)", own_net),
                            ("on other nets only, in the window", others)):
            report.write(f"# {len(keys)} markers {title}\n")
            for key in keys:
                report.write(f"{key[0]} | {key[3]} | {key[1]} {' '.join(f'{value:.4f}' for value in key[2])}\n")
    ours = confirmed
    say(f"check_drc: {len(ours)} markers on routed nets or their cells, {len(edge)} more only at tile edges, "
        f"{len(own_net)} of one routed net's own shapes (not judged), {len(others)} on other nets only")

    # Antennas of the routed nets
    antenna_nets = [name for name in names
                    if int(design.evalTclString(f"check_antennas -net {{{name}}}")) > 0]
    say(f"antennas: {len(antenna_nets)} routed nets in violation")
    if antenna_nets:
        problems.append(f"antenna violations on {' '.join(antenna_nets)}")

    if ours:
        problems.append(f"check_drc finds {len(ours)} markers on the routed nets or their cells (see {args.drc_report})")
    say(f"checks took {time.time() - started:.0f} s")
    for problem in problems:
        say(f"ERROR: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    say("every check passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    route_command = commands.add_parser("route")
    route_command.add_argument("input")
    route_command.add_argument("output")
    route_command.add_argument("--drc-report", required=True)
    route_command.add_argument("--threads", type=int, default=1)
    route_command.add_argument("--signal-layers", required=True)
    route_command.add_argument("--clock-layers", required=True)
    route_command.add_argument("--margin", type=float, default=1.0)
    route_command.add_argument("--keep-margin", type=float, default=0.5)
    route_command.add_argument("--end-iteration", type=int, default=0)
    check_command = commands.add_parser("check")
    check_command.add_argument("input")
    check_command.add_argument("scratch")
    check_command.add_argument("output")
    check_command.add_argument("--drc-report", required=True)
    check_command.add_argument("--threads", type=int, default=1)
    check_command.add_argument("--keep-margin", type=float, default=0.5)
    check_command.add_argument("--tile", type=float, default=40.0)
    check_command.add_argument("--recheck", type=float, default=5.0)
    args = parser.parse_args()
    if args.command == "route":
        route(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
