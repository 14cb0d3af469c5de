`timescale 1ns/1ps

package pi_traffic;
  import pi_ref_model::*;

  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_READS = 8192;
  localparam int MAX_SECTORS = 16384;
  localparam int GROUPS = 32;

  // sector faults
  localparam int FAULT_GUARD = 1;
  localparam int FAULT_APPLICATION = 2;
  localparam int FAULT_APPLICATION_MASKED = 4;
  localparam int FAULT_REFERENCE = 8;
  localparam int FAULT_ESCAPE_VALUES = 16;
  localparam int FAULT_APPLICATION_ONES = 32;
  localparam int FAULT_REFERENCE_ONES = 64;
  localparam int FAULT_REFERENCE_LOW_ONES = 128;
  localparam int FAULT_APPLICATION_TOP_ZERO = 256;
  localparam int FAULT_APPLICATION_BOTTOM_ZERO = 512;
  localparam int FAULT_REFERENCE_TOP_ZERO = 1024;
  localparam int FAULT_REFERENCE_BOTTOM_ZERO = 2048;
  localparam int FAULT_TAGS_GIVEN = 4096;

  // no outcome stated for a sector or command
  localparam int NO_OUTCOME = -1;

  // place of the metadata reads among a command's data reads
  localparam int PI_FIRST = 0;
  localparam int PI_LAST = 1;
  localparam int PI_MIDDLE = 2;
  localparam int PI_ANYWHERE = 3;

  // data splits
  localparam int SPLIT_SECTORS = 0;
  localparam int SPLIT_RANDOM = 1;
  localparam int SPLIT_PAGES = 2;

  // beat choice
  localparam int BEATS_IN_ORDER = 0;
  localparam int BEATS_INTERLEAVED = 1;

  // tag choice
  localparam int TAGS_RANDOM = 0;
  localparam int TAGS_LAST_FREED = 1;
  localparam int TAGS_FIRST_FREED = 2;

  // xorshift64*, so that every simulator draws the same traffic
  class pi_random;
    logic [63:0] state;

    function new(longint seed);
      state = (64'(seed) + 64'h1) * 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic logic [7:0] data_byte(logic [31:0] seed, int index);
    logic [31:0] value;
    value = seed ^ (32'(index) * 32'h9e3779b1);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value[7:0];
  endfunction

  // big-endian fields, pi byte k at bits 8k+7:8k
  function automatic logic [127:0] pack_pi(logic [63:0] guard, logic [15:0] application, logic [47:0] reference,
                                           bit guard_64);
    logic [127:0] pi;
    int guard_bytes;
    int reference_bytes;
    pi = '0;
    guard_bytes = guard_64 ? 8 : 2;
    reference_bytes = guard_64 ? 6 : 4;
    for (int k = 0; k < guard_bytes; k++)
      pi[8 * k +: 8] = 8'(guard >> (8 * (guard_bytes - 1 - k)));
    pi[8 * guard_bytes +: 8] = application[15:8];
    pi[8 * (guard_bytes + 1) +: 8] = application[7:0];
    for (int k = 0; k < reference_bytes; k++)
      pi[8 * (guard_bytes + 2 + k) +: 8] = 8'(reference >> (8 * (reference_bytes - 1 - k)));
    return pi;
  endfunction

  typedef enum int {
    COMMAND_PLANNED,
    COMMAND_ACCEPTED,
    COMMAND_DONE,
    COMMAND_DISCARDED
  } command_state_e;

  typedef struct {
    command_state_e state;
    int command_slot;
    int first_slot;
    int namespace_id;
    bit size_4k;
    bit guard_64;
    int protection;
    int count;
    bit reference_check;
    bit application_check;
    bit guard_check;
    logic [47:0] reference_tag;
    logic [15:0] application_tag;
    logic [15:0] application_mask;
    logic [31:0] seed;
    int first_sector;
    int last_read;
    longint accept_cycle;
    longint first_allocation_cycle;
    int status_outcome;
    logic [11:0] reserved;
  } plan_command_t;

  typedef struct {
    int command;
    bit metadata;
    int first;
    int last;
    int start;
    int error_beat;
    bit final_allocation;
    int group;
    int wait_group;
    int allocate_group;
    bit urgent;
    int pause;
    bit allocated;
    bit done;
    int tag;
    int beats;
    int sent;
    longint allocate_cycle;
  } plan_read_t;

  typedef struct {
    bit configuration;
    logic [127:0] packet;
    int command;
  } submission_t;

  typedef struct {
    int read;
    int tag;
    int offset;
    int first_byte;
    int last_byte;
    bit last;
    bit error;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    bit metadata;
    int first;
    int last;
    int start;
  } piece_t;

  // each process draws from its own stream, so the traffic does not depend on
  // the order in which a simulator runs processes of one time step
  class pi_traffic;
    pi_random random;
    pi_random slot_random;
    pi_random tag_random;
    pi_random fault_random;
    pi_random beat_random;
    pi_model model;
    int mismatches;

    plan_command_t commands[MAX_COMMANDS];
    int command_count;
    plan_read_t reads[MAX_READS];
    int read_count;
    int sector_fault[MAX_SECTORS];
    int sector_outcome[MAX_SECTORS];
    logic [127:0] sector_pi[MAX_SECTORS];
    logic [15:0] given_application[MAX_SECTORS];
    logic [47:0] given_reference[MAX_SECTORS];
    int sector_count;
    int group_pending[GROUPS];
    int plan_of_slot[COMMAND_SLOTS];
    bit planned_size_4k[NAMESPACES];
    bit planned_guard_64[NAMESPACES];
    int planned_protection[NAMESPACES];
    int outcomes_stated;
    int outcomes_checked;

    submission_t submissions[$];
    int allocations[$];
    int active[$];

    // tag pool, as the link sees it
    bit tag_busy[TAGS];
    bit tag_allowed[TAGS];
    int free_tags[$];
    int tag_policy;

    // beat choice
    int beat_policy;
    int beat_rate;
    int stick_percent;
    int current;
    int stray_tag;

    // slot choice
    bit random_slots;
    int slot_hint;
    int command_hint;
    int page_offset;
    bit random_metadata_start;

    function new(pi_model model_handle, longint seed);
      model = model_handle;
      random = new(seed);
      slot_random = new(seed + 1000);
      tag_random = new(seed + 2000);
      fault_random = new(seed + 3000);
      beat_random = new(seed + 4000);
      mismatches = 0;
      command_count = 0;
      read_count = 0;
      sector_count = 0;
      outcomes_stated = 0;
      outcomes_checked = 0;
      for (int g = 0; g < GROUPS; g++)
        group_pending[g] = 0;
      for (int c = 0; c < COMMAND_SLOTS; c++)
        plan_of_slot[c] = -1;
      for (int n = 0; n < NAMESPACES; n++) begin
        planned_size_4k[n] = 1'b0;
        planned_guard_64[n] = 1'b0;
        planned_protection[n] = 1;
      end
      for (int t = 0; t < TAGS; t++)
        tag_busy[t] = 1'b0;
      tag_policy = TAGS_RANDOM;
      use_tags(0, TAGS - 1);
      beat_policy = BEATS_INTERLEAVED;
      beat_rate = 100;
      stick_percent = 50;
      current = -1;
      stray_tag = -1;
      random_slots = 1'b0;
      slot_hint = 0;
      command_hint = 0;
      page_offset = 16;
      random_metadata_start = 1'b1;
    endfunction

    function void fail(string message);
      mismatches++;
      $display("%0.3f ns ERROR %s", $realtime, message);
    endfunction

    // tag pool
    function void use_tags(int first, int last);
      free_tags.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_allowed[t] = t >= first && t <= last;
        if (tag_allowed[t] && !tag_busy[t])
          free_tags.push_back(t);
      end
    endfunction

    function int take_tag();
      int index;
      int tag;
      if (free_tags.size() == 0)
        return -1;
      case (tag_policy)
        TAGS_LAST_FREED: index = free_tags.size() - 1;
        TAGS_FIRST_FREED: index = 0;
        default: index = tag_random.below(free_tags.size());
      endcase
      tag = free_tags[index];
      free_tags.delete(index);
      tag_busy[tag] = 1'b1;
      return tag;
    endfunction

    function void release_tag(int tag);
      tag_busy[tag] = 1'b0;
      if (tag_allowed[tag])
        free_tags.push_back(tag);
    endfunction

    // submissions
    // Bit 9 is left at 0 whatever the reserved value, because release 2.1
    // gives it a meaning.
    function void add_configuration(int namespace_id, bit size_4k, bit guard_64, int protection = 0,
                                    logic [127:10] reserved = '0);
      submission_t item;
      item.configuration = 1'b1;
      item.packet = '0;
      item.packet[0] = 1'b1;
      item.packet[4:1] = 4'(namespace_id);
      item.packet[5] = size_4k;
      item.packet[6] = guard_64;
      item.packet[8:7] = 2'(protection);
      item.packet[127:10] = reserved;
      item.command = -1;
      submissions.push_back(item);
      planned_size_4k[namespace_id] = size_4k;
      planned_guard_64[namespace_id] = guard_64;
      planned_protection[namespace_id] = protection_type(2'(protection));
    endfunction

    function int add_command(int namespace_id, int count);
      submission_t item;
      int c;
      c = command_count++;
      commands[c].state = COMMAND_PLANNED;
      commands[c].command_slot = -1;
      commands[c].first_slot = -1;
      commands[c].namespace_id = namespace_id;
      commands[c].size_4k = planned_size_4k[namespace_id];
      commands[c].guard_64 = planned_guard_64[namespace_id];
      commands[c].protection = planned_protection[namespace_id];
      commands[c].count = count;
      commands[c].reference_check = 1'b1;
      commands[c].application_check = 1'b1;
      commands[c].guard_check = 1'b1;
      commands[c].reference_tag = 48'(random.next());
      commands[c].application_tag = 16'(random.next());
      commands[c].application_mask = 16'hffff;
      commands[c].seed = 32'(random.next());
      commands[c].first_sector = sector_count;
      commands[c].last_read = -1;
      commands[c].accept_cycle = -1;
      commands[c].first_allocation_cycle = -1;
      commands[c].status_outcome = NO_OUTCOME;
      commands[c].reserved = '0;
      for (int n = 0; n < count; n++) begin
        sector_fault[sector_count + n] = 0;
        sector_outcome[sector_count + n] = NO_OUTCOME;
      end
      sector_count += count;
      item.configuration = 1'b0;
      item.packet = '0;
      item.command = c;
      submissions.push_back(item);
      return c;
    endfunction

    function void set_fault(int c, int sector, int fault);
      sector_fault[commands[c].first_sector + sector] = fault;
    endfunction

    // tags of the sector's PI given outright, on top of its other faults
    function void set_tags(int c, int sector, logic [15:0] application, logic [47:0] reference);
      sector_fault[commands[c].first_sector + sector] |= FAULT_TAGS_GIVEN;
      given_application[commands[c].first_sector + sector] = application;
      given_reference[commands[c].first_sector + sector] = reference;
    endfunction

    // outcomes written down by a case, checked apart from the model
    function void expect_flags(int c, int sector, logic [3:0] flags);
      sector_outcome[commands[c].first_sector + sector] = int'(flags);
      outcomes_stated++;
    endfunction

    function void expect_status(int c, logic [3:0] status);
      commands[c].status_outcome = int'(status);
      outcomes_stated++;
    endfunction

    function void check_verdict_outcome(int slot, int command_slot, logic [3:0] flags);
      int c;
      int sector;
      int outcome;
      c = plan_of_slot[command_slot];
      if (c < 0 || commands[c].state != COMMAND_ACCEPTED)
        return;
      sector = (slot - commands[c].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
      if (sector >= commands[c].count)
        return;
      outcome = sector_outcome[commands[c].first_sector + sector];
      if (outcome == NO_OUTCOME)
        return;
      outcomes_checked++;
      if (flags !== 4'(outcome))
        fail($sformatf("verdict slot %0d command %0d (sector %0d, type %0d) flags %04b, the case expects %04b", slot,
                       command_slot, sector, commands[c].protection, flags, 4'(outcome)));
    endfunction

    function void check_status_outcome(int command_slot, logic [3:0] status);
      int c;
      c = plan_of_slot[command_slot];
      if (c < 0 || commands[c].state != COMMAND_ACCEPTED || commands[c].status_outcome == NO_OUTCOME)
        return;
      outcomes_checked++;
      if (status !== 4'(commands[c].status_outcome))
        fail($sformatf("status command %0d (type %0d) %04b, the case expects %04b", command_slot,
                       commands[c].protection, status, 4'(commands[c].status_outcome)));
    endfunction

    function bit run_free(int first, int count);
      for (int n = 0; n < count; n++)
        if (!model.slot_free((first + n) % SECTOR_SLOTS))
          return 1'b0;
      return 1'b1;
    endfunction

    function int find_run(int count);
      int start;
      int step;
      start = random_slots ? slot_random.below(SECTOR_SLOTS) : slot_hint;
      step = 0;
      while (step < SECTOR_SLOTS) begin
        int first;
        int length;
        first = (start + step) % SECTOR_SLOTS;
        length = 0;
        while (length < count && model.slot_free((first + length) % SECTOR_SLOTS))
          length++;
        if (length == count)
          return first;
        step += length + 1;
      end
      return -1;
    endfunction

    function int find_command_slot();
      int start;
      start = random_slots ? slot_random.below(COMMAND_SLOTS) : command_hint;
      for (int step = 0; step < COMMAND_SLOTS; step++)
        if (model.command_free((start + step) % COMMAND_SLOTS))
          return (start + step) % COMMAND_SLOTS;
      return -1;
    endfunction

    // picks the slots a command will take; 0 while they are still in use
    function bit resolve(int c);
      int command_slot;
      int first_slot;
      command_slot = commands[c].command_slot;
      first_slot = commands[c].first_slot;
      if (command_slot < 0)
        command_slot = find_command_slot();
      if (command_slot < 0 || !model.command_free(command_slot))
        return 1'b0;
      if (first_slot < 0)
        first_slot = find_run(commands[c].count);
      if (first_slot < 0 || !run_free(first_slot, commands[c].count))
        return 1'b0;
      commands[c].command_slot = command_slot;
      commands[c].first_slot = first_slot;
      slot_hint = (first_slot + commands[c].count) % SECTOR_SLOTS;
      command_hint = (command_slot + 1) % COMMAND_SLOTS;
      return 1'b1;
    endfunction

    function logic [127:0] command_packet(int c);
      logic [127:0] packet;
      packet = '0;
      packet[8:1] = 8'(commands[c].command_slot);
      packet[12:9] = 4'(commands[c].namespace_id);
      packet[22:13] = 10'(commands[c].first_slot);
      packet[32:23] = 10'(commands[c].count - 1);
      packet[33] = commands[c].reference_check;
      packet[34] = commands[c].application_check;
      packet[35] = commands[c].guard_check;
      packet[83:36] = commands[c].reference_tag;
      packet[99:84] = commands[c].application_tag;
      packet[115:100] = commands[c].application_mask;
      packet[127:116] = commands[c].reserved;
      return packet;
    endfunction

    function logic [15:0] flip_inside(logic [15:0] value, logic [15:0] mask, bit compared);
      int bits[$];
      for (int b = 0; b < 16; b++)
        if (mask[b] == compared)
          bits.push_back(b);
      if (bits.size() == 0)
        return value;
      return value ^ (16'h1 << bits[fault_random.below(bits.size())]);
    endfunction

    // the sectors' pi, made when the command is taken
    function void accepted(int c, longint cycle);
      int size;
      int slot;
      slot = commands[c].command_slot;
      commands[c].state = COMMAND_ACCEPTED;
      commands[c].accept_cycle = cycle;
      plan_of_slot[slot] = c;
      if (model.commands[slot].size_4k != commands[c].size_4k || model.commands[slot].guard_64 != commands[c].guard_64
          || model.commands[slot].protection != commands[c].protection)
        fail($sformatf("bench: command %0d was planned as size_4k %0b guard_64 %0b type %0d", slot,
                       commands[c].size_4k, commands[c].guard_64, commands[c].protection));
      size = sector_size(commands[c].size_4k);
      for (int n = 0; n < commands[c].count; n++) begin
        logic [63:0] crc;
        logic [15:0] application;
        logic [47:0] reference;
        int fault;
        bit guard_64;
        guard_64 = commands[c].guard_64;
        fault = sector_fault[commands[c].first_sector + n];
        crc = guard_start(guard_64);
        for (int k = 0; k < size; k++)
          crc = guard_step(guard_64, crc, data_byte(commands[c].seed, n * size + k));
        crc = guard_finish(guard_64, crc);
        application = commands[c].application_tag;
        reference = commands[c].reference_tag + 48'(n);
        if (fault & FAULT_GUARD)
          crc ^= 64'h1 << fault_random.below(guard_64 ? 64 : 16);
        if (fault & FAULT_APPLICATION)
          application = flip_inside(application, commands[c].application_mask, 1'b1);
        if (fault & FAULT_APPLICATION_MASKED)
          application = flip_inside(application, commands[c].application_mask, 1'b0);
        if (fault & FAULT_REFERENCE)
          reference ^= 48'h1 << fault_random.below(guard_64 ? 48 : 32);
        if (fault & FAULT_ESCAPE_VALUES) begin
          application = 16'hffff;
          reference = '1;
        end
        if (fault & FAULT_APPLICATION_ONES)
          application = 16'hffff;
        if (fault & FAULT_REFERENCE_ONES)
          reference = '1;

        // the low 32 bits set, bit 32 clear
        if (fault & FAULT_REFERENCE_LOW_ONES)
          reference = 48'hfffe_ffff_ffff;

        // all bits set but one, bit 31 being the top of the 16-bit guard's 32-bit tag
        if (fault & FAULT_APPLICATION_TOP_ZERO)
          application = 16'h7fff;
        if (fault & FAULT_APPLICATION_BOTTOM_ZERO)
          application = 16'hfffe;
        if (fault & FAULT_REFERENCE_TOP_ZERO)
          reference = 48'hffff_7fff_ffff;
        if (fault & FAULT_REFERENCE_BOTTOM_ZERO)
          reference = 48'hffff_ffff_fffe;
        if (fault & FAULT_TAGS_GIVEN) begin
          application = given_application[commands[c].first_sector + n];
          reference = given_reference[commands[c].first_sector + n];
        end
        sector_pi[commands[c].first_sector + n] = pack_pi(crc, application, reference, guard_64);
      end
    endfunction

    function void status_seen(int slot);
      int c;
      c = plan_of_slot[slot];
      if (c >= 0 && commands[c].state == COMMAND_ACCEPTED) begin
        commands[c].state = COMMAND_DONE;
        plan_of_slot[slot] = -1;
      end
    endfunction

    // reads
    function int add_read(int c, bit metadata, int first, int last, int start);
      int r;
      r = read_count++;
      reads[r].command = c;
      reads[r].metadata = metadata;
      reads[r].first = first;
      reads[r].last = last;
      reads[r].start = start;
      reads[r].error_beat = -1;
      reads[r].final_allocation = 1'b0;
      reads[r].group = 0;
      reads[r].wait_group = 0;
      reads[r].allocate_group = 0;
      reads[r].urgent = 1'b0;
      reads[r].pause = 0;
      reads[r].allocated = 1'b0;
      reads[r].done = 1'b0;
      reads[r].tag = -1;
      reads[r].sent = 0;
      reads[r].allocate_cycle = -1;
      if (metadata)
        reads[r].beats = (start + last - first) / pis_per_window(commands[c].guard_64) + 1;
      else
        reads[r].beats = last / 64 - first / 64 + 1;
      commands[c].last_read = r;
      allocations.push_back(r);
      return r;
    endfunction

    function int add_data(int c, int first, int last);
      return add_read(c, 1'b0, first, last, 0);
    endfunction

    function int add_metadata(int c, int first, int last, int start);
      return add_read(c, 1'b1, first, last, start);
    endfunction

    // the error beat takes the place of beat number beat
    function void fail_read(int r, int beat);
      reads[r].error_beat = beat;
      reads[r].beats = beat + 1;
    endfunction

    function void join_group(int r, int group);
      reads[r].group = group;
      group_pending[group]++;
    endfunction

    function void hold_group(int group);
      group_pending[group]++;
    endfunction

    function void release_group(int group);
      group_pending[group]--;
    endfunction

    function void finish_command(int c);
      reads[commands[c].last_read].final_allocation = 1'b1;
    endfunction

    function void data_pieces(int c, int split, ref piece_t pieces[$]);
      int total;
      int position;
      piece_t piece;
      total = commands[c].count * sector_size(commands[c].size_4k);
      piece.metadata = 1'b0;
      piece.start = 0;
      position = 0;
      while (position < total) begin
        int length;
        case (split)
          SPLIT_PAGES: length = position == 0 ? 4096 - page_offset : 4096;
          SPLIT_RANDOM: begin
            int kind;
            kind = random.below(4);
            if (kind == 0)
              length = 4 * random.range(1, 63);
            else if (kind == 3)
              length = 4 * random.range(512, 1024);
            else
              length = 4 * random.range(64, 512);
          end
          default: length = sector_size(commands[c].size_4k) * (commands[c].size_4k ? 1 : random.range(1, 8));
        endcase
        if (length > total - position)
          length = total - position;
        piece.first = position;
        piece.last = position + length - 1;
        pieces.push_back(piece);
        position += length;
      end
    endfunction

    // Metadata pieces continue one another in the metadata buffer. A command
    // of more than 256 sectors takes more pieces than asked for where one
    // would pass 4096 bytes.
    function void metadata_pieces(int c, int count, ref piece_t pieces[$]);
      int per_window;
      int position;
      int first;
      piece_t piece;
      per_window = pis_per_window(commands[c].guard_64);
      position = random_metadata_start ? random.below(per_window) : 0;
      first = 0;
      while ((commands[c].count + count - 1) / count > 64 * per_window)
        count++;
      piece.metadata = 1'b1;
      for (int i = 0; i < count; i++) begin
        int length;
        length = (commands[c].count - first) / (count - i);
        if (i == count - 1)
          length = commands[c].count - first;
        if (length == 0)
          continue;
        piece.first = first;
        piece.last = first + length - 1;
        piece.start = position;
        pieces.push_back(piece);
        position = (position + length) % per_window;
        first += length;
      end
    endfunction

    function void add_pieces(int c, ref piece_t pieces[$]);
      foreach (pieces[i])
        void'(add_read(c, pieces[i].metadata, pieces[i].first, pieces[i].last, pieces[i].start));
    endfunction

    function void plan_reads(int c, int split, int metadata_reads, int place);
      piece_t data[$];
      piece_t metadata[$];
      piece_t ordered[$];
      data_pieces(c, split, data);
      metadata_pieces(c, metadata_reads, metadata);
      case (place)
        PI_FIRST: ordered = {metadata, data};
        PI_LAST: ordered = {data, metadata};
        PI_MIDDLE: begin
          int half;
          half = data.size() / 2;
          ordered = {data[0:half - 1], metadata, data[half:$]};
          if (half == 0)
            ordered = {metadata, data};
        end
        default: begin
          ordered = data;
          foreach (metadata[i])
            ordered.insert(random.below(ordered.size() + 1), metadata[i]);
        end
      endcase
      add_pieces(c, ordered);
      finish_command(c);
    endfunction

    // beats
    function bit eligible(int r);
      return !reads[r].done && group_pending[reads[r].wait_group] == 0;
    endfunction

    function int pick_read();
      int candidates[$];
      int urgent[$];
      foreach (active[i])
        if (eligible(active[i])) begin
          candidates.push_back(active[i]);
          if (reads[active[i]].urgent)
            urgent.push_back(active[i]);
        end
      if (candidates.size() == 0)
        return -1;
      if (urgent.size() != 0)
        candidates = urgent;
      if (beat_policy == BEATS_IN_ORDER) begin
        int lowest;
        lowest = candidates[0];
        foreach (candidates[i])
          if (candidates[i] < lowest)
            lowest = candidates[i];
        return lowest;
      end
      foreach (candidates[i])
        if (candidates[i] == current && beat_random.chance(stick_percent))
          return current;
      current = candidates[beat_random.below(candidates.size())];
      return current;
    endfunction

    function void junk(ref logic [511:0] data, input int first, input int last);
      for (int k = first; k <= last; k++)
        data[8 * k +: 8] = 8'(beat_random.next());
    endfunction

    function void build_beat(int r, output beat_t beat);
      int c;
      int o;
      c = reads[r].command;
      o = reads[r].sent;
      beat.read = r;
      beat.tag = reads[r].tag;
      beat.offset = o;
      beat.error = o == reads[r].error_beat;
      beat.last = o == reads[r].beats - 1;
      beat.data = '0;
      if (beat.error) begin
        beat.first_byte = 0;
        beat.last_byte = 63;
        beat.last = beat_random.chance(50);
        junk(beat.data, 0, 63);
      end
      else if (!reads[r].metadata) begin
        int window;
        window = reads[r].first / 64 + o;
        beat.first_byte = o == 0 ? reads[r].first % 64 : 0;
        beat.last_byte = window == reads[r].last / 64 ? reads[r].last % 64 : 63;
        junk(beat.data, 0, 63);
        for (int k = beat.first_byte; k <= beat.last_byte; k++)
          beat.data[8 * k +: 8] = data_byte(commands[c].seed, 64 * window + k);
      end
      else begin
        int per_window;
        int size;
        int span;
        per_window = pis_per_window(commands[c].guard_64);
        size = pi_size(commands[c].guard_64);
        span = reads[r].start + reads[r].last - reads[r].first;
        beat.first_byte = o == 0 ? reads[r].start * size : 0;
        beat.last_byte = o == span / per_window ? (span % per_window) * size + size - 1 : 63;
        junk(beat.data, 0, 63);
        for (int p = 0; p < per_window; p++) begin
          int linear;
          int n;
          linear = o * per_window + p;
          n = reads[r].first + linear - reads[r].start;
          if (linear >= reads[r].start && n <= reads[r].last)
            for (int k = 0; k < size; k++)
              beat.data[8 * (p * size + k) +: 8] = sector_pi[commands[c].first_sector + n][8 * k +: 8];
        end
      end
    endfunction

    // a beat for a tag that was never allocated, for the first cycle after a host reset
    function void build_stray(output beat_t beat);
      beat.read = -1;
      beat.tag = stray_tag;
      beat.offset = 0;
      beat.first_byte = 0;
      beat.last_byte = 63;
      beat.last = 1'b1;
      beat.error = 1'b0;
      beat.data = '0;
      junk(beat.data, 0, 63);
    endfunction

    function void finish_read(int r);
      if (reads[r].done)
        return;
      reads[r].done = 1'b1;
      foreach (active[i])
        if (active[i] == r) begin
          active.delete(i);
          break;
        end
      release_tag(reads[r].tag);
      if (reads[r].group != 0)
        group_pending[reads[r].group]--;
    endfunction

    function void beat_taken(beat_t beat);
      if (beat.read < 0) begin
        stray_tag = -1;
        return;
      end
      reads[beat.read].sent++;
      if (beat.last || beat.error)
        finish_read(beat.read);
    endfunction

    // allocations
    function bit allocation_ready(int r);
      int c;
      c = reads[r].command;
      return commands[c].state == COMMAND_ACCEPTED && group_pending[reads[r].allocate_group] == 0;
    endfunction

    function logic [24:0] entry(int r);
      logic [24:0] value;
      int c;
      int size;
      c = reads[r].command;
      size = sector_size(commands[c].size_4k);
      value = '0;
      value[7:0] = 8'(commands[c].command_slot);
      value[24] = reads[r].metadata;
      if (reads[r].metadata) begin
        value[17:8] = 10'((commands[c].first_slot + reads[r].first) % SECTOR_SLOTS);
        value[23:18] = 6'(reads[r].start);
      end
      else begin
        value[17:8] = 10'((commands[c].first_slot + reads[r].first / size) % SECTOR_SLOTS);
        value[23:18] = 6'((reads[r].first % size) / 64);
      end
      return value;
    endfunction

    function void allocated(int r, longint cycle);
      int c;
      c = reads[r].command;
      reads[r].allocated = 1'b1;
      reads[r].allocate_cycle = cycle;
      if (commands[c].first_allocation_cycle < 0)
        commands[c].first_allocation_cycle = cycle;
      active.push_back(r);
    endfunction

    // resets
    function void host_reset();
      int open[$];
      open = active;
      foreach (open[i])
        finish_read(open[i]);
    endfunction

    // reads of discarded commands that are on the link still run to their end
    function void core_reset();
      int kept[$];
      for (int c = 0; c < command_count; c++)
        if (commands[c].state == COMMAND_ACCEPTED) begin
          commands[c].state = COMMAND_DISCARDED;
          plan_of_slot[commands[c].command_slot] = -1;
        end
      foreach (allocations[i]) begin
        int r;
        r = allocations[i];
        if (commands[reads[r].command].state == COMMAND_DISCARDED) begin
          reads[r].done = 1'b1;
          if (reads[r].tag >= 0)
            release_tag(reads[r].tag);
          if (reads[r].group != 0)
            group_pending[reads[r].group]--;
        end
        else
          kept.push_back(r);
      end
      allocations = kept;
      foreach (active[i]) begin
        reads[active[i]].wait_group = 0;
        reads[active[i]].urgent = 1'b0;
      end
      for (int n = 0; n < NAMESPACES; n++) begin
        planned_size_4k[n] = 1'b0;
        planned_guard_64[n] = 1'b0;
        planned_protection[n] = 1;
      end
    endfunction

    function int remaining_beats();
      int total;
      total = 0;
      foreach (active[i])
        total += reads[active[i]].beats - reads[active[i]].sent;
      return total;
    endfunction

    function bit idle();
      if (submissions.size() != 0 || allocations.size() != 0 || active.size() != 0 || stray_tag >= 0)
        return 1'b0;
      for (int c = 0; c < command_count; c++)
        if (commands[c].state == COMMAND_ACCEPTED)
          return 1'b0;
      return 1'b1;
    endfunction

    function void report_pending();
      $display("pending: %0d submissions, %0d allocations, %0d active reads, %0d beats left",
               submissions.size(), allocations.size(), active.size(), remaining_beats());
      if (allocations.size() != 0)
        $display("  next allocation: read %0d of command slot %0d", allocations[0],
                 commands[reads[allocations[0]].command].command_slot);
      for (int c = 0; c < command_count; c++)
        if (commands[c].state == COMMAND_ACCEPTED)
          $display("  command slot %0d (plan %0d) has no status", commands[c].command_slot, c);
    endfunction
  endclass

endpackage
