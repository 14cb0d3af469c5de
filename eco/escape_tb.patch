diff -ruN a/tb/braeburn_pi_tb.sv b/tb/braeburn_pi_tb.sv
--- a/tb/braeburn_pi_tb.sv
+++ b/tb/braeburn_pi_tb.sv
@@ -514,6 +514,7 @@
             $display("%0.3f ns vrd lane %0d slot %0d command %0d pass %0b flags %04b", $realtime, lane,
                      vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_pass[lane], vrd_flags[4 * lane +: 4]);
           measure_latency(vrd_slot[10 * lane +: 10], vrd_flags[4 * lane +: 4]);
+          traffic.check_verdict_outcome(vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_flags[4 * lane +: 4]);
           model.check_verdict(vrd_slot[10 * lane +: 10], vrd_command[8 * lane +: 8], vrd_pass[lane],
                               vrd_flags[4 * lane +: 4]);
         end
@@ -525,6 +526,7 @@
         if (trace)
           $display("%0.3f ns sts command %0d status %04b", $realtime, sts_command, sts_status);
         model.check_status(sts_command, sts_status);
+        traffic.check_status_outcome(sts_command, sts_status);
         traffic.status_seen(sts_command);
       end
       if (command_taken || allocation_taken || vrd_valid !== 2'b00 || sts_valid === 1'b1)
@@ -1097,6 +1099,58 @@
     end
   endtask
 
+  // Escape values against a namespace of the given type, every check on:
+  // the application tag alone, both tags, the reference tag alone and, with
+  // the 64-bit guard, the application tag with only the low 32 bits of the
+  // reference tag set. The first two carry a wrong guard.
+  function void add_escape_cases(int space, int protection);
+    int c;
+    bit type_3;
+    bit guard_64;
+    type_3 = protection == 3;
+    guard_64 = traffic.planned_guard_64[space];
+    c = traffic.add_command(space, guard_64 ? 5 : 4);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
+    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, type_3 ? 4'b0011 : 4'b0000);
+    traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+    traffic.expect_flags(c, 1, 4'b0000);
+    traffic.set_fault(c, 2, FAULT_REFERENCE_ONES);
+    traffic.expect_flags(c, 2, 4'b0100);
+    traffic.expect_flags(c, 3, 4'b0000);
+    if (guard_64) begin
+      traffic.set_fault(c, 4, FAULT_APPLICATION_ONES | FAULT_REFERENCE_LOW_ONES);
+      traffic.expect_flags(c, 4, type_3 ? 4'b0110 : 4'b0000);
+    end
+    traffic.expect_status(c, type_3 ? 4'b0111 : 4'b0100);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
+  endfunction
+
+  // Tags one bit short of an escape value, every check on and every sector
+  // with a wrong guard. Sectors 0 and 1 carry the application tags 0x7FFF and
+  // 0xFFFE with the reference tag all ones, and are checked at every type.
+  // Sectors 2 and 3 carry 0xFFFF with bit 31 or bit 0 of the reference tag
+  // clear, and are checked at type 3 only.
+  function void add_near_escape_cases(int space, int protection);
+    int c;
+    bit type_3;
+    type_3 = protection == 3;
+    c = traffic.add_command(space, 4);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h5a5a_0000_1000;
+    traffic.set_fault(c, 0, FAULT_APPLICATION_TOP_ZERO | FAULT_REFERENCE_ONES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0111);
+    traffic.set_fault(c, 1, FAULT_APPLICATION_BOTTOM_ZERO | FAULT_REFERENCE_ONES | FAULT_GUARD);
+    traffic.expect_flags(c, 1, 4'b0111);
+    traffic.set_fault(c, 2, FAULT_APPLICATION_ONES | FAULT_REFERENCE_TOP_ZERO | FAULT_GUARD);
+    traffic.expect_flags(c, 2, type_3 ? 4'b0111 : 4'b0000);
+    traffic.set_fault(c, 3, FAULT_APPLICATION_ONES | FAULT_REFERENCE_BOTTOM_ZERO | FAULT_GUARD);
+    traffic.expect_flags(c, 3, type_3 ? 4'b0111 : 4'b0000);
+    traffic.expect_status(c, 4'b0111);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
+  endfunction
+
   // guard, application and reference tag errors against the check enables
   task automatic run_tag_checks();
     int faults[6];
@@ -1119,13 +1173,18 @@
         traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_ANYWHERE);
       end
 
-    // tags that would escape a T10 check, and a mask of zero
+    // all-ones tags, which escape the type 1 namespaces 0 and 2, and a mask of zero
     c = traffic.add_command(0, 2);
     traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES);
     traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0000);
+    traffic.expect_flags(c, 1, 4'b0000);
+    traffic.expect_status(c, 4'b0000);
     traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
     c = traffic.add_command(2, 2);
     traffic.set_fault(c, 1, FAULT_ESCAPE_VALUES);
+    traffic.expect_flags(c, 1, 4'b0000);
+    traffic.expect_status(c, 4'b0000);
     traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
     c = traffic.add_command(0, 3);
     traffic.commands[c].application_mask = 16'h0000;
@@ -1145,6 +1204,108 @@
     traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);
     wait_idle(40000.0);
 
+    // escape values of types 1, 2 and 3 in both guard formats
+    traffic.add_configuration(8, 1'b0, 1'b0, 2);
+    traffic.add_configuration(9, 1'b0, 1'b1, 2);
+    traffic.add_configuration(10, 1'b0, 1'b0, 3);
+    traffic.add_configuration(11, 1'b0, 1'b1, 3);
+    traffic.add_configuration(12, 1'b1, 1'b1, 3);
+    add_escape_cases(0, 1);
+    add_escape_cases(2, 1);
+    add_escape_cases(8, 2);
+    add_escape_cases(9, 2);
+    add_escape_cases(10, 3);
+    add_escape_cases(11, 3);
+    add_near_escape_cases(0, 1);
+    add_near_escape_cases(2, 1);
+    add_near_escape_cases(8, 2);
+    add_near_escape_cases(9, 2);
+    add_near_escape_cases(10, 3);
+    add_near_escape_cases(11, 3);
+
+    // Tags one bit short of an escape value that equal the expected tags, so
+    // that the wrong guard is the only error of the sector.
+    begin
+      int spaces[12] = '{0, 2, 8, 9, 10, 10, 10, 10, 11, 11, 11, 11};
+      logic [15:0] applications[12] = '{16'h7fff, 16'hfffe, 16'hfffe, 16'h7fff, 16'h7fff, 16'hfffe, 16'hffff,
+                                        16'hffff, 16'h7fff, 16'hfffe, 16'hffff, 16'hffff};
+      logic [47:0] references[12] = '{48'h0000_0000_2000, 48'h0000_0000_2000, 48'h0000_0000_2000,
+                                      48'h0000_0000_2000, 48'h0000_ffff_ffff, 48'h0000_ffff_ffff,
+                                      48'h0000_7fff_ffff, 48'h0000_ffff_fffe, 48'hffff_ffff_ffff,
+                                      48'hffff_ffff_ffff, 48'hffff_7fff_ffff, 48'hffff_ffff_fffe};
+      foreach (spaces[i]) begin
+        c = traffic.add_command(spaces[i], 1);
+        traffic.commands[c].application_tag = applications[i];
+        traffic.commands[c].reference_tag = references[i];
+        traffic.set_fault(c, 0, FAULT_GUARD);
+        traffic.expect_flags(c, 0, 4'b0001);
+        traffic.expect_status(c, 4'b0001);
+        traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+      end
+    end
+
+    // 4096-byte sectors of type 3
+    c = traffic.add_command(12, 2);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+    traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0000);
+    traffic.expect_flags(c, 1, 4'b0011);
+    traffic.expect_status(c, 4'b0011);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+
+    // type 3 with the application tag check off
+    for (int space = 10; space < 12; space++) begin
+      c = traffic.add_command(space, 2);
+      traffic.commands[c].application_check = 1'b0;
+      traffic.commands[c].application_tag = 16'h1234;
+      traffic.set_fault(c, 0, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+      traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
+      traffic.expect_flags(c, 0, 4'b0000);
+      traffic.expect_flags(c, 1, 4'b0001);
+      traffic.expect_status(c, 4'b0001);
+      traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_FIRST);
+    end
+
+    // The mask plays no part: 0xFFFF escapes under a zero mask, and a tag
+    // that differs from 0xFFFF in masked bits only is checked.
+    c = traffic.add_command(0, 2);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].application_mask = 16'h0000;
+    traffic.set_fault(c, 0, FAULT_APPLICATION_ONES | FAULT_GUARD | FAULT_REFERENCE);
+    traffic.set_fault(c, 1, FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0000);
+    traffic.expect_flags(c, 1, 4'b0001);
+    traffic.expect_status(c, 4'b0001);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+    c = traffic.add_command(8, 2);
+    traffic.commands[c].application_tag = 16'hffff;
+    traffic.commands[c].application_mask = 16'hff0f;
+    traffic.set_fault(c, 0, FAULT_APPLICATION_MASKED | FAULT_GUARD);
+    traffic.set_fault(c, 1, FAULT_APPLICATION_ONES | FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0001);
+    traffic.expect_flags(c, 1, 4'b0000);
+    traffic.expect_status(c, 4'b0001);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+
+    // an expected reference tag with all bits set escapes nothing
+    c = traffic.add_command(11, 3);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'hffff_ffff_fffe;
+    traffic.set_fault(c, 1, FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0000);
+    traffic.expect_flags(c, 1, 4'b0001);
+    traffic.expect_flags(c, 2, 4'b0000);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+    c = traffic.add_command(10, 2);
+    traffic.commands[c].application_tag = 16'h1234;
+    traffic.commands[c].reference_tag = 48'h1234_ffff_fffe;
+    traffic.set_fault(c, 1, FAULT_GUARD);
+    traffic.expect_flags(c, 0, 4'b0000);
+    traffic.expect_flags(c, 1, 4'b0001);
+    traffic.plan_reads(c, SPLIT_SECTORS, 1, PI_LAST);
+    wait_idle(40000.0);
+
     kinds = 0;
     for (int i = 0; i < 3; i++)
       if (model.flag_count[i] > 0)
@@ -1270,6 +1431,30 @@
         while (!traffic.reads[read].done)
           @(posedge core_clk);
     end
+
+    // Escaped sectors with a wrong guard in a command that ends in error,
+    // at type 1 and at type 3. The error read waits 20 host cycles, so
+    // sectors 0 and 1 pass before the walk and the walk fails 2 and 3.
+    wait_idle(20000.0);
+    traffic.beat_policy = BEATS_IN_ORDER;
+    traffic.add_configuration(9, 1'b0, 1'b1, 3);
+    for (int pass = 0; pass < 2; pass++) begin
+      c = traffic.add_command(pass == 0 ? 0 : 9, 4);
+      place_command(c, 24, 120);
+      traffic.commands[c].application_tag = 16'h1234;
+      for (int n = 0; n < 4; n++) begin
+        traffic.set_fault(c, n, (pass == 0 ? FAULT_APPLICATION_ONES : FAULT_ESCAPE_VALUES) | FAULT_GUARD);
+        traffic.expect_flags(c, n, n < 2 ? 4'b0000 : 4'b1000);
+      end
+      traffic.expect_status(c, 4'b1000);
+      void'(traffic.add_data(c, 0, 1023));
+      void'(traffic.add_metadata(c, 0, 3, 0));
+      r = traffic.add_data(c, 1024, 2047);
+      traffic.reads[r].pause = 20;
+      traffic.fail_read(r, 1);
+      traffic.finish_command(c);
+      wait_idle(10000.0);
+    end
   endtask
 
   // reallocation at the first allowed cycle (R3); a short command behind a long command's walk
@@ -1381,6 +1566,39 @@
         @(posedge core_clk);
       traffic.release_group(GROUP_LATER);
     end
+
+    // The type of namespace 8 changes in the cycle after its first command
+    // and between each two later ones, and every beat waits for the last
+    // packet. Sector 0 carries the application tag escape alone and sector
+    // 1 both tags all ones, each with a wrong guard. A field of 0 is type 1.
+    begin
+      int types[5] = '{1, 3, 0, 3, 2};
+      int first_packet;
+      wait_idle(40000.0);
+      first_read = traffic.read_count;
+      first_packet = submission_cycles.size();
+      foreach (types[i]) begin
+        int f;
+        if (i > 0)
+          traffic.add_configuration(8, 1'b0, 1'b0, types[i]);
+        f = traffic.add_command(8, 2);
+        traffic.commands[f].application_tag = 16'h1234;
+        traffic.set_fault(f, 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
+        traffic.set_fault(f, 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+        traffic.expect_flags(f, 0, types[i] == 3 ? 4'b0011 : 4'b0000);
+        traffic.expect_flags(f, 1, 4'b0000);
+        traffic.expect_status(f, types[i] == 3 ? 4'b0011 : 4'b0000);
+        traffic.plan_reads(f, SPLIT_SECTORS, 1, PI_ANYWHERE);
+      end
+      traffic.hold_group(GROUP_HOLD);
+      for (int r = first_read; r < traffic.read_count; r++)
+        traffic.reads[r].wait_group = GROUP_HOLD;
+      while (traffic.submissions.size() != 0)
+        @(posedge core_clk);
+      traffic.release_group(GROUP_HOLD);
+      if (submission_cycles[first_packet + 1] != submission_cycles[first_packet] + 1)
+        fail("the configuration of namespace 8 was not taken in the cycle after its first command");
+    end
   endtask
 
   // core reset alone in mid-traffic, short and long (R4, R5)
@@ -1394,7 +1612,7 @@
       int old_large;
       int old_small;
       int c;
-      traffic.add_configuration(2, 1'b1, 1'b1);
+      traffic.add_configuration(2, 1'b1, 1'b1, 3);
       traffic.add_configuration(4, 1'b0, 1'b1);
       old_large = traffic.add_command(2, 4);
       place_command(old_large, 10, 200);
@@ -1408,9 +1626,16 @@
       pulse_core_reset(widths[pass]);
       wait_core(6);
 
-      // namespace 2 is back to 512-byte sectors with the 16-bit guard
+      // Namespace 2 is back to 512-byte sectors with the 16-bit guard and
+      // type 1, so the application tag escapes its sectors' wrong guards.
       c = traffic.add_command(2, 4);
       place_command(c, 10, 200);
+      traffic.commands[c].application_tag = 16'h1234;
+      for (int n = 0; n < 4; n++) begin
+        traffic.set_fault(c, n, FAULT_APPLICATION_ONES | FAULT_GUARD);
+        traffic.expect_flags(c, n, 4'b0000);
+      end
+      traffic.expect_status(c, 4'b0000);
       traffic.plan_reads(c, SPLIT_RANDOM, 1, PI_LAST);
       c = traffic.add_command(4, 16);
       place_command(c, 11, 300);
@@ -1563,21 +1788,93 @@
         wait_idle(20000.0);
       end
     end
+
+    // Namespace 8 keeps type 3 through a host reset, both for a command
+    // taken before it, whose reads are allocated only after it, and for one
+    // taken after it.
+    begin
+      int commands[2];
+      int first_read;
+      traffic.add_configuration(8, 1'b0, 1'b0, 3);
+      first_read = traffic.read_count;
+      for (int i = 0; i < 2; i++) begin
+        commands[i] = traffic.add_command(8, 2);
+        traffic.commands[commands[i]].application_tag = 16'h1234;
+        traffic.set_fault(commands[i], 0, FAULT_APPLICATION_ONES | FAULT_GUARD);
+        traffic.set_fault(commands[i], 1, FAULT_ESCAPE_VALUES | FAULT_GUARD);
+        traffic.expect_flags(commands[i], 0, 4'b0011);
+        traffic.expect_flags(commands[i], 1, 4'b0000);
+        traffic.expect_status(commands[i], 4'b0011);
+        traffic.plan_reads(commands[i], SPLIT_SECTORS, 1, PI_LAST);
+        if (i == 0) begin
+          for (int r = first_read; r < traffic.read_count; r++)
+            traffic.reads[r].allocate_group = GROUP_LATER;
+          traffic.hold_group(GROUP_LATER);
+          while (traffic.commands[commands[0]].state != COMMAND_ACCEPTED)
+            @(posedge core_clk);
+          wait_core(8);
+          pulse_host_reset(0.5);
+          while (host_reset_open || cpl_blocked || watch_first_beat)
+            @(posedge host_clk);
+          traffic.release_group(GROUP_LATER);
+        end
+      end
+    end
   endtask
 
   // draws one at a time, since a simulator may evaluate arguments in any order
   function void random_configuration(int namespace_id);
     bit size_4k;
     bit guard_64;
+    int protection;
     size_4k = traffic.random.chance(50);
     guard_64 = traffic.random.chance(50);
-    traffic.add_configuration(namespace_id, size_4k, guard_64);
+    protection = traffic.random.below(4);
+    traffic.add_configuration(namespace_id, size_4k, guard_64, protection);
+  endfunction
+
+  // Types 2 and 3 in both guard formats on namespaces 4 to 7, from a random
+  // one on, because the draws between commands alone often leave one out.
+  function void configure_types();
+    int first;
+    first = traffic.random.below(4);
+    for (int k = 0; k < 4; k++) begin
+      bit size_4k;
+      size_4k = traffic.random.chance(50);
+      traffic.add_configuration(4 + (first + k) % 4, size_4k, k % 2 == 1, 2 + k / 2);
+    end
+  endfunction
+
+  // The escape values in half of the draws and near values in the others,
+  // half of either with a guard or tag fault as well. An all-ones tag
+  // overwrites a fault in the same tag.
+  function int random_escape_fault();
+    int near[7] = '{FAULT_APPLICATION_ONES, FAULT_REFERENCE_ONES, FAULT_APPLICATION_ONES | FAULT_REFERENCE_LOW_ONES,
+                    FAULT_APPLICATION_ONES | FAULT_REFERENCE_TOP_ZERO,
+                    FAULT_APPLICATION_ONES | FAULT_REFERENCE_BOTTOM_ZERO,
+                    FAULT_APPLICATION_TOP_ZERO | FAULT_REFERENCE_ONES,
+                    FAULT_APPLICATION_BOTTOM_ZERO | FAULT_REFERENCE_ONES};
+    int fault;
+    if (traffic.random.chance(50))
+      fault = FAULT_ESCAPE_VALUES;
+    else
+      fault = near[traffic.random.below(7)];
+    if (traffic.random.chance(50))
+      fault |= traffic.random.range(1, 15);
+    return fault;
+  endfunction
+
+  function void report_escapes();
+    for (int protection = 1; protection < 4; protection++)
+      $display("escaped sectors of type %0d: %0d of %0d with the 16-bit guard, %0d of %0d with the 64-bit guard",
+               protection, model.escaped_sectors[protection][0], model.checked_sectors[protection][0],
+               model.escaped_sectors[protection][1], model.checked_sectors[protection][1]);
   endfunction
 
   // random traffic with bank and slot collisions
   task automatic run_random();
     configure_formats();
-    random_configuration(4 + traffic.random.below(4));
+    configure_types();
     traffic.random_slots = 1'b1;
     traffic.tag_policy = traffic.random.below(2) ? TAGS_LAST_FREED : TAGS_RANDOM;
     begin
@@ -1607,6 +1904,8 @@
       for (int n = 0; n < traffic.commands[c].count; n++)
         if (traffic.random.chance(12))
           traffic.set_fault(c, n, traffic.random.range(1, 15));
+        else if (traffic.random.chance(40))
+          traffic.set_fault(c, n, random_escape_fault());
       traffic.page_offset = 4 * traffic.random.range(1, 1023);
       split = traffic.random.below(3);
       metadata_reads = traffic.random.range(1, 3);
@@ -2116,6 +2415,11 @@
     wait_idle(60000.0);
     wait_core(400);
     model.final_check();
+    if (traffic.outcomes_stated > 0)
+      $display("outcomes stated by the cases: %0d, checked: %0d", traffic.outcomes_stated, traffic.outcomes_checked);
+    if (traffic.outcomes_checked != traffic.outcomes_stated)
+      fail($sformatf("%0d of the outcomes stated by the cases were not seen",
+                     traffic.outcomes_stated - traffic.outcomes_checked));
     if (command_stalls > 0)
       $display("cmd_ready low outside a core reset %0d times, %0d cycles in all", command_stalls,
                command_stall_cycles);
@@ -2212,12 +2516,14 @@
           for (int n = 0; n < NAMESPACES; n++) begin
             traffic.planned_size_4k[n] = model.namespace_size_4k[n];
             traffic.planned_guard_64[n] = model.namespace_guard_64[n];
+            traffic.planned_protection[n] = model.namespace_protection[n];
           end
           if (next < seed + seeds) begin
             $display("seed %0d", next);
             run_random();
           end
           else begin
+            report_escapes();
             $display("bank 0, seed %0d", contended_seed);
             run_contended();
           end
diff -ruN a/tb/pi_ref_model.sv b/tb/pi_ref_model.sv
--- a/tb/pi_ref_model.sv
+++ b/tb/pi_ref_model.sv
@@ -29,6 +29,11 @@
     return guard_64 ? 16 : 8;
   endfunction
 
+  // a type field of 0 is taken as type 1
+  function automatic int protection_type(logic [1:0] field);
+    return field == 2'd0 ? 1 : int'(field);
+  endfunction
+
   function automatic int windows_per_sector(bit size_4k);
     return sector_size(size_4k) / 64;
   endfunction
@@ -131,6 +136,17 @@
     return value;
   endfunction
 
+  // escape values of the command's protection type
+  function automatic bit escaped(logic [127:0] pi, bit guard_64, int protection);
+    logic [47:0] reference;
+    if (pi_application_tag(pi, guard_64) != 16'hffff)
+      return 1'b0;
+    if (protection != 3)
+      return 1'b1;
+    reference = pi_reference_tag(pi, guard_64);
+    return guard_64 ? reference == '1 : reference[31:0] == '1;
+  endfunction
+
   // slot arithmetic of the tag port
   function automatic int data_slot(int first_slot, int start, int offset, bit size_4k);
     return (first_slot + (start + offset) / windows_per_sector(size_4k)) % SECTOR_SLOTS;
@@ -166,6 +182,7 @@
     bit active;
     bit size_4k;
     bit guard_64;
+    int protection;
     bit reference_check;
     bit application_check;
     bit guard_check;
@@ -199,6 +216,7 @@
     int mismatches;
     bit namespace_size_4k[NAMESPACES];
     bit namespace_guard_64[NAMESPACES];
+    int namespace_protection[NAMESPACES];
     command_t commands[COMMAND_SLOTS];
     tag_t tags[TAGS];
     slot_t slots[SECTOR_SLOTS];
@@ -212,6 +230,8 @@
     int status_count;
     int dropped_beats;
     int commands_accepted;
+    int checked_sectors[4][2];
+    int escaped_sectors[4][2];
 
     function new();
       mismatches = 0;
@@ -220,8 +240,11 @@
       status_count = 0;
       dropped_beats = 0;
       commands_accepted = 0;
-      for (int i = 0; i < 4; i++)
+      for (int i = 0; i < 4; i++) begin
         flag_count[i] = 0;
+        checked_sectors[i] = '{0, 0};
+        escaped_sectors[i] = '{0, 0};
+      end
       for (int t = 0; t < TAGS; t++) begin
         tags[t].state = TAG_FREE;
         tags[t].command = -1;
@@ -239,6 +262,7 @@
       for (int n = 0; n < NAMESPACES; n++) begin
         namespace_size_4k[n] = 1'b0;
         namespace_guard_64[n] = 1'b0;
+        namespace_protection[n] = 1;
       end
       for (int c = 0; c < COMMAND_SLOTS; c++)
         commands[c].active = 1'b0;
@@ -276,6 +300,7 @@
       if (packet[0]) begin
         namespace_size_4k[packet[4:1]] = packet[5];
         namespace_guard_64[packet[4:1]] = packet[6];
+        namespace_protection[packet[4:1]] = protection_type(packet[8:7]);
         return;
       end
       command = packet[8:1];
@@ -284,6 +309,7 @@
       commands[command].active = 1'b1;
       commands[command].size_4k = namespace_size_4k[space];
       commands[command].guard_64 = namespace_guard_64[space];
+      commands[command].protection = namespace_protection[space];
       commands[command].first_slot = packet[22:13];
       commands[command].count = packet[32:23] + 1;
       commands[command].reference_check = packet[33];
@@ -440,6 +466,8 @@
       guard_64 = commands[command].guard_64;
       index = (slot - commands[command].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
       flags = '0;
+      if (escaped(slots[slot].pi, guard_64, commands[command].protection))
+        return flags;
       if (with_guard && commands[command].guard_check) begin
         logic [63:0] expected_guard;
         expected_guard = computed_guard(slot, guard_64, commands[command].size_4k);
@@ -508,6 +536,11 @@
       for (int i = 0; i < 4; i++)
         if (flags[i])
           flag_count[i]++;
+      if (complete) begin
+        checked_sectors[commands[owner].protection][commands[owner].guard_64]++;
+        if (escaped(slots[slot].pi, commands[owner].guard_64, commands[owner].protection))
+          escaped_sectors[commands[owner].protection][commands[owner].guard_64]++;
+      end
       slots[slot].awaiting = 1'b0;
       slots[slot].data_bytes = 0;
       slots[slot].pi_received = 1'b0;
diff -ruN a/tb/pi_traffic.sv b/tb/pi_traffic.sv
--- a/tb/pi_traffic.sv
+++ b/tb/pi_traffic.sv
@@ -14,6 +14,16 @@
   localparam int FAULT_APPLICATION_MASKED = 4;
   localparam int FAULT_REFERENCE = 8;
   localparam int FAULT_ESCAPE_VALUES = 16;
+  localparam int FAULT_APPLICATION_ONES = 32;
+  localparam int FAULT_REFERENCE_ONES = 64;
+  localparam int FAULT_REFERENCE_LOW_ONES = 128;
+  localparam int FAULT_APPLICATION_TOP_ZERO = 256;
+  localparam int FAULT_APPLICATION_BOTTOM_ZERO = 512;
+  localparam int FAULT_REFERENCE_TOP_ZERO = 1024;
+  localparam int FAULT_REFERENCE_BOTTOM_ZERO = 2048;
+
+  // no outcome stated for a sector or command
+  localparam int NO_OUTCOME = -1;
 
   // place of the metadata reads among a command's data reads
   localparam int PI_FIRST = 0;
@@ -112,6 +122,7 @@
     int namespace_id;
     bit size_4k;
     bit guard_64;
+    int protection;
     int count;
     bit reference_check;
     bit application_check;
@@ -124,6 +135,7 @@
     int last_read;
     longint accept_cycle;
     longint first_allocation_cycle;
+    int status_outcome;
   } plan_command_t;
 
   typedef struct {
@@ -187,12 +199,16 @@
     plan_read_t reads[MAX_READS];
     int read_count;
     int sector_fault[MAX_SECTORS];
+    int sector_outcome[MAX_SECTORS];
     logic [127:0] sector_pi[MAX_SECTORS];
     int sector_count;
     int group_pending[GROUPS];
     int plan_of_slot[COMMAND_SLOTS];
     bit planned_size_4k[NAMESPACES];
     bit planned_guard_64[NAMESPACES];
+    int planned_protection[NAMESPACES];
+    int outcomes_stated;
+    int outcomes_checked;
 
     submission_t submissions[$];
     int allocations[$];
@@ -229,6 +245,8 @@
       command_count = 0;
       read_count = 0;
       sector_count = 0;
+      outcomes_stated = 0;
+      outcomes_checked = 0;
       for (int g = 0; g < GROUPS; g++)
         group_pending[g] = 0;
       for (int c = 0; c < COMMAND_SLOTS; c++)
@@ -236,6 +254,7 @@
       for (int n = 0; n < NAMESPACES; n++) begin
         planned_size_4k[n] = 1'b0;
         planned_guard_64[n] = 1'b0;
+        planned_protection[n] = 1;
       end
       for (int t = 0; t < TAGS; t++)
         tag_busy[t] = 1'b0;
@@ -291,7 +310,7 @@
     endfunction
 
     // submissions
-    function void add_configuration(int namespace_id, bit size_4k, bit guard_64);
+    function void add_configuration(int namespace_id, bit size_4k, bit guard_64, int protection = 0);
       submission_t item;
       item.configuration = 1'b1;
       item.packet = '0;
@@ -299,10 +318,12 @@
       item.packet[4:1] = 4'(namespace_id);
       item.packet[5] = size_4k;
       item.packet[6] = guard_64;
+      item.packet[8:7] = 2'(protection);
       item.command = -1;
       submissions.push_back(item);
       planned_size_4k[namespace_id] = size_4k;
       planned_guard_64[namespace_id] = guard_64;
+      planned_protection[namespace_id] = protection_type(2'(protection));
     endfunction
 
     function int add_command(int namespace_id, int count);
@@ -315,6 +336,7 @@
       commands[c].namespace_id = namespace_id;
       commands[c].size_4k = planned_size_4k[namespace_id];
       commands[c].guard_64 = planned_guard_64[namespace_id];
+      commands[c].protection = planned_protection[namespace_id];
       commands[c].count = count;
       commands[c].reference_check = 1'b1;
       commands[c].application_check = 1'b1;
@@ -327,8 +349,11 @@
       commands[c].last_read = -1;
       commands[c].accept_cycle = -1;
       commands[c].first_allocation_cycle = -1;
-      for (int n = 0; n < count; n++)
+      commands[c].status_outcome = NO_OUTCOME;
+      for (int n = 0; n < count; n++) begin
         sector_fault[sector_count + n] = 0;
+        sector_outcome[sector_count + n] = NO_OUTCOME;
+      end
       sector_count += count;
       item.configuration = 1'b0;
       item.packet = '0;
@@ -341,6 +366,47 @@
       sector_fault[commands[c].first_sector + sector] = fault;
     endfunction
 
+    // outcomes written down by a case, checked apart from the model
+    function void expect_flags(int c, int sector, logic [3:0] flags);
+      sector_outcome[commands[c].first_sector + sector] = int'(flags);
+      outcomes_stated++;
+    endfunction
+
+    function void expect_status(int c, logic [3:0] status);
+      commands[c].status_outcome = int'(status);
+      outcomes_stated++;
+    endfunction
+
+    function void check_verdict_outcome(int slot, int command_slot, logic [3:0] flags);
+      int c;
+      int sector;
+      int outcome;
+      c = plan_of_slot[command_slot];
+      if (c < 0 || commands[c].state != COMMAND_ACCEPTED)
+        return;
+      sector = (slot - commands[c].first_slot + SECTOR_SLOTS) % SECTOR_SLOTS;
+      if (sector >= commands[c].count)
+        return;
+      outcome = sector_outcome[commands[c].first_sector + sector];
+      if (outcome == NO_OUTCOME)
+        return;
+      outcomes_checked++;
+      if (flags !== 4'(outcome))
+        fail($sformatf("verdict slot %0d command %0d (sector %0d, type %0d) flags %04b, the case expects %04b", slot,
+                       command_slot, sector, commands[c].protection, flags, 4'(outcome)));
+    endfunction
+
+    function void check_status_outcome(int command_slot, logic [3:0] status);
+      int c;
+      c = plan_of_slot[command_slot];
+      if (c < 0 || commands[c].state != COMMAND_ACCEPTED || commands[c].status_outcome == NO_OUTCOME)
+        return;
+      outcomes_checked++;
+      if (status !== 4'(commands[c].status_outcome))
+        fail($sformatf("status command %0d (type %0d) %04b, the case expects %04b", command_slot,
+                       commands[c].protection, status, 4'(commands[c].status_outcome)));
+    endfunction
+
     function bit run_free(int first, int count);
       for (int n = 0; n < count; n++)
         if (!model.slot_free((first + n) % SECTOR_SLOTS))
@@ -431,9 +497,10 @@
       commands[c].state = COMMAND_ACCEPTED;
       commands[c].accept_cycle = cycle;
       plan_of_slot[slot] = c;
-      if (model.commands[slot].size_4k != commands[c].size_4k || model.commands[slot].guard_64 != commands[c].guard_64)
-        fail($sformatf("bench: command %0d was planned as size_4k %0b guard_64 %0b", slot, commands[c].size_4k,
-                       commands[c].guard_64));
+      if (model.commands[slot].size_4k != commands[c].size_4k || model.commands[slot].guard_64 != commands[c].guard_64
+          || model.commands[slot].protection != commands[c].protection)
+        fail($sformatf("bench: command %0d was planned as size_4k %0b guard_64 %0b type %0d", slot,
+                       commands[c].size_4k, commands[c].guard_64, commands[c].protection));
       size = sector_size(commands[c].size_4k);
       for (int n = 0; n < commands[c].count; n++) begin
         logic [63:0] crc;
@@ -461,6 +528,24 @@
           application = 16'hffff;
           reference = '1;
         end
+        if (fault & FAULT_APPLICATION_ONES)
+          application = 16'hffff;
+        if (fault & FAULT_REFERENCE_ONES)
+          reference = '1;
+
+        // the low 32 bits set, bit 32 clear
+        if (fault & FAULT_REFERENCE_LOW_ONES)
+          reference = 48'hfffe_ffff_ffff;
+
+        // all bits set but one, bit 31 being the top of the 16-bit guard's 32-bit tag
+        if (fault & FAULT_APPLICATION_TOP_ZERO)
+          application = 16'h7fff;
+        if (fault & FAULT_APPLICATION_BOTTOM_ZERO)
+          application = 16'hfffe;
+        if (fault & FAULT_REFERENCE_TOP_ZERO)
+          reference = 48'hffff_7fff_ffff;
+        if (fault & FAULT_REFERENCE_BOTTOM_ZERO)
+          reference = 48'hffff_ffff_fffe;
         sector_pi[commands[c].first_sector + n] = pack_pi(crc, application, reference, guard_64);
       end
     endfunction
@@ -822,6 +907,7 @@
       for (int n = 0; n < NAMESPACES; n++) begin
         planned_size_4k[n] = 1'b0;
         planned_guard_64[n] = 1'b0;
+        planned_protection[n] = 1;
       end
     endfunction
 
