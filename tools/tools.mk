# Team tools and their command lines

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version
# $(call synth_run,LEVEL,PACKAGE,OUT_DIR)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(SYNTH_THREADS)

# A constraint that synthesis could not apply is only a warning in its log
# $(call synth_unapplied,LOG) fails where the log has one
synth_unapplied = ! grep 'SDC-002' $(1)
# $(call synth_summary,LOG) prints the slack note of synthesis
synth_summary = grep -h 'FLOW-040' $(1)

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
# $(call equiv_verdict,LOG)
equiv_verdict = grep -o 'Verdict: .*' $(1)
# Job of one level, run in the level's folder with the netlists one folder below
# $(call equiv_job,LEVEL,CLOCKS,EXTRA_LINE[,REFERENCE,NETLIST,REPORT])
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_SEVERAL_CLOCKS := "control_rule: off"
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['$(or $(4),synth/$(1).ref.v)', 'synth/$(1).ref.v.boxes']" \
	"  - ['$(or $(5),synth/$(1).v)', 'synth/$(1).ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(2),'$(clock)'))]" \
	$(3) \
	"constants: {scan_en: 0}" \
	"hints: ['synth/stages']" \
	"threads: $(SYNTH_THREADS)" \
	"budget_wall_s: 1800" \
	"report_json: '$(or $(6),synth/equiv.json)'"

# Routed netlists
# The stitched chains drive the scan outputs, which the RTL joins straight to scan_in through the
# lock-up latches, so these outputs are taken off the reference and off a copy of the netlist.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_NETLIST_SCRIPT := tools/equiv_netlist.py
PYTHON ?= python3
# $(call equiv_reference_run,LEVEL,BLACK_BOXES,SOURCES,REFERENCE)
equiv_reference_run = $(SYNTH) ref --threads $(SYNTH_THREADS) --top $(1) $(addprefix --blackbox ,$(2)) $(addprefix --lib ,$(SS_LIBS)) \
	$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(4).findings -o $(4) $(3)
# $(call equiv_netlist_copy,NETLIST,COPY[,OPTIONS])
equiv_netlist_copy = $(PYTHON) $(EQUIV_NETLIST_SCRIPT) $(1) $(2) $(addprefix --drop-output ,$(EQUIV_SCAN_OUTPUTS)) $(3)

# Self-test: the first AND2 of the netlist becomes an OR2
EQUIV_BAD_GATE := --swap AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
# $(call equiv_differs,LOG) holds where the check found a difference
equiv_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)

# Place and route, where that part of the flow is present
-include tools/pnr.mk

# Functional ECO
# Synthesis of the patched copy, run from the copy's root with the released script
# $(call synth_run_in,SOURCE_DIR,LEVEL,PACKAGE,OUT_DIR)
synth_run_in = cd $(1) && $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) $(2) $(3) $(abspath $(4)) $(SYNTH_THREADS)
# The registers whose next state the patch changes, from the equivalence of the released and the
# patched synthesis. Every difference is reported, so that the list is whole.
EQUIV_ALL_DIFFERENCES := "max_reported_differences: 1000000"
ECO_CHANGED_SCRIPT := tools/eco_changed.py
# $(call eco_changed_run,REPORT,NETLIST,PATTERN,OUT)
eco_changed_run = $(PYTHON) $(ECO_CHANGED_SCRIPT) --report $(1) --netlist $(2) --registers '$(3)' --out $(4)
