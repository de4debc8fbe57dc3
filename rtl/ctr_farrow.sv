// piecewise-parabolic Farrow resampler, both rails (stages 1 to 3)
module ctr_farrow
  import ctr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  s12_t       s0_i,
  input  s12_t       s0_q,
  input  s12_t [3:1] ra_win_i,
  input  s12_t [3:1] ra_win_q,
  input  logic [15:0] s1_mu,

  output s12_t [3:1] s1_win_i,
  output s12_t [3:1] s1_win_q,
  output s12_t       s3_y_i,
  output s12_t       s3_y_q
);

  logic signed [13:0] s1_a2_i;
  logic signed [13:0] s1_a2_q;
  logic signed [14:0] s1_a1_i;
  logic signed [14:0] s1_a1_q;
  logic signed [17:0] s2_p_i;
  logic signed [17:0] s2_p_q;
  s12_t               s2_x2_i;
  s12_t               s2_x2_q;
  logic [15:0]        s2_mu;

  // stage 1: coefficients from x0 and the window x1, x2, x3
  function automatic logic signed [13:0] coefficient2(input s12_t x0, input s12_t x1, input s12_t x2, input s12_t x3);
    return 14'(x0) - 14'(x1) - 14'(x2) + 14'(x3);
  endfunction

  function automatic logic signed [14:0] coefficient1(input s12_t x0, input s12_t x1, input s12_t x2, input s12_t x3);
    return 15'(x1) * 15'sd3 - 15'(x0) - 15'(x2) - 15'(x3);
  endfunction

  // stage 2: p = rsh(a2 mu, 14) + 4 a1
  function automatic logic signed [17:0] horner1(input logic signed [13:0] a2, input logic signed [14:0] a1, input logic [15:0] mu);
    logic signed [30:0] product;
    product = 31'(a2) * $signed({15'd0, mu});
    return 18'((product + 31'sd8192) >>> 14) + 18'(a1) * 18'sd4;
  endfunction

  // stage 3: y = sat12(rsh(p mu + x2 2^19, 19)); the rounding half fills bit 18 below x2
  function automatic s12_t horner2(input logic signed [17:0] p, input s12_t x2, input logic [15:0] mu);
    logic signed [35:0] sum;
    logic signed [16:0] y;
    sum = 36'(p) * $signed({20'd0, mu}) + $signed({{5{x2[11]}}, x2, 1'b1, 18'd0});
    y   = 17'(sum >>> 19);
    if (y > 17'sd2047) begin
      return 12'sd2047;
    end
    if (y < -17'sd2048) begin
      return -12'sd2048;
    end
    return y[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_win_i <= '0;
      s1_win_q <= '0;
      s1_a2_i  <= '0;
      s1_a2_q  <= '0;
      s1_a1_i  <= '0;
      s1_a1_q  <= '0;
      s2_p_i   <= '0;
      s2_p_q   <= '0;
      s2_x2_i  <= '0;
      s2_x2_q  <= '0;
      s2_mu    <= '0;
      s3_y_i   <= '0;
      s3_y_q   <= '0;
    end else begin
      s1_win_i <= {ra_win_i[2], ra_win_i[1], s0_i};
      s1_win_q <= {ra_win_q[2], ra_win_q[1], s0_q};
      s1_a2_i  <= coefficient2(s0_i, ra_win_i[1], ra_win_i[2], ra_win_i[3]);
      s1_a2_q  <= coefficient2(s0_q, ra_win_q[1], ra_win_q[2], ra_win_q[3]);
      s1_a1_i  <= coefficient1(s0_i, ra_win_i[1], ra_win_i[2], ra_win_i[3]);
      s1_a1_q  <= coefficient1(s0_q, ra_win_q[1], ra_win_q[2], ra_win_q[3]);
      s2_p_i   <= horner1(s1_a2_i, s1_a1_i, s1_mu);
      s2_p_q   <= horner1(s1_a2_q, s1_a1_q, s1_mu);
      s2_x2_i  <= s1_win_i[3];
      s2_x2_q  <= s1_win_q[3];
      s2_mu    <= s1_mu;
      s3_y_i   <= horner2(s2_p_i, s2_x2_i, s2_mu);
      s3_y_q   <= horner2(s2_p_q, s2_x2_q, s2_mu);
    end
  end

endmodule
