module pi_acc_unpack
  import pi_acc_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,

  input  logic                beat_valid,
  input  logic [511:0]        beat_data,
  input  logic                beat_error,
  input  logic                beat_end,
  input  logic [9:0]          beat_tag,
  input  logic [7:0]          beat_command,
  input  logic [9:0]          beat_slot,
  input  logic                beat_size_4k,
  input  logic                beat_guard_64,
  input  logic [2:0]          beat_pi_position,
  input  logic [3:0]          beat_pi_count,
  output logic                pi_ready,
  output logic                pi_roomy,

  input  logic                ctx_request,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]        ctx_data,
  // verilator lint_on UNUSEDSIGNAL

  output update_t             first,
  output update_t             second,
  output logic [9:0]          first_slot,
  output logic [9:0]          second_slot,
  input  logic                take_first,
  input  logic                take_second,
  output logic [2:0]          checks [2],
  output logic [1:0]          escapes
);

  // position and count of a beat's PIs, kept apart from its data so that
  // the scheduler reads them straight from registers
  typedef struct packed {
    logic        valid;
    logic        entry;
    logic        context_ready;
    logic [9:0]  slot;
    logic [9:0]  slot_next;
    logic [2:0]  position;
    logic [3:0]  remaining;
    logic        tag_end;
    logic        error;
    logic [9:0]  tag;
    logic [7:0]  command;
    logic        size_4k;
    logic        guard_64;
  } beat_state_t;

  logic [511:0] entry_data [2];
  logic [9:0]   entry_offsets [2][8];
  logic [9:0]   arriving_offsets [8];
  beat_state_t  current;
  beat_state_t  waiting;
  beat_state_t  arriving;
  beat_state_t  current_next;
  beat_state_t  waiting_next;
  logic         tail;

  logic         accept;
  logic         has_pi;
  logic [3:0]   slot_low;
  logic [3:0]   slot_low_next;
  logic [6:0]   slot_high_next;
  logic         allocate;
  logic         request_valid;
  logic         request_entry;
  logic         capture_valid;
  logic         capture_entry;
  context_t [1:0] contexts;
  logic [1:0]     context_type_3;
  logic [2:0]   first_check;
  logic [2:0]   second_check;
  logic         first_escape;
  logic         second_escape;
  logic         release_current;
  logic         released_ready;
  logic         kept_ready;
  logic         released_roomy;
  logic         kept_roomy;
  logic [2:0]   next_position;
  logic [127:0] first_fields;
  logic [127:0] second_fields;
  logic [11:0]  pick_entry;
  logic [11:0]  pick_guard_64;
  logic [7:0]   pick_position [12];
  logic [7:0]   position_next;
  logic [7:0]   current_position;
  logic [7:0]   offset_position;
  logic         offset_entry;
  logic [9:0]   first_offset;
  logic [9:0]   second_offset;

  // Field order {guard, application tag, reference tag}, each big-endian.
  // The 8-byte format fills the low 16 and 32 bits of guard and reference.
  function automatic logic [127:0] pi_fields(input logic [511:0] data, input logic guard_64,
                                             input logic [2:0] index);
    logic [63:0]  short_pi;
    logic [127:0] long_pi;
    logic [63:0]  guard;
    logic [15:0]  application_tag;
    logic [47:0]  reference_tag;
    short_pi = data[64*index +: 64];
    long_pi = data[128*index[1:0] +: 128];
    guard = '0;
    reference_tag = '0;
    if (guard_64) begin
      for (int k = 0; k < 8; k++) begin
        guard[63-8*k -: 8] = long_pi[8*k +: 8];
      end
      application_tag = {long_pi[71:64], long_pi[79:72]};
      for (int k = 0; k < 6; k++) begin
        reference_tag[47-8*k -: 8] = long_pi[80+8*k +: 8];
      end
    end else begin
      guard[15:0] = {short_pi[7:0], short_pi[15:8]};
      application_tag = {short_pi[23:16], short_pi[31:24]};
      for (int k = 0; k < 4; k++) begin
        reference_tag[31-8*k -: 8] = short_pi[32+8*k +: 8];
      end
    end
    return {guard, application_tag, reference_tag};
  endfunction

  // the tag map counts the PIs wholly inside the valid bytes
  assign has_pi = beat_pi_count != 4'd0;

  // The first PI's slot and the one after it add a position below eight,
  // so only the low three bits take an adder and the rest an increment
  // made beside it.
  assign slot_low = {1'b0, beat_slot[2:0]} + {1'b0, beat_pi_position};
  assign slot_low_next = {1'b0, beat_slot[2:0]} + {1'b0, beat_pi_position} + 4'd1;
  assign slot_high_next = beat_slot[9:3] + 7'd1;

  // A beat with neither PI nor end changes nothing and takes no entry.
  assign accept = beat_valid && pi_ready;
  assign allocate = accept && (has_pi || beat_end || beat_error);

  always_comb begin
    arriving.valid = allocate;
    arriving.entry = tail;
    arriving.context_ready = 1'b0;
    arriving.slot = {slot_low[3] ? slot_high_next : beat_slot[9:3], slot_low[2:0]};
    arriving.slot_next = {slot_low_next[3] ? slot_high_next : beat_slot[9:3], slot_low_next[2:0]};
    arriving.position = beat_pi_position;
    arriving.remaining = beat_pi_count;
    arriving.tag_end = beat_end || beat_error;
    arriving.error = beat_error;
    arriving.tag = beat_tag;
    arriving.command = beat_command;
    arriving.size_4k = beat_size_4k;
    arriving.guard_64 = beat_guard_64;
  end

  // candidates from the current beat
  assign next_position = current.position + 3'd1;

  // Fields of the PI at a position given one-hot. The second candidate's
  // position is the next bit up, because it is never past the last one.
  function automatic logic [127:0] pick_fields(input logic [511:0] data, input logic guard_64,
                                               input logic [7:0] position);
    logic [127:0] picked;
    picked = '0;
    for (int q = 0; q < 8; q++) begin
      picked = picked | (pi_fields(data, guard_64, 3'(q)) & {128{position[q]}});
    end
    return picked;
  endfunction

  // Each group of the two PIs' fields has its own copy of the selects,
  // because one register could not drive the whole 512-bit select in time.
  // The tag fields, which the checks take in this cycle, come in groups of
  // eight bits, the guard in groups of sixteen.
  for (genvar g = 0; g < 12; g++) begin : g_pick
    localparam int LOW = g < 8 ? 8 * g : 64 + 16 * (g - 8);
    localparam int WIDTH = g < 8 ? 8 : 16;

    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] first_group;
    logic [127:0] second_group;
    // verilator lint_on UNUSEDSIGNAL

    // the entry picks last, between the two entries' fields
    assign first_group = pick_entry[g] ? pick_fields(entry_data[1], pick_guard_64[g], pick_position[g])
                                       : pick_fields(entry_data[0], pick_guard_64[g], pick_position[g]);
    assign second_group = pick_entry[g] ? pick_fields(entry_data[1], pick_guard_64[g], pick_position[g] << 1)
                                        : pick_fields(entry_data[0], pick_guard_64[g], pick_position[g] << 1);
    assign first_fields[LOW +: WIDTH] = first_group[LOW +: WIDTH];
    assign second_fields[LOW +: WIDTH] = second_group[LOW +: WIDTH];

    always_ff @(posedge core_clk) begin
      pick_entry[g] <= current_next.entry;
      pick_guard_64[g] <= current_next.guard_64;
      pick_position[g] <= position_next;
    end
  end

  // The scheduler has its own copy of the two candidates' slots, the
  // offsets and the next position their own copies of the selects.
  always_ff @(posedge core_clk) begin
    first_slot <= current_next.slot;
    second_slot <= current_next.slot_next;
    current_position <= position_next;
    offset_position <= position_next;
    offset_entry <= current_next.entry;
  end

  always_comb begin
    first = '0;
    first.valid = current.valid && (current.remaining == 4'd0 || current.context_ready);
    first.bank_op = current.remaining != 4'd0;
    first.pi = current.remaining != 4'd0;
    first.slot = current.slot;
    first.value = first_fields[127:64];
    first.size_4k = current.size_4k;
    first.guard_64 = current.guard_64;
    first.pair = 1'b0;
    first.tag_end = current.tag_end && current.remaining <= 4'd1;
    first.error = current.error;
    first.tag = current.tag;
    first.command = current.command;

    second = '0;
    second.valid = current.valid && current.remaining >= 4'd2 && current.context_ready;
    second.bank_op = 1'b1;
    second.pi = 1'b1;
    second.slot = current.slot_next;
    second.value = second_fields[127:64];
    second.size_4k = current.size_4k;
    second.guard_64 = current.guard_64;
    second.pair = 1'b1;
    second.tag_end = current.tag_end && current.remaining == 4'd2;
    second.tag = current.tag;
    second.command = current.command;
  end

  // The grants only select among values prepared from registers, the
  // unpacker's room among them.
  assign release_current = take_first
                           && (current.remaining <= 4'd1 || (take_second && current.remaining == 4'd2));
  // The next beat is let in only while the beat that would be held has at
  // most six PIs left, so both beats' PIs issue within the verdict bound.
  // With at most four left the tag map allows more beats in the lanes. The
  // remaining count is compared for each outcome of the grants, which then
  // only pick.
  assign released_ready = waiting.valid ? !allocate && waiting.remaining <= 4'd6
                                        : !allocate || beat_pi_count <= 4'd6;
  assign kept_ready = !(waiting.valid || allocate)
                      && (take_second ? current.remaining <= 4'd8
                          : take_first ? current.remaining <= 4'd7 : current.remaining <= 4'd6);
  assign released_roomy = waiting.valid ? !allocate && waiting.remaining <= 4'd4
                                        : !allocate || beat_pi_count <= 4'd4;
  assign kept_roomy = !(waiting.valid || allocate)
                      && (take_second ? current.remaining <= 4'd6
                          : take_first ? current.remaining <= 4'd5 : current.remaining <= 4'd4);

  // The one-hot position is made in each branch, a shift of the current
  // one, so that no decode follows the grants.
  always_comb begin
    current_next = current;
    waiting_next = waiting;
    position_next = current_position;
    if (take_second) begin
      current_next.slot = current.slot + 10'd2;
      current_next.slot_next = current.slot + 10'd3;
      current_next.position = current.position + 3'd2;
      current_next.remaining = current.remaining - 4'd2;
      position_next = current_position << 2;
    end else if (take_first) begin
      current_next.slot = current.slot_next;
      current_next.slot_next = current.slot + 10'd2;
      current_next.position = next_position;
      current_next.remaining = current.remaining - 4'd1;
      position_next = current_position << 1;
    end
    current_next.context_ready = current.context_ready || (capture_valid && capture_entry == current.entry);
    waiting_next.context_ready = waiting.context_ready || (capture_valid && capture_entry == waiting.entry);
    if (release_current || !current.valid) begin
      if (waiting.valid) begin
        current_next = waiting_next;
        waiting_next = arriving;
        position_next = 8'd1 << waiting.position;
      end else begin
        current_next = arriving;
        position_next = 8'd1 << arriving.position;
      end
    end else if (allocate) begin
      waiting_next = arriving;
    end
  end

  always_ff @(posedge core_clk) begin
    current <= current_next;
    waiting <= waiting_next;
    if (core_reset) begin
      current.valid <= 1'b0;
      waiting.valid <= 1'b0;
    end
  end

  // Each PI's reference tag less its slot is formed as the beat arrives,
  // for the reference tag check, so no adder follows the PI select.
  for (genvar q = 0; q < 8; q++) begin : g_offset
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] fields;
    // verilator lint_on UNUSEDSIGNAL

    assign fields = pi_fields(beat_data, beat_guard_64, 3'(q));
    assign arriving_offsets[q] = fields[9:0] - beat_slot - 10'(q);
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      entry_data[tail] <= beat_data;
      entry_offsets[tail] <= arriving_offsets;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tail <= 1'b0;
      pi_ready <= 1'b0;
      pi_roomy <= 1'b0;
    end else begin
      pi_ready <= release_current || !current.valid ? released_ready : kept_ready;
      pi_roomy <= release_current || !current.valid ? released_roomy : kept_roomy;
      if (allocate) begin
        tail <= !tail;
      end
    end
  end

  // The tag map reads the context as it loads the beat, a cycle before the
  // beat reaches this unpacker, so the context is in its register by the
  // time the first PI can issue. No other beat takes an entry in between.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      request_valid <= ctx_request;
      capture_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_entry <= tail;
    capture_entry <= request_entry;
  end

  always_ff @(posedge core_clk) begin
    if (capture_valid) begin
      contexts[capture_entry].reference_check <= ctx_data[2];
      contexts[capture_entry].application_check <= ctx_data[3];
      contexts[capture_entry].guard_check <= ctx_data[4];
      contexts[capture_entry].reference_base <= ctx_data[34:25] - ctx_data[14:5];
      contexts[capture_entry].initial_reference <= ctx_data[72:25];
      contexts[capture_entry].initial_high_next <= ctx_data[72:35] + 38'd1;
      contexts[capture_entry].application_tag <= ctx_data[88:73];
      contexts[capture_entry].application_mask <= ctx_data[104:89];
      context_type_3[capture_entry] <= ctx_data[105];
    end
  end

  // stored offsets of the two candidates
  always_comb begin
    first_offset = '0;
    second_offset = '0;
    for (int q = 0; q < 8; q++) begin
      first_offset = first_offset | (entry_offsets[offset_entry][q] & {10{offset_position[q]}});
      if (q > 0) begin
        second_offset = second_offset | (entry_offsets[offset_entry][q] & {10{offset_position[q-1]}});
      end
    end
  end

  // Tag checks of the two candidates, registered for the cycle in which
  // the granted ones are issued, so that a merged PI's errors come from a
  // register. Each is {reference, application, guard check}.
  pi_acc_check u_first_check (
    .pi                (1'b1),
    .entry             (current.entry),
    .guard_64          (current.guard_64),
    .reference_tag     (first_fields[47:0]),
    .reference_offset  (first_offset),
    .application_tag   (first_fields[63:48]),
    .contexts          (contexts),
    .type_3            (context_type_3),
    .reference_error   (first_check[2]),
    .application_error (first_check[1]),
    .guard_check       (first_check[0]),
    .escaped           (first_escape)
  );

  pi_acc_check u_second_check (
    .pi                (1'b1),
    .entry             (current.entry),
    .guard_64          (current.guard_64),
    .reference_tag     (second_fields[47:0]),
    .reference_offset  (second_offset),
    .application_tag   (second_fields[63:48]),
    .contexts          (contexts),
    .type_3            (context_type_3),
    .reference_error   (second_check[2]),
    .application_error (second_check[1]),
    .guard_check       (second_check[0]),
    .escaped           (second_escape)
  );

  always_ff @(posedge core_clk) begin
    checks[0] <= first_check;
    checks[1] <= second_check;
    escapes[0] <= first_escape;
    escapes[1] <= second_escape;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      entry_overrun: assert (!(allocate && current.valid && waiting.valid));
      pair_order: assert (!(take_second && !take_first));
      take_unready: assert (!(take_first && !first.valid) && !(take_second && !second.valid));
    end
  end

endmodule
