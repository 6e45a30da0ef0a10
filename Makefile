# Gladex-SOD build
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := synth
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth synth-tile synth-array counts check-sdc equiv FORCE

# Tools, with the router's own include
include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
PACKAGE := rtl/sod_pkg.sv

# Input stamps
# A stamp holds a hash of the stage's command line, tool version and input files. It is
# rewritten only when that hash changes, so a stage runs again when the content of its inputs
# changes and never for a date alone.
# $(call input_stamp,STAMP,COMMAND,VERSION_COMMAND,FILES)
define input_stamp
$(1): $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(4) > $$@.files
	@{ echo '$(2)'; $(3); cat $$@.files; } | sha256sum > $$@.new
	@rm -f $$@.files
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Package with one engine per tile, for the cell count only
ENGINES1_PACKAGE := $(BUILD)/engines1/sod_pkg.sv

$(ENGINES1_PACKAGE): FORCE
	@mkdir -p $(@D)
	@sed 's/^\(\s*localparam int ENGINES = \)2;/\11;/' $(PACKAGE) > $@.new
	@grep -q '^\s*localparam int ENGINES = 1;' $@.new || { echo "no ENGINES = 2 in $(PACKAGE)"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis of one level
# $(call synth_stage,LEVEL,PACKAGE,OUT_DIR)
define synth_stage
$(eval $(call input_stamp,$(3)/inputs.sha,$(call synth_run,$(1),$(2),$(3)),$(SYNTH_VERSION),$(2) $(filter-out $(PACKAGE),$(RTL)) $(SYNTH_SCRIPT) constraints/$(1).func.sdc))
$(3)/$(1).v: $(3)/inputs.sha
	@echo "synthesis of $(1) into $(3)"
	@$(call synth_run,$(1),$(2),$(3)) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@$(call synth_unapplied,$(3)/synth.log) || { echo "a constraint of $(1) was not applied"; rm -f $$@; exit 1; }
	@$(call synth_summary,$(3)/synth.log)
endef

TILE_SYNTH := $(BUILD)/sod_tile/synth
ARRAY_SYNTH := $(BUILD)/sod_array/synth

$(eval $(call synth_stage,sod_tile,$(PACKAGE),$(TILE_SYNTH)))
$(eval $(call synth_stage,sod_array,$(PACKAGE),$(ARRAY_SYNTH)))
$(eval $(call synth_stage,sod_tile,$(ENGINES1_PACKAGE),$(TILE_SYNTH)/engines1))
$(eval $(call synth_stage,sod_array,$(ENGINES1_PACKAGE),$(ARRAY_SYNTH)/engines1))

synth-tile: $(TILE_SYNTH)/sod_tile.v
synth-array: $(ARRAY_SYNTH)/sod_array.v
synth: synth-tile synth-array

# Cell counts at two engines and at one
COUNTS := $(BUILD)/synth/counts.tsv

$(COUNTS): $(TILE_SYNTH)/sod_tile.v $(ARRAY_SYNTH)/sod_array.v $(TILE_SYNTH)/engines1/sod_tile.v $(ARRAY_SYNTH)/engines1/sod_array.v $(COUNTS_SCRIPT)
	@mkdir -p $(@D)
	@$(call counts_run,$(TILE_SYNTH),$(ARRAY_SYNTH),$(TILE_SYNTH)/engines1,$(ARRAY_SYNTH)/engines1) > $@.new
	@mv -f $@.new $@

counts: $(COUNTS)
	@cat $<

# Constraint checks of the synthesized netlists, each mode
# $(call sdc_check_stage,LEVEL,MODE,NETLISTS)
define sdc_check_stage
$(eval $(call input_stamp,$(BUILD)/$(1)/sdc/$(2).sha,$(call sdc_check_run,$(1),$(3),constraints/$(1).$(2).sdc,REPORT),$(PNR) -version,$(3) constraints/$(1).$(2).sdc $(SDC_CHECK_SCRIPT)))
$(BUILD)/$(1)/sdc/$(2).txt: $(BUILD)/$(1)/sdc/$(2).sha
	@echo "constraint check of $(1) in $(2)"
	@rm -f $$@
	@$(call sdc_check_run,$(1),$(3),constraints/$(1).$(2).sdc,$$@) > $$(@D)/$(2).log 2>&1 || { cat $$@ 2>/dev/null || tail -20 $$(@D)/$(2).log; exit 1; }
	@cat $$@
check-sdc: $(BUILD)/$(1)/sdc/$(2).txt
endef

$(foreach mode,func shift,$(eval $(call sdc_check_stage,sod_tile,$(mode),$(TILE_SYNTH)/sod_tile.v)))
$(foreach mode,func shift,$(eval $(call sdc_check_stage,sod_array,$(mode),$(TILE_SYNTH)/sod_tile.v $(ARRAY_SYNTH)/sod_array.v)))

# Equivalence of each synthesized netlist with its RTL
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder of the level with the netlist one folder below.
SS_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# $(call equiv_stage,LEVEL,CLOCKS,EXTRA_KEY)
define equiv_stage
$(BUILD)/$(1)/synth/$(1).ref.v $(BUILD)/$(1)/synth/$(1).ref.v.boxes: $(BUILD)/$(1)/synth/$(1).v
	@test -s $$@ || { echo "synthesis of $(1) wrote no $$@"; exit 1; }
$(eval $(call input_stamp,$(BUILD)/$(1)/synth/equiv.sha,$(call equiv_run,synth/equiv.yaml) $(2) $(3),$(EQUIV) --version,$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).ref.v))
$(BUILD)/$(1)/synth/equiv.txt: $(BUILD)/$(1)/synth/equiv.sha
	@echo "equivalence of $(1)"
	@rm -f $$@
	@$(call equiv_job,$(1),$(2),$(3)) > $(BUILD)/$(1)/synth/equiv.yaml
	@cd $(realpath $(BUILD))/$(1) && $(call equiv_run,synth/equiv.yaml) > synth/equiv.log 2>&1 || { tail -5 synth/equiv.log; exit 1; }
	@$(call equiv_verdict,$(BUILD)/$(1)/synth/equiv.log) | tee $$@
equiv: $(BUILD)/$(1)/synth/equiv.txt
endef

$(eval $(call equiv_stage,sod_tile,clk))
$(eval $(call equiv_stage,sod_array,clk cfg_clk,$(EQUIV_SEVERAL_CLOCKS)))

# Equivalence of each routed netlist with its RTL
# The job is that of synthesis with the scan outputs taken off both sides. Its text is part of
# the stamp, so a changed option proves the netlist again.
.PHONY: equiv-final equiv-final-self-test
REFERENCE_SOURCES := $(PACKAGE) $(filter-out $(PACKAGE),$(RTL))

# $(call final_equiv_stage,LEVEL,CLOCKS,EXTRA_KEY,BLACK_BOXES[,TOP,SOURCES])
# LEVEL names the folder under build/ and TOP the module (default LEVEL), and SOURCES the RTL of
# the reference (default the released RTL).
define final_equiv_stage
$(eval $(call input_stamp,$(BUILD)/$(1)/final_equiv/reference.sha,$(call equiv_reference_run,$(or $(5),$(1)),$(4),$(or $(6),$(REFERENCE_SOURCES)),REFERENCE),$(SYNTH_VERSION),$(or $(6),$(REFERENCE_SOURCES))))
$(BUILD)/$(1)/final_equiv/$(or $(5),$(1)).ref.v: $(BUILD)/$(1)/final_equiv/reference.sha
	@$(call equiv_reference_run,$(or $(5),$(1)),$(4),$(or $(6),$(REFERENCE_SOURCES)),$$@) > $$(@D)/reference.log 2>&1 || { tail -5 $$(@D)/reference.log; exit 1; }

$(BUILD)/$(1)/final_equiv/$(or $(5),$(1)).v: $(BUILD)/$(1)/pnr/final.v $(EQUIV_NETLIST_SCRIPT)
	@mkdir -p $$(@D)
	@$(call equiv_netlist_copy,$$<,$$@)

$(eval $(call input_stamp,$(BUILD)/$(1)/final_equiv/equiv.sha,$(call equiv_run,final_equiv/equiv.yaml),$(EQUIV) --version; $(call equiv_job,$(or $(5),$(1)),$(2),$(3),final_equiv/$(or $(5),$(1)).ref.v,final_equiv/$(or $(5),$(1)).v,final_equiv/equiv.json),$(BUILD)/$(1)/final_equiv/$(or $(5),$(1)).v $(BUILD)/$(1)/final_equiv/$(or $(5),$(1)).ref.v $(BUILD)/$(1)/synth/$(or $(5),$(1)).ref.v.boxes))
$(BUILD)/$(1)/final_equiv/equiv.txt: $(BUILD)/$(1)/final_equiv/equiv.sha
	@echo "equivalence of the routed $(1)"
	@rm -f $$@
	@$(call equiv_job,$(or $(5),$(1)),$(2),$(3),final_equiv/$(or $(5),$(1)).ref.v,final_equiv/$(or $(5),$(1)).v,final_equiv/equiv.json) > $$(@D)/equiv.yaml
	@cd $$(realpath $(BUILD))/$(1) && $(call equiv_run,final_equiv/equiv.yaml) > final_equiv/equiv.log 2>&1 || { tail -5 final_equiv/equiv.log; exit 1; }
	@$(call equiv_verdict,$$(@D)/equiv.log) > $$@ || { echo "no verdict in $$(@D)/equiv.log"; exit 1; }
	@cat $$@
equiv-final: $(BUILD)/$(1)/final_equiv/equiv.txt

# The same job on a copy with one gate changed has to end in a difference.
$(BUILD)/$(1)/final_equiv/bad/equiv.txt: $(BUILD)/$(1)/pnr/final.v $(BUILD)/$(1)/final_equiv/$(or $(5),$(1)).ref.v $(EQUIV_NETLIST_SCRIPT) FORCE
	@echo "equivalence of the routed $(1) with one gate changed"
	@rm -f $$@
	@mkdir -p $$(@D)
	@$(call equiv_netlist_copy,$$<,$$(@D)/$(or $(5),$(1)).v,$(EQUIV_BAD_GATE))
	@$(call equiv_job,$(or $(5),$(1)),$(2),$(3),final_equiv/$(or $(5),$(1)).ref.v,final_equiv/bad/$(or $(5),$(1)).v,final_equiv/bad/equiv.json) > $$(@D)/equiv.yaml
	@cd $$(realpath $(BUILD))/$(1) && ! $(call equiv_run,final_equiv/bad/equiv.yaml) > final_equiv/bad/equiv.log 2>&1 || { echo "the changed gate passed"; exit 1; }
	@$(call equiv_differs,$$(@D)/equiv.log) || { tail -5 $$(@D)/equiv.log; echo "no difference found in $$(@D)/equiv.log"; exit 1; }
	@$(call equiv_verdict,$$(@D)/equiv.log) | tee $$@
equiv-final-self-test: $(BUILD)/$(1)/final_equiv/bad/equiv.txt
endef

$(eval $(call final_equiv_stage,sod_tile,clk))
$(eval $(call final_equiv_stage,sod_array,clk cfg_clk,$(EQUIV_SEVERAL_CLOCKS),sod_tile))

# Place and route, from their own include
-include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk
-include flow/grade.mk

# Project checks on the final layouts
# Every check first fails on its own bad inputs. A check that fails is a listed miss, not a
# failure, where signoff/pending holds its key.
# $(call own_check,KEY,COMMAND)
own_check = $(2) || { grep -q '^$(1)[[:space:]]' signoff/pending && echo "listed miss: $(1)"; }
CHECK_LOGS := $(BUILD)/checks/logs
FINAL_DEFS := $(TILE_PNR)/final.def $(ARRAY_PNR)/final.def
TILE_FINAL_LEF := $(TILE_PNR)/views/sod_tile.lef

.PHONY: checks checks-self-test
checks-self-test:
	python3 checks/vt_share.py --self-test
	python3 checks/hold_buffers.py --self-test
	python3 checks/cell_census.py --self-test
	python3 checks/top_unchanged.py --self-test
	python3 checks/clock_gating.py --self-test
	python3 checks/scan_chains.py --self-test
	python3 checks/tile_wires.py --self-test
	python3 checks/placed_timing.py --self-test
	python3 checks/bench_period.py --self-test
	bash checks/reset_sim/run.sh --self-test
	TIMER="$(PNR_TIMER_RUN)" bash checks/timing.sh flat_timing --self-test
	TIMER="$(PNR_TIMER_RUN)" bash checks/timing.sh clock_skew --self-test
	TIMER="$(PNR_TIMER_RUN)" bash checks/timing.sh view_timing --self-test

# Checks of one build of the array
# $(call array_checks,LOGS,TILE_PNR,ARRAY_PNR,TILE_LEF,TILE_SYNTH,ARRAY_SYNTH,TIMER_ENV,FUNC_SDC,WORK)
# TILE_PNR holds the tile's final DEF, netlist and placement, TILE_LEF its final abstract, and
# TIMER_ENV the netlists, parasitics and views of the flat timing checks, which read FUNC_SDC in
# the functional mode and the released shift SDC in shift mode.
define array_checks
	@mkdir -p $(1)
	$(call own_check,floorplan,$(MAKE) check-floorplan CHECK_TILE_DEF=$(2)/final.def CHECK_ARRAY_DEF=$(3)/final.def CHECK_TILE_LEF=$(4))
	$(call own_check,vt_share,python3 checks/vt_share.py --tile $(2)/final.def --array $(3)/final.def | tee $(1)/vt_share.log)
	$(call own_check,hold_buffers,python3 checks/hold_buffers.py --inputs $(2)/final.def $(3)/final.def | tee $(1)/hold_buffers.log)
	$(call own_check,cell_census,python3 checks/cell_census.py --tile-def $(2)/final.def --array-def $(3)/final.def \
	  --tile-netlist $(2)/final.v --array-netlist $(3)/final.v --tile-lef $(4) \
	  | tee $(1)/cell_census.log)
	$(call own_check,clock_gating,python3 checks/clock_gating.py --tile $(2)/final.def --array $(3)/final.def \
	  --tile-lef $(4) | tee $(1)/clock_gating.log)
	$(call own_check,scan_chains,python3 checks/scan_chains.py --tile $(2)/final.def --array $(3)/final.def \
	  --tile-lef $(4) | tee $(1)/scan_chains.log)
	$(call own_check,reset_sim,RESET_SIM_DIR=$(9)/reset_sim TILE_NETLIST=$(strip $(5)) ARRAY_NETLIST=$(strip $(6)) \
	  bash checks/reset_sim/run.sh | tee $(1)/reset_sim.log)
	$(call own_check,scan_shift,SCAN_SHIFT_DIR=$(9)/scan_shift TILE_NETLIST=$(2)/final.v TILE_DEF=$(2)/4_place.def \
	  TILE_LEF=$(4) ARRAY_NETLIST=$(3)/final.v bash checks/scan_shift/run.sh | tee $(1)/scan_shift.log)
	$(call own_check,bumps,python3 flow/sod_array/bumps.py $(3)/final.def | diff -q - signoff/sod_array.bumps.toml)
	$(call own_check,tile_wires,python3 checks/tile_wires.py --array $(3)/final.def --tile-lef $(4) \
	  --tile-def $(2)/final.def | tee $(1)/tile_wires.log)
	$(foreach mode,func shift,$(foreach corner,SS FF,
	$(call own_check,flat_timing,$(7) SDC=$(if $(filter func,$(mode)),$(8),constraints/sod_array.shift.sdc) CHECK_WORK=$(9)/timing \
	  bash checks/timing.sh flat_timing $(corner) $(mode) | tee $(1)/flat_timing_$(mode)_$(corner).log)))
	$(foreach corner,SS FF,
	$(call own_check,clock_skew,$(7) SDC=$(8) CHECK_WORK=$(9)/timing bash checks/timing.sh clock_skew $(corner) \
	  | tee $(1)/clock_skew_$(corner).log))
	$(foreach mode,func shift,$(foreach corner,SS TT FF,
	$(call own_check,view_timing,$(7) SDC=$(if $(filter func,$(mode)),$(8),constraints/sod_array.shift.sdc) CHECK_WORK=$(9)/timing \
	  bash checks/timing.sh view_timing $(corner) $(mode) | tee $(1)/view_timing_$(mode)_$(corner).log)))
endef

RELEASE_TIMER_ENV := TIMER="$(PNR_TIMER_RUN)" TILE_NETLIST=$(TILE_PNR)/final.v TILE_SPEF=$(TILE_PNR)/final.spef \
	ARRAY_NETLIST=$(ARRAY_PNR)/final.v ARRAY_SPEF=$(ARRAY_PNR)/final.spef TILE_VIEWS=$(TILE_FINAL_VIEWS)

checks: checks-self-test finish-tile finish-array
	$(call array_checks,$(CHECK_LOGS),$(TILE_PNR),$(ARRAY_PNR),$(TILE_FINAL_LEF),$(TILE_SYNTH)/sod_tile.v,\
	  $(ARRAY_SYNTH)/sod_array.v,$(RELEASE_TIMER_ENV),constraints/sod_array.func.sdc,$(BUILD)/checks)

# Project checks on the ECO'd array
# The top's released layout with the ECO tile's netlist, parasitics and views: the top's own
# files as release 1.0's sign-off judged them, flat timing in both modes, skew, the tile-to-tile
# wires and the views against flat timing.
ECO_CHECK_LOGS := $(BUILD)/checks/eco_logs
ECO_TIMER_ENV := TIMER="$(PNR_TIMER_RUN)" TILE_NETLIST=$(ECO_TILE_PNR)/final.v TILE_SPEF=$(ECO_TILE_PNR)/final.spef \
	TILE_VIEWS=$(ECO_TILE_VIEWS)

.PHONY: checks-eco
checks-eco: checks-self-test eco-self-test eco
	@mkdir -p $(ECO_CHECK_LOGS)
	$(call own_check,top_unchanged,python3 checks/top_unchanged.py --report $(SIGNOFF_OUT)/sod_array/report.json \
	  $(ARRAY_PNR)/final.def $(ARRAY_SYNTH)/sod_array.v | tee $(ECO_CHECK_LOGS)/top_unchanged.log)
	cmp $(ARRAY_SYNTH)/sod_array.v $(ECO_ARRAY_SYNTH)/sod_array.v
	$(call own_check,tile_wires,python3 checks/tile_wires.py --array $(ARRAY_PNR)/final.def --tile-lef $(ECO_TILE_VIEWS)/sod_tile.lef \
	  --tile-def $(ECO_TILE_PNR)/final.def | tee $(ECO_CHECK_LOGS)/tile_wires.log)
	$(call own_check,flat_timing,$(ECO_TIMER_ENV) bash checks/timing.sh flat_timing SS func | tee $(ECO_CHECK_LOGS)/flat_timing_func_SS.log)
	$(call own_check,flat_timing,$(ECO_TIMER_ENV) bash checks/timing.sh flat_timing FF func | tee $(ECO_CHECK_LOGS)/flat_timing_func_FF.log)
	$(call own_check,flat_timing,$(ECO_TIMER_ENV) bash checks/timing.sh flat_timing SS shift | tee $(ECO_CHECK_LOGS)/flat_timing_shift_SS.log)
	$(call own_check,flat_timing,$(ECO_TIMER_ENV) bash checks/timing.sh flat_timing FF shift | tee $(ECO_CHECK_LOGS)/flat_timing_shift_FF.log)
	$(call own_check,clock_skew,$(ECO_TIMER_ENV) bash checks/timing.sh clock_skew SS | tee $(ECO_CHECK_LOGS)/clock_skew_SS.log)
	$(call own_check,clock_skew,$(ECO_TIMER_ENV) bash checks/timing.sh clock_skew FF | tee $(ECO_CHECK_LOGS)/clock_skew_FF.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing SS func | tee $(ECO_CHECK_LOGS)/view_timing_func_SS.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing TT func | tee $(ECO_CHECK_LOGS)/view_timing_func_TT.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing FF func | tee $(ECO_CHECK_LOGS)/view_timing_func_FF.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing SS shift | tee $(ECO_CHECK_LOGS)/view_timing_shift_SS.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing TT shift | tee $(ECO_CHECK_LOGS)/view_timing_shift_TT.log)
	$(call own_check,view_timing,$(ECO_TIMER_ENV) bash checks/timing.sh view_timing FF shift | tee $(ECO_CHECK_LOGS)/view_timing_shift_FF.log)

# Sign-off
# Every level from a clean checkout to GDS, the project checks, then the sign-off command on the
# tile and the top of the grade, of release 1.0 and of the ECO, one at a time. The top's run reads
# the tile's report when it starts, for the levels check and each tile's power, so the tile must
# have passed first.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
# The 1.2 GHz grade takes flags of its own, so that the release bars (--release) can apply to the
# grade alone while the ECO top stays open on its listed 'tool:' item.
SIGNOFF_1200_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-tile signoff-array signoff-tile-eco signoff-array-eco signoff-1200 signoff-tile-1200 \
	signoff-array-1200
signoff: checks checks-1200
	$(MAKE) equiv-final-self-test equiv-final
	$(MAKE) signoff-1200
	$(MAKE) signoff-tile
	$(MAKE) signoff-array
	$(MAKE) checks-eco
	$(MAKE) signoff-tile-eco
	$(MAKE) signoff-array-eco
signoff-1200:
	$(MAKE) signoff-tile-1200
	$(MAKE) signoff-array-1200
signoff-tile: finish-tile
	$(SIGNOFF) run signoff/sod_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sod_tile
signoff-array: finish-array
	$(SIGNOFF) run signoff/sod_array.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sod_array
signoff-tile-eco: eco-tile
	$(SIGNOFF) run signoff/sod_tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sod_tile_eco
signoff-array-eco: eco-array
	$(SIGNOFF) run signoff/sod_array_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sod_array_eco
signoff-tile-1200: finish-tile-1200
	$(SIGNOFF) run signoff/sod_tile_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_1200_FLAGS) --out $(SIGNOFF_OUT)/sod_tile_1200
signoff-array-1200: finish-array-1200
	$(SIGNOFF) run signoff/sod_array_1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_1200_FLAGS) --out $(SIGNOFF_OUT)/sod_array_1200

# Hand-off views
# The top's GDS holds the tiles. The tile goes with its abstract and a timing view per corner,
# and each level with its netlist, parasitics and constraints by mode. A copy is given as
# FOLDER/NAME=SOURCE, for the copy and for the manifest. Release 1.1 hands off the ECO's tile
# with the top's released layout, and release 1.0's views stay available.
# The GDS read-back imports klayout, which the EDA Python carries
HANDOFF_GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# A failed check does not stop the hand-off, so that every check leaves its log. The manifest
# reads each verdict from the last line of its log and fails the target on any miss.
# $(call handoff_check,LOGS,NAME,COMMAND)
handoff_check = $(3) 2>&1 | tee $(1)/$(2).log || true

.PHONY: handoff handoff-1.0 handoff-1200 handoff-self-test
handoff-self-test:
	$(HANDOFF_GDS_PYTHON) handoff/gds_readback.py --self-test
	TIMER="$(PNR_TIMER_RUN)" bash handoff/netlist_load.sh --self-test
	$(PYTHON) handoff/lef_check.py --self-test
	$(PYTHON) handoff/liberty_check.py --self-test
	$(PYTHON) handoff/manifest.py --self-test

# $(call handoff_stage,TARGET,FOLDER,TILE_PNR,TILE_VIEWS,ARRAY_GDS,TILE_REPORT,ARRAY_REPORT,STAND_INS[,ARRAY_PNR,GRADE,REFERENCE_LEF])
# STAND_INS: level=log of the own check that stands in for a level's open 'tool:' items. A grade
# (GRADE 1200) takes its own functional SDCs and the released shift SDCs, and its tile abstract
# must equal REFERENCE_LEF in size and pins.
define handoff_stage
$(1)_ARRAY_PNR := $(or $(9),$(ARRAY_PNR))
$(1)_COPIES := sod_array/sod_array.gds=$(5) sod_array/sod_array.v=$$($(1)_ARRAY_PNR)/final.v \
	sod_array/sod_array.spef=$$($(1)_ARRAY_PNR)/final.spef \
	sod_tile/sod_tile.gds=$(3)/final.gds sod_tile/sod_tile.v=$(3)/final.v sod_tile/sod_tile.spef=$(3)/final.spef \
	$$(foreach view,sod_tile.lef $$(foreach corner,SS TT FF,sod_tile_$$(corner).lib),sod_tile/$$(view)=$(4)/$$(view)) \
	$$(foreach level,sod_tile sod_array,$$(foreach mode,func shift,\
	  $$(level)/$$(level).$$(mode).sdc=constraints/$$(level)$$(if $$(filter func,$$(mode)),$(if $(10),_$(10))).$$(mode).sdc))
$(1)_REPORTS := sod_tile=$(strip $(6)) sod_array=$(strip $(7))
$(1): handoff-self-test $$(foreach copy,$$($(1)_COPIES),$$(lastword $$(subst =, ,$$(copy)))) $(11)
	@for report in $$($(1)_REPORTS); do \
	  test -s $$$${report#*=} || { echo "no sign-off report of $$$${report%%=*} ($$$${report#*=}): run make signoff first"; exit 1; }; \
	done
	@rm -rf $(2) && mkdir -p $(2)/sod_array $(2)/sod_tile $(2)/logs
	@for copy in $$($(1)_COPIES); do cp $$$${copy#*=} $(2)/$$$${copy%%=*} || exit 1; done
	@echo "$$(words $$($(1)_COPIES)) files copied into $(2)"
	$$(call handoff_check,$(2)/logs,gds_readback,$$(HANDOFF_GDS_PYTHON) handoff/gds_readback.py --gds $(2)/sod_array/sod_array.gds \
	  --array-def $$($(1)_ARRAY_PNR)/final.def --tile-def $(3)/final.def)
	$$(call handoff_check,$(2)/logs,netlist_load,TIMER="$$(PNR_TIMER_RUN)" TILE_NETLIST=$(2)/sod_tile/sod_tile.v \
	  ARRAY_NETLIST=$(2)/sod_array/sod_array.v bash handoff/netlist_load.sh)
	$$(call handoff_check,$(2)/logs,lef_check,$$(PYTHON) handoff/lef_check.py --lef $(2)/sod_tile/sod_tile.lef --def $(3)/final.def \
	  $(if $(11),--same-as $(11)))
	$$(call handoff_check,$(2)/logs,liberty_check,$$(PYTHON) handoff/liberty_check.py --views $(2)/sod_tile \
	  --lef $(2)/sod_tile/sod_tile.lef)
	$$(PYTHON) handoff/manifest.py --handoff $(2) --logs $(2)/logs --signoff-command "$$(SIGNOFF)" \
	  $$(addprefix --copy ,$$($(1)_COPIES)) $$(addprefix --report ,$$($(1)_REPORTS)) $$(addprefix --stand-in ,$(8)) \
	  | tee $(2)/logs/manifest.log
endef

$(eval $(call handoff_stage,handoff,$(BUILD)/handoff,$(ECO_TILE_PNR),$(ECO_TILE_VIEWS),$(ECO_ARRAY)/final.gds,\
	$(SIGNOFF_OUT)/sod_tile_eco/report.json,$(SIGNOFF_OUT)/sod_array_eco/report.json,sod_array=$(ECO_CHECK_LOGS)/top_unchanged.log))
$(eval $(call handoff_stage,handoff-1.0,$(BUILD)/handoff_1.0,$(TILE_PNR),$(TILE_FINAL_VIEWS),$(ARRAY_PNR)/final.gds,\
	$(SIGNOFF_OUT)/sod_tile/report.json,$(SIGNOFF_OUT)/sod_array/report.json))
$(eval $(call handoff_stage,handoff-1200,$(BUILD)/handoff_1200,$(G_TILE_PNR),$(G_TILE_FINAL_VIEWS),$(G_ARRAY_PNR)/final.gds,\
	$(SIGNOFF_OUT)/sod_tile_1200/report.json,$(SIGNOFF_OUT)/sod_array_1200/report.json,,$(G_ARRAY_PNR),1200,\
	$(ECO_TILE_VIEWS)/sod_tile.lef))

# Continuous integration
# The layout groups of the sign-off command fail on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an unrouted net or negative
# slack, unless signoff/pending lists the item.
LAYOUT_GROUPS := placement,macros,grid,routing,parasitics,corners,slack,clocks,constrained,sdc,exceptions,electrical

.PHONY: ci ci-model ci-function ci-function-tile ci-function-array ci-function-1200 ci-flow ci-layout ci-layout-tile \
	ci-layout-array ci-layout-eco ci-layout-1200 ci-early ci-early-1200
# The function checks of both levels run beside the flow. Their bench builds hold one core
# each for minutes, so the tile's checks get 3 cores, the array's 7 and the grade's bench 2, next
# to the router's 8. The array's checks take about 5 minutes and its fault check 5 more, within
# the flow's time; its mutant check (8 minutes at 7 cores) and the grade's mutants and coverage
# are left to make signoff. The layout groups of every level and the early groups then run
# together, on the databases that ci-flow built.
CI_TILE_CORES ?= $(SIGNOFF_CORES)
CI_ARRAY_CORES ?= $(SIGNOFF_CORES)
CI_1200_CORES ?= $(SIGNOFF_CORES)

ci: ci-model
	$(MAKE) -j4 --output-sync=target ci-function-tile ci-function-array ci-function-1200 ci-flow \
	  CI_TILE_CORES=3 CI_ARRAY_CORES=7 CI_1200_CORES=2
	$(MAKE) -j4 --output-sync=target ci-layout-tile ci-layout-array ci-layout-eco ci-layout-1200 ci-early ci-early-1200 \
	  SIGNOFF_CORES=4

ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check
	$(MAKE) eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q tests/test_model.py
	$(MAKE) handoff-self-test

ci-function: ci-function-tile ci-function-array

ci-function-tile:
	$(SIGNOFF) run signoff/sod_tile.toml -j $(CI_TILE_CORES) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_tile_function

ci-function-array:
	$(SIGNOFF) run signoff/sod_array.toml -j $(CI_ARRAY_CORES) --only lock,design,bench,coverage,faults --out $(BUILD)/signoff/ci_array_function

# The grade's bench at its own period, on the patched RTL
ci-function-1200: eco-source
	$(SIGNOFF) run signoff/sod_array_1200.toml -j $(CI_1200_CORES) --only lock,bench --out $(BUILD)/signoff/ci_1200_function

# The flow's own stages run one at a time.
ci-flow:
	$(MAKE) -j1 synth equiv check-sdc place
	$(call own_check,placed_timing,python3 checks/placed_timing.py sod_tile=$(BUILD)/sod_tile/pnr/reports/4_place_summary.txt sod_array=$(BUILD)/sod_array/pnr/reports/4_place_summary.txt)
	$(MAKE) -j1 route finish-tile finish-array
	$(MAKE) -j1 place-1200
	$(call own_check,placed_timing,python3 checks/placed_timing.py --period-ps 833 sod_tile_1200=$(G_TILE_PNR)/reports/4_place_summary.txt sod_array_1200=$(G_ARRAY_PNR)/reports/4_place_summary.txt)
	$(MAKE) -j1 finish-1200
	$(MAKE) -j1 equiv-final-self-test equiv-final
	$(MAKE) -j1 checks
	$(MAKE) -j1 checks-1200
	$(MAKE) -j1 eco-self-test eco

ci-layout: ci-layout-tile ci-layout-array

ci-layout-tile:
	$(SIGNOFF) run signoff/sod_tile.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS) --out $(BUILD)/signoff/ci_tile_layout

ci-layout-array:
	$(SIGNOFF) run signoff/sod_array.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS) --out $(BUILD)/signoff/ci_array_layout

# The ECO's layout groups, on the ECO tile and the top with its views
ci-layout-eco:
	$(SIGNOFF) run signoff/sod_tile_eco.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS),frozen --out $(BUILD)/signoff/ci_tile_eco_layout
	$(SIGNOFF) run signoff/sod_array_eco.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS),frozen --out $(BUILD)/signoff/ci_array_eco_layout

# The grade's layout groups
ci-layout-1200:
	$(SIGNOFF) run signoff/sod_tile_1200.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS) --out $(BUILD)/signoff/ci_tile_1200_layout
	$(SIGNOFF) run signoff/sod_array_1200.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_GROUPS) --out $(BUILD)/signoff/ci_array_1200_layout

ci-early-1200:
	$(SIGNOFF) run signoff/sod_tile_1200.toml -j $(SIGNOFF_CORES) --early $(G_TILE_PNR)/4_place.def --out $(BUILD)/signoff/ci_tile_1200_early
	$(SIGNOFF) run signoff/sod_array_1200.toml -j $(SIGNOFF_CORES) --early $(G_ARRAY_PNR)/4_place.def --out $(BUILD)/signoff/ci_array_1200_early

ci-early:
	$(SIGNOFF) run signoff/sod_tile.toml -j $(SIGNOFF_CORES) --early $(BUILD)/sod_tile/pnr/4_place.def --out $(BUILD)/signoff/ci_tile_early
	$(SIGNOFF) run signoff/sod_array.toml -j $(SIGNOFF_CORES) --early $(BUILD)/sod_array/pnr/4_place.def --out $(BUILD)/signoff/ci_array_early
	$(SIGNOFF) run signoff/sod_tile_eco.toml -j $(SIGNOFF_CORES) --early $(ECO_TILE_PNR)/final.def --out $(BUILD)/signoff/ci_tile_eco_early

FORCE:
