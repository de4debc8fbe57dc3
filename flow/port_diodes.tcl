# one antenna diode on each input port's net, beside its pin: the chip's wire to the pin then meets a diffusion in
# the block, which the abstract LEF gives as the pin's antenna diffusion area
proc insert_port_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] != "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        set name port_diode_[incr count]
        set diode [odb::dbInst_create $block $master $name]
        odb::dbITerm_connect [$diode findITerm A] $net

        # at the pin, pulled inside the core; the legaliser then finds a free site
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    puts "port diodes: $count"
}
