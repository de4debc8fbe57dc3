// memory test check of one SRAM macro: compares each test read's captured word with the expected word and keeps
// the first failure
module ctr_mbist_check
  import ctr_pkg::*;
#(
  parameter int WIDTH    = 32,
  // the low COMPARED bits of the word are compared; a macro half that no channel uses has no capture register
  parameter int COMPARED = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             start,
  // the check reads a read's enables, address and expected bits, not the port enable or the mask
  /* verilator lint_off UNUSEDSIGNAL */
  input  mbist_command_t   command,
  /* verilator lint_on UNUSEDSIGNAL */

  // load the capture registers of this macro at the next edge: the macro has read at this one
  output logic             capture_load,
  input  logic [WIDTH-1:0] word,

  // [7:0] first failing address, [13:8] lowest failing bit, [14] more than one bit failed, [15] FAIL
  output logic [15:0]      result
);

  logic             check_clk;
  logic             result_clk;
  logic             read_1;
  logic             read_2;
  logic             read_3;
  logic [7:0]       address_1;
  logic [7:0]       address_2;
  logic [7:0]       address_3;
  logic             expect_even_1;
  logic             expect_even_2;
  logic             expect_even_3;
  logic             expect_odd_1;
  logic             expect_odd_2;
  logic             expect_odd_3;
  logic [WIDTH-1:0] difference;
  logic [5:0]       lowest;
  logic             several;
  logic             failure;
  logic             first;
  logic [7:0]       fail_address;
  logic [5:0]       fail_bit;
  logic             fail_several;
  logic             fail;

  // the delay registers' clock runs while a test runs, and in reset
  ctr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // a read's command leaves the sequencer at edge X, reaches the port register at X + 1 and the macro at X + 2,
  // and its word the capture register at X + 3: the read's address and expected bits follow it to X + 3
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1        <= 1'b0;
      read_2        <= 1'b0;
      read_3        <= 1'b0;
      address_1     <= '0;
      address_2     <= '0;
      address_3     <= '0;
      expect_even_1 <= 1'b0;
      expect_even_2 <= 1'b0;
      expect_even_3 <= 1'b0;
      expect_odd_1  <= 1'b0;
      expect_odd_2  <= 1'b0;
      expect_odd_3  <= 1'b0;
    end else begin
      read_1        <= command.memory_enable && command.read_enable;
      read_2        <= read_1;
      read_3        <= read_2;
      address_1     <= command.address;
      address_2     <= address_1;
      address_3     <= address_2;
      expect_even_1 <= command.data_even ^ (command.row & command.address[0]);
      expect_even_2 <= expect_even_1;
      expect_even_3 <= expect_even_2;
      expect_odd_1  <= command.data_odd ^ (command.row & command.address[0]);
      expect_odd_2  <= expect_odd_1;
      expect_odd_3  <= expect_odd_2;
    end
  end

  assign capture_load = read_2;

  // compare: the failing bits, the lowest of them and whether there are more than one
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i < COMPARED) begin : g_compared
      assign difference[i] = word[i] ^ ((i % 2 == 1) ? expect_odd_3 : expect_even_3);
    end else begin : g_unused
      assign difference[i] = 1'b0;
    end
  end

  always_comb begin
    lowest = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (difference[i]) begin
        lowest = 6'(i);
      end
    end
  end

  assign several = |(difference & (difference - WIDTH'(1)));
  assign failure = read_3 && |difference;
  assign first   = failure && !fail;

  // the result loads only at the start and at the first failure: its clock runs only then, and in reset
  ctr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start || first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_address <= '0;
      fail_bit     <= '0;
      fail_several <= 1'b0;
      fail         <= 1'b0;
    end else if (start) begin
      fail_address <= '0;
      fail_bit     <= '0;
      fail_several <= 1'b0;
      fail         <= 1'b0;
    end else if (first) begin
      fail_address <= address_3;
      fail_bit     <= lowest;
      fail_several <= several;
      fail         <= 1'b1;
    end
  end

  assign result = {fail, fail_several, fail_bit, fail_address};

endmodule
