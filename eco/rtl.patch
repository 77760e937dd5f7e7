--- rtl/reg_file.sv
+++ rtl/reg_file.sv
@@ -64,7 +64,7 @@
   output logic             irq
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4448_0104;
+  localparam logic [31:0] DESIGN_ID = 32'h4448_0204;  // [15:8] revision
 
   // REQUEST SYNCHRONISERS
   logic write_synced;
@@ -197,6 +197,26 @@
     end
   end
 
+  // REFUSED SETTINGS
+  // A settings write (k = 0 to 9) to a panel out of PANEL_RESET is dropped and flagged.
+  logic [2:0] config_refused;
+  logic [2:0] refused_set;
+  logic [2:0] refused_clear;
+
+  for (genvar p = 0; p < 3; p++) begin : g_refused
+    assign refused_set[p] = write_panel[p] && (address[3:0] <= 4'd9) && !control_panel_reset[p];
+  end
+
+  assign refused_clear = write_framelock ? write_data[6:4] : 3'b000;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_refused <= '0;
+    end else begin
+      config_refused <= (config_refused & ~refused_clear) | refused_set;
+    end
+  end
+
   // COUNTERS
   // Any write clears a counter, and the clear wins over an increment in the same cycle.
   logic [4:0]  link_event;
@@ -270,7 +290,7 @@
     logic [31:0] inc_max_q;
 
     for (genvar k = 0; k < 10; k++) begin : g_gate
-      assign load[k] = write_panel[p] && (address[3:0] == 4'(k));
+      assign load[k] = write_panel[p] && control_panel_reset[p] && (address[3:0] == 4'(k));
 
       clock_gate u_gate (
         .clk         (clk),
@@ -406,7 +426,7 @@
       7'h03:   read_mux = {4'd0, mbist_fail, {12{mbist_done}}, 1'b0, mbist_refused, mbist_done, mbist_busy};
       7'h04:   read_mux = {26'd0, irq_status};
       7'h05:   read_mux = {26'd0, irq_enable};
-      7'h06:   read_mux = {13'd0, last_set, 13'd0, skew_status};
+      7'h06:   read_mux = {13'd0, last_set, 9'd0, config_refused, 1'b0, skew_status};
       7'h07:   read_mux = {16'd0, frame_count};
       7'h08:   read_mux = {16'd0, link_count[0]};
       7'h09:   read_mux = {16'd0, link_count[1]};
