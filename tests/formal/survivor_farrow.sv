// first miter of survivor 4: the units of ctr_top from u_farrow to the detectors twice, copy a with rtl/ctr_farrow.sv
// and copy b with the mutant (module ctr_farrow_mutant, s1_a1_q never reset), behind one ctr_in, one clock and one
// reset; every other input of the units is free in every step and the same for both copies
module survivor_farrow
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [2:0]         in_tag,
  input  logic               in_valid,
  input  logic [NUM_CH-1:0]  restart_now,
  input  logic               clear_err_now,

  // outputs of the shared units: timing NCO, context reads, carrier NCO table
  input  logic               s1_strobe,
  input  logic               s1_ontime,
  input  logic [15:0]        s1_mu,
  input  s12_t [3:1]         ra_win_i,
  input  s12_t [3:1]         ra_win_q,
  input  s12_t               s3_sin,
  input  s12_t               s3_cos,
  input  s12_t               rc_g_on_i,
  input  s12_t               rc_g_on_q,
  input  gardner_t           rd_gardner,
  input  logic [NUM_CH-1:0]  cfg_mode,
  input  logic [15:0]        cfg_corner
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

  // outputs of each copy, index 0 for copy a and 1 for copy b
  s12_t [1:0]              s1_win_i;
  s12_t [1:0]              s1_win_q;
  s12_t [1:0]              s3_y_i;
  s12_t [1:0]              s3_y_q;
  s12_t [1:0]              s5_z_i;
  s12_t [1:0]              s5_z_q;
  s12_t [1:0]              out_i;
  s12_t [1:0]              out_q;
  logic [1:0][2:0]         out_tag;
  logic [1:0]              out_valid;
  logic [1:0]              out_sym;
  logic [1:0][15:0]        error;
  logic [1:0]              s6_error_valid;
  s12_t [1:0]              s6_on_i;
  gardner_t [1:0]          s7_gardner;
  logic [1:0][22:0]        square_i;
  logic [1:0][22:0]        square_q;
  logic [1:0][11:0]        s6_ec;
  logic [1:0]              s6_ec_valid;
  logic [1:0][15:0]        z4_i;
  logic [1:0][15:0]        z4_q;

  ctr_farrow u_farrow_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .s0_i     (s0_i),
    .s0_q     (s0_q),
    .ra_win_i (ra_win_i),
    .ra_win_q (ra_win_q),
    .s1_mu    (s1_mu),
    .s1_win_i (s1_win_i[0]),
    .s1_win_q (s1_win_q[0]),
    .s3_y_i   (s3_y_i[0]),
    .s3_y_q   (s3_y_q[0])
  );

  ctr_farrow_mutant u_farrow_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .s0_i     (s0_i),
    .s0_q     (s0_q),
    .ra_win_i (ra_win_i),
    .ra_win_q (ra_win_q),
    .s1_mu    (s1_mu),
    .s1_win_i (s1_win_i[1]),
    .s1_win_q (s1_win_q[1]),
    .s3_y_i   (s3_y_i[1]),
    .s3_y_q   (s3_y_q[1])
  );

  for (genvar k = 0; k < 2; k++) begin : g_copy
    ctr_derot u_derot (
      .clk    (clk),
      .rst_n  (rst_n),
      .s3_y_i (s3_y_i[k]),
      .s3_y_q (s3_y_q[k]),
      .s3_sin (s3_sin),
      .s3_cos (s3_cos),
      .s5_z_i (s5_z_i[k]),
      .s5_z_q (s5_z_q[k])
    );

    ctr_out #(
      .NUM_CH (NUM_CH)
    ) u_out (
      .clk       (clk),
      .rst_n     (rst_n),
      .s5_select (s5_select),
      .s5_strobe (s5_strobe),
      .s5_ontime (s5_ontime),
      .s5_z_i    (s5_z_i[k]),
      .s5_z_q    (s5_z_q[k]),
      .out_i     (out_i[k]),
      .out_q     (out_q[k]),
      .out_tag   (out_tag[k]),
      .out_valid (out_valid[k]),
      .out_sym   (out_sym[k])
    );

    ctr_ted #(
      .NUM_CH (NUM_CH)
    ) u_ted (
      .clk            (clk),
      .rst_n          (rst_n),
      .s5_select      (s5_select),
      .s5_strobe      (s5_strobe),
      .s5_ontime      (s5_ontime),
      .s5_z_i         (s5_z_i[k]),
      .s5_z_q         (s5_z_q[k]),
      .cfg_mode       (cfg_mode),
      .rc_g_on_i      (rc_g_on_i),
      .rc_g_on_q      (rc_g_on_q),
      .rd_gardner     (rd_gardner),
      .error          (error[k]),
      .s6_error_valid (s6_error_valid[k]),
      .s6_on_i        (s6_on_i[k]),
      .s7_gardner     (s7_gardner[k])
    );

    ctr_cpd #(
      .NUM_CH (NUM_CH)
    ) u_cpd (
      .clk         (clk),
      .rst_n       (rst_n),
      .s5_select   (s5_select),
      .s5_ontime   (s5_ontime),
      .s5_z_i      (s5_z_i[k]),
      .s5_z_q      (s5_z_q[k]),
      .cfg_mode    (cfg_mode),
      .cfg_corner  (cfg_corner),
      .square_i    (square_i[k]),
      .square_q    (square_q[k]),
      .s6_ec       (s6_ec[k]),
      .s6_ec_valid (s6_ec_valid[k])
    );

    ctr_fd4 u_fd4 (
      .clk      (clk),
      .rst_n    (rst_n),
      .s5_z_i   (s5_z_i[k]),
      .s5_z_q   (s5_z_q[k]),
      .square_i (square_i[k]),
      .square_q (square_q[k]),
      .z4_i     (z4_i[k]),
      .z4_q     (z4_q[k])
    );
  end

  // every output that leaves these units: the out ports, the context writes of the window and the Gardner state,
  // and the inputs of the timing loop, the carrier loop and the acquisition, each of which may differ only while
  // its qualifier is 0
  always_comb begin
    assert (out_i[0] == out_i[1]);
    assert (out_q[0] == out_q[1]);
    assert (out_tag[0] == out_tag[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (out_sym[0] == out_sym[1]);
    assert (s1_win_i[0] == s1_win_i[1]);
    assert (s1_win_q[0] == s1_win_q[1]);
    assert (s7_gardner[0] == s7_gardner[1]);
    assert (s6_on_i[0] == s6_on_i[1]);
    assert (s6_error_valid[0] == s6_error_valid[1]);
    assert (!s6_error_valid[0] || error[0] == error[1]);
    assert (s6_ec_valid[0] == s6_ec_valid[1]);
    assert (!s6_ec_valid[0] || s6_ec[0] == s6_ec[1]);
    assert (!s6_ontime || (z4_i[0] == z4_i[1] && z4_q[0] == z4_q[1]));
  end

endmodule
