#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_LIMIT_PCT = 25.0

LIST_MASTERS = """
read_db {database}
set counts {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    dict incr counts [[$inst getMaster] getName]
}}
dict for {{name count}} $counts {{
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {{
        if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
    }}
    puts "MASTER $name $count [$master isBlock] $signals"
}}
"""

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "endmodule"}


class CheckError(Exception):
    pass


# Every master of the database with its count, whether it is a macro, and
# its number of signal pins.
def masters_of_database(database):
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"],
                                input=LIST_MASTERS.format(database=database.resolve()),
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("openroad ran past 600 s")
    rows = re.findall(r"^MASTER (\S+) (\d+) (\d) (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not rows:
        raise CheckError(f"openroad could not list the masters of {database}: {result.stderr.strip()[-300:]}")
    return {name: (int(count), block == "1", int(signals)) for name, count, block, signals in rows}


def signal_pins_from_lef():
    pins = {}
    for path in LEF_DIR.glob("*.lef"):
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", path.read_text(errors="replace"), re.M | re.S):
            uses = re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s", body, re.M | re.S)
            pins[name] = sum(1 for pin in uses if not re.search(r"USE\s+(POWER|GROUND)", pin))
    return pins


# Leaf cells of a netlist, counted through its hierarchy from the top module.
def masters_of_netlist(netlist):
    text = Path(netlist).read_text(errors="replace")
    modules = {}
    for name, body in re.findall(r"^\s*module\s+" + IDENTIFIER + r"(.*?)^\s*endmodule", text, re.M | re.S):
        instances = Counter()
        for master, _ in re.findall(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\(", body, re.M):
            if master not in KEYWORDS:
                instances[master.strip()] += 1
        modules[name.strip()] = instances
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{netlist} has {len(tops)} top modules")

    leaves = Counter()

    def add(module, factor):
        for master, count in modules[module].items():
            if master in modules:
                add(master, factor * count)
            else:
                leaves[master] += factor * count

    add(tops[0], 1)
    pins = signal_pins_from_lef()
    if not pins:
        raise CheckError(f"no LEF macros found in {LEF_DIR}")
    return {name: (count, False, pins.get(name)) for name, count in leaves.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="build/flow/3_3_place_detail.odb", help=".odb or Verilog netlist")
    arguments = parser.parse_args()

    design = Path(arguments.design)
    if not design.is_file():
        raise CheckError(f"no database or netlist {design}")
    masters = masters_of_database(design) if design.suffix == ".odb" else masters_of_netlist(design)
    print(f"design {design}: {sum(count for count, _, _ in masters.values())} instances of {len(masters)} masters")

    # CLASSES
    # Taps, fill and decap cells have no signal pin. They carry no logic and
    # no timing, and fill grows after routing, so they stay out of the count.
    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    problems = []
    for name, (count, block, signals) in masters.items():
        vt = re.search(r"_ASAP7_75t_(\w+)$", name)
        if block or not vt:
            macros[name] += count
        elif signals is None:
            problems.append(f"{count} cells of {name} have no LEF")
        elif signals == 0:
            physical[name] += count
        elif vt.group(1) in VT_NAMES:
            by_vt[VT_NAMES[vt.group(1)]] += count
        else:
            problems.append(f"{count} cells of {name} have no known Vt")

    # REPORT
    total = sum(by_vt.values())
    if total == 0:
        raise CheckError("no standard cells found")
    print("standard cells by Vt:")
    for vt in VT_NAMES.values():
        print(f"  {vt:5s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / total:6.2f}%")
    print(f"  total {total:7d}")
    print(f"left out: {sum(physical.values())} cells without signal pins "
          f"({', '.join(f'{name} {count}' for name, count in sorted(physical.items())) or 'none'}), "
          f"{sum(macros.values())} macros and other non-kit cells "
          f"({', '.join(f'{name} {count}' for name, count in sorted(macros.items())) or 'none'})")

    share = 100.0 * by_vt["SLVT"] / total
    print(f"SLVT share {share:.2f}% of {total} standard cells, limit {SLVT_LIMIT_PCT:.0f}%")
    if share > SLVT_LIMIT_PCT:
        problems.append(f"SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    return problems


if __name__ == "__main__":
    try:
        problems = main()
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("VT SHARE FAIL (could not be checked)")
        sys.exit(1)
    for problem in problems:
        print(f"fail: {problem}")
    if problems:
        print("VT SHARE FAIL")
        sys.exit(1)
    print("VT SHARE PASS")
