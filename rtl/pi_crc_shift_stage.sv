module pi_crc_shift_stage
  import pi_crc_pkg::*;
#(
  parameter int STEP  = 0,
  parameter bit MERGE = 1'b0,
  parameter bit LAST  = 1'b0
) (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        in_load,
  input  logic        out_load,
  input  logic        in_shift,
  input  logic        in_guard_64,
  input  logic        in_merge,
  input  logic [63:0] in_crc,
  input  logic [63:0] in_crc_upper,
  output logic [63:0] out_crc
);

  logic [63:0] held;
  logic [63:0] product_16;
  logic [63:0] product_64;
  logic [63:0] shifted;

  // the registers that the products read, and the products
  pi_crc_step_matrix #(
    .STEP (STEP)
  ) u_matrix (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .in_load        (in_load),
    .in_crc         (in_crc),
    .in_crc_upper   (in_crc_upper),
    .out_crc        (held),
    .out_product_16 (product_16),
    .out_product_64 (product_64)
  );

  // shift and format select
  always_comb begin
    shifted = held;
    if (in_shift) begin
      shifted = in_guard_64 ? product_64 : product_16;
    end
  end

  // The last stage registers the lane's result. With one lane it adds the
  // high granule to the low one that it still holds.
  if (LAST) begin : g_last
    logic        crc_clk;
    logic [63:0] lane_crc;
    logic [63:0] next_crc;

    pi_clock_gate u_crc_gate (
      .clk         (core_clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (crc_clk)
    );

    if (MERGE) begin : g_merge
      assign next_crc = in_merge ? shifted ^ lane_crc : shifted;
    end else begin : g_plain
      assign next_crc = shifted;
    end

    always_ff @(posedge crc_clk) begin
      lane_crc <= next_crc;
    end

    assign out_crc = lane_crc;
  end else begin : g_next
    assign out_crc = shifted;
  end

endmodule
