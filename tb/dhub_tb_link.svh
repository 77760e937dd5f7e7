  // LINE REGISTRY
  // Every line put on the link is entered here, so a monitor can tell what a displayed line is and
  // whether it had to be shown.
  localparam int ST_GOOD  = 1;   // must be shown once the panel is locked
  localparam int ST_MAYBE = 2;   // may be shown or black (sent across a reset edge)
  localparam int ST_NEVER = 3;   // must never be shown

  int     line_status   [longint];
  longint content_index [longint];

  function automatic longint line_key(int vc, int frame, int line);
    return (longint'(vc) << 40) | (longint'(frame) << 12) | longint'(line);
  endfunction

  function automatic longint content_key(int vc, logic [15:0] first, logic [15:0] second);
    return (longint'(vc) << 32) | (longint'(first) << 16) | longint'(second);
  endfunction

  function automatic int status_of(int vc, int frame, int line);
    longint key = line_key(vc, frame, line);
    return line_status.exists(key) ? line_status[key] : 0;
  endfunction

  function automatic void set_status(int vc, int frame, int line, int status);
    longint key = line_key(vc, frame, line);
    if (!line_status.exists(key) || line_status[key] != ST_NEVER)
      line_status[key] = status;
  endfunction

  // PACKET KINDS
  localparam int K_GOOD       = 0;
  localparam int K_BAD_CRC    = 1;
  localparam int K_VC_FLIP    = 2;
  localparam int K_CTL_GLITCH = 3;
  localparam int K_OVERLONG   = 4;
  localparam int K_SHORT      = 5;
  localparam int K_PHANTOM    = 6;
  localparam int K_BAD_CHECK  = 7;
  localparam int K_BAD_LENGTH = 8;
  localparam int K_SKIP       = 9;   // timed source only: the line is not sent

  // LINK QUEUE
  logic [33:0] link_entries [$];
  int          link_serials [$];
  bit          link_heads   [$];

  int     packet_serial = 0;
  longint serial_key    [int];
  real    header_time   [int];
  int     headers_sent  = 0;
  int     header_errors_sent = 0;   // packets from push_packet that HEADER_ERRORS must count
  bit     mark_in_flight = 0;    // packets on the wire while set become ST_MAYBE
  int     current_serial = -1;   // packet whose entry is on the wire

  function automatic logic [33:0] idle_entry();
    return {1'b0, 16'($urandom), 1'b0, 16'($urandom)};
  endfunction

  function automatic void push_entry(logic [33:0] entry, int serial, bit head);
    link_entries.push_back(entry);
    link_serials.push_back(serial);
    link_heads.push_back(head);
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++)
      push_entry(idle_entry(), -1, 1'b0);
  endfunction

  // LINK DRIVER
  // Word 0 of an entry leaves on the rising edge, word 1 on the falling edge, both link_delay late.
  initial begin
    logic [33:0] entry;
    int serial;
    bit head;
    link_ctl = 1'b0;
    link_data = 16'h0000;
    forever begin
      @(posedge link_clk);
      if (link_entries.size() != 0) begin
        entry = link_entries.pop_front();
        serial = link_serials.pop_front();
        head = link_heads.pop_front();
      end else begin
        entry = idle_entry();
        serial = -1;
        head = 1'b0;
      end
      current_serial = serial;
      if (head) begin
        header_time[serial] = $realtime;
        headers_sent++;
      end
      if (serial >= 0 && mark_in_flight && serial_key.exists(serial))
        if (line_status[serial_key[serial]] == ST_GOOD)
          line_status[serial_key[serial]] = ST_MAYBE;
      #(link_delay);
      {link_ctl, link_data} = entry[33:17];
      @(negedge link_clk);
      #(link_delay);
      {link_ctl, link_data} = entry[16:0];
    end
  end

  // Drop the rest of the packet on the wire, as a source does when its clock stops mid-packet.
  function automatic int flush_current_packet();
    int dropped = 0;
    while (link_serials.size() != 0 && current_serial >= 0 && link_serials[0] == current_serial) begin
      void'(link_entries.pop_front());
      void'(link_serials.pop_front());
      void'(link_heads.pop_front());
      dropped++;
    end
    return dropped;
  endfunction

  // A ctl-high entry after an idle one is taken as a header. It is a header error unless its check
  // passes and it is on VC 3 or is a valid header for its panel.
  function automatic bit lone_entry_is_header_error(logic [15:0] word0, logic [15:0] word1);
    int vc;
    if (header_check(word0, word1[15:5]) != word1[4:0])
      return 1'b1;
    vc = int'(word0[15:14]);
    if (vc == 3)
      return 1'b0;
    return !(word0[13:12] == 2'b00 && int'(word1[15:5]) == cfg_h[vc] && int'(word0[11:0]) < cfg_v[vc]);
  endfunction

  // PACKET BUILDER
  task automatic push_packet(int vc, int frame, int line, int length, int kind);
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] crc;
    logic [15:0] pixels [$];
    logic [33:0] entry;
    int serial;
    int length_field;

    serial = packet_serial++;
    for (int x = 0; x < length; x++)
      pixels.push_back(pixel_value(vc, frame, line, x));

    length_field = (kind == K_BAD_LENGTH) ? length - 2 : length;
    word0 = {2'(vc), 2'b00, 12'(line)};
    word1 = {11'(length_field), header_check(word0, 11'(length_field))};
    if (kind == K_BAD_CHECK)
      word1[4:0] = word1[4:0] ^ 5'h04;
    if (kind == K_VC_FLIP)
      word0[14] = ~word0[14];

    crc = 16'hFFFF;
    crc = crc16_word(crc, word0);
    crc = crc16_word(crc, word1);
    foreach (pixels[i])
      crc = crc16_word(crc, pixels[i]);
    if (kind == K_BAD_CRC)
      crc = crc ^ 16'h0100;

    // a lone ctl-high entry in the gap ahead of the packet
    if (kind == K_PHANTOM) begin
      entry = {1'b1, 16'($urandom), 1'b1, 16'($urandom)};
      if (lone_entry_is_header_error(entry[32:17], entry[15:0]))
        header_errors_sent++;
      push_entry(entry, -1, 1'b0);
      push_idle(1);
    end
    if (kind == K_VC_FLIP || kind == K_BAD_CHECK || kind == K_BAD_LENGTH)
      header_errors_sent++;

    push_entry({1'b1, word0, 1'b1, word1}, serial, 1'b1);
    for (int i = 0; i < length / 2; i++) begin
      if (kind == K_SHORT && i >= length / 2 - 3)
        break;
      entry = {1'b1, pixels[2 * i], 1'b1, pixels[2 * i + 1]};
      if (kind == K_CTL_GLITCH && i == length / 4)
        entry[16] = 1'b0;
      push_entry(entry, serial, 1'b0);
    end
    if (kind != K_SHORT)
      push_entry({1'b1, crc, 1'b1, 16'h0000}, serial, 1'b0);
    if (kind == K_OVERLONG)
      push_entry({1'b1, 16'($urandom), 1'b1, 16'($urandom)}, serial, 1'b0);
    push_entry(idle_entry(), serial, 1'b0);

    // registry
    serial_key[serial] = line_key(vc, frame, line);
    if (kind == K_GOOD || kind == K_PHANTOM) begin
      set_status(vc, frame, line, ST_GOOD);
      content_index[content_key(vc, pixels[0], pixels[1])] = (longint'(frame) << 12) | longint'(line);
    end else begin
      line_status[line_key(vc, frame, line)] = ST_NEVER;
    end
  endtask

  // A VC 3 packet with a good check and CRC: dropped and counted by the chip.
  task automatic push_vc3_packet(int length);
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] crc;
    logic [15:0] pixel;
    word0 = {2'd3, 2'b00, 12'(5)};
    word1 = {11'(length), header_check(word0, 11'(length))};
    crc = crc16_word(crc16_word(16'hFFFF, word0), word1);
    push_entry({1'b1, word0, 1'b1, word1}, -1, 1'b0);
    for (int i = 0; i < length / 2; i++) begin
      pixel = pixel_value(3, 0, 5, 2 * i);
      crc = crc16_word(crc, pixel);
      crc = crc16_word(crc, ~pixel);
      push_entry({1'b1, pixel, 1'b1, ~pixel}, -1, 1'b0);
    end
    push_entry({1'b1, crc, 1'b1, 16'h0000}, -1, 1'b0);
    push_idle(1);
  endtask

  // A header with a bad check on VC 0, then one idle entry.
  function automatic void push_bad_header();
    logic [15:0] word0;
    logic [15:0] word1;
    word0 = {2'd0, 2'b00, 12'(0)};
    word1 = {11'(source_h), header_check(word0, 11'(source_h)) ^ 5'h01};
    push_entry({1'b1, word0, 1'b1, word1}, -1, 1'b0);
    push_entry(idle_entry(), -1, 1'b0);
  endfunction

  // SOURCE SCHEDULE
  // Slot s carries one packet per enabled VC, in link order. VC v sends its line g = s - skew[v]
  // of a frame of (source_v + source_blank) line times; blank lines and disabled VCs send idle
  // entries of one packet's length, so the line rate stays fixed.
  int source_h       = 512;
  int source_v       = 6;
  int source_blank   = 1;
  int skew [3]       = '{0, 0, 0};
  int order [3]      = '{0, 1, 2};
  bit vc_on [3]      = '{1, 1, 1};
  int frame_shift [3] = '{0, 0, 0};
  int slot           = 0;
  int serial_slot [int];
  int inject_kind [longint];
  int packets_good   = 0;
  int packets_bad    = 0;

  function automatic int slot_entries();
    return source_h / 2 + 3;
  endfunction

  function automatic real slot_ns();
    return 3.0 * real'(slot_entries()) * LINK_PERIOD;
  endfunction

  function automatic int source_frame(int vc, int at_slot);
    int g = at_slot - skew[vc];
    if (g < 0)
      return -1;
    return g / (source_v + source_blank) + frame_shift[vc];
  endfunction

  function automatic int source_line(int vc, int at_slot);
    int g = at_slot - skew[vc];
    if (g < 0)
      return -1;
    return g % (source_v + source_blank);
  endfunction

  task automatic wait_queue_below(int entries);
    while (link_entries.size() > entries)
      @(posedge link_clk);
  endtask

  task automatic stream(int slots);
    int vc;
    int frame;
    int line;
    int kind;
    longint key;
    for (int n = 0; n < slots; n++) begin
      for (int k = 0; k < 3; k++) begin
        vc = order[k];
        wait_queue_below(slot_entries());
        frame = source_frame(vc, slot);
        line = source_line(vc, slot);
        if (!vc_on[vc] || line < 0 || line >= source_v) begin
          push_idle(slot_entries());
          continue;
        end
        key = line_key(vc, frame, line);
        kind = inject_kind.exists(key) ? inject_kind[key] : K_GOOD;
        push_packet(vc, frame, line, source_h, kind);
        serial_slot[packet_serial - 1] = slot;
        if (kind == K_GOOD || kind == K_PHANTOM)
          packets_good++;
        else
          packets_bad++;
      end
      slot++;
    end
  endtask

  // Slot of the packet on the wire, -1 between packets of the schedule.
  function automatic int wire_slot();
    if (current_serial < 0 || !serial_slot.exists(current_serial))
      return -1;
    return serial_slot[current_serial];
  endfunction

  task automatic wait_wire_slot(int target);
    while (wire_slot() < target)
      @(posedge link_clk);
  endtask

  // Next slot at which VC vc sends line `line`.
  function automatic int next_slot_of_line(int vc, int line);
    int s = slot + 1;
    while (source_line(vc, s) != line)
      s++;
    return s;
  endfunction

  task automatic wait_link_idle();
    wait_queue_below(0);
    repeat (4) @(posedge link_clk);
  endtask

  // TIMED SOURCE
  // Chosen lines of chosen frames, each queued at a set time rather than in a slot of the schedule.
  task automatic wait_until(real at_ns);
    if (at_ns > $realtime)
      #(at_ns - $realtime);
  endtask

  task automatic send_line_at(input real at_ns, input int vc, input int frame, input int line,
                              output int serial);
    wait_until(at_ns);
    serial = packet_serial;
    push_packet(vc, frame, line, source_h, K_GOOD);
  endtask

  task automatic wait_header(int serial);
    while (!header_time.exists(serial))
      @(posedge link_clk);
  endtask

  // A VC 3 packet whose every payload entry would pass for a good header of line 0 on VC 0 with the
  // given length, so a parser that frames a packet from its middle starts a line there.
  task automatic push_vc3_lookalike(int length, int lookalike);
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] fake0;
    logic [15:0] fake1;
    logic [15:0] crc;
    word0 = {2'd3, 2'b00, 12'(5)};
    word1 = {11'(length), header_check(word0, 11'(length))};
    fake0 = {2'd0, 2'b00, 12'd0};
    fake1 = {11'(lookalike), header_check(fake0, 11'(lookalike))};
    crc = crc16_word(crc16_word(16'hFFFF, word0), word1);
    push_entry({1'b1, word0, 1'b1, word1}, -1, 1'b0);
    for (int i = 0; i < length / 2; i++) begin
      crc = crc16_word(crc16_word(crc, fake0), fake1);
      push_entry({1'b1, fake0, 1'b1, fake1}, -1, 1'b0);
    end
    push_entry({1'b1, crc, 1'b1, 16'h0000}, -1, 1'b0);
    push_idle(1);
  endtask

  // Each VC sends line l of frame first_frame + f at timed_start[vc] + (f * frame_lines + l) * line_ns,
  // so sources can run at a panel's own line rate with any offset between them. Lines that fall due
  // together are queued in timed_order. A VC with timed_lines above 0 sends that many lines a frame
  // instead of the run's own number.
  real timed_start [3] = '{0.0, 0.0, 0.0};
  int  timed_order [3] = '{0, 1, 2};
  int  timed_lines [3] = '{0, 0, 0};

  function automatic real timed_due(int vc, int index, real line_ns, int lines, int frame_lines);
    return timed_start[vc] + real'((index / lines) * frame_lines + index % lines) * line_ns;
  endfunction

  task automatic timed_stream(real line_ns, int first_frame, int frames, int lines, int frame_lines);
    int  next [3] = '{0, 0, 0};
    int  sent [3];
    int  vc;
    int  frame;
    int  line;
    int  kind;
    real due;
    real best;
    longint key;

    for (int k = 0; k < 3; k++)
      sent[k] = (timed_lines[k] > 0) ? timed_lines[k] : lines;

    forever begin
      vc = -1;
      best = 0.0;
      for (int k = 0; k < 3; k++)
        if (vc_on[timed_order[k]] && next[timed_order[k]] < frames * sent[timed_order[k]]) begin
          due = timed_due(timed_order[k], next[timed_order[k]], line_ns, sent[timed_order[k]], frame_lines);
          if (vc < 0 || due < best) begin
            vc = timed_order[k];
            best = due;
          end
        end
      if (vc < 0)
        break;
      if (best > $realtime)
        #(best - $realtime);

      frame = first_frame + next[vc] / sent[vc];
      line = next[vc] % sent[vc];
      next[vc]++;
      key = line_key(vc, frame, line);
      kind = inject_kind.exists(key) ? inject_kind[key] : K_GOOD;
      if (kind == K_SKIP)
        continue;
      push_packet(vc, frame, line, source_h, kind);
      if (kind == K_GOOD || kind == K_PHANTOM)
        packets_good++;
      else
        packets_bad++;
    end
  endtask
