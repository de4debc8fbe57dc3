// Gardner timing error detector on the interpolants (stages 5 to 7)
module ctr_ted
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  s12_t               s3_y_i,
  input  s12_t               s3_y_q,
  input  logic               s5_strobe,
  input  logic               s5_ontime,
  input  s12_t               rc_g_on_i,
  input  s12_t               rc_g_on_q,
  input  gardner_t           rd_gardner,

  output logic signed [15:0] error,
  output logic               s6_error_valid,
  output gardner_t           s7_gardner
);

  s12_t               s4_y_i;
  s12_t               s4_y_q;
  s12_t               s5_y_i;
  s12_t               s5_y_q;
  logic signed [12:0] s5_d_i;
  logic signed [12:0] s5_d_q;
  logic signed [25:0] s6_e;
  gardner_t           s6_gardner;
  gardner_t           gardner_next;

  // stage 6: store the interpolant as on-time or midpoint sample
  always_comb begin
    gardner_next = rd_gardner;
    if (s5_ontime) begin
      gardner_next.g_on_i  = s5_y_i;
      gardner_next.g_on_q  = s5_y_q;
      gardner_next.g_valid = 1'b1;
    end else if (s5_strobe) begin
      gardner_next.g_mid_i = s5_y_i;
      gardner_next.g_mid_q = s5_y_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_y_i         <= '0;
      s4_y_q         <= '0;
      s5_y_i         <= '0;
      s5_y_q         <= '0;
      s5_d_i         <= '0;
      s5_d_q         <= '0;
      s6_e           <= '0;
      s6_error_valid <= 1'b0;
      s6_gardner     <= '0;
      s7_gardner     <= '0;
    end else begin
      s4_y_i         <= s3_y_i;
      s4_y_q         <= s3_y_q;
      s5_y_i         <= s4_y_i;
      s5_y_q         <= s4_y_q;
      s5_d_i         <= 13'(s4_y_i) - 13'(rc_g_on_i);
      s5_d_q         <= 13'(s4_y_q) - 13'(rc_g_on_q);
      s6_e           <= 26'(s5_d_i) * 26'(rd_gardner.g_mid_i) + 26'(s5_d_q) * 26'(rd_gardner.g_mid_q);
      s6_error_valid <= s5_ontime & rd_gardner.g_valid;
      s6_gardner     <= gardner_next;
      s7_gardner     <= s6_gardner;
    end
  end

  // stage 7: et = rsh(e, 10); |e| <= 2 x 4095 x 2048 keeps et within S16, so sat16 never acts
  assign error = 16'((s6_e + 26'sd512) >>> 10);

endmodule
