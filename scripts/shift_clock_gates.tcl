# Shift-mode case analysis for the project's own checks
#
# With test_mode held at 1 by case analysis, the kit's clock gate passes no rising edge in OpenSTA,
# which then leaves every gated register unclocked in shift. The checks therefore hold test_mode at
# the bypass muxes alone: 1 at each mux's bypass select and at its select inverter, which is what
# the port's case analysis sets there. The clock gates' test enables stay free, so the gates pass
# the clock as they do in shift. test_mode reaches nothing else in the RTL.
proc hold_test_mode_at_muxes {expected} {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {[regexp {(^|/)u_div[0-9]+_mux/u_mux$} $name]} {
            lappend pins $name/B2
        } elseif {[regexp {(^|/)u_div[0-9]+_mux/u_select_inv$} $name]} {
            lappend pins $name/A
        }
    }
    if {[llength $pins] != 2 * $expected} {
        error "hold_test_mode_at_muxes: found [llength $pins] mux select pins, expected [expr {2 * $expected}]"
    }
    unset_case_analysis [get_ports test_mode]
    foreach pin $pins {
        set_case_analysis 1 [get_pins $pin]
    }
    return [expr {[llength $pins] / 2}]
}
