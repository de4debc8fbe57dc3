// miter of survivor 23: ctr_in and ctr_config_cdc once, ctr_ctx and ctr_acq twice, copy a with rtl/ctr_acq.sv and
// copy b with the mutant (module ctr_acq_mutant, bit 27 of the unselected word of channel 4 set), wired as ctr_top and
// ctr_apb wire them, the configuration's restart rule reading copy a's stored states, in mode func (scan_en 0);
// every SRAM read returns any word below 2^21, the bound that survivor_metric.sv states
module survivor_peak
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 prst_n,

  input  logic signed [11:0]   in_i,
  input  logic signed [11:0]   in_q,
  input  logic [2:0]           in_tag,
  input  logic                 in_valid,
  input  logic                 s1_strobe,
  input  logic                 s1_ontime,
  input  logic signed [15:0]   z4_i,
  input  logic signed [15:0]   z4_q,
  input  s12_t                 s6_on_i,
  input  logic [NUM_CH*32-1:0] sram_read_data,
  input  carrier_t             wc_carrier,

  // the configuration transfer's pclk side: any transfer at any pclk edge, any register values
  input  logic                 take,
  input  logic                 take_apply,
  input  logic                 take_clear_err,
  input  logic [NUM_CH-1:0]    mode,
  input  logic [NUM_CH-1:0]    restart,
  input  logic [NUM_CH*16-1:0] f_vsb,
  input  logic [15:0]          f_start,
  input  logic [15:0]          f_step,
  input  logic [7:0]           km1,
  input  logic [3:0]           pm1,
  input  logic [9:0]           dm1,
  input  logic [10:0]          pilot_level
);

  localparam logic scan_en = 1'b0;

  s12_t                 s0_i;
  s12_t                 s0_q;
  logic [NUM_CH-1:0]    s0_select;
  logic                 s1_valid;
  logic [NUM_CH-1:0]    s1_select;
  logic                 s2_valid;
  logic                 s2_stale;
  logic [NUM_CH-1:0]    s2_select;
  logic [NUM_CH-1:0]    s4_select;
  logic [NUM_CH-1:0]    s5_select;
  logic                 s5_strobe;
  logic                 s5_ontime;
  logic [NUM_CH-1:0]    s6_select;
  logic                 s6_ontime;
  logic                 s7_valid;
  logic                 s7_stale;
  logic [NUM_CH-1:0]    s7_select;
  logic                 err_sticky;
  logic [15:0]          err_count;

  logic [NUM_CH-1:0]    cfg_mode;
  logic [NUM_CH*16-1:0] cfg_f_vsb;
  logic signed [15:0]   cfg_f_start;
  logic signed [15:0]   cfg_f_step;
  logic [7:0]           cfg_km1;
  logic [3:0]           cfg_pm1;
  logic [9:0]           cfg_dm1;
  logic [10:0]          cfg_pilot_level;
  logic [NUM_CH-1:0]    restart_now;
  logic                 clear_err_now;
  logic                 pending;
  logic                 apply_now;

  // per-copy signals, index 0 for copy a and 1 for copy b
  acq_t [1:0]                 rd_acq;
  acq_t [1:0]                 s7_acq;
  logic [1:0][NUM_CH*3-1:0]   stored_acq_state;
  logic [1:0][NUM_CH-1:0]     stored_lock;
  logic [1:0][NUM_CH-1:0]     sram_memory_enable;
  logic [1:0][NUM_CH-1:0]     sram_write_enable;
  logic [1:0][NUM_CH-1:0]     sram_read_enable;
  logic [1:0][NUM_CH*8-1:0]   sram_address;
  logic [1:0][NUM_CH*32-1:0]  sram_write_data;
  logic [1:0][NUM_CH*8-1:0]   stat_peak;
  logic [1:0]                 track;
  logic [1:0]                 pilot_track;
  logic [1:0]                 pilot_set;
  logic [1:0]                 pilot_hold;
  logic [1:0]                 load_seed;
  logic [1:0]                 load_frequency;
  logic [1:0][19:0]           seed_cint;
  logic [1:0][15:0]           seed_cfreq;

  // unused outputs of the units
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_CH*20-1:0] cfg_tstep;
  logic [NUM_CH*4-1:0]  cfg_kpt;
  logic [NUM_CH*4-1:0]  cfg_kit;
  logic [3:0]           cfg_kpc;
  logic [3:0]           cfg_kic;
  logic [15:0]          cfg_corner;
  logic [11:0]          cfg_lock_err;
  logic [4:0]           cfg_lock_on;
  logic [4:0]           cfg_lock_off;
  s12_t [1:0][3:1]      ra_win_i;
  s12_t [1:0][3:1]      ra_win_q;
  logic [1:0][19:0]     ra_tacc;
  logic [1:0]           ra_onflag;
  logic [1:0][15:0]     ra_tctl;
  logic [1:0][19:0]     rb_cphase;
  logic [1:0][15:0]     rb_cfreq;
  s12_t [1:0]           rc_g_on_i;
  s12_t [1:0]           rc_g_on_q;
  timing_t [1:0]        rd_timing;
  gardner_t [1:0]       rd_gardner;
  carrier_t [1:0]       rd_carrier;
  /* verilator lint_on UNUSEDSIGNAL */

  // the bound of task metric: every word that an SRAM gives is below 2^21
  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      assume (sram_read_data[32*c+21 +: 11] == '0);
    end
  end

  ctr_config_cdc #(
    .NUM_CH (NUM_CH)
  ) u_config (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .scan_en         (scan_en),
    .take            (take),
    .take_apply      (take_apply),
    .take_clear_err  (take_clear_err),
    .pending         (pending),
    .mode            (mode),
    .restart         (restart),
    .tstep           ('0),
    .kpt             ('0),
    .kit             ('0),
    .f_vsb           (f_vsb),
    .kpc             ('0),
    .kic             ('0),
    .f_start         (f_start),
    .f_step          (f_step),
    .km1             (km1),
    .pm1             (pm1),
    .dm1             (dm1),
    .corner          ('0),
    .lock_err        ('0),
    .lock_on         ('0),
    .lock_off        ('0),
    .pilot_level     (pilot_level),
    .clk_dsp         (clk),
    .drst_n          (rst_n),
    .cfg_mode        (cfg_mode),
    .cfg_tstep       (cfg_tstep),
    .cfg_kpt         (cfg_kpt),
    .cfg_kit         (cfg_kit),
    .cfg_f_vsb       (cfg_f_vsb),
    .cfg_kpc         (cfg_kpc),
    .cfg_kic         (cfg_kic),
    .cfg_f_start     (cfg_f_start),
    .cfg_f_step      (cfg_f_step),
    .cfg_km1         (cfg_km1),
    .cfg_pm1         (cfg_pm1),
    .cfg_dm1         (cfg_dm1),
    .cfg_corner      (cfg_corner),
    .cfg_lock_err    (cfg_lock_err),
    .cfg_lock_on     (cfg_lock_on),
    .cfg_lock_off    (cfg_lock_off),
    .cfg_pilot_level (cfg_pilot_level),
    .apply_now       (apply_now),
    .restart_now     (restart_now),
    .clear_err_now   (clear_err_now),
    .ctx_acq_state   (stored_acq_state[0])
  );

  ctr_in #(
    .NUM_CH (NUM_CH)
  ) u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_tag        (in_tag),
    .in_valid      (in_valid),
    .restart_now   (restart_now),
    .clear_err_now (clear_err_now),
    .s1_strobe     (s1_strobe),
    .s1_ontime     (s1_ontime),
    .s0_i          (s0_i),
    .s0_q          (s0_q),
    .s0_select     (s0_select),
    .s1_valid      (s1_valid),
    .s1_select     (s1_select),
    .s2_valid      (s2_valid),
    .s2_stale      (s2_stale),
    .s2_select     (s2_select),
    .s4_select     (s4_select),
    .s5_select     (s5_select),
    .s5_strobe     (s5_strobe),
    .s5_ontime     (s5_ontime),
    .s6_select     (s6_select),
    .s6_ontime     (s6_ontime),
    .s7_valid      (s7_valid),
    .s7_stale      (s7_stale),
    .s7_select     (s7_select),
    .err_sticky    (err_sticky),
    .err_count     (err_count)
  );

  // the context stores; the fields that the acquisition does not write are written with zeros, the carrier
  // fields with any value, the same for both
  ctr_ctx #(
    .NUM_CH (NUM_CH)
  ) u_ctx_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart_now      (restart_now),
    .s0_select        (s0_select),
    .s1_valid         (s1_valid),
    .s1_select        (s1_select),
    .s2_valid         (s2_valid),
    .s2_stale         (s2_stale),
    .s2_select        (s2_select),
    .s4_select        (s4_select),
    .s5_select        (s5_select),
    .s7_valid         (s7_valid),
    .s7_stale         (s7_stale),
    .s7_select        (s7_select),
    .ra_win_i         (ra_win_i[0]),
    .ra_win_q         (ra_win_q[0]),
    .ra_tacc          (ra_tacc[0]),
    .ra_onflag        (ra_onflag[0]),
    .ra_tctl          (ra_tctl[0]),
    .rb_cphase        (rb_cphase[0]),
    .rb_cfreq         (rb_cfreq[0]),
    .rc_g_on_i        (rc_g_on_i[0]),
    .rc_g_on_q        (rc_g_on_q[0]),
    .rd_timing        (rd_timing[0]),
    .rd_gardner       (rd_gardner[0]),
    .rd_carrier       (rd_carrier[0]),
    .rd_acq           (rd_acq[0]),
    .wa_win_i         ('0),
    .wa_win_q         ('0),
    .wa_tacc          ('0),
    .wa_onflag        (1'b0),
    .wb_cphase        ('0),
    .wc_timing        ('0),
    .wc_gardner       ('0),
    .wc_carrier       (wc_carrier),
    .wc_acq           (s7_acq[0]),
    .stored_acq_state (stored_acq_state[0]),
    .stored_lock      (stored_lock[0])
  );

  ctr_ctx #(
    .NUM_CH (NUM_CH)
  ) u_ctx_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart_now      (restart_now),
    .s0_select        (s0_select),
    .s1_valid         (s1_valid),
    .s1_select        (s1_select),
    .s2_valid         (s2_valid),
    .s2_stale         (s2_stale),
    .s2_select        (s2_select),
    .s4_select        (s4_select),
    .s5_select        (s5_select),
    .s7_valid         (s7_valid),
    .s7_stale         (s7_stale),
    .s7_select        (s7_select),
    .ra_win_i         (ra_win_i[1]),
    .ra_win_q         (ra_win_q[1]),
    .ra_tacc          (ra_tacc[1]),
    .ra_onflag        (ra_onflag[1]),
    .ra_tctl          (ra_tctl[1]),
    .rb_cphase        (rb_cphase[1]),
    .rb_cfreq         (rb_cfreq[1]),
    .rc_g_on_i        (rc_g_on_i[1]),
    .rc_g_on_q        (rc_g_on_q[1]),
    .rd_timing        (rd_timing[1]),
    .rd_gardner       (rd_gardner[1]),
    .rd_carrier       (rd_carrier[1]),
    .rd_acq           (rd_acq[1]),
    .wa_win_i         ('0),
    .wa_win_q         ('0),
    .wa_tacc          ('0),
    .wa_onflag        (1'b0),
    .wb_cphase        ('0),
    .wc_timing        ('0),
    .wc_gardner       ('0),
    .wc_carrier       (wc_carrier),
    .wc_acq           (s7_acq[1]),
    .stored_acq_state (stored_acq_state[1]),
    .stored_lock      (stored_lock[1])
  );

  ctr_acq #(
    .NUM_CH (NUM_CH)
  ) u_acq_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s6_select          (s6_select),
    .s6_ontime          (s6_ontime),
    .s7_valid           (s7_valid),
    .s7_stale           (s7_stale),
    .s7_select          (s7_select),
    .rd_acq             (rd_acq[0]),
    .z4_i               (z4_i),
    .z4_q               (z4_q),
    .s6_on_i            (s6_on_i),
    .restart_now        (restart_now),
    .cfg_mode           (cfg_mode),
    .cfg_f_start        (cfg_f_start),
    .cfg_f_step         (cfg_f_step),
    .cfg_f_vsb          (cfg_f_vsb),
    .cfg_km1            (cfg_km1),
    .cfg_pm1            (cfg_pm1),
    .cfg_dm1            (cfg_dm1),
    .cfg_pilot_level    (cfg_pilot_level),
    .track              (track[0]),
    .pilot_track        (pilot_track[0]),
    .pilot_set          (pilot_set[0]),
    .pilot_hold         (pilot_hold[0]),
    .load_seed          (load_seed[0]),
    .load_frequency     (load_frequency[0]),
    .seed_cint          (seed_cint[0]),
    .seed_cfreq         (seed_cfreq[0]),
    .s7_acq             (s7_acq[0]),
    .sram_memory_enable (sram_memory_enable[0]),
    .sram_write_enable  (sram_write_enable[0]),
    .sram_read_enable   (sram_read_enable[0]),
    .sram_address       (sram_address[0]),
    .sram_write_data    (sram_write_data[0]),
    .sram_read_data     (sram_read_data),
    .stat_peak          (stat_peak[0])
  );

  ctr_acq_mutant #(
    .NUM_CH (NUM_CH)
  ) u_acq_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s6_select          (s6_select),
    .s6_ontime          (s6_ontime),
    .s7_valid           (s7_valid),
    .s7_stale           (s7_stale),
    .s7_select          (s7_select),
    .rd_acq             (rd_acq[1]),
    .z4_i               (z4_i),
    .z4_q               (z4_q),
    .s6_on_i            (s6_on_i),
    .restart_now        (restart_now),
    .cfg_mode           (cfg_mode),
    .cfg_f_start        (cfg_f_start),
    .cfg_f_step         (cfg_f_step),
    .cfg_f_vsb          (cfg_f_vsb),
    .cfg_km1            (cfg_km1),
    .cfg_pm1            (cfg_pm1),
    .cfg_dm1            (cfg_dm1),
    .cfg_pilot_level    (cfg_pilot_level),
    .track              (track[1]),
    .pilot_track        (pilot_track[1]),
    .pilot_set          (pilot_set[1]),
    .pilot_hold         (pilot_hold[1]),
    .load_seed          (load_seed[1]),
    .load_frequency     (load_frequency[1]),
    .seed_cint          (seed_cint[1]),
    .seed_cfreq         (seed_cfreq[1]),
    .s7_acq             (s7_acq[1]),
    .sram_memory_enable (sram_memory_enable[1]),
    .sram_write_enable  (sram_write_enable[1]),
    .sram_read_enable   (sram_read_enable[1]),
    .sram_address       (sram_address[1]),
    .sram_write_data    (sram_write_data[1]),
    .sram_read_data     (sram_read_data),
    .stat_peak          (stat_peak[1])
  );

  // every output of the two acquisitions that leaves them, and the stored states that the status and the restart
  // rule read; the stored fd_i and fd_q, which no port shows, are not compared
  always_comb begin
    assert (sram_memory_enable[0] == sram_memory_enable[1]);
    assert (sram_write_enable[0] == sram_write_enable[1]);
    assert (sram_read_enable[0] == sram_read_enable[1]);
    assert (sram_address[0] == sram_address[1]);
    assert (sram_write_data[0] == sram_write_data[1]);
    assert (stat_peak[0] == stat_peak[1]);
    assert (track[0] == track[1]);
    assert (pilot_track[0] == pilot_track[1]);
    assert (pilot_set[0] == pilot_set[1]);
    assert (pilot_hold[0] == pilot_hold[1]);
    assert (load_seed[0] == load_seed[1]);
    assert (load_frequency[0] == load_frequency[1]);
    assert (seed_cint[0] == seed_cint[1]);
    assert (seed_cfreq[0] == seed_cfreq[1]);
    assert (stored_acq_state[0] == stored_acq_state[1]);
    assert (stored_lock[0] == stored_lock[1]);
  end

endmodule
