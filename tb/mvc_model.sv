// Reference model of mvc_top: packers, write bursts, frame buffers and the output raster
package mvc_model;

  timeunit 1ns;
  timeprecision 1ps;

  // Formats and raster
  localparam int INPUTS = 16;
  localparam int LINE_PIXELS = 960;
  localparam int LINE_WORDS = 120;
  localparam int LINE_BEATS = 550;
  localparam int ACTIVE_FIRST_BEAT = 48;
  localparam int ACTIVE_BEATS = 480;
  localparam int BLANK_BEATS = LINE_BEATS - ACTIVE_BEATS;
  localparam logic [15:0] BLACK = 16'h8010;
  localparam int OUTSTANDING_READS = 32;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BACKGROUND = 12'h008;
  localparam logic [11:0] REG_FRAME_LINES = 12'h00C;
  localparam logic [11:0] REG_VBLANK_LINES = 12'h010;
  localparam logic [11:0] REG_DRAM_BASE = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_INPUT_ERRORS = 12'h01C;
  localparam logic [11:0] REG_UNDERRUNS = 12'h020;
  localparam logic [11:0] REG_WINDOW = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D564301;
  localparam logic [31:0] CTRL_RESET = 32'h00000002;
  localparam logic [31:0] BACKGROUND_RESET = 32'h00108080;
  localparam logic [31:0] FRAME_LINES_RESET = 32'h0000021C;
  localparam logic [31:0] VBLANK_LINES_RESET = 32'h0000005A;
  localparam logic [31:0] WINDOW_RESET = 32'h80EB8080;

  // Clock periods in ns, set by the testbench
  real core_period = 8.695;
  real video_period = 13.468;
  real apb_period = 20.0;

  // Error reporting
  int errors = 0;
  int error_limit = 12;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.0f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  // Source pixel of input n, source frame f, line l, pixel x. The frame
  // number sits in both bytes, so no two frames of an input look alike.
  function automatic logic [15:0] source_pixel(int n, int f, int l, int x);
    logic [31:0] v;
    v = (32'(n) << 26) ^ (32'(l) << 14) ^ 32'(x);
    v = v * 32'h9E3779B1;
    v = v ^ (v >> 15);
    v = v * 32'h85EBCA77;
    v = v ^ (v >> 13);
    return v[15:0] ^ {f[7:0], f[7:0] ^ 8'h5A};
  endfunction

  // Colour {Y, Cb, Cr} as a pixel at position x
  function automatic logic [15:0] colour_pixel(logic [23:0] colour, int x);
    if (x % 2 == 0) return {colour[15:8], colour[23:16]};
    return {colour[7:0], colour[23:16]};
  endfunction

  function automatic logic [127:0] colour_word(logic [23:0] colour);
    logic [127:0] w;
    for (int i = 0; i < 8; i++) w[16*i +: 16] = colour_pixel(colour, i);
    return w;
  endfunction

  function automatic logic [31:0] dram_address(logic [4:0] base, int n, int buffer, int line, int word);
    return {base, 4'(n), 2'(buffer), 10'(line), 7'(word), 4'b0};
  endfunction

  // Register settings as the logic uses them
  class settings;
    logic [31:0] window [INPUTS];
    logic [23:0] background;
    int frame_lines;
    int vblank_lines;
    logic [4:0] dram_base;
    bit genlock;

    function new();
      foreach (window[n]) window[n] = WINDOW_RESET;
      background = BACKGROUND_RESET[23:0];
      frame_lines = FRAME_LINES_RESET;
      vblank_lines = VBLANK_LINES_RESET;
      dram_base = 0;
      genlock = 1;
    endfunction

    function settings copy();
      settings s = new();
      s.window = window;
      s.background = background;
      s.frame_lines = frame_lines;
      s.vblank_lines = vblank_lines;
      s.dram_base = dram_base;
      s.genlock = genlock;
      return s;
    endfunction
  endclass

  // An input frame as the packer writes it. The packer judges its length by
  // the FRAME_LINES it sampled at tuser (-1 where that is not known), and
  // the scheduler publishes it by the core copy in force at its end.
  class frame_record;
    int index;
    int number;
    int frame_lines;
    int sampled_lines;
    int lines;
    bit complete;
    bit dropped;
    bit optional;
    int buffer;
    int moves_allowed;
    int lines_kept;
    bit published;
    realtime completed_at;
    logic [127:0] words [];
    bit known [];

    function new(int index, int number, int frame_lines, int sampled_lines, bit optional);
      this.index = index;
      this.number = number;
      this.frame_lines = frame_lines;
      this.sampled_lines = sampled_lines;
      this.optional = optional;
      lines = 0;
      complete = 0;
      dropped = 0;
      buffer = -1;
      moves_allowed = 0;
      lines_kept = frame_lines;
      published = 0;
      completed_at = 0;
    endfunction

    function void set_word(int line, int k, logic [127:0] value, bit is_known);
      int at = line * LINE_WORDS + k;
      if (at >= words.size()) begin
        words = new[(line + 1) * LINE_WORDS](words);
        known = new[(line + 1) * LINE_WORDS](known);
      end
      words[at] = value;
      known[at] = is_known;
    endfunction

    function bit has_word(int line, int k);
      int at = line * LINE_WORDS + k;
      return at < known.size() && known[at];
    endfunction

    function logic [127:0] word(int line, int k);
      return words[line * LINE_WORDS + k];
    endfunction
  endclass

  class burst_record;
    frame_record frame;
    int line;
    int burst;
    bit first;
    bit last;
  endclass

  // Settings: the APB view, the copies in force, and a copy on its way
  settings holding = new();
  settings shown = new();
  settings pending;
  bit pending_landed = 0;

  // Frame height the packers sample at tuser. After a core reset the core
  // copy holds its reset value until the copy that the core asks for on
  // leaving reset lands, so the packer finds a frame started then short. The
  // scheduler may still publish it by the copy in force at its end, so such
  // frames are optional.
  int core_frame_lines = FRAME_LINES_RESET;
  bit core_frame_lines_uncertain = 0;

  // Packer state
  bit packer_started [INPUTS];
  frame_record packer_frame [INPUTS];
  int packer_pixels [INPUTS];
  bit packer_drop_line [INPUTS];
  bit packer_drop_frame [INPUTS];
  logic [127:0] packer_word [INPUTS];
  int packer_bursts [INPUTS];
  int frame_count [INPUTS];
  logic [127:0] wbuf_word [INPUTS][LINE_WORDS];
  bit wbuf_known [INPUTS][LINE_WORDS];

  // Expected INPUT_ERRORS bit: 0 clear, 1 set, 2 either, and when it was set
  int error_expected [INPUTS];
  realtime error_time [INPUTS];

  // Frames that the packer closed whole, which must all be published
  int frames_expected [INPUTS];

  // Write bursts: taken by the packer, address seen, data seen
  burst_record bursts_taken [INPUTS][$];
  burst_record bursts_addressed [INPUTS][$];
  burst_record bursts_written [INPUTS][$];

  // Triple buffers as seen on AXI4
  int write_buffer [INPUTS];
  int latest_buffer [INPUTS];
  bit buffer_uncertain [INPUTS];
  frame_record complete_frames [INPUTS][$];
  int frames_completed [INPUTS];

  // Measurement
  bit output_check_on = 0;
  bit measure_request = 0;
  bit measure_inputs [INPUTS];
  int measure_frame = -1;
  int line_index_now = 0;
  int line_starts = 0;
  int lines_checked = 0;
  bit measure_on = 0;
  longint measure_cycles = 0;
  longint read_beats = 0;
  longint write_beats = 0;
  longint input_stalls = 0;
  bit count_stalls = 0;
  int output_lines = 0;
  int underrun_lines = 0;
  int late_columns = 0;
  int frames_seen = 0;
  int lines_seen = 0;
  realtime last_line_start = 0;
  realtime last_frame_start = 0;
  realtime vblank_start = 0;
  int window_frames_shown [INPUTS];
  int window_frames_blank [INPUTS];

  // Where the checker tolerates departures
  realtime underrun_allowed_from = 0;
  realtime underrun_allowed_until = 0;
  int raster_tolerance = 0;
  realtime raster_free_until = 0;

  // Columns that a held read makes late. Words outside first to last must
  // still match, and a target may also allow its whole line as background.
  typedef struct {
    int frame;
    int line;
    int column;
    int word_first;
    int word_last;
    bit whole_line_ok;
  } late_target_t;
  late_target_t late_targets [$];

  // AXI4 slave controls
  int read_latency_min = 100;
  int read_latency_max = 200;
  int ready_percent = 85;
  int w_ready_percent = 85;
  int interleave_percent = 25;
  int rvalid_gap_percent = 5;
  int response_delay_min = 4;
  int response_delay_max = 40;
  bit bad_rresp_once = 0;
  bit bad_bresp_once = 0;
  int reads_outstanding = 0;
  int reads_outstanding_peak = 0;
  bit read_ids_used [32];
  int reads_issued [int];
  int longest_issue_wait = 0;

  // Read bursts held back, by input, line and burst of their address
  class read_hold;
    int input_index;
    int line;
    int burst;
    bit taken;
    bit released;
  endclass
  read_hold holds [$];

  // AR held low from the acceptance of one read burst until the bench
  // clears ar_stalled
  int ar_stall_input = -1;
  int ar_stall_line = 0;
  int ar_stall_burst = 0;
  bit ar_stalled = 0;

  // Video sources: off, full rate (37.125 MHz pixels), one pixel a cycle in
  // lines of the full-rate length, or one pixel a cycle in lines of 1100 cycles
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FULL_RATE = 1;
  localparam int SOURCE_EVERY_CYCLE = 2;
  localparam int SOURCE_FAST = 3;

  // Line faults act on one line, frame faults on a whole source frame. A
  // cut line is short and has no tlast, so the next tuser closes it.
  localparam int FAULT_SHORT_LINE = 1;
  localparam int FAULT_LONG_LINE = 2;
  localparam int FAULT_NO_TLAST = 3;
  localparam int FAULT_CUT_LINE = 4;
  localparam int FAULT_SHORT_FRAME = 5;
  localparam int FAULT_LONG_FRAME = 6;
  localparam int FAULT_NO_TUSER = 7;
  localparam int FAULT_STOP = 8;

  typedef struct {
    int frame;
    int line;
    int kind;
    int pixels;
  } fault_t;

  int source_mode [INPUTS];
  int source_delay [INPUTS];
  int source_frame_lines = 4;
  int source_blank_lines = 1;
  // Blanking beyond the whole lines, in quarter lines. Each source adds them
  // up and takes one more blank line whenever they reach four, so that its
  // frames last as long as the output's (22 and 23 lines for 90 output lines).
  int source_blank_quarters = 0;
  fault_t faults [INPUTS][$];
  bit cut_request [INPUTS];
  bit source_stopped [INPUTS];
  int source_frames [INPUTS];

  function automatic void add_fault(int n, int frame, int line, int kind, int pixels = 0);
    fault_t f;
    f.frame = frame;
    f.line = line;
    f.kind = kind;
    f.pixels = pixels;
    faults[n].push_back(f);
  endfunction

  function automatic void clear_inputs();
    for (int n = 0; n < INPUTS; n++) begin
      packer_started[n] = 0;
      packer_frame[n] = null;
      packer_pixels[n] = 0;
      packer_drop_line[n] = 0;
      packer_drop_frame[n] = 0;
      packer_bursts[n] = 0;
      bursts_taken[n].delete();
      bursts_addressed[n].delete();
      bursts_written[n].delete();
      write_buffer[n] = -1;
      latest_buffer[n] = -1;
      buffer_uncertain[n] = 1;
      complete_frames[n].delete();
      error_expected[n] = 0;
      error_time[n] = 0;
    end
  endfunction

  // Everything a run leaves behind, for the next part of a run
  function automatic void clear_run_state();
    holds.delete();
    ar_stall_input = -1;
    ar_stalled = 0;
    late_targets.delete();
    reads_issued.delete();
    measure_request = 0;
    measure_on = 0;
    count_stalls = 0;
    input_stalls = 0;
    underrun_lines = 0;
    late_columns = 0;
    underrun_allowed_from = 0;
    underrun_allowed_until = 0;
    raster_tolerance = 0;
    raster_free_until = 0;
    bad_rresp_once = 0;
    bad_bresp_once = 0;
    w_ready_percent = ready_percent;
    holding = new();
    shown = new();
    pending = null;
    pending_landed = 0;
    core_frame_lines = FRAME_LINES_RESET;
    core_frame_lines_uncertain = 0;
    source_frame_lines = 4;
    source_blank_lines = 1;
    source_blank_quarters = 0;
  endfunction

  function automatic void initialize();
    clear_inputs();
    for (int n = 0; n < INPUTS; n++) begin
      frame_count[n] = 0;
      frames_completed[n] = 0;
      frames_expected[n] = 0;
      source_mode[n] = SOURCE_OFF;
      source_delay[n] = 0;
      faults[n].delete();
      cut_request[n] = 0;
      source_stopped[n] = 0;
      source_frames[n] = 0;
      window_frames_shown[n] = 0;
      window_frames_blank[n] = 0;
      measure_inputs[n] = 1;
      for (int k = 0; k < LINE_WORDS; k++) wbuf_known[n][k] = 0;
    end
    foreach (read_ids_used[i]) read_ids_used[i] = 0;
  endfunction

  // Core reset: packers, scheduler and AXI4 start again. The write buffer
  // SRAMs keep their contents, and so does DRAM.
  function automatic void core_reset();
    clear_inputs();
    core_frame_lines = FRAME_LINES_RESET;
    core_frame_lines_uncertain = 0;
  endfunction

  // Packer
  function automatic void push_burst(int n, int line, int burst);
    burst_record b = new();
    b.frame = packer_frame[n];
    b.line = line;
    b.burst = burst;
    b.first = line == 0 && burst == 0;
    b.last = burst == 7 && line == b.frame.frame_lines - 1;
    bursts_taken[n].push_back(b);
  endfunction

  function automatic void store_word(int n, int k, logic [127:0] value);
    packer_frame[n].set_word(packer_frame[n].lines, k, value, 1);
    wbuf_word[n][k] = value;
    wbuf_known[n][k] = 1;
  endfunction

  function automatic void close_line(int n, bit short_line);
    frame_record f = packer_frame[n];
    int line = f.lines;
    int full = packer_pixels[n] / 8;
    if (short_line && packer_pixels[n] % 8 != 0) begin
      logic [127:0] w = packer_word[n];
      for (int i = packer_pixels[n] % 8; i < 8; i++) w[16*i +: 16] = BLACK;
      store_word(n, full, w);
      full++;
    end
    for (int k = full; k < LINE_WORDS; k++) f.set_word(line, k, wbuf_word[n][k], wbuf_known[n][k]);
    for (int b = packer_bursts[n]; b < 8; b++) push_burst(n, line, b);
    f.lines++;
    if (f.lines == f.frame_lines) begin
      f.complete = 1;
      if (!f.optional) frames_expected[n]++;
    end
    packer_pixels[n] = 0;
    packer_bursts[n] = 0;
  endfunction

  function automatic void set_error(int n);
    if (error_expected[n] != 1) error_time[n] = $realtime;
    error_expected[n] = 1;
  endfunction

  function automatic void allow_error(int n);
    if (error_expected[n] == 0) error_expected[n] = 2;
  endfunction

  // One pixel taken on vinN (tvalid and tready both 1)
  function automatic void pixel_taken(int n, logic [15:0] data, bit last, bit user);
    frame_record f;
    int sampled;
    int length;
    if (user) begin
      if (packer_started[n]) begin
        f = packer_frame[n];
        if (packer_pixels[n] > 0) begin
          close_line(n, 1);
          set_error(n);
        end
        if (f.lines < f.frame_lines) begin
          f.dropped = 1;
          set_error(n);
        end else if (f.sampled_lines < 0) begin
          allow_error(n);
        end else if (f.lines < f.sampled_lines) begin
          set_error(n);
        end
      end
      packer_started[n] = 1;
      frame_count[n]++;
      sampled = core_frame_lines_uncertain ? -1 : core_frame_lines;

      // The core copy can run ahead of the shown settings after a core
      // reset with a copy pending, and the scheduler follows the core copy
      length = core_frame_lines_uncertain ? shown.frame_lines : core_frame_lines;
      packer_frame[n] = new(n, frame_count[n], length, sampled, sampled != length);
      packer_pixels[n] = 0;
      packer_bursts[n] = 0;
      packer_drop_line[n] = 0;
      packer_drop_frame[n] = 0;
    end else if (!packer_started[n]) begin
      allow_error(n);
      return;
    end
    f = packer_frame[n];
    if (packer_drop_frame[n]) return;
    if (packer_drop_line[n]) begin
      set_error(n);
      if (last) packer_drop_line[n] = 0;
      return;
    end
    if (f.lines >= f.frame_lines) begin
      packer_drop_frame[n] = 1;
      set_error(n);
      return;
    end
    packer_word[n][16*(packer_pixels[n] % 8) +: 16] = data;
    packer_pixels[n]++;
    if (packer_pixels[n] % 8 == 0) begin
      int k = packer_pixels[n] / 8 - 1;
      store_word(n, k, packer_word[n]);
      if (k % 16 == 15 || k == LINE_WORDS - 1) begin
        push_burst(n, f.lines, k / 16);
        packer_bursts[n] = k / 16 + 1;
      end
    end
    if (last) begin
      if (packer_pixels[n] < LINE_PIXELS) set_error(n);
      close_line(n, packer_pixels[n] < LINE_PIXELS);
    end else if (packer_pixels[n] == LINE_PIXELS) begin
      close_line(n, 0);
      packer_drop_line[n] = 1;
    end
  endfunction

  // Write burst address accepted on AW
  function automatic void write_address(int id, logic [31:0] addr, int len, int open_responses);
    int n = addr[26:23];
    int buffer = addr[22:21];
    int line = addr[20:11];
    int word = addr[10:4];
    burst_record b;
    if (id >= INPUTS || id != n) begin
      fail($sformatf("AW: awid %0d with address 0x%08h of input %0d", id, addr, n));
      return;
    end
    if (addr[31:27] != shown.dram_base && (pending == null || addr[31:27] != pending.dram_base))
      fail($sformatf("AW: address 0x%08h outside DRAM_BASE 0x%02h", addr, shown.dram_base));
    // A dropped frame's remaining bursts may be skipped, and so may those
    // of lines that the frame need not keep
    while (bursts_taken[n].size() > 0) begin
      b = bursts_taken[n][0];
      if (b.line == line && 16 * b.burst == word) break;
      if (!b.frame.dropped && b.line < b.frame.lines_kept) break;
      void'(bursts_taken[n].pop_front());
    end
    if (bursts_taken[n].size() == 0) begin
      fail($sformatf("AW: input %0d burst at 0x%08h before its data was taken", n, addr));
      return;
    end
    b = bursts_taken[n].pop_front();
    if (b.line != line || 16 * b.burst != word)
      fail($sformatf("AW: input %0d wrote line %0d word %0d, expected line %0d burst %0d",
                     n, line, word, b.line, b.burst));
    if (len != (b.burst == 7 ? 7 : 15))
      fail($sformatf("AW: input %0d burst %0d with awlen %0d", n, b.burst, len));
    if (b.first) begin
      if (open_responses != 0)
        fail($sformatf("AW: input %0d frame started with %0d responses of the last frame open", n, open_responses));
      if (!buffer_uncertain[n]) begin
        if (write_buffer[n] >= 0 && buffer != write_buffer[n])
          fail($sformatf("AW: input %0d left buffer %0d after a dropped frame for %0d", n, write_buffer[n], buffer));
        if (write_buffer[n] < 0 && buffer == latest_buffer[n])
          fail($sformatf("AW: input %0d writes over its latest complete frame in buffer %0d", n, buffer));
      end
      buffer_uncertain[n] = 0;
      b.frame.buffer = buffer;
      write_buffer[n] = buffer;
    end else if (b.frame.buffer >= 0 && buffer != b.frame.buffer && b.frame.moves_allowed > 0) begin
      note($sformatf("AW: input %0d frame %0d moved from buffer %0d to %0d at line %0d burst %0d", n, b.frame.number,
                     b.frame.buffer, buffer, line, word / 16));
      b.frame.moves_allowed--;
      b.frame.buffer = buffer;
      write_buffer[n] = buffer;
    end else if (b.frame.buffer >= 0 && buffer != b.frame.buffer) begin
      fail($sformatf("AW: input %0d frame moved from buffer %0d to %0d at line %0d burst %0d", n, b.frame.buffer,
                     buffer, line, word / 16));
    end else if (b.frame.buffer < 0) begin
      b.frame.buffer = buffer;
    end
    bursts_addressed[n].push_back(b);
  endfunction

  // Write burst data complete
  function automatic void write_data(int id, logic [31:0] addr, logic [127:0] data [$]);
    burst_record b;
    int mismatches = 0;
    if (id >= INPUTS || bursts_addressed[id].size() == 0) return;
    b = bursts_addressed[id].pop_front();
    foreach (data[i]) begin
      int k = 16 * b.burst + i;
      if (!b.frame.has_word(b.line, k)) begin
        b.frame.set_word(b.line, k, data[i], 1);
      end else if (b.frame.word(b.line, k) !== data[i]) begin
        if (mismatches == 0)
          fail($sformatf("W: input %0d frame %0d line %0d word %0d is %032h, expected %032h",
                         id, b.frame.number, b.line, k, data[i], b.frame.word(b.line, k)));
        mismatches++;
      end
    end
    if (mismatches > 1) note($sformatf("W: %0d words of that burst differ", mismatches));
    bursts_written[id].push_back(b);
  endfunction

  // Write response handshake
  function automatic void write_response(int id);
    burst_record b;
    frame_record f;
    if (id >= INPUTS || bursts_written[id].size() == 0) return;
    b = bursts_written[id].pop_front();
    f = b.frame;

    // A frame publishes once, at the end of its last line or at the first
    // response of a line that it need not keep
    if (f.published || !(b.last || b.line >= f.lines_kept)) return;
    f.published = 1;
    f.completed_at = $realtime;
    frames_completed[id]++;
    complete_frames[id].push_back(f);
    if (complete_frames[id].size() > 4) void'(complete_frames[id].pop_front());
    latest_buffer[id] = f.buffer;
    write_buffer[id] = -1;
    buffer_uncertain[id] = f.optional;
  endfunction

  // Read burst address accepted on AR
  function automatic void read_address(int id, logic [31:0] addr, int len);
    int n = addr[26:23];
    int buffer = addr[22:21];
    int line = addr[20:11];
    int word = addr[10:4];
    int y = (n % 4) * shown.frame_lines + line;
    if (reads_issued.exists(y)) reads_issued[y]++;
    else reads_issued[y] = 1;
    if (addr[31:27] != shown.dram_base && (pending == null || addr[31:27] != pending.dram_base))
      fail($sformatf("AR: address 0x%08h outside DRAM_BASE 0x%02h", addr, shown.dram_base));
    if (word % 16 != 0 || len != (word == 112 ? 7 : 15))
      fail($sformatf("AR: address 0x%08h with arlen %0d", addr, len));
    if (line >= shown.frame_lines && (pending == null || line >= pending.frame_lines))
      fail($sformatf("AR: address 0x%08h reads line %0d of a %0d-line frame", addr, line, shown.frame_lines));
    if (!buffer_uncertain[n] && buffer == write_buffer[n])
      fail($sformatf("AR: input %0d read from buffer %0d while it is written", n, buffer));
    if (frames_completed[n] == 0)
      fail($sformatf("AR: input %0d read before any frame of it was complete", n));
    if (!shown.window[n][31] && pending == null)
      fail($sformatf("AR: input %0d read while its window is disabled", n));
  endfunction

  // Whether some read of the output line two lines on is still to be
  // issued. The design's line start can be up to a line ahead of the
  // checker's, so the line after the next one is the first that is surely
  // in its prefetch window.
  function automatic bit read_demand();
    int y = line_index_now + 2;
    if (y >= 4 * shown.frame_lines) return 0;
    return !reads_issued.exists(y) || reads_issued[y] < 32;
  endfunction

  // Output word of window n, window line l, word k. A null frame is a blank slot.
  function automatic logic [127:0] output_word(settings s, int n, int l, int k, frame_record f,
                                               output logic [127:0] care);
    logic [31:0] w = s.window[n];
    int border = w[27:24];
    logic [127:0] value;
    bit have;
    care = '1;
    if (!w[31] || f == null) return colour_word(s.background);
    have = f.has_word(l, k);
    value = have ? f.word(l, k) : '0;
    if (!have) care = '0;
    for (int i = 0; i < 8; i++) begin
      int x = 8 * k + i;
      if (x < border || x > LINE_PIXELS - 1 - border || l < border || l > s.frame_lines - 1 - border) begin
        value[16*i +: 16] = colour_pixel(w[23:0], x);
        care[16*i +: 16] = '1;
      end
    end
    return value;
  endfunction

  // Frames that a window starting at line_start may show. A frame qualifies
  // if it was the latest complete one at some time between the window's
  // first prefetch (three lines ahead) and its deadline.
  function automatic void window_choices(int n, realtime line_start, ref frame_record choices [$],
                                         output bit blank_ok);
    real line_ns = LINE_BEATS * video_period;
    realtime earliest = line_start - 3.5 * line_ns;
    realtime latest = line_start + 0.5 * line_ns;
    bit must_show = 0;
    choices.delete();
    for (int i = 0; i < complete_frames[n].size(); i++) begin
      frame_record f = complete_frames[n][i];
      bit superseded = 0;
      if (f.completed_at > latest) continue;
      for (int j = i + 1; j < complete_frames[n].size(); j++)
        if (!complete_frames[n][j].optional && complete_frames[n][j].completed_at < earliest) superseded = 1;
      if (superseded) continue;
      choices.push_back(f);
      if (!f.optional && f.completed_at < earliest) must_show = 1;
    end
    blank_ok = !must_show;
  endfunction

endpackage
