# muxed-D scan flops in place of the plain ones; the scan enable joins every one, the scan data pins wait for
# the chains, which are stitched by place after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> kind]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_s$kind]

    # the scan twin has two more pins, so the flop is made anew under its name with its nets
    set flop [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $flop]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(dfrbpq?_\d|dl)} [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    error "scan swap: $remaining flops or latches stay without scan"
}
puts "scan swap: $swapped flops"
