// proof harness of the memory derivative's slot schedule: ctr_in, ctr_acq and ctr_sram_pairs wired as ctr_top
// wires them, every other input free; reset is low in the first cycle and free after it. The proof is of the function
// with no memory test running: the memory test's hold and capture loads at ctr_acq, and its run and command at
// ctr_sram_pairs, are tied to 0, the values that ctr_mbist_seq and ctr_mbist_check give while no test runs
module pair_schedule
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_free,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic signed [11:0]   in_i,
  input  logic signed [11:0]   in_q,
  input  logic [2:0]           in_tag,
  input  logic                 in_valid,

  input  logic [NUM_CH-1:0]    restart_now,
  input  logic                 clear_err_now,
  input  logic                 s1_strobe,
  input  logic                 s1_ontime,

  // the context read: any acquisition state in any sample
  input  acq_t                 rd_acq,
  input  logic signed [15:0]   z4_i,
  input  logic signed [15:0]   z4_q,
  input  s12_t                 s6_on_i,

  input  logic [NUM_CH-1:0]    cfg_mode,
  input  logic signed [15:0]   cfg_f_start,
  input  logic signed [15:0]   cfg_f_step,
  input  logic [NUM_CH*16-1:0] cfg_f_vsb,
  input  logic [7:0]           cfg_km1,
  input  logic [3:0]           cfg_pm1,
  input  logic [9:0]           cfg_dm1,
  input  logic [10:0]          cfg_pilot_level
);

  logic                 started = 1'b0;
  logic                 rst_n;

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

  logic                 track;
  logic                 pilot_track;
  logic                 pilot_set;
  logic                 pilot_hold;
  logic                 load_seed;
  logic                 load_frequency;
  logic signed [19:0]   seed_cint;
  logic signed [15:0]   seed_cfreq;
  acq_t                 s7_acq;
  logic                 s7_held;
  logic [NUM_CH*8-1:0]  stat_peak;

  logic [NUM_CH-1:0]    sram_memory_enable;
  logic [NUM_CH-1:0]    sram_write_enable;
  logic [NUM_CH-1:0]    sram_read_enable;
  logic [NUM_CH*8-1:0]  sram_address;
  logic [NUM_CH*32-1:0] sram_write_data;
  logic [NUM_CH*32-1:0] sram_read_data;
  logic [NUM_CH*32-1:0] capture_word;

  // the reset of the clk_dsp units (drst_n in ctr_top): low in the first cycle, then any sequence, which covers the
  // reset synchronizer's output and a reset at any cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && rst_free;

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

  // the property that no macro sees both channels' memory enables is ctr_sram_pair's own assertion; the macro
  // model checks its pins for write-through
  ctr_sram_pairs #(
    .NUM_CH (NUM_CH)
  ) u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .memory_enable (sram_memory_enable),
    .write_enable  (sram_write_enable),
    .read_enable   (sram_read_enable),
    .address       (sram_address),
    .write_data    (sram_write_data),
    .read_data     (sram_read_data),
    .test_run      (1'b0),
    .test_command  ('0)
  );

endmodule
