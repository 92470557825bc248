# Tile views with the derates of the tile's constraints in their setup and hold arcs, and the
# early arrival in the delay arcs of the FF view

CSE_TILE_VIEWS_DERATED := $(CSE_TILE_BUILD)/views_derated

.PHONY: cse_tile-derated-views derate-views-bad-case

cse_tile-derated-views: $(addprefix cse_tile-derated-view-,ss tt ff)

# write_timing_model sets the derates aside and takes every delay arc from the late arrival. The
# top derates the view's delay arcs as it derates its own cells but leaves check arcs as they are,
# so the derated margins go into those here. The FF view is timed for hold, so its delay arcs
# are moved onto the early arrival.
cse_tile-derated-view-%: cse_tile-view-%
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/derated_view_$*.sha256 $(CSE_TILE_VIEWS_DERATED)/cse_tile_$*.lib \
	    -- $(CSE_TILE_STAMPS)/$(CSE_TILE_VIEW_STAGE).sha256 $(CSE_TILE_VIEWS)/cse_tile_$*.lib $(CSE_TILE_SDC) \
	       $(addprefix $(CSE_TILE_FLOW)/,derate_views.tcl derate_views.py) \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE),VIEW_CORNER=$* VIEW_SOURCE=$(CSE_TILE_VIEW_SOURCE) \
	       CSE_TILE_VIEWS=$(CSE_TILE_VIEWS) CSE_TILE_VIEWS_DERATED=$(CSE_TILE_VIEWS_DERATED)) \
	       run RUN_SCRIPT=$(CSE_TILE_FLOW)/derate_views.tcl RUN_LOG_NAME_STEM=derate_views_$*

# Bad case
# The tile's TT view, cut down to five pins, goes in with the FF session's margins and arrivals
# on the same database. Every check value and delay table must be refused.
DERATE_VIEWS_CASE := $(CSE_TILE_ROOT)/tests/cases/derate_views
DERATE_VIEWS_CASE_OUT := $(BUILD)/checks/derate_views

derate-views-bad-case:
	@mkdir -p $(DERATE_VIEWS_CASE_OUT)
	@if $(PYTHON) $(CSE_TILE_FLOW)/derate_views.py --view $(DERATE_VIEWS_CASE)_tt_as_ff.lib \
	    --margins $(DERATE_VIEWS_CASE)_ff_margins.txt --arrivals $(DERATE_VIEWS_CASE)_ff_arrivals.txt \
	    --delay-arcs early --database $(CSE_TILE_RESULTS)/6_final.odb --sdc $(CSE_TILE_SDC) \
	    --output $(DERATE_VIEWS_CASE_OUT)/cse_tile_ff.lib > $(DERATE_VIEWS_CASE_OUT)/bad_case.log 2>&1; then \
	  cat $(DERATE_VIEWS_CASE_OUT)/bad_case.log; echo "FAIL  derate views took the TT view for FF"; exit 1; \
	fi
	@cat $(DERATE_VIEWS_CASE_OUT)/bad_case.log
	@grep -q "^derate views: 4 of 4 check values and 4 of 4 delay tables .* not written from this database" \
	  $(DERATE_VIEWS_CASE_OUT)/bad_case.log \
	  || { echo "FAIL  derate views stopped on its bad case for another reason"; exit 1; }
	@echo "PASS  derate views refused the TT view as FF"
