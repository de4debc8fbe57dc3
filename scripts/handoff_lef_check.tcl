# hand-off check: the abstract LEF reads with the technology LEF and matches the final DEF's outline and ports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top $::env(TOP)
set faults {}

# the routed block as DEF, then the abstract as a library cell
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$::env(SRAM_CELL).lef
read_def $::env(DEF)
read_lef $::env(LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "handoff_lef: fail: no macro $top in $::env(LEF)"
    exit 1
}

# outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "size [$master getWidth] x [$master getHeight] against die [$die dx] x [$die dy] (database units)"
}
if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
}

proc layers_of {boxes} {
    lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]
}

# every port: direction, use, and a shape on each layer that the DEF pin has
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "$name: no pin"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend faults "$name: direction [$mterm getIoType], netlist [$bterm getIoType]"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        lappend faults "$name: use [$mterm getSigType], netlist [$bterm getSigType]"
    }
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set placed [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    foreach layer [layers_of $placed] {
        if {$layer ni [layers_of $shapes]} {
            lappend faults "$name: no shape on $layer"
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        puts [format "supply pin %s: %s, %d shapes on %s (DEF: %d)" $name [$mterm getSigType] [llength $shapes] [join [layers_of $shapes] ,] [llength $placed]]
        if {[llength $shapes] != [llength $placed]} {
            lappend faults "$name: [llength $shapes] shapes, DEF [llength $placed]"
        }
    }
}
set pins [llength [$master getMTerms]]
if {$pins != $ports} {
    lappend faults "$pins pins against $ports ports"
}

# obstructions on the block's layers, none on TopMetal2, which the chip routes over the block
set obstructions [layers_of [$master getObstructions]]
if {![llength $obstructions]} {
    lappend faults "no obstructions"
}
if {"TopMetal2" in $obstructions} {
    lappend faults "obstruction on TopMetal2"
}

puts [format "macro %s: %.2f x %.2f um, %d pins for %d ports, obstructions on %s" $top \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins $ports [join $obstructions ,]]
foreach fault $faults {
    puts "handoff_lef: fail: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "handoff_lef: pass"
