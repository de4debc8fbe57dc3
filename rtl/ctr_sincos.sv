// sine and cosine from the quarter-wave table (stage 3)
module ctr_sincos
  import ctr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [9:0] address,

  output s12_t       s3_sin,
  output s12_t       s3_cos
);

  logic [1:0] quadrant;
  logic [8:0] index;
  logic [8:0] index_mirror;
  s12_t       sin_magnitude;
  s12_t       cos_magnitude;

  assign quadrant     = address[9:8];
  assign index        = {1'b0, address[7:0]};
  assign index_mirror = 9'd256 - index;

  // odd quadrants swap the table reads
  ctr_sincos_rom u_rom_sin (
    .index (quadrant[0] ? index_mirror : index),
    .value (sin_magnitude)
  );

  ctr_sincos_rom u_rom_cos (
    .index (quadrant[0] ? index : index_mirror),
    .value (cos_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_sin <= '0;
      s3_cos <= '0;
    end else begin
      s3_sin <= quadrant[1] ? -sin_magnitude : sin_magnitude;
      s3_cos <= (quadrant[1] ^ quadrant[0]) ? -cos_magnitude : cos_magnitude;
    end
  end

endmodule
