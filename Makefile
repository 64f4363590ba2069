# ----------------------------------------------------------------------
# Makefile   kanun-seq build, checks and sign-off
# ----------------------------------------------------------------------

# signoff builds its simulators with make. Under make -j the project's job
# server would reach those builds through MAKEFLAGS, and their jobs would
# hold the slots that the flow's stages wait for.
SIGNOFF       ?= env -u MAKEFLAGS -u MFLAGS signoff

include flow/flow.mk
include flow/kanun_seq/rules.mk
include flow/kanun_seq/route.mk
include flow/kanun_seq/checks.mk
include eco/stepb.mk
include eco/stepb_layout.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff

include flow/signoff.mk

.PHONY: all model bench mutants xcheck poweron scan scan-ci copies early ci

all: tile_seq-place kanun_seq-place

# ---------------------------------------------------------------- protocol models
# Outside CI: needs the rumur package
model:
	bash model/murphi/run_models.sh

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run signoff/tile_seq.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/tile_seq-bench
	$(SIGNOFF) run signoff/kanun_seq.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/kanun_seq-bench

mutants:
	$(SIGNOFF) run signoff/tile_seq.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out $(SIGNOFF_OUT)/tile_seq-mutants
	$(SIGNOFF) run signoff/kanun_seq.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out $(SIGNOFF_OUT)/kanun_seq-mutants

# Four-state check that no control output is unknown after reset
xcheck:
	bash tests/xcheck/run.sh

# The top's bench from random power-on states, where a register that reset
# leaves alone can set the lockstep copies apart
poweron:
	bash tests/poweron/run.sh

# Shift through every scan chain of the placed databases, both levels
scan:
	bash tests/scan/run.sh

# Each lockstep copy keeps its own registers in the synthesized netlists
copies: tile_seq-synth tile_seq-platform kanun_seq-synth kanun_seq-platform kanun_seq-views
	@$(call run_check,tile_seq,4,check_copies.tcl,check_copies,COPIES="u_seq_a u_seq_b")
	@$(call run_check,kanun_seq,4,check_copies.tcl,check_copies,COPIES="u_disp_a u_disp_b" BLOCK_LEFS=$(BUILD_ROOT)/tile_seq/views_placed/tile_seq.lef)

# ---------------------------------------------------------------- constraints before routing
early: tile_seq-place kanun_seq-synth
	$(SIGNOFF) run signoff/tile_seq.toml -j $(SIGNOFF_CORES) --early build/tile_seq/4_place.odb --out $(SIGNOFF_OUT)/tile_seq-early
	$(SIGNOFF) run signoff/kanun_seq.toml -j $(SIGNOFF_CORES) --early build/kanun_seq/1_synth.v --out $(SIGNOFF_OUT)/kanun_seq-early

# ---------------------------------------------------------------- continuous integration
# The partition's chains in CI; the top's need its placed database
scan-ci: tile_seq-place
	bash tests/scan/run.sh tile_seq

ci: bench mutants xcheck poweron tile_seq-ci copies scan-ci early
