// miter of survivor 23: ctr_in and ctr_config_cdc once, ctr_ctx and ctr_acq twice, copy a with rtl/ctr_acq.sv and
// copy b with the mutant (module ctr_acq_mutant, bit 27 of the unselected word of channel 4 set), wired as ctr_top and
// ctr_apb wire them, the configuration's restart rule reading copy a's stored states, in mode func (scan_en 0);
// every word that an SRAM read gives is any value below 2^21, the bound that survivor_metric.sv proves; beside the
// assertions on the outputs, an invariant between the copies that makes them inductive.
// The proof is of the function with no memory test running: the memory test's hold and capture loads at ctr_acq, and
// the memory test request of the configuration transfer, are tied to 0, the values that ctr_mbist_seq, ctr_mbist_check
// and a transfer without MEMTEST give while no test runs; each context store takes s7_stale or its copy's s7_held, as
// ctr_top's s7_void; the captured words, which ctr_top gives the memory test's checks, are the capture registers that
// the invariant holds equal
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
  logic [1:0]                 s7_held;
  logic [1:0]                 s7_void;

  // unused outputs of the units
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 memory_test_now;
  logic [1:0][NUM_CH*32-1:0] capture_word;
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
  logic [1:0][20:0]     ra_tacc;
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

  // the bound of task metric: every word that an SRAM gives for a read is below 2^21; the engine captures the read
  // data only in the cycle after a read
  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      if (g_copy[0].g_unit.u_acq.s9_read && g_copy[0].g_unit.u_acq.s9_select[c]) begin
        assume (sram_read_data[32*c+21 +: 11] == '0);
      end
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
    .take_memory_test (1'b0),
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
    .memory_test_now (memory_test_now),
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

  // copy a with rtl/ctr_acq.sv, copy b with the mutant; the context stores of each, the fields that the acquisition
  // does not write written with zeros, the carrier fields with any value, the same for both
  for (genvar k = 0; k < 2; k++) begin : g_copy
    // a held sample writes the context as a stale one does, as in ctr_top
    assign s7_void[k] = s7_stale || s7_held[k];

    ctr_ctx #(
      .NUM_CH (NUM_CH)
    ) u_ctx (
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
      .s7_stale         (s7_void[k]),
      .s7_select        (s7_select),
      .ra_win_i         (ra_win_i[k]),
      .ra_win_q         (ra_win_q[k]),
      .ra_tacc          (ra_tacc[k]),
      .ra_onflag        (ra_onflag[k]),
      .ra_tctl          (ra_tctl[k]),
      .rb_cphase        (rb_cphase[k]),
      .rb_cfreq         (rb_cfreq[k]),
      .rc_g_on_i        (rc_g_on_i[k]),
      .rc_g_on_q        (rc_g_on_q[k]),
      .rd_timing        (rd_timing[k]),
      .rd_gardner       (rd_gardner[k]),
      .rd_carrier       (rd_carrier[k]),
      .rd_acq           (rd_acq[k]),
      .wa_win_i         ('0),
      .wa_win_q         ('0),
      .wa_tacc          ('0),
      .wa_onflag        (1'b0),
      .wb_cphase        ('0),
      .wc_timing        ('0),
      .wc_gardner       ('0),
      .wc_carrier       (wc_carrier),
      .wc_acq           (s7_acq[k]),
      .stored_acq_state (stored_acq_state[k]),
      .stored_lock      (stored_lock[k])
    );

    // one name for both units, so that the arithmetic cut pairs their cells
    if (k == 0) begin : g_unit
      ctr_acq #(
        .NUM_CH (NUM_CH)
      ) u_acq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .s6_select          (s6_select),
        .s6_ontime          (s6_ontime),
        .s7_valid           (s7_valid),
        .s7_stale           (s7_stale),
        .s7_select          (s7_select),
        .rd_acq             (rd_acq[k]),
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
        .memory_test_hold   (1'b0),
        .test_capture       ('0),
        .track              (track[k]),
        .pilot_track        (pilot_track[k]),
        .pilot_set          (pilot_set[k]),
        .pilot_hold         (pilot_hold[k]),
        .load_seed          (load_seed[k]),
        .load_frequency     (load_frequency[k]),
        .seed_cint          (seed_cint[k]),
        .seed_cfreq         (seed_cfreq[k]),
        .s7_acq             (s7_acq[k]),
        .s7_held            (s7_held[k]),
        .sram_memory_enable (sram_memory_enable[k]),
        .sram_write_enable  (sram_write_enable[k]),
        .sram_read_enable   (sram_read_enable[k]),
        .sram_address       (sram_address[k]),
        .sram_write_data    (sram_write_data[k]),
        .sram_read_data     (sram_read_data),
        .capture_word       (capture_word[k]),
        .stat_peak          (stat_peak[k])
      );
    end else begin : g_unit
      ctr_acq_mutant #(
        .NUM_CH (NUM_CH)
      ) u_acq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .s6_select          (s6_select),
        .s6_ontime          (s6_ontime),
        .s7_valid           (s7_valid),
        .s7_stale           (s7_stale),
        .s7_select          (s7_select),
        .rd_acq             (rd_acq[k]),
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
        .memory_test_hold   (1'b0),
        .test_capture       ('0),
        .track              (track[k]),
        .pilot_track        (pilot_track[k]),
        .pilot_set          (pilot_set[k]),
        .pilot_hold         (pilot_hold[k]),
        .load_seed          (load_seed[k]),
        .load_frequency     (load_frequency[k]),
        .seed_cint          (seed_cint[k]),
        .seed_cfreq         (seed_cfreq[k]),
        .s7_acq             (s7_acq[k]),
        .s7_held            (s7_held[k]),
        .sram_memory_enable (sram_memory_enable[k]),
        .sram_write_enable  (sram_write_enable[k]),
        .sram_read_enable   (sram_read_enable[k]),
        .sram_address       (sram_address[k]),
        .sram_write_data    (sram_write_data[k]),
        .sram_read_data     (sram_read_data),
        .capture_word       (capture_word[k]),
        .stat_peak          (stat_peak[k])
      );
    end
  end

  // the registers of each copy that the invariant below names; the engine's are 34 bits and three channel masks
  localparam int ENGINE_BITS = 34 + 3 * NUM_CH;

  acq_t [1:0][NUM_CH-1:0]        stored;
  acq_t [1:0]                    s6_acq;
  logic [1:0][7:0]               peak_index;
  logic [1:0][24:0]              product_step;
  logic [1:0][24:0]              product_dwell;
  logic [1:0][NUM_CH*80-1:0]     channel_regs;
  logic [1:0][NUM_CH*32-1:0]     capture;
  logic [1:0][ENGINE_BITS-1:0]   engine_regs;

  for (genvar k = 0; k < 2; k++) begin : g_regs
    assign s6_acq[k]        = g_copy[k].g_unit.u_acq.s6_acq;
    assign peak_index[k]    = g_copy[k].g_unit.u_acq.s7_peak_index;
    assign product_step[k]  = g_copy[k].g_unit.u_acq.product_step;
    assign product_dwell[k] = g_copy[k].g_unit.u_acq.product_dwell;
    assign engine_regs[k]   = {g_copy[k].g_unit.u_acq.s7_sram_read, g_copy[k].g_unit.u_acq.s7_sram_write,
                               g_copy[k].g_unit.u_acq.s7_sram_add, g_copy[k].g_unit.u_acq.s7_address,
                               g_copy[k].g_unit.u_acq.s7_metric, g_copy[k].g_unit.u_acq.s7_peak_load,
                               g_copy[k].g_unit.u_acq.s8_read, g_copy[k].g_unit.u_acq.s8_add,
                               g_copy[k].g_unit.u_acq.s8_select, g_copy[k].g_unit.u_acq.s9_read,
                               g_copy[k].g_unit.u_acq.s9_add, g_copy[k].g_unit.u_acq.s9_select,
                               g_copy[k].g_unit.u_acq.s10_add, g_copy[k].g_unit.u_acq.s10_select};
    for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
      assign stored[k][c]               = g_copy[k].u_ctx.g_channel[c].stored_c.acq;
      assign capture[k][32*c +: 32]     = g_copy[k].g_unit.u_acq.capture[c];
      assign channel_regs[k][80*c +: 80] = {g_copy[k].g_unit.u_acq.capture[c], g_copy[k].g_unit.u_acq.address[c],
                                            g_copy[k].g_unit.u_acq.data[c], g_copy[k].g_unit.u_acq.peak[c]};
    end
  end

  // the arithmetic cut (survivor_cut.py) makes copy a's products k f_step free values; product_step and product_dwell
  // are one function, so equal operands give equal products, as in the cut's own pairs
  always_comb begin
    if (s6_acq[0].acq_step == s6_acq[0].acq_dwell[7:0]) begin
      assume (product_step[0] == product_dwell[0]);
    end
  end

  // the bound of task metric: every word that an SRAM gives for a read is below 2^21; the engine captures the read
  // data only in the cycle after a read
  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      if (g_copy[0].g_unit.u_acq.s9_read && g_copy[0].g_unit.u_acq.s9_select[c]) begin
        assume (sram_read_data[32*c+21 +: 11] == '0);
      end
    end
  end

  // every output of the two acquisitions that leaves them, and the stored states that the status and the restart
  // rule read; u_cloop reads pilot_set and pilot_hold only where pilot_track is 1, and in PEAK they differ
  always_comb begin
    assert (sram_memory_enable[0] == sram_memory_enable[1]);
    assert (sram_write_enable[0] == sram_write_enable[1]);
    assert (sram_read_enable[0] == sram_read_enable[1]);
    assert (sram_address[0] == sram_address[1]);
    assert (sram_write_data[0] == sram_write_data[1]);
    assert (stat_peak[0] == stat_peak[1]);
    assert (track[0] == track[1]);
    assert (pilot_track[0] == pilot_track[1]);
    assert (!pilot_track[0] || pilot_set[0] == pilot_set[1]);
    assert (!pilot_track[0] || pilot_hold[0] == pilot_hold[1]);
    assert (load_seed[0] == load_seed[1]);
    assert (load_frequency[0] == load_frequency[1]);
    assert (seed_cint[0] == seed_cint[1]);
    assert (seed_cfreq[0] == seed_cfreq[1]);
    assert (stored_acq_state[0] == stored_acq_state[1]);
    assert (stored_lock[0] == stored_lock[1]);
  end

  // the invariant that makes the assertions above inductive (k-induction over 2 steps, one cycle)

  // a peak search has compared a word once its step has passed 1, or reached 1 in the second half
  function automatic logic compared(input acq_t acq);
    return acq.acq_state == ACQ_PEAK && (acq.acq_pass[0] ? acq.acq_step != 8'd0 : acq.acq_step > 8'd1);
  endfunction

  // copy b's record of a channel other than 4 is copy a's with fd_i bit 11 (word bit 27) set once a word was
  // compared; channel 4's records are equal
  function automatic logic related(input acq_t a, input acq_t b, input logic same);
    acq_t expected;
    expected = a;
    if (!same && compared(a)) begin
      expected.fd_i[11] = 1'b1;
    end
    return b == expected;
  endfunction

  // copy a's peak search holds 0 and dwell 0 until it compares, then a word below 2^21
  function automatic logic peak_held(input acq_t acq);
    if (acq.acq_state != ACQ_PEAK) begin
      return 1'b1;
    end
    if (compared(acq)) begin
      return acq.fd_i[15:5] == '0;
    end
    return acq.fd_i == '0 && acq.fd_q == '0 && acq.acq_dwell == '0;
  endfunction

  // the step of a peak search stays within KM1 and rests at it in the second half
  function automatic logic step_held(input acq_t acq, input logic [7:0] km1);
    return acq.acq_state != ACQ_PEAK || (acq.acq_step <= km1 && (!acq.acq_pass[0] || acq.acq_step == km1));
  endfunction

  survivor_spacing #(
    .NUM_CH (NUM_CH)
  ) u_spacing (
    .aligned      (u_in.aligned),
    .blanking     (u_in.blanking),
    .slot         (u_in.slot),
    .s0_select    (s0_select),
    .stage_valid  ({s7_valid, u_in.s6_valid, u_in.s5_valid, u_in.s4_valid, u_in.s3_valid, s2_valid, s1_valid}),
    .stage_select ({s7_select, s6_select, s5_select, s4_select, u_in.s3_select, s2_select, s1_select})
  );

  // the records: the stored ones, stage 6 (a copy of the stored record of its channel, which an APPLY at the read
  // marks stale) and stage 7
  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      assert (related(stored[0][c], stored[1][c], c == 4));
      assert (peak_held(stored[0][c]));
      assert (step_held(stored[0][c], cfg_km1));
    end
    assert (related(s6_acq[0], s6_acq[1], s6_select[4]));
    assert (peak_held(s6_acq[0]));
    if (!u_in.s6_stale) begin
      assert (step_held(s6_acq[0], cfg_km1));
    end
    if (u_in.s6_valid && !u_in.s6_stale) begin
      for (int c = 0; c < NUM_CH; c++) begin
        assert (!s6_select[c] || s6_acq[0] == stored[0][c]);
      end
    end
    if (!s7_stale) begin
      assert (related(s7_acq[0], s7_acq[1], s7_select[4]));
      assert (peak_held(s7_acq[0]));
    end
    if (s7_valid && !s7_stale) begin
      assert (step_held(s7_acq[0], cfg_km1));
      for (int c = 0; c < NUM_CH; c++) begin
        assert (!(s7_select[c] && s7_acq[0].acq_state == ACQ_PEAK) || stored[0][c].acq_state == ACQ_SWEEP ||
                stored[0][c].acq_state == ACQ_PEAK);
      end
    end
  end

  // the engine and the SRAM interface agree, and every captured word is below 2^21
  always_comb begin
    assert (engine_regs[0] == engine_regs[1]);
    assert (channel_regs[0] == channel_regs[1]);
    assert (!(s7_valid && !s7_stale && g_copy[0].g_unit.u_acq.s7_peak_load) || peak_index[0] == peak_index[1]);
    for (int c = 0; c < NUM_CH; c++) begin
      assert (capture[0][32*c+21 +: 11] == '0);
    end
  end

endmodule
