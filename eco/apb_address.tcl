# metal-only ECO of release 1.1 (eco/ctr_apb_regs.patch): a write whose word address moves between the APB setup
# and access phases writes nothing. On the routed base database, spare cells take the patch's logic:
#   setup_word[i] <= setup ? word[i] : setup_word[i]        ten spare flip-flops on the pclk tree, ten MUX2
#   ok = !apb_pslverr && (word == setup_word)                  ten XOR2 and a NOR2/NAND2 tree
# and ok replaces !apb_pslverr at the write enable. Inputs: BASE_DIR (the base build), BUILD_DIR (this ECO's build).
source flow/setup.tcl
source flow/report.tcl
source flow/spare_eco.tcl
set ::clock_tree_built 1
read_db $::env(BASE_DIR)/final.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before [eco_cells]

set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

# signals of the patch in the base netlist
set psel [eco_port_net apb_psel]
set penable [eco_port_net apb_penable]
lassign [eco_register_q {u_apb.u_regs.apb_pready$}] pready_reg pready
lassign [eco_register_q {u_apb.u_regs.apb_pslverr$}] pslverr_reg pslverr
for {set i 0} {$i < 10} {incr i} {
    set word($i) [eco_port_net "apb_paddr\[[expr {$i + 2}]\]"]
}

# the write enable's inputs from apb_pslverr: its loads through inverters and buffers, with their polarity, other
# than the path to the output port and the register's own hold multiplexer
proc pslverr_loads {net inverted hold_d} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SCD SCE}} {
            continue
        }
        set output [eco_output_net $inst]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found {*}[pslverr_loads $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}] $hold_d]
            continue
        }
        if {$output eq $hold_d} {
            continue
        }
        lappend found [list $iterm $inverted]
    }
    return $found
}
set hold_d [[$pslverr_reg findITerm D] getNet]
set enable_pins [pslverr_loads $pslverr 0 $hold_d]
if {[llength $enable_pins] == 0} {
    error "eco: no write-enable load of apb_pslverr found"
}
foreach entry $enable_pins {
    lassign $entry iterm inverted
    eco_note "write enable input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads [expr {$inverted ? "!" : ""}]apb_pslverr"
}

# the logic sits by the register bank, the centre of the spare groups placed for its fixes (flow/spares.tcl)
lassign [eco_pattern_centre u_apb.u_regs.*] x y

# setup = psel && !(penable && pready); setup_n selects the flip-flop's own value, two copies for fanout
set gate [eco_take nand $x $y]
eco_connect $gate A [eco_room $penable 1 $x $y eco_apb_penable]
eco_connect $gate B [eco_room $pready 1 $x $y eco_apb_pready]
set access [eco_drive $gate Y eco_apb_access_n]
foreach copy {0 1} {
    set gate [eco_take nand $x $y]
    eco_connect $gate A [eco_room $psel 1 $x $y eco_apb_psel$copy]
    eco_connect $gate B $access
    set setup_n($copy) [eco_drive $gate Y eco_apb_setup_n$copy]
}

# setup_word: a spare flip-flop on the pclk tree and its hold multiplexer per bit; the comparison per bit
for {set i 0} {$i < 10} {incr i} {
    set flop [eco_take dff $x $y pclk]
    set mux [eco_take mux $x $y]
    set xor [eco_take xor $x $y]
    set word_net [eco_room $word($i) 2 $x $y eco_apb_word$i]
    set q [eco_drive $flop Q eco_apb_setup_word$i]
    eco_connect $mux A0 $word_net
    eco_connect $mux A1 $q
    eco_connect $mux S $setup_n([expr {$i / 5}])
    eco_connect $flop D [eco_drive $mux X eco_apb_setup_word_d$i]
    eco_connect $xor A $word_net
    eco_connect $xor B $q
    set diff($i) [eco_drive $xor X eco_apb_moved$i]
    set mux_of($i) $mux
    set flop_of($i) $flop
}

# equal = no bit differs; ok = equal && !apb_pslverr
proc gate2 {kind a b name} {
    set gate [eco_take $kind $::x $::y]
    eco_connect $gate A $a
    eco_connect $gate B $b
    eco_drive $gate Y $name
}
for {set j 0} {$j < 5} {incr j} {
    set same($j) [gate2 nor $diff([expr {2 * $j}]) $diff([expr {2 * $j + 1}]) eco_apb_same$j]
}
set t [gate2 nand $same(0) $same(1) eco_apb_differ01]
set u [gate2 nand $same(2) $same(3) eco_apb_differ23]
set v [gate2 nor $t $u eco_apb_same0123]
set w [gate2 nand $v $same(4) eco_apb_differ]
set ok [gate2 nor $w [eco_room $pslverr 1 $x $y eco_apb_pslverr] eco_apb_write_ok]

# the write enable reads ok where it read !apb_pslverr, and its inverse where it read apb_pslverr
set blocked ""
foreach entry $enable_pins {
    lassign $entry iterm inverted
    if {$inverted} {
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $ok
    } else {
        if {$blocked eq ""} {
            set gate [eco_take inv $x $y]
            eco_connect $gate A $ok
            set blocked [eco_drive $gate Y eco_apb_write_blocked]
        }
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $blocked
    }
}

# hold into setup_word at the fast corner, on placement estimates: a bit short of the margin gets a spare delay
# cell between its word net and the multiplexer
set hold_margin 0.1
estimate_parasitics -placement
for {set i 0} {$i < 10} {incr i} {
    set slack [get_property [get_pins [$flop_of($i) getName]/D] slack_min]
    if {$slack < $hold_margin} {
        lassign [eco_centre $mux_of($i)] mx my
        set delay [eco_take dly $mx $my]
        eco_connect $delay A [[$mux_of($i) findITerm A0] getNet]
        eco_connect $mux_of($i) A0 [eco_drive $delay X eco_apb_word_delayed$i]
        eco_note [format "setup_word bit %d: hold %.3f ns (fast, placement estimate), delayed through %s" $i $slack [$delay getName]]
    }
}

eco_reroute
check_antennas -report_file $reports/eco_apb_antennas.rpt

# the record: no cell added, removed, moved or resized
array set was $before
array set now [eco_cells]
set added 0
set changed 0
foreach name [array names now] {
    if {![info exists was($name)]} {
        incr added
    } elseif {$was($name) ne $now($name)} {
        incr changed
    }
}
set removed [expr {[array size was] - [array size now] + $added}]
set file [open $reports/eco_apb.rpt w]
puts $file "metal-only ECO on $::env(BASE_DIR)/final.odb: cells added $added, removed $removed, moved or resized $changed"
puts $file "spares used [llength $::eco_used], nets rerouted [llength $::eco_nets]"
foreach line $::eco_log {
    puts $file $line
}
close $file
if {$added || $removed || $changed} {
    error "eco: cells added $added, removed $removed, moved or resized $changed"
}

save_stage final
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final

# the new registers on extracted wires: clock arrival on the pclk tree against the tree's range, hold and setup
# slack at D (worst of both corners)
set arrivals [lmap pin [all_registers -clock pclk -rise_clock pclk -clock_pins] { get_property $pin arrival_max_rise }]
set file [open $reports/eco_apb.rpt a]
puts $file [format "pclk tree: clock arrival at %d register clock pins %.3f to %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
for {set i 0} {$i < 10} {incr i} {
    set name [$flop_of($i) getName]
    puts $file [format "setup_word\[%d\] on %s: clock arrival %.3f ns, hold slack %.3f ns, setup slack %.3f ns" $i $name \
        [get_property [get_pins $name/CLK] arrival_max_rise] [get_property [get_pins $name/D] slack_min] \
        [get_property [get_pins $name/D] slack_max]]
}
close $file
