# ----------------------------------------------------------------------
# rules.mk   make targets of the kanun_seq top level
# ----------------------------------------------------------------------

KANUN_SEQ_DIR     := $(FLOW_DIR)/kanun_seq
KANUN_SEQ_BUILD   := $(BUILD_ROOT)/kanun_seq
KANUN_SEQ_THREADS := 8
KANUN_SEQ_ORFS    := $(KANUN_SEQ_BUILD)/orfs
KANUN_SEQ_RTL      = $(wildcard $(PROJECT_ROOT)/rtl/kanun_seq/*.v) $(RTL_COMMON) $(RTL_HEADERS)

# The top is built on the routed partition's views. Views of the placed
# partition go to a folder of their own, for checks that need only its pins.
TILE_SEQ_SOURCE   ?= $(BUILD_ROOT)/tile_seq/4_place.odb
TILE_SEQ_VIEWS    := $(BUILD_ROOT)/tile_seq/views
TILE_SEQ_PLACED_VIEWS := $(BUILD_ROOT)/tile_seq/views_placed
TILE_SEQ_VIEW_FILES = $(TILE_SEQ_VIEWS)/tile_seq.lef $(TILE_SEQ_VIEWS)/tile_seq_ss.lib \
                      $(TILE_SEQ_VIEWS)/tile_seq_tt.lib $(TILE_SEQ_VIEWS)/tile_seq_ff.lib

.PHONY: kanun_seq-synth kanun_seq-platform kanun_seq-views kanun_seq-floorplan
.PHONY: kanun_seq-pdn kanun_seq-place kanun_seq-picture kanun_seq-floorplan-picture kanun_seq-route-picture

# The partition enters synthesis as a black box with its RTL's ports. ORFS
# stops at the netlist, since its database would need the partition's LEF.
kanun_seq-synth:
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/tile_seq_ports.v -i "$(PROJECT_ROOT)/rtl/tile_seq/tile_seq.v" -- \
	  $(YOSYS_EXE) -q -p "read_verilog -sv -lib -I$(RTL_INCLUDE) $(PROJECT_ROOT)/rtl/tile_seq/tile_seq.v; \
	    write_verilog -blackboxes $(KANUN_SEQ_BUILD)/tile_seq_ports.v"
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/1_synth.v -l $(KANUN_SEQ_BUILD)/logs/1_synth.log \
	  -i "$(KANUN_SEQ_RTL) $(KANUN_SEQ_BUILD)/tile_seq_ports.v $(KANUN_SEQ_DIR)/config.mk \
	      $(KANUN_SEQ_DIR)/func.sdc $(SYNTH_SCRIPT) $(FLOW_DIR)/common.mk" -- \
	  sh -c "$(call orfs_make,kanun_seq,$(KANUN_SEQ_THREADS),clean_synth $(KANUN_SEQ_ORFS)/results/$(PLATFORM)/kanun_seq/base/1_2_yosys.v) && \
	    cp $(KANUN_SEQ_ORFS)/results/$(PLATFORM)/kanun_seq/base/1_2_yosys.v $(KANUN_SEQ_BUILD)/1_synth.v && \
	    mkdir -p $(KANUN_SEQ_BUILD)/reports && \
	    cp $(KANUN_SEQ_ORFS)/reports/$(PLATFORM)/kanun_seq/base/synth_stat.txt $(KANUN_SEQ_BUILD)/reports/"

kanun_seq-platform:
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/platform.txt \
	  -i "$(KANUN_SEQ_DIR)/config.mk $(FLOW_DIR)/common.mk" -- \
	  $(call orfs_platform,kanun_seq)

# One openroad session a corner, slow first, since it also writes the LEF.
# These views of the placed partition serve checks before it is routed.
kanun_seq-views: tile_seq-platform tile_seq-place
	@for corner in ss tt ff; do \
	  $(STAGE) -o $(TILE_SEQ_PLACED_VIEWS)/tile_seq_$$corner.lib -l $(TILE_SEQ_PLACED_VIEWS)/views_$$corner.log \
	    -i "$(TILE_SEQ_SOURCE) $(BUILD_ROOT)/tile_seq/platform.txt $(KANUN_SEQ_DIR)/views.tcl \
	        $(FLOW_DIR)/tile_seq/func.sdc" -- \
	    env VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_SEQ_SOURCE) VIEWS_DIR=$(TILE_SEQ_PLACED_VIEWS) \
	      $(call openroad_stage,tile_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/views.tcl) || exit 1; \
	done

kanun_seq-floorplan: kanun_seq-synth kanun_seq-platform tile_seq-views
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/2_floorplan.odb -l $(KANUN_SEQ_BUILD)/logs/2_floorplan.log \
	  -i "$(KANUN_SEQ_BUILD)/1_synth.v $(KANUN_SEQ_BUILD)/platform.txt $(STAGE_SCRIPTS) \
	      $(TILE_SEQ_VIEW_FILES) $(KANUN_SEQ_DIR)/settings.tcl $(KANUN_SEQ_DIR)/floorplan.tcl \
	      $(KANUN_SEQ_DIR)/func.sdc $(FLOW_DIR)/scripts/scan_swap.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/floorplan.tcl)

kanun_seq-pdn: kanun_seq-floorplan
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/3_pdn.odb -l $(KANUN_SEQ_BUILD)/logs/3_pdn.log \
	  -i "$(KANUN_SEQ_BUILD)/2_floorplan.odb $(KANUN_SEQ_BUILD)/platform.txt $(STAGE_SCRIPTS) \
	      $(TILE_SEQ_VIEW_FILES) $(KANUN_SEQ_DIR)/settings.tcl $(KANUN_SEQ_DIR)/pdn.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/pdn.tcl)

kanun_seq-place: kanun_seq-pdn
	@$(STAGE) -o $(KANUN_SEQ_BUILD)/4_place.odb -l $(KANUN_SEQ_BUILD)/logs/4_place.log \
	  -i "$(KANUN_SEQ_BUILD)/3_pdn.odb $(KANUN_SEQ_BUILD)/platform.txt $(STAGE_SCRIPTS) \
	      $(TILE_SEQ_VIEW_FILES) $(KANUN_SEQ_DIR)/settings.tcl $(KANUN_SEQ_DIR)/place.tcl \
	      $(KANUN_SEQ_DIR)/func.sdc $(KANUN_SEQ_DIR)/scan_chains.tcl $(FLOW_DIR)/scripts/fence_buffers.tcl \
	      $(FLOW_DIR)/scripts/report_place.tcl" -- \
	  env TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS) \
	    $(call openroad_stage,kanun_seq,$(KANUN_SEQ_THREADS),$(KANUN_SEQ_DIR)/place.tcl)

kanun_seq-picture: kanun_seq-place
	DATABASE=$(KANUN_SEQ_BUILD)/4_place.odb PICTURE=$(KANUN_SEQ_BUILD)/kanun_seq_place.png PICTURE_WIDTH=240 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(KANUN_SEQ_BUILD)/logs/picture.log 2>&1

kanun_seq-route-picture: kanun_seq-final
	DATABASE=$(KANUN_SEQ_BUILD)/6_final.odb PICTURE=$(KANUN_SEQ_BUILD)/kanun_seq_route.png PICTURE_WIDTH=240 \
	  PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit \
	  $(FLOW_DIR)/scripts/picture.tcl > $(KANUN_SEQ_BUILD)/logs/route_picture.log 2>&1

# Macros, fences, pins and cells of the final database, without any wire
kanun_seq-floorplan-picture: kanun_seq-final
	DATABASE=$(KANUN_SEQ_BUILD)/6_final.odb PICTURE=$(KANUN_SEQ_BUILD)/kanun_seq_floorplan.png PICTURE_WIDTH=240 \
	  PICTURE_FLOORPLAN=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -exit \
	  $(FLOW_DIR)/scripts/picture.tcl > $(KANUN_SEQ_BUILD)/logs/floorplan_picture.log 2>&1
