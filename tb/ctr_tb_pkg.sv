// Shared constants and failure bookkeeping of the ctr_top testbench.
`timescale 1ns / 1ps

package ctr_tb_pkg;

  localparam int NUM_CH = 6;

  // limits of the specification, in clk_dsp cycles
  localparam int OUT_LATENCY_LIMIT = 10;
  localparam int LOOP_LATENCY_LIMIT = 12;

  // errors printed in full before the run's verdict
  localparam int PRINT_LIMIT = 20;

  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < PRINT_LIMIT)
      $display("ERROR %s", message);
    error_count++;
  endfunction

  // output word of the vector format: [27:25] tag, [24] sym, [23:12] i, [11:0] q
  function automatic string describe(logic [31:0] word);
    return $sformatf("tag %0d sym %0d i %0d q %0d", word[27:25], word[24],
                     $signed(word[23:12]), $signed(word[11:0]));
  endfunction

endpackage
