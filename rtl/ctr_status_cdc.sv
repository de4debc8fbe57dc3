// status crossing from clk_dsp into the pclk copy read by the status registers
module ctr_status_cdc #(
  parameter int NUM_CH     = 6,
  parameter int NUM_MACROS = 6
) (
  // clk_dsp domain
  input  logic                  clk_dsp,
  input  logic                  drst_n,
  input  logic                  scan_en,
  input  logic [NUM_CH-1:0]     stat_lock,
  input  logic [NUM_CH*3-1:0]   stat_state,
  input  logic [NUM_CH*8-1:0]   stat_peak,
  input  logic                  stat_err_sticky,
  input  logic [15:0]           stat_err_count,
  input  logic                  stat_mbist_busy,
  input  logic                  stat_mbist_done,
  input  logic                  stat_mbist_ignored,
  input  logic [NUM_MACROS*16-1:0] stat_mbist_result,

  // pclk domain
  input  logic                  pclk,
  input  logic                  prst_n,
  output logic [NUM_CH-1:0]     status_lock,
  output logic [NUM_CH*3-1:0]   status_state,
  output logic [NUM_CH*8-1:0]   status_peak,
  output logic                  status_err_sticky,
  output logic [15:0]           status_err_count,
  output logic                  status_mbist_busy,
  output logic                  status_mbist_done,
  output logic                  status_mbist_ignored,
  output logic [NUM_MACROS*16-1:0] status_mbist_result,
  // the copy loads at the next edge, and a new snapshot is requested
  output logic                  status_load
);

  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  snapshot;
  logic                  copy;
  logic                  snapshot_clk;
  logic                  copy_clk;

  // holding register, stable from the acknowledge until the next request
  logic [NUM_CH-1:0]     hold_lock;
  logic [NUM_CH*3-1:0]   hold_state;
  logic [NUM_CH*8-1:0]   hold_peak;
  logic                  hold_err_sticky;
  logic [15:0]           hold_err_count;
  logic                  hold_mbist_busy;
  logic                  hold_mbist_done;
  logic                  hold_mbist_ignored;
  logic [NUM_MACROS*16-1:0] hold_mbist_result;

  // request from pclk
  ctr_sync u_request_sync (
    .clk   (clk_dsp),
    .rst_n (drst_n),
    .d     (request),
    .q     (request_sync)
  );

  // snapshot in clk_dsp and acknowledge
  assign snapshot = request_sync != acknowledge;

  // the holding register's clock runs only at a snapshot, and in reset as the free clock did, so that a
  // simulation that starts in reset loads the reset values
  ctr_clock_gate u_snapshot_gate (
    .clk         (clk_dsp),
    .enable      (snapshot || !drst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge drst_n) begin
    if (!drst_n) begin
      acknowledge     <= 1'b0;
      hold_lock       <= '0;
      hold_state      <= '0;
      hold_peak       <= '0;
      hold_err_sticky <= 1'b0;
      hold_err_count  <= '0;
      hold_mbist_busy <= 1'b0;
      hold_mbist_done <= 1'b0;
      hold_mbist_ignored <= 1'b0;
      hold_mbist_result <= '0;
    end else if (snapshot) begin
      acknowledge     <= request_sync;
      hold_lock       <= stat_lock;
      hold_state      <= stat_state;
      hold_peak       <= stat_peak;
      hold_err_sticky <= stat_err_sticky;
      hold_err_count  <= stat_err_count;
      hold_mbist_busy <= stat_mbist_busy;
      hold_mbist_done <= stat_mbist_done;
      hold_mbist_ignored <= stat_mbist_ignored;
      hold_mbist_result <= stat_mbist_result;
    end
  end

  ctr_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // copy in pclk once the acknowledge is back, then request again
  assign copy        = acknowledge_sync == request;
  assign status_load = copy;

  // the copy's clock runs only when the copy is taken, and in reset
  ctr_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (copy || !prst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge prst_n) begin
    if (!prst_n) begin
      request           <= 1'b0;
      status_lock       <= '0;
      status_state      <= '0;
      status_peak       <= '0;
      status_err_sticky <= 1'b0;
      status_err_count  <= '0;
      status_mbist_busy <= 1'b0;
      status_mbist_done <= 1'b0;
      status_mbist_ignored <= 1'b0;
      status_mbist_result <= '0;
    end else if (copy) begin
      request           <= !request;
      status_lock       <= hold_lock;
      status_state      <= hold_state;
      status_peak       <= hold_peak;
      status_err_sticky <= hold_err_sticky;
      status_err_count  <= hold_err_count;
      status_mbist_busy <= hold_mbist_busy;
      status_mbist_done <= hold_mbist_done;
      status_mbist_ignored <= hold_mbist_ignored;
      status_mbist_result <= hold_mbist_result;
    end
  end

endmodule
