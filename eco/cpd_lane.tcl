# cpd_lane engineering change, sourced by flow/scripts/7_eco.tcl in each session

# Repair margins on extracted wires
set eco_hold_margin 5
set eco_setup_margin 0
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_utilization 75

source [file join [file dirname [info script]] clock_edits.tcl]

# The lane judges its clock pins at 55 ps at SS, as the top does: a pin under the default 70 ps at SS
# read 69.5 ps at TT against the 60 ps limit in L11 (sign-off run S8).
set eco_clock_slew_ps 55

# The lane's clock leaves are upsized first, and split only where the largest buffer leaves a pin
# slow. Upsizing alone did not serve: sign-off S22 of run L18 read 74.9 ps at TT on
# u_serializer/data_q[84]/CLK after three steps to BUFx24, since its leaf buffer
# clock_leaf_split_43159 stood 120 um from the register and the wire set the slew. The split gives
# the far registers of such a leaf a buffer of their own, grouped by side. Run L13's splits, made
# before the leaves were upsized, put a buffer ahead of registers that u_clocks/rst_q feeds, and
# hold repair then delayed rst_q's output net; that net is now kept (eco_kept_register_outputs
# below), so no hold cell can go there.
set eco_leaf_split 1
set eco_leaf_split_groups 1

# One step was not enough in trial L17 (its output port buffers held at their pins): sign-off S21
# read 98.5 ps at TT on u_west_rx/abort_delay_q[12][1]/CLK, 10 pins over 60 ps. A leaf is upsized
# again while a pin stays over eco_clock_slew_ps, up to three steps.
set eco_clock_upsize_passes 3

# The port tap's leaves are delayed while their registers stand over 30 ps before the mean at
# SS, to within 15 ps of it (eco_port_tap_leaf_delay)
set eco_port_tap_leaf_early 30
set eco_port_tap_leaf_target 15

# No hold cell on an input port's net. The tree stage's hold repair put HB4 cells between the
# cfg_wdata pins and their port buffers (u_lane7/hold6389 before input12 in run L11); driven from
# the lane pin behind the top's one BUFx24 for all eight lanes, such a cell takes 604.4 ps at SS
# in flat timing (own check on S8 and S9), far more than the lane's view gives it. The placement
# stage keeps these nets out of repair (place_keep_input_port_nets); every change session keeps
# them so too, and the first shift session removes any hold cell found there, so that hold repair
# delays these paths behind the port buffer.
# Input nets whose one load is the port buffer (or a hold cell before it) are kept; the others,
# the scan inputs that feed their chain's first flop directly, are released, since that flop needs
# its hold delay on the port's net in shift (placement had kept them too, and left scan_in[0] at
# -106.1 ps of shift hold at SS in the first trial of run L13).
proc eco_input_port_bterms {{kind kept}} {
    global block hold_delay_cells
    set kept {}
    set released {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
                [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk_fast"} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $masters] == 1 && ([string match BUF* [lindex $masters 0]] || [lindex $masters 0] in $hold_delay_cells)} {
            lappend kept $bterm
        } else {
            lappend released $bterm
        }
    }
    return [expr {$kind eq "kept" ? $kept : $released}]
}
unset_dont_touch [lmap bterm [eco_input_port_bterms released] {get_nets [[$bterm getNet] getName]}]

set_dont_touch [lmap bterm [eco_input_port_bterms] {get_nets [[$bterm getNet] getName]}]

# The reset port register u_clocks/rst_q, on the port tap, drives the lane's whole reset tree
# through one inverter. Hold repair kept putting HB4 cells on its output net for the one register
# on the inverter's own net, u_clocks/stretch_q[0] (about 10 ps at FF), and each cost the whole
# tree over 110 ps of setup: -57.0 ps into u_ifft and u_pilot_strip in round 2 of the fourth trial
# of run L13. The first shift session removes those cells and keeps the register's output net;
# stretch_q[0] takes its delay on its own data pin, before every hold repair.
set eco_kept_register_outputs {u_clocks/rst_q*/QN}
set hold_tap_crossing_pins {u_clocks/stretch_q?0?*/D}
set hold_tap_crossing_cell HB1xp67_ASAP7_75t_R

# The released scan inputs' first flops take their hold delay on their own pins too, with 15 ps
# over the stage's margin: sign-off times an input from the mean register arrival, and read
# scan_in[1] into u_accumulator/g_held[2].held_q[0][55]/SI at -6.2 ps of hold at FF in func
# (sign-off run S10 of the first L13), where the stage's own check had read +4.2 ps.
foreach bterm [eco_input_port_bterms released] {
    foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
        lappend hold_tap_crossing_pins [string map {[ \\[ ] \\]} [get_full_name $pin]]
    }
}
set hold_tap_crossing_extra_ps 15
proc eco_kept_output_nets {} {
    global eco_kept_register_outputs
    set nets {}
    foreach pattern $eco_kept_register_outputs {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            error "eco: no pin $pattern"
        }
        foreach pin $pins {
            lappend nets [[sta::sta_to_db_pin $pin] getNet]
        }
    }
    return $nets
}
set_dont_touch [lmap net [eco_kept_output_nets] {get_nets [$net getName]}]

# Take a one-input cell out of the netlist by odb edits: its loads join its input net. The
# resizer's remove_buffers stopped on GRT-0703 in the first change session of run L14 (a global
# route of the input net that reaches none of the cell's loads), so the nets are edited directly,
# their wires go, and the session's global route takes them as changed nets.
proc eco_bypass_buffer {inst} {
    global eco_nets
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $output_net eq "" || $input_net eq "NULL" || $output_net eq "NULL"} {
        error "eco: [$inst getName] has no input or output net"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength [$output_net getBTerms]] > 0} {
        error "eco: [$inst getName] drives a port"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend eco_nets $input_net
}

proc eco_level_edits {} {
    global block eco_nets hold_delay_cells
    # Hold cells in a chain behind the kept register outputs
    set chain {}
    set nets [eco_kept_output_nets]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $hold_delay_cells} {
                    lappend chain [$inst getName]
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $chain] > 0} {
        unset_dont_touch [lmap net [eco_kept_output_nets] {get_nets [$net getName]}]
        foreach name $chain {
            eco_bypass_buffer [$block findInst $name]
        }
        set_dont_touch [lmap net [eco_kept_output_nets] {get_nets [$net getName]}]
    }
    foreach net [eco_kept_output_nets] {
        lappend eco_nets $net
    }
    puts "eco: [llength $chain] hold cells removed behind the kept register outputs ([join $chain {, }])"
    set removed 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set names {}
        foreach bterm [eco_input_port_bterms] {
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] in $hold_delay_cells && [$iterm isInputSignal]} {
                    lappend names [$inst getName]
                }
            }
        }
        if {[llength $names] == 0} {
            break
        }
        # An empty list would strip every buffer of the block
        unset_dont_touch [lmap bterm [eco_input_port_bterms] {get_nets [[$bterm getNet] getName]}]
        remove_buffers {*}$names
        set_dont_touch [lmap bterm [eco_input_port_bterms] {get_nets [[$bterm getNet] getName]}]
        incr removed [llength $names]
    }
    set left 0
    foreach bterm [eco_input_port_bterms] {
        lappend eco_nets [$bterm getNet]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $hold_delay_cells} {
                incr left
            }
        }
    }
    puts "eco: $removed hold cells removed from input port nets, $left left,\
        [llength [eco_input_port_bterms released]] input nets released"
    if {$left > 0} {
        error "eco: $left hold cells are still on input port nets"
    }
}
