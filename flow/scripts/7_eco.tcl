# Engineering change on the routed database, in two sessions
#
# The level's change script (eco/LEVEL.tcl) sets the repair margins and makes its own edits, which
# it keeps to the shift session.
# ECO_PHASE=shift: the level's own edits, then hold repair in the shift mode with both corners
#   loaded, which is safe there because shift has no divided clock. Reads 7_route.odb, writes
#   7_eco_shift.odb, with the wires of every changed net removed.
# ECO_PHASE=func: slew, capacitance and setup repair in the functional mode with the slow corner
#   alone. Reads 7_eco_shift.odb, then routes the whole level again from a fresh global route and
#   writes 7_eco.odb.
# Each session times on parasitics extracted from the routed wires and legalizes the new and
# resized cells with every other cell locked. The router cannot route a few changed nets among
# the kept wires: run E1 of run L8 started over every net and reported 900,698 violations in its
# first pass, so the func session routes every net again.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/legalize.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set phase $::env(ECO_PHASE)
set_thread_count $flow_threads

if {$phase eq "shift"} {
    read_kit_views $flow_vts $flow_macros
    read_db $build_dir/7_route.odb
    set output 7_eco_shift
} elseif {$phase eq "func"} {
    read_kit_corner $flow_vts $flow_macros SS
    read_db $build_dir/7_eco_shift.odb
    set output 7_eco
} else {
    error "eco: ECO_PHASE must be shift or func"
}
set block [ord::get_db_block]

# Note each cell's master and place before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets whose wires the change script makes stale
set eco_nets {}

# Apply the level's change script first, before timing
set eco_script $::env(ECO_SCRIPT)
if {![file exists $eco_script]} {
    error "eco: no change script $eco_script"
}
puts "eco: applying $eco_script in the $phase session"
source $eco_script
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Read the mode's constraints and time on the extracted wires
set ::clock_tree_built 1
if {$phase eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
} else {
    read_flow_sdc
}
source $kit_dir/setRC.tcl
set_dont_use $route_dont_use
if {$phase eq "shift"} {
    extract_kit_parasitics $build_dir/${output}_in.spef {slow fast}
} else {
    extract_kit_parasitics $build_dir/${output}_in.spef {slow}
}
# The change script's edits that need timing
if {[info procs eco_timed] ne ""} {
    eco_timed
}
if {$phase eq "shift"} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
} else {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes $cts_repair_passes \
        -max_utilization $eco_max_utilization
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

# Every net on a new, resized or moved cell loses its wires and is routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed_insts $inst
    }
}
set stale {}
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
puts "eco: $phase session changed [llength $changed_insts] cells, [dict size $stale] nets lost their wires"
global_connect

# Route every net again after the last session
if {$phase eq "func"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_groute_adjustment
    global_route -congestion_report_file $build_dir/7_eco_congestion.rpt -congestion_iterations 50
    detailed_route -output_drc $build_dir/${output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations 0
    if {[file exists $build_dir/${output}_drc.rpt]} {
        set drc_file [open $build_dir/${output}_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $drc_file]]
        close $drc_file
    }
    puts "eco: $violations violations left by the router"
}
check_placement -verbose

# Save
write_db $build_dir/$output.odb
puts "eco: wrote $build_dir/$output.odb"
