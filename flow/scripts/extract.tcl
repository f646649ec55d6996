# Extraction of routed wires

# Give the technology's cut layers the kit's via resistances before extraction. The kit states them
# for the timer (set_layer_rc -via, in kilohms), but the extractor reads the technology layers,
# which carry none.
# The extractor's result reaches the timer only through a SPEF file, which is written to spef and
# read back for each named corner (without that, every wire timed at zero, runs L8 and E1).
proc extract_kit_parasitics {spef corners} {
    set handle [open $::kit_dir/setRC.tcl]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set count 0
    foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "extract: no layer $layer for the kit's via resistance"
        }
        $cut setResistance [expr {double($kilohms) * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "extract: no via resistance in $::kit_dir/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
