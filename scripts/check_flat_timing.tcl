# Flat timing of the whole hierarchy

# Label every line with the prefix of the check that sources this session
if {![info exists prefix]} {
    set prefix flat
}
foreach name {CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "$prefix: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
    puts "$prefix: FAIL needs mode func or shift and corner SS or FF"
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
    global failures prefix
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    puts [format "%s: %-48s %-14s limit %-8s %s" $prefix $name $value $limit $verdict]
    if {!$ok} {
        lappend failures $name
    }
}
foreach key {lane_netlist top_netlist} {
    if {![file exists [dict get $inputs $key]]} {
        puts "$prefix: FAIL [dict get $inputs $key] is missing"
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
puts "$prefix: $mode at $corner from [dict get $inputs top_netlist] and [dict get $inputs lane_netlist]"

# Give every lane instance its SPEF
# CHECK_LANE_SPEF names one file for all eight instances, or one file for each, u_lane0 first.
set spef_reads [list {} [dict get $inputs top_spef]]
set lane_spefs [dict get $inputs lane_spef]
if {[llength $lane_spefs] == 1} {
    set lane_spefs [lrepeat $lane_count [lindex $lane_spefs 0]]
}
judge "lane SPEF files named" [llength $lane_spefs] $lane_count [expr {[llength $lane_spefs] == $lane_count}]
for {set lane 0} {$lane < $lane_count && $lane < [llength $lane_spefs]} {incr lane} {
    lappend spef_reads u_lane$lane [lindex $lane_spefs $lane]
}

# Read the parasitics, the top's and then each lane instance's under its path
# A missing file fails the run, but the figures are still reported without it. The reader only warns
# on a net or pin that it cannot find, so every line that it reports fails the run too.
set spef_missing 0
set spef_complaints 0
foreach {path file} $spef_reads {
    set where [expr {$path eq "" ? "top" : $path}]
    if {![file exists $file]} {
        puts "$prefix: $file is missing, so the nets of $where have no parasitics"
        incr spef_missing
        continue
    }
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    sta::redirect_string_begin
    set read_failed [catch {read_spef {*}$options $file} message]
    set read_text [string trim [sta::redirect_string_end]]
    if {$read_failed} {
        append read_text "\n$message"
    }
    set complaints [lsearch -all -inline -not [split [string trim $read_text] "\n"] {}]
    foreach line [lrange $complaints 0 4] {
        puts "$prefix:     $line"
    }
    if {[llength $complaints] > 0} {
        incr spef_complaints [llength $complaints]
    } else {
        puts "$prefix: read $file for $where"
    }
}
judge "parasitic files missing" $spef_missing "0" [expr {$spef_missing == 0}]
judge "SPEF reader warnings and errors" $spef_complaints "0" [expr {$spef_complaints == 0}]

# Count the drivers that the parasitics leave out
# A driver with no load has no net to extract: the tree's dummy loads (clkload*) leave their outputs
# open and an unused input port drives nothing. They are counted apart, and every other driver must be
# annotated in full.
with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
}
set section ""
set counts {}
set unannotated 0
set open_drivers {}
set unparsed 0
foreach line [split $annotation_text "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {[llength $driver] == 0} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] == 1 && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
            lappend open_drivers $name
        } else {
            incr unannotated
        }
        continue
    }
    if {$section eq "partially unannotated" && [regexp {^ } $line]} {
        continue
    }
    if {[incr unparsed] <= 5} {
        puts "$prefix: unparsed annotation line: $line"
    }
}
if {[dict size $counts] != 2} {
    incr unparsed
}
if {[dict exists $counts unannotated] && [dict get $counts unannotated] != $unannotated + [llength $open_drivers]} {
    puts "$prefix: the annotation report counts [dict get $counts unannotated] drivers but lists\
        [expr {$unannotated + [llength $open_drivers]}]"
    incr unparsed
}
judge "unparsed annotation lines" $unparsed "0" [expr {$unparsed == 0}]
puts "$prefix: [llength $open_drivers] drivers have no load, such as [lrange $open_drivers 0 2]"
judge "drivers without parasitics" $unannotated "0" [expr {$unannotated == 0}]
set partial [expr {[dict exists $counts "partially unannotated"] ? [dict get $counts "partially unannotated"] : -1}]
judge "drivers with partial parasitics" $partial "0" [expr {$partial == 0}]

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/mccall_cpd_$mode.sdc
if {$mode eq "shift"} {
    source $repository/scripts/shift_clock_gates.tcl
    set muxes [hold_test_mode_at_muxes [expr {1 + 2 * $lane_count}]]
    puts "$prefix: test_mode held at $muxes bypass muxes, the clock gates' test enables free"
}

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

# Stop here when another check only needs the session
if {[info exists session_only] && $session_only} {
    return
}

# Every endpoint constrained and every register clocked
# A clean design prints nothing here, so an error or an unknown line must fail rather than pass.
sta::redirect_string_begin
set setup_failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} message]
set setup_text [sta::redirect_string_end]
judge "check_setup errors" [expr {$setup_failed ? $message : 0}] "0" [expr {!$setup_failed}]
set setup_items 0
set unparsed 0
set setup_counts [dict create]
set setup_lists [dict create]
set item ""
foreach line [split $setup_text "\n"] {
    if {[regexp {There (?:are|is) ([0-9]+) (.*?)\.?$} $line -> count item]} {
        dict set setup_counts $item $count
        dict set setup_lists $item {}
        incr setup_items
    } elseif {$item ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict lappend setup_lists $item $name
    } elseif {[string trim $line] ne "" && [incr unparsed] <= 5} {
        puts "$prefix: unparsed check_setup line: $line"
    }
}
# In shift, the clock gates' test enables stay free of case analysis, so that OpenSTA passes the
# clock through the kit's gate (scripts/shift_clock_gates.tcl), and they count as unconstrained
# endpoints. test_mode, which drives them, is static through shift and held at 1 by the sign-off
# command's case analysis at the port. They are counted and named apart; every other unconstrained
# endpoint fails.
dict for {item count} $setup_counts {
    set names [dict get $setup_lists $item]
    if {[llength $names] != $count} {
        puts "$prefix: check_setup counts $count $item and lists [llength $names]"
        incr unparsed
    }
    if {$mode eq "shift" && $item eq "unconstrained endpoints"} {
        set enables {}
        set others {}
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SE" &&
                    [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend enables $name
            } else {
                lappend others $name
            }
        }
        puts "$prefix: [llength $enables] clock-gate test enables left free in shift, such as [lrange $enables 0 1]"
        judge "unconstrained endpoints but the gates' enables" [llength $others] "0" [expr {[llength $others] == 0}]
        if {[llength $others] > 0} {
            puts "$prefix: unconstrained, such as [lrange $others 0 4]"
        }
    } else {
        judge $item $count "0" [expr {$count == 0}]
    }
}
judge "unparsed check_setup lines" $unparsed "0" [expr {$unparsed == 0}]
puts "$prefix: check_setup gave $setup_items counts"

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

# Slew and capacitance at every cell pin of the flat netlist against the kit's limits. The top's own
# sessions and sign-off read the lanes' views, whose output slew is the model's, so only this
# session sees a top net's slew behind a lane output with the lane's own wire on it.
foreach {kind count_command} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
    set count [sta::$count_command]
    judge "max $kind violations" $count "0" [expr {$count == 0}]
}
if {[sta::max_slew_violation_count] > 0} {
    set listing /tmp/flat_slew_[pid]_$mode$corner.txt
    report_check_types -max_slew -violators -digits 1 > $listing
    set channel [open $listing]
    set listed 0
    foreach line [split [read $channel] "\n"] {
        if {[string match *VIOLATED* $line] && $listed < 10} {
            puts "$prefix: slew [string trim $line]"
            incr listed
        }
    }
    close $channel
    file delete $listing
}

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
