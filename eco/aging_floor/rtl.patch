# ============================================================================
# rtl.patch   AGING intervals 1 to 4 stored as 5
# ============================================================================

# A register write of 1, 2, 3 or 4 to AGING bits 15:0 stores 5. A write of
# 0 still turns the sweep off, 5 and above are stored as written, and the
# decay shift, the reset value and every other register are unchanged.

--- a/rtl/egs_port_regs.sv
+++ b/rtl/egs_port_regs.sv
@@ -97,6 +97,12 @@
   // Settings
   // ==========================================================================
 
+  // A sweep interval of 1 to 4 cycles is stored as 5, because a shorter one
+  // takes enqueue lookups away from traffic below the stated rate.
+  logic [15:0] aging_written;
+
+  assign aging_written = (bus_wdata[15:0] inside {16'd1, 16'd2, 16'd3, 16'd4}) ? 16'd5 : bus_wdata[15:0];
+
   // The gate passes a clock only for a settings write or reset, and the
   // flops below need no further write enable.
   logic settings_clk;
@@ -142,7 +148,7 @@
       end
 
       if (bus_addr == ADDR_AGING) begin
-        aging_interval <= bus_wdata[15:0];
+        aging_interval <= aging_written;
         aging_shift    <= bus_wdata[20:16];
       end
 
