// timing NCO: interpolation time, strobe, mu and the on-time flag (stage 1)
module ctr_tnco #(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_CH-1:0]    s0_select,
  input  logic [NUM_CH*20-1:0] cfg_tstep,
  input  logic [20:0]          ra_tacc,
  input  logic                 ra_onflag,
  input  logic signed [15:0]   ra_tctl,

  output logic                 s1_strobe,
  output logic                 s1_ontime,
  output logic [15:0]          s1_mu,
  output logic [20:0]          s1_tacc,
  output logic                 s1_onflag
);

  logic [19:0]        step;
  logic [16:0]        unit_step;
  logic [19:0]        decrement;
  logic signed [21:0] diff;
  logic               strobe;

  // nominal step of the sample's channel
  always_comb begin
    step = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      step = step | (s0_select[c] ? cfg_tstep[20*c +: 20] : 20'd0);
    end
  end

  // 1 + c, at most the nominal step
  assign unit_step = 17'h10000 + 17'(ra_tctl);
  assign decrement = ({3'b000, unit_step} < step) ? {3'b000, unit_step} : step;

  // tacc < 2^20 + 2^16 and d >= 2^15, so diff lies in [-W, 2^20 + 2^15) and tacc' = diff + W below 2^20 + 2^16
  assign diff   = $signed({1'b0, ra_tacc}) - $signed({2'b00, decrement});
  assign strobe = diff < 22'sh10000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_strobe <= 1'b0;
      s1_ontime <= 1'b0;
      s1_mu     <= '0;
      s1_tacc   <= '0;
      s1_onflag <= 1'b0;
    end else begin
      s1_strobe <= strobe;
      s1_ontime <= strobe & !ra_onflag;
      s1_mu     <= (strobe && !diff[21]) ? diff[15:0] : 16'd0;
      s1_tacc   <= strobe ? diff[20:0] + 21'(step) : diff[20:0];
      s1_onflag <= ra_onflag ^ strobe;
    end
  end

endmodule
