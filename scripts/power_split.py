#!/usr/bin/env python3

import argparse
import csv
import json
import sys
from pathlib import Path

# Hold buffers and lock-up latches by cell, clock tree buffers by the names
# that the tree stage gives them
GROUPS = [
    ("hold buffers", lambda row: row["cell"].startswith("HB")),
    ("lock-up latches", lambda row: row["cell"].startswith("DLL")),
    ("clock tree buffers", lambda row: row["instance"].startswith(("clkbuf_", "delaybuf_", "clk_port_buffer", "axi_clk_delay"))),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", default="build/signoff/goldsinny_nnc")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]

    kinds = ("internal_w", "switching_w", "leakage_w")
    cells = dict.fromkeys(kinds, 0.0)
    groups = {label: 0.0 for label, _ in GROUPS}
    count = 0
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                continue
            count += 1
            for kind in kinds:
                cells[kind] += float(row[kind])
            for label, member in GROUPS:
                if member(row):
                    groups[label] += float(row["total_w"])
    if count == 0:
        raise ValueError("no standard cell in power/instances.tsv")

    standard = sum(cells.values()) * 1e3
    print(f"power at TT on the workload, run {run}: {total:.2f} mW, SRAM macros {macros:.2f} mW")
    print(f"standard cells ({count} instances, fill included): {standard:.3f} mW")
    for kind in kinds:
        print(f"  {kind[:-2]:9s} {cells[kind] * 1e3:7.3f} mW")
    for label, value in groups.items():
        print(f"  of which {label}: {value * 1e3:.3f} mW")
    if abs(standard - (total - macros)) > 0.01 * total:
        raise ValueError(f"standard cells {standard:.3f} mW do not make up the total less the macros, {total - macros:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"error: {error}")
        sys.exit(1)
