# Clock-to-output tables of a timing view, timed on the block itself
#
# write_timing_model times each output with no external load and then adds the output driver's
# delay from no load to the table's load, leaving the block's own wire on the output net out of
# the driver's load. On the lane's views that put the model between 27.8 ps under and 56.0 ps over
# the lane's own arrival at the top's 5 fF (BUFx4 drivers 8 to 11 ps over; a driver 130 um from its
# pin under, since the wire's response to the load is left out). Here each output's table is
# timed again in the view's own session: for every load of the table's index, the outputs carry
# that load, and the table takes the latest arrival after the clock edge and the slew at the port,
# for each edge, without derates (as the writer takes them). An output pin whose arcs are not all
# clock-to-output arcs of the clocks named is left as written, and counted in the log.

# Latest arrival after its clock edge, and the slew, at each edge of an output port
proc view_output_timing {port} {
    set timing [dict create]
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            error "views: unparsed path tag [$path tag] at [get_full_name $port]"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {![dict exists $timing $edge] || $arrival > [dict get $timing $edge]} {
            dict set timing $edge $arrival
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $timing $edge]} {
            error "views: no $edge path reaches output [get_full_name $port]"
        }
        dict set timing ${edge}_transition [get_property $port slew_max_$edge]
    }
    return $timing
}

# Replace the clock-to-output tables of lib_file by the block's own timing on the parasitics of
# spef_file at the corner named; fail when none is found
proc time_view_outputs {lib_file clocks spef_file corner} {
    set channel [open $lib_file r]
    set lines [split [read $channel] "\n"]
    close $channel

    # Outputs with timing groups, their arcs' kinds and the loads of their tables
    set pin_name ""
    set direction ""
    set related ""
    set outputs [dict create]
    set other [dict create]
    set loads {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
            set direction ""
        }
        regexp {^\s*direction : (\w+);} $line -> direction
        regexp {^\s*related_pin : "([^"]+)";} $line -> related
        if {$direction eq "output" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$type eq "rising_edge" && $related in $clocks} {
                dict set outputs $pin_name 1
            } else {
                dict set other $pin_name 1
            }
        }
        if {$direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
            foreach value [split [string map {" " ""} $numbers] ,] {
                if {$value ni $loads} {
                    lappend loads $value
                }
            }
        }
    }
    foreach name [dict keys $other] {
        dict unset outputs $name
    }
    if {[dict size $outputs] == 0 || [llength $loads] == 0} {
        error "views: found no clock-to-output table in $lib_file"
    }

    # Time every output at every load of the tables, each load at the port's node. The divided
    # clocks get back their source latency through the divider, which the model's arcs include.
    unset_timing_derate
    unset_clock_latency -source [all_clocks]
    set_load 0 [all_outputs]
    set spef [read_output_spef $spef_file]
    set loaded_spef [file rootname $lib_file]_loaded.spef
    set timing [dict create]
    foreach load $loads {
        write_output_spef $spef $loaded_spef $load
        read_spef -corner $corner $loaded_spef
        foreach name [dict keys $outputs] {
            dict set timing $name $load [view_output_timing [get_ports $name]]
        }
    }
    file delete $loaded_spef
    read_spef -corner $corner $spef_file

    # Write each table from the timing at its own index
    set out {}
    set pin_name ""
    set table ""
    set index {}
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
            set table ""
        }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set index {}
        }
        if {[dict exists $outputs $pin_name] && $table ne ""} {
            if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
                set index [split [string map {" " ""} $numbers] ,]
            } elseif {[regexp {^(\s*)values\("[^"]+"\)(.*)$} $line -> indent rest]} {
                if {[llength $index] == 0} {
                    error "views: a $table table of $pin_name in $lib_file has no index"
                }
                set key [dict get {cell_rise rise cell_fall fall rise_transition rise_transition
                    fall_transition fall_transition} $table]
                set values [lmap load $index {format %.5f [dict get $timing $pin_name $load $key]}]
                set line "${indent}values(\"[join $values ,]\")$rest"
                set table ""
                incr replaced
            }
        }
        lappend out $line
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    puts "views: timed [dict size $outputs] outputs of $lib_file at [llength $loads] loads, $replaced tables;\
        [dict size $other] outputs with other arcs left as written"
}

# OpenSTA keeps a port's external load as it stood when the net's parasitics were first timed:
# a later set_load is not applied. On L16 at SS, lane_symbol_num[1] reads 631.5 ps for 0, 2.88
# and 23.04 fF set after the SDC's 5 fF, and 617.0 and 684.2 ps with 0 and 23.04 fF set before
# its SPEF is read; a larger load set later takes the wire out (30 fF: 0.00 ps from driver to
# port). So each load is put into the parasitics, as a capacitance at each output port's node,
# and the parasitics are read again.

# Read a SPEF file's lines and find, for each output port, its net's header and port-node line
proc read_output_spef {spef_file} {
    set channel [open $spef_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets [dict create]
    set header -1
    set port ""
    set in_cap 0
    set index 0
    foreach line $lines {
        if {[string match {\*D_NET *} $line]} {
            set header $index
            set port ""
            set in_cap 0
        } elseif {$header >= 0 && [regexp {^\*P (\S+) O$} $line -> port]} {
            dict set nets $port [list $header -1]
        } elseif {$line eq "*CAP"} {
            set in_cap 1
            if {$port ne ""} {
                dict set nets $port [list $header -1 $index]
            }
        } elseif {$in_cap && $port ne "" && [regexp {^\S+ (\S+) \S+$} $line -> node_name] && $node_name eq $port} {
            dict set nets $port [list $header $index]
        } elseif {[string index $line 0] eq "*"} {
            set in_cap 0
        }
        incr index
    }
    if {[dict size $nets] == 0} {
        error "views: no output port in $spef_file"
    }
    return [list $lines $nets]
}

# Write a copy of the SPEF lines with load_ff more at the node of each output port
proc write_output_spef {spef out_file load_ff} {
    lassign $spef lines nets
    set picofarads [expr {$load_ff / 1000.0}]
    set inserts [dict create]
    dict for {port places} $nets {
        lassign $places header node cap_line
        regexp {^(\S+ \S+) (\S+)$} [lindex $lines $header] -> head total
        lset lines $header "$head [format %g [expr {$total + $picofarads}]]"
        if {$node >= 0} {
            regexp {^(\S+ \S+) (\S+)$} [lindex $lines $node] -> head value
            lset lines $node "$head [format %g [expr {$value + $picofarads}]]"
        } elseif {[info exists cap_line]} {
            dict set inserts $cap_line "0 $port [format %g $picofarads]"
        } else {
            error "views: output $port has no capacitance section in the SPEF"
        }
        unset -nocomplain cap_line
    }
    set channel [open $out_file w]
    set index 0
    foreach line $lines {
        puts $channel $line
        if {[dict exists $inserts $index]} {
            puts $channel [dict get $inserts $index]
        }
        incr index
    }
    close $channel
}
