// output register at the equalizer interface (edge 6)
module ctr_out
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [NUM_CH-1:0] s5_select,
  input  logic              s5_strobe,
  input  logic              s5_ontime,
  input  s12_t              s5_z_i,
  input  s12_t              s5_z_q,

  output s12_t              out_i,
  output s12_t              out_q,
  output logic [2:0]        out_tag,
  output logic              out_valid,
  output logic              out_sym
);

  logic [2:0] tag;

  // channel number of the one-hot select
  always_comb begin
    tag = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      tag = tag | (s5_select[c] ? 3'(c) : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
      out_tag   <= '0;
      out_valid <= 1'b0;
      out_sym   <= 1'b0;
    end else begin
      out_i     <= s5_strobe ? s5_z_i : 12'sd0;
      out_q     <= s5_strobe ? s5_z_q : 12'sd0;
      out_tag   <= s5_strobe ? tag : 3'd0;
      out_valid <= s5_strobe;
      out_sym   <= s5_ontime;
    end
  end

endmodule
