// proof model of the 256x64 SRAM macro: its read data free, its pins checked for write-through (A_WEN and A_REN
// together) at every clock edge; used by tests/formal/pair_schedule.sby only
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // never assigned: the reader drives it with x, which pair_schedule.sby makes a free input in every cycle
  logic [63:0] read_word;

  assign A_DOUT = read_word;

  always_ff @(posedge A_CLK) begin
    assert (!(A_WEN && A_REN));
  end

endmodule
