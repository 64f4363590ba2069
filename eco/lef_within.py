#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_within.py   ECO abstract held inside the base abstract
# ----------------------------------------------------------------------
"""Exit 0 if two abstracts of one macro have the same text up to OBS and
every obstruction of the second lies inside one of the first on its layer.

Usage: lef_within.py BASE.lef ECO.lef [IMPLANT_LAYER ...]

The threshold implant layers named after the two files are placement
layers, not routing layers: the top routes nothing on them and places no
cell inside the partition's outline, so an obstruction of the second
abstract on one of them only has to lie inside the outline (SIZE). A
threshold swap or an added cell at the end of a row moves the bounding
box of the implants (run tile-b4: 36 nm further east, inside the outline).
Implant spacing across the partition edge is left to the design rule
check of the merged layout."""

import re
import sys


def split(path):
    text = open(path).read()
    head, found, rest = text.partition("\n  OBS\n")
    if not found:
        sys.exit(f"FAIL {path} has no OBS section")
    obstructions = {}
    layer = None
    for line in rest.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            if layer is None:
                sys.exit(f"FAIL {path}: RECT before any LAYER")
            obstructions[layer].append(tuple(float(value) for value in match.groups()))
        elif line.strip() not in ("", "END", "END tile_seq", "END LIBRARY") and not line.startswith("END"):
            sys.exit(f"FAIL {path}: line not understood in OBS: {line.strip()}")
    return head, obstructions


def inside(rect, outer):
    return (rect[0] >= outer[0] and rect[1] >= outer[1]
            and rect[2] <= outer[2] and rect[3] <= outer[3])


if len(sys.argv) < 3:
    sys.exit("FAIL usage: lef_within.py BASE.lef ECO.lef [IMPLANT_LAYER ...]")
implants = set(sys.argv[3:])
base_head, base_obs = split(sys.argv[1])
eco_head, eco_obs = split(sys.argv[2])
if base_head != eco_head:
    sys.exit("FAIL the abstracts differ ahead of their obstructions (pins or outline)")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", base_head, re.M)
if not size:
    sys.exit(f"FAIL {sys.argv[1]} has no SIZE line")
outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
for layer, rects in eco_obs.items():
    for rect in rects:
        if layer in implants:
            if not inside(rect, outline):
                sys.exit(f"FAIL obstruction {rect} on implant layer {layer} is outside the outline {outline}")
        elif not any(inside(rect, outer) for outer in base_obs.get(layer, [])):
            sys.exit(f"FAIL obstruction {rect} on {layer} is outside the base abstract's")
print(f"PASS pins and outline equal, {sum(len(r) for r in eco_obs.values())} obstructions "
      f"on {len(eco_obs)} layers inside the base abstract's"
      + (f" (on {', '.join(sorted(implants))}: inside the outline)" if implants else ""))
