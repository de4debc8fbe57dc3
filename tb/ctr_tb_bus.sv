// APB bus of a bench part: drives apb_* edge by edge from bus.hex and checks every response and the reset outputs.
`timescale 1ns / 1ps

module ctr_tb_bus (
  input  logic        pclk,
  input  logic        dsp_reset,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic [11:0] out_i,
  input  logic [11:0] out_q,
  input  logic [2:0]  out_tag,
  input  logic        out_valid,
  input  logic        out_sym,
  output logic        drive,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic        done
);
  import ctr_tb_pkg::*;

  localparam int MAX_EDGES = 65536;
  localparam int EDGE_WORDS = 4;
  localparam int DEPTH = EDGE_WORDS * MAX_EDGES + 2;
  localparam logic [31:0] END_WORD = 32'hFFFF_FFFF;
  localparam logic [31:0] EMPTY = 32'hEEEE_EEEE;
  // word 0: [11:0] apb_paddr, [12] apb_psel, [13] apb_penable, [14] apb_pwrite, [16] apb_pready, [17] apb_pslverr
  localparam logic [31:0] USED_BITS = 32'h0003_7FFF;

  logic [31:0] words [DEPTH];
  string path = "";
  int first_edge = 0;
  int edge_count = 0;
  int last_edge = 0;

  // outputs as they stand at each pclk edge, and the clk_dsp domain's reset in the bench's model
  int edge_index = -1;
  logic [31:0] prdata_at_edge;
  logic pready_at_edge;
  logic pslverr_at_edge;
  logic reset_at_edge;
  logic [31:0] out_at_edge;
  logic out_valid_at_edge;

  initial begin
    drive = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    done = 1'b0;
  end

  always_ff @(posedge pclk) begin
    edge_index <= edge_index + 1;
    prdata_at_edge <= apb_prdata;
    pready_at_edge <= apb_pready;
    pslverr_at_edge <= apb_pslverr;
    reset_at_edge <= dsp_reset;
    out_at_edge <= {4'd0, out_tag, out_sym, out_i, out_q};
    out_valid_at_edge <= out_valid;
  end

  // bus.hex of a part whose window is pclk edges b0 .. b0+nb-1
  function automatic bit load(string file_path, int b0, int nb);
    int file;
    logic [31:0] head;

    path = file_path;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("missing vector file %s", path));
      return 0;
    end
    $fclose(file);
    if (nb < 1 || nb > MAX_EDGES) begin
      fail($sformatf("%s: bad pclk edge count %0d", path, nb));
      return 0;
    end

    foreach (words[i])
      words[i] = EMPTY;
    $readmemh(path, words);

    for (int i = 0; i < nb; i++) begin
      head = words[EDGE_WORDS * i];
      if (head == EMPTY || words[EDGE_WORDS * i + 1] == EMPTY || words[EDGE_WORDS * i + 2] == EMPTY
          || words[EDGE_WORDS * i + 3] == EMPTY) begin
        fail($sformatf("%s: fewer than the %0d pclk edges of meta.hex", path, nb));
        return 0;
      end
      if ((head & ~USED_BITS) != 32'd0 || (words[EDGE_WORDS * i + 2] & ~words[EDGE_WORDS * i + 3]) != 32'd0) begin
        fail($sformatf("%s: pclk edge %0d: unused bits set in word 0 %08x or read data %08x outside mask %08x", path,
                       b0 + i, head, words[EDGE_WORDS * i + 2], words[EDGE_WORDS * i + 3]));
        return 0;
      end
    end
    if (words[EDGE_WORDS * nb] == EMPTY) begin
      fail($sformatf("%s: no end marker", path));
      return 0;
    end
    if (words[EDGE_WORDS * nb] != END_WORD) begin
      fail($sformatf("%s: more than the %0d pclk edges of meta.hex", path, nb));
      return 0;
    end
    if (words[EDGE_WORDS * nb + 1] != EMPTY) begin
      fail($sformatf("%s: words after the end marker", path));
      return 0;
    end

    first_edge = b0;
    edge_count = nb;
    last_edge = b0 + nb - 1;
    return 1;
  endfunction

  // the responses and, while the clk_dsp domain is in reset, the equalizer outputs at edge m
  function automatic void check_edge(int m);
    logic [31:0] head;
    logic [31:0] data;
    logic [31:0] mask;
    string name;

    head = words[EDGE_WORDS * (m - first_edge)];
    data = words[EDGE_WORDS * (m - first_edge) + 2];
    mask = words[EDGE_WORDS * (m - first_edge) + 3];
    name = $sformatf("%s pclk edge %0d", path, m);
    if (pready_at_edge !== head[16])
      fail($sformatf("%s: apb_pready %b, expected %b", name, pready_at_edge, head[16]));
    if (pslverr_at_edge !== head[17])
      fail($sformatf("%s: apb_pslverr %b, expected %b", name, pslverr_at_edge, head[17]));
    if ((prdata_at_edge & mask) !== data)
      fail($sformatf("%s: apb_prdata %08x, expected %08x under mask %08x", name, prdata_at_edge, data, mask));
    if (reset_at_edge && (out_valid_at_edge !== 1'b0 || out_at_edge !== 32'd0))
      fail($sformatf("%s: clk_dsp domain in reset, got out_valid %b %s", name, out_valid_at_edge,
                     describe(out_at_edge)));
  endfunction

  // the values of edge m are driven after edge m-1; after the window the bus is held at 0
  task automatic run();
    logic [31:0] head;

    if (edge_count == 0) begin
      done = 1'b1;
      return;
    end
    for (int m = first_edge; m <= first_edge + edge_count; m++) begin
      while (edge_index < m - 1)
        @(negedge pclk);
      if (m > first_edge)
        check_edge(m - 1);
      head = m < first_edge + edge_count ? words[EDGE_WORDS * (m - first_edge)] : 32'd0;
      drive = 1'b1;
      apb_psel = head[12];
      apb_penable = head[13];
      apb_pwrite = head[14];
      apb_paddr = head[11:0];
      apb_pwdata = m < first_edge + edge_count ? words[EDGE_WORDS * (m - first_edge) + 1] : 32'd0;
    end
    done = 1'b1;
  endtask

endmodule
