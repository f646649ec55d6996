# Timing views and abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/view_limits.tcl
source $flow_dir/scripts/view_outputs.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $flow_threads

# Read one corner alone, so that every view keeps its own clock-to-output times
read_kit_corner $flow_vts $flow_macros $corner
read_db $build_dir/$source.odb
puts "views: $corner from $source"

# Read the constraints in their view form, which has no driving cell on the ports
foreach {name value} $views_sdc_vars {
    set ::$name $value
}
set staged [regexp {^([0-9]+)_} $source -> stage_number]
if {$staged && $stage_number >= 5} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_view_input_slews
source $kit_dir/setRC.tcl

# Take parasitics from the layout as far as it goes
if {$source in {7_route 7_eco 8_final}} {
    extract_kit_parasitics $views_dir/${design}_$corner.spef [list [dict get {SS slow TT typical FF fast} $corner]]
} else {
    estimate_parasitics -placement
}

# Record each clock's mean register latency behind the clock pin at this corner, for the top's tree
set latency_file [open $views_dir/${design}_${corner}_latency.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
    puts $latency_file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $latency_file
puts "views: wrote $views_dir/${design}_${corner}_latency.txt"

# Leave the source latency out, because the top times its own tree to the clock pin
set_clock_latency -source 0 [all_clocks]
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"

# Hold the level above to the input slew for which the view is valid
limit_view_inputs $lib_file {clk_fast}

# Take the clock-to-output tables from the block's own timing, with its wires
if {$source in {7_route 7_eco 8_final}} {
    time_view_outputs $lib_file {clk_fast} $views_dir/${design}_$corner.spef [dict get {SS slow TT typical FF fast} $corner]
}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote $views_dir/$design.lef"
}
