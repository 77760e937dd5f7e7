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

    // Panel B held in PANEL_RESET: vsync must keep coming for A and C.
    phase("panel B absent");
    hold_panels(3'b111, 1'b1);
    spi_write(REG_FRAMELOCK, 32'h7);
    spi_read(REG_FRAMELOCK, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("FRAMELOCK_STATUS 0x%08h after writing 1 to the SKEW_FAULT bits", value));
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
    for (int p = 0; p < 3; p++)
      excuse_end(p, 1);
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
    expect_counter(REG_HEADER_ERRORS, 3, 6, "HEADER_ERRORS");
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
    case (test_name)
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
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    monitor_report();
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
