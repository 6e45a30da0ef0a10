# Team tools and their command lines

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version
# $(call synth_run,LEVEL,PACKAGE,OUT_DIR)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(SYNTH_THREADS)

# Constraint check of a synthesized netlist, in the timer of the router
PNR ?= laypnr
SDC_CHECK_THREADS := 4
SDC_CHECK_SCRIPT := tools/check_sdc.tcl
# $(call sdc_check_run,TOP,NETLISTS,SDC,REPORT)
sdc_check_run = CHECK_TOP=$(1) CHECK_NETLISTS="$(2)" CHECK_SDC=$(3) CHECK_REPORT=$(4) \
	$(PNR) -threads $(SDC_CHECK_THREADS) -no_init -no_splash -exit $(SDC_CHECK_SCRIPT)

# Cell counts from the synthesis summaries
COUNTS_SCRIPT := tools/synth_counts.tcl
# $(call counts_run,ENGINES2_TILE_DIR,ENGINES2_ARRAY_DIR,ENGINES1_TILE_DIR,ENGINES1_ARRAY_DIR)
counts_run = tclsh $(COUNTS_SCRIPT) $(1) $(2) $(3) $(4)

# Simulation
SIM ?= poppy
SIM_SEED ?= 1
# $(call sim_run,FILE_LIST,TOP)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED)
# $(call verilate_run,VERILATOR_OPTIONS)
verilate_run = $(SIM) verilate $(1)

# Equivalence
EQUIV ?= eqcheck
# $(call equiv_run,JOB)
equiv_run = $(EQUIV) --config $(1)

# Place and route, where that part of the flow is present
-include tools/pnr.mk
