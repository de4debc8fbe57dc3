// carrier loop filter and lock detector (stage 7)
module ctr_cloop
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  carrier_t           rd_carrier,
  input  logic signed [11:0] s6_ec,
  input  logic               s6_ec_valid,
  input  logic [3:0]         cfg_kpc,
  input  logic [3:0]         cfg_kic,
  input  logic [11:0]        cfg_lock_err,
  input  logic [4:0]         cfg_lock_on,
  input  logic [4:0]         cfg_lock_off,

  // VSB pilot level test from the acquisition step
  input  logic               pilot_track,
  input  logic               pilot_set,
  input  logic               pilot_hold,

  // from the acquisition step
  input  logic               track,
  input  logic               load_seed,
  input  logic               load_frequency,
  input  logic signed [19:0] seed_cint,
  input  logic signed [15:0] seed_cfreq,

  output carrier_t           s7_carrier
);

  carrier_t           s6_carrier;
  carrier_t           carrier_next;
  logic signed [20:0] cint_sum;
  logic signed [19:0] cint_next;
  logic signed [16:0] cfreq_sum;
  logic [11:0]        magnitude;
  logic               good;
  logic [4:0]         count_next;

  // rsh(v, k) for k = 0 to 15: shift 2v right by k, then round away the last bit
  function automatic logic signed [19:0] scale(input logic signed [19:0] value, input logic [3:0] shift);
    logic signed [20:0] half_steps;
    half_steps = $signed({value, 1'b0}) >>> shift;
    return 20'((half_steps + 21'sd1) >>> 1);
  endfunction

  // PI update
  assign cint_sum  = 21'(s6_carrier.cint) + 21'(scale({s6_ec, 8'd0}, cfg_kic));
  assign cint_next = (cint_sum > 21'sd524287) ? 20'sd524287 : (cint_sum < -21'sd524288) ? -20'sd524288 : cint_sum[19:0];
  assign cfreq_sum = 17'((21'(cint_next) + 21'sd8) >>> 4) + 17'(scale(20'($signed({s6_ec, 4'd0})), cfg_kpc));

  // lock detector: QAM counts a small carrier error, VSB a pilot level of VLOCK, or half of it while locked
  assign magnitude  = s6_ec[11] ? 12'(-s6_ec) : 12'(s6_ec);
  assign good       = pilot_track ? (s6_carrier.lock.locked ? pilot_hold : pilot_set) : magnitude < cfg_lock_err;
  assign count_next = good ? ((s6_carrier.lock.count == 5'd31) ? 5'd31 : s6_carrier.lock.count + 5'd1)
                           : ((s6_carrier.lock.count == 5'd0) ? 5'd0 : s6_carrier.lock.count - 5'd1);

  always_comb begin
    carrier_next = s6_carrier;
    if (load_seed) begin
      carrier_next.cint  = seed_cint;
      carrier_next.cfreq = seed_cfreq;
      carrier_next.lock  = '0;
    end else if (load_frequency) begin
      carrier_next.cfreq = seed_cfreq;
    end else if (track && s6_ec_valid) begin
      carrier_next.cint       = cint_next;
      carrier_next.cfreq      = (cfreq_sum > 17'sd32767) ? 16'sd32767 : (cfreq_sum < -17'sd32768) ? -16'sd32768 : cfreq_sum[15:0];
      carrier_next.lock.count = count_next;
      if (count_next >= cfg_lock_on) begin
        carrier_next.lock.locked = 1'b1;
      end else if (count_next <= cfg_lock_off) begin
        carrier_next.lock.locked = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_carrier <= '0;
      s7_carrier <= '0;
    end else begin
      s6_carrier <= rd_carrier;
      s7_carrier <= carrier_next;
    end
  end

endmodule
