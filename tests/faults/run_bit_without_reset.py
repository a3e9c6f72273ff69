import re
import sys
from pathlib import Path

SOURCE = Path("build/flow/1_synth.v")
FAULT_DIR = Path("build/faults/run_bit_without_reset")

text = SOURCE.read_text()

# CONFIGURATION REGISTER MODULE
start = text.index("module \\config_regs$")
end = text.index("endmodule", start)
module = text[start:end]
cells = re.findall(r"^  (\w+) (\\\S+ |\w+) \((.*?)\);", module, re.M | re.S)
pins = [(master, name, dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))) for master, name, body in cells]
drivers = {}
for master, name, connections in pins:
    for pin in ("Y", "QN"):
        if pin in connections:
            drivers[connections[pin].strip()] = (master, name, connections)


# The net itself and every buffer output that it reaches.
def buffered(net):
    nets = {net}
    while True:
        outputs = {connections["Y"].strip() for master, _, connections in pins
                   if master.startswith("BUF") and connections.get("A", "").strip() in nets}
        if outputs <= nets:
            return nets
        nets |= outputs


# RESET TERM OF THE RUN BIT
# The gate in front of the run flop that takes both the flop's own output and
# the reset holds the bit, and its reset input is tied to the inactive level.
reset_nets = buffered("core_rst")
flop = next(connections for _, name, connections in pins if name.startswith("\\run$"))
own_nets = buffered(flop["QN"].strip())
candidates = [drivers[flop["D"].strip()]]
candidates += [drivers[net.strip()] for net in candidates[0][2].values() if net.strip() in drivers]
for master, name, connections in candidates:
    nets = {net.strip() for net in connections.values()}
    reset_pins = [pin for pin, net in connections.items() if net.strip() in reset_nets]
    if reset_pins and nets & own_nets and re.match(r"(NOR|OR)\d", master):
        break
else:
    sys.exit("no OR-type gate takes core_rst and the run bit in front of the run flop")

cell_text = re.search(r"^  " + re.escape(master) + " " + re.escape(name) + r" \(.*?\);", module, re.M | re.S).group(0)
damaged = cell_text.replace(f".{reset_pins[0]}({connections[reset_pins[0]]})", f".{reset_pins[0]}(1'b0)")
module = module.replace(cell_text, damaged)
print(f"{master} {name.strip()}: pin {reset_pins[0]} tied low instead of core_rst, so the run bit keeps no reset")

FAULT_DIR.mkdir(parents=True, exist_ok=True)
(FAULT_DIR / "1_synth.v").write_text(text[:start] + module + text[end:])
