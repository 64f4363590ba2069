# ----------------------------------------------------------------------
# kanun_seq_b.toml   sign-off configuration of the stepping B top level
# ----------------------------------------------------------------------

include = ["signoff/kanun_seq.limits.toml", "signoff/kanun_seq.sources.toml", "signoff/kanun_seq_b.layout.toml"]
design  = "designs/kanun_seq_b.json"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["build/stepb/rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/stepb/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/stepb/rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/stepb/rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/stepb/rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "tile_seq"
lef  = "build/stepb/tile_seq/views/tile_seq.lef"
gds  = "build/stepb/tile_seq/6_final.gds"
lib  = { slow = "build/stepb/tile_seq/views/tile_seq_ss.lib", typical = "build/stepb/tile_seq/views/tile_seq_tt.lib", fast = "build/stepb/tile_seq/views/tile_seq_ff.lib" }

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_17"]
reason = "lockup latch of top chain 17, inserted at placement between the last core_clk flop and the first ring_clk flop; it is transparent while core_clk is low, so the shifted bit reaches the ring flop half a cycle later whatever the skew between the two trees"

[[allow]]
what   = "constant_output"
names  = ["si_fault_code[11]"]
reason = "top bit of the fault record's kind field [11:8]; the kinds run from 0 to 5 (kanun-seq interface, section 2.6), so the bit is always 0"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "both resets are held high while the tester shifts, and their synchronizer flops have an asynchronous clear and stay out of the chains"

# Ring access, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
reason = "ring request of a core register access, into the two-stage sync_bit u_core_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.ring_ack"]
reason = "acknowledge of the access, into the two-stage sync_bit u_ring_node.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.ring_ready"]
reason = "core side ready for ring accesses, low from a core reset until the ring side has seen it, into the two-stage sync_bit u_ring_node.u_core_sync so that the ring node answers with the error flag meanwhile"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_down"]
reason = "ring side has seen the core not ready, into the two-stage sync_bit u_core_regs.u_down_sync. The core side becomes ready again only after it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.write", "u_ring_node.addr", "u_ring_node.wdata"]
reason = "access type, address and write data, which the ring node sets no later than the request and holds until it sees the synchronized acknowledge. The core registers use them only while the synchronized request is high and the acknowledge is low"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.ring_rdata"]
to     = ["u_ring_node.response_data"]
reason = "read data, loaded at the edge that raises the acknowledge and held while it is high. The ring node takes it only once the synchronized acknowledge is high"

# Scan
[[crossing]]
scheme = "other"
from   = ["u_ring_node.*"]
to     = ["scan_out[17]"]
reason = "chain 17 ends on a ring flop, chosen by placement, which drives scan_out[17]. The SDC times that port against core_clk, but it carries no data in func, and in shift both clocks come from one tester clock"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ---------------------------------------------------------------- stepping B tests
# The design file holds twelve runs at most, so the ring test and the single
# stepping B cases run here, for coverage and mutants.
[[extra_bench]]
top      = "kanun_seq_tb"
files    = ["build/stepb/tb/kanun_tb_pkg.sv",
            "build/stepb/tb/dma_source.sv",
            "build/stepb/tb/desc_loader.sv",
            "build/stepb/tb/tile_model.sv",
            "build/stepb/tb/safety_island.sv",
            "build/stepb/tb/ring_host.sv",
            "build/stepb/tb/kanun_seq_tb.sv"]
plusargs = ["+test=ring +revision=stepping_b", "+test=stepb_drop +revision=stepping_b",
            "+test=stepb_swap +revision=stepping_b", "+test=stepb_last +revision=stepping_b",
            "+test=stepb_refuse +revision=stepping_b", "+test=stepb_reset +revision=stepping_b"]
