# Global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/legalize.tcl
source $flow_dir/scripts/tap_crossings.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $flow_threads

# Read the clocked database and the constraints against the built tree
# Load the slow corner alone. With both corners in one session, OpenSTA mixes the corners in each
# divided clock's latency up to its divider, which misleads both the balancing and the repair.
read_kit_corner $flow_vts $flow_macros SS
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc
source $kit_dir/setRC.tcl
set_dont_use $route_dont_use

# Route globally
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_groute_adjustment
global_route -congestion_report_file $build_dir/6_groute_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate, so that each port budget counts from the
# register nearest the mean arrival on these wires, as sign-off chooses it on its parasitics (read
# on a database without wires, the change stage of run L13 counted from a register 45 ps late at FF)
read_flow_sdc
estimate_parasitics -global_routing

# Repair with routed parasitics, leaving the fast corner to its own session
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_repair_passes -max_utilization $cts_max_utilization
unset_dont_use [get_lib_cells $hold_delay_cells]
hold_tap_crossings $cts_hold_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
global_route -start_incremental
legalize
global_route -end_incremental
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -global_routing
report_design_area
report_utilization $build_dir/6_groute_utilization.rpt
report_clock_slack $build_dir/6_groute_timing_slow.rpt slow
report_worst_paths $build_dir/6_groute_paths_slow.rpt slow
write_db $build_dir/6_groute_setup.odb
puts "route: wrote $build_dir/6_groute_setup.odb"
