// carrier and timing recovery front end: unit instances and their wiring
module ctr_top
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic        clk_dsp,
  input  logic        rst_n,

  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,

  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [2:0]  out_tag,
  output logic        out_valid,
  output logic        out_sym,

  input  logic        pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // memory organization: six 256x32 macros, or channel pairs on 256x64 macros in the memory derivative
  localparam int NUM_MACROS = ctr_memory_pkg::SRAM_PAIR ? (NUM_CH + 1) / 2 : NUM_CH;
  localparam int WIDTH      = ctr_memory_pkg::SRAM_PAIR ? 64 : 32;

  logic                 drst_n;
  logic                 prst_n;

  // configuration and commands
  logic [NUM_CH-1:0]    cfg_mode;
  logic [NUM_CH*20-1:0] cfg_tstep;
  logic [NUM_CH*4-1:0]  cfg_kpt;
  logic [NUM_CH*4-1:0]  cfg_kit;
  logic [3:0]           cfg_kpc;
  logic [3:0]           cfg_kic;
  logic signed [15:0]   cfg_f_start;
  logic signed [15:0]   cfg_f_step;
  logic [NUM_CH*16-1:0] cfg_f_vsb;
  logic [7:0]           cfg_km1;
  logic [3:0]           cfg_pm1;
  logic [9:0]           cfg_dm1;
  logic [15:0]          cfg_corner;
  logic [11:0]          cfg_lock_err;
  logic [4:0]           cfg_lock_on;
  logic [4:0]           cfg_lock_off;
  logic [10:0]          cfg_pilot_level;
  logic [NUM_CH-1:0]    restart_now;
  logic                 clear_err_now;
  logic                 memory_test_now;

  // status
  logic [NUM_CH*3-1:0]  stored_acq_state;
  logic [NUM_CH-1:0]    stored_lock;
  logic [NUM_CH*8-1:0]  stat_peak;
  logic                 err_sticky;
  logic [15:0]          err_count;

  // sample control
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

  // context reads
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
  acq_t                 rd_acq;

  // data path
  logic                 s1_strobe;
  logic                 s1_ontime;
  logic [15:0]          s1_mu;
  logic [20:0]          s1_tacc;
  logic                 s1_onflag;
  s12_t [3:1]           s1_win_i;
  s12_t [3:1]           s1_win_q;
  logic [19:0]          s2_cphase_next;
  logic [9:0]           table_address;
  s12_t                 s3_y_i;
  s12_t                 s3_y_q;
  s12_t                 s3_sin;
  s12_t                 s3_cos;
  s12_t                 s5_z_i;
  s12_t                 s5_z_q;
  s12_t                 s6_on_i;

  // loops
  logic signed [15:0]   timing_error;
  logic                 s6_error_valid;
  logic signed [11:0]   s6_ec;
  logic                 s6_ec_valid;
  logic [22:0]          square_i;
  logic [22:0]          square_q;
  logic signed [15:0]   z4_i;
  logic signed [15:0]   z4_q;
  logic                 track;
  logic                 pilot_track;
  logic                 pilot_set;
  logic                 pilot_hold;
  logic                 load_seed;
  logic                 load_frequency;
  logic signed [19:0]   seed_cint;
  logic signed [15:0]   seed_cfreq;
  timing_t              s7_timing;
  gardner_t             s7_gardner;
  carrier_t             s7_carrier;
  acq_t                 s7_acq;

  // metric SRAMs
  logic [NUM_CH-1:0]    sram_memory_enable;
  logic [NUM_CH-1:0]    sram_write_enable;
  logic [NUM_CH-1:0]    sram_read_enable;
  logic [NUM_CH*8-1:0]  sram_address;
  logic [NUM_CH*32-1:0] sram_write_data;
  logic [NUM_CH*32-1:0] sram_read_data;
  logic [NUM_CH*32-1:0] capture_word;

  // memory test
  logic                 mbist_start;
  logic                 mbist_busy;
  logic                 mbist_done;
  logic                 mbist_ignored;
  logic                 memory_test_hold;
  mbist_command_t       mbist_command;
  logic [NUM_MACROS-1:0] mbist_capture;
  logic [NUM_CH-1:0]    test_capture;
  logic [NUM_MACROS*16-1:0] mbist_result;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  ctr_reset_sync u_reset_sync_dsp (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (drst_n)
  );

  ctr_reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (prst_n)
  );

  ctr_apb #(
    .NUM_CH     (NUM_CH),
    .NUM_MACROS (NUM_MACROS),
    .WIDTH      (WIDTH)
  ) u_apb (
    .pclk            (pclk),
    .prst_n          (prst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_dsp         (clk_dsp),
    .drst_n          (drst_n),
    .cfg_mode        (cfg_mode),
    .cfg_tstep       (cfg_tstep),
    .cfg_kpt         (cfg_kpt),
    .cfg_kit         (cfg_kit),
    .cfg_kpc         (cfg_kpc),
    .cfg_kic         (cfg_kic),
    .cfg_f_start     (cfg_f_start),
    .cfg_f_step      (cfg_f_step),
    .cfg_f_vsb       (cfg_f_vsb),
    .cfg_km1         (cfg_km1),
    .cfg_pm1         (cfg_pm1),
    .cfg_dm1         (cfg_dm1),
    .cfg_corner      (cfg_corner),
    .cfg_lock_err    (cfg_lock_err),
    .cfg_lock_on     (cfg_lock_on),
    .cfg_lock_off    (cfg_lock_off),
    .cfg_pilot_level (cfg_pilot_level),
    // restart_now and clear_err_now already carry the command
    /* verilator lint_off PINCONNECTEMPTY */
    .apply_now       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .restart_now     (restart_now),
    .clear_err_now   (clear_err_now),
    .memory_test_now (memory_test_now),
    .ctx_acq_state   (stored_acq_state),
    .stat_lock       (stored_lock),
    .stat_state      (stored_acq_state),
    .stat_peak       (stat_peak),
    .stat_err_sticky (err_sticky),
    .stat_err_count  (err_count),
    .stat_mbist_busy (mbist_busy),
    .stat_mbist_done (mbist_done),
    .stat_mbist_ignored (mbist_ignored),
    .stat_mbist_result (mbist_result)
  );

  ctr_in #(
    .NUM_CH (NUM_CH)
  ) u_in (
    .clk           (clk_dsp),
    .rst_n         (drst_n),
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

  ctr_ctx #(
    .NUM_CH (NUM_CH)
  ) u_ctx (
    .clk              (clk_dsp),
    .rst_n            (drst_n),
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
    .wa_win_i         (s1_win_i),
    .wa_win_q         (s1_win_q),
    .wa_tacc          (s1_tacc),
    .wa_onflag        (s1_onflag),
    .wb_cphase        (s2_cphase_next),
    .wc_timing        (s7_timing),
    .wc_gardner       (s7_gardner),
    .wc_carrier       (s7_carrier),
    .wc_acq           (s7_acq),
    .stored_acq_state (stored_acq_state),
    .stored_lock      (stored_lock)
  );

  ctr_tnco #(
    .NUM_CH (NUM_CH)
  ) u_tnco (
    .clk       (clk_dsp),
    .rst_n     (drst_n),
    .s0_select (s0_select),
    .cfg_tstep (cfg_tstep),
    .ra_tacc   (ra_tacc),
    .ra_onflag (ra_onflag),
    .ra_tctl   (ra_tctl),
    .s1_strobe (s1_strobe),
    .s1_ontime (s1_ontime),
    .s1_mu     (s1_mu),
    .s1_tacc   (s1_tacc),
    .s1_onflag (s1_onflag)
  );

  ctr_farrow u_farrow (
    .clk      (clk_dsp),
    .rst_n    (drst_n),
    .s0_i     (s0_i),
    .s0_q     (s0_q),
    .ra_win_i (ra_win_i),
    .ra_win_q (ra_win_q),
    .s1_mu    (s1_mu),
    .s1_win_i (s1_win_i),
    .s1_win_q (s1_win_q),
    .s3_y_i   (s3_y_i),
    .s3_y_q   (s3_y_q)
  );

  ctr_cnco u_cnco (
    .clk            (clk_dsp),
    .rst_n          (drst_n),
    .s1_mu          (s1_mu),
    .rb_cphase      (rb_cphase),
    .rb_cfreq       (rb_cfreq),
    .s2_cphase_next (s2_cphase_next),
    .address        (table_address)
  );

  ctr_sincos u_sincos (
    .clk     (clk_dsp),
    .rst_n   (drst_n),
    .address (table_address),
    .s3_sin  (s3_sin),
    .s3_cos  (s3_cos)
  );

  ctr_derot u_derot (
    .clk    (clk_dsp),
    .rst_n  (drst_n),
    .s3_y_i (s3_y_i),
    .s3_y_q (s3_y_q),
    .s3_sin (s3_sin),
    .s3_cos (s3_cos),
    .s5_z_i (s5_z_i),
    .s5_z_q (s5_z_q)
  );

  ctr_out #(
    .NUM_CH (NUM_CH)
  ) u_out (
    .clk       (clk_dsp),
    .rst_n     (drst_n),
    .s5_select (s5_select),
    .s5_strobe (s5_strobe),
    .s5_ontime (s5_ontime),
    .s5_z_i    (s5_z_i),
    .s5_z_q    (s5_z_q),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_tag   (out_tag),
    .out_valid (out_valid),
    .out_sym   (out_sym)
  );

  ctr_ted #(
    .NUM_CH (NUM_CH)
  ) u_ted (
    .clk            (clk_dsp),
    .rst_n          (drst_n),
    .s5_select      (s5_select),
    .s5_strobe      (s5_strobe),
    .s5_ontime      (s5_ontime),
    .s5_z_i         (s5_z_i),
    .s5_z_q         (s5_z_q),
    .cfg_mode       (cfg_mode),
    .rc_g_on_i      (rc_g_on_i),
    .rc_g_on_q      (rc_g_on_q),
    .rd_gardner     (rd_gardner),
    .error          (timing_error),
    .s6_error_valid (s6_error_valid),
    .s6_on_i        (s6_on_i),
    .s7_gardner     (s7_gardner)
  );

  ctr_tloop #(
    .NUM_CH (NUM_CH)
  ) u_tloop (
    .clk            (clk_dsp),
    .rst_n          (drst_n),
    .s6_select      (s6_select),
    .rd_timing      (rd_timing),
    .error          (timing_error),
    .s6_error_valid (s6_error_valid),
    .cfg_kpt        (cfg_kpt),
    .cfg_kit        (cfg_kit),
    .s7_timing      (s7_timing)
  );

  ctr_cpd #(
    .NUM_CH (NUM_CH)
  ) u_cpd (
    .clk         (clk_dsp),
    .rst_n       (drst_n),
    .s5_select   (s5_select),
    .s5_ontime   (s5_ontime),
    .s5_z_i      (s5_z_i),
    .s5_z_q      (s5_z_q),
    .cfg_mode    (cfg_mode),
    .cfg_corner  (cfg_corner),
    .square_i    (square_i),
    .square_q    (square_q),
    .s6_ec       (s6_ec),
    .s6_ec_valid (s6_ec_valid)
  );

  ctr_fd4 u_fd4 (
    .clk      (clk_dsp),
    .rst_n    (drst_n),
    .s5_z_i   (s5_z_i),
    .s5_z_q   (s5_z_q),
    .square_i (square_i),
    .square_q (square_q),
    .z4_i     (z4_i),
    .z4_q     (z4_q)
  );

  ctr_cloop u_cloop (
    .clk            (clk_dsp),
    .rst_n          (drst_n),
    .rd_carrier     (rd_carrier),
    .s6_ec          (s6_ec),
    .s6_ec_valid    (s6_ec_valid),
    .cfg_kpc        (cfg_kpc),
    .cfg_kic        (cfg_kic),
    .cfg_lock_err   (cfg_lock_err),
    .cfg_lock_on    (cfg_lock_on),
    .cfg_lock_off   (cfg_lock_off),
    .pilot_track    (pilot_track),
    .pilot_set      (pilot_set),
    .pilot_hold     (pilot_hold),
    .track          (track),
    .load_seed      (load_seed),
    .load_frequency (load_frequency),
    .seed_cint      (seed_cint),
    .seed_cfreq     (seed_cfreq),
    .s7_carrier     (s7_carrier)
  );

  ctr_acq #(
    .NUM_CH (NUM_CH)
  ) u_acq (
    .clk                (clk_dsp),
    .rst_n              (drst_n),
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
    .memory_test_hold   (memory_test_hold),
    .test_capture       (test_capture),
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

  // a held sample writes the carrier fields as a stale one does
  assign s7_void = s7_stale || s7_held;

  ctr_mbist_seq u_mbist (
    .clk              (clk_dsp),
    .rst_n            (drst_n),
    .scan_en          (scan_en),
    .start_request    (memory_test_now),
    .start            (mbist_start),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .ignored          (mbist_ignored),
    .memory_test_hold (memory_test_hold),
    .command          (mbist_command)
  );

  // one 256x32 SRAM a channel; the memory derivative's file list puts channel pairs on 256x64 SRAMs instead
  for (genvar c = 0; c < (ctr_memory_pkg::SRAM_PAIR ? 0 : NUM_CH); c++) begin : g_sram
    ctr_sram u_sram (
      .clk           (clk_dsp),
      .rst_n         (drst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .memory_enable (sram_memory_enable[c]),
      .write_enable  (sram_write_enable[c]),
      .read_enable   (sram_read_enable[c]),
      .address       (sram_address[8*c +: 8]),
      .write_data    (sram_write_data[32*c +: 32]),
      .read_data     (sram_read_data[32*c +: 32]),
      .test_run      (mbist_busy),
      .test_command  (mbist_command)
    );
  end

  if (ctr_memory_pkg::SRAM_PAIR) begin : g_pair
    ctr_sram_pairs #(
      .NUM_CH (NUM_CH)
    ) u_sram (
      .clk           (clk_dsp),
      .rst_n         (drst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .memory_enable (sram_memory_enable),
      .write_enable  (sram_write_enable),
      .read_enable   (sram_read_enable),
      .address       (sram_address),
      .write_data    (sram_write_data),
      .read_data     (sram_read_data),
      .test_run      (mbist_busy),
      .test_command  (mbist_command)
    );
  end

  // one memory test check a macro, on the capture registers of the macro's channels: channel m in block ctr; in the
  // memory derivative the channel pairs of ctr_sram_pairs, (2m, 2m + 1), or (m, m + 2) at NUM_CH 4
  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_mbist
    localparam int LOW = ctr_memory_pkg::SRAM_PAIR ? ((NUM_CH == 4) ? m : 2 * m) : m;
    localparam int HIGH = (NUM_CH == 4) ? m + 2 : 2 * m + 1;
    localparam int COMPARED = (ctr_memory_pkg::SRAM_PAIR && HIGH < NUM_CH) ? 64 : 32;

    logic [WIDTH-1:0] word;

    assign word[31:0]   = capture_word[32*LOW +: 32];
    assign test_capture[LOW] = mbist_capture[m];

    if (COMPARED == 64) begin : g_high
      assign word[WIDTH-1:32]   = capture_word[32*HIGH +: 32];
      assign test_capture[HIGH] = mbist_capture[m];
    end else if (WIDTH == 64) begin : g_unused
      assign word[WIDTH-1:32] = '0;
    end

    ctr_mbist_check #(
      .WIDTH    (WIDTH),
      .COMPARED (COMPARED)
    ) u_mbist_check (
      .clk          (clk_dsp),
      .rst_n        (drst_n),
      .scan_en      (scan_en),
      .run          (mbist_busy),
      .start        (mbist_start),
      .command      (mbist_command),
      .capture_load (mbist_capture[m]),
      .word         (word),
      .result       (mbist_result[16*m +: 16])
    );
  end

endmodule
