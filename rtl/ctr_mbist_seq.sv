// memory test sequencer: March C- on checkerboard and solid backgrounds and a bit-mask pass, one command a cycle
// to every macro
module ctr_mbist_seq
  import ctr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // MEMTEST command in the cycle that ends at edge A
  input  logic           start_request,

  // a test starts at this edge: the request while no test runs
  output logic           start,
  output logic           busy,
  output logic           done,
  output logic           ignored,
  output logic           memory_test_hold,
  output mbist_command_t command
);

  // edges from A: the port register loads A_BIST_EN 1 at A + 7, the first operation is at A + 10, the last at
  // A + 7177, the port register loads A_BIST_EN 0 and BUSY ends at A + 7179 (edge E): two quiet edges each side
  localparam logic [2:0] LEAD_ENABLE = 3'd5;
  localparam logic [2:0] LEAD_ACTIVE = 3'd6;
  localparam logic [2:0] LEAD_DONE   = 3'd7;
  localparam logic [1:0] TAIL_LAST   = 2'd3;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic           seq_clk;
  logic [2:0]     lead;
  logic [1:0]     tail;
  logic           active;
  logic [1:0]     pass;
  logic [2:0]     element;
  logic [2:0]     operation;
  logic [7:0]     count;

  logic           checkerboard;
  logic           mask_pass;
  logic           write;
  logic           inverse;
  logic           down;
  logic           operation_last;
  logic           element_last;
  logic           address_last;
  logic           test_last;
  logic           enable_next;
  mbist_command_t command_next;

  assign start = start_request && !busy;

  // the test's clock runs from edge A to edge E, and in reset
  ctr_clock_gate u_gate (
    .clk         (clk),
    .enable      (start_request || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // the operation of the current step: passes 0 (checkerboard) and 1 (solid 0) run March C-, elements
  // up(w B); up(r B, w ~B); up(r ~B, w B); down(r B, w ~B); down(r ~B, w B); up(r B); pass 2 runs the bit mask
  // up(w (1, 1) under K, r K, w (0, 1) under ~K, r 1, w (0, 0) under K, r ~K, w (1, 0) under ~K, r 0), with the
  // (even, odd) data of each write
  assign checkerboard = pass == 2'd0;
  assign mask_pass    = pass == 2'd2;
  assign down         = !mask_pass && (element == 3'd3 || element == 3'd4);
  assign address_last = count == 8'hFF;

  always_comb begin
    if (mask_pass) begin
      write          = !operation[0];
      inverse        = 1'b0;
      operation_last = operation == 3'd7;
      element_last   = 1'b1;
    end else begin
      // element 0 is one write, element 5 one read, the others a read then a write; odd elements read B and write
      // ~B, even ones read ~B and write B
      write          = element == 3'd0 || (element != ELEMENT_LAST && operation[0]);
      inverse        = write ^ !element[0];
      operation_last = (element == 3'd0 || element == ELEMENT_LAST) ? 1'b1 : operation[0];
      element_last   = element == ELEMENT_LAST;
    end
  end

  assign test_last = mask_pass && operation_last && address_last;

  always_comb begin
    command_next               = '0;
    command_next.enable        = enable_next;
    command_next.memory_enable = active;
    command_next.write_enable  = active && write;
    command_next.read_enable   = active && !write;
    command_next.address       = active ? (down ? ~count : count) : 8'd0;
    if (active && mask_pass) begin
      // K has every even bit set; every masked write offers each masked bit the value opposite to the one it
      // holds; reads expect K, 1, ~K, 0
      command_next.data_even = write ? !(operation[2] ^ operation[1]) : !operation[2];
      command_next.data_odd  = write ? !operation[2] : operation[1] ^ operation[2];
      command_next.mask_even = !operation[1];
      command_next.mask_odd  = operation[1];
    end else if (active) begin
      // the checkerboard word of address a has bit i equal to i[0] ^ a[0]; the solid word is all zeros
      command_next.data_even = inverse;
      command_next.data_odd  = inverse ^ checkerboard;
      command_next.row       = checkerboard;
      command_next.mask_even = 1'b1;
      command_next.mask_odd  = 1'b1;
    end
  end

  // A_BIST_EN at the sequencer's output from edge A + 6 to A + 7177: two edges before the first operation's
  // command and two after the last's
  assign enable_next = lead == LEAD_ENABLE || lead == LEAD_ACTIVE || active || (lead == LEAD_DONE && tail < 2'd2);

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      ignored   <= 1'b0;
      lead      <= '0;
      tail      <= '0;
      active    <= 1'b0;
      pass      <= '0;
      element   <= '0;
      operation <= '0;
      count     <= '0;
      command   <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      ignored   <= 1'b0;
      lead      <= '0;
      tail      <= '0;
      active    <= 1'b0;
      pass      <= '0;
      element   <= '0;
      operation <= '0;
      count     <= '0;
      command   <= '0;
    end else if (busy) begin
      command <= command_next;
      // a start that finds the test running is ignored
      if (start_request) begin
        ignored <= 1'b1;
      end
      if (lead != LEAD_DONE) begin
        lead <= lead + 3'd1;
      end
      if (lead == LEAD_ACTIVE) begin
        active <= 1'b1;
      end
      if (active) begin
        if (test_last) begin
          active <= 1'b0;
        end
        if (operation_last) begin
          operation <= '0;
          count     <= count + 8'd1;
          if (address_last && element_last) begin
            element <= '0;
            pass    <= pass + 2'd1;
          end else if (address_last) begin
            element <= element + 3'd1;
          end
        end else begin
          operation <= operation + 3'd1;
        end
      end else if (lead == LEAD_DONE) begin
        tail <= tail + 2'd1;
        if (tail == TAIL_LAST) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign memory_test_hold = busy;

endmodule
