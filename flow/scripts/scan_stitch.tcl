# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace each scan flop back through clock gates to its clock root, and name its family
set families {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        if {![string match ICG* [[$gate getMaster] getName]] || $clock_pin eq "NULL"} {
            break
        }
        set net [$clock_pin getNet]
    }
    set root [$net getName]
    set family $root
    dict for {pattern name} $scan_families {
        if {[string match $pattern $root]} {
            set family $name
            break
        }
    }
    dict lappend families $family [list $root $inst]
}

# Give each family one chain, then each further chain to the family with the longest chains
if {[dict size $families] > $scan_chain_count} {
    error "scan: [dict size $families] clock families need more than $scan_chain_count chains"
}
set shares {}
dict for {family flops} $families {
    dict set shares $family 1
}
for {set chain_total [dict size $families]} {$chain_total < $scan_chain_count} {incr chain_total} {
    set largest ""
    dict for {family flops} $families {
        set load [expr {double([llength $flops]) / [dict get $shares $family]}]
        if {$largest eq "" || $load > $largest_load} {
            set largest $family
            set largest_load $load
        }
    }
    dict incr shares $largest
}

# Order each family by clock root, then in a serpentine over bands of rows, and cut it into its chains
set chains {}
dict for {family flops} $families {
    set keyed {}
    foreach flop $flops {
        lassign $flop root inst
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band_height * $dbu))}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $root $band $along $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set ordered [lmap item [lsort -index 0 $keyed] {lindex $item 3}]
    set share [dict get $shares $family]
    set length [expr {int(ceil(double([llength $ordered]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
        set flops [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

        # Move a synchronizer's first stage off the end of the chain, where the shift check would sample it
        set last [expr {[llength $flops] - 1}]
        while {$last > 0} {
            set name [string map {\\ {}} [[lindex $flops $last] getName]]
            set synchronizer 0
            foreach pattern $scan_not_last {
                if {[string match $pattern $name]} {
                    set synchronizer 1
                }
            }
            if {!$synchronizer} {
                break
            }
            set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
            incr last -1
        }
        lappend chains [list $family $flops]
    }
}

# Connect scan_in, each flop output to the next scan input, and the last output to scan_out
set report [open $scan_report w]
set index $scan_chain_first
foreach chain $chains {
    lassign $chain family flops
    set in_net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
    set out_term [$block findBTerm "${scan_out_port}\[$index\]"]
    set previous $in_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set old_net [$out_term getNet]
    foreach driver [$old_net getITerms] {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    # A chain that ends on a flop whose output also feeds logic reaches its port through a port
    # buffer of its own, placed at the pin and legalized with the rest (run S4: scan_out[0] met
    # logic with no buffer between)
    if {[llength [$previous getITerms]] > 1} {
        set dbu [$block getDbUnitsPerMicron]
        set pin_box [[lindex [$out_term getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $place_port_buffer] scan_out_buffer_$index]
        set port_net [odb::dbNet_create $block scan_out_buffer_net_$index]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $previous
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $port_net
            }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $port_net
        puts "scan: chain $index ends on a flop with other loads, so scan_out_buffer_$index drives its port"
    }
    $out_term connect $previous
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts $report "chain $index family $family length [llength $flops]"
    foreach inst $flops {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $index on the $family family holds [llength $flops] flops"
    incr index
}
close $report
