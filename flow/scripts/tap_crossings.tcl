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
                set setup [get_property $pin slack_max]
                if {$setup < $margin_ps} {
                    puts [format "tap crossings: %s hold %.1f ps, setup %.1f ps, no more delay" $name $slack $setup]
                    break
                }
                while {[$block findInst tap_hold_$index] ne "NULL"} {
                    incr index
                }
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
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
