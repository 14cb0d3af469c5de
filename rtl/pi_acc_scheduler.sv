module pi_acc_scheduler
  import pi_acc_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       enable,

  // verilator lint_off UNUSEDSIGNAL
  input  update_t    lane,
  input  logic       lane_held,
  input  logic [9:0] held_slot,
  input  logic       held_bank,
  input  logic [9:0] arriving_slot,
  input  logic       arriving_bank,
  input  logic       early_valid,
  input  logic [9:0] early_slot,
  input  logic       early_bank,
  input  logic [6:0] early_count,
  input  update_t    first,
  input  update_t    second,
  input  logic [9:0] first_slot,
  input  logic [9:0] second_slot,
  input  update_t    walk,
  // verilator lint_on UNUSEDSIGNAL

  output logic       take_lane,
  output logic       take_early,
  output logic       take_first,
  output logic       take_second,
  output logic       walk_ok,

  output update_t    issue [2],
  output update_t    lane_record,
  output update_t    first_record,
  output update_t    second_record,
  output logic [3:0] issue_read [2],
  output logic [9:0] read_slots [4],
  output logic [3:0] merge_valid,
  output logic [3:0] merge_lane,
  output logic [3:0] merge_first,
  output logic [3:0] merge_pi,
  output logic [7:0] merged_count [4]
);

  // the fields that a granted update carries into its issue record
  typedef struct packed {
    logic [9:0]  slot;
    logic [63:0] value;
    logic        size_4k;
    logic        guard_64;
    logic        tag_end;
    logic [9:0]  tag;
    logic [7:0]  command;
  } candidate_t;


  // banks read in this cycle, so writing in the next, and their slots
  logic [3:0] reading;
  logic [9:0] reading_slot [4];
  logic [6:0] reading_count [4];
  logic [3:0] reading_update;
  logic [7:0] lane_sum [4];
  logic [3:0] lane_merges;

  logic       lane_aged;
  logic       take_aged;
  logic       aged_ok;
  logic       lane_fresh;
  logic [9:0] lane_slot;
  logic       lane_bank_op;
  logic [6:0] lane_count;
  logic       early_merge;
  logic       early_ok;
  logic       early_issued;
  logic       held_merge;
  logic       held_ok;
  logic       arriving_merge;
  logic       arriving_ok;
  logic       first_ok;
  logic       second_ok;
  logic       walk_bank_ok;
  logic       lane_merge;
  logic       first_merge;
  logic       second_merge;
  logic       take_walk;
  logic       lane_first_bank;
  logic       lane_walk_bank;
  logic       lane_reads;
  logic       first_reads;
  logic       second_reads;
  logic [3:0] lane_hit;
  logic [3:0] first_hit;
  logic [3:0] second_hit;
  logic [3:0] walk_hit;
  logic [3:0] merge_into [2];

  candidate_t lane_candidate;
  candidate_t first_candidate;
  candidate_t second_candidate;
  logic [6:0] lane_candidate_count;
  logic       lane_candidate_error;
  logic       first_candidate_pi;
  logic       first_candidate_error;
  logic       walk_candidate_clear;
  logic [9:0] walk_candidate_slot;
  logic [7:0] walk_candidate_command;
  logic       issue_lane;
  logic [1:0] issue_first;
  logic       issue_second;
  logic [1:0] issue_walk;
  logic [1:0] issue_merge;
  update_t    walk_record;

  // Each bank's slot is compared apart and the bank then picks, so the
  // compare does not wait for a select. A reading bank's slot always has
  // the bank in its low bits.
  function automatic logic merges(input logic updating, input logic [9:0] slot, input logic [3:0] busy,
                                  input logic [3:0] busy_update, input logic [9:0] busy_slot [4]);
    logic [3:0] hit;
    for (int b = 0; b < 4; b++) begin
      hit[b] = busy[b] && busy_update[b] && busy_slot[b][9:2] == slot[9:2] && slot[1:0] == b[1:0];
    end
    return updating && hit != 4'd0;
  endfunction

  function automatic logic same_bank(input logic a_bank_op, input logic [1:0] a_bank,
                                     input logic b_bank_op, input logic [1:0] b_bank);
    return a_bank_op && b_bank_op && a_bank == b_bank;
  endfunction

  // A bank that writes in the next cycle takes only a merge. The lane
  // update is decided for each of its three candidates, the hold register,
  // an update arriving from the lanes and one the lanes announce for the
  // next cycle, and registered selects pick last. An announced update is
  // fresh, the other two have waited.
  assign held_merge = merges(held_bank, held_slot, reading, reading_update, reading_slot);
  assign arriving_merge = merges(arriving_bank, arriving_slot, reading, reading_update, reading_slot);
  assign early_merge = merges(early_bank, early_slot, reading, reading_update, reading_slot);
  assign held_ok = !held_bank || !reading[held_slot[1:0]] || held_merge;
  assign arriving_ok = !arriving_bank || !reading[arriving_slot[1:0]] || arriving_merge;
  assign early_ok = !early_bank || !reading[early_slot[1:0]] || early_merge;
  assign lane_aged = lane.valid;
  assign lane_fresh = !lane.valid && early_valid;
  assign lane_merge = lane_held ? held_merge : (lane_aged ? arriving_merge : early_merge);
  assign aged_ok = lane_held ? held_ok : arriving_ok;
  assign lane_slot = lane_aged ? lane.slot : early_slot;
  assign lane_bank_op = lane_aged ? lane.bank_op : early_bank;
  assign lane_count = lane_aged ? lane.count : early_count;
  // The PI candidates' slots come from a copy of their own for these
  // decisions.
  assign first_merge = merges(first.bank_op, first_slot, reading, reading_update, reading_slot);
  assign second_merge = merges(1'b1, second_slot, reading, reading_update, reading_slot);
  assign first_ok = first.valid && (!first.bank_op || !reading[first_slot[1:0]] || first_merge);
  assign second_ok = second.valid && (!reading[second_slot[1:0]] || second_merge);
  assign walk_bank_ok = !reading[walk.slot[1:0]];

  // Aged lane update, then PIs in pairs, then a fresh lane update, then
  // walk steps. An aged update goes first so that none waits more than two
  // cycles, and a fresh one yields to any PI that can issue so that a lane
  // stream into one bank cannot hold a PI back. Only an aged update can
  // stop a PI, which keeps the fresh decision off the PI grants. Walk steps
  // take no bank while a PI is offered.
  assign take_aged = enable && lane_aged && aged_ok;
  assign take_lane = take_aged || (enable && lane_fresh && early_ok && !first_ok);
  assign take_early = take_lane && lane_fresh;
  assign lane_first_bank = same_bank(lane.bank_op, lane.slot[1:0], first.bank_op, first_slot[1:0]);
  assign lane_walk_bank = same_bank(lane_bank_op, lane_slot[1:0], 1'b1, walk.slot[1:0]);
  assign take_first = enable && first_ok && !(take_aged && lane_first_bank);
  assign take_second = take_first && second_ok && !take_aged;
  assign walk_ok = enable && walk_bank_ok && !first.valid && !(take_lane && lane_walk_bank);
  assign take_walk = walk_ok && walk.valid;

  // Bank state for the next cycle comes straight from the grants. The lane
  // goes to issue slot 0, the first PI to slot 0 unless the lane took it,
  // the second PI to slot 1, and a walk step to whichever slot is left.
  assign lane_reads = take_lane && lane_bank_op && !lane_merge;
  assign first_reads = take_first && first.bank_op && !first_merge;
  assign second_reads = take_second && !second_merge;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_hit[b] = lane_reads && lane_slot[1:0] == b[1:0];
      first_hit[b] = first_reads && first_slot[1:0] == b[1:0];
      second_hit[b] = second_reads && second_slot[1:0] == b[1:0];
      walk_hit[b] = take_walk && walk.slot[1:0] == b[1:0];
      merge_into[0][b] = (take_lane && lane_merge && lane_slot[1:0] == b[1:0])
                         || (!take_lane && take_first && first_merge && first_slot[1:0] == b[1:0]);
      merge_into[1][b] = (take_lane && take_first && first_merge && first_slot[1:0] == b[1:0])
                         || (take_second && second_merge && second_slot[1:0] == b[1:0]);
    end
  end

  // Every candidate is registered in every cycle, granted or not, and the
  // grants load only the select bits below. The issue records are picked
  // from these registers in the next cycle, in which the banks read, so the
  // grants do not drive the records' wide inputs.
  always_ff @(posedge core_clk) begin
    lane_candidate <= '{slot: lane.slot, value: lane.value, size_4k: lane.size_4k, guard_64: lane.guard_64,
                        tag_end: lane.tag_end, tag: lane.tag, command: lane.command};
    lane_candidate_count <= lane.count;
    lane_candidate_error <= lane.error;
    first_candidate <= '{slot: first.slot, value: first.value, size_4k: first.size_4k, guard_64: first.guard_64,
                         tag_end: first.tag_end, tag: first.tag, command: first.command};
    first_candidate_pi <= first.pi;
    first_candidate_error <= first.error;
    second_candidate <= '{slot: second.slot, value: second.value, size_4k: second.size_4k,
                          guard_64: second.guard_64, tag_end: second.tag_end, tag: second.tag,
                          command: second.command};
    walk_candidate_clear <= walk.clear;
    walk_candidate_slot <= walk.slot;
    walk_candidate_command <= walk.command;
  end

  // The banks that each issue slot reads are decoded ahead. A merge is
  // decoded for each bank instead, in separate registers for its valid, its
  // source and whether it is a PI, because each drives its own part of the
  // bank's write.
  always_ff @(posedge core_clk) begin
    early_issued <= take_early;
    issue_lane <= take_lane;
    issue_first[0] <= !take_lane && take_first;
    issue_first[1] <= take_lane && take_first;
    issue_second <= take_second;
    issue_walk[0] <= take_walk && !take_lane && !take_first;
    issue_walk[1] <= take_walk && (take_lane || take_first);
    issue_merge[0] <= (take_lane && lane_merge) || (!take_lane && take_first && first_merge);
    issue_merge[1] <= (take_lane && take_first && first_merge) || (take_second && second_merge);
    for (int b = 0; b < 4; b++) begin
      issue_read[0][b] <= lane_hit[b] || (!take_lane && first_hit[b]) || (!take_lane && !take_first && walk_hit[b]);
      issue_read[1][b] <= (take_lane && first_hit[b]) || second_hit[b] || ((take_lane || take_first) && walk_hit[b]);
      merge_valid[b] <= merge_into[0][b] || merge_into[1][b];
      merge_lane[b] <= take_lane && merge_into[0][b];
      merge_first[b] <= (!take_lane && merge_into[0][b]) || (take_lane && merge_into[1][b]);
      merge_pi[b] <= (merge_into[0][b] && !take_lane) || merge_into[1][b];
    end
    if (core_reset) begin
      early_issued <= 1'b0;
      issue_lane <= 1'b0;
      issue_first <= '0;
      issue_second <= 1'b0;
      issue_walk <= '0;
      issue_merge <= '0;
      issue_read[0] <= '0;
      issue_read[1] <= '0;
      merge_valid <= '0;
      merge_pi <= '0;
    end
  end

  // Records of the registered candidates. A lane update granted fresh
  // has just reached the lanes' output, which stands in for its candidate
  // register.
  always_comb begin
    lane_record = '0;
    lane_record.valid = 1'b1;
    if (early_issued) begin
      lane_record.bank_op = !lane.error;
      lane_record.slot = lane.slot;
      lane_record.value = lane.value;
      lane_record.count = lane.count;
      lane_record.size_4k = lane.size_4k;
      lane_record.guard_64 = lane.guard_64;
      lane_record.tag_end = lane.tag_end;
      lane_record.error = lane.error;
      lane_record.tag = lane.tag;
      lane_record.command = lane.command;
    end else begin
      lane_record.bank_op = !lane_candidate_error;
      lane_record.slot = lane_candidate.slot;
      lane_record.value = lane_candidate.value;
      lane_record.count = lane_candidate_count;
      lane_record.size_4k = lane_candidate.size_4k;
      lane_record.guard_64 = lane_candidate.guard_64;
      lane_record.tag_end = lane_candidate.tag_end;
      lane_record.error = lane_candidate_error;
      lane_record.tag = lane_candidate.tag;
      lane_record.command = lane_candidate.command;
    end

    first_record = '0;
    first_record.valid = 1'b1;
    first_record.bank_op = first_candidate_pi;
    first_record.pi = first_candidate_pi;
    first_record.slot = first_candidate.slot;
    first_record.value = first_candidate.value;
    first_record.size_4k = first_candidate.size_4k;
    first_record.guard_64 = first_candidate.guard_64;
    first_record.tag_end = first_candidate.tag_end;
    first_record.error = first_candidate_error;
    first_record.tag = first_candidate.tag;
    first_record.command = first_candidate.command;

    second_record = '0;
    second_record.valid = 1'b1;
    second_record.bank_op = 1'b1;
    second_record.pi = 1'b1;
    second_record.pair = 1'b1;
    second_record.slot = second_candidate.slot;
    second_record.value = second_candidate.value;
    second_record.size_4k = second_candidate.size_4k;
    second_record.guard_64 = second_candidate.guard_64;
    second_record.tag_end = second_candidate.tag_end;
    second_record.tag = second_candidate.tag;
    second_record.command = second_candidate.command;

    walk_record = '0;
    walk_record.valid = 1'b1;
    walk_record.bank_op = 1'b1;
    walk_record.mark = !walk_candidate_clear;
    walk_record.clear = walk_candidate_clear;
    walk_record.slot = walk_candidate_slot;
    walk_record.command = walk_candidate_command;
  end

  // issue slots: lane, first PI or walk step in slot 0, first PI, second PI
  // or walk step in slot 1
  always_comb begin
    issue[0] = '0;
    if (issue_lane) begin
      issue[0] = lane_record;
    end else if (issue_first[0]) begin
      issue[0] = first_record;
    end else if (issue_walk[0]) begin
      issue[0] = walk_record;
    end
    issue[0].merge = issue_merge[0];

    issue[1] = '0;
    if (issue_first[1]) begin
      issue[1] = first_record;
    end else if (issue_second) begin
      issue[1] = second_record;
    end else if (issue_walk[1]) begin
      issue[1] = walk_record;
    end
    issue[1].merge = issue_merge[1];
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      reading[b] <= lane_hit[b] || first_hit[b] || second_hit[b] || walk_hit[b];
      reading_update[b] <= lane_hit[b] || first_hit[b] || second_hit[b];
      reading_slot[b] <= ({10{lane_hit[b]}} & lane_slot) | ({10{first_hit[b]}} & first_slot)
                         | ({10{second_hit[b]}} & second_slot) | ({10{walk_hit[b]}} & walk.slot);
      // a copy for the banks' read addresses
      read_slots[b] <= ({10{lane_hit[b]}} & lane_slot) | ({10{first_hit[b]}} & first_slot)
                       | ({10{second_hit[b]}} & second_slot) | ({10{walk_hit[b]}} & walk.slot);
      reading_count[b] <= {7{lane_hit[b]}} & lane_count;
    end
    if (core_reset) begin
      reading <= '0;
    end
  end

  // Byte counts of a merge, added here so that the bank reads them from a
  // register. Only lane updates carry bytes, so a merged PI leaves the
  // count that the bank is writing.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_sum[b] = {1'b0, reading_count[b]} + {1'b0, lane_count};
      lane_merges[b] = take_lane && lane_merge && lane_slot[1:0] == b[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      merged_count[b] <= lane_merges[b] ? lane_sum[b] : {1'b0, reading_count[b]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      bank_collision: assert (!(issue[0].valid && issue[1].valid && issue[0].bank_op && issue[1].bank_op
                                && issue[0].slot[1:0] == issue[1].slot[1:0]));
      pair_banks: assert (!(second.valid && first.slot[1:0] == second.slot[1:0]));
    end
  end

endmodule
