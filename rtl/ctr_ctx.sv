// context register file: per-channel state in flip-flops, four read and three write ports
module ctr_ctx
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [NUM_CH-1:0]    restart_now,

  // channels of the reading and writing stages
  input  logic [NUM_CH-1:0]    s0_select,
  input  logic                 s1_valid,
  input  logic [NUM_CH-1:0]    s1_select,
  input  logic                 s2_valid,
  input  logic                 s2_stale,
  input  logic [NUM_CH-1:0]    s2_select,
  input  logic [NUM_CH-1:0]    s4_select,
  input  logic [NUM_CH-1:0]    s5_select,
  input  logic                 s7_valid,
  input  logic                 s7_stale,
  input  logic [NUM_CH-1:0]    s7_select,

  // RA, stage 1
  output s12_t [3:1]           ra_win_i,
  output s12_t [3:1]           ra_win_q,
  output logic [20:0]          ra_tacc,
  output logic                 ra_onflag,
  output logic signed [15:0]   ra_tctl,

  // RB, stage 2
  output logic [19:0]          rb_cphase,
  output logic signed [15:0]   rb_cfreq,

  // RC, stage 5
  output s12_t                 rc_g_on_i,
  output s12_t                 rc_g_on_q,

  // RD, stage 6
  output timing_t              rd_timing,
  output gardner_t             rd_gardner,
  output carrier_t             rd_carrier,
  output acq_t                 rd_acq,

  // WA, edge 2
  input  s12_t [3:1]           wa_win_i,
  input  s12_t [3:1]           wa_win_q,
  input  logic [20:0]          wa_tacc,
  input  logic                 wa_onflag,

  // WB, edge 3
  input  logic [19:0]          wb_cphase,

  // WC, edge 8
  input  timing_t              wc_timing,
  input  gardner_t             wc_gardner,
  input  carrier_t             wc_carrier,
  input  acq_t                 wc_acq,

  // stored state of every channel
  output logic [NUM_CH*3-1:0]  stored_acq_state,
  output logic [NUM_CH-1:0]    stored_lock
);

  group_a_t          group_a [NUM_CH];
  logic [19:0]       group_b [NUM_CH];
  group_c_t          group_c [NUM_CH];
  group_a_t          wa_data;
  group_a_t          ra_group;
  group_c_t          rd_group;
  logic [NUM_CH-1:0] clk_a;
  logic [NUM_CH-1:0] clk_b;
  logic [NUM_CH-1:0] clk_c;

  assign wa_data.win_i  = wa_win_i;
  assign wa_data.win_q  = wa_win_q;
  assign wa_data.tacc   = wa_tacc;
  assign wa_data.onflag = wa_onflag;

  // storage, one clock gate per channel and group
  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
    logic write_a;
    logic write_b;
    logic write_c;
    logic zero_b;
    logic zero_c;
    group_a_t stored_a;
    logic [19:0] stored_b;
    group_c_t stored_c;

    assign write_a = s1_valid && s1_select[c];
    assign write_b = s2_valid && s2_select[c];
    assign write_c = s7_valid && s7_select[c];

    // a restart clears the carrier fields, and a stale sample writes zeros to them; timing fields are kept
    assign zero_b = restart_now[c] || s2_stale;
    assign zero_c = restart_now[c] || s7_stale;

    ctr_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (write_a),
      .test_enable (scan_en),
      .gated_clk   (clk_a[c])
    );

    ctr_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (write_b || restart_now[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_b[c])
    );

    ctr_clock_gate u_gate_c (
      .clk         (clk),
      .enable      (write_c || restart_now[c]),
      .test_enable (scan_en),
      .gated_clk   (clk_c[c])
    );

    always_ff @(posedge clk_a[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored_a <= '0;
      end else begin
        stored_a <= wa_data;
      end
    end

    always_ff @(posedge clk_b[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored_b <= '0;
      end else begin
        stored_b <= zero_b ? '0 : wb_cphase;
      end
    end

    always_ff @(posedge clk_c[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored_c <= '0;
      end else begin
        if (write_c) begin
          stored_c.timing  <= wc_timing;
          stored_c.gardner <= wc_gardner;
        end
        stored_c.carrier <= zero_c ? '0 : wc_carrier;
        stored_c.acq     <= zero_c ? '0 : wc_acq;
      end
    end

    assign group_a[c]                 = stored_a;
    assign group_b[c]                 = stored_b;
    assign group_c[c]                 = stored_c;
    assign stored_acq_state[3*c +: 3] = stored_c.acq.acq_state;
    assign stored_lock[c]             = stored_c.carrier.lock.locked;
  end

  // read muxes, selected by the registered channel of each stage
  always_comb begin
    ra_group  = '0;
    ra_tctl   = '0;
    rb_cphase = '0;
    rb_cfreq  = '0;
    rc_g_on_i = '0;
    rc_g_on_q = '0;
    rd_group  = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      ra_group  = ra_group | (s0_select[c] ? group_a[c] : '0);
      ra_tctl   = ra_tctl | (s0_select[c] ? group_c[c].timing.tctl : '0);
      rb_cphase = rb_cphase | (s1_select[c] ? group_b[c] : '0);
      rb_cfreq  = rb_cfreq | (s1_select[c] ? group_c[c].carrier.cfreq : '0);
      rc_g_on_i = rc_g_on_i | (s4_select[c] ? group_c[c].gardner.g_on_i : '0);
      rc_g_on_q = rc_g_on_q | (s4_select[c] ? group_c[c].gardner.g_on_q : '0);
      rd_group  = rd_group | (s5_select[c] ? group_c[c] : '0);
    end
  end

  assign ra_win_i   = ra_group.win_i;
  assign ra_win_q   = ra_group.win_q;
  assign ra_tacc    = ra_group.tacc;
  assign ra_onflag  = ra_group.onflag;
  assign rd_timing  = rd_group.timing;
  assign rd_gardner = rd_group.gardner;
  assign rd_carrier = rd_group.carrier;
  assign rd_acq     = rd_group.acq;

endmodule
