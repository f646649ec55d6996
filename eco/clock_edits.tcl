# Clock edits of a routed level, sourced by a level's change script in each session of
# flow/scripts/7_eco.tcl. The level names its divider muxes in eco_bypass_muxes. The lane's change
# script carries the same edits in its own copy, which its routed database was built with; the
# next change of the lane sources this file instead.

# Shift-mode clock of the divided trees (shift session only)
# With test_mode high, the divider muxes pass clk_fast straight from the port to the divided trees,
# around the delay chain that the tree builder put ahead of the clk_fast tree so that the divided
# clocks trail it by the planned lead in the functional mode. Sign-off (lane run S1) then read shift-mode
# hold misses of up to 79 ps from divided-family registers into clk_fast registers. Feed the
# muxes' bypass inputs from the end of the delay chain, so that both families see it in shift.
# In the functional mode the bypass inputs are held off by test_mode = 0.
if {$phase eq "shift"} {
    set chain_end ""
    foreach inst [$block getInsts] {
        if {![string match fast_delay_* [$inst getName]]} {
            continue
        }
        set out_iterm [$inst findITerm Y]
        if {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL"} {
            puts "eco: [$inst getName] ([[$inst getMaster] getName]) has no output net"
            continue
        }
        set out_net [$out_iterm getNet]
        set feeds_chain 0
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal] && [string match fast_delay_* [[$iterm getInst] getName]]} {
                set feeds_chain 1
            }
        }
        if {!$feeds_chain} {
            set chain_end $out_net
        }
    }
    if {$chain_end eq ""} {
        error "eco: no end of the clk_fast delay chain"
    }
    foreach name $eco_bypass_muxes {
        set iterm [sta::sta_to_db_pin [get_pins $name/B1]]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $chain_end
        lappend eco_nets $old_net $chain_end
        puts "eco: $name/B1 moved from [$old_net getName] to [$chain_end getName]"
    }
}

# Clock pins on the clk_fast port net (shift session only)
# The divider flops sit on the clk_fast port net ahead of the tree, with the delay chain's first
# buffer. Sign-off (lane run S1) read 166.8 ps of slew at TT on their 14 clock pins, against 60 ps.
# Drive them from one clock buffer beside them.
if {$phase eq "shift"} {
    set port_net [[$block findBTerm clk_fast] getNet]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads $pin
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $loads] == 0} {
        puts "eco: no register clock pin on the clk_fast port net"
    } else {
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {double($sum_x) / [llength $loads] / $dbu}] [expr {double($sum_y) / [llength $loads] / $dbu}]]
        insert_buffer -net [get_nets [$port_net getName]] -load_pins $loads -location $location \
            -buffer_cell BUFx12_ASAP7_75t_L -buffer_name divider_clock_buffer
        lappend eco_nets $port_net
        set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        lappend eco_nets $new_net
        puts "eco: [llength $loads] register clock pins moved behind divider_clock_buffer"
    }
}

# Clock leaf nets with slow pins (shift session only, after extraction)
# Sign-off (lane run S1) also read 62 to 93 ps of slew at TT on 13 register clock pins of three leaf nets.
# Give each clock buffer whose loads see more than eco_clock_slew_ps at the slow corner the next
# larger buffer of its flavour.
set eco_clock_slew_ps 70
set eco_clock_upsize {BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24}
proc eco_timed {} {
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
