--- a/tb/prattle_sic_tb.sv
+++ b/tb/prattle_sic_tb.sv
@@ -586,10 +586,11 @@
     end
   endtask
 
-  task automatic check_status(int served, int field_errors, int tap_errors, logic [31:0] state);
+  task automatic check_status(int served, int field_errors, int tap_errors, logic [31:0] state, string step = "");
     wait_apb_edges(30);
-    apb_expect(REG_STATUS, {tap_errors[7:0], field_errors[7:0], served[15:0]}, "STATUS");
-    apb_expect(REG_STATE, state, "STATE");
+    apb_expect(REG_STATUS, {tap_errors[7:0], field_errors[7:0], served[15:0]},
+               (step == "") ? "STATUS" : {"STATUS after ", step});
+    apb_expect(REG_STATE, state, (step == "") ? "STATE" : {"STATE after ", step});
   endtask
 
   // READ ID IN THE FIRST CYCLE AFTER A RESET
@@ -605,8 +606,21 @@
 
   // RELEASE FROM RESET
   task automatic start_up();
+    // After a cycle in reset, each synchronizer output is raised and pulled low again before the logic
+    // behind it is clocked, because the simulator applies an asynchronous reset only at its falling edge
+    // or at a clock edge, and a synchronizer output that starts low would leave the flops behind a stopped
+    // clock gate unreset.
     core_rst_n = 0;
     apb_rst_n = 0;
+    #(core_period);
+    core_rst_n = 1;
+    repeat (2) @(posedge core_clk);
+    #1;
+    core_rst_n = 0;
+    apb_rst_n = 1;
+    repeat (2) @(posedge apb_clk);
+    #1;
+    apb_rst_n = 0;
     #(6 * core_period + real'(random_range(0, 40000)) / 1000.0);
     core_rst_n = 1;
     #(real'(random_range(0, 40000)) / 1000.0 + 160.0);
@@ -696,14 +710,14 @@
     end
   endtask
 
-  task automatic drive_field(int field, int mode, bit empty, int slot, int position);
+  task automatic drive_field(int field, int mode, bit empty, int slot, int position, int early_last = -1);
     int beats;
     int last_at;
     int beat;
     beats = CHIPS;
     last_at = CHIPS - 1;
     if (mode == EARLY) begin
-      last_at = random_range(0, CHIPS - 2);
+      last_at = (early_last >= 0) ? early_last : random_range(0, CHIPS - 2);
       beats = last_at + 1;
     end else if (mode == LATE) begin
       beats = CHIPS + random_range(1, 4);
@@ -1205,6 +1219,103 @@
     check_status(2, 0, 0, 32'h0000_000A);
   endtask
 
+  // ERROR COUNTS AT SATURATION
+  bit polling = 0;
+  int saturated_polls = 0;
+
+  // Back-to-back STATUS reads beside the traffic. Each count may only rise and never passes what the ports
+  // have seen, so a count that wraps shows as a fall.
+  task automatic poll_status();
+    logic [31:0] value;
+    logic [31:0] previous;
+    previous = '0;
+    while (polling) begin
+      apb_read(REG_STATUS, value);
+      if (value[15:0] < previous[15:0] || value[23:16] < previous[23:16] || value[31:24] < previous[31:24])
+        fail($sformatf("STATUS fell from %h to %h while the counts were rising", previous, value));
+      if (int'(value[15:0]) > status_fields || int'(value[23:16]) > status_field_errors ||
+          int'(value[31:24]) > status_tap_errors)
+        fail($sformatf("STATUS reads %h after %0d fields, %0d field errors and %0d tap errors",
+                       value, status_fields, status_field_errors, status_tap_errors));
+      if (value[23:16] == 8'hFF || value[31:24] == 8'hFF)
+        saturated_polls++;
+      previous = value;
+    end
+  endtask
+
+  // A field error takes a valid set, so a new one goes in whenever the set has served two fields.
+  task automatic send_error_field();
+    if (!shadow_set_valid || shadow_fields_of_set >= 2)
+      drive_taps(0, TAPS, TAPS - 1);
+    drive_field(0, EARLY, 0, 0, shadow_fields_of_set, random_range(0, 3));
+  endtask
+
+  // The polls go on for the status lag after the last beat, so they also see the transfer that carries
+  // the last change.
+  task automatic error_burst(int fields_before, int tap_errors, int fields_after, bit new_set);
+    polling = 1;
+    fork
+      begin
+        align_to_drive();
+        repeat (fields_before)
+          send_error_field();
+        repeat (tap_errors)
+          drive_taps(0, 1, 0);
+        repeat (fields_after)
+          send_error_field();
+        if (new_set)
+          drive_taps(0, TAPS, TAPS - 1);
+        wait_apb_edges(30);
+        polling = 0;
+      end
+      poll_status();
+    join
+  endtask
+
+  task automatic run_saturate();
+    load_case("single");
+    apb_jitter = 1;
+    ready_percent = 90;
+    start_up();
+
+    // both counts to 254
+    error_burst(0, 254, 254, 0);
+    check_status(254, 254, 254, 32'h0000_000A, "254 errors of each kind");
+
+    // errors 255 and 256 of each kind
+    error_burst(0, 1, 0, 1);
+    check_status(254, 254, 255, 32'h0000_0002, "tap error 255");
+    error_burst(1, 0, 0, 0);
+    check_status(255, 255, 255, 32'h0000_0006, "field error 255");
+    error_burst(1, 0, 0, 0);
+    check_status(256, 255, 255, 32'h0000_000A, "field error 256");
+    error_burst(0, 1, 0, 1);
+    check_status(256, 255, 255, 32'h0000_0002, "tap error 256");
+
+    // four more of each
+    error_burst(2, 4, 2, 0);
+    check_status(260, 255, 255, 32'h0000_000A, "260 errors of each kind");
+    if (saturated_polls == 0)
+      fail("no STATUS read during the bursts saw a saturated count");
+    $display("%0d STATUS reads during the bursts saw a count at 255", saturated_polls);
+
+    // an APB reset keeps the counts
+    apb_reset_pulse(160.0 + real'(random_range(0, 80000)) / 1000.0, 1);
+    first_cycle_id_read();
+    expect_reset_registers("after an APB reset with saturated counts");
+    wait_configuration_taken();
+    check_status(260, 255, 255, 32'h0000_000A, "an APB reset alone");
+
+    // a core reset clears them, and counting starts again
+    core_reset_pulse(4.0 * core_period);
+    first_cycle_id_read();
+    wait_configuration_taken();
+    check_status(0, 0, 0, 32'h0000_0000, "a core reset");
+    traffic_abort = 0;
+    error_burst(2, 1, 1, 0);
+    check_status(3, 3, 1, 32'h0000_0006, "three field errors and a tap error after the core reset");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test))
@@ -1269,6 +1380,10 @@
         edge_limit = 150000;
         run_reset_min();
       end
+      "saturate": begin
+        edge_limit = 150000;
+        run_saturate();
+      end
       default:
         fail($sformatf("unknown run +test=%s", test));
     endcase
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,3 +7,4 @@
 +test=core_reset +seed=7 +verilator+rand+reset+2
 +test=apb_reset +seed=8
 +test=reset_min +seed=9 +verilator+rand+reset+2
++test=saturate +seed=10
