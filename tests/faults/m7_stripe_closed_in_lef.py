import re
from pathlib import Path

SOURCE = Path("build/handoff/goldsinny_nnc.lef")
FAULT_DIR = Path("build/faults/m7_stripe_closed_in_lef")

text = SOURCE.read_text()

# M7 OBSTRUCTION OF THE ABSTRACT
obstruction = re.search(r"^\s*OBS\b.*?^\s*END\b", text, re.M | re.S)
layer = re.search(r"LAYER M7 ;\n((?:\s*RECT .*\n)+)", obstruction.group(0))
rectangles = layer.group(1).splitlines()

# CLOSE THE SECOND STRIPE
# The first two pieces become one rectangle, which covers the stripe between
# them over the full height.
first = rectangles[0].split()
second = rectangles[1].split()
indent = rectangles[0][:len(rectangles[0]) - len(rectangles[0].lstrip())]
merged = f"{indent}RECT  {first[1]} {first[2]} {second[3]} {second[4]} ;"
print(f"M7 obstruction from x {first[1]} to {second[3]} um, over the stripe from {first[3]} to {second[1]} um")

damaged_layer = layer.group(0).replace(layer.group(1), "\n".join([merged] + rectangles[2:]) + "\n")
damaged = obstruction.group(0).replace(layer.group(0), damaged_layer)
FAULT_DIR.mkdir(parents=True, exist_ok=True)
(FAULT_DIR / SOURCE.name).write_text(text.replace(obstruction.group(0), damaged))
