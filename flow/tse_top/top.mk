# ----------------------------------------------------------------------
# top.mk                Top level views, floorplan checks and picture
# ----------------------------------------------------------------------

.PHONY: sram-views check-floorplan-tse_top check-floorplan-tse_engine picture-tse_top

# ----------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------

# Run-time copies of the kit's SRAM views, with antenna values on the
# inputs and without the 0.04 ns pin limit. The top's setup reads them
# from build/views.
SRAM_VIEWS := $(BUILD)/views

$(SRAM_VIEWS)/views.stamp: flow/views/sram_views.tcl
	tclsh flow/views/sram_views.tcl $(SRAM_VIEWS)
	touch $@

sram-views: $(SRAM_VIEWS)/views.stamp

$(BUILD)/tse_top/synth/synth.stamp: $(SRAM_VIEWS)/views.stamp

# ----------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------

# Each level's placed layout against the floorplan and scan targets
CHECK_FLOORPLAN = LEVEL=$(1) DEF=$(call stage_file,$(1),place).def \
    openroad -exit -no_splash tests/check_floorplan.tcl

check-floorplan-tse_top: $(call stage_file,tse_top,place).stamp
	$(call CHECK_FLOORPLAN,tse_top)

check-floorplan-tse_engine: $(call stage_file,tse_engine,place).stamp
	$(call CHECK_FLOORPLAN,tse_engine)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# OpenROAD draws the routed top from its DEF, without a display.
PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                $(BUILD)/tse_engine/views/tse_engine.lef

$(BUILD)/tse_top/layout.png: $(call stage_file,tse_top,finish).stamp
	printf '%s\n' $(foreach lef,$(PICTURE_LEFS),'read_lef $(lef)') \
	    'read_def $(call stage_file,tse_top,finish).def' 'save_image -resolution 2.0 $@' \
	    > $(BUILD)/tse_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(BUILD)/tse_top/picture.tcl \
	    > $(BUILD)/tse_top/logs/picture.log 2>&1

picture-tse_top: $(BUILD)/tse_top/layout.png
