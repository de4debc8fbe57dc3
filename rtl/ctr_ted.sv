// Gardner timing error detector on the derotated interpolants (stages 5 to 7)
module ctr_ted
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NUM_CH-1:0]  s5_select,
  input  logic               s5_strobe,
  input  logic               s5_ontime,
  input  s12_t               s5_z_i,
  input  s12_t               s5_z_q,
  input  logic [NUM_CH-1:0]  cfg_mode,
  input  s12_t               rc_g_on_i,
  input  s12_t               rc_g_on_q,
  input  gardner_t           rd_gardner,

  output logic signed [15:0] error,
  output logic               s6_error_valid,
  output s12_t               s6_on_i,
  output gardner_t           s7_gardner
);

  s12_t               s5_g_on_i;
  s12_t               s5_g_on_q;
  logic               vsb;
  logic signed [12:0] z_i;
  logic signed [12:0] on_i;
  s12_t               z_q;
  s12_t               on_q;
  logic signed [25:0] product;
  logic signed [16:0] s6_e;
  gardner_t           s6_gardner;
  gardner_t           gardner_next;

  // stage 6: store the interpolant as on-time or midpoint sample
  always_comb begin
    gardner_next = rd_gardner;
    if (s5_ontime) begin
      gardner_next.g_on_i  = s5_z_i;
      gardner_next.g_on_q  = s5_z_q;
      gardner_next.g_valid = 1'b1;
    end else if (s5_strobe) begin
      gardner_next.g_mid_i = s5_z_i;
      gardner_next.g_mid_q = s5_z_q;
    end
  end

  // stage 6: e = (z - g_on) . g_mid; VSB doubles the in-phase rail and drops the quadrature rail
  assign vsb  = |(cfg_mode & s5_select);
  assign z_i  = vsb ? {s5_z_i, 1'b0} : 13'(s5_z_i);
  assign on_i = vsb ? {s5_g_on_i, 1'b0} : 13'(s5_g_on_i);
  assign z_q  = vsb ? 12'sd0 : s5_z_q;
  assign on_q = vsb ? 12'sd0 : s5_g_on_q;

  // one adder tree over the four products; |e| <= 2 x 4095 x 2048 fits S26
  assign product = 26'(z_i) * 26'(rd_gardner.g_mid_i) - 26'(on_i) * 26'(rd_gardner.g_mid_i)
                 + 26'(z_q) * 26'(rd_gardner.g_mid_q) - 26'(on_q) * 26'(rd_gardner.g_mid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_g_on_i      <= '0;
      s5_g_on_q      <= '0;
      s6_e           <= '0;
      s6_error_valid <= 1'b0;
      s6_gardner     <= '0;
      s7_gardner     <= '0;
    end else begin
      s5_g_on_i      <= rc_g_on_i;
      s5_g_on_q      <= rc_g_on_q;
      s6_e           <= product[25:9];
      s6_error_valid <= s5_ontime & rd_gardner.g_valid;
      s6_gardner     <= gardner_next;
      s7_gardner     <= s6_gardner;
    end
  end

  // stage 7: et = rsh(e, 10), from the bits above bit 8 that it reads: floor((floor(e / 512) + 1) / 2);
  // |e| < 2^24 keeps et within S16, so sat16 never acts
  assign error = 16'((s6_e + 17'sd1) >>> 1);

  // stage 7: on an on-time sample, the stored g_on_i is that sample's z_i
  assign s6_on_i = s6_gardner.g_on_i;

endmodule
