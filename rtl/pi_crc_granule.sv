module pi_crc_granule
  import pi_crc_pkg::*;
#(
  parameter bit FOLD = 1'b0
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         in_load,
  input  logic [255:0] in_data,
  input  logic [1:0]   crc_guard_64,
  output logic [63:0]  out_crc,
  output logic [63:0]  out_crc_upper
);

  logic [63:0] crc_16;
  logic [63:0] crc_64;

  pi_crc_granule_matrix #(
    .FOLD (FOLD)
  ) u_matrix (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .in_load    (in_load),
    .in_data    (in_data),
    .out_crc_16 (crc_16),
    .out_crc_64 (crc_64)
  );

  // format select, one for each copy that the first shift stage holds
  assign out_crc = crc_guard_64[0] ? crc_64 : crc_16;
  assign out_crc_upper = crc_guard_64[1] ? crc_64 : crc_16;

endmodule
