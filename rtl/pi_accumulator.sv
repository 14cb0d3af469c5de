module pi_accumulator
  import pi_acc_pkg::*;
#(
  parameter int SIDE_WIDTH = 48
) (
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  logic                  lane_valid,
  input  logic [63:0]           lane_crc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SIDE_WIDTH-1:0] lane_side,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]            lane_key,
  input  logic                  lane_early_valid,
  input  logic [9:0]            lane_early_key,
  input  logic [6:0]            lane_early_count,
  input  logic                  lane_early_error,

  input  logic                  beat_valid,
  input  logic                  beat_metadata,
  input  logic [511:0]          beat_data,
  input  logic                  beat_error,
  input  logic                  beat_end,
  input  logic [9:0]            beat_tag,
  input  logic [7:0]            beat_command,
  input  logic [9:0]            beat_slot,
  input  logic                  beat_size_4k,
  input  logic                  beat_guard_64,
  input  logic [2:0]            beat_pi_position,
  input  logic [3:0]            beat_pi_count,
  output logic                  pi_ready,
  output logic                  pi_roomy,

  input  logic                  ctx_request,
  input  logic [127:0]          ctx_data,

  input  logic                  walk_valid,
  input  logic                  walk_error,
  input  logic [9:0]            walk_slot,
  input  logic [7:0]            walk_command,
  input  logic                  walk_last,
  output logic                  walk_ready,
  output logic                  walk_taken,
  output logic                  walk_taken_error,
  output logic [7:0]            walk_taken_command,

  output logic [1:0]            end_valid,
  output logic [19:0]           end_tag,
  output logic [15:0]           end_command,
  output logic [1:0]            end_error,

  output logic [1:0]            verdict_valid,
  output logic [19:0]           verdict_slot,
  output logic [15:0]           verdict_command,
  output logic [7:0]            verdict_flags,
  output logic                  sweep_done,

  output logic [1:0]            vrd_valid,
  output logic [19:0]           vrd_slot,
  output logic [15:0]           vrd_command,
  output logic [1:0]            vrd_pass,
  output logic [7:0]            vrd_flags
);

  localparam int LANE_WIDTH = 64 + 39;

  logic                  lane_head_valid;
  logic [LANE_WIDTH-1:0] lane_head;
  logic                  lane_held;
  // verilator lint_off UNUSEDSIGNAL
  logic [36:0]           lane_held_early;
  logic [36:0]           lane_arriving_early;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]            lane_held_slot;
  logic [LANE_WIDTH-1:0] lane_entry;
  update_t               lane_update;
  update_t               first_update;
  update_t               second_update;
  logic [9:0]            first_slot;
  logic [9:0]            second_slot;
  update_t               walk_update;
  update_t               issue [2];
  logic [3:0]            issue_read [2];
  logic [9:0]            read_slots [4];
  logic [3:0]            merge_valid;
  logic [3:0]            merge_lane;
  logic [3:0]            merge_first;
  logic [3:0]            merge_pi;
  update_t               lane_record;
  update_t               first_record;
  update_t               second_record;
  write_t                lane_write;
  write_t                first_write;
  write_t                second_write;
  logic [7:0]            merged_count [4];
  logic [2:0]            checks [2];
  logic [1:0]            escapes;
  logic                  take_lane;
  logic                  take_early;
  logic                  lane_taken_early;
  logic                  take_first;
  logic                  take_second;
  logic                  walk_ok;
  logic [7:0]            sweep_address;
  write_t                issued [2];
  capture_t              captures [4];
  logic [1:0]            walk_count;
  logic [1:0]            walk_count_kept;
  logic [1:0]            walk_count_popped;
  logic                  walk_push;
  logic                  walk_pop;
  logic [19:0]           walk_arriving;
  logic [19:0]           walk_steps [3];
  logic [19:0]           walk_head;
  logic [1:0]            walk_write_pointer;
  logic [1:0]            walk_read_pointer;
  logic                  scheduler_enable;
  logic [3:0]            bank_swept;

  // lane hold register. An update granted as the lanes announced it does
  // not enter.
  assign lane_entry = {lane_crc, lane_side[38:0]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_taken_early <= 1'b0;
    end else begin
      lane_taken_early <= take_early;
    end
  end

  pi_acc_queue #(
    .WIDTH (LANE_WIDTH),
    .EARLY (37),
    .KEY   (10)
  ) u_lane_queue (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .in_valid       (lane_valid && !lane_taken_early && !core_reset),
    .in_data        (lane_entry),
    .out_valid      (lane_head_valid),
    .out_data       (lane_head),
    .out_held       (lane_held),
    .held_early     (lane_held_early),
    .arriving_early (lane_arriving_early),
    .held_key       (lane_held_slot),
    .take           (take_lane && !take_early)
  );

  // An error beat ends its tag and touches no bank.
  always_comb begin
    lane_update = '0;
    lane_update.valid = lane_head_valid;
    lane_update.bank_op = !lane_head[29];
    lane_update.slot = lane_head[9:0];
    lane_update.value = lane_head[LANE_WIDTH-1:39];
    lane_update.count = lane_head[36:30];
    lane_update.size_4k = lane_head[37];
    lane_update.guard_64 = lane_head[38];
    lane_update.tag_end = lane_head[28] || lane_head[29];
    lane_update.error = lane_head[29];
    lane_update.tag = lane_head[27:18];
    lane_update.command = lane_head[17:10];
  end

  // PI unpack
  pi_acc_unpack u_unpack (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .beat_valid       (beat_valid && beat_metadata),
    .beat_data        (beat_data),
    .beat_error       (beat_error),
    .beat_end         (beat_end),
    .beat_tag         (beat_tag),
    .beat_command     (beat_command),
    .beat_slot        (beat_slot),
    .beat_size_4k     (beat_size_4k),
    .beat_guard_64    (beat_guard_64),
    .beat_pi_position (beat_pi_position),
    .beat_pi_count    (beat_pi_count),
    .pi_ready         (pi_ready),
    .pi_roomy         (pi_roomy),
    .ctx_request      (ctx_request),
    .ctx_data         (ctx_data),
    .first            (first_update),
    .second           (second_update),
    .first_slot       (first_slot),
    .second_slot      (second_slot),
    .take_first       (take_first),
    .take_second      (take_second),
    .checks           (checks),
    .escapes          (escapes)
  );

  // Walk steps wait here in a buffer of three, so the grant stays local and
  // the tracker sees a registered ready. The ready counts only the steps
  // that arrive, not those that leave, so the late grant does not reach
  // it, and the third entry keeps a step a cycle moving through. The record
  // of a command's last step goes back to the tracker once that step is
  // issued.
  assign walk_arriving = {walk_error, walk_last, walk_command, walk_slot};
  assign walk_push = walk_valid && walk_ready;
  assign walk_pop = walk_ok && walk_count != 2'd0;
  assign walk_count_kept = walk_count + {1'b0, walk_push};
  assign walk_count_popped = walk_count + {1'b0, walk_push} - 2'd1;

  // The entries stay where they are written, so the late grant moves only
  // the read pointer and picks between counts made without it.
  assign walk_head = walk_steps[walk_read_pointer];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      walk_count <= '0;
      walk_write_pointer <= 2'd0;
      walk_read_pointer <= 2'd0;
      walk_ready <= 1'b0;
      walk_taken <= 1'b0;
    end else begin
      walk_count <= walk_pop ? walk_count_popped : walk_count_kept;
      if (walk_push) begin
        walk_write_pointer <= walk_write_pointer == 2'd2 ? 2'd0 : walk_write_pointer + 2'd1;
      end
      if (walk_pop) begin
        walk_read_pointer <= walk_read_pointer == 2'd2 ? 2'd0 : walk_read_pointer + 2'd1;
      end
      walk_ready <= walk_count_kept != 2'd3;
      walk_taken <= walk_pop && walk_head[18];
    end
  end

  always_ff @(posedge core_clk) begin
    walk_taken_error <= walk_head[19];
    walk_taken_command <= walk_head[17:10];
    if (walk_push) begin
      walk_steps[walk_write_pointer] <= walk_arriving;
    end
  end

  always_comb begin
    walk_update = '0;
    walk_update.valid = walk_count != 2'd0;
    walk_update.bank_op = 1'b1;
    walk_update.mark = !walk_head[19];
    walk_update.clear = walk_head[19];
    walk_update.slot = walk_head[9:0];
    walk_update.command = walk_head[17:10];
  end

  // bank scheduler, idle during the sweep
  pi_acc_scheduler u_scheduler (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .enable        (scheduler_enable),
    .lane          (lane_update),
    .lane_held     (lane_held),
    .held_slot     (lane_held_slot),
    .held_bank     (!lane_held_early[29]),
    .arriving_slot (lane_key),
    .arriving_bank (!lane_arriving_early[29]),
    .early_valid   (lane_early_valid),
    .early_slot    (lane_early_key),
    .early_bank    (!lane_early_error),
    .early_count   (lane_early_count),
    .first         (first_update),
    .second        (second_update),
    .first_slot    (first_slot),
    .second_slot   (second_slot),
    .walk          (walk_update),
    .take_lane     (take_lane),
    .take_early    (take_early),
    .take_first    (take_first),
    .take_second   (take_second),
    .walk_ok       (walk_ok),
    .issue         (issue),
    .issue_read    (issue_read),
    .lane_record   (lane_record),
    .first_record  (first_record),
    .second_record (second_record),
    .read_slots    (read_slots),
    .merge_valid   (merge_valid),
    .merge_lane    (merge_lane),
    .merge_first   (merge_first),
    .merge_pi      (merge_pi),
    .merged_count  (merged_count)
  );

  // Write records, with the tag checks that the PI unpacker made a cycle
  // ahead. The merges take theirs straight from the registered candidates.
  function automatic write_t write_record(input update_t record, input logic [2:0] check, input logic escaped,
                                         input logic lane);
    write_t result;
    result.valid = record.valid && record.bank_op;
    result.lane = lane;
    result.pi = record.pi;
    result.mark = record.mark;
    result.clear = record.clear;
    result.slot = record.slot;
    result.value = record.value;
    result.size_4k = record.size_4k;
    result.guard_64 = record.guard_64;
    result.application_error = record.pi && check[1] && !escaped;
    result.reference_error = record.pi && check[2] && !escaped;
    result.guard_check = record.pi && check[0] && !escaped;
    result.command = record.command;
    return result;
  endfunction

  for (genvar i = 0; i < 2; i++) begin : g_issued
    assign issued[i] = write_record(issue[i], checks[issue[i].pair], escapes[issue[i].pair], i[0]);
  end

  assign lane_write = write_record(lane_record, 3'd0, 1'b0, 1'b0);
  assign first_write = write_record(first_record, checks[0], escapes[0], 1'b0);
  assign second_write = write_record(second_record, checks[1], escapes[1], 1'b0);

  // tag ends, two cycles after issue
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      end_valid[i] <= issue[i].valid && issue[i].tag_end;
      end_tag[10*i +: 10] <= issue[i].tag;
      end_command[8*i +: 8] <= issue[i].command;
      end_error[i] <= issue[i].error;
    end
    if (core_reset) begin
      end_valid <= '0;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] read_hit;
    write_t     read_record;
    write_t     merge_record;

    always_comb begin
      for (int i = 0; i < 2; i++) begin
        read_hit[i] = issue_read[i][b];
      end
      read_record = read_hit[1] ? issued[1] : issued[0];
      merge_record = merge_lane[b] ? lane_write : (merge_first[b] ? first_write : second_write);
      merge_record.valid = merge_valid[b];
      merge_record.pi = merge_pi[b];
    end

    pi_acc_bank u_bank (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .sweep         (!core_reset && !bank_swept[b]),
      .sweep_address (sweep_address),
      .read_valid    (read_hit[0] || read_hit[1]),
      .read_address  (read_slots[b][9:2]),
      .read_record   (read_record),
      .merge         (merge_record),
      .merge_lane    (merge_lane[b]),
      .merged_count  (merged_count[b]),
      .capture       (captures[b])
    );
  end

  // verdicts
  pi_acc_verdict u_verdict (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .captures        (captures),
    .verdict_valid   (verdict_valid),
    .verdict_slot    (verdict_slot),
    .verdict_command (verdict_command),
    .verdict_flags   (verdict_flags),
    .vrd_valid       (vrd_valid),
    .vrd_slot        (vrd_slot),
    .vrd_command     (vrd_command),
    .vrd_pass        (vrd_pass),
    .vrd_flags       (vrd_flags)
  );

  // Table sweep after core reset. The scheduler and each bank have their
  // own copy of the done flag, because it reaches every bit of the write
  // data.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
      scheduler_enable <= 1'b0;
      bank_swept <= '0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done <= sweep_address == 8'd255;
      scheduler_enable <= sweep_address == 8'd255;
      bank_swept <= {4{sweep_address == 8'd255}};
    end
  end

  // A lane update is granted at most two cycles after the lanes announce
  // it, and a verdict leaves two cycles after its write.
  logic [1:0] completed [2];
  logic [9:0] completed_slot [2][2];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      completed[i][0] <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (captures[b].valid && captures[b].lane == i[0]) begin
          completed[i][0] <= 1'b1;
          completed_slot[i][0] <= captures[b].slot;
        end
      end
      completed[i][1] <= completed[i][0];
      completed_slot[i][1] <= completed_slot[i][0];
    end
    if (core_reset) begin
      completed[0] <= '0;
      completed[1] <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      lane_wait: assert (!(sweep_done && lane_held && !take_lane));
      announced: assert (!(lane_valid && !lane_taken_early && !$past(lane_early_valid)));
      for (int i = 0; i < 2; i++) begin
        verdict_delay: assert (verdict_valid[i] == completed[i][1]
                               && (!verdict_valid[i] || verdict_slot[10*i +: 10] == completed_slot[i][1]));
      end
    end
  end

endmodule
