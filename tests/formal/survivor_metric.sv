// proof harness of the metric bound that survivor 23 rests on: ctr_in, ctr_ctx, ctr_acq and ctr_config_cdc wired as
// ctr_top and ctr_apb wire them, in mode func (scan_en 0); one SRAM word, of channel track_ch at address track_addr,
// both any constant (tests/formal/survivor_top.v), is modelled exactly, and every other read returns any word; beside
// the assertion, an invariant that counts the passes added to the word since CLEAR and makes it inductive.
// The proof is of the function with no memory test running: the memory test's hold and capture loads at ctr_acq, and
// the memory test request of the configuration transfer, are tied to 0, the values that ctr_mbist_seq, ctr_mbist_check
// and a transfer without MEMTEST give while no test runs; the context store takes s7_stale or s7_held, as ctr_top's
// s7_void
module survivor_metric
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic [2:0]           track_ch,
  input  logic [7:0]           track_addr,

  input  logic signed [11:0]   in_i,
  input  logic signed [11:0]   in_q,
  input  logic [2:0]           in_tag,
  input  logic                 in_valid,
  input  logic                 s1_strobe,
  input  logic                 s1_ontime,
  input  logic signed [15:0]   z4_i,
  input  logic signed [15:0]   z4_q,
  input  s12_t                 s6_on_i,
  input  logic [NUM_CH*32-1:0] read_free,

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
  logic                 s7_held;
  logic                 s7_void;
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

  acq_t                 rd_acq;
  acq_t                 s7_acq;
  logic [NUM_CH*3-1:0]  stored_acq_state;
  logic [NUM_CH-1:0]    stored_lock;

  logic [NUM_CH-1:0]    sram_memory_enable;
  logic [NUM_CH-1:0]    sram_write_enable;
  logic [NUM_CH-1:0]    sram_read_enable;
  logic [NUM_CH*8-1:0]  sram_address;
  logic [NUM_CH*32-1:0] sram_write_data;
  logic [NUM_CH*32-1:0] sram_read_data;
  logic [NUM_CH*8-1:0]  stat_peak;

  // unused outputs of the units
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 memory_test_now;
  logic [NUM_CH*32-1:0] capture_word;
  logic [NUM_CH*20-1:0] cfg_tstep;
  logic [NUM_CH*4-1:0]  cfg_kpt;
  logic [NUM_CH*4-1:0]  cfg_kit;
  logic [3:0]           cfg_kpc;
  logic [3:0]           cfg_kic;
  logic [15:0]          cfg_corner;
  logic [11:0]          cfg_lock_err;
  logic [4:0]           cfg_lock_on;
  logic [4:0]           cfg_lock_off;
  s12_t [3:1]           ra_win_i;
  s12_t [3:1]           ra_win_q;
  logic [20:0]          ra_tacc;
  logic                 ra_onflag;
  logic signed [15:0]   ra_tctl;
  logic [19:0]          rb_cphase;
  logic signed [15:0]   rb_cfreq;
  s12_t                 rc_g_on_i;
  s12_t                 rc_g_on_q;
  timing_t              rd_timing;
  gardner_t             rd_gardner;
  carrier_t             rd_carrier;
  logic                 track;
  logic                 pilot_track;
  logic                 pilot_set;
  logic                 pilot_hold;
  logic                 load_seed;
  logic                 load_frequency;
  logic signed [19:0]   seed_cint;
  logic signed [15:0]   seed_cfreq;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .ctx_acq_state   (stored_acq_state)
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

  // a held sample writes the context as a stale one does, as in ctr_top
  assign s7_void = s7_stale || s7_held;

  // the context store; the fields that the acquisition does not read are written with zeros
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
    .s7_stale         (s7_void),
    .s7_select        (s7_select),
    .ra_win_i         (ra_win_i),
    .ra_win_q         (ra_win_q),
    .ra_tacc          (ra_tacc),
    .ra_onflag        (ra_onflag),
    .ra_tctl          (ra_tctl),
    .rb_cphase        (rb_cphase),
    .rb_cfreq         (rb_cfreq),
    .rc_g_on_i        (rc_g_on_i),
    .rc_g_on_q        (rc_g_on_q),
    .rd_timing        (rd_timing),
    .rd_gardner       (rd_gardner),
    .rd_carrier       (rd_carrier),
    .rd_acq           (rd_acq),
    .wa_win_i         ('0),
    .wa_win_q         ('0),
    .wa_tacc          ('0),
    .wa_onflag        (1'b0),
    .wb_cphase        ('0),
    .wc_timing        ('0),
    .wc_gardner       ('0),
    .wc_carrier       ('0),
    .wc_acq           (s7_acq),
    .stored_acq_state (stored_acq_state),
    .stored_lock      (stored_lock)
  );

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
    .rd_acq             (rd_acq),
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
    .track              (track),
    .pilot_track        (pilot_track),
    .pilot_set          (pilot_set),
    .pilot_hold         (pilot_hold),
    .load_seed          (load_seed),
    .load_frequency     (load_frequency),
    .seed_cint          (seed_cint),
    .seed_cfreq         (seed_cfreq),
    .s7_acq             (s7_acq),
    .s7_held            (s7_held),
    .sram_memory_enable (sram_memory_enable),
    .sram_write_enable  (sram_write_enable),
    .sram_read_enable   (sram_read_enable),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_read_data     (sram_read_data),
    .capture_word       (capture_word),
    .stat_peak          (stat_peak)
  );

  // the tracked word, free until its first write; the macro takes its pins at the rising edge of clk and gives the
  // word read there on A_DOUT until the next edge
  logic [31:0] word;
  logic        word_read;
  logic        hit;

  always_comb begin
    assume (track_ch < 3'(NUM_CH));
  end

  assign hit = sram_memory_enable[track_ch] && sram_address[8*track_ch +: 8] == track_addr;

  always_ff @(posedge clk) begin
    if (hit && sram_write_enable[track_ch]) begin
      word <= sram_write_data[32*track_ch +: 32];
    end
    word_read <= hit && sram_read_enable[track_ch] && !sram_write_enable[track_ch];
  end

  for (genvar c = 0; c < NUM_CH; c++) begin : g_read
    assign sram_read_data[32*c +: 32] = (c == track_ch && word_read) ? word : read_free[32*c +: 32];
  end

  // every read of the tracked word finds it below 2^21: at most 16 passes of metrics below 2^17 since the CLEAR
  // pass wrote 0
  always_comb begin
    if (hit && sram_read_enable[track_ch]) begin
      assert (word < 32'h0020_0000);
    end
  end

  // the invariant that makes the assertion above inductive (k-induction over 16 steps, 8 cycles, which span an add
  // from its start to its write)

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

  // every state but TRACK and VSB is still acquiring, and an APPLY restarts it
  function automatic logic acquiring(input acq_t acq);
    return acq.acq_state != ACQ_TRACK && acq.acq_state != ACQ_VSB;
  endfunction

  // the step of CLEAR, SWEEP and PEAK stays within KM1 and the pass of SWEEP within PM1
  function automatic logic in_range(input acq_t acq, input logic [7:0] km1, input logic [3:0] pm1);
    case (acq.acq_state)
      ACQ_CLEAR: return acq.acq_step <= km1;
      ACQ_SWEEP: return acq.acq_step <= km1 && acq.acq_pass <= pm1;
      ACQ_PEAK:  return acq.acq_step <= km1;
      default:   return 1'b1;
    endcase
  endfunction

  acq_t [NUM_CH-1:0] stored;

  for (genvar c = 0; c < NUM_CH; c++) begin : g_stored
    assign stored[c] = u_ctx.g_channel[c].stored_c.acq;
  end

  always_comb begin
    for (int c = 0; c < NUM_CH; c++) begin
      assert (in_range(stored[c], cfg_km1, cfg_pm1));
    end
    if (!u_in.s6_stale) begin
      assert (in_range(u_acq.s6_acq, cfg_km1, cfg_pm1));
    end
    if (u_in.s6_valid && !u_in.s6_stale) begin
      for (int c = 0; c < NUM_CH; c++) begin
        assert (!s6_select[c] || u_acq.s6_acq == stored[c]);
      end
    end
    if (s7_valid && !s7_stale) begin
      assert (in_range(s7_acq, cfg_km1, cfg_pm1));
      for (int c = 0; c < NUM_CH; c++) begin
        assert (!(s7_select[c] && acquiring(s7_acq)) || acquiring(stored[c]));
      end
    end
  end

  // the tracked word after the write at the pins, if any, against the passes added since CLEAR: an add whose
  // read has started and whose write has not reached the pins counts as added in the step but not in the word
  localparam logic [32:0] METRIC_MAX = 33'h1_0000;

  acq_t        tracked;
  logic        pending_write;
  logic [31:0] word_after;
  logic        add_open;
  logic [32:0] word_count;

  assign tracked       = stored[track_ch];
  assign pending_write = hit && sram_write_enable[track_ch];
  assign word_after    = pending_write ? sram_write_data[32*track_ch +: 32] : word;
  assign add_open      = ((u_acq.s8_add && u_acq.s8_select[track_ch]) || (u_acq.s9_add && u_acq.s9_select[track_ch]) ||
                          (u_acq.s10_add && u_acq.s10_select[track_ch])) && u_acq.address[track_ch] == track_addr;
  assign word_count    = {1'b0, word_after} + (add_open ? METRIC_MAX : 33'd0);

  always_comb begin
    if (track_addr <= cfg_km1) begin
      if (tracked.acq_state == ACQ_CLEAR && track_addr < tracked.acq_step) begin
        assert (word_after == '0 && !add_open);
      end
      if (tracked.acq_state == ACQ_SWEEP) begin
        assert (word_count <= 33'(tracked.acq_pass + (track_addr < tracked.acq_step ? 5'd1 : 5'd0)) * METRIC_MAX);
      end
      if (tracked.acq_state == ACQ_PEAK) begin
        assert (word_count <= 33'(cfg_pm1 + 5'd1) * METRIC_MAX);
      end
    end
  end

endmodule
