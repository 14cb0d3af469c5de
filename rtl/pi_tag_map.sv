module pi_tag_map #(
  parameter int LANE_SPAN = 9
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_rst_n,

  input  logic         tag_valid,
  output logic         tag_ready,
  input  logic [9:0]   tag_id,
  input  logic [24:0]  tag_entry,
  input  logic         tag_last,

  input  logic [255:0] command_marked,
  input  logic [511:0] command_format,
  input  logic         sweep_done,
  output logic         alloc_valid,
  output logic [7:0]   alloc_command,
  output logic         alloc_last,

  input  logic         host_reset_active,
  output logic         tag_ending_done,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic [9:0]   head_tag,
  input  logic [6:0]   head_offset,
  input  logic [5:0]   head_first_byte,
  input  logic [5:0]   head_last_byte,
  input  logic         head_last,
  input  logic         head_error,
  output logic         head_take,
  input  logic         lookup_valid,
  input  logic [9:0]   lookup_tag,
  input  logic [9:0]   lookup_next_tag,
  input  logic [159:0] lookup_next_halves,

  input  logic [1:0]   end_valid,
  input  logic [19:0]  end_tag,

  output logic         beat_valid,
  output logic         beat_metadata,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_first_byte,
  output logic [5:0]   beat_last_byte,
  output logic         beat_error,
  output logic         beat_end,
  output logic [9:0]   beat_tag,
  output logic [7:0]   beat_command,
  output logic [9:0]   beat_slot,
  output logic [5:0]   beat_window,
  output logic         beat_size_4k,
  output logic         beat_guard_64,
  output logic [6:0]   beat_count,
  output logic [2:0]   beat_pi_position,
  output logic [3:0]   beat_pi_count,
  output logic         ctx_read,
  output logic [7:0]   ctx_command,

  output logic         lanes_valid,
  input  logic         lanes_ready,
  output logic         pi_valid,
  input  logic         pi_ready,
  input  logic         pi_roomy
);

  logic        request_valid;
  logic [9:0]  request_id;
  logic [24:0] request_entry;
  logic [31:0] request_command_halves;
  logic [159:0] request_tag_halves;
  logic        request_last;
  logic [9:0]  request_first_slot;
  logic        check_valid;
  logic        check_busy;
  logic        check_marked;
  logic [1:0]  format_groups [16];
  logic [1:0]  group_format [16];
  logic        marked_select;
  logic [1:0]  taken_format;
  logic        take_now;
  logic        taken;
  logic        sweeping;
  logic        ready_next;
  logic [1:0]  active_history;
  logic        any_in_flight;

  logic        pending_valid;
  logic [9:0]  pending_id;
  logic [26:0] pending_record;
  logic        pending_last;
  logic        write_now;

  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] map_read_data [4];
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  lookup_tag_last;
  logic        forward;
  logic [26:0] forward_record;
  logic [26:0] map_record;

  logic        advance;
  logic        directed_next;
  logic        check_live;
  logic        head_end;
  logic        ended;
  logic [9:0]  ended_tag;
  logic        head_directed;
  logic [26:0] head_map;

  logic [5:0]  head_start;
  logic [9:0]  head_first_slot;
  logic        head_metadata;
  logic        head_guard_64;
  logic        head_size_4k;
  logic [3:0]  window_small;
  logic [6:0]  window_large;
  logic [3:0]  slot_step;
  logic        slot_carry;
  logic [4:0]  slot_low;
  logic [5:0]  slot_high_next;
  logic [9:0]  data_slot;
  logic [5:0]  data_window;
  logic [7:0]  pi_slot_long;
  logic [6:0]  pi_slot_short;
  logic [9:0]  pi_slot;
  logic [6:0]  byte_count;
  logic [3:0]  first_pi;
  logic [3:0]  end_pi;
  logic [3:0]  pi_count;

  logic [7:0]  handed_history;
  logic [3:0]  lanes_busy;
  logic        lanes_one;
  logic        lanes_two;
  logic        lanes_three;
  logic        head_settled;
  logic        head_two;
  logic        head_four;
  logic        head_six;
  logic        metadata_open;
  logic        handed;
  logic        beat_leaves;
  logic        beat_open;
  logic        head_open;
  logic        beat_load;

  // tag port, decided from the registered copy of the presented allocation
  assign take_now = tag_valid & tag_ready;

  // The copy also holds the command slot and the tag as predecoded halves,
  // which drive the wide selects below, the tag's low half four times.
  always_ff @(posedge core_clk) begin
    request_valid <= tag_valid;
    request_id <= tag_id;
    request_entry <= tag_entry;
    request_command_halves <= {16'd1 << tag_entry[7:4], 16'd1 << tag_entry[3:0]};
    request_tag_halves <= {32'd1 << tag_id[9:5], {4{32'd1 << tag_id[4:0]}}};
    request_last <= tag_last;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      taken <= 1'b0;
    end else begin
      taken <= take_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweeping <= 1'b1;
    end else if (sweep_done) begin
      sweeping <= 1'b0;
    end
  end

  // The tag's state and the command's mark are looked up from the copy into
  // a second copy, because each is a wide select. The second copy equals
  // the presented allocation once no take has happened for two cycles. A
  // take two cycles back shows as busy through its own allocation, and one
  // a cycle back still needs its own term. The format is needed only at the
  // take, so its select is split over the two cycles, each group of
  // sixteen commands first.
  always_ff @(posedge core_clk) begin
    check_valid <= request_valid;
    check_marked <= marked_select;
    format_groups <= group_format;
  end

  always_comb begin
    marked_select = 1'b0;
    for (int high = 0; high < 16; high++) begin
      group_format[high] = 2'd0;
      for (int low = 0; low < 16; low++) begin
        marked_select = marked_select
                        | (request_command_halves[16 + high] & request_command_halves[low] & command_marked[16*high + low]);
        group_format[high] = group_format[high]
                             | (command_format[2*(16*high + low) +: 2] & {2{request_command_halves[low]}});
      end
    end
  end

  always_comb begin
    taken_format = 2'd0;
    for (int high = 0; high < 16; high++) begin
      taken_format = taken_format | (format_groups[high] & {2{request_command_halves[16 + high]}});
    end
  end

  assign ready_next = check_valid
                    & ~check_busy
                    & check_marked
                    & ~(pending_valid & ~write_now)
                    & ~taken
                    & ~take_now
                    & ~sweeping
                    & ~core_reset
                    & ~host_reset_active;

  pi_ready_reg u_tag_ready (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (ready_next),
    .q       (tag_ready)
  );

  // allocation, written to the map when no lookup needs its bank
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (take_now) begin
      pending_valid <= 1'b1;
    end else if (write_now) begin
      pending_valid <= 1'b0;
    end
  end

  // The pending word is loaded from the copies, which equal the allocation
  // being taken because a presented allocation stays unchanged until then.
  // A metadata read keeps its first sector slot less its start position.
  assign request_first_slot = request_entry[24] ? request_entry[17:8] - {4'd0, request_entry[23:18]} : request_entry[17:8];

  always_ff @(posedge core_clk) begin
    if (take_now) begin
      pending_id <= request_id;
      pending_record <= {taken_format,
                         request_entry[24:18],
                         request_first_slot,
                         request_entry[7:0]};
      pending_last <= request_last;
    end
  end

  assign write_now = pending_valid & ~(lookup_valid & (lookup_tag[1:0] == pending_id[1:0]));

  assign alloc_valid = taken;
  assign alloc_command = pending_record[7:0];
  assign alloc_last = pending_last;

  // tag map, tag t at address t / 4 of bank t mod 4, with guard 64 in bit 25
  // and size 4K in bit 26
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = lookup_valid & (lookup_tag[1:0] == 2'(bank));
    assign write_here = write_now & (pending_id[1:0] == 2'(bank));

    pi_sram_256x34 u_map (
      .clk   (core_clk),
      .ce    (read_here | write_here),
      .we    (write_here),
      .addr  (write_here ? pending_id[9:2] : lookup_tag[9:2]),
      .wdata ({7'd0, pending_record}),
      .rdata (map_read_data[bank])
    );
  end

  // a lookup that meets the unwritten allocation of its tag takes it from
  // the pending register
  always_ff @(posedge core_clk) begin
    lookup_tag_last <= lookup_tag;
    forward <= pending_valid & (pending_id == lookup_tag);
    forward_record <= pending_record;
  end

  assign map_record = forward ? forward_record : map_read_data[lookup_tag_last[1:0]][26:0];

  // per-tag state, updated a cycle after the take of an end beat. The record
  // has no reset, so a take in the first cycle of a core reset still counts.
  assign head_end = head_last | head_error;

  always_ff @(posedge core_clk) begin
    ended <= head_take & head_end;
    ended_tag <= head_tag;
  end

  pi_tag_state u_state (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .host_reset_active (host_reset_active),
    .alloc_valid       (taken),
    .alloc_tag         (pending_id),
    .end_valid         (end_valid),
    .end_tag           (end_tag),
    .take_end          (ended),
    .take_tag          (ended_tag),
    .advance           (advance),
    .next_tag          (lookup_next_tag),
    .next_halves       (lookup_next_halves),
    .held_tag          (lookup_tag_last),
    .check_live        (check_live),
    .port_tag          (request_id),
    .port_halves       (request_tag_halves),
    .port_busy         (check_busy),
    .any_in_flight     (any_in_flight)
  );

  // host reset tag ending, once no allocation taken before tag_ready fell
  // can still be on its way
  always_ff @(posedge core_clk) begin
    active_history <= {active_history[0], host_reset_active};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag_ending_done <= 1'b0;
    end else begin
      tag_ending_done <= host_reset_active & (&active_history) & ~any_in_flight;
    end
  end

  // head entry and its decision, taken as it reaches the head
  assign advance = ~head_valid | head_take;
  assign directed_next = check_live
                       & ~(head_take & head_end & (head_tag == lookup_tag_last))
                       & ~(ended & (ended_tag == lookup_tag_last));

  always_ff @(posedge core_clk) begin
    if (advance) begin
      head_map <= map_record;
      head_directed <= directed_next;
    end
  end

  // slot and window
  assign head_first_slot = head_map[17:8];
  assign head_start = head_map[23:18];
  assign head_metadata = head_map[24];
  assign head_guard_64 = head_map[25];
  assign head_size_4k = head_map[26];

  // The window's carry out of the sector is added with the offset's whole
  // sectors. A data beat moves at most nine slots, so only the low four
  // bits of its slot take an adder, and the upper bits an increment made
  // beside it.
  assign window_small = {1'b0, head_start[2:0]} + {1'b0, head_offset[2:0]};
  assign window_large = {1'b0, head_start} + {1'b0, head_offset[5:0]};
  assign slot_step = head_size_4k ? {3'd0, head_offset[6]} : head_offset[6:3];
  assign slot_carry = head_size_4k ? window_large[6] : window_small[3];
  assign slot_low = {1'b0, head_first_slot[3:0]} + {1'b0, slot_step} + {4'd0, slot_carry};
  assign slot_high_next = head_first_slot[9:4] + 6'd1;
  assign data_slot = {slot_low[4] ? slot_high_next : head_first_slot[9:4], slot_low[3:0]};
  assign data_window = head_size_4k ? window_large[5:0] : {3'd0, window_small[2:0]};
  // A metadata window moves four or eight slots, so the low bits of its
  // slot stay and only the upper ones take an adder.
  assign pi_slot_long = head_first_slot[9:2] + {1'b0, head_offset};
  assign pi_slot_short = head_first_slot[9:3] + head_offset;
  assign pi_slot = head_guard_64 ? {pi_slot_long, head_first_slot[1:0]} : {pi_slot_short, head_first_slot[2:0]};
  assign byte_count = head_error ? 7'd0 : {1'b0, head_last_byte} - {1'b0, head_first_byte} + 7'd1;

  // PIs wholly inside the valid bytes, for the PI unpacker. The first one
  // is at position 8 or 4 only when there is none.
  always_comb begin
    if (head_guard_64) begin
      first_pi = {2'd0, head_first_byte[5:4]} + {3'd0, head_first_byte[3:0] != 4'd0};
      end_pi = {2'd0, head_last_byte[5:4]} + {3'd0, head_last_byte[3:0] == 4'd15};
    end else begin
      first_pi = {1'b0, head_first_byte[5:3]} + {3'd0, head_first_byte[2:0] != 3'd0};
      end_pi = {1'b0, head_last_byte[5:3]} + {3'd0, head_last_byte[2:0] == 3'd7};
    end
  end

  assign pi_count = !head_error && end_pi > first_pi ? end_pi - first_pi : 4'd0;

  // beat register
  assign lanes_valid = beat_valid & ~beat_metadata;
  assign pi_valid = beat_valid & beat_metadata;
  assign beat_leaves = beat_metadata ? pi_ready : lanes_ready;
  assign beat_open = ~beat_valid | beat_leaves;

  // A beat leaves the FIFO only into an empty beat register, so it never
  // waits there after its FIFO read, which starts the 16-cycle verdict
  // bound. A metadata beat also waits until the PIs left in the unpacker,
  // its own PIs and the lane updates still to come fit in the bound.
  assign metadata_open = head_settled & pi_ready
                         & (lanes_one
                            | lanes_two & (head_four | head_six & pi_roomy)
                            | lanes_three & head_two & pi_roomy);
  assign head_open = ~beat_valid & (~head_metadata | metadata_open);
  assign head_take = head_valid & (~head_directed | head_open);
  assign beat_load = head_take & head_directed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else if (beat_open) begin
      beat_valid <= beat_load;
    end
  end

  // A metadata beat with PIs reads its command's context as it loads, so
  // the context arrives one cycle after the beat reaches the PI unpacker.
  assign ctx_read = head_valid & head_directed & head_metadata & ~beat_valid & metadata_open
                    & (pi_count != 4'd0);
  assign ctx_command = head_map[7:0];

  always_ff @(posedge core_clk) begin
    if (beat_load) begin
      beat_metadata <= head_metadata;
      beat_first_byte <= head_first_byte;
      beat_last_byte <= head_last_byte;
      beat_error <= head_error;
      beat_end <= head_end;
      beat_tag <= head_tag;
      beat_command <= head_map[7:0];
      beat_slot <= head_metadata ? pi_slot : data_slot;
      beat_window <= data_window;
      beat_size_4k <= head_size_4k;
      beat_guard_64 <= head_guard_64;
      beat_count <= byte_count;
      beat_pi_position <= first_pi[2:0];
      beat_pi_count <= pi_count;
    end
  end

  // an error beat keeps the last data, it carries none of its own
  always_ff @(posedge core_clk) begin
    if (beat_load & ~head_error) begin
      beat_data <= head_data;
    end
  end

  // Beats in the lanes whose update has not been offered yet, those handed
  // over in the last LANE_SPAN cycles, compared ahead into registers.
  assign handed = lanes_valid & lanes_ready;

  always_comb begin
    lanes_busy = {3'd0, handed};
    for (int i = 0; i < LANE_SPAN - 1; i++) begin
      lanes_busy = lanes_busy + {3'd0, handed_history[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      handed_history <= '0;
      lanes_one <= 1'b1;
      lanes_two <= 1'b1;
      lanes_three <= 1'b1;
    end else begin
      handed_history <= {handed_history[6:0], handed};
      lanes_one <= lanes_busy <= 4'd1;
      lanes_two <= lanes_busy <= 4'd2;
      lanes_three <= lanes_busy <= 4'd3;
    end
  end

  // The head's PI count is classed a cycle after the entry reaches the
  // head, which keeps the count's adders off the take.
  always_ff @(posedge core_clk) begin
    head_settled <= head_valid & ~advance;
    head_two <= pi_count <= 4'd2;
    head_four <= pi_count <= 4'd4;
    head_six <= pi_count <= 4'd6;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      beat_waits: assert (!(beat_valid && !beat_leaves));
    end
  end

endmodule
