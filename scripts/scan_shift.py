#!/usr/bin/env python3

import argparse
import random
import re
import sys
from pathlib import Path

from cell_models import CheckError, run_tool, write_models

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["clk"] * 7 + ["axi_clk"]
MARGIN_CYCLES = 256  # pattern bits seen at scan_out after the longest chain has filled
MIN_OVERLAP = 128    # a delay counts only when this many bits match

WRITE_NETLIST = """
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
        }}
        if {{!$signals}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""


# NETLIST
def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_instances(netlist):
    text = Path(netlist).read_text()
    body = text.split(");", 1)[1] if ");" in text else ""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)", connections):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances


def sequential_cells(library_files):
    flops = set()
    for path in library_files:
        text = path.read_text(errors="replace")
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for cell in cells:
            name = cell.split(")", 1)[0].strip().strip('"')
            if re.search(r"\n\s*ff\s*\(", cell):
                flops.add(name)
    return flops


# Follows a clock pin back through buffers, inverters and clock gates to a port.
def clock_port(net, drivers, ports):
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        net = drivers[net]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/3_3_place_detail.odb")
    parser.add_argument("--chains", help="folder of chain_N.txt, default scan/ beside the database")
    parser.add_argument("--work", default="build/own-checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    database = Path(arguments.database)
    chain_dir = Path(arguments.chains) if arguments.chains else database.parent / "scan"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"database {database}, chain files {chain_dir}")
    if not database.is_file():
        raise CheckError(f"no database {database}")

    # CHAIN FILES
    chains = []
    for chain in range(8):
        path = chain_dir / f"chain_{chain}.txt"
        if not path.is_file():
            raise CheckError(f"no chain file {path}")
        flops = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
        chains.append(flops)

    # NETLIST FROM THE DATABASE
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(WRITE_NETLIST.format(database=database.resolve(), netlist=netlist.resolve()))
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)], work / "write_netlist.log", 600)
    instances = read_instances(netlist)
    masters = {master for master, _ in instances.values()}
    print(f"netlist {netlist}: {len(instances)} instances of {len(masters)} masters, physical cells left out")

    # CELL MODELS
    models = work / "cell_models.v"
    library_files = write_models(masters, models, work)

    # EVERY FLOP ON EXACTLY ONE CHAIN
    flop_masters = sequential_cells([path for path in library_files if "_SEQ_" in path.name])
    design_flops = {name for name, (master, _) in instances.items() if master in flop_masters}
    listed = [flop for chain in chains for flop in chain]
    problems = []
    twice = len(listed) - len(set(listed))
    if twice:
        problems.append(f"{twice} flops listed more than once")
    missing = design_flops - set(listed)
    if missing:
        problems.append(f"{len(missing)} flops on no chain, for example {sorted(missing)[0]}")
    unknown = set(listed) - design_flops
    if unknown:
        problems.append(f"{len(unknown)} listed names are no flop of the netlist, for example {sorted(unknown)[0]}")
    print(f"flops: {len(design_flops)} in the netlist, {len(listed)} in the chain files, "
          f"{'each exactly once' if not problems else '; '.join(problems)}")

    # CHAIN CLOCKS
    drivers = {}
    for master, pins in instances.values():
        for output, source in (("Y", "A"), ("GCLK", "CLK")):
            if output in pins and source in pins and re.match(r"(BUF|INV|HB\d|ICG)", master):
                drivers[pins[output]] = pins[source]
    wrong_clocks = []
    for chain, flops in enumerate(chains):
        roots = {clock_port(instances[flop][1].get("CLK"), drivers, {"clk", "axi_clk"})
                 for flop in flops if flop in instances}
        if roots != {CHAIN_CLOCKS[chain]}:
            wrong_clocks.append(f"chain {chain} is clocked from {sorted(map(str, roots))}, not {CHAIN_CLOCKS[chain]}")
    print(f"clocks: {'; '.join(wrong_clocks) or 'chains 0 to 6 reach clk and chain 7 axi_clk'}")
    problems += wrong_clocks

    # SHIFT SIMULATION
    simulator = work / "obj" / "Vscan_shift_tb"
    sources = [str(ROOT / name) for name in ("tests/cases/scan_shift_tb.sv", "tests/cases/ICGx1_ASAP7_75t_R.sv",
                                             "tb/fakeram7_256x32.sv", "tb/fakeram7_64x256.sv")]
    sources += [str(models), str(netlist)]
    # Optimizing the C++ of a 55,000-cell netlist takes longer than the run saves.
    run_tool(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-CFLAGS", "-O0",
              "--Mdir", str(work / "obj")] + sources, work / "verilator.log", 1800)

    cycles = max(len(chain) for chain in chains) + MARGIN_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(8) for _ in range(cycles)]
    (work / "stimulus.hex").write_text("".join(f"{value:02x}\n" for value in stimulus))
    trace_file = work / "trace.hex"
    trace_file.unlink(missing_ok=True)
    run_tool([str(simulator), f"+stimulus={work / 'stimulus.hex'}", f"+trace={trace_file}", f"+cycles={cycles}"],
             work / "simulation.log", 600)
    trace = trace_file.read_text().split()
    if len(trace) != cycles:
        raise CheckError(f"trace holds {len(trace)} of {cycles} cycles")
    print(f"shift: {cycles} cycles of 10 ns with scan_en at 1, both clocks in phase, random pattern (seed {arguments.seed})")

    # DELAY AND INVERSION OF EACH CHAIN
    # Output cycle k (from 1) shows the input bit of cycle k - delay, inverted
    # when the delay is odd. Every delay and polarity that matches is listed.
    for chain, flops in enumerate(chains):
        inputs = [(value >> chain) & 1 for value in stimulus]
        outputs = [(int(value, 16) >> chain) & 1 for value in trace]
        found = []
        for delay in range(1, cycles - MIN_OVERLAP + 1):
            for inverted in (0, 1):
                if all(outputs[bit + delay - 1] == inputs[bit] ^ inverted for bit in range(cycles - delay + 1)):
                    found.append((delay, inverted))
        expected = (len(flops), len(flops) % 2)
        seen = ", ".join(f"after {delay} shifts{' inverted' if inverted else ''}" for delay, inverted in found) or "never"
        verdict = "ok" if found == [expected] else "WRONG"
        print(f"chain {chain} on {CHAIN_CLOCKS[chain]:7s} {len(flops):5d} flops listed, pattern at scan_out[{chain}] {seen}  {verdict}")
        if verdict != "ok":
            problems.append(f"chain {chain} expected after {expected[0]} shifts{' inverted' if expected[1] else ''}, seen {seen}")

    return problems


if __name__ == "__main__":
    try:
        problems = main()
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL (could not be checked)")
        sys.exit(1)
    for problem in problems:
        print(f"fail: {problem}")
    if problems:
        print(f"SCAN SHIFT FAIL ({len(problems)} problems)")
        sys.exit(1)
    print("SCAN SHIFT PASS")
