// single-port 256 x 64 SRAM wrapper shared by two channels, low channel in bits 31:0 and high channel in bits 63:32,
// with the memory test port
module ctr_sram_pair
  import ctr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [1:0]     memory_enable,
  input  logic [1:0]     write_enable,
  input  logic [1:0]     read_enable,
  input  logic [15:0]    address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data,

  // memory test
  input  logic           test_run,
  input  mbist_command_t test_command
);

  logic [7:0]  macro_address;
  logic [63:0] bit_mask;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;

  // the slot schedule gives the two channels accesses in different cycles, so the high channel's enable selects
  assign macro_address = memory_enable[1] ? address[15:8] : address[7:0];
  assign bit_mask      = {{32{write_enable[1]}}, {32{write_enable[0]}}};

  ctr_mbist_port #(
    .WIDTH (64)
  ) u_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .run                (test_run),
    .command            (test_command),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask)
  );

  // A_DLY must be tied high; a write changes only its channel's half; A_BIST_CLK is the net of A_CLK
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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // no cycle with an access of both channels; a four-state run holds the enables unknown until reset acts, and an
  // unknown pair is not judged
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (memory_enable !== 2'b11);
    end
  end

  // the datasheet: no access at the edge before and the edge after a change of A_BIST_EN, and no write-through on
  // the test port, in mode func (test_mode holds A_BIST_EN at 0, so the edge after test_mode falls is not judged
  // either); a four-state run holds the port unknown until reset acts, and an unknown value is not judged
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && !$past(test_mode)) begin
      assert (!((bist_enable ^ $past(bist_enable)) === 1'b1 && ((|memory_enable || bist_memory_enable) === 1'b1 || $past(|memory_enable || bist_memory_enable) === 1'b1)));
      assert ((bist_memory_enable && bist_write_enable && bist_read_enable) !== 1'b1);
    end
  end

endmodule
