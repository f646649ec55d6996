# Hold repair at the fast corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/legalize.tcl
source $flow_dir/scripts/tap_crossings.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(HOLD_STAGE)
set_thread_count $flow_threads

# Load the fast corner alone in the functional mode. With both corners in one session, OpenSTA
# gives each divided clock the slow latency up to its divider at the fast corner too, and hold
# repair then buffers thousands of paths that time clean corner by corner. The shift mode has no
# divided clock, so its session loads both corners.
set mode func
if {[info exists ::env(HOLD_MODE)]} {
    set mode $::env(HOLD_MODE)
}
set input ${stage}_setup
if {[info exists ::env(HOLD_IN)]} {
    set input $::env(HOLD_IN)
}
set output $stage
if {[info exists ::env(HOLD_OUT)]} {
    set output $::env(HOLD_OUT)
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_kit_views $flow_vts $flow_macros
    read_db $build_dir/$input.odb
    read_sdc $::env(SHIFT_SDC_FILE)
} else {
    read_kit_corner $flow_vts $flow_macros FF
    read_db $build_dir/$input.odb
    read_flow_sdc
}
source $kit_dir/setRC.tcl
set_dont_use $cts_dont_use

# Time on the global routes once they exist
set routed [expr {$stage ne "5_cts"}]
if {$routed} {
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_groute_adjustment
    global_route -congestion_report_file $build_dir/${stage}_congestion.rpt -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the constraints again on these wires, so that each port budget counts from the register
# nearest the mean arrival on them, as sign-off chooses it on its parasitics
if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
} else {
    read_flow_sdc
}
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Repair hold with margin and legalize
unset_dont_use [get_lib_cells $hold_delay_cells]
hold_tap_crossings $cts_hold_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
if {$routed} {
    global_route -start_incremental
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    legalize
    estimate_parasitics -placement
}
check_placement -verbose
global_connect

# Report and save
report_design_area
report_clock_slack $build_dir/${output}_timing_fast.rpt fast
write_db $build_dir/$output.odb
puts "hold: wrote $build_dir/$output.odb in the $mode mode"
