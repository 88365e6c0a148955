# ----------------------------------------------------------------------
# eco.mk                Release 1.1 functional ECO on the routed top
# ----------------------------------------------------------------------

# The frozen design keeps its RTL, bench and scripts. The patches in eco/
# are applied to a copy of rtl/ and tb/ in the build folder, which is
# synthesized and compared with the frozen synthesis, and the difference
# is added to the routed top of release 1.0.
ECO_BUILD   := $(BUILD)/tse_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb -type f 2>/dev/null)
DESIGN_tse_top_eco ?= designs/tse_top_eco.json

.PHONY: eco-source eco-synth

$(ECO_BUILD)/src.stamp: FORCE
	$(call hashed,$@,$(ECO_SOURCES) $(ECO_PATCHES),\
	    rm -rf $(ECO_BUILD)/src; mkdir -p $(ECO_BUILD)/src; cp -r rtl tb $(ECO_BUILD)/src/; \
	    $(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_BUILD)/src < $(patch);) true)

eco-source: $(ECO_BUILD)/src.stamp

$(ECO_BUILD)/synth/synth.stamp: $(ECO_BUILD)/src.stamp $(BUILD)/tse_engine/views.stamp $(SRAM_VIEWS)/views.stamp FORCE
	$(call hashed,$@,$(ECO_BUILD)/src.stamp tools/synth.tcl $(call block_setup,tse_top),\
	    rm -rf $(ECO_BUILD)/synth/stages $(ECO_BUILD)/synth/hints; mkdir -p $(ECO_BUILD)/synth; \
	    printf '%s\n' $(call rtl_files,tse_top_eco) > $(ECO_BUILD)/synth/files.f; \
	    $(call synth_run,tse_top,$(ECO_BUILD)/synth/files.f,$(ECO_BUILD)/synth) || \
	    { tail -n 30 $(ECO_BUILD)/synth/synth.log; false; })

eco-synth: $(ECO_BUILD)/synth/synth.stamp

# ----------------------------------------------------------------------
# Patch and layout
# ----------------------------------------------------------------------

# The patch compares the two synthesized netlists and names the routed
# top's nets that the new logic reuses. The ECO stage adds it to the
# routed release top, and the finish stage fills and streams it, as in
# the top's own flow.
ECO_START := $(call stage_file,tse_top,finish)
ECO_LIBS  := $(call CELL_LIB,ss_100C_1v60) $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib) \
             $(BUILD)/tse_engine/views/tse_engine_ss_100C_1v60.lib

.PHONY: eco eco-patch

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth/synth.stamp $(ECO_START).stamp FORCE
	$(call hashed,$@,flow/tse_top_eco/cones.py $(BUILD)/tse_top/synth/tse_top.v $(ECO_BUILD)/synth/tse_top.v $(ECO_START).v,\
	    mkdir -p $(ECO_BUILD)/patch; \
	    python3 flow/tse_top_eco/cones.py --frozen $(BUILD)/tse_top/synth/tse_top.v \
	        --patched $(ECO_BUILD)/synth/tse_top.v --routed $(ECO_START).v --liberty $(ECO_LIBS) \
	        --macros $(SRAMS) tse_engine --work $(ECO_BUILD)/patch \
	        --out $(ECO_BUILD)/patch/patch.tcl --report $(ECO_BUILD)/patch/patch.rpt > $(ECO_BUILD)/patch/cones.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/patch/cones.log; false; })

eco-patch: $(ECO_BUILD)/patch.stamp

$(ECO_BUILD)/6_eco.stamp: $(ECO_BUILD)/patch.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/tse_top_eco/eco.tcl flow/lib/scan.tcl \
	    $(ECO_BUILD)/patch/patch.tcl $(ECO_START).odb,\
	    mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports; \
	    $(call pnr_run,tse_top_eco,eco,flow/tse_top_eco/eco.tcl,BLOCK=tse_top \
	        ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl))

$(ECO_BUILD)/7_finish.stamp: $(ECO_BUILD)/6_eco.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/lib/finish.tcl flow/lib/stream.py $(ECO_BUILD)/6_eco.odb,\
	    $(call pnr_run,tse_top_eco,finish,flow/lib/finish.tcl,BLOCK=tse_top))

eco: $(ECO_BUILD)/7_finish.stamp

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The release 1.1 top is handed off as tse_top, as release 1.0 was, with
# the views of each corner and mode written in sessions of their own.
$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/7_finish.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/lib/views.tcl flow/tse_top/views.tcl \
	    $(ECO_BUILD)/7_finish.odb $(ECO_BUILD)/7_finish.gds,\
	    rm -rf $(ECO_BUILD)/views; mkdir -p $(ECO_BUILD)/views; \
	    $(foreach view,abstract $(CORNERS) $(addprefix sdc_,$(VIEW_MODES_tse_top)),\
	        $(call pnr_run,tse_top_eco,views_$(view),flow/lib/views.tcl,BLOCK=tse_top VIEW=$(view)); ) \
	    cp $(ECO_BUILD)/7_finish.gds $(ECO_BUILD)/views/tse_top.gds)

tse_top_eco: $(ECO_BUILD)/views.stamp

# ----------------------------------------------------------------------
# Checks on the ECO database
# ----------------------------------------------------------------------

# Scan chains through the routed engines and the ECO top
SUBBLOCKS_tse_top_eco     := tse_engine
SCAN_NETLISTS_tse_top_eco := $(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v $(wildcard tb/models/*.sv)
SCAN_DEFINES_tse_top_eco  := -DSCAN_TOP

$(eval $(call scan_rule,tse_top_eco))

# The four-state reset check on the routed netlists in place of the RTL
FOUR_STATE_ECO := $(BUILD)/four_state_eco

.PHONY: four-state-eco check-floorplan-tse_top_eco

four-state-eco: $(ECO_BUILD)/7_finish.stamp $(call stage_file,tse_engine,finish).stamp
	@mkdir -p $(FOUR_STATE_ECO)
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(wildcard tb/models/*.sv) $(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v \
	    > $(FOUR_STATE_ECO)/netlist.f
	bash tools/four_state.sh $(FOUR_STATE_ECO)/netlist.f $(FOUR_STATE_ECO)

# The floorplan and scan targets on the final ECO layout
check-floorplan-tse_top_eco: $(ECO_BUILD)/7_finish.stamp
	LEVEL=tse_top DEF=$(ECO_BUILD)/7_finish.def openroad -exit -no_splash tests/check_floorplan.tcl

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The ECO signs off after the frozen top, whose layout is its start. The
# top's own checks then run on it, and the hand-off documents are written
# from it.
ECO_CHECKS := scan-tse_top_eco bist-gates four-state-eco check-floorplan-tse_top_eco views-check \
              flat-timing clock-tree sram-slew mutant-proofs-eco

.PHONY: signoff-tse_top_eco eco-checks

signoff-tse_top_eco: tse_top_eco signoff-tse_top
	signoff run signoff/tse_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff/tse_top_eco

# The ECO's own draw of mutants, with its design description
.PHONY: mutant-proofs-eco

mutant-proofs-eco:
	$(MAKE) mutant-proofs MUTANT_CSV=$(BUILD)/signoff/tse_top_eco/mutants/mutants.csv \
	    MUTANT_DESIGN=$(DESIGN_tse_top_eco) MUTANT_OUT=$(BUILD)/mutant_proofs_eco

eco-checks: signoff-tse_top_eco
	$(MAKE) -k TOP=tse_top_eco $(ECO_CHECKS) $(HANDOFF_DOCS)

views: tse_top_eco

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The whole top with the ECO's cells marked, and a closer view
runs/tse_top_eco_layout.png runs/tse_top_eco_cells.png &: $(ECO_BUILD)/7_finish.stamp flow/tse_top_eco/picture.tcl \
        flow/tse_top_eco/picture.py
	DEF=$(ECO_BUILD)/7_finish.def LEFS="$(PICTURE_LEFS_tse_top)" BOXES=$(ECO_BUILD)/reports/eco_cells.txt \
	    openroad -exit -no_splash flow/tse_top_eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/logs/picture.log; false; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/tse_top_eco/picture.py $(ECO_BUILD)/7_finish.gds \
	    $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $(ECO_BUILD)/reports/eco_cells.txt \
	    runs/tse_top_eco_layout.png runs/tse_top_eco_cells.png >> $(ECO_BUILD)/logs/picture.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/logs/picture.log; false; }

picture-tse_top_eco: runs/tse_top_eco_layout.png

.PHONY: picture-tse_top_eco

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The ECO's patched copy against its own configuration: lock, design and
# bench, and early sign-off of its synthesized netlist. Its coverage and
# mutants run in make signoff.
ci-signoff-tse_top_eco: eco-source
	signoff run signoff/tse_top_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-tse_top_eco-ci

early-synth-tse_top_eco: eco-synth
	signoff run signoff/tse_top_eco.toml --early $(ECO_BUILD)/synth/tse_top.v -j $(THREADS) \
	    --out $(BUILD)/signoff-tse_top_eco-early-synth

ci: ci-signoff-tse_top_eco early-synth-tse_top_eco

.PHONY: ci-signoff-tse_top_eco early-synth-tse_top_eco
