diff --git a/tb/srme_tb.sv b/tb/srme_tb.sv
index b73733598e062708912a33c1780fc82b21bba993..d7c0d7155cb08ec21ed7c811858ff608f53fd020 100644
--- a/tb/srme_tb.sv
+++ b/tb/srme_tb.sv
@@ -13,7 +13,7 @@ module srme_tb;
   localparam logic [15:0] AddrControl = 16'h0000;
   localparam logic [15:0] AddrStatus = 16'h0001;
   localparam logic [15:0] AddrStepCount = 16'h0002;
-  localparam logic [15:0] AddrReserved = 16'h0008;
+  localparam logic [15:0] AddrDrop = 16'h0008;
   localparam logic [31:0] StatusHalted = 32'd1;
   localparam logic [31:0] StatusError = 32'd2;
   localparam logic [31:0] StatusResetSeen = 32'd4;
@@ -311,6 +311,8 @@ module srme_tb;
   bit model_error_known = 1'b0;
   bit model_reset_seen;
   bit model_reset_seen_known = 1'b0;
+  logic [31:0] model_drop;
+  bit model_drop_known = 1'b0;
   bit transfer_hit = 1'b0;
   longint request_beats;
   int reads_checked = 0;
@@ -329,6 +331,11 @@ module srme_tb;
     return is_phase_register(address) && address[2:0] == 3'd5;
   endfunction
 
+  // Registers that the access unit reaches over the lane bus, and refuses while running
+  function automatic bit is_lane_access(logic [15:0] address);
+    return is_phase_register(address) || is_bank_word(address) || address == AddrDrop;
+  endfunction
+
   function automatic void model_reset();
     model_running = 1'b0;
     model_running_known = 1'b1;
@@ -336,6 +343,8 @@ module srme_tb;
     model_error_known = 1'b1;
     model_reset_seen = 1'b1;
     model_reset_seen_known = 1'b1;
+    model_drop = '0;
+    model_drop_known = 1'b1;
     for (int phase = 0; phase < 3; phase++)
       for (int index = 0; index < 6; index++) begin
         model_phase[phase][index] = '0;
@@ -345,10 +354,11 @@ module srme_tb;
 
   // Forget whatever a write that may or may not have taken effect could have changed
   function automatic void model_forget(bit write, logic [15:0] address);
-    if (is_phase_register(address) || is_bank_word(address)) begin
+    if (is_lane_access(address)) begin
       if (!model_running_known || model_running) model_error_known = 1'b0;
       if (!write) return;
       if (is_bank_word(address)) model_bank.delete(address);
+      else if (address == AddrDrop) model_drop_known = 1'b0;
       else model_phase_known[phase_offset(address) / 8][phase_offset(address) % 8] = 1'b0;
     end else if (write && address == AddrControl) begin
       model_error_known = 1'b0;
@@ -445,14 +455,23 @@ module srme_tb;
                       "step count while halted");
       end
 
-    // Phase registers and banks, refused while running
-    end else if (is_phase_register(address) || is_bank_word(address)) begin
+    // Phase registers, Vd and banks, refused while running
+    end else if (is_lane_access(address)) begin
       if (!model_running_known) begin
         if (!write) reads_skipped++;
         model_forget(write, address);
       end else if (model_running) begin
         if (!write) model_compare(address, rdata, 1'b1, 32'h0, "refused read");
         model_error = 1'b1;
+      end else if (address == AddrDrop) begin
+        if (write) begin
+          model_drop = {20'd0, data[11:0]};
+          model_drop_known = 1'b1;
+        end else begin
+          model_compare(address, rdata, model_drop_known, model_drop, "Vd");
+          model_drop = rdata;
+          model_drop_known = 1'b1;
+        end
       end else if (is_bank_word(address)) begin
         if (write) begin
           model_bank[address] = data;
@@ -475,7 +494,7 @@ module srme_tb;
         end
       end
 
-    // Reserved and unmapped
+    // Unmapped
     end else if (!write) begin
       model_compare(address, rdata, 1'b1, 32'h0, "unmapped");
     end
@@ -501,7 +520,7 @@ module srme_tb;
                                         output int shortest, output int longest);
     shortest = 4;
     longest = 4;
-    if ((is_phase_register(address) || is_bank_word(address)) && !(write && is_current(address))) begin
+    if (is_lane_access(address) && !(write && is_current(address))) begin
       if (!model_running_known) longest = 8;
       else if (!model_running) {shortest, longest} = {32'd7, 32'd8};
     end else if (address == AddrControl && write && !data[0]) begin
@@ -730,7 +749,7 @@ module srme_tb;
     expect_reg(AddrControl, 32'h0, what);
     expect_reg(AddrStatus, StatusHalted | StatusResetSeen, what);
     expect_reg(AddrStepCount, 32'h0, what);
-    expect_reg(AddrReserved, 32'h0, what);
+    expect_reg(AddrDrop, 32'h0, {what, " Vd"});
     for (int phase = 0; phase < 3; phase++)
       for (int index = 0; index < 6; index++)
         expect_reg(phase_addr(phase, index), 32'h0, {what, " ", phase_name(phase, index)});
@@ -883,6 +902,7 @@ module srme_tb;
 
   logic [31:0] shadow_phase [3][6];
   logic [31:0] shadow_status;
+  logic [31:0] shadow_drop = '0;
   logic [15:0] tracked_addr [$];
   logic [31:0] tracked_value [$];
 
@@ -904,7 +924,7 @@ module srme_tb;
     expect_reg(AddrControl, 32'h0, what);
     expect_reg(AddrStatus, shadow_status, what);
     expect_reg(AddrStepCount, 32'h0, what);
-    expect_reg(AddrReserved, 32'h0, what);
+    expect_reg(AddrDrop, shadow_drop, {what, " Vd"});
     for (int phase = 0; phase < 3; phase++)
       for (int index = 0; index < 6; index++) begin
         address = phase_addr(phase, index);
@@ -935,6 +955,7 @@ module srme_tb;
   endtask
 
   task automatic clear_shadow_phase();
+    shadow_drop = '0;
     for (int phase = 0; phase < 3; phase++)
       for (int index = 0; index < 6; index++) shadow_phase[phase][index] = '0;
   endtask
@@ -970,6 +991,15 @@ module srme_tb;
     run_case(name);
   endtask
 
+  // Cases of the ECO revision, each from the reset state
+  task automatic test_eco();
+    case_root = "tests/cases/eco";
+    reset_all();
+    run_case("eco_limits");
+    reset_all();
+    run_case("eco_drive");
+  endtask
+
   // Check the register map
   task automatic test_regmap();
     logic [31:0] value;
@@ -1001,11 +1031,23 @@ module srme_tb;
     expect_reg(AddrControl, 32'h0, "control after phase writes");
     expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "status after phase writes");
 
-    // Write the read-only and reserved registers
+    // Write the read-only register
     write_reg(AddrStepCount, 32'hFFFF_FFFF);
     expect_reg(AddrStepCount, 32'h0, "step count is read only");
-    write_reg(AddrReserved, 32'hFFFF_FFFF);
-    expect_reg(AddrReserved, 32'h0, "reserved register");
+
+    // Check Vd, whose bits 31:12 read 0 and are ignored
+    $display("  Vd register");
+    write_reg(AddrDrop, 32'hFFFF_FFFF);
+    expect_reg(AddrDrop, 32'h0000_0FFF, "Vd after a write of all ones");
+    write_reg(AddrDrop, 32'hFFFF_F000);
+    expect_reg(AddrDrop, 32'h0, "Vd keeps bits 11:0 only");
+    write_reg(AddrDrop, 32'h0000_0A5C);
+    expect_reg(AddrDrop, 32'h0000_0A5C, "Vd pattern");
+    write_reg(AddrDrop, 32'h0000_05A3);
+    expect_reg(AddrDrop, 32'h0000_05A3, "Vd inverted pattern");
+    for (int phase = 0; phase < 3; phase++)
+      for (int index = 0; index < 6; index++)
+        expect_reg(phase_addr(phase, index), shadow_phase[phase][index], {"after Vd writes ", phase_name(phase, index)});
 
     // Check control and status access types
     $display("  control and status");
@@ -1047,7 +1089,8 @@ module srme_tb;
       end
     expect_reg(phase_addr(0, 5), 32'h0, "current");
 
-    // Run and check that phase and bank accesses are refused
+    // Run and check that phase, Vd and bank accesses are refused
+    write_reg(AddrDrop, 32'h0000_0C3A);
     $display("  accesses while running");
     drive_input({6'b111111, 16'hFFFF, 16'h1234});
     beat_in_run = 1'b0;
@@ -1080,8 +1123,24 @@ module srme_tb;
     read_reg(AddrStepCount, count);
     if (count <= previous) fail($sformatf("step count %0d did not advance from %0d while running", count, previous));
     write_reg(AddrStepCount, 32'h0);
-    expect_reg(AddrReserved, 32'h0, "reserved while running");
-    expect_reg(16'h0016, 32'h0, "unmapped while running");
+    expect_reg(AddrDrop, 32'h0, "Vd read while running");
+    expect_reg(AddrStatus, StatusError, "error after a Vd read while running");
+    write_reg(AddrStatus, StatusError);
+    write_reg(AddrDrop, 32'h0000_0123);
+    expect_reg(AddrStatus, StatusError, "error after a Vd write while running");
+    write_reg(AddrStatus, StatusError);
+    expect_reg(AddrStatus, 32'h0, "error cleared while running");
+
+    // Check that the neighbours of Vd and the free phase offsets stay unmapped while running
+    for (int a = 9; a < 16; a++) begin
+      expect_reg(16'(a), 32'h0, "unmapped beside Vd while running");
+      write_reg(16'(a), 32'hFFFF_FFFF);
+    end
+    for (int phase = 0; phase < 3; phase++)
+      for (int index = 6; index < 8; index++) begin
+        expect_reg(phase_addr(phase, index), 32'h0, "unmapped phase offset while running");
+        write_reg(phase_addr(phase, index), 32'hFFFF_FFFF);
+      end
     expect_reg(AddrStatus, 32'h0, "unmapped access sets no error");
 
     // Check that the space above the banks stays unmapped while running
@@ -1108,6 +1167,7 @@ module srme_tb;
       for (int index = 0; index < 6; index++)
         expect_reg(phase_addr(phase, index), 32'h0, {"after refused writes ", phase_name(phase, index)});
     foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank after refused writes");
+    expect_reg(AddrDrop, 32'h0000_0C3A, "Vd after refused writes");
 
     // Unmapped space reads 0 and ignores writes, including aliases of mapped addresses
     $display("  unmapped addresses");
@@ -1140,6 +1200,7 @@ module srme_tb;
     end
     expect_reg(AddrControl, 32'h0, "control after unmapped writes");
     expect_reg(AddrStatus, StatusHalted, "status after unmapped writes");
+    expect_reg(AddrDrop, 32'h0000_0C3A, "Vd after unmapped writes");
     for (int phase = 0; phase < 3; phase++)
       for (int index = 0; index < 6; index++)
         expect_reg(phase_addr(phase, index), 32'h0, {"after unmapped writes ", phase_name(phase, index)});
@@ -1155,6 +1216,123 @@ module srme_tb;
     return 1;
   endfunction
 
+  // Pulse rst_n at every offset of a Vd write and read Vd at once
+  // A write in flight at the reset is performed after it, and one acknowledged before it is cleared.
+  task automatic reset_during_drop_write();
+    int host_cycles;
+    int clk_cycles;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit acked;
+    real reset_ns;
+    real write_ack_ns;
+    int position;
+    int positions [3];
+    $display("  reset at every offset of a Vd write");
+    positions = '{0, 0, 0};
+    write_reg(AddrDrop, 32'h0000_0FFF);
+    measure_transfer(AddrDrop, host_cycles, clk_cycles);
+    for (int offset = 0; offset < clk_cycles + 4; offset++) begin
+      value = 32'h0000_0800 | 32'(offset * 37);
+      fork
+        begin
+          host_transfer(1'b1, AddrDrop, value, unused, acked);
+          if (!acked) fail("Vd write cut by a model reset");
+          write_ack_ns = ack_seen_ns;
+          host_transfer(1'b0, AddrDrop, '0, data, acked);
+          if (!acked) fail("Vd read after a model reset was cut");
+        end
+        begin
+          wait (host_req === 1'b1);
+          repeat (offset) @(posedge clk);
+          #(0.3 + (offset % 8) * 1.0);
+          reset_ns = $realtime;
+          pulse_model_reset(4.0);
+        end
+      join
+      position = reset_position(reset_ns, write_ack_ns);
+      positions[position]++;
+      if (data !== value && data !== 32'h0)
+        fail($sformatf("Vd read 0x%08h after a reset at offset %0d of a write of 0x%08h", data, offset, value));
+      if (position == 0 && data !== value)
+        fail($sformatf("Vd write in flight at a reset at offset %0d was lost", offset));
+      if (position == 2 && data !== 32'h0)
+        fail($sformatf("Vd kept 0x%08h through a reset after its write at offset %0d", data, offset));
+      expect_reg(AddrDrop, data, $sformatf("Vd again after a reset at offset %0d", offset));
+      expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "status after a reset during a Vd write");
+    end
+    $display("  %0d resets with the Vd write in flight, %0d close to its acknowledge, %0d after it", positions[0],
+             positions[1], positions[2]);
+    if (positions[0] == 0 || positions[2] == 0) fail("resets did not land both before and after the Vd write");
+    write_reg(AddrDrop, 32'h0000_0ABC);
+    pulse_model_reset(4.0);
+    host_edge_ns = -1.0;
+    expect_reg(AddrDrop, 32'h0, "model reset clears Vd");
+  endtask
+
+  // An access refused while running and repeated after a model reset is performed while halted
+  task automatic reset_during_refused_access();
+    logic [15:0] targets [3];
+    logic [15:0] target;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] stored;
+    bit write;
+    bit acked;
+    real reset_ns;
+    int position;
+    int repeats;
+    $display("  reset during accesses refused while running");
+    track_bank_word(bank_addr(5, 77), 32'h5EED_0077);
+    targets[0] = AddrDrop;
+    targets[1] = phase_addr(1, 2);
+    targets[2] = bank_addr(5, 77);
+    repeats = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      target = targets[trial % 3];
+      write = target != bank_addr(5, 77);
+      value = write ? 32'h0000_0700 + 32'(trial) : 32'h0;
+      write_reg(AddrStatus, StatusError | StatusResetSeen);
+      beat_in_run = 1'b0;
+      beat_mode = BeatsFree;
+      write_reg(AddrControl, 32'h1);
+      fork
+        host_transfer(write, target, value, data, acked);
+        begin
+          wait (host_req === 1'b1);
+          repeat (trial / 3) @(posedge clk);
+          #(0.5 + (trial % 7) * 1.1);
+          reset_ns = $realtime;
+          pulse_model_reset(4.0);
+        end
+      join
+      if (!acked) fail("refused access cut by a model reset");
+      position = reset_position(reset_ns, ack_seen_ns);
+      if (position == 0) repeats++;
+
+      // Written data is stored only by a repeat, and a read returns the value after the reset
+      stored = target == AddrDrop ? value : phase_readback(2, value);
+      if (!write && position == 0 && data !== 32'h5EED_0077)
+        fail($sformatf("repeated read of 0x%04h gave 0x%08h, expected 0x5eed0077", target, data));
+      if (!write && position == 2 && data !== 32'h0)
+        fail($sformatf("refused read of 0x%04h gave 0x%08h", target, data));
+      if (write) begin
+        read_reg(target, data);
+        if (position == 0 && data !== stored)
+          fail($sformatf("repeated write of 0x%04h: reads 0x%08h, expected 0x%08h", target, data, stored));
+        if (position == 2 && data !== 32'h0)
+          fail($sformatf("refused write of 0x%04h took effect: reads 0x%08h", target, data));
+        if (data !== stored && data !== 32'h0)
+          fail($sformatf("write of 0x%04h around a reset: reads 0x%08h", target, data));
+      end
+      expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "access error clear after a repeated access");
+      beat_mode = BeatsNone;
+    end
+    $display("  %0d of 24 refused accesses repeated after the reset", repeats);
+    if (repeats == 0) fail("no reset landed while a refused access was in flight");
+  endtask
+
   // Check a model reset alone
   task automatic test_reset_model();
     int host_cycles;
@@ -1259,6 +1437,8 @@ module srme_tb;
                    $sformatf("offset %0d second word", offset));
       end
     foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank words after transfer resets");
+    reset_during_drop_write();
+    reset_during_refused_access();
 
     // Reset in the middle of bank writes, then read back everything written
     $display("  reset during bank writes");
@@ -1419,6 +1599,8 @@ module srme_tb;
     write_reg(AddrStatus, StatusResetSeen);
     shadow_status = StatusHalted;
     load_shadow_phase();
+    write_reg(AddrDrop, 32'hFFFF_F6C3);
+    shadow_drop = 32'h0000_06C3;
     shadow_phase[0][5] = '0;
     shadow_phase[1][5] = '0;
     shadow_phase[2][5] = '0;
@@ -1564,8 +1746,8 @@ module srme_tb;
   task automatic test_start_order();
     int host_cycles;
     int clk_cycles;
-    logic [15:0] addresses [8];
-    logic [31:0] values [8];
+    logic [15:0] addresses [9];
+    logic [31:0] values [9];
     logic [31:0] status;
     logic [31:0] data;
     logic [31:0] expected;
@@ -1590,19 +1772,20 @@ module srme_tb;
     addresses[3] = phase_addr(2, 3);
     addresses[4] = bank_addr(2, 7);
     addresses[5] = bank_addr(9, 300);
-    addresses[6] = phase_addr(1, 4);
-    addresses[7] = AddrControl;
+    addresses[6] = AddrDrop;
+    addresses[7] = phase_addr(1, 4);
+    addresses[8] = AddrControl;
     values = '{StatusResetSeen, 32'h0000_7A31, 32'h0000_0C45, 32'h0000_F123, 32'h1357_2468, 32'h8642_9753,
-               32'h0000_4000, 32'h1};
-    for (int write_index = 0; write_index < 8; write_index++)
+               32'h0000_0D17, 32'h0000_4000, 32'h1};
+    for (int write_index = 0; write_index < 9; write_index++)
       for (int o = 0; o < 3; o++) begin
         offset = addresses[write_index] >= 16'h2000 ? bank_cycles : clk_cycles;
         offset = o == 0 ? 0 : o == 1 ? offset / 2 : offset - 2;
         expect_reg(AddrControl, 32'h0, "control before the start sequence");
         reset_ns = 0.0;
         clear_ack_ns = 0.0;
-        for (int i = 0; i < 8; i++) begin
-          if (i == 7) begin
+        for (int i = 0; i < 9; i++) begin
+          if (i == 8) begin
             beat_in_run = 1'b0;
             beat_mode = BeatsFree;
           end
@@ -1622,13 +1805,13 @@ module srme_tb;
             write_reg(addresses[i], values[i]);
           end
           if (i == 0) clear_ack_ns = ack_seen_ns;
-          if (i == 7) run_ack_ns = ack_seen_ns;
+          if (i == 8) run_ack_ns = ack_seen_ns;
         end
         repeat (30) @(posedge clk);
         read_reg(AddrStatus, status);
 
         // A reset after the acknowledge of run = 1 stops a run that was accepted
-        if (write_index == 7 && reset_position(reset_ns, run_ack_ns) != 0 &&
+        if (write_index == 8 && reset_position(reset_ns, run_ack_ns) != 0 &&
             (reset_position(reset_ns, run_ack_ns) == 2 || status == (StatusHalted | StatusResetSeen))) begin
           if (status !== (StatusHalted | StatusResetSeen))
             fail($sformatf("reset after the run write was acknowledged: status 0x%08h", status));
@@ -1653,8 +1836,9 @@ module srme_tb;
           expect_reg(AddrControl, 32'h1, "control after an accepted run");
           accepted++;
           write_reg(AddrControl, 32'h0);
-          for (int i = 1; i < 6; i++) begin
+          for (int i = 1; i < 7; i++) begin
             expected = addresses[i] >= 16'h2000 ? values[i] : phase_readback(phase_offset(addresses[i]) % 8, values[i]);
+            if (addresses[i] == AddrDrop) expected = values[i] & 32'h0000_0FFF;
             expect_reg(addresses[i], expected, "load after an accepted run");
           end
         end
@@ -1723,6 +1907,7 @@ module srme_tb;
       "reset_host": test_reset_host();
       "reset_both": test_reset_both();
       "start_order": test_start_order();
+      "eco": test_eco();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
