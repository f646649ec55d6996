# ASAP7 kit files

if {[info exists ::env(FLOW_HOME)]} {
    set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_layer_map $kit_dir/KLayout/asap7.lyt

# Threshold flavours by library tag
set kit_vt_tags {RVT R LVT L SLVT SL}

proc kit_cell_lef {vt} {
    global kit_dir kit_vt_tags
    return $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_vt_tags $vt]_1x_220121a.lef
}

proc kit_cell_gds {vt} {
    global kit_dir kit_vt_tags
    return $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tags $vt]_220121a.gds
}

# List the standard-cell Liberty files of one flavour and corner (SS, TT, FF)
proc kit_libs {vt corner} {
    global kit_lib_dir
    set files {}
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        set file $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        if {![file exists $file]} {
            error "kit: missing $file"
        }
        lappend files $file
    }
    return $files
}

proc kit_macro_lef {name} {
    global kit_dir
    return $kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
    global kit_dir
    return $kit_dir/lib/NLDM/$name.lib
}

# Name the scan twin of a plain flop, or return nothing
proc kit_scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive tag]} {
        return SDFHx${drive}_ASAP7_75t_$tag
    }
    return ""
}

# Read the technology, cell and macro views; macros maps a name to a dict of lef and SS, TT, FF libraries
proc read_kit_lefs {vts macros} {
    global kit_tech_lef
    read_lef $kit_tech_lef
    foreach vt $vts {
        read_lef [kit_cell_lef $vt]
    }
    dict for {name views} $macros {
        read_lef [dict get $views lef]
    }
    source $::kit_dir/liberty_suppressions.tcl

    # The FF release of the simple cells names some arcs apart from SS, so the corners differ there
    suppress_message STA 1111
}

# Read the slow (SS) and fast (FF) corners for timing and repair
proc read_kit_views {vts macros} {
    read_kit_lefs $vts $macros
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach vt $vts {
            foreach lib [kit_libs $vt $kit_corner] {
                read_liberty -corner $corner $lib
            }
        }
        dict for {name views} $macros {
            read_liberty -corner $corner [dict get $views $kit_corner]
        }
    }
}

# Read one kit corner alone, under the corner name that the reports use
proc read_kit_corner {vts macros kit_corner} {
    read_kit_lefs $vts $macros
    set corner [dict get {SS slow TT typical FF fast} $kit_corner]
    define_corners $corner
    foreach vt $vts {
        foreach lib [kit_libs $vt $kit_corner] {
            read_liberty -corner $corner $lib
        }
    }
    dict for {name views} $macros {
        read_liberty -corner $corner [dict get $views $kit_corner]
    }
}

# Read the level's constraints for the flow. The inputs in flow_free_inputs (the scan enable) are
# released from case analysis, so that repair buffers their nets and hold repair sees the shift paths.
proc read_flow_sdc {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::flow_free_inputs]} {
        foreach name $::flow_free_inputs {
            unset_case_analysis [get_ports $name]
        }
    }
}

# Global-route capacity adjustment: one figure for every layer, or a figure for each layer
proc set_groute_adjustment {} {
    if {[info exists ::groute_layer_adjustments]} {
        dict for {layer value} $::groute_layer_adjustments {
            set_global_routing_layer_adjustment $layer $value
        }
    } else {
        set_global_routing_layer_adjustment $::route_signal_layers $::groute_adjustment
    }
}

# Read one clock's mean register latency behind a block's clock pin, in ps, from the file that the
# block's view session writes
proc read_clock_latency {file clock} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[llength $line] == 2 && [lindex $line 0] eq $clock} {
            return [lindex $line 1]
        }
    }
    error "kit: no latency of $clock in $file"
}
