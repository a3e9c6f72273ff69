import re
import sys
from pathlib import Path

SOURCE = Path("build/eco/1_synth.v")
FAULT_DIR = Path("build/faults/mask_without_reset")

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


# RESET TERM OF THE MASK BIT
# Synthesis folds the reset into the gates in front of the mask flop in its own
# way. The first of those gates, within three levels, that reads the reset or
# its inverse gets the constant that the net has out of reset, so the mask
# flop keeps no reset.
reset_nets = buffered("core_rst")
inverted_nets = set()
for master, _, connections in pins:
    if master.startswith("INV") and connections.get("A", "").strip() in reset_nets:
        inverted_nets |= buffered(connections["Y"].strip())
flop = next(connections for _, name, connections in pins if name.startswith("\\mask$"))
level = [flop["D"].strip()]
found = None
for depth in range(3):
    following = []
    for net in level:
        if net not in drivers:
            continue
        master, name, connections = drivers[net]
        if master.startswith("DFF"):
            continue
        for pin, pin_net in connections.items():
            if pin == "Y":
                continue
            if pin_net.strip() in reset_nets:
                found = (master, name, connections, pin, "1'b0")
            elif pin_net.strip() in inverted_nets:
                found = (master, name, connections, pin, "1'b1")
            following.append(pin_net.strip())
        if found:
            break
    if found:
        break
    level = following
if not found:
    sys.exit("no gate in front of the mask flop reads core_rst")
master, name, connections, pin, constant = found

cell_text = re.search(r"^  " + re.escape(master) + " " + re.escape(name) + r" \(.*?\);", module, re.M | re.S).group(0)
damaged = cell_text.replace(f".{pin}({connections[pin]})", f".{pin}({constant})")
module = module.replace(cell_text, damaged)
print(f"{master} {name.strip()}: pin {pin} tied to {constant} in place of the core reset, so the mask bit keeps no reset")

FAULT_DIR.mkdir(parents=True, exist_ok=True)
(FAULT_DIR / "1_synth.v").write_text(text[:start] + module + text[end:])
