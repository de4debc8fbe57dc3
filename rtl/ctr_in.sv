// input register, tag check and the control pipeline of accepted samples
module ctr_in #(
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
  input  logic               s1_strobe,
  input  logic               s1_ontime,

  // channel of each stage, one-hot
  output logic signed [11:0] s0_i,
  output logic signed [11:0] s0_q,
  output logic [NUM_CH-1:0]  s0_select,
  output logic               s1_valid,
  output logic [NUM_CH-1:0]  s1_select,
  output logic               s2_valid,
  output logic               s2_stale,
  output logic [NUM_CH-1:0]  s2_select,
  output logic [NUM_CH-1:0]  s4_select,
  output logic [NUM_CH-1:0]  s5_select,
  output logic               s5_strobe,
  output logic               s5_ontime,
  output logic [NUM_CH-1:0]  s6_select,
  output logic               s6_ontime,
  output logic               s7_valid,
  output logic               s7_stale,
  output logic [NUM_CH-1:0]  s7_select,

  output logic               err_sticky,
  output logic [15:0]        err_count
);

  logic              s0_valid;
  logic              s0_stale;
  logic              s1_stale;
  logic              aligned;
  logic              blanking;
  logic [NUM_CH-1:0] slot;
  logic              accept;
  logic              mismatch;
  logic              s2_strobe;
  logic              s2_ontime;
  logic              s3_valid;
  logic              s3_stale;
  logic [NUM_CH-1:0] s3_select;
  logic              s3_strobe;
  logic              s3_ontime;
  logic              s4_valid;
  logic              s4_stale;
  logic              s4_strobe;
  logic              s4_ontime;
  logic              s5_valid;
  logic              s5_stale;
  logic              s6_valid;
  logic              s6_stale;

  // tags of NUM_CH and above select no channel
  function automatic logic [NUM_CH-1:0] decode(input logic [2:0] tag);
    logic [NUM_CH-1:0] select;
    for (int c = 0; c < NUM_CH; c++) begin
      select[c] = tag == 3'(c);
    end
    return select;
  endfunction

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_i      <= '0;
      s0_q      <= '0;
      s0_select <= '0;
      s0_valid  <= 1'b0;
      s0_stale  <= 1'b0;
    end else begin
      s0_i      <= in_i;
      s0_q      <= in_q;
      s0_select <= decode(in_tag);
      s0_valid  <= in_valid;
      s0_stale  <= |(restart_now & decode(in_tag));
    end
  end

  // tag check against the slot counter, one-hot
  assign accept   = s0_valid && !blanking && (aligned ? |(s0_select & slot) : s0_select[0]);
  assign mismatch = s0_valid && aligned && !(|(s0_select & slot));

  // after a mismatch the slot counter times NUM_CH - 1 blanked cycles from slot 1 to slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned  <= 1'b0;
      blanking <= 1'b0;
      slot     <= '0;
    end else if (aligned) begin
      aligned  <= !mismatch;
      blanking <= mismatch;
      slot     <= mismatch ? NUM_CH'(2) : {slot[NUM_CH-2:0], slot[NUM_CH-1]};
    end else if (blanking) begin
      blanking <= !slot[NUM_CH-1];
      slot     <= {slot[NUM_CH-2:0], slot[NUM_CH-1]};
    end else if (accept) begin
      aligned  <= 1'b1;
      slot     <= NUM_CH'(2);
    end
  end

  // tag errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_sticky <= 1'b0;
      err_count  <= '0;
    end else if (clear_err_now) begin
      err_sticky <= 1'b0;
      err_count  <= '0;
    end else if (mismatch) begin
      err_sticky <= 1'b1;
      err_count  <= (err_count == 16'hFFFF) ? err_count : err_count + 16'd1;
    end
  end

  // control pipeline; a stage taken over at a restart edge of its channel becomes stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_stale  <= 1'b0;
      s1_select <= '0;
      s2_valid  <= 1'b0;
      s2_stale  <= 1'b0;
      s2_select <= '0;
      s2_strobe <= 1'b0;
      s2_ontime <= 1'b0;
      s3_valid  <= 1'b0;
      s3_stale  <= 1'b0;
      s3_select <= '0;
      s3_strobe <= 1'b0;
      s3_ontime <= 1'b0;
      s4_valid  <= 1'b0;
      s4_stale  <= 1'b0;
      s4_select <= '0;
      s4_strobe <= 1'b0;
      s4_ontime <= 1'b0;
      s5_valid  <= 1'b0;
      s5_stale  <= 1'b0;
      s5_select <= '0;
      s5_strobe <= 1'b0;
      s5_ontime <= 1'b0;
      s6_valid  <= 1'b0;
      s6_stale  <= 1'b0;
      s6_select <= '0;
      s6_ontime <= 1'b0;
      s7_valid  <= 1'b0;
      s7_stale  <= 1'b0;
      s7_select <= '0;
    end else begin
      s1_valid  <= accept;
      s1_stale  <= s0_stale | |(restart_now & s0_select);
      s1_select <= s0_select;
      s2_valid  <= s1_valid;
      s2_stale  <= s1_stale | |(restart_now & s1_select);
      s2_select <= s1_select;
      s2_strobe <= s1_valid & s1_strobe;
      s2_ontime <= s1_valid & s1_ontime;
      s3_valid  <= s2_valid;
      s3_stale  <= s2_stale | |(restart_now & s2_select);
      s3_select <= s2_select;
      s3_strobe <= s2_strobe;
      s3_ontime <= s2_ontime;
      s4_valid  <= s3_valid;
      s4_stale  <= s3_stale | |(restart_now & s3_select);
      s4_select <= s3_select;
      s4_strobe <= s3_strobe;
      s4_ontime <= s3_ontime;
      s5_valid  <= s4_valid;
      s5_stale  <= s4_stale | |(restart_now & s4_select);
      s5_select <= s4_select;
      s5_strobe <= s4_strobe;
      s5_ontime <= s4_ontime;
      s6_valid  <= s5_valid;
      s6_stale  <= s5_stale | |(restart_now & s5_select);
      s6_select <= s5_select;
      s6_ontime <= s5_ontime;
      s7_valid  <= s6_valid;
      s7_stale  <= s6_stale | |(restart_now & s6_select);
      s7_select <= s6_select;
    end
  end

endmodule
