# Hand-off views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/view_limits.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count $::env(HANDOFF_THREADS)

# Read one corner alone, so that the timing model keeps this corner's clock-to-output times
read_kit_corner $flow_vts $flow_macros $corner
read_db $build_dir/8_final.odb
puts "handoff: $design at $corner"

# Write the netlists and the top's stream once, before extraction changes the database
if {$corner eq "SS"} {
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
    puts "handoff: wrote $handoff_dir/$design.v and ${design}_pg.v"
}
if {$corner eq "SS" && $design ne "cpd_lane"} {
    set def_file $build_dir/handoff.def
    write_def $def_file

    # Stream the top with every macro left as an empty cell, for a merge with the lanes' own layout
    set lefs [list $kit_tech_lef]
    foreach vt $flow_vts {
        lappend lefs [kit_cell_lef $vt]
    }
    dict for {name views} $flow_macros {
        lappend lefs [dict get $views lef]
    }
    exec klayout -zz -r $flow_dir/scripts/gds.py \
        -rd tech_file=$kit_layer_map \
        -rd lef_files=[join $lefs ,] \
        -rd def_file=$def_file \
        -rd gds_files=[join [lmap vt $flow_vts {kit_cell_gds $vt}] ,] \
        -rd allow_empty=[join [lmap name [dict keys $flow_macros] {string cat $name {$}}] |] \
        -rd top_name=$design \
        -rd out_file=$handoff_dir/${design}_without_lanes.gds >@ stdout 2>@ stderr
    file delete $def_file
    puts "handoff: wrote $handoff_dir/${design}_without_lanes.gds"
}

# The lane's abstract and timing views come from its view sessions, which the top was built with
if {$design eq "cpd_lane"} {
    exit
}

# Read the functional constraints without any driving cell, because the timing model would add the
# clock port's driver to every arc. The lane's views leave it out the same way.
rename ::set_driving_cell ::handoff_kept_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell ""
rename ::handoff_kept_driving_cell ::set_driving_cell
puts "handoff: read $::env(SDC_FILE) without driving cells"
set_view_input_slews
source $kit_dir/setRC.tcl

# Extract the routed wires and write them as this corner's parasitics
set spef_file $handoff_dir/${design}_$corner.spef
extract_kit_parasitics $spef_file [list [dict get {SS slow TT typical FF fast} $corner]]
puts "handoff: wrote $spef_file"

# Write the timing model and, once, the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "handoff: wrote $handoff_dir/${design}_$corner.lib"
limit_view_inputs $handoff_dir/${design}_$corner.lib [lmap clock [all_clocks] {get_full_name $clock}]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    puts "handoff: wrote $handoff_dir/$design.lef"
}
