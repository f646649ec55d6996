# mccall_cpd engineering change, sourced by flow/scripts/7_eco.tcl in each session

# Repair margins on extracted wires
set eco_hold_margin 5
set eco_setup_margin 0
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_utilization 95

source [file join [file dirname [info script]] clock_edits.tcl]

# The top's leaf clkbuf_leaf_32_clk_div2_regs read 63.4 ps at TT (limit 60) after its upsizing in
# run T10, and under 70 ps at SS in the change stage, so the leaf split passed it by (run T12's
# first trial). The top judges its clock pins at 55 ps at SS.
set eco_clock_slew_ps 55
set eco_leaf_split_groups 1

# The top's first detailed route (run T6) reached 12 M4 spacing violations by its 16th pass and
# kept them to its 64th; stop the change stage's route after 20 passes
set route_iterations 20

# The period-start flag, now on the tree, launches the cfg bus's write enable: as an SDFHx1 it took
# 144.9 ps to its output at SS with 8.3 fF of load, and the path into u_cfg/bus_wdata_q met setup by
# 1.2 ps at global route (trial of run T13 on L11's views). On the divider tap it had been an SDFHx4,
# as the clock unit's flops are. The first shift session gives it that size again.
set eco_register_sizes {u_clocks/div2_start_q* SDFHx4_ASAP7_75t_L}
# The tree stage hangs each SRAM's clock buffer on the leaf of the nearest ungated register. In run
# T25 that put u_bank2/u_sram_a's buffer on the leaf of u_stream/decision_streamed_q, which its leaf
# buffer served from 77.6 um away, and u_bank3/u_sram_b's on a second-level net of the clk_div2 tree
# that also feeds clock gates. At SS the first SRAM's clock read 680.6 ps and the second's 448.6 ps,
# against 622 to 653 ps at the other fourteen (own clock check on sign-off S26's parasitics). The
# stretched leaf then took a split buffer for decision_streamed_q, which set the clk_div2 insertion
# to 727.3 ps and the crossing into u_cfg/last_symbol_q[1] to -139.6 ps.
# An SRAM's buffer whose net is no leaf, or whose leaf buffer stands over eco_leaf_max_distance
# away, joins the leaf with the nearest buffer. A register of that tree that stands over the
# distance from its leaf buffer joins the nearest leaf buffer within it. The leaf split and the
# upsizing then see the leaves as they are after these moves.
proc eco_tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco: no clock root above [$net getName]"
}

proc eco_is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

# Move a clock pin to the leaf with the nearest buffer, within limit unless it is 0
proc eco_move_clock_pin {iterm current leaves limit reason} {
    global block eco_nets
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best eq $current || ($limit > 0 && $best_distance > $limit)} {
        return 0
    }
    $iterm disconnect
    $iterm connect $best
    lappend eco_nets $current $best
    puts [format "eco: %s moved from %s to %s, whose buffer stands %.1f um away (%s)" [$iterm getName] \
        [$current getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $reason]
    return 1
}

proc eco_rehome_sram_clocks {} {
    global block eco_nets cts_late_macro_pins eco_leaf_max_distance
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$eco_leaf_max_distance * $dbu}]

    # Find the SRAMs' clock buffers and the roots of their trees
    set sram_buffers {}
    set roots {}
    dict for {pattern clock} $cts_late_macro_pins {
        foreach pin [get_pins $pattern] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                    lappend sram_buffers $buffer
                    set root [eco_tree_root [[$buffer findITerm A] getNet]]
                    dict set roots [$root getName] $root
                }
            }
        }
    }
    if {[llength $sram_buffers] == 0} {
        error "eco: no SRAM clock buffer found"
    }

    # Collect the ungated leaves below each root: nets that drive registers, SRAM buffers and dummy
    # loads only
    set leaves {}
    dict for {root_name root} $roots {
        set frontier [list $root]
        while {[llength $frontier] > 0} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            set registers 0
            set others 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[eco_is_register_clock $iterm]} {
                    incr registers
                } elseif {$inst ni $sram_buffers} {
                    # The tree's dummy loads drive nothing
                    set output_net ""
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                            set output_net [$output getNet]
                        }
                    }
                    if {$output_net eq ""} {
                        continue
                    }
                    incr others
                    if {[string match BUF* [[$inst getMaster] getName]]} {
                        lappend frontier $output_net
                    }
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$registers > 0 && $others == 0 && $driver ne ""} {
                lassign [$driver getAvgXY] found x y
                dict set leaves [$net getName] [list $net $x $y]
            }
        }
    }
    puts "eco: [llength $sram_buffers] SRAM clock buffers on [dict size $roots] trees with [dict size $leaves] ungated leaves"

    set moved 0
    foreach buffer $sram_buffers {
        set iterm [$buffer findITerm A]
        set current [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        if {![dict exists $leaves [$current getName]]} {
            incr moved [eco_move_clock_pin $iterm $current $leaves 0 "its net is no leaf"]
            continue
        }
        lassign [dict get $leaves [$current getName]] net leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $limit} {
            incr moved [eco_move_clock_pin $iterm $current $leaves $limit "its leaf buffer is far"]
        }
    }
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![eco_is_register_clock $iterm]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $limit} {
                incr moved [eco_move_clock_pin $iterm $net $leaves $limit "its leaf buffer is far"]
            }
        }
    }
    puts "eco: $moved clock pins of the SRAMs' trees moved to nearer leaves"
}

proc eco_level_edits {} {
    global eco_nets eco_register_sizes
    eco_rehome_sram_clocks
    set db [ord::get_db]
    foreach {pattern master_name} $eco_register_sizes {
        set master [$db findMaster $master_name]
        set cells [get_cells -quiet $pattern]
        if {$master eq "NULL" || [llength $cells] == 0} {
            error "eco: no $master_name or no register $pattern"
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            set old [[$inst getMaster] getName]
            if {$old eq $master_name} {
                continue
            }
            $inst swapMaster $master
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend eco_nets [$iterm getNet]
                }
            }
            puts "eco: register [$inst getName] from $old to $master_name"
        }
    }
}
