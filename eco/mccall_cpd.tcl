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
