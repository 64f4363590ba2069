# ----------------------------------------------------------------------
# route.mk   clock tree, routing and final targets of kanun_seq
# ----------------------------------------------------------------------

KANUN_SEQ_STAGE_INPUTS  = $(KANUN_SEQ_BUILD)/platform.txt $(STAGE_SCRIPTS) $(TILE_SEQ_VIEW_FILES) \
                          $(KANUN_SEQ_DIR)/settings.tcl
KANUN_SEQ_REPAIR_INPUTS = $(KANUN_SEQ_DIR)/func.sdc $(FLOW_DIR)/scripts/fence_buffers.tcl \
                          $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/clock_split.tcl

.PHONY: kanun_seq-cts kanun_seq-grt kanun_seq-route kanun_seq-eco kanun_seq-final

kanun_seq-cts: kanun_seq-place
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_cts.odb -l $(KANUN_SEQ_BUILD)/logs/5_cts.log \
	  -i "$(KANUN_SEQ_BUILD)/4_place.odb $(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/cts.tcl \
	      $(KANUN_SEQ_REPAIR_INPUTS)" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/cts.tcl)

# The stage stops on overflow outside the tile pin fields. The check after
# it fails on any overflow of the first route or of the end, inside the
# fields too, so that a route that does not converge stops on every machine
# and not only where its leftover lands outside the fields.
kanun_seq-grt: kanun_seq-cts
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_grt.odb -l $(KANUN_SEQ_BUILD)/logs/5_grt.log \
	  -i "$(KANUN_SEQ_BUILD)/5_cts.odb $(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/grt.tcl \
	      $(KANUN_SEQ_DIR)/pin_corridors.tcl $(KANUN_SEQ_REPAIR_INPUTS)" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/grt.tcl)
	@$(FLOW_DIR)/scripts/grt_converged.sh $(KANUN_SEQ_BUILD)/reports/grt_overflow_before_repair.txt \
	  $(KANUN_SEQ_BUILD)/reports/grt_overflow.txt

kanun_seq-route: kanun_seq-grt
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_route.odb -l $(KANUN_SEQ_BUILD)/logs/5_route.log \
	  -i "$(KANUN_SEQ_BUILD)/5_grt.odb $(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/route.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/route.tcl)

# Two ECO rounds on the extraction of the routed top. The top's detailed
# route of a round took 40 minutes on six threads before it stopped on a pin
# without access point, and as long again after, for 9 slew pins and a
# hold miss of 31.9 ps before the round (run top-r6). What the rounds' own
# buffers leave is taken by the final stage's threshold swaps. A round also
# splits clock leaves over 60 ps at SS in the extraction, the bound of
# sign-off at TT. The first round's splits moved clock arrivals in the DMA
# steering registers, and a scan connection there missed hold by 0.9 ps at
# FF once extracted (run top-e9), which the second round repairs. The nets
# that the second round leaves with markers are routed once more from new
# guides: 4 markers between port nets over u_tile2's pin field after the
# second round of run top-e10, 2 after the reroute (run top-c10). Routing
# every net within 1.5 um of a marker again as well left 21 (run top-c12).
# The M7 corridors at the pin corners changed nothing here, since the
# rerouted nets' pins lie inside them (run top-c11).
KANUN_SEQ_ECO_ENV := TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) ECO_CLOCK_PIN_SLEW=60 ECO_LONG_NET_SEGMENT=30

kanun_seq-eco: kanun_seq-route
	@$(call eco_round,kanun_seq,$(KANUN_SEQ_THREADS),5_route,5_eco,$(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/func.sdc \
	  $(FLOW_DIR)/scripts/clock_split.tcl,$(KANUN_SEQ_ECO_ENV))
	@$(call eco_round,kanun_seq,$(KANUN_SEQ_THREADS),5_eco,5_eco2,$(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/func.sdc \
	  $(FLOW_DIR)/scripts/clock_split.tcl,$(KANUN_SEQ_ECO_ENV))
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_clean.odb -l $(KANUN_SEQ_BUILD)/logs/5_clean.log \
	  -i "$(KANUN_SEQ_BUILD)/5_eco2.odb $(KANUN_SEQ_BUILD)/reports/5_eco2_drc.rpt $(KANUN_SEQ_STAGE_INPUTS) \
	      $(FLOW_DIR)/scripts/reroute.tcl $(KANUN_SEQ_DIR)/pin_corridors.tcl" -- \
	  sh -c "rm -f $(KANUN_SEQ_BUILD)/reports/5_clean_drc.rpt && env REROUTE_SOURCE=5_eco2 REROUTE_TARGET=5_clean \
	    TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) ROUTE_REGIONS=$(KANUN_SEQ_DIR)/pin_corridors.tcl $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(FLOW_DIR)/scripts/reroute.tcl)"

# ---------------------------------------------------------------- port registers
# The rerouted database is extracted, the port registers' clock branches
# that sign-off would find too early or too late are planned on that
# extraction, and the plan is applied and routed (skew.tcl). The trunk to
# the retiming registers of partition 3 and the fault collector's gated
# leaves put them 108 ps from the mean in build i1. The nets that its
# short route leaves with markers are routed again as after the ECO rounds.
KANUN_SEQ_SKEW_INPUTS = $(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/skew.tcl $(KANUN_SEQ_DIR)/port_registers.tcl \
                        $(KANUN_SEQ_DIR)/func.sdc $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/fence_buffers.tcl

.PHONY: kanun_seq-skew

kanun_seq-skew: kanun_seq-eco
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_clean.spef -l $(KANUN_SEQ_BUILD)/logs/5_clean_spef.log \
	  -i "$(KANUN_SEQ_BUILD)/5_clean.odb $(KANUN_SEQ_STAGE_INPUTS) $(FLOW_DIR)/scripts/extract.tcl" -- \
	  env DATABASE=5_clean $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(FLOW_DIR)/scripts/extract.tcl)
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/reports/skew_plan.txt -l $(KANUN_SEQ_BUILD)/logs/5_skew_plan.log \
	  -i "$(KANUN_SEQ_BUILD)/5_clean.odb $(KANUN_SEQ_BUILD)/5_clean.spef $(KANUN_SEQ_SKEW_INPUTS)" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/skew.tcl)
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_skew_routed.odb -l $(KANUN_SEQ_BUILD)/logs/5_skew.log \
	  -i "$(KANUN_SEQ_BUILD)/5_clean.odb $(KANUN_SEQ_BUILD)/5_clean.spef $(KANUN_SEQ_BUILD)/reports/skew_plan.txt \
	      $(KANUN_SEQ_BUILD)/reports/5_clean_drc.rpt $(KANUN_SEQ_SKEW_INPUTS)" -- \
	  sh -c "rm -f $(KANUN_SEQ_BUILD)/reports/5_skew_routed_drc.rpt && env SKEW_APPLY=1 SKEW_LOG=$(KANUN_SEQ_BUILD)/logs/5_skew.log \
	    TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/skew.tcl)"
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/5_skew.odb -l $(KANUN_SEQ_BUILD)/logs/5_skew_clean.log \
	  -i "$(KANUN_SEQ_BUILD)/5_skew_routed.odb $(KANUN_SEQ_BUILD)/reports/5_skew_routed_drc.rpt $(KANUN_SEQ_STAGE_INPUTS) \
	      $(FLOW_DIR)/scripts/reroute.tcl $(KANUN_SEQ_DIR)/pin_corridors.tcl" -- \
	  sh -c "rm -f $(KANUN_SEQ_BUILD)/reports/5_skew_drc.rpt && env REROUTE_SOURCE=5_skew_routed REROUTE_TARGET=5_skew \
	    TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) ROUTE_REGIONS=$(KANUN_SEQ_DIR)/pin_corridors.tcl $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(FLOW_DIR)/scripts/reroute.tcl)"

# ---------------------------------------------------------------- final and GDS
# config.mk serves synthesis and names neither the partition's LEF nor its
# GDS. Both go to ORFS on the command line, where they replace the whole
# list, so the platform's own LEFs come along from platform.txt. The SRAMs
# and fakeregfiles have no layout and stay empty black boxes.
KANUN_SEQ_RESULTS   := $(KANUN_SEQ_ORFS)/results/$(PLATFORM)/kanun_seq/base
KANUN_SEQ_GDS_LEFS   = $(shell sed -n 's/^ADDITIONAL_LEFS: *//p' $(KANUN_SEQ_BUILD)/platform.txt) \
                       $(TILE_SEQ_VIEWS)/tile_seq.lef
TILE_SEQ_GDS        := $(BUILD_ROOT)/tile_seq/6_final.gds

kanun_seq-final: kanun_seq-skew
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/6_final.spef -l $(KANUN_SEQ_BUILD)/logs/6_final.log \
	  -i "$(KANUN_SEQ_BUILD)/5_skew.odb $(KANUN_SEQ_STAGE_INPUTS) $(KANUN_SEQ_DIR)/final.tcl \
	      $(KANUN_SEQ_DIR)/port_registers.tcl \
	      $(KANUN_SEQ_DIR)/func.sdc $(FLOW_DIR)/scripts/report_stage.tcl $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/final.tcl)
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/6_final.odb -l $(KANUN_SEQ_BUILD)/logs/6_swap.log \
	  -i "$(KANUN_SEQ_BUILD)/6_routed.odb $(KANUN_SEQ_BUILD)/reports/vt_swaps.txt $(KANUN_SEQ_STAGE_INPUTS) \
	      $(FLOW_DIR)/scripts/vt_swap.tcl" -- \
	  env VT_SWAP_APPLY=1 TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(FLOW_DIR)/scripts/vt_swap.tcl)
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/6_final.gds -l $(KANUN_SEQ_BUILD)/logs/6_gds.log \
	  -i "$(KANUN_SEQ_BUILD)/6_final.odb $(KANUN_SEQ_BUILD)/platform.txt $(TILE_SEQ_VIEWS)/tile_seq.lef \
	      $(TILE_SEQ_GDS) $(KANUN_SEQ_DIR)/config.mk $(KANUN_SEQ_DIR)/route.mk $(FLOW_DIR)/common.mk" -- \
	  sh -c "mkdir -p $(KANUN_SEQ_RESULTS) && cp $(KANUN_SEQ_BUILD)/6_final.def $(KANUN_SEQ_RESULTS)/ && \
	    $(call orfs_make,kanun_seq,1,do-gds,GDS_ALLOW_EMPTY='fake.*' \
	      ADDITIONAL_LEFS='$(KANUN_SEQ_GDS_LEFS)' ADDITIONAL_GDS='$(TILE_SEQ_GDS)') && \
	    cp $(KANUN_SEQ_RESULTS)/6_final.gds $(KANUN_SEQ_BUILD)/6_final.gds"
