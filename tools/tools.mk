# ----------------------------------------------------------------------
# tools.mk              Tool names, common options and recipes
# ----------------------------------------------------------------------

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck

# Every run is pinned to one thread count, so results repeat exactly.
THREADS  ?= 4

# Part of every stamp, so a new tool version redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQUIV) --version 2>&1)

CELL_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

# Chip rules on hand-written RTL. Kit cells and macros in the RTL are
# declared by their models, which are trusted and not judged.
# $(1) top, $(2) file list, $(3) macro models
lint_synth = $(SYNTH) lint --top $(1) --rules chip --empty-blackboxes \
             --ours $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
             $(foreach model,$(3),--ours $(model) --blackbox $(basename $(notdir $(model)))) -f $(2)

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) log
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4) > $(5) 2>&1

# A run passes when the bench's own last line, after which the simulator
# may still print its summary warnings, is BENCH PASS. $(1) log
sim_passed = [[ "$$(grep -v '^$(SIM):' $(1) | tail -n 1)" == "BENCH PASS" ]]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(1) block, $(2) file list, $(3) output folder
synth_run = BLOCK=$(1) SYNTH_FILES=$(2) SYNTH_OUT=$(3) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
            $(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(1) block, $(2) stage, $(3) script, $(4) more environment
pnr_run = { BLOCK=$(1) STAGE=$(2) BLOCK_BUILD=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) $(4) \
          $(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2).log $(3) \
          > /dev/null 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; false; }; }

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
# $(1) block, $(2) RTL file list, $(3) netlist, $(4) work folder,
# $(5) Liberty files, $(6) black boxes, $(7) scan outputs to remove
equiv_run = rm -rf $(4) && mkdir -p $(4)/in && \
    $(SYNTH) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
        $(foreach port,$(7),--remove-port $(port)) --findings $(4)/in/ref.found \
        -o $(4)/in/ref.v -f $(2) > $(4)/ref.log 2>&1 && \
    perl -0pe '$(foreach port,$(7),s/\n\s*$(port),/\n/; s/,\s*$(port)\x29/\x29/; s/\boutput(\s+\[[^\]]*\])?\s+$(port);/wire$$1 $(port);/;)' \
        $(3) > $(4)/in/netlist.v && \
    cp -r $(BUILD)/$(1)/synth/stages $(4)/in/stages && \
    sed -e "/^\#/d; s|@LIBS@|$(call quoted_list,$(5))|" tools/eqcheck/$(1).yaml > $(4)/job.yaml && \
    cd $$(realpath $(4)) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
    tail -n 5 equiv.log; exit $$status; }
