// Scan flush of the stitched netlist: a marker and 0011 pattern must leave each chain after its length in shifts.
`timescale 1ns / 1ps

module ctr_scan_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 20.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int TAIL_SHIFTS = 24;

  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0] out_tag;
  logic out_valid;
  logic out_sym;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  int longest;
  int shifts;
  int errors [CHAINS];
  int failed;

  // bit k of the stream shifted into every chain: the marker, then 0011 repeated
  function automatic logic pattern(int k);
    if (k < MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - k];
    return (k - MARKER_BITS) % 4 >= 2;
  endfunction

  function automatic bit read_lengths(string path);
    int file;
    int count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open the chain lengths %s", path);
      return 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d", lengths[chain]);
      if (count != 1 || lengths[chain] < 1) begin
        $display("SCAN FAIL %s: no length for chain %0d", path, chain);
        $fclose(file);
        return 0;
      end
    end
    $fclose(file);
    return 1;
  endfunction

  // both clocks at 20 ns, rising together
  always #(PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  initial begin
    string path;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL no +lengths=FILE given");
      $fatal(1, "ctr_scan_tb: no chain lengths");
    end
    if (!read_lengths(path))
      $fatal(1, "ctr_scan_tb: no chain lengths");
    longest = 0;
    foreach (lengths[chain])
      if (lengths[chain] > longest)
        longest = lengths[chain];
    shifts = longest + MARKER_BITS + TAIL_SHIFTS;

    // bit k is driven before rising edge k + 1, so after edge k the last flop of a chain of length L holds bit k - L
    scan_in = {CHAINS{pattern(0)}};
    for (int k = 1; k <= shifts; k++) begin
      @(negedge clk_dsp);
      for (int chain = 0; chain < CHAINS; chain++)
        if (k >= lengths[chain] && scan_out[chain] !== pattern(k - lengths[chain])) begin
          if (errors[chain] < 4)
            $display("chain %0d: shift %0d: scan_out %b, expected bit %0d of the stream, %b", chain, k,
                     scan_out[chain], k - lengths[chain], pattern(k - lengths[chain]));
          errors[chain]++;
        end
      scan_in = {CHAINS{pattern(k)}};
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d shifts compared, %0d mismatches", chain, lengths[chain],
               shifts - lengths[chain] + 1, errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, PERIOD_NS);
      $finish(0);
    end
    $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $fatal(1, "ctr_scan_tb: scan flush failed");
  end

endmodule
