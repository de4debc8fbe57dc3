// second miter of survivor 4: the timing loop, the carrier loop and the acquisition twice, behind one ctr_in and one
// reset; copy b takes the timing error, the carrier error and z^4 of copy a where their qualifier is 1 and a free
// value where it is 0, the difference that survivor_farrow.sv allows; every other input is free and the same for both.
// The proof is of the function with no memory test running: the memory test's hold and capture loads at ctr_acq are
// tied to 0, the values that ctr_mbist_seq and ctr_mbist_check give while no test runs
module survivor_loops
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic signed [11:0]   in_i,
  input  logic signed [11:0]   in_q,
  input  logic [2:0]           in_tag,
  input  logic                 in_valid,
  input  logic [NUM_CH-1:0]    restart_now,
  input  logic                 clear_err_now,
  input  logic                 s1_strobe,
  input  logic                 s1_ontime,

  // context reads
  input  timing_t              rd_timing,
  input  carrier_t             rd_carrier,
  input  acq_t                 rd_acq,

  // outputs of the detectors: copy a's values, copy b's values where the qualifier is 0, and the qualifiers
  input  logic signed [15:0]   error_a,
  input  logic signed [15:0]   error_free,
  input  logic                 s6_error_valid,
  input  logic signed [11:0]   s6_ec_a,
  input  logic signed [11:0]   s6_ec_free,
  input  logic                 s6_ec_valid,
  input  logic signed [15:0]   z4_i_a,
  input  logic signed [15:0]   z4_q_a,
  input  logic signed [15:0]   z4_i_free,
  input  logic signed [15:0]   z4_q_free,
  input  s12_t                 s6_on_i,

  input  logic [NUM_CH*32-1:0] sram_read_data,

  input  logic [NUM_CH-1:0]    cfg_mode,
  input  logic [NUM_CH*4-1:0]  cfg_kpt,
  input  logic [NUM_CH*4-1:0]  cfg_kit,
  input  logic [3:0]           cfg_kpc,
  input  logic [3:0]           cfg_kic,
  input  logic [11:0]          cfg_lock_err,
  input  logic [4:0]           cfg_lock_on,
  input  logic [4:0]           cfg_lock_off,
  input  logic signed [15:0]   cfg_f_start,
  input  logic signed [15:0]   cfg_f_step,
  input  logic [NUM_CH*16-1:0] cfg_f_vsb,
  input  logic [7:0]           cfg_km1,
  input  logic [3:0]           cfg_pm1,
  input  logic [9:0]           cfg_dm1,
  input  logic [10:0]          cfg_pilot_level
);

  s12_t              s0_i;
  s12_t              s0_q;
  logic [NUM_CH-1:0] s0_select;
  logic              s1_valid;
  logic [NUM_CH-1:0] s1_select;
  logic              s2_valid;
  logic              s2_stale;
  logic [NUM_CH-1:0] s2_select;
  logic [NUM_CH-1:0] s4_select;
  logic [NUM_CH-1:0] s5_select;
  logic              s5_strobe;
  logic              s5_ontime;
  logic [NUM_CH-1:0] s6_select;
  logic              s6_ontime;
  logic              s7_valid;
  logic              s7_stale;
  logic [NUM_CH-1:0] s7_select;
  logic              err_sticky;
  logic [15:0]       err_count;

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

  // the detector outputs of each copy, index 0 for copy a and 1 for copy b
  logic [1:0][15:0]            error;
  logic [1:0][11:0]            s6_ec;
  logic [1:0][15:0]            z4_i;
  logic [1:0][15:0]            z4_q;

  assign error[0] = error_a;
  assign error[1] = s6_error_valid ? error_a : error_free;
  assign s6_ec[0] = s6_ec_a;
  assign s6_ec[1] = s6_ec_valid ? s6_ec_a : s6_ec_free;
  assign z4_i[0]  = z4_i_a;
  assign z4_i[1]  = s6_ontime ? z4_i_a : z4_i_free;
  assign z4_q[0]  = z4_q_a;
  assign z4_q[1]  = s6_ontime ? z4_q_a : z4_q_free;

  timing_t [1:0]               s7_timing;
  carrier_t [1:0]              s7_carrier;
  acq_t [1:0]                  s7_acq;
  logic [1:0]                  track;
  logic [1:0]                  pilot_track;
  logic [1:0]                  pilot_set;
  logic [1:0]                  pilot_hold;
  logic [1:0]                  load_seed;
  logic [1:0]                  load_frequency;
  logic [1:0][19:0]            seed_cint;
  logic [1:0][15:0]            seed_cfreq;
  logic [1:0][NUM_CH-1:0]      sram_memory_enable;
  logic [1:0][NUM_CH-1:0]      sram_write_enable;
  logic [1:0][NUM_CH-1:0]      sram_read_enable;
  logic [1:0][NUM_CH*8-1:0]    sram_address;
  logic [1:0][NUM_CH*32-1:0]   sram_write_data;
  logic [1:0][NUM_CH*8-1:0]    stat_peak;
  logic [1:0]                  s7_held;
  logic [1:0][NUM_CH*32-1:0]   capture_word;

  for (genvar k = 0; k < 2; k++) begin : g_copy
    ctr_tloop #(
      .NUM_CH (NUM_CH)
    ) u_tloop (
      .clk            (clk),
      .rst_n          (rst_n),
      .s6_select      (s6_select),
      .rd_timing      (rd_timing),
      .error          (error[k]),
      .s6_error_valid (s6_error_valid),
      .cfg_kpt        (cfg_kpt),
      .cfg_kit        (cfg_kit),
      .s7_timing      (s7_timing[k])
    );

    ctr_cloop u_cloop (
      .clk            (clk),
      .rst_n          (rst_n),
      .rd_carrier     (rd_carrier),
      .s6_ec          (s6_ec[k]),
      .s6_ec_valid    (s6_ec_valid),
      .cfg_kpc        (cfg_kpc),
      .cfg_kic        (cfg_kic),
      .cfg_lock_err   (cfg_lock_err),
      .cfg_lock_on    (cfg_lock_on),
      .cfg_lock_off   (cfg_lock_off),
      .pilot_track    (pilot_track[k]),
      .pilot_set      (pilot_set[k]),
      .pilot_hold     (pilot_hold[k]),
      .track          (track[k]),
      .load_seed      (load_seed[k]),
      .load_frequency (load_frequency[k]),
      .seed_cint      (seed_cint[k]),
      .seed_cfreq     (seed_cfreq[k]),
      .s7_carrier     (s7_carrier[k])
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
      .z4_i               (z4_i[k]),
      .z4_q               (z4_q[k]),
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

  // every output that leaves the three units: the context writes, the SRAM ports, the peak status, and the hold flag
  // and the captured words that ctr_top gives the context store and the memory test's checks
  always_comb begin
    assert (s7_timing[0] == s7_timing[1]);
    assert (s7_carrier[0] == s7_carrier[1]);
    assert (s7_acq[0] == s7_acq[1]);
    assert (sram_memory_enable[0] == sram_memory_enable[1]);
    assert (sram_write_enable[0] == sram_write_enable[1]);
    assert (sram_read_enable[0] == sram_read_enable[1]);
    assert (sram_address[0] == sram_address[1]);
    assert (sram_write_data[0] == sram_write_data[1]);
    assert (stat_peak[0] == stat_peak[1]);
    assert (s7_held[0] == s7_held[1]);
    assert (capture_word[0] == capture_word[1]);
  end

endmodule
