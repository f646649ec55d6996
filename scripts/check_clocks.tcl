# Clock tree checks

set insertion_limits {clk_fast 600.0 clk_div2 715.0 clk_div4 715.0}
set skew_limit 100.0
set lane_crossing_limit 80.0
set boundary_crossing_limit 100.0

# Read the session's settings
foreach name {CHECK_DB CHECK_CORNER CHECK_MODE} {
    if {![info exists ::env($name)]} {
        puts "clocks: FAIL $name is not set"
        exit 1
    }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {![file exists $database] || $corner ni {SS FF} || $mode ni {func shift}} {
    puts "clocks: FAIL needs an existing database, corner SS or FF and mode func or shift"
    exit 1
}
set repository [file dirname [file dirname [file normalize [info script]]]]
cd $repository
set record_dir build/checks
if {[info exists ::env(CHECK_RECORDS)]} {
    set record_dir $::env(CHECK_RECORDS)
}
file mkdir $record_dir
set design_level [file tail [file dirname $database]]
if {[info exists ::env(CHECK_LEVEL)]} {
    set design_level $::env(CHECK_LEVEL)
}
if {$design_level ni {cpd_lane mccall_cpd}} {
    puts "clocks: FAIL cannot tell the level of $database, set CHECK_LEVEL"
    exit 1
}

# Read the corner, the database, the mode's constraints and the parasitics
source flow/scripts/kit.tcl
source flow/$design_level/config.tcl
read_kit_corner $flow_vts $flow_macros $corner
read_db $database
set sdc_file constraints/${design_level}_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$mode eq "shift"} {
    source scripts/shift_clock_gates.tcl
    set muxes [hold_test_mode_at_muxes [expr {$design_level eq "cpd_lane" ? 2 : 1}]]
    puts "clocks: test_mode held at $muxes bypass muxes, the clock gates' test enables free"
}
source $kit_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
puts "clocks: $design_level $mode at $corner from $database, parasitics $parasitics"

set failures {}
proc judge {name value limit ok} {
    global failures
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    puts [format "clocks: %-52s %-12s limit %-10s %s" $name $value $limit $verdict]
    if {!$ok} {
        lappend failures $name
    }
}

# Refuse a database without a tree
# The clock buffers of the RTL wrappers are there before any tree, so they do not count.
set tree_buffers 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
        continue
    }
    set wrapped 0
    foreach pattern $floorplan_kept_cells {
        if {[string match $pattern [get_full_name $cell]]} {
            set wrapped 1
        }
    }
    if {$wrapped} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
            incr tree_buffers
        }
    }
}
judge "clock tree buffers" $tree_buffers "over 0" [expr {$tree_buffers > 0}]

# Find the divider flops, which drive the roots of the generated clocks
# They are left out of the sinks, because the flow ties them to the port ahead of the tree. The shift
# mode has no generated clock and takes them from the functional record.
set record_file $record_dir/${design_level}_func_clocks.txt
set divider_cells {}
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
            if {[get_property $start direction] ne "input" || [get_property $start is_port]} {
                continue
            }
            dict set divider_cells [get_full_name [get_cells -of_objects $start]] 1
        }
    }
} else {
    if {![file exists $record_file]} {
        puts "clocks: FAIL $record_file is missing, run the func mode first"
        exit 1
    }
    set func_clocks {}
    set pairs {}
    set source [open $record_file]
    foreach line [split [read $source] "\n"] {
        switch [lindex $line 0] {
            sink { dict set func_clocks [lindex $line 1] [lindex $line 2] }
            pair { lappend pairs [lrange $line 1 end] }
            divider { dict set divider_cells [lindex $line 1] 1 }
            database { set recorded_database [lindex $line 1] }
        }
    }
    close $source
    if {![info exists recorded_database] || $recorded_database ne $database} {
        puts "clocks: FAIL $record_file was written for another database, run the func mode first"
        exit 1
    }
}

# Collect the clock sinks: register clock pins, and the clock pins of macros
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        return {}
    }
    return [list [expr {($late + $early) / 2.0}] $late]
}
set sinks {}
set dividers 0
set unclocked 0
set block [ord::get_db_block]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    if {[dict exists $divider_cells [get_full_name $cell]]} {
        incr dividers
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set times [arrival $pin]
    if {[llength $clocks] != 1 || $times eq ""} {
        if {[incr unclocked] <= 5} {
            puts "clocks: no single rising clock at [get_full_name $pin], clocks \{$clocks\},\
                fall [get_property $pin arrival_max_fall]"
        }
        continue
    }
    dict set sinks [get_full_name $cell] [list [lindex $clocks 0] {*}$times [get_full_name $pin]]
}
set lane_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {[llength $clocks] == 0} {
            continue
        }
        set times [arrival $pin]
        if {[get_property $cell ref_name] eq "cpd_lane"} {
            dict set lane_pins [get_full_name $cell] [list [lindex $clocks 0] {*}$times]
        } else {
            dict set sinks [get_full_name $cell] [list [lindex $clocks 0] {*}$times [get_full_name $pin]]
        }
    }
}
puts "clocks: [dict size $sinks] sinks, $dividers divider flops left out, [dict size $lane_pins] lane clock pins"
judge "registers without one rising clock" $unclocked "0" [expr {$unclocked == 0}]

judge "divider flops" $dividers "over 0" [expr {$dividers > 0}]

# Record each sink's functional clock, which the shift mode needs to tell the families apart
if {$mode eq "func"} {
    set record [open $record_file w]
    puts $record [list database $database]
    dict for {name sink} $sinks {
        puts $record [list sink $name [lindex $sink 0]]
    }
    foreach name [dict keys $divider_cells] {
        puts $record [list divider $name]
    }
}

# Sort the sinks into domains
# In shift every register is on clk_fast, and the insertion limit of each family still applies.
set domains {}
dict for {name sink} $sinks {
    lassign $sink clock mid late
    set family $clock
    if {$mode eq "shift" && [dict exists $func_clocks $name]} {
        set family [dict get $func_clocks $name]
    }
    dict lappend domains $clock [list $name $mid $late $family]
}

# Read the lane's own figures for the top, at the same corner and mode
set lane_file $record_dir/cpd_lane_clocks_${mode}_$corner.txt
set lane_clocks {}
set lane_families {}
set lane_ports {}
if {$design_level eq "mccall_cpd"} {
    if {![file exists $lane_file]} {
        puts "clocks: FAIL $lane_file is missing, run the lane first"
        exit 1
    }
    set source [open $lane_file]
    foreach line [split [read $source] "\n"] {
        switch [lindex $line 0] {
            clock { dict set lane_clocks [lindex $line 1] [lrange $line 2 end] }
            family { dict set lane_families [lindex $line 1] [lindex $line 2] [lindex $line 3] }
            port { dict lappend lane_ports [lindex $line 1] [lrange $line 2 end] }
        }
    }
    close $source
    if {[dict size $lane_clocks] == 0} {
        puts "clocks: FAIL $lane_file holds no clock"
        exit 1
    }
}

# Insertion delay and skew of each domain
# Arrival is taken midway between the early and late arrival, which removes the derate. Insertion uses the late one.
if {$design_level eq "cpd_lane"} {
    puts "clocks: the lane's figures count from its own clk_fast pin"
} else {
    puts "clocks: each lane's registers count as the arrival at its clk_fast pin plus the lane's own figures"
}
set lane_record {}
dict for {clock members} $domains {
    set mids [lmap member $members {lindex $member 1}]
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    set families {}
    foreach member $members {
        lassign $member name mid late family
        if {![dict exists $families $family] || $late > [dict get $families $family]} {
            dict set families $family $late
        }
    }
    lappend lane_record "clock $clock $low $high [llength $members]"
    dict for {family late} $families {
        lappend lane_record "family $clock $family $late"
    }

    # Join each lane's registers behind its pin to the top's domain of that pin
    set count [llength $members]
    dict for {lane pin} $lane_pins {
        lassign $pin pin_clock pin_mid pin_late
        if {$pin_clock ne $clock || ![dict exists $lane_clocks $clock]} {
            continue
        }
        lassign [dict get $lane_clocks $clock] inner_low inner_high inner_count
        set low [expr {min($low, $pin_mid + $inner_low)}]
        set high [expr {max($high, $pin_mid + $inner_high)}]
        incr count $inner_count
        dict for {family late} [dict get $lane_families $clock] {
            set total [expr {$pin_late + $late}]
            if {![dict exists $families $family] || $total > [dict get $families $family]} {
                dict set families $family $total
            }
        }
    }

    dict for {family late} $families {
        if {[dict exists $insertion_limits $family]} {
            set limit [dict get $insertion_limits $family]
            judge "$clock insertion, $family registers" [format "%.1f ps" $late] $limit [expr {$late <= $limit}]
        } else {
            puts [format "clocks: %-52s %-12s no limit" "$clock insertion, $family registers" [format "%.1f ps" $late]]
        }
    }
    judge "$clock skew over $count sinks" [format "%.1f ps" [expr {$high - $low}]] $skew_limit \
        [expr {$high - $low <= $skew_limit}]
}

# Judge each lane's divided clocks behind its pin
dict for {lane pin} $lane_pins {
    lassign $pin pin_clock pin_mid pin_late
    dict for {inner figures} $lane_clocks {
        if {$inner eq $pin_clock} {
            continue
        }
        lassign $figures inner_low inner_high inner_count
        dict for {family late} [dict get $lane_families $inner] {
            set total [expr {$pin_late + $late}]
            set limit [dict get $insertion_limits $family]
            judge "$lane/$inner insertion" [format "%.1f ps" $total] $limit [expr {$total <= $limit}]
        }
        judge "$lane/$inner skew" [format "%.1f ps" [expr {$inner_high - $inner_low}]] $skew_limit \
            [expr {$inner_high - $inner_low <= $skew_limit}]
    }
}

# Find the crossing pairs of the functional mode: a register on one clock that feeds one on another
# Only data inputs count. A scan input joins two families only on a chain hop, which the shift mode times.
set sink_of_pin {}
dict for {name sink} $sinks {
    dict set sink_of_pin [lindex $sink 3] $name
}
if {$mode eq "func"} {
    set pairs {}
    set clock_names [lsort -unique [lmap {name sink} $sinks {lindex $sink 0}]]
    foreach launch_clock $clock_names {
        foreach capture_clock $clock_names {
            if {$launch_clock eq $capture_clock || "pclk" in [list $launch_clock $capture_clock]} {
                continue
            }
            foreach path_end [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set end_pin [$path_end pin]
                set capture [get_full_name [get_cells -of_objects $end_pin]]
                if {[string match */SI [get_full_name $end_pin]]} {
                    continue
                }
                if {![dict exists $sinks $capture]} {
                    continue
                }
                foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
                    set start_name [get_full_name $start]
                    if {[dict exists $sink_of_pin $start_name]} {
                        set launch [dict get $sink_of_pin $start_name]
                        if {[lindex [dict get $sinks $launch] 0] eq $launch_clock} {
                            lappend pairs [list $launch $capture $launch_clock $capture_clock]
                        }
                    }
                }
            }
        }
    }
    set pairs [lsort -unique $pairs]
    foreach pair $pairs {
        puts $record [list pair {*}$pair]
    }
    close $record
}

# Arrival difference at every crossing pair inside the level
# The top's own pairs are held to the lane's limit, because the specification gives none for them.
set crossing_limit $lane_crossing_limit
set worst {}
set missing 0
foreach pair $pairs {
    lassign $pair launch capture launch_clock capture_clock
    if {![dict exists $sinks $launch] || ![dict exists $sinks $capture]} {
        incr missing
        continue
    }
    set difference [expr {[lindex [dict get $sinks $capture] 1] - [lindex [dict get $sinks $launch] 1]}]
    set key "$launch_clock to $capture_clock"
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $launch $capture [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 3] + 1 : 1}]]
    } else {
        dict set worst $key [lreplace [dict get $worst $key] 3 3 [expr {[lindex [dict get $worst $key] 3] + 1}]]
    }
}
judge "crossing pairs found" [llength $pairs] "over 0" [expr {[llength $pairs] > 0}]
judge "crossing registers missing from this session" $missing "0" [expr {$missing == 0}]
dict for {key item} $worst {
    lassign $item difference launch capture count
    judge "crossing $key, worst of $count pairs" [format "%.1f ps" $difference] "+-$crossing_limit" \
        [expr {abs($difference) <= $crossing_limit}]
    puts "clocks:     from $launch to $capture"
}

# Registers at the lane's ports, for the top
if {$design_level eq "cpd_lane"} {
    set static_ports {clk_fast test_mode scan_en}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $static_ports} {
            continue
        }
        foreach end_pin [get_fanout -from $port -endpoints_only -flat] {
            set cell [get_full_name [get_cells -of_objects $end_pin]]
            if {[dict exists $sinks $cell]} {
                lassign [dict get $sinks $cell] clock mid late
                lappend lane_record "port $name in $clock $mid $cell"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            set start_name [get_full_name $start]
            if {[dict exists $sink_of_pin $start_name]} {
                set cell [dict get $sink_of_pin $start_name]
                lassign [dict get $sinks $cell] clock mid late
                lappend lane_record "port $name out $clock $mid $cell"
            }
        }
    }
    set lane_record [lsort -unique $lane_record]
    set record [open $lane_file w]
    puts $record [join $lane_record "\n"]
    close $record

    # Report the lane's part of the lane to top differences
    set port_mids {}
    foreach line $lane_record {
        if {[lindex $line 0] eq "port"} {
            dict lappend port_mids [lindex $line 3] [lindex $line 4]
        }
    }
    dict for {clock mids} $port_mids {
        puts [format "clocks: port registers on %-10s %4d, arrival %.1f to %.1f ps from the lane pin" \
            $clock [llength $mids] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
    }
    puts "clocks: wrote $lane_file"
}

# Arrival difference from each lane's port registers to the top's registers on the other side
if {$design_level eq "mccall_cpd"} {
    set boundary_pairs 0
    set boundary_worst {}
    dict for {lane pin} $lane_pins {
        set pin_mid [lindex $pin 1]
        dict for {port registers} $lane_ports {
            set lane_pin [get_pins -quiet $lane/$port]
            if {[llength $lane_pin] == 0} {
                continue
            }
            set direction [lindex $registers 0 0]
            set top_cells {}
            if {$direction eq "in"} {
                foreach start [get_fanin -to $lane_pin -startpoints_only -flat] {
                    if {[dict exists $sink_of_pin [get_full_name $start]]} {
                        lappend top_cells [dict get $sink_of_pin [get_full_name $start]]
                    }
                }
            } else {
                foreach end_pin [get_fanout -from $lane_pin -endpoints_only -flat] {
                    set cell [get_full_name [get_cells -of_objects $end_pin]]
                    if {[dict exists $sinks $cell]} {
                        lappend top_cells $cell
                    }
                }
            }
            foreach top_cell [lsort -unique $top_cells] {
                lassign [dict get $sinks $top_cell] top_clock top_mid
                foreach register $registers {
                    lassign $register direction lane_clock lane_mid lane_cell
                    set flat_mid [expr {$pin_mid + $lane_mid}]
                    set difference [expr {$direction eq "in" ? $flat_mid - $top_mid : $top_mid - $flat_mid}]
                    set key [expr {$direction eq "in" ? "top $top_clock to lane $lane_clock" : "lane $lane_clock to top $top_clock"}]
                    incr boundary_pairs
                    if {![dict exists $boundary_worst $key] || abs($difference) > abs([lindex [dict get $boundary_worst $key] 0])} {
                        dict set boundary_worst $key [list $difference $lane/$lane_cell $top_cell]
                    }
                }
            }
        }
    }
    judge "lane to top pairs found" $boundary_pairs "over 0" [expr {$boundary_pairs > 0}]
    dict for {key item} $boundary_worst {
        lassign $item difference lane_cell top_cell
        judge "boundary $key" [format "%.1f ps" $difference] "+-$boundary_crossing_limit" \
            [expr {abs($difference) <= $boundary_crossing_limit}]
        puts "clocks:     between $lane_cell and $top_cell"
    }
}

# Clock-path slew, where the constraints limit it
set sdc_text [read [set source [open $sdc_file]]]
close $source
set slew_limits [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $sdc_text]
if {[llength $slew_limits] == 0} {
    puts "clocks: $sdc_file sets no clock-path slew limit, so no clock slew is read"
} else {
    set slew_limit [tcl::mathfunc::min {*}[lmap {line value} $slew_limits {set value}]]
    set slew_worst 0.0
    set slew_pin ""
    set slew_pins 0
    set slew_over 0
    foreach cell [get_cells *] {
        foreach pin [get_pins -of_objects $cell] {
            if {![sta::is_clock $pin]} {
                continue
            }
            incr slew_pins
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $slew_limit} {
                incr slew_over
            }
            if {$slew > $slew_worst} {
                set slew_worst $slew
                set slew_pin [get_full_name $pin]
            }
        }
    }
    judge "clock pins read for slew" $slew_pins "over 0" [expr {$slew_pins > 0}]
    judge "clock slew, worst at $slew_pin" [format "%.1f ps" $slew_worst] $slew_limit [expr {$slew_worst <= $slew_limit}]
    judge "clock pins over the slew limit" $slew_over "0" [expr {$slew_over == 0}]
}

# Verdict
if {[llength $failures] > 0} {
    puts "clocks: FAIL $design_level $mode $corner, [llength $failures] checks fail"
    exit 1
}
puts "clocks: $design_level $mode $corner, all checks pass"
