# ----------------------------------------------------------------------
# stepb_layout.mk   stepping B partition ECO, views and top
# ----------------------------------------------------------------------

STEPB_ROOT         := $(BUILD_ROOT)/stepb
STEPB_RTL          := $(STEPB_ROOT)/rtl
ECO_DIR            := $(PROJECT_ROOT)/eco

TILE_SEQ_B_BUILD   := $(STEPB_ROOT)/tile_seq
TILE_SEQ_B_ORFS    := $(TILE_SEQ_B_BUILD)/orfs
TILE_SEQ_B_RESULTS := $(TILE_SEQ_B_ORFS)/results/$(PLATFORM)/tile_seq/base
TILE_SEQ_B_VIEWS   := $(TILE_SEQ_B_BUILD)/views
TILE_SEQ_B_THREADS := 4
TILE_SEQ_B_ROUND_THREADS := 6
TILE_SEQ_B_RTL      = $(sort $(wildcard $(STEPB_RTL)/tile_seq/*.v)) $(sort $(wildcard $(STEPB_RTL)/common/*.v)) \
                      $(wildcard $(STEPB_RTL)/common/*.vh)
TILE_SEQ_B_INPUTS   = $(STAGE_SCRIPTS) $(TILE_SEQ_B_BUILD)/platform.txt $(TILE_SEQ_DIR)/settings.tcl \
                      $(TILE_SEQ_DIR)/func.sdc

KANUN_SEQ_B_BUILD   := $(STEPB_ROOT)/kanun_seq
KANUN_SEQ_B_ORFS    := $(KANUN_SEQ_B_BUILD)/orfs
KANUN_SEQ_B_RESULTS := $(KANUN_SEQ_B_ORFS)/results/$(PLATFORM)/kanun_seq/base
KANUN_SEQ_B_TOP     := $(BUILD_ROOT)/kanun_seq

# stepb_stage LEVEL BUILD THREADS SCRIPT runs a Tcl stage on a stepping B folder
stepb_stage = env LEVEL=$(1) NUM_CORES=$(3) \
	FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(2) PROJECT_ROOT=$(PROJECT_ROOT) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(OPENROAD_EXE) -no_init -no_splash -exit -threads $(3) $(4)

.PHONY: tile_seq_b tile_seq_b-synth tile_seq_b-platform tile_seq_b-views tile_seq_b-frozen tile_seq_b-scan
.PHONY: kanun_seq_b kanun_seq_b-frozen

# ---------------------------------------------------------------- synthesis
# The base partition's ORFS settings, with the patched RTL in place of rtl/.
# The refusal is kept as a module of its own: ABC maps each kept module as
# one network, and any new cell in the read check remapped its CRC logic,
# which the equivalence check then could not decide.
TILE_SEQ_B_KEEP_MODULES := tile_sequencer tile_lockstep_cmp tile_read_check tile_read_refusal

tile_seq_b-synth: stepb-sources
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/1_synth.v -l $(TILE_SEQ_B_BUILD)/logs/1_synth.log \
	  -i "$(TILE_SEQ_B_RTL) $(TILE_SEQ_DIR)/config.mk $(TILE_SEQ_DIR)/func.sdc $(SYNTH_SCRIPT) $(FLOW_DIR)/common.mk" -- \
	  sh -c "$(call orfs_make,tile_seq,$(TILE_SEQ_B_THREADS),clean_synth synth,WORK_HOME=$(TILE_SEQ_B_ORFS) \
	      VERILOG_FILES='$(filter %.v,$(TILE_SEQ_B_RTL))' VERILOG_INCLUDE_DIRS=$(STEPB_RTL)/common \
	      'SYNTH_KEEP_MODULES=$(TILE_SEQ_B_KEEP_MODULES)') && \
	    cp $(TILE_SEQ_B_RESULTS)/1_2_yosys.v $(TILE_SEQ_B_BUILD)/1_synth.v && \
	    mkdir -p $(TILE_SEQ_B_BUILD)/reports && \
	    cp $(TILE_SEQ_B_ORFS)/reports/$(PLATFORM)/tile_seq/base/synth_stat.txt $(TILE_SEQ_B_BUILD)/reports/"

tile_seq_b-platform: tile_seq-platform
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/platform.txt -i "$(TILE_SEQ_BUILD)/platform.txt" -- \
	  cp $(TILE_SEQ_BUILD)/platform.txt $(TILE_SEQ_B_BUILD)/platform.txt

# ---------------------------------------------------------------- ECO
# The patch starts from the base partition's final database. It is followed
# by two of the base flow's ECO rounds (slew and hold on the extraction of
# the stage before) and a final stage with threshold swaps for
# setup. The first round's own route took the scan enable net net1913 from
# 310 to 321 ps at FF (run tile-b4), so a second round repairs it on the
# first round's extraction. As in the base flow, the nets at the second
# round's markers are then routed again from fresh guides: its incremental
# guides took bank_b_data[25] and [61] across the data macro of bank B,
# shorted to its supply pins on M4 (run tile-b5). A last repair on the
# extraction of that reroute gives each fence's loads of a net near the slew
# limit a buffer of their own (round two's buffer on the scan enable net
# served two fences, joined neither and was placed 12 um from its loads).
TILE_SEQ_B_ECO_INPUTS = $(TILE_SEQ_B_INPUTS) $(ECO_DIR)/census.tcl

tile_seq_b: tile_seq_b-synth tile_seq_b-platform tile_seq-final
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_patch.odb -l $(TILE_SEQ_B_BUILD)/logs/5_patch.log \
	  -i "$(TILE_SEQ_BUILD)/6_final.odb $(TILE_SEQ_BUILD)/1_synth.v $(TILE_SEQ_BUILD)/scan_chains.txt \
	      $(TILE_SEQ_B_BUILD)/1_synth.v $(TILE_SEQ_B_ECO_INPUTS) $(ECO_DIR)/tile_seq_b.tcl $(ECO_DIR)/netlist_diff.tcl" -- \
	  env BASE_DIR=$(TILE_SEQ_BUILD) \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(ECO_DIR)/tile_seq_b.tcl)
	@cat $(TILE_SEQ_B_BUILD)/reports/patch_count.txt | sed -n '1,5p'
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_eco_b.odb -l $(TILE_SEQ_B_BUILD)/logs/5_eco_b.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_patch.odb $(TILE_SEQ_B_BUILD)/5_patch.spef $(TILE_SEQ_B_ECO_INPUTS) \
	      $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/report_stage.tcl" -- \
	  env ECO_SOURCE=5_patch ECO_TARGET=5_eco_b ECO_LOG=$(TILE_SEQ_B_BUILD)/logs/5_eco_b.log \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(FLOW_DIR)/scripts/eco.tcl)
	@$(call drc_carry,$(TILE_SEQ_B_BUILD),5_patch,5_eco_b,patch)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_eco_b.spef -l $(TILE_SEQ_B_BUILD)/logs/5_eco_b_spef.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_eco_b.odb $(TILE_SEQ_B_ECO_INPUTS) $(FLOW_DIR)/scripts/extract.tcl" -- \
	  env DATABASE=5_eco_b \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_ROUND_THREADS),$(FLOW_DIR)/scripts/extract.tcl)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_eco_b2.odb -l $(TILE_SEQ_B_BUILD)/logs/5_eco_b2.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_eco_b.odb $(TILE_SEQ_B_BUILD)/5_eco_b.spef $(TILE_SEQ_B_ECO_INPUTS) \
	      $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/report_stage.tcl" -- \
	  env ECO_SOURCE=5_eco_b ECO_TARGET=5_eco_b2 ECO_LOG=$(TILE_SEQ_B_BUILD)/logs/5_eco_b2.log \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_ROUND_THREADS),$(FLOW_DIR)/scripts/eco.tcl)
	@$(call drc_carry,$(TILE_SEQ_B_BUILD),5_eco_b,5_eco_b2,5_eco_b)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_clean_b.odb -l $(TILE_SEQ_B_BUILD)/logs/5_clean_b.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_eco_b2.odb $(TILE_SEQ_B_BUILD)/reports/5_eco_b2_drc.rpt $(TILE_SEQ_B_ECO_INPUTS) \
	      $(FLOW_DIR)/scripts/reroute.tcl" -- \
	  sh -c "rm -f $(TILE_SEQ_B_BUILD)/reports/5_clean_b_drc.rpt && env REROUTE_SOURCE=5_eco_b2 REROUTE_TARGET=5_clean_b \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_ROUND_THREADS),$(FLOW_DIR)/scripts/reroute.tcl)"
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_clean_b.spef -l $(TILE_SEQ_B_BUILD)/logs/5_clean_b_spef.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_clean_b.odb $(TILE_SEQ_B_ECO_INPUTS) $(FLOW_DIR)/scripts/extract.tcl" -- \
	  env DATABASE=5_clean_b \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_ROUND_THREADS),$(FLOW_DIR)/scripts/extract.tcl)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/5_slew_b.odb -l $(TILE_SEQ_B_BUILD)/logs/5_slew_b.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_clean_b.odb $(TILE_SEQ_B_BUILD)/5_clean_b.spef $(TILE_SEQ_B_ECO_INPUTS) \
	      $(ECO_DIR)/tile_seq_b_slew.tcl" -- \
	  env SLEW_SOURCE=5_clean_b SLEW_TARGET=5_slew_b SLEW_LOG=$(TILE_SEQ_B_BUILD)/logs/5_slew_b.log \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_ROUND_THREADS),$(ECO_DIR)/tile_seq_b_slew.tcl)
	@sed -n '1,12p' $(TILE_SEQ_B_BUILD)/reports/5_slew_b.txt
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/6_final.spef -l $(TILE_SEQ_B_BUILD)/logs/6_final.log \
	  -i "$(TILE_SEQ_B_BUILD)/5_slew_b.odb $(TILE_SEQ_B_BUILD)/reports/base_census.txt $(TILE_SEQ_B_ECO_INPUTS) \
	      $(ECO_DIR)/tile_seq_b_final.tcl $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(ECO_DIR)/tile_seq_b_final.tcl)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/6_final.odb -l $(TILE_SEQ_B_BUILD)/logs/6_swap.log \
	  -i "$(TILE_SEQ_B_BUILD)/6_routed.odb $(TILE_SEQ_B_BUILD)/reports/vt_swaps.txt $(TILE_SEQ_B_ECO_INPUTS) \
	      $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  env VT_SWAP_APPLY=1 \
	    $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(FLOW_DIR)/scripts/vt_swap.tcl)
	@$(STAGE) -o $(TILE_SEQ_B_BUILD)/6_final.gds -l $(TILE_SEQ_B_BUILD)/logs/6_gds.log \
	  -i "$(TILE_SEQ_B_BUILD)/6_final.odb $(TILE_SEQ_DIR)/config.mk $(FLOW_DIR)/common.mk" -- \
	  sh -c "mkdir -p $(TILE_SEQ_B_RESULTS) && cp $(TILE_SEQ_B_BUILD)/6_final.def $(TILE_SEQ_B_RESULTS)/ && \
	    $(call orfs_make,tile_seq,1,do-gds,WORK_HOME=$(TILE_SEQ_B_ORFS) GDS_ALLOW_EMPTY='fake.*') && \
	    cp $(TILE_SEQ_B_RESULTS)/6_final.gds $(TILE_SEQ_B_BUILD)/6_final.gds"
	@cat $(TILE_SEQ_B_BUILD)/reports/eco_count.txt | sed -n '1,6p'

# ---------------------------------------------------------------- views
# One openroad run a corner, slow first, since it also writes the LEF.
# Pins and outline are frozen. The bloated obstructions follow the outermost
# shapes, and after the ECO they ended up to 0.1 um further in (run tile-b3). Where the ECO's obstructions lie inside the
# base's, the base abstract stands for both revisions, so that the top of
# stepping B keeps the abstract it was routed on. On the threshold implant
# layers, which the top neither routes nor places on inside the outline, the
# ECO's obstructions need only lie inside the outline (run tile-b4's swaps
# moved the implants' box 36 nm east).
TILE_SEQ_IMPLANT_LAYERS := LVTN LVTP RVTN RVTP SLVTN SLVTP
tile_seq_b-views: tile_seq_b tile_seq-views
	@for corner in ss ff tt; do \
	  $(STAGE) -o $(TILE_SEQ_B_VIEWS)/tile_seq_$$corner.lib -l $(TILE_SEQ_B_BUILD)/logs/views_$$corner.log \
	    -i "$(TILE_SEQ_B_BUILD)/6_final.odb $(TILE_SEQ_B_BUILD)/6_final.spef $(TILE_SEQ_B_INPUTS) \
	        $(TILE_SEQ_DIR)/views.tcl" -s $$corner -- \
	    env VIEW_CORNER=$$corner \
	      $(call stepb_stage,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(TILE_SEQ_DIR)/views.tcl) || exit 1; \
	done
	@if cmp -s $(TILE_SEQ_VIEWS)/tile_seq.lef $(TILE_SEQ_B_VIEWS)/tile_seq.lef; then \
	  echo "tile_seq.lef equals the base partition's"; \
	else \
	  python3 $(ECO_DIR)/lef_within.py $(TILE_SEQ_VIEWS)/tile_seq.lef $(TILE_SEQ_B_VIEWS)/tile_seq.lef \
	    $(TILE_SEQ_IMPLANT_LAYERS) && \
	  mv $(TILE_SEQ_B_VIEWS)/tile_seq.lef $(TILE_SEQ_B_VIEWS)/tile_seq_eco.lef && \
	  cp $(TILE_SEQ_VIEWS)/tile_seq.lef $(TILE_SEQ_B_VIEWS)/tile_seq.lef && \
	  echo "tile_seq.lef is the base partition's, which holds the ECO's own (tile_seq_eco.lef)"; \
	fi

# ---------------------------------------------------------------- own checks
# What [frozen] of the sign-off does not hold: macros and the supply grid,
# compared between the base database and the ECO's
tile_seq_b-frozen: tile_seq_b
	@mkdir -p $(TILE_SEQ_B_BUILD)/frozen
	@env DATABASE=$(TILE_SEQ_BUILD)/6_final.odb LAYOUT_PRINT=$(TILE_SEQ_B_BUILD)/frozen/base.txt \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $(ECO_DIR)/layout_print.tcl \
	  > $(TILE_SEQ_B_BUILD)/frozen/base.log 2>&1 || { tail -3 $(TILE_SEQ_B_BUILD)/frozen/base.log; exit 1; }
	@env DATABASE=$(TILE_SEQ_B_BUILD)/6_final.odb LAYOUT_PRINT=$(TILE_SEQ_B_BUILD)/frozen/eco.txt \
	  LAYOUT_REFERENCE=$(TILE_SEQ_B_BUILD)/frozen/base.txt \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $(ECO_DIR)/layout_print.tcl \
	  > $(TILE_SEQ_B_BUILD)/frozen/eco.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|  )" $(TILE_SEQ_B_BUILD)/frozen/eco.log; exit $$status

# Shift through the four chains of the ECO's netlist, new flip-flops included
tile_seq_b-scan: tile_seq_b
	BUILD_ROOT=$(STEPB_ROOT) SCAN_STAGE=6_final bash tests/scan/run.sh tile_seq

# ---------------------------------------------------------------- top
# The base top, routed on the base partition's views, is taken as it is:
# the partition keeps its LEF, and the top's RTL and the partition's ports
# are the same in both revisions. It is timed again with the stepping B
# partition's models, and its GDS is merged with the stepping B partition's.
KANUN_SEQ_B_LEFS = $(shell sed -n 's/^ADDITIONAL_LEFS: *//p' $(KANUN_SEQ_B_TOP)/platform.txt) \
                   $(TILE_SEQ_B_VIEWS)/tile_seq.lef

kanun_seq_b: tile_seq_b-views
	@$(STAGE) -o $(KANUN_SEQ_B_BUILD)/1_synth.v \
	  -i "$(KANUN_SEQ_B_TOP)/1_synth.v $(KANUN_SEQ_RTL) $(PROJECT_ROOT)/rtl/tile_seq/tile_seq.v \
	      $(wildcard $(STEPB_RTL)/kanun_seq/*.v) $(STEPB_RTL)/tile_seq/tile_seq.v" -- \
	  sh -c "diff -r $(PROJECT_ROOT)/rtl/kanun_seq $(STEPB_RTL)/kanun_seq && \
	    diff $(PROJECT_ROOT)/rtl/tile_seq/tile_seq.v $(STEPB_RTL)/tile_seq/tile_seq.v && \
	    cp $(KANUN_SEQ_B_TOP)/1_synth.v $(KANUN_SEQ_B_BUILD)/1_synth.v"
	@$(STAGE) -o $(KANUN_SEQ_B_BUILD)/6_final.odb \
	  -i "$(KANUN_SEQ_B_TOP)/6_final.odb $(KANUN_SEQ_B_TOP)/6_final.def $(KANUN_SEQ_B_TOP)/6_final.v \
	      $(KANUN_SEQ_B_TOP)/6_final.spef $(KANUN_SEQ_B_TOP)/platform.txt" -- \
	  sh -c "cp $(KANUN_SEQ_B_TOP)/6_final.def $(KANUN_SEQ_B_TOP)/6_final.v $(KANUN_SEQ_B_TOP)/6_final.spef \
	      $(KANUN_SEQ_B_TOP)/platform.txt $(KANUN_SEQ_B_BUILD)/ && \
	    cp $(KANUN_SEQ_B_TOP)/6_final.odb $(KANUN_SEQ_B_BUILD)/6_final.odb"
	@$(STAGE) -o $(KANUN_SEQ_B_BUILD)/reports/final_stepb.txt -l $(KANUN_SEQ_B_BUILD)/logs/final_stepb.log \
	  -i "$(KANUN_SEQ_B_BUILD)/6_final.odb $(KANUN_SEQ_B_BUILD)/6_final.spef $(STAGE_SCRIPTS) \
	      $(KANUN_SEQ_DIR)/settings.tcl $(KANUN_SEQ_DIR)/func.sdc $(FLOW_DIR)/scripts/report_stage.tcl \
	      $(TILE_SEQ_B_VIEWS)/tile_seq_ss.lib $(TILE_SEQ_B_VIEWS)/tile_seq_ff.lib $(ECO_DIR)/kanun_seq_b.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_B_VIEWS) \
	    $(call stepb_stage,kanun_seq,$(KANUN_SEQ_B_BUILD),$(TILE_SEQ_B_THREADS),$(ECO_DIR)/kanun_seq_b.tcl)
	@$(STAGE) -o $(KANUN_SEQ_B_BUILD)/6_final.gds -l $(KANUN_SEQ_B_BUILD)/logs/6_gds.log \
	  -i "$(KANUN_SEQ_B_BUILD)/6_final.def $(KANUN_SEQ_B_TOP)/platform.txt $(TILE_SEQ_B_VIEWS)/tile_seq.lef \
	      $(TILE_SEQ_B_BUILD)/6_final.gds $(KANUN_SEQ_DIR)/config.mk $(FLOW_DIR)/common.mk" -- \
	  sh -c "mkdir -p $(KANUN_SEQ_B_RESULTS) $(KANUN_SEQ_B_ORFS)/logs/$(PLATFORM)/kanun_seq/base && cp $(KANUN_SEQ_B_BUILD)/6_final.def $(KANUN_SEQ_B_RESULTS)/ && \
	    $(call orfs_make,kanun_seq,1,do-gds,WORK_HOME=$(KANUN_SEQ_B_ORFS) GDS_ALLOW_EMPTY='fake.*' \
	      ADDITIONAL_LEFS='$(KANUN_SEQ_B_LEFS)' ADDITIONAL_GDS='$(TILE_SEQ_B_BUILD)/6_final.gds') && \
	    cp $(KANUN_SEQ_B_RESULTS)/6_final.gds $(KANUN_SEQ_B_BUILD)/6_final.gds"
	@sed -n '1,8p' $(KANUN_SEQ_B_BUILD)/reports/final_stepb.txt

# The sign-off's frozen check compares the stepping B top with the base
# top's DEF. The database itself is also compared byte for byte.
KANUN_SEQ_B_START ?= $(KANUN_SEQ_B_TOP)/6_final.odb

kanun_seq_b-frozen: kanun_seq_b
	@if cmp $(KANUN_SEQ_B_START) $(KANUN_SEQ_B_BUILD)/6_final.odb; then \
	  echo "PASS the stepping B top's database is the base top's, byte for byte"; \
	else \
	  echo "FAIL the stepping B top's database differs from $(KANUN_SEQ_B_START)"; exit 1; \
	fi
