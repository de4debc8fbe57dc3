// Four-state reset check of ctr_top in mode func: from an all-X start, no control output is unknown once rst_n acts.
`timescale 1ns / 1ps

module ctr_xcheck_tb;

  localparam real DSP_PERIOD_NS = 7.04;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_FIRST_EDGE_NS = 10.0;
  localparam real UNKNOWN_START_NS = 30.0;
  localparam real RESET_LOW_NS = 100.0;
  localparam real RESET_ACTS_NS = 0.5;
  localparam int RUN_DSP_CYCLES = 200;
  localparam int REPORTED = 4;

  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0] out_tag;
  logic out_valid;
  logic out_sym;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  ctr_top dut (
    .clk_dsp(clk_dsp),
    .rst_n(rst_n),
    .in_i(12'd0),
    .in_q(12'd0),
    .in_tag(3'd0),
    .in_valid(1'b0),
    .out_i(out_i),
    .out_q(out_q),
    .out_tag(out_tag),
    .out_valid(out_valid),
    .out_sym(out_sym),
    .pclk(pclk),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  logic reset_acted = 1'b0;
  logic released = 1'b0;
  int errors = 0;
  int dsp_checks = 0;
  int pclk_checks = 0;
  logic unknown_start;

  task automatic fail(string message);
    if (errors < REPORTED)
      $display("%0.2f ns: %s", $realtime, message);
    errors++;
  endtask

  // clocks of mode func, running from the start
  initial begin
    #(DSP_PERIOD_NS / 2.0);
    forever #(DSP_PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #(PCLK_FIRST_EDGE_NS - PCLK_PERIOD_NS / 2.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // clk_dsp outputs, judged between edges; rst_n acts asynchronously, so judging starts as it falls
  always @(negedge clk_dsp)
    if (reset_acted) begin
      dsp_checks++;
      if ($isunknown({out_valid, out_sym, out_tag}))
        fail($sformatf("out_valid %b, out_sym %b, out_tag %b", out_valid, out_sym, out_tag));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %b", scan_out));
      if (out_valid === 1'b0 && {out_i, out_q, out_tag, out_sym} !== '0)
        fail($sformatf("out_valid 0 with out_i %h, out_q %h, out_tag %b, out_sym %b", out_i, out_q, out_tag,
                       out_sym));
    end

  // pclk outputs
  always @(negedge pclk)
    if (reset_acted) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      if (!released && apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b in reset", apb_pready));
    end

  initial begin
    #(UNKNOWN_START_NS);
    unknown_start = $isunknown({out_valid, apb_pready, scan_out});
    if (!unknown_start)
      $display("the outputs were known before reset, so the start was not unknown");
    rst_n = 1'b0;
    #(RESET_ACTS_NS);
    reset_acted = 1'b1;
    #(RESET_LOW_NS);
    @(negedge clk_dsp);
    rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_DSP_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);

    $display("%0d clk_dsp and %0d pclk cycles judged, %0d unknown or non-zero outputs", dsp_checks, pclk_checks,
             errors);
    if (errors == 0 && unknown_start && dsp_checks > 0 && pclk_checks > 0) begin
      $display("XCHECK PASS");
      $finish(0);
    end
    $display("XCHECK FAIL");
    $fatal(1, "ctr_xcheck_tb: unknown control output after reset");
  end

endmodule
