  // CHIP RESET
  // test_mode may change only while rst_n is low, so it is set in the middle of the pulse.
  task automatic pulse_reset(real low_ns, int new_test_mode = -1);
    for (int p = 0; p < 3; p++)
      if (armed[p])
        monitor_hold(p);
    rst_n = 1'b0;
    if (new_test_mode >= 0) begin
      #(low_ns / 2.0);
      test_mode = 1'(new_test_mode);
      #(low_ns / 2.0);
    end else begin
      #(low_ns);
    end
    rst_n = 1'b1;
    control = 4'hF;
    cfg_h = '{800, 800, 800};
    cfg_hb = '{160, 160, 160};
    cfg_v = '{480, 480, 480};
    cfg_vb = '{20, 20, 20};
    cfg_nominal = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
    cfg_inc_min = '{32'h4000_0000, 32'h4000_0000, 32'h4000_0000};
    cfg_inc_max = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    cfg_kp = '{0, 0, 0};
    cfg_ki = '{0, 0, 0};
    cfg_i_limit = '{31'h0100_0000, 31'h0100_0000, 31'h0100_0000};
  endtask

  // PANEL SETUP
  // Increment that shows one line per source line time, scaled by (1 + faster).
  function automatic logic [31:0] matched_increment(int h, int hb, real faster);
    real ticks_per_clock;
    ticks_per_clock = real'(h + hb) * 2.0 * clk_period / slot_ns() * (1.0 + faster);
    if (ticks_per_clock >= 1.0)
      $fatal(1, "panel line of %0d ticks cannot keep up with the source line time", h + hb);
    return 32'(longint'(ticks_per_clock * 4294967296.0));
  endfunction

  task automatic write_if_changed(int p, int k, logic [31:0] value, logic [31:0] current);
    if (value != current)
      spi_write(panel_reg(p, k), value);
  endtask

  // Geometry and loop registers; the panel must be held in PANEL_RESET.
  task automatic setup_panel(int p, int h, int hb, int v, int vb, logic [31:0] nominal,
                             logic [15:0] kp = 0, logic [15:0] ki = 0,
                             logic [30:0] i_limit = 31'h0100_0000,
                             logic [31:0] inc_min = 32'h4000_0000, logic [31:0] inc_max = 32'hFFFF_FFFF);
    write_if_changed(p, P_H_ACTIVE, h, cfg_h[p]);
    write_if_changed(p, P_H_BLANK, hb, cfg_hb[p]);
    write_if_changed(p, P_V_ACTIVE, v, cfg_v[p]);
    write_if_changed(p, P_V_BLANK, vb, cfg_vb[p]);
    write_if_changed(p, P_NOMINAL_INC, nominal, cfg_nominal[p]);
    write_if_changed(p, P_KP, kp, cfg_kp[p]);
    write_if_changed(p, P_KI, ki, cfg_ki[p]);
    write_if_changed(p, P_I_LIMIT, i_limit, cfg_i_limit[p]);
    write_if_changed(p, P_INC_MIN, inc_min, cfg_inc_min[p]);
    write_if_changed(p, P_INC_MAX, inc_max, cfg_inc_max[p]);
    cfg_h[p] = h;
    cfg_hb[p] = hb;
    cfg_v[p] = v;
    cfg_vb[p] = vb;
    cfg_nominal[p] = nominal;
    cfg_kp[p] = kp;
    cfg_ki[p] = ki;
    cfg_i_limit[p] = i_limit;
    cfg_inc_min[p] = inc_min;
    cfg_inc_max[p] = inc_max;
  endtask

  // Start-up: reset, program the three panels alike, arm the monitors, release link and panels.
  task automatic bring_up(int h, int hb, int v, int vb, int blank_lines, real faster = -0.002);
    logic [31:0] nominal;
    source_h = h;
    source_v = v;
    source_blank = blank_lines;
    nominal = matched_increment(h, hb, faster);
    pulse_reset(200.0);
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID after reset");
    for (int p = 0; p < 3; p++)
      setup_panel(p, h, hb, v, vb, nominal);
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1);
      held[p] = 1'b1;
    end
    write_control(1'b0, 3'b000);
    for (int p = 0; p < 3; p++)
      monitor_release(p, 1);
  endtask

  task automatic hold_panels(logic [2:0] mask, bit link_reset = 0);
    write_control(control[0] | link_reset, control[3:1] | mask);
    #(200.0);
    for (int p = 0; p < 3; p++)
      if (mask[p])
        monitor_hold(p);
  endtask

  // A released panel's first frame start joins the framelock round, so the vsync of the other
  // panels may move; their frame in progress and the next one are excused.
  task automatic release_panels(logic [2:0] mask, int excused_frames);
    write_control(control[0], control[3:1] & ~mask);
    for (int p = 0; p < 3; p++)
      if (mask[p]) begin
        monitor_release(p, excused_frames);
      end else begin
        excuse_begin(p);
        excuse_end(p, 2);
      end
  endtask

  // Runs the source for whole frames of the given VC pattern.
  task automatic stream_frames(int frames);
    stream(frames * (source_v + source_blank));
  endtask

  // Waits until the link is quiet and no panel has shown a pixel for a whole line time.
  task automatic drain();
    bit busy;
    wait_link_idle();
    do begin
      #(slot_ns() / 3.0);
      busy = 0;
      for (int p = 0; p < 3; p++)
        if (armed[p] && !held[p] && $realtime - last_de_time[p] < slot_ns())
          busy = 1;
    end while (busy);
  endtask

  // COUNTER CHECKS
  task automatic read_counter(input logic [6:0] address, output int value);
    logic [31:0] word;
    spi_read(address, word);
    value = int'(word[15:0]);
  endtask

  // LINES_BLACK must agree with the black lines seen at the port since the counters were cleared.
  task automatic check_black_counters();
    int value;
    for (int p = 0; p < 3; p++) begin
      read_counter(panel_reg(p, P_BLACK), value);
      if (value != lines_black[p])
        fail($sformatf("panel %s: LINES_BLACK reads %0d, %0d black lines seen at the port",
                       panel_name[p], value, lines_black[p]));
    end
  endtask

  task automatic expect_counter(logic [6:0] address, int low, int high, string what);
    int value;
    read_counter(address, value);
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic require_frames(int minimum);
    for (int p = 0; p < 3; p++)
      if (frames_checked[p] < minimum)
        fail($sformatf("panel %s: only %0d frames checked, at least %0d needed", panel_name[p],
                       frames_checked[p], minimum));
  endtask

  // Reads INCREMENT of every panel and holds it to INC_MIN..INC_MAX.
  task automatic check_increments();
    logic [31:0] value;
    for (int p = 0; p < 3; p++) begin
      if (control[1 + p])
        continue;
      spi_read(panel_reg(p, P_INCREMENT), value);
      if (value < cfg_inc_min[p] || value > cfg_inc_max[p])
        fail($sformatf("panel %s: INCREMENT 0x%08h outside 0x%08h..0x%08h", panel_name[p], value,
                       cfg_inc_min[p], cfg_inc_max[p]));
    end
  endtask

  // TESTS

  task automatic test_workload();
    int value;
    int first_packet;
    real window_start;
    real window_ns;
    int window_packets;
    real figure;

    // 800-pixel lines back to back on VCs 0, 1, 2, two blank line times per source frame.
    bring_up(800, 160, 6, 0, 2);
    spi_write(REG_IRQ_ENABLE, 32'h0000_0001);

    stream_frames(1);
    window_ns = 0.0;
    window_packets = 0;
    for (int f = 0; f < 3; f++) begin
      first_packet = packet_serial;
      stream_frames(1);
      wait (headers_sent > first_packet + 3 * (source_v - 1));
      // Window: the back-to-back packets of one frame, from the header of line 0 on VC 0 to the
      // header of the last line on VC 0, so the source's own blank line time is left out.
      window_start = header_time[first_packet];
      window_ns += header_time[first_packet + 3 * (source_v - 1)] - window_start;
      window_packets += 3 * (source_v - 1);
    end
    stream_frames(1);
    drain();

    figure = real'(window_packets) * real'(source_h) / (window_ns / 1000.0);
    $display("link window: %0d packets of %0d pixels in %0.3f us", window_packets, source_h, window_ns / 1000.0);
    $display("FIGURE link_mpps %0.2f", figure);
    if (figure < 98.0)
      fail($sformatf("link throughput %0.2f Mpixel/s below 98.0", figure));

    // nothing lost
    read_counter(REG_LINES_ACCEPTED, value);
    if (value != packets_good)
      fail($sformatf("LINES_ACCEPTED reads %0d, %0d good packets sent", value, packets_good));
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS");
    expect_counter(REG_HEADER_ERRORS, 0, 0, "HEADER_ERRORS");
    expect_counter(REG_FRAMING_ERRORS, 0, 0, "FRAMING_ERRORS");
    spi_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS");
    for (int p = 0; p < 3; p++) begin
      expect_counter(panel_reg(p, P_DROPPED), 0, 0, $sformatf("panel %s LINES_DROPPED", panel_name[p]));
      expect_counter(panel_reg(p, P_RESTARTS), 0, 0, $sformatf("panel %s FRAME_RESTARTS", panel_name[p]));
      spi_expect(panel_reg(p, P_INCREMENT), cfg_nominal[p], $sformatf("panel %s INCREMENT with KP = KI = 0", panel_name[p]));
    end
    check_black_counters();
    require_frames(3);
    check_same_frame_start();

    // vsync interrupt
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.VSYNC enabled after frames");
    spi_write(REG_IRQ_STATUS, 32'h0000_0001);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS.VSYNC was cleared with no traffic");
  endtask

  // FILL BAND
  // The loop regulates from the first good output line after a vsync until the leader's source
  // commits its last line; outside that span the fill runs down by design and is not judged. FILL
  // holds the sample of the latest output line, taken up to one line time before the read, so reads
  // start only once every source has reached line 2 of its frame and the leader is at most at line
  // V_ACTIVE-3. A committed line moves the fill by WPL words at once, so the band is one line.
  int fill_reads = 0;
  int fill_worst [3];
  int fill_ref   [3];

  task automatic check_fill_band(int frames, string what);
    int period;
    int lag;
    int slot_first;
    int slot_last;
    int line;
    int band;
    int error;
    bit in_span;
    logic [31:0] fill;

    period = source_v + source_blank;
    lag = 0;
    for (int vc = 0; vc < 3; vc++)
      if (skew[vc] > lag)
        lag = skew[vc];
    for (int f = 0; f < frames; f++) begin
      slot_first = -1;
      slot_last = -1;
      for (int s = f * period; s < (f + 1) * period + lag; s++) begin
        in_span = 1'b1;
        for (int vc = 0; vc < 3; vc++) begin
          line = source_line(vc, s);
          if (source_frame(vc, s) != f + frame_shift[vc] || line < 2 || line > source_v - 3)
            in_span = 1'b0;
        end
        if (in_span && slot_first < 0)
          slot_first = s;
        if (in_span)
          slot_last = s;
      end
      if (slot_first < 0) begin
        fail($sformatf("%s: no slot of frame %0d has every source between line 2 and line %0d",
                       what, f, source_v - 3));
        continue;
      end

      for (int s = slot_first; s <= slot_last; s++) begin
        wait_wire_slot(s);
        for (int p = 0; p < 3; p++) begin
          spi_read(panel_reg(p, P_FILL), fill);
          band = cfg_h[p] / 2;
          error = int'(fill[11:0]) - int'(fill[27:16]);
          fill_reads++;
          fill_ref[p] = int'(fill[27:16]);
          if (error > fill_worst[p] || -error > fill_worst[p])
            fill_worst[p] = (error < 0) ? -error : error;
          // Samples fall on line starts and the fill counts whole committed lines, so both halves
          // are whole lines of WPL words.
          if (int'(fill[11:0]) % band != 0 || int'(fill[27:16]) % band != 0)
            fail($sformatf("%s: panel %s FILL 0x%08h in slot %0d, fill %0d or reference %0d not a multiple of WPL = %0d",
                           what, panel_name[p], fill, s, fill[11:0], fill[27:16], band));
          // the line on display is committed, so its own words keep the fill above zero
          if (fill[11:0] == 12'h000 || fill[27:16] == 12'h000)
            fail($sformatf("%s: panel %s FILL 0x%08h in slot %0d, fill or reference zero with good lines on display",
                           what, panel_name[p], fill, s));
          else if (error > band || error < -band)
            fail($sformatf("%s: panel %s fill %0d against reference %0d in slot %0d, band +/-%0d",
                           what, panel_name[p], fill[11:0], fill[27:16], s, band));
        end
        if (wire_slot() > s + 1)
          fail($sformatf("%s: FILL reads begun in slot %0d ended in slot %0d, outside the regulating span",
                         what, s, wire_slot()));
      end
    end
  endtask

  task automatic test_skew3();
    // A leads C by exactly LINES-1 lines; B sits in between.
    phase("skew 3, A leading");
    // With three packets per line time, A's and C's packets cannot hold the same place in a slot.
    // C goes first and A second, so the skew is 3 slots less one packet (2.67 line times), the
    // largest the round robin gives without going past 3 lines. Sixteen lines a frame leave the
    // loop a regulating span of about ten line times.
    bring_up(800, 160, 16, 0, 2);
    skew = '{0, 1, 3};
    order = '{2, 0, 1};
    slot = 0;
    fork
      stream_frames(3);
      check_fill_band(3, "skew 3, A leading");
    join
    $display("skew 3, A leading: %0d FILL reads judged, reference A %0d B %0d C %0d, largest |fill - ref| A %0d B %0d C %0d",
             fill_reads, fill_ref[0], fill_ref[1], fill_ref[2], fill_worst[0], fill_worst[1], fill_worst[2]);
    if (fill_reads < 60)
      fail($sformatf("skew 3, A leading: only %0d FILL reads judged", fill_reads));
    drain();
    expect_counter(panel_reg(0, P_DROPPED), 0, 0, "skew 3, A leading: panel A LINES_DROPPED");
    // Every underrun is a missing line shown black or an empty-prefetch pixel, which the content
    // check would have caught, so the counter cannot exceed the black lines seen.
    for (int p = 0; p < 3; p++)
      expect_counter(panel_reg(p, P_UNDERRUNS), 0, lines_black[p], $sformatf("skew 3, A leading: panel %s UNDERRUNS", panel_name[p]));
    check_black_counters();
    require_frames(2);

    phase("skew 3, C leading, V_BLANK 4095");
    // C leads A by three lines, with V_BLANK at its largest setting: every vsync then lands in the
    // blank lines and must start the next frame without a restart.
    hold_panels(3'b111, 1'b1);
    source_v = 6;
    for (int p = 0; p < 3; p++)
      setup_panel(p, 800, 160, 6, 4095, cfg_nominal[p]);
    for (int p = 0; p < 3; p++) begin
      spi_write(panel_reg(p, P_BLACK), 0);
      spi_write(panel_reg(p, P_UNDERRUNS), 0);
      lines_black[p] = 0;
      frames_checked[p] = 0;
    end
    skew = '{3, 2, 0};
    order = '{0, 2, 1};
    frame_shift = '{100, 100, 100};
    slot = 0;
    write_control(1'b0, 3'b000);
    for (int p = 0; p < 3; p++)
      monitor_release(p, 1);
    stream_frames(4);
    drain();
    expect_counter(panel_reg(2, P_DROPPED), 0, 0, "skew 3, C leading: panel C LINES_DROPPED");
    for (int p = 0; p < 3; p++)
      expect_counter(panel_reg(p, P_RESTARTS), 0, 0, $sformatf("V_BLANK 4095: panel %s FRAME_RESTARTS", panel_name[p]));
    check_black_counters();
    require_frames(2);
  endtask

  task automatic test_skew_beyond();
    logic [31:0] value;
    int dropped;
    int start_slot;
    int frames_before [3];

    // C leads A by LINES = 4 lines and comes first in each slot, so C commits its line 4 before
    // A's frame start: lines are dropped and A is flagged late.
    phase("skew 4, C leading");
    bring_up(800, 160, 6, 0, 2);
    skew = '{4, 2, 0};
    order = '{2, 1, 0};
    slot = 0;
    for (int p = 0; p < 3; p++)
      allow_black[p] = 1'b1;
    stream_frames(3);
    drain();
    dropped = 0;
    for (int p = 0; p < 3; p++) begin
      read_counter(panel_reg(p, P_DROPPED), value);
      dropped += int'(value);
    end
    if (dropped == 0)
      fail("skew 4: no line dropped");
    spi_read(REG_FRAMELOCK, value);
    if (value[0] !== 1'b1)
      fail($sformatf("skew 4, C leading: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT of panel A not set", value));
    spi_read(REG_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("skew 4: IRQ_STATUS 0x%08h, SKEW_FAULT not set", value));
    check_black_counters();

    // CONFIG_REFUSED and SKEW_FAULT clear apart
    spi_write(panel_reg(1, P_KP), 32'h0000_00FF);
    spi_read(REG_FRAMELOCK, value);
    if (value[0] !== 1'b1 || value[6:4] !== 3'b010)
      fail($sformatf("skew 4: FRAMELOCK_STATUS 0x%08h after a refused write to panel B", value));
    spi_write(REG_FRAMELOCK, 32'h70);
    spi_read(REG_FRAMELOCK, value);
    if (value[0] !== 1'b1 || value[6:4] !== 3'b000)
      fail($sformatf("FRAMELOCK_STATUS 0x%08h after writing 1 to the CONFIG_REFUSED bits", value));
    spi_write(panel_reg(1, P_KP), 32'h0000_00FF);

    // Panel B held in PANEL_RESET: vsync must keep coming for A and C.
    phase("panel B absent");
    hold_panels(3'b111, 1'b1);
    spi_write(REG_FRAMELOCK, 32'h7);
    spi_read(REG_FRAMELOCK, value);
    if (value[2:0] !== 3'b000 || value[6:4] !== 3'b010)
      fail($sformatf("FRAMELOCK_STATUS 0x%08h after writing 1 to the SKEW_FAULT bits", value));
    spi_expect(panel_reg(1, P_KP), 32'h0, "panel B KP after refused writes");
    source_h = 512;
    for (int p = 0; p < 3; p++) begin
      setup_panel(p, 512, 64, 6, 0, matched_increment(512, 64, -0.002));
      allow_black[p] = 1'b0;
      spi_write(panel_reg(p, P_BLACK), 0);
      lines_black[p] = 0;
    end
    skew = '{0, 0, 0};
    order = '{0, 1, 2};
    frame_shift = '{100, 100, 100};
    slot = 0;
    write_control(1'b0, 3'b010);
    monitor_release(0, 1);
    monitor_release(2, 1);
    frames_before = frames_checked;
    stream_frames(3);
    drain();
    for (int p = 0; p < 3; p += 2)
      if (frames_checked[p] - frames_before[p] < 1)
        fail($sformatf("panel B in reset: panel %s checked %0d frames, vsync stopped", panel_name[p],
                       frames_checked[p] - frames_before[p]));

    // A lost line 0 on VC 2: its frame start comes with line 1.
    phase("line 0 of VC 2 lost");
    release_panels(3'b010, 1);
    frame_shift = '{200, 200, 200};
    slot = 0;
    inject_kind[line_key(2, 201, 0)] = K_VC_FLIP;
    inject_kind[line_key(2, 202, 0)] = K_BAD_CHECK;
    frames_before = frames_checked;
    stream_frames(4);
    drain();
    for (int p = 0; p < 3; p++)
      if (frames_checked[p] - frames_before[p] < 2)
        fail($sformatf("lost line 0: panel %s checked %0d frames", panel_name[p], frames_checked[p] - frames_before[p]));
    check_black_counters();

    // VC 1 sends no lines for one frame. The timeout vsync then finds panel B's frame stale, so B
    // shows it black and keeps its read position at the end of the frame before. Frame bases run
    // on, so B's next line 0 starts exactly at that position and must be accepted and shown.
    phase("VC 1 silent for a frame");
    spi_write(panel_reg(1, P_DROPPED), 0);
    for (int p = 0; p < 3; p++)
      excuse_begin(p);
    start_slot = slot;
    frames_before = frames_checked;
    vc_on[1] = 1'b0;
    stream_frames(1);
    vc_on[1] = 1'b1;
    fork
      stream_frames(1);
      begin
        wait_wire_slot(start_slot + source_v + source_blank);
        for (int p = 0; p < 3; p++)
          excuse_end(p, 0);
      end
    join
    drain();
    expect_counter(panel_reg(1, P_DROPPED), 0, 0, "VC 1 back after a silent frame: panel B LINES_DROPPED");
    for (int p = 0; p < 3; p++)
      if (frames_checked[p] - frames_before[p] < 1)
        fail($sformatf("VC 1 back after a silent frame: panel %s checked no frame", panel_name[p]));
  endtask

  // Stops clk from 10 ns before the CRC entry of each of the next packets is written into the FIFO
  // until 60 ns later. Entry k of a packet is written on the second link_clk rise after it is
  // launched. The stop is kept to three link cycles because the write side sees the read pointer
  // two link_clk edges late, so a longer stop fills the FIFO as the write side counts it.
  task automatic hold_clk_at_packet_ends(int packets);
    int  first;
    real stop_at;
    first = packet_serial;
    for (int k = 0; k < packets; k++) begin
      while (!header_time.exists(first + k))
        @(posedge link_clk);
      stop_at = header_time[first + k] + LINK_PERIOD * real'(source_h / 2 + 3) - 10.0;
      if (stop_at > $realtime)
        #(stop_at - $realtime);
      clk_run = 0;
      #(60.0);
      clk_run = 1;
    end
  endtask

  task automatic test_link_errors();
    int good_before;
    int value;
    int crc_before;
    int maybe;

    bring_up(512, 64, 6, 0, 2);
    spi_write(REG_IRQ_ENABLE, 32'h0000_0008);

    // single-line faults, one per line
    phase("single-line faults");
    inject_kind[line_key(0, 1, 1)] = K_VC_FLIP;
    inject_kind[line_key(1, 1, 2)] = K_CTL_GLITCH;
    inject_kind[line_key(2, 1, 1)] = K_BAD_CRC;
    inject_kind[line_key(0, 2, 2)] = K_OVERLONG;
    inject_kind[line_key(1, 2, 1)] = K_SHORT;
    inject_kind[line_key(2, 2, 3)] = K_PHANTOM;
    inject_kind[line_key(0, 2, 4)] = K_BAD_CHECK;
    inject_kind[line_key(1, 2, 4)] = K_BAD_LENGTH;
    // Frame 3 has tag offset 18 mod 8 = 2, so lines 3 to 5 take slots 5 to 7 while slots 1 to 3
    // hold good lines.
    for (int line = 3; line < 6; line++)
      inject_kind[line_key(1, 3, line)] = K_BAD_CRC;
    stream_frames(4);

    // VC 3 packets in place of blank lines
    for (int k = 0; k < 3; k++)
      push_vc3_packet(source_h);
    stream(2);

    // LINK_RESET in mid-packet
    phase("LINK_RESET mid-packet");
    for (int p = 0; p < 3; p++)
      excuse_begin(p);
    mark_in_flight = 1;
    fork
      stream(3);
      begin
        #(0.3 * slot_ns());
        write_control(1'b1, control[3:1]);
        write_control(1'b0, control[3:1]);
        #(1000.0);
        mark_in_flight = 0;
      end
    join
    // Only the frame in which LINK_RESET falls shows black lines. The next vsync comes with line 0
    // of the next source frame, after this point, so the frame it starts is judged in full.
    for (int p = 0; p < 3; p++)
      excuse_end(p, 0);
    stream_frames(2);

    phase("link_clk stopped mid-packet");
    // link_clk stopped in mid-packet: the rest of that packet is lost and the next one follows
    // with no idle entry between, so the parser sees one packet of more than WPL words.
    for (int p = 0; p < 3; p++)
      excuse_begin(p);
    mark_in_flight = 1;
    fork
      stream(3);
      begin
        #(0.5 * slot_ns());
        @(posedge link_clk);
        link_run = 0;
        #(2000.0);
        void'(flush_current_packet());
        link_run = 1;
        repeat (2 * slot_entries()) @(posedge link_clk);
        mark_in_flight = 0;
      end
    join
    for (int p = 0; p < 3; p++)
      excuse_end(p, 1);
    stream_frames(3);
    drain();

    // clk stopped for 60 ns around the end of a packet, so that the CRC entry and the idle entry
    // behind it wait in the FIFO together and reach the parser in consecutive cycles
    phase("clk held at packet ends");
    read_counter(REG_CRC_ERRORS, crc_before);
    good_before = packets_good;
    fork
      stream_frames(1);
      hold_clk_at_packet_ends(6);
    join
    drain();
    expect_counter(REG_CRC_ERRORS, crc_before, crc_before, "CRC_ERRORS after packets whose ends waited in the FIFO");
    spi_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS after clk was held for 60 ns");
    if (packets_good - good_before < 6)
      fail($sformatf("clk held at packet ends: only %0d packets sent", packets_good - good_before));

    // counters
    maybe = 0;
    foreach (line_status[key])
      if (line_status[key] == ST_MAYBE)
        maybe++;
    read_counter(REG_LINES_ACCEPTED, value);
    if (value > packets_good || value < packets_good - maybe)
      fail($sformatf("LINES_ACCEPTED reads %0d, %0d good packets sent, %0d across a reset", value, packets_good, maybe));
    expect_counter(REG_CRC_ERRORS, 4, 7, "CRC_ERRORS");
    expect_counter(REG_HEADER_ERRORS, header_errors_sent, header_errors_sent, "HEADER_ERRORS");
    expect_counter(REG_FRAMING_ERRORS, 2, 8, "FRAMING_ERRORS");
    expect_counter(REG_VC3_PACKETS, 3, 3, "VC3_PACKETS");
    if (irq !== 1'b1)
      fail("irq low after link errors with IRQ_ENABLE.LINK_ERROR set");
    require_frames(5);

    // HEADER_ERRORS up to 0xFFFF and held there, with the shortest faulty packet: a header with a
    // bad check and one idle entry
    phase("HEADER_ERRORS saturation");
    spi_write(REG_HEADER_ERRORS, 0);
    for (int k = 0; k < 65534; k++)
      push_bad_header();
    wait_link_idle();
    expect_counter(REG_HEADER_ERRORS, 65534, 65534, "HEADER_ERRORS after 65,534 bad headers");
    for (int k = 0; k < 3; k++)
      push_bad_header();
    wait_link_idle();
    expect_counter(REG_HEADER_ERRORS, 65535, 65535, "HEADER_ERRORS after 65,537 bad headers");
  endtask

  task automatic test_resets();
    logic [31:0] value;

    bring_up(512, 64, 6, 0, 2);
    stream_frames(3);

    // LINK_RESET alone, mid-packet; the release is followed at once by traffic
    phase("LINK_RESET alone");
    for (int p = 0; p < 3; p++)
      excuse_begin(p);
    mark_in_flight = 1;
    fork
      stream(3);
      begin
        #(0.4 * slot_ns());
        write_control(1'b1, 3'b000);
        write_control(1'b0, 3'b000);
        #(1000.0);
        mark_in_flight = 0;
      end
    join
    for (int p = 0; p < 3; p++)
      excuse_end(p, 1);
    stream_frames(3);

    // each PANEL_RESET alone, mid-frame
    for (int p = 0; p < 3; p++) begin
      phase($sformatf("PANEL_RESET of panel %s alone", panel_name[p]));
      fork
        stream(4);
        begin
          #(0.6 * slot_ns());
          hold_panels(3'(1 << p));
          #(slot_ns());
          release_panels(3'(1 << p), 2);
        end
      join
      stream_frames(2);
    end
    require_frames(3);

    // rst_n alone in mid-traffic; the first access comes at the minimum gap
    phase("rst_n alone");
    fork
      stream(3);
      begin
        #(0.5 * slot_ns());
        pulse_reset(RESET_MIN);
        #(RESET_MIN);
        spi_read(REG_CONTROL, value);
        if (value !== 32'h0000_000F)
          fail($sformatf("first read after rst_n: CONTROL 0x%08h, expected 0x0000000F", value));
      end
    join
    drain();
    for (int p = 0; p < 3; p++)
      if (panel_de[p] !== 1'b0)
        fail($sformatf("panel %s: DE high after rst_n with PANEL_RESET set", panel_name[p]));

    // back to traffic
    frames_checked = '{0, 0, 0};
    for (int p = 0; p < 3; p++)
      setup_panel(p, 512, 64, 6, 0, matched_increment(512, 64, -0.002));
    frame_shift = '{100, 100, 100};
    slot = 0;
    write_control(1'b0, 3'b000);
    for (int p = 0; p < 3; p++)
      monitor_release(p, 1);
    stream_frames(3);
    drain();
    require_frames(2);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    real offset;
    int serial;

    // random start: clocks and link noise run before the first reset
    #(200.0 + real'($urandom_range(800)));
    pulse_reset(RESET_MIN);
    #(RESET_MIN);
    spi_expect(REG_CONTROL, 32'h0000_000F, "CONTROL after a minimum rst_n");

    // rst_n at its minimum with the clocks stopped
    clk_run = 0;
    link_run = 0;
    #(50.0);
    pulse_reset(RESET_MIN);
    #(20.0);
    clk_run = 1;
    link_run = 1;
    #(RESET_MIN);
    spi_expect(REG_CONTROL, 32'h0000_000F, "CONTROL after rst_n with stopped clocks");

    // rst_n in each clk cycle of a write crossing into the clk domain
    for (int k = 0; k < 12; k++) begin
      offset = real'(k) * clk_period + real'($urandom_range(1000)) / 1000.0 * clk_period;
      fork
        spi_write(REG_CONTROL, 32'h0000_0000);
        begin
          // 48th rising edge of the frame, then k cycles
          #(47.5 * SPI_PERIOD + offset);
          pulse_reset(RESET_MIN);
        end
      join
      #(RESET_MIN);
      spi_read(REG_CONTROL, value);
      if (value !== 32'h0000_000F)
        fail($sformatf("rst_n %0.2f ns after the write's last bit: CONTROL 0x%08h after reset, expected 0x0000000F",
                       offset, value));
    end

    // soft resets at their minimum (two SPI writes) alone and together, in traffic
    bring_up(512, 64, 6, 0, 2);
    stream_frames(2);
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 3; p++)
        excuse_begin(p);
      mark_in_flight = 1;
      fork
        stream(3);
        begin
          #(0.3 * slot_ns());
          case (k)
            0: write_control(1'b1, 3'b000);
            1: write_control(1'b0, 3'b111);
            default: write_control(1'b1, 3'b111);
          endcase
          write_control(1'b0, 3'b000);
          for (int p = 0; p < 3; p++)
            if (k != 0) begin
              count[p] = 0;
              row[p] = -1;
            end
          #(1000.0);
          mark_in_flight = 0;
        end
      join
      for (int p = 0; p < 3; p++)
        excuse_end(p, 1);
      stream_frames(3);
    end
    drain();
    require_frames(3);

    // rst_n with link_clk stopped in mid-packet and clk running. link_clk comes back only after
    // LINK_RESET has been released, so the link side must have been reset with its clock stopped.
    // Three stops a few link cycles apart leave the FIFO pointers in different places.
    phase("rst_n with link_clk stopped");
    for (int trial = 0; trial < 3; trial++) begin
      push_idle(2);
      serial = packet_serial;
      push_packet(0, 300 + trial, 1, source_h, K_GOOD);
      push_idle(1);
      while (current_serial != serial)
        @(posedge link_clk);
      repeat (source_h / 4 + 5 * trial) @(posedge link_clk);
      link_run = 0;
      link_entries.delete();
      link_serials.delete();
      link_heads.delete();
      #(50.0);
      pulse_reset(RESET_MIN);
      #(RESET_MIN);
      write_control(1'b0, 3'b111);
      #(1000.0);
      spi_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS after rst_n with link_clk stopped");

      // the first packets after link_clk is back, at the reset length of 800 pixels
      push_idle(4);
      for (int vc = 0; vc < 3; vc++)
        push_packet(vc, 310 + trial, vc, 800, K_GOOD);
      link_run = 1;
      wait_link_idle();
      expect_counter(REG_LINES_ACCEPTED, 3, 3, "LINES_ACCEPTED after rst_n with link_clk stopped");
      expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after rst_n with link_clk stopped");
      expect_counter(REG_HEADER_ERRORS, 0, 0, "HEADER_ERRORS after rst_n with link_clk stopped");
      expect_counter(REG_FRAMING_ERRORS, 0, 0, "FRAMING_ERRORS after rst_n with link_clk stopped");
      spi_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS after traffic that followed rst_n with link_clk stopped");
    end
  endtask

  // Every panel runs 12% slower than the source, so within a frame the reader falls behind, the fill
  // rises above its reference and the error never goes negative while the loop regulates. With small
  // gains the panel stays slow, so the integrator only grows: INCREMENT never reads below
  // NOMINAL_INC, and once a frame has regulated it stays above it.
  task automatic check_slow_panels();
    logic [31:0] nominal;
    logic [31:0] value;
    logic [31:0] fill;
    logic [15:0] kp;
    logic [15:0] ki;
    int error;
    int band;
    int raised [3];

    phase("panels 12% slow");
    kp = 16'h1000;
    ki = 16'h0100;
    source_h = 512;
    source_v = 12;
    source_blank = 4;
    nominal = matched_increment(512, 64, -0.12);
    pulse_reset(200.0);
    #(RESET_MIN);
    for (int p = 0; p < 3; p++)
      setup_panel(p, 512, 64, 12, 0, nominal, kp, ki, 31'h0200_0000,
                  nominal - (nominal >> 3), nominal + (nominal >> 3));
    for (int p = 0; p < 3; p++)
      monitor_arm(p, 1);
    write_control(1'b0, 3'b000);
    raised = '{0, 0, 0};
    fork
      stream_frames(4);
      for (int k = 0; k < 24; k++) begin
        #(2.0 * slot_ns());
        for (int p = 0; p < 3; p++) begin
          spi_read(panel_reg(p, P_INCREMENT), value);
          spi_read(panel_reg(p, P_FILL), fill);
          error = int'(fill[11:0]) - int'(fill[27:16]);
          band = cfg_h[p];
          if (value < nominal || value > cfg_inc_max[p])
            fail($sformatf("slow panel %s: INCREMENT 0x%08h, expected NOMINAL_INC 0x%08h up to INC_MAX",
                           panel_name[p], value, nominal));
          if (value > nominal)
            raised[p]++;
          else if (raised[p] != 0)
            fail($sformatf("slow panel %s: INCREMENT back at NOMINAL_INC after it had risen", panel_name[p]));
          if (error > band)
            fail($sformatf("slow panel %s: fill %0d against reference %0d, more than two lines above",
                           panel_name[p], fill[11:0], fill[27:16]));
        end
      end
    join
    drain();
    for (int p = 0; p < 3; p++)
      if (raised[p] < 12)
        fail($sformatf("slow panel %s: INCREMENT above NOMINAL_INC at only %0d of 24 reads", panel_name[p], raised[p]));
    $display("slow panels: INCREMENT above NOMINAL_INC at %0d/%0d/%0d of 24 reads", raised[0], raised[1], raised[2]);
    require_frames(3);
  endtask

  // The 5-cycle bound from fill sample to increment cannot be seen from the pins: INCREMENT is read
  // over SPI at a capture cycle known only to a few clk cycles, and the port shows the increment
  // only through the tick spacing. That bound needs an assertion at the fill loop itself. Here the
  // increment is held to INC_MIN..INC_MAX over SPI, and a wrapped increment would show at the ports
  // as a pixel gap far beyond ceil(2^32 / INC_MIN) - 1.
  task automatic test_loop();
    logic [31:0] nominal;

    check_slow_panels();

    // small gains: the loop trims the rate without leaving the matched increment by much
    source_h = 512;
    source_v = 6;
    source_blank = 2;
    nominal = matched_increment(512, 64, -0.002);
    pulse_reset(200.0);
    #(RESET_MIN);
    for (int p = 0; p < 3; p++)
      setup_panel(p, 512, 64, 6, 0, nominal, 16'h0400, 16'h0040, 31'h0200_0000,
                  nominal - (nominal >> 4), nominal + (nominal >> 4));
    for (int p = 0; p < 3; p++)
      monitor_arm(p, 1);
    write_control(1'b0, 3'b000);
    stream_frames(3);
    check_increments();

    // link stopped for a frame, then restored
    phase("link stopped for a frame");
    for (int p = 0; p < 3; p++)
      excuse_begin(p);
    vc_on = '{0, 0, 0};
    fork
      stream_frames(1);
      begin
        #(0.5 * slot_ns());
        check_increments();
        #(1.5 * slot_ns());
        check_increments();
      end
    join
    vc_on = '{1, 1, 1};
    for (int p = 0; p < 3; p++)
      excuse_end(p, 2);
    stream_frames(3);
    check_increments();

    // panel A released into a full bank
    phase("panel A released into a full bank");
    hold_panels(3'b001);
    stream_frames(1);
    release_panels(3'b001, 2);
    stream_frames(4);
    check_increments();

    phase("panel C at the clamps");
    // panel C with gains that would carry the sum out of 32 bits: the clamps must hold it
    hold_panels(3'b100);
    setup_panel(2, 512, 64, 6, 0, 32'hF000_0000, 16'hFFFF, 16'hFFFF, 31'h7FFF_FFFF,
                32'h4000_0000, 32'hFFFF_FFFF);
    release_panels(3'b100, 1000);
    for (int k = 0; k < 6; k++) begin
      stream(2);
      check_increments();
    end
    drain();
    for (int p = 0; p < 2; p++)
      if (frames_checked[p] < 4)
        fail($sformatf("panel %s: only %0d frames checked", panel_name[p], frames_checked[p]));
  endtask

  task automatic test_spi();
    logic [47:0] rx;
    logic [31:0] value;

    // first access after rst_n at the minimum gap: a write, then a read
    pulse_reset(200.0);
    #(RESET_MIN);
    spi_write(REG_IRQ_ENABLE, 32'h0000_002A);
    spi_expect(REG_IRQ_ENABLE, 32'h0000_002A, "IRQ_ENABLE written as the first access after rst_n");
    pulse_reset(RESET_MIN);
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID read as the first access after rst_n");
    spi_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");

    // reset values
    spi_expect(REG_CONTROL, 32'h0000_000F, "CONTROL reset value");
    spi_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS reset value");
    spi_expect(REG_FRAMELOCK, 32'h0, "FRAMELOCK_STATUS reset value");
    spi_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
    spi_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS reset value");
    spi_expect(7'h0E, 32'h0, "unlisted address 0x0E");
    spi_expect(7'h7F, 32'h0, "unlisted address 0x7F");
    spi_expect(panel_reg(1, P_H_ACTIVE), 32'd800, "panel B H_ACTIVE reset value");
    spi_expect(panel_reg(1, P_H_BLANK), 32'd160, "panel B H_BLANK reset value");
    spi_expect(panel_reg(1, P_V_ACTIVE), 32'd480, "panel B V_ACTIVE reset value");
    spi_expect(panel_reg(1, P_V_BLANK), 32'd20, "panel B V_BLANK reset value");
    spi_expect(panel_reg(1, P_NOMINAL_INC), 32'h8000_0000, "panel B NOMINAL_INC reset value");
    spi_expect(panel_reg(1, P_I_LIMIT), 32'h0100_0000, "panel B I_LIMIT reset value");
    spi_expect(panel_reg(1, P_INC_MIN), 32'h4000_0000, "panel B INC_MIN reset value");
    spi_expect(panel_reg(1, P_INC_MAX), 32'hFFFF_FFFF, "panel B INC_MAX reset value");
    spi_expect(panel_reg(1, P_INCREMENT), 32'h8000_0000, "panel B INCREMENT after reset");

    // register widths
    for (int p = 0; p < 3; p++) begin
      spi_write(panel_reg(p, P_H_ACTIVE), 32'hFFFF_FFFF);
      spi_expect(panel_reg(p, P_H_ACTIVE), 32'h0000_07FF, "H_ACTIVE width");
      spi_write(panel_reg(p, P_V_BLANK), 32'hFFFF_FFFF);
      spi_expect(panel_reg(p, P_V_BLANK), 32'h0000_0FFF, "V_BLANK width");
      spi_write(panel_reg(p, P_KI), 32'hFFFF_FFFF);
      spi_expect(panel_reg(p, P_KI), 32'h0000_FFFF, "KI width");
      spi_write(panel_reg(p, P_I_LIMIT), 32'hFFFF_FFFF);
      spi_expect(panel_reg(p, P_I_LIMIT), 32'h7FFF_FFFF, "I_LIMIT width");
      spi_write(panel_reg(p, P_INC_MIN), 32'h1234_5678 + p);
      spi_expect(panel_reg(p, P_INC_MIN), 32'h1234_5678 + p, "INC_MIN");
    end
    spi_write(REG_ID, 32'h0);
    spi_expect(REG_ID, DESIGN_ID, "ID after a write");

    // frames aborted in every bit position do nothing, and the next frame works
    spi_write(REG_IRQ_ENABLE, 32'h0000_0015);
    for (int bits = 1; bits < 48; bits++) begin
      spi_frame({1'b0, REG_IRQ_ENABLE, 8'h00, 32'h0000_002A}, bits, rx);
      spi_read(REG_IRQ_ENABLE, value);
      if (value !== 32'h0000_0015)
        fail($sformatf("write aborted after %0d bits: IRQ_ENABLE reads 0x%08h, expected 0x00000015", bits, value));
    end
    for (int bits = 8; bits < 48; bits += 13) begin
      spi_frame({1'b1, REG_ID, 8'h00, 32'h0}, bits, rx);
      spi_expect(REG_ID, DESIGN_ID, "ID after an aborted read");
    end

    // bits after the 48th are ignored
    spi_frame({1'b0, REG_IRQ_ENABLE, 8'h00, 32'h0000_0033}, 53, rx);
    spi_expect(REG_IRQ_ENABLE, 32'h0000_0033, "IRQ_ENABLE after a 53-bit write frame");

    // W1C: IRQ_STATUS clears by bit
    spi_write(REG_MBIST_CTRL, 32'h1);
    spi_read(REG_IRQ_STATUS, value);
    if (value[5] !== 1'b0)
      fail($sformatf("MBIST start with every soft reset at its reset value refused: IRQ_STATUS 0x%08h", value));
    #(60000.0);
    spi_read(REG_IRQ_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%08h: MBIST_DONE not set after a run", value));
    if (irq !== 1'b0)
      fail("irq high with MBIST_DONE not enabled");
    spi_write(REG_IRQ_ENABLE, 32'h0000_0004);
    if (irq !== 1'b1)
      fail("irq low with MBIST_DONE set and enabled");
    spi_write(REG_IRQ_STATUS, 32'h0000_0004);
    spi_read(REG_IRQ_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("IRQ_STATUS 0x%08h after writing 1 to MBIST_DONE", value));
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // test mode, entered and left only while rst_n is low: every panel pad is an output pad and
    // keeps driving, low while the panels are in PANEL_RESET; scan enable and scan data come in on
    // link_ctl and link_data instead
    pulse_reset(RESET_MIN, 1);
    #(RESET_MIN);
    if ({pa_de, pa_data, pb_de, pb_data, pc_de, pc_data} !== '0)
      fail($sformatf("test mode: panel pads read %b/%04h %b/%04h %b/%04h, expected driven low",
                     pa_de, pa_data, pb_de, pb_data, pc_de, pc_data));
    pulse_reset(RESET_MIN, 0);
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID after test mode and rst_n");
  endtask

  // PANEL CLOCK PHASE
  // pa_clk is the inverse of the divider taken on the falling clk edge, so at a rising clk edge it
  // is high exactly when the panel clocks rise at that edge.
  task automatic wait_clk_edge(bit rising);
    do
      @(posedge clk);
    while (pa_clk !== rising);
  endtask

  // Waits so that an action which takes lead_ns from now lands 2 ns after a clk edge at which the
  // panel clocks rise (rising = 1) or fall; target is the landing time.
  task automatic align_to_panel_clock(bit rising, real lead_ns, output real target);
    real edge_time;
    int  pairs;
    wait_clk_edge(rising);
    edge_time = $realtime;
    pairs = int'($ceil((lead_ns - 2.0) / (2.0 * clk_period)));
    if (pairs < 0)
      pairs = 0;
    target = edge_time + 2.0 + 2.0 * clk_period * real'(pairs);
    #(target - lead_ns - $realtime);
  endtask

  // Releases all panels with the CONTROL write landing near a rising or a falling panel clock edge,
  // sends line 0 on every VC and waits for line 0 on all three ports.
  task automatic release_for_line_zero(bit rising, int frame, string what);
    real target;
    real deadline;
    int  starts [3];
    starts = frame_starts;
    align_to_panel_clock(rising, 47.5 * SPI_PERIOD, target);
    write_control(1'b0, 3'b000);
    for (int p = 0; p < 3; p++)
      monitor_release(p, 1000);
    push_idle(2);
    for (int vc = 0; vc < 3; vc++)
      push_packet(vc, frame, 0, cfg_h[vc], K_GOOD);
    deadline = $realtime + 100000.0;
    do
      #(100.0);
    while ((frame_starts[0] == starts[0] || frame_starts[1] == starts[1] || frame_starts[2] == starts[2])
           && $realtime < deadline);
    if (frame_starts[0] == starts[0] || frame_starts[1] == starts[1] || frame_starts[2] == starts[2]) begin
      fail($sformatf("%s: line 0 not shown on all three ports", what));
      return;
    end
    // the same cycle on all three ports
    if (frame_first[1][starts[1]] != frame_first[0][starts[0]] || frame_first[2][starts[2]] != frame_first[0][starts[0]])
      fail($sformatf("%s: first pixel of line 0 at %0.3f, %0.3f and %0.3f ns on panels A, B and C", what,
                     frame_first[0][starts[0]], frame_first[1][starts[1]], frame_first[2][starts[2]]));
  endtask

  task automatic test_clocks();
    string edge_name [2] = '{"falling", "rising"};
    real target;
    int  frame;

    pulse_reset(200.0);
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID after reset");
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1000);
      held[p] = 1'b1;
    end

    // The panel clocks must come out of every rst_n in phase, whatever state the reset found. The
    // three resets start 2 ns after a rising panel clock edge and the second is one clk period
    // longer, so a divider flop that missed its reset would leave the first and the third in
    // opposite states. After those two the panels are released once near each panel clock phase,
    // and line 0 must start in the same clk cycle on all three ports.
    frame = 700;
    for (int r = 0; r < 3; r++) begin
      phase($sformatf("rst_n of %0.2f ns", RESET_MIN + ((r == 1) ? clk_period : 0.0)));
      align_to_panel_clock(1'b1, 0.0, target);
      pulse_reset(RESET_MIN + ((r == 1) ? clk_period : 0.0));
      #(RESET_MIN);
      if (r == 1)
        continue;
      for (int q = 0; q < 2; q++) begin
        release_for_line_zero(q[0], frame, $sformatf("after rst_n %0d, release on a %s panel clock edge", r,
                                                    edge_name[q]));
        frame++;
        hold_panels(3'b111);
      end
    end
  endtask

  real irq_rise = 0.0;
  always @(posedge irq)
    irq_rise = $realtime;

  localparam real MBIST_ALLOWANCE = 16.0;   // start write crossing and the march pipeline, clk cycles

  task automatic test_mbist();
    logic [31:0] value;
    int polls;
    real start_edge;
    real cycles;

    bring_up(512, 64, 6, 0, 2);
    stream_frames(2);

    // START in mid-traffic is refused and nothing is disturbed
    phase("MBIST start in traffic");
    fork
      stream_frames(2);
      begin
        #(slot_ns());
        spi_write(REG_MBIST_CTRL, 32'h1);
        spi_read(REG_MBIST_STATUS, value);
        if (value[2:0] !== 3'b100)
          fail($sformatf("MBIST start in traffic: MBIST_STATUS 0x%08h, expected REFUSED only", value));
        spi_read(REG_IRQ_STATUS, value);
        if (value[5] !== 1'b1)
          fail($sformatf("MBIST start in traffic: IRQ_STATUS 0x%08h, MBIST_REFUSED not set", value));
      end
    join
    drain();
    require_frames(2);

    // proper start with every soft reset set; a release during the run is deferred
    phase("MBIST run");
    hold_panels(3'b111, 1'b1);
    spi_write(REG_IRQ_STATUS, 32'h0000_003F);
    spi_write(REG_IRQ_ENABLE, 32'h0000_0004);
    irq_rise = 0.0;
    start_edge = $realtime + 47.5 * SPI_PERIOD;
    spi_write(REG_MBIST_CTRL, 32'h1);
    spi_read(REG_MBIST_STATUS, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b0)
      fail($sformatf("MBIST start: MBIST_STATUS 0x%08h, expected BUSY and REFUSED clear", value));
    write_control(1'b0, 3'b000);
    polls = 0;
    do begin
      #(5000.0);
      spi_read(REG_MBIST_STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 30);
    if (value[1] !== 1'b1)
      fail($sformatf("MBIST not done after %0d polls: MBIST_STATUS 0x%08h", polls, value));
    if (value[27:16] !== 12'h000)
      fail($sformatf("MBIST FAIL bits 0x%03h", value[27:16]));
    if (value[15:4] !== 12'hFFF)
      fail($sformatf("MBIST per-macro DONE bits 0x%03h", value[15:4]));
    if (value[0] !== 1'b0)
      fail("MBIST BUSY still set with DONE");

    // The run is 5,120 operations, each one clk cycle, from a start that lands within 10 cycles of
    // the write's last rising edge. MBIST_DONE reaches irq through the status register.
    cycles = (irq_rise - start_edge) / clk_period;
    $display("MBIST: irq %0.1f clk cycles after the START write's last rising edge", cycles);
    if (irq_rise == 0.0)
      fail("MBIST: irq never rose with IRQ_ENABLE.MBIST_DONE set");
    else if (cycles < 5120.0 || cycles > 5120.0 + MBIST_ALLOWANCE)
      fail($sformatf("MBIST: done %0.1f clk cycles after START, expected 5,120 to %0.0f", cycles,
                     5120.0 + MBIST_ALLOWANCE));
    spi_write(REG_IRQ_ENABLE, 32'h0);

    // the first line after MBIST
    for (int p = 0; p < 3; p++)
      monitor_release(p, 0);
    frame_shift = '{100, 100, 100};
    slot = 0;
    stream_frames(3);
    drain();
    require_frames(3);
  endtask

  task automatic test_second_review();
    logic [31:0] nominal;

    // 800-pixel lines, 5 lines a frame: frame bases 0, 2000, 4000, 1904 ... so lines straddle the
    // ring's end at frame boundaries. Panel B runs at its INC_MIN, so its longest pixel gap is the
    // limit itself; panel A runs near one pixel per panel clock.
    source_h = 800;
    source_v = 5;
    source_blank = 2;
    link_delay = 1.0;
    pulse_reset(200.0);
    #(RESET_MIN);
    nominal = matched_increment(800, 160, -0.002);
    setup_panel(0, 800, 4, 5, 0, matched_increment(800, 4, -0.002) | 32'h0);
    setup_panel(1, 800, 160, 5, 0, nominal, 0, 0, 31'h0100_0000, nominal, 32'hFFFF_FFFF);
    setup_panel(2, 800, 160, 5, 1, nominal);
    for (int p = 0; p < 3; p++)
      monitor_arm(p, 1);
    write_control(1'b0, 3'b000);
    stream_frames(3);

    // latest data launch allowed
    wait_link_idle();
    link_delay = 4.0;
    stream_frames(3);
    require_frames(3);

    // panel B absent: vsync goes on for A and C
    hold_panels(3'b010);
    stream_frames(2);
    drain();
    check_black_counters();
  endtask

  // REFUSED SETTINGS
  function automatic logic [31:0] setting_mask(int k);
    case (k)
      P_H_ACTIVE:                        return 32'h0000_07FF;
      P_H_BLANK, P_V_ACTIVE, P_V_BLANK:  return 32'h0000_0FFF;
      P_KP, P_KI:                        return 32'h0000_FFFF;
      P_I_LIMIT:                         return 32'h7FFF_FFFF;
      default:                           return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Settings register k of panel p as the bench has programmed it.
  function automatic logic [31:0] setting_of(int p, int k);
    case (k)
      P_H_ACTIVE:    return 32'(cfg_h[p]);
      P_H_BLANK:     return 32'(cfg_hb[p]);
      P_V_ACTIVE:    return 32'(cfg_v[p]);
      P_V_BLANK:     return 32'(cfg_vb[p]);
      P_NOMINAL_INC: return cfg_nominal[p];
      P_KP:          return {16'h0, cfg_kp[p]};
      P_KI:          return {16'h0, cfg_ki[p]};
      P_I_LIMIT:     return {1'b0, cfg_i_limit[p]};
      P_INC_MIN:     return cfg_inc_min[p];
      default:       return cfg_inc_max[p];
    endcase
  endfunction

  // A value that, once taken, changes what the port shows: line length, frame, rate or a clamp
  // across the nominal increment.
  function automatic logic [31:0] disturbing_setting(int p, int k);
    case (k)
      P_H_ACTIVE:    return (cfg_h[p] == 1024) ? 32'd512 : 32'd1024;
      P_H_BLANK:     return 32'(cfg_hb[p] + 100 + p);
      P_V_ACTIVE:    return 32'(cfg_v[p] + 7 + p);
      P_V_BLANK:     return 32'(cfg_vb[p] + 300 + p);
      P_NOMINAL_INC: return cfg_nominal[p] ^ 32'h1000_0000;
      P_KP:          return {16'h0, ~cfg_kp[p]};
      P_KI:          return {16'h0, ~cfg_ki[p]};
      P_I_LIMIT:     return {1'b0, ~cfg_i_limit[p]};
      P_INC_MIN:     return 32'hF000_0000 + 32'(p);
      default:       return 32'h2000_0000 + 32'(p);
    endcase
  endfunction

  task automatic expect_refused(logic [2:0] flags, string what, int last_set = -1);
    logic [31:0] value;
    spi_read(REG_FRAMELOCK, value);
    if (value[6:4] !== flags)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, CONFIG_REFUSED expected %03b", what, value, flags));
    if (value[2:0] !== 3'b000)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT set with no skew", what, value));
    if (value[31:19] !== '0 || value[15:7] !== '0 || value[3] !== 1'b0)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, bits set outside its fields", what, value));
    if (last_set >= 0 && value[18:16] !== 3'(last_set))
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, LAST_SET expected %03b", what, value, 3'(last_set)));
  endtask

  // Every settings register of every running panel, one panel after the other, so each write must
  // add exactly its own panel's flag.
  task automatic refuse_every_setting();
    for (int k = 0; k < 10; k++) begin
      for (int p = 0; p < 3; p++) begin
        spi_write(panel_reg(p, k), disturbing_setting(p, k));
        expect_refused(3'((1 << (p + 1)) - 1),
                       $sformatf("panel %s register %0d written while the panel runs", panel_name[p], k));
      end
      for (int p = 0; p < 3; p++)
        spi_expect(panel_reg(p, k), setting_of(p, k),
                   $sformatf("panel %s register %0d after a refused write", panel_name[p], k));
      spi_write(REG_FRAMELOCK, 32'h0000_0070);
    end
  endtask

  bit events_done = 0;
  bit host_done   = 0;

  task automatic test_refused();
    logic [31:0] nominal;
    logic [31:0] value;
    logic [31:0] wrong;
    int          k;
    int          count;
    int          polls;

    source_h = 512;
    source_v = 6;
    source_blank = 2;
    nominal = matched_increment(512, 64, -0.002);
    pulse_reset(200.0);
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID after reset");
    expect_refused(3'b000, "after reset", 0);
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1);
      held[p] = 1'b1;
    end

    // every settings register taken under PANEL_RESET, KP and KI back to 0 for the tick tracker
    phase("settings written under PANEL_RESET");
    for (int p = 0; p < 3; p++)
      setup_panel(p, 512, 64, 6, 0, nominal, 16'h1234 + 16'(p), 16'h4321 + 16'(p), 31'h0123_4567 + 31'(p),
                  nominal - (nominal >> 4), nominal + (nominal >> 4));
    for (int p = 0; p < 3; p++)
      for (int j = 0; j < 10; j++)
        spi_expect(panel_reg(p, j), setting_of(p, j),
                   $sformatf("panel %s register %0d written under PANEL_RESET", panel_name[p], j));
    for (int p = 0; p < 3; p++)
      setup_panel(p, 512, 64, 6, 0, nominal, 0, 0, cfg_i_limit[p], cfg_inc_min[p], cfg_inc_max[p]);
    expect_refused(3'b000, "settings written under PANEL_RESET");

    // The settings write follows the CONTROL write at the shortest spi_cs_n gap, so it is the first
    // write that the register file takes after the change.
    spi_write(REG_IRQ_ENABLE, 32'h0000_003F);
    for (int p = 0; p < 3; p++) begin
      k = (p == 0) ? P_H_ACTIVE : (p == 1) ? P_NOMINAL_INC : P_INC_MAX;
      phase($sformatf("first write to panel %s after PANEL_RESET changes", panel_name[p]));
      spi_gap = RESET_MIN;
      write_control(1'b1, control[3:1] & ~3'(1 << p));
      spi_write(panel_reg(p, k), disturbing_setting(p, k));
      spi_gap = 200.0;
      spi_expect(panel_reg(p, k), setting_of(p, k),
                 $sformatf("panel %s register %0d written first after PANEL_RESET cleared", panel_name[p], k));
      expect_refused(3'(1 << p), $sformatf("panel %s written first after PANEL_RESET cleared", panel_name[p]));
      spi_write(REG_FRAMELOCK, 32'(1 << (REFUSED_LOW + p)));

      spi_gap = RESET_MIN;
      write_control(1'b1, control[3:1] | 3'(1 << p));
      wrong = disturbing_setting(p, k);
      spi_write(panel_reg(p, k), wrong);
      spi_gap = 200.0;
      spi_expect(panel_reg(p, k), wrong & setting_mask(k),
                 $sformatf("panel %s register %0d written first after PANEL_RESET set", panel_name[p], k));
      expect_refused(3'b000, $sformatf("panel %s written first after PANEL_RESET set", panel_name[p]));
      spi_write(panel_reg(p, k), setting_of(p, k));
    end
    spi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after refused writes");
    if (irq !== 1'b0)
      fail("irq high after refused writes");
    spi_write(REG_IRQ_ENABLE, 32'h0);

    // Every counter gets something to clear. The first frame goes without its blank lines and the
    // next one comes half a packet late, so its vsync lands in line V_ACTIVE-1 (FRAME_RESTARTS). That
    // frame is the one that the monitors excuse after a release. Short lines on every VC give
    // LINES_BLACK and UNDERRUNS, and late copies of each VC's last line give LINES_DROPPED.
    phase("settings written while the panels run");
    for (int vc = 0; vc < 3; vc++)
      inject_kind[line_key(vc, 1, 2)] = K_SHORT;
    write_control(1'b0, 3'b000);
    for (int p = 0; p < 3; p++)
      monitor_release(p, 1);
    fork
      begin
        stream(source_v);
        slot += source_blank;
        push_idle(slot_entries() / 2);
        stream_frames(2);
        for (int vc = 0; vc < 3; vc++)
          push_packet(vc, 2, source_v - 1, source_h, K_GOOD);
        wait_queue_below(0);
        events_done = 1;
        while (!host_done)
          stream(1);
      end
      begin
        refuse_every_setting();
        for (int p = 0; p < 3; p++)
          spi_expect(panel_reg(p, P_INCREMENT), cfg_nominal[p],
                     $sformatf("panel %s INCREMENT after refused writes", panel_name[p]));
        wait (events_done);

        phase("counters of running panels");
        for (int p = 0; p < 3; p++)
          for (int j = P_DROPPED; j <= P_RESTARTS; j++) begin
            read_counter(panel_reg(p, j), count);
            if (count == 0)
              fail($sformatf("panel %s counter %0d reads 0 before its clear", panel_name[p], j));
          end
        for (int p = 0; p < 3; p++)
          for (int j = P_DROPPED; j <= P_RESTARTS; j++)
            spi_write(panel_reg(p, j), 32'hFFFF_FFFF);
        for (int p = 0; p < 3; p++)
          for (int j = P_DROPPED; j <= P_RESTARTS; j++)
            expect_counter(panel_reg(p, j), 0, 0, $sformatf("panel %s counter %0d written while the panel runs",
                                                            panel_name[p], j));
        for (int p = 0; p < 3; p++) begin
          spi_write(panel_reg(p, P_INCREMENT), ~cfg_nominal[p]);
          spi_write(panel_reg(p, P_FILL), 32'hFFFF_FFFF);
        end
        for (int p = 0; p < 3; p++)
          spi_expect(panel_reg(p, P_INCREMENT), cfg_nominal[p],
                     $sformatf("panel %s INCREMENT after a write to it", panel_name[p]));
        expect_refused(3'b000, "counters, INCREMENT and FILL written while the panels run", 3'b111);

        // W1C by bit. SPI writes reach the register file one at a time, so a clear and a refused
        // write never meet in one clk cycle. The nearest case is two writes at the shortest gap.
        phase("CONFIG_REFUSED cleared by bit");
        for (int p = 0; p < 3; p++)
          spi_write(panel_reg(p, P_KP), 32'h0000_FFFF);
        expect_refused(3'b111, "one refused write per panel", 3'b111);
        spi_write(REG_FRAMELOCK, 32'h0);
        expect_refused(3'b111, "FRAMELOCK_STATUS written with 0", 3'b111);
        spi_write(REG_FRAMELOCK, 32'hFFFF_FF8F);
        expect_refused(3'b111, "FRAMELOCK_STATUS written with ones outside CONFIG_REFUSED", 3'b111);
        for (int p = 0; p < 3; p++) begin
          spi_write(REG_FRAMELOCK, 32'(1 << (REFUSED_LOW + p)));
          expect_refused(3'b111 & ~3'(1 << p), $sformatf("CONFIG_REFUSED of panel %s cleared alone", panel_name[p]));
          spi_write(panel_reg(p, P_KI), 32'h0000_FFFF);
        end
        spi_gap = RESET_MIN;
        spi_write(REG_FRAMELOCK, 32'h0000_0010);
        spi_write(panel_reg(0, P_KP), 32'h0000_FFFF);
        spi_gap = 200.0;
        expect_refused(3'b111, "refused write right after a clear", 3'b111);
        spi_gap = RESET_MIN;
        spi_write(panel_reg(1, P_KP), 32'h0000_FFFF);
        spi_write(REG_FRAMELOCK, 32'h0000_0020);
        spi_gap = 200.0;
        expect_refused(3'b101, "clear right after a refused write");
        spi_write(panel_reg(1, P_KP), 32'h0000_FFFF);
        expect_refused(3'b111, "refused write to panel B", 3'b111);
        require_frames(3);

        // rst_n in mid-traffic with every flag set; the first access comes at the minimum gap
        phase("rst_n with CONFIG_REFUSED set");
        pulse_reset(RESET_MIN);
        #(RESET_MIN);
        expect_refused(3'b000, "first read after rst_n in traffic", 0);
        spi_expect(REG_CONTROL, 32'h0000_000F, "CONTROL after rst_n in traffic");
        host_done = 1;
      end
    join
    drain();

    // MBIST holds every panel in reset but leaves CONTROL as written, and CONTROL decides.
    phase("settings written while MBIST runs");
    spi_write(REG_MBIST_CTRL, 32'h1);
    write_control(1'b1, 3'b101);
    for (int p = 0; p < 3; p++)
      spi_write(panel_reg(p, P_H_BLANK), 32'(100 + p));
    spi_read(REG_MBIST_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS 0x%08h: MBIST no longer busy after the settings writes", value));
    spi_expect(REG_CONTROL, 32'h0000_000B, "CONTROL while MBIST runs");
    polls = 0;
    do begin
      #(5000.0);
      spi_read(REG_MBIST_STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 30);
    if (value[1] !== 1'b1 || value[27:16] !== 12'h000)
      fail($sformatf("MBIST_STATUS 0x%08h after %0d polls", value, polls));
    spi_expect(panel_reg(0, P_H_BLANK), 32'd100, "panel A H_BLANK written under PANEL_RESET while MBIST runs");
    spi_expect(panel_reg(1, P_H_BLANK), 32'd160, "panel B H_BLANK written with PANEL_RESET clear while MBIST runs");
    spi_expect(panel_reg(2, P_H_BLANK), 32'd102, "panel C H_BLANK written under PANEL_RESET while MBIST runs");
    expect_refused(3'b010, "settings written while MBIST runs");
  endtask

  // LINK_RESET AND THE LATCHED FRAME
  // With NOMINAL_INC 0x80000000 a tick comes every second panel clock, so every four clk cycles.
  function automatic real half_rate_line_ns(int h, int hb);
    return real'(h + hb) * 4.0 * clk_period;
  endfunction

  // Case a. Five source frames of two lines bring both writers to frame_id 0, tag offset 0 and base
  // 3,200, which the fifth vsync latches. LINK_RESET late in the leading blank line after it restarts
  // the writers at frame_id 0 and base 0, so panel A's line 0 commits just after output line 0 has
  // begun and its line 1 long before output line 1. Every pixel up to the next vsync must be black.
  task automatic reader_latched_frame();
    real line_ns;
    real start;
    real vsync_near;
    int  serial;

    phase("link_reset_reader a: the latched frame after LINK_RESET");
    source_h = 800;
    pulse_reset(200.0);
    #(RESET_MIN);
    for (int p = 0; p < 3; p++)
      setup_panel(p, 800, 800, 2, 0, 32'h8000_0000);
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1);
      held[p] = 1'b1;
    end

    // Panel C stays in PANEL_RESET, so that B's line 0 completes every round.
    write_control(1'b0, 3'b100);
    monitor_release(0, 1);
    monitor_release(1, 1);

    // frames 0 to 3 and line 0 of frame 4, B 9 us behind A
    line_ns = 1.003 * half_rate_line_ns(800, 800);
    start = $realtime + 2000.0;
    for (int f = 0; f < 5; f++)
      for (int n = 0; n < 2 && !(f == 4 && n == 1); n++)
        for (int vc = 0; vc < 2; vc++)
          send_line_at(start + real'(5 * f + n) * line_ns + 9000.0 * real'(vc), vc, 400 + f, n, serial);
    wait_header(serial);
    vsync_near = header_time[serial];

    // The release lands about 50 us after the vsync, 4 us before output line 0.
    wait_until(vsync_near + 40000.0);
    for (int p = 0; p < 2; p++) begin
      excuse_begin(p);
      window_begin(p, 1);
    end
    write_control(1'b1, 3'b100);
    write_control(1'b0, 3'b100);
    push_idle(4);
    serial = packet_serial;
    push_packet(0, 405, 0, 800, K_GOOD);
    push_packet(0, 405, 1, 800, K_GOOD);
    wait_header(serial);
    send_line_at(header_time[serial] + 1.5 * line_ns, 1, 405, 0, serial);
    push_packet(1, 405, 1, 800, K_GOOD);
    wait_header(serial);

    // Only the lines up to the next vsync are judged here. B's line 0 comes too late for the frame
    // after it, and a fresh frame after LINK_RESET is the subject of case b.
    #(1000.0);
    for (int p = 0; p < 2; p++)
      excuse_end(p, 1);
    wait_until(header_time[serial] + 3.2 * line_ns);

    for (int p = 0; p < 2; p++) begin
      $display("link_reset_reader a: panel %s showed %0d pixels between LINK_RESET and the next vsync, %0d not black",
               panel_name[p], window_pixels[p], window_lit[p]);
      if (window_open[p])
        fail($sformatf("link_reset_reader a: panel %s began no frame after the vsync that follows LINK_RESET",
                       panel_name[p]));
      else if (window_pixels[p] == 0)
        fail($sformatf("link_reset_reader a: panel %s showed no pixel between LINK_RESET and the next vsync",
                       panel_name[p]));
      if (window_lit[p] != 0)
        fail($sformatf("link_reset_reader a: panel %s showed %0d pixels that are not black among %0d between LINK_RESET and the next vsync, expected 0",
                       panel_name[p], window_lit[p], window_pixels[p]));
    end
  endtask

  // Cases b and c. Panel B alone, with 512-pixel lines and 12 lines a frame. Lines 9 to 11 make the
  // writer's frame 0, so the next whole frame is frame_id 1 at base 3,072, and its line 0 fires the
  // first vsync. LINK_RESET in the leading blank line after it restarts the writer at frame_id 0 with
  // the rest of that frame, and the next source frame becomes frame_id 1 again. The task returns
  // after that frame's last line, with the time of the first vsync. Line 0 of the next source frame,
  // which fires the second vsync, is due 13 line times after it.
  function automatic real prelude_line_ns();
    return 1.005 * half_rate_line_ns(512, 20);
  endfunction

  task automatic reader_prelude(input int frame, output real first_vsync);
    real line_ns;
    real start;
    int  serial;

    source_h = 512;
    wait_link_idle();
    pulse_reset(200.0);
    #(RESET_MIN);
    setup_panel(1, 512, 20, 12, 0, 32'h8000_0000);
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1);
      held[p] = 1'b1;
    end
    write_control(1'b0, 3'b101);
    monitor_release(1, 1);

    line_ns = prelude_line_ns();
    start = $realtime + 2000.0;
    for (int n = 9; n < 12; n++)
      send_line_at(start + real'(n - 9) * line_ns, 1, frame, n, serial);
    send_line_at(start + 3.0 * line_ns, 1, frame + 1, 0, serial);
    wait_header(serial);
    first_vsync = header_time[serial];

    // LINK_RESET once line 0 is in, released before line 1
    wait_until(first_vsync + 6000.0);
    write_control(1'b1, 3'b101);
    write_control(1'b0, 3'b101);
    for (int n = 1; n < 12; n++)
      send_line_at(first_vsync + real'(n) * line_ns, 1, frame + 1, n, serial);
  endtask

  task automatic reader_second_vsync(input int frame, input real first_vsync, output real second_vsync);
    int serial;
    send_line_at(first_vsync + 13.0 * prelude_line_ns(), 1, frame, 0, serial);
    wait_header(serial);
    second_vsync = header_time[serial];
  endtask

  // Case b. The writer started the frame after the second vsync after LINK_RESET, so every line of it
  // must be shown.
  task automatic reader_fresh_frame();
    real first_vsync;
    real second_vsync;
    real line_ns;
    int  serial;
    int  dropped_before;
    int  dropped_after;
    int  black_before;
    int  black_after;
    int  shown_before;
    int  checked_before;

    phase("link_reset_reader b: the frame after the second vsync");
    reader_prelude(600, first_vsync);
    read_counter(panel_reg(1, P_DROPPED), dropped_before);
    reader_second_vsync(602, first_vsync, second_vsync);
    read_counter(panel_reg(1, P_DROPPED), dropped_after);
    read_counter(panel_reg(1, P_BLACK), black_before);
    shown_before = lines_shown[1];
    checked_before = frames_checked[1];

    line_ns = prelude_line_ns();
    for (int n = 1; n < 12; n++)
      send_line_at(second_vsync + real'(n) * line_ns, 1, 602, n, serial);
    wait_until(second_vsync + 14.0 * line_ns);

    read_counter(panel_reg(1, P_BLACK), black_after);
    $display("link_reset_reader b: panel B showed %0d of 12 lines, LINES_BLACK %0d before the frame and %0d after",
             lines_shown[1] - shown_before, black_before, black_after);
    if (dropped_after != dropped_before)
      fail($sformatf("link_reset_reader b: LINES_DROPPED of panel B rose by %0d at line 0 of the frame that fires the second vsync, expected 0",
                     dropped_after - dropped_before));
    if (black_after != black_before)
      fail($sformatf("link_reset_reader b: LINES_BLACK of panel B rose by %0d over the frame after the second vsync, expected 0",
                     black_after - black_before));
    if (lines_shown[1] - shown_before != 12)
      fail($sformatf("link_reset_reader b: panel B showed %0d of the 12 lines of the frame after the second vsync, expected 12",
                     lines_shown[1] - shown_before));
    if (frames_checked[1] - checked_before != 1)
      fail($sformatf("link_reset_reader b: %0d frames of panel B judged after the second vsync, expected 1",
                     frames_checked[1] - checked_before));
  endtask

  // Case c. A second LINK_RESET in output line 5 of that frame, with the rest of the source frame not
  // sent. r must end the frame at 2,048, stale frame or not. Each later LINK_RESET restarts the writer,
  // which places a lone line n at 256 n, so the space check drops lines 1 to 7 and accepts 8 to 11.
  task automatic reader_position_probe();
    real   first_vsync;
    real   second_vsync;
    real   line_ns;
    int    serial;
    int    dropped_before;
    int    dropped_after;
    string seen;
    string expected;

    phase("link_reset_reader c: the read position after LINK_RESET");
    reader_prelude(700, first_vsync);
    reader_second_vsync(702, first_vsync, second_vsync);
    line_ns = prelude_line_ns();
    for (int n = 1; n < 6; n++)
      send_line_at(second_vsync + real'(n) * line_ns, 1, 702, n, serial);

    // output line 5 begins six panel lines after the vsync
    wait_until(second_vsync + 6.0 * half_rate_line_ns(512, 20) + 3000.0);
    excuse_begin(1);
    write_control(1'b1, 3'b101);
    write_control(1'b0, 3'b101);
    wait_until(second_vsync + 14.0 * line_ns);
    excuse_end(1, 0);

    // one line n after each LINK_RESET
    seen = "";
    expected = "";
    read_counter(panel_reg(1, P_DROPPED), dropped_before);
    for (int n = 1; n < 12; n++) begin
      write_control(1'b1, 3'b101);
      write_control(1'b0, 3'b101);
      push_idle(4);
      push_packet(1, 703, n, 512, K_GOOD);
      wait_link_idle();
      read_counter(panel_reg(1, P_DROPPED), dropped_after);
      seen = {seen, (dropped_after != dropped_before) ? "D" : "A"};
      expected = {expected, (n <= 7) ? "D" : "A"};
      dropped_before = dropped_after;
    end
    $display("link_reset_reader c: lines 1 to 11 dropped (D) or accepted (A): %s", seen);
    if (seen != expected)
      fail($sformatf("link_reset_reader c: lines 1 to 11 after the frame read %s (D dropped, A accepted), expected %s for r = 2,048",
                     seen, expected));
  endtask

  // Case d. PANEL_RESET after a shown frame clears the reader's begun and stale flags with the latch,
  // so the writer's first frame after the release, frame_id 0 like the cleared latch, is shown in
  // full and not taken for a repeat of the frame shown before the reset.
  task automatic reader_panel_reset();
    real first_vsync;
    real second_vsync;
    real line_ns;
    real start;
    int  serial;
    int  black_before;
    int  black_after;
    int  shown_before;

    phase("link_reset_reader d: the first frame after PANEL_RESET");
    reader_prelude(800, first_vsync);
    reader_second_vsync(802, first_vsync, second_vsync);
    line_ns = prelude_line_ns();
    for (int n = 1; n < 12; n++)
      send_line_at(second_vsync + real'(n) * line_ns, 1, 802, n, serial);
    wait_until(second_vsync + 14.0 * line_ns);

    write_control(1'b0, 3'b111);
    monitor_hold(1);
    write_control(1'b0, 3'b101);
    monitor_release(1, 0);
    read_counter(panel_reg(1, P_BLACK), black_before);
    shown_before = lines_shown[1];

    start = $realtime + 2000.0;
    for (int n = 0; n < 12; n++)
      send_line_at(start + real'(n) * line_ns, 1, 804, n, serial);
    wait_until(start + 14.0 * line_ns);
    read_counter(panel_reg(1, P_BLACK), black_after);
    $display("link_reset_reader d: panel B showed %0d of 12 lines after PANEL_RESET, LINES_BLACK %0d before and %0d after",
             lines_shown[1] - shown_before, black_before, black_after);
    if (black_after != black_before)
      fail($sformatf("link_reset_reader d: LINES_BLACK of panel B rose by %0d over the first frame after PANEL_RESET, expected 0",
                     black_after - black_before));
    if (lines_shown[1] - shown_before != 12)
      fail($sformatf("link_reset_reader d: panel B showed %0d of the 12 lines of the first frame after PANEL_RESET, expected 12",
                     lines_shown[1] - shown_before));
  endtask

  task automatic test_link_reset_reader();
    reader_latched_frame();
    reader_fresh_frame();
    reader_position_probe();
    reader_panel_reset();
  endtask

  // LINK_RESET RELEASED IN MID-PACKET
  // Panel A runs while LINK_RESET holds the link. A VC 3 packet of 2,046 pixels starts, and the release
  // lands 8 us into it. Nothing of the packet may be framed, since no idle entry has been on the pins
  // since the release.
  task automatic link_reset_in_packet(string what, bit lookalike);
    logic [6:0]  address [6];
    string       name    [6];
    int          first   [6];
    int          last    [6];
    int          de_before;
    real         start;
    logic [31:0] status;

    address = '{REG_HEADER_ERRORS, REG_CRC_ERRORS, REG_FRAMING_ERRORS, REG_VC3_PACKETS, REG_LINES_ACCEPTED,
                REG_FRAME_COUNT};
    name = '{"HEADER_ERRORS", "CRC_ERRORS", "FRAMING_ERRORS", "VC3_PACKETS", "LINES_ACCEPTED", "FRAME_COUNT"};

    phase($sformatf("link_reset_packet: release in a VC 3 packet with %s", what));
    for (int k = 0; k < 6; k++)
      read_counter(address[k], first[k]);
    de_before = de_seen[0];
    write_control(1'b1, 3'b110);
    wait_link_idle();

    start = $realtime;
    if (lookalike)
      push_vc3_lookalike(2046, 1024);
    else
      push_vc3_packet(2046);

    // The CONTROL write takes effect at its last rising sclk edge.
    wait_until(start + 8000.0 - 47.5 * SPI_PERIOD);
    write_control(1'b0, 3'b110);
    wait_link_idle();

    // a frame started from the payload would raise DE after its leading blank line
    #(1.2 * half_rate_line_ns(1024, 160));
    for (int k = 0; k < 6; k++) begin
      read_counter(address[k], last[k]);
      if (last[k] != first[k])
        fail($sformatf("link_reset_packet, %s: %s went from %0d to %0d, expected no change before an idle entry",
                       what, name[k], first[k], last[k]));
    end
    spi_read(REG_IRQ_STATUS, status);
    if (status[0] !== 1'b0 || status[3] !== 1'b0)
      fail($sformatf("link_reset_packet, %s: IRQ_STATUS 0x%08h, expected VSYNC and LINK_ERROR clear", what, status));
    spi_write(REG_IRQ_STATUS, 32'h0000_003F);
    if (de_seen[0] != de_before)
      fail($sformatf("link_reset_packet, %s: panel A DE high in %0d panel clocks, expected none", what,
                     de_seen[0] - de_before));
  endtask

  task automatic test_link_reset_packet();
    pulse_reset(200.0);
    #(RESET_MIN);
    setup_panel(0, 1024, 160, 8, 20, 32'h8000_0000);
    link_reset_in_packet("random payload", 1'b0);
    link_reset_in_packet("payload entries that read as good VC 0 headers", 1'b1);

    // the first packet after the idle entry is taken
    phase("link_reset_packet: line 0 after the idle entry");
    push_packet(0, 800, 0, 1024, K_GOOD);
    wait_link_idle();
    expect_counter(REG_LINES_ACCEPTED, 1, 1, "link_reset_packet: LINES_ACCEPTED after a good line 0");
    expect_counter(REG_FRAME_COUNT, 1, 1, "link_reset_packet: FRAME_COUNT after a good line 0");
    expect_counter(REG_HEADER_ERRORS, 0, 0, "link_reset_packet: HEADER_ERRORS after a good line 0");
    expect_counter(REG_CRC_ERRORS, 0, 0, "link_reset_packet: CRC_ERRORS after a good line 0");
    expect_counter(REG_FRAMING_ERRORS, 0, 0, "link_reset_packet: FRAMING_ERRORS after a good line 0");
  endtask

  // TIMED RUNS
  // Panel line time at the programmed increment: (H_ACTIVE + H_BLANK) ticks of 2^32 / increment
  // panel clocks, each two clk periods.
  function automatic real panel_line_ns(int p);
    return real'(cfg_h[p] + cfg_hb[p]) * real'(TWO_POW_32) / real'(cfg_nominal[p]) * 2.0 * clk_period;
  endfunction

  // A run joined to another in the same simulation starts from here: the chip is reset by the
  // caller, and the bench's own run state goes back to its start.
  function automatic void clear_run_state();
    for (int p = 0; p < 3; p++) begin
      allow_black[p] = 1'b0;
      excuse_active[p] = 1'b0;
      excuse_left[p] = 0;
      frames_checked[p] = 0;
      frames_excused[p] = 0;
      lines_shown[p] = 0;
      lines_black[p] = 0;
      black_tolerated[p] = 0;
      short_lines[p] = 0;
      last_source[p] = -1;
      track_failed[p] = 1'b0;
    end
    shown_rows.delete();
    skew = '{0, 0, 0};
    order = '{0, 1, 2};
    vc_on = '{1, 1, 1};
    frame_shift = '{0, 0, 0};
    timed_order = '{0, 1, 2};
    timed_lines = '{0, 0, 0};
    slot = 0;
    inject_kind.delete();
    mark_in_flight = 0;
    spi_gap = 200.0;
  endfunction

  // Reset, program every panel alike at NOMINAL_INC 0x80000000, release the link and the panels in
  // live; the others stay in PANEL_RESET with their ports watched for DE low. Panel other_panel, where
  // given, gets V_ACTIVE other_v and V_BLANK other_vb instead.
  task automatic timed_bring_up(int h, int hb, int v, int vb, logic [2:0] live, int other_panel = -1,
                                int other_v = 0, int other_vb = 0);
    wait_link_idle();
    clk_run = 1;
    link_run = 1;
    source_h = h;
    source_v = v;
    pulse_reset(200.0);
    clear_run_state();
    #(RESET_MIN);
    spi_expect(REG_ID, DESIGN_ID, "ID after reset");
    for (int p = 0; p < 3; p++)
      if (p == other_panel)
        setup_panel(p, h, hb, other_v, other_vb, 32'h8000_0000);
      else
        setup_panel(p, h, hb, v, vb, 32'h8000_0000);
    for (int p = 0; p < 3; p++) begin
      monitor_arm(p, 1);
      held[p] = 1'b1;
    end
    write_control(1'b0, ~live);
    for (int p = 0; p < 3; p++)
      if (live[p])
        monitor_release(p, 1);
  endtask

  // Gaps between lines of a timed source can be longer than the idle time that drain() allows for,
  // so the last lines get a set number of line times first.
  task automatic timed_drain(real line_ns, int lines);
    wait_link_idle();
    #(line_ns * real'(lines));
    drain();
  endtask

  function automatic int whole_rows(int p, int first_frame, int frames);
    int total = 0;
    foreach (shown_rows[i])
      if (shown_rows[i].panel == p && shown_rows[i].frame >= first_frame &&
          shown_rows[i].frame < first_frame + frames && shown_rows[i].wrong == 0)
        total++;
    return total;
  endfunction

  function automatic int torn_rows(int p);
    int total = 0;
    foreach (shown_rows[i])
      if (shown_rows[i].panel == p && shown_rows[i].frame != -1 && shown_rows[i].wrong != 0)
        total++;
    return total;
  endfunction

  task automatic expect_frame_count(int expected, string what);
    logic [31:0] value;
    spi_read(REG_FRAME_COUNT, value);
    if (int'(value[15:0]) != expected)
      fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d (one vsync per source frame)", what,
                     value[15:0], expected));
  endtask

  // RING POSITION ALIAS
  // C leads A by 5 line times, so the timeout fires before A's frame start in every round and A is
  // flagged. At the second and third vsync A's writer has not begun its next frame, so A's frame is
  // stale and its read position stands at the base of that next frame while the source writes all
  // 16 lines (6,400 words) of it. Lines 5 and on overlap words not yet read and must be dropped.
  // Line 11 lies 4,400 words ahead, which a distance taken modulo 4,096 sees as 304.
  task automatic ring_alias_case(int lagging);
    localparam int FIRST = 5000;
    string names = "ABC";
    logic [31:0] value;
    real line_ns;
    real start;
    int  dropped;
    int  whole;
    int  torn [3];

    timed_bring_up(800, 160, 16, 0, 3'b111);
    for (int p = 0; p < 3; p++)
      allow_black[p] = 1'b1;
    line_ns = panel_line_ns(0);
    start = $realtime + 2000.0;
    if (lagging == 0) begin
      phase("ring alias: 16-line frames, C 5 and B 2.5 line times ahead of A");
      timed_start = '{start + 5.0 * line_ns, start + 2.5 * line_ns, start};
      timed_order = '{2, 1, 0};
    end else begin
      phase("ring alias: 16-line frames, A 5 and B 2.5 line times ahead of C");
      timed_start = '{start, start + 2.5 * line_ns, start + 5.0 * line_ns};
      timed_order = '{0, 1, 2};
    end
    timed_stream(line_ns, FIRST, 3, 16, 23);
    timed_drain(line_ns, 2);

    // the case this run needs
    spi_read(REG_FRAMELOCK, value);
    if (value[lagging] !== 1'b1)
      fail($sformatf("ring alias: FRAMELOCK_STATUS 0x%08h, panel %s not flagged, so its frames never went stale",
                     value, names.substr(lagging, lagging)));
    read_counter(panel_reg(lagging, P_DROPPED), dropped);
    if (dropped == 0)
      fail($sformatf("ring alias: panel %s LINES_DROPPED reads 0, lines of the frame behind the standing read position were expected to drop",
                     names.substr(lagging, lagging)));

    // every line shown with DE high is whole
    for (int p = 0; p < 3; p++)
      torn[p] = torn_rows(p);
    if (torn[0] + torn[1] + torn[2] != 0)
      fail($sformatf("ring alias: %0d/%0d/%0d lines shown torn on panels A/B/C, expected 0", torn[0], torn[1], torn[2]));
    whole = whole_rows(lagging, FIRST + 1, 1);
    if (whole == 0)
      fail($sformatf("ring alias: panel %s showed no whole line of source frame 1, expected its lines 0 to 4",
                     names.substr(lagging, lagging)));
    $display("ring alias: panel %s LINES_DROPPED %0d, %0d whole lines of source frame 1 shown",
             names.substr(lagging, lagging), dropped, whole);
    check_black_counters();
  endtask

  task automatic test_ring_alias();
    ring_alias_case(0);
  endtask

  // The same with panel C lagging, so that each end of the panel row goes stale in some run.
  task automatic test_ring_alias_c();
    ring_alias_case(2);
  endtask

  // TAG ALIAS
  // V_ACTIVE 2 moves the tag offset by 2 a frame, so line 1 of frames 0 and 4 share slot 1 and, with
  // a 2-bit frame_id, the same frame_id. Frame 2's line 1 takes ring word 512 after frame 0's, so a
  // stale match shows frame 2's pixels.
  task automatic test_tag_alias();
    localparam int FIRST = 6000;
    real line_ns;
    int  found;
    int  value;
    shown_row_entry entry;

    phase("tag alias: panel A alone, V_ACTIVE 2, line 1 of frame 4 not sent");
    timed_bring_up(1024, 60, 2, 0, 3'b001);
    line_ns = panel_line_ns(0);
    vc_on = '{1, 0, 0};
    timed_start = '{$realtime + 2000.0, 0.0, 0.0};
    inject_kind[line_key(0, FIRST + 4, 1)] = K_SKIP;
    timed_stream(line_ns, FIRST, 6, 2, 4);
    timed_drain(line_ns, 4);

    expect_frame_count(6, "tag alias");
    // only panel A runs, so its rows follow one another in the queue
    found = 0;
    foreach (shown_rows[i]) begin
      if (shown_rows[i].panel != 0 || shown_rows[i].frame != FIRST + 4 || shown_rows[i].line != 0)
        continue;
      found = 1;
      if (i + 1 >= shown_rows.size() || shown_rows[i + 1].frame_index != shown_rows[i].frame_index) begin
        fail("tag alias: panel A frame showing source frame 4 ended after row 0, expected a black row 1");
        continue;
      end
      entry = shown_rows[i + 1];
      if (entry.frame >= 0)
        fail($sformatf("tag alias: panel A row %0d after frame 4 line 0 shows frame %0d line %0d with DE high, expected black",
                       entry.row, entry.frame - FIRST, entry.line));
      else if (entry.frame == -2)
        fail($sformatf("tag alias: panel A row %0d after frame 4 line 0 shows pixels sent nowhere, expected black", entry.row));
    end
    if (found == 0)
      fail("tag alias: panel A never showed line 0 of source frame 4");
    read_counter(panel_reg(0, P_BLACK), value);
    if (value != 1)
      fail($sformatf("tag alias: panel A LINES_BLACK reads %0d, expected 1", value));
    read_counter(panel_reg(0, P_UNDERRUNS), value);
    if (value != 1)
      fail($sformatf("tag alias: panel A UNDERRUNS reads %0d, expected 1", value));
    expect_counter(panel_reg(0, P_DROPPED), 0, 0, "tag alias: panel A LINES_DROPPED");
    check_black_counters();
  endtask

  // SHORT FRAMES
  // With one active line, line 0 is both the first and the last line of every frame. With four lines
  // or fewer no line number reaches LINES, so for a silent source the round timer ends the round.
  task automatic test_short_frames();
    localparam int FIRST = 7000;
    logic [31:0] value;
    real line_ns;
    int  shown;
    int  first;
    int  silent;
    int  torn;
    string what;

    // V_ACTIVE 1 with V_BLANK 1 lies below the register table's bound of LINES on V_ACTIVE + V_BLANK.
    // All three sources send, so each round ends when its last panel starts, and the run shows one
    // vsync per source frame there too.
    phase("short frames: V_ACTIVE 1, five source frames");
    timed_bring_up(512, 40, 1, 1, 3'b111);
    line_ns = panel_line_ns(0);
    timed_start = '{$realtime + 2000.0, $realtime + 2000.0, $realtime + 2000.0};
    timed_stream(line_ns, FIRST, 5, 1, 4);
    timed_drain(line_ns, 4);
    expect_frame_count(5, "short frames, V_ACTIVE 1");
    for (int p = 0; p < 3; p++) begin
      shown = whole_rows(p, FIRST, 5);
      if (shown != 5)
        fail($sformatf("short frames, V_ACTIVE 1: panel %s showed %0d of the 5 source lines, expected 5",
                       panel_name[p], shown));
    end
    check_black_counters();

    // With V_BLANK 1, V_ACTIVE 2 lies below the register table's bound, V_ACTIVE 3 meets it and
    // V_ACTIVE 4 lies above it. Below the bound the round timer runs V_ACTIVE + V_BLANK = 3 line
    // times, and the run shows that the round still ends for the silent source, with one vsync per
    // source frame.
    for (int v = 2; v <= 4; v++) begin
      what = $sformatf("short frames, V_ACTIVE %0d, source B silent from frame 2", v);
      phase(what);
      first = FIRST + 100 * v;
      timed_bring_up(512, 40, v, 1, 3'b111);
      allow_black[1] = 1'b1;
      for (int f = 2; f < 6; f++)
        for (int line = 0; line < v; line++)
          inject_kind[line_key(1, first + f, line)] = K_SKIP;
      line_ns = panel_line_ns(0);
      timed_start = '{$realtime + 2000.0, $realtime + 2000.0, $realtime + 2000.0};
      timed_stream(line_ns, first, 6, v, v + 3);
      timed_drain(line_ns, v + 3);

      expect_frame_count(6, what);
      spi_read(REG_FRAMELOCK, value);
      if (value[2:0] !== 3'b010)
        fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT expected 010 (panel B alone flagged)", what, value));
      for (int p = 0; p < 3; p += 2) begin
        shown = whole_rows(p, first, 6);
        if (shown != 6 * v)
          fail($sformatf("%s: panel %s showed %0d of the %0d source lines, expected all", what, panel_name[p],
                         shown, 6 * v));
      end
      check_black_counters();
    end

    // In the cases below one panel's source sends, the next panel is live with a silent source and
    // the third is held in PANEL_RESET. Only the sender's own round timer can then end a round.
    watchdog_allow(2500.0);
    for (int p = 0; p < 3; p++) begin
      silent = (p + 1) % 3;
      what = $sformatf("short frames, V_ACTIVE 2, V_BLANK 2, panel %s alone sends, %s live and silent, %s held",
                       panel_name[p], panel_name[silent], panel_name[(p + 2) % 3]);
      phase(what);
      first = FIRST + 500 + 100 * p;
      timed_bring_up(512, 40, 2, 2, (3'b001 << p) | (3'b001 << silent));
      allow_black[silent] = 1'b1;
      vc_on = '{0, 0, 0};
      vc_on[p] = 1'b1;
      line_ns = panel_line_ns(p);
      timed_start = '{$realtime + 2000.0, $realtime + 2000.0, $realtime + 2000.0};
      timed_stream(line_ns, first, 5, 2, 5);
      timed_drain(line_ns, 6);

      // vsync and flags
      expect_frame_count(5, what);
      spi_read(REG_FRAMELOCK, value);
      if (value[2:0] !== 3'b001 << silent)
        fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT expected %03b (panel %s alone flagged)", what,
                       value, 3'b001 << silent, panel_name[silent]));

      // lines shown
      shown = whole_rows(p, first, 5);
      if (shown != 10)
        fail($sformatf("%s: panel %s showed %0d of the 10 source lines whole, expected all", what, panel_name[p],
                       shown));
      torn = torn_rows(0) + torn_rows(1) + torn_rows(2);
      if (torn != 0)
        fail($sformatf("%s: %0d lines shown torn, expected 0", what, torn));
      check_black_counters();
    end
  endtask

  // SHORT FRAMES WITH SKEW
  // In frames of LINES lines or fewer the source frame skew absorbed is still LINES-1 lines. No line
  // number reaches LINES there, so the round ends once a started panel of the set has counted LINES
  // line times since its own frame start, or V_ACTIVE + V_BLANK line times where that is fewer.
  real skew_lead [3];

  task automatic short_skew_case(string what, int first, int v, int vb, int frame_lines, int frames);
    logic [31:0] value;
    real line_ns;
    real start;
    int  shown;
    int  dropped;

    phase(what);
    timed_bring_up(800, 160, v, vb, 3'b111);
    line_ns = panel_line_ns(0);
    start = $realtime + 2000.0;
    for (int p = 0; p < 3; p++)
      timed_start[p] = start + skew_lead[p] * line_ns;
    if (skew_lead[2] < skew_lead[0])
      timed_order = '{2, 1, 0};
    timed_stream(line_ns, first, frames, v, frame_lines);
    timed_drain(line_ns, 2);

    spi_read(REG_FRAMELOCK, value);
    if (value !== 32'h0007_0000)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, expected 0x00070000 (no SKEW_FAULT, all three in the last set)",
                     what, value));
    expect_frame_count(frames, what);
    $display("%s: FRAMELOCK_STATUS 0x%08h, whole lines A %0d B %0d C %0d of %0d, black A %0d B %0d C %0d", what,
             value, whole_rows(0, first, frames), whole_rows(1, first, frames), whole_rows(2, first, frames),
             frames * v, lines_black[0], lines_black[1], lines_black[2]);
    for (int p = 0; p < 3; p++) begin
      shown = whole_rows(p, first, frames);
      if (shown != frames * v)
        fail($sformatf("%s: panel %s showed %0d of the %0d source lines whole, expected all", what,
                       panel_name[p], shown, frames * v));
      if (lines_black[p] != 0)
        fail($sformatf("%s: panel %s showed %0d black lines, expected none", what, panel_name[p],
                       lines_black[p]));
      read_counter(panel_reg(p, P_DROPPED), dropped);
      if (dropped != 0)
        fail($sformatf("%s: panel %s LINES_DROPPED reads %0d, expected 0", what, panel_name[p], dropped));
    end
    check_black_counters();
  endtask

  task automatic test_short_skew();
    localparam int FIRST = 8000;
    logic [31:0] value;
    real line_ns;
    int  shown;
    string what;

    watchdog_allow(9500.0);

    // the reported case: lines 0 and 1 of a 25-line source frame
    skew_lead = '{0.0, 0.67, 1.34};
    short_skew_case("short skew: V_ACTIVE 2, B 0.67 and C 1.34 line times after A", FIRST, 2, 20, 25, 4);

    // least frame of the register table
    skew_lead = '{0.0, 1.1, 2.19};
    short_skew_case("short skew: V_ACTIVE 2, V_BLANK 2, B 1.1 and C 2.19 line times after A", FIRST + 500, 2, 2,
                    23, 4);

    // The next cases use short source frames and V_BLANK 1 to keep the run short. V_ACTIVE 3 meets
    // the register table's bound of LINES on V_ACTIVE + V_BLANK, and its round timer runs LINES line
    // times. V_ACTIVE 2 lies below the bound, where the timer runs V_ACTIVE + V_BLANK = 3 line times.
    // That is still beyond each case's skew, and the runs show no skew fault and one vsync per source
    // frame.
    skew_lead = '{0.0, 0.67, 2.36};
    short_skew_case("short skew: V_ACTIVE 3, B 0.67 and C 2.36 line times after A", FIRST + 100, 3, 1, 6, 2);
    skew_lead = '{1.57, 0.67, 0.0};
    short_skew_case("short skew: V_ACTIVE 2, C 0.67 and 1.57 line times ahead of B and A", FIRST + 200, 2, 1, 5, 2);
    skew_lead = '{1.71, 0.67, 0.0};
    short_skew_case("short skew: V_ACTIVE 2, C 0.67 and 1.71 line times ahead of B and A", FIRST + 300, 2, 1, 5, 2);

    // V_ACTIVE 2 with V_BLANK 0 lies below the register table's bound, and a source frame of three
    // line times is shorter than LINES line times. The round timer runs V_ACTIVE + V_BLANK = 2 line
    // times there, so for a silent source the round still ends a line before the leader's next
    // frame. The run shows one vsync per source frame, and both remaining panels show the round's
    // own frame.
    what = "short skew: V_ACTIVE 2, 3-line source frames, source B silent from frame 2";
    phase(what);
    timed_bring_up(800, 160, 2, 0, 3'b111);
    allow_black[1] = 1'b1;
    for (int f = 2; f < 5; f++)
      for (int line = 0; line < 2; line++)
        inject_kind[line_key(1, FIRST + 400 + f, line)] = K_SKIP;
    line_ns = panel_line_ns(0);
    timed_start = '{$realtime + 2000.0, $realtime + 2000.0, $realtime + 2000.0};
    timed_stream(line_ns, FIRST + 400, 5, 2, 3);
    timed_drain(line_ns, LINES + 3);

    expect_frame_count(5, what);
    spi_read(REG_FRAMELOCK, value);
    if (value !== 32'h0007_0002)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, expected 0x00070002 (panel B alone flagged)", what, value));
    $display("%s: FRAMELOCK_STATUS 0x%08h, whole lines A %0d C %0d of 10, black A %0d B %0d C %0d", what, value,
             whole_rows(0, FIRST + 400, 5), whole_rows(2, FIRST + 400, 5), lines_black[0], lines_black[1],
             lines_black[2]);
    for (int p = 0; p < 3; p += 2) begin
      shown = whole_rows(p, FIRST + 400, 5);
      if (shown != 10)
        fail($sformatf("%s: panel %s showed %0d of the 10 source lines whole, expected all", what,
                       panel_name[p], shown));
    end
    check_black_counters();
  endtask

  // OPENER RESET
  // Sources A and B send their lines once every 25 line periods, B one line period after A, and
  // source C sends nothing, so every round ends on a timeout and flags C. Panel A opens the rounds.
  // It is put in PANEL_RESET two line periods into frame 2, after B's frame start and before the
  // round's four line times, and released six line periods into frame 5. The rounds of frames 2 to 5
  // must still time out on panel B's own timer.
  task automatic opener_reset_case(string what, int first, int a_lines, int a_blank);
    localparam int FRAMES = 8;
    localparam int FRAME_LINES = 25;
    logic [31:0] value;
    real line_ns;
    real start;
    int  a_whole;
    int  expected;
    int  dropped;
    int  whole [FRAMES];
    int  torn [3];

    phase(what);
    timed_bring_up(800, 160, 2, 20, 3'b111, 0, a_lines, a_blank);
    allow_black[2] = 1'b1;
    vc_on = '{1, 1, 0};
    timed_lines = '{a_lines, 2, 2};
    line_ns = panel_line_ns(0);
    start = $realtime + 2000.0;
    timed_start = '{start, start + line_ns, start};

    // With long frames on A the round ends on A's line LINES, one line beyond the skew that the ring
    // absorbs, so A drops every later line of its frames.
    a_whole = a_lines;
    if (a_lines > LINES) begin
      allow_black[0] = 1'b1;
      a_whole = LINES + 1;
    end

    fork
      timed_stream(line_ns, first, FRAMES, 2, FRAME_LINES);
      begin
        wait_until(start + real'(2 * FRAME_LINES + 2) * line_ns);
        hold_panels(3'b001);
        wait_until(start + real'(5 * FRAME_LINES + 6) * line_ns);
        write_control(1'b0, 3'b000);
        monitor_release(0, 0);
      end
    join
    timed_drain(line_ns, 8);

    // vsync and flags
    expect_frame_count(FRAMES, what);
    spi_read(REG_FRAMELOCK, value);
    if (value[2:0] !== 3'b100)
      fail($sformatf("%s: FRAMELOCK_STATUS 0x%08h, SKEW_FAULT expected 100 (panel C alone flagged)", what, value));
    for (int f = 0; f < FRAMES; f++)
      whole[f] = whole_rows(0, first + f, 1);
    read_counter(panel_reg(0, P_DROPPED), dropped);
    $display("%s: FRAMELOCK_STATUS 0x%08h, whole lines B %0d of %0d, black A %0d B %0d C %0d", what, value,
             whole_rows(1, first, FRAMES), 2 * FRAMES, lines_black[0], lines_black[1], lines_black[2]);
    $display("%s: panel A whole lines of frames 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d, LINES_DROPPED %0d", what,
             whole[0], whole[1], whole[2], whole[3], whole[4], whole[5], whole[6], whole[7], dropped);

    // panel B runs on
    if (whole_rows(1, first, FRAMES) != 2 * FRAMES)
      fail($sformatf("%s: panel B showed %0d of the %0d source lines whole, expected all", what,
                     whole_rows(1, first, FRAMES), 2 * FRAMES));
    if (lines_black[1] != 0)
      fail($sformatf("%s: panel B showed %0d black lines, expected none", what, lines_black[1]));

    // Panel A shows nothing of frames 2 to 5 and joins again at frame 6. In the long-frame case its
    // writer restarts at base 0 with line 7 of frame 5, so frame 6 starts V_ACTIVE lines ahead of the
    // read position that PANEL_RESET cleared, and its lines are dropped. Frame 6 is not judged there,
    // because the space check of its line LINES, whose header ends the round, may see the read
    // position before or after that vsync.
    for (int f = 0; f < FRAMES; f++) begin
      if (f == 6 && a_lines > LINES)
        continue;
      expected = (f < 2 || f >= 6) ? a_whole : 0;
      if (whole[f] != expected)
        fail($sformatf("%s: panel A showed %0d lines of source frame %0d whole, expected %0d", what, whole[f], f,
                       expected));
    end

    for (int p = 0; p < 3; p++)
      torn[p] = torn_rows(p);
    if (torn[0] + torn[1] + torn[2] != 0)
      fail($sformatf("%s: %0d/%0d/%0d lines shown torn on panels A/B/C, expected 0", what, torn[0], torn[1],
                     torn[2]));
    check_black_counters();
  endtask

  task automatic test_opener_reset();
    watchdog_allow(15000.0);
    opener_reset_case("opener reset: V_ACTIVE 2 on panels A and B, source C silent", 9000, 2, 20);
    opener_reset_case("opener reset: V_ACTIVE 8 on panel A and 2 on panel B, source C silent", 9100, 8, 14);
  endtask

  // A second run may follow the first in the same simulation (+then=NAME).
  string then_name = "";

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "resets":        test_resets();
      "reset_min":     test_reset_min();
      "link_errors":   test_link_errors();
      "skew3":         test_skew3();
      "skew_beyond":   test_skew_beyond();
      "loop":          test_loop();
      "spi":           test_spi();
      "mbist":         test_mbist();
      "second_review": test_second_review();
      "clocks":        test_clocks();
      "refused":       test_refused();
      "ring_alias":    test_ring_alias();
      "ring_alias_c":  test_ring_alias_c();
      "tag_alias":     test_tag_alias();
      "short_frames":  test_short_frames();
      "short_skew":    test_short_skew();
      "opener_reset":  test_opener_reset();
      "link_reset_reader": test_link_reset_reader();
      "link_reset_packet": test_link_reset_packet();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // RUN
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #0;
    if (test_name == "reset_min") begin
      // the chip starts from whatever state it powers up in
      rst_n = 1'b1;
    end
    #(1.0);
    $display("test %s, seed %0d, clk %0.3f ns, link data delay %0.2f ns", test_name, seed, clk_period, link_delay);
    // one call site, so the simulator builds every test once
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        if (!$value$plusargs("then=%s", then_name))
          break;
        phase($sformatf("test %s", then_name));
      end
      run_test((k == 0) ? test_name : then_name);
      monitor_report();
    end
    if (miso_driven > 0)
      $display("spi_miso seen driven with spi_cs_n high at %0d checks", miso_driven);
    finished = 1;
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
