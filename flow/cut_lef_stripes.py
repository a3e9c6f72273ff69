#!/usr/bin/env python3
import argparse
import re
import sys


def read_stripes(def_path, layer):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no BLOCKAGES section")
    stripes = []
    for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        if match.group(1) != layer:
            continue
        x_low, y_low, x_high, y_high = (int(value) / units for value in match.groups()[1:])
        stripes.append((x_low, y_low, x_high, y_high))
    return sorted(stripes)


# Each stripe runs the full height of the block, so cutting it out of a
# rectangle leaves the pieces between stripes.
def cut(rectangle, stripes):
    x_low, y_low, x_high, y_high = rectangle
    pieces = []
    left = x_low
    for stripe_low, stripe_bottom, stripe_high, stripe_top in stripes:
        if stripe_bottom > y_low or stripe_top < y_high:
            sys.exit(f"stripe at x {stripe_low:.3f} does not cover the obstruction's height")
        if stripe_high <= left or stripe_low >= x_high:
            continue
        if stripe_low > left:
            pieces.append((left, y_low, stripe_low, y_high))
        left = max(left, stripe_high)
    if left < x_high:
        pieces.append((left, y_low, x_high, y_high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Cut the reserved M7 stripes out of an abstract's obstruction.")
    parser.add_argument("def_file")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    stripes = read_stripes(args.def_file, args.layer)
    if not stripes:
        sys.exit(f"{args.def_file}: no {args.layer} blockages")

    # OBS LAYER SECTION
    lines = open(args.lef_in).read().split("\n")
    output = []
    in_obs = False
    layer = None
    cut_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == args.layer and words[:1] == ["RECT"]:
            rectangle = tuple(float(value) for value in words[1:5])
            indent = line[: len(line) - len(line.lstrip())]
            for piece in cut(rectangle, stripes):
                output.append(indent + "RECT  " + " ".join(f"{value:.3f}" for value in piece) + " ;")
            cut_count += 1
            continue
        output.append(line)

    if cut_count == 0:
        sys.exit(f"{args.lef_in}: no {args.layer} obstruction to cut")
    open(args.lef_out, "w").write("\n".join(output))
    print(f"{args.lef_out}: {len(stripes)} {args.layer} stripes cut out of {cut_count} obstructions")


if __name__ == "__main__":
    main()
