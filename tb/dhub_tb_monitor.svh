  // PANEL SETTINGS MIRROR
  int          cfg_h       [3] = '{800, 800, 800};
  int          cfg_hb      [3] = '{160, 160, 160};
  int          cfg_v       [3] = '{480, 480, 480};
  int          cfg_vb      [3] = '{20, 20, 20};
  logic [31:0] cfg_nominal [3] = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
  logic [31:0] cfg_inc_min [3] = '{32'h4000_0000, 32'h4000_0000, 32'h4000_0000};
  logic [31:0] cfg_inc_max [3] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  logic [15:0] cfg_kp      [3];
  logic [15:0] cfg_ki      [3];
  logic [30:0] cfg_i_limit [3] = '{31'h0100_0000, 31'h0100_0000, 31'h0100_0000};

  // Longest DE-low run inside a line: ceil(2^32 / INC_MIN) - 1 panel clocks.
  function automatic longint longest_gap(int p);
    return (TWO_POW_32 + longint'(cfg_inc_min[p]) - 1) / longint'(cfg_inc_min[p]) - 1;
  endfunction

  // MONITOR STATE
  wire [2:0]  panel_clk = {pc_clk, pb_clk, pa_clk};
  wire [2:0]  panel_de  = {pc_de, pb_de, pa_de};
  wire [15:0] panel_data [3];
  assign panel_data[0] = pa_data;
  assign panel_data[1] = pb_data;
  assign panel_data[2] = pc_data;

  string       panel_name [3] = '{"A", "B", "C"};
  bit          armed        [3];
  bit          held         [3];
  longint      cycle        [3];
  longint      last_de      [3];
  longint      line_first   [3];
  int          count        [3];
  real         last_de_time [3];
  logic [15:0] line_buffer  [3][1024];
  real         rate         [3] = '{0.5, 0.5, 0.5};
  int          row          [3] = '{-1, -1, -1};
  int          frame_source [3];
  int          frame_rows   [3];
  bit          frame_excused [3];
  bit          black_row    [3][4096];
  int          last_source  [3] = '{-1, -1, -1};
  string       frame_fault  [3];
  bit          excuse_active [3];
  int          excuse_left  [3];
  bit          allow_black  [3];   // beyond the skew limit: dropped lines, black and repeated frames
  real         frame_first  [3][256];
  int          frame_starts [3];

  int lines_shown     [3];
  int lines_black     [3];
  int black_tolerated [3];
  int frames_checked  [3];
  int frames_excused  [3];
  int short_lines     [3];

  // FRAME CLOSE
  function automatic void finish_frame(int p);
    if (frame_rows[p] == 0)
      return;
    if (!frame_excused[p]) begin
      if (frame_fault[p] != "")
        fail(frame_fault[p]);
      if (frame_rows[p] != cfg_v[p])
        fail($sformatf("panel %s: frame of %0d lines, V_ACTIVE is %0d", panel_name[p], frame_rows[p], cfg_v[p]));
      if (frame_source[p] < 0) begin
        if (!allow_black[p])
          fail($sformatf("panel %s: whole frame black (%0d lines)", panel_name[p], frame_rows[p]));
      end else begin
        for (int r = 0; r < frame_rows[p]; r++)
          if (black_row[p][r] && status_of(p, frame_source[p], r) == ST_GOOD) begin
            if (allow_black[p])
              black_tolerated[p]++;
            else
              fail($sformatf("panel %s: row %0d of source frame %0d shown black, the line was sent good",
                             panel_name[p], r, frame_source[p]));
          end
      end
      frames_checked[p]++;
    end else begin
      frames_excused[p]++;
    end
    if (frame_source[p] >= 0)
      last_source[p] = frame_source[p];
    frame_rows[p] = 0;
  endfunction

  // BLACK WINDOW
  // Counts the pixels that a port shows from window_begin until the first pixel of a frame after the
  // given number of further frame starts, and how many of them are not black.
  bit window_open   [3];
  int window_starts [3];
  int window_pixels [3];
  int window_lit    [3];

  function automatic void window_begin(int p, int starts_inside);
    window_open[p] = 1'b1;
    window_starts[p] = starts_inside;
    window_pixels[p] = 0;
    window_lit[p] = 0;
  endfunction

  function automatic void window_frame_start(int p);
    if (!window_open[p])
      return;
    if (window_starts[p] == 0)
      window_open[p] = 1'b0;
    else
      window_starts[p]--;
  endfunction

  function automatic void start_frame(int p);
    window_frame_start(p);
    frame_source[p] = -1;
    frame_fault[p] = "";
    frame_rows[p] = 0;
    for (int r = 0; r < 4096; r++)
      black_row[p][r] = 1'b0;
    frame_excused[p] = excuse_active[p] || excuse_left[p] > 0;
    if (!excuse_active[p] && excuse_left[p] > 0)
      excuse_left[p]--;
    row[p] = 0;
    if (frame_starts[p] < 256)
      frame_first[p][frame_starts[p]] = $realtime;
    frame_starts[p]++;
  endfunction

  // Where a pixel pair came from, for the failure message only.
  int diagnosed = 0;
  function automatic string find_pixels(int p, logic [15:0] first, logic [15:0] second);
    int frame;
    int line;
    if (diagnosed++ > 4)
      return "";
    foreach (line_status[key]) begin
      if (int'(key >> 40) != p)
        continue;
      frame = int'((key >> 12) & 28'hFFF_FFFF);
      line = int'(key & 12'hFFF);
      for (int x = 0; x + 1 < cfg_h[p]; x++)
        if (pixel_value(p, frame, line, x) == first && pixel_value(p, frame, line, x + 1) == second)
          return $sformatf(" (they are pixels %0d and %0d of frame %0d line %0d)", x, x + 1, frame, line);
    end
    return " (found nowhere in the lines sent)";
  endfunction

  // SHOWN ROWS
  // One entry per finished line, so a run can judge chosen rows of chosen frames afterwards. The
  // three panels share one queue because the simulator loses entries pushed into an array of queues
  // through a variable index.
  typedef struct {
    int panel;
    int frame_index;   // frame starts seen on the port before this row
    int row;
    int frame;         // source frame of the content, -1 for black, -2 for content sent nowhere
    int line;
    int wrong;         // pixels that differ from that source line
  } shown_row_entry;

  shown_row_entry shown_rows [$];

  function automatic void log_row(int p, int frame, int line, int wrong);
    shown_row_entry entry;
    entry.panel = p;
    entry.frame_index = frame_starts[p] - 1;
    entry.row = row[p];
    entry.frame = frame;
    entry.line = line;
    entry.wrong = wrong;
    shown_rows.push_back(entry);
  endfunction

  // LINE CHECK
  function automatic void finish_line(int p);
    bit     black;
    longint key;
    longint where;
    int     frame;
    int     line;
    int     mismatches;
    int     first_bad;
    int     status;

    rate[p] = real'(cfg_h[p] - 1) / real'(last_de[p] - line_first[p]);
    black = 1'b1;
    for (int x = 0; x < cfg_h[p]; x++)
      if (line_buffer[p][x] != 16'h0000)
        black = 1'b0;

    if (trace)
      $display("%0.3f us panel %s row %0d: %s", $realtime / 1000.0, panel_name[p], row[p],
               black ? "black" : $sformatf("frame %0d line %0d", content_index.exists(content_key(p, line_buffer[p][0], line_buffer[p][1])) ? int'(content_index[content_key(p, line_buffer[p][0], line_buffer[p][1])] >> 12) : -1,
                                            content_index.exists(content_key(p, line_buffer[p][0], line_buffer[p][1])) ? int'(content_index[content_key(p, line_buffer[p][0], line_buffer[p][1])] & 12'hFFF) : -1));
    if (black) begin
      black_row[p][row[p]] = 1'b1;
      lines_black[p]++;
      log_row(p, -1, -1, 0);
    end else begin
      key = content_key(p, line_buffer[p][0], line_buffer[p][1]);
      if (!content_index.exists(key)) begin
        where = -1;
        for (int vc = 0; vc < 3; vc++)
          if (content_index.exists(content_key(vc, line_buffer[p][0], line_buffer[p][1])))
            where = vc;
        log_row(p, -2, -1, cfg_h[p]);
        if (where >= 0)
          fail($sformatf("panel %s row %0d: shows a line sent on VC %0d", panel_name[p], row[p], where));
        else
          fail($sformatf("panel %s row %0d: pixels %04h %04h %04h ... match no line sent on VC %0d%s",
                         panel_name[p], row[p], line_buffer[p][0], line_buffer[p][1], line_buffer[p][2], p,
                         find_pixels(p, line_buffer[p][0], line_buffer[p][1])));
      end else begin
        frame = int'(content_index[key] >> 12);
        line = int'(content_index[key] & 12'hFFF);
        mismatches = 0;
        first_bad = -1;
        for (int x = 0; x < cfg_h[p]; x++)
          if (line_buffer[p][x] != pixel_value(p, frame, line, x)) begin
            if (first_bad < 0)
              first_bad = x;
            mismatches++;
          end
        // a torn line names the line that its first wrong pixels came from
        if (mismatches != 0)
          fail($sformatf("panel %s row %0d (frame %0d line %0d): %0d pixels wrong, first x=%0d expected %04h seen %04h%s",
                         panel_name[p], row[p], frame, line, mismatches, first_bad,
                         pixel_value(p, frame, line, first_bad), line_buffer[p][first_bad],
                         (first_bad + 1 < cfg_h[p]) ? find_pixels(p, line_buffer[p][first_bad], line_buffer[p][first_bad + 1]) : ""));
        log_row(p, frame, line, mismatches);
        status = status_of(p, frame, line);
        if (status == ST_NEVER)
          fail($sformatf("panel %s row %0d: shows frame %0d line %0d, which was sent bad or dropped",
                         panel_name[p], row[p], frame, line));
        if (line != row[p]) begin
          if (frame_fault[p] == "")
            frame_fault[p] = $sformatf("panel %s: row %0d shows line %0d of frame %0d", panel_name[p], row[p], line, frame);
          if (line < 4096 && line >= 0)
            row[p] = line;
        end
        if (frame_source[p] < 0) begin
          if (frame <= last_source[p] && frame_fault[p] == "" && !allow_black[p])
            frame_fault[p] = $sformatf("panel %s: frame %0d shown after frame %0d", panel_name[p], frame, last_source[p]);
          frame_source[p] = frame;
        end else if (frame != frame_source[p]) begin
          fail($sformatf("panel %s row %0d: line of frame %0d inside a frame showing frame %0d",
                         panel_name[p], row[p], frame, frame_source[p]));
        end
        lines_shown[p]++;
      end
    end
    frame_rows[p]++;
    count[p] = 0;
    if (frame_rows[p] >= cfg_v[p]) begin
      finish_frame(p);
      row[p] = -1;
    end
  endfunction

  // TICK TRACKER
  // With KP = KI = 0 the increment is fixed, so the pixel ticks follow from the accumulator value
  // at the first pixel alone. The values still consistent with every pixel, and with every DE-low
  // panel clock between two pixels of a line, are kept as a few intervals. An empty set means the
  // accumulator did not add the increment exactly.
  localparam int TRACK_PIECES = 4;
  bit     track_on     [3];
  bit     track_failed [3];
  longint track_origin [3];
  int     track_count  [3];
  longint track_low    [3][TRACK_PIECES];
  longint track_high   [3][TRACK_PIECES];
  int     track_pixels [3];

  function automatic void track_reset(int p);
    track_on[p] = 1'b0;
  endfunction

  function automatic longint track_increment(int p);
    longint value = longint'(cfg_nominal[p]);
    if (value < longint'(cfg_inc_min[p]))
      value = longint'(cfg_inc_min[p]);
    if (value > longint'(cfg_inc_max[p]))
      value = longint'(cfg_inc_max[p]);
    return value;
  endfunction

  // Narrows the set by one panel clock: a tick when the accumulator before the add lies in
  // 2^32 - increment .. 2^32 - 1. An observation that would split the set too far is skipped.
  function automatic void track_step(int p, longint at, bit tick);
    longint increment;
    longint offset;
    longint start;
    longint length;
    longint arc_low [2];
    longint arc_high [2];
    int     arcs;
    longint low [2 * TRACK_PIECES];
    longint high [2 * TRACK_PIECES];
    int     pieces;
    string  what;

    increment = track_increment(p);
    offset = ((at - track_origin[p]) * increment) % TWO_POW_32;
    if (tick) begin
      start = (2 * TWO_POW_32 - increment - offset) % TWO_POW_32;
      length = increment;
    end else begin
      start = (TWO_POW_32 - offset) % TWO_POW_32;
      length = TWO_POW_32 - increment;
    end
    arcs = 1;
    arc_low[0] = start;
    arc_high[0] = start + length - 1;
    if (arc_high[0] >= TWO_POW_32) begin
      arc_high[0] = TWO_POW_32 - 1;
      arc_low[1] = 0;
      arc_high[1] = start + length - 1 - TWO_POW_32;
      arcs = 2;
    end

    pieces = 0;
    for (int i = 0; i < track_count[p]; i++)
      for (int a = 0; a < arcs; a++)
        if (track_low[p][i] <= arc_high[a] && arc_low[a] <= track_high[p][i]) begin
          low[pieces] = (track_low[p][i] > arc_low[a]) ? track_low[p][i] : arc_low[a];
          high[pieces] = (track_high[p][i] < arc_high[a]) ? track_high[p][i] : arc_high[a];
          pieces++;
        end
    if (pieces > TRACK_PIECES)
      return;
    if (pieces == 0) begin
      what = tick ? "pixel" : "DE low inside a line";
      fail($sformatf("panel %s: %s at panel clock %0d fits no accumulator start with increment 0x%08h (%0d pixels tracked)",
                     panel_name[p], what, at - track_origin[p], increment, track_pixels[p]));
      track_failed[p] = 1'b1;
      track_on[p] = 1'b0;
      return;
    end
    for (int i = 0; i < pieces; i++) begin
      track_low[p][i] = low[i];
      track_high[p][i] = high[i];
    end
    track_count[p] = pieces;
  endfunction

  function automatic void track_pixel(int p, bit inside_line);
    if (cfg_kp[p] != 0 || cfg_ki[p] != 0 || track_failed[p])
      return;
    if (!track_on[p]) begin
      track_on[p] = 1'b1;
      track_origin[p] = cycle[p];
      track_count[p] = 1;
      track_low[p][0] = TWO_POW_32 - track_increment(p);
      track_high[p][0] = TWO_POW_32 - 1;
      track_pixels[p] = 1;
      return;
    end
    if (inside_line)
      for (longint c = last_de[p] + 1; c < cycle[p]; c++)
        track_step(p, c, 1'b0);
    if (track_on[p])
      track_step(p, cycle[p], 1'b1);
    track_pixels[p]++;
  endfunction

  // PIXEL SAMPLE
  // Sampled on the receiver's edge, the rising edge of the forwarded clock.
  function automatic void sample(int p, logic de, logic [15:0] data);
    longint low_run;
    longint gap;
    cycle[p]++;
    if (!armed[p] || rst_n !== 1'b1)
      return;
    if ($isunknown(de) || $isunknown(data)) begin
      fail($sformatf("panel %s: DE or data unknown (de=%b data=%h)", panel_name[p], de, data));
      return;
    end
    if (held[p]) begin
      if (de || data != 16'h0000)
        fail($sformatf("panel %s: port drives de=%b data=%04h while the panel is in reset", panel_name[p], de, data));
      return;
    end
    if (!de) begin
      if (data != 16'h0000)
        fail($sformatf("panel %s: data %04h while DE is low", panel_name[p], data));
      return;
    end

    track_pixel(p, count[p] != 0 && cycle[p] - last_de[p] - 1 <= longest_gap(p));

    // A pixel gap longer than any tick spacing ends a short line (a frame restart); the partial
    // line is dropped and the pixel starts a new one.
    if (count[p] != 0) begin
      low_run = cycle[p] - last_de[p] - 1;
      if (low_run > longest_gap(p)) begin
        if (frame_fault[p] == "")
          frame_fault[p] = $sformatf("panel %s row %0d: line ends after %0d pixels (gap of %0d panel clocks, longest allowed %0d)",
                                     panel_name[p], row[p], count[p], low_run, longest_gap(p));
        short_lines[p]++;
        count[p] = 0;
      end
    end

    if (count[p] == 0) begin
      gap = cycle[p] - last_de[p] - 1;
      if (row[p] < 0) begin
        start_frame(p);
      end else if (row[p] + 1 >= cfg_v[p] || real'(gap) * rate[p] > real'(cfg_hb[p] + cfg_h[p] / 2)) begin
        finish_frame(p);
        start_frame(p);
      end else begin
        if (gap < cfg_hb[p] && frame_fault[p] == "")
          frame_fault[p] = $sformatf("panel %s row %0d: line gap of %0d panel clocks, H_BLANK is %0d ticks",
                                     panel_name[p], row[p] + 1, gap, cfg_hb[p]);
        row[p]++;
      end
      line_first[p] = cycle[p];
    end

    if (window_open[p]) begin
      window_pixels[p]++;
      if (data != 16'h0000)
        window_lit[p]++;
    end

    line_buffer[p][count[p]] = data;
    count[p]++;
    last_de[p] = cycle[p];
    last_de_time[p] = $realtime;
    if (count[p] == cfg_h[p])
      finish_line(p);
  endfunction

  for (genvar p = 0; p < 3; p++) begin : monitor
    always @(posedge panel_clk[p])
      sample(p, panel_de[p], panel_data[p]);
  end

  // DE COUNT
  // Panel clocks with DE high, whether or not the monitor is armed.
  int de_seen [3];

  for (genvar p = 0; p < 3; p++) begin : de_count
    always @(posedge panel_clk[p])
      if (panel_de[p] === 1'b1)
        de_seen[p]++;
  end

  // MONITOR CONTROL
  function automatic void monitor_arm(int p, int excused_frames);
    track_reset(p);
    armed[p] = 1'b1;
    held[p] = 1'b0;
    count[p] = 0;
    row[p] = -1;
    excuse_left[p] = excused_frames;
  endfunction

  // Called once PANEL_RESET (or rst_n) has reached the panel: the open line and frame are abandoned.
  function automatic void monitor_hold(int p);
    track_reset(p);
    frame_excused[p] = 1'b1;
    finish_frame(p);
    count[p] = 0;
    row[p] = -1;
    held[p] = 1'b1;
  endfunction

  function automatic void monitor_release(int p, int excused_frames);
    track_reset(p);
    held[p] = 1'b0;
    count[p] = 0;
    row[p] = -1;
    excuse_left[p] = excused_frames;
  endfunction

  // Frames that overlap a disturbance are not held to the black-line and frame-length rules,
  // but every pixel they show must still be right.
  function automatic void excuse_begin(int p);
    excuse_active[p] = 1'b1;
    frame_excused[p] = 1'b1;
  endfunction

  function automatic void excuse_end(int p, int frames_after);
    excuse_active[p] = 1'b0;
    excuse_left[p] = frames_after;
  endfunction

  function automatic void monitor_report();
    for (int p = 0; p < 3; p++)
      $display("panel %s: %0d frames checked, %0d excused, %0d lines shown, %0d black (%0d tolerated), %0d cut short, %0d pixels in the last tick track",
               panel_name[p], frames_checked[p], frames_excused[p], lines_shown[p], lines_black[p],
               black_tolerated[p], short_lines[p], track_pixels[p]);
  endfunction

  // SHARED VSYNC
  // With equal geometry and increment the three accumulators tick together, so line 0 of every
  // frame must start in the same panel clock on all ports. This sees a vsync skew between timing
  // generators only when a tick falls between the two arrival cycles; a skew that stays inside one
  // tick interval is invisible from the ports.
  function automatic void check_same_frame_start();
    int matched = 0;
    real t;
    bit in_b;
    bit in_c;
    for (int i = 0; i < frame_starts[0] && i < 256; i++) begin
      t = frame_first[0][i];
      in_b = 0;
      in_c = 0;
      for (int j = 0; j < frame_starts[1] && j < 256; j++)
        if (frame_first[1][j] > t - 100.0 && frame_first[1][j] < t + 100.0) begin
          in_b = 1;
          if (frame_first[1][j] != t)
            fail($sformatf("line 0 starts at %0.3f us on panel A and %0.3f us on panel B", t / 1000.0, frame_first[1][j] / 1000.0));
        end
      for (int j = 0; j < frame_starts[2] && j < 256; j++)
        if (frame_first[2][j] > t - 100.0 && frame_first[2][j] < t + 100.0) begin
          in_c = 1;
          if (frame_first[2][j] != t)
            fail($sformatf("line 0 starts at %0.3f us on panel A and %0.3f us on panel C", t / 1000.0, frame_first[2][j] / 1000.0));
        end
      if (in_b && in_c)
        matched++;
    end
    $display("shared vsync: %0d frame starts compared on all three ports", matched);
    if (matched < 2)
      fail($sformatf("shared vsync: only %0d frame starts seen on all three ports", matched));
  endfunction
