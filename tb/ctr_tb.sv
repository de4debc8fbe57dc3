// Self-checking testbench of ctr_top: runs the vector set tests/cases/<test> named by +test, then a +part.
`timescale 1ns / 1ps

module ctr_tb;
  import ctr_tb_pkg::*;

  localparam int MAX_CYCLES = 131072;
  localparam int MAX_WORDS = 2 * MAX_CYCLES + 2;
  localparam int META_WORDS = 12;
  localparam int TAIL_CYCLES = 20;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_FIRST_EDGE_NS = 10.0;
  localparam real WATCHDOG_MARGIN_NS = 4000.0;
  localparam logic [31:0] END_WORD = 32'hFFFF_FFFF;
  localparam logic [31:0] EMPTY = 32'hEEEE_EEEE;

  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [2:0] in_tag = '0;
  logic in_valid = 1'b0;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0] out_tag;
  logic out_valid;
  logic out_sym;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ctr_top dut (
    .clk_dsp(clk_dsp),
    .rst_n(rst_n),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .in_valid(in_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_tag(out_tag),
    .out_valid(out_valid),
    .out_sym(out_sym),
    .pclk(pclk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int window_first = -1;
  int window_last = -1;
  int edge_index;
  logic judged;
  logic port_valid;
  logic [31:0] port_word;
  int out_latency;
  int window_samples;
  logic apb_done;
  int apb_last_edge;
  int dsp_edge = -1;
  logic dsp_released;
  logic dsp_reset;
  event word_time;

  // the host's APB master drives the bus up to a part's bus window, the part's bus driver from then on
  logic master_psel;
  logic master_penable;
  logic master_pwrite;
  logic [11:0] master_paddr;
  logic [31:0] master_pwdata;
  logic bus_drive;
  logic bus_psel;
  logic bus_penable;
  logic bus_pwrite;
  logic [11:0] bus_paddr;
  logic [31:0] bus_pwdata;
  logic bus_done;

  assign apb_psel = bus_drive ? bus_psel : master_psel;
  assign apb_penable = bus_drive ? bus_penable : master_penable;
  assign apb_pwrite = bus_drive ? bus_pwrite : master_pwrite;
  assign apb_paddr = bus_drive ? bus_paddr : master_paddr;
  assign apb_pwdata = bus_drive ? bus_pwdata : master_pwdata;

  ctr_tb_monitor monitor (
    .clk_dsp(clk_dsp),
    .pclk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .out_i(out_i),
    .out_q(out_q),
    .out_tag(out_tag),
    .out_valid(out_valid),
    .out_sym(out_sym),
    .scan_out(scan_out),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .window_first(window_first),
    .window_last(window_last),
    .edge_number(dsp_edge),
    .edge_index(edge_index),
    .judged(judged),
    .port_valid(port_valid),
    .port_word(port_word),
    .out_latency(out_latency),
    .window_samples(window_samples),
    .dsp_released(dsp_released),
    .dsp_reset(dsp_reset)
  );

  ctr_tb_apb apb_master (
    .pclk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .apb_psel(master_psel),
    .apb_penable(master_penable),
    .apb_pwrite(master_pwrite),
    .apb_paddr(master_paddr),
    .apb_pwdata(master_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .done(apb_done),
    .last_edge(apb_last_edge)
  );

  ctr_tb_bus part_bus (
    .pclk(pclk),
    .dsp_reset(dsp_reset),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .out_i(out_i),
    .out_q(out_q),
    .out_tag(out_tag),
    .out_valid(out_valid),
    .out_sym(out_sym),
    .drive(bus_drive),
    .apb_psel(bus_psel),
    .apb_penable(bus_penable),
    .apb_pwrite(bus_pwrite),
    .apb_paddr(bus_paddr),
    .apb_pwdata(bus_pwdata),
    .done(bus_done)
  );

  real period_ns = 7.04;
  string test_name;
  string case_dir;
  string part_name = "";
  string part_dir;
  int part_first;
  int part_count;
  logic [31:0] meta [16];
  logic [31:0] stim [MAX_CYCLES + 1];
  logic [31:0] expect_words [MAX_WORDS];
  logic [31:0] carrier_words [MAX_WORDS];
  logic [31:0] timing_words [MAX_WORDS];
  int cycles;
  int expected_count;
  int carrier_count;
  int timing_count;
  int flags;

  // interpolants seen at the ports, for the loop latencies
  int seen_edge [MAX_CYCLES + TAIL_CYCLES + 1];
  logic [31:0] seen_word [MAX_CYCLES + TAIL_CYCLES + 1];
  int seen_count = 0;
  int next_expected = 0;
  int mismatches = 0;
  logic stream_done = 1'b0;
  logic finished = 1'b0;
  string watchdog_message = "";

  // vector files

  function automatic bit open_check(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("missing vector file %s", path));
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  // stream files: edge and word pairs in edge order, then END_WORD, from pair first on, at edges after previous
  // and up to last_edge; no pair at an edge that a held clk_dsp does not have
  function automatic int stream_length(string path, int which, int first, int previous, int last_edge);
    logic [31:0] edge_word;
    logic [31:0] data_word;

    for (int i = first; 2 * i + 1 < MAX_WORDS; i++) begin
      edge_word = which == 0 ? expect_words[2 * i] : which == 1 ? carrier_words[2 * i] : timing_words[2 * i];
      data_word = which == 0 ? expect_words[2 * i + 1] : which == 1 ? carrier_words[2 * i + 1]
                                                                     : timing_words[2 * i + 1];
      if (edge_word == END_WORD) begin
        if (data_word != EMPTY) begin
          fail($sformatf("%s: words after the end marker", path));
          return -1;
        end
        return i - first;
      end
      if (edge_word == EMPTY || data_word == EMPTY) begin
        fail($sformatf("%s: no end marker", path));
        return -1;
      end
      if (int'(edge_word) <= previous || int'(edge_word) > last_edge || data_word[31:28] != 4'd0
          || int'(edge_word) < cycles && stim[int'(edge_word)][30]) begin
        fail($sformatf("%s: interpolant %0d: bad edge %0d or word %08x", path, i - first, edge_word, data_word));
        return -1;
      end
      previous = int'(edge_word);
    end
    fail($sformatf("%s: no end marker", path));
    return -1;
  endfunction

  function automatic bit load_case();
    string path;

    path = {case_dir, "meta.hex"};
    if (!open_check(path))
      return 0;
    foreach (meta[i])
      meta[i] = EMPTY;
    $readmemh(path, meta);
    for (int i = 0; i < META_WORDS; i++)
      if (meta[i] == EMPTY) begin
        fail($sformatf("%s: fewer than %0d words", path, META_WORDS));
        return 0;
      end
    if (meta[META_WORDS] != EMPTY || meta[9] != 0 || meta[10] != 0 || meta[11] != 0) begin
      fail($sformatf("%s: words 9 to 11 are not 0 or the file is too long", path));
      return 0;
    end
    cycles = int'(meta[0]);
    expected_count = int'(meta[1]);
    flags = int'(meta[2]);
    if (cycles < 1 || cycles > MAX_CYCLES || expected_count > cycles || flags > 3) begin
      fail($sformatf("%s: bad cycle count %0d, interpolant count %0d or flags %0d", path, cycles, expected_count,
                     flags));
      return 0;
    end
    if (flags[1] && (meta[3] >= NUM_CH || meta[4] >= cycles || meta[5] >= NUM_CH || meta[6] >= cycles)) begin
      fail($sformatf("%s: bad loop latency channel or step edge", path));
      return 0;
    end
    if (flags[0] && (meta[7] > meta[8] || meta[8] >= cycles)) begin
      fail($sformatf("%s: bad throughput window %0d to %0d", path, meta[7], meta[8]));
      return 0;
    end
    if (flags[0]) begin
      window_first = int'(meta[7]);
      window_last = int'(meta[8]);
    end

    path = {case_dir, "stim.hex"};
    if (!open_check(path))
      return 0;
    foreach (stim[i])
      stim[i] = EMPTY;
    $readmemh(path, stim);
    for (int k = 0; k < cycles; k++)
      if (stim[k][31:30] != 2'd0) begin
        fail($sformatf("%s: word %0d is %08x: missing or with unused bits set", path, k, stim[k]));
        return 0;
      end
    if (stim[cycles] != EMPTY) begin
      fail($sformatf("%s: more than %0d words", path, cycles));
      return 0;
    end

    path = {case_dir, "expect.hex"};
    if (!open_check(path))
      return 0;
    foreach (expect_words[i])
      expect_words[i] = EMPTY;
    $readmemh(path, expect_words);
    if (stream_length(path, 0, 0, -1, cycles + TAIL_CYCLES) != expected_count) begin
      fail($sformatf("%s: does not hold the %0d interpolants of meta.hex", path, expected_count));
      return 0;
    end

    if (flags[1]) begin
      path = {case_dir, "expect_nc.hex"};
      if (!open_check(path))
        return 0;
      foreach (carrier_words[i])
        carrier_words[i] = EMPTY;
      $readmemh(path, carrier_words);
      carrier_count = stream_length(path, 1, 0, -1, cycles + TAIL_CYCLES);
      if (carrier_count < 0)
        return 0;

      path = {case_dir, "expect_nt.hex"};
      if (!open_check(path))
        return 0;
      foreach (timing_words[i])
        timing_words[i] = EMPTY;
      $readmemh(path, timing_words);
      timing_count = stream_length(path, 2, 0, -1, cycles + TAIL_CYCLES);
      if (timing_count < 0)
        return 0;
    end

    return apb_master.load({case_dir, "apb.hex"});
  endfunction

  // a part goes on from the host's last cycle: its stimulus and expected words follow the host's, its bus window
  // follows the host's last APB transfer
  function automatic bit load_part();
    string path;
    logic [31:0] part_meta [16];
    int words;
    int part_expected;
    int previous;

    path = {part_dir, "meta.hex"};
    if (!open_check(path))
      return 0;
    foreach (part_meta[i])
      part_meta[i] = EMPTY;
    $readmemh(path, part_meta);
    for (int i = 0; i < META_WORDS; i++)
      if (part_meta[i] == EMPTY) begin
        fail($sformatf("%s: fewer than %0d words", path, META_WORDS));
        return 0;
      end
    for (int i = 5; i <= META_WORDS; i++)
      if (part_meta[i] != (i < META_WORDS ? 32'd0 : EMPTY)) begin
        fail($sformatf("%s: words 5 to 11 are not 0 or the file is too long", path));
        return 0;
      end
    part_first = int'(part_meta[0]);
    words = int'(part_meta[1]);
    part_expected = int'(part_meta[2]);
    if (part_first != cycles) begin
      fail($sformatf("%s: first cycle %0d is not the host's cycle count %0d", path, part_first, cycles));
      return 0;
    end
    if (words < 1 || words > MAX_CYCLES - cycles || part_expected < 0) begin
      fail($sformatf("%s: bad cycle count %0d or interpolant count %0d", path, words, part_expected));
      return 0;
    end
    if (int'(part_meta[3]) <= apb_master.last_edge) begin
      fail($sformatf("%s: bus window starts at pclk edge %0d, not after the host's last APB transfer at edge %0d",
                     path, part_meta[3], apb_master.last_edge));
      return 0;
    end

    // bit 30 of a part's word holds clk_dsp
    path = {part_dir, "stim.hex"};
    if (!open_check(path))
      return 0;
    $readmemh(path, stim, part_first);
    for (int k = part_first; k < part_first + words; k++)
      if (stim[k][31] != 1'b0) begin
        fail($sformatf("%s: word %0d is %08x: missing or with unused bits set", path, k - part_first, stim[k]));
        return 0;
      end
    if (stim[part_first + words] != EMPTY) begin
      fail($sformatf("%s: more than %0d words", path, words));
      return 0;
    end
    cycles = part_first + words;

    path = {part_dir, "expect.hex"};
    if (!open_check(path))
      return 0;
    previous = expected_count > 0 ? int'(expect_words[2 * expected_count - 2]) : -1;
    expect_words[2 * expected_count] = EMPTY;
    $readmemh(path, expect_words, 2 * expected_count);
    if (stream_length(path, 0, expected_count, previous, cycles + TAIL_CYCLES) != part_expected) begin
      fail($sformatf("%s: does not hold the %0d interpolants of meta.hex", path, part_expected));
      return 0;
    end
    part_count = part_expected;
    expected_count += part_expected;

    return part_bus.load({part_dir, "bus.hex"}, int'(part_meta[3]), int'(part_meta[4]));
  endfunction

  // clocks and stimulus

  // rising edge k at P (k + 1), none for a held word k; word_time marks the instant P / 2 before each edge k > 0
  task automatic run_dsp_clock();
    #(period_ns);
    for (int k = 0; ; k++) begin
      if (!(k < cycles && stim[k][30])) begin
        dsp_edge = k;
        clk_dsp = 1'b1;
      end
      #(period_ns / 2.0);
      clk_dsp = 1'b0;
      -> word_time;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_pclk();
    #(PCLK_FIRST_EDGE_NS);
    pclk = 1'b1;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b1;
    end
  endtask

  // word k is driven half a period before edge k, by time, so also before a held edge; after the last word rst_n
  // is 1, in_valid and test_mode 0. A held word needs the clk_dsp domain in reset: rst_n 0 in the word, or the
  // model's synchronizer not yet released with test_mode 0.
  task automatic drive_stimulus();
    logic [31:0] word;

    #(period_ns / 2.0);
    for (int k = 0; k <= cycles + TAIL_CYCLES; k++) begin
      if (k > 0)
        @(word_time);
      word = k < cycles ? stim[k] : 32'h2000_0000;
      rst_n = word[29];
      in_valid = word[28];
      in_tag = word[27:25];
      test_mode = word[24];
      in_i = word[23:12];
      in_q = word[11:0];
      if (k < cycles && word[30] && word[29] && (word[24] || dsp_released)) begin
        fail($sformatf("%sstim.hex: word %0d holds clk_dsp edge %0d outside the clk_dsp domain's reset", part_dir,
                       k - part_first, k));
        finish_run();
      end
    end
  endtask

  task automatic watchdog();
    real limit_ns;

    limit_ns = (cycles + TAIL_CYCLES + 2) * period_ns;
    if (PCLK_FIRST_EDGE_NS + (apb_last_edge + 1) * PCLK_PERIOD_NS > limit_ns)
      limit_ns = PCLK_FIRST_EDGE_NS + (apb_last_edge + 1) * PCLK_PERIOD_NS;
    if (PCLK_FIRST_EDGE_NS + (part_bus.last_edge + 1) * PCLK_PERIOD_NS > limit_ns)
      limit_ns = PCLK_FIRST_EDGE_NS + (part_bus.last_edge + 1) * PCLK_PERIOD_NS;
    #(limit_ns + WATCHDOG_MARGIN_NS);
    watchdog_message = $sformatf("watchdog: the run did not end within %0.0f ns", limit_ns + WATCHDOG_MARGIN_NS);
    fail(watchdog_message);
    finish_run();
  endtask

  // output stream: each expected word at its edge, all outputs 0 at every other edge

  always @(negedge clk_dsp) begin
    if (judged && !stream_done && edge_index <= cycles + TAIL_CYCLES) begin
      while (next_expected < expected_count && int'(expect_words[2 * next_expected]) < edge_index) begin
        mismatch($sformatf("edge %0d: expected %s before the run was judged", expect_words[2 * next_expected],
                           describe(expect_words[2 * next_expected + 1])));
        next_expected++;
      end
      if (next_expected < expected_count && int'(expect_words[2 * next_expected]) == edge_index) begin
        if (port_valid !== 1'b1 || port_word !== expect_words[2 * next_expected + 1])
          mismatch($sformatf("edge %0d: interpolant %0d expected %s, got out_valid %b %s", edge_index,
                             next_expected, describe(expect_words[2 * next_expected + 1]), port_valid,
                             describe(port_word)));
        next_expected++;
      end else if (port_valid !== 1'b0 || port_word !== 32'd0) begin
        mismatch($sformatf("edge %0d: no interpolant expected, got out_valid %b %s", edge_index, port_valid,
                           describe(port_word)));
      end
      if (port_valid === 1'b1) begin
        seen_edge[seen_count] = edge_index;
        seen_word[seen_count] = port_word;
        seen_count++;
      end
    end
    if (edge_index == cycles + TAIL_CYCLES)
      stream_done = 1'b1;
  end

  function automatic void mismatch(string message);
    mismatches++;
    fail(message);
  endfunction

  // first interpolant of the channel from the step sample on that differs from the stream without the loop update
  function automatic int loop_latency(bit timing, int channel, int step_edge);
    int reference_count;
    int j;
    logic [31:0] reference_edge;
    logic [31:0] reference_word;

    reference_count = timing ? timing_count : carrier_count;
    j = 0;
    for (int i = 0; i < seen_count; i++) begin
      if (int'(seen_word[i][27:25]) != channel || seen_edge[i] - out_latency < step_edge)
        continue;
      forever begin
        if (j >= reference_count)
          return seen_edge[i] - out_latency - step_edge;
        reference_edge = timing ? timing_words[2 * j] : carrier_words[2 * j];
        reference_word = timing ? timing_words[2 * j + 1] : carrier_words[2 * j + 1];
        if (int'(reference_edge) >= seen_edge[i] && int'(reference_word[27:25]) == channel)
          break;
        j++;
      end
      if (int'(reference_edge) != seen_edge[i] || reference_word != seen_word[i])
        return seen_edge[i] - out_latency - step_edge;
    end
    return -1;
  endfunction

  function automatic int check_loop(bit timing);
    int measured;
    string name;

    name = timing ? "timing" : "carrier";
    measured = timing ? loop_latency(1'b1, int'(meta[5]), int'(meta[6]))
                      : loop_latency(1'b0, int'(meta[3]), int'(meta[4]));
    if (measured < 0) begin
      fail($sformatf("%s loop latency: no interpolant of channel %0d differs from the stream without the update",
                     name, timing ? meta[5] : meta[3]));
      return measured;
    end
    if (measured == 0)
      fail($sformatf("%s loop latency: the step sample's own interpolant differs from the stream without the update",
                     name));
    else if (measured > LOOP_LATENCY_LIMIT)
      fail($sformatf("%s loop latency %0d cycles exceeds the limit of %0d", name, measured, LOOP_LATENCY_LIMIT));
    $display("%s loop latency %0d cycles", name, measured);
    return measured;
  endfunction

  task automatic final_checks();
    int carrier_latency;
    int timing_latency;
    int window_cycles;

    if (next_expected < expected_count)
      fail($sformatf("%0d expected interpolants did not come, the first at edge %0d", expected_count - next_expected,
                     expect_words[2 * next_expected]));

    if (out_latency < 0)
      fail("output latency: no interpolant followed the first accepted sample after reset");
    else
      $display("output latency %0d cycles", out_latency);

    carrier_latency = -1;
    timing_latency = -1;
    if (flags[1]) begin
      carrier_latency = check_loop(1'b0);
      timing_latency = check_loop(1'b1);
    end

    if (flags[0]) begin
      window_cycles = window_last - window_first + 1;
      if (mismatches == 0)
        $display("FIGURE samples_per_cycle %0.4f", real'(window_samples) / real'(window_cycles));
      else
        $display("samples_per_cycle not measured: the output stream did not match");
      if (out_latency >= 0)
        $display("FIGURE out_latency_cycles %0d", out_latency);
      if (carrier_latency > 0 && timing_latency > 0)
        $display("FIGURE loop_latency_cycles %0d", carrier_latency > timing_latency ? carrier_latency
                                                                                    : timing_latency);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      if (watchdog_message != "")
        $display("BENCH FAIL %s: %s; %0d errors, the first: %s", test_name, watchdog_message, error_count,
                 first_error);
      else
        $display("BENCH FAIL %s: %0d errors, the first: %s", test_name, error_count, first_error);
      $fatal(1, "ctr_tb: run %s failed", test_name);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      fail("no +test=<run> given");
      finish_run();
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      fail($sformatf("bad +period_ns=%f", period_ns));
      finish_run();
    end
    case_dir = {"tests/cases/", test_name, "/"};
    if (!load_case())
      finish_run();
    $display("run %s: %0d cycles, %0d interpolants, %0d APB transfers, clk_dsp period %0.3f ns", test_name, cycles,
             expected_count, apb_master.transfer_count, period_ns);
    if ($value$plusargs("part=%s", part_name)) begin
      part_dir = {"tests/cases/", part_name, "/"};
      if (!load_part())
        finish_run();
      $display("part %s: %0d cycles from cycle %0d, %0d interpolants, pclk edges %0d to %0d", part_name,
               cycles - part_first, part_first, part_count, part_bus.first_edge, part_bus.last_edge);
    end

    fork
      run_dsp_clock();
      run_pclk();
      drive_stimulus();
      apb_master.run();
      part_bus.run();
      watchdog();
    join_none

    wait (stream_done && apb_done && bus_done);
    final_checks();
    finish_run();
  end

endmodule
