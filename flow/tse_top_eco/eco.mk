# ----------------------------------------------------------------------
# eco.mk                Release 1.3 metal-only ECO on the routed top
# ----------------------------------------------------------------------

# The base design keeps its RTL, bench and scripts. The patches in eco/
# are applied to a copy of rtl/ and tb/ in the build folder, which is
# synthesized and compared with the base synthesis. The difference is
# mapped onto the spare cells of the routed release 1.2 top.
ECO_BUILD   := $(BUILD)/tse_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb -type f 2>/dev/null)
DESIGN_tse_top_eco ?= designs/tse_top_eco.json

.PHONY: eco-source eco-synth bench-eco

$(ECO_BUILD)/src.stamp: FORCE
	$(call hashed,$@,$(ECO_SOURCES) $(ECO_PATCHES),\
	    rm -rf $(ECO_BUILD)/src; mkdir -p $(ECO_BUILD)/src; cp -r rtl tb $(ECO_BUILD)/src/; \
	    $(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_BUILD)/src < $(patch) &&) true)

eco-source: $(ECO_BUILD)/src.stamp

$(ECO_BUILD)/synth/synth.stamp: $(ECO_BUILD)/src.stamp $(BUILD)/tse_engine/views.stamp $(SRAM_VIEWS)/views.stamp FORCE
	$(call hashed,$@,$(call rtl_files,tse_top_eco) tools/synth.tcl $(call block_setup,tse_top),\
	    rm -rf $(ECO_BUILD)/synth/stages $(ECO_BUILD)/synth/hints; mkdir -p $(ECO_BUILD)/synth; \
	    printf '%s\n' $(call rtl_files,tse_top_eco) > $(ECO_BUILD)/synth/files.f; \
	    $(call synth_run,tse_top,$(ECO_BUILD)/synth/files.f,$(ECO_BUILD)/synth) || \
	    { tail -n 30 $(ECO_BUILD)/synth/synth.log; false; })

eco-synth: $(ECO_BUILD)/synth/synth.stamp

# The bench on the patched copy
bench-eco: eco-source
	$(MAKE) bench BENCH_DESIGN=$(DESIGN_tse_top_eco) BENCH_OUT=$(ECO_BUILD)/bench

# ----------------------------------------------------------------------
# Patch on the spare cells
# ----------------------------------------------------------------------

# The patch reuses nets of the routed release 1.2 top and is mapped onto
# the gate kinds of the spare clusters, which the top's setup lists. It
# reads no net and moves no pin of a net whose start wiring has a shape
# on via3 or above, since rerouting that net would change those masks.
ECO_START        := $(call stage_file,tse_top,finish)
ECO_LIBS         := $(call CELL_LIB,ss_100C_1v60) $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib) \
                    $(BUILD)/tse_engine/views/tse_engine_ss_100C_1v60.lib
ECO_SPARE_GATES  := $(shell awk '/^set spare_mix/,/^}/ { if (NF == 3 && $$1 != "flop" && $$1 != "tie") print $$2 }' \
                    flow/tse_top/setup.tcl)
ECO_PATCH_DIR    := $(ECO_BUILD)/patch
ECO_HELD         := $(ECO_PATCH_DIR)/held_nets.txt

.PHONY: eco-patch eco-connect

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth/synth.stamp $(ECO_START).stamp FORCE
	$(call hashed,$@,flow/tse_top_eco/cones.py flow/tse_top_eco/splice.py tools/spare_map.tcl flow/tse_top/setup.tcl \
	    $(BUILD)/tse_top/synth/tse_top.v $(ECO_BUILD)/synth/tse_top.v $(ECO_START).v $(ECO_START).def,\
	    rm -rf $(ECO_PATCH_DIR); mkdir -p $(ECO_PATCH_DIR); \
	    python3 flow/tse_top_eco/splice.py held --start $(ECO_START).def --output $(ECO_HELD); \
	    python3 flow/tse_top_eco/cones.py compare --frozen $(BUILD)/tse_top/synth/tse_top.v \
	        --patched $(ECO_BUILD)/synth/tse_top.v --routed $(ECO_START).v --liberty $(ECO_LIBS) --held $(ECO_HELD) \
	        --macros $(SRAMS) tse_engine --work $(ECO_PATCH_DIR) --module $(ECO_PATCH_DIR)/patch_module.v \
	        --ports $(ECO_PATCH_DIR)/ports.json --report $(ECO_PATCH_DIR)/compare.rpt \
	        > $(ECO_PATCH_DIR)/compare.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/compare.log; false; }; \
	    $(call spare_map_run,$(ECO_PATCH_DIR)/patch_module.v,eco_patch,$(ECO_PATCH_DIR)/patch_mapped.v,$(ECO_SPARE_GATES)) || \
	        { tail -n 20 $(ECO_PATCH_DIR)/spare_map.log; false; }; \
	    python3 flow/tse_top_eco/cones.py patch --mapped $(ECO_PATCH_DIR)/patch_mapped.v \
	        --ports $(ECO_PATCH_DIR)/ports.json --routed $(ECO_START).v --liberty $(call CELL_LIB,ss_100C_1v60) \
	        --out $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/patch.rpt \
	        > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/patch.log; false; }; \
	    cat $(ECO_PATCH_DIR)/patch.rpt)

eco-patch: $(ECO_BUILD)/patch.stamp

# The connection stage takes a free spare for each gate and register of
# the patch, connects it on the routed top and removes the wires of every
# net whose pins change. The router then takes the DEF and the net list.
$(ECO_BUILD)/6_eco_connect.stamp: $(ECO_BUILD)/patch.stamp $(ECO_START).stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/tse_top_eco/eco.tcl $(ECO_PATCH_DIR)/patch.tcl \
	    $(ECO_HELD) $(ECO_START).odb,\
	    mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports; \
	    $(call pnr_run,tse_top_eco,eco,flow/tse_top_eco/eco.tcl,BLOCK=tse_top \
	        ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_HELD=$(ECO_HELD)); \
	    cat $(ECO_BUILD)/reports/eco_timing.rpt)

eco-connect: $(ECO_BUILD)/6_eco_connect.stamp

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# The changed nets are routed in a scratch session in which every other
# net is held as special wiring, on met1 to met3 only. Their wiring is
# then spliced into the connected DEF, whose other lines stay as they are,
# and the result is compared with the start.
$(ECO_BUILD)/6_eco.stamp: $(ECO_BUILD)/6_eco_connect.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/tse_top_eco/route.tcl flow/tse_top_eco/splice.py \
	    $(ECO_BUILD)/6_eco_connect.def $(ECO_BUILD)/reports/eco_nets.txt $(ECO_START).def,\
	    $(call pnr_run,tse_top_eco,route,flow/tse_top_eco/route.tcl,BLOCK=tse_top \
	        ECO_DEF=$(ECO_BUILD)/6_eco_connect.def ECO_NETS=$(ECO_BUILD)/reports/eco_nets.txt \
	        ECO_ROUTE_DEF=$(ECO_BUILD)/6_eco_scratch.def) && \
	    python3 flow/tse_top_eco/splice.py splice --patched $(ECO_BUILD)/6_eco_connect.def \
	        --routed $(ECO_BUILD)/6_eco_scratch.def --nets $(ECO_BUILD)/reports/eco_nets.txt \
	        --output $(ECO_BUILD)/6_eco.def > $(ECO_BUILD)/logs/splice.log 2>&1 && \
	    python3 flow/tse_top_eco/splice.py check --start $(ECO_START).def --spliced $(ECO_BUILD)/6_eco.def \
	        --nets $(ECO_BUILD)/reports/eco_nets.txt >> $(ECO_BUILD)/logs/splice.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/logs/splice.log; false; })

# The final database, netlist, parasitics and GDS, without fill or any
# other change to the cells
$(ECO_BUILD)/7_finish.stamp: $(ECO_BUILD)/6_eco.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/tse_top_eco/finish.tcl flow/lib/stream.py $(ECO_BUILD)/6_eco.def,\
	    $(call pnr_run,tse_top_eco,finish,flow/tse_top_eco/finish.tcl,BLOCK=tse_top ECO_DEF=$(ECO_BUILD)/6_eco.def))

.PHONY: eco tse_top_eco

eco: $(ECO_BUILD)/7_finish.stamp

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The release 1.3 top is handed off as tse_top, with the views of each
# corner and mode written in sessions of their own.
$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/7_finish.stamp FORCE
	$(call hashed,$@,$(call setup_files,tse_top) flow/lib/views.tcl flow/tse_top/views.tcl \
	    $(ECO_BUILD)/7_finish.odb $(ECO_BUILD)/7_finish.gds,\
	    rm -rf $(ECO_BUILD)/views; mkdir -p $(ECO_BUILD)/views; \
	    $(foreach view,abstract $(CORNERS) $(addprefix sdc_,$(VIEW_MODES_tse_top)),\
	        $(call pnr_run,tse_top_eco,views_$(view),flow/lib/views.tcl,BLOCK=tse_top VIEW=$(view)); ) \
	    cp $(ECO_BUILD)/7_finish.gds $(ECO_BUILD)/views/tse_top.gds)

tse_top_eco: $(ECO_BUILD)/views.stamp

views: tse_top_eco

# ----------------------------------------------------------------------
# Checks on the ECO top
# ----------------------------------------------------------------------

# Scan shift through the routed engines and the ECO top, all 40 chains
SUBBLOCKS_tse_top_eco     := tse_engine
SCAN_NETLISTS_tse_top_eco := $(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v $(wildcard tb/models/*.sv)
SCAN_DEFINES_tse_top_eco  := -DSCAN_TOP

$(eval $(call scan_rule,tse_top_eco))

# The test port map lists the spare flops that the change took into use
SPARE_MAP_tse_top_eco := $(ECO_BUILD)/reports/eco_mapping.rpt

# The four-state reset check on the routed netlists in place of the RTL
FOUR_STATE_ECO := $(BUILD)/four_state_eco

.PHONY: four-state-eco check-floorplan-tse_top_eco idle-power-tse_top_eco

four-state-eco: $(ECO_BUILD)/7_finish.stamp $(call stage_file,tse_engine,finish).stamp eco-source
	@mkdir -p $(FOUR_STATE_ECO)
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(wildcard tb/models/*.sv) $(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v \
	    > $(FOUR_STATE_ECO)/netlist.f
	bash tools/four_state.sh $(FOUR_STATE_ECO)/netlist.f $(FOUR_STATE_ECO) $(ECO_BUILD)/src/tb/tse_reset_check_tb.sv

# The floorplan, scan and spare targets on the final ECO layout, with the
# spares in use and the inventory that is left
check-floorplan-tse_top_eco: $(ECO_BUILD)/7_finish.stamp
	LEVEL=tse_top DEF=$(ECO_BUILD)/7_finish.def SPARES_USED=1 SPARE_REPORT=$(ECO_BUILD)/reports/spares_left.txt \
	    openroad -exit -no_splash tests/check_floorplan.tcl
	@cat $(ECO_BUILD)/reports/spares_left.txt

# Idle power of the ECO top, with its own netlist, parasitics and bench
idle-power-tse_top_eco: $(ECO_BUILD)/views.stamp $(BUILD)/tse_engine/views.stamp
	@mkdir -p $(IDLE_BUILD)/tse_top_eco/logs
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v \
	    $(call design_field,$(DESIGN_tse_top_eco),bench.files) tests/idle_power/idle_power_top_tb.sv \
	    > $(IDLE_BUILD)/tse_top_eco/files.f
	@for window in idle load; do \
	    log=$(IDLE_BUILD)/tse_top_eco/$$window.log; rm -f $(IDLE_BUILD)/tse_top_eco/$$window.vcd; \
	    if ! { $(call sim_run,$(IDLE_BUILD)/tse_top_eco/files.f,idle_power_top_tb,1,+test=workload +window=$$window \
	        +vcd=$(IDLE_BUILD)/tse_top_eco/$$window.vcd,$$log) && grep "^WINDOW $$window " $$log; }; then \
	        tail -n 20 $$log; exit 1; \
	    fi; \
	done
	@$(call pnr_run,idle/tse_top_eco,power,tests/idle_power/idle_power.tcl,POWER_LEVEL=tse_top \
	    POWER_REPORT=$(IDLE_BUILD)/tse_top_eco/idle_power.rpt POWER_SCOPE=idle_power_top_tb/bench/dut \
	    POWER_NETLISTS="$(call stage_file,tse_engine,finish).v $(ECO_BUILD)/7_finish.v" \
	    POWER_SPEF=$(ECO_BUILD)/views/tse_top_tt_025C_1v80.spef \
	    POWER_BLOCK_SPEFS="tse_engine=$(call typical_spef,tse_engine)" \
	    POWER_IDLE_VCD=$(IDLE_BUILD)/tse_top_eco/idle.vcd POWER_LOAD_VCD=$(IDLE_BUILD)/tse_top_eco/load.vcd)
	@cat $(IDLE_BUILD)/tse_top_eco/idle_power.rpt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The ECO signs off after the release 1.2 top, whose layout is its start.
# The top's own checks then run on it, and the hand-off documents are
# written from it.
ECO_CHECKS := scan-tse_top_eco bist-gates four-state-eco check-floorplan-tse_top_eco idle-power-tse_top_eco \
              views-check flat-timing clock-tree sram-slew mutant-proofs-eco

.PHONY: signoff-tse_top_eco eco-checks mutant-proofs-eco

signoff-tse_top_eco: tse_top_eco signoff-tse_top
	signoff run signoff/tse_top_eco.toml -j $(THREADS) --out $(BUILD)/signoff/tse_top_eco

# The ECO's own draw of mutants, with its design description
mutant-proofs-eco:
	$(MAKE) mutant-proofs MUTANT_CSV=$(BUILD)/signoff/tse_top_eco/mutants/mutants.csv \
	    MUTANT_DESIGN=$(DESIGN_tse_top_eco) MUTANT_OUT=$(BUILD)/mutant_proofs_eco

eco-checks: signoff-tse_top_eco
	$(MAKE) -k TOP=tse_top_eco $(ECO_CHECKS) $(HANDOFF_DOCS)

# The revision's checks come after those of the base top, so that the
# hand-off documents are written last, from the revision
SIGNOFF_LAST += eco-checks

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The patched copy against its own configuration: lock, design and bench,
# and early sign-off of its synthesized netlist. Its coverage and mutants
# run in make signoff.
.PHONY: ci-signoff-tse_top_eco early-synth-tse_top_eco

ci-signoff-tse_top_eco: eco-source
	signoff run signoff/tse_top_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-tse_top_eco-ci

early-synth-tse_top_eco: eco-synth
	signoff run signoff/tse_top_eco.toml --early $(ECO_BUILD)/synth/tse_top.v -j $(THREADS) \
	    --out $(BUILD)/signoff-tse_top_eco-early-synth

ci: ci-signoff-tse_top_eco early-synth-tse_top_eco

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The whole ECO top with the spares in use and the rerouted wires marked,
# and a closer view of the change
runs/tse_top_eco_layout.png runs/tse_top_eco_cells.png &: $(ECO_BUILD)/7_finish.stamp flow/tse_top_eco/picture.tcl \
        flow/tse_top_eco/picture.py
	DEF=$(ECO_BUILD)/7_finish.def LEFS="$(PICTURE_LEFS_tse_top)" CELL_BOXES=$(ECO_BUILD)/reports/picture_cells.txt \
	    openroad -exit -no_splash flow/tse_top_eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 || \
	    { tail -n 20 $(ECO_BUILD)/logs/picture.log; false; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/tse_top_eco/picture.py $(ECO_BUILD)/7_finish.gds \
	    $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $(ECO_BUILD)/reports/picture_cells.txt \
	    $(ECO_BUILD)/7_finish.def $(ECO_BUILD)/reports/eco_nets.txt runs/tse_top_eco_layout.png runs/tse_top_eco_cells.png \
	    >> $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/picture.log; false; }

.PHONY: picture-tse_top_eco

picture-tse_top_eco: runs/tse_top_eco_layout.png
