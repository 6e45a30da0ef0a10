# Clock tree, routing and finish of sod_tile and sod_array

PNR_BACKEND_THREADS := 6
PNR_BACKEND_RUN = $(PNR) -threads $(PNR_BACKEND_THREADS) -no_init -no_splash -exit

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
KLAYOUT ?= klayout

TILE_FINAL_VIEWS := $(TILE_PNR)/views
TILE_FINAL_VIEW_FILES := $(TILE_FINAL_VIEWS)/sod_tile.lef \
	$(foreach corner,SS TT FF,$(TILE_FINAL_VIEWS)/sod_tile_$(corner).lib)

.PHONY: cts-tile route-tile finish-tile cts-array route-array finish-array route

# Backend stages of one level: $(1) level, $(2) results, $(3) netlist, $(4) run-time SDC,
# $(5) block views, $(6) environment
define backend_stages
$(2)/5_cts.inputs: $(2)/4_place.odb $(2)/4_place.def $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) \
	$(FLOW_DIR)/$(call level_scripts,$(1))/cts.tcl FORCE
	$$(write_stamp)
$(2)/6_route.inputs: $(2)/5_cts.odb $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) \
	$(FLOW_DIR)/$(call level_scripts,$(1))/route.tcl FORCE
	$$(write_stamp)
$(2)/7_final.inputs: $(2)/6_route.odb $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) \
	$(FLOW_DIR)/$(call level_scripts,$(1))/finish.tcl FORCE
	$$(write_stamp)

$(2)/5_cts.odb: $(2)/5_cts.inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) $(6) \
	  $(PNR_BACKEND_RUN) -log $(2)/5_cts.log $(FLOW_DIR)/$(call level_scripts,$(1))/cts.tcl
	@test -s $$@
$(2)/6_route.odb: $(2)/6_route.inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) $(6) \
	  $(PNR_BACKEND_RUN) -log $(2)/6_route.log $(FLOW_DIR)/$(call level_scripts,$(1))/route.tcl
	@test -s $$@
$(2)/7_final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/7_final.inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) $(6) \
	  $(PNR_BACKEND_RUN) -log $(2)/7_final.log $(FLOW_DIR)/$(call level_scripts,$(1))/finish.tcl
	@for file in $(2)/7_final.odb $(2)/final.def $(2)/final.v $(2)/final.spef; do test -s $$$$file || { echo "no $$$$file"; exit 1; }; done

endef

# GDS with the cell layouts merged in: $(1) level, $(2) folder, $(3) DEF, $(4) block views,
# $(5) block GDS
# The run gets a copy of the technology file with full LEF paths. The original
# names its LEFs relative to the DEF, and the GDS would lose its vias with only
# a warning.
define gds_stage
$(2)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(4)
	@mkdir -p $$(@D)
	sed 's#<lef-files>.*</lef-files>#$$(foreach lef,$(abspath $(KIT_LEFS) $(filter %.lef,$(4))),<lef-files>$$(lef)</lef-files>)#' $$< > $$@
	@test $$$$(grep -o '<lef-files>' $$@ | wc -l) -eq $$(words $(KIT_LEFS) $(filter %.lef,$(4))) || { echo "LEF list not set in $$@"; rm -f $$@; exit 1; }
$(2)/gds.inputs: $(3) $(2)/klayout.lyt $(STREAM_SCRIPT) $(KIT_GDS) $(5) FORCE
	$$(write_stamp)
$(2)/final.gds: $(2)/gds.inputs
	rm -f $$@
	$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(3) -rd in_files="$(KIT_GDS) $(5)" \
	  -rd seal_file= -rd tech_file=$(2)/klayout.lyt -rd layer_map= -rd out_file=$$@ \
	  -r $(STREAM_SCRIPT) > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]|Warning: .*(not found|LEF)' $(2)/gds.log
	@test -s $$@
endef

$(eval $(call backend_stages,sod_tile,$(TILE_PNR),$(TILE_NETLIST),$(TILE_PNR)/sod_tile.sdc,,))
$(eval $(call gds_stage,sod_tile,$(TILE_PNR),$(TILE_PNR)/final.def,,))

# Tile views for the top from a final layout, one session a corner: $(1) results, $(2) views,
# $(3) netlist, $(4) level (default sod_tile), $(5) functional SDC (default the released one)
define tile_views_stage
$(2)/sod_tile.sdc: $(or $(5),$(TILE_SDC))
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@! grep -q 'set_driving_cell' $$@
$(2)/views.inputs: $(1)/7_final.odb $(2)/sod_tile.sdc $(COMMON_SCRIPTS) \
	$(call level_settings,$(or $(4),sod_tile)) $(FLOW_DIR)/sod_tile/finish.tcl FORCE
	$$(write_stamp)
$(2)/sod_tile.lef $(foreach corner,SS TT FF,$(2)/sod_tile_$(corner).lib) &: $(2)/views.inputs
	for corner in SS TT FF; do \
	  env LEVEL=$(or $(4),sod_tile) RESULTS=$(1) VIEWS=$(2) NETLIST=$(3) CORNER=$$$$corner \
	    SDC=$(2)/sod_tile.sdc $(PNR_BACKEND_RUN) -log $(2)/views_$$$$corner.log \
	    $(FLOW_DIR)/sod_tile/finish.tcl || exit 1; \
	done
	@for view in $(2)/sod_tile.lef $(foreach corner,SS TT FF,$(2)/sod_tile_$(corner).lib); do \
	  test -s $$$$view || { echo "no $$$$view"; exit 1; }; done
endef

$(eval $(call tile_views_stage,$(TILE_PNR),$(TILE_FINAL_VIEWS),$(TILE_NETLIST)))

# Top backend on the tile's final views and GDS
ARRAY_BACKEND_ENV := BLOCK_LEFS=$(TILE_FINAL_VIEWS)/sod_tile.lef BLOCK_VIEWS=$(TILE_FINAL_VIEWS)

$(eval $(call backend_stages,sod_array,$(ARRAY_PNR),$(ARRAY_NETLIST),$(ARRAY_PNR)/sod_array.sdc,$(TILE_FINAL_VIEW_FILES),$(ARRAY_BACKEND_ENV)))
$(eval $(call gds_stage,sod_array,$(ARRAY_PNR),$(ARRAY_PNR)/final.def,$(TILE_FINAL_VIEW_FILES),$(TILE_PNR)/final.gds))

cts-tile: $(TILE_PNR)/5_cts.odb
route-tile: $(TILE_PNR)/6_route.odb
finish-tile: $(TILE_PNR)/final.gds $(TILE_PNR)/final.v $(TILE_PNR)/final.spef $(TILE_FINAL_VIEW_FILES)
cts-array: $(ARRAY_PNR)/5_cts.odb
route-array: $(ARRAY_PNR)/6_route.odb
finish-array: $(ARRAY_PNR)/final.gds $(ARRAY_PNR)/final.v $(ARRAY_PNR)/final.spef
route: route-tile route-array

# Picture of the routed array for the README, with the tiles' regions outlined over the cells and wires
$(ARRAY_PNR)/array_routed.png: $(ARRAY_PNR)/final.gds $(ARRAY_PNR)/final.def $(TILE_PNR)/final.def \
	$(FLOW_DIR)/common/routed_picture.py
	$(KLAYOUT) -zz -rd gds=$(ARRAY_PNR)/final.gds -rd array_def=$(ARRAY_PNR)/final.def \
	  -rd tile_def=$(TILE_PNR)/final.def -rd image=$@ -rd width=1100 -r $(FLOW_DIR)/common/routed_picture.py
	@test -s $@
picture: $(ARRAY_PNR)/array_routed.png
