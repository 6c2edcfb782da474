# ============================================================================
# tb.patch   Testbench and reference model for AGING intervals 1 to 4
# ============================================================================

# The model stores a written interval of 1 to 4 as 5. The register run
# writes 1 to 4 and reads 5, writes 0, 5 and 65,535 and reads them back,
# each with a decay shift that must be kept. The calendar run bounds the
# enqueue rate at intervals 1 and 3 at 666 per 1,000 and times the sweep
# probe and the decay to zero from the stored interval.

diff --git a/tb/egs_model.sv b/tb/egs_model.sv
index e40908e..42940ab 100644
--- a/tb/egs_model.sv
+++ b/tb/egs_model.sv
@@ -64,6 +64,16 @@ package egs_model_pkg;
   localparam bit [31:0] ID_VALUE     = 32'h4547_5301;
   localparam bit [31:0] IDCODE_VALUE = 32'h1E65_C001;
 
+  // A written sweep interval of 1 to 4 is stored as 5
+  localparam int AGING_INTERVAL_MIN = 5;
+
+  function automatic int aging_interval_stored(bit [15:0] written);
+    if (written != 16'h0 && written < 16'(AGING_INTERVAL_MIN)) begin
+      return AGING_INTERVAL_MIN;
+    end
+    return int'(written);
+  endfunction
+
   function automatic bit [15:0] port_address(int port, bit [7:0] offset);
     return 16'h0100 * 16'(port + 1) + 16'(offset);
   endfunction
@@ -495,7 +505,7 @@ package egs_model_pkg;
         episode = new();
         episode.on_cycle = cycle;
         episode.off_cycle = NEVER;
-        episode.interval = int'(data[15:0]);
+        episode.interval = aging_interval_stored(data[15:0]);
         episode.shift = int'(data[20:16]);
         episode.from_word_zero = (aging_episodes == 0);
         aging_episodes++;
diff --git a/tb/egs_tb.sv b/tb/egs_tb.sv
index f761a8e..de6e56c 100644
--- a/tb/egs_tb.sv
+++ b/tb/egs_tb.sv
@@ -156,11 +156,7 @@ module egs_tb;
   localparam int DEQ_WINDOW_LAG  = 11;
   localparam int BRIDGE_LIMIT    = 100;
 
-  // An aging interval of one cycle must not stop the enqueue stream. The
-  // interface gives no rate below an interval of 5, so only a floor well
-  // under the one-in-two that the sweep leaves free is checked.
-  localparam int AGING_FLOOR_PERMILLE = 200;
-  localparam int AGING_RATE_INTERVAL  = 5;
+  localparam int AGING_RATE_INTERVAL = 5;
 
   // The traffic manager holds up to this many packets for a port. A port
   // that falls behind for longer loses offers, which shows in its rate.
@@ -1912,7 +1908,8 @@ module egs_tb;
     end
     drain(3000, "after the crowded banks");
 
-    // Aging on ports 0 and 1, register writes in mid-traffic on 2 and 3
+    // Aging on ports 0 and 1, register writes in mid-traffic on 2 and 3.
+    // The interval of 3 on port 1 is stored as 5.
     for (int p = 0; p < PORTS; p++) begin
       configure_workload(p);
     end
@@ -1942,6 +1939,19 @@ module egs_tb;
                                            8'h1C, 8'h20, 8'h24, 8'h2C};
   localparam bit [7:0] RO_OFFSETS [4] = '{8'h34, 8'h38, 8'h3C, 8'h40};
 
+  // AGING writes: interval, decay shift, interval read back
+  localparam int AGING_CASES [9][3] = '{
+    '{0,       9,  0},
+    '{1,       1,  5},
+    '{65535,   17, 65535},
+    '{2,       0,  5},
+    '{'hA5C3,  21, 'hA5C3},
+    '{3,       30, 5},
+    '{5,       2,  5},
+    '{0,       6,  0},
+    '{4,       31, 5}
+  };
+
   task automatic test_registers();
     bit [31:0] data;
     bit [31:0] pattern;
@@ -2086,10 +2096,17 @@ module egs_tb;
     end
     register_expect(ADDR_POOL_FREE, 32'h0000_0800, "POOL_FREE when idle");
 
-    // Aging interval last, so that no batch meets a decay
-    port_write(3, REG_AGING, 32'h0015_A5C3);
-    register_expect(port_address(3, REG_AGING), 32'h0015_A5C3, "AGING written");
-    port_write(3, REG_AGING, 32'h0001_0000);
+    // Aging intervals last, so that no batch meets a decay. Intervals of 1
+    // to 4 read back as 5, and the bits above the shift as 0.
+    for (int p = 0; p < PORTS; p++) begin
+      foreach (AGING_CASES[i]) begin
+        pattern = {(i % 2 == 1) ? 11'h7FF : 11'h0, 5'(AGING_CASES[i][1]), 16'(AGING_CASES[i][0])};
+        port_write(p, REG_AGING, pattern);
+        register_expect(port_address(p, REG_AGING), {11'h0, 5'(AGING_CASES[i][1]), 16'(AGING_CASES[i][2])},
+                        $sformatf("port %0d AGING written with interval %0d", p, AGING_CASES[i][0]));
+      end
+      port_write(p, REG_AGING, 32'h0001_0000);
+    end
     drain(1000, "after the register run");
   endtask
 
@@ -2155,8 +2172,11 @@ module egs_tb;
 
   // Sweep pace after rst_n. The sweep reaches word AGING_PROBE_WORD no
   // earlier than that many intervals after the AGING write, so a 1-byte
-  // packet sent half a word's intervals before then must still see the
-  // count of its flow whole, at level 6 and not halved to level 3.
+  // packet sent AGING_PROBE_WORD / 2 cycles before then must still see the
+  // count of its flow whole, at level 6 and not halved to level 3. The
+  // probe writes an interval of 3, which is stored as 5, and is timed from
+  // the stored interval. At the written pace the sweep would reach the word
+  // 384 cycles before the probe.
   localparam int AGING_PROBE_WORD     = 256;
   localparam int AGING_PROBE_INTERVAL = 3;
   localparam int AGING_PROBE_COUNT    = 6 * GRID_LEVEL_BYTES + 256;
@@ -2180,7 +2200,8 @@ module egs_tb;
 
     for (int p = 0; p < PORTS; p++) begin
       port_write(p, REG_AGING, {11'h0, 5'd1, 16'(AGING_PROBE_INTERVAL)});
-      due[p] = model.port[p].aging[$].on_cycle + longint'(AGING_PROBE_WORD) * AGING_PROBE_INTERVAL - AGING_PROBE_WORD / 2;
+      due[p] = model.port[p].aging[$].on_cycle
+               + longint'(AGING_PROBE_WORD) * aging_interval_stored(16'(AGING_PROBE_INTERVAL)) - AGING_PROBE_WORD / 2;
     end
     sent = 4'b0;
     while (sent != 4'b1111) begin
@@ -2268,9 +2289,9 @@ module egs_tb;
     // Aging with shift 0 clears every count within one sweep, so the
     // counters of the last grid come back at zero
     for (int p = 0; p < PORTS; p++) begin
-      port_write(p, REG_AGING, {11'h0, 5'd0, 16'd2});
+      port_write(p, REG_AGING, {11'h0, 5'd0, 16'(AGING_INTERVAL_MIN)});
     end
-    wait_cycles(WORDS * 2 + SWEEP_MARGIN + 2 * PIPE_CYCLES);
+    wait_cycles(WORDS * AGING_INTERVAL_MIN + SWEEP_MARGIN + 2 * PIPE_CYCLES);
     for (int p = 0; p < PORTS; p++) begin
       port_write(p, REG_AGING, 32'h0);
     end
@@ -2282,26 +2303,33 @@ module egs_tb;
     end
     calendar_batches(4'b1111, "of the grid after aging");
 
-    // Aging sweeps at the shortest intervals in mid-traffic
+    // Written intervals of 1 and 3 in mid-traffic. Both are stored as 5, so
+    // the paced source must keep two enqueues in three cycles. The windows
+    // are 1,500 cycles long, because in a shorter one a single word left on
+    // the pins at its end reads below 666.
     for (int p = 0; p < PORTS; p++) begin
       port_write(p, REG_AGING, {11'h0, 5'd4, 16'd1});
     end
     start_traffic(PROFILE_MIXED, 4'b1111);
     wait_cycles(200);
-    measure(900, "aging_interval_1");
+    measure(1500, "aging_interval_1");
     rate = lowest(enq_permille, 4'b1111);
     $display("FIGURE aging_interval_1_enq_rate_permille %0d", rate);
-    if (rate < AGING_FLOOR_PERMILLE) begin
-      fail($sformatf("aging at interval 1: slowest port takes %0d per 1,000 cycles, below %0d",
-                     rate, AGING_FLOOR_PERMILLE));
+    if (rate < 666) begin
+      fail($sformatf("aging at interval 1: slowest port takes %0d per 1,000 cycles, below 666", rate));
     end
+
     for (int p = 0; p < PORTS; p++) begin
       port_write(p, REG_AGING, {11'h0, 5'd4, 16'd3});
     end
     start_traffic(PROFILE_WORKLOAD, 4'b1111);
     wait_cycles(300);
     measure(1500, "aging_interval_3");
-    $display("FIGURE aging_interval_3_enq_rate_permille %0d", lowest(enq_permille, 4'b1111));
+    rate = lowest(enq_permille, 4'b1111);
+    $display("FIGURE aging_interval_3_enq_rate_permille %0d", rate);
+    if (rate < 666) begin
+      fail($sformatf("aging at interval 3: slowest port takes %0d per 1,000 cycles, below 666", rate));
+    end
 
     // The rate is checked at full offered load, which shows its margin over
     // two in three. A paced source can show no more than 666.
