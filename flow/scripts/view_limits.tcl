# Slew limits on a timing view's inputs
#
# write_timing_model gives each check at an input a scalar value, taken with an ideal edge at the
# port, and leaves the pins the model's default limit of 4 ns. A level built on the view could then
# leave the pins at any slew, and the view would no longer hold: run T16 left 175 lane inputs over
# 320 ps (cfg_wdata[0] of u_lane7 at 916 ps), where flat timing read -158.1 ps and the view met.
# A limit on every data input makes the repair of the level above bring its nets within it, and
# the sign-off command's electrical check read it there. The model is then written for any edge
# within the limit: its setup checks with an input edge at the limit, its hold checks with an
# ideal one (set_view_input_slews), since a slower edge delays the data into the block.

set view_input_slew_limit 150

# Time every data input with an edge at the limit for setup and an ideal edge for hold
proc set_view_input_slews {} {
    global view_input_slew_limit
    set inputs [all_inputs -no_clocks]
    set_input_transition -max $view_input_slew_limit $inputs
    set_input_transition -min 0 $inputs
    puts "views: [llength $inputs] data inputs timed with a $view_input_slew_limit ps edge for setup and an ideal one for hold"
}

# Add the limit to every input of a Liberty file but the clocks named; fail when none is found
proc limit_view_inputs {lib_file clocks} {
    global view_input_slew_limit
    set channel [open $lib_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set limited 0
    set pin_name ""
    set out {}
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*bus\(} $line]} {
            set pin_name ""
        }
        regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name
        if {[regexp {^(\s*)direction : input;$} $line -> indent] && $pin_name ni $clocks} {
            lappend out "${indent}max_transition : $view_input_slew_limit;"
            incr limited
        }
    }
    if {$limited == 0} {
        error "views: found no input pin in $lib_file"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts "views: gave $limited inputs of $lib_file a slew limit of $view_input_slew_limit ps"
}
