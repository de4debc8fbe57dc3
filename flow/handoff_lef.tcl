# abstract LEF of the routed block for the chip: outline, pins on their layers, obstructions by layer

source flow/setup.tcl
read_db $build/final.odb
write_abstract_lef $::env(LEF)
