#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from cell_models import CheckError, netlist_masters, run_tool, write_models

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ["tests/cases/reset_xcheck_tb.sv", "tests/cases/ICGx1_ASAP7_75t_R.sv",
           "tb/fakeram7_256x32.sv", "tb/fakeram7_64x256.sv"]


def simulate(view, sources, defines, work):
    binary = work / f"{view}.vvp"
    binary.unlink(missing_ok=True)
    run_tool(["iverilog", "-g2012", *defines, "-s", "reset_xcheck_tb", "-o", str(binary), *map(str, sources)],
             work / f"{view}_compile.log", 900)
    log = work / f"{view}.log"
    run_tool(["vvp", "-n", str(binary)], log, 900)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("unknown:"):
            print(f"  {view}: {line}")
    summary = re.search(r"checked (\d+) values over (\d+) cycles after release, (\d+) unknown", text)
    if not summary:
        raise CheckError(f"{view}: the harness did not finish, see {log}")
    print(f"{view}: {summary.group(0)}")
    return int(summary.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default=str(ROOT),
                        help="folder that holds design.json, rtl/, tb/ and tests/cases/, for example a patched copy")
    parser.add_argument("--rtl", help="folder of the RTL files that design.json lists, default rtl/ of the sources")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--work", default="build/own-checks/reset_xcheck")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # RTL
    root = Path(arguments.sources)
    harness = [root / name for name in HARNESS]
    for path in harness:
        if not path.is_file():
            raise CheckError(f"no harness file {path}")
    rtl = Path(arguments.rtl) if arguments.rtl else root / "rtl"
    files = json.loads((root / "design.json").read_text())["files"]
    sources = [rtl / Path(name).name for name in files]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"no RTL file {path}")
    print(f"rtl: {len(sources)} files from {rtl}, harness and SRAM models of {root}, both resets low for 8 clk cycles")
    failures += simulate("rtl", harness + sources, [], work) > 0

    # SYNTHESIZED NETLIST
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    models = work / "cell_models.v"
    write_models(netlist_masters(netlist), models, work)
    print(f"netlist: {netlist} with cell models from the typical Liberty")
    failures += simulate("netlist", harness + [models, netlist], ["-DNETLIST"], work) > 0

    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("RESET XCHECK FAIL (could not be checked)")
        sys.exit(1)
    if failures:
        print(f"RESET XCHECK FAIL ({failures} views with unknown values)")
        sys.exit(1)
    print("RESET XCHECK PASS")
