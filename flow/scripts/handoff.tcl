# Hand-off netlist and parasitics

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count $flow_threads

# Read one corner of the final database
read_kit_corner $flow_vts $flow_macros $corner
read_db $build_dir/8_final.odb
puts "handoff: $design at $corner"

# Write the netlist once, without fill and tap cells
if {$corner eq "SS"} {
    write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL* DECAP*}] $handoff_dir/$design.v
    puts "handoff: wrote $handoff_dir/$design.v"
}

# Extract and write the parasitics of this corner
source $flow_dir/scripts/extract.tcl
extract_kit_parasitics $handoff_dir/${design}_$corner.spef [list [dict get {SS slow TT typical FF fast} $corner]]
if {![file exists $handoff_dir/${design}_$corner.spef] || [file size $handoff_dir/${design}_$corner.spef] == 0} {
    puts "handoff: FAIL no parasitics written for $design at $corner"
    exit 1
}
puts "handoff: wrote $handoff_dir/${design}_$corner.spef"
