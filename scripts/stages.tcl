# pipeline stage of a register by its name, shared by the stage reports: sN_ registers end stage N; the context
# groups end at their write edge (stored_a stage 2, stored_b stage 3, stored_c stage 8); the rest (crossings, bank,
# engine) is "other"
proc stage_of {name} {
    if {[regexp {\.s([0-9])_} $name -> stage]} {
        return $stage
    }
    foreach {pattern stage} {*stored_a* 2 *stored_b* 3 *stored_c* 8} {
        if {[string match $pattern $name]} {
            return $stage
        }
    }
    return other
}
