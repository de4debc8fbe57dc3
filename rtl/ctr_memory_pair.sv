// memory organization of the memory derivative ctr_pair: one 256x64 metric SRAM a channel pair
package ctr_memory_pkg;

  localparam bit SRAM_PAIR = 1'b1;

endpackage
