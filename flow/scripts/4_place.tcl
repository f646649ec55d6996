# Placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $flow_threads

# Read the power grid database
read_kit_views $flow_vts $flow_macros
read_db $build_dir/3_pdn.odb

# Swap flops for scan flops ahead of the constraints, which name the scan pins
source $flow_dir/scripts/scan_swap.tcl
utl::teeStringBegin
read_flow_sdc
set sdc_messages [utl::teeStringEnd]
source $kit_dir/setRC.tcl
set_dont_use $place_dont_use

# Buffer the ports, by the level's own script where it has one
set ports_script $flow_dir/$::env(LEVEL)/place_ports.tcl
if {[file exists $ports_script]} {
    source $ports_script
} else {
    buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
}
foreach name $place_static_inputs {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {[llength [$net getITerms]] > 0} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $place_port_buffer -buffer_name input_buffer_$name
    }
}

# Give every tie cell its own load
foreach tie [list $synth_tie_low $synth_tie_high] {
    set tie_pin [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
    repair_tie_fanout -separation 0 $tie_pin
}

# Fix the cells that the level places by hand, so that the rest is placed around them
set held_script $flow_dir/$::env(LEVEL)/place_held.tcl
set place_held {}
if {[file exists $held_script]} {
    source $held_script
}

# Place globally
global_placement -density $place_density {*}$place_global_args \
    -pad_left $place_padding -pad_right $place_padding
foreach inst $place_held {
    $inst setPlacementStatus PLACED
}

# Stitch scan chains by location
set scan_report $build_dir/4_place_scan_chains.txt
source $flow_dir/scripts/scan_stitch.tcl

# Repair slew, capacitance and fanout, with every static input released so that its net is buffered too
foreach name $place_static_inputs {
    unset_case_analysis [get_ports $name]
}
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
read_flow_sdc

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Stop on missing constraints, illegal macros or open supplies, with the inputs held as sign-off holds them
read_sdc $::env(SDC_FILE)
source $flow_dir/../scripts/check_placed.tcl

# A level that sets place_keep_input_port_nets keeps every input port's net, from its pin to its
# one port buffer, out of the later repairs, which persist the flag in the database. Hold repair
# at the lane's tree stage had put HB4 cells on those nets (run L11), where the top's long bus
# wires drive them: 604.4 ps at SS in flat timing for one such cell.
if {[info exists place_keep_input_port_nets] && $place_keep_input_port_nets} {
    set kept {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
                [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq $cts_root_port ||
                [llength [$net getITerms]] != 1} {
            continue
        }
        lappend kept [get_nets [$net getName]]
    }
    set_dont_touch $kept
    puts "place: [llength $kept] input port nets kept out of repair"
}

# Report and save
estimate_parasitics -placement
report_design_area
report_utilization $build_dir/4_place_utilization.rpt
report_clock_slack $build_dir/4_place_timing_slow.rpt slow
report_worst_paths $build_dir/4_place_paths_slow.rpt slow
report_cell_usage -verbose -file $build_dir/4_place_cells.rpt
write_db $build_dir/4_place.odb
puts "place: wrote $build_dir/4_place.odb"
