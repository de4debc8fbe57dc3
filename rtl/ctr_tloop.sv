// timing loop filter: PI with power-of-two gains (stage 7)
module ctr_tloop
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [NUM_CH-1:0]   s6_select,
  input  timing_t             rd_timing,
  input  logic signed [15:0]  error,
  input  logic                s6_error_valid,
  input  logic [NUM_CH*4-1:0] cfg_kpt,
  input  logic [NUM_CH*4-1:0] cfg_kit,

  output timing_t             s7_timing
);

  logic [3:0]         kpt;
  logic [3:0]         kit;
  timing_t            s6_timing;
  logic signed [17:0] tint_next;
  logic signed [18:0] tctl_sum;
  logic signed [15:0] tctl_next;

  // rsh(v, k) for k = 0 to 15: shift 2v right by k, then round away the last bit
  function automatic logic signed [15:0] scale(input logic signed [15:0] value, input logic [3:0] shift);
    logic signed [16:0] half_steps;
    half_steps = $signed({value, 1'b0}) >>> shift;
    return 16'((half_steps + 17'sd1) >>> 1);
  endfunction

  function automatic logic signed [17:0] integrate(input logic signed [17:0] tint, input logic signed [15:0] step);
    logic signed [18:0] sum;
    sum = 19'(tint) + 19'(step);
    if (sum > 19'sd131071) begin
      return 18'sd131071;
    end
    if (sum < -19'sd131072) begin
      return -18'sd131072;
    end
    return sum[17:0];
  endfunction

  // gains of the sample's channel
  always_comb begin
    kpt = '0;
    kit = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      kpt = kpt | (s6_select[c] ? cfg_kpt[4*c +: 4] : 4'd0);
      kit = kit | (s6_select[c] ? cfg_kit[4*c +: 4] : 4'd0);
    end
  end

  assign tint_next = integrate(s6_timing.tint, scale(error, kit));
  assign tctl_sum  = 19'((20'(tint_next) + 20'sd2) >>> 2) + 19'(scale(error, kpt));
  assign tctl_next = (tctl_sum > 19'sd32767) ? 16'sd32767 : (tctl_sum < -19'sd32768) ? -16'sd32768 : tctl_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_timing <= '0;
      s7_timing <= '0;
    end else begin
      s6_timing <= rd_timing;
      if (s6_error_valid) begin
        s7_timing.tint <= tint_next;
        s7_timing.tctl <= tctl_next;
      end else begin
        s7_timing <= s6_timing;
      end
    end
  end

endmodule
