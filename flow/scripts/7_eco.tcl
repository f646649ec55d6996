# Engineering change on the routed database
#
# flow/scripts/7_eco.sh runs this script once a session, in rounds. ECO_PHASE names the session:
#   shift  hold repair in the shift mode with both corners loaded, which is safe there because
#          shift has no divided clock; the level's change script also makes its clock edits here
#   func   slew, capacitance and setup repair in the functional mode at the slow corner alone
#   hold   hold repair in the functional mode at the fast corner alone
#   route  detailed routing of every net along the global routes, the changed nets' new ones
# Each repair session times on parasitics extracted from the routed wires, and repairs only when its
# check fails there. It legalizes the new and resized cells with every other cell locked, removes
# the wires of each net on a changed cell, and routes those nets globally again, so that every
# other net keeps its global route. ECO_CHECK=1 checks without repairing.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/legalize.tcl
source $flow_dir/scripts/tap_crossings.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set phase $::env(ECO_PHASE)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)
set check_only [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)}]
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}

# A miss smaller than this is left to sign-off. Each round routes every net again, which moves
# such misses rather than removing them: round 2 of run L9 found -0.0 ps in two sessions again
# after round 1 had repaired them.
set eco_tolerance 1.0
set_thread_count $flow_threads

# Read the database with the session's corners
switch $phase {
    shift {
        read_kit_views $flow_vts $flow_macros
        set corners {slow fast}
    }
    func {
        read_kit_corner $flow_vts $flow_macros SS
        set corners {slow}
    }
    hold {
        read_kit_corner $flow_vts $flow_macros FF
        set corners {fast}
    }
    route {
        read_kit_views $flow_vts $flow_macros
    }
    default {
        error "eco: ECO_PHASE must be shift, func, hold or route"
    }
}
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# Route every net again in detail along its kept global route. The router cannot route the changed
# nets among the kept wires here: with the other nets' wires kept, its first pass reported 1,004,025
# violations (run E4), and 411,712 with their guides removed as well (run E5). The unchanged nets
# keep their guides, so they take nearly the same wires again.
if {$phase eq "route"} {
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $unrouted changed nets, every net routed again along its global route"
    detailed_route -output_drc $build_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations 0
    if {[file exists $build_dir/${output}_drc.rpt]} {
        set drc_file [open $build_dir/${output}_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $drc_file]]
        close $drc_file
    }
    puts "eco: $violations violations left by the router"
    set status [open $build_dir/$output.status w]
    puts $status "changed 0 clean [expr {$violations == 0}]"
    close $status
    write_db $build_dir/$output.odb
    puts "eco: wrote $build_dir/$output.odb"
    exit
}

# Read the mode's constraints
set ::clock_tree_built 1
if {$phase eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
}
source $kit_dir/setRC.tcl
set_dont_use $route_dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_groute_adjustment

# Note each cell's master and place before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Apply the level's clock edits in the first shift session, ahead of timing
set eco_nets {}
set eco_script $::env(ECO_SCRIPT)
if {![file exists $eco_script]} {
    error "eco: no change script $eco_script"
}
source $eco_script

# Time on the extracted wires
extract_kit_parasitics $build_dir/${output}_in.spef $corners

# Read the constraints again on the extracted wires, so that each port budget counts from the
# register nearest the mean arrival on these wires, as sign-off chooses it on its parasitics. Read
# before the wires, they counted from u_clocks/stretch_q[0] at 245.6 ps at FF in run L13, where
# sign-off counts from a register at 200.7 ps, and the scan_in[1] hold path read +32.5 ps in this
# stage and -12.3 ps in sign-off (S11). The wires are read again after the constraints' loads.
if {$phase eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/${output}_in.spef
}
# OpenSTA's worst_slack_cmd gives seconds: every figure is taken to ps before it is compared. Until
# this conversion each check read -0.0 ps and passed, so no round repaired hold (run T9 read -0.0
# ps where sign-off read -36.3 ps on the same wires)
proc worst_slack_ps {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
proc session_check {} {
    global phase eco_tolerance
    switch $phase {
        shift {
            set worst [worst_slack_ps min]
            set text [format "shift hold %.1f ps" $worst]
            set clean [expr {$worst >= -$eco_tolerance}]
        }
        func {
            set worst [worst_slack_ps max]
            set hold [worst_slack_ps min]
            set slews [sta::max_slew_violation_count]
            set caps [sta::max_capacitance_violation_count]
            set text [format "func setup %.1f ps, hold at the slow corner %.1f ps, %d slew and %d capacitance violations" \
                $worst $hold $slews $caps]
            set clean [expr {$worst >= -$eco_tolerance && $hold >= -$eco_tolerance && $slews == 0 && $caps == 0}]
        }
        hold {
            set worst [worst_slack_ps min]
            set text [format "func hold %.1f ps" $worst]
            set clean [expr {$worst >= -$eco_tolerance}]
        }
    }
    return [list $clean $text]
}
lassign [session_check] clean text
puts "eco: $phase check before repair: $text"

# A repair reads the global route of each net it changes, and after a round's detailed route one can
# lack a pin: the second round of the third and fourth trials of run L13 stopped on RSZ-0074 (net
# net2636, a route to 1 of its 3 pins), with and without rebuffering. Then route every net
# globally again and repeat the repair once.
proc eco_repair {args} {
    if {![catch {repair_timing {*}$args} message]} {
        return
    }
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    puts "eco: repair stopped ($message); every net routed globally again and the repair repeated"
    global_route -end_incremental -allow_congestion
    global_route -allow_congestion
    global_route -start_incremental
    repair_timing {*}$args
}

# Repair only what fails on the extracted wires
# The first round's shift and func sessions always run, since the change script's clock edits are
# made there once
set clock_edits [expr {$phase in {shift func} && $eco_round == 1 && [info procs eco_timed] ne ""}]
if {!$check_only && (!$clean || $clock_edits)} {
    global_route -start_incremental
    if {$clock_edits} {
        eco_timed
    }
    switch $phase {
        shift {
            unset_dont_use [get_lib_cells $hold_delay_cells]
            hold_tap_crossings $eco_hold_margin
            eco_repair -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
        }
        func {
            repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
            eco_repair -setup -setup_margin $eco_setup_margin -max_passes $cts_repair_passes \
                -max_utilization $eco_max_utilization
            # Hold at the slow corner too: sign-off S11 read the scan_in[1] hold path -18.5 ps at SS
            # and -12.3 ps at FF, so the fast corner's session alone can leave it short at SS
            if {[worst_slack_ps min] < $eco_hold_margin} {
                unset_dont_use [get_lib_cells $hold_delay_cells]
                hold_tap_crossings $eco_hold_margin
                eco_repair -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
                set_dont_use [get_lib_cells $hold_delay_cells]
            }
        }
        hold {
            unset_dont_use [get_lib_cells $hold_delay_cells]
            hold_tap_crossings $eco_hold_margin
            eco_repair -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
        }
    }

    # Legalize the new and resized cells with every unchanged cell locked
    set held {}
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend held $inst
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed_insts $inst
        }
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Every net on a new, resized or moved cell loses its wires
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend changed_insts $inst
        }
    }
    set stale {}
    foreach net $eco_nets {
        dict set stale [$net getName] $net
    }
    foreach inst $changed_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set stale [$net getName] $net
            }
        }
    }
    # Nets that lost a cell keep wires to its old pins
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            dict set stale [$net getName] $net
        }
    }
    dict for {name net} $stale {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${output}_congestion.rpt
    set changed [llength $changed_insts]
    puts "eco: $phase session changed $changed cells, [dict size $stale] nets lost their wires"
} else {
    set changed 0
}
check_placement -verbose

# Save, with the session's status for the round
set status [open $build_dir/$output.status w]
puts $status "changed $changed clean $clean"
close $status
write_db $build_dir/$output.odb
puts "eco: wrote $build_dir/$output.odb"
