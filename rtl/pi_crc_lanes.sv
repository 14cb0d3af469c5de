module pi_crc_lanes
  import pi_crc_pkg::*;
#(
  parameter int LANES      = 2,
  parameter int SIDE_WIDTH = 48,
  parameter int KEY_WIDTH  = 10
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [511:0]          in_data,
  input  logic [5:0]            in_first_byte,
  input  logic [5:0]            in_last_byte,
  input  logic [5:0]            in_window,
  input  logic                  in_size_4k,
  input  logic                  in_guard_64,
  input  logic                  in_error,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [63:0]           out_crc,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [KEY_WIDTH-1:0]  out_key,
  output logic                  early_valid,
  output logic [KEY_WIDTH-1:0]  early_key,
  output logic [6:0]            early_count,
  output logic                  early_error
);

  // Positions 1 and 2 hold the masked and the raw granule, then each shift
  // stage takes one position. Two lanes end in the merge register.
  localparam int LATENCY    = lanes_latency(LANES);
  localparam int STAGES     = (LANES == 1) ? 7 : 6;
  localparam int FIRST_STEP = (LANES == 1) ? 0 : 1;
  localparam int DEPTH      = 2 + STAGES + LANES - 1;

  logic                  take;
  logic                  granule_load;
  logic [6:1]            jump;
  logic [63:0]           byte_valid;
  logic [511:0]          masked;
  logic [255:0]          granule_data [LANES];
  logic [63:0]           lane_crc [LANES];

  logic [DEPTH:1]        stage_valid;
  logic [DEPTH:1]        stage_guard_64;
  logic [1:0]            granule_guard_64;
  logic [6:1]            stage_jump [DEPTH:1];
  logic [DEPTH:1]        stage_high;
  logic [SIDE_WIDTH-1:0] side_line [LATENCY];
  logic [KEY_WIDTH-1:0]  side_key;
  logic                  announce;

  // byte mask
  for (genvar index = 0; index < 64; index++) begin : g_byte
    localparam logic [5:0] BYTE = 6'(index);

    assign byte_valid[index] = !in_error && in_first_byte <= BYTE && BYTE <= in_last_byte;
    assign masked[8*index +: 8] = in_data[8*index +: 8] & {8{byte_valid[index]}};
  end

  // Bits 6:1 of j, which both granules of a beat share. A 512-byte sector
  // leaves bits 6:4 zero.
  assign jump[6:4] = in_size_4k ? ~in_window[5:3] : 3'b000;
  assign jump[3:1] = ~in_window[2:0];

  // beat intake
  if (LANES == 1) begin : g_one_lane
    logic         second;
    logic         ready;
    logic         hold_clk;
    logic [255:0] hold;

    // The high granule enters the lane in the cycle after the beat, so
    // in_ready falls for that cycle. It has a register of its own, because
    // it travels to the tag map.
    assign in_ready = ready;
    assign take = in_valid && !second;
    assign granule_load = take || second;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        second <= 1'b0;
        ready <= 1'b1;
      end else begin
        second <= take;
        ready <= !take;
      end
    end

    pi_clock_gate u_hold_gate (
      .clk         (core_clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= masked[511:256];
    end

    assign granule_data[0] = second ? hold : masked[255:0];

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        stage_high <= '0;
      end else begin
        stage_high <= {stage_high[DEPTH-1:1], second};
      end
    end
  end else begin : g_two_lanes
    assign in_ready = 1'b1;
    assign take = in_valid;
    assign granule_load = in_valid;
    assign granule_data[0] = masked[255:0];
    assign granule_data[1] = masked[511:256];
    assign stage_high = '0;
  end

  // control and sideband
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_guard_64 <= '0;
      granule_guard_64 <= '0;
      for (int position = 1; position <= DEPTH; position++) begin
        stage_jump[position] <= '0;
      end
      for (int position = 0; position < LATENCY; position++) begin
        side_line[position] <= '0;
      end
      side_key <= '0;
      early_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], granule_load};
      if (take) begin
        stage_guard_64[1] <= in_guard_64;
        granule_guard_64 <= {2{in_guard_64}};
        stage_jump[1] <= jump;
      end
      for (int position = 2; position <= DEPTH; position++) begin
        stage_guard_64[position] <= stage_guard_64[position-1];
        stage_jump[position] <= stage_jump[position-1];
      end
      side_line[0] <= in_side;
      for (int position = 1; position < LATENCY; position++) begin
        side_line[position] <= side_line[position-1];
      end
      side_key <= side_line[LATENCY-2][KEY_WIDTH-1:0];
      early_valid <= announce;
    end
  end

  // The update is announced a cycle before out_valid, from registers of its
  // own, so the scheduler can grant it before its CRC is ready.
  if (LANES == 1) begin : g_one_announce
    assign announce = stage_valid[DEPTH-2] && stage_high[DEPTH-2];
  end else begin : g_two_announce
    assign announce = stage_valid[DEPTH-2];
  end

  always_ff @(posedge core_clk) begin
    early_key <= side_line[LATENCY-3][KEY_WIDTH-1:0];
    early_count <= side_line[LATENCY-3][36:30];
    early_error <= side_line[LATENCY-3][29];
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] chain [STAGES+1];
    logic [63:0] chain_upper [STAGES+1];

    // with two lanes the low granule's odd j brings one x^256 of its own
    pi_crc_granule #(
      .FOLD (LANES == 2 && lane == 0)
    ) u_granule (
      .core_clk      (core_clk),
      .scan_en       (scan_en),
      .in_load       (granule_load),
      .in_data       (granule_data[lane]),
      .crc_guard_64  (granule_guard_64),
      .out_crc       (chain[0]),
      .out_crc_upper (chain_upper[0])
    );

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      localparam int STEP = stage + FIRST_STEP;
      localparam int POSITION = stage + 2;

      logic shift;

      if (STEP == 0) begin : g_low
        assign shift = !stage_high[POSITION];
      end else begin : g_jump
        assign shift = stage_jump[POSITION][STEP];
      end

      // each stage holds the value that it reads, loaded one position before it
      pi_crc_shift_stage #(
        .STEP  (STEP),
        .MERGE (LANES == 1 && stage == STAGES - 1),
        .LAST  (stage == STAGES - 1)
      ) u_stage (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .in_load      (stage_valid[POSITION-1]),
        .out_load     (stage_valid[POSITION]),
        .in_shift     (shift),
        .in_guard_64  (stage_guard_64[POSITION]),
        .in_merge     (stage_high[POSITION]),
        .in_crc       (chain[stage]),
        .in_crc_upper (chain_upper[stage]),
        .out_crc      (chain[stage+1])
      );

      assign chain_upper[stage+1] = chain[stage+1];
    end

    assign lane_crc[lane] = chain[STAGES];
  end

  // lane merge
  if (LANES == 1) begin : g_one_output
    assign out_valid = stage_valid[DEPTH] && stage_high[DEPTH];
    assign out_crc = lane_crc[0];
  end else begin : g_merge
    logic merge_clk;

    pi_clock_gate u_merge_gate (
      .clk         (core_clk),
      .enable      (stage_valid[DEPTH-1]),
      .test_enable (scan_en),
      .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      out_crc <= lane_crc[0] ^ lane_crc[1];
    end

    assign out_valid = stage_valid[DEPTH];
  end

  // The low sideband bits leave twice, the copy for the bank scheduler's
  // decisions.
  assign out_side = side_line[LATENCY-1];
  assign out_key = side_key;

  always_ff @(posedge core_clk) begin
    if (!core_reset && in_valid && !in_error) begin
      assert (in_first_byte <= in_last_byte);
      assert (in_size_4k || in_window < 6'd8);
    end
  end

endmodule
