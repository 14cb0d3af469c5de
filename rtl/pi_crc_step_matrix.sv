module pi_crc_step_matrix
  import pi_crc_pkg::*;
#(
  parameter int STEP = 0
) (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        in_load,
  input  logic [63:0] in_crc,
  input  logic [63:0] in_crc_upper,
  output logic [63:0] out_crc,
  output logic [63:0] out_product_16,
  output logic [63:0] out_product_64
);

  logic        crc_clk;
  logic [63:0] crc;
  logic [63:0] crc_upper;

  // times x^(256 * 2^STEP) in both formats
  localparam logic [63:0] FACTOR_16 = step_power(STEP, 1'b0);
  localparam logic [63:0] FACTOR_64 = step_power(STEP, 1'b1);

  pi_clock_gate u_crc_gate (
    .clk         (core_clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  // The value is held in two equal copies, the second feeding the 64-bit
  // rows from 24 up, so that no register bit drives more than about twenty
  // XOR trees.
  always_ff @(posedge crc_clk) begin
    crc <= in_crc;
    crc_upper <= in_crc_upper;
  end

  assign out_crc = {crc_upper[63:24], crc[23:0]};

  for (genvar row = 0; row < 64; row++) begin : g_row
    localparam logic [63:0] MASK_16 = product_row(row, 1'b0, FACTOR_16);
    localparam logic [63:0] MASK_64 = product_row(row, 1'b1, FACTOR_64);

    assign out_product_16[row] = ^(crc & MASK_16);

    if (row < 24) begin : g_lower
      assign out_product_64[row] = ^(crc & MASK_64);
    end else begin : g_upper
      assign out_product_64[row] = ^(crc_upper & MASK_64);
    end
  end

endmodule
