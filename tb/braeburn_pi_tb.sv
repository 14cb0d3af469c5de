`timescale 1ns/1ps

module braeburn_pi_tb;
  import pi_ref_model::*;
  import pi_traffic::*;

  localparam real HOST_PERIOD = 2.0;
  localparam real HOST_PHASE = 0.313;
  localparam real POWER_ON_RESET = 24.0;
  localparam real WATCHDOG = 120000.0;
  localparam int STALL_CYCLES = 20000;
  localparam int SWEEP_CYCLES = 256;

  // a host reset may lose a last beat taken this long before it
  localparam real FIFO_WINDOW = 400.0;

  // core edges after the fall of host_rst_n by which tag_ready is low
  localparam int TAG_READY_FALL = 6;

  // host edges after the rise of host_rst_n before cpl_ready is seen high
  localparam int CPL_OPEN_EDGES = 9;

  // reads held until a scenario lets them go
  localparam int GROUP_HOLD = 1;
  localparam int GROUP_BURST = 2;
  localparam int GROUP_LATER = 3;

  real core_period = 0.7407;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [511:0] cpl_data = '0;
  logic [9:0] cpl_tag = '0;
  logic [6:0] cpl_offset = '0;
  logic [5:0] cpl_first_byte = '0;
  logic [5:0] cpl_last_byte = '0;
  logic cpl_last = 1'b0;
  logic cpl_error = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_packet = '0;

  logic tag_valid = 1'b0;
  logic tag_ready;
  logic [9:0] tag_id = '0;
  logic [24:0] tag_entry = '0;
  logic tag_last = 1'b0;

  logic [1:0] vrd_valid;
  logic [19:0] vrd_slot;
  logic [15:0] vrd_command;
  logic [1:0] vrd_pass;
  logic [7:0] vrd_flags;

  logic sts_valid;
  logic [7:0] sts_command;
  logic [3:0] sts_status;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  braeburn_pi dut (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_offset(cpl_offset),
    .cpl_first_byte(cpl_first_byte),
    .cpl_last_byte(cpl_last_byte),
    .cpl_last(cpl_last),
    .cpl_error(cpl_error),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_packet(cmd_packet),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_id(tag_id),
    .tag_entry(tag_entry),
    .tag_last(tag_last),
    .vrd_valid(vrd_valid),
    .vrd_slot(vrd_slot),
    .vrd_command(vrd_command),
    .vrd_pass(vrd_pass),
    .vrd_flags(vrd_flags),
    .sts_valid(sts_valid),
    .sts_command(sts_command),
    .sts_status(sts_status),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pi_model model;
  pi_traffic traffic;
  int mismatches = 0;
  bit running = 1'b0;
  bit trace = 1'b0;

  function void fail(string message);
    mismatches++;
    if (mismatches <= 60)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(HOST_PHASE);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // core side state
  longint core_cycle = 0;
  longint last_progress = 0;
  int presented_read = -1;
  longint submission_cycles[$];
  int core_reset_countdown = 0;
  bit sweep_watch = 1'b0;
  longint core_release_cycle = 0;
  int first_command_access = -1;
  bit command_stall = 1'b0;
  int command_stalls = 0;
  int command_stall_cycles = 0;
  int command_stall_run = 0;
  localparam int COMMAND_STALL_LIMIT = 8;

  // host side state
  longint host_cycle = 0;
  longint last_end_cycle = -1;
  beat_t presented_beat;
  bit beat_withdrawn = 1'b0;
  int beats_taken = 0;
  realtime tag_end_time[TAGS];
  int room_edges = 0;
  bit room_check = 1'b0;

  // host reset windows
  bit host_reset_open = 1'b0;
  int host_reset_edges = 0;
  bit cpl_blocked = 1'b0;
  realtime host_rise_time = 0;
  int host_edges_out = 0;
  bit watch_cpl_open = 1'b0;
  bit stray_on_host_reset = 1'b0;
  int first_beat_access = -1;
  bit watch_first_beat = 1'b0;
  int allocations_ended_by_host_reset = 0;

  // reallocation timing
  real reuse_min;
  real reuse_max;
  int reuse_count;

  // line rate window and metadata burst
  int metadata_run = 0;
  int metadata_run_best = 0;
  int run_cycles = 0;
  int run_beats = 0;
  int best_cycles = 0;
  int best_beats = 0;

  // Verdict latency from the ports. A beat can enter the beat register no
  // sooner than the eighth core edge after the FIFO write, which is the host
  // edge after its acceptance: two synchronizer stages and the pointer
  // register, then the read, tagged, mapped and head stages. A beat that
  // reaches the head with nothing read in the 14 cycles before is read on
  // that edge, and only verdicts whose last beat was read so are judged
  // against the limit. For the others the latency is counted from the
  // earliest read that the read rules allow and only reported.
  localparam int LATENCY_LIMIT = 16;
  localparam int CROSSING_EDGES = 8;
  localparam int ALONE_CYCLES = 14;

  // a data beat counts as in the lanes for this many cycles after its hand-over
  localparam int LANE_SPAN = 9;

  localparam int KIND_DROPPED = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_METADATA = 2;

  typedef struct {
    realtime written;
    int edges;
    int kind;
    int pis;
    bit fresh;
  } crossing_t;

  crossing_t crossing[$];
  longint read_estimate[int];
  longint crossed_at[int];
  bit read_alone[int];
  int placed_beats = 0;
  bit fifo_emptied = 1'b0;
  longint previous_read = 0;
  longint register_read = 0;
  longint lane_accept = 0;
  longint handovers[$];
  longint metadata_read = 0;
  int metadata_pis = 0;
  longint issue_done[2] = '{0, 0};
  bit lane_issue[longint];
  int worst_latency[2] = '{0, 0};
  int latency_count[2] = '{0, 0};
  int worst_estimate[2] = '{0, 0};
  int estimate_count[2] = '{0, 0};
  int latency_misses = 0;
  int case_worst[2] = '{0, 0};
  int case_estimate[2] = '{0, 0};
  longint verdict_at[SECTOR_SLOTS];
  longint data_crossed_at[SECTOR_SLOTS];
  longint last_crossed_at[SECTOR_SLOTS];
  longint last_verdict_at[COMMAND_SLOTS];
  longint status_at[COMMAND_SLOTS];

  // an error beat goes the way of its tag's beats, to the lanes or the unpacker
  function int beat_kind(int tag, bit error, output int pis);
    int command;
    int size;
    pis = 0;
    if (model.tags[tag].state != TAG_ACTIVE)
      return KIND_DROPPED;
    if (!model.tags[tag].metadata)
      return KIND_DATA;
    command = model.tags[tag].command;
    size = pi_size(model.commands[command].guard_64);
    for (int position = 0; position < 64 / size && !error; position++)
      if (position * size >= cpl_first_byte && position * size + size - 1 <= cpl_last_byte)
        pis++;
    return KIND_METADATA;
  endfunction

  function longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function int lane_beats(longint read_at);
    int count;
    count = 0;
    foreach (handovers[i])
      if (handovers[i] >= read_at - LANE_SPAN && handovers[i] < read_at)
        count++;
    return count;
  endfunction

  // The unpacker's PIs left are not tracked, so a beat is taken to have at
  // most four left, which allows the most beats in the lanes.
  function bit lanes_admit(int count, int pis);
    return count <= 1 || count == 2 && pis <= 6 || count == 3 && pis <= 2;
  endfunction

  // last PI decision of a metadata beat read at read_at, two PIs a cycle but
  // one in a cycle in which a lane update issues
  function longint last_issue(longint read_at, int pis);
    longint decision;
    decision = later(read_at + 3, issue_done[1] + 1);
    forever begin
      pis -= lane_issue.exists(decision) ? 1 : 2;
      if (pis <= 0)
        return decision;
      decision++;
    end
  endfunction

  // The earliest read behind the beats before it (Braeburn-PI specification,
  // Ingress and tag map, and Latency): one read a cycle, every directed beat
  // read only into an empty beat register, which the lane or the unpacker
  // empties a cycle after the read, and a metadata beat read no sooner than
  // its second cycle at the head, once few enough beats are in the lanes for
  // its PIs and the unpacker holds at most one older beat, with six PIs left
  // at most.
  function void place_read(crossing_t item);
    longint read_at;
    if (item.fresh) begin
      previous_read = 0;
      register_read = 0;
      lane_accept = 0;
      handovers.delete();
      metadata_read = 0;
      metadata_pis = 0;
      issue_done = '{0, 0};
      lane_issue.delete();
    end
    read_at = later(core_cycle, previous_read + 1);
    if (item.kind != KIND_DROPPED)
      read_at = later(read_at, register_read + 2);
    if (item.kind == KIND_DATA) begin
      lane_accept = later(read_at + 1, lane_accept + 2);
      lane_issue[lane_accept + 10] = 1'b1;
      handovers.push_back(lane_accept);
      if (handovers.size() > 8)
        void'(handovers.pop_front());
    end
    if (item.kind == KIND_METADATA) begin
      read_at = later(read_at, later(core_cycle, previous_read + 1) + 1);
      while (!lanes_admit(lane_beats(read_at), item.pis))
        read_at++;
      read_at = later(read_at, issue_done[0]);
      read_at = later(read_at, metadata_read + (metadata_pis > 6 ? 4 : 2));
      if (item.pis > 0) begin
        issue_done[0] = issue_done[1];
        issue_done[1] = last_issue(read_at, item.pis);
        metadata_read = read_at;
        metadata_pis = item.pis;
      end
    end
    if (item.kind != KIND_DROPPED)
      register_read = read_at;
    read_alone[placed_beats] = read_at == core_cycle + (item.kind == KIND_METADATA)
                               && previous_read <= core_cycle - ALONE_CYCLES;
    previous_read = read_at;
    crossed_at[placed_beats] = core_cycle;
    read_estimate[placed_beats++] = read_at;
  endfunction

  function void advance_crossings();
    foreach (crossing[i])
      if (crossing[i].written < $realtime)
        crossing[i].edges++;
    while (crossing.size() != 0 && crossing[0].edges == CROSSING_EDGES)
      place_read(crossing.pop_front());
  endfunction

  function void note_beat(int beat_number, int kind, int pis);
    crossing_t item;
    if (beat_number != placed_beats + crossing.size())
      fail($sformatf("bench: beat %0d out of order for the latency figures", beat_number));
    item.written = $realtime + HOST_PERIOD;
    item.edges = 0;
    item.kind = kind;
    item.pis = pis;
    item.fresh = fifo_emptied;
    fifo_emptied = 1'b0;
    crossing.push_back(item);
  endfunction

  function void measure_latency(int slot, logic [3:0] flags);
    int beat;
    int kind;
    longint latency;
    if (flags[3] || !model.sector_complete(slot))
      return;
    beat = model.slots[slot].last_beat;
    if (!read_estimate.exists(beat)) begin
      fail($sformatf("bench: no read estimate for the last beat of slot %0d", slot));
      return;
    end
    kind = model.slots[slot].last_pi;
    latency = core_cycle - read_estimate[beat];
    verdict_at[slot] = core_cycle;
    last_crossed_at[slot] = crossed_at[beat];
    beat = model.slots[slot].last_data_beat;
    data_crossed_at[slot] = crossed_at.exists(beat) ? crossed_at[beat] : -1;
    if (!read_alone[model.slots[slot].last_beat]) begin
      estimate_count[kind]++;
      if (latency > worst_estimate[kind])
        worst_estimate[kind] = int'(latency);
      if (latency > case_estimate[kind])
        case_estimate[kind] = int'(latency);
      return;
    end
    latency_count[kind]++;
    if (latency > worst_latency[kind])
      worst_latency[kind] = int'(latency);
    if (latency > case_worst[kind])
      case_worst[kind] = int'(latency);
    if (latency > LATENCY_LIMIT) begin
      latency_misses++;
      fail($sformatf("slot %0d verdict %0d core cycles after the FIFO read of its last beat (%s), limit %0d", slot,
                     latency, kind ? "PI" : "data", LATENCY_LIMIT));
    end
  endfunction

  // outputs known
  function void check_core_outputs();
    if ($isunknown({cmd_ready, tag_ready, vrd_valid, sts_valid}))
      fail($sformatf("unknown control output: cmd_ready %b tag_ready %b vrd_valid %b sts_valid %b", cmd_ready,
                     tag_ready, vrd_valid, sts_valid));
    for (int lane = 0; lane < 2; lane++)
      if (vrd_valid[lane] === 1'b1
          && $isunknown({vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_pass[lane], vrd_flags[4 * lane +: 4]}))
        fail($sformatf("unknown verdict field in lane %0d", lane));
    if (sts_valid === 1'b1 && $isunknown({sts_command, sts_status}))
      fail("unknown status field");
  endfunction

  // command port
  task automatic drive_command(bit taken);
    int c;
    if (cmd_valid && !taken)
      return;
    cmd_valid <= 1'b0;
    if (traffic.submissions.size() == 0)
      return;
    if (traffic.submissions[0].configuration) begin
      cmd_valid <= 1'b1;
      cmd_packet <= traffic.submissions[0].packet;
      return;
    end
    c = traffic.submissions[0].command;
    if (traffic.resolve(c)) begin
      cmd_valid <= 1'b1;
      cmd_packet <= traffic.command_packet(c);
    end
  endtask

  task automatic take_command();
    submission_t item;
    if (trace)
      $display("%0.3f ns cmd %032h", $realtime, cmd_packet);
    model.accept_packet(cmd_packet, core_cycle);
    item = traffic.submissions.pop_front();
    if (!item.configuration)
      traffic.accepted(item.command, core_cycle);
    submission_cycles.push_back(core_cycle);
  endtask

  // tag port
  task automatic drive_allocation(bit taken);
    int r;
    if (tag_valid && !taken && traffic.allocations.size() != 0 && traffic.allocations[0] == presented_read)
      return;
    tag_valid <= 1'b0;
    presented_read = -1;
    if (traffic.allocations.size() == 0)
      return;
    r = traffic.allocations[0];
    if (!traffic.allocation_ready(r))
      return;
    if (traffic.reads[r].tag < 0)
      traffic.reads[r].tag = traffic.take_tag();
    if (traffic.reads[r].tag < 0)
      return;
    tag_valid <= 1'b1;
    tag_id <= 10'(traffic.reads[r].tag);
    tag_entry <= traffic.entry(r);
    tag_last <= traffic.reads[r].final_allocation;
    presented_read = r;
  endtask

  task automatic take_allocation();
    int r;
    real gap;
    r = presented_read;
    if (trace)
      $display("%0.3f ns tag %0d entry %07h last %0b", $realtime, tag_id, tag_entry, tag_last);
    model.accept_allocation(tag_id, tag_entry, tag_last, core_cycle);
    void'(traffic.allocations.pop_front());
    traffic.allocated(r, core_cycle);
    if (tag_end_time[tag_id] > 0) begin
      gap = ($realtime - tag_end_time[tag_id]) / core_period;
      reuse_count++;
      if (gap < reuse_min)
        reuse_min = gap;
      if (gap > reuse_max)
        reuse_max = gap;
    end

    // taken before tag_ready fell, so the host reset ends it
    if (host_reset_open && host_reset_edges < TAG_READY_FALL) begin
      model.end_by_host_reset(tag_id);
      traffic.finish_read(r);
      allocations_ended_by_host_reset++;
    end
    else if (host_reset_open)
      fail($sformatf("allocation of tag %0d taken %0d core cycles into a host reset", tag_id, host_reset_edges));
  endtask

  // core clock
  always @(posedge core_clk) begin
    bit command_taken;
    bit allocation_taken;
    core_cycle++;
    advance_crossings();
    if (running) begin
      command_taken = cmd_valid && cmd_ready === 1'b1;
      allocation_taken = tag_valid && tag_ready === 1'b1;
      check_core_outputs();

      // outside a core reset cmd_ready falls only briefly, while a context write waits
      if (core_rst_n && !sweep_watch && core_reset_countdown == 0 && cmd_ready !== 1'b1) begin
        if (!command_stall) begin
          command_stalls++;
          command_stall_run = 0;
        end
        command_stall = 1'b1;
        command_stall_cycles++;
        command_stall_run++;
        if (command_stall_run == COMMAND_STALL_LIMIT + 1)
          fail($sformatf("cmd_ready low for more than %0d core cycles outside a core reset", COMMAND_STALL_LIMIT));
      end
      else
        command_stall = 1'b0;
      if (host_reset_open)
        host_reset_edges++;

      if (command_taken)
        take_command();
      if (allocation_taken)
        take_allocation();
      for (int lane = 0; lane < 2; lane++)
        if (vrd_valid[lane] === 1'b1) begin
          if (trace)
            $display("%0.3f ns vrd lane %0d slot %0d command %0d pass %0b flags %04b", $realtime, lane,
                     vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_pass[lane], vrd_flags[4 * lane +: 4]);
          measure_latency(vrd_slot[10 * lane +: 10], vrd_flags[4 * lane +: 4]);
          traffic.check_verdict_outcome(vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_flags[4 * lane +: 4]);
          model.check_verdict(vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_pass[lane],
                              vrd_flags[4 * lane +: 4]);
        end
      for (int lane = 0; lane < 2; lane++)
        if (vrd_valid[lane] === 1'b1)
          last_verdict_at[vrd_command[8 * lane +: 8]] = core_cycle;
      if (sts_valid === 1'b1) begin
        status_at[sts_command] = core_cycle;
        if (trace)
          $display("%0.3f ns sts command %0d status %04b", $realtime, sts_command, sts_status);
        model.check_status(sts_command, sts_status);
        traffic.check_status_outcome(sts_command, sts_status);
        traffic.status_seen(sts_command);
      end
      if (command_taken || allocation_taken || vrd_valid !== 2'b00 || sts_valid === 1'b1)
        last_progress = core_cycle;

      // sweep after a core reset
      if (sweep_watch && core_rst_n && cmd_ready === 1'b1) begin
        sweep_watch = 1'b0;
        first_command_access = cmd_valid;
        if (core_cycle - core_release_cycle < SWEEP_CYCLES)
          fail($sformatf("cmd_ready rose %0d core cycles after core_rst_n, within the sweep",
                         core_cycle - core_release_cycle));
      end

      // host reset seen from the core side
      if (host_reset_open) begin
        if (host_reset_edges == TAG_READY_FALL && tag_ready !== 1'b0)
          fail($sformatf("tag_ready still high %0d core cycles after host_rst_n fell", TAG_READY_FALL));
        if (host_rst_n && $realtime > host_rise_time + 2 * HOST_PERIOD)
          host_reset_open = 1'b0;
      end

      // the core reset acts once its synchronizer has passed it on
      if (core_reset_countdown > 0) begin
        core_reset_countdown--;
        if (core_reset_countdown == 0) begin
          model.core_reset();
          traffic.core_reset();
        end
      end

      if (core_cycle - last_progress > STALL_CYCLES && !traffic.idle()) begin
        fail($sformatf("no transfer, verdict or status for %0d core cycles", STALL_CYCLES));
        traffic.report_pending();
        finish_bench();
      end

      drive_command(command_taken);
      drive_allocation(allocation_taken);
    end
  end

  // completion port
  task automatic drive_beat(bit taken, bit withdrawn);
    int r;
    if (cpl_valid && !taken && !withdrawn)
      return;
    cpl_valid <= 1'b0;
    if (traffic.stray_tag >= 0)
      traffic.build_stray(presented_beat);
    else begin
      r = traffic.pick_read();
      if (r < 0 || !traffic.beat_random.chance(traffic.beat_rate))
        return;

      // a set number of idle host cycles before the read's first beat
      if (traffic.reads[r].sent == 0 && traffic.reads[r].pause > 0) begin
        traffic.reads[r].pause--;
        return;
      end
      traffic.build_beat(r, presented_beat);
    end
    cpl_valid <= 1'b1;
    cpl_data <= presented_beat.data;
    cpl_tag <= 10'(presented_beat.tag);
    cpl_offset <= 7'(presented_beat.offset);
    cpl_first_byte <= 6'(presented_beat.first_byte);
    cpl_last_byte <= 6'(presented_beat.last_byte);
    cpl_last <= presented_beat.last;
    cpl_error <= presented_beat.error;
  endtask

  task automatic take_beat();
    int kind;
    int pis;
    if (trace)
      $display("%0.3f ns cpl tag %0d offset %0d bytes %0d..%0d last %0b error %0b", $realtime, cpl_tag, cpl_offset,
               cpl_first_byte, cpl_last_byte, cpl_last, cpl_error);
    kind = beat_kind(cpl_tag, cpl_error, pis);
    note_beat(beats_taken, kind, pis);
    model.accept_beat(cpl_tag, cpl_offset, cpl_first_byte, cpl_last_byte, cpl_last, cpl_error, cpl_data,
                      beats_taken);
    traffic.beat_taken(presented_beat);
    if (presented_beat.read >= 0 && traffic.reads[presented_beat.read].metadata) begin
      metadata_run++;
      if (metadata_run > metadata_run_best)
        metadata_run_best = metadata_run;
    end
    else
      metadata_run = 0;
    if (cpl_last || cpl_error) begin
      last_end_cycle = host_cycle;
      tag_end_time[cpl_tag] = $realtime;
    end
    beats_taken++;
    last_progress = core_cycle;
  endtask

  // host clock
  always @(posedge host_clk) begin
    bit taken;
    bit withdrawn;
    host_cycle++;
    if (running) begin
      taken = cpl_valid && cpl_ready === 1'b1;
      withdrawn = beat_withdrawn;
      beat_withdrawn = 1'b0;
      if ($isunknown(cpl_ready))
        fail("unknown cpl_ready");
      if (taken && withdrawn)
        fail("beat taken after host_rst_n fell");
      if (taken && !withdrawn)
        take_beat();

      // cpl_ready belongs to the host side alone
      if (room_edges > 0) begin
        room_edges--;
        if (cpl_valid && cpl_ready !== 1'b1)
          fail("cpl_ready fell during a core reset while the fifo had room");
      end

      // The host side clears its pointer, drops the request two edges later
      // and waits for the acknowledge to fall through its synchronizer, so
      // cpl_ready is set on the eighth host edge after host_rst_n rises at
      // the earliest and is first seen at the ninth.
      if (watch_cpl_open) begin
        host_edges_out++;
        if (cpl_ready === 1'b1) begin
          watch_cpl_open = 1'b0;
          if (host_edges_out < CPL_OPEN_EDGES)
            fail($sformatf("cpl_ready high at host edge %0d after host_rst_n rose, %0d at the earliest",
                           host_edges_out, CPL_OPEN_EDGES));
        end
      end

      // no beat until the host side has been out of reset for two cycles
      if (cpl_blocked) begin
        if (cpl_ready !== 1'b0)
          fail("cpl_ready high during a host reset");
        if (host_rst_n && $realtime > host_rise_time + 2 * HOST_PERIOD) begin
          cpl_blocked = 1'b0;
          watch_first_beat = 1'b1;
        end
      end
      else if (watch_first_beat && cpl_ready === 1'b1) begin
        watch_first_beat = 1'b0;
        first_beat_access = cpl_valid;
      end

      // longest stretch with cpl_valid high in every cycle
      if (cpl_valid && !withdrawn) begin
        run_cycles++;
        if (taken)
          run_beats++;
      end
      else
        close_run();

      drive_beat(taken, withdrawn);
    end
  end

  function void close_run();
    if (run_cycles > best_cycles) begin
      best_cycles = run_cycles;
      best_beats = run_beats;
    end
    run_cycles = 0;
    run_beats = 0;
  endfunction

  // resets in mid-traffic
  always @(negedge core_rst_n) begin
    if (running) begin
      core_reset_countdown = 3;
      room_edges = room_check ? 32 : 0;
      #0.05;
      if (cmd_ready !== 1'b0 || tag_ready !== 1'b0)
        fail("cmd_ready or tag_ready not cleared at once by core_rst_n");
    end
  end

  always @(posedge core_rst_n) begin
    if (running) begin
      core_release_cycle = core_cycle;
      sweep_watch = 1'b1;
    end
  end

  always @(negedge host_rst_n) begin
    if (running) begin
      model.host_reset(FIFO_WINDOW);
      fifo_emptied = 1'b1;
      traffic.host_reset();
      beat_withdrawn = 1'b1;
      host_reset_open = 1'b1;
      host_reset_edges = 0;
      cpl_blocked = 1'b1;
      watch_cpl_open = 1'b0;
      watch_first_beat = 1'b0;
      if (stray_on_host_reset)
        traffic.stray_tag = TAGS - 1;
      #0.05;
      if (cpl_ready !== 1'b0)
        fail("cpl_ready not cleared at once by host_rst_n");
    end
  end

  always @(posedge host_rst_n) begin
    if (running) begin
      host_rise_time = $realtime;
      host_edges_out = 0;
      watch_cpl_open = 1'b1;
    end
  end

  // scenario steps
  function void clear_reuse();
    reuse_min = 1.0e9;
    reuse_max = 0.0;
    reuse_count = 0;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(real limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!traffic.idle()) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("traffic not finished after %0.0f ns", limit));
        traffic.report_pending();
        finish_bench();
      end
    end
  endtask

  task automatic wait_allocated(int first_read, int last_read);
    for (int r = first_read; r <= last_read; r++)
      while (!traffic.reads[r].allocated && !traffic.reads[r].done)
        @(posedge core_clk);
  endtask

  // waits for a host edge that took a last beat while enough beats are still to come
  task automatic wait_for_last_beat(int remaining);
    forever begin
      @(posedge host_clk);
      #0.1;
      if (last_end_cycle == host_cycle && traffic.remaining_beats() >= remaining)
        break;
    end
  endtask

  // A command alone in the tracker: its allocations wait for some cycles
  // after its walk, and its beats until every read is allocated, so that its
  // tag count passes 16 when it has that many reads. Its status must leave
  // 12 cycles after its last verdict.
  task automatic run_alone(int c, int first_read);
    int slot;
    for (int r = first_read; r < traffic.read_count; r++) begin
      traffic.reads[r].allocate_group = GROUP_LATER;
      traffic.reads[r].wait_group = GROUP_HOLD;
    end
    traffic.hold_group(GROUP_LATER);
    traffic.hold_group(GROUP_HOLD);
    while (traffic.commands[c].state == COMMAND_PLANNED)
      @(posedge core_clk);
    wait_core(traffic.commands[c].count + 24);
    traffic.release_group(GROUP_LATER);
    wait_allocated(first_read, traffic.read_count - 1);
    traffic.release_group(GROUP_HOLD);
    wait_idle(20000.0);
    slot = traffic.commands[c].command_slot;
    if (status_at[slot] != last_verdict_at[slot] + 12)
      fail($sformatf("status of command %0d at cycle %0d, expected %0d (12 cycles after its last verdict)", slot,
                     status_at[slot], last_verdict_at[slot] + 12));
  endtask

  task automatic pulse_core_reset(real width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset(real width);
    host_rst_n = 1'b0;
    #(width);
    host_rst_n = 1'b1;
  endtask

  function void configure_formats();
    traffic.add_configuration(1, 1'b1, 1'b1);
    traffic.add_configuration(2, 1'b0, 1'b1);
    traffic.add_configuration(3, 1'b1, 1'b0);
  endfunction

  function int random_command(int namespace_id);
    int c;
    int count;
    count = traffic.planned_size_4k[namespace_id] ? traffic.random.range(1, 4) : traffic.random.range(1, 24);
    c = traffic.add_command(namespace_id, count);
    return c;
  endfunction

  function void place_command(int c, int command_slot, int first_slot);
    traffic.commands[c].command_slot = command_slot;
    traffic.commands[c].first_slot = first_slot;
  endfunction

  // workload at line rate with a full-window metadata burst (R7)
  task automatic run_workload();
    localparam int BURST_COMMANDS = 14;
    localparam int TAIL_COMMANDS = 8;
    localparam int MIXED_COMMANDS = 8;
    piece_t data[$];
    piece_t metadata[$];
    real window;
    real figure;
    configure_formats();

    // pi of the burst commands waits until all their data has been sent
    traffic.random_metadata_start = 1'b0;
    for (int i = 0; i < BURST_COMMANDS; i++) begin
      int c;
      c = traffic.add_command(0, 64);
      data.delete();
      metadata.delete();
      traffic.data_pieces(c, SPLIT_RANDOM, data);
      traffic.metadata_pieces(c, 1, metadata);
      foreach (data[k])
        traffic.join_group(traffic.add_data(c, data[k].first, data[k].last), GROUP_BURST);
      foreach (metadata[k]) begin
        int r;
        r = traffic.add_metadata(c, metadata[k].first, metadata[k].last, metadata[k].start);
        traffic.reads[r].wait_group = GROUP_BURST;
        traffic.reads[r].urgent = 1'b1;
      end
      traffic.finish_command(c);
    end
    traffic.random_metadata_start = 1'b1;

    // commands in the slots the burst leaves free follow it without a gap
    for (int i = 0; i < TAIL_COMMANDS; i++) begin
      int c;
      int first_read;
      int space;
      space = i % 4 == 3 ? 2 : 1 + 2 * (i % 2);
      c = traffic.add_command(space, traffic.planned_size_4k[space] ? 4 : 16);
      first_read = traffic.read_count;
      traffic.plan_reads(c, SPLIT_RANDOM, traffic.random.range(1, 2), PI_ANYWHERE);
      for (int r = first_read; r < traffic.read_count; r++)
        traffic.reads[r].wait_group = GROUP_BURST;
    end

    for (int i = 0; i < MIXED_COMMANDS; i++) begin
      int c;
      c = random_command(i % 4);
      traffic.plan_reads(c, i % 3 == 0 ? SPLIT_SECTORS : SPLIT_RANDOM, traffic.random.range(1, 2), PI_ANYWHERE);
    end
    wait_idle(100000.0);
    close_run();

    window = best_cycles * HOST_PERIOD;
    figure = window > 0 ? 64.0 * best_beats / window : 0.0;
    $display("line rate window: %0d host cycles, %0d beats of %0d taken, metadata burst of %0d beats", best_cycles,
             best_beats, beats_taken, metadata_run_best);
    if (best_beats != best_cycles)
      fail($sformatf("cpl_ready low in %0d cycles of the line rate window", best_cycles - best_beats));
    if (best_beats < beats_taken * 9 / 10)
      fail("bench: the line rate window holds less than nine tenths of the beats");
    if (metadata_run_best < 8 * BURST_COMMANDS)
      fail("bench: the metadata beats did not go back to back");
    $display("FIGURE ingress_gbps %0.2f", figure);
  endtask

  // pi last behind back-to-back data, pi first, pi between (R1)
  task automatic run_pi_order();
    int a;
    int b;
    int c;
    int d;
    int e;
    int first_read;
    int partner[10];
    configure_formats();
    traffic.beat_policy = BEATS_IN_ORDER;
    a = traffic.add_command(0, 8);
    b = traffic.add_command(0, 8);
    c = traffic.add_command(1, 2);
    d = traffic.add_command(2, 4);
    e = traffic.add_command(0, 8);
    traffic.hold_group(GROUP_HOLD);
    first_read = traffic.read_count;
    void'(traffic.add_metadata(b, 0, 7, 0));
    void'(traffic.add_data(a, 0, 4095));
    void'(traffic.add_metadata(a, 0, 7, 0));
    void'(traffic.add_data(b, 0, 4095));
    void'(traffic.add_data(d, 0, 2047));
    void'(traffic.add_metadata(d, 0, 3, 0));
    void'(traffic.add_data(c, 0, 4095));
    void'(traffic.add_metadata(c, 0, 1, 2));
    void'(traffic.add_data(c, 4096, 8191));
    void'(traffic.add_data(e, 0, 2047));
    void'(traffic.add_metadata(e, 0, 7, 0));
    void'(traffic.add_data(e, 2048, 4095));
    for (int r = first_read; r < traffic.read_count; r++)
      traffic.reads[r].wait_group = GROUP_HOLD;
    traffic.finish_command(a);
    traffic.finish_command(b);
    traffic.finish_command(c);
    traffic.finish_command(d);
    traffic.finish_command(e);

    // every tag is allocated first, so the beats go back to back in this order
    wait_allocated(first_read, traffic.read_count - 1);
    traffic.release_group(GROUP_HOLD);
    wait_idle(20000.0);

    // the same with the beats of several commands interleaved
    traffic.beat_policy = BEATS_INTERLEAVED;
    for (int i = 0; i < 8; i++) begin
      int f;
      f = traffic.add_command(i % 4, traffic.planned_size_4k[i % 4] ? 2 : 8);
      traffic.plan_reads(f, SPLIT_SECTORS, 1, i < 4 ? PI_LAST : PI_FIRST);
    end
    wait_idle(20000.0);

    // Each data beat of slots 0 to 3 is followed by a single PI for a slot
    // of the same bank that differs in one bit of 9:2, so that updates of
    // two slots of one bank meet in consecutive cycles.
    traffic.beat_policy = BEATS_IN_ORDER;
    first_read = traffic.read_count;
    a = traffic.add_command(0, 4);
    place_command(a, -1, 0);
    for (int bit_index = 2; bit_index < 10; bit_index++) begin
      partner[bit_index] = traffic.add_command(0, 4);
      place_command(partner[bit_index], -1, 1 << bit_index);
    end
    for (int n = 0; n < 4; n++)
      for (int window = 0; window < 8; window++) begin
        void'(traffic.add_data(a, 512 * n + 64 * window, 512 * n + 64 * window + 63));
        void'(traffic.add_metadata(partner[2 + window], n, n, (n + window) % 8));
      end
    void'(traffic.add_metadata(a, 0, 3, 0));
    traffic.finish_command(a);
    for (int bit_index = 2; bit_index < 10; bit_index++) begin
      void'(traffic.add_data(partner[bit_index], 0, 2047));
      traffic.finish_command(partner[bit_index]);
    end
    for (int r = first_read; r < traffic.read_count; r++)
      traffic.reads[r].wait_group = GROUP_HOLD;
    traffic.hold_group(GROUP_HOLD);
    wait_allocated(first_read, traffic.read_count - 1);
    traffic.release_group(GROUP_HOLD);
    wait_idle(20000.0);
    one_sector_stream();
  endtask

  // One-sector 512-byte writes, each a data read of eight beats and a
  // metadata read of one PI, back to back with PI last and then PI first.
  // The tag map takes such a write in 21 core cycles, faster than its nine
  // beats arrive, so the stream must go at line rate.
  task automatic one_sector_stream();
    localparam int STREAM_COMMANDS = 120;
    localparam real ONE_SECTOR_GBPS = 32.0;
    int first_read;
    int stream_beats;
    real figure;
    traffic.beat_policy = BEATS_IN_ORDER;
    first_read = traffic.read_count;
    for (int i = 0; i < STREAM_COMMANDS; i++) begin
      int c;
      c = traffic.add_command(0, 1);
      traffic.plan_reads(c, SPLIT_SECTORS, 1, i < STREAM_COMMANDS / 2 ? PI_LAST : PI_FIRST);
    end
    stream_beats = 0;
    for (int r = first_read; r < traffic.read_count; r++) begin
      traffic.reads[r].wait_group = GROUP_HOLD;
      stream_beats += traffic.reads[r].beats;
    end
    traffic.hold_group(GROUP_HOLD);
    wait_allocated(first_read, traffic.read_count - 1);

    // the line rate window starts again for the stream alone
    close_run();
    best_cycles = 0;
    best_beats = 0;
    traffic.release_group(GROUP_HOLD);
    wait_idle(20000.0);
    close_run();

    figure = best_cycles > 0 ? 64.0 * best_beats / (best_cycles * HOST_PERIOD) : 0.0;
    $display("one-sector stream: %0d beats in %0d host cycles", best_beats, best_cycles);
    if (best_beats != stream_beats)
      fail($sformatf("bench: the one-sector stream went in pieces, %0d of its %0d beats back to back", best_beats,
                     stream_beats));
    if (figure < ONE_SECTOR_GBPS)
      fail($sformatf("one-sector stream at %0.2f GB/s, below %0.2f", figure, ONE_SECTOR_GBPS));
    $display("FIGURE one_sector_gbps %0.2f", figure);
  endtask

  // one and three sectors in every format, slots wrapping (R2)
  task automatic run_sector_counts();
    configure_formats();
    for (int space = 0; space < 4; space++) begin
      int single;
      int triple;
      single = traffic.add_command(space, 1);
      traffic.plan_reads(single, SPLIT_SECTORS, 1, space % 2 == 0 ? PI_LAST : PI_FIRST);
      triple = traffic.add_command(space, 3);
      if (space == 1)
        place_command(triple, -1, 1022);
      traffic.plan_reads(triple, SPLIT_RANDOM, space < 2 ? 1 : 2, PI_ANYWHERE);
    end
    wait_idle(20000.0);

    // the last pi of a window alone in its read
    traffic.beat_policy = BEATS_IN_ORDER;
    for (int space = 0; space < 4; space++) begin
      int single;
      single = traffic.add_command(space, 1);
      void'(traffic.add_data(single, 0, sector_size(traffic.commands[single].size_4k) - 1));
      void'(traffic.add_metadata(single, 0, 0, pis_per_window(traffic.commands[single].guard_64) - 1));
      traffic.finish_command(single);
    end
    wait_idle(20000.0);

    // every command slot in turn, alone, marked and with no tag open for a
    // while before its allocations, so that no status may leave early
    for (int slot = 0; slot < COMMAND_SLOTS; slot++) begin
      int single;
      int first_read;
      first_read = traffic.read_count;
      single = traffic.add_command(slot % 2 == 0 ? 0 : 2, 1);
      place_command(single, slot, -1);
      traffic.plan_reads(single, SPLIT_SECTORS, 1, slot % 4 < 2 ? PI_FIRST : PI_LAST);
      run_alone(single, first_read);
    end
    long_commands();
    marks_every_slot();
  endtask

  // Commands of more than 256 sectors. The first, of 272 sectors with the
  // 64-bit guard, runs alone and completes every sector, so its status must
  // leave 12 cycles after its last verdict. Its expected reference tag is
  // all ones in sector 259 and wraps at 2^48 in sector 260. The second takes
  // all 1024 sector slots from slot 1000 on. It carries every PI, in 256
  // reads of four, but the data of ten sectors only, and its 267 reads are
  // allocated before the first beat. A one-beat data read of sector 600
  // ends in error last, so the error walk fails the other 1014 sectors.
  task automatic long_commands();
    int complete[10] = '{0, 23, 24, 255, 256, 511, 512, 767, 768, 1023};
    int c;
    int r;
    int first_read;

    // 272 sectors, all complete
    first_read = traffic.read_count;
    c = traffic.add_command(2, 272);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'hffff_ffff_fefc;
    traffic.set_fault(c, 256, FAULT_REFERENCE);
    traffic.set_fault(c, 263, FAULT_GUARD);
    traffic.set_fault(c, 271, FAULT_APPLICATION);
    traffic.expect_flags(c, 255, 4'b0000);
    traffic.expect_flags(c, 256, 4'b0100);
    traffic.expect_flags(c, 259, 4'b0000);
    traffic.expect_flags(c, 260, 4'b0000);
    traffic.expect_flags(c, 263, 4'b0001);
    traffic.expect_flags(c, 271, 4'b0010);
    traffic.expect_status(c, 4'b0111);
    traffic.plan_reads(c, SPLIT_SECTORS, 2, PI_ANYWHERE);
    run_alone(c, first_read);

    // 1024 sectors, most of them ended by the error walk
    traffic.beat_policy = BEATS_IN_ORDER;
    first_read = traffic.read_count;
    c = traffic.add_command(0, 1024);
    place_command(c, -1, 1000);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'h5a5a_ffff_fe00;
    for (int k = 0; k < 256; k++)
      void'(traffic.add_metadata(c, 4 * k, 4 * k + 3, 4 * (k % 2)));
    foreach (complete[i])
      void'(traffic.add_data(c, 512 * complete[i], 512 * complete[i] + 511));
    r = traffic.add_data(c, 512 * 600, 512 * 600 + 63);
    traffic.fail_read(r, 0);
    traffic.finish_command(c);
    traffic.set_fault(c, 256, FAULT_REFERENCE);
    traffic.set_fault(c, 767, FAULT_GUARD);
    traffic.set_fault(c, 1023, FAULT_APPLICATION);
    for (int n = 0; n < 1024; n++) begin
      logic [3:0] flags;
      flags = 4'b1000;
      foreach (complete[i])
        if (complete[i] == n)
          flags = n == 256 ? 4'b0100 : n == 767 ? 4'b0001 : n == 1023 ? 4'b0010 : 4'b0000;
      traffic.expect_flags(c, n, flags);
    end
    traffic.expect_status(c, 4'b1111);
    for (int read = first_read; read < traffic.read_count; read++)
      traffic.reads[read].wait_group = GROUP_HOLD;
    traffic.hold_group(GROUP_HOLD);
    wait_allocated(first_read, traffic.read_count - 1);
    traffic.release_group(GROUP_HOLD);

    // A command of 16 sectors taken while that error walk runs, with its one
    // read presented at once. The two walks take turns, so its walk marks
    // its slots within 32 cycles and its allocation is taken by cycle 41.
    while (!traffic.reads[r].done)
      @(posedge core_clk);
    wait_core(100);
    c = traffic.add_command(0, 16);
    r = traffic.add_data(c, 0, 63);
    traffic.fail_read(r, 0);
    traffic.finish_command(c);
    while (!traffic.reads[r].allocated)
      @(posedge core_clk);
    if (traffic.reads[r].allocate_cycle - traffic.commands[c].accept_cycle > 2 * 16 + 9)
      fail($sformatf("allocation of a 16-sector command taken %0d cycles after it during an error walk, limit %0d",
                     traffic.reads[r].allocate_cycle - traffic.commands[c].accept_cycle, 2 * 16 + 9));
    $display("16-sector command during an error walk: allocation taken %0d cycles after the command",
             traffic.reads[r].allocate_cycle - traffic.commands[c].accept_cycle);
    wait_idle(20000.0);
  endtask

  // Every command slot in turn with a command of two sectors whose one read,
  // a data beat that ends in error, is presented as the command is taken.
  // The model holds each allocation to N + 9 cycles after its command, so
  // an allocation that does not wait for the walk of its own slot shows.
  task automatic marks_every_slot();
    for (int slot = 0; slot < COMMAND_SLOTS; slot++) begin
      int c;
      int r;
      c = traffic.add_command(0, 2);
      place_command(c, slot, -1);
      r = traffic.add_data(c, 0, 63);
      traffic.fail_read(r, 0);
      traffic.finish_command(c);
      while (!traffic.reads[r].allocated)
        @(posedge core_clk);
    end
    wait_idle(20000.0);
  endtask

  // prp offset 0x10, granules split between reads, metadata from inside a window (R2)
  task automatic run_dword_offset();
    int c;
    configure_formats();
    traffic.beat_policy = BEATS_IN_ORDER;
    traffic.page_offset = 16;
    traffic.random_metadata_start = 1'b0;

    c = traffic.add_command(3, 2);
    traffic.plan_reads(c, SPLIT_PAGES, 1, PI_LAST);
    c = traffic.add_command(0, 16);
    traffic.plan_reads(c, SPLIT_PAGES, 1, PI_FIRST);
    c = traffic.add_command(0, 16);
    begin
      piece_t data[$];
      traffic.data_pieces(c, SPLIT_PAGES, data);
      traffic.add_pieces(c, data);
      void'(traffic.add_metadata(c, 0, 4, 0));
      void'(traffic.add_metadata(c, 5, 15, 5));
      traffic.finish_command(c);
    end
    c = traffic.add_command(2, 8);
    begin
      piece_t data[$];
      traffic.data_pieces(c, SPLIT_RANDOM, data);
      void'(traffic.add_metadata(c, 0, 2, 0));
      traffic.add_pieces(c, data);
      void'(traffic.add_metadata(c, 3, 7, 3));
      traffic.finish_command(c);
    end
    wait_idle(20000.0);

    // the same with the reads' beats interleaved
    traffic.beat_policy = BEATS_INTERLEAVED;
    traffic.stick_percent = 20;
    traffic.random_metadata_start = 1'b1;
    c = traffic.add_command(1, 2);
    traffic.plan_reads(c, SPLIT_PAGES, 2, PI_MIDDLE);
    traffic.page_offset = 4;
    c = traffic.add_command(0, 12);
    traffic.plan_reads(c, SPLIT_PAGES, 2, PI_ANYWHERE);
    for (int i = 0; i < 6; i++) begin
      c = random_command(i % 4);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
    end
  endtask

  // Escape values against a namespace of the given type, every check on:
  // the application tag alone, both tags, the reference tag alone and, with
  // the 64-bit guard, the application tag with only the low 32 bits of the
  // reference tag set. The first two carry a wrong guard.
  function void add_escape_cases(int space, int protection);
    int c;
    bit type_3;
    bit guard_64;
    type_3 = protection == 3;
    guard_64 = traffic.planned_guard_64[space];
    c = traffic.add_command(space, guard_64 ? 5 : 4);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
    traffic.expect_flags(c, 0, type_3 ? 4'b0011 : 4'b0000);
    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
    traffic.expect_flags(c, 1, 4'b0000);
    traffic.set_fault(c, 2, FAULT_REFERENCE_ONES);
    traffic.expect_flags(c, 2, 4'b0100);
    traffic.expect_flags(c, 3, 4'b0000);
    if (guard_64) begin
      traffic.set_fault(c, 4, FAULT_APPLICATION_ONES | FAULT_REFERENCE_LOW_ONES);
      traffic.expect_flags(c, 4, type_3 ? 4'b0110 : 4'b0000);
    end
    traffic.expect_status(c, type_3 ? 4'b0111 : 4'b0100);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
  endfunction

  // Tags one bit short of an escape value, every check on and every sector
  // with a wrong guard. Sectors 0 and 1 carry the application tags 0x7FFF and
  // 0xFFFE with the reference tag all ones, and are checked at every type.
  // Sectors 2 and 3 carry 0xFFFF with bit 31 or bit 0 of the reference tag
  // clear, and are checked at type 3 only.
  function void add_near_escape_cases(int space, int protection);
    int c;
    bit type_3;
    type_3 = protection == 3;
    c = traffic.add_command(space, 4);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
    traffic.set_fault(c, 0, FAULT_APPLICATION_TOP_ZERO | FAULT_REFERENCE_ONES | FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0111);
    traffic.set_fault(c, 1, FAULT_APPLICATION_BOTTOM_ZERO | FAULT_REFERENCE_ONES | FAULT_GUARD);
    traffic.expect_flags(c, 1, 4'b0111);
    traffic.set_fault(c, 2, FAULT_APPLICATION_ONES | FAULT_REFERENCE_TOP_ZERO | FAULT_GUARD);
    traffic.expect_flags(c, 2, type_3 ? 4'b0111 : 4'b0000);
    traffic.set_fault(c, 3, FAULT_APPLICATION_ONES | FAULT_REFERENCE_BOTTOM_ZERO | FAULT_GUARD);
    traffic.expect_flags(c, 3, type_3 ? 4'b0111 : 4'b0000);
    traffic.expect_status(c, 4'b0111);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
  endfunction

  // Escape values against every combination of check enables, with a wrong
  // guard in every sector: both tags all ones in sector 0, the application
  // tag 0xFFFF alone in sector 1, and 0x7FFF with the reference tag all ones
  // in sector 2. A sector that does not escape fails the checks that are on.
  function void add_enable_escape_cases(int space, int protection);
    for (int enables = 0; enables < 8; enables++) begin
      int c;
      logic [3:0] checked;
      checked = {1'b0, enables[0], enables[1], enables[2]};
      c = traffic.add_command(space, 3);
      traffic.commands[c].reference_check = enables[0];
      traffic.commands[c].application_check = enables[1];
      traffic.commands[c].guard_check = enables[2];
      traffic.commands[c].application_tag = 16'h1234;
      traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
      traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
      traffic.expect_flags(c, 0, 4'b0000);
      traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
      traffic.expect_flags(c, 1, protection == 3 ? checked & 4'b0011 : 4'b0000);
      traffic.set_fault(c, 2, FAULT_APPLICATION_TOP_ZERO | FAULT_REFERENCE_ONES | FAULT_GUARD);
      traffic.expect_flags(c, 2, checked);
      traffic.expect_status(c, checked);
      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
    end
  endfunction

  // A zero walking through one tag while the other has all bits set, so
  // that no sector escapes: the reference tag over bits reference_low to
  // reference_high with the application tag 0xFFFF, then the application
  // tag over its 16 bits with the reference tag all ones. Every sector also
  // has a wrong guard, so its flags must be 0111.
  function void add_walking_zero_cases(int space, int reference_low, int reference_high);
    int c;
    int reference_bits;
    reference_bits = reference_high - reference_low + 1;
    c = traffic.add_command(space, reference_bits + 16);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
    for (int k = 0; k < reference_bits + 16; k++) begin
      traffic.set_fault(c, k, FAULT_GUARD);
      if (k < reference_bits)
        traffic.set_tags(c, k, 16'hffff, ~(48'h1 << (reference_low + k)));
      else
        traffic.set_tags(c, k, ~(16'h1 << (k - reference_bits)), '1);
      traffic.expect_flags(c, k, 4'b0111);
    end
    traffic.expect_status(c, 4'b0111);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
  endfunction

  // guard, application and reference tag errors against the check enables
  task automatic run_tag_checks();
    int faults[6];
    int c;
    int kinds;
    configure_formats();
    faults = '{0, FAULT_GUARD, FAULT_APPLICATION, FAULT_APPLICATION_MASKED, FAULT_REFERENCE,
               FAULT_GUARD | FAULT_APPLICATION | FAULT_REFERENCE};
    for (int space = 0; space < 4; space++)
      for (int enables = 0; enables < 8; enables++) begin
        if (traffic.planned_size_4k[space] && enables != 7 && enables != 2)
          continue;
        c = traffic.add_command(space, traffic.planned_size_4k[space] ? 3 : 6);
        traffic.commands[c].reference_check = enables[0];
        traffic.commands[c].application_check = enables[1];
        traffic.commands[c].guard_check = enables[2];
        traffic.commands[c].application_mask = 16'hff0f;
        for (int n = 0; n < traffic.commands[c].count; n++)
          traffic.set_fault(c, n, faults[(n + space) % 6]);
        traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
      end

    // all-ones tags, which escape the type 1 namespaces 0 and 2, and a mask of zero
    c = traffic.add_command(0, 2);
    traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES);
    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0000);
    traffic.expect_status(c, 4'b0000);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(2, 2);
    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES);
    traffic.expect_flags(c, 1, 4'b0000);
    traffic.expect_status(c, 4'b0000);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(0, 3);
    traffic.commands[c].application_mask = 16'h0000;
    for (int n = 0; n < 3; n++)
      traffic.set_fault(c, n, FAULT_APPLICATION);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);

    // reference tags wrapping at 2^32 and at 2^48
    c = traffic.add_command(0, 4);
    traffic.commands[c].reference_tag = 48'hbeef_ffff_fffe;
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(2, 4);
    traffic.commands[c].reference_tag = 48'hffff_ffff_fffe;
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(2, 3);
    traffic.commands[c].reference_tag = 48'h0000_ffff_ffff;
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);
    wait_idle(40000.0);

    // escape values of types 1, 2 and 3 in both guard formats
    traffic.add_configuration(8, 1'b0, 1'b0, 2);
    traffic.add_configuration(9, 1'b0, 1'b1, 2);
    traffic.add_configuration(10, 1'b0, 1'b0, 3);
    traffic.add_configuration(11, 1'b0, 1'b1, 3);
    traffic.add_configuration(12, 1'b1, 1'b1, 3);
    add_escape_cases(0, 1);
    add_escape_cases(2, 1);
    add_escape_cases(8, 2);
    add_escape_cases(9, 2);
    add_escape_cases(10, 3);
    add_escape_cases(11, 3);
    add_near_escape_cases(0, 1);
    add_near_escape_cases(2, 1);
    add_near_escape_cases(8, 2);
    add_near_escape_cases(9, 2);
    add_near_escape_cases(10, 3);
    add_near_escape_cases(11, 3);

    // Tags one bit short of an escape value that equal the expected tags, so
    // that the wrong guard is the only error of the sector.
    begin
      int spaces[12] = '{0, 2, 8, 9, 10, 10, 10, 10, 11, 11, 11, 11};
      logic [15:0] applications[12] = '{16'h7fff, 16'hfffe, 16'hfffe, 16'h7fff, 16'h7fff, 16'hfffe, 16'hffff,
                                        16'hffff, 16'h7fff, 16'hfffe, 16'hffff, 16'hffff};
      logic [47:0] references[12] = '{48'h0000_0000_2000, 48'h0000_0000_2000, 48'h0000_0000_2000,
                                      48'h0000_0000_2000, 48'h0000_ffff_ffff, 48'h0000_ffff_ffff,
                                      48'h0000_7fff_ffff, 48'h0000_ffff_fffe, 48'hffff_ffff_ffff,
                                      48'hffff_ffff_ffff, 48'hffff_7fff_ffff, 48'hffff_ffff_fffe};
      foreach (spaces[i]) begin
        c = traffic.add_command(spaces[i], 1);
        traffic.commands[c].application_tag = applications[i];
        traffic.commands[c].reference_tag = references[i];
        traffic.set_fault(c, 0, FAULT_GUARD);
        traffic.expect_flags(c, 0, 4'b0001);
        traffic.expect_status(c, 4'b0001);
        traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
      end
    end

    // 4096-byte sectors of type 3
    c = traffic.add_command(12, 2);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
    traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0011);
    traffic.expect_status(c, 4'b0011);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);

    // type 3 with the application tag check off
    for (int space = 10; space < 12; space++) begin
      c = traffic.add_command(space, 2);
      traffic.commands[c].application_check = 1'b0;
      traffic.commands[c].application_tag = 16'h1234;
      traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
      traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
      traffic.expect_flags(c, 0, 4'b0000);
      traffic.expect_flags(c, 1, 4'b0001);
      traffic.expect_status(c, 4'b0001);
      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);
    end

    // The mask plays no part: 0xFFFF escapes under a zero mask, and a tag
    // that differs from 0xFFFF in masked bits only is checked.
    c = traffic.add_command(0, 2);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].application_mask = 16'h0000;
    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD | FAULT_REFERENCE);
    traffic.set_fault(c, 1, FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0001);
    traffic.expect_status(c, 4'b0001);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(8, 2);
    traffic.commands[c].application_tag = 16'hffff;
    traffic.commands[c].application_mask = 16'hff0f;
    traffic.set_fault(c, 0, FAULT_APPLICATION_MASKED | FAULT_GUARD);
    traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0001);
    traffic.expect_flags(c, 1, 4'b0000);
    traffic.expect_status(c, 4'b0001);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);

    // an expected reference tag with all bits set escapes nothing
    c = traffic.add_command(11, 3);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'hffff_ffff_fffe;
    traffic.set_fault(c, 1, FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0001);
    traffic.expect_flags(c, 2, 4'b0000);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    c = traffic.add_command(10, 2);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.commands[c].reference_tag = 48'h1234_ffff_fffe;
    traffic.set_fault(c, 1, FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0001);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);

    // Type 3 sectors whose expected reference tag has all bits set: the
    // escape values in sector 0, whose expected tag is one less, and the
    // application tag 0xFFFF with a reference tag of 0 in sector 1.
    for (int space = 10; space < 12; space++) begin
      c = traffic.add_command(space, 2);
      traffic.commands[c].application_tag = 16'h1234;
      traffic.commands[c].reference_tag = space == 10 ? 48'h1234_ffff_fffe : 48'hffff_ffff_fffe;
      traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
      traffic.set_fault(c, 1, FAULT_GUARD);
      traffic.set_tags(c, 1, 16'hffff, '0);
      traffic.expect_flags(c, 0, 4'b0000);
      traffic.expect_flags(c, 1, 4'b0111);
      traffic.expect_status(c, 4'b0111);
      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);
    end

    // Check enables, and a zero in every bit of each tag. The type 1
    // namespace walks the application tag alone.
    add_enable_escape_cases(0, 1);
    add_enable_escape_cases(11, 3);
    add_walking_zero_cases(10, 0, 31);
    add_walking_zero_cases(11, 32, 47);
    add_walking_zero_cases(0, 32, 31);
    wait_idle(40000.0);

    kinds = 0;
    for (int i = 0; i < 3; i++)
      if (model.flag_count[i] > 0)
        kinds++;
    if (kinds != 3 || model.pass_count == 0)
      fail("bench: the run did not see every kind of tag error and a pass");
  endtask

  // transfer errors, error tag first and last, reuse of the slots (R6); an error
  // beside another tag's last beat (R3)
  task automatic run_transfer_error();
    int c;
    int r;
    configure_formats();
    traffic.beat_policy = BEATS_IN_ORDER;

    // error tag first, carrying no data
    c = traffic.add_command(0, 4);
    place_command(c, 20, 100);
    r = traffic.add_data(c, 0, 1023);
    traffic.fail_read(r, 0);
    void'(traffic.add_data(c, 1024, 2047));
    void'(traffic.add_metadata(c, 0, 3, 0));
    traffic.finish_command(c);
    wait_idle(10000.0);

    // error tag last, after part of its data
    c = traffic.add_command(0, 4);
    place_command(c, 20, 100);
    void'(traffic.add_data(c, 1024, 2047));
    void'(traffic.add_metadata(c, 0, 3, 0));
    r = traffic.add_data(c, 0, 1023);
    traffic.fail_read(r, 5);
    traffic.finish_command(c);
    wait_idle(10000.0);

    // the same slots again, clean
    c = traffic.add_command(0, 4);
    place_command(c, 20, 100);
    traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
    wait_idle(10000.0);

    // metadata error right behind the last data beat of a sector it does not touch
    c = traffic.add_command(0, 4);
    place_command(c, 21, 104);
    void'(traffic.add_metadata(c, 2, 3, 2));
    void'(traffic.add_data(c, 0, 1023));
    void'(traffic.add_data(c, 1024, 2047));
    r = traffic.add_metadata(c, 0, 1, 0);
    traffic.fail_read(r, 0);
    traffic.finish_command(c);
    c = traffic.add_command(1, 2);
    place_command(c, 22, 110);
    void'(traffic.add_metadata(c, 1, 1, 1));
    void'(traffic.add_data(c, 0, 4095));
    void'(traffic.add_data(c, 4096, 8191));
    r = traffic.add_metadata(c, 0, 0, 0);
    traffic.fail_read(r, 0);
    traffic.finish_command(c);
    wait_idle(10000.0);

    // the error comes before the final allocation is taken
    c = traffic.add_command(0, 6);
    place_command(c, 23, 112);
    r = traffic.add_data(c, 0, 1023);
    traffic.fail_read(r, 0);
    r = traffic.add_data(c, 1024, 3071);
    traffic.reads[r].allocate_group = GROUP_LATER;
    r = traffic.add_metadata(c, 0, 5, 0);
    traffic.reads[r].allocate_group = GROUP_LATER;
    traffic.finish_command(c);
    traffic.hold_group(GROUP_LATER);
    while (!traffic.reads[r - 2].done)
      @(posedge core_clk);
    wait_core(200);
    traffic.release_group(GROUP_LATER);
    wait_idle(10000.0);

    // random traffic over the same slots, some with errors
    traffic.beat_policy = BEATS_INTERLEAVED;
    traffic.slot_hint = 100;
    for (int i = 0; i < 10; i++) begin
      c = traffic.add_command(i % 4, traffic.planned_size_4k[i % 4] ? 2 : 4);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
      if (i % 3 == 1) begin
        r = traffic.commands[c].last_read - traffic.random.below(2);
        traffic.fail_read(r, traffic.random.below(traffic.reads[r].beats));
      end
    end
    wait_idle(20000.0);

    // Every command slot, 32 at a time, with 24 sectors and 17 reads, all
    // allocated before their beats and all but the PI read ending in error:
    // the counts of sectors and tags pass their low parts, and the error
    // walks give every verdict. Each batch is taken once the beats of the
    // one before have gone, a command every 23 cycles while its walks run,
    // so that some of the walks' context lookups wait behind a context
    // write.
    wait_idle(20000.0);
    for (int batch = 0; batch < COMMAND_SLOTS / 32; batch++) begin
      int first_read;
      int group;
      group = batch % 2 == 0 ? GROUP_HOLD : GROUP_BURST;
      first_read = traffic.read_count;
      for (int slot = 32 * batch; slot < 32 * batch + 32; slot++) begin
        c = traffic.add_command(slot % 4 == 3 ? 2 : 0, 24);
        place_command(c, slot, -1);
        for (int k = 0; k < 16; k++) begin
          r = traffic.add_data(c, 512 * k + 32 * (slot % 16), 512 * k + 32 * (slot % 16) + 31);
          traffic.fail_read(r, 0);
        end
        void'(traffic.add_metadata(c, 0, 0, slot % pis_per_window(traffic.commands[c].guard_64)));
        traffic.finish_command(c);
        if (batch > 0)
          wait_core(23);
      end
      for (int read = first_read; read < traffic.read_count; read++)
        traffic.reads[read].wait_group = group;
      traffic.hold_group(group);
      wait_allocated(first_read, traffic.read_count - 1);
      traffic.release_group(group);
      for (int read = first_read; read < traffic.read_count; read++)
        while (!traffic.reads[read].done)
          @(posedge core_clk);
    end

    // Escaped sectors with a wrong guard in a command that ends in error,
    // at type 1 and at type 3. The error read waits 20 host cycles, so
    // sectors 0 and 1 pass before the walk and the walk fails 2 and 3.
    wait_idle(20000.0);
    traffic.beat_policy = BEATS_IN_ORDER;
    traffic.add_configuration(9, 1'b0, 1'b1, 3);
    for (int pass = 0; pass < 2; pass++) begin
      c = traffic.add_command(pass == 0 ? 0 : 9, 4);
      place_command(c, 24, 120);
      traffic.commands[c].application_tag = 16'h1234;
      for (int n = 0; n < 4; n++) begin
        traffic.set_fault(c, n, (pass == 0 ? FAULT_APPLICATION_ONES : FAULT_ESCAPE_VALUES) | FAULT_GUARD);
        traffic.expect_flags(c, n, n < 2 ? 4'b0000 : 4'b1000);
      end
      traffic.expect_status(c, 4'b1000);
      void'(traffic.add_data(c, 0, 1023));
      void'(traffic.add_metadata(c, 0, 3, 0));
      r = traffic.add_data(c, 1024, 2047);
      traffic.reads[r].pause = 20;
      traffic.fail_read(r, 1);
      traffic.finish_command(c);
      wait_idle(10000.0);
    end
  endtask

  // reallocation at the first allowed cycle (R3); a short command behind a long command's walk
  task automatic run_reallocation();
    int long_command;
    int short_command;
    int r;
    configure_formats();
    traffic.beat_policy = BEATS_IN_ORDER;
    traffic.tag_policy = TAGS_LAST_FREED;
    traffic.use_tags(37, 37);
    for (int i = 0; i < 6; i++) begin
      int c;
      c = traffic.add_command(i % 4, traffic.planned_size_4k[i % 4] ? 2 : 6);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_MIDDLE);
    end
    wait_idle(20000.0);
    $display("tag reuse: %0d allocations, %0.1f to %0.1f core cycles after the old last beat", reuse_count,
             reuse_min, reuse_max);

    traffic.beat_policy = BEATS_INTERLEAVED;
    traffic.use_tags(40, 42);
    for (int i = 0; i < 8; i++) begin
      int c;
      c = random_command(i % 4);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
    end
    wait_idle(20000.0);

    // the short command's allocation is presented first, while its walk waits behind the long one's
    traffic.use_tags(0, TAGS - 1);
    traffic.tag_policy = TAGS_RANDOM;
    long_command = traffic.add_command(0, 256);
    place_command(long_command, 1, 0);
    short_command = traffic.add_command(0, 2);
    place_command(short_command, 2, 256);
    void'(traffic.add_data(short_command, 0, 1023));
    void'(traffic.add_metadata(short_command, 0, 1, 0));
    traffic.finish_command(short_command);
    void'(traffic.add_data(long_command, 0, 2047));
    void'(traffic.add_metadata(long_command, 0, 3, 0));
    r = traffic.add_data(long_command, 2048, 2559);
    traffic.fail_read(r, 0);
    traffic.finish_command(long_command);
    wait_idle(20000.0);
    $display("short_command command: allocation taken %0d core cycles after the command",
             traffic.commands[short_command].first_allocation_cycle - traffic.commands[short_command].accept_cycle);
  endtask

  // configuration between two commands of one namespace
  task automatic run_configuration();
    int c[6];
    int first_read;
    traffic.beat_policy = BEATS_INTERLEAVED;
    first_read = traffic.read_count;
    c[0] = traffic.add_command(5, 2);
    traffic.add_configuration(5, 1'b1, 1'b1);
    c[1] = traffic.add_command(5, 2);
    traffic.add_configuration(5, 1'b0, 1'b1);
    c[2] = traffic.add_command(5, 3);
    traffic.add_configuration(6, 1'b1, 1'b0);
    c[3] = traffic.add_command(5, 2);
    c[4] = traffic.add_command(6, 1);
    c[5] = traffic.add_command(7, 2);
    traffic.add_configuration(5, 1'b0, 1'b0);
    traffic.add_configuration(6, 1'b0, 1'b0);
    foreach (c[i])
      traffic.plan_reads(c[i], SPLIT_RANDOM, 2, PI_ANYWHERE);

    // no beat leaves before every packet has been taken
    traffic.hold_group(GROUP_HOLD);
    for (int r = first_read; r < traffic.read_count; r++)
      traffic.reads[r].wait_group = GROUP_HOLD;
    while (traffic.submissions.size() != 0)
      @(posedge core_clk);
    traffic.release_group(GROUP_HOLD);
    if (submission_cycles.size() < 3 || submission_cycles[1] != submission_cycles[0] + 1
        || submission_cycles[2] != submission_cycles[1] + 1)
      fail("command, configuration and command were not taken in consecutive cycles");
    wait_idle(20000.0);

    // the reset values hold again for new commands
    for (int i = 0; i < 4; i++) begin
      int f;
      f = traffic.add_command(5 + i % 2, 3);
      traffic.plan_reads(f, SPLIT_SECTORS, 1, PI_FIRST);
      traffic.add_configuration(5 + i % 2, i[0], i[1]);
    end
    wait_idle(20000.0);

    // Every command slot holds its format while the later ones are taken
    // with the other guard. The allocations wait for the last command, and
    // the second pass swaps the guards, so that each slot's format differs
    // in one pass from what the command port shows once it is idle.
    for (int pass = 0; pass < 2; pass++) begin
      wait_idle(40000.0);
      first_read = traffic.read_count;
      for (int slot = 0; slot < COMMAND_SLOTS; slot++) begin
        int f;
        traffic.add_configuration(5, 1'b0, slot[0] ^ pass[0]);
        f = traffic.add_command(5, 1);
        place_command(f, slot, -1);
        traffic.plan_reads(f, SPLIT_SECTORS, 1, slot[1] ? PI_FIRST : PI_LAST);
      end
      for (int r = first_read; r < traffic.read_count; r++)
        traffic.reads[r].allocate_group = GROUP_LATER;
      traffic.hold_group(GROUP_LATER);
      while (traffic.submissions.size() != 0)
        @(posedge core_clk);
      traffic.release_group(GROUP_LATER);
    end

    // The type of namespace 8 changes in the cycle after its first command
    // and between each two later ones, and every beat waits for the last
    // packet. Sector 0 carries the application tag escape alone and sector
    // 1 both tags all ones, each with a wrong guard. A field of 0 is type 1.
    begin
      int types[5] = '{1, 3, 0, 3, 2};
      int first_packet;
      wait_idle(40000.0);
      first_read = traffic.read_count;
      first_packet = submission_cycles.size();
      foreach (types[i]) begin
        int f;
        if (i > 0)
          traffic.add_configuration(8, 1'b0, 1'b0, types[i]);
        f = traffic.add_command(8, 2);
        traffic.commands[f].application_tag = 16'h1234;
        traffic.set_fault(f, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
        traffic.set_fault(f, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
        traffic.expect_flags(f, 0, types[i] == 3 ? 4'b0011 : 4'b0000);
        traffic.expect_flags(f, 1, 4'b0000);
        traffic.expect_status(f, types[i] == 3 ? 4'b0011 : 4'b0000);
        traffic.plan_reads(f, SPLIT_SECTORS, 1, PI_ANYWHERE);
      end
      traffic.hold_group(GROUP_HOLD);
      for (int r = first_read; r < traffic.read_count; r++)
        traffic.reads[r].wait_group = GROUP_HOLD;
      while (traffic.submissions.size() != 0)
        @(posedge core_clk);
      traffic.release_group(GROUP_HOLD);
      if (submission_cycles[first_packet + 1] != submission_cycles[first_packet] + 1)
        fail("the configuration of namespace 8 was not taken in the cycle after its first command");
    end
    reserved_bits();
  endtask

  // Reserved bits set, all ones in the first command and configuration
  // packet and random in the others, while namespaces 13 to 15 take their
  // formats and types 3, 2 and 3. Each command carries a clean sector and
  // the application tag 0xFFFF alone with a wrong guard, and in 512-byte
  // sectors also both tags all ones with a wrong guard and a reference tag
  // fault beside an application tag that differs in one of the masked bits
  // 15:12, next to the command packet's reserved bits.
  task automatic reserved_bits();
    bit size_4k[3] = '{1'b0, 1'b1, 1'b0};
    bit guard_64[3] = '{1'b1, 1'b0, 1'b0};
    int types[3] = '{3, 2, 3};
    wait_idle(40000.0);
    for (int i = 0; i < 3; i++) begin
      logic [127:10] reserved;
      int c;
      reserved = i == 0 ? '1 : 118'({traffic.random.next(), traffic.random.next()});
      traffic.add_configuration(13 + i, size_4k[i], guard_64[i], types[i], reserved);
      c = traffic.add_command(13 + i, size_4k[i] ? 2 : 4);
      traffic.commands[c].reserved = i == 0 ? '1 : 12'(traffic.random.range(1, 4095));
      traffic.commands[c].application_tag = 16'h1234;
      traffic.commands[c].application_mask = 16'h0fff;
      traffic.expect_flags(c, 0, 4'b0000);
      traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
      traffic.expect_flags(c, 1, types[i] == 3 ? 4'b0011 : 4'b0000);
      if (!size_4k[i]) begin
        traffic.set_fault(c, 2, FAULT_ESCAPE_VALUES | FAULT_GUARD);
        traffic.expect_flags(c, 2, 4'b0000);
        traffic.set_fault(c, 3, FAULT_APPLICATION_MASKED | FAULT_REFERENCE);
        traffic.expect_flags(c, 3, 4'b0100);
      end
      traffic.expect_status(c, size_4k[i] ? 4'b0000 : 4'b0111);
      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
    end
  endtask

  // core reset alone in mid-traffic, short and long (R4, R5)
  task automatic run_core_reset();
    real widths[2];
    widths = '{0.3, 40.0};
    traffic.tag_policy = TAGS_LAST_FREED;
    traffic.use_tags(0, 47);
    room_check = 1'b1;
    foreach (widths[pass]) begin
      int old_large;
      int old_small;
      int c;
      traffic.add_configuration(2, 1'b1, 1'b1, 3);
      traffic.add_configuration(4, 1'b0, 1'b1);
      old_large = traffic.add_command(2, 4);
      place_command(old_large, 10, 200);
      traffic.plan_reads(old_large, SPLIT_SECTORS, 1, PI_LAST);
      old_small = traffic.add_command(4, 16);
      place_command(old_small, 11, 300);
      traffic.plan_reads(old_small, SPLIT_RANDOM, 2, PI_FIRST);
      wait_allocated(traffic.commands[old_small].last_read, traffic.commands[old_small].last_read);
      wait_for_last_beat(48);
      clear_reuse();
      pulse_core_reset(widths[pass]);
      wait_core(6);

      // in the second pass a configuration during the sweep makes namespace 5 type 3
      if (pass == 1)
        traffic.add_configuration(5, 1'b0, 1'b1, 3);

      // Namespace 2 is back to 512-byte sectors with the 16-bit guard and
      // type 1, so the application tag escapes its sectors' wrong guards.
      c = traffic.add_command(2, 4);
      place_command(c, 10, 200);
      traffic.commands[c].application_tag = 16'h1234;
      for (int n = 0; n < 4; n++) begin
        traffic.set_fault(c, n, FAULT_APPLICATION_ONES | FAULT_GUARD);
        traffic.expect_flags(c, n, 4'b0000);
      end
      traffic.expect_status(c, 4'b0000);
      traffic.plan_reads(c, SPLIT_RANDOM, 1, PI_LAST);
      c = traffic.add_command(4, 16);
      place_command(c, 11, 300);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
      if (pass == 1) begin
        c = traffic.add_command(5, 2);
        place_command(c, 12, 320);
        traffic.commands[c].application_tag = 16'h1234;
        traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
        traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
        traffic.expect_flags(c, 0, 4'b0011);
        traffic.expect_flags(c, 1, 4'b0000);
        traffic.expect_status(c, 4'b0011);
        traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
      end
      while (sweep_watch)
        @(posedge core_clk);
      if (first_command_access != 1)
        fail("bench: no packet was presented in the first cycle of cmd_ready");
      wait_idle(20000.0);
      $display("core reset of %0.1f ns: %0d tag reuses, %0.1f to %0.1f core cycles after the old last beat",
               widths[pass], reuse_count, reuse_min, reuse_max);
    end
    room_check = 1'b0;

    for (int i = 0; i < 6; i++) begin
      int c;
      c = random_command(0);
      traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
    end
    resets_on_idle_block();
  endtask

  // Two core resets on an idle block. The first falls 0.1 ns after tag_ready
  // rises for a presented allocation, which must then not be taken. The
  // second falls 0.1 ns after the edge that takes a configuration making
  // namespace 6 type 3, so the packet still waits in its register at the
  // next edge. The reset returns the table to type 1, and the command after
  // it escapes on the application tag alone.
  task automatic resets_on_idle_block();
    int c;
    int taken;
    wait_idle(20000.0);
    c = traffic.add_command(0, 1);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    while (traffic.commands[c].state != COMMAND_ACCEPTED)
      @(posedge core_clk);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (tag_ready !== 1'b1);
    pulse_core_reset(0.3);
    wait_core(6);
    wait_idle(20000.0);

    taken = submission_cycles.size();
    traffic.add_configuration(6, 1'b0, 1'b0, 3);
    while (submission_cycles.size() == taken) begin
      @(posedge core_clk);
      #0.1;
    end
    pulse_core_reset(0.3);
    wait_core(6);
    c = traffic.add_command(6, 2);
    traffic.commands[c].application_tag = 16'h1234;
    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
    traffic.expect_flags(c, 0, 4'b0000);
    traffic.expect_flags(c, 1, 4'b0000);
    traffic.expect_status(c, 4'b0000);
    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
    wait_idle(20000.0);
  endtask

  // host reset alone in mid-traffic, short and long, and short with so many tags
  // in flight that their ending outlasts the reset (R5)
  task automatic run_host_reset();
    real widths[3];
    widths = '{0.5, 30.0, 0.5};
    traffic.tag_policy = TAGS_LAST_FREED;
    traffic.use_tags(100, 163);
    configure_formats();
    foreach (widths[pass]) begin
      int c;
      int commands;
      stray_on_host_reset = pass == 1;
      commands = 4;
      if (pass == 2) begin
        traffic.tag_policy = TAGS_RANDOM;
        traffic.use_tags(100, 355);
        traffic.stick_percent = 0;
        commands = 16;
      end
      for (int i = 0; i < commands; i++) begin
        c = traffic.add_command(i % 4, traffic.planned_size_4k[i % 4] ? 2 : 12);
        traffic.plan_reads(c, SPLIT_RANDOM, 2, PI_ANYWHERE);
      end
      wait_allocated(traffic.commands[c].last_read, traffic.commands[c].last_read);
      wait_for_last_beat(24);
      #0.4;
      $display("host reset of %0.1f ns with %0d reads open", widths[pass], traffic.active.size());
      pulse_host_reset(widths[pass]);

      // commands allocated after the reset must not be touched
      for (int i = 0; i < 3; i++) begin
        c = traffic.add_command(i, traffic.planned_size_4k[i] ? 1 : 8);
        traffic.plan_reads(c, SPLIT_RANDOM, 1, PI_ANYWHERE);
      end
      while (host_reset_open || cpl_blocked || watch_first_beat)
        @(posedge host_clk);
      $display("host reset of %0.1f ns: first cycle of cpl_ready took a beat: %0d", widths[pass], first_beat_access);
      if (stray_on_host_reset && first_beat_access != 1)
        fail("bench: no beat was presented in the first cycle of cpl_ready");
      wait_idle(20000.0);
    end
    stray_on_host_reset = 1'b0;

    // A tag ending that passes tags which an open command has ended: tags
    // 0 to 30 carry its ended data reads, tag 31 its open metadata read.
    begin
      int c;
      int first_read;
      traffic.beat_policy = BEATS_IN_ORDER;
      traffic.tag_policy = TAGS_FIRST_FREED;
      traffic.use_tags(0, 31);
      first_read = traffic.read_count;
      c = traffic.add_command(0, 2);
      for (int k = 0; k < 31; k++)
        void'(traffic.add_data(c, 32 * k, 32 * k + 31));
      traffic.reads[traffic.add_metadata(c, 0, 1, 0)].wait_group = GROUP_HOLD;
      traffic.finish_command(c);
      traffic.hold_group(GROUP_HOLD);
      wait_allocated(first_read, traffic.read_count - 1);
      for (int r = first_read; r < first_read + 31; r++)
        while (!traffic.reads[r].done)
          @(posedge core_clk);
      wait_core(40);
      pulse_host_reset(0.5);
      traffic.release_group(GROUP_HOLD);
      while (host_reset_open || cpl_blocked || watch_first_beat)
        @(posedge host_clk);
      wait_idle(20000.0);
      traffic.beat_policy = BEATS_INTERLEAVED;
    end

    // An allocation against the host reset on an idle block, the fall a
    // little later in each trial so that one take meets tag_ready's fall.
    // The tags are low ones, which the reset's tag ending reaches first.
    for (int trial = 0; trial < 20; trial++) begin
      int c;
      int r;
      traffic.use_tags(trial % 4, trial % 4);
      c = traffic.add_command(trial % 4, 1);
      r = traffic.add_data(c, 0, sector_size(traffic.planned_size_4k[trial % 4]) - 1);
      traffic.reads[r].allocate_group = GROUP_LATER;
      r = traffic.add_metadata(c, 0, 0, 0);
      traffic.reads[r].allocate_group = GROUP_LATER;
      traffic.finish_command(c);
      traffic.hold_group(GROUP_LATER);
      while (traffic.commands[c].state != COMMAND_ACCEPTED)
        @(posedge core_clk);
      wait_core(8);
      traffic.release_group(GROUP_LATER);
      #(0.23 * trial);
      pulse_host_reset(0.5);
      while (host_reset_open || cpl_blocked || watch_first_beat)
        @(posedge host_clk);
      wait_idle(20000.0);
    end
    $display("allocations against a host reset: %0d ended by the reset", allocations_ended_by_host_reset);

    // A second reset while the first one's handshake closes, timed back in
    // steps of a half host cycle from the moment cpl_ready rises after a
    // single reset. Each fall stays 0.4 ns or more from a host edge.
    begin
      realtime fall_time;
      realtime open_delay;
      realtime gap;
      @(posedge host_clk);
      #0.5;
      fall_time = $realtime;
      pulse_host_reset(0.5);
      wait (cpl_ready === 1'b1);
      open_delay = $realtime - fall_time;
      $display("host reset of 0.5 ns on an idle block: cpl_ready high again after %0.1f ns", open_delay);
      for (int early = 2; early <= 20; early++) begin
        int c;
        while (host_reset_open || cpl_blocked || watch_first_beat)
          @(posedge host_clk);
        @(posedge host_clk);
        #0.5;
        fall_time = $realtime;
        pulse_host_reset(0.5);
        gap = open_delay - HOST_PERIOD * early / 2.0 - 0.1;
        #(gap > 0.3 ? gap : 0.3);
        pulse_host_reset(0.5);
        while (host_reset_open || cpl_blocked || watch_first_beat)
          @(posedge host_clk);

        // the ingress works again
        c = traffic.add_command(early % 4, traffic.planned_size_4k[early % 4] ? 1 : 2);
        traffic.plan_reads(c, SPLIT_RANDOM, 1, PI_ANYWHERE);
        wait_idle(20000.0);
      end
    end

    // Namespace 8 keeps type 3 through a host reset, both for a command
    // taken before it, whose reads are allocated only after it, and for one
    // taken after it.
    begin
      int commands[2];
      int first_read;
      traffic.add_configuration(8, 1'b0, 1'b0, 3);
      first_read = traffic.read_count;
      for (int i = 0; i < 2; i++) begin
        commands[i] = traffic.add_command(8, 2);
        traffic.commands[commands[i]].application_tag = 16'h1234;
        traffic.set_fault(commands[i], 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
        traffic.set_fault(commands[i], 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
        traffic.expect_flags(commands[i], 0, 4'b0011);
        traffic.expect_flags(commands[i], 1, 4'b0000);
        traffic.expect_status(commands[i], 4'b0011);
        traffic.plan_reads(commands[i], SPLIT_SECTORS, 1, PI_LAST);
        if (i == 0) begin
          for (int r = first_read; r < traffic.read_count; r++)
            traffic.reads[r].allocate_group = GROUP_LATER;
          traffic.hold_group(GROUP_LATER);
          while (traffic.commands[commands[0]].state != COMMAND_ACCEPTED)
            @(posedge core_clk);
          wait_core(8);
          pulse_host_reset(0.5);
          while (host_reset_open || cpl_blocked || watch_first_beat)
            @(posedge host_clk);
          traffic.release_group(GROUP_LATER);
        end
      end
    end
  endtask

  // draws one at a time, since a simulator may evaluate arguments in any order
  function void random_configuration(int namespace_id);
    bit size_4k;
    bit guard_64;
    int protection;
    size_4k = traffic.random.chance(50);
    guard_64 = traffic.random.chance(50);
    protection = traffic.random.below(4);
    traffic.add_configuration(namespace_id, size_4k, guard_64, protection);
  endfunction

  // Types 2 and 3 in both guard formats on namespaces 4 to 7, from a random
  // one on, because the draws between commands alone often leave one out.
  function void configure_types();
    int first;
    first = traffic.random.below(4);
    for (int k = 0; k < 4; k++) begin
      bit size_4k;
      size_4k = traffic.random.chance(50);
      traffic.add_configuration(4 + (first + k) % 4, size_4k, k % 2 == 1, 2 + k / 2);
    end
  endfunction

  // The escape values in half of the draws and near values in the others,
  // half of either with a guard or tag fault as well. An all-ones tag
  // overwrites a fault in the same tag.
  function int random_escape_fault();
    int near[7] = '{FAULT_APPLICATION_ONES, FAULT_REFERENCE_ONES, FAULT_APPLICATION_ONES | FAULT_REFERENCE_LOW_ONES,
                    FAULT_APPLICATION_ONES | FAULT_REFERENCE_TOP_ZERO,
                    FAULT_APPLICATION_ONES | FAULT_REFERENCE_BOTTOM_ZERO,
                    FAULT_APPLICATION_TOP_ZERO | FAULT_REFERENCE_ONES,
                    FAULT_APPLICATION_BOTTOM_ZERO | FAULT_REFERENCE_ONES};
    int fault;
    if (traffic.random.chance(50))
      fault = FAULT_ESCAPE_VALUES;
    else
      fault = near[traffic.random.below(7)];
    if (traffic.random.chance(50))
      fault |= traffic.random.range(1, 15);
    return fault;
  endfunction

  function void report_escapes();
    for (int protection = 1; protection < 4; protection++)
      $display("escaped sectors of type %0d: %0d of %0d with the 16-bit guard, %0d of %0d with the 64-bit guard",
               protection, model.escaped_sectors[protection][0], model.checked_sectors[protection][0],
               model.escaped_sectors[protection][1], model.checked_sectors[protection][1]);
  endfunction

  // random traffic with bank and slot collisions
  task automatic run_random();
    configure_formats();
    configure_types();
    traffic.random_slots = 1'b1;
    traffic.tag_policy = traffic.random.below(2) ? TAGS_LAST_FREED : TAGS_RANDOM;
    begin
      int first;
      first = traffic.random.below(TAGS - 64);
      traffic.use_tags(first, first + traffic.random.range(4, 48));
    end
    for (int i = 0; i < 30; i++) begin
      int c;
      int space;
      int split;
      int metadata_reads;
      int place;
      if (i % 10 == 0) begin
        traffic.beat_rate = traffic.random.range(60, 100);
        traffic.stick_percent = traffic.random.range(0, 80);
      end
      if (traffic.random.chance(10))
        random_configuration(traffic.random.range(4, 7));
      space = traffic.random.below(8);
      c = random_command(space);
      traffic.commands[c].reference_check = traffic.random.chance(85);
      traffic.commands[c].application_check = traffic.random.chance(85);
      traffic.commands[c].guard_check = traffic.random.chance(85);
      if (traffic.random.chance(40))
        traffic.commands[c].application_mask = 16'(traffic.random.next());
      for (int n = 0; n < traffic.commands[c].count; n++)
        if (traffic.random.chance(12))
          traffic.set_fault(c, n, traffic.random.range(1, 15));
        else if (traffic.random.chance(40))
          traffic.set_fault(c, n, random_escape_fault());
      traffic.page_offset = 4 * traffic.random.range(1, 1023);
      split = traffic.random.below(3);
      metadata_reads = traffic.random.range(1, 3);
      place = traffic.random.below(4);
      traffic.plan_reads(c, split, metadata_reads, place);
      if (traffic.random.chance(8)) begin
        int r;
        r = traffic.commands[c].last_read - traffic.random.below(2);
        if (traffic.reads[r].command == c)
          traffic.fail_read(r, traffic.random.below(traffic.reads[r].beats));
      end
      while (traffic.submissions.size() > 12)
        @(posedge core_clk);
    end
  endtask

  // Random 512-byte commands whose first sector is in bank 0, half of them
  // of one sector, with the beats of several commands interleaved at line
  // rate, so that lane updates and PIs meet in one bank.
  task automatic run_contended();
    traffic.beat_rate = 100;
    for (int i = 0; i < 30; i++) begin
      int c;
      int count;
      count = traffic.random.chance(50) ? 1 : traffic.random.range(2, 8);
      c = traffic.add_command(2 * traffic.random.below(2), count);
      place_command(c, -1, 4 * traffic.random.below(SECTOR_SLOTS / 4));
      traffic.plan_reads(c, traffic.random.below(3), traffic.random.range(1, 3), traffic.random.below(4));
      while (traffic.submissions.size() > 12)
        @(posedge core_clk);
    end
  endtask

  // verdict latency and the latencies the tracker states, each case on an idle block
  function void open_case();
    case_worst = '{0, 0};
    case_estimate = '{0, 0};
  endfunction

  function void close_case(string name);
    $display("case %s: worst latency %0d after a data beat, %0d after a PI, queued at most %0d and %0d from the earliest read",
             name, case_worst[0], case_worst[1], case_estimate[0], case_estimate[1]);
  endfunction

  // every read allocated before the first beat, then the beats in read order at line rate
  task automatic send_in_order(int first_read);
    for (int r = first_read; r < traffic.read_count; r++)
      traffic.reads[r].wait_group = GROUP_HOLD;
    traffic.hold_group(GROUP_HOLD);
    wait_allocated(first_read, traffic.read_count - 1);
    traffic.release_group(GROUP_HOLD);
    wait_idle(40000.0);
  endtask

  // Full metadata beats leave the FIFO every four cycles or more while they
  // arrive every 2.7, so the beats behind them queue. The command's one data
  // read ends in error, so its sectors end by the error walk.
  function int add_backlog(int beats, int first_slot);
    int c;
    c = traffic.add_command(0, 8 * beats);
    place_command(c, -1, first_slot);
    return c;
  endfunction

  function void send_backlog(int c);
    void'(traffic.add_metadata(c, 0, traffic.commands[c].count - 1, 0));
  endfunction

  function void end_backlog(int c);
    traffic.fail_read(traffic.add_data(c, 0, 63), 0);
    traffic.finish_command(c);
  endfunction

  // PIs for slots 4 and 8 between the queued beats of a 4096-byte
  // sector streaming into bank 0
  task automatic latency_stream_pi();
    int stream;
    int partner;
    int backlog;
    int first_read;
    open_case();
    first_read = traffic.read_count;
    stream = traffic.add_command(1, 1);
    place_command(stream, -1, 0);
    partner = traffic.add_command(0, 8);
    place_command(partner, -1, 4);
    backlog = add_backlog(24, 512);
    void'(traffic.add_data(partner, 0, 4095));
    void'(traffic.add_metadata(stream, 0, 0, 0));
    send_backlog(backlog);
    void'(traffic.add_data(stream, 0, 1023));
    void'(traffic.add_metadata(partner, 0, 7, 0));
    void'(traffic.add_data(stream, 1024, 4095));
    end_backlog(backlog);
    traffic.finish_command(stream);
    traffic.finish_command(partner);
    send_in_order(first_read);
    close_case("stream_pi");
  endtask

  // The last data beat of a bank 1 slot read behind queued data beats,
  // so that it waits in the beat register, and a PI for another bank 1 slot
  // offered a cycle before the data update reaches the scheduler; the PI's
  // beat follows the data beat after 1 to 6 beats of a bank 2 slot
  task automatic latency_data_last_wait();
    open_case();
    for (int between = 1; between <= 6; between++) begin
      int base;
      int partner;
      int target;
      int filler;
      int backlog;
      int first_read;
      base = 64 * between;
      first_read = traffic.read_count;
      partner = traffic.add_command(0, 1);
      place_command(partner, -1, base + 1);
      target = traffic.add_command(0, 1);
      place_command(target, -1, base + 9);
      filler = traffic.add_command(0, 1);
      place_command(filler, -1, base + 10);
      backlog = add_backlog(6, base + 16);
      void'(traffic.add_data(partner, 0, 511));
      void'(traffic.add_metadata(target, 0, 0, 0));
      void'(traffic.add_metadata(filler, 0, 0, 0));
      send_backlog(backlog);
      void'(traffic.add_data(target, 0, 447));
      void'(traffic.add_data(filler, 0, 63));
      void'(traffic.add_data(target, 448, 511));
      void'(traffic.add_data(filler, 64, 64 * between + 63));
      void'(traffic.add_metadata(partner, 0, 0, 0));
      void'(traffic.add_data(filler, 64 * between + 64, 511));
      end_backlog(backlog);
      traffic.finish_command(partner);
      traffic.finish_command(target);
      traffic.finish_command(filler);
      send_in_order(first_read);
    end
    close_case("data_last_wait");
  endtask

  // A PI that meets the write of its slot's last data update merges into
  // it and leaves a cycle sooner. The same beats are sent for a slot of bank
  // 1 and of bank 2, and wherever the PI's beat arrives the same number of
  // cycles after the data beat, the verdict must leave the same number of
  // cycles after it. The PI stands second or third in its beat, after PIs
  // of the banks below it.
  task automatic latency_pi_merge();
    int reference[int];
    int compared;
    compared = 0;
    open_case();
    for (int trial = 0; trial < 32; trial++) begin
      int c;
      int bank;
      int place;
      int slot;
      int base;
      int first_read;
      int key;
      longint offset;
      longint latency;
      bank = trial % 2 == 0 ? 2 : 1;
      place = trial % 4 < 2 ? 1 : 2;
      base = 16 * trial + (bank - place + 4) % 4;
      slot = base + place;
      first_read = traffic.read_count;
      c = traffic.add_command(0, place + 1);
      place_command(c, -1, base);
      void'(traffic.add_data(c, 0, 512 * place - 1));
      void'(traffic.add_data(c, 512 * place, 512 * place + 447));
      void'(traffic.add_data(c, 512 * place + 448, 512 * place + 511));
      traffic.reads[traffic.add_metadata(c, 0, place, 0)].pause = 2 + trial / 16;
      traffic.finish_command(c);
      send_in_order(first_read);
      offset = last_crossed_at[slot] - data_crossed_at[slot];
      latency = verdict_at[slot] - data_crossed_at[slot];
      key = 100 * place + int'(offset);
      if (bank == 2)
        reference[key] = int'(latency);
      else if (reference.exists(key)) begin
        compared++;
        if (latency != reference[key])
          fail($sformatf("slot %0d (bank 1) verdict %0d cycles after its data beat, %0d in bank 2 (PI beat %0d cycles behind)",
                         slot, latency, reference[key], offset));
      end
    end
    $display("pi_merge: %0d bank 1 trials compared with bank 2", compared);
    if (compared < 4)
      fail("bench: fewer than four bank 1 trials had a bank 2 trial to compare with");
    close_case("pi_merge");
  endtask

  // The second PI of a pair merges into its bank's write as well. The PIs
  // of a command come in two metadata reads, the last two PIs in the second
  // read, sent right after the first, so that the pair often starts as the
  // last data update of the last slot is written. Slots of bank 2 give the
  // reference and slots of bank 3 are compared with it: where both reads'
  // beats cross the same numbers of cycles after the data beat, the verdict
  // must leave within one cycle of the same number of cycles after it. The
  // cycle allowed is one that release 2.0's RTL shows between the two banks
  // in the whole latency run (two trials in 16), whose cause was not found;
  // a second PI that waits instead of merging leaves two cycles later. Bank
  // 1 is not compared, because its pair starts with a PI of bank 0 (see the
  // verification document, "Not covered").
  task automatic latency_pi_pair();
    int reference[longint];
    int compared;
    compared = 0;
    open_case();
    for (int trial = 0; trial < 72; trial++) begin
      int c;
      int bank;
      int place;
      int slot;
      int base;
      int tail;
      int first_read;
      longint key;
      longint offset;
      longint offset_first;
      longint latency;
      bank = trial % 2 == 0 ? 2 : 3;
      place = 2 + (trial / 2) % 6;
      tail = 64 * (1 + 2 * ((trial / 12) % 2));
      base = 16 * (trial % 60) + (bank - place + 4) % 4;
      slot = base + place;
      first_read = traffic.read_count;
      c = traffic.add_command(0, place + 1);
      place_command(c, -1, base);
      void'(traffic.add_data(c, 0, 512 * place - 1));
      void'(traffic.add_data(c, 512 * place, 512 * place + 511 - tail));
      void'(traffic.add_data(c, 512 * place + 512 - tail, 512 * place + 511));
      traffic.reads[traffic.add_metadata(c, 0, place - 2, 0)].pause = trial / 24;
      void'(traffic.add_metadata(c, place - 1, place, 0));
      traffic.finish_command(c);
      send_in_order(first_read);
      offset = last_crossed_at[slot] - data_crossed_at[slot];
      offset_first = last_crossed_at[slot - 2] - data_crossed_at[slot];
      latency = verdict_at[slot] - data_crossed_at[slot];
      key = 1000000 * place + 10000 * tail + 100 * offset_first + offset;
      if (bank == 2)
        reference[key] = int'(latency);
      else if (reference.exists(key)) begin
        compared++;
        if (latency > reference[key] + 1 || latency < reference[key] - 1)
          fail($sformatf("slot %0d (bank 3) verdict %0d cycles after its data beat, %0d in bank 2 (PI beats %0d and %0d cycles behind)",
                         slot, latency, reference[key], offset_first, offset));
      end
    end
    $display("pi_pair: %0d bank 3 trials compared with bank 2", compared);
    if (compared < 8)
      fail("bench: fewer than eight bank 3 trials had a bank 2 trial to compare with");
    close_case("pi_pair");
  endtask

  // Metadata beats of one PI each, queued behind a backlog of full
  // metadata beats, for a command whose data has all been sent. pi_ready is
  // 1 when the unpacker will hold at most one beat with at most six PIs
  // left, so each of these beats is let in while the one before it is
  // still held, and the tag map reads a head every second cycle. Each
  // verdict must leave at most three cycles after the one before it (on
  // release 2.0's RTL three after the last full beat and two after that).
  task automatic latency_pi_queue();
    int c;
    int backlog;
    int first_read;
    open_case();
    for (int round = 0; round < 2; round++) begin
      first_read = traffic.read_count;
      c = traffic.add_command(0, 6);
      place_command(c, -1, 16 * round + 8);
      backlog = add_backlog(24, 512);
      void'(traffic.add_data(c, 0, 6 * 512 - 1));
      send_backlog(backlog);
      for (int sector = 0; sector < 6; sector++)
        void'(traffic.add_metadata(c, sector, sector, 0));
      end_backlog(backlog);
      traffic.finish_command(c);
      send_in_order(first_read);
      for (int sector = 1; sector < 6; sector++) begin
        int slot;
        slot = 16 * round + 8 + sector;
        if (last_crossed_at[slot] >= verdict_at[slot - 1])
          fail($sformatf("bench: the PI beat of slot %0d crossed at cycle %0d, after the verdict of slot %0d, so it did not queue",
                         slot, last_crossed_at[slot], slot - 1));
        if (verdict_at[slot] > verdict_at[slot - 1] + 3)
          fail($sformatf("slot %0d verdict at cycle %0d, %0d cycles after slot %0d, whose PI beat it queued behind (at most 3)",
                         slot, verdict_at[slot], verdict_at[slot] - verdict_at[slot - 1], slot - 1));
      end
    end
    close_case("pi_queue");
  endtask

  // Three one-sector commands complete in the reverse of their submission
  // order, so that the status head, which looks three entries ahead, is
  // taken in consecutive cycles. Each status must leave 12 cycles after its
  // command's last verdict or a cycle after the status before it, whichever
  // is later. The first two rounds take the command slots that come next.
  // Then 32 rounds of eight such groups place command slot 8R + G second,
  // 8R + G + 128 third and 8R + G + 64 at the head, so that every command
  // slot is looked up in the second and the third place of the status
  // lookahead once. Their data reads end in error at the first beat, which
  // keeps the rounds short, and a pause before each later group's data lets
  // the statuses of the group before it leave first.
  task automatic latency_status_order();
    int commands[24];
    int groups;
    int first_read;
    open_case();
    for (int round = 0; round < 2 + COMMAND_SLOTS / 8; round++) begin
      groups = round < 2 ? 1 : 8;
      first_read = traffic.read_count;
      for (int i = 0; i < 3 * groups; i++) begin
        commands[i] = traffic.add_command(0, 1);
        if (round < 2)
          place_command(commands[i], -1, 800 + 8 * i + round);
        else
          place_command(commands[i], (8 * (round - 2) + i / 3 + (i % 3 == 0 ? 64 : (i % 3 == 1 ? 0 : 128)))
                                     % COMMAND_SLOTS, -1);
        void'(traffic.add_metadata(commands[i], 0, 0, 0));
      end
      for (int group = 0; group < groups; group++) begin
        for (int i = 3 * group + 2; i >= 3 * group; i--) begin
          int r;
          if (round < 2)
            r = traffic.add_data(commands[i], 0, 511);
          else begin
            r = traffic.add_data(commands[i], 0, 63);
            traffic.fail_read(r, 0);
          end
          if (group > 0 && i == 3 * group + 2)
            traffic.reads[r].pause = 12;
        end
      end
      for (int i = 0; i < 3 * groups; i++)
        traffic.finish_command(commands[i]);
      send_in_order(first_read);
      for (int i = 0; i < 3 * groups; i++) begin
        int slot;
        longint expected;
        slot = traffic.commands[commands[i]].command_slot;
        expected = last_verdict_at[slot] + 12;
        if (i > 0)
          expected = later(expected, status_at[traffic.commands[commands[i - 1]].command_slot] + 1);
        if (status_at[slot] != expected)
          fail($sformatf("status of command %0d at cycle %0d, expected %0d (last verdict at %0d)", slot,
                         status_at[slot], expected, last_verdict_at[slot]));
      end
    end
    close_case("status_order");
  endtask

  // A command on an idle tracker: its first allocation, presented as the
  // command is taken, is taken N + 9 cycles after the command. The second
  // pass repeats this while command slots 4 to 255 hold marked commands,
  // whose beats wait until the four commands have been measured. There the
  // other walks can delay the allocation, so only an early one fails, which
  // is what a mark seen for the wrong command slot gives.
  task automatic latency_walk_start();
    int counts[4] = '{1, 2, 5, 8};
    open_case();
    for (int pass = 0; pass < 2; pass++) begin
      int measured[4];
      int first_held;
      first_held = traffic.read_count;
      if (pass == 1) begin
        for (int slot = 4; slot < COMMAND_SLOTS; slot++) begin
          int c;
          c = traffic.add_command(0, 1);
          place_command(c, slot, -1);
          traffic.fail_read(traffic.add_data(c, 0, 63), 0);
          traffic.finish_command(c);
        end
        for (int r = first_held; r < traffic.read_count; r++)
          traffic.reads[r].wait_group = GROUP_HOLD;
        traffic.hold_group(GROUP_HOLD);
        wait_allocated(first_held, traffic.read_count - 1);
      end

      foreach (counts[i]) begin
        int c;
        int first_read;
        c = traffic.add_command(0, counts[i]);
        place_command(c, i, -1);
        first_read = traffic.read_count;
        traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
        measured[i] = c;
        wait_allocated(first_read, traffic.read_count - 1);
        if (pass == 0)
          wait_idle(40000.0);
      end

      if (pass == 1)
        traffic.release_group(GROUP_HOLD);
      wait_idle(40000.0);
      foreach (counts[i]) begin
        longint taken;
        taken = traffic.commands[measured[i]].first_allocation_cycle - traffic.commands[measured[i]].accept_cycle;
        if (pass == 0 ? taken != counts[i] + 9 : taken < counts[i] + 9)
          fail($sformatf("first allocation of a %0d-sector command taken %0d cycles after the command, %s %0d",
                         counts[i], taken, pass == 0 ? "expected" : "earliest", counts[i] + 9));
      end
    end
    close_case("walk_start");
  endtask

  // The worst cases of the Braeburn-PI specification, Latency: a
  // metadata beat read right behind another with a lane update still
  // waiting for the first PI's bank (PI last), and a data-last update
  // offered while PIs of its bank issue (data last). Each pattern is sent
  // with the gap between its groups of beats swept over 0 to 3 host cycles.
  task automatic latency_spec_worst();
    open_case();
    for (int pattern = 0; pattern < 2; pattern++)
      for (int gap = 0; gap < 4; gap++) begin
        int base;
        int older;
        int newer;
        int target;
        int first_read;
        base = 128 * (4 * pattern + gap);
        first_read = traffic.read_count;
        older = traffic.add_command(0, 8);
        place_command(older, -1, base);
        newer = traffic.add_command(0, 8);
        place_command(newer, -1, base + 8);
        target = traffic.add_command(0, 1);
        place_command(target, -1, base + 16);
        void'(traffic.add_data(older, 0, 4095));
        void'(traffic.add_data(newer, 0, 4095));
        void'(traffic.add_metadata(target, 0, 0, 0));
        void'(traffic.add_data(target, 0, 447));
        if (pattern == 0) begin
          traffic.reads[traffic.add_data(target, 448, 511)].pause = 4;
          traffic.reads[traffic.add_metadata(older, 0, 7, 0)].pause = gap;
          void'(traffic.add_metadata(newer, 0, 7, 0));
        end
        else begin
          traffic.reads[traffic.add_metadata(older, 0, 7, 0)].pause = 4;
          void'(traffic.add_metadata(newer, 0, 7, 0));
          traffic.reads[traffic.add_data(target, 448, 511)].pause = gap;
        end
        traffic.finish_command(older);
        traffic.finish_command(newer);
        traffic.finish_command(target);
        send_in_order(first_read);
      end
    close_case("spec_worst");
  endtask

  // Sectors whose last beat, data or PI, comes alone after six idle host
  // cycles, in each of the four formats, so that the bench judges them.
  task automatic latency_alone();
    open_case();
    for (int space = 0; space < 4; space++)
      for (int pi_last = 0; pi_last < 2; pi_last++) begin
        int c;
        int size;
        int first_read;
        size = traffic.planned_size_4k[space] ? 4096 : 512;
        first_read = traffic.read_count;
        c = traffic.add_command(space, 1);
        if (pi_last == 0) begin
          void'(traffic.add_metadata(c, 0, 0, 0));
          void'(traffic.add_data(c, 0, size - 65));
          traffic.reads[traffic.add_data(c, size - 64, size - 1)].pause = 6;
        end
        else begin
          void'(traffic.add_data(c, 0, size - 1));
          traffic.reads[traffic.add_metadata(c, 0, 0, 0)].pause = 6;
        end
        traffic.finish_command(c);
        send_in_order(first_read);
      end
    close_case("alone");
  endtask

  // Five single-beat data reads for slots of banks 0 and 2 go ahead of two
  // metadata beats, which carry the first PIs of slots 0 to 7 and of slots
  // 16 to 23, so that the lane updates are offered while those PIs issue.
  // An eight-beat metadata backlog keeps every beat queued, and each is
  // then read as soon as the tag map admits it. Each pair gives the PI
  // counts of the two beats.
  task automatic latency_collide();
    int pairs[4][2] = '{'{4, 8}, '{5, 3}, '{5, 6}, '{6, 7}};
    int single_slots[5] = '{40, 44, 34, 38, 42};
    open_case();
    foreach (pairs[p]) begin
      int first_count;
      int second_count;
      int older;
      int newer;
      int singles[5];
      int backlog;
      int first_read;
      first_count = pairs[p][0];
      second_count = pairs[p][1];
      first_read = traffic.read_count;
      older = traffic.add_command(0, 8);
      place_command(older, -1, 0);
      newer = traffic.add_command(0, 8);
      place_command(newer, -1, 16);
      foreach (singles[i]) begin
        singles[i] = traffic.add_command(0, 1);
        place_command(singles[i], -1, single_slots[i]);
      end
      backlog = add_backlog(8, 512);

      void'(traffic.add_data(older, 0, 4095));
      void'(traffic.add_data(newer, 0, 4095));
      send_backlog(backlog);
      foreach (singles[i])
        void'(traffic.add_data(singles[i], 0, 63));
      void'(traffic.add_metadata(older, 0, first_count - 1, 0));
      void'(traffic.add_metadata(newer, 0, second_count - 1, 0));
      void'(traffic.add_metadata(older, first_count, 7, first_count));
      if (second_count < 8)
        void'(traffic.add_metadata(newer, second_count, 7, second_count));
      foreach (singles[i]) begin
        void'(traffic.add_data(singles[i], 64, 511));
        void'(traffic.add_metadata(singles[i], 0, 0, 0));
      end
      end_backlog(backlog);

      traffic.finish_command(older);
      traffic.finish_command(newer);
      foreach (singles[i])
        traffic.finish_command(singles[i]);
      send_in_order(first_read);
    end
    close_case("collide");
  endtask

  // The data-last worst case of the bank pipeline model: the last data
  // beat of a sector is read alone, and two full metadata beats follow it,
  // so that PIs issue in the cycle its update is offered fresh and one of
  // them reads its bank. The update yields at the offer, waits a cycle for
  // that bank and leaves 16 cycles after its read. The sector's bank and
  // the gap before the metadata beats are swept, since which pair of PIs
  // meets the offer depends on the phase of the two clocks.
  task automatic latency_data_worst();
    open_case();
    for (int bank = 0; bank < 4; bank++)
      for (int gap = 0; gap < 2; gap++) begin
        int base;
        int backlog;
        int target;
        int first_read;
        base = 32 * (2 * bank + gap);
        first_read = traffic.read_count;
        backlog = add_backlog(2, base);
        target = traffic.add_command(0, 1);
        place_command(target, -1, base + 16 + bank);
        void'(traffic.add_metadata(target, 0, 0, 0));
        void'(traffic.add_data(target, 0, 447));
        traffic.reads[traffic.add_data(target, 448, 511)].pause = 6;
        send_backlog(backlog);
        traffic.reads[traffic.read_count - 1].pause = gap;
        end_backlog(backlog);
        traffic.finish_command(target);
        send_in_order(first_read);
      end
    close_case("data_worst");
  endtask

  // The PI-last worst case of the bank pipeline model: a sector's PI beat
  // is read two cycles after its last data beat, and the data update meets
  // a pair of PIs for its bank as in data_worst, so the verdict leaves 14
  // cycles after the PI's read. A backlog of full metadata beats queues the
  // beats, so that each is read as soon as the read rules allow.
  task automatic latency_pi_worst();
    open_case();
    for (int bank = 0; bank < 4; bank++)
      for (int depth = 3; depth < 5; depth++) begin
        int base;
        int backlog;
        int pairs;
        int target;
        int first_read;
        base = 64 * (2 * bank + depth - 3);
        first_read = traffic.read_count;
        backlog = add_backlog(depth, base + 32);
        pairs = add_backlog(2, base);
        target = traffic.add_command(0, 1);
        place_command(target, -1, base + 16 + bank);
        void'(traffic.add_data(target, 0, 447));
        traffic.reads[traffic.read_count - 1].pause = 6;
        send_backlog(backlog);
        void'(traffic.add_data(target, 448, 511));
        void'(traffic.add_metadata(target, 0, 0, 0));
        send_backlog(pairs);
        end_backlog(backlog);
        end_backlog(pairs);
        traffic.finish_command(target);
        send_in_order(first_read);
      end
    close_case("pi_worst");
  endtask

  task automatic run_latency();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    configure_formats();
    traffic.beat_policy = BEATS_IN_ORDER;
    if (only == "" || only == "alone")
      latency_alone();
    if (only == "" || only == "pi_merge")
      latency_pi_merge();
    if (only == "" || only == "pi_queue")
      latency_pi_queue();
    if (only == "" || only == "pi_pair")
      latency_pi_pair();
    if (only == "" || only == "status_order")
      latency_status_order();
    if (only == "" || only == "walk_start")
      latency_walk_start();
    if (only == "" || only == "spec_worst")
      latency_spec_worst();
    if (only == "" || only == "stream_pi")
      latency_stream_pi();
    if (only == "" || only == "data_last_wait")
      latency_data_last_wait();
    if (only == "" || only == "collide")
      latency_collide();
    if (only == "" || only == "data_worst")
      latency_data_worst();
    if (only == "" || only == "pi_worst")
      latency_pi_worst();
  endtask

  // end of a run
  task automatic finish_run();
    wait_idle(60000.0);
    wait_core(400);
    model.final_check();
    if (traffic.outcomes_stated > 0)
      $display("outcomes stated by the cases: %0d, checked: %0d", traffic.outcomes_stated, traffic.outcomes_checked);
    if (traffic.outcomes_checked != traffic.outcomes_stated)
      fail($sformatf("%0d of the outcomes stated by the cases were not seen",
                     traffic.outcomes_stated - traffic.outcomes_checked));
    if (command_stalls > 0)
      $display("cmd_ready low outside a core reset %0d times, %0d cycles in all", command_stalls,
               command_stall_cycles);
    $display("%0d commands, %0d verdicts (%0d pass, guard %0d, application %0d, reference %0d, transfer %0d), %0d statuses, %0d beats (%0d dropped)",
             model.commands_accepted, model.verdict_count, model.pass_count, model.flag_count[0], model.flag_count[1],
             model.flag_count[2], model.flag_count[3], model.status_count, beats_taken, model.dropped_beats);
    $display("verdict latency, last beat read alone: %0d after a data beat, %0d after a PI, %0d over %0d cycles",
             latency_count[0], latency_count[1], latency_misses, LATENCY_LIMIT);
    $display("verdict latency, last beat queued: %0d after a data beat, %0d after a PI, at most %0d and %0d cycles from the earliest read",
             estimate_count[0], estimate_count[1], worst_estimate[0], worst_estimate[1]);
    if (latency_count[0] > 0)
      $display("FIGURE worst_latency_data %0d", worst_latency[0]);
    if (latency_count[1] > 0)
      $display("FIGURE worst_latency_pi %0d", worst_latency[1]);
    finish_bench();
  endtask

  function void finish_bench();
    int total;
    total = mismatches + model.mismatches + traffic.mismatches;
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", total);
    end
    $finish;
  endfunction

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: the run passed %0.0f ns", WATCHDOG));
    traffic.report_pending();
    finish_bench();
  end

  initial begin
    string test;
    int seed;
    int contended_seed;
    logic [15:0] crc16;
    logic [63:0] crc64;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    contended_seed = 20;
    void'($value$plusargs("contended=%d", contended_seed));
    trace = $test$plusargs("trace");
    for (int t = 0; t < TAGS; t++)
      tag_end_time[t] = 0;
    clear_reuse();
    model = new();
    traffic = new(model, seed * 7919 + test.len());
    if (!crc_self_check(crc16, crc64)) begin
      fail($sformatf("crc self-check: %04h and %016h over \"123456789\"", crc16, crc64));
      finish_bench();
    end

    // power-on reset, both domains together
    #(POWER_ON_RESET);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    sweep_watch = 1'b1;
    #0.11;
    host_rst_n = 1'b1;
    repeat (4)
      @(posedge host_clk);
    running = 1'b1;

    $display("test %s seed %0d core period %0.4f ns", test, seed, core_period);
    case (test)
      "workload": run_workload();
      "pi_order": run_pi_order();
      "sector_counts": run_sector_counts();
      "dword_offset": run_dword_offset();
      "tag_checks": run_tag_checks();
      "transfer_error": run_transfer_error();
      "reallocation": run_reallocation();
      "configuration": run_configuration();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "random": begin
        int seeds;
        seeds = 1;
        void'($value$plusargs("seeds=%d", seeds));
        run_random();

        // further seeds follow on the idle block, with the namespace table the seed before left, then the bank 0 pass
        for (int next = seed + 1; next <= seed + seeds; next++) begin
          wait_idle(60000.0);
          mismatches += traffic.mismatches;
          traffic = new(model, (next < seed + seeds ? next : contended_seed) * 7919 + test.len());
          for (int n = 0; n < NAMESPACES; n++) begin
            traffic.planned_size_4k[n] = model.namespace_size_4k[n];
            traffic.planned_guard_64[n] = model.namespace_guard_64[n];
            traffic.planned_protection[n] = model.namespace_protection[n];
          end
          if (next < seed + seeds) begin
            $display("seed %0d", next);
            run_random();
          end
          else begin
            report_escapes();
            $display("bank 0, seed %0d", contended_seed);
            run_contended();
          end
        end
      end
      "latency": run_latency();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
