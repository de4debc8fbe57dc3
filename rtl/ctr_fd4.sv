// fourth-power frequency detector (stages 6 and 7)
module ctr_fd4
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  s12_t               s5_z_i,
  input  s12_t               s5_z_q,

  // stage 6 squares, shared with the corner test
  output logic [22:0]        square_i,
  output logic [22:0]        square_q,

  output logic signed [15:0] z4_i,
  output logic signed [15:0] z4_q
);

  logic signed [23:0] product_iq;
  logic signed [15:0] z2_i;
  logic signed [16:0] z2_q_wide;
  logic signed [15:0] s6_z2_i;
  logic signed [15:0] s6_z2_q;
  logic signed [32:0] z4_difference;
  logic signed [31:0] z4_cross;

  // stage 6: z^2; with |z| <= 2048 only z2_q can leave S16, at z_i = z_q = -2048
  assign square_i   = 23'(24'(s5_z_i) * 24'(s5_z_i));
  assign square_q   = 23'(24'(s5_z_q) * 24'(s5_z_q));
  assign product_iq = 24'(s5_z_i) * 24'(s5_z_q);
  assign z2_i       = 16'(($signed({2'b00, square_i}) - $signed({2'b00, square_q}) + 25'sd128) >>> 8);
  assign z2_q_wide  = 17'((25'(product_iq) + 25'sd64) >>> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_z2_i <= '0;
      s6_z2_q <= '0;
    end else begin
      s6_z2_i <= z2_i;
      s6_z2_q <= (z2_q_wide > 17'sd32767) ? 16'sd32767 : z2_q_wide[15:0];
    end
  end

  // stage 7: z^4; |z2_i| <= 16384 keeps both rails within S14, so sat16 never acts
  assign z4_difference = 33'(s6_z2_i) * 33'(s6_z2_i) - 33'(s6_z2_q) * 33'(s6_z2_q);
  assign z4_cross      = 32'(s6_z2_i) * 32'(s6_z2_q);
  assign z4_i          = 16'((z4_difference + 33'sd131072) >>> 18);
  assign z4_q          = 16'((z4_cross + 32'sd65536) >>> 17);

endmodule
