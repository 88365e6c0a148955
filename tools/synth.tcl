# ----------------------------------------------------------------------
# synth.tcl             Synthesis of one block with gatesyn
# ----------------------------------------------------------------------

set block    $::env(BLOCK)
set out      $::env(SYNTH_OUT)
set sources  [split [string trim [read [set list [open $::env(SYNTH_FILES)]]]] "\n"]
close $list

# Block settings: macros, black boxes and the constraint file
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The slow corner comes first, since it sets the units and the timing.
# Macro views follow it, and only the typical one exists for the SRAMs.
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach {name views} $macros {
    set libs [dict get $views lib]
    if {[dict exists $libs ss_100C_1v60]} {
        read_liberty [dict get $libs ss_100C_1v60]
    } else {
        read_liberty [dict get $libs tt_025C_1v80]
    }
}

# Wires from the technology LEF, so no wire load model is used
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach {name views} $macros {
    read_lef [dict get $views lef]
}

set_dont_use $dont_use

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Hardened blocks stay instances, which their own flow builds
set boxes {}
foreach box $synth_blackboxes {
    lappend boxes -blackbox $box
}
read_rtl -top $block {*}$boxes {*}$sources

# Registers keep their names and polarity, and none is merged away, so
# the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, the always-enabled ones included
foreach cell $keep_cells {
    set_dont_touch [get_cells -quiet $cell]
}

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -effort high -stages $out/stages
write_hints $out/hints

write_netlist $out/$block.v

report_results                 > $out/results.txt
report_cell_usage              > $out/cells.txt
report_checks -path_count 20   > $out/paths.txt
write_register_record          $out/registers.tsv
