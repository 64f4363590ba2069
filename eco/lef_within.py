#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_within.py   ECO abstract held inside the base abstract
# ----------------------------------------------------------------------
"""Exit 0 if two abstracts of one macro have the same text up to OBS and
every obstruction of the second lies inside one of the first on its layer."""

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


base_head, base_obs = split(sys.argv[1])
eco_head, eco_obs = split(sys.argv[2])
if base_head != eco_head:
    sys.exit("FAIL the abstracts differ ahead of their obstructions (pins or outline)")
for layer, rects in eco_obs.items():
    for rect in rects:
        if not any(inside(rect, outer) for outer in base_obs.get(layer, [])):
            sys.exit(f"FAIL obstruction {rect} on {layer} is outside the base abstract's")
print(f"PASS pins and outline equal, {sum(len(r) for r in eco_obs.values())} obstructions "
      f"on {len(eco_obs)} layers inside the base abstract's")
