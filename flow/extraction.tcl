# extraction of the routed wires for the stages that time on them, read at each corner as sign-off reads its own

# Sign-off extracts with the same rules, takes each via's resistance from the technology LEF (20 ohm a cut on Via1
# to Via4) and scales every capacitance by 1.12 at its slow corner (maximum RC). On the flow's nominal extraction the
# worst 1,000 setup endpoints of run 22 read up to 0.319 ns more slack than at sign-off (6.25 ns), mostly in weak
# cells driving long wires. With the LEF's resistance and the slow corner's scale they read at most 0.017 ns more
# (runs/r22-correlation.rst). Sign-off scales the fast corner's capacitance by 0.88 (minimum RC); the variant
# (flow/variants) sets whether the flow does too.
set slow_capacitance_scale 1.12

# a copy of a SPEF file whose capacitance unit is scaled
proc scale_capacitance {from to scale} {
    set in [open $from]
    set out [open $to w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            fcopy $in $out
            set found 1
            break
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "$from has no *C_UNIT line"
    }
}

# extracts to the SPEF file spef, and reads it scaled at the slow corner and at the fast corner by the variant's scale
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -lef_res
    write_spef $spef
    set slow [file rootname $spef]_slow.spef
    scale_capacitance $spef $slow $::slow_capacitance_scale
    read_spef -corner slow $slow
    if {[sta::find_corner fast] ne "NULL"} {
        if {$::fast_capacitance_scale == 1.0} {
            read_spef -corner fast $spef
        } else {
            set fast [file rootname $spef]_fast.spef
            scale_capacitance $spef $fast $::fast_capacitance_scale
            read_spef -corner fast $fast
        }
    }
}
