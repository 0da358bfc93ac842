// Output raster checker: line timing, frame shape and every pixel against the model
module mvc_output_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic         tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  import mvc_model::*;

  localparam int LINE_OK = 0;
  localparam int LINE_UNDERRUN = 1;
  localparam int LINE_BAD = 2;

  // One way the current output frame may be built: one set of settings and,
  // per window, the input frames (or the blank slot) still consistent with it
  class frame_view;
    settings setup;
    bit from_pending;
    frame_record options [INPUTS][$];
    bit blank_ok [INPUTS];
    bit ready [INPUTS];
    string problem;

    function new(settings setup, bit from_pending);
      this.setup = setup;
      this.from_pending = from_pending;
      foreach (ready[n]) ready[n] = 0;
    endfunction
  endclass

  frame_view views [$];
  logic [127:0] words [ACTIVE_BEATS];
  int reset_edges;
  bit in_frame;
  bit gap_known;
  int run;
  int gap;
  int expected_gap;
  int line_index;
  realtime line_start;

  function automatic int first_mismatch(settings setup, int n, int l, int c, frame_record f);
    for (int k = 0; k < LINE_WORDS; k++) begin
      logic [127:0] care;
      logic [127:0] expected = output_word(setup, n, l, k, f, care);
      if (((words[LINE_WORDS * c + k] ^ expected) & care) != 0) return k;
    end
    return LINE_WORDS;
  endfunction

  function automatic int late_target(int y, int c);
    foreach (late_targets[i])
      if (late_targets[i].frame == frames_seen && late_targets[i].line == y && late_targets[i].column == c) return i;
    return -1;
  endfunction

  function automatic bit late_line_ok(int y);
    foreach (late_targets[i])
      if (late_targets[i].frame == frames_seen && late_targets[i].line == y && late_targets[i].whole_line_ok) return 1;
    return 0;
  endfunction

  function automatic bit late_column_ok(settings setup, int n, int l, int c, frame_record f, int target);
    for (int k = 0; k < LINE_WORDS; k++) begin
      logic [127:0] care;
      logic [127:0] expected = output_word(setup, n, l, k, f, care);
      if (k >= late_targets[target].word_first && k <= late_targets[target].word_last) continue;
      if (((words[LINE_WORDS * c + k] ^ expected) & care) != 0) return 0;
    end
    return 1;
  endfunction

  function automatic void prepare_window(frame_view v, int n, realtime window_start);
    frame_record choices [$];
    bit blank_ok;
    window_choices(n, window_start, choices, blank_ok);
    v.options[n] = choices;
    v.blank_ok[n] = blank_ok || !v.setup.window[n][31];
    v.ready[n] = 1;
  endfunction

  function automatic string describe(frame_view v, int y, int c, int k, frame_record f);
    logic [127:0] care;
    int n = 4 * c + y / v.setup.frame_lines;
    int l = y % v.setup.frame_lines;
    logic [127:0] expected = output_word(v.setup, n, l, k, f, care);
    return $sformatf("line %0d column %0d word %0d (input %0d line %0d, %s) is %032h, expected %032h",
                     y, c, k, n, l, f == null ? "blank" : $sformatf("frame %0d", f.number),
                     words[LINE_WORDS * c + k], expected);
  endfunction

  // Check one whole line against one view
  function automatic int check_view(frame_view v, int y);
    int fl = v.setup.frame_lines;
    int l = y % fl;
    logic [127:0] background = colour_word(v.setup.background);
    for (int c = 0; c < 4; c++) begin
      int n = 4 * c + y / fl;
      frame_record candidates [$];
      frame_record matching [$];
      bit blank_matches = 0;
      int longest = -1;
      frame_record closest;
      int start;
      int target;
      if (!v.ready[n]) prepare_window(v, n, line_start - l * LINE_BEATS * video_period);
      if (v.blank_ok[n]) candidates.push_back(null);
      for (int i = 0; i < v.options[n].size(); i++) candidates.push_back(v.options[n][i]);
      foreach (candidates[i]) begin
        int m = first_mismatch(v.setup, n, l, c, candidates[i]);
        if (m == LINE_WORDS) begin
          if (candidates[i] == null) blank_matches = 1;
          else matching.push_back(candidates[i]);
        end
        if (m > longest) begin
          longest = m;
          closest = candidates[i];
        end
      end
      if (blank_matches || matching.size() > 0) begin
        v.options[n] = matching;
        v.blank_ok[n] = blank_matches;
        continue;
      end
      if (candidates.size() == 0) begin
        v.problem = $sformatf("line %0d column %0d: input %0d has no frame to show", y, c, n);
        return LINE_BAD;
      end
      target = late_target(y, c);
      if (target >= 0 && late_column_ok(v.setup, n, l, c, closest, target)) begin
        late_columns++;
        note($sformatf("late column %0d of line %0d seen", c, y));
        continue;
      end
      start = LINE_WORDS * c + longest;
      for (int w = start; w < ACTIVE_BEATS; w++)
        if (words[w] !== background) begin
          v.problem = describe(v, y, c, longest, closest);
          return LINE_BAD;
        end
      v.problem = $sformatf("line %0d background from beat %0d", y, start);
      return LINE_UNDERRUN;
    end
    return LINE_OK;
  endfunction

  function automatic void check_line(int y);
    int best = LINE_BAD;
    int result [$];
    frame_view kept [$];
    string problem;
    bit underrun_ok = line_start >= underrun_allowed_from && line_start <= underrun_allowed_until;
    if (views.size() == 0) return;
    foreach (views[i]) begin
      int r = check_view(views[i], y);
      result.push_back(r);
      if (r < best) best = r;
    end
    problem = views[0].problem;
    foreach (views[i])
      if (result[i] == best) begin
        kept.push_back(views[i]);
        problem = views[i].problem;
      end
    views = kept;
    if (best == LINE_OK) begin
      if (measure_on) output_lines++;
    end else if (best == LINE_UNDERRUN) begin
      underrun_lines++;
      if (underrun_ok || late_line_ok(y))
        note($sformatf("underrun: %s", problem));
      else
        fail($sformatf("output underrun: %s", problem));
    end else begin
      fail($sformatf("output: %s", problem));
    end
  endfunction

  // Output frames
  function automatic void close_frame();
    frame_view v;
    if (views.size() == 0) return;
    v = views[0];
    foreach (views[i])
      if (!views[i].from_pending) v = views[i];
    if (views.size() == 1 && v.from_pending && pending != null) begin
      shown = pending;
      pending = null;
      pending_landed = 0;
      note("new settings in force");
    end
    for (int n = 0; n < INPUTS; n++) begin
      if (!v.ready[n]) continue;
      if (v.options[n].size() > 0 && !v.blank_ok[n] && v.setup.window[n][31]) window_frames_shown[n]++;
      else if (v.options[n].size() == 0) window_frames_blank[n]++;
    end
    views.delete();
  endfunction

  function automatic void open_frame();
    frame_view v;
    frames_seen++;
    last_frame_start = line_start;
    if (pending != null && pending_landed) begin
      shown = pending;
      pending = null;
      pending_landed = 0;
      note("new settings in force");
    end
    v = new(shown, 0);
    views.push_back(v);
    if (pending != null) begin
      v = new(pending, 1);
      views.push_back(v);
    end
    if (measure_request && !measure_on) begin
      bit all_shown = 1;
      for (int n = 0; n < INPUTS; n++)
        if (measure_inputs[n] && (complete_frames[n].size() == 0
            || complete_frames[n][0].completed_at > line_start - 4 * LINE_BEATS * video_period)) all_shown = 0;
      if (all_shown) begin
        measure_on = 1;
        measure_frame = frames_seen;
        note("measurement starts");
      end
    end
  endfunction

  function automatic void line_begins();
    bit timing_free = $realtime < raster_free_until;
    line_start = $realtime - ACTIVE_FIRST_BEAT * video_period;
    last_line_start = line_start;
    line_starts++;
    if (tuser) begin
      if (in_frame && line_index != 4 * shown.frame_lines - 1 && !timing_free)
        fail($sformatf("output frame of %0d active lines", line_index + 1));
      if (!in_frame) gap_known = 0;
      close_frame();
      open_frame();

      // The blanking just ended follows the copy that the video took at its
      // start, which is the new frame's
      expected_gap = BLANK_BEATS + LINE_BEATS * shown.vblank_lines;
      line_index = 0;
      in_frame = 1;
    end else if (in_frame) begin
      line_index++;
      expected_gap = BLANK_BEATS;
      if (line_index >= 4 * shown.frame_lines) begin
        fail($sformatf("no vout_tuser after %0d active lines", line_index));
        close_frame();
        in_frame = 0;
      end
    end
    if (in_frame && gap_known && !timing_free && (gap > expected_gap + raster_tolerance
        || gap < expected_gap - raster_tolerance))
      fail($sformatf("%0d blank beats before line %0d, expected %0d", gap, line_index, expected_gap));
    line_index_now = line_index;
    gap_known = 1;
  endfunction

  function automatic void line_ends(bit whole);
    if (!in_frame) return;
    lines_seen++;
    reads_issued.delete(line_index);
    if (!whole) begin
      if ($realtime >= raster_free_until)
        fail($sformatf("line %0d cut after %0d beats", line_index, run));
      else
        note($sformatf("line %0d cut after %0d beats", line_index, run));
      return;
    end
    check_line(line_index);
    if (line_index == 4 * shown.frame_lines - 1) vblank_start = $realtime + (LINE_BEATS - 528) * video_period;
    lines_checked++;
  endfunction

  initial begin
    reset_edges = 0;
    in_frame = 0;
    gap_known = 0;
    run = 0;
    gap = 0;
    line_index = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2 && tvalid) fail("vout_tvalid high during video reset");
      reset_edges++;
      in_frame = 0;
      gap_known = 0;
      run = 0;
      views.delete();
    end else if (!output_check_on) begin
      reset_edges = 0;
      in_frame = 0;
      gap_known = 0;
      run = 0;
    end else begin
      reset_edges = 0;
      if (tvalid) begin
        if (run == 0) line_begins();
        else if (tuser) fail($sformatf("vout_tuser on beat %0d of a line", run));
        if (run < ACTIVE_BEATS) words[run] = tdata;
        run++;
        if (tlast) begin
          if (run != ACTIVE_BEATS) fail($sformatf("vout_tlast on beat %0d of a line", run - 1));
          line_ends(run == ACTIVE_BEATS);
          run = 0;
          gap = 0;
        end else if (run == ACTIVE_BEATS + 1) begin
          fail("active line longer than 480 beats");
        end
      end else begin
        if (tlast || tuser) fail("vout_tlast or vout_tuser high without vout_tvalid");
        if (run > 0) begin
          line_ends(0);
          run = 0;
          gap = 0;
        end
        gap++;
      end
    end
  end

endmodule
