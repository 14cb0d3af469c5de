module pi_crc_granule_matrix
  import pi_crc_pkg::*;
#(
  parameter bit FOLD = 1'b0
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         in_load,
  input  logic [255:0] in_data,
  output logic [63:0]  out_crc_16,
  output logic [63:0]  out_crc_64
);

  logic         data_clk;
  logic [255:0] data_16;
  logic [255:0] data;
  logic [255:0] data_middle;
  logic [255:0] data_upper;

  // The masked granule is held four times, one copy for the 16-bit rows and
  // one for each third of the 64-bit rows, because each data bit enters
  // about forty of the XOR trees.
  pi_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_16 <= in_data;
    data <= in_data;
    data_middle <= in_data;
    data_upper <= in_data;
  end

  // raw crc of both formats
  for (genvar row = 0; row < 64; row++) begin : g_row
    localparam logic [255:0] MASK_16 = granule_row(row, 1'b0, FOLD);
    localparam logic [255:0] MASK_64 = granule_row(row, 1'b1, FOLD);

    assign out_crc_16[row] = ^(data_16 & MASK_16);

    if (row < 21) begin : g_lower
      assign out_crc_64[row] = ^(data & MASK_64);
    end else if (row < 42) begin : g_middle
      assign out_crc_64[row] = ^(data_middle & MASK_64);
    end else begin : g_upper
      assign out_crc_64[row] = ^(data_upper & MASK_64);
    end
  end

endmodule
