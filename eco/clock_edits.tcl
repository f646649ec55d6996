# Clock edits of a routed level

# Upsize clock leaves with slow pins
# Sign-off (lane run S1) read 62 to 93 ps of slew at TT on 13 register clock pins of three leaf nets.
# Give each clock buffer whose loads see more than eco_clock_slew_ps at the slow corner the next
# larger buffer of its flavour. This runs in the shift session only, after extraction.
set eco_clock_slew_ps 70
set eco_clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24}
# The port tap is balanced by the tree stage against the mean register: the first trial of run L13
# upsized it at a 55 ps limit, its registers then came earlier, hold repair put four HB4 cells on
# u_clocks/rst_q's one output net and setup from it fell to -248.3 ps. Neither edit touches it.
# The tap's leaf buffers (port_tap_leaf_N) are balanced with it.
set eco_clock_fixed_drivers {port_tap port_tap_leaf_*}
proc eco_fixed_clock_driver {name} {
    foreach pattern $::eco_clock_fixed_drivers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
# A level may take up to eco_clock_upsize_passes steps, timing the leaves again after each, for a
# leaf that one step leaves slow.
set eco_clock_upsize_passes 1
proc eco_upsize_clock_leaves {} {
    global phase eco_clock_upsize_passes
    if {$phase ne "shift"} {
        return
    }
    for {set pass 1} {$pass <= $eco_clock_upsize_passes} {incr pass} {
        if {[eco_upsize_clock_leaves_once] == 0} {
            break
        }
    }
}
proc eco_upsize_clock_leaves_once {} {
    global phase block eco_nets eco_clock_slew_ps eco_clock_upsize eco_clock_fixed_drivers
    set upsized 0
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $eco_clock_slew_ps} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set db [ord::get_db]
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {[eco_fixed_clock_driver $name]} {
            puts "eco: clock driver $name ($master) is balanced by the tree stage, left as it is"
            continue
        }
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
            puts "eco: clock driver $name ($master) is no buffer, left as it is"
            continue
        }
        if {![dict exists $eco_clock_upsize $size]} {
            puts "eco: clock driver $name ($master) is the largest buffer, left as it is"
            continue
        }
        set larger [dict get $eco_clock_upsize $size]_ASAP7_75t_$flavour
        $inst swapMaster [$db findMaster $larger]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend eco_nets [$iterm getNet]
            }
        }
        puts "eco: clock driver $name from $master to $larger"
        incr upsized
    }
    return $upsized
}

# Port registers behind outputs that the tree stage left off the port tap: the tree stage found
# only the registers behind inputs, so u_clocks/phase_q, behind lane_phase, stayed on a leaf
# 87.5 ps after the mean at SS (run L10, sign-off clocks). Each output is traced back through
# buffers and inverters to its register; a register whose clock comes through buffers alone from
# the clock port moves to the tap.
proc eco_port_tap {} {
    global block eco_nets
    set tap_net [$block findNet clk_fast_ports]
    if {$tap_net eq "NULL"} {
        return
    }
    # Where the tree stage grouped the tap's registers behind leaf buffers, a register joins the
    # nearest leaf
    set tap_leaves {}
    foreach inst [$block getInsts] {
        if {[string match port_tap_leaf_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend tap_leaves [list $inst [$iterm getNet]]
                }
            }
        }
    }
    set tap_nets [lmap item $tap_leaves {lindex $item 1}]
    lappend tap_nets $tap_net
    set root_net [[$block findBTerm clk_fast] getNet]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set register ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                set register $inst
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        if {$register eq ""} {
            continue
        }
        set clock_iterm [$register findITerm CLK]
        set clock_net [$clock_iterm getNet]
        if {$clock_net in $tap_nets} {
            continue
        }
        # Only a clock that buffers alone bring from the port
        set free 0
        set net $clock_net
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            if {$net eq $root_net} {
                set free 1
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {!$free} {
            continue
        }
        set target $tap_net
        if {[llength $tap_leaves] > 0} {
            lassign [$register getLocation] register_x register_y
            set nearest ""
            foreach item $tap_leaves {
                lassign $item leaf leaf_net
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $register_x) + abs($leaf_y - $register_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set target $leaf_net
                }
            }
        }
        $clock_iterm disconnect
        $clock_iterm connect $target
        lappend eco_nets $clock_net $target
        puts "eco: port register [$register getName] behind [$bterm getName] moved to the port tap ([$target getName])"
        incr moved
    }
    puts "eco: $moved port registers moved to the port tap"
}

# Split clock leaves whose slow register pins stand far from their buffer. The SRAM clock buffers
# joined after the top's tree stretched leaf clkbuf_leaf_32_clk_div2_regs over 100 um, and its
# farthest registers read 63.4 ps of slew at TT against 60 after its upsizing (run T10, sign-off
# S6); in the lane, two u_serializer registers read 62.6 ps (run L10). The registers over
# eco_leaf_max_distance from the buffer of a net with a pin over eco_clock_slew_ps get a buffer of
# their own at their middle.
set eco_leaf_max_distance 40
set eco_leaf_split_buffer BUFx8_ASAP7_75t_L
# A level that sets eco_leaf_split_groups to 1 groups the far registers by side, a buffer for each
# group; otherwise one buffer at their middle serves them all (run L11). In L11 that middle fell
# beside the leaf's own buffer for u_serializer's leaf, whose far registers stand on both sides,
# and its slew stayed at 69.5 ps at TT (sign-off run S8).
proc eco_split_clock_leaves {} {
    global block eco_clock_slew_ps eco_leaf_max_distance eco_leaf_split_buffer eco_leaf_split_groups
    global eco_clock_fixed_drivers eco_leaf_split
    if {[info exists eco_leaf_split] && !$eco_leaf_split} {
        puts "eco: clock leaves are not split at this level"
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    set slow_nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $eco_clock_slew_ps} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set slow_nets [$net getName] $net
        }
    }
    set split 0
    dict for {name net} $slow_nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
                [eco_fixed_clock_driver [[$driver getInst] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_leaf_max_distance * $dbu} {
                lappend far [list [get_pins [$iterm getName]] $x $y]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        # Far registers can stand on both sides of the buffer: group them along the longer side of
        # their spread, each group within the distance of its first register, a buffer for each
        set xs [lmap item $far {lindex $item 1}]
        set ys [lmap item $far {lindex $item 2}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set groups {}
        set group {}
        set ordered [lsort -integer -index $axis $far]
        if {![info exists eco_leaf_split_groups] || !$eco_leaf_split_groups} {
            set ordered $far
        }
        foreach item $ordered {
            if {[llength $group] > 0} {
                lassign [lindex $group 0] first first_x first_y
                lassign $item pin x y
                if {[info exists eco_leaf_split_groups] && $eco_leaf_split_groups &&
                        abs($x - $first_x) + abs($y - $first_y) > $eco_leaf_max_distance * $dbu} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $item
        }
        lappend groups $group
        foreach group $groups {
            set pins [lmap item $group {lindex $item 0}]
            set location [list [expr {[tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 1}] +]]] / [llength $group] / $dbu}] \
                [expr {[tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 2}] +]]] / [llength $group] / $dbu}]]
            insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location $location \
                -buffer_cell $eco_leaf_split_buffer -buffer_name eco_leaf_split_$split
            puts [format "eco: clock leaf %s split, %d registers over %s um from its buffer get one at (%.1f, %.1f)" \
                $name [llength $pins] $eco_leaf_max_distance {*}$location]
            incr split
        }
    }
    puts "eco: $split clock leaves split"
}

# Delay the port tap until its registers' mean stands eco_port_tap_lead after the mean register.
# On L11's routed wires they sat 309.9 to 345.5 ps after the lane pin against a mean of 345 ps,
# which set the clk_fast skew to 121.7 ps over the lane's registers (own check); the tree stage's
# placement estimate had put them 8.1 ps before the mean. The port-skew limit allows 40.7 ps
# either way, the skew target 100 ps from the latest register. A level turns it on by setting
# eco_port_tap_lead. Run L12 tried it on the lane with a lead of 0 ps: one BUFx2 put the tap's
# registers 30 ps later, the hold repair then put three HB4 cells behind u_clocks/rst_q, and setup
# from it fell to -173.3 ps; the lane keeps run L11's tap.
set eco_port_tap_step 20
set eco_port_tap_cell BUFx2_ASAP7_75t_R
proc eco_port_tap_delay {} {
    global block eco_port_tap_lead eco_port_tap_step eco_port_tap_cell
    set tap [$block findInst port_tap]
    if {$tap eq "NULL" || ![info exists eco_port_tap_lead]} {
        return
    }
    set tap_net [$block findNet clk_fast_ports]
    set pins {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set port_mean [expr {$total / [llength $pins]}]
    set mean [mean_clock_arrival clk_fast slow]
    set steps [expr {int(round(($mean + $eco_port_tap_lead - $port_mean) / $eco_port_tap_step))}]
    puts [format "eco: port tap registers at %.1f ps, mean register %.1f ps, %d delay cells" $port_mean $mean $steps]
    lassign [$tap getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set step 0} {$step < $steps} {incr step} {
        set tap_input [get_pins port_tap/A]
        insert_buffer -net [get_nets -of_objects $tap_input] -load_pins $tap_input \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_cell $eco_port_tap_cell -buffer_name eco_port_tap_delay_$step
    }
}

# Delay each leaf of the port tap whose registers stand more than eco_port_tap_leaf_early ps
# before the mean register at SS, one eco_port_tap_cell at a time ahead of the leaf, until they
# stand within eco_port_tap_leaf_target ps of it. A register's arrival is the middle of its early
# and late arrival, as sign-off measures port skew. The tap's eastern leaf of run L14 drives only
# four registers (u_clocks/rst_q, frame_sync_q and the two phase registers) and read them 51.3 ps
# before the mean at SS against 40.7 ps (sign-off run S12); its larger leaf passed.
proc eco_port_tap_leaf_delay {} {
    global block eco_port_tap_cell eco_port_tap_leaf_early eco_port_tap_leaf_target
    if {![info exists eco_port_tap_leaf_early]} {
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival clk_fast slow]
    foreach leaf [$block getInsts] {
        set leaf_name [$leaf getName]
        if {![string match port_tap_leaf_* $leaf_name]} {
            continue
        }
        set net [[$leaf findITerm Y] getNet]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        lassign [$leaf getLocation] x y
        for {set step 0} {$step < 4} {incr step} {
            set total 0.0
            foreach pin $pins {
                set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            }
            set early [expr {$mean - $total / [llength $pins]}]
            puts [format "eco: port tap leaf %s, %d registers %.1f ps before the mean of %.1f ps" \
                $leaf_name [llength $pins] $early $mean]
            if {$early <= ($step == 0 ? $eco_port_tap_leaf_early : $eco_port_tap_leaf_target)} {
                break
            }
            set leaf_input [get_pins $leaf_name/A]
            insert_buffer -net [get_nets -of_objects $leaf_input] -load_pins $leaf_input \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_cell $eco_port_tap_cell -buffer_name eco_${leaf_name}_delay_$step
        }
    }
}

# The edits of the first round: in shift, the level's own edits (eco_level_edits, if its change
# script defines it), port registers, then the slow leaves; in func, at the slow corner alone, the
# port tap's delay and its leaves' delays
proc eco_timed {} {
    global phase
    if {$phase eq "shift"} {
        if {[info procs eco_level_edits] ne ""} {
            eco_level_edits
        }
        eco_port_tap
        eco_upsize_clock_leaves
        eco_split_clock_leaves
    } elseif {$phase eq "func"} {
        eco_port_tap_delay
        eco_port_tap_leaf_delay
    }
}
