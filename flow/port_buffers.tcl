# no input port drives logic directly (sign-off's port buffer rule): timing repair can split a port's net and hang a
# cell on the port itself, as it hung rst_n's reset bypass multiplexer in ctr_compact, so each stage that repairs puts
# a buffer between such a port and the loads that are neither a buffer, a delay buffer nor its antenna diode
proc keep_port_buffers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_property $clock sources]
    }
    set added 0
    foreach port [all_inputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$port in $clock_ports || $net eq ""} {
            continue
        }
        set logic {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_antennanp"} {
                lappend logic $pin
            }
        }
        if {![llength $logic]} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $logic -buffer_name port_buffer_$name -net_name port_net_$name
        incr added
    }
    puts "keep_port_buffers: $added input ports given a buffer before their logic"
}
