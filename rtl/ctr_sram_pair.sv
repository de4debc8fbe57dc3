// single-port 256 x 64 SRAM wrapper shared by two channels, low channel in bits 31:0 and high channel in bits 63:32;
// built-in self-test port tied off
module ctr_sram_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  memory_enable,
  input  logic [1:0]  write_enable,
  input  logic [1:0]  read_enable,
  input  logic [15:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [7:0]  macro_address;
  logic [63:0] bit_mask;

  // the slot schedule gives the two channels accesses in different cycles, so the high channel's enable selects
  assign macro_address = memory_enable[1] ? address[15:8] : address[7:0];
  assign bit_mask      = {{32{write_enable[1]}}, {32{write_enable[0]}}};

  // A_DLY must be tied high; a write changes only its channel's half
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (|memory_enable),
    .A_WEN       (|write_enable),
    .A_REN       (|read_enable),
    .A_ADDR      (macro_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // no cycle with an access of both channels; a four-state run holds the enables unknown until reset acts, and an
  // unknown pair is not judged
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (memory_enable !== 2'b11);
    end
  end

endmodule
