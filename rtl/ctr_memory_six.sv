// memory organization of block ctr: one 256x32 metric SRAM a channel
package ctr_memory_pkg;

  localparam bit SRAM_PAIR = 1'b0;

endpackage
