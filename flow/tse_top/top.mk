# ----------------------------------------------------------------------
# top.mk                Top level views, floorplan checks and pictures
# ----------------------------------------------------------------------

.PHONY: sram-views check-floorplan-tse_top check-floorplan-tse_engine picture-tse_top picture-tse_engine
.PHONY: power-sources check-power-sources

# ----------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------

# Run-time copies of the kit's SRAM views, with antenna values on the
# inputs and without the 0.04 ns pin limit. The top's setup reads them
# from build/views.
SRAM_VIEWS := $(BUILD)/views

$(SRAM_VIEWS)/views.stamp: flow/views/sram_views.tcl constraints/tse_top.sdc
	tclsh flow/views/sram_views.tcl $(SRAM_VIEWS)
	touch $@

sram-views: $(SRAM_VIEWS)/views.stamp

$(BUILD)/tse_top/synth/synth.stamp: $(SRAM_VIEWS)/views.stamp

# ----------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------

# Each level's placed layout against the floorplan and scan targets.
# CHECK_STAGE names another stage's layout to read, as in make
# check-floorplan-tse_top CHECK_STAGE=floorplan for the utilization before
# placement; only the placed layout is judged.
CHECK_STAGE ?= place
CHECK_FLOORPLAN = LEVEL=$(1) DEF=$(call stage_file,$(1),$(CHECK_STAGE)).def BUILD_ROOT=$(BUILD) \
    openroad -exit -no_splash tests/check_floorplan.tcl

check-floorplan-tse_top: $(call stage_file,tse_top,$(CHECK_STAGE)).stamp
	$(call CHECK_FLOORPLAN,tse_top)

check-floorplan-tse_engine: $(call stage_file,tse_engine,$(CHECK_STAGE)).stamp
	$(call CHECK_FLOORPLAN,tse_engine)

SIGNOFF_CHECKS += check-floorplan-tse_engine check-floorplan-tse_top

# Reach and spacing of the spare clusters at the build's period, from the
# slow Liberty and both routed netlists, into the specification
spare-reach: $(call stage_file,tse_engine,finish).stamp $(call stage_file,tse_top,finish).stamp
	python3 tests/spares/reach.py --doc doc/specification.rst \
	    $(foreach block,tse_engine tse_top,--netlist $(block)=$(call stage_file,$(block),finish).v)

.PHONY: spare-reach

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------

# The drop analysis of sign-off feeds the supply at the ends of the top's
# met5 straps. Their places follow the floorplan, so the table is written
# from it into signoff/ and committed, and the check fails when the table
# no longer matches the floorplan of the build.
POWER_SOURCES = DEF=$(call stage_file,tse_top,floorplan).def OUT=$(1) \
    openroad -exit -no_splash flow/tse_top/power_sources.tcl > $(BUILD)/tse_top/logs/power_sources.log 2>&1 || \
    { tail -n 20 $(BUILD)/tse_top/logs/power_sources.log; false; }

power-sources: $(call stage_file,tse_top,floorplan).stamp
	$(call POWER_SOURCES,signoff/tse_top.power.toml)

check-power-sources: $(call stage_file,tse_top,floorplan).stamp
	@$(call POWER_SOURCES,$(BUILD)/tse_top/reports/power_sources.toml)
	@if cmp -s $(BUILD)/tse_top/reports/power_sources.toml signoff/tse_top.power.toml; then \
	    echo "check-power-sources: signoff/tse_top.power.toml matches the floorplan"; \
	else \
	    { diff signoff/tse_top.power.toml $(BUILD)/tse_top/reports/power_sources.toml || true; } | head -n 10; \
	    echo "check-power-sources: signoff/tse_top.power.toml is stale, run make power-sources"; false; \
	fi

SIGNOFF_CHECKS += check-power-sources

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# OpenROAD draws each routed level from its DEF, without a display, for
# the README and the run records. The engine's dense wiring compresses
# poorly, so its picture is drawn narrower.
PICTURE_WIDTH_tse_engine := 400
PICTURE_WIDTH_tse_top    := 800

PICTURE_LEFS_tse_engine := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                           $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PICTURE_LEFS_tse_top    := $(PICTURE_LEFS_tse_engine) \
                           $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                           $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                           $(BUILD)/tse_engine/views/tse_engine.lef

define picture_rule
runs/$(1)_layout.png: $(call stage_file,$(1),finish).stamp flow/lib/picture.tcl
	DEF=$(call stage_file,$(1),finish).def LEFS="$(PICTURE_LEFS_$(1))" WIDTH=$(PICTURE_WIDTH_$(1)) OUT=$$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl \
	    > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/picture.log; false; }

picture-$(1): runs/$(1)_layout.png
endef

$(foreach block,tse_engine tse_top,$(eval $(call picture_rule,$(block))))

# Spare clusters framed in yellow on each routed level, with the diamond
# of their reach in blue
SPARE_REACH_tse_engine := 310
SPARE_REACH_tse_top    := 310

define spare_picture_rule
runs/$(1)_spares.png: $(call stage_file,$(1),finish).stamp flow/lib/spare_boxes.tcl flow/lib/spare_picture.py
	DEF=$(call stage_file,$(1),finish).def LEFS="$(PICTURE_LEFS_$(1))" BOXES=$(BUILD)/$(1)/reports/spare_clusters.txt \
	    openroad -exit -no_splash flow/lib/spare_boxes.tcl > $(BUILD)/$(1)/logs/spare_picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/$(1)/logs/spare_picture.log; false; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/lib/spare_picture.py $(call stage_file,$(1),finish).gds \
	    $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $(BUILD)/$(1)/reports/spare_clusters.txt \
	    $(SPARE_REACH_$(1)) $(PICTURE_WIDTH_$(1)) $$@ >> $(BUILD)/$(1)/logs/spare_picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/$(1)/logs/spare_picture.log; false; }
endef

$(foreach block,tse_engine tse_top,$(eval $(call spare_picture_rule,$(block))))

picture-spares: runs/tse_engine_spares.png runs/tse_top_spares.png

.PHONY: picture-spares
