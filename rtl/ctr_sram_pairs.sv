// metric SRAMs of the memory derivative: each 256x64 SRAM holds two channels, one in each 32-bit half
module ctr_sram_pairs
  import ctr_pkg::*;
#(
  parameter int NUM_CH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [NUM_CH-1:0]    memory_enable,
  input  logic [NUM_CH-1:0]    write_enable,
  input  logic [NUM_CH-1:0]    read_enable,
  input  logic [NUM_CH*8-1:0]  address,
  input  logic [NUM_CH*32-1:0] write_data,
  output logic [NUM_CH*32-1:0] read_data,

  // memory test
  input  logic                 test_run,
  input  mbist_command_t       test_command
);

  localparam int NUM_MACROS = (NUM_CH + 1) / 2;

  // channel pairs: adjacent channels at 5 and 6; at 4 an adjacent pair would meet on one cycle, so (m, m + 2)
  function automatic int low_channel(input int macro);
    return (NUM_CH == 4) ? macro : 2 * macro;
  endfunction

  function automatic int high_channel(input int macro);
    return (NUM_CH == 4) ? macro + 2 : 2 * macro + 1;
  endfunction

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_macro
    localparam int LOW = low_channel(m);
    localparam int HIGH = high_channel(m);

    logic [1:0]  macro_memory_enable;
    logic [1:0]  macro_write_enable;
    logic [1:0]  macro_read_enable;
    logic [15:0] macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    assign macro_memory_enable[0]    = memory_enable[LOW];
    assign macro_write_enable[0]     = write_enable[LOW];
    assign macro_read_enable[0]      = read_enable[LOW];
    assign macro_address[7:0]        = address[8*LOW +: 8];
    assign macro_write_data[31:0]    = write_data[32*LOW +: 32];
    assign read_data[32*LOW +: 32]   = macro_read_data[31:0];

    // an odd channel count leaves the last macro's high half unused
    if (HIGH < NUM_CH) begin : g_high
      assign macro_memory_enable[1]  = memory_enable[HIGH];
      assign macro_write_enable[1]   = write_enable[HIGH];
      assign macro_read_enable[1]    = read_enable[HIGH];
      assign macro_address[15:8]     = address[8*HIGH +: 8];
      assign macro_write_data[63:32] = write_data[32*HIGH +: 32];
      assign read_data[32*HIGH +: 32] = macro_read_data[63:32];
    end else begin : g_unused
      assign macro_memory_enable[1]  = 1'b0;
      assign macro_write_enable[1]   = 1'b0;
      assign macro_read_enable[1]    = 1'b0;
      assign macro_address[15:8]     = '0;
      assign macro_write_data[63:32] = '0;
    end

    ctr_sram_pair u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .memory_enable (macro_memory_enable),
      .write_enable  (macro_write_enable),
      .read_enable   (macro_read_enable),
      .address       (macro_address),
      .write_data    (macro_write_data),
      .read_data     (macro_read_data),
      .test_run      (test_run),
      .test_command  (test_command)
    );
  end

endmodule
