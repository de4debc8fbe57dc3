// Port monitor of the ctr_top testbench: samples the clk_dsp ports, checks the stream protocol, measures output latency.
`timescale 1ns / 1ps

module ctr_tb_monitor (
  input  logic        clk_dsp,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [11:0] out_i,
  input  logic [11:0] out_q,
  input  logic [2:0]  out_tag,
  input  logic        out_valid,
  input  logic        out_sym,
  input  logic [8:0]  scan_out,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  int          window_first,
  input  int          window_last,
  input  int          edge_number,
  output int          edge_index,
  output logic        judged,
  output logic        port_valid,
  output logic [31:0] port_word,
  output int          out_latency,
  output int          window_samples,
  output logic        dsp_released,
  output logic        dsp_reset
);
  import ctr_tb_pkg::*;

  localparam int HISTORY = 64;

  // ports and reset state as the block sees them at each clk_dsp edge
  logic [1:0] reset_sync;
  logic reset_seen = 1'b0;
  int reset_falls = 0;
  int reset_falls_at_edge = 0;
  int captured_edge = -1;
  logic captured_judged = 1'b0;
  logic active;
  logic [31:0] captured_word;
  logic captured_valid;
  logic [8:0] captured_scan_out;
  logic sample_valid;
  logic [2:0] sample_tag;

  // a completed APPLY write, carried across two clk_dsp stages as the request is
  logic apply_toggle = 1'b0;
  logic [1:0] apply_stages = 2'b00;
  logic apply_seen = 1'b0;

  // input stage model and stream state
  logic started = 1'b0;
  logic aligned = 1'b0;
  int slot = 0;
  int blank_last = -1;
  int accepted_tag [HISTORY];
  int accepted_count [NUM_CH];
  int interpolant_count [NUM_CH];
  logic previous_sym [NUM_CH];
  int latency_sample = -1;
  logic latency_pending = 1'b0;
  int latency = -1;
  logic apply_last = 1'b0;
  int apply_edge = 0;
  int apply_number = 0;
  int apply_used [NUM_CH];

  assign edge_index = captured_edge;
  assign judged = captured_judged;
  assign port_valid = captured_valid;
  assign port_word = captured_word;

  initial begin
    out_latency = -1;
    window_samples = 0;
    foreach (accepted_tag[i])
      accepted_tag[i] = -1;
    foreach (accepted_count[c]) begin
      accepted_count[c] = 0;
      interpolant_count[c] = 0;
      previous_sym[c] = 1'b0;
      apply_used[c] = 0;
    end
  end

  // a reset pulse between two edges, which a held edge of clk_dsp makes possible, still counts at the next edge
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reset_falls++;
  end

  // model of the clk_dsp domain's reset synchronizer, which test_mode bypasses
  always_ff @(posedge clk_dsp or negedge rst_n)
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  // the synchronizer's release, and the domain's reset as the block's flip-flops see it
  assign dsp_released = reset_sync[1];
  assign dsp_reset = !(test_mode ? rst_n : reset_sync[1]);

  always_ff @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr[11:2] == 10'd0 && apb_pwdata[0]
        && !apb_pslverr)
      apply_toggle <= !apply_toggle;

  // edges are numbered by the clock generator's index k, which counts the held edges too
  always_ff @(posedge clk_dsp) begin
    apply_stages <= {apply_stages[0], apply_toggle};
    apply_seen <= apply_stages[1];
    captured_edge <= edge_number;
    captured_judged <= reset_seen;
    active <= !dsp_reset && reset_falls == reset_falls_at_edge;
    reset_falls_at_edge <= reset_falls;
    captured_valid <= out_valid;
    captured_word <= {4'd0, out_tag, out_sym, out_i, out_q};
    captured_scan_out <= scan_out;
    sample_valid <= in_valid;
    sample_tag <= in_tag;
  end

  function automatic void flush();
    aligned = 1'b0;
    blank_last = -1;
    latency_pending = 1'b1;
    latency_sample = -1;
    foreach (accepted_tag[i])
      accepted_tag[i] = -1;
    foreach (previous_sym[c])
      previous_sym[c] = 1'b0;
  endfunction

  function automatic void check_interpolant(int e);
    int channel;
    int source;
    bit first_after_apply;

    channel = int'(captured_word[27:25]);
    if (channel >= NUM_CH) begin
      fail($sformatf("edge %0d: out_tag %0d is not below NUM_CH", e, channel));
      return;
    end

    if (latency_pending) begin
      if (latency_sample < 0) begin
        fail($sformatf("edge %0d: interpolant before any accepted sample since reset", e));
        return;
      end
      latency = e - latency_sample;
      latency_pending = 1'b0;
      if (out_latency < 0)
        out_latency = latency;
      if (latency > OUT_LATENCY_LIMIT)
        fail($sformatf("edge %0d: output latency %0d cycles exceeds the limit of %0d", e, latency, OUT_LATENCY_LIMIT));
    end

    // one interpolant at most per accepted sample of the channel
    interpolant_count[channel]++;
    if (interpolant_count[channel] > accepted_count[channel])
      fail($sformatf("edge %0d: channel %0d has %0d interpolants from %0d accepted samples", e, channel,
                     interpolant_count[channel], accepted_count[channel]));
    source = e - latency;
    if (latency < HISTORY && (source < 0 || accepted_tag[source % HISTORY] != channel))
      fail($sformatf("edge %0d: interpolant of channel %0d has no accepted sample of its channel at edge %0d", e,
                     channel, source));

    // on-time and midpoint interpolants alternate. A restarted channel may repeat a symbol at its sample
    // of edge A, which reads the reset state, and at its first sample after A, which reads the zeros
    // that the stale samples wrote.
    first_after_apply = apply_number > apply_used[channel] && source >= apply_edge;
    if (first_after_apply && source > apply_edge)
      apply_used[channel] = apply_number;
    if (captured_word[24] == previous_sym[channel] && !(first_after_apply && captured_word[24]))
      fail($sformatf("edge %0d: channel %0d repeats out_sym %0d", e, channel, captured_word[24]));
    previous_sym[channel] = captured_word[24];
  endfunction

  function automatic void accept_sample(int e);
    int tag;
    bit accepted;

    tag = int'(sample_tag);
    accepted = 1'b0;
    if (!aligned) begin
      if (sample_valid && tag == 0 && e > blank_last) begin
        accepted = 1'b1;
        aligned = 1'b1;
        slot = 1;
      end
    end else begin
      if (sample_valid) begin
        if (tag == slot) begin
          accepted = 1'b1;
        end else begin
          aligned = 1'b0;
          blank_last = e + NUM_CH - 1;
        end
      end
      slot = (slot + 1) % NUM_CH;
    end

    accepted_tag[e % HISTORY] = accepted ? tag : -1;
    if (accepted) begin
      accepted_count[tag]++;
      if (e >= window_first && e <= window_last)
        window_samples++;
      if (latency_pending && latency_sample < 0)
        latency_sample = e;
    end
  endfunction

  always @(negedge clk_dsp) begin
    if (captured_judged) begin
      if (apply_seen != apply_last) begin
        apply_last = apply_seen;
        apply_edge = captured_edge;
        apply_number++;
      end

      if (!active)
        flush();

      if (captured_word[24] && !captured_valid)
        fail($sformatf("edge %0d: out_sym without out_valid", captured_edge));
      if (captured_valid)
        check_interpolant(captured_edge);

      if (active) begin
        started = 1'b1;
        accept_sample(captured_edge);
      end

      if (started && $isunknown({captured_valid, captured_word, captured_scan_out}))
        fail($sformatf("edge %0d: unknown value on an equalizer or scan output", captured_edge));
    end
  end

endmodule
