--- tb/dhub_tb_defs.svh
+++ tb/dhub_tb_defs.svh
@@ -52,7 +52,8 @@
   localparam int P_UNDERRUNS    = 14;
   localparam int P_RESTARTS     = 15;
 
-  localparam logic [31:0] DESIGN_ID = 32'h4448_0104;
+  localparam logic [31:0] DESIGN_ID = 32'h4448_0204;   // [15:8] revision, [7:0] LINES
+  localparam int          REFUSED_LOW = 4;               // CONFIG_REFUSED[p] is FRAMELOCK_STATUS bit 4 + p
 
   function automatic logic [6:0] panel_reg(int panel, int k);
     return 7'(16 + 16 * panel + k);
--- tb/dhub_tb_tests.svh
+++ tb/dhub_tb_tests.svh
@@ -400,13 +400,25 @@
       fail($sformatf("skew 4: IRQ_STATUS 0x%08h, SKEW_FAULT not set", value));
     check_black_counters();
 
+    // CONFIG_REFUSED and SKEW_FAULT clear apart
+    spi_write(panel_reg(1, P_KP), 32'h0000_00FF);
+    spi_read(REG_FRAMELOCK, value);
+    if (value[0] !== 1'b1 || value[6:4] !== 3'b010)
+      fail($sformatf("skew 4: FRAMELOCK_STATUS 0x%08h after a refused write to panel B", value));
+    spi_write(REG_FRAMELOCK, 32'h70);
+    spi_read(REG_FRAMELOCK, value);
+    if (value[0] !== 1'b1 || value[6:4] !== 3'b000)
+      fail($sformatf("FRAMELOCK_STATUS 0x%08h after writing 1 to the CONFIG_REFUSED bits", value));
+    spi_write(panel_reg(1, P_KP), 32'h0000_00FF);
+
     // Panel B held in PANEL_RESET: vsync must keep coming for A and C.
     phase("panel B absent");
     hold_panels(3'b111, 1'b1);
     spi_write(REG_FRAMELOCK, 32'h7);
     spi_read(REG_FRAMELOCK, value);
-    if (value[2:0] !== 3'b000)
+    if (value[2:0] !== 3'b000 || value[6:4] !== 3'b010)
       fail($sformatf("FRAMELOCK_STATUS 0x%08h after writing 1 to the SKEW_FAULT bits", value));
+    spi_expect(panel_reg(1, P_KP), 32'h0, "panel B KP after refused writes");
     source_h = 512;
     for (int p = 0; p < 3; p++) begin
       setup_panel(p, 512, 64, 6, 0, matched_increment(512, 64, -0.002));
@@ -1223,6 +1235,263 @@
     check_black_counters();
   endtask
 
+  // REFUSED SETTINGS
+  function automatic logic [31:0] setting_mask(int k);
+    case (k)
+      P_H_ACTIVE:                        return 32'h0000_07FF;
+      P_H_BLANK, P_V_ACTIVE, P_V_BLANK:  return 32'h0000_0FFF;
+      P_KP, P_KI:                        return 32'h0000_FFFF;
+      P_I_LIMIT:                         return 32'h7FFF_FFFF;
+      default:                           return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // Settings register k of panel p as the bench has programmed it.
+  function automatic logic [31:0] setting_of(int p, int k);
+    case (k)
+      P_H_ACTIVE:    return 32'(cfg_h[p]);
+      P_H_BLANK:     return 32'(cfg_hb[p]);
+      P_V_ACTIVE:    return 32'(cfg_v[p]);
+      P_V_BLANK:     return 32'(cfg_vb[p]);
+      P_NOMINAL_INC: return cfg_nominal[p];
+      P_KP:          return {16'h0, cfg_kp[p]};
+      P_KI:          return {16'h0, cfg_ki[p]};
+      P_I_LIMIT:     return {1'b0, cfg_i_limit[p]};
+      P_INC_MIN:     return cfg_inc_min[p];
+      default:       return cfg_inc_max[p];
+    endcase
+  endfunction
+
+  // A value that, once taken, changes what the port shows: line length, frame, rate or a clamp
+  // across the nominal increment.
+  function automatic logic [31:0] disturbing_setting(int p, int k);
+    case (k)
+      P_H_ACTIVE:    return (cfg_h[p] == 1024) ? 32'd512 : 32'd1024;
+      P_H_BLANK:     return 32'(cfg_hb[p] + 100 + p);
+      P_V_ACTIVE:    return 32'(cfg_v[p] + 7 + p);
+      P_V_BLANK:     return 32'(cfg_vb[p] + 300 + p);
+      P_NOMINAL_INC: return cfg_nominal[p] ^ 32'h1000_0000;
+      P_KP:          return {16'h0, ~cfg_kp[p]};
+      P_KI:          return {16'h0, ~cfg_ki[p]};
+      P_I_LIMIT:     return {1'b0, ~cfg_i_limit[p]};
+      P_INC_MIN:     return 32'hF000_0000 + 32'(p);
+      default:       return 32'h2000_0000 + 32'(p);
+    endcase
+  endfunction
+
+  task automatic expect_refused(logic [2:0] flags, string what, int last_set = -1);
+    logic [31:0] value;
+    spi_read(REG_FRAMELOCK, value);
+    if (value[6:4] !== flags)
+      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, CONFIG_REFUSED expected %03b", what, value, flags));
+    if (value[2:0] !== 3'b000)
+      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT set with no skew", what, value));
+    if (value[31:19] !== '0 || value[15:7] !== '0 || value[3] !== 1'b0)
+      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, bits set outside its fields", what, value));
+    if (last_set >= 0 && value[18:16] !== 3'(last_set))
+      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, LAST_SET expected %03b", what, value, 3'(last_set)));
+  endtask
+
+  // Every settings register of every running panel, one panel after the other, so each write must
+  // add exactly its own panel's flag.
+  task automatic refuse_every_setting();
+    for (int k = 0; k < 10; k++) begin
+      for (int p = 0; p < 3; p++) begin
+        spi_write(panel_reg(p, k), disturbing_setting(p, k));
+        expect_refused(3'((1 << (p + 1)) - 1),
+                       $sformatf("panel %s register %0d written while the panel runs", panel_name[p], k));
+      end
+      for (int p = 0; p < 3; p++)
+        spi_expect(panel_reg(p, k), setting_of(p, k),
+                   $sformatf("panel %s register %0d after a refused write", panel_name[p], k));
+      spi_write(REG_FRAMELOCK, 32'h0000_0070);
+    end
+  endtask
+
+  bit events_done = 0;
+  bit host_done   = 0;
+
+  task automatic test_refused();
+    logic [31:0] nominal;
+    logic [31:0] value;
+    logic [31:0] wrong;
+    int          k;
+    int          count;
+    int          polls;
+
+    source_h = 512;
+    source_v = 6;
+    source_blank = 2;
+    nominal = matched_increment(512, 64, -0.002);
+    pulse_reset(200.0);
+    #(RESET_MIN);
+    spi_expect(REG_ID, DESIGN_ID, "ID after reset");
+    expect_refused(3'b000, "after reset", 0);
+    for (int p = 0; p < 3; p++) begin
+      monitor_arm(p, 1);
+      held[p] = 1'b1;
+    end
+
+    // every settings register taken under PANEL_RESET, KP and KI back to 0 for the tick tracker
+    phase("settings written under PANEL_RESET");
+    for (int p = 0; p < 3; p++)
+      setup_panel(p, 512, 64, 6, 0, nominal, 16'h1234 + 16'(p), 16'h4321 + 16'(p), 31'h0123_4567 + 31'(p),
+                  nominal - (nominal >> 4), nominal + (nominal >> 4));
+    for (int p = 0; p < 3; p++)
+      for (int j = 0; j < 10; j++)
+        spi_expect(panel_reg(p, j), setting_of(p, j),
+                   $sformatf("panel %s register %0d written under PANEL_RESET", panel_name[p], j));
+    for (int p = 0; p < 3; p++)
+      setup_panel(p, 512, 64, 6, 0, nominal, 0, 0, cfg_i_limit[p], cfg_inc_min[p], cfg_inc_max[p]);
+    expect_refused(3'b000, "settings written under PANEL_RESET");
+
+    // The settings write follows the CONTROL write at the shortest spi_cs_n gap, so it is the first
+    // write that the register file takes after the change.
+    spi_write(REG_IRQ_ENABLE, 32'h0000_003F);
+    for (int p = 0; p < 3; p++) begin
+      k = (p == 0) ? P_H_ACTIVE : (p == 1) ? P_NOMINAL_INC : P_INC_MAX;
+      phase($sformatf("first write to panel %s after PANEL_RESET changes", panel_name[p]));
+      spi_gap = RESET_MIN;
+      write_control(1'b1, control[3:1] & ~3'(1 << p));
+      spi_write(panel_reg(p, k), disturbing_setting(p, k));
+      spi_gap = 200.0;
+      spi_expect(panel_reg(p, k), setting_of(p, k),
+                 $sformatf("panel %s register %0d written first after PANEL_RESET cleared", panel_name[p], k));
+      expect_refused(3'(1 << p), $sformatf("panel %s written first after PANEL_RESET cleared", panel_name[p]));
+      spi_write(REG_FRAMELOCK, 32'(1 << (REFUSED_LOW + p)));
+
+      spi_gap = RESET_MIN;
+      write_control(1'b1, control[3:1] | 3'(1 << p));
+      wrong = disturbing_setting(p, k);
+      spi_write(panel_reg(p, k), wrong);
+      spi_gap = 200.0;
+      spi_expect(panel_reg(p, k), wrong & setting_mask(k),
+                 $sformatf("panel %s register %0d written first after PANEL_RESET set", panel_name[p], k));
+      expect_refused(3'b000, $sformatf("panel %s written first after PANEL_RESET set", panel_name[p]));
+      spi_write(panel_reg(p, k), setting_of(p, k));
+    end
+    spi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after refused writes");
+    if (irq !== 1'b0)
+      fail("irq high after refused writes");
+    spi_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Every counter gets something to clear. The first frame goes without its blank lines and the
+    // next one comes half a packet late, so its vsync lands in line V_ACTIVE-1 (FRAME_RESTARTS). That
+    // frame is the one that the monitors excuse after a release. Short lines on every VC give
+    // LINES_BLACK and UNDERRUNS, and late copies of each VC's last line give LINES_DROPPED.
+    phase("settings written while the panels run");
+    for (int vc = 0; vc < 3; vc++)
+      inject_kind[line_key(vc, 1, 2)] = K_SHORT;
+    write_control(1'b0, 3'b000);
+    for (int p = 0; p < 3; p++)
+      monitor_release(p, 1);
+    fork
+      begin
+        stream(source_v);
+        slot += source_blank;
+        push_idle(slot_entries() / 2);
+        stream_frames(2);
+        for (int vc = 0; vc < 3; vc++)
+          push_packet(vc, 2, source_v - 1, source_h, K_GOOD);
+        wait_queue_below(0);
+        events_done = 1;
+        while (!host_done)
+          stream(1);
+      end
+      begin
+        refuse_every_setting();
+        for (int p = 0; p < 3; p++)
+          spi_expect(panel_reg(p, P_INCREMENT), cfg_nominal[p],
+                     $sformatf("panel %s INCREMENT after refused writes", panel_name[p]));
+        wait (events_done);
+
+        phase("counters of running panels");
+        for (int p = 0; p < 3; p++)
+          for (int j = P_DROPPED; j <= P_RESTARTS; j++) begin
+            read_counter(panel_reg(p, j), count);
+            if (count == 0)
+              fail($sformatf("panel %s counter %0d reads 0 before its clear", panel_name[p], j));
+          end
+        for (int p = 0; p < 3; p++)
+          for (int j = P_DROPPED; j <= P_RESTARTS; j++)
+            spi_write(panel_reg(p, j), 32'hFFFF_FFFF);
+        for (int p = 0; p < 3; p++)
+          for (int j = P_DROPPED; j <= P_RESTARTS; j++)
+            expect_counter(panel_reg(p, j), 0, 0, $sformatf("panel %s counter %0d written while the panel runs",
+                                                            panel_name[p], j));
+        for (int p = 0; p < 3; p++) begin
+          spi_write(panel_reg(p, P_INCREMENT), ~cfg_nominal[p]);
+          spi_write(panel_reg(p, P_FILL), 32'hFFFF_FFFF);
+        end
+        for (int p = 0; p < 3; p++)
+          spi_expect(panel_reg(p, P_INCREMENT), cfg_nominal[p],
+                     $sformatf("panel %s INCREMENT after a write to it", panel_name[p]));
+        expect_refused(3'b000, "counters, INCREMENT and FILL written while the panels run", 3'b111);
+
+        // W1C by bit. SPI writes reach the register file one at a time, so a clear and a refused
+        // write never meet in one clk cycle. The nearest case is two writes at the shortest gap.
+        phase("CONFIG_REFUSED cleared by bit");
+        for (int p = 0; p < 3; p++)
+          spi_write(panel_reg(p, P_KP), 32'h0000_FFFF);
+        expect_refused(3'b111, "one refused write per panel", 3'b111);
+        spi_write(REG_FRAMELOCK, 32'h0);
+        expect_refused(3'b111, "FRAMELOCK_STATUS written with 0", 3'b111);
+        spi_write(REG_FRAMELOCK, 32'hFFFF_FF8F);
+        expect_refused(3'b111, "FRAMELOCK_STATUS written with ones outside CONFIG_REFUSED", 3'b111);
+        for (int p = 0; p < 3; p++) begin
+          spi_write(REG_FRAMELOCK, 32'(1 << (REFUSED_LOW + p)));
+          expect_refused(3'b111 & ~3'(1 << p), $sformatf("CONFIG_REFUSED of panel %s cleared alone", panel_name[p]));
+          spi_write(panel_reg(p, P_KI), 32'h0000_FFFF);
+        end
+        spi_gap = RESET_MIN;
+        spi_write(REG_FRAMELOCK, 32'h0000_0010);
+        spi_write(panel_reg(0, P_KP), 32'h0000_FFFF);
+        spi_gap = 200.0;
+        expect_refused(3'b111, "refused write right after a clear", 3'b111);
+        spi_gap = RESET_MIN;
+        spi_write(panel_reg(1, P_KP), 32'h0000_FFFF);
+        spi_write(REG_FRAMELOCK, 32'h0000_0020);
+        spi_gap = 200.0;
+        expect_refused(3'b101, "clear right after a refused write");
+        spi_write(panel_reg(1, P_KP), 32'h0000_FFFF);
+        expect_refused(3'b111, "refused write to panel B", 3'b111);
+        require_frames(3);
+
+        // rst_n in mid-traffic with every flag set; the first access comes at the minimum gap
+        phase("rst_n with CONFIG_REFUSED set");
+        pulse_reset(RESET_MIN);
+        #(RESET_MIN);
+        expect_refused(3'b000, "first read after rst_n in traffic", 0);
+        spi_expect(REG_CONTROL, 32'h0000_000F, "CONTROL after rst_n in traffic");
+        host_done = 1;
+      end
+    join
+    drain();
+
+    // MBIST holds every panel in reset but leaves CONTROL as written, and CONTROL decides.
+    phase("settings written while MBIST runs");
+    spi_write(REG_MBIST_CTRL, 32'h1);
+    write_control(1'b1, 3'b101);
+    for (int p = 0; p < 3; p++)
+      spi_write(panel_reg(p, P_H_BLANK), 32'(100 + p));
+    spi_read(REG_MBIST_STATUS, value);
+    if (value[0] !== 1'b1)
+      fail($sformatf("MBIST_STATUS 0x%08h: MBIST no longer busy after the settings writes", value));
+    spi_expect(REG_CONTROL, 32'h0000_000B, "CONTROL while MBIST runs");
+    polls = 0;
+    do begin
+      #(5000.0);
+      spi_read(REG_MBIST_STATUS, value);
+      polls++;
+    end while (value[1] !== 1'b1 && polls < 30);
+    if (value[1] !== 1'b1 || value[27:16] !== 12'h000)
+      fail($sformatf("MBIST_STATUS 0x%08h after %0d polls", value, polls));
+    spi_expect(panel_reg(0, P_H_BLANK), 32'd100, "panel A H_BLANK written under PANEL_RESET while MBIST runs");
+    spi_expect(panel_reg(1, P_H_BLANK), 32'd160, "panel B H_BLANK written with PANEL_RESET clear while MBIST runs");
+    spi_expect(panel_reg(2, P_H_BLANK), 32'd102, "panel C H_BLANK written under PANEL_RESET while MBIST runs");
+    expect_refused(3'b010, "settings written while MBIST runs");
+  endtask
+
   // RUN
   initial begin
     rst_n = 1'b0;
@@ -1249,6 +1518,7 @@
       "mbist":         test_mbist();
       "second_review": test_second_review();
       "clocks":        test_clocks();
+      "refused":       test_refused();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     monitor_report();
