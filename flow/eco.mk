# Functional ECO of release 1.1 on the released tile layout
#
# The patch in eco/ is applied to a copy of the sources, which synthesis reads with the released
# script. The patched cones then replace the old ones in the released routed tile database, and
# the top takes the new tile's views and GDS with its own layout unchanged.

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/llr_rounding.patch
ECO_TILE := $(ECO)/sod_tile
ECO_TILE_SYNTH := $(ECO_TILE)/synth
ECO_TILE_PNR := $(ECO_TILE)/pnr
ECO_TILE_VIEWS := $(ECO_TILE_PNR)/views
ECO_ARRAY := $(ECO)/sod_array
ECO_ARRAY_SYNTH := $(ECO_ARRAY)/synth

# The registers that the change may reach, as a pattern for the layout scripts and as sign-off
# names for the frozen table
ECO_REGISTERS := u_reorder\.g_position\[\d+\]\.pair\[\d+\]\$$_DFF_P_
ECO_REGISTER_NAMES := u_reorder.g_position*.pair*
ECO_FROZEN := signoff/sod_tile_eco.frozen.toml

.PHONY: eco-source eco-synth eco-tile eco-array eco eco-frozen eco-self-test

# Patched copy of the sources
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/*.sh tb/cells/* tests/*.py tests/cases/*.hex tests/cases/*.rst \
	constraints/*.sdc))
$(eval $(call input_stamp,$(ECO_SOURCE).sha,patch -p1,patch --version,$(ECO_COPIED) $(ECO_PATCH)))
$(ECO_SOURCE)/stamp: $(ECO_SOURCE).sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 model/gen_cases.py > gen_cases.log
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --check >> gen_cases.log
	touch $@
eco-source: $(ECO_SOURCE)/stamp

# Synthesis of the patched copy
# $(call eco_synth_stage,LEVEL,OUT_DIR[,SOURCE_DIR])
define eco_synth_stage
$(2)/$(1).v: $(or $(3),$(ECO_SOURCE))/stamp $(SYNTH_SCRIPT)
	@mkdir -p $$(@D)
	@echo "synthesis of the patched $(1) into $(2)"
	@( $$(call synth_run_in,$(or $(3),$(ECO_SOURCE)),$(1),rtl/sod_pkg.sv,$(2)) ) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@$$(call synth_unapplied,$(2)/synth.log) || { echo "a constraint of $(1) was not applied"; rm -f $$@; exit 1; }
	@$$(call synth_summary,$(2)/synth.log)
endef
$(eval $(call eco_synth_stage,sod_tile,$(ECO_TILE_SYNTH)))
$(eval $(call eco_synth_stage,sod_array,$(ECO_ARRAY_SYNTH)))
eco-synth: $(ECO_TILE_SYNTH)/sod_tile.v $(ECO_ARRAY_SYNTH)/sod_array.v

# Changed registers
# The equivalence checker compares the released synthesis with the patched one and lists the
# registers whose next state differs. They must be exactly the registers of the pattern.
$(ECO_TILE)/released/sod_tile.v: $(TILE_SYNTH)/sod_tile.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TILE)/changed.txt: $(ECO_TILE)/released/sod_tile.v $(ECO_TILE_SYNTH)/sod_tile.v $(ECO_CHANGED_SCRIPT)
	@mkdir -p $(ECO_TILE)/changes
	@$(call equiv_job,sod_tile,clk,$(EQUIV_ALL_DIFFERENCES),released/sod_tile.v,synth/sod_tile.v,changes/equiv.json) \
	  > $(ECO_TILE)/changes/equiv.yaml
	@cd $(realpath $(ECO_TILE)) && ! $(call equiv_run,changes/equiv.yaml) > changes/equiv.log 2>&1 \
	  || { echo "the patched synthesis equals the released one"; exit 1; }
	$(call eco_changed_run,$(ECO_TILE)/changes/equiv.json,$(ECO_TILE_SYNTH)/sod_tile.v,$(ECO_REGISTERS),$@)

# Patch of the layout database and the frozen table
$(ECO_TILE)/patch.tcl: $(ECO_TILE)/changed.txt $(ECO_TILE)/released/sod_tile.v $(ECO_TILE_SYNTH)/sod_tile.v \
	$(FLOW_DIR)/sod_tile/eco_cones.py
	$(PYTHON) $(FLOW_DIR)/sod_tile/eco_cones.py --released $(ECO_TILE)/released/sod_tile.v \
	  --patched $(ECO_TILE_SYNTH)/sod_tile.v --changed $< --registers '$(ECO_REGISTERS)' --tcl $@ | tee $(ECO_TILE)/cones.txt
$(ECO_TILE)/frozen.toml: $(ECO_TILE)/changed.txt $(TILE_PNR)/final.v $(FLOW_DIR)/sod_tile/eco_frozen.py
	$(PYTHON) $(FLOW_DIR)/sod_tile/eco_frozen.py --netlist $(TILE_PNR)/final.v --changed $< \
	  --start $(TILE_PNR)/final.def --registers '$(ECO_REGISTER_NAMES)' --frozen $@

# The committed frozen table has to be the one that the released layout and the patch give.
eco-frozen: $(ECO_TILE)/frozen.toml
	cp $< $(ECO_FROZEN)
$(ECO_TILE)/frozen.checked: $(ECO_TILE)/frozen.toml $(ECO_FROZEN)
	@diff -q $^ > /dev/null || { echo "$(ECO_FROZEN) is not the table of this patch: run make eco-frozen"; exit 1; }
	@touch $@

# ECO stage on the released routed tile database
$(ECO_TILE_PNR)/eco.inputs: $(TILE_PNR)/7_final.odb $(ECO_TILE)/patch.tcl $(ECO_TILE)/frozen.checked $(TILE_PNR)/sod_tile.sdc \
	$(COMMON_SCRIPTS) $(FLOW_DIR)/sod_tile/settings.tcl $(FLOW_DIR)/sod_tile/eco.tcl FORCE
	$(write_stamp)
$(ECO_TILE_PNR)/7_final.odb $(ECO_TILE_PNR)/final.def $(ECO_TILE_PNR)/final.v $(ECO_TILE_PNR)/final.spef &: \
	$(ECO_TILE_PNR)/eco.inputs
	cd $(CURDIR) && env LEVEL=sod_tile RESULTS=$(ECO_TILE_PNR) START_DB=$(TILE_PNR)/7_final.odb \
	  ECO_PATCH=$(ECO_TILE)/patch.tcl NETLIST=$(ECO_TILE_SYNTH)/sod_tile.v SDC=$(TILE_PNR)/sod_tile.sdc \
	  $(PNR_BACKEND_RUN) -log $(ECO_TILE_PNR)/eco.log $(FLOW_DIR)/sod_tile/eco.tcl
	@for file in $(ECO_TILE_PNR)/7_final.odb $(ECO_TILE_PNR)/final.def $(ECO_TILE_PNR)/final.v $(ECO_TILE_PNR)/final.spef; do \
	  test -s $$file || { echo "no $$file"; exit 1; }; done

$(eval $(call gds_stage,sod_tile,$(ECO_TILE_PNR),$(ECO_TILE_PNR)/final.def,,))
$(eval $(call tile_views_stage,$(ECO_TILE_PNR),$(ECO_TILE_VIEWS),$(ECO_TILE_SYNTH)/sod_tile.v))
ECO_TILE_VIEW_FILES := $(ECO_TILE_VIEWS)/sod_tile.lef $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/sod_tile_$(corner).lib)

eco-tile: $(ECO_TILE_PNR)/final.gds $(ECO_TILE_PNR)/final.v $(ECO_TILE_PNR)/final.spef $(ECO_TILE_VIEW_FILES)

# The top's released layout with the new tile's GDS
$(eval $(call gds_stage,sod_array,$(ECO_ARRAY),$(ARRAY_PNR)/final.def,$(ECO_TILE_VIEW_FILES),$(ECO_TILE_PNR)/final.gds))
eco-array: $(ECO_ARRAY)/final.gds $(ECO_ARRAY_SYNTH)/sod_array.v finish-array

eco: eco-tile eco-array

eco-self-test:
	$(PYTHON) tools/eco_changed.py --self-test
	$(PYTHON) $(FLOW_DIR)/sod_tile/eco_cones.py --self-test
	$(PYTHON) $(FLOW_DIR)/sod_tile/eco_frozen.py --self-test

# The released testbench on the array with the ECO's routed tile, which must list exactly the
# LLR fields that the patched model moves
.PHONY: eco-moved-llrs
eco-moved-llrs: $(ECO_TILE_PNR)/final.v
	MOVED_LLRS_DIR=$(CURDIR)/$(ECO)/moved_llrs bash eco/moved_llrs.sh $<
