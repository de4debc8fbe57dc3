// model of the kit's clock-gate cell for the survivor proofs (read_verilog -formal, with clk toggling at every step
// of the model): GATE or SCE taken in every step in which CLK is low and held while CLK is high, GCLK = CLK and the
// held value; the cell's latch (latch_posedge_precontrol) without its transparent path, which only acts while GCLK
// is 0 and would close a combinational loop through a register that the gated clock loads
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg held;
  always @($global_clock) if (!CLK) held <= GATE | SCE;
  assign GCLK = CLK & held;
endmodule
