# ----------------------------------------------------------------------
# Makefile              Wapiti-TSE from RTL to hand-off views
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
BLOCKS      := tse_engine tse_top
CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

include tools/tools.mk

# Run named by the generated documents, by default the commit of the checkout
RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: all lint bench views ci-flow signoff clean FORCE
.PHONY: $(BLOCKS) $(foreach step,synth equiv early signoff,$(addprefix $(step)-,$(BLOCKS)))

all: views

# ----------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------

# Each level's RTL, bench and constraints are listed once, in its design
# description, which sign-off reads as well.
DESIGN_tse_engine ?= designs/tse_engine.json
DESIGN_tse_top    ?= designs/tse_top.json

design_field = $(shell python3 -c 'import json, sys; \
    d = json.load(open(sys.argv[1])); \
    [d := d.get(key) or {} for key in sys.argv[2].split(".")]; \
    print(" ".join(d) if isinstance(d, list) else d)' $(1) $(2) 2>/dev/null)

rtl_files   = $(call design_field,$(DESIGN_$(1)),files)

# The main period, clk's in the top's design description. It is the one
# setting that both levels' constraints, the benches and the own checks
# take the period from, as CLK_PERIOD. Both levels' descriptions must
# agree.
main_period = $(shell python3 -c 'import json, sys; \
    print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"])' $(1) 2>/dev/null)
export CLK_PERIOD := $(call main_period,$(DESIGN_tse_top))
ifneq ($(CLK_PERIOD),$(call main_period,$(DESIGN_tse_engine)))
$(error clk is $(CLK_PERIOD) ns in $(DESIGN_tse_top) and $(call main_period,$(DESIGN_tse_engine)) ns in $(DESIGN_tse_engine))
endif

# The top that the top's own checks and the hand-off documents take. A
# later ECO of the top names its own, whose checks then write to folders
# tagged with its name.
TOP     ?= tse_top
TOP_TAG := $(patsubst tse_top%,%,$(TOP))
sdc_files   = $(call design_field,$(DESIGN_$(1)),flow.sdc)

# Hardened blocks that a level places, and the views it reads of them
SUBBLOCKS_tse_top    := tse_engine
SUBBLOCKS_tse_engine :=
block_views = $(foreach sub,$(SUBBLOCKS_$(1)),$(BUILD)/$(sub)/views/$(sub).lef \
                $(BUILD)/$(sub)/views/$(sub).gds $(foreach corner,$(CORNERS),$(BUILD)/$(sub)/views/$(sub)_$(corner).lib))

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs or a tool
# version changes. Its stamp holds the hash of the inputs it was run on.
# $(1) stamp, $(2) inputs, $(3) recipe
define hashed
	@mkdir -p $(dir $(1)) && \
	hash=$$({ echo "$(TOOL_VERSIONS) $(THREADS) $(CLK_PERIOD)"; sha256sum $(sort $(2)); } | sha256sum | cut -c1-64); \
	if [[ -f $(1) && "$$(cat $(1))" == "$$hash" ]]; then \
	    echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	    echo "$(notdir $(basename $(1))): running"; rm -f $(1); \
	    $(3); \
	    echo "$$hash" > $(1); \
	fi
endef

FORCE:

# ----------------------------------------------------------------------
# Lint and bench
# ----------------------------------------------------------------------

# Kit cells in the RTL (the clock gate) come from the kit's models, whose
# own warnings are not the project's.
KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERILATOR_LINT := verilator --lint-only --quiet -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
                  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(BUILD)/lint/kit.vlt \
                  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v -y tb/models

lint:
	@mkdir -p $(BUILD)/lint
	@printf '`verilator_config\nlint_off -file "$(PDK_ROOT)/*"\n' > $(BUILD)/lint/kit.vlt
	@$(foreach block,$(BLOCKS),\
	    echo "lint $(block)"; \
	    printf '%s\n' $(call rtl_files,$(block)) > $(BUILD)/lint/$(block).f; \
	    $(VERILATOR_LINT) --top-module $(block) $(call rtl_files,$(block)) && \
	    $(call lint_synth,$(block),$(BUILD)/lint/$(block).f,$(wildcard tb/models/*.sv)) > $(BUILD)/lint/$(block).log 2>&1 || \
	    { cat $(BUILD)/lint/$(block).log; exit 1; };)

BENCH_DESIGN ?= $(DESIGN_tse_top)
BENCH_OUT    ?= $(BUILD)/bench

bench:
	@mkdir -p $(BENCH_OUT)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(call design_field,$(BENCH_DESIGN),files) $(call design_field,$(BENCH_DESIGN),bench.files) \
	    > $(BENCH_OUT)/files.f
	@python3 -c 'import json, sys; \
	    [print(run, "+period_ns=$(CLK_PERIOD)") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(BENCH_DESIGN) \
	    > $(BENCH_OUT)/runs.txt
	@failed=0; index=0; \
	while read -r plusargs; do \
	    index=$$((index + 1)); log=$(BENCH_OUT)/run$$index.log; \
	    if $(call sim_run,$(BENCH_OUT)/files.f,$(call design_field,$(BENCH_DESIGN),bench.top),1,$$plusargs,$$log) \
	        && $(call sim_passed,$$log); then \
	        echo "pass  $$plusargs"; \
	    else \
	        echo "FAIL  $$plusargs  ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "$$((index - failed)) passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Stage scripts, and the scripts that each sources beside the setup
STAGES := floorplan place cts groute droute downsize eco finish

script_floorplan = flow/$(1)/floorplan.tcl
script_place     = flow/lib/place.tcl
script_cts       = flow/lib/cts.tcl
script_groute    = flow/lib/route.tcl
script_droute    = flow/lib/route.tcl
script_downsize  = flow/lib/downsize.tcl
script_eco       = flow/$(1)/eco.tcl
script_finish    = flow/lib/finish.tcl

sourced_floorplan = flow/lib/floorplan.tcl flow/lib/scan.tcl $(wildcard flow/$(1)/pin_places.tcl)
sourced_place     = flow/lib/scan.tcl flow/lib/spares.tcl
sourced_cts       = flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_balance.tcl)
sourced_downsize  = $(wildcard flow/$(1)/downsize.tcl)
sourced_finish    = flow/lib/stream.py

# Stage order: each reads the database of the one before
index_floorplan  := 1
index_place      := 2
index_cts        := 3
index_groute     := 4
index_droute     := 5
index_downsize   := 6
index_eco        := 7
index_finish     := 8

previous_place    := floorplan
previous_cts      := place
previous_groute   := cts
previous_droute   := groute
previous_downsize := droute
previous_eco      := downsize
previous_finish   := eco

stage_file   = $(BUILD)/$(1)/$(index_$(2))_$(2)

# The floorplan starts from the synthesized netlist
stage_input  = $(if $(previous_$(2)),$(call stage_file,$(1),$(previous_$(2))).odb,$(BUILD)/$(1)/synth/$(1).v)
stage_before = $(if $(previous_$(2)),$(call stage_file,$(1),$(previous_$(2))).stamp,$(BUILD)/$(1)/synth/synth.stamp)

block_setup = flow/$(1)/setup.tcl $(call sdc_files,$(1)) $(call block_views,$(1))
setup_files = flow/lib/setup.tcl tools/pnr_options.tcl $(call block_setup,$(1))

# $(1) block, $(2) stage
define stage_rule
$(call stage_file,$(1),$(2)).stamp: $(call stage_before,$(1),$(2)) FORCE
	$$(call hashed,$$@,$(call setup_files,$(1)) $(call script_$(2),$(1)) $(call sourced_$(2),$(1)) \
	    $(call stage_input,$(1),$(2)),\
	    mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	    $(call pnr_run,$(1),$(2),$(call script_$(2),$(1))))
endef

$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(block),$(stage)))))

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

define synth_rule
$(BUILD)/$(1)/synth/synth.stamp: $(foreach sub,$(SUBBLOCKS_$(1)),$(BUILD)/$(sub)/views.stamp) FORCE
	$$(call hashed,$$@,$(call rtl_files,$(1)) tools/synth.tcl $(call block_setup,$(1)),\
	    rm -rf $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/synth/hints && \
	    printf '%s\n' $(call rtl_files,$(1)) > $(BUILD)/$(1)/synth/files.f && \
	    $(call synth_run,$(1),$(BUILD)/$(1)/synth/files.f,$(BUILD)/$(1)/synth) || \
	    { tail -n 30 $(BUILD)/$(1)/synth/synth.log; false; }; \
	    grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log)

synth-$(1): $(BUILD)/$(1)/synth/synth.stamp
endef

$(foreach block,$(BLOCKS),$(eval $(call synth_rule,$(block))))

# ----------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------

# The modes of sign-off, each handed off as a resolved SDC of its own.
# The flow's own modes (flow, free) are not handed off.
VIEW_MODES_tse_engine := func shift
VIEW_MODES_tse_top    := func shift bist

# Each corner's timing view and each mode's constraints are written in a
# session of their own. The constraints read the slow corner's parasitics,
# so they come after the corners. The folder is emptied first, so that it
# holds the hand-off files of this run and nothing else. The runs are
# separate commands, not a chain of &&, so that the shell's -e stops at a
# failed run before the stamp is written.
define views_rule
$(BUILD)/$(1)/views.stamp: $(call stage_file,$(1),finish).stamp FORCE
	$$(call hashed,$$@,$(call setup_files,$(1)) flow/lib/views.tcl $(wildcard flow/$(1)/views.tcl) $(call stage_file,$(1),finish).odb \
	    $(call stage_file,$(1),finish).gds,\
	    rm -rf $(BUILD)/$(1)/views; mkdir -p $(BUILD)/$(1)/views; \
	    $(foreach view,abstract $(CORNERS) $(addprefix sdc_,$(VIEW_MODES_$(1))),\
	        $(call pnr_run,$(1),views_$(view),flow/lib/views.tcl,VIEW=$(view)); ) \
	    cp $(call stage_file,$(1),finish).gds $(BUILD)/$(1)/views/$(1).gds)

$(1): $(BUILD)/$(1)/views.stamp
endef

$(foreach block,$(BLOCKS),$(eval $(call views_rule,$(block))))

views: $(BLOCKS)

# Each mode's SDC is read by the open timer with nothing but the level's
# hand-off views and the kit's Liberty, as chip integration reads it.
# Each is read at the slow and the fast corner with the level's parasitics
# of that corner, which also gives the slack that the views show.
VIEWS_CHECK         := $(BUILD)/views_check$(TOP_TAG)
VIEWS_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

# The hand-off's levels, each with the folder of its build
VIEW_FOLDER_tse_engine := tse_engine
VIEW_FOLDER_tse_top    := $(TOP)

# $(1) level, $(2) mode, $(3) corner
views_check_run = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_VIEWS=$(BUILD)/$(VIEW_FOLDER_$(1))/views \
    CHECK_BLOCK_VIEWS="$(foreach sub,$(SUBBLOCKS_$(1)),$(BUILD)/$(sub)/views)" \
    CHECK_REPORT=$(VIEWS_CHECK)/$(1)_$(2)_$(3).rpt \
    sta -no_init -no_splash -threads $(THREADS) -exit tests/views/check_sdc.tcl > $(VIEWS_CHECK)/$(1)_$(2)_$(3).log 2>&1

.PHONY: views-check views-table

views-check: $(foreach block,$(BLOCKS),$(BUILD)/$(VIEW_FOLDER_$(block))/views.stamp)
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@failed=0; \
	$(foreach block,$(BLOCKS),$(foreach mode,$(VIEW_MODES_$(block)),$(foreach corner,$(VIEWS_CHECK_CORNERS),\
	    report=$(VIEWS_CHECK)/$(block)_$(mode)_$(corner); \
	    if $(call views_check_run,$(block),$(mode),$(corner)) && \
	        [[ "$$(tail -n 1 $$report.rpt 2>/dev/null)" == "result PASS" ]]; then \
	        echo "pass  $(block) $(mode) $(corner)  $$(grep '^slack' $$report.rpt | tr -s ' ' | paste -sd ' ')"; \
	    else \
	        echo "FAIL  $(block) $(mode) $(corner)  ($$report.rpt)"; failed=1; \
	        { grep '^fail' $$report.rpt || tail -n 5 $$report.log; } 2>/dev/null | head -n 5 || true; \
	    fi;))) \
	exit $$failed

# The view table of the integration notes, from this build, for the run
# named by RUN
VIEWS_DOC ?= doc/integration.rst

views-table:
	@if [[ -z "$(RUN)" ]]; then echo "views-table: name the run, as in make views-table RUN=name"; exit 1; fi
	python3 tests/views/views_table.py --run "$(RUN)" --build $(BUILD) --corners $(CORNERS) \
	    $(foreach block,$(BLOCKS),--level $(block) $(VIEW_MODES_$(block)) --folder $(block)=$(VIEW_FOLDER_$(block))) \
	    --checks $(VIEWS_CHECK) --check-corners $(VIEWS_CHECK_CORNERS) --doc $(VIEWS_DOC)

SIGNOFF_CHECKS += views-check
HANDOFF_DOCS   += views-table

# ----------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------

SCAN_OUTPUTS_tse_engine := test_scan_out
SCAN_OUTPUTS_tse_top    := test_scan_out

# Liberty of the cells, the hardened blocks and the SRAMs, whose run-time
# views hold only the typical corner
SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
EQUIV_LIBS_tse_engine := $(call CELL_LIB,ss_100C_1v60)
# The checker runs in its own folder and refuses paths through links, so
# the views in the build folder are named by their real paths.
EQUIV_LIBS_tse_top    := $(call CELL_LIB,ss_100C_1v60) \
                         $(shell realpath -m $(BUILD)/tse_engine/views/tse_engine_ss_100C_1v60.lib \
                             $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib))

# The last netlist of the placed flow against the RTL
define equiv_rule
equiv-$(1): $(call stage_file,$(1),place).stamp
	@printf '%s\n' $(call rtl_files,$(1)) > $(BUILD)/$(1)/synth/files.f
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/synth/files.f,$(call stage_file,$(1),place).v,$(BUILD)/$(1)/equiv,\
	    $(EQUIV_LIBS_$(1)),$(SUBBLOCKS_$(1)),$(SCAN_OUTPUTS_$(1)))

early-$(1): $(call stage_file,$(1),place).stamp
	signoff run signoff/$(1).toml --early $(call stage_file,$(1),place).def --out $(BUILD)/signoff-$(1)-early
endef

$(foreach block,$(BLOCKS),$(eval $(call equiv_rule,$(block))))

# CI: the engine through global placement, proved, held to its SDC and
# to the floorplan and scan targets
ci-flow: equiv-tse_engine early-tse_engine check-floorplan-tse_engine

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each level's chains are traced in its routed database, then shifted
# through its routed netlist. A top chain that runs through an engine
# takes that engine chain's length from the engine's report.
SCAN_BUILD               := $(BUILD)/scan
SCAN_KIT_MODELS          := -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SCAN_NETLISTS_tse_engine := $(call stage_file,tse_engine,finish).v
SCAN_NETLISTS_tse_top    := $(call stage_file,tse_engine,finish).v $(call stage_file,tse_top,finish).v \
                            $(wildcard tb/models/*.sv)
SCAN_DEFINES_tse_top     := -DSCAN_TOP

.PHONY: scan scan-map $(addprefix scan-,$(BLOCKS)) $(addprefix scan-chains-,$(BLOCKS))

define scan_rule
scan-chains-$(1): $(call stage_file,$(1),finish).stamp $(addprefix scan-chains-,$(SUBBLOCKS_$(1)))
	@mkdir -p $(SCAN_BUILD)/$(1)/logs
	@$$(call pnr_run,scan/$(1),chains,tests/scan_shift/chains.tcl,CHAIN_DB=$(call stage_file,$(1),finish).odb \
	    CHAIN_REPORT=$(SCAN_BUILD)/$(1)/chains.rpt \
	    CHAIN_BLOCKS="$(foreach sub,$(SUBBLOCKS_$(1)),$(sub)=$(SCAN_BUILD)/$(sub)/chains.rpt)")
	@grep -E '^(# [0-9]+ flops|result)' $(SCAN_BUILD)/$(1)/chains.rpt

scan-$(1): scan-chains-$(1)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SCAN_DEFINES_$(1)) $(SCAN_KIT_MODELS) $(SCAN_NETLISTS_$(1)) \
	    tests/scan_shift/scan_shift_tb.sv > $(SCAN_BUILD)/$(1)/files.f
	@if $$(call sim_run,$(SCAN_BUILD)/$(1)/files.f,scan_shift_tb,1,+chains=$(SCAN_BUILD)/$(1)/chains.rpt,$(SCAN_BUILD)/$(1)/shift.log) \
	    && $$(call sim_passed,$(SCAN_BUILD)/$(1)/shift.log); then status=0; else status=1; fi; \
	grep -E '^(chain |[0-9]+ passed)' $(SCAN_BUILD)/$(1)/shift.log || tail -n 20 $(SCAN_BUILD)/$(1)/shift.log; \
	exit $$$$status
endef

$(foreach block,$(BLOCKS),$(eval $(call scan_rule,$(block))))

scan: $(addprefix scan-,$(BLOCKS))

SIGNOFF_CHECKS += scan

# ----------------------------------------------------------------------
# Memory BIST on the routed netlists
# ----------------------------------------------------------------------

# The BIST run of the top-level testbench on both routed netlists, with no
# stuck cell and with one in each macro size, and a bench of its own that
# runs the BIST twice through rst_n. The port map takes its figures from
# these logs.
BIST_BUILD  := $(BUILD)/bist$(TOP_TAG)
BIST_FILES  := -DFUNCTIONAL -DUNIT_DELAY= $(SCAN_KIT_MODELS) $(call stage_file,tse_engine,finish).v \
               $(call stage_file,$(TOP),finish).v
BIST_FAULTS := table=256:200:17:0 bank=512:300:5:1

.PHONY: bist-gates

bist-gates: $(call stage_file,tse_engine,finish).stamp $(call stage_file,$(TOP),finish).stamp
	@mkdir -p $(BIST_BUILD)
	@printf '%s\n' $(BIST_FILES) $(call design_field,$(DESIGN_$(TOP)),bench.files) \
	    tests/scan_shift/bist_result_tb.sv > $(BIST_BUILD)/bench.f
	@printf '%s\n' $(BIST_FILES) $(wildcard tb/models/*.sv) tests/scan_shift/bist_rerun_tb.sv \
	    > $(BIST_BUILD)/rerun.f
	@failed=0; \
	for run in pass= $(BIST_FAULTS) rerun=; do \
	    name=$${run%%=*}; fault=$${run#*=}; log=$(BIST_BUILD)/$$name.log; \
	    if [[ $$name == rerun ]]; then \
	        files=$(BIST_BUILD)/rerun.f; top=bist_rerun_tb; plusargs=+period_ns=$(CLK_PERIOD); \
	    else \
	        files=$(BIST_BUILD)/bench.f; top=bist_result_tb; \
	        plusargs="+test=bist$${fault:+ +sram_fault=$$fault} +period_ns=$(CLK_PERIOD)"; \
	    fi; \
	    if $(call sim_run,$$files,$$top,1,$$plusargs,$$log) && $(call sim_passed,$$log); then \
	        echo "pass  $$name  $$(grep -E '^(FIGURE|BIST) ' $$log | paste -sd ' ')"; \
	    else \
	        echo "FAIL  $$name  ($$log)"; tail -n 5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The port map is generated from both levels' chain reports, the resolved
# constraints of the top's shift mode and the BIST logs, and committed.
SHIFT_SDC := $(BUILD)/$(TOP)/views/tse_top_shift.sdc
SCAN_MAP  := doc/test_port_map.rst

scan-map: scan-chains-$(TOP) bist-gates $(BUILD)/$(TOP)/views.stamp
	python3 tests/scan_shift/port_map.py --top $(SCAN_BUILD)/$(TOP)/chains.rpt \
	    --engine $(SCAN_BUILD)/tse_engine/chains.rpt --shift-sdc $(SHIFT_SDC) \
	    --bist-pass $(BIST_BUILD)/pass.log \
	    $(foreach run,$(BIST_FAULTS),--bist-fault $(BIST_BUILD)/$(firstword $(subst =, ,$(run))).log) \
	    --bist-rerun $(BIST_BUILD)/rerun.log $(if $(SPARE_MAP_$(TOP)),--spare-map $(SPARE_MAP_$(TOP))) --out $(SCAN_MAP)

SIGNOFF_CHECKS += bist-gates
HANDOFF_DOCS   += scan-map

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

# No control output of the top is unknown after reset, from unknown flops
# and from random starts.
.PHONY: four-state

four-state:
	bash tools/four_state.sh

SIGNOFF_CHECKS += four-state

# ----------------------------------------------------------------------
# Clock gates against patched copies
# ----------------------------------------------------------------------

# Each check runs the RTL and a copy with one patch of tests/faults
# applied. The real RTL must pass every run and the copy must fail one.
FAULT_BUILD := $(BUILD)/faults

# $(1) patch, $(2) folder. The copy's file list names its own sources.
patched_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl && patch -s -d $(2) -p1 < $(1)

# $(1) file list, $(2) folder of the copy
patched_list = sed 's\#^rtl/\#$(2)/rtl/\#' $(1)

# The locked bench's workload from random starts of tse_top. An engine
# whose reset stage starts low sees no falling reset edge, so its
# configuration registers clear only at an edge of their gated clock.
RANDOM_STARTS   ?= 1 2 3
CONFIG_GATE_OUT := $(FAULT_BUILD)/config_gate

.PHONY: config-gate-random

config-gate-random:
	@$(call patched_copy,tests/faults/config_gate_without_reset.patch,$(CONFIG_GATE_OUT)/patched)
	@$(call patched_list,tb/bench.f,$(CONFIG_GATE_OUT)/patched) > $(CONFIG_GATE_OUT)/patched.f
	@failed=0; patched_failed=0; \
	for start in $(RANDOM_STARTS); do \
	    for copy in real patched; do \
	        files=$$([[ $$copy == real ]] && echo tb/bench.f || echo $(CONFIG_GATE_OUT)/patched.f); \
	        log=$(CONFIG_GATE_OUT)/$${copy}_random_$$start.log; \
	        if $(call sim_run,$$files,tse_top_tb,1,--two-state=random:$$start --two-state-module tse_top \
	            +test=workload +period_ns=$(CLK_PERIOD),$$log) && $(call sim_passed,$$log); then \
	            result=pass; \
	        elif grep -q '^BENCH FAIL' $$log; then \
	            result=FAIL; \
	        else \
	            result=ERROR; \
	        fi; \
	        echo "$$result  $$copy random:$$start  $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	        [[ $$copy == patched && $$result == FAIL ]] && patched_failed=$$((patched_failed + 1)); \
	        [[ $$result == ERROR || $$copy == real && $$result != pass ]] && failed=1; \
	    done; \
	done; \
	echo "patched copy failed $$patched_failed of $(words $(RANDOM_STARTS)) random starts"; \
	[[ $$failed -eq 0 && $$patched_failed -gt 0 ]]

SIGNOFF_CHECKS += config-gate-random

# BIST mode left and entered again without reset, with and without a
# stuck cell, with the controller's registers read after each exit. The
# copy whose gate closes as the mode falls must fail.
BIST_EXIT_OUT := $(FAULT_BUILD)/bist_exit
BIST_EXIT_TB  := tests/bist_exit/bist_exit_tb.sv

.PHONY: bist-exit

bist-exit:
	@$(call patched_copy,tests/faults/bist_gate_without_active.patch,$(BIST_EXIT_OUT)/patched)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DBIST_EXIT_INSIDE $(SCAN_KIT_MODELS) $(call rtl_files,tse_top) \
	    $(wildcard tb/models/*.sv) $(BIST_EXIT_TB) > $(BIST_EXIT_OUT)/real.f
	@$(call patched_list,$(BIST_EXIT_OUT)/real.f,$(BIST_EXIT_OUT)/patched) > $(BIST_EXIT_OUT)/patched.f
	@failed=0; \
	for run in real:pass real:table=256:200:17:0 real:bank=512:300:5:1 patched:pass; do \
	    copy=$${run%%:*}; fault=$${run#*:}; name=$${fault%%=*}; log=$(BIST_EXIT_OUT)/$${copy}_$$name.log; \
	    plusargs="+period_ns=$(CLK_PERIOD)$$([[ $$fault == pass ]] || echo " +sram_fault=$${fault#*=}")"; \
	    if $(call sim_run,$(BIST_EXIT_OUT)/$$copy.f,bist_exit_tb,1,$$plusargs,$$log) && $(call sim_passed,$$log); then \
	        result=pass; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	        result=FAIL; \
	    else \
	        result=ERROR; \
	    fi; \
	    echo "$$result  $$copy $$name  $$(grep -m 1 -E '^(FIGURE|BENCH FAIL)' $$log)"; \
	    [[ $$copy == real && $$result == pass || $$copy == patched && $$result == FAIL ]] || failed=1; \
	done; \
	exit $$failed

SIGNOFF_CHECKS += bist-exit

# ----------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------

# Each level's routed netlist runs its activity bench twice, once for the
# window with no search armed and once at full load. Both windows are then
# priced at the typical corner with the extracted parasitics, and every
# hardened block from its own netlist and SPEF. The layout tool logs under
# BUILD, so IDLE_BUILD must lie inside it.
IDLE_BUILD  ?= $(BUILD)/idle

# The activity runs at the main period unless IDLE_PERIOD names another.
IDLE_PERIOD ?= $(CLK_PERIOD)

typical_spef = $(BUILD)/$(1)/views/$(1)_tt_025C_1v80.spef

IDLE_NETLISTS_tse_engine := $(call stage_file,tse_engine,finish).v
IDLE_NETLISTS_tse_top    := $(call stage_file,tse_engine,finish).v $(call stage_file,tse_top,finish).v

IDLE_BENCH_tse_engine    := tests/idle_power/idle_power_engine_tb.sv
IDLE_BENCH_tse_top       := $(call design_field,$(DESIGN_tse_top),bench.files) tests/idle_power/idle_power_top_tb.sv

IDLE_TOP_tse_engine      := idle_power_engine_tb
IDLE_TOP_tse_top         := idle_power_top_tb
IDLE_PLUSARGS_tse_top    := +test=workload
IDLE_SCOPE_tse_engine    := idle_power_engine_tb/dut
IDLE_SCOPE_tse_top       := idle_power_top_tb/bench/dut

.PHONY: idle-power $(addprefix idle-power-,$(BLOCKS))

define idle_rule
idle-power-$(1): $(BUILD)/$(1)/views.stamp $(foreach sub,$(SUBBLOCKS_$(1)),$(BUILD)/$(sub)/views.stamp)
	@mkdir -p $(IDLE_BUILD)/$(1)/logs
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(IDLE_NETLISTS_$(1)) $(IDLE_BENCH_$(1)) > $(IDLE_BUILD)/$(1)/files.f
	@for window in idle load; do \
	    log=$(IDLE_BUILD)/$(1)/$$$$window.log; rm -f $(IDLE_BUILD)/$(1)/$$$$window.vcd; \
	    if ! { $$(call sim_run,$(IDLE_BUILD)/$(1)/files.f,$(IDLE_TOP_$(1)),1,$(IDLE_PLUSARGS_$(1)) +window=$$$$window +period_ns=$(IDLE_PERIOD) \
	        +vcd=$(IDLE_BUILD)/$(1)/$$$$window.vcd,$$$$log) && grep "^WINDOW $$$$window " $$$$log; }; then \
	        tail -n 20 $$$$log; exit 1; \
	    fi; \
	done
	@$$(call pnr_run,$(patsubst $(BUILD)/%,%,$(IDLE_BUILD))/$(1),power,tests/idle_power/idle_power.tcl,POWER_LEVEL=$(1) \
	    POWER_REPORT=$(IDLE_BUILD)/$(1)/idle_power.rpt POWER_SCOPE=$(IDLE_SCOPE_$(1)) \
	    POWER_NETLISTS="$(IDLE_NETLISTS_$(1))" POWER_SPEF=$(call typical_spef,$(1)) \
	    POWER_BLOCK_SPEFS="$(foreach sub,$(SUBBLOCKS_$(1)),$(sub)=$(call typical_spef,$(sub)))" \
	    POWER_IDLE_VCD=$(IDLE_BUILD)/$(1)/idle.vcd POWER_LOAD_VCD=$(IDLE_BUILD)/$(1)/load.vcd)
	@cat $(IDLE_BUILD)/$(1)/idle_power.rpt
endef

$(foreach block,$(BLOCKS),$(eval $(call idle_rule,$(block))))

idle-power: $(addprefix idle-power-,$(BLOCKS))

SIGNOFF_CHECKS += idle-power

# A chip may keep clk at the requirements' 12 ns, where the full load falls
# and the idle power hardly does, so the ratio is checked there too, on
# the same layout and in a folder of its own.
IDLE_SLOW_PERIOD ?= 12.0

.PHONY: idle-power-slow

idle-power-slow:
	@$(MAKE) --no-print-directory idle-power IDLE_PERIOD=$(IDLE_SLOW_PERIOD) \
	    IDLE_BUILD=$(IDLE_BUILD)_$(subst .,p,$(IDLE_SLOW_PERIOD))

SIGNOFF_CHECKS += idle-power-slow

# ----------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------

# The standard-cell power of the idle-power windows split by category,
# unit and register group, with the share of cycles in which each group
# is written. It is a report, not a check, and reads the dumps that make
# idle-power left. Figures name the run given as RUN.
BREAKDOWN_BUILD := $(BUILD)/power_breakdown
BREAKDOWN_VCDS  := $(foreach block,$(BLOCKS),$(IDLE_BUILD)/$(block)/idle.vcd $(IDLE_BUILD)/$(block)/load.vcd)

# $(1) level, $(2) folder, $(3) idle dump, $(4) load dump
breakdown_power = $(call pnr_run,power_breakdown/$(2),instances,tests/power_breakdown/power_breakdown.tcl,\
    BREAKDOWN_LEVEL=$(1) BREAKDOWN_OUT=$(BREAKDOWN_BUILD)/$(2) BREAKDOWN_SCOPE=$(IDLE_SCOPE_$(1)) \
    BREAKDOWN_NETLISTS="$(IDLE_NETLISTS_$(1))" BREAKDOWN_SPEF=$(call typical_spef,$(1)) \
    BREAKDOWN_BLOCK_SPEFS="$(foreach sub,$(SUBBLOCKS_$(1)),$(sub)=$(call typical_spef,$(sub)))" \
    BREAKDOWN_IDLE_VCD=$(3) BREAKDOWN_LOAD_VCD=$(4) CLK_PERIOD=$(IDLE_PERIOD))

breakdown_report = python3 tests/power_breakdown/power_breakdown.py --level $(1) --data $(BREAKDOWN_BUILD)/$(2) \
    $(foreach netlist,$(IDLE_NETLISTS_$(1)),--netlist $(netlist)) --liberty $(call CELL_LIB,tt_025C_1v80) \
    $(if $(SUBBLOCKS_$(1)),$(foreach sram,$(SRAMS),--liberty $(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib)) \
    --scope $(IDLE_SCOPE_$(1)) --idle-vcd $(3) --load-vcd $(4) --run "$(RUN)"

.PHONY: power-breakdown power-breakdown-bad-input $(addprefix power-breakdown-,$(BLOCKS))

define breakdown_rule
power-breakdown-$(1): $(IDLE_BUILD)/$(1)/idle.vcd $(IDLE_BUILD)/$(1)/load.vcd
	@rm -rf $(BREAKDOWN_BUILD)/$(1) && mkdir -p $(BREAKDOWN_BUILD)/$(1)/logs
	@$$(call breakdown_power,$(1),$(1),$(IDLE_BUILD)/$(1)/idle.vcd,$(IDLE_BUILD)/$(1)/load.vcd)
	@$$(call breakdown_report,$(1),$(1),$(IDLE_BUILD)/$(1)/idle.vcd,$(IDLE_BUILD)/$(1)/load.vcd) \
	    > $(BREAKDOWN_BUILD)/$(1)/logs/report.log 2>&1 || { tail -n 5 $(BREAKDOWN_BUILD)/$(1)/logs/report.log; false; }
	@cat $(BREAKDOWN_BUILD)/$(1)/breakdown.rpt
endef

$(foreach block,$(BLOCKS),$(eval $(call breakdown_rule,$(block))))

power-breakdown: $(addprefix power-breakdown-,$(BLOCKS))

$(BREAKDOWN_VCDS):
	@echo "power-breakdown: $@ is missing, run make idle-power first"; false

# Both steps must refuse a dump in which the clock does not run, rather
# than price every clocked cell at nothing. The engine's idle dump is
# copied with every value change after its initial values taken out
# (tests/cases/vcd_held_still.awk), and the report step is also given it
# beside the engine's own files.
BREAKDOWN_BAD := $(BREAKDOWN_BUILD)/bad_input

power-breakdown-bad-input: $(IDLE_BUILD)/tse_engine/idle.vcd $(IDLE_BUILD)/tse_engine/load.vcd
	@rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)/logs
	awk -f tests/cases/vcd_held_still.awk $(IDLE_BUILD)/tse_engine/idle.vcd > $(BREAKDOWN_BAD)/idle.vcd
	! cmp -s $(IDLE_BUILD)/tse_engine/idle.vcd $(BREAKDOWN_BAD)/idle.vcd
	! $(call breakdown_power,tse_engine,bad_input,$(BREAKDOWN_BAD)/idle.vcd,$(IDLE_BUILD)/tse_engine/load.vcd)
	grep 'no clock activity' $(BREAKDOWN_BAD)/logs/instances.log
	test -f $(BREAKDOWN_BUILD)/tse_engine/cells.tsv || { echo "run make power-breakdown-tse_engine first"; false; }
	! $(call breakdown_report,tse_engine,tse_engine,$(BREAKDOWN_BAD)/idle.vcd,$(IDLE_BUILD)/tse_engine/load.vcd) \
	    > $(BREAKDOWN_BAD)/logs/report.log 2>&1
	grep 'no clock activity' $(BREAKDOWN_BAD)/logs/report.log

# ----------------------------------------------------------------------
# Level fragments
# ----------------------------------------------------------------------

# Each level may add targets of its own (views of its macros, checks),
# which can name the stages above.
include $(wildcard flow/*/*.mk)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# Both levels timed as one design, each engine as the module of its routed
# netlist with its own parasitics, in every top mode at the slow and the
# fast corner, under the top's hand-off constraints of the mode.
# Sign-off's netlists and parasitics are timed unless FLAT_FROM=flow names
# the flows' finish stages.
FLAT_BUILD   := $(BUILD)/flat$(TOP_TAG)
FLAT_MODES   := func shift bist
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_FROM    ?= signoff

# Sign-off's files are read as its last run left them, which make signoff
# ensures by timing them after both levels' runs.
ifeq ($(FLAT_FROM),flow)
FLAT_NETLIST = $(call stage_file,$(1),finish).v
FLAT_SPEF    = $(BUILD)/$(1)/reports/finish.$(2).spef
FLAT_INPUTS  = $(foreach block,tse_engine $(TOP),$(call stage_file,$(block),finish).stamp)
else
FLAT_NETLIST = $(BUILD)/signoff/$(1)/layout/final.v
FLAT_SPEF    = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
FLAT_INPUTS  =
endif

# $(1) mode, $(2) corner, and for a run at another period $(3) the tag of
# its folders, $(4) the folder of its mode constraints, $(5) its period
flat_run = $(call pnr_run,flat$(TOP_TAG)$(3),$(1)_$(2),tests/flat_timing/flat_timing.tcl,SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) \
    FLAT_TOP_NETLIST=$(call FLAT_NETLIST,$(TOP)) FLAT_TOP_SPEF=$(call FLAT_SPEF,$(TOP),$(2)) \
    FLAT_ENGINE_NETLIST=$(call FLAT_NETLIST,tse_engine) FLAT_ENGINE_SPEF=$(call FLAT_SPEF,tse_engine,$(2)) \
    FLAT_SRAM_VIEWS=$(SRAM_VIEWS) FLAT_SDC=$(or $(4),$(BUILD)/$(TOP)/views)/tse_top_$(1).sdc \
    FLAT_REPORTS=$(FLAT_BUILD)$(3)/$(1)/$(2) $(if $(5),CLK_PERIOD=$(5)))

.PHONY: flat-timing

flat-timing: $(SRAM_VIEWS)/views.stamp $(BUILD)/$(TOP)/views.stamp $(FLAT_INPUTS)
	@rm -rf $(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/$(mode)) && mkdir -p $(FLAT_BUILD)/logs
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_run,$(mode),$(corner)) || failed=1;)) \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/summary.txt)) \
	    2>/dev/null | grep ' setup .* tns ' || true; \
	exit $$failed

SIGNOFF_CHECKS += flat-timing

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The budget tables of both levels are generated from the flat timing
# reports and committed. RUN names the run whose routed pair was timed,
# and make flat-timing must have timed it first.
BUDGET_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(FLAT_BUILD)/$(mode)/$(corner)/budget.rpt $(FLAT_BUILD)/$(mode)/$(corner)/top_ports.rpt))

.PHONY: budgets

budgets: $(BUDGET_REPORTS)
	@test -n "$(RUN)" || { echo "budgets: name the run, as in make budgets RUN=name"; false; }
	python3 tests/flat_timing/budget_tables.py --run $(RUN) --flat $(FLAT_BUILD) --out doc/port_budgets.rst

$(BUDGET_REPORTS):
	@echo "budgets: $@ is missing, run make flat-timing first"; false

HANDOFF_DOCS   += budgets

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Insertion delay and skew of clk from its port to each engine's
# registers, the SRAM clock pins and the top's registers, and the slack
# of the half-cycle SRAM reads, on the flat design at the slow and the
# fast corner in every top mode. It reads the files that flat timing reads.
CLOCK_BUILD   := $(BUILD)/clock_tree$(TOP_TAG)
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95

# $(1) corner
flat_design = FLAT_TOP_NETLIST=$(call FLAT_NETLIST,$(TOP)) FLAT_TOP_SPEF=$(call FLAT_SPEF,$(TOP),$(1)) \
    FLAT_ENGINE_NETLIST=$(call FLAT_NETLIST,tse_engine) FLAT_ENGINE_SPEF=$(call FLAT_SPEF,tse_engine,$(1)) \
    FLAT_SRAM_VIEWS=$(SRAM_VIEWS) FLAT_SDC=constraints/tse_top.sdc

# $(1) mode, $(2) corner, and for a run at another period $(3) the tag of
# its folders, $(4) its period
clock_run = $(call pnr_run,clock_tree$(TOP_TAG)$(3),$(1)_$(2),tests/clock_tree/clock_tree.tcl,SIGNOFF_MODE=$(1) \
    SIGNOFF_CORNER=$(2) $(call flat_design,$(2)) CLOCK_REPORTS=$(CLOCK_BUILD)$(3)/$(1)/$(2) $(if $(4),CLK_PERIOD=$(4)))

.PHONY: clock-tree

clock-tree: $(SRAM_VIEWS)/views.stamp $(FLAT_INPUTS)
	@rm -rf $(CLOCK_BUILD) && mkdir -p $(CLOCK_BUILD)/logs
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	    $(call clock_run,$(mode),$(corner)) || failed=1;)) \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(mode)/$(corner)/summary.txt)) \
	    2>/dev/null || true; \
	exit $$failed

SIGNOFF_CHECKS += clock-tree

# The check of the engines' clock groups on a bad input: the top's
# constraints with the configuration gate of one comparator in engine 0
# made 1.2 ns slower, so that its group lies far behind the engine's
# root-level registers. The check must fail on that group alone.
CLOCK_BAD_BUILD := $(BUILD)/clock_tree_bad_input

.PHONY: clock-tree-bad-input

clock-tree-bad-input: $(SRAM_VIEWS)/views.stamp $(FLAT_INPUTS)
	@rm -rf $(CLOCK_BAD_BUILD) && mkdir -p $(CLOCK_BAD_BUILD)/logs
	! $(call pnr_run,clock_tree_bad_input,func_ss_100C_1v60,tests/clock_tree/clock_tree.tcl,SIGNOFF_MODE=func \
	    SIGNOFF_CORNER=ss_100C_1v60 $(call flat_design,ss_100C_1v60) FLAT_SDC=tests/cases/clock_tree_late_group.sdc \
	    CLOCK_REPORTS=$(CLOCK_BAD_BUILD))
	grep -E '^clock: u_engine0: u_config.g_comparator\[3\].u_clock_gate at \+[0-9.]+ ns from the root-level' \
	    $(CLOCK_BAD_BUILD)/logs/func_ss_100C_1v60.log
	test "$$(grep -c '^clock: ' $(CLOCK_BAD_BUILD)/logs/func_ss_100C_1v60.log)" -eq 1

# Insertion delay of the top derived from a netlist of the trunk with one
# path through each tree, timed at ss with the planned wire. It prints
# the derivation's tables.
DERIVATION_BUILD      := $(BUILD)/clock_derivation
DERIVATION_ENGINE_LIB ?= $(BUILD)/tse_engine/views/tse_engine_ss_100C_1v60.lib

.PHONY: clock-derivation clock-tree-paths clock-slew-basis

# The trunk's cells, places and nets and one path through each tree of
# the clock stage's database, written to tests/clock_tree/structure.tcl
# for the derivation and committed with the run named by RUN
clock-tree-paths: $(call stage_file,tse_top,cts).stamp
	@$(call pnr_run,tse_top,tree_paths,tests/clock_tree/tree_paths.tcl,TREE_DB=$(call stage_file,tse_top,cts).odb \
	    STRUCTURE_OUT=tests/clock_tree/structure.tcl RUN=$(RUN))
	@grep '^tree_paths:' $(BUILD)/tse_top/logs/tree_paths.log

# The clock cells' Liberty figures from which the design specification,
# section 8.5, derives the clock path limit and the trunk's drive limits
clock-slew-basis:
	@python3 tests/clock_tree/slew_basis.py

clock-derivation:
	@mkdir -p $(DERIVATION_BUILD)
	@DERIVATION_ENGINE_LIB=$(DERIVATION_ENGINE_LIB) DERIVATION_SRAM_VIEWS=$(SRAM_VIEWS) \
	    DERIVATION_NETLIST=$(DERIVATION_BUILD)/derivation.v \
	    sta -no_init -no_splash -threads $(THREADS) -exit tests/clock_tree/derivation.tcl \
	    > $(DERIVATION_BUILD)/derivation.log 2>&1 || { tail -n 5 $(DERIVATION_BUILD)/derivation.log; false; }
	@sed -n '/^Trunk at/,$$p' $(DERIVATION_BUILD)/derivation.log

# ----------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------

# Slew at every SRAM input of the flat design at the slow corner in every
# top mode, against the bound that the top's constraints give.
SLEW_BUILD  := $(BUILD)/sram_slew$(TOP_TAG)
SLEW_CORNER := ss_100C_1v60

# $(1) mode, and for a run at another period $(2) the tag of its folders,
# $(3) its period
slew_run = $(call pnr_run,sram_slew$(TOP_TAG)$(2),$(1),tests/sram_slew/sram_slew.tcl,SIGNOFF_MODE=$(1) \
    SIGNOFF_CORNER=$(SLEW_CORNER) $(call flat_design,$(SLEW_CORNER)) SLEW_REPORTS=$(SLEW_BUILD)$(2)/$(1) \
    $(if $(3),CLK_PERIOD=$(3)))

.PHONY: sram-slew

sram-slew: $(SRAM_VIEWS)/views.stamp $(FLAT_INPUTS)
	@rm -rf $(SLEW_BUILD) && mkdir -p $(SLEW_BUILD)/logs
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(call slew_run,$(mode)) || failed=1;) \
	cat $(foreach mode,$(FLAT_MODES),$(SLEW_BUILD)/$(mode)/summary.txt) 2>/dev/null || true; \
	exit $$failed

SIGNOFF_CHECKS += sram-slew

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------

# Slew at every pin of each level's clock network, in every mode of its
# sign-off configuration at every corner, against the clock-path limit
# of the mode's constraints. Sign-off's netlist and parasitics are read,
# and the top reads the engine through its timing views. The layouts are
# taken from the build folder CLOCK_SLEW_LAYOUTS, which is only read, so
# that another build can be checked in place.
CLOCK_SLEW_BUILD   := $(BUILD)/clock_slew$(TOP_TAG)
CLOCK_SLEW_LEVELS  := tse_engine $(TOP)
CLOCK_SLEW_LAYOUTS ?= $(BUILD)

# Modes of a sign-off configuration, and the constraints of one mode
# $(1) configuration, $(2) mode
signoff_modes = $(shell python3 -c 'import sys, tomllib; \
    print(*[mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])])' $(1) 2>/dev/null)
signoff_sdc   = $(shell python3 -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
    sdc = [mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]]; \
    print(*([sdc[0]] if sdc and isinstance(sdc[0], str) else sdc[0] if sdc else []))' $(1) $(2) 2>/dev/null)

# $(1) level, $(2) corner, $(3) build folder of the layouts
clock_slew_liberty = $(call CELL_LIB,$(2)) $(if $(filter tse_top%,$(1)),$(3)/tse_engine/views/tse_engine_$(2).lib \
    $(foreach sram,$(SRAMS),$(3)/views/$(sram)_TT_1p8V_25C.lib))

# $(1) level, $(2) mode, $(3) corner, $(4) build folder of the layouts,
# $(5) constraints, $(6) report folder, $(7) folder of the logs in BUILD,
# and $(8) a name for the log in place of level, mode and corner
clock_slew_run = $(call pnr_run,$(strip $(7)),$(or $(strip $(8)),$(1)_$(2)_$(3)),tests/clock_slew/clock_slew.tcl,\
    SLEW_LEVEL=$(1) SLEW_DESIGN=$(patsubst tse_top%,tse_top,$(1)) SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) \
    SLEW_NETLIST=$(4)/signoff/$(1)/layout/final.v SLEW_SPEF=$(4)/signoff/$(1)/parasitics/$(3).spef \
    SLEW_LIBERTY="$(strip $(call clock_slew_liberty,$(1),$(3),$(4)))" SLEW_SDC="$(strip $(5))" SLEW_REPORTS=$(strip $(6)))

clock_slew_reports = $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(call signoff_modes,signoff/$(level).toml),\
    $(foreach corner,$(CORNERS),$(CLOCK_SLEW_BUILD)/$(level)/$(mode)/$(corner))))

.PHONY: clock-slew clock-slew-bad-inputs

clock-slew: $(if $(filter $(BUILD),$(CLOCK_SLEW_LAYOUTS)),$(SRAM_VIEWS)/views.stamp $(BUILD)/$(TOP)/views.stamp)
	@rm -rf $(CLOCK_SLEW_BUILD) && mkdir -p $(CLOCK_SLEW_BUILD)/logs
	@failed=0; \
	$(foreach level,$(CLOCK_SLEW_LEVELS),\
	    $(if $(call signoff_modes,signoff/$(level).toml),,\
	        echo "clock-slew $(level): signoff/$(level).toml names no mode"; failed=1;) \
	    $(foreach mode,$(call signoff_modes,signoff/$(level).toml),$(foreach corner,$(CORNERS),\
	        $(call clock_slew_run,$(level),$(mode),$(corner),$(CLOCK_SLEW_LAYOUTS),\
	            $(call signoff_sdc,signoff/$(level).toml,$(mode)),$(CLOCK_SLEW_BUILD)/$(level)/$(mode)/$(corner),\
	            clock_slew$(TOP_TAG)) || failed=1;))) \
	cat $(addsuffix /summary.txt,$(clock_slew_reports)) 2>/dev/null || true; \
	exit $$failed

SIGNOFF_CHECKS += clock-slew

# The check on bad inputs, on the routed top of release 1.5 in the build
# folder that CLOCK_SLEW_LAYOUTS names, in func at ss. Under its own
# constraints with a clock-path limit of 0.40 ns added, the far end of
# the trunk net of clock_north_west must be over the limit. Without the
# limit the check must find nothing to judge against, and with that
# trunk cell's arcs disabled it must miss register clock pins.
CLOCK_SLEW_BAD := $(BUILD)/clock_slew_bad

bad_slew_run = $(call clock_slew_run,$(TOP),func,ss_100C_1v60,$(CLOCK_SLEW_LAYOUTS),$(1),$(CLOCK_SLEW_BAD)/$(2),\
    clock_slew_bad,$(2))

clock-slew-bad-inputs:
	rm -rf $(CLOCK_SLEW_BAD) && mkdir -p $(CLOCK_SLEW_BAD)/logs
	sed '/-clock_path/d' tests/cases/clock_slew_top.sdc > $(CLOCK_SLEW_BAD)/no_limit.sdc
	! cmp -s tests/cases/clock_slew_top.sdc $(CLOCK_SLEW_BAD)/no_limit.sdc
	! $(call bad_slew_run,tests/cases/clock_slew_top.sdc,limit)
	grep -E ' over: \S+ +[0-9.]+ on clock_north_west_net$$' $(CLOCK_SLEW_BAD)/limit/summary.txt
	! $(call bad_slew_run,$(CLOCK_SLEW_BAD)/no_limit.sdc,no_limit)
	grep -E 'set no clock-path limit on clk ' $(CLOCK_SLEW_BAD)/no_limit/clock_slew.rpt
	! $(call bad_slew_run,tests/cases/clock_slew_top.sdc tests/cases/clock_slew_cut.sdc,cut)
	grep -E '^[0-9]+ of [0-9]+ register and macro clock pins reached by a clock' $(CLOCK_SLEW_BAD)/cut/clock_slew.rpt

# ----------------------------------------------------------------------
# Timing at another period
# ----------------------------------------------------------------------

# The routed pair of this build timed with clk at TIMING_PERIOD, by
# default the requirements' 12 ns, in every mode at both corners, with the
# clock tree check and the SRAM slew. The top's mode constraints are
# written again from its routed layout at that period, by the views
# stage's script, so that the crossing and reset-pin bounds follow it as
# in the main flow. Every result goes to folders tagged with the period
# (flat_12p0), and no stamp or file of the main flow is written.
TIMING_PERIOD ?= 12.0
PERIOD_TAG    := _$(subst .,p,$(TIMING_PERIOD))
PERIOD_TOP    := $(BUILD)/$(TOP)$(PERIOD_TAG)

# The option reads the files below as they stand and makes none of them,
# so it runs on a build folder that holds only these, and after make
# views or make signoff elsewhere. The constraints' writer reads the views
# of the slow corner.
PERIOD_SPEF   := $(BUILD)/$(TOP)/views/tse_top_ss_100C_1v60.spef
PERIOD_INPUTS := $(call stage_file,$(TOP),finish).odb $(PERIOD_SPEF) \
    $(BUILD)/tse_engine/views/tse_engine.lef $(BUILD)/tse_engine/views/tse_engine_ss_100C_1v60.lib \
    $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef $(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib) \
    $(foreach block,tse_engine $(TOP),$(call FLAT_NETLIST,$(block)) \
        $(foreach corner,$(FLAT_CORNERS),$(call FLAT_SPEF,$(block),$(corner))))

# Every crossing and reset-pin bound of the written constraints must be
# the period, or CLK_PERIOD did not reach them.
period_bounds = python3 -c 'import re, sys; \
    text = re.sub(r"\\\n\s*", " ", open(sys.argv[1]).read()); \
    clocks = re.findall(r"create_clock -name (\S+) -period (\S+)", text); \
    bounds = re.findall(r"set_max_delay .*? (\S+)$$", text, re.M); \
    print(sys.argv[2], *[" ".join(clock) for clock in clocks], "bounds", *bounds); \
    sys.exit(not bounds or any(abs(float(bound) - float(sys.argv[3])) > 1e-6 for bound in bounds))' $(1) $(2) $(3)

.PHONY: flat-timing-period

flat-timing-period: $(PERIOD_INPUTS)
	@rm -rf $(PERIOD_TOP) $(foreach folder,$(FLAT_BUILD) $(CLOCK_BUILD) $(SLEW_BUILD),$(folder)$(PERIOD_TAG))
	@mkdir -p $(PERIOD_TOP)/views $(PERIOD_TOP)/logs \
	    $(foreach folder,$(FLAT_BUILD) $(CLOCK_BUILD) $(SLEW_BUILD),$(folder)$(PERIOD_TAG)/logs)
	@ln -s $(abspath $(call stage_file,$(TOP),finish).odb) $(call stage_file,$(TOP)$(PERIOD_TAG),finish).odb
	@ln -s $(abspath $(PERIOD_SPEF)) $(PERIOD_TOP)/views/
	@$(foreach mode,$(FLAT_MODES),\
	    $(call pnr_run,$(TOP)$(PERIOD_TAG),sdc_$(mode),flow/lib/views.tcl,BLOCK=tse_top VIEW=sdc_$(mode) \
	        CLK_PERIOD=$(TIMING_PERIOD)); \
	    $(call period_bounds,$(PERIOD_TOP)/views/tse_top_$(mode).sdc,$(mode),$(TIMING_PERIOD));)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_run,$(mode),$(corner),$(PERIOD_TAG),$(PERIOD_TOP)/views,$(TIMING_PERIOD)) || failed=1;)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	    $(call clock_run,$(mode),$(corner),$(PERIOD_TAG),$(TIMING_PERIOD)) || failed=1;)) \
	$(foreach mode,$(FLAT_MODES),$(call slew_run,$(mode),$(PERIOD_TAG),$(TIMING_PERIOD)) || failed=1;) \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)$(PERIOD_TAG)/$(mode)/$(corner)/summary.txt)) \
	    2>/dev/null | grep -E ' (setup .* tns|crossings) ' || true; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)$(PERIOD_TAG)/$(mode)/$(corner)/summary.txt) \
	    $(SLEW_BUILD)$(PERIOD_TAG)/$(mode)/summary.txt) 2>/dev/null || true; \
	exit $$failed

# The release run times its layout at 12 ns too, in about a minute, and
# writes nothing that the checks at CLK_PERIOD read.
SIGNOFF_CHECKS += flat-timing-period

# ----------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------

# Every mutant that survives the top's sign-off is built again from its
# change text and proved to change no output of the top from reset. The
# file is the one that the top's sign-off wrote, so make signoff runs
# this check after it. An ECO's sign-off is checked with its own file and
# design description, as in make mutant-proofs MUTANT_CSV=... MUTANT_DESIGN=...
# The lemmas that some proofs assume are proved first, on one copy of their
# own scope (tests/mutants/scopes.toml).
MUTANT_CSV     ?= $(BUILD)/signoff/tse_top/mutants/mutants.csv
MUTANT_DESIGN  ?= $(DESIGN_tse_top)
MUTANT_OUT     ?= $(BUILD)/mutant_proofs
MUTANT_JOBS    ?= 6
MUTANT_TIMEOUT ?= 1200

.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/mutants/mutant_proofs.py --csv $(MUTANT_CSV) --design $(MUTANT_DESIGN) --out $(MUTANT_OUT) \
	    --jobs $(MUTANT_JOBS) --timeout $(MUTANT_TIMEOUT)

SIGNOFF_CHECKS += mutant-proofs

# The guarantee step on bad inputs. In a copy of the top that takes the
# last beat of a segment at beat 60, the first segment start can follow
# only 63 cycles of clock enable, so the start rule must give a
# counterexample and mutant 13 must fail. Mutant 1 lies in logic that the
# guarantee keeps, so it must be refused. Both are taken from the case's own
# list, since mutant 13 no longer comes up in the top's draw.
MUTANT_BAD_OUT ?= $(BUILD)/mutant_proofs_bad

.PHONY: mutant-proofs-bad-inputs mutant-proofs-bad-chains

mutant-proofs-bad-inputs: mutant-proofs-bad-chains
	rm -rf $(MUTANT_BAD_OUT) && mkdir -p $(MUTANT_BAD_OUT)
	sed "s/segment_last  = data_beat \&\& beat_q == LAST_BEAT;/segment_last  = data_beat \&\& beat_q == 6'd60;/" \
	    rtl/top/tse_trace_writer.sv > $(MUTANT_BAD_OUT)/tse_trace_writer.sv
	! cmp -s rtl/top/tse_trace_writer.sv $(MUTANT_BAD_OUT)/tse_trace_writer.sv
	sed 's#"rtl/top/tse_trace_writer.sv"#"$(abspath $(MUTANT_BAD_OUT))/tse_trace_writer.sv"#' \
	    $(DESIGN_tse_top) > $(MUTANT_BAD_OUT)/tse_top.json
	! python3 tests/mutants/mutant_proofs.py --csv tests/cases/mutant_guarantee_bad.csv \
	    --design $(MUTANT_BAD_OUT)/tse_top.json --scopes tests/cases/mutant_guarantee_bad.toml \
	    --out $(MUTANT_BAD_OUT)/proofs --jobs 2 --timeout $(MUTANT_TIMEOUT)
	grep -E '^ +13  guarantee not proved' $(MUTANT_BAD_OUT)/proofs/report.txt
	grep -E 'guarantee_segment_start_bounded +counterexample' $(MUTANT_BAD_OUT)/proofs/report.txt
	grep -E 'guarantee segment_start_bounded keeps' $(MUTANT_BAD_OUT)/proofs/report.txt

# The gate chain step on bad inputs (tests/cases/mutant_nested_gate_bad.toml).
# On the design as it is, the configuration lemma must hold and comparator
# 5's gate tied open must give a counterexample. With the configuration
# gates on the free clock the lemma must fail. A gate clocked by its own
# output, or by a register, must be refused.
MUTANT_CHAIN_OUT  ?= $(BUILD)/mutant_proofs_bad_chains
MUTANT_CHAIN_CASE := --csv tests/cases/mutant_nested_gate_bad.csv --scopes tests/cases/mutant_nested_gate_bad.toml \
                     --jobs 1 --timeout $(MUTANT_TIMEOUT)
MUTANT_CHAIN_LEMMA := "tests/cases/mutant_nested_gate_lemma.sv"

mutant-proofs-bad-chains:
	rm -rf $(MUTANT_CHAIN_OUT) && mkdir -p $(MUTANT_CHAIN_OUT)/free $(MUTANT_CHAIN_OUT)/loop $(MUTANT_CHAIN_OUT)/register

	sed 's#"rtl/engine/tse_engine.sv"#&, $(MUTANT_CHAIN_LEMMA)#' $(DESIGN_tse_top) > $(MUTANT_CHAIN_OUT)/as_is.json
	! python3 tests/mutants/mutant_proofs.py $(MUTANT_CHAIN_CASE) --design $(MUTANT_CHAIN_OUT)/as_is.json \
	    --out $(MUTANT_CHAIN_OUT)/as_is_proofs
	grep -E 'lemma_configuration_held_original +proved' $(MUTANT_CHAIN_OUT)/as_is_proofs/report.txt
	grep -E '^ +1  point not proved' $(MUTANT_CHAIN_OUT)/as_is_proofs/report.txt

	sed '/ u_config (/,/);/s/(gated_clk)/(clk)/' rtl/engine/tse_engine.sv > $(MUTANT_CHAIN_OUT)/free/tse_engine.sv
	! cmp -s rtl/engine/tse_engine.sv $(MUTANT_CHAIN_OUT)/free/tse_engine.sv
	sed 's#"rtl/engine/tse_engine.sv"#"$(abspath $(MUTANT_CHAIN_OUT))/free/tse_engine.sv", $(MUTANT_CHAIN_LEMMA)#' \
	    $(DESIGN_tse_top) > $(MUTANT_CHAIN_OUT)/free.json
	! python3 tests/mutants/mutant_proofs.py $(MUTANT_CHAIN_CASE) --design $(MUTANT_CHAIN_OUT)/free.json \
	    --out $(MUTANT_CHAIN_OUT)/free_proofs
	grep -E 'lemma_configuration_held_original +counterexample' $(MUTANT_CHAIN_OUT)/free_proofs/report.txt
	grep -E '^ +1  lemma not proved' $(MUTANT_CHAIN_OUT)/free_proofs/report.txt

	sed '/u_sequencer_clock_gate (/,/);/s/(clk)/(sequencer_clk)/' rtl/engine/tse_engine_config.sv \
	    > $(MUTANT_CHAIN_OUT)/loop/tse_engine_config.sv
	! cmp -s rtl/engine/tse_engine_config.sv $(MUTANT_CHAIN_OUT)/loop/tse_engine_config.sv
	sed -e 's#"rtl/engine/tse_engine_config.sv"#"$(abspath $(MUTANT_CHAIN_OUT))/loop/tse_engine_config.sv"#' \
	    -e 's#"rtl/engine/tse_engine.sv"#&, $(MUTANT_CHAIN_LEMMA)#' $(DESIGN_tse_top) > $(MUTANT_CHAIN_OUT)/loop.json
	! python3 tests/mutants/mutant_proofs.py $(MUTANT_CHAIN_CASE) --design $(MUTANT_CHAIN_OUT)/loop.json \
	    --out $(MUTANT_CHAIN_OUT)/loop_proofs
	grep -E 'u_sequencer_clock_gate.u_gate lies in a loop of gates' $(MUTANT_CHAIN_OUT)/loop_proofs/report.txt

	sed '/ u_config (/,/);/s/(gated_clk)/(config_write_q)/' rtl/engine/tse_engine.sv \
	    > $(MUTANT_CHAIN_OUT)/register/tse_engine.sv
	! cmp -s rtl/engine/tse_engine.sv $(MUTANT_CHAIN_OUT)/register/tse_engine.sv
	sed 's#"rtl/engine/tse_engine.sv"#"$(abspath $(MUTANT_CHAIN_OUT))/register/tse_engine.sv", $(MUTANT_CHAIN_LEMMA)#' \
	    $(DESIGN_tse_top) > $(MUTANT_CHAIN_OUT)/register.json
	! python3 tests/mutants/mutant_proofs.py $(MUTANT_CHAIN_CASE) --design $(MUTANT_CHAIN_OUT)/register.json \
	    --out $(MUTANT_CHAIN_OUT)/register_proofs
	grep -E 'is clocked by a net that is no input of the design' $(MUTANT_CHAIN_OUT)/register_proofs/report.txt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# A hardened block signs off before the level that places it. The levels'
# own checks join SIGNOFF_CHECKS in their make fragments. The hand-off
# documents are written from the reports of the checks, and a revision's
# fragment adds its own checks and documents after them (SIGNOFF_LAST).
define signoff_rule
signoff-$(1): $(1) $(foreach sub,$(SUBBLOCKS_$(1)),signoff-$(sub))
	signoff run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/signoff/$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call signoff_rule,$(block))))

signoff: $(addprefix signoff-,$(BLOCKS)) $(SIGNOFF_CHECKS) $(HANDOFF_DOCS) $(SIGNOFF_LAST)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The sources' checks at both levels (bench, coverage and mutants from
# RTL freeze on), the engine through global placement
# with its proof, early sign-off and floorplan check, and the top's early
# sign-off on its synthesized netlist.
CI_CHECKS ?= lock,design,bench,coverage,mutants

define ci_rule
ci-signoff-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-$(1)-ci
endef

$(foreach block,$(BLOCKS),$(eval $(call ci_rule,$(block))))

early-synth-tse_top: synth-tse_top
	signoff run signoff/tse_top.toml --early $(BUILD)/tse_top/synth/tse_top.v -j $(THREADS) \
	    --out $(BUILD)/signoff-tse_top-early-synth

ci: lint four-state $(addprefix ci-signoff-,$(BLOCKS)) ci-flow early-synth-tse_top

.PHONY: ci early-synth-tse_top $(addprefix ci-signoff-,$(BLOCKS))

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing"; false
endif

clean:
	rm -rf $(foreach block,$(BLOCKS),$(BUILD)/$(block)) $(BUILD)/lint $(BUILD)/bench
