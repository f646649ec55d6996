# Lane view check

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/scripts/kit.tcl
source $repo_dir/flow/cpd_lane/config.tcl
source $repo_dir/flow/scripts/view_limits.tcl
source $repo_dir/flow/scripts/view_outputs.tcl
set corner $::env(CHECK_CORNER)
set views_dir $::env(CHECK_VIEWS)
set lef_file $views_dir/$design.lef
set lib_file $views_dir/${design}_$corner.lib
set spef_file $views_dir/${design}_$corner.spef
set_thread_count $::env(CHECK_THREADS)

# A view arc may differ from the lane's own timing by 1 ps plus 1% of the value, which covers the
# model's rounding and its load table against the routed output wire. Pins must match to the nanometre.
set tolerance_ps 1.0
set tolerance_share 0.01
set tolerance_um 0.001

set failures 0
proc fail {message} {
    incr ::failures
    puts "check_views: FAIL $message"
}

foreach file [list $::env(CHECK_DB) $lef_file $lib_file $spef_file] {
    if {![file exists $file]} {
        puts "check_views: FAIL missing $file"
        exit 1
    }
}
puts "check_views: $design at $corner, views in $views_dir"

read_kit_corner $flow_vts {} $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the abstract: size, and each pin's use and shapes
set lef_size {}
set lef_pins [dict create]
set pin ""
set layer ""
set handle [open $lef_file]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set lef_size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set pin [lindex $words 1]
            dict set lef_pins $pin {use SIGNAL shapes {}}
        }
        USE {
            if {$pin ne ""} {
                dict set lef_pins $pin use [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                dict with lef_pins $pin {
                    lappend shapes [list $layer {*}[lrange $words 1 4]]
                }
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $handle
puts "check_views: read [dict size $lef_pins] pins from $lef_file"

# Compare the abstract's size with the die
set die [$block getDieArea]
set die_size [list [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
if {[llength $lef_size] != 2} {
    fail "no SIZE in $lef_file"
} elseif {abs([lindex $lef_size 0] - [lindex $die_size 0]) > $tolerance_um
          || abs([lindex $lef_size 1] - [lindex $die_size 1]) > $tolerance_um} {
    fail "abstract size $lef_size against die $die_size um"
} else {
    puts "check_views: size [join $lef_size { by }] um matches the die"
}

# Compare every pin's shapes with the layout's, and keep the supply pins on the top routing layer
set top_layer [lindex [split $route_signal_layers -] end]
set layout_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend layout_pins $name
    if {![dict exists $lef_pins $name]} {
        fail "pin $name is in the layout but not in the abstract"
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        }
    }
    set lef_shapes [dict get $lef_pins $name shapes]
    set unmatched [llength $shapes]
    if {[llength $lef_shapes] == [llength $shapes]} {
        foreach shape [lsort $shapes] lef_shape [lsort $lef_shapes] {
            if {[lindex $shape 0] ne [lindex $lef_shape 0]} continue
            set near 1
            foreach value [lrange $shape 1 end] lef_value [lrange $lef_shape 1 end] {
                if {abs($value - $lef_value) > $tolerance_um} {
                    set near 0
                }
            }
            incr unmatched -$near
        }
    }
    if {$unmatched} {
        fail "pin $name has [llength $lef_shapes] shapes in the abstract and [llength $shapes] in the layout, $unmatched unmatched"
    }
    set use [dict get $lef_pins $name use]
    if {$use ne [$bterm getSigType]} {
        fail "pin $name is $use in the abstract and [$bterm getSigType] in the layout"
    }
    if {$use in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
        if {$layers ne [list $top_layer]} {
            fail "supply pin $name is on $layers, not on $top_layer alone"
        }
    }
}
foreach name [dict keys $lef_pins] {
    if {$name ni $layout_pins} {
        fail "pin $name is in the abstract but not in the layout"
    }
}
puts "check_views: compared [llength $layout_pins] pins of the abstract with the layout"

# Read the timing model: for each pin and arc kind, the worst value of each edge
set arc_kinds {setup_rising setup hold_rising hold rising_edge output}
set lib_arcs [dict create]
set lib_pins [dict create]
set handle [open $lib_file]
set depth 0
set pin ""
set timing_depth -1
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set lib_pins $pin ""
        set pin_depth $depth
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction] && $pin ne ""} {
        dict set lib_pins $pin $direction
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set timing_depth $depth
        set related ""
        set type ""
        set values {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
        set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
        set loads {}
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set edge ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers] && $timing_depth >= 0} {
        set loads [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers] && $timing_depth >= 0 && $edge ne ""} {
        lappend values $edge [list $loads [split [string map {" " ""} $numbers] ,]]
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

    if {$pin ne "" && $depth == $pin_depth} {
        set pin ""
    }

    # Keep each finished timing group under its pin, kind and edge
    if {$timing_depth >= 0 && $depth == $timing_depth} {
        set timing_depth -1
        if {$related ne $cts_root_port} {
            fail "pin $pin has an arc from '$related', not from $cts_root_port"
        }
        if {![dict exists $arc_kinds $type]} {
            fail "pin $pin has an arc of type '$type', which the check does not know"
            continue
        }
        foreach {edge table} $values {
            dict lappend lib_arcs [list $pin [dict get $arc_kinds $type] $edge] $table
        }
    }
}
close $handle
puts "check_views: read [dict size $lib_pins] pins and [dict size $lib_arcs] arc edges from $lib_file"

# Look a table up at one load, linearly between its two nearest points, or take its scalar
proc table_at {table load} {
    lassign $table loads values
    if {[llength $loads] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $loads] - 1}]
    set index 0
    while {$index < $last - 1 && [lindex $loads [expr {$index + 1}]] < $load} {
        incr index
    }
    lassign [lrange $loads $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Compare the model's pins with the layout's, and the directions of the signal pins
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $lib_pins $name]} {
        fail "pin $name is in the layout but not in the timing model"
    } elseif {[$bterm getSigType] eq "SIGNAL" && [dict get $lib_pins $name] ne $direction} {
        fail "pin $name is [dict get $lib_pins $name] in the timing model and $direction in the layout"
    }
}
foreach name [dict keys $lib_pins] {
    if {$name ni $layout_pins} {
        fail "pin $name is in the timing model but not in the layout"
    }
}

# Time the lane as its view sessions do: view constraints, built tree, extracted parasitics
read_spef $spef_file
set ::cpd_lane_views 1
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/cpd_lane_func.sdc
# Take the derates off, because write_timing_model leaves them out of the model's arcs
unset_timing_derate
set output_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]]

# Time the inputs as the view sessions do (an edge at the views' slew limit for setup, an ideal
# one for hold), and put the outputs' load into the parasitics at each port's node, as the view
# sessions do, so that the figure does not hang on when OpenSTA first times the output nets
set_view_input_slews
set loaded_spef [file rootname $::env(CHECK_DB)]_check_views_$corner.spef
write_output_spef [read_output_spef $spef_file] $loaded_spef $output_load
read_spef $loaded_spef
set_load 0 [all_outputs]
puts "check_views: timed the lane at $corner with $spef_file, outputs at [format %.1f $output_load] fF at their ports' nodes"

# Recompute each arc from the lane's own paths. A setup arc is the data delay less the capture clock
# delay plus the setup time, a hold arc the clock delay less the data delay plus the hold time, and
# an output arc the delay from the launching clock edge to the output. The divided clocks keep their
# source latency through the divider, as the model does.
set flat_arcs [dict create]
proc keep_worst {key value} {
    if {![dict exists $::flat_arcs $key] || $value > [dict get $::flat_arcs $key]} {
        dict set ::flat_arcs $key $value
    }
}
foreach port [get_ports -filter direction==input] {
    set name [get_full_name $port]
    if {$name eq $cts_root_port} continue
    foreach edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                if {![$end is_check]} continue
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set clock [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                keep_worst [list $name $kind $edge] [sta::time_sta_ui $value]
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            fail "unparsed path tag [$path tag] at $name"
            continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        keep_worst [list $name output $edge] [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    }
}
puts "check_views: recomputed [dict size $flat_arcs] arc edges from the lane's paths"

# Compare both ways, each model arc at the load that the lane's outputs carry
set compared 0
set worst 0.0
set worst_arc ""
dict for {key values} $lib_arcs {
    set value [tcl::mathfunc::max {*}[lmap table $values {table_at $table $output_load}]]
    if {![dict exists $flat_arcs $key]} {
        fail "[join $key { }] is [format %.1f $value] ps in the model, and the lane has no such path"
        continue
    }
    set flat [dict get $flat_arcs $key]
    set difference [expr {$value - $flat}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc $key
    }
    if {abs($difference) > $tolerance_ps + $tolerance_share * abs($flat)} {
        fail "[join $key { }] is [format %.1f $value] ps in the model and [format %.1f $flat] ps in the lane"
    }
    incr compared
}
dict for {key flat} $flat_arcs {
    if {![dict exists $lib_arcs $key]} {
        fail "[join $key { }] is [format %.1f $flat] ps in the lane and missing from the model"
    }
}
puts "check_views: compared $compared arc edges, largest difference [format %.2f $worst] ps ([join $worst_arc { }])"

if {$failures} {
    puts "check_views: FAIL $failures mismatches at $corner"
    exit 1
}
puts "check_views: PASS $corner"
