#!/usr/bin/env python3
"""Coupling of the clock nets listed on stdin, from a SPEF, for scripts/report_coupling.tcl."""

import argparse
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
    "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
CAPACITANCE_UNITS = {"PF": 1000.0, "FF": 1.0}
WORST_ROWS = 40
AGGRESSORS = 3


class SpefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Return the clock nets' totals and couplings, and the net of every pin node."""
    names = {}
    pin_nets = {}
    net_names = set()
    nets = {}
    scale = None
    section = "header"
    net = None
    current = None
    line_number = 0

    def fail(message):
        raise SpefError(f"{path}, line {line_number}: {message}")

    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            # Net sections
            if keyword == "*D_NET":
                if net is not None:
                    fail(f"*D_NET {fields[1]} begins before {net} ends")
                if len(fields) != 3:
                    fail(f"a *D_NET line that is not understood: {line.strip()}")
                if scale is None:
                    fail("a net comes before *C_UNIT")
                net = fields[1]
                net_names.add(net)
                section = "d_net"
                current = None
                if unescape(names.get(net, net)) in wanted:
                    current = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": []}
                    nets[unescape(names.get(net, net))] = (net, current)
                continue
            if keyword == "*END":
                if net is None:
                    fail("*END outside a net")
                net = None
                section = "between nets"
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{keyword} outside a net")
                section = keyword
                continue
            if section == "*CONN":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    fail(f"a *CONN line that is not understood: {line.strip()}")
                pin_nets[fields[1]] = net
                continue
            if section == "*CAP":
                if len(fields) not in (3, 4):
                    fail(f"a *CAP line that is not understood: {line.strip()}")
                if current is not None:
                    value = float(fields[-1]) * scale
                    if len(fields) == 3:
                        current["ground"] += value
                    else:
                        current["coupling"].append((fields[1], fields[2], value))
                continue
            if section == "*RES":
                if len(fields) != 4:
                    fail(f"a *RES line that is not understood: {line.strip()}")
                continue

            # Header, name map and ports
            if section in ("header", "*NAME_MAP", "*PORTS") and keyword in HEADER_KEYWORDS:
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAPACITANCE_UNITS:
                        fail(f"capacitance unit not understood: {line.strip()}")
                    scale = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                continue
            if keyword in ("*NAME_MAP", "*PORTS") and section in ("header", "*NAME_MAP"):
                section = keyword
                continue
            if section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
                continue
            if section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue
            fail(f"a line that is not understood in the {section} section: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path} ends inside net {net}, the file is cut short")
    if scale is None:
        raise SpefError(f"{path} has no *C_UNIT")
    return names, pin_nets, net_names, nets


def net_of_node(node, pin_nets, net_names):
    if node in pin_nets:
        return pin_nets[node]
    prefix = node.split(":")[0]
    return prefix if ":" in node and prefix in net_names else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    label = f"coupling {arguments.corner}"

    clock_nets = {}
    for line in sys.stdin:
        if line.strip():
            name, kind, clock, sinks = line.rstrip("\n").split("\t")
            clock_nets[unescape(name)] = (kind, clock, int(sinks))
    if not clock_nets:
        print(f"FAIL {label}: no clock nets were traced in the database")
        return 1

    try:
        names, pin_nets, net_names, found = read_spef(arguments.spef, set(clock_nets))
    except (OSError, ValueError, SpefError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    missing = sorted(set(clock_nets) - set(found))
    if missing:
        print(f"FAIL {label}: {len(missing)} of {len(clock_nets)} clock nets are not in the SPEF, first: {', '.join(missing[:5])}")
        return 1

    # Coupling per net and per aggressor
    rows = []
    problems = []
    for name, (kind, clock, sinks) in clock_nets.items():
        spef_name, net = found[name]
        aggressors = {}
        coupling = 0.0
        for first, second, value in net["coupling"]:
            first_net = net_of_node(first, pin_nets, net_names)
            second_net = net_of_node(second, pin_nets, net_names)
            if first_net == spef_name and second_net != spef_name:
                other = second_net
            elif second_net == spef_name and first_net != spef_name:
                other = first_net
            else:
                problems.append(f"{name}: coupling {first} {second} does not join this net to another")
                continue
            if other is None:
                problems.append(f"{name}: coupling node of no known net in {first} {second}")
                continue
            aggressor = unescape(names.get(other, other))
            aggressors[aggressor] = aggressors.get(aggressor, 0.0) + value
            coupling += value
        # The SPEF's net total is its ground and coupling capacitance, with no
        # pin capacitance, so the sum checks that the whole section was read.
        if abs(net["ground"] + coupling - net["total"]) > 1e-6 + 1e-3 * net["total"]:
            problems.append(f"{name}: total {net['total']:.4f} fF, but its capacitances add to {net['ground'] + coupling:.4f} fF")
        top = sorted(aggressors.items(), key=lambda item: (-item[1], item[0]))[:AGGRESSORS]
        rows.append({"name": name, "class": kind, "clock": clock, "sinks": sinks, "total": net["total"], "coupling": coupling,
                     "share": 100.0 * coupling / net["total"] if net["total"] > 0 else 0.0, "aggressors": top})
    if problems:
        print(f"FAIL {label}: {len(problems)} clock nets could not be read, first: {problems[0]}")
        return 1

    # Report
    lines = [f"Clock-net coupling written by scripts/report_coupling.tcl from {arguments.db}, "
             f"SPEF {arguments.spef}, corner {arguments.corner}",
             "",
             "Capacitance is the SPEF's wire capacitance in fF, without pin capacitance.",
             "A leaf net drives register and macro clock pins only. Every other clock net is a trunk net,",
             "the scan_clk branches to the root muxes included.",
             "",
             f"{'class':<8}{'nets':>6}{'total':>10}{'coupling':>10}{'share':>8}  worst share"]
    for kind in ("trunk", "leaf", "all"):
        members = [row for row in rows if kind in ("all", row["class"])]
        total = sum(row["total"] for row in members)
        coupling = sum(row["coupling"] for row in members)
        worst = max(members, key=lambda row: (row["share"], row["name"]), default=None)
        worst_text = f"{worst['share']:.1f}% {worst['name']}" if worst else "-"
        share = 100.0 * coupling / total if total > 0 else 0.0
        lines.append(f"{kind:<8}{len(members):>6}{total:>10.1f}{coupling:>10.1f}{share:>7.1f}%  {worst_text}")
    mixed = [row for row in rows if row["class"] == "trunk" and row["sinks"]]
    lines.append(f"Trunk nets that also drive register or macro clock pins: {len(mixed)}")

    def table(title, members):
        members = sorted(members, key=lambda row: (-row["coupling"], row["name"]))[:WORST_ROWS]
        width = max([len(row["name"]) for row in members] + [3])
        lines.extend(["", title, "",
                      f"{'net':<{width}}  {'class':<6}{'clock':<11}{'total':>8}{'coupling':>10}{'share':>8}  "
                      f"largest aggressors (fF)"])
        for row in members:
            aggressors = ", ".join(f"{name} {value:.2f}" for name, value in row["aggressors"]) or "-"
            lines.append(f"{row['name']:<{width}}  {row['class']:<6}{row['clock']:<11}{row['total']:>8.2f}"
                         f"{row['coupling']:>10.2f}{row['share']:>7.1f}%  {aggressors}")

    table(f"Worst {WORST_ROWS} clock nets by coupling", rows)
    table(f"Worst {WORST_ROWS} trunk nets by coupling", [row for row in rows if row["class"] == "trunk"])
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    trunk = [row for row in rows if row["class"] == "trunk"]
    worst = max(trunk or rows, key=lambda row: row["coupling"])
    print(f"coupling {arguments.corner}: {len(rows)} clock nets ({len(trunk)} trunk), worst trunk coupling "
          f"{worst['coupling']:.2f} fF of {worst['total']:.2f} fF on {worst['name']}, report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
