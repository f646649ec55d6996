# Clock edits of a routed level

# Upsize clock leaves with slow pins
# Sign-off (lane run S1) read 62 to 93 ps of slew at TT on 13 register clock pins of three leaf nets.
# Give each clock buffer whose loads see more than eco_clock_slew_ps at the slow corner the next
# larger buffer of its flavour. This runs in the shift session only, after extraction.
set eco_clock_slew_ps 70
set eco_clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24}
proc eco_upsize_clock_leaves {} {
    global phase block eco_nets eco_clock_slew_ps eco_clock_upsize
    if {$phase ne "shift"} {
        return
    }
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
    }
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
        if {$clock_net eq $tap_net} {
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
        $clock_iterm disconnect
        $clock_iterm connect $tap_net
        lappend eco_nets $clock_net $tap_net
        puts "eco: port register [$register getName] behind [$bterm getName] moved to the port tap"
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
proc eco_split_clock_leaves {} {
    global block eco_clock_slew_ps eco_leaf_max_distance eco_leaf_split_buffer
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
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_leaf_max_distance * $dbu} {
                lappend far [get_pins [$iterm getName]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
        insert_buffer -net [get_nets -of_objects [lindex $far 0]] -load_pins $far -location $location \
            -buffer_cell $eco_leaf_split_buffer -buffer_name eco_leaf_split_$split
        puts "eco: clock leaf $name split, [llength $far] registers over $eco_leaf_max_distance um from its buffer"
        incr split
    }
    puts "eco: $split clock leaves split"
}

# The edits of the first shift session: port registers first, then the slow leaves
proc eco_timed {} {
    global phase
    if {$phase ne "shift"} {
        return
    }
    eco_port_tap
    eco_upsize_clock_leaves
    eco_split_clock_leaves
}
