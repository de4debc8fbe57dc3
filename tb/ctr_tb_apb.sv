// APB3 master of the ctr_top testbench: runs a transfer list and checks every response.
`timescale 1ns / 1ps

module ctr_tb_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output logic        done,
  output int          last_edge
);
  import ctr_tb_pkg::*;

  localparam int MAX_TRANSFERS = 8192;
  localparam int DEPTH = 4 * MAX_TRANSFERS + 2;
  localparam int WAIT_LIMIT = 64;
  localparam logic [31:0] EMPTY = 32'hEEEE_EEEE;

  logic [31:0] transfers [DEPTH];
  int transfer_count = 0;

  // bus and reset state as the slave sees them at each pclk edge
  logic [1:0] reset_sync;
  logic domain_rst_n;
  logic ready_model;
  logic reset_seen = 1'b0;
  logic started = 1'b0;
  int edge_index = -1;
  logic judged;
  logic domain_active;
  logic ready_expected;
  logic [31:0] prdata_at_edge;
  logic pready_at_edge;
  logic pslverr_at_edge;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    done = 1'b0;
    last_edge = 0;
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // model of the pclk domain's reset synchronizer, which test_mode bypasses, and of apb_pready, which rises
  // at the first active edge
  always_ff @(posedge pclk or negedge rst_n)
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  assign domain_rst_n = test_mode ? rst_n : reset_sync[1];

  always_ff @(posedge pclk or negedge domain_rst_n)
    if (!domain_rst_n)
      ready_model <= 1'b0;
    else
      ready_model <= 1'b1;

  always_ff @(posedge pclk) begin
    edge_index <= edge_index + 1;
    judged <= reset_seen;
    domain_active <= domain_rst_n;
    ready_expected <= ready_model;
    prdata_at_edge <= apb_prdata;
    pready_at_edge <= apb_pready;
    pslverr_at_edge <= apb_pslverr;
  end

  // pready follows the domain reset; no unknown output from the first active edge on
  always @(negedge pclk) begin
    if (judged && pready_at_edge !== ready_expected)
      fail($sformatf("pclk edge %0d: apb_pready %b, expected %b from the reset state",
                     edge_index, pready_at_edge, ready_expected));
    if (judged && domain_active)
      started = 1'b1;
    if (started && $isunknown({prdata_at_edge, pready_at_edge, pslverr_at_edge}))
      fail($sformatf("pclk edge %0d: unknown value on an APB output", edge_index));
  end

  function automatic bit load(string path);
    int file;
    int completion;
    int previous;
    logic [31:0] head;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("missing vector file %s", path));
      return 0;
    end
    $fclose(file);

    foreach (transfers[i])
      transfers[i] = EMPTY;
    $readmemh(path, transfers);

    previous = 0;
    for (int i = 0; i < MAX_TRANSFERS; i++) begin
      head = transfers[4 * i];
      if (head == 32'h0) begin
        transfer_count = i;
        last_edge = previous;
        if (transfers[4 * i + 1] != EMPTY) begin
          fail($sformatf("%s: words after the end marker", path));
          return 0;
        end
        return 1;
      end
      completion = int'(head[23:0]);
      if (head[31:28] == 4'd0 || head[31:28] > 4'd4 || head[26:24] != 3'd0) begin
        fail($sformatf("%s: transfer %0d: bad first word %08x", path, i, head));
        return 0;
      end
      if (completion < 2 || i > 0 && completion < previous + 2) begin
        fail($sformatf("%s: transfer %0d: pclk edge %0d leaves no room for its setup phase", path, i, completion));
        return 0;
      end
      if (transfers[4 * i + 1][31:12] != 20'd0 || transfers[4 * i + 2] == EMPTY || transfers[4 * i + 3] == EMPTY
          || (head[31:28] == 4'd1 || head[31:28] == 4'd4) && transfers[4 * i + 3] != 32'd0
          || head[31:28] == 4'd3 && transfers[4 * i + 3][31:12] != 20'd0) begin
        fail($sformatf("%s: transfer %0d: bad address, data or mask word", path, i));
        return 0;
      end
      previous = completion;
    end
    fail($sformatf("%s: no end marker within %0d transfers", path, MAX_TRANSFERS));
    return 0;
  endfunction

  task automatic run();
    logic [31:0] head;
    logic [31:0] data;
    logic [31:0] mask;
    logic [11:0] address;
    logic [11:0] access_address;
    bit write;
    bit error_expected;
    int completion;
    int first_phase;
    int waited;
    bit setup;
    string name;

    for (int i = 0; i < transfer_count; i++) begin
      head = transfers[4 * i];
      address = transfers[4 * i + 1][11:0];
      data = transfers[4 * i + 2];
      mask = transfers[4 * i + 3];
      // kind 3 is a write whose access phase drives the fourth word's address, and kind 4 a write with no setup
      // phase, both against the APB3 rules
      write = head[31:28] != 4'd2;
      setup = head[31:28] != 4'd4;
      access_address = head[31:28] == 4'd3 ? transfers[4 * i + 3][11:0] : address;
      error_expected = head[27];
      completion = int'(head[23:0]);
      if (head[31:28] == 4'd3)
        name = $sformatf("APB transfer %0d (write 0x%03x, access phase 0x%03x)", i, address, access_address);
      else if (!setup)
        name = $sformatf("APB transfer %0d (write 0x%03x, no setup phase)", i, address);
      else if (write)
        name = $sformatf("APB transfer %0d (write 0x%03x)", i, address);
      else
        name = $sformatf("APB transfer %0d (read 0x%03x)", i, address);

      // setup phase after edge completion-2, access phase after edge completion-1
      first_phase = setup ? completion - 2 : completion - 1;
      while (edge_index < first_phase)
        @(negedge pclk);
      if (edge_index > first_phase)
        fail($sformatf("%s: first phase after pclk edge %0d, later than edge %0d", name, edge_index, first_phase));
      apb_psel = 1'b1;
      apb_penable = !setup;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'd0;
      if (setup) begin
        @(negedge pclk);
        apb_penable = 1'b1;
        apb_paddr = access_address;
      end

      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
      end while (pready_at_edge !== 1'b1 && waited <= WAIT_LIMIT);

      if (pready_at_edge !== 1'b1)
        fail($sformatf("%s: apb_pready stayed 0 for %0d pclk cycles", name, WAIT_LIMIT));
      else if (edge_index != completion)
        fail($sformatf("%s: completed at pclk edge %0d, expected edge %0d", name, edge_index, completion));
      if (pready_at_edge === 1'b1 && pslverr_at_edge !== error_expected)
        fail($sformatf("%s at pclk edge %0d: apb_pslverr %b, expected %b", name, edge_index, pslverr_at_edge,
                       error_expected));
      if (pready_at_edge === 1'b1 && !write && (prdata_at_edge & mask) !== (data & mask))
        fail($sformatf("%s at pclk edge %0d: apb_prdata %08x, expected %08x under mask %08x", name, edge_index,
                       prdata_at_edge, data, mask));

      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
    end
    done = 1'b1;
  endtask

endmodule
