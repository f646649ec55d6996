# Lane clock unit

# Place the divider flops, their output inverters, the bypass muxes and the divided roots beside the
# clk_fast pin. Placed by the global placer, they sat 160 um west of the pin, and the port wire, the
# mux output and the root input wires made each divided clock 250 to 430 ps late (run S2), which the
# tree then balanced with a delay chain on clk_fast.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [lindex [[$block findBTerm clk_fast] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {double([$pin_box xMin]) / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

set unit_cells {}
foreach pattern $clock_unit_cells {
    foreach cell [get_cells -quiet $pattern] {
        lappend unit_cells [sta::sta_to_db_inst $cell]
    }
}

# Add the inverters that synthesis put on the divider outputs, since the scan twin has only QN
foreach net_name $clock_unit_nets {
    set sta_net [get_nets -quiet $net_name]
    if {[llength $sta_net] != 1} {
        error "place: no net $net_name in the clock unit"
    }
    set net [sta::sta_to_db_net $sta_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni [lmap inst $unit_cells {$inst getName}]} {
            lappend unit_cells [$iterm getInst]
        }
    }
}

# Give them fast masters, since every divided clock waits for this path
set db [ord::get_db]
foreach inst $unit_cells {
    set master [[$inst getMaster] getName]
    foreach {pattern faster} $clock_unit_masters {
        if {[string match $pattern $master]} {
            $inst swapMaster [$db findMaster $faster]
            break
        }
    }
}

# Stack them in rows west of the pin, a few sites apart
set row_height 0.27
set site_width 0.054
set row 0
set x [expr {$pin_x - $clock_unit_offset}]
set row_count 6
set row_base [expr {floor(($pin_y - $row_count / 2 * $row_height - 0.54) / $row_height) * $row_height + 0.54}]
foreach inst $unit_cells {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set y [expr {$row_base + $row * $row_height}]
    set left [expr {floor(($x - $width) / $site_width) * $site_width}]
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend place_held $inst
    incr row
    if {$row == $row_count} {
        set row 0
        set x [expr {$x - 2.0}]
    }
}
puts "place: [llength $unit_cells] clock unit cells held beside the clk_fast pin"

# Hold each output's port buffer at its pin, so that the lane's wire to the pin is driven from the
# pin's side. Placed by the global placer, the buffer of lane_symbol_num[1] stood 130 um from its
# pin behind 26.1 fF of wire: the pin left the lane at 162.3 ps of slew with 2.88 fF on it (L16,
# SS), and the top's nets behind three such outputs went over the kit's 320 ps in flat timing.
set held_outputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $place_port_buffer} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$block getDieArea]
    set width [expr {double([[$buffer getMaster] getWidth]) / $dbu}]
    set out_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set out_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set x [expr {min(max($out_x - $width / 2, $core_x0), $core_x1 - $width)}]
    set y [expr {min(max($out_y - $row_height / 2, $core_y0), $core_y1 - $row_height)}]
    set x [expr {floor(($x - $core_x0) / $site_width) * $site_width + $core_x0}]
    set y [expr {floor(($y - $core_y0) / $row_height) * $row_height + $core_y0}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus FIRM
    lappend place_held $buffer
    incr held_outputs
}
if {$held_outputs == 0} {
    error "place: found no output port buffer to hold at its pin"
}
puts "place: $held_outputs output port buffers held at their pins"
