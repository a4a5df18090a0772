# Wire of the clock rule's nets by layer, from a routed database
#
# openroad -python -exit scripts/report_rule_layers.py DB REPORT
#
# The clock rule (flow/clock_rule.tcl) widens spacing on the clock layers
# only, so a rule net's wire below them has no more room than any signal's.
# The report gives each layer's total and lists the rule nets with more than
# LIMIT um below the clock layers, which pin access alone does not reach.

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_route import WireReader, rule_spacings  # noqa: E402

LIMIT_UM = 10.0


def main():
    if len(sys.argv) != 3:
        print("FAIL rule layers: usage: report_rule_layers.py DB REPORT")
        sys.exit(1)
    database, report_path = sys.argv[1:]
    if not os.path.isfile(database):
        print(f"FAIL rule layers: {database} is missing")
        sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reader = WireReader(block)
    rules = rule_spacings(block)
    ruled = [net for net in block.getNets() if net.getName() in rules and rules[net.getName()][1]]
    if not ruled:
        print(f"FAIL rule layers: no net of {database} is on a rule with extra spacing")
        sys.exit(1)
    totals = {}
    outside = []
    unrouted = []
    for net in ruled:
        if net.getWire() is None:
            unrouted.append(net.getName())
            continue
        spacings = rules[net.getName()][1]
        lengths = {}
        for layer, box in reader.shapes(net.getWire())[0]:
            length = max(box[2] - box[0], box[3] - box[1]) / dbu
            lengths[layer.getName()] = lengths.get(layer.getName(), 0.0) + length
        for name, length in lengths.items():
            totals[name] = totals.get(name, 0.0) + length
        below = sum(length for name, length in lengths.items() if name not in spacings)
        if below > LIMIT_UM:
            outside.append((below, sum(lengths.values()), net.getName(), str(net.getSigType())))
    if unrouted:
        print(f"FAIL rule layers: {len(unrouted)} rule nets have no wires: {' '.join(sorted(unrouted)[:10])}")
        sys.exit(1)
    rule_layers = sorted({name for net in ruled for name in rules[net.getName()][1]})
    with open(report_path, "w") as report:
        report.write("Wire of the clock rule's nets by layer\n")
        report.write(f"Written by scripts/report_rule_layers.py from {database}\n\n")
        report.write(f"rule nets {len(ruled)}, rule layers {' '.join(rule_layers)}\n")
        total = sum(totals.values())
        for name in sorted(totals):
            where = "rule" if name in rule_layers else "outside the rule"
            report.write(f"{name:4s} {totals[name]:10.1f} um  {100 * totals[name] / total:5.1f}%  {where}\n")
        report.write(f"all  {total:10.1f} um\n\n")
        outside.sort(reverse=True)
        report.write(f"Rule nets with more than {LIMIT_UM:.0f} um outside the rule's layers: {len(outside)}\n")
        for below, length, name, kind in outside:
            report.write(f"  {below:8.1f} of {length:8.1f} um  {kind:6s}  {name}\n")
    below_total = sum(length for name, length in totals.items() if name not in rule_layers)
    print(f"rule layers: {len(ruled)} nets, {total:.0f} um, {below_total:.0f} um outside the rule's layers, "
          f"{len(outside)} nets with more than {LIMIT_UM:.0f} um there; report {report_path}")


main()
