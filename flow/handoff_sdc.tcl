# one mode's constraints for the chip, flattened on the routed block: each port budget names its reference pin

source flow/setup.tcl
read_db $build/final.odb
read_spef $::env(SPEF)

# budgets at the built tree's mean clock arrival, as the sign-off modes read them
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
