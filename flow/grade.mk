# The 1.2 GHz grade of release 1.1
#
# The grade implements the patched RTL of release 1.1 (the released RTL with eco/llr_rounding.patch)
# again with clk at 833 ps, in the released outline and die with the released pins. Its levels,
# sod_tile_1200 and sod_array_1200, run the released stage scripts with settings of their own
# (flow/sod_tile_1200, flow/sod_array_1200) and the constraints constraints/*_1200.func.sdc.
# The shift mode is the released one.

GRADE := build/grade_1200
GRADE_SOURCE := $(GRADE)/src
G_TILE := build/sod_tile_1200
G_TILE_SYNTH := $(G_TILE)/synth
G_TILE_PNR := $(G_TILE)/pnr
G_TILE_VIEWS := $(G_TILE)/views
G_TILE_FINAL_VIEWS := $(G_TILE_PNR)/views
G_ARRAY := build/sod_array_1200
G_ARRAY_SYNTH := $(G_ARRAY)/synth
G_ARRAY_PNR := $(G_ARRAY)/pnr
G_TILE_SDC := constraints/sod_tile_1200.func.sdc
G_ARRAY_SDC := constraints/sod_array_1200.func.sdc

LEVEL_SCRIPTS_sod_tile_1200 := sod_tile
LEVEL_SCRIPTS_sod_array_1200 := sod_array

.PHONY: picture-1200 grade-source grade-synth place-1200 views-1200 route-1200 finish-1200 finish-tile-1200 \
	finish-array-1200

# Sources: the patched copy, with the grade's functional constraints in place of the released
# ones, since synthesis reads constraints/LEVEL.func.sdc of the tree it runs in
$(GRADE_SOURCE)/stamp: $(ECO_SOURCE)/stamp $(G_TILE_SDC) $(G_ARRAY_SDC)
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/constraints $(GRADE_SOURCE)/
	cp $(G_TILE_SDC) $(GRADE_SOURCE)/constraints/sod_tile.func.sdc
	cp $(G_ARRAY_SDC) $(GRADE_SOURCE)/constraints/sod_array.func.sdc
	touch $@
grade-source: $(GRADE_SOURCE)/stamp

$(eval $(call eco_synth_stage,sod_tile,$(G_TILE_SYNTH),$(GRADE_SOURCE)))
$(eval $(call eco_synth_stage,sod_array,$(G_ARRAY_SYNTH),$(GRADE_SOURCE)))
grade-synth: $(G_TILE_SYNTH)/sod_tile.v $(G_ARRAY_SYNTH)/sod_array.v

# Run-time constraints
$(G_TILE_PNR)/sod_tile.sdc: $(G_TILE_SDC)
	@mkdir -p $(@D)
	cp $< $@
$(G_TILE_VIEWS)/sod_tile.sdc: $(G_TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
$(G_ARRAY_PNR)/sod_array.sdc: $(G_ARRAY_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Tile to placement, its views for the top's floorplan and placement, one session a corner
$(eval $(call level_stages,sod_tile_1200,$(G_TILE_PNR),$(G_TILE_SYNTH)/sod_tile.v,$(G_TILE_PNR)/sod_tile.sdc,,))

$(G_TILE_VIEWS)/views.inputs: $(G_TILE_PNR)/4_place.odb $(G_TILE_VIEWS)/sod_tile.sdc $(COMMON_SCRIPTS) \
	$(call level_settings,sod_tile_1200) $(FLOW_DIR)/sod_tile/views.tcl FORCE
	$(write_stamp)
G_TILE_VIEW_FILES := $(G_TILE_VIEWS)/sod_tile.lef $(foreach corner,$(TILE_CORNERS),$(G_TILE_VIEWS)/sod_tile_$(corner).lib)
$(G_TILE_VIEW_FILES) &: $(G_TILE_VIEWS)/views.inputs
	for corner in $(TILE_CORNERS); do \
	  env LEVEL=sod_tile_1200 RESULTS=$(G_TILE_PNR) VIEWS=$(G_TILE_VIEWS) NETLIST=$(G_TILE_SYNTH)/sod_tile.v CORNER=$$corner \
	    SDC=$(G_TILE_VIEWS)/sod_tile.sdc $(PNR_RUN) -log $(G_TILE_VIEWS)/views_$$corner.log \
	    $(FLOW_DIR)/sod_tile/views.tcl || exit 1; \
	done
	@for view in $(G_TILE_VIEW_FILES); do test -s $$view || { echo "no $$view"; exit 1; }; done

# Top to placement
$(eval $(call level_stages,sod_array_1200,$(G_ARRAY_PNR),$(G_ARRAY_SYNTH)/sod_array.v,$(G_ARRAY_PNR)/sod_array.sdc,\
	$(G_TILE_VIEW_FILES),BLOCK_LEFS=$(G_TILE_VIEWS)/sod_tile.lef BLOCK_LIBS=$(G_TILE_VIEWS)/sod_tile_SS.lib))

.PRECIOUS: $(G_TILE_PNR)/%.inputs $(G_ARRAY_PNR)/%.inputs $(G_TILE_PNR)/%.odb $(G_ARRAY_PNR)/%.odb

# Tile backend, GDS and final views
$(eval $(call backend_stages,sod_tile_1200,$(G_TILE_PNR),$(G_TILE_SYNTH)/sod_tile.v,$(G_TILE_PNR)/sod_tile.sdc,,))
$(eval $(call gds_stage,sod_tile,$(G_TILE_PNR),$(G_TILE_PNR)/final.def,,))
$(eval $(call tile_views_stage,$(G_TILE_PNR),$(G_TILE_FINAL_VIEWS),$(G_TILE_SYNTH)/sod_tile.v,sod_tile_1200,$(G_TILE_SDC)))
G_TILE_FINAL_VIEW_FILES := $(G_TILE_FINAL_VIEWS)/sod_tile.lef \
	$(foreach corner,SS TT FF,$(G_TILE_FINAL_VIEWS)/sod_tile_$(corner).lib)

# Top backend on the tile's final views, and its GDS with the tile's
$(eval $(call backend_stages,sod_array_1200,$(G_ARRAY_PNR),$(G_ARRAY_SYNTH)/sod_array.v,$(G_ARRAY_PNR)/sod_array.sdc,\
	$(G_TILE_FINAL_VIEW_FILES),BLOCK_LEFS=$(G_TILE_FINAL_VIEWS)/sod_tile.lef BLOCK_VIEWS=$(G_TILE_FINAL_VIEWS)))
$(eval $(call gds_stage,sod_array,$(G_ARRAY_PNR),$(G_ARRAY_PNR)/final.def,$(G_TILE_FINAL_VIEW_FILES),$(G_TILE_PNR)/final.gds))

place-1200: $(G_TILE_PNR)/reports/4_place_summary.txt $(G_ARRAY_PNR)/reports/4_place_summary.txt
views-1200: $(G_TILE_VIEW_FILES)
finish-tile-1200: $(G_TILE_PNR)/final.gds $(G_TILE_PNR)/final.v $(G_TILE_PNR)/final.spef $(G_TILE_FINAL_VIEW_FILES)
finish-array-1200: $(G_ARRAY_PNR)/final.gds $(G_ARRAY_PNR)/final.v $(G_ARRAY_PNR)/final.spef
route-1200: $(G_TILE_PNR)/6_route.odb $(G_ARRAY_PNR)/6_route.odb
finish-1200: finish-tile-1200 finish-array-1200

# Project checks on the grade's array, with the released floorplan and shift mode
G_TIMER_ENV := TIMER="$(PNR_TIMER_RUN)" TILE_NETLIST=$(G_TILE_PNR)/final.v TILE_SPEF=$(G_TILE_PNR)/final.spef \
	ARRAY_NETLIST=$(G_ARRAY_PNR)/final.v ARRAY_SPEF=$(G_ARRAY_PNR)/final.spef TILE_VIEWS=$(G_TILE_FINAL_VIEWS)

.PHONY: checks-1200
checks-1200: checks-self-test finish-1200
	$(call array_checks,$(BUILD)/checks_1200/logs,$(G_TILE_PNR),$(G_ARRAY_PNR),$(G_TILE_FINAL_VIEWS)/sod_tile.lef,\
	  $(G_TILE_SYNTH)/sod_tile.v,$(G_ARRAY_SYNTH)/sod_array.v,$(G_TIMER_ENV),$(G_ARRAY_SDC),$(BUILD)/checks_1200)
	$(call own_check,bench_period,python3 checks/bench_period.py designs/sod_array_1200.json designs/sod_tile_1200.json \
	  | tee $(BUILD)/checks_1200/logs/bench_period.log)

# Equivalence of the grade's routed netlists with the patched RTL
G_REFERENCE_SOURCES := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(REFERENCE_SOURCES))
$(G_REFERENCE_SOURCES): $(GRADE_SOURCE)/stamp ;
$(G_TILE_SYNTH)/sod_tile.ref.v.boxes: $(G_TILE_SYNTH)/sod_tile.v
	@test -s $@ || { echo "synthesis wrote no $@"; exit 1; }
$(G_ARRAY_SYNTH)/sod_array.ref.v.boxes: $(G_ARRAY_SYNTH)/sod_array.v
	@test -s $@ || { echo "synthesis wrote no $@"; exit 1; }
$(eval $(call final_equiv_stage,sod_tile_1200,clk,,,sod_tile,$(G_REFERENCE_SOURCES)))
$(eval $(call final_equiv_stage,sod_array_1200,clk cfg_clk,$(EQUIV_SEVERAL_CLOCKS),sod_tile,sod_array,$(G_REFERENCE_SOURCES)))

# Picture of the grade's routed array
$(G_ARRAY_PNR)/array_routed.png: $(G_ARRAY_PNR)/final.gds $(G_ARRAY_PNR)/final.def $(G_TILE_PNR)/final.def \
	$(FLOW_DIR)/common/routed_picture.py
	$(KLAYOUT) -zz -rd gds=$(G_ARRAY_PNR)/final.gds -rd array_def=$(G_ARRAY_PNR)/final.def \
	  -rd tile_def=$(G_TILE_PNR)/final.def -rd image=$@ -rd width=1100 -r $(FLOW_DIR)/common/routed_picture.py
	@test -s $@
picture-1200: $(G_ARRAY_PNR)/array_routed.png
