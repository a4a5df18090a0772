#!/usr/bin/env python3
"""Compare the hand-off views with the block they came from."""

import argparse
import re
import sys
from pathlib import Path

# Liberty against the block's own timing (ps). Both come from OpenSTA on the
# same database, parasitics and SDC, so setup, hold, latency and the
# clock-to-output without load agree to the printed digits. Under load, the
# view's clock-to-output follows the output buffer's own table with the load
# lumped at the buffer, so the resistance of the wire from the buffer to the
# pin is not loaded: at 4 fF the view read up to 6.1 ps below the block in
# the release run of 3e5cb4e, at FF on pass_out[270], which has 41 ps of wire
# from its buffer to the pin, and the bound allows that.
TIMING_TOLERANCE_PS = 1.0
OUTPUT_TOLERANCE_PS = 8.0

# An SDC view against the block's own SDC files: worst slack by clock pair
# and by port group, equal within this (ps), from scripts/check_views.tcl
SLACK_TOLERANCE_PS = 0.1
SLACK_CHECKS = [("max", "setup"), ("min", "hold")]
SDC_FACT_KINDS = {"database", "parasitics", "constraints", "reference", "liberty", "warning", "pair", "group", "earliest"}

# Rows of the earliest clock-to-output table
OUTPUT_GROUPS = ["sch_* out", "tx_* out", "axi_*, cfg_irq out", "pass_out", "scan_out"]

PORT_GROUPS = [
    ("sch_* in", "input", re.compile(r"sch_")),
    ("sch_* out", "output", re.compile(r"sch_")),
    ("rx_* in", "input", re.compile(r"rx_")),
    ("tx_* out", "output", re.compile(r"tx_")),
    ("axi_* in", "input", re.compile(r"axi_")),
    ("axi_*, cfg_irq out", "output", re.compile(r"axi_|cfg_irq$")),
    ("pass_in", "input", re.compile(r"pass_in")),
    ("pass_out", "output", re.compile(r"pass_out")),
]

failures = []


def verdict(passed, name, message):
    if not passed:
        failures.append(name)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")


def read_facts(path):
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    return rows


def single(rows, key):
    found = [row[1:] for row in rows if row[0] == key]
    if len(found) != 1:
        raise ValueError(f"expected one '{key}' line, found {len(found)}")
    return found[0] if len(found[0]) > 1 else found[0][0]


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_group(tokens, position):
    """Parse the body of a group after its '{'; return (children, position)."""
    body = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            body["attributes"][name] = " ".join(value).strip('"')
            position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["kind"] = name
            child["arguments"] = arguments
            body["groups"].append(child)
        else:
            body["attributes"][name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    raise ValueError("Liberty: a group is not closed")


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    if tokens[:1] != ["library"]:
        raise ValueError(f"{path} does not begin with a library group")
    start = tokens.index("{")
    library, _ = parse_group(tokens, start + 1)
    library["arguments"] = [tokens[2].strip('"')]
    return library


def numbers(text):
    return [float(value) for value in " ".join(text).replace('"', " ").replace(",", " ").split()]


def liberty_pins(library):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"expected one cell in the Liberty, found {len(cells)}")
    cell = cells[0]
    pins = {}

    def add_pin(group, name, direction=None):
        arcs = []
        for timing in (child for child in group["groups"] if child["kind"] == "timing"):
            arc = {
                "clock": timing["attributes"].get("related_pin"),
                "type": timing["attributes"].get("timing_type"),
            }
            for table in timing["groups"]:
                arc[table["kind"]] = {
                    "index": numbers(table["attributes"].get("index_1", [])),
                    "values": numbers(table["attributes"]["values"]),
                }
            arcs.append(arc)
        pins[name] = {
            "direction": group["attributes"].get("direction", direction),
            "capacitance": float(group["attributes"].get("capacitance", 0.0)),
            "arcs": arcs,
        }

    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group, group["arguments"][0])
        elif group["kind"] == "bus":
            for child in group["groups"]:
                if child["kind"] == "pin":
                    add_pin(child, child["arguments"][0], group["attributes"].get("direction"))
    return cell["arguments"][0], pins


def at_load(table, load):
    """Linear in load between table points, and beyond the ends as STA extrapolates."""
    index, values = table["index"], table["values"]
    if not index:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("a one-dimensional table whose index and values differ in length")
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def arc_of(pin, kind, clock):
    found = [arc for arc in pin["arcs"] if arc["type"] == kind and arc["clock"] == clock]
    return found[0] if len(found) == 1 else None


# Layout views
def pin_shapes(rows):
    shapes = {}
    for row in rows:
        if row[0] == "pin":
            name, direction, layer, box = row[1], row[2], row[3], row[4]
            entry = shapes.setdefault(name, {"direction": direction, "shapes": []})
            entry["shapes"].append((layer, box))
    for entry in shapes.values():
        entry["shapes"].sort()
    return shapes


def check_abstract(database, abstract):
    verdict(single(abstract, "top") == single(database, "top"), "lef top",
            f"macro {single(abstract, 'top')}, database block {single(database, 'top')}")
    verdict(single(abstract, "outline") == single(database, "outline"), "lef outline",
            f"{single(abstract, 'outline')} um in the LEF, {single(database, 'outline')} um in the database")

    expected = pin_shapes(database)
    found = pin_shapes(abstract)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    verdict(not missing and not extra, "lef pin names",
            f"{len(found)} pins, {len(missing)} missing {missing[:5]}, {len(extra)} not in the database {extra[:5]}")
    wrong_direction = [name for name in expected if name in found and found[name]["direction"] != expected[name]["direction"]]
    verdict(not wrong_direction, "lef pin directions",
            f"{len(wrong_direction)} of {len(expected)} differ {wrong_direction[:5]}")
    moved = [name for name in expected if name in found and found[name]["shapes"] != expected[name]["shapes"]]
    example = ""
    if moved:
        name = moved[0]
        example = f", {name}: LEF {found[name]['shapes'][:2]}, database {expected[name]['shapes'][:2]}"
    verdict(not moved, "lef pin layers and positions",
            f"{len(moved)} of {len(expected)} pins differ in layer or rectangle{example}")

    # Every routing layer up to the highest pin layer must be blocked over
    # the whole outline, so that the chip routes only above the block
    levels = {row[1]: int(row[2]) for row in database if row[0] == "layer"}
    top_level = max(levels[layer] for entry in expected.values() for layer, _ in entry["shapes"])
    outline = [float(value) for value in single(database, "outline").split()]
    blocked = set()
    for row in abstract:
        if row[0] == "obstruction":
            box = [float(value) for value in row[2].split()]
            if box[0] <= outline[0] and box[1] <= outline[1] and box[2] >= outline[2] and box[3] >= outline[3]:
                blocked.add(row[1])
    open_layers = [layer for layer, level in sorted(levels.items(), key=lambda item: item[1])
                   if level <= top_level and layer not in blocked]
    verdict(not open_layers, "lef obstructions",
            f"routing layers up to level {top_level} blocked over the outline: "
            f"{', '.join(sorted(blocked & set(levels), key=levels.get))}; open: {', '.join(open_layers) or 'none'}")


def check_netlist(database, netlist):
    verdict(single(netlist, "top") == single(database, "top"), "netlist top",
            f"module {single(netlist, 'top')}, database block {single(database, 'top')}")
    cells, expected_cells = int(single(netlist, "cells")), int(single(database, "cells"))
    verdict(cells == expected_cells, "netlist cells",
            f"{cells} instances linked from the netlist, {expected_cells} in the database (fill, taps and decaps included)")
    ports, expected_ports = int(single(netlist, "ports")), int(single(database, "ports"))
    verdict(ports == expected_ports, "netlist ports",
            f"{ports} port bits, {expected_ports} signal ports in the database (supply pins VDD and VSS aside)")


def check_gds(gds_path, database):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    expected_top = single(database, "top")
    verdict(tops == [expected_top], "gds top cell", f"top cells {tops}, database block {expected_top}")
    if tops:
        box = layout.top_cells()[0].dbbox()
        text = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
        verdict(text == single(database, "outline"), "gds bounding box",
                f"{text} um in the GDS, outline {single(database, 'outline')} um in the database")


def check_pin_table(lef_path, table_path):
    import lef_pins

    expected = lef_pins.read_table(table_path)
    found = lef_pins.read_lef(lef_path)
    differences = lef_pins.compare(expected, found)
    macro = expected["macro"]
    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in expected["pins"])
    message = (f"{lef_path} against {table_path} (outline {macro['width']} x {macro['height']} um, "
               f"{len(expected['pins']) - supplies} signal and {supplies} supply pins)")
    pins = [(name, text) for name, text in differences if name is not None]
    outline = [text for name, text in differences if name is None]
    if pins:
        names = list(dict.fromkeys(name for name, _ in pins))
        count = "1 pin differs" if len(names) == 1 else f"{len(names)} pins differ"
        message += f"; {count}, first {', '.join(names[:5])} ({pins[0][1]})"
    if outline:
        message += f"; {', '.join(outline)}"
    if not differences:
        message += "; outline, pin order, direction, use, layer and rectangles equal"
    verdict(not differences, "lef pin table", message)


# Timing views
def check_liberty(corner, liberty_path, timing, database):
    library = read_liberty(liberty_path)
    name, pins = liberty_pins(library)
    verdict(library["arguments"][0] == f"bise_eru_{corner}" and name == single(database, "top"),
            f"liberty {corner} names", f"library {library['arguments'][0]}, cell {name}")

    # Pins and directions
    # write_timing_model lists the supply pins as plain inputs without arcs
    supplies = {row[1] for row in database if row[0] == "supply"}
    directions = {}
    for row in database:
        if row[0] == "pin" and row[1] not in supplies:
            directions[row[1]] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[row[2]]
    missing = sorted(set(directions) - set(pins))
    extra = sorted(set(pins) - set(directions) - supplies)
    wrong = sorted(pin_name for pin_name in directions if pin_name in pins and pins[pin_name]["direction"] != directions[pin_name])
    supply_arcs = sorted(pin_name for pin_name in supplies if pins.get(pin_name, {}).get("arcs"))
    verdict(not missing and not extra and not wrong and not supply_arcs, f"liberty {corner} pins",
            f"{len(directions)} signal pins, {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}, "
            f"{len(wrong)} with another direction {wrong[:3]}; supply pins "
            f"{', '.join(sorted(supplies & set(pins))) or 'none'} listed without arcs{' but ' + str(supply_arcs) + ' have arcs' if supply_arcs else ''}")

    load = float(single(timing, "load"))
    inputs = {row[1]: (row[2], [float(value) for value in row[3:7]]) for row in timing if row[0] == "input"}
    outputs = {row[1]: (row[2], [float(value) for value in row[3:9]]) for row in timing if row[0] == "output"}
    unread = {row[1] for row in timing if row[0] in ("unread", "constant")}
    if not inputs or not outputs:
        raise ValueError(f"the timing facts at {corner} hold no inputs or no outputs")

    unloaded = {row[1]: [float(value) for value in row[2:4]] for row in timing if row[0] == "unloaded"}
    for group, direction, pattern in PORT_GROUPS:
        members = sorted(pin_name for pin_name in (inputs if direction == "input" else outputs) if pattern.match(pin_name))
        group_unread = sorted(pin_name for pin_name in unread if pattern.match(pin_name)
                              and directions.get(pin_name) == direction)
        problems = []
        worst = {}
        early_gap = 0.0
        if not members:
            problems.append("no port of the group was timed")
        for pin_name in members:
            pin = pins.get(pin_name)
            if pin is None:
                problems.append(f"{pin_name} is not in the view")
                continue
            if direction == "input":
                clock, block = inputs[pin_name]
                kinds = {"setup_rising", "hold_rising"}
                checks = [("setup_rising", "rise_constraint", "setup rise", "setup and hold", block[0], load, 0.0),
                          ("setup_rising", "fall_constraint", "setup fall", "setup and hold", block[1], load, 0.0),
                          ("hold_rising", "rise_constraint", "hold rise", "setup and hold", block[2], load, 0.0),
                          ("hold_rising", "fall_constraint", "hold fall", "setup and hold", block[3], load, 0.0)]
            else:
                clock, block = outputs[pin_name]
                if pin_name not in unloaded:
                    problems.append(f"{pin_name} has no clock-to-output without load")
                    continue
                kinds = {"rising_edge"}
                # The view gives the wire inside the block as the pin's
                # capacitance, which the chip adds to the load it indexes by.
                # Without load the view holds the block's own figure; at the
                # SDC's load the lumped load costs it a little.
                wire = pin["capacitance"]
                loaded = f"clock-to-output at {load:g} fF"
                checks = [("rising_edge", "cell_rise", "rise", "clock-to-output without load", unloaded[pin_name][0], wire, 0.0),
                          ("rising_edge", "cell_fall", "fall", "clock-to-output without load", unloaded[pin_name][1], wire, 0.0),
                          ("rising_edge", "cell_rise", "rise", loaded, block[0], load + wire, block[4]),
                          ("rising_edge", "cell_fall", "fall", loaded, block[1], load + wire, block[5])]
                early_gap = max(early_gap, block[0] - block[2], block[1] - block[3])
            others = [arc for arc in pin["arcs"] if arc["type"] not in kinds or arc["clock"] != clock]
            if others:
                problems.append(f"{pin_name} has arcs the block lacks: "
                                f"{sorted({(arc['type'], arc['clock']) for arc in others})}")
            for kind, table_name, label, key, value, pin_load, wire_delay in checks:
                arc = arc_of(pin, kind, clock)
                if arc is None or table_name not in arc:
                    problems.append(f"{pin_name} has no {kind} {table_name} arc on {clock}")
                    continue
                view = at_load(arc[table_name], pin_load)
                difference = view - value
                if abs(difference) >= abs(worst.get(key, (0.0,))[0]):
                    worst[key] = (difference, f"{pin_name} {label}", wire_delay)
                tolerance = OUTPUT_TOLERANCE_PS if key.endswith("fF") else TIMING_TOLERANCE_PS
                if abs(difference) > tolerance:
                    what = label if direction == "input" else f"{key}, {label}"
                    problems.append(f"{pin_name} {what}: view {view:.1f} ps, block {value:.1f} ps")
        for pin_name in group_unread:
            if pins.get(pin_name, {}).get("arcs"):
                problems.append(f"{pin_name} reaches no register but has arcs in the view")
        message = f"{len(members)} ports"
        if group_unread:
            message += f" ({len(group_unread)} {'unread' if direction == 'input' else 'constant'}, no arcs)"
        for key, (difference, where, wire_delay) in worst.items():
            message += f"; {key}: largest difference {difference:+.2f} ps ({where}"
            message += f", {wire_delay:.1f} ps of wire to the pin)" if key.endswith("fF") else ")"
        if direction == "output":
            message += f"; no early arc, and the block's earliest clock-to-output lies up to {early_gap:.1f} ps below its latest"
        if problems:
            message += f"; {len(problems)} problems, first: {problems[0]}"
        verdict(not problems, f"liberty {corner} {group}", message)

    # Clock latency at each clock pin
    latency_clocks = {row[1] for row in timing if row[0] == "latency"}
    view_clocks = {pin_name for pin_name, pin in pins.items()
                   if any(arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") for arc in pin["arcs"])}
    verdict(view_clocks == latency_clocks and view_clocks, f"liberty {corner} clocks",
            f"clock pins with latency in the view: {', '.join(sorted(view_clocks)) or 'none'}; "
            f"timed in the block: {', '.join(sorted(latency_clocks)) or 'none'}")
    for row in timing:
        if row[0] != "latency":
            continue
        clock = row[1]
        early_rise, early_fall, late_rise, late_fall = (float(value) for value in row[2:6])
        pin = pins.get(clock)
        problems = []
        for kind, table_name, value in (("min_clock_tree_path", "cell_rise", early_rise),
                                        ("min_clock_tree_path", "cell_fall", early_fall),
                                        ("max_clock_tree_path", "cell_rise", late_rise),
                                        ("max_clock_tree_path", "cell_fall", late_fall)):
            arcs = [arc for arc in (pin or {"arcs": []})["arcs"] if arc["type"] == kind]
            if len(arcs) != 1 or table_name not in arcs[0]:
                problems.append(f"no {kind} {table_name}")
                continue
            view = at_load(arcs[0][table_name], load)
            if abs(view - value) > TIMING_TOLERANCE_PS:
                problems.append(f"{kind} {table_name}: view {view:.1f} ps, block {value:.1f} ps")
        verdict(not problems, f"liberty {corner} latency {clock}",
                f"block {early_rise:.1f} to {late_rise:.1f} ps (rising edge)"
                + (f"; {'; '.join(problems)}" if problems else ", as in the view"))

    # Ports outside the groups keep their arcs unchecked
    grouped = set(inputs) | set(outputs) | unread
    clocks = {row[1] for row in timing if row[0] == "latency"}
    left = sorted(pin_name for pin_name, pin in pins.items() if pin["arcs"] and pin_name not in grouped and pin_name not in clocks)
    print(f"NOTE liberty {corner}: arcs of {len(left)} ports outside the groups are not compared "
          f"(resets and scan, bounded without clock latency): {', '.join(left[:3])} ...")


# SDC views
def read_sdc_facts(path):
    rows = read_facts(path)
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} ends early, the session did not finish it")
    unknown = [row for row in rows[:-1] if row[0] not in SDC_FACT_KINDS]
    if unknown:
        raise ValueError(f"{path} has a line that is not understood: {unknown[0]}")
    return rows[:-1]


def slack_table(rows):
    table = {}
    for row in rows:
        if row[0] == "pair":
            side, key, value = row[1], f"{row[2]} -> {row[3]}", row[4]
        elif row[0] == "group":
            side, key, value = row[1], row[2], row[3]
        else:
            continue
        if (side, key) in table:
            raise ValueError(f"{key} appears twice for {side}")
        table[(side, key)] = None if value == "none" else float(value)
    return table


def slack_text(value):
    return "no path" if value is None else f"{value:.1f}"


def check_sdc_text(mode, corner, path):
    lines = path.read_text().splitlines()
    label = f"sdc {mode} {corner}"
    header = lines[0] if lines else ""
    verdict(header.startswith("# Generated by flow/sdc_view.tcl"), f"{label} header", header or "empty file")
    forbidden = re.compile(r"\$|\[expr|^\s*(source|proc|set|foreach|if|for|while|namespace|eval|package)\s")
    found = [line for line in lines if not line.startswith("#") and forbidden.search(line)]
    commands = {}
    for line in lines:
        match = re.match(r"([a-z_]+)\s", line)
        if match:
            commands[match.group(1)] = commands.get(match.group(1), 0) + 1
    verdict(not found, f"{label} plain SDC",
            f"{len(lines)} lines, {sum(commands.values())} commands of {len(commands)} kinds"
            + (f"; {len(found)} lines need Tcl, first: {found[0][:80]}" if found else ", no variable, expression, proc or source"))
    references = set(re.findall(r"-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(lines)))
    return references


def check_sdc(mode, corner, views, facts):
    label = f"sdc {mode} {corner}"
    references = check_sdc_text(mode, corner, views / f"{mode}_{corner}.sdc")
    block = read_sdc_facts(facts / f"sdc_block_{mode}_{corner}.tsv")
    view = read_sdc_facts(facts / f"sdc_view_{mode}_{corner}.tsv")

    warnings = [row[1] for row in view if row[0] == "warning"]
    liberty = single(view, "liberty")
    verdict(not warnings, f"{label} read",
            f"read alone on the kit's Liberty ({'sequential cells with the clock gate edit' if liberty == 'ungated' else 'as it ships'}), "
            f"the netlist view and the SPEF view, {len(warnings)} warnings" + (f", first: {warnings[0]}" if warnings else ""))

    expected = {(row[1], row[2]) for row in block if row[0] == "reference"}
    missing = sorted(expected - references)
    extra = sorted(references - expected)
    verdict(expected and not missing and not extra, f"{label} reference pins",
            ", ".join(f"{clock} at {pin}" for clock, pin in sorted(references))
            + (f"; block resolves {missing} but the view lacks them" if missing else "")
            + (f"; the view has {extra} that the block does not resolve" if extra else ""))

    block_slacks = slack_table(block)
    view_slacks = slack_table(view)
    keys = []
    for side, key in list(block_slacks) + list(view_slacks):
        if key not in keys:
            keys.append(key)
    if not keys:
        raise ValueError(f"no slack in the facts of {mode} {corner}")
    compared = 0
    largest = 0.0
    for key in keys:
        parts = []
        passed = True
        pair = " -> " in key
        for side, check in SLACK_CHECKS:
            # A session lists a clock pair only where it has a path, but
            # every port group always
            if not pair and ((side, key) not in block_slacks or (side, key) not in view_slacks):
                passed = False
                where = "block" if (side, key) not in block_slacks else "view"
                parts.append(f"{check}: not listed by the {where} session")
                continue
            expected_slack, found = block_slacks.get((side, key)), view_slacks.get((side, key))
            if expected_slack is None or found is None:
                equal = expected_slack is None and found is None
            else:
                equal = abs(found - expected_slack) <= SLACK_TOLERANCE_PS
                compared += 1
                largest = max(largest, abs(found - expected_slack))
            passed = passed and equal
            parts.append(f"{check} {slack_text(found)} (block {slack_text(expected_slack)})")
        kind = "clock pair" if pair else "port group"
        verdict(passed, f"{label} {key}", f"{kind}, view worst slack (ps): " + ", ".join(parts))
    print(f"NOTE {label}: {len(keys)} clock pairs and port groups, {compared} slacks compared, "
          f"largest difference {largest:.4f} ps")


def write_earliest_table(path, modes, corners, facts):
    rows = {}
    sources = set()
    for mode in modes:
        for corner in corners:
            block = read_sdc_facts(facts / f"sdc_block_{mode}_{corner}.tsv")
            sources.add((single(block, "database"), mode, single(block, "constraints")))
            for row in block:
                if row[0] == "earliest":
                    group, clock, port, delay = row[1], row[2], row[3], float(row[4])
                    rows.setdefault((group, mode), {})[corner] = (clock, port, delay)
    # The functional groups in the func mode, the chain outputs in the shift mode
    wanted = [(group, "shift" if group == "scan_out" else "func") for group in OUTPUT_GROUPS]
    lines = ["# Generated by scripts/check_views.py from the block's own timing in check-views",
             "# Earliest clock-to-output (ps): from the launching clock's edge at its pin, through the",
             "# propagated tree, to the output pin, with the SDC's early derates and 4 fF load.",
             *[f"# {mode}: {database}, with {constraints} and sign-off's parasitics"
               for database, mode, constraints in sorted(sources)],
             "",
             "\t".join(["ports", "mode", "clock", *corners, "earliest port at each corner"])]
    missing = []
    for group, mode in wanted:
        if mode not in modes:
            continue
        found = rows.get((group, mode), {})
        missing += [f"{group} at {corner}" for corner in corners if corner not in found]
        clocks = sorted({value[0] for value in found.values()})
        lines.append("\t".join([group, mode, ",".join(clocks) or "-",
                                *[f"{found[corner][2]:.1f}" if corner in found else "missing" for corner in corners],
                                ", ".join(f"{found[corner][1]}" if corner in found else "-" for corner in corners)]))
    path.write_text("\n".join(lines) + "\n")
    verdict(not missing, "earliest clock-to-output", f"written to {path}"
            + (f"; no figure for {', '.join(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--facts", type=Path)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--only", default="layout liberty sdc pins", help="parts to check: layout, liberty, sdc, pins")
    parser.add_argument("--table", type=Path, help="where to write the earliest clock-to-output table")
    parser.add_argument("--pin-table", type=Path, help="outline and pin table that the LEF view must equal")
    arguments = parser.parse_args()
    parts = arguments.only.split()
    if arguments.facts is None and set(parts) - {"pins"}:
        parser.error("--facts is needed for layout, liberty and sdc")
    corners = arguments.corners.split()
    modes = arguments.modes.split()

    database = None
    if "layout" in parts or "liberty" in parts:
        try:
            database = read_facts(arguments.facts / "database.tsv")
        except (OSError, ValueError) as error:
            verdict(False, "database facts", str(error))
            return 1

    steps = []
    if "layout" in parts:
        steps += [
            ("abstract", lambda: check_abstract(database, read_facts(arguments.facts / "abstract.tsv"))),
            ("netlist", lambda: check_netlist(database, read_facts(arguments.facts / "netlist.tsv"))),
            ("gds", lambda: check_gds(arguments.views / "bise_eru.gds", database)),
        ]
    if "liberty" in parts:
        for corner in corners:
            steps.append((f"liberty {corner}", lambda corner=corner: check_liberty(
                corner, arguments.views / f"bise_eru_{corner}.lib",
                read_facts(arguments.facts / f"timing_{corner}.tsv"), database)))
    if "sdc" in parts:
        for mode in modes:
            for corner in corners:
                steps.append((f"sdc {mode} {corner}", lambda mode=mode, corner=corner: check_sdc(
                    mode, corner, arguments.views, arguments.facts)))
        if arguments.table:
            steps.append(("earliest clock-to-output", lambda: write_earliest_table(
                arguments.table, modes, corners, arguments.facts)))
    if "pins" in parts:
        if arguments.pin_table is None:
            verdict(False, "lef pin table", "no table given (--pin-table)")
        else:
            steps.append(("lef pin table", lambda: check_pin_table(arguments.views / "bise_eru.lef", arguments.pin_table)))
    if not steps:
        verdict(False, "parts", f"nothing to check in '{arguments.only}'")

    for name, step in steps:
        try:
            step()
        except Exception as error:
            verdict(False, name, f"could not run: {error}")

    if failures:
        print(f"VIEWS FAIL: {len(failures)} checks failed")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
