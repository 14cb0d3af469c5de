`timescale 1ns/1ps

package pi_ref_model;

  localparam int SECTOR_SLOTS = 1024;
  localparam int COMMAND_SLOTS = 256;
  localparam int TAGS = 1024;
  localparam int NAMESPACES = 16;

  // verdict flags
  localparam logic [3:0] GUARD_ERROR = 4'b0001;
  localparam logic [3:0] APPLICATION_ERROR = 4'b0010;
  localparam logic [3:0] REFERENCE_ERROR = 4'b0100;
  localparam logic [3:0] TRANSFER_ERROR = 4'b1000;

  localparam logic [15:0] CRC16_POLYNOMIAL = 16'h8bb7;
  localparam logic [63:0] CRC64_POLYNOMIAL = 64'had93d23594c93659;

  // published check values over "123456789"
  localparam logic [15:0] CRC16_CHECK = 16'hd0db;
  localparam logic [63:0] CRC64_CHECK = 64'hae8b14860a799888;

  // formats
  function automatic int sector_size(bit size_4k);
    return size_4k ? 4096 : 512;
  endfunction

  function automatic int pi_size(bit guard_64);
    return guard_64 ? 16 : 8;
  endfunction

  // a type field of 0 is taken as type 1
  function automatic int protection_type(logic [1:0] field);
    return field == 2'd0 ? 1 : int'(field);
  endfunction

  function automatic int windows_per_sector(bit size_4k);
    return sector_size(size_4k) / 64;
  endfunction

  function automatic int pis_per_window(bit guard_64);
    return 64 / pi_size(guard_64);
  endfunction

  // bit-serial crcs
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    logic [15:0] result;
    result = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (result[15])
        result = {result[14:0], 1'b0} ^ CRC16_POLYNOMIAL;
      else
        result = {result[14:0], 1'b0};
    end
    return result;
  endfunction

  function automatic logic [63:0] reflect64(logic [63:0] value);
    logic [63:0] result;
    for (int i = 0; i < 64; i++)
      result[i] = value[63 - i];
    return result;
  endfunction

  // reflected register: bit 0 takes the first bit of each byte
  function automatic logic [63:0] crc64_byte(logic [63:0] crc, logic [7:0] value);
    logic [63:0] polynomial;
    logic [63:0] result;
    polynomial = reflect64(CRC64_POLYNOMIAL);
    result = crc ^ {56'h0, value};
    for (int i = 0; i < 8; i++) begin
      if (result[0])
        result = (result >> 1) ^ polynomial;
      else
        result = result >> 1;
    end
    return result;
  endfunction

  function automatic logic [63:0] guard_start(bit guard_64);
    return guard_64 ? '1 : '0;
  endfunction

  function automatic logic [63:0] guard_step(bit guard_64, logic [63:0] crc, logic [7:0] value);
    if (guard_64)
      return crc64_byte(crc, value);
    return {48'h0, crc16_byte(crc[15:0], value)};
  endfunction

  function automatic logic [63:0] guard_finish(bit guard_64, logic [63:0] crc);
    return guard_64 ? ~crc : crc;
  endfunction

  function automatic bit crc_self_check(output logic [15:0] crc16, output logic [63:0] crc64);
    string text;
    logic [63:0] running16;
    logic [63:0] running64;
    text = "123456789";
    running16 = guard_start(1'b0);
    running64 = guard_start(1'b1);
    for (int i = 0; i < text.len(); i++) begin
      running16 = guard_step(1'b0, running16, text[i]);
      running64 = guard_step(1'b1, running64, text[i]);
    end
    crc16 = guard_finish(1'b0, running16);
    crc64 = guard_finish(1'b1, running64);
    return crc16 == CRC16_CHECK && crc64 == CRC64_CHECK;
  endfunction

  // pi fields, big-endian, pi byte k at bits 8k+7:8k
  function automatic logic [63:0] pi_guard(logic [127:0] pi, bit guard_64);
    logic [63:0] value;
    int length;
    value = '0;
    length = guard_64 ? 8 : 2;
    for (int k = 0; k < length; k++)
      value = {value[55:0], pi[8 * k +: 8]};
    return value;
  endfunction

  function automatic logic [15:0] pi_application_tag(logic [127:0] pi, bit guard_64);
    int base;
    base = guard_64 ? 8 : 2;
    return {pi[8 * base +: 8], pi[8 * (base + 1) +: 8]};
  endfunction

  function automatic logic [47:0] pi_reference_tag(logic [127:0] pi, bit guard_64);
    logic [47:0] value;
    int base;
    int length;
    value = '0;
    base = guard_64 ? 10 : 4;
    length = guard_64 ? 6 : 4;
    for (int k = 0; k < length; k++)
      value = {value[39:0], pi[8 * (base + k) +: 8]};
    return value;
  endfunction

  // escape values of the command's protection type
  function automatic bit escaped(logic [127:0] pi, bit guard_64, int protection);
    logic [47:0] reference;
    if (pi_application_tag(pi, guard_64) != 16'hffff)
      return 1'b0;
    if (protection != 3)
      return 1'b1;
    reference = pi_reference_tag(pi, guard_64);
    return guard_64 ? reference == '1 : reference[31:0] == '1;
  endfunction

  // slot arithmetic of the tag port
  function automatic int data_slot(int first_slot, int start, int offset, bit size_4k);
    return (first_slot + (start + offset) / windows_per_sector(size_4k)) % SECTOR_SLOTS;
  endfunction

  function automatic int data_window(int start, int offset, bit size_4k);
    return (start + offset) % windows_per_sector(size_4k);
  endfunction

  function automatic int metadata_slot(int first_slot, int start, int offset, int position, bit guard_64);
    int slot;
    slot = first_slot + pis_per_window(guard_64) * offset + position - start;
    return (slot + SECTOR_SLOTS) % SECTOR_SLOTS;
  endfunction

  typedef enum int {
    TAG_FREE,
    TAG_ACTIVE,
    TAG_DISCARD
  } tag_state_e;

  typedef struct {
    tag_state_e state;
    int command;
    int first_slot;
    int start;
    bit metadata;
    realtime allocate_time;
    realtime end_time;
  } tag_t;

  typedef struct {
    bit active;
    bit size_4k;
    bit guard_64;
    int protection;
    bit reference_check;
    bit application_check;
    bit guard_check;
    int first_slot;
    int count;
    logic [47:0] reference_tag;
    logic [15:0] application_tag;
    logic [15:0] application_mask;
    int open_tags;
    bit final_seen;
    bit transfer_error;
    bit reset_touched;
    int pending;
    logic [3:0] flags;
    longint accept_cycle;
    realtime accept_time;
  } command_t;

  typedef struct {
    bit awaiting;
    int owner;
    int data_bytes;
    bit pi_received;
    logic [127:0] pi;
    int last_beat;
    int last_data_beat;
    bit last_pi;
  } slot_t;

  class pi_model;
    int mismatches;
    bit namespace_size_4k[NAMESPACES];
    bit namespace_guard_64[NAMESPACES];
    int namespace_protection[NAMESPACES];
    command_t commands[COMMAND_SLOTS];
    tag_t tags[TAGS];
    slot_t slots[SECTOR_SLOTS];
    bit [7:0] data[SECTOR_SLOTS][4096];
    int order[$];

    // counts for the run summary
    int verdict_count;
    int pass_count;
    int flag_count[4];
    int status_count;
    int dropped_beats;
    int commands_accepted;
    int checked_sectors[4][2];
    int escaped_sectors[4][2];

    function new();
      mismatches = 0;
      verdict_count = 0;
      pass_count = 0;
      status_count = 0;
      dropped_beats = 0;
      commands_accepted = 0;
      for (int i = 0; i < 4; i++) begin
        flag_count[i] = 0;
        checked_sectors[i] = '{0, 0};
        escaped_sectors[i] = '{0, 0};
      end
      for (int t = 0; t < TAGS; t++) begin
        tags[t].state = TAG_FREE;
        tags[t].command = -1;
        tags[t].end_time = 0;
      end
      clear_core_state();
    endfunction

    function void fail(string message);
      mismatches++;
      $display("%0.3f ns ERROR %s", $realtime, message);
    endfunction

    function void clear_core_state();
      for (int n = 0; n < NAMESPACES; n++) begin
        namespace_size_4k[n] = 1'b0;
        namespace_guard_64[n] = 1'b0;
        namespace_protection[n] = 1;
      end
      for (int c = 0; c < COMMAND_SLOTS; c++)
        commands[c].active = 1'b0;
      for (int s = 0; s < SECTOR_SLOTS; s++) begin
        slots[s].awaiting = 1'b0;
        slots[s].owner = -1;
        slots[s].data_bytes = 0;
        slots[s].pi_received = 1'b0;
        slots[s].pi = '0;
        slots[s].last_beat = -1;
        slots[s].last_data_beat = -1;
        slots[s].last_pi = 1'b0;
      end
      order.delete();
    endfunction

    function bit slot_free(int slot);
      return !slots[slot % SECTOR_SLOTS].awaiting;
    endfunction

    function bit command_free(int command);
      return !commands[command].active;
    endfunction

    function bit sector_complete(int slot);
      return slots[slot].awaiting && slots[slot].pi_received
             && slots[slot].data_bytes == sector_size(commands[slots[slot].owner].size_4k);
    endfunction

    // command port
    function void accept_packet(logic [127:0] packet, longint cycle);
      int command;
      int space;
      space = packet[12:9];
      if (packet[0]) begin
        namespace_size_4k[packet[4:1]] = packet[5];
        namespace_guard_64[packet[4:1]] = packet[6];
        namespace_protection[packet[4:1]] = protection_type(packet[8:7]);
        return;
      end
      command = packet[8:1];
      if (commands[command].active)
        fail($sformatf("bench: command slot %0d submitted while its status is outstanding", command));
      commands[command].active = 1'b1;
      commands[command].size_4k = namespace_size_4k[space];
      commands[command].guard_64 = namespace_guard_64[space];
      commands[command].protection = namespace_protection[space];
      commands[command].first_slot = packet[22:13];
      commands[command].count = packet[32:23] + 1;
      commands[command].reference_check = packet[33];
      commands[command].application_check = packet[34];
      commands[command].guard_check = packet[35];
      commands[command].reference_tag = packet[83:36];
      commands[command].application_tag = packet[99:84];
      commands[command].application_mask = packet[115:100];
      commands[command].open_tags = 0;
      commands[command].final_seen = 1'b0;
      commands[command].transfer_error = 1'b0;
      commands[command].reset_touched = 1'b0;
      commands[command].pending = commands[command].count;
      commands[command].flags = '0;
      commands[command].accept_cycle = cycle;
      commands[command].accept_time = $realtime;
      for (int n = 0; n < commands[command].count; n++) begin
        int slot;
        slot = (commands[command].first_slot + n) % SECTOR_SLOTS;
        if (slots[slot].awaiting)
          fail($sformatf("bench: sector slot %0d reused before its verdict", slot));
        slots[slot].awaiting = 1'b1;
        slots[slot].owner = command;
        slots[slot].data_bytes = 0;
        slots[slot].pi_received = 1'b0;
      end
      order.push_back(command);
      commands_accepted++;
    endfunction

    // tag port
    function void accept_allocation(int tag, logic [24:0] entry, bit last, longint cycle);
      int command;
      command = entry[7:0];
      if (tags[tag].state == TAG_ACTIVE)
        fail($sformatf("allocation of tag %0d taken while the tag is in flight", tag));
      if (tags[tag].state == TAG_DISCARD)
        fail($sformatf("allocation of tag %0d taken while it is a discard tag", tag));
      if (!commands[command].active) begin
        fail($sformatf("allocation of tag %0d taken for command %0d, which is not active", tag, command));
        return;
      end
      if (cycle - commands[command].accept_cycle < commands[command].count + 9)
        fail($sformatf("allocation of tag %0d taken %0d cycles after command %0d of %0d sectors, sooner than N + 9",
                       tag, cycle - commands[command].accept_cycle, command, commands[command].count));
      if (commands[command].final_seen)
        fail($sformatf("bench: allocation of tag %0d after the final allocation of command %0d", tag, command));
      tags[tag].state = TAG_ACTIVE;
      tags[tag].command = command;
      tags[tag].first_slot = entry[17:8];
      tags[tag].start = entry[23:18];
      tags[tag].metadata = entry[24];
      tags[tag].allocate_time = $realtime;
      commands[command].open_tags++;
      if (last)
        commands[command].final_seen = 1'b1;
    endfunction

    function void end_tag(int tag);
      int command;
      command = tags[tag].command;
      tags[tag].state = TAG_FREE;
      tags[tag].end_time = $realtime;
      commands[command].open_tags--;
    endfunction

    // completion port
    // beat_number counts the beats in port order, for the latency figures
    function void accept_beat(int tag, int offset, int first_byte, int last_byte, bit last, bit error,
                              logic [511:0] window, int beat_number);
      int command;
      bit size_4k;
      bit guard_64;
      if (tags[tag].state == TAG_FREE) begin
        dropped_beats++;
        return;
      end
      if (tags[tag].state == TAG_DISCARD) begin
        dropped_beats++;
        if (last || error)
          tags[tag].state = TAG_FREE;
        return;
      end
      command = tags[tag].command;
      size_4k = commands[command].size_4k;
      guard_64 = commands[command].guard_64;
      if (error) begin
        commands[command].transfer_error = 1'b1;
        end_tag(tag);
        return;
      end

      // data beat
      if (!tags[tag].metadata) begin
        int slot;
        int base;
        slot = data_slot(tags[tag].first_slot, tags[tag].start, offset, size_4k);
        base = 64 * data_window(tags[tag].start, offset, size_4k);
        if (!slots[slot].awaiting || slots[slot].owner != command)
          fail($sformatf("bench: data beat of tag %0d for slot %0d, which is not awaiting for command %0d",
                         tag, slot, command));
        for (int k = first_byte; k <= last_byte; k++)
          data[slot][base + k] = window[8 * k +: 8];
        slots[slot].data_bytes += last_byte - first_byte + 1;
        slots[slot].last_beat = beat_number;
        slots[slot].last_data_beat = beat_number;
        slots[slot].last_pi = 1'b0;
        if (slots[slot].data_bytes > sector_size(size_4k))
          fail($sformatf("bench: slot %0d received %0d data bytes", slot, slots[slot].data_bytes));
      end

      // metadata beat
      else begin
        int size;
        size = pi_size(guard_64);
        for (int position = 0; position < pis_per_window(guard_64); position++) begin
          int slot;
          if (position * size < first_byte || position * size + size - 1 > last_byte)
            continue;
          slot = metadata_slot(tags[tag].first_slot, tags[tag].start, offset, position, guard_64);
          if (!slots[slot].awaiting || slots[slot].owner != command || slots[slot].pi_received)
            fail($sformatf("bench: PI of tag %0d for slot %0d, which does not await it", tag, slot));
          slots[slot].pi = '0;
          for (int k = 0; k < size; k++)
            slots[slot].pi[8 * k +: 8] = window[8 * (position * size + k) +: 8];
          slots[slot].pi_received = 1'b1;
          slots[slot].last_beat = beat_number;
          slots[slot].last_pi = 1'b1;
        end
      end

      if (last)
        end_tag(tag);
    endfunction

    function logic [63:0] computed_guard(int slot, bit guard_64, bit size_4k);
      logic [63:0] crc;
      crc = guard_start(guard_64);
      for (int k = 0; k < sector_size(size_4k); k++)
        crc = guard_step(guard_64, crc, data[slot][k]);
      return guard_finish(guard_64, crc);
    endfunction

    // flags of a sector whose data and pi have all arrived; the guard part is
    // left out when only the tags can be judged
    function logic [3:0] sector_flags(int slot, bit with_guard);
      int command;
      int index;
      logic [3:0] flags;
      logic [47:0] expected_reference;
      logic [47:0] received_reference;
      bit guard_64;
      command = slots[slot].owner;
      guard_64 = commands[command].guard_64;
      index = (slot - commands[command].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
      flags = '0;
      if (escaped(slots[slot].pi, guard_64, commands[command].protection))
        return flags;
      if (with_guard && commands[command].guard_check) begin
        logic [63:0] expected_guard;
        expected_guard = computed_guard(slot, guard_64, commands[command].size_4k);
        if (pi_guard(slots[slot].pi, guard_64) != expected_guard)
          flags |= GUARD_ERROR;
      end
      if (commands[command].application_check) begin
        logic [15:0] difference;
        difference = pi_application_tag(slots[slot].pi, guard_64) ^ commands[command].application_tag;
        if ((difference & commands[command].application_mask) != 0)
          flags |= APPLICATION_ERROR;
      end
      expected_reference = commands[command].reference_tag + 48'(index);
      received_reference = pi_reference_tag(slots[slot].pi, guard_64);
      if (!guard_64) begin
        expected_reference[47:32] = '0;
        received_reference[47:32] = '0;
      end
      if (commands[command].reference_check && received_reference != expected_reference)
        flags |= REFERENCE_ERROR;
      return flags;
    endfunction

    // verdict port
    function void check_verdict(int slot, int command, bit pass, logic [3:0] flags);
      int owner;
      bit complete;
      bit walk_allowed;
      bit normal_match;
      bit walk_match;
      logic [3:0] normal;
      logic [3:0] tag_flags;
      string where;
      where = $sformatf("verdict slot %0d command %0d pass %0b flags %04b", slot, command, pass, flags);
      verdict_count++;
      if (!slots[slot].awaiting) begin
        fail({where, ": the slot awaits no verdict"});
        return;
      end
      owner = slots[slot].owner;
      if (owner != command)
        fail($sformatf("%s: the slot belongs to command %0d", where, owner));
      complete = slots[slot].data_bytes == sector_size(commands[owner].size_4k) && slots[slot].pi_received;
      walk_allowed = (commands[owner].transfer_error || commands[owner].reset_touched)
                     && commands[owner].final_seen && commands[owner].open_tags == 0;
      normal = complete ? sector_flags(slot, 1'b1) : 4'b0000;
      tag_flags = slots[slot].pi_received ? (sector_flags(slot, 1'b0) & 4'b0110) : 4'b0000;

      normal_match = complete && flags === normal;
      walk_match = walk_allowed && (!complete || commands[owner].reset_touched) && flags[3] && !flags[0]
                   && (flags[2:1] == 2'b00 || flags[2:1] == tag_flags[2:1]);
      if (!normal_match && !walk_match) begin
        if (!complete && !walk_allowed)
          fail($sformatf("%s: the sector has %0d data bytes and pi %0b, and no error walk is due",
                         where, slots[slot].data_bytes, slots[slot].pi_received));
        else if (!complete)
          fail($sformatf("%s: an error walk verdict was expected (flags 1%02b0 or 1000)", where, tag_flags[2:1]));
        else
          fail($sformatf("%s: expected flags %04b", where, normal));
      end

      if (pass !== (flags == 0))
        fail({where, ": pass does not match the flags"});
      if (flags == 0)
        pass_count++;
      for (int i = 0; i < 4; i++)
        if (flags[i])
          flag_count[i]++;
      if (complete) begin
        checked_sectors[commands[owner].protection][commands[owner].guard_64]++;
        if (escaped(slots[slot].pi, commands[owner].guard_64, commands[owner].protection))
          escaped_sectors[commands[owner].protection][commands[owner].guard_64]++;
      end
      slots[slot].awaiting = 1'b0;
      slots[slot].data_bytes = 0;
      slots[slot].pi_received = 1'b0;
      commands[owner].pending--;
      commands[owner].flags |= flags;
    endfunction

    // status port
    function void check_status(int command, logic [3:0] status);
      logic [3:0] expected;
      int position;
      string where;
      where = $sformatf("status command %0d status %04b", command, status);
      status_count++;
      position = -1;
      foreach (order[i])
        if (order[i] == command && position < 0)
          position = i;
      if (position < 0) begin
        fail({where, ": no such command is outstanding"});
        return;
      end
      if (position != 0)
        fail($sformatf("%s: command %0d is next in submission order", where, order[0]));
      order.delete(position);
      if (commands[command].pending != 0)
        fail($sformatf("%s: %0d sectors still await a verdict", where, commands[command].pending));
      expected = commands[command].flags;
      if (commands[command].transfer_error)
        expected |= TRANSFER_ERROR;
      if (status !== expected && !(commands[command].reset_touched && status === (expected | TRANSFER_ERROR)))
        fail($sformatf("%s: expected %04b", where, expected));
      commands[command].active = 1'b0;
    endfunction

    // resets
    function void core_reset();
      clear_core_state();
      for (int t = 0; t < TAGS; t++)
        if (tags[t].state == TAG_ACTIVE)
          tags[t].state = TAG_DISCARD;
    endfunction

    // a tag whose last beat was taken within the window may have lost it in the fifo
    function void host_reset(realtime window);
      for (int t = 0; t < TAGS; t++) begin
        int command;
        command = tags[t].command;
        if (tags[t].state == TAG_ACTIVE) begin
          commands[command].transfer_error = 1'b1;
          commands[command].reset_touched = 1'b1;
          end_tag(t);
        end
        else if (tags[t].state == TAG_DISCARD)
          tags[t].state = TAG_FREE;
        else if (command >= 0 && commands[command].active && tags[t].end_time > $realtime - window
                 && tags[t].allocate_time >= commands[command].accept_time)
          commands[command].reset_touched = 1'b1;
      end
    endfunction

    // an allocation taken before tag_ready fell counts as in flight
    function void end_by_host_reset(int tag);
      int command;
      command = tags[tag].command;
      if (tags[tag].state != TAG_ACTIVE)
        return;
      commands[command].transfer_error = 1'b1;
      commands[command].reset_touched = 1'b1;
      end_tag(tag);
    endfunction

    // end of a run
    function void final_check();
      int listed;
      listed = 0;
      for (int c = 0; c < COMMAND_SLOTS; c++)
        if (commands[c].active) begin
          if (listed < 8)
            fail($sformatf("command %0d has no status at the end (%0d sectors pending, %0d tags open, final %0b)",
                           c, commands[c].pending, commands[c].open_tags, commands[c].final_seen));
          listed++;
        end
      for (int s = 0; s < SECTOR_SLOTS; s++)
        if (slots[s].awaiting) begin
          if (listed < 16)
            fail($sformatf("slot %0d still awaits a verdict at the end", s));
          listed++;
        end
      for (int t = 0; t < TAGS; t++)
        if (tags[t].state != TAG_FREE) begin
          fail($sformatf("bench: tag %0d is still open at the end", t));
          break;
        end
    endfunction
  endclass

endpackage
