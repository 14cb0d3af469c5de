--- a/tb/braeburn_pi_tb.sv
+++ b/tb/braeburn_pi_tb.sv
@@ -2601,6 +2601,8 @@
       latency_pi_worst();
   endtask
 
+  `include "escape_off_cases.svh"
+
   // end of a run
   task automatic finish_run();
     wait_idle(60000.0);
@@ -2721,8 +2723,13 @@
         end
       end
       "latency": run_latency();
+      "escape_off": ;
       default: fail({"unknown test ", test});
     endcase
+
+    // escape off alone, or after another test with +escape_off
+    if (test == "escape_off" || $test$plusargs("escape_off"))
+      run_escape_off();
     finish_run();
   end
 
--- a/tb/escape_off_cases.svh
+++ b/tb/escape_off_cases.svh
@@ -0,0 +1,325 @@
+  // escape off, bit 9 of the configuration packet
+
+  // outcomes that may go either way, by sector and by command of the plan
+  logic [3:0] either_flags[int][2];
+  logic [3:0] either_status[int][2];
+  int either_seen = 0;
+
+  function void configure_escape_off(int namespace_id, bit size_4k, bit guard_64, int protection, bit escape_off);
+    submission_t item;
+    traffic.add_configuration(namespace_id, size_4k, guard_64, protection);
+    item = traffic.submissions.pop_back();
+    item.packet[9] = escape_off;
+    traffic.submissions.push_back(item);
+  endfunction
+
+  function void expect_either_flags(int c, int sector, logic [3:0] first, logic [3:0] second);
+    either_flags[traffic.commands[c].first_sector + sector] = '{first, second};
+    traffic.outcomes_stated++;
+  endfunction
+
+  function void expect_either_status(int c, logic [3:0] first, logic [3:0] second);
+    either_status[c] = '{first, second};
+    traffic.outcomes_stated++;
+  endfunction
+
+  function void check_either_verdict(int slot, int command_slot, logic [3:0] flags);
+    int c;
+    int sector;
+    int index;
+    c = traffic.plan_of_slot[command_slot];
+    if (c < 0 || traffic.commands[c].state != COMMAND_ACCEPTED)
+      return;
+    sector = (slot - traffic.commands[c].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
+    index = traffic.commands[c].first_sector + sector;
+    if (sector >= traffic.commands[c].count || !either_flags.exists(index))
+      return;
+    traffic.outcomes_checked++;
+    either_seen++;
+    $display("either outcome: command %0d sector %0d flags %04b", command_slot, sector, flags);
+    if (flags !== either_flags[index][0] && flags !== either_flags[index][1])
+      fail($sformatf("verdict slot %0d command %0d (sector %0d) flags %04b, the case expects %04b or %04b", slot,
+                     command_slot, sector, flags, either_flags[index][0], either_flags[index][1]));
+    either_flags.delete(index);
+  endfunction
+
+  // The bench's own status check may close the command's plan in the same
+  // edge, so the command is found by its slot among the open statements.
+  function void check_either_status(int command_slot, logic [3:0] status);
+    foreach (either_status[c])
+      if (traffic.commands[c].command_slot == command_slot
+          && (traffic.commands[c].state == COMMAND_ACCEPTED || traffic.commands[c].state == COMMAND_DONE)) begin
+        traffic.outcomes_checked++;
+        either_seen++;
+        $display("either outcome: command %0d status %04b", command_slot, status);
+        if (status !== either_status[c][0] && status !== either_status[c][1])
+          fail($sformatf("status command %0d %04b, the case expects %04b or %04b", command_slot, status,
+                         either_status[c][0], either_status[c][1]));
+        either_status.delete(c);
+        break;
+      end
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (running) begin
+      for (int lane = 0; lane < 2; lane++)
+        if (vrd_valid[lane] === 1'b1)
+          check_either_verdict(vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_flags[4 * lane +: 4]);
+      if (sts_valid === 1'b1)
+        check_either_status(sts_command, sts_status);
+    end
+  end
+
+  // Four sectors (two of 4096 bytes) against one set of check enables: the
+  // application tag 0xFFFF alone with a wrong guard, both tags all ones with
+  // a wrong guard, both tags all ones, and a clean sector. The expected tags
+  // are never all ones, so type 3 escapes sectors 1 and 2 only.
+  function int add_escape_off_command(int space, int enables, bit escape_off);
+    int faults[4] = '{FAULT_APPLICATION_ONES | FAULT_GUARD, FAULT_ESCAPE_VALUES | FAULT_GUARD, FAULT_ESCAPE_VALUES, 0};
+    logic [3:0] unescaped[4] = '{4'b0011, 4'b0111, 4'b0110, 4'b0000};
+    logic [3:0] checked;
+    logic [3:0] status;
+    int c;
+    int count;
+    count = traffic.planned_size_4k[space] ? 2 : 4;
+    checked = {1'b0, enables[0], enables[1], enables[2]};
+    c = traffic.add_command(space, count);
+    traffic.commands[c].reference_check = enables[0];
+    traffic.commands[c].application_check = enables[1];
+    traffic.commands[c].guard_check = enables[2];
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
+    status = '0;
+    for (int n = 0; n < count; n++) begin
+      bit escaped;
+      logic [3:0] flags;
+      escaped = !escape_off && (traffic.commands[c].protection == 3 ? n == 1 || n == 2 : n < 3);
+      flags = escaped ? 4'b0000 : unescaped[n] & checked;
+      traffic.set_fault(c, n, faults[n]);
+      traffic.expect_flags(c, n, flags);
+      status |= flags;
+    end
+    traffic.expect_status(c, status);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
+    return c;
+  endfunction
+
+  // Types 1, 2 and 3 in both guard formats take every set of check enables,
+  // or all checks and the guard check alone, and every other namespace takes
+  // a command with all checks on.
+  function void add_every_namespace(bit escape_off, bit every_enable);
+    for (int space = 0; space < 6; space++)
+      for (int enables = 0; enables < 8; enables++)
+        if (every_enable || enables == 7 || enables == 4)
+          void'(add_escape_off_command(space, enables, escape_off));
+    for (int space = 6; space < NAMESPACES; space++)
+      void'(add_escape_off_command(space, 7, escape_off));
+  endfunction
+
+  // Namespaces 0 to 14 are written with the bit at 0 and namespace 15 sets
+  // it, so that no later packet clears it before the commands.
+  task automatic escape_off_set_and_clear();
+    int stated;
+    wait_idle(60000.0);
+    stated = traffic.outcomes_stated;
+    for (int space = 0; space < 6; space++)
+      configure_escape_off(space, 1'b0, space % 2 == 1, 1 + space / 2, 1'b0);
+    configure_escape_off(6, 1'b1, 1'b1, 3, 1'b0);
+    configure_escape_off(7, 1'b1, 1'b0, 2, 1'b0);
+    for (int space = 8; space < 15; space++)
+      configure_escape_off(space, 1'b0, space % 2 == 0, 1 + space % 3, 1'b0);
+    configure_escape_off(15, 1'b0, 1'b1, 3, 1'b1);
+    add_every_namespace(1'b1, 1'b1);
+    wait_idle(60000.0);
+    $display("%0.0f ns escape off set by namespace 15: %0d outcomes stated", $realtime,
+             traffic.outcomes_stated - stated);
+
+    // cleared by a packet for another namespace, with its format unchanged
+    stated = traffic.outcomes_stated;
+    configure_escape_off(3, 1'b0, 1'b1, 2, 1'b0);
+    add_every_namespace(1'b0, 1'b0);
+    wait_idle(60000.0);
+    $display("%0.0f ns escape off cleared by namespace 3: %0d outcomes stated", $realtime,
+             traffic.outcomes_stated - stated);
+  endtask
+
+  // Escaped sectors in namespace 9 and in namespace 0, both at their reset
+  // format, with a wrong guard in sector 3 to show that the checks are on.
+  // No configuration packet may come between the reset and these commands,
+  // since any packet writes the bit.
+  function void add_after_core_reset();
+    int spaces[2] = '{9, 0};
+    foreach (spaces[i]) begin
+      int c;
+      c = traffic.add_command(spaces[i], 4);
+      traffic.commands[c].application_tag = 16'h1234;
+      traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
+      traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+      traffic.set_fault(c, 3, FAULT_GUARD);
+      traffic.expect_flags(c, 0, 4'b0000);
+      traffic.expect_flags(c, 1, 4'b0000);
+      traffic.expect_flags(c, 2, 4'b0000);
+      traffic.expect_flags(c, 3, 4'b0001);
+      traffic.expect_status(c, 4'b0001);
+      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+    end
+  endfunction
+
+  // A packet that sets the bit is taken on the core edge just before
+  // core_rst_n falls, so that it is at the head of the packet registers
+  // when the reset starts. In the second pass the bit was already set by
+  // an earlier packet.
+  task automatic escape_off_core_reset();
+    real widths[2] = '{0.3, 40.0};
+    int stated;
+    stated = traffic.outcomes_stated;
+    foreach (widths[pass]) begin
+      wait_idle(60000.0);
+      if (pass == 1) begin
+        configure_escape_off(15, 1'b0, 1'b1, 3, 1'b1);
+        while (traffic.submissions.size() != 0)
+          @(posedge core_clk);
+        wait_core(8);
+      end
+      configure_escape_off(9, 1'b1, 1'b1, 3, 1'b1);
+      do begin
+        @(posedge core_clk);
+        #0.05;
+      end while (traffic.submissions.size() != 0);
+      pulse_core_reset(widths[pass]);
+      wait_core(6);
+      add_after_core_reset();
+      while (sweep_watch)
+        @(posedge core_clk);
+      wait_idle(40000.0);
+    end
+    $display("%0.0f ns escape off against a core reset: %0d outcomes stated", $realtime,
+             traffic.outcomes_stated - stated);
+  endtask
+
+  // two sectors that types 1 and 2 would escape, checked with escape off
+  function int add_unescaped_pair(int space);
+    int c;
+    c = traffic.add_command(space, 2);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
+    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
+    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0011);
+    traffic.expect_flags(c, 1, 4'b0111);
+    traffic.expect_status(c, 4'b0111);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+    return c;
+  endfunction
+
+  // The bit set before a host reset holds for a command taken before the
+  // reset and allocated after it, and for commands taken after it.
+  task automatic escape_off_host_reset();
+    real widths[2] = '{0.5, 30.0};
+    int stated;
+    stated = traffic.outcomes_stated;
+    wait_idle(60000.0);
+    configure_escape_off(4, 1'b0, 1'b0, 3, 1'b1);
+    foreach (widths[pass]) begin
+      int c;
+      int first_read;
+      first_read = traffic.read_count;
+      c = add_unescaped_pair(0);
+      for (int r = first_read; r < traffic.read_count; r++)
+        traffic.reads[r].allocate_group = GROUP_LATER;
+      traffic.hold_group(GROUP_LATER);
+      while (traffic.commands[c].state != COMMAND_ACCEPTED)
+        @(posedge core_clk);
+      wait_core(8);
+      pulse_host_reset(widths[pass]);
+      while (host_reset_open || cpl_blocked || watch_first_beat)
+        @(posedge host_clk);
+      traffic.release_group(GROUP_LATER);
+      void'(add_unescaped_pair(0));
+      void'(add_unescaped_pair(4));
+      wait_idle(40000.0);
+    end
+    $display("%0.0f ns escape off against a host reset: %0d outcomes stated", $realtime,
+             traffic.outcomes_stated - stated);
+  endtask
+
+  // both tags all ones and a wrong guard in four sectors
+  function int add_escape_values(int space, bit escape_off);
+    int c;
+    c = traffic.add_command(space, 4);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
+    for (int n = 0; n < 4; n++) begin
+      traffic.set_fault(c, n, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+      traffic.expect_flags(c, n, escape_off ? 4'b0111 : 4'b0000);
+    end
+    traffic.expect_status(c, escape_off ? 4'b0111 : 4'b0000);
+    return c;
+  endfunction
+
+  // The bit changes while one command is active: its data and the PIs of
+  // sectors 0 and 1 arrive before the change, and the PIs of sectors 2 and
+  // 3 wait until the packet has been taken and the next command has its
+  // verdicts. Only that command may take either outcome. The command that
+  // ends before the change and the one taken after it are judged exactly.
+  // The first pass clears the bit, the second sets it again.
+  task automatic escape_off_active_change();
+    int stated;
+    stated = traffic.outcomes_stated;
+    for (int pass = 0; pass < 2; pass++) begin
+      bit old_value;
+      int c;
+      int active;
+      int first_read;
+      old_value = pass == 0;
+      wait_idle(60000.0);
+      c = add_escape_values(0, old_value);
+      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+      wait_idle(40000.0);
+
+      first_read = traffic.read_count;
+      active = traffic.add_command(0, 4);
+      traffic.commands[active].application_tag = 16'h1234;
+      traffic.commands[active].reference_tag = 48'h5a5a_0000_1000;
+      for (int n = 0; n < 4; n++) begin
+        traffic.set_fault(active, n, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+        expect_either_flags(active, n, 4'b0111, 4'b0000);
+      end
+      expect_either_status(active, 4'b0111, 4'b0000);
+      void'(traffic.add_data(active, 0, 2047));
+      void'(traffic.add_metadata(active, 0, 1, 0));
+      traffic.reads[traffic.add_metadata(active, 2, 3, 2)].wait_group = GROUP_HOLD;
+      traffic.finish_command(active);
+      traffic.hold_group(GROUP_HOLD);
+      for (int r = first_read; r < first_read + 2; r++)
+        while (!traffic.reads[r].done)
+          @(posedge core_clk);
+      wait_core(40);
+
+      configure_escape_off(9, 1'b0, 1'b0, 1, !old_value);
+      first_read = traffic.read_count;
+      c = add_escape_values(0, !old_value);
+      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+      for (int r = first_read; r < traffic.read_count; r++)
+        while (!traffic.reads[r].done)
+          @(posedge core_clk);
+      wait_core(40);
+      traffic.release_group(GROUP_HOLD);
+      wait_idle(40000.0);
+    end
+    $display("%0.0f ns escape off changed under an active command: %0d outcomes stated, %0d with either outcome",
+             $realtime, traffic.outcomes_stated - stated, either_seen);
+  endtask
+
+  // after another test the tag pool and beat choice may be narrow
+  task automatic run_escape_off();
+    wait_idle(60000.0);
+    traffic.use_tags(0, TAGS - 1);
+    traffic.tag_policy = TAGS_RANDOM;
+    traffic.beat_policy = BEATS_INTERLEAVED;
+    traffic.beat_rate = 100;
+    escape_off_set_and_clear();
+    escape_off_core_reset();
+    escape_off_host_reset();
+    escape_off_active_change();
+  endtask
--- a/tb/pi_ref_model.sv
+++ b/tb/pi_ref_model.sv
@@ -195,6 +195,8 @@
     bit final_seen;
     bit transfer_error;
     bit reset_touched;
+    bit escape_off;
+    bit escape_either;
     int pending;
     logic [3:0] flags;
     longint accept_cycle;
@@ -217,6 +219,7 @@
     bit namespace_size_4k[NAMESPACES];
     bit namespace_guard_64[NAMESPACES];
     int namespace_protection[NAMESPACES];
+    bit escape_off;
     command_t commands[COMMAND_SLOTS];
     tag_t tags[TAGS];
     slot_t slots[SECTOR_SLOTS];
@@ -264,6 +267,7 @@
         namespace_guard_64[n] = 1'b0;
         namespace_protection[n] = 1;
       end
+      escape_off = 1'b0;
       for (int c = 0; c < COMMAND_SLOTS; c++)
         commands[c].active = 1'b0;
       for (int s = 0; s < SECTOR_SLOTS; s++) begin
@@ -293,6 +297,8 @@
     endfunction
 
     // command port
+    // A command that is active while escape off changes may see either
+    // value for each of its sectors, so its verdicts are judged both ways.
     function void accept_packet(logic [127:0] packet, longint cycle);
       int command;
       int space;
@@ -301,6 +307,11 @@
         namespace_size_4k[packet[4:1]] = packet[5];
         namespace_guard_64[packet[4:1]] = packet[6];
         namespace_protection[packet[4:1]] = protection_type(packet[8:7]);
+        if (packet[9] != escape_off)
+          for (int c = 0; c < COMMAND_SLOTS; c++)
+            if (commands[c].active)
+              commands[c].escape_either = 1'b1;
+        escape_off = packet[9];
         return;
       end
       command = packet[8:1];
@@ -322,6 +333,8 @@
       commands[command].final_seen = 1'b0;
       commands[command].transfer_error = 1'b0;
       commands[command].reset_touched = 1'b0;
+      commands[command].escape_off = escape_off;
+      commands[command].escape_either = 1'b0;
       commands[command].pending = commands[command].count;
       commands[command].flags = '0;
       commands[command].accept_cycle = cycle;
@@ -455,7 +468,7 @@
 
     // flags of a sector whose data and pi have all arrived; the guard part is
     // left out when only the tags can be judged
-    function logic [3:0] sector_flags(int slot, bit with_guard);
+    function logic [3:0] sector_flags(int slot, bit with_guard, bit no_escape);
       int command;
       int index;
       logic [3:0] flags;
@@ -466,7 +479,7 @@
       guard_64 = commands[command].guard_64;
       index = (slot - commands[command].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
       flags = '0;
-      if (escaped(slots[slot].pi, guard_64, commands[command].protection))
+      if (!no_escape && escaped(slots[slot].pi, guard_64, commands[command].protection))
         return flags;
       if (with_guard && commands[command].guard_check) begin
         logic [63:0] expected_guard;
@@ -498,8 +511,11 @@
       bit walk_allowed;
       bit normal_match;
       bit walk_match;
+      bit no_escape;
       logic [3:0] normal;
+      logic [3:0] other;
       logic [3:0] tag_flags;
+      logic [3:0] other_tag_flags;
       string where;
       where = $sformatf("verdict slot %0d command %0d pass %0b flags %04b", slot, command, pass, flags);
       verdict_count++;
@@ -513,18 +529,27 @@
       complete = slots[slot].data_bytes == sector_size(commands[owner].size_4k) && slots[slot].pi_received;
       walk_allowed = (commands[owner].transfer_error || commands[owner].reset_touched)
                      && commands[owner].final_seen && commands[owner].open_tags == 0;
-      normal = complete ? sector_flags(slot, 1'b1) : 4'b0000;
-      tag_flags = slots[slot].pi_received ? (sector_flags(slot, 1'b0) & 4'b0110) : 4'b0000;
+      no_escape = commands[owner].escape_off;
+      normal = complete ? sector_flags(slot, 1'b1, no_escape) : 4'b0000;
+      tag_flags = slots[slot].pi_received ? (sector_flags(slot, 1'b0, no_escape) & 4'b0110) : 4'b0000;
+      other = normal;
+      other_tag_flags = tag_flags;
+      if (commands[owner].escape_either) begin
+        other = complete ? sector_flags(slot, 1'b1, !no_escape) : 4'b0000;
+        other_tag_flags = slots[slot].pi_received ? (sector_flags(slot, 1'b0, !no_escape) & 4'b0110) : 4'b0000;
+      end
 
-      normal_match = complete && flags === normal;
+      normal_match = complete && (flags === normal || flags === other);
       walk_match = walk_allowed && (!complete || commands[owner].reset_touched) && flags[3] && !flags[0]
-                   && (flags[2:1] == 2'b00 || flags[2:1] == tag_flags[2:1]);
+                   && (flags[2:1] == 2'b00 || flags[2:1] == tag_flags[2:1] || flags[2:1] == other_tag_flags[2:1]);
       if (!normal_match && !walk_match) begin
         if (!complete && !walk_allowed)
           fail($sformatf("%s: the sector has %0d data bytes and pi %0b, and no error walk is due",
                          where, slots[slot].data_bytes, slots[slot].pi_received));
         else if (!complete)
           fail($sformatf("%s: an error walk verdict was expected (flags 1%02b0 or 1000)", where, tag_flags[2:1]));
+        else if (other != normal)
+          fail($sformatf("%s: expected flags %04b or %04b", where, normal, other));
         else
           fail($sformatf("%s: expected flags %04b", where, normal));
       end
@@ -538,7 +563,7 @@
           flag_count[i]++;
       if (complete) begin
         checked_sectors[commands[owner].protection][commands[owner].guard_64]++;
-        if (escaped(slots[slot].pi, commands[owner].guard_64, commands[owner].protection))
+        if (!no_escape && escaped(slots[slot].pi, commands[owner].guard_64, commands[owner].protection))
           escaped_sectors[commands[owner].protection][commands[owner].guard_64]++;
       end
       slots[slot].awaiting = 1'b0;
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=tag_checks",
       "+test=transfer_error",
       "+test=reallocation",
-      "+test=configuration",
+      "+test=configuration +escape_off",
       "+test=core_reset",
       "+test=host_reset",
       "+test=random +seed=1 +seeds=2",
