# Hold delay for tree registers that registers on the divider tap feed
#
# A level lists in hold_tap_crossing_pins the data pins of registers on the clock tree whose data
# comes from registers on its divider tap, which the tap clocks about 350 ps before the tree at SS.
# Before each hold repair, every such pin gets delay cells on its own net, beside the pin, until
# its hold slack at the session's corners reaches the margin; the generic repair then has nothing
# left to mend there. Left to the generic repair, such a path got its delay in the logic cone that
# the pin shares with the tap's own registers: eleven HB4 cells there cost the phase registers
# 224.2 ps of setup on the routed wires of run T11. The pin's own net is the only place where the
# delay slows no tap-to-tap path.
# A level may add hold_tap_crossing_extra_ps to the margin of these pins.
set hold_tap_crossing_steps 24
# A level that lists its tap's registers in hold_tap_crossing_tap_registers (cell name patterns)
# has each step's delay placed further up the worst hold path into the pin: at the first gate
# input, from the launch on, whose fan-out reaches no register of the tap. The pins behind
# u_clocks/frame_sync_q at the top share the pin with tree-to-tree paths: with the delay on the
# pin, u_clocks/aligned_q/D stopped at -16.2 ps of hold with its setup at -69.8 ps at SS (a trial
# of run T15 at the tree stage), and on the register's own branch, which the tap's hold registers
# share, the generic repair's six HB4 cells cost them 89.9 ps of setup (run T14).
# Whether the fan-out of a cell reaches a register of the tap, through logic cells only
proc tap_crossing_reaches_tap {inst} {
    global hold_tap_crossing_tap_registers
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        # The database escapes the hierarchy and the brackets in a flat name
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[dict size $seen] > 50000} {
            error "tap crossings: the fan-out of [$inst getName] is too large to trace"
        }
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            foreach pattern $hold_tap_crossing_tap_registers {
                if {[string match $pattern $name]} {
                    return 1
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    return 0
}

proc tap_crossing_point {pin} {
    global hold_tap_crossing_tap_registers
    if {![info exists hold_tap_crossing_tap_registers]} {
        return $pin
    }
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
        return $pin
    }
    # The path's pins run from the endpoint back through the launch register to the clock port:
    # take them from the launch register's output on
    set points {}
    foreach point [[$path_end path] pins] {
        set cell [get_cells -of_objects $point]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0 && $point ne $pin} {
            break
        }
        set points [linsert $points 0 $point]
    }
    foreach point $points {
        if {[get_property $point direction] ne "input"} {
            continue
        }
        if {![tap_crossing_reaches_tap [[sta::sta_to_db_pin $point] getInst]]} {
            return $point
        }
    }
    return $pin
}

proc hold_tap_crossings {margin_ps} {
    global hold_tap_crossing_pins hold_tap_crossing_cell hold_tap_crossing_steps hold_tap_crossing_extra_ps
    if {![info exists hold_tap_crossing_pins] || [llength $hold_tap_crossing_pins] == 0} {
        return
    }
    if {[info exists hold_tap_crossing_extra_ps]} {
        set margin_ps [expr {$margin_ps + $hold_tap_crossing_extra_ps}]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    set added 0
    foreach pattern $hold_tap_crossing_pins {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            error "tap crossings: no pin matches $pattern"
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            set first [get_property $pin slack_min]
            for {set step 0} {$step < $hold_tap_crossing_steps} {incr step} {
                set slack [get_property $pin slack_min]
                if {$slack >= $margin_ps} {
                    break
                }
                set point [tap_crossing_point $pin]
                set setup [get_property $point slack_max]
                if {$setup < $margin_ps} {
                    puts [format "tap crossings: %s hold %.1f ps, setup %.1f ps at %s, no more delay" \
                        $name $slack $setup [get_full_name $point]]
                    break
                }
                # The detailed placer places each new cell. In a session that has not legalized
                # yet it is not set up, and at the top, with its blocks and SRAMs, insert_buffer
                # then stopped on signal 8 in dpl::Opendp::pointOffMacro after global routing (the
                # global-route hold session of a trial of run T15). check_placement sets it up
                # and moves nothing.
                if {$added == 0} {
                    catch {check_placement} message
                }
                while {[$block findInst tap_hold_$index] ne "NULL"} {
                    incr index
                }
                if {$point ne $pin} {
                    puts "tap crossings: $name takes a delay cell at [get_full_name $point]"
                }
                lassign [[sta::sta_to_db_pin $point] getAvgXY] found x y
                insert_buffer -net [get_nets -of_objects $point] -load_pins $point \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_cell $hold_tap_crossing_cell -buffer_name tap_hold_$index
                incr added
            }
            puts [format "tap crossings: %s hold %.1f ps before, %.1f ps after, setup %.1f ps" \
                $name $first [get_property $pin slack_min] [get_property $pin slack_max]]
        }
    }
    puts "tap crossings: $added delay cells added"
}
