# Flat timing of the whole hierarchy

foreach name {CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "flat: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
    puts "flat: FAIL needs mode func or shift and corner SS or FF"
    exit 1
}
set repository [file dirname [file dirname [file normalize [info script]]]]
cd $repository
set lane_count 8

# Find each level's final netlist and parasitics from sign-off, unless told otherwise
set signoff_dir build/signoff
if {[info exists ::env(CHECK_SIGNOFF_DIR)]} {
    set signoff_dir $::env(CHECK_SIGNOFF_DIR)
}
set spef_corner [dict get {SS slow FF fast} $corner]
set inputs [dict create \
    lane_netlist $signoff_dir/cpd_lane/layout/final.v \
    top_netlist $signoff_dir/mccall_cpd/layout/final.v \
    lane_spef $signoff_dir/cpd_lane/parasitics/$corner.spef \
    top_spef $signoff_dir/mccall_cpd/parasitics/$corner.spef]
foreach {key variable} {lane_netlist CHECK_LANE_NETLIST top_netlist CHECK_TOP_NETLIST
        lane_spef CHECK_LANE_SPEF top_spef CHECK_TOP_SPEF} {
    if {[info exists ::env($variable)]} {
        dict set inputs $key $::env($variable)
    }
}

set failures {}
proc judge {name value limit ok} {
    global failures
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    puts [format "flat: %-48s %-14s limit %-8s %s" $name $value $limit $verdict]
    if {!$ok} {
        lappend failures $name
    }
}
foreach key {lane_netlist top_netlist} {
    if {![file exists [dict get $inputs $key]]} {
        puts "flat: FAIL [dict get $inputs $key] is missing"
        exit 1
    }
}

# Read the corner's cells and both netlists, the lane's standing in for its abstract
source flow/scripts/kit.tcl
foreach vt {RVT LVT SLVT} {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
read_liberty [kit_macro_lib fakeram_256x128]
read_verilog [dict get $inputs lane_netlist]
read_verilog [dict get $inputs top_netlist]
link_design mccall_cpd
puts "flat: $mode at $corner from [dict get $inputs top_netlist] and [dict get $inputs lane_netlist]"

# Read the parasitics, the lane's once for every instance
# A missing file fails the run, but the figures are still reported without it.
set spef_missing 0
foreach key {top_spef lane_spef} {
    if {![file exists [dict get $inputs $key]]} {
        puts "flat: [dict get $inputs $key] is missing, so its nets have no parasitics"
        incr spef_missing
    }
}
if {[file exists [dict get $inputs top_spef]]} {
    read_spef [dict get $inputs top_spef]
}
if {[file exists [dict get $inputs lane_spef]]} {
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        read_spef -path u_lane$lane [dict get $inputs lane_spef]
    }
}
judge "parasitic files missing" $spef_missing "0" [expr {$spef_missing == 0}]

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/mccall_cpd_$mode.sdc

# Create each lane's divided clocks on its own root buffers, as the lane's constraints do
if {$mode eq "func"} {
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        foreach {clock divisor setup} {clk_div2 2 40 clk_div4 4 65} {
            set name u_lane$lane/$clock
            create_generated_clock -name $name -source [get_ports clk_fast] -master_clock clk_fast \
                -divide_by $divisor -add [get_pins u_lane$lane/u_clocks/u_[string range $clock 4 end]_root/u_root/Y]
            set_clock_uncertainty -setup $setup [get_clocks $name]
            set_clock_uncertainty -hold 8 [get_clocks $name]
        }
    }
    set_propagated_clock [all_clocks]
    set generated [llength [lsearch -all -inline [lmap clock [all_clocks] {get_property $clock is_generated}] 1]]
    judge "generated clocks" $generated "17" [expr {$generated == 17}]
}

# Every endpoint constrained and every register clocked
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set setup_items 0
foreach {line count item} [regexp -all -inline -line {There (?:are|is) ([0-9]+) (.*?)\.?$} $setup_text] {
    judge $item $count "0" [expr {$count == 0}]
    incr setup_items
}
puts "flat: check_setup gave $setup_items counts"

# Count the nets that the parasitics leave out
if {$spef_missing == 0} {
    with_output_to_variable annotation_text {
        report_parasitic_annotation
    }
    set unannotated -1
    regexp {Found ([0-9]+) unannotated drivers} $annotation_text -> unannotated
    if {$unannotated < 0} {
        puts $annotation_text
    }
    judge "drivers without parasitics" $unannotated "0" [expr {$unannotated == 0}]
}

# Setup and hold per capture clock
proc slack_sum {clock delay} {
    set worst ""
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set total [expr {$total + $slack}]
        incr count
    }
    set path_ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] > 0} {
        set worst [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    }
    return [list $worst $total $count]
}
puts [format "flat: %-16s %12s %14s %9s %12s %14s %9s" clock setup_wns_ps setup_tns_ps failing hold_wns_ps hold_tns_ps failing]
set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set untimed {}
foreach clock $clock_names {
    lassign [slack_sum $clock max] setup_worst setup_total setup_count
    lassign [slack_sum $clock min] hold_worst hold_total hold_count
    if {$setup_worst eq "" && $hold_worst eq ""} {
        lappend untimed $clock
        puts [format "flat: %-16s no paths" $clock]
        continue
    }
    set cells {}
    foreach value [list $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count] {
        lappend cells [expr {$value eq "" ? "-" : $value}]
    }
    puts [format "flat: %-16s %12s %14s %9s %12s %14s %9s" $clock {*}[lmap value $cells {
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
    }]]
    if {($setup_worst ne "" && $setup_worst < 0) || ($hold_worst ne "" && $hold_worst < 0)} {
        lappend failures "$clock slack"
    }
}
judge "clocks with no timed path" [llength $untimed] "0" [expr {[llength $untimed] == 0}]

# West ports against every lane's clk_div4
if {$mode eq "func"} {
    set west_ports [get_ports west_*]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set clock u_lane$lane/clk_div4
        foreach {check delay} {setup max hold min} {
            set path_ends [find_timing_paths -from $west_ports -to [get_clocks $clock] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $path_ends] == 0} {
                judge "west ports to $clock $check" "no path" "0 ps" 0
                continue
            }
            set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
            judge "west ports to $clock $check slack" [format "%.1f ps" $slack] "0 ps" [expr {$slack >= 0}]
        }
    }
}

# Verdict
if {[llength $failures] > 0} {
    puts "flat: FAIL $mode $corner, [llength $failures] checks fail"
    exit 1
}
puts "flat: $mode $corner, all checks pass"
