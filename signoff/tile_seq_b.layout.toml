# ----------------------------------------------------------------------
# tile_seq_b.layout.toml   layout of the stepping B partition ECO
# ----------------------------------------------------------------------

# make tile_seq_b writes these, from the base partition's final database
[files]
synth = "build/stepb/tile_seq/1_synth.v"
odb   = "build/stepb/tile_seq/6_final.odb"
gds   = "build/stepb/tile_seq/6_final.gds"

# ---------------------------------------------------------------- frozen
# Macros and the supply grid are held by make tile_seq_b-frozen, which
# compares their shapes and places with the start database.
[frozen]
start  = "build/tile_seq/6_final.odb"
keep   = ["pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_read_check/u_refusal/*"]
reason = "the six flip-flops that stepping B adds in the read check's refusal module (its bank pipeline of four stages and one refusal bit per bank) are new sinks on existing leaves of the port's clock tree"

# ---------------------------------------------------------------- size of the ECO
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
