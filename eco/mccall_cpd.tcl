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
proc eco_level_edits {} {
    global eco_nets eco_register_sizes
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
