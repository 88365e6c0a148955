# ----------------------------------------------------------------------
# spare_map.tcl         Patch logic mapped onto the spare gate kinds
# ----------------------------------------------------------------------

set source  $::env(SPARE_SOURCE)
set top     $::env(SPARE_TOP)
set out     $::env(SPARE_OUT)
set masters $::env(SPARE_MASTERS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------

set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Only the masters of the spare clusters may be chosen
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $masters} {
        lappend barred $name
    }
}
set_dont_use $barred

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

read_rtl -top $top $source
synthesize -effort high -goal area
write_netlist -noattr $out
report_cell_usage
