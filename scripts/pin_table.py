#!/usr/bin/env python3
"""Pin table of the block's LEF, by edge, as a reStructuredText list-table."""

import argparse
import re
import sys
from pathlib import Path

def read_pins(path):
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"LAYER (\w+)", body).group(1)
        x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
        if x0 <= 0:
            side, position = "west", (y0 + y1) / 2
        elif x1 >= width:
            side, position = "east", (y0 + y1) / 2
        elif y0 <= 0:
            side, position = "south", (x0 + x1) / 2
        elif y1 >= height:
            side, position = "north", (x0 + x1) / 2
        else:
            raise ValueError(f"pin {name} does not touch the outline")
        pins.append((side, position, name, layer))
    return pins


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Group pins that follow each other along an edge into buses and lists."""
    grouped = []
    for side, position, name, layer in pins:
        base, index = split_name(name)
        last = grouped[-1] if grouped else None
        if last and last["side"] == side and last["layer"] == layer and index is not None \
                and last["base"] == base and abs(index - last["indices"][-1]) == 1:
            last["indices"].append(index)
            last["end"] = position
            continue
        if last and last["side"] == side and last["layer"] == layer and index is None and last["base"] is None:
            last["names"].append(name)
            last["end"] = position
            continue
        grouped.append({"side": side, "layer": layer, "base": base if index is not None else None,
                        "indices": [index] if index is not None else [], "names": [] if index is not None else [name],
                        "start": position, "end": position})
    return grouped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef)
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    # North and south edges run west to east, west and east edges south to north
    for heading in ("Edge", "Layer", "Pins, in order", "From (um)", "To (um)"):
        print(f"   {'*' if heading == 'Edge' else ' '} - {heading}")
    for run in runs(pins):
        if run["base"] is not None:
            first, last = run["indices"][0], run["indices"][-1]
            ports = f"``{run['base']}[{first}]`` to ``[{last}]``" if first != last else f"``{run['base']}[{first}]``"
        else:
            ports = ", ".join(f"``{name}``" for name in run["names"])
        print(f"   * - {run['side'].capitalize()}")
        print(f"     - {run['layer']}")
        print(f"     - {ports}")
        print(f"     - {run['start']:.2f}")
        print(f"     - {run['end']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
