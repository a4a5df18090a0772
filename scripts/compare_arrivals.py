#!/usr/bin/env python3
"""Compare clock arrivals per domain: an estimate against a reference.

Usage: compare_arrivals.py REFERENCE.csv ESTIMATE.csv [ESTIMATE.csv ...]
Each CSV is clock,pin,arrival_ps as written by scripts/clock_arrivals.tcl.
"""
import csv
import statistics
import sys

CLOCKS = ["mc_clk", "cfg_clk", "phy_tx_clk", "phy_rx_clk", "noc_clk"]


def load(path):
    rows = {}
    with open(path) as handle:
        for line, row in enumerate(csv.reader(handle), 1):
            if len(row) != 3:
                sys.exit(f"{path}:{line}: expected clock,pin,arrival")
            rows[row[1]] = (row[0], float(row[2]))
    if not rows:
        sys.exit(f"{path}: no arrivals")
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference = load(sys.argv[1])
    print(f"{'estimate':<28} {'clock':<11} {'sinks':>6} {'mean':>7} {'skew':>7} "
          f"{'ref mean':>8} {'ref skew':>8} {'offset':>7} {'sd':>5} {'spread':>7}")
    for path in sys.argv[2:]:
        estimate = load(path)
        missing = [pin for pin in reference if pin not in estimate]
        if missing:
            sys.exit(f"{path}: {len(missing)} pins missing, first {missing[0]}")
        for clock in CLOCKS:
            pins = [pin for pin in reference if reference[pin][0] == clock]
            if not pins:
                sys.exit(f"{sys.argv[1]}: no pins of {clock}")
            ours = [estimate[pin][1] for pin in pins]
            theirs = [reference[pin][1] for pin in pins]
            error = [a - b for a, b in zip(ours, theirs)]
            print(f"{path.rsplit('/', 1)[-1]:<28} {clock:<11} {len(pins):>6} "
                  f"{statistics.mean(ours):>7.1f} {max(ours) - min(ours):>7.1f} "
                  f"{statistics.mean(theirs):>8.1f} {max(theirs) - min(theirs):>8.1f} "
                  f"{statistics.mean(error):>+7.1f} {statistics.pstdev(error):>5.1f} "
                  f"{max(error) - min(error):>7.1f}")


if __name__ == "__main__":
    main()
