# Final

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $flow_threads

# Read the routed database after its engineering change
read_kit_views $flow_vts $flow_macros
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl

# Fill the rows, each threshold flavour's gaps with its own fillers, since the implants must match
set fill_cells {}
foreach cell $final_fill_cells {
    foreach tag {R L SL} {
        lappend fill_cells [regsub {_R$} $cell _$tag]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
puts "final: wrote $build_dir/8_final.odb, .def and .v"

# Extract and time each corner on its own parasitics
extract_kit_parasitics $build_dir/8_final.spef {slow fast}
# Count the port budgets from the register nearest the mean on the extracted wires, as sign-off does
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_final.spef
}
report_design_area
report_utilization $build_dir/8_final_utilization.rpt
report_clock_slack $build_dir/8_final_timing_slow.rpt slow
report_clock_slack $build_dir/8_final_timing_fast.rpt fast
report_worst_paths $build_dir/8_final_paths_slow.rpt slow

# Stream the layout
set lefs [list $kit_tech_lef]
foreach vt $flow_vts {
    lappend lefs [kit_cell_lef $vt]
}
set gds_files [lmap vt $flow_vts {kit_cell_gds $vt}]
dict for {name views} $flow_macros {
    lappend lefs [dict get $views lef]
    if {[dict exists $views gds]} {
        lappend gds_files [dict get $views gds]
    }
}
exec klayout -zz -r $flow_dir/scripts/gds.py \
    -rd tech_file=$kit_layer_map \
    -rd lef_files=[join $lefs ,] \
    -rd def_file=$build_dir/8_final.def \
    -rd gds_files=[join $gds_files ,] \
    -rd allow_empty=$final_allow_empty \
    -rd top_name=$design \
    -rd out_file=$build_dir/8_final.gds >@ stdout 2>@ stderr
puts "final: wrote $build_dir/8_final.gds"
