# ----------------------------------------------------------------------
# signoff.mk   flat timing, IR sum, hand-off and sign-off targets
# ----------------------------------------------------------------------

STA_EXE        ?= sta
FLAT_DIR       := $(BUILD_ROOT)/flat
FLAT_THREADS   := 4
FLAT_MODES     := func shift
FLAT_CORNERS   := SS FF TT
HANDOFF_DIR    ?= $(BUILD_ROOT)/handoff
HANDOFF_VIEWS  := $(HANDOFF_DIR)/views/kanun_seq
SIGNOFF_STATUS := $(BUILD_ROOT)/signoff_status

.PHONY: flat-timing ir-sum kanun_seq-handoff-views handoff signoff-tile_seq signoff-kanun_seq signoff
.PHONY: signoff-tile_seq_b signoff-kanun_seq_b

# ---------------------------------------------------------------- flat timing
# Old reports are removed first, so that a session that dies early cannot
# leave a passing result behind for the summary.
flat_session = env FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) FLAT_DIR=$(FLAT_DIR) $(1) \
	$(STA_EXE) -no_init -no_splash -exit -threads $(FLAT_THREADS) $(FLOW_DIR)/scripts/flat_timing.tcl

flat-timing: kanun_seq-final tile_seq-final
	@rm -f $(FLAT_DIR)/*.txt
	@mkdir -p $(FLAT_DIR)/logs
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,MODE=$$mode CORNER=$$corner) > $(FLAT_DIR)/logs/$${mode}_$$corner.log 2>&1; \
	    echo "flat timing $$mode $$corner exit $$?, log $(FLAT_DIR)/logs/$${mode}_$$corner.log"; \
	  done; \
	done
	@$(call flat_session,FLAT_SUMMARY=1) > $(FLAT_DIR)/logs/summary.log 2>&1; status=$$?; \
	  cat $(FLAT_DIR)/summary.txt 2>/dev/null || cat $(FLAT_DIR)/logs/summary.log; exit $$status

# ---------------------------------------------------------------- IR drop of both levels
# The IR sum reads both levels' sign-off reports. Alone it takes them as
# they stand. Within make signoff, which may run items side by side, it
# waits for both runs.
ifdef SIGNOFF_STATUS_RUN
ir-sum: signoff-tile_seq signoff-kanun_seq
endif

ir-sum:
	python3 $(FLOW_DIR)/scripts/ir_sum.py --partition $(SIGNOFF_OUT)/tile_seq/report.json \
	  --top $(SIGNOFF_OUT)/kanun_seq/report.json

# ---------------------------------------------------------------- hand-off views
# The partition's views come from its own flow (tile_seq-views). The top's
# are written here, one openroad session a corner, slow first for the LEF.
kanun_seq-handoff-views: kanun_seq-final tile_seq-views
	@for corner in ss ff tt; do \
	  $(STAGE) -o $(HANDOFF_VIEWS)/kanun_seq_$$corner.lib -l $(HANDOFF_VIEWS)/logs/views_$$corner.log \
	    -i "$(BUILD_ROOT)/kanun_seq/6_final.odb $(BUILD_ROOT)/kanun_seq/6_final.spef \
	        $(BUILD_ROOT)/kanun_seq/platform.txt $(STAGE_SCRIPTS) $(TILE_SEQ_VIEWS)/tile_seq_$$corner.lib \
	        $(FLOW_DIR)/scripts/handoff_views.tcl $(FLOW_DIR)/kanun_seq/func.sdc" -s $$corner -- \
	    env VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF_VIEWS) BLOCK_LIBS=$(TILE_SEQ_VIEWS)/tile_seq_$$corner.lib \
	      $(call openroad_stage,kanun_seq,4,$(FLOW_DIR)/scripts/handoff_views.tcl) || exit 1; \
	done

# The stepping B top is the base top timed on the stepping B partition's
# models, so its views are written the same way from its own folder.
HANDOFF_VIEWS_B := $(HANDOFF_DIR)/views/kanun_seq_b

kanun_seq_b-handoff-views: kanun_seq_b
	@for corner in ss ff tt; do \
	  $(STAGE) -o $(HANDOFF_VIEWS_B)/kanun_seq_$$corner.lib -l $(HANDOFF_VIEWS_B)/logs/views_$$corner.log \
	    -i "$(KANUN_SEQ_B_BUILD)/6_final.odb $(KANUN_SEQ_B_BUILD)/6_final.spef \
	        $(KANUN_SEQ_B_BUILD)/platform.txt $(STAGE_SCRIPTS) $(TILE_SEQ_B_VIEWS)/tile_seq_$$corner.lib \
	        $(FLOW_DIR)/scripts/handoff_views.tcl $(FLOW_DIR)/kanun_seq/func.sdc" -s $$corner -- \
	    env VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF_VIEWS_B) BLOCK_LIBS=$(TILE_SEQ_B_VIEWS)/tile_seq_$$corner.lib \
	      $(call stepb_stage,kanun_seq,$(KANUN_SEQ_B_BUILD),4,$(FLOW_DIR)/scripts/handoff_views.tcl) || exit 1; \
	done

# handoff_copy REVISION LEVEL BUILD VIEWS fills build/handoff/REVISION/LEVEL
# afresh. The kit has one set of extraction rules, so one SPEF serves every
# corner.
handoff_copy = rm -rf $(HANDOFF_DIR)/$(1)/$(2) && mkdir -p $(HANDOFF_DIR)/$(1)/$(2) && \
	cp $(3)/6_final.gds $(3)/6_final.v $(3)/6_final.spef \
	   $(FLOW_DIR)/$(2)/func.sdc $(FLOW_DIR)/$(2)/shift.sdc \
	   $(4)/$(2).lef $(4)/$(2)_ss.lib $(4)/$(2)_tt.lib $(4)/$(2)_ff.lib $(HANDOFF_DIR)/$(1)/$(2)/

.PHONY: handoff-base handoff-stepb kanun_seq_b-handoff-views

handoff-base: tile_seq-views kanun_seq-handoff-views
	@$(call handoff_copy,base,tile_seq,$(BUILD_ROOT)/tile_seq,$(TILE_SEQ_VIEWS))
	@$(call handoff_copy,base,kanun_seq,$(BUILD_ROOT)/kanun_seq,$(HANDOFF_VIEWS))

handoff-stepb: tile_seq_b-views kanun_seq_b-handoff-views
	@$(call handoff_copy,stepb,tile_seq,$(TILE_SEQ_B_BUILD),$(TILE_SEQ_B_VIEWS))
	@$(call handoff_copy,stepb,kanun_seq,$(KANUN_SEQ_B_BUILD),$(HANDOFF_VIEWS_B))

handoff: handoff-base handoff-stepb
	@ls -l $(HANDOFF_DIR)/base/* $(HANDOFF_DIR)/stepb/*

# ---------------------------------------------------------------- sign-off runs
signoff-tile_seq: tile_seq-final
	$(SIGNOFF) run signoff/tile_seq.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tile_seq --record

signoff-kanun_seq: kanun_seq-final tile_seq-views
	$(SIGNOFF) run signoff/kanun_seq.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kanun_seq --record

# The stepping B top is the base top's final database
kanun_seq_b: kanun_seq-final

signoff-tile_seq_b: tile_seq_b
	$(SIGNOFF) run signoff/tile_seq_b.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tile_seq_b --record

signoff-kanun_seq_b: kanun_seq_b
	$(SIGNOFF) run signoff/kanun_seq_b.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kanun_seq_b --record

# ---------------------------------------------------------------- complete sign-off
# make -k goes on past a failed item and builds nothing that depends on it.
# Each item leaves a mark when it succeeds, so an item that failed or never
# ran shows as FAIL. A level is signed off only by the verdict SIGNOFF PASS,
# since an OPEN verdict also exits 0.
SIGNOFF_ITEMS := tile_seq-final tile_seq-views kanun_seq-final signoff-tile_seq signoff-kanun_seq \
                 flat-timing ir-sum scan-final xcheck copies tile_seq-checks-final kanun_seq-checks-final \
                 tile_seq_b tile_seq_b-frozen tile_seq_b-scan kanun_seq_b kanun_seq_b-frozen signoff-tile_seq_b signoff-kanun_seq_b \
                 handoff

signoff-item-%: %
	@touch $(SIGNOFF_STATUS)/$*

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k SIGNOFF_STATUS_RUN=1 $(addprefix signoff-item-,$(SIGNOFF_ITEMS))
	@echo "# ---------------------------------------------------------------- sign-off summary"; \
	failed=0; \
	for item in $(SIGNOFF_ITEMS); do \
	  if [ -f $(SIGNOFF_STATUS)/$$item ]; then echo "PASS $$item"; \
	  else echo "FAIL $$item (failed, or not run because an item it needs failed)"; failed=$$((failed + 1)); fi; \
	done; \
	for level in tile_seq kanun_seq tile_seq_b kanun_seq_b; do \
	  verdict=$$(grep -o '"verdict": *"[A-Z]*"' $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null | head -1 | sed 's/.*"\([A-Z]*\)"$$/\1/'); \
	  if [ "$$verdict" = PASS ]; then echo "PASS $$level verdict SIGNOFF PASS"; \
	  else echo "FAIL $$level verdict SIGNOFF $${verdict:-missing}"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- own checks on the final databases
# CI runs the project's own checks on the placed databases. Sign-off runs
# them again on the final ones, after the clock tree, routing, the ECO rounds
# and the threshold swaps. The logs keep a _final suffix, so that those of
# placement stay beside them.
TILE_SEQ_FINAL_DB := $(TILE_SEQ_BUILD)/6_final.odb

.PHONY: tile_seq-checks-final scan-final

tile_seq-checks-final: tile_seq-final
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_constraints.tcl,check_func_final,DATABASE=$(TILE_SEQ_FINAL_DB) SDC=$(TILE_SEQ_DIR)/func.sdc)
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_constraints.tcl,check_shift_final,DATABASE=$(TILE_SEQ_FINAL_DB) SDC=$(TILE_SEQ_DIR)/shift.sdc)
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_partition.tcl,check_partition_final,DATABASE=$(TILE_SEQ_FINAL_DB))
	@$(call run_check,tile_seq,$(TILE_SEQ_THREADS),check_copies.tcl,check_copies_final,DATABASE=$(TILE_SEQ_FINAL_DB) COPIES="u_seq_a u_seq_b")

# Every chain of both levels, the partition's own and the top's 18
scan-final: tile_seq-final kanun_seq-final
	SCAN_STAGE=6_final bash tests/scan/run.sh
