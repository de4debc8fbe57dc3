# clock skew and insertion delay at one corner, over every register clock pin and every memory clock pin
source scripts/load_corner.tcl

set file [open $::env(REPORT) w]
puts $file "clock insertion delay and skew, corner $corner, rising edge, constraints $::env(SDC), parasitics $::env(SPEF)"
puts $file [format "%-8s %-10s %6s %9s %9s %9s %9s" clock sinks count "min ns" "mean ns" "max ns" "skew ns"]

foreach clock {clk_dsp pclk} {
    set flops {}
    set memories {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
            lappend memories $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} {
        error "clock $clock reaches no register"
    }

    # late arrival of the rising edge at each pin; the tree's own latency, no source latency
    foreach group {flops memories all} {
        set pins [expr {$group eq "all" ? [concat $flops $memories] : [set $group]}]
        if {![llength $pins]} {
            continue
        }
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        if {"" in $arrivals} {
            error "clock $clock: a $group pin has no arrival"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $file [format "%-8s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock $group [llength $pins] $low $mean $high [expr {$high - $low}]]
        set figure($clock,$group,mean) $mean
    }

    # each memory against the flops' mean; the memory test's A_BIST_CLK is on the same net as A_CLK, and its
    # arrival is given against A_CLK's, since the Liberty times A_DOUT from A_CLK alone
    foreach pin $memories {
        puts $file [format "%-8s %-44s %9.3f ns, %+.3f ns from the flops' mean" $clock [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $figure($clock,flops,mean)}]]
        set bist [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == A_BIST_CLK"]
        if {[llength $bist]} {
            puts $file [format "%-8s %-44s %9.3f ns, %+.3f ns from A_CLK" $clock [get_full_name $bist] \
                [get_property $bist arrival_max_rise] [expr {[get_property $bist arrival_max_rise] - [get_property $pin arrival_max_rise]}]]
        }
    }
}
close $file
