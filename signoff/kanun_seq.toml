# ----------------------------------------------------------------------
# kanun_seq.toml   sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/kanun_seq.limits.toml", "signoff/kanun_seq.sources.toml"]
design  = "designs/kanun_seq.json"

[files]
synth = "build/kanun_seq/1_synth.v"
odb   = "build/kanun_seq/6_final.odb"
gds   = "build/kanun_seq/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "tile_seq"
lef  = "build/tile_seq/views/tile_seq.lef"
gds  = "build/tile_seq/6_final.gds"
lib  = { slow = "build/tile_seq/views/tile_seq_ss.lib", typical = "build/tile_seq/views/tile_seq_tt.lib", fast = "build/tile_seq/views/tile_seq_ff.lib" }

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/kanun_seq/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kanun_seq/shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Budgets that the specification sets beyond the locked ones
[[timing.port]]
name      = ["dma_ready"]
modes     = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["desc_ready"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The shift constraints keep the functional budgets on the functional ports
[[timing.port]]
name     = ["dma_*"]
modes    = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name      = ["dma_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = ["desc_*"]
modes    = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = ["desc_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["tile*_cmd_*", "tile*_rd_*"]
modes     = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = ["tile*_credit*"]
modes    = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["si_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.675]

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
