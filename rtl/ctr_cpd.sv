// carrier phase detector: QAM corner points or the VSB pilot (stage 6)
module ctr_cpd
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NUM_CH-1:0]  s5_select,
  input  logic               s5_ontime,
  input  s12_t               s5_z_i,
  input  s12_t               s5_z_q,
  input  logic [NUM_CH-1:0]  cfg_mode,
  input  logic [15:0]        cfg_corner,
  input  logic [22:0]        square_i,
  input  logic [22:0]        square_q,

  output logic signed [11:0] s6_ec,
  output logic               s6_ec_valid
);

  logic               vsb;
  logic [15:0]        power;
  logic               corner;
  logic signed [13:0] difference;
  s12_t               corner_error;

  assign vsb = |(cfg_mode & s5_select);

  // corner test rsh(z_i^2 + z_q^2, 8) >= T; the power is at most 2^15
  assign power  = 16'((24'(square_i) + 24'(square_q) + 24'd128) >> 8);
  assign corner = power >= cfg_corner;

  // sgn(z_i) z_q - sgn(z_q) z_i
  assign difference   = (s5_z_i[11] ? -14'(s5_z_q) : 14'(s5_z_q)) - (s5_z_q[11] ? -14'(s5_z_i) : 14'(s5_z_i));
  assign corner_error = (difference > 14'sd2047) ? 12'sd2047 : (difference < -14'sd2048) ? -12'sd2048 : difference[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_ec       <= '0;
      s6_ec_valid <= 1'b0;
    end else begin
      s6_ec       <= vsb ? s5_z_q : corner_error;
      s6_ec_valid <= s5_ontime & (vsb | corner);
    end
  end

endmodule
