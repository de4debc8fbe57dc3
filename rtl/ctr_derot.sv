// derotator: y exp(-j theta), rounded and saturated to 12 bits (stages 4 and 5)
module ctr_derot
  import ctr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  s12_t s3_y_i,
  input  s12_t s3_y_q,
  input  s12_t s3_sin,
  input  s12_t s3_cos,

  output s12_t s5_z_i,
  output s12_t s5_z_q
);

  logic signed [23:0] s4_i_cos;
  logic signed [23:0] s4_q_sin;
  logic signed [23:0] s4_q_cos;
  logic signed [23:0] s4_i_sin;

  function automatic s12_t round_saturate(input logic signed [24:0] sum);
    logic signed [13:0] z;
    z = 14'((sum + 25'sd1024) >>> 11);
    if (z > 14'sd2047) begin
      return 12'sd2047;
    end
    if (z < -14'sd2048) begin
      return -12'sd2048;
    end
    return z[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_i_cos <= '0;
      s4_q_sin <= '0;
      s4_q_cos <= '0;
      s4_i_sin <= '0;
      s5_z_i   <= '0;
      s5_z_q   <= '0;
    end else begin
      s4_i_cos <= 24'(s3_y_i) * 24'(s3_cos);
      s4_q_sin <= 24'(s3_y_q) * 24'(s3_sin);
      s4_q_cos <= 24'(s3_y_q) * 24'(s3_cos);
      s4_i_sin <= 24'(s3_y_i) * 24'(s3_sin);
      s5_z_i   <= round_saturate(25'(s4_i_cos) + 25'(s4_q_sin));
      s5_z_q   <= round_saturate(25'(s4_q_cos) - 25'(s4_i_sin));
    end
  end

endmodule
