# Signal net along the scan_clk branch into the mc_clk root mux, for the changed-net router

import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco_route import WireReader, box_tuple, rule_spacings, side_by_side, wire_shapes  # noqa: E402

CASE_NET = "clock_rule_case_net"
CASE_BUFFER = "BUFx2_ASAP7_75t_R"
ROOT_MUX = "u_mc_clock_mux.u_mux"


def say(message):
    print(f"Clock rule case: {message}", flush=True)


def fail(message):
    say(f"ERROR: {message}")
    sys.exit(1)


def read_design(path):
    # The design needs its Tech kept alive
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def oriented(vertical, across_low, across_high, along_low, along_high):
    if vertical:
        return (across_low, along_low, across_high, along_high)
    return (along_low, across_low, along_high, across_high)


def branch_net(block):
    mux = block.findInst(ROOT_MUX)
    if mux is None or mux.findITerm("B1").getNet() is None:
        fail(f"{ROOT_MUX}/B1 is missing or open")
    return mux.findITerm("B1").getNet()


_layer_shapes = {}


def occupied(block, reader, layer, area, skip):
    """Every other shape on the layer within the area: wires, supply
    straps and macros. Each layer's shapes are read once."""
    name = layer.getName()
    if name not in _layer_shapes:
        shapes = []
        for net in block.getNets():
            if net.isSpecial():
                shapes += [(net.getName(), box_tuple(sbox)) for swire in net.getSWires() for sbox in swire.getWires()
                           if sbox.getTechLayer() == layer]
            elif net.getWire() is not None:
                shapes += [(net.getName(), box) for shape_layer, box in wire_shapes(net, reader) if shape_layer == name]
        shapes += [(None, box_tuple(inst.getBBox())) for inst in block.getInsts()
                   if inst.getMaster().getType() == "BLOCK"]
        _layer_shapes[name] = shapes
    return [box for owner, box in _layer_shapes[name] if owner != skip and overlaps(box, area)]


def filler_runs(block, row, low, high):
    """Runs of abutting filler and decap cells in a row between low and
    high, as (x0, x1, cells)."""
    row_box = row.getBBox()
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("FILLER", "DECAP"))
             and inst.getBBox().yMin() == row_box.yMin() and low <= inst.getBBox().xMin() < high]
    cells.sort(key=lambda inst: inst.getBBox().xMin())
    runs = []
    for inst in cells:
        box = inst.getBBox()
        if runs and runs[-1][1] == box.xMin():
            runs[-1][1] = box.xMax()
            runs[-1][2].append(inst)
        else:
            runs.append([box.xMin(), box.xMax(), [inst]])
    return runs


def place_buffer(block, master, name, pin_name, target):
    """A buffer in the filler nearest the target, its pin as close to the
    target as the sites allow. The filler under it is removed."""
    dbu = block.getDbUnitsPerMicron()
    pin_box = master.findMTerm(pin_name).getBBox()
    pin_offset = (pin_box.xMin() + pin_box.xMax()) // 2
    site = block.getRows()[0].getSite().getWidth()
    best = None
    for row in block.getRows():
        row_box = row.getBBox()
        if abs((row_box.yMin() + row_box.yMax()) // 2 - target[1]) > 2 * dbu:
            continue
        for x0, x1, cells in filler_runs(block, row, target[0] - 4 * dbu, target[0] + 4 * dbu):
            for x in range(x0, x1 - master.getWidth() + 1, site):
                cost = abs(x + pin_offset - target[0]) + abs((row_box.yMin() + row_box.yMax()) // 2 - target[1])
                if best is None or cost < best[0]:
                    best = (cost, x, row, cells)
    if best is None:
        fail(f"no filler near ({target[0] / dbu:.3f}, {target[1] / dbu:.3f}) takes a {master.getName()}")
    _, x, row, cells = best
    for cell in cells:
        box = cell.getBBox()
        if box.xMin() < x + master.getWidth() and x < box.xMax():
            odb.dbInst_destroy(cell)
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("PLACED")
    return inst


def build(args):
    design = read_design(args.input)
    block = design.getBlock()
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    reader = WireReader(block)
    stretch = round(args.stretch * dbu)

    # The branch and its longest straight wire on a rule layer
    branch = branch_net(block)
    rules = rule_spacings(block)
    if branch.getName() not in rules or not rules[branch.getName()][1]:
        fail(f"{branch.getName()} ({ROOT_MUX}/B1) has no non-default rule with extra spacing")

    def rule_segments(net):
        spacings = rules[net.getName()][1]
        found = []
        for layer, box in reader.shapes(net.getWire())[0]:
            vertical = layer.getDirection() == "VERTICAL"
            length = box[3] - box[1] if vertical else box[2] - box[0]
            if layer.getName() in spacings and length >= stretch + 2 * dbu:
                found.append((length, layer, box, vertical, net))
        return found

    segments = rule_segments(branch)
    if not segments:
        # The rule covers only some layers, and the router may take the
        # branch on another one. The case then stands beside another rule
        # net, the one with the longest straight wire on a rule layer that
        # has a free track beside it, since the check treats every rule net
        # alike.
        say(f"{branch.getName()} ({ROOT_MUX}/B1) has no straight wire of {args.stretch + 2} um on a rule layer, "
            f"so the case stands beside another rule net")
        for net in block.getNets():
            if net.getName() in rules and rules[net.getName()][1] and net.getWire() is not None:
                segments += rule_segments(net)
        if not segments:
            fail(f"no rule net has a straight wire of {args.stretch + 2} um on a rule layer")
    segments.sort(key=lambda item: (-item[0], item[4].getName()))

    # A stretch whose neighbouring track is free on one side
    found = None
    for _, layer, box, vertical, net in segments:
        grid = block.findTrackGrid(layer)
        _, _, pitch = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
        width = layer.getWidth()
        track = (box[0] + box[2]) // 2 if vertical else (box[1] + box[3]) // 2
        along = (box[1], box[3]) if vertical else (box[0], box[2])
        area = oriented(vertical, track - 3 * pitch, track + 3 * pitch, along[0], along[1])
        taken = occupied(block, reader, layer, area, net.getName())
        for side in (1, -1):
            lane = track + side * pitch
            for start in range(along[0] + dbu, along[1] - dbu - stretch + 1, dbu // 2):
                clear = oriented(vertical, lane - width // 2 - layer.getSpacing(), lane + width // 2 + layer.getSpacing(),
                                 start - dbu, start + stretch + dbu)
                if not any(overlaps(box, clear) for box in taken):
                    found = (layer, vertical, pitch, track, lane, start, net)
                    break
            if found:
                break
        if found:
            break
    if found is None:
        fail(f"no track beside a rule net's straight wire is free for {args.stretch} um")
    layer, vertical, pitch, track, lane, start, branch = found
    rule_name, spacings = rules[branch.getName()]
    width = layer.getWidth()
    end = start + stretch
    say(f"rule net {branch.getName()} ({rule_name}) on {layer.getName()} at {track / dbu:.3f} um, "
        f"neighbouring track {lane / dbu:.3f} um free from {start / dbu:.3f} to {end / dbu:.3f} um")

    # Tracks further out
    # With free tracks two and three pitches out, the router takes those of
    # its own accord, and the check then has nothing to find. Each track
    # from the second to the crowd-th out is taken by an obstruction along
    # the stretch, as in a crowded region, so that the track beside the
    # branch is the nearest free one.
    # The tracks on the branch's other side, from the first out, are taken
    # too: on release 2.0's routing the router otherwise went five tracks
    # out on that side.
    side = 1 if lane > track else -1
    for step in range(2, args.crowd + 2):
        centre = track + side * step * pitch
        odb.dbObstruction.create(block, layer, *oriented(vertical, centre - width // 2, centre + width // 2, start, end))
    for step in range(1, args.crowd + 2):
        centre = track - side * step * pitch
        odb.dbObstruction.create(block, layer, *oriented(vertical, centre - width // 2, centre + width // 2, start, end))
    say(f"tracks 2 to {args.crowd + 1} out on the free side and 1 to {args.crowd + 1} on the other "
        f"taken by obstructions along the stretch")

    # Driver and load at the two ends, on the neighbouring track
    master = block.getDb().findMaster(CASE_BUFFER)
    driver_target = (lane, start) if vertical else (start, lane)
    load_target = (lane, end) if vertical else (end, lane)
    driver = place_buffer(block, master, "clock_rule_case_driver", "Y", driver_target)
    load = place_buffer(block, master, "clock_rule_case_load", "A", load_target)
    net = odb.dbNet_create(block, CASE_NET)
    driver.findITerm("Y").connect(net)
    load.findITerm("A").connect(net)
    design.evalTclString("global_connect")
    for inst in (driver, load):
        location = inst.getLocation()
        say(f"{inst.getName()} at ({location[0] / dbu:.3f}, {location[1] / dbu:.3f})")

    # Guides: the pins' global cells on every layer up to the rule layer,
    # and the stretch on the rule layer
    gcells = block.getGCellGrid()
    xs = list(gcells.getGridX()) + [block.getDieArea().xMax()]
    ys = list(gcells.getGridY()) + [block.getDieArea().yMax()]

    def cell_of(x, y):
        column = max(index for index, value in enumerate(xs[:-1]) if value <= x)
        row = max(index for index, value in enumerate(ys[:-1]) if value <= y)
        return (xs[column], ys[row], xs[column + 1], ys[row + 1])

    def span(first, second):
        return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))

    routing = [candidate for candidate in tech.getLayers()
               if candidate.getType() == "ROUTING" and 0 < candidate.getRoutingLevel() <= layer.getRoutingLevel()]
    ends = []
    for inst, pin_name, target in ((driver, "Y", driver_target), (load, "A", load_target)):
        pin = inst.findITerm(pin_name).getBBox()
        ends.append(span(cell_of((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2), cell_of(*target)))
    for box in ends:
        for guide_layer in routing:
            odb.dbGuide.create(net, guide_layer, guide_layer, odb.Rect(*box), False)
    odb.dbGuide.create(net, layer, layer, odb.Rect(*span(*ends)), False)
    design.writeDb(os.path.join(args.output, "case.odb"))

    # The same case with the branch on the default rule
    with open(os.path.join(args.output, "case.txt"), "w") as record:
        record.write(f"{branch.getName()} {layer.getName()}\n")
    branch.setNonDefaultRule(None)
    design.writeDb(os.path.join(args.output, "case_default.odb"))
    say(f"{CASE_NET} with guides, and {branch.getName()} on the default rule in case_default.odb")


def splice(args):
    design = read_design(args.case)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.scratch)
    source = db.getChip().getBlock().findNet(CASE_NET)
    if source is None or source.getWire() is None:
        fail(f"{CASE_NET} has no wires in {args.scratch}")
    wire = odb.dbWire.create(design.getBlock().findNet(CASE_NET))
    wire.append(source.getWire())
    design.writeDb(args.output)


def distance(args):
    """Closest approach of the case net to the branch on each layer, edge
    to edge along a parallel run."""
    design = read_design(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reader = WireReader(block)
    net = block.findNet(CASE_NET)
    if net is None or net.getWire() is None:
        fail(f"{CASE_NET} has no wires")
    branch = block.findNet(args.net) if args.net else branch_net(block)
    if branch is None:
        fail(f"net {args.net} is missing")
    rules = rule_spacings(block)
    spacings = rules[branch.getName()][1] if branch.getName() in rules else {}
    closest = {}
    branch_shapes = wire_shapes(branch, reader)
    for layer, box in wire_shapes(net, reader):
        for other_layer, other in branch_shapes:
            if other_layer != layer:
                continue
            gap, run = side_by_side(box, other)
            if run <= 0:
                continue
            if layer not in closest or (gap, -run) < (closest[layer][0], -closest[layer][1]):
                closest[layer] = (gap, run, box, other)
    for layer, (gap, run, box, other) in sorted(closest.items()):
        rule = f", rule {spacings[layer] / dbu:.3f} um" if layer in spacings else ""
        grid = block.findTrackGrid(block.getDb().getTech().findLayer(layer))
        vertical = other[3] - other[1] > other[2] - other[0]
        pitch = (grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0))[2]
        axis = 0 if vertical else 1
        tracks = ((box[axis] + box[axis + 2]) - (other[axis] + other[axis + 2])) / 2 / pitch
        say(f"{CASE_NET} to {branch.getName()} on {layer}: {gap / dbu:.3f} um over {run / dbu:.3f} um, "
            f"{tracks:+.1f} tracks{rule}")
    if not closest:
        say(f"{CASE_NET} runs beside {branch.getName()} on no layer")
    layers = sorted({layer for layer, _ in wire_shapes(net, reader)})
    say(f"{CASE_NET} wires on {' '.join(layers)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build_command = commands.add_parser("build")
    build_command.add_argument("input")
    build_command.add_argument("output")
    build_command.add_argument("--stretch", type=float, default=20.0)
    build_command.add_argument("--crowd", type=int, default=6)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("case")
    splice_command.add_argument("scratch")
    splice_command.add_argument("output")
    distance_command = commands.add_parser("distance")
    distance_command.add_argument("database")
    distance_command.add_argument("--net", help="the rule net of the case (default: the branch into the root mux)")
    args = parser.parse_args()
    {"build": build, "splice": splice, "distance": distance}[args.command](args)


if __name__ == "__main__":
    main()
