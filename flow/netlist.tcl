# writes the Verilog netlist of one stage's database: STAGE names the stage, NETLIST the file
source flow/setup.tcl
read_db $build/$::env(STAGE).odb
write_verilog $::env(NETLIST)
