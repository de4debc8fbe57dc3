// formal tops of the survivor proofs (read_verilog -formal, for $global_clock and $initstate, which read_slang does
// not take): clk toggles at every step of the model, so every second step holds a rising edge; rst_n is low in the
// first step and free in every later step, so a reset can start and end between two edges; the other inputs of the
// harness are left open and become free in every step (setundef -undriven -anyseq)
module survivor_farrow_top (input rst_free);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  always @* if ($initstate) assume (!rst_free);
  survivor_farrow u_harness (.clk(clk), .rst_n(rst_free));
endmodule

module survivor_loops_top (input rst_free);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  always @* if ($initstate) assume (!rst_free);
  survivor_loops u_harness (.clk(clk), .rst_n(rst_free));
endmodule

// pclk and prst_n: any waveform, in any relation to clk and rst_n; the tracked SRAM word: any channel and address,
// held through the run
module survivor_metric_top (input rst_free, input pclk, input prst_n);
  reg clk = 1'b0;
  (* anyconst *) reg [2:0] track_ch;
  (* anyconst *) reg [7:0] track_addr;
  always @($global_clock) clk <= !clk;
  always @* if ($initstate) assume (!rst_free);
  survivor_metric u_harness (.clk(clk), .rst_n(rst_free), .pclk(pclk), .prst_n(prst_n), .track_ch(track_ch),
    .track_addr(track_addr));
endmodule

// pclk and prst_n: any waveform, in any relation to clk and rst_n
module survivor_peak_top (input rst_free, input pclk, input prst_n);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  always @* if ($initstate) assume (!rst_free);
  survivor_peak u_harness (.clk(clk), .rst_n(rst_free), .pclk(pclk), .prst_n(prst_n));
endmodule
