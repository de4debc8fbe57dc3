// carrier acquisition: sweep, peak search and the metric SRAM engine (stages 7 to 12); the hold of the memory test
module ctr_acq
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [NUM_CH-1:0]    s6_select,
  input  logic                 s6_ontime,
  input  logic                 s7_valid,
  input  logic                 s7_stale,
  input  logic [NUM_CH-1:0]    s7_select,
  input  acq_t                 rd_acq,
  input  logic signed [15:0]   z4_i,
  input  logic signed [15:0]   z4_q,
  input  s12_t                 s6_on_i,
  input  logic [NUM_CH-1:0]    restart_now,

  input  logic [NUM_CH-1:0]    cfg_mode,
  input  logic signed [15:0]   cfg_f_start,
  input  logic signed [15:0]   cfg_f_step,
  input  logic [NUM_CH*16-1:0] cfg_f_vsb,
  input  logic [7:0]           cfg_km1,
  input  logic [3:0]           cfg_pm1,
  input  logic [9:0]           cfg_dm1,
  input  logic [10:0]          cfg_pilot_level,

  // memory test: the hold, read in stage 7 as the mode is, and the capture after each test read of a channel's macro
  input  logic                 memory_test_hold,
  input  logic [NUM_CH-1:0]    test_capture,

  // carrier loop control in stage 7
  output logic                 track,
  output logic                 pilot_track,
  output logic                 pilot_set,
  output logic                 pilot_hold,
  output logic                 load_seed,
  output logic                 load_frequency,
  output logic signed [19:0]   seed_cint,
  output logic signed [15:0]   seed_cfreq,

  output acq_t                 s7_acq,
  output logic                 s7_held,

  // metric SRAMs
  output logic [NUM_CH-1:0]    sram_memory_enable,
  output logic [NUM_CH-1:0]    sram_write_enable,
  output logic [NUM_CH-1:0]    sram_read_enable,
  output logic [NUM_CH*8-1:0]  sram_address,
  output logic [NUM_CH*32-1:0] sram_write_data,
  input  logic [NUM_CH*32-1:0] sram_read_data,
  output logic [NUM_CH*32-1:0] capture_word,

  output logic [NUM_CH*8-1:0]  stat_peak
);

  acq_t               s6_acq;
  acq_t               acq_next;
  logic               vsb;
  logic [15:0]        vsb_start;
  logic               vsb_load;
  logic signed [15:0] base;
  logic [31:0]        word;
  logic               greater;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] fd_next_i;
  logic signed [15:0] fd_next_q;
  logic [16:0]        metric;
  logic signed [16:0] pilot_step;
  logic signed [15:0] pilot_next;
  logic               step_last;
  logic               dwell_last;
  logic               pass_last;
  logic [7:0]         index;
  logic signed [24:0] product_step;
  logic signed [24:0] product_dwell;
  logic signed [24:0] offset;
  logic signed [24:0] frequency_wide;
  logic signed [15:0] frequency;
  logic               seed_zero;
  logic               sram_read;
  logic               sram_write;
  logic               sram_add;
  logic [16:0]        sram_metric;
  logic               peak_load;
  logic               held;

  logic               s7_sram_read;
  logic               s7_sram_write;
  logic               s7_sram_add;
  logic [7:0]         s7_address;
  logic [16:0]        s7_metric;
  logic               s7_peak_load;
  logic [7:0]         s7_peak_index;

  logic               start;
  logic               s8_read;
  logic               s8_add;
  logic [NUM_CH-1:0]  s8_select;
  logic               s9_read;
  logic               s9_add;
  logic [NUM_CH-1:0]  s9_select;
  logic               s10_add;
  logic [NUM_CH-1:0]  s10_select;
  logic [31:0]        add_word;
  logic [16:0]        add_metric;
  logic [32:0]        add_sum;
  logic [31:0]        add_result;

  logic [7:0]         address [NUM_CH];
  logic [31:0]        data [NUM_CH];
  logic [31:0]        capture [NUM_CH];
  logic [7:0]         peak [NUM_CH];
  logic [NUM_CH-1:0]  operation;
  logic [NUM_CH-1:0]  write_back;
  logic [NUM_CH-1:0]  sweep_clk;

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // per-channel reads for the sample in stage 7
  assign vsb = |(cfg_mode & s6_select);

  always_comb begin
    word      = '0;
    vsb_start = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      word      = word | (s6_select[c] ? capture[c] : 32'd0);
      vsb_start = vsb_start | (s6_select[c] ? cfg_f_vsb[16*c+:16] : 16'd0);
    end
  end

  // dwell sum and metric |s_i| + |s_q|
  assign sum_i     = 17'(s6_acq.fd_i) + 17'(z4_i);
  assign sum_q     = 17'(s6_acq.fd_q) + 17'(z4_q);
  assign fd_next_i = saturate16(sum_i);
  assign fd_next_q = saturate16(sum_q);
  assign metric    = 17'(fd_next_i[15] ? -17'(fd_next_i) : 17'(fd_next_i)) + 17'(fd_next_q[15] ? -17'(fd_next_q) : 17'(fd_next_q));

  // VSB pilot average fd_i + rsh(16 z_i - fd_i, 9); it moves towards 16 z_i and never past it, so it stays in S16
  assign pilot_step = 17'($signed({s6_on_i, 4'd0})) - 17'(s6_acq.fd_i);
  assign pilot_next = 16'(18'(s6_acq.fd_i) + ((18'(pilot_step) + 18'sd256) >>> 9));
  assign pilot_set  = s6_acq.fd_i >= $signed({1'b0, cfg_pilot_level, 4'd0});
  assign pilot_hold = s6_acq.fd_i >= $signed({2'b00, cfg_pilot_level, 3'd0});

  assign step_last  = s6_acq.acq_step == cfg_km1;
  assign dwell_last = s6_acq.acq_dwell == cfg_dm1;
  assign pass_last  = s6_acq.acq_pass == cfg_pm1;
  assign greater    = word > {s6_acq.fd_i, s6_acq.fd_q};
  assign index      = greater ? cfg_km1 : s6_acq.acq_dwell[7:0];

  // a QAM channel still acquiring waits in START while the memory test runs: its sample writes 0 to the carrier
  // fields as a stale one does, starts no SRAM operation and keeps the peak index
  assign held = memory_test_hold && !vsb && s6_acq.acq_state != ACQ_TRACK && s6_acq.acq_state != ACQ_VSB;

  // products k f_step for the sweep frequency, ahead of the late step and peak decisions
  assign product_step  = $signed({1'b0, s6_acq.acq_step}) * 25'(cfg_f_step);
  assign product_dwell = $signed({1'b0, s6_acq.acq_dwell[7:0]}) * 25'(cfg_f_step);

  // acquisition step
  always_comb begin
    acq_next       = s6_acq;
    offset         = '0;
    seed_zero      = 1'b0;
    vsb_load       = 1'b0;
    track          = 1'b0;
    pilot_track    = 1'b0;
    load_seed      = 1'b0;
    load_frequency = 1'b0;
    sram_read      = 1'b0;
    sram_write     = 1'b0;
    sram_add       = 1'b0;
    sram_metric    = '0;
    peak_load      = 1'b0;
    case (s6_acq.acq_state)
      ACQ_CLEAR: begin
        sram_write     = 1'b1;
        load_frequency = 1'b1;
        if (step_last) begin
          acq_next.acq_state = ACQ_SWEEP;
          acq_next.acq_step  = '0;
          acq_next.acq_pass  = '0;
          acq_next.acq_dwell = '0;
          acq_next.fd_i      = '0;
          acq_next.fd_q      = '0;
        end else begin
          acq_next.acq_step = s6_acq.acq_step + 8'd1;
        end
      end
      ACQ_SWEEP: begin
        load_frequency = 1'b1;
        offset         = product_step;
        if (s6_ontime) begin
          if (dwell_last) begin
            sram_read          = 1'b1;
            sram_add           = 1'b1;
            sram_metric        = metric;
            acq_next.fd_i      = '0;
            acq_next.fd_q      = '0;
            acq_next.acq_dwell = '0;
            if (step_last) begin
              offset            = '0;
              acq_next.acq_step = '0;
              if (pass_last) begin
                acq_next.acq_state = ACQ_PEAK;
                acq_next.acq_pass  = '0;
              end else begin
                acq_next.acq_pass = s6_acq.acq_pass + 4'd1;
              end
            end else begin
              offset            = product_step + 25'(cfg_f_step);
              acq_next.acq_step = s6_acq.acq_step + 8'd1;
            end
          end else begin
            acq_next.fd_i      = fd_next_i;
            acq_next.fd_q      = fd_next_q;
            acq_next.acq_dwell = s6_acq.acq_dwell + 10'd1;
          end
        end
      end
      ACQ_PEAK: begin
        if (!s6_acq.acq_pass[0]) begin
          sram_read      = 1'b1;
          load_frequency = 1'b1;
          if (s6_acq.acq_step != 8'd0 && greater) begin
            acq_next.fd_i      = word[31:16];
            acq_next.fd_q      = word[15:0];
            acq_next.acq_dwell = {2'b00, s6_acq.acq_step - 8'd1};
          end
          if (step_last) begin
            acq_next.acq_pass[0] = 1'b1;
          end else begin
            acq_next.acq_step = s6_acq.acq_step + 8'd1;
          end
        end else begin
          // the step rests at KM1 once every word is read, so fs(KM1) uses product_step
          load_seed          = 1'b1;
          peak_load          = 1'b1;
          offset             = greater ? product_step : product_dwell;
          acq_next           = '0;
          acq_next.acq_state = ACQ_TRACK;
        end
      end
      ACQ_TRACK: begin
        track = 1'b1;
      end
      ACQ_VSB: begin
        track       = 1'b1;
        pilot_track = 1'b1;
        if (s6_ontime) begin
          acq_next.fd_i = pilot_next;
        end
      end
      default: begin
        load_seed = 1'b1;
        if (vsb) begin
          vsb_load           = 1'b1;
          acq_next.acq_state = ACQ_VSB;
        end else begin
          seed_zero          = 1'b1;
          acq_next.acq_state = ACQ_CLEAR;
          acq_next.acq_step  = '0;
        end
      end
    endcase
  end

  // sweep frequency fs(k) = sat16(f_start + k f_step); a VSB start loads f_vsb of the channel
  assign base           = vsb_load ? $signed(vsb_start) : cfg_f_start;
  assign frequency_wide = 25'(base) + offset;
  assign frequency      = (frequency_wide > 25'sd32767) ? 16'sd32767 : (frequency_wide < -25'sd32768) ? -16'sd32768 : frequency_wide[15:0];
  assign seed_cfreq     = frequency;
  assign seed_cint      = seed_zero ? 20'sd0 : {frequency, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_acq        <= '0;
      s7_acq        <= '0;
      s7_sram_read  <= 1'b0;
      s7_sram_write <= 1'b0;
      s7_sram_add   <= 1'b0;
      s7_address    <= '0;
      s7_metric     <= '0;
      s7_peak_load  <= 1'b0;
      s7_peak_index <= '0;
      s7_held       <= 1'b0;
    end else begin
      s6_acq        <= rd_acq;
      s7_acq        <= acq_next;
      s7_sram_read  <= sram_read;
      s7_sram_write <= sram_write;
      s7_sram_add   <= sram_add;
      s7_address    <= s6_acq.acq_step;
      s7_metric     <= sram_metric;
      s7_peak_load  <= peak_load;
      s7_peak_index <= index;
      s7_held       <= held;
    end
  end

  // engine: start at edge 8, read at 9, capture at 10, add at 11, write at 12
  assign start = s7_valid && !s7_stale && !s7_held && (s7_sram_read || s7_sram_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_read    <= 1'b0;
      s8_add     <= 1'b0;
      s8_select  <= '0;
      s9_read    <= 1'b0;
      s9_add     <= 1'b0;
      s9_select  <= '0;
      s10_add    <= 1'b0;
      s10_select <= '0;
    end else begin
      s8_read    <= start && s7_sram_read;
      s8_add     <= start && s7_sram_add;
      s8_select  <= s7_select;
      s9_read    <= s8_read;
      s9_add     <= s8_add;
      s9_select  <= s8_select;
      s10_add    <= s9_add;
      s10_select <= s9_select;
    end
  end

  // shared adder on the captured word of the channel in the add step
  always_comb begin
    add_word   = '0;
    add_metric = '0;
    for (int c = 0; c < NUM_CH; c++) begin
      add_word   = add_word | (s10_select[c] ? capture[c] : 32'd0);
      add_metric = add_metric | (s10_select[c] ? data[c][16:0] : 17'd0);
    end
  end

  assign add_sum    = {1'b0, add_word} + {16'd0, add_metric};
  assign add_result = add_sum[32] ? 32'hFFFF_FFFF : add_sum[31:0];

  // per-channel SRAM interface
  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
    assign operation[c]  = start && s7_select[c];
    assign write_back[c] = s10_add && s10_select[c];

    logic [7:0]  stored_address;
    logic [31:0] stored_data;
    logic        capture_load;
    logic        peak_update;
    logic        capture_clk;
    logic        peak_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_memory_enable[c] <= 1'b0;
        sram_write_enable[c]  <= 1'b0;
        sram_read_enable[c]   <= 1'b0;
      end else begin
        sram_memory_enable[c] <= operation[c] || write_back[c];
        sram_write_enable[c]  <= (operation[c] && s7_sram_write) || write_back[c];
        sram_read_enable[c]   <= operation[c] && s7_sram_read;
      end
    end

    ctr_clock_gate u_sweep_gate (
      .clk         (clk),
      .enable      (operation[c] || write_back[c]),
      .test_enable (scan_en),
      .gated_clk   (sweep_clk[c])
    );

    always_ff @(posedge sweep_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored_address <= '0;
        stored_data    <= '0;
      end else begin
        stored_address <= write_back[c] ? stored_address : s7_address;
        stored_data    <= write_back[c] ? add_result : {15'd0, s7_metric};
      end
    end

    // the captured word and the peak index change only on the sweep's reads, the memory test's reads and peak
    // loads: their clocks run only then, and in reset as the free clock did, so that a simulation that starts in
    // reset loads the reset values
    assign capture_load = (s9_read && s9_select[c]) || test_capture[c];
    assign peak_update  = restart_now[c] || (s7_valid && !s7_stale && !s7_held && s7_peak_load && s7_select[c]);

    ctr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    ctr_clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (peak_update || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (peak_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[c] <= '0;
      end else if (capture_load) begin
        capture[c] <= sram_read_data[32*c +: 32];
      end
    end

    // peak index status
    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak[c] <= '0;
      end else if (restart_now[c]) begin
        peak[c] <= '0;
      end else if (s7_valid && !s7_stale && !s7_held && s7_peak_load && s7_select[c]) begin
        peak[c] <= s7_peak_index;
      end
    end

    assign address[c]                  = stored_address;
    assign data[c]                     = stored_data;
    assign sram_address[8*c +: 8]      = address[c];
    assign sram_write_data[32*c +: 32] = data[c];
    assign stat_peak[8*c +: 8]         = peak[c];
    assign capture_word[32*c +: 32]    = capture[c];
  end

endmodule
