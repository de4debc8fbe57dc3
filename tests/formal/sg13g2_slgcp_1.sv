// model of the kit's clock-gate cell from its Liberty function (latch_posedge_precontrol: GATE or SCE latched while
// CLK is low, GCLK = CLK and the latch); the tasks *_cell of pair_schedule.sby read it, the other tasks read the
// cell as a black box and cut it
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic int_gate;

  always_latch begin
    if (!CLK) begin
      int_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & int_gate;

endmodule
