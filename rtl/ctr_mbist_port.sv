// memory test port of one SRAM macro: the command register next to the macro, which drives its A_BIST_* inputs
module ctr_mbist_port
  import ctr_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             run,
  input  mbist_command_t   command,
  output logic             bist_enable,
  output logic             bist_memory_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [7:0]       bist_address,
  output logic [WIDTH-1:0] bist_data,
  output logic [WIDTH-1:0] bist_mask
);

  logic port_clk;
  logic enable;
  logic data_even;
  logic data_odd;
  logic mask_even;
  logic mask_odd;

  // the port's clock runs while a test runs, and in reset
  ctr_clock_gate u_gate (
    .clk         (clk),
    .enable      (run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // the row term of the checkerboard is taken into the data bits ahead of the register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable             <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write_enable  <= 1'b0;
      bist_read_enable   <= 1'b0;
      bist_address       <= '0;
      data_even          <= 1'b0;
      data_odd           <= 1'b0;
      mask_even          <= 1'b0;
      mask_odd           <= 1'b0;
    end else begin
      enable             <= command.enable;
      bist_memory_enable <= command.memory_enable;
      bist_write_enable  <= command.write_enable;
      bist_read_enable   <= command.read_enable;
      bist_address       <= command.address;
      data_even          <= command.data_even ^ (command.row & command.address[0]);
      data_odd           <= command.data_odd ^ (command.row & command.address[0]);
      mask_even          <= command.mask_even;
      mask_odd           <= command.mask_odd;
    end
  end

  // test_mode holds the macro on its function port, so that chain data never switch it to the test port
  assign bist_enable = enable && !test_mode;

  // bit i takes the odd or the even value by i[0]
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign bist_data[i] = (i % 2 == 1) ? data_odd : data_even;
    assign bist_mask[i] = (i % 2 == 1) ? mask_odd : mask_even;
  end

endmodule
