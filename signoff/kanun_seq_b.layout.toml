# ----------------------------------------------------------------------
# kanun_seq_b.layout.toml   layout of the stepping B top level
# ----------------------------------------------------------------------

# make kanun_seq_b writes these: the base top's database and netlist, and
# its GDS merged with the stepping B partition's
[files]
synth = "build/stepb/kanun_seq/1_synth.v"
odb   = "build/stepb/kanun_seq/6_final.odb"
gds   = "build/stepb/kanun_seq/6_final.gds"

# ---------------------------------------------------------------- frozen
# The partition keeps its pins and outline, so the top is not touched at
# all: every cell, connection, place and wire is the base top's. The start
# is the base top's DEF, which its final stage writes with the database,
# since the check refuses a start that is the final layout's own file.
[frozen]
start  = "build/kanun_seq/6_final.def"
keep   = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

# ---------------------------------------------------------------- size of the change
[[goal]]
figure = "top_cells_changed"
value  = "cells_added + cells_moved + cells_removed + cells_resized"
max    = 0
