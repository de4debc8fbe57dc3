// carrier NCO and derotation phase (stages 2 and 3)
module ctr_cnco (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [15:0]        s1_mu,
  input  logic [19:0]        rb_cphase,
  input  logic signed [15:0] rb_cfreq,

  output logic [19:0]        s2_cphase_next,
  output logic [9:0]         address
);

  logic signed [32:0] product;
  logic [19:0]        s2_cphase;
  logic signed [15:0] s2_dphase;
  logic [19:0]        theta;

  // stage 2: dphase = rsh(mu F, 16) moves the phase to the interpolant
  assign product = $signed({17'd0, s1_mu}) * 33'(rb_cfreq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_cphase      <= '0;
      s2_dphase      <= '0;
      s2_cphase_next <= '0;
    end else begin
      s2_cphase      <= rb_cphase;
      s2_dphase      <= 16'((product + 33'sd32768) >>> 16);
      s2_cphase_next <= rb_cphase + 20'(rb_cfreq);
    end
  end

  // stage 3: table address wrap10(rsh(theta, 10))
  assign theta   = s2_cphase + 20'(s2_dphase);
  assign address = 10'((theta + 20'd512) >> 10);

endmodule
