# ----------------------------------------------------------------------
# flow.mk   make targets of the implementation flow
# ----------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ---------------------------------------------------------------- ECO rounds
# Kept out of common.mk, which every stage hashes as an input.
# eco_round LEVEL THREADS SOURCE TARGET INPUTS ENV extracts SOURCE and repairs it into TARGET
eco_round = $(STAGE) -o $(BUILD_ROOT)/$(1)/$(3).spef -l $(BUILD_ROOT)/$(1)/logs/$(3)_spef.log \
	  -i "$(BUILD_ROOT)/$(1)/$(3).odb $(5) $(FLOW_DIR)/scripts/extract.tcl" -- \
	  env DATABASE=$(3) $(call openroad_stage,$(1),$(2),$(FLOW_DIR)/scripts/extract.tcl) && \
	$(STAGE) -o $(BUILD_ROOT)/$(1)/$(4).odb -l $(BUILD_ROOT)/$(1)/logs/$(4).log \
	  -i "$(BUILD_ROOT)/$(1)/$(3).odb $(BUILD_ROOT)/$(1)/$(3).spef $(5) $(FLOW_DIR)/scripts/eco.tcl \
	      $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/fence_buffers.tcl" -s "$(6)" -- \
	  env ECO_SOURCE=$(3) ECO_TARGET=$(4) ECO_LOG=$(BUILD_ROOT)/$(1)/logs/$(4).log $(6) \
	    $(call openroad_stage,$(1),$(2),$(FLOW_DIR)/scripts/eco.tcl) && \
	$(call drc_carry,$(BUILD_ROOT)/$(1),$(3),$(4),$(if $(filter 5_route,$(3)),route,$(3)))

# A round that changes no net copies its source and routes nothing, so it
# writes no marker report: the source's markers stand for it. The fourth
# round of the partition changed none in build g1, and the reroute stage
# then stopped on the missing report.
drc_carry = { [ -f $(1)/reports/$(3)_drc.rpt ] || \
	  { cmp -s $(1)/$(2).odb $(1)/$(3).odb && cp $(1)/reports/$(4)_drc.rpt $(1)/reports/$(3)_drc.rpt; }; }

# ---------------------------------------------------------------- tile_seq
TILE_SEQ_DIR     := $(FLOW_DIR)/tile_seq
TILE_SEQ_BUILD   := $(BUILD_ROOT)/tile_seq
TILE_SEQ_THREADS := 8
TILE_SEQ_RTL      = $(wildcard $(PROJECT_ROOT)/rtl/tile_seq/*.v) $(RTL_COMMON) $(RTL_HEADERS)
TILE_SEQ_INPUTS   = $(call stage_inputs,tile_seq)
TILE_SEQ_REPAIR_SCRIPTS = $(FLOW_DIR)/scripts/row_crossings.tcl $(FLOW_DIR)/scripts/fence_buffers.tcl \
                          $(FLOW_DIR)/scripts/report_stage.tcl

# The RTL's own WINDOW_DEPTH holds unless one is given on the command line.
WINDOW_DEPTH     ?=

.PHONY: tile_seq-synth tile_seq-platform tile_seq-floorplan tile_seq-pdn
.PHONY: tile_seq-place tile_seq-checks tile_seq-ci tile_seq-picture
.PHONY: tile_seq-cts tile_seq-grt tile_seq-route tile_seq-eco tile_seq-final tile_seq-views tile_seq-route-picture
.PHONY: tile_seq-floorplan-picture

tile_seq-synth:
	@$(STAGE) -o $(TILE_SEQ_BUILD)/1_synth.v -l $(TILE_SEQ_BUILD)/logs/1_synth.log \
	  -i "$(TILE_SEQ_RTL) $(TILE_SEQ_DIR)/config.mk $(TILE_SEQ_DIR)/func.sdc $(SYNTH_SCRIPT) $(FLOW_DIR)/common.mk" \
	  -s "WINDOW_DEPTH=$(WINDOW_DEPTH)" -- \
	  $(call orfs_synth,tile_seq,$(TILE_SEQ_THREADS),$(if $(WINDOW_DEPTH),WINDOW_DEPTH=$(WINDOW_DEPTH)))

tile_seq-platform:
	@$(STAGE) -o $(TILE_SEQ_BUILD)/platform.txt \
	  -i "$(TILE_SEQ_DIR)/config.mk $(FLOW_DIR)/common.mk" -- \
	  $(call orfs_platform,tile_seq)

tile_seq-floorplan: tile_seq-synth tile_seq-platform
	@$(STAGE) -o $(TILE_SEQ_BUILD)/2_floorplan.odb -l $(TILE_SEQ_BUILD)/logs/2_floorplan.log \
	  -i "$(TILE_SEQ_BUILD)/1_synth.v $(TILE_SEQ_INPUTS) \
	      $(TILE_SEQ_DIR)/floorplan.tcl $(FLOW_DIR)/scripts/scan_swap.tcl" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/floorplan.tcl)

tile_seq-pdn: tile_seq-floorplan
	@$(STAGE) -o $(TILE_SEQ_BUILD)/3_pdn.odb -l $(TILE_SEQ_BUILD)/logs/3_pdn.log \
	  -i "$(TILE_SEQ_BUILD)/2_floorplan.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/pdn.tcl" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/pdn.tcl)

tile_seq-place: tile_seq-pdn
	@$(STAGE) -o $(TILE_SEQ_BUILD)/4_place.odb -l $(TILE_SEQ_BUILD)/logs/4_place.log \
	  -i "$(TILE_SEQ_BUILD)/3_pdn.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/place.tcl $(TILE_SEQ_DIR)/func.sdc \
	      $(FLOW_DIR)/scripts/blockage_fill.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
	      $(FLOW_DIR)/scripts/row_crossings.tcl $(FLOW_DIR)/scripts/fence_buffers.tcl \
	      $(FLOW_DIR)/scripts/report_place.tcl" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/place.tcl)

tile_seq-cts: tile_seq-place
	@$(STAGE) -o $(TILE_SEQ_BUILD)/5_cts.odb -l $(TILE_SEQ_BUILD)/logs/5_cts.log \
	  -i "$(TILE_SEQ_BUILD)/4_place.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/cts.tcl $(TILE_SEQ_DIR)/func.sdc \
	      $(TILE_SEQ_REPAIR_SCRIPTS)" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/cts.tcl)

tile_seq-grt: tile_seq-cts
	@$(STAGE) -o $(TILE_SEQ_BUILD)/5_grt.odb -l $(TILE_SEQ_BUILD)/logs/5_grt.log \
	  -i "$(TILE_SEQ_BUILD)/5_cts.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/grt.tcl $(TILE_SEQ_DIR)/func.sdc \
	      $(TILE_SEQ_REPAIR_SCRIPTS)" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/grt.tcl)

tile_seq-route: tile_seq-grt
	@$(STAGE) -o $(TILE_SEQ_BUILD)/5_route.odb -l $(TILE_SEQ_BUILD)/logs/5_route.log \
	  -i "$(TILE_SEQ_BUILD)/5_grt.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/route.tcl" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/route.tcl)

# Four ECO rounds, each on the extraction of the database before it. A
# round times the nets that its own buffers create without wire; the next
# round sees them extracted. After two rounds one repair buffer's net was
# left at 499 ps once routed (run tile-e8, 37 pins), and after three the
# long-net buffers of the third (run tile-e11, 2 pins), so later rounds
# repair what the one before created. A length bound of 40 um (ECO_MAX_WIRE)
# changed 3,123 nets and the reroute did not converge (run tile-e9), and
# repeater chains (ECO_LONG_NET_SEGMENT) left 16 shorts across a tag macro
# (run tile-e13), so the partition sets neither. The nets that the last
# round leaves with markers are routed once more from new guides. A long net
# whose straight line crosses the macro row gets its buffer half way along
# the L-shaped path around the row (ECO_LONG_NET_MIDWAY, the least distance
# in um), since a buffer at a single load left the west port nets at 419 ps
# (run tile-e14).
TILE_SEQ_ECO_ENV := ECO_LONG_NET_MIDWAY=60

tile_seq-eco: tile_seq-route
	@$(call eco_round,tile_seq,$(TILE_SEQ_THREADS),5_route,5_eco1,$(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/func.sdc,$(TILE_SEQ_ECO_ENV))
	@$(call eco_round,tile_seq,$(TILE_SEQ_THREADS),5_eco1,5_eco2,$(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/func.sdc,$(TILE_SEQ_ECO_ENV))
	@$(call eco_round,tile_seq,$(TILE_SEQ_THREADS),5_eco2,5_eco3,$(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/func.sdc,$(TILE_SEQ_ECO_ENV))
	@$(call eco_round,tile_seq,$(TILE_SEQ_THREADS),5_eco3,5_eco,$(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/func.sdc,$(TILE_SEQ_ECO_ENV))
	@$(STAGE) -o $(TILE_SEQ_BUILD)/5_clean.odb -l $(TILE_SEQ_BUILD)/logs/5_clean.log \
	  -i "$(TILE_SEQ_BUILD)/5_eco.odb $(TILE_SEQ_BUILD)/reports/5_eco_drc.rpt $(TILE_SEQ_INPUTS) \
	      $(FLOW_DIR)/scripts/reroute.tcl" -- \
	  sh -c "rm -f $(TILE_SEQ_BUILD)/reports/5_clean_drc.rpt && env REROUTE_SOURCE=5_eco REROUTE_TARGET=5_clean \
	    $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(FLOW_DIR)/scripts/reroute.tcl)"

# The DEF is streamed by ORFS with the platform's layer map. The fakeregfile
# has no layout, so it stays an empty black box, as the SRAMs do.
TILE_SEQ_RESULTS := $(TILE_SEQ_BUILD)/orfs/results/$(PLATFORM)/tile_seq/base

tile_seq-final: tile_seq-eco
	@$(STAGE) -o $(TILE_SEQ_BUILD)/6_final.spef -l $(TILE_SEQ_BUILD)/logs/6_final.log \
	  -i "$(TILE_SEQ_BUILD)/5_clean.odb $(TILE_SEQ_INPUTS) $(TILE_SEQ_DIR)/final.tcl $(TILE_SEQ_DIR)/func.sdc \
	      $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/final.tcl)
	@$(STAGE) -o $(TILE_SEQ_BUILD)/6_final.odb -l $(TILE_SEQ_BUILD)/logs/6_swap.log \
	  -i "$(TILE_SEQ_BUILD)/6_routed.odb $(TILE_SEQ_BUILD)/reports/vt_swaps.txt $(TILE_SEQ_INPUTS) \
	      $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  env VT_SWAP_APPLY=1 $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(FLOW_DIR)/scripts/vt_swap.tcl)
	@$(STAGE) -o $(TILE_SEQ_BUILD)/6_final.gds -l $(TILE_SEQ_BUILD)/logs/6_gds.log \
	  -i "$(TILE_SEQ_BUILD)/6_final.odb $(TILE_SEQ_DIR)/config.mk $(FLOW_DIR)/common.mk" -- \
	  sh -c "mkdir -p $(TILE_SEQ_RESULTS) && cp $(TILE_SEQ_BUILD)/6_final.def $(TILE_SEQ_RESULTS)/ && \
	    $(call orfs_make,tile_seq,1,do-gds,GDS_ALLOW_EMPTY='fake.*') && \
	    cp $(TILE_SEQ_RESULTS)/6_final.gds $(TILE_SEQ_BUILD)/6_final.gds"

# One openroad session a corner, slow first, since it also writes the LEF
TILE_SEQ_VIEWS := $(TILE_SEQ_BUILD)/views

tile_seq-views: tile_seq-final
	@for corner in ss ff tt; do \
	  $(STAGE) -o $(TILE_SEQ_VIEWS)/tile_seq_$$corner.lib -l $(TILE_SEQ_BUILD)/logs/views_$$corner.log \
	    -i "$(TILE_SEQ_BUILD)/6_final.odb $(TILE_SEQ_BUILD)/6_final.spef $(TILE_SEQ_INPUTS) \
	        $(TILE_SEQ_DIR)/views.tcl $(TILE_SEQ_DIR)/func.sdc" -s $$corner -- \
	    env VIEW_CORNER=$$corner $(call openroad_stage,tile_seq,$(TILE_SEQ_THREADS),$(TILE_SEQ_DIR)/views.tcl) || exit 1; \
	done

tile_seq-checks: tile_seq-place
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_constraints.tcl,check_func,SDC=$(TILE_SEQ_DIR)/func.sdc)
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_constraints.tcl,check_shift,SDC=$(TILE_SEQ_DIR)/shift.sdc)
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_partition.tcl,check_partition)
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_copies.tcl,check_copies,COPIES="u_seq_a u_seq_b")

tile_seq-ci: tile_seq-checks

tile_seq-picture: tile_seq-place
	DATABASE=$(TILE_SEQ_BUILD)/4_place.odb PICTURE=$(TILE_SEQ_BUILD)/tile_seq_place.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(TILE_SEQ_BUILD)/logs/picture.log 2>&1

tile_seq-route-picture: tile_seq-final
	DATABASE=$(TILE_SEQ_BUILD)/6_final.odb PICTURE=$(TILE_SEQ_BUILD)/tile_seq_route.png PICTURE_WIDTH=400 \
	  PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit \
	  $(FLOW_DIR)/scripts/picture.tcl > $(TILE_SEQ_BUILD)/logs/route_picture.log 2>&1

# Macros, fences, pins and cells of the final database, without any wire
tile_seq-floorplan-picture: tile_seq-final
	DATABASE=$(TILE_SEQ_BUILD)/6_final.odb PICTURE=$(TILE_SEQ_BUILD)/tile_seq_floorplan.png PICTURE_WIDTH=400 \
	  PICTURE_FLOORPLAN=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit \
	  $(FLOW_DIR)/scripts/picture.tcl > $(TILE_SEQ_BUILD)/logs/floorplan_picture.log 2>&1
