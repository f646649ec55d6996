# Clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/kit.tcl
source $flow_dir/scripts/legalize.tcl
source $flow_dir/scripts/tap_crossings.tcl
source $flow_dir/scripts/report.tcl
source $flow_dir/$::env(LEVEL)/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $flow_threads

# Read the placed database and the constraints
# Load the slow corner alone. With both corners in one session, OpenSTA mixes the corners in each
# divided clock's latency up to its divider, which misleads both the balancing and the repair.
read_kit_corner $flow_vts $flow_macros SS
read_db $build_dir/4_place.odb
read_flow_sdc
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $cts_dont_use

# Take the divider flops and bypass inputs off clk_fast while its tree is built.
# They sit beside the clock pin, and balancing them with the clk_fast sinks would
# put every divided clock one full tree late.
set block [ord::get_db_block]
set root_net [[$block findBTerm $cts_root_port] getNet]
set held_pins {}
foreach pattern $cts_divider_pins {
    foreach pin [get_pins -quiet $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq $root_net} {
            lappend held_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $held_pins] divider pins held off the $cts_root_port tree"

# Hold the clock pins of hardened blocks off the tree too. They join the root, and the level's own
# tree is delayed until its registers meet the blocks' registers, whose latency behind their pin
# the block's views record. A tree that comes out later than the blocks is left so: one delay chain
# to pins spread over the die adds more wire delay than it corrects.
set macro_pins {}
set macro_iterms {}
set macro_latency {}
if {[info exists cts_macro_clock_pins]} {
    dict for {pattern latency_file} $cts_macro_clock_pins {
        set latency [read_clock_latency $latency_file $cts_root_port]
        foreach pin [get_pins -quiet $pattern] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq $root_net} {
                lappend held_pins $iterm
                lappend macro_pins [get_full_name $pin]
                lappend macro_iterms $iterm
                lappend macro_latency $latency
                $iterm disconnect
            }
        }
        puts [format "cts: %s has %.1f ps of %s latency behind its pin" $pattern $latency $cts_root_port]
    }
}
puts "cts: [llength $macro_pins] block clock pins held off the $cts_root_port tree"

# Hold the SRAMs' clock pins off the trees as well. The builder puts them on a macro tree of their
# own and delays the register tree to their insertion: at the top, six balancing buffers (155 ps)
# stood ahead of every clk_div2 register (run T8 at the tree stage).
set late_macro_pins {}
if {[info exists cts_late_macro_pins]} {
    dict for {pattern clock} $cts_late_macro_pins {
        foreach pin [get_pins -quiet $pattern] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend late_macro_pins $iterm $clock
                $iterm disconnect
            }
        }
    }
    puts "cts: [expr {[llength $late_macro_pins] / 2}] macro clock pins held off the trees"
}

# Build the trees
repair_clock_inverters
set root_places {}
if {[info exists cts_divided_roots]} {
    foreach name $cts_divided_roots {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        lappend root_places $inst [$inst getLocation]
    }
}
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets {*}$cts_extra_args

# Put the divided roots back beside their muxes. The builder moves a clock's driver to the middle of
# its sinks, which left the mux driving 100 to 250 um of wire to it.
foreach {inst location} $root_places {
    $inst setLocation {*}$location
}

# Join the dividers to the clock port ahead of the tree
set block_pins {}
set divider_flop_pins {}
set bypass_pins {}
foreach iterm $held_pins {
    if {$iterm in $macro_iterms} {
        lappend block_pins $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend divider_flop_pins $iterm
    } else {
        lappend bypass_pins $iterm
    }
}

# Add a buffer between two nets at a location in microns
proc add_clock_buffer {master name in_net out_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $in_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $out_net
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centroid {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

# Drive the divider flops from a tap of their own beside them, and the bypass inputs of the divider
# muxes from the same tap through a delay that stands in for the flops' clock-to-output, so that
# each divided clock arrives as late in the shift mode as in the functional one
if {[info exists cts_divider_tap_buffer] && [llength $divider_flop_pins] > 0} {
    set tap_net [odb::dbNet_create $block ${cts_root_port}_dividers]
    $tap_net setSigType CLOCK
    lassign [pin_centroid $divider_flop_pins] x y
    add_clock_buffer $cts_divider_tap_buffer divider_tap $root_net $tap_net $x $y
    foreach iterm $divider_flop_pins {
        $iterm connect $tap_net
    }
    set previous $tap_net
    if {[llength $bypass_pins] > 0} {
        lassign [pin_centroid $bypass_pins] x y
        set index 0
        foreach master $cts_bypass_delay_cells {
            set next [odb::dbNet_create $block ${cts_root_port}_bypass_$index]
            $next setSigType CLOCK
            add_clock_buffer $master divider_bypass_delay_$index $previous $next $x $y
            set previous $next
            incr index
        }
        foreach iterm $bypass_pins {
            $iterm connect $previous
        }
    }
    puts "cts: divider tap drives [llength $divider_flop_pins] divider flops and, through [llength $cts_bypass_delay_cells] delay cells, [llength $bypass_pins] bypass inputs"
} else {
    foreach iterm [concat $divider_flop_pins $bypass_pins] {
        $iterm connect $root_net
    }
}

# Give the blocks' clock pins a binary trunk: a buffer at the middle of the pins, then one at the
# middle of each half, split along the longer spread, down to groups of cts_trunk_leaf_pins pins,
# whose buffer drives them. The balancing below delays a pin by a chain in front of it. The trunk's nets get double
# width and spacing. On the root net alone, the pins of lanes stacked over 340 um received the
# clock 120 to 375 ps after the port (run T4). One buffer at the middle of the pins with a delay
# buffer at each pin left them 320 ps after it (run T8 at the tree stage), a third of it in the pin
# buffers.
proc trunk_branch {input_net pins} {
    global block cts_trunk_buffer trunk_nets
    set inst_count [llength $trunk_nets]
    set net [odb::dbNet_create $block ${::cts_root_port}_trunk_$inst_count]
    $net setSigType CLOCK
    lappend trunk_nets $net
    lassign [pin_centroid [lmap item $pins {lindex $item 0}]] x y
    add_clock_buffer $cts_trunk_buffer block_delay_trunk_$inst_count $input_net $net $x $y
    if {[llength $pins] <= $::cts_trunk_leaf_pins} {
        foreach item $pins {
            [lindex $item 0] connect $net
        }
        return
    }
    set xs [lmap item $pins {lindex $item 1}]
    set ys [lmap item $pins {lindex $item 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    trunk_branch $net [lrange $sorted 0 [expr {$half - 1}]]
    trunk_branch $net [lrange $sorted $half end]
}
if {[llength $block_pins] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach iterm $block_pins {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
    }
    set trunk_nets {}
    trunk_branch $root_net $pins
    create_ndr -name trunk_rule -width $cts_trunk_ndr_width -spacing $cts_trunk_ndr_spacing
    foreach net $trunk_nets {
        assign_ndr -ndr trunk_rule -net [$net getName]
    }
    global_connect
    legalize
    puts "cts: block trunk of [llength $trunk_nets] buffers to [llength $block_pins] block clock pins"
}

# Drive the port's long wire into the tree from a strong buffer at the pin. From the port's own
# driver, the wire took 56 ps and repair put a buffer on it halfway (run S2).
if {[info exists cts_entry_buffer]} {
    set pin_box [[lindex [[$block findBTerm $cts_root_port] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [$iterm getName]]
        }
    }
    insert_buffer -net [get_nets [$root_net getName]] -load_pins $loads -buffer_cell $cts_entry_buffer \
        -buffer_name clock_entry -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
        [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
    set root_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    puts "cts: clock_entry drives [llength $loads] loads of the $cts_root_port port"
}

# Legalize the tree buffers
set_placement_padding -global -left $place_padding -right $place_padding
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each held macro clock pin, through a clock buffer of its own beside it, on the nearest leaf
# of its clock that only buffers lead to. Joined straight to the nearest register's leaf, two SRAMs
# took a gated leaf, and every SRAM's pin load slowed its leaf to 145.6 ps of slew at TT (sign-off
# run S5).
if {[llength $late_macro_pins] > 0} {
    sta::worst_slack_cmd max
    set free_nets {}
    dict for {pattern clock} $cts_late_macro_pins {
        set root_pin [lindex [get_property [get_clocks $clock] sources] 0]
        set frontier [list [[sta::sta_to_db_pin $root_pin] getNet]]
        while {[llength $frontier] > 0} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            if {[dict exists $free_nets [$net getName]]} {
                continue
            }
            dict set free_nets [$net getName] $clock
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend frontier [$output getNet]
                        }
                    }
                }
            }
        }
    }
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
            lappend sinks [dict get $free_nets [$net getName]] $iterm
        }
    }
    set index 0
    set dbu [$block getDbUnitsPerMicron]
    foreach {iterm clock} $late_macro_pins {
        lassign [$iterm getAvgXY] found macro_x macro_y
        set best ""
        set best_distance 1e18
        foreach {sink_clock sink} $sinks {
            if {$sink_clock ne $clock} {
                continue
            }
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
            if {$distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no ungated $clock register for [[$iterm getInst] getName]"
        }
        set pin_net [odb::dbNet_create $block ${clock}_macro_$index]
        $pin_net setSigType CLOCK
        $iterm connect $pin_net
        add_clock_buffer $cts_macro_buffer macro_clock_buffer_$index [$best getNet] $pin_net \
            [expr {double($macro_x) / $dbu}] [expr {double($macro_y) / $dbu}]
        incr index
    }
    legalize
    estimate_parasitics -placement
    puts "cts: $index macro clock pins joined ungated leaves through buffers of their own"
}

# The delay buffers ahead of held pins stay off the tree as the pins do
proc is_held_delay {iterm} {
    return [regexp {^(clk_div[0-9]+_delay_|block_delay_|divider_tap$)} [[$iterm getInst] getName]]
}

# Delay the clk_fast tree while a divided clock trails by more than the planned lead, and the
# divider of each divided clock that trails by less
for {set round 0} {$round < $cts_balance_rounds} {incr round} {
    set fast [mean_clock_arrival $cts_root_port slow]
    set early {}
    set late 0
    set latest 0.0
    dict for {clock pattern} $cts_divider_clock_pins {
        set offset [expr {[mean_clock_arrival $clock slow] - $fast - $cts_divided_lead}]
        puts [format "cts: round %d, %s trails %s by %.1f ps" $round $clock $cts_root_port [expr {$offset + $cts_divided_lead}]]
        if {$offset > $cts_balance_tolerance} {
            set late 1
            set latest [expr {max($latest, $offset)}]
        } elseif {$offset < -$cts_balance_tolerance} {
            lappend early $clock
        }
    }
    # Blocks first meet the latest of them, each through a delay chain at its pin
    set spread 0.0
    if {[llength $macro_pins]} {
        set arrivals {}
        foreach name $macro_pins latency $macro_latency {
            lappend arrivals [expr {[get_property [get_pins $name] arrival_max_rise] + $latency}]
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "cts: round %d, block registers spread over %.1f ps" $round $spread]
    }
    set inserted 0
    if {$spread > $cts_balance_tolerance} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set index 0
        foreach name $macro_pins arrival $arrivals {
            incr index
            set steps [expr {int(0.8 * ($latest - $arrival) / $cts_delay_step)}]
            if {$latest - $arrival <= $cts_balance_tolerance || $steps < 1} {
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            lassign [$iterm getAvgXY] found x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            for {set step 0} {$step < $steps} {incr step} {
                insert_buffer -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
                    -location $location -buffer_cell $cts_delay_buffer \
                    -buffer_name block_delay_${round}_${step}_$index
                incr inserted
            }
        }
    }
    if {$inserted > 0} {
        estimate_parasitics -placement
        continue
    }

    # Blocks whose registers trail the level's own by more than the tolerance delay the tree by
    # as many steps as they trail; a tree that trails them delays their pins
    set macro_offset 0.0
    if {[llength $macro_pins]} {
        set total 0.0
        foreach name $macro_pins latency $macro_latency {
            set total [expr {$total + [get_property [get_pins $name] arrival_max_rise] + $latency}]
        }
        set macro_offset [expr {$total / [llength $macro_pins] - $fast}]
        puts [format "cts: round %d, block registers trail %s by %.1f ps" $round $cts_root_port $macro_offset]
    }
    # Take four fifths of the steps at a time, since the buffers in series come out slower than one step
    if {$macro_offset > $cts_balance_tolerance} {
        set steps [expr {max(1, int(0.8 * $macro_offset / $cts_delay_step))}]
        for {set step 0} {$step < $steps} {incr step} {
            set tree_loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && $iterm ni $held_pins && ![is_held_delay $iterm]} {
                    lappend tree_loads [get_pins [$iterm getName]]
                }
            }
            insert_buffer -net [get_nets [$root_net getName]] -load_pins $tree_loads \
                -buffer_cell $cts_delay_buffer -buffer_name fast_delay_${round}_$step
        }
    } elseif {$macro_offset < -$cts_balance_tolerance} {
        set steps [expr {max(1, int(-0.8 * $macro_offset / $cts_delay_step))}]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set index 0
        foreach name $macro_pins {
            incr index
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            lassign [$iterm getAvgXY] found x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            for {set step 0} {$step < $steps} {incr step} {
                insert_buffer -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
                    -location $location -buffer_cell $cts_delay_buffer \
                    -buffer_name block_delay_${round}_${step}_$index
            }
        }
    } elseif {$late} {
        set steps [expr {max(1, int(0.8 * $latest / $cts_delay_step))}]
        for {set step 0} {$step < $steps} {incr step} {
            set tree_loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && $iterm ni $held_pins && ![is_held_delay $iterm]} {
                    lappend tree_loads [get_pins [$iterm getName]]
                }
            }
            insert_buffer -net [get_nets [$root_net getName]] -load_pins $tree_loads \
                -buffer_cell $cts_delay_buffer -buffer_name fast_delay_${round}_$step
        }
    } elseif {[llength $early] > 0} {
        foreach clock $early {
            set offset [expr {[mean_clock_arrival $clock slow] - $fast - $cts_divided_lead}]
            set steps [expr {max(1, int(-0.8 * $offset / $cts_delay_step))}]
            for {set step 0} {$step < $steps} {incr step} {
                set loads [get_pins [dict get $cts_divider_clock_pins $clock]]
                insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
                    -buffer_cell $cts_delay_buffer -buffer_name ${clock}_delay_${round}_$step
            }
        }
    } else {
        break
    }
    estimate_parasitics -placement
}
legalize

# Split a clock leaf whose registers stand far from its buffer: the registers beyond the distance get
# a buffer of their own at their middle. u_serializer's gated leaf drove ten registers 75 um away, at
# 105.3 ps of slew at TT (sign-off run S4).
if {[info exists cts_leaf_max_distance]} {
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
                [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $cts_leaf_max_distance * $dbu} {
                lappend far [get_pins [$iterm getName]]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        lassign [pin_centroid [lmap pin $far {sta::sta_to_db_pin $pin}]] x y
        insert_buffer -net [get_nets [$net getName]] -load_pins $far -location [list $x $y] \
            -buffer_cell $cts_leaf_split_buffer -buffer_name clock_leaf_split_$split
        incr split
    }
    puts "cts: $split clock leaves split for registers over $cts_leaf_max_distance um from their buffer"
    if {$split > 0} {
        legalize
        estimate_parasitics -placement
    }
}

# Give the registers on the root clock's port paths a tap of their own, taken from the tree where it
# reaches their mean and delayed to it. The port budgets count from the mean register, and from a
# leaf at the lane's middle the cfg port registers sat 67.3 ps after it at SS (sign-off run S4).
if {[info exists cts_port_tap_buffer]} {
    set dbu [$block getDbUnitsPerMicron]
    # The free tree: nets that only buffers lead to from the clock port
    set free_nets {}
    set frontier [list [[$block findBTerm $cts_root_port] getNet]]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $free_nets [$net getName]]} {
            continue
        }
        dict set free_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
                ![is_held_delay $iterm]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    # The port registers: ends of paths from the data inputs and starts of paths to the outputs,
    # clocked from the free tree
    set data_ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name ne $cts_root_port && ![string match scan_* $name] && $name ni $place_static_inputs} {
            lappend data_ports $port
        }
    }
    set port_cells {}
    foreach path_end [find_timing_paths -from $data_ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_cells [get_cells -of_objects [[$path_end path] pin]]
    }
    foreach path_end [find_timing_paths -to $data_ports -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_cells [get_cells -of_objects [lindex [[$path_end path] pins] 0]]
    }
    set port_iterms {}
    foreach cell $port_cells {
        set inst [sta::sta_to_db_inst $cell]
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || $clock_iterm in $port_iterms || $clock_iterm in $held_pins} {
            continue
        }
        set net [$clock_iterm getNet]
        if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
            lappend port_iterms $clock_iterm
        }
    }
    if {[llength $port_iterms] == 0} {
        error "cts: no $cts_root_port port registers found for the port tap"
    }
    lassign [pin_centroid $port_iterms] tap_x tap_y
    set candidates {}
    dict for {name net} $free_nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x / $dbu - $tap_x) + abs($y / $dbu - $tap_y))}]
        lappend candidates [list [expr {[get_property [get_pins [$driver getName]] arrival_max_rise] + \
            $cts_port_tap_wire_delay * $distance + $cts_port_tap_delay}] $net]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set tap_net [odb::dbNet_create $block ${cts_root_port}_ports]
    $tap_net setSigType CLOCK
    set tap [add_clock_buffer $cts_port_tap_buffer port_tap $root_net $tap_net $tap_x $tap_y]
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal]} {
            set tap_iterm $iterm
        }
    }
    foreach iterm $port_iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    # Group the tap's registers along the lane, each group within cts_port_tap_group_span um in x,
    # behind a leaf buffer of its own at the group's middle. From the tap alone, its registers stood
    # up to 39 um east of it and read 67.95 ps of clock slew at TT against 60 ps (sign-off run S11
    # of run L13).
    if {![info exists cts_port_tap_group_span]} {
        set cts_port_tap_group_span 40
    }
    if {![info exists cts_port_tap_leaf_buffer]} {
        set cts_port_tap_leaf_buffer BUFx8_ASAP7_75t_L
    }
    set placed {}
    foreach iterm $port_iterms {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list [expr {double($x) / $dbu}] $iterm]
    }
    set groups {}
    set group {}
    set start ""
    foreach item [lsort -real -index 0 $placed] {
        lassign $item x iterm
        if {$start ne "" && $x - $start > $cts_port_tap_group_span} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} {
            set start $x
        }
        lappend group $iterm
    }
    lappend groups $group
    if {[llength $groups] > 1} {
        set index 0
        foreach group $groups {
            lassign [pin_centroid $group] group_x group_y
            set leaf_net [odb::dbNet_create $block ${cts_root_port}_ports_$index]
            $leaf_net setSigType CLOCK
            add_clock_buffer $cts_port_tap_leaf_buffer port_tap_leaf_$index $tap_net $leaf_net $group_x $group_y
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            puts [format "cts: port tap leaf %d drives %d registers from (%.1f, %.1f)" $index [llength $group] $group_x $group_y]
            incr index
        }
    }
    # Leaves left without loads go
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set output_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output_net [$iterm getNet]
                }
            }
            if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
                dict unset free_nets [$output_net getName]
                set candidates [lsearch -all -inline -not -index 1 -exact $candidates $output_net]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                set removed 1
            }
        }
    }
    # Take the source whose estimate reaches the mean latest, measure, and correct the estimate by
    # what it missed until the registers come no later than the mean
    proc port_tap_offset {port_iterms} {
        set target [mean_clock_arrival $::cts_root_port slow]
        set total 0.0
        foreach iterm $port_iterms {
            set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
        }
        return [list $target [expr {$target - $total / [llength $port_iterms]}]]
    }
    set correction 0.0
    for {set trial 0} {$trial < $cts_balance_rounds} {incr trial} {
        estimate_parasitics -placement
        set target [mean_clock_arrival $cts_root_port slow]
        set source $root_net
        set source_estimate 0.0
        foreach item $candidates {
            lassign $item estimate net
            if {$estimate + $correction <= $target} {
                set source $net
                set source_estimate $estimate
                break
            }
        }
        $tap_iterm disconnect
        $tap_iterm connect $source
        estimate_parasitics -placement
        lassign [port_tap_offset $port_iterms] target offset
        puts [format "cts: trial %d, port tap on %s (estimate %.1f ps), its registers %.1f ps before the mean of %.1f ps" \
            $trial [$source getName] [expr {$source_estimate + $correction}] $offset $target]
        if {$offset >= -$cts_port_tap_tolerance || $source eq $root_net} {
            break
        }
        set correction [expr {$correction - $offset}]
    }
    legalize
    estimate_parasitics -placement
    puts "cts: port tap drives [llength $port_iterms] port registers from [$source getName]"
    set tap_input [get_pins port_tap/[[$tap_iterm getMTerm] getName]]
    # Delay the tap until its registers meet the mean
    for {set round 0} {$round < $cts_balance_rounds} {incr round} {
        lassign [port_tap_offset $port_iterms] target offset
        puts [format "cts: round %d, port registers %.1f ps before the mean of %.1f ps" $round $offset $target]
        if {$offset <= $cts_port_tap_tolerance} {
            break
        }
        set steps [expr {max(1, int(0.8 * $offset / $cts_delay_step))}]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -net [get_nets -of_objects $tap_input] -load_pins $tap_input \
                -location [list $tap_x $tap_y] -buffer_cell $cts_delay_buffer -buffer_name port_tap_delay_${round}_$step
        }
        legalize
        estimate_parasitics -placement
    }
}

# Time the port budgets against the built tree and repair setup, leaving the fast corner to its own session
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_repair_passes -max_utilization $cts_max_utilization

# Allow SLVT on what still fails
if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [concat $synth_dont_use]
    repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_repair_passes -max_utilization $cts_max_utilization
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Swap the SLVT cells with the most slack back to LVT until their share is under the cap
set db [ord::get_db]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cell_count
    }
}
set slvt {}
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend slvt [list $slack [sta::sta_to_db_inst $cell]]
}
set limit [expr {int($cts_slvt_cap / 100.0 * $cell_count)}]
set swapped 0
foreach item [lsort -real -decreasing -index 0 $slvt] {
    if {[llength $slvt] - $swapped <= $limit} {
        break
    }
    set inst [lindex $item 1]
    regsub {_SL$} [[$inst getMaster] getName] _L lvt_name
    $inst swapMaster [$db findMaster $lvt_name]
    incr swapped
}
puts [format "cts: %d SLVT cells of %d (%.1f%%), %d swapped back to LVT" \
    [expr {[llength $slvt] - $swapped}] $cell_count [expr {100.0 * ([llength $slvt] - $swapped) / max(1, $cell_count)}] $swapped]

# Repair hold at this corner too, then legalize
unset_dont_use [get_lib_cells $hold_delay_cells]
hold_tap_crossings $cts_hold_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
legalize
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_design_area
report_utilization $build_dir/5_cts_utilization.rpt
report_clock_skew -setup > $build_dir/5_cts_skew.rpt
report_clock_slack $build_dir/5_cts_timing_slow.rpt slow
write_db $build_dir/5_cts_setup.odb
puts "cts: wrote $build_dir/5_cts_setup.odb"
