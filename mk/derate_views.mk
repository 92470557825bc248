# Tile views with the derates of the tile's constraints in their setup and hold arcs

CSE_TILE_VIEWS_DERATED := $(CSE_TILE_BUILD)/views_derated

.PHONY: cse_tile-derated-views

cse_tile-derated-views: $(addprefix cse_tile-derated-view-,ss tt ff)

# write_timing_model sets the derates aside. The top derates the view's delay arcs as it derates
# its own cells but leaves check arcs as they are, so the derated margins go into those here.
cse_tile-derated-view-%: cse_tile-view-%
	$(CSE_TILE_STAGE) $(CSE_TILE_STAMPS)/derated_view_$*.sha256 $(CSE_TILE_VIEWS_DERATED)/cse_tile_$*.lib \
	    -- $(CSE_TILE_STAMPS)/$(CSE_TILE_VIEW_STAGE).sha256 $(CSE_TILE_VIEWS)/cse_tile_$*.lib $(CSE_TILE_SDC) \
	       $(addprefix $(CSE_TILE_FLOW)/,derate_views.tcl derate_views.py) \
	    -- $(call cse_tile_orfs,$(CSE_TILE_DONT_USE),VIEW_CORNER=$* VIEW_SOURCE=$(CSE_TILE_VIEW_SOURCE) \
	       CSE_TILE_VIEWS=$(CSE_TILE_VIEWS) CSE_TILE_VIEWS_DERATED=$(CSE_TILE_VIEWS_DERATED)) \
	       run RUN_SCRIPT=$(CSE_TILE_FLOW)/derate_views.tcl RUN_LOG_NAME_STEM=derate_views_$*
