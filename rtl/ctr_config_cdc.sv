// configuration transfer from pclk into the active configuration in clk_dsp
module ctr_config_cdc #(
  parameter int NUM_CH = 6
) (
  // pclk domain
  input  logic                        pclk,
  input  logic                        prst_n,
  input  logic                        scan_en,
  input  logic                        take,
  input  logic                        take_apply,
  input  logic                        take_clear_err,
  input  logic                        take_memory_test,
  output logic                        pending,
  input  logic [NUM_CH-1:0]           mode,
  input  logic [NUM_CH-1:0]           restart,
  input  logic [NUM_CH*20-1:0]        tstep,
  input  logic [NUM_CH*4-1:0]         kpt,
  input  logic [NUM_CH*4-1:0]         kit,
  input  logic [NUM_CH*16-1:0]        f_vsb,
  input  logic [3:0]                  kpc,
  input  logic [3:0]                  kic,
  input  logic [15:0]                 f_start,
  input  logic [15:0]                 f_step,
  input  logic [7:0]                  km1,
  input  logic [3:0]                  pm1,
  input  logic [9:0]                  dm1,
  input  logic [15:0]                 corner,
  input  logic [11:0]                 lock_err,
  input  logic [4:0]                  lock_on,
  input  logic [4:0]                  lock_off,
  input  logic [10:0]                 pilot_level,

  // clk_dsp domain
  input  logic                        clk_dsp,
  input  logic                        drst_n,
  output logic [NUM_CH-1:0]           cfg_mode,
  output logic [NUM_CH*20-1:0]        cfg_tstep,
  output logic [NUM_CH*4-1:0]         cfg_kpt,
  output logic [NUM_CH*4-1:0]         cfg_kit,
  output logic [NUM_CH*16-1:0]        cfg_f_vsb,
  output logic [3:0]                  cfg_kpc,
  output logic [3:0]                  cfg_kic,
  output logic signed [15:0]          cfg_f_start,
  output logic signed [15:0]          cfg_f_step,
  output logic [7:0]                  cfg_km1,
  output logic [3:0]                  cfg_pm1,
  output logic [9:0]                  cfg_dm1,
  output logic [15:0]                 cfg_corner,
  output logic [11:0]                 cfg_lock_err,
  output logic [4:0]                  cfg_lock_on,
  output logic [4:0]                  cfg_lock_off,
  output logic [10:0]                 cfg_pilot_level,
  output logic                        apply_now,
  output logic [NUM_CH-1:0]           restart_now,
  output logic                        clear_err_now,
  output logic                        memory_test_now,
  input  logic [NUM_CH*3-1:0]         ctx_acq_state
);

  localparam logic [19:0] TSTEP_RESET = 20'h1_0000;
  localparam logic [10:0] VLOCK_RESET = 11'h7FF;

  logic                 request;
  logic                 request_sync;
  logic                 acknowledge;
  logic                 acknowledge_sync;
  logic                 transfer_now;
  logic [NUM_CH-1:0]    acquiring;
  logic                 take_clk;
  logic                 apply_clk;

  // holding register, stable while the transfer is pending
  logic                 hold_apply;
  logic                 hold_clear_err;
  logic                 hold_memory_test;
  logic [NUM_CH-1:0]    hold_mode;
  logic [NUM_CH-1:0]    hold_restart;
  logic [NUM_CH*20-1:0] hold_tstep;
  logic [NUM_CH*4-1:0]  hold_kpt;
  logic [NUM_CH*4-1:0]  hold_kit;
  logic [NUM_CH*16-1:0] hold_f_vsb;
  logic [3:0]           hold_kpc;
  logic [3:0]           hold_kic;
  logic [15:0]          hold_f_start;
  logic [15:0]          hold_f_step;
  logic [7:0]           hold_km1;
  logic [3:0]           hold_pm1;
  logic [9:0]           hold_dm1;
  logic [15:0]          hold_corner;
  logic [11:0]          hold_lock_err;
  logic [4:0]           hold_lock_on;
  logic [4:0]           hold_lock_off;
  logic [10:0]          hold_pilot_level;

  // request and holding register, pclk; their clock runs only on a transfer command, and in reset as the free
  // clock did, so that a simulation that starts in reset loads the reset values
  ctr_clock_gate u_take_gate (
    .clk         (pclk),
    .enable      (take || !prst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge prst_n) begin
    if (!prst_n) begin
      request        <= 1'b0;
      hold_apply     <= 1'b0;
      hold_clear_err <= 1'b0;
      hold_memory_test <= 1'b0;
      hold_mode      <= '0;
      hold_restart   <= '0;
      hold_tstep     <= {NUM_CH{TSTEP_RESET}};
      hold_kpt       <= '0;
      hold_kit       <= '0;
      hold_f_vsb     <= '0;
      hold_kpc       <= '0;
      hold_kic       <= '0;
      hold_f_start   <= '0;
      hold_f_step    <= '0;
      hold_km1       <= '0;
      hold_pm1       <= '0;
      hold_dm1       <= '0;
      hold_corner    <= '0;
      hold_lock_err  <= '0;
      hold_lock_on   <= '0;
      hold_lock_off  <= '0;
      hold_pilot_level <= '0;
    end else if (take) begin
      request        <= !request;
      hold_apply     <= take_apply;
      hold_clear_err <= take_clear_err;
      hold_memory_test <= take_memory_test;
      hold_mode      <= mode;
      hold_restart   <= restart;
      hold_tstep     <= tstep;
      hold_kpt       <= kpt;
      hold_kit       <= kit;
      hold_f_vsb     <= f_vsb;
      hold_kpc       <= kpc;
      hold_kic       <= kic;
      hold_f_start   <= f_start;
      hold_f_step    <= f_step;
      hold_km1       <= km1;
      hold_pm1       <= pm1;
      hold_dm1       <= dm1;
      hold_corner    <= corner;
      hold_lock_err  <= lock_err;
      hold_lock_on   <= lock_on;
      hold_lock_off  <= lock_off;
      hold_pilot_level <= pilot_level;
    end
  end

  ctr_sync u_request_sync (
    .clk   (clk_dsp),
    .rst_n (drst_n),
    .d     (request),
    .q     (request_sync)
  );

  // edge A: the request has passed the synchronizer and is not yet acknowledged
  always_ff @(posedge clk_dsp or negedge drst_n) begin
    if (!drst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign transfer_now  = request_sync != acknowledge;
  assign apply_now     = transfer_now && hold_apply;
  assign clear_err_now = transfer_now && hold_clear_err;
  assign memory_test_now = transfer_now && hold_memory_test;

  // restart rule: every state but TRACK and VSB is still acquiring
  for (genvar c = 0; c < NUM_CH; c++) begin : g_restart
    assign acquiring[c]   = ctx_acq_state[3*c+:3] != ctr_pkg::ACQ_TRACK && ctx_acq_state[3*c+:3] != ctr_pkg::ACQ_VSB;
    assign restart_now[c] = apply_now && (hold_mode[c] != cfg_mode[c] || hold_restart[c] || acquiring[c]);
  end

  // active configuration; its clock runs only at an APPLY transfer, and in reset
  ctr_clock_gate u_apply_gate (
    .clk         (clk_dsp),
    .enable      (apply_now || !drst_n),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge drst_n) begin
    if (!drst_n) begin
      cfg_mode     <= '0;
      cfg_tstep    <= {NUM_CH{TSTEP_RESET}};
      cfg_kpt      <= '0;
      cfg_kit      <= '0;
      cfg_f_vsb    <= '0;
      cfg_kpc      <= '0;
      cfg_kic      <= '0;
      cfg_f_start  <= '0;
      cfg_f_step   <= '0;
      cfg_km1      <= '0;
      cfg_pm1      <= '0;
      cfg_dm1      <= '0;
      cfg_corner   <= '0;
      cfg_lock_err <= '0;
      cfg_lock_on  <= '0;
      cfg_lock_off <= '0;
      cfg_pilot_level <= VLOCK_RESET;
    end else if (apply_now) begin
      cfg_mode     <= hold_mode;
      cfg_tstep    <= hold_tstep;
      cfg_kpt      <= hold_kpt;
      cfg_kit      <= hold_kit;
      cfg_f_vsb    <= hold_f_vsb;
      cfg_kpc      <= hold_kpc;
      cfg_kic      <= hold_kic;
      cfg_f_start  <= hold_f_start;
      cfg_f_step   <= hold_f_step;
      cfg_km1      <= hold_km1;
      cfg_pm1      <= hold_pm1;
      cfg_dm1      <= hold_dm1;
      cfg_corner   <= hold_corner;
      cfg_lock_err <= hold_lock_err;
      cfg_lock_on  <= hold_lock_on;
      cfg_lock_off <= hold_lock_off;
      cfg_pilot_level <= hold_pilot_level;
    end
  end

  // acknowledge back into pclk
  ctr_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign pending = request != acknowledge_sync;

endmodule
