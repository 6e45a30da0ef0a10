# Floorplan, grid, scan swap and placement of sod_tile and sod_array

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR := flow
TILE_PNR := build/sod_tile/pnr
TILE_VIEWS := build/sod_tile/views
ARRAY_PNR := build/sod_array/pnr

TILE_NETLIST ?= build/sod_tile/synth/sod_tile.v
ARRAY_NETLIST ?= build/sod_array/synth/sod_array.v
TILE_SDC ?= constraints/sod_tile.func.sdc
ARRAY_SDC ?= constraints/sod_array.func.sdc

COMMON_SCRIPTS := $(wildcard $(FLOW_DIR)/common/*.tcl) tools/pnr.mk
STAGES := 1_floorplan 2_scan 3_pdn 4_place
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_scan := scan
STAGE_SCRIPT_3_pdn := pdn
STAGE_SCRIPT_4_place := place

.PHONY: floorplan-tile place-tile views-tile floorplan-array place-array place picture \
	check-floorplan check-floorplan-self-test FORCE
FORCE:

# Input stamp
# The stamp holds the hashes of a stage's inputs and is rewritten only when a
# hash changes, so that a stage runs again when the content of an input changes
# rather than its date.
define write_stamp
	@mkdir -p $(dir $@)
	@{ $(PNR) --version; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Scripts of a level
# A speed grade of a level runs the stage scripts of the level it grades (LEVEL_SCRIPTS_NAME),
# with settings of its own that read the graded level's settings first.
level_scripts = $(or $(LEVEL_SCRIPTS_$(1)),$(1))
level_settings = $(FLOW_DIR)/$(1)/settings.tcl $(filter-out $(FLOW_DIR)/$(1)/settings.tcl,$(FLOW_DIR)/$(call level_scripts,$(1))/settings.tcl)

# Stage rules of one level: $(1) level, $(2) results, $(3) netlist, $(4) run-time SDC,
# $(5) block views, which the floorplan, placement and report read, $(6) environment
define level_stages
$(2)/1_floorplan.inputs: $(3) $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) $(FLOW_DIR)/$(call level_scripts,$(1))/floorplan.tcl FORCE
	$$(write_stamp)
$(2)/2_scan.inputs: $(2)/1_floorplan.odb $(COMMON_SCRIPTS) $(call level_settings,$(1)) $(FLOW_DIR)/$(call level_scripts,$(1))/scan.tcl FORCE
	$$(write_stamp)
$(2)/3_pdn.inputs: $(2)/2_scan.odb $(COMMON_SCRIPTS) $(call level_settings,$(1)) $(FLOW_DIR)/$(call level_scripts,$(1))/pdn.tcl FORCE
	$$(write_stamp)
$(2)/4_place.inputs: $(2)/3_pdn.odb $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) $(FLOW_DIR)/$(call level_scripts,$(1))/place.tcl FORCE
	$$(write_stamp)
$(2)/5_report.inputs: $(2)/4_place.odb $(4) $(5) $(COMMON_SCRIPTS) $(call level_settings,$(1)) $(FLOW_DIR)/$(call level_scripts,$(1))/report.tcl FORCE
	$$(write_stamp)

$(2)/%.odb: $(2)/%.inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) $(6) \
	  $(PNR_RUN) -log $(2)/$$*.log $(FLOW_DIR)/$(call level_scripts,$(1))/$$(STAGE_SCRIPT_$$*).tcl
	@test -s $$@

$(2)/reports/4_place_summary.txt: $(2)/5_report.inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) $(6) \
	  $(PNR_RUN) -log $(2)/5_report.log $(FLOW_DIR)/$(call level_scripts,$(1))/report.tcl
	@test -s $$@
endef

# Run-time constraints
# The views take a copy without the driving cells.
$(TILE_PNR)/sod_tile.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	cp $< $@
$(TILE_VIEWS)/sod_tile.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
$(ARRAY_PNR)/sod_array.sdc: $(ARRAY_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call level_stages,sod_tile,$(TILE_PNR),$(TILE_NETLIST),$(TILE_PNR)/sod_tile.sdc,,))

# Tile views for the top, one session a corner
$(TILE_VIEWS)/views.inputs: $(TILE_PNR)/4_place.odb $(TILE_VIEWS)/sod_tile.sdc $(COMMON_SCRIPTS) \
	$(FLOW_DIR)/sod_tile/settings.tcl $(FLOW_DIR)/sod_tile/views.tcl FORCE
	$(write_stamp)
TILE_CORNERS := SS TT FF
TILE_VIEW_FILES := $(TILE_VIEWS)/sod_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/sod_tile_$(corner).lib)
$(TILE_VIEW_FILES) &: $(TILE_VIEWS)/views.inputs
	for corner in $(TILE_CORNERS); do \
	  env LEVEL=sod_tile RESULTS=$(TILE_PNR) VIEWS=$(TILE_VIEWS) NETLIST=$(TILE_NETLIST) CORNER=$$corner \
	    SDC=$(TILE_VIEWS)/sod_tile.sdc $(PNR_RUN) -log $(TILE_VIEWS)/views_$$corner.log \
	    $(FLOW_DIR)/sod_tile/views.tcl || exit 1; \
	done
	@for view in $(TILE_VIEW_FILES); do test -s $$view || { echo "no $$view"; exit 1; }; done

ARRAY_ENV := BLOCK_LEFS=$(TILE_VIEWS)/sod_tile.lef BLOCK_LIBS=$(TILE_VIEWS)/sod_tile_SS.lib

$(eval $(call level_stages,sod_array,$(ARRAY_PNR),$(ARRAY_NETLIST),$(ARRAY_PNR)/sod_array.sdc,$(TILE_VIEW_FILES),$(ARRAY_ENV)))

.PRECIOUS: $(TILE_PNR)/%.inputs $(ARRAY_PNR)/%.inputs $(TILE_PNR)/%.odb $(ARRAY_PNR)/%.odb

floorplan-tile: $(TILE_PNR)/3_pdn.odb
place-tile: $(TILE_PNR)/reports/4_place_summary.txt
views-tile: $(TILE_VIEW_FILES)
floorplan-array: $(ARRAY_PNR)/3_pdn.odb
place-array: $(ARRAY_PNR)/reports/4_place_summary.txt
place: place-tile place-array

# Pictures of the placed levels
picture: $(TILE_PNR)/tile_small.png $(ARRAY_PNR)/array_small.png
$(TILE_PNR)/tile_small.png: $(TILE_PNR)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	env DEF=$(TILE_PNR)/4_place.def IMAGE=$@ WIDTH=240 BLOCK_LEFS= FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_VIEWER_RUN) $(FLOW_DIR)/common/picture.tcl
	@test -s $@
$(ARRAY_PNR)/array_small.png: $(ARRAY_PNR)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	env DEF=$(ARRAY_PNR)/4_place.def IMAGE=$@ WIDTH=1200 BLOCK_LEFS=$(TILE_VIEWS)/sod_tile.lef FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_VIEWER_RUN) $(FLOW_DIR)/common/picture.tcl
	@test -s $@

# Final levels against the floorplan
# Utilization is judged on the routed layout, which holds the tree and every repair. A grade keeps
# the released floorplan, so its layouts are judged against the released settings.
CHECK_TILE_DEF ?= $(TILE_PNR)/final.def
CHECK_ARRAY_DEF ?= $(ARRAY_PNR)/final.def
CHECK_TILE_LEF ?= $(TILE_PNR)/views/sod_tile.lef
check-floorplan: check-floorplan-self-test $(CHECK_TILE_DEF) $(CHECK_ARRAY_DEF)
	$(PYTHON) checks/floorplan_check.py --level sod_tile --def $(CHECK_TILE_DEF) --pending signoff/pending
	$(PYTHON) checks/floorplan_check.py --level sod_array --def $(CHECK_ARRAY_DEF) \
	  --block-lef $(CHECK_TILE_LEF) --pending signoff/pending
check-floorplan-self-test: $(TILE_PNR)/final.def
	$(PYTHON) checks/floorplan_check.py --self-test
