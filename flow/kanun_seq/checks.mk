# ----------------------------------------------------------------------
# checks.mk   floorplan and scan checks of the kanun_seq top level
# ----------------------------------------------------------------------

.PHONY: kanun_seq-checks

kanun_seq-checks: kanun_seq-place
	@$(call run_check,kanun_seq,$(KANUN_SEQ_THREADS),check_top.tcl,check_top,TILE_SEQ_VIEWS=$(TILE_SEQ_VIEWS))
