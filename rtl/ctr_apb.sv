// register bank: APB3 slave, configuration transfer and status crossing
module ctr_apb #(
  parameter int NUM_CH     = 6,
  parameter int NUM_MACROS = 6,
  parameter int WIDTH      = 32
) (
  // pclk domain
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 scan_en,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // clk_dsp domain
  input  logic                 clk_dsp,
  input  logic                 drst_n,

  // active configuration, loaded at edge A
  output logic [NUM_CH-1:0]    cfg_mode,
  output logic [NUM_CH*20-1:0] cfg_tstep,
  output logic [NUM_CH*4-1:0]  cfg_kpt,
  output logic [NUM_CH*4-1:0]  cfg_kit,
  output logic [NUM_CH*16-1:0] cfg_f_vsb,
  output logic [3:0]           cfg_kpc,
  output logic [3:0]           cfg_kic,
  output logic signed [15:0]   cfg_f_start,
  output logic signed [15:0]   cfg_f_step,
  output logic [7:0]           cfg_km1,
  output logic [3:0]           cfg_pm1,
  output logic [9:0]           cfg_dm1,
  output logic [15:0]          cfg_corner,
  output logic [11:0]          cfg_lock_err,
  output logic [4:0]           cfg_lock_on,
  output logic [4:0]           cfg_lock_off,
  output logic [10:0]          cfg_pilot_level,

  // commands in the cycle that ends at edge A
  output logic                 apply_now,
  output logic [NUM_CH-1:0]    restart_now,
  output logic                 clear_err_now,
  output logic                 memory_test_now,
  input  logic [NUM_CH*3-1:0]  ctx_acq_state,

  // status into the crossing
  input  logic [NUM_CH-1:0]    stat_lock,
  input  logic [NUM_CH*3-1:0]  stat_state,
  input  logic [NUM_CH*8-1:0]  stat_peak,
  input  logic                 stat_err_sticky,
  input  logic [15:0]          stat_err_count,
  input  logic                 stat_mbist_busy,
  input  logic                 stat_mbist_done,
  input  logic                 stat_mbist_ignored,
  input  logic [NUM_MACROS*16-1:0] stat_mbist_result
);

  logic                 pending;
  logic                 take;
  logic                 take_apply;
  logic                 take_clear_err;
  logic                 take_memory_test;
  logic [NUM_CH-1:0]    mode;
  logic [NUM_CH-1:0]    restart;
  logic [NUM_CH*20-1:0] tstep;
  logic [NUM_CH*4-1:0]  kpt;
  logic [NUM_CH*4-1:0]  kit;
  logic [NUM_CH*16-1:0] f_vsb;
  logic [3:0]           kpc;
  logic [3:0]           kic;
  logic [15:0]          f_start;
  logic [15:0]          f_step;
  logic [7:0]           km1;
  logic [3:0]           pm1;
  logic [9:0]           dm1;
  logic [15:0]          corner;
  logic [11:0]          lock_err;
  logic [4:0]           lock_on;
  logic [4:0]           lock_off;
  logic [10:0]          pilot_level;
  logic [NUM_CH-1:0]    status_lock;
  logic [NUM_CH*3-1:0]  status_state;
  logic [NUM_CH*8-1:0]  status_peak;
  logic                 status_err_sticky;
  logic [15:0]          status_err_count;
  logic                 status_mbist_busy;
  logic                 status_mbist_done;
  logic                 status_mbist_ignored;
  logic                 status_load;
  logic [NUM_MACROS*16-1:0] status_mbist_result;

  ctr_apb_regs #(
    .NUM_CH     (NUM_CH),
    .NUM_MACROS (NUM_MACROS),
    .WIDTH      (WIDTH)
  ) u_regs (
    .pclk              (pclk),
    .prst_n            (prst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .pending           (pending),
    .take              (take),
    .take_apply        (take_apply),
    .take_clear_err    (take_clear_err),
    .take_memory_test  (take_memory_test),
    .mode              (mode),
    .restart           (restart),
    .tstep             (tstep),
    .kpt               (kpt),
    .kit               (kit),
    .f_vsb             (f_vsb),
    .kpc               (kpc),
    .kic               (kic),
    .f_start           (f_start),
    .f_step            (f_step),
    .km1               (km1),
    .pm1               (pm1),
    .dm1               (dm1),
    .corner            (corner),
    .lock_err          (lock_err),
    .lock_on           (lock_on),
    .lock_off          (lock_off),
    .pilot_level       (pilot_level),
    .status_lock       (status_lock),
    .status_state      (status_state),
    .status_peak       (status_peak),
    .status_err_sticky (status_err_sticky),
    .status_err_count  (status_err_count),
    .status_mbist_busy (status_mbist_busy),
    .status_mbist_done (status_mbist_done),
    .status_mbist_ignored (status_mbist_ignored),
    .status_mbist_result (status_mbist_result),
    .status_load       (status_load)
  );

  ctr_config_cdc #(
    .NUM_CH (NUM_CH)
  ) u_config (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .scan_en        (scan_en),
    .take           (take),
    .take_apply     (take_apply),
    .take_clear_err (take_clear_err),
    .take_memory_test (take_memory_test),
    .pending        (pending),
    .mode           (mode),
    .restart        (restart),
    .tstep          (tstep),
    .kpt            (kpt),
    .kit            (kit),
    .f_vsb          (f_vsb),
    .kpc            (kpc),
    .kic            (kic),
    .f_start        (f_start),
    .f_step         (f_step),
    .km1            (km1),
    .pm1            (pm1),
    .dm1            (dm1),
    .corner         (corner),
    .lock_err       (lock_err),
    .lock_on        (lock_on),
    .lock_off       (lock_off),
    .pilot_level    (pilot_level),
    .clk_dsp        (clk_dsp),
    .drst_n         (drst_n),
    .cfg_mode       (cfg_mode),
    .cfg_tstep      (cfg_tstep),
    .cfg_kpt        (cfg_kpt),
    .cfg_kit        (cfg_kit),
    .cfg_f_vsb      (cfg_f_vsb),
    .cfg_kpc        (cfg_kpc),
    .cfg_kic        (cfg_kic),
    .cfg_f_start    (cfg_f_start),
    .cfg_f_step     (cfg_f_step),
    .cfg_km1        (cfg_km1),
    .cfg_pm1        (cfg_pm1),
    .cfg_dm1        (cfg_dm1),
    .cfg_corner     (cfg_corner),
    .cfg_lock_err   (cfg_lock_err),
    .cfg_lock_on    (cfg_lock_on),
    .cfg_lock_off   (cfg_lock_off),
    .cfg_pilot_level (cfg_pilot_level),
    .apply_now      (apply_now),
    .restart_now    (restart_now),
    .clear_err_now  (clear_err_now),
    .memory_test_now (memory_test_now),
    .ctx_acq_state  (ctx_acq_state)
  );

  ctr_status_cdc #(
    .NUM_CH     (NUM_CH),
    .NUM_MACROS (NUM_MACROS)
  ) u_status (
    .clk_dsp           (clk_dsp),
    .drst_n            (drst_n),
    .scan_en           (scan_en),
    .stat_lock         (stat_lock),
    .stat_state        (stat_state),
    .stat_peak         (stat_peak),
    .stat_err_sticky   (stat_err_sticky),
    .stat_err_count    (stat_err_count),
    .stat_mbist_busy   (stat_mbist_busy),
    .stat_mbist_done   (stat_mbist_done),
    .stat_mbist_ignored (stat_mbist_ignored),
    .stat_mbist_result (stat_mbist_result),
    .pclk              (pclk),
    .prst_n            (prst_n),
    .status_lock       (status_lock),
    .status_state      (status_state),
    .status_peak       (status_peak),
    .status_err_sticky (status_err_sticky),
    .status_err_count  (status_err_count),
    .status_mbist_busy (status_mbist_busy),
    .status_mbist_done (status_mbist_done),
    .status_mbist_ignored (status_mbist_ignored),
    .status_mbist_result (status_mbist_result),
    .status_load       (status_load)
  );

endmodule
