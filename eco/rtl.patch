diff --git a/rtl/srme.sv b/rtl/srme.sv
index 81f9d8808dcf60ab68f4d2adb2662d3798fff92b..70bee375be9dff1a94a57c25d4f09cd056625d77 100644
--- a/rtl/srme.sv
+++ b/rtl/srme.sv
@@ -48,6 +48,9 @@ module srme #(
   logic [15:0]        vdc;
   logic [16:0]        negative_vdc;
   logic [15:0]        angle;
+  logic [11:0]        drop;
+  logic [16:0]        off_voltage;
+  logic [12:0]        one_on_voltage;
 
   logic signed [15:0] current_a;
   logic signed [15:0] current_b;
@@ -169,12 +172,27 @@ module srme #(
     .in_gate      (in_gate),
     .in_vdc       (in_vdc),
     .in_angle     (in_angle),
+    .drop         (drop),
     .gate         (gate),
     .vdc          (vdc),
     .negative_vdc (negative_vdc),
     .angle        (angle)
   );
 
+  // Complete -(Vdc + Vd) from the snapshot and Vd
+  assign off_voltage = {negative_vdc[16:1], negative_vdc[0] ^ drop[0]};
+
+  // Hold Vd in lane B
+  srme_voltage_drop u_voltage_drop (
+    .clk            (clk),
+    .rst_n          (model_rst_n),
+    .reg_write      (reg_write_b),
+    .reg_select     (select_b),
+    .wdata          (wdata_b[11:0]),
+    .drop           (drop),
+    .one_on_voltage (one_on_voltage)
+  );
+
   // Model the three phases
   srme_lane #(
     .FRAC_W (FRAC_W)
@@ -188,7 +206,9 @@ module srme #(
     .gate_upper      (gate[1]),
     .gate_lower      (gate[0]),
     .vdc             (vdc),
-    .negative_vdc    (negative_vdc),
+    .off_voltage     (off_voltage),
+    .one_on_voltage  (one_on_voltage),
+    .drop            (12'd0),
     .angle           (angle),
     .other_current_1 (current_b),
     .other_current_2 (current_c),
@@ -219,7 +239,9 @@ module srme #(
     .gate_upper      (gate[3]),
     .gate_lower      (gate[2]),
     .vdc             (vdc),
-    .negative_vdc    (negative_vdc),
+    .off_voltage     (off_voltage),
+    .one_on_voltage  (one_on_voltage),
+    .drop            (drop),
     .angle           (angle),
     .other_current_1 (current_a),
     .other_current_2 (current_c),
@@ -251,7 +273,9 @@ module srme #(
     .gate_upper      (gate[5]),
     .gate_lower      (gate[4]),
     .vdc             (vdc),
-    .negative_vdc    (negative_vdc),
+    .off_voltage     (off_voltage),
+    .one_on_voltage  (one_on_voltage),
+    .drop            (12'd0),
     .angle           (angle),
     .other_current_1 (current_a),
     .other_current_2 (current_b),
diff --git a/rtl/srme_access_unit.sv b/rtl/srme_access_unit.sv
index e75c0d92cd4451c824c11205f2cc12bbf3e29f51..0352d0aadcdacde593aea82132c64b969769ec51 100644
--- a/rtl/srme_access_unit.sv
+++ b/rtl/srme_access_unit.sv
@@ -49,6 +49,7 @@ module srme_access_unit (
   logic        is_status;
   logic        is_step_count;
   logic        is_phase_register;
+  logic        is_drop;
   logic        is_bank;
   logic        is_lane;
   logic        read_only_write;
@@ -98,10 +99,24 @@ module srme_access_unit (
   assign is_status = address == 16'h0001;
   assign is_step_count = address == 16'h0002;
   assign is_phase_register = (address[15:6] == 10'd0) & (address[5:3] >= 3'd2) & (address[5:3] <= 3'd4) & (address[2:0] <= 3'd5);
+  assign is_drop = address == 16'h0008;
   assign is_bank = (address[15:13] == 3'b001) & (address[12:11] != 2'b11);
-  assign is_lane = is_phase_register | is_bank;
+  assign is_lane = is_phase_register | is_drop | is_bank;
   assign read_only_write = is_phase_register & (address[2:0] == 3'd5) & write;
-  assign lane_index = is_bank ? address[12:11] : address[4:3] - 2'd2;
+
+  // Send Vd to lane B as register select 6
+  always_comb begin
+    if (is_bank) begin
+      lane_index = address[12:11];
+      lane_select = {1'b0, address[10:9]};
+    end else if (is_drop) begin
+      lane_index = 2'd1;
+      lane_select = 3'd6;
+    end else begin
+      lane_index = address[4:3] - 2'd2;
+      lane_select = address[2:0];
+    end
+  end
 
   // Refuse lane accesses while running, and a run after a model reset
   assign execute = state == Execute;
@@ -188,7 +203,6 @@ module srme_access_unit (
   assign lane_bank = is_bank;
   assign lane_write = write;
   assign lane_target = 3'b001 << lane_index;
-  assign lane_select = is_bank ? {1'b0, address[10:9]} : address[2:0];
   assign lane_address = address[8:0];
   assign lane_wdata = wdata;
   assign readback_enable = state == LaneWait;
diff --git a/rtl/srme_input_register.sv b/rtl/srme_input_register.sv
index 1e6cc7d001dae6030b612368714b188e5bafc291..6c24259d54aa62f0fdc3677098af0dc4db555f3f 100644
--- a/rtl/srme_input_register.sv
+++ b/rtl/srme_input_register.sv
@@ -10,6 +10,7 @@ module srme_input_register (
   input  logic [5:0]  in_gate,
   input  logic [15:0] in_vdc,
   input  logic [15:0] in_angle,
+  input  logic [11:0] drop,
   output logic [5:0]  gate,
   output logic [15:0] vdc,
   output logic [16:0] negative_vdc,
@@ -22,6 +23,8 @@ module srme_input_register (
   logic [5:0]  holding_gate;
   logic [15:0] holding_vdc;
   logic [15:0] holding_angle;
+  logic [16:0] device_sum;
+  logic [16:0] negative_sum;
   logic [16:0] next_negative_vdc;
 
   // Hold the latest input beat
@@ -54,10 +57,16 @@ module srme_input_register (
     .gated_clk   (snapshot_clk)
   );
 
-  // Negate the DC link ahead of the snapshot
-  // The lanes store their conducting voltage at the end of s0, and the ECO revision subtracts Vd from this
-  // value there, so the negation must not share that cycle.
-  assign next_negative_vdc = -{1'b0, holding_vdc};
+  // Form -(Vdc + Vd) ahead of the snapshot
+  // The lanes store their conducting voltage at the end of s0 with only 4.5 ns reserved there, so the add
+  // takes this cycle instead.
+  assign device_sum = {1'b0, holding_vdc} + {5'd0, drop};
+  assign negative_sum = -device_sum;
+
+  // Keep Vdc[0] in bit 0 of the snapshot
+  // Bit 0 of -(Vdc + Vd) is Vdc[0] xor Vd[0], and the xor follows the snapshot. The base netlist holds one
+  // flop for bit 0 of both Vdc and -Vdc, so this adds no flop on the snapshot's gated clock.
+  assign next_negative_vdc = {negative_sum[16:1], holding_vdc[0]};
 
   // The angle forms SRAM addresses in s0, so the snapshot has no asynchronous reset
   always_ff @(posedge snapshot_clk) begin
diff --git a/rtl/srme_lane.sv b/rtl/srme_lane.sv
index 69f4fc8de0ef222cfc846cd3cf65069dc3a02253..5aa90d790cd2ab578e0b3b19b75f59e91fb4a5cd 100644
--- a/rtl/srme_lane.sv
+++ b/rtl/srme_lane.sv
@@ -13,7 +13,9 @@ module srme_lane #(
   input  logic               gate_upper,
   input  logic               gate_lower,
   input  logic [15:0]        vdc,
-  input  logic [16:0]        negative_vdc,
+  input  logic [16:0]        off_voltage,
+  input  logic [12:0]        one_on_voltage,
+  input  logic [11:0]        drop,
   input  logic [15:0]        angle,
   input  logic signed [15:0] other_current_1,
   input  logic signed [15:0] other_current_2,
@@ -264,16 +266,17 @@ module srme_lane #(
 
   // Voltage from the s0 copies in s4
   srme_voltage_select u_voltage_select (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .prepare      (stage[0]),
-    .load         (stage[4]),
-    .gate_upper   (gate_upper),
-    .gate_lower   (gate_lower),
-    .vdc          (vdc),
-    .negative_vdc (negative_vdc),
-    .conducting   (conducting),
-    .voltage      (voltage)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .prepare        (stage[0]),
+    .load           (stage[4]),
+    .gate_upper     (gate_upper),
+    .gate_lower     (gate_lower),
+    .vdc            (vdc),
+    .off_voltage    (off_voltage),
+    .one_on_voltage (one_on_voltage),
+    .conducting     (conducting),
+    .voltage        (voltage)
   );
 
   // Flux loop in s3 to s7
@@ -311,7 +314,7 @@ module srme_lane #(
     .couple          (couple)
   );
 
-  // Read back the phase registers
+  // Read back the phase registers, and Vd in lane B
   always_comb begin
     case (reg_select)
       3'd0:    register_value = {16'd0, voltage_gain};
@@ -320,6 +323,7 @@ module srme_lane #(
       3'd3:    register_value = 32'(coupling_2);
       3'd4:    register_value = 32'(flux);
       3'd5:    register_value = 32'(current);
+      3'd6:    register_value = {20'd0, drop};
       default: register_value = '0;
     endcase
   end
diff --git a/rtl/srme_voltage_drop.sv b/rtl/srme_voltage_drop.sv
new file mode 100644
index 0000000000000000000000000000000000000000..dd64f8f5cea1df286ad55cf87b869e6ab2aad7fe
--- /dev/null
+++ b/rtl/srme_voltage_drop.sv
@@ -0,0 +1,31 @@
+// Power-device voltage drop register
+
+module srme_voltage_drop (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        reg_write,
+  input  logic [2:0]  reg_select,
+  input  logic [11:0] wdata,
+  output logic [11:0] drop,
+  output logic [12:0] one_on_voltage
+);
+
+  logic load;
+
+  // Store Vd from a lane-B write of register select 6
+  // The flops sit on ungated clock leaves and load through a mux, because Vd is written while the
+  // engine is halted and every stage clock gate is then closed.
+  assign load = reg_write & (reg_select == 3'd6);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop <= '0;
+    end else if (load) begin
+      drop <= wdata;
+    end
+  end
+
+  // Negate Vd for a phase with one gate on
+  assign one_on_voltage = -{1'b0, drop};
+
+endmodule
diff --git a/rtl/srme_voltage_select.sv b/rtl/srme_voltage_select.sv
index 8f2bc7e2ca1ba416827468905f1ec385b1778c77..236224ed30e7fdec75a8978bae76e264d25f82cb 100644
--- a/rtl/srme_voltage_select.sv
+++ b/rtl/srme_voltage_select.sv
@@ -8,7 +8,8 @@ module srme_voltage_select (
   input  logic               gate_upper,
   input  logic               gate_lower,
   input  logic [15:0]        vdc,
-  input  logic [16:0]        negative_vdc,
+  input  logic [16:0]        off_voltage,
+  input  logic [12:0]        one_on_voltage,
   input  logic [2:0]         conducting,
   (* keep *)
   output logic signed [17:0] voltage
@@ -25,7 +26,9 @@ module srme_voltage_select (
   logic               prepare_clk;
   logic               voltage_clk;
 
-  // Choose +Vdc, -Vdc or zero for either sign of the current
+  // Choose +Vdc, -(Vdc + Vd) or -Vd for a positive current, and +Vdc or zero otherwise
+  // off_voltage holds the low 17 bits of -(Vdc + Vd). That value is never positive and lies above -2^17,
+  // so bit 17 is set exactly when any lower bit is.
   assign both_on = gate_upper & gate_lower;
   assign both_off = ~(gate_upper | gate_lower);
 
@@ -33,9 +36,9 @@ module srme_voltage_select (
     if (both_on) begin
       next_conducting_voltage = $signed({2'b00, vdc});
     end else if (both_off) begin
-      next_conducting_voltage = 18'($signed(negative_vdc));
+      next_conducting_voltage = $signed({|off_voltage, off_voltage});
     end else begin
-      next_conducting_voltage = '0;
+      next_conducting_voltage = 18'($signed(one_on_voltage));
     end
   end
 
@@ -43,8 +46,7 @@ module srme_voltage_select (
 
   // Hold both choices from the end of s0
   // The snapshot holds from s7 to the next s7, so these match it in s4, and the selection there reads
-  // only flops of this lane. The conducting choice keeps all 18 bits apart for the same reason as the
-  // voltage register, so the ECO revision changes only the logic in front of it.
+  // only flops of this lane.
   srme_clock_gate u_prepare_gate (
     .clk         (clk),
     .enable      (prepare),
@@ -70,7 +72,6 @@ module srme_voltage_select (
   assign selected[17:12] = conducting[2] ? conducting_voltage[17:12] : wide_idle[17:12];
 
   // Load the voltage in s4
-  // Bit 17 always equals bit 16 here, yet both flops are kept because the ECO revision needs them apart.
   // The keep attribute sits on each bit's process, since Yosys merges equal bits of one register cell.
   srme_clock_gate u_voltage_gate (
     .clk         (clk),
