// probe bench of survivor 23 at the ports of ctr_top (tests/formal/survivor_scan_probe.sh builds it twice, on the RTL
// and on the mutant): SWEEP_SIZE +sweep_size (default 0x2, KM1 = 2), SWEEP_STEP 0x100 and an APPLY, then one sample a
// clk_dsp cycle in slot order with data from a 16-bit LFSR seeded by +seed (default 0xACE1), and scan_en at 1 from
// cycle +scan_from to cycle +scan_to - 1 (test_mode 0); with +restart_round=N, round N of the reads is followed by a
// MODE write that sets every restart bit and an APPLY; prints every interpolant on the out ports and 300 rounds of
// ACQ and PEAK[c] reads. Inputs change at falling edges.
`timescale 1ns/1ps
module survivor_scan_probe;
  logic        clk_dsp = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [2:0]  in_tag = '0;
  logic        in_valid = 1'b0;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  out_tag;
  logic        out_valid;
  logic        out_sym;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_out;
  logic        go = 1'b0;
  logic [15:0] lfsr = 16'hACE1;
  int          cycle = 0;
  int          scan_from;
  int          scan_to;
  int          sweep_size;
  int          seed;
  int          restart_round;

  ctr_top dut (
    .clk_dsp, .rst_n, .in_i, .in_q, .in_tag, .in_valid, .out_i, .out_q, .out_tag, .out_valid, .out_sym, .pclk,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .test_mode (1'b0), .scan_in (9'd0), .scan_out
  );

  always #4 clk_dsp = !clk_dsp;
  always #10 pclk = !pclk;

  // one APB3 transfer with its setup and access phase; a read prints its address and data
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (!write) begin
      $display("apb %h %h", address, apb_prdata);
    end
  endtask

  always @(negedge clk_dsp) begin
    cycle    <= cycle + 1;
    lfsr     <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    in_valid <= rst_n && go;
    in_tag   <= 3'(cycle % 6);
    in_i     <= lfsr[11:0];
    in_q     <= lfsr[15:4];
    scan_en  <= cycle >= scan_from && cycle < scan_to;
    if (out_valid) begin
      $display("out %0d %h %h %h %b", cycle, out_i, out_q, out_tag, out_sym);
    end
  end

  initial begin
    if (!$value$plusargs("scan_from=%d", scan_from)) begin
      scan_from = -1;
    end
    if (!$value$plusargs("scan_to=%d", scan_to)) begin
      scan_to = -1;
    end
    if (!$value$plusargs("sweep_size=%h", sweep_size)) begin
      sweep_size = 32'h0000_0002;
    end
    if ($value$plusargs("seed=%h", seed)) begin
      lfsr = 16'(seed);
    end
    if (!$value$plusargs("restart_round=%d", restart_round)) begin
      restart_round = -1;
    end
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb(1'b1, 12'h01C, 32'(sweep_size));
    apb(1'b1, 12'h018, 32'h0000_0100);
    apb(1'b1, 12'h000, 32'h0000_0001);
    repeat (4) @(posedge pclk);
    go = 1'b1;
    for (int round = 0; round < 300; round++) begin
      apb(1'b0, 12'h088, '0);
      for (int c = 0; c < 6; c++) begin
        apb(1'b0, 12'h0C0 + 12'(4 * c), '0);
      end
      if (round == restart_round) begin
        apb(1'b1, 12'h008, 32'h0000_3F00);
        apb(1'b1, 12'h000, 32'h0000_0001);
      end
    end
    $finish;
  end

endmodule
