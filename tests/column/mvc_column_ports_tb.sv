// Port-level testbench of the partition mvc_column with a reference packer and a model of the top
`timescale 1ns/1ps

module mvc_column_ports_tb;

  localparam logic [15:0] BLACK = 16'h8010;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_FAILURES = 20;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [15:0] data;
    logic [2:0]  hold_burst;
    logic        hold_release;
    logic        hold_early;
    logic [2:0]  early_burst;
    logic [11:0] gap;
  } item_t;

  typedef struct packed {
    int            input_number;
    int            burst;
    int            line;
    int            hold_until;
    logic          hold_early;
    int            hold_deadline;
    int            release_delay;
    logic          skipped;
    logic          older;
    int            early_cycle;
    logic          newer;
    logic [1:0]    held_count;
    logic [31:0]  held_pixels;
    logic          after_wait;
    logic [15:0]   known;
    logic [2047:0] words;
  } job_t;

  // One expected write-buffer read, with the burst it belongs to
  typedef struct packed {
    logic         known;
    logic [127:0] value;
    int           input_number;
    int           line;
    int           burst;
    int           word;
    logic         last;
    logic         skipped;
    logic         older;
    logic         newer;
    logic         after_wait;
    logic [1:0]   held_count;
    logic [31:0]  held_pixels;
  } read_t;

  // Pixels taken for a slot that still held an unread burst
  typedef struct packed {
    int          old_line;
    int          new_line;
    int          cycle;
    logic [1:0]  count;
    logic [31:0] pixels;
  } early_t;

  // Clock
  real  period_ns = 8.695;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Partition ports
  logic         rst_n = 1'b0;
  logic [15:0]  tdata [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  logic [3:0]   tvalid = '0;
  logic [3:0]   tready;
  logic [3:0]   tlast = '0;
  logic [3:0]   tuser = '0;
  logic [9:0]   cfg_frame_lines = 10'd4;
  logic         wb_wr_slot = 1'b0;
  logic [1:0]   wb_wr_input = '0;
  logic         wb_rd_en = 1'b0;
  logic [8:0]   wb_rd_addr = '0;
  logic [127:0] wb_rd_data;
  logic [3:0]   wb_queue_high;
  logic [3:0]   wb_burst_done;
  logic [3:0]   wb_frame_first;
  logic [3:0]   vin_error;
  logic         lc_wr_en = 1'b0;
  logic         lc_rd_en = 1'b0;
  logic [8:0]   lc_addr = '0;
  logic [127:0] lc_wr_data = '0;
  logic [127:0] lc_rd_data;
  logic         scan_out;

  mvc_column dut (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out),
    .vin0_tdata      (tdata[0]),
    .vin0_tvalid     (tvalid[0]),
    .vin0_tready     (tready[0]),
    .vin0_tlast      (tlast[0]),
    .vin0_tuser      (tuser[0]),
    .vin1_tdata      (tdata[1]),
    .vin1_tvalid     (tvalid[1]),
    .vin1_tready     (tready[1]),
    .vin1_tlast      (tlast[1]),
    .vin1_tuser      (tuser[1]),
    .vin2_tdata      (tdata[2]),
    .vin2_tvalid     (tvalid[2]),
    .vin2_tready     (tready[2]),
    .vin2_tlast      (tlast[2]),
    .vin2_tuser      (tuser[2]),
    .vin3_tdata      (tdata[3]),
    .vin3_tvalid     (tvalid[3]),
    .vin3_tready     (tready[3]),
    .vin3_tlast      (tlast[3]),
    .vin3_tuser      (tuser[3]),
    .cfg_frame_lines (cfg_frame_lines),
    .wb_wr_slot      (wb_wr_slot),
    .wb_wr_input     (wb_wr_input),
    .wb_rd_en        (wb_rd_en),
    .wb_rd_addr      (wb_rd_addr),
    .wb_rd_data      (wb_rd_data),
    .wb_queue_high   (wb_queue_high),
    .wb_burst_done   (wb_burst_done),
    .wb_frame_first  (wb_frame_first),
    .vin_error       (vin_error),
    .lc_wr_en        (lc_wr_en),
    .lc_rd_en        (lc_rd_en),
    .lc_addr         (lc_addr),
    .lc_wr_data      (lc_wr_data),
    .lc_rd_data      (lc_rd_data)
  );

  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Pixel streams
  item_t stream [4][$];
  int    directed_items [4] = '{0, 0, 0, 0};

  function automatic void add_pixels(int n, int pixels, bit user, bit last, int hold_burst = 0, bit hold_release = 1'b0,
                                     int early_burst = -1);
    for (int i = 0; i < pixels; i++) begin
      item_t item;
      item = '0;
      item.user = user && i == 0;
      item.last = last && i == pixels - 1;
      item.data = 16'($urandom);
      item.hold_burst = i == 0 ? 3'(hold_burst) : 3'd0;
      item.hold_release = hold_release && i == 0;
      item.hold_early = early_burst >= 0 && i == 0;
      item.early_burst = 3'(early_burst);
      stream[n].push_back(item);
    end
  endfunction

  function automatic void add_gap(int n, int cycles);
    item_t item;
    item = '0;
    item.gap = 12'(cycles);
    stream[n].push_back(item);
  endfunction

  function automatic void add_frame(int n, int lines);
    for (int l = 0; l < lines; l++)
      add_pixels(n, 960, l == 0, 1'b1);
  endfunction

  // Bad lines and frames, and a line cut by tuser at the first word of a
  // burst whose slot the top has not read out yet
  function automatic void add_directed(int n, int cut_burst);
    add_pixels(n, 5 + $urandom_range(10), 1'b0, 1'b1);
    add_pixels(n, 3, 1'b0, 1'b0);
    add_frame(n, 4);
    add_gap(n, 150);

    add_pixels(n, 1, 1'b1, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);

    add_pixels(n, 960, 1'b1, 1'b1);
    add_pixels(n, 961 + $urandom_range(100), 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1, cut_burst);
    add_pixels(n, 128 * cut_burst, 1'b0, 1'b0);

    add_pixels(n, 33, 1'b1, 1'b1, 0, 1'b1);
    add_pixels(n, 1000, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 20, 1'b0, 1'b1);
    add_gap(n, 300);

    add_pixels(n, 960, 1'b1, 1'b1);
    add_pixels(n, 1000, 1'b0, 1'b0);
    add_pixels(n, 1, 1'b0, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    add_pixels(n, 990, 1'b0, 1'b0);
    add_frame(n, 4);
    add_gap(n, 100);

    // Short lines and cuts with every number of pixels in the open word
    for (int r = 1; r < 8; r++)
      add_pixels(n, 8 * $urandom_range(30) + r, r == 1 || r == 5, 1'b1);
    add_pixels(n, 960, 1'b0, 1'b1);
    for (int r = 0; r < 8; r++) begin
      add_pixels(n, 8 * (1 + $urandom_range(40)) + r, 1'b1, 1'b0);
      if (r % 3 == 0)
        add_gap(n, 80);
    end
    add_frame(n, 4);
    add_gap(n, 100);

    // Read-outs held until the next line has taken a pixel early for the
    // slot: in mid-line, at a line start, and at a frame start after a full
    // line, a long line, a line without tlast, a cut and a long frame
    add_pixels(n, 960, 1'b1, 1'b1, 0, 1'b0, 1 + $urandom_range(5));
    add_pixels(n, 960, 1'b0, 1'b1, 0, 1'b0, 0);
    add_pixels(n, 960, 1'b0, 1'b1, 0, 1'b0, 7);
    add_pixels(n, 960, 1'b0, 1'b1, 0, 1'b0, 0);
    add_pixels(n, 1000 + $urandom_range(50), 1'b1, 1'b1, 0, 1'b0, 0);
    add_pixels(n, 970 + $urandom_range(30), 1'b1, 1'b0, 0, 1'b0, 0);
    add_pixels(n, 200 + $urandom_range(500), 1'b1, 1'b0, 0, 1'b0, 0);
    add_pixels(n, 1, 1'b1, 1'b1);
    for (int l = 1; l < 9; l++)
      add_pixels(n, 960, 1'b0, 1'b1, 0, 1'b0, 0);
    add_frame(n, 4);
    add_gap(n, 100);
  endfunction

  function automatic void add_random(int n, int frames);
    for (int f = 0; f < frames; f++) begin
      int lines;
      int previous_full;
      lines = 3 + $urandom_range(3);
      previous_full = -1;
      for (int l = 0; l < lines; l++) begin
        int kind;
        bit user;
        kind = $urandom_range(99);
        user = l == 0;
        if (kind < 40) begin
          previous_full = stream[n].size();
          add_pixels(n, 960, user, 1'b1);
        end else if (kind < 55) begin
          add_pixels(n, 1 + $urandom_range(958), user, 1'b1);
          previous_full = -1;
        end else if (kind < 65) begin
          add_pixels(n, 961 + $urandom_range(80), user, 1'b1);
          previous_full = -1;
        end else if (kind < 72) begin
          add_pixels(n, 960 + $urandom_range(40), user, 1'b0);
          add_pixels(n, 1, 1'b0, 1'b1);
          previous_full = -1;
        end else if (kind < 80 && !user) begin
          int burst;
          burst = 1 + $urandom_range(6);
          if (previous_full >= 0 && $urandom_range(1) == 0) begin
            stream[n][previous_full].hold_burst = 3'(burst);
            add_pixels(n, 128 * burst, 1'b0, 1'b0);
            add_pixels(n, 8 + $urandom_range(40), 1'b1, 1'b1, 0, 1'b1);
          end else begin
            add_pixels(n, $urandom_range(1) == 0 ? 8 * (1 + $urandom_range(118)) : 1 + $urandom_range(958), 1'b0, 1'b0);
            add_pixels(n, 1 + $urandom_range(20), 1'b1, 1'b1);
          end
          break;
        end else if (kind < 85 && user) begin
          add_pixels(n, 1, 1'b1, 1'b1);
          previous_full = -1;
        end else begin
          previous_full = stream[n].size();
          add_pixels(n, 960, user, 1'b1);
        end
        if ($urandom_range(5) == 0)
          add_gap(n, 20 + $urandom_range(200));
      end
    end
    add_frame(n, 1);
    add_gap(n, 50);
  endfunction

  // Reference packer, fed with every accepted pixel
  localparam int MODE_LINE = 0;
  localparam int MODE_LONG_LINE = 1;
  localparam int MODE_LONG_FRAME = 2;

  bit           started [4];
  bit           dropped_before_frame [4];
  int           mode [4];
  int           word_index [4];
  int           position [4];
  int           line_number [4];
  int           frame_lines [4];
  int           line_id [4];
  int           next_burst [4];
  int           claimed_to [4];
  int           written_words [4];
  int           busy_accepts [4];
  logic [15:0]  open_word [4][8];
  int           expected_errors [4];
  int           seen_errors [4];
  int           since_user [4];

  // Write buffer words, the latest two writes of each with the line that wrote it
  logic [127:0] history_value [4][128][2];
  int           history_line [4][128][2];
  bit           history_valid [4][128][2];

  // Bursts to be reported, in order
  int           pulse_line [4][$];
  int           pulse_burst [4][$];
  bit           pulse_first [4][$];
  bit           pulse_skip [4][$];

  // Queue contents, one entry per word or marker
  bit           entry_line_end [4][$];
  bit           entry_skip [4][$];
  int           entry_line [4][$];
  int           line_end_entries [4];

  // A short line's skipped bursts waiting for their slots
  bit           skip_wait [4];
  int           wait_line [4];
  int           wait_slots [4];
  bit           wait_flag_high [4];
  bit           wait_flag_low [4];
  bit           wait_words [4];
  bit           wait_overflow [4];
  int           after_wait_line [4];

  // Burst slot use: lines that claimed each slot and are not read out yet
  int           claim_lines [4][8][$];
  bit           done_unread [4][8];

  // Pixels taken early, and read-outs held until that happens
  early_t       early_events [4][8][$];
  bit           early_request [4];
  int           early_request_line [4];
  int           early_request_burst [4];

  // Case counts over the whole run
  int           early_mid = 0;
  int           early_line_start = 0;
  int           early_frame = 0;
  int           early_frame_two = 0;
  int           checked_older = 0;
  int           checked_newer = 0;
  int           waits = 0;
  int           waits_with_slots = 0;
  int           waits_flag_high = 0;
  int           waits_flag_low = 0;
  int           waits_with_words = 0;
  int           checked_skipped = 0;
  int           checked_after_wait = 0;

  // Read-out held back for one burst
  int           hold_line [4];
  int           hold_burst [4];
  bit           hold_active [4];
  bit           hold_armed [4];
  int           hold_release [4];

  function automatic void clear_models();
    for (int n = 0; n < 4; n++) begin
      started[n] = 1'b0;
      dropped_before_frame[n] = 1'b0;
      mode[n] = MODE_LINE;
      word_index[n] = 0;
      position[n] = 0;
      line_number[n] = 0;
      frame_lines[n] = 0;
      next_burst[n] = 0;
      claimed_to[n] = -1;
      written_words[n] = 0;
      busy_accepts[n] = 0;
      expected_errors[n] = 0;
      seen_errors[n] = 0;
      since_user[n] = 1000;
      pulse_line[n].delete();
      pulse_burst[n].delete();
      pulse_first[n].delete();
      pulse_skip[n].delete();
      entry_line_end[n].delete();
      entry_skip[n].delete();
      entry_line[n].delete();
      line_end_entries[n] = 0;
      skip_wait[n] = 1'b0;
      wait_line[n] = -1;
      wait_slots[n] = 0;
      wait_flag_high[n] = 1'b0;
      wait_flag_low[n] = 1'b0;
      wait_words[n] = 1'b0;
      wait_overflow[n] = 1'b0;
      after_wait_line[n] = -1;
      early_request[n] = 1'b0;
      early_request_line[n] = -1;
      early_request_burst[n] = 0;
      hold_active[n] = 1'b0;
      hold_armed[n] = 1'b0;
      hold_line[n] = -1;
      hold_burst[n] = 0;
      hold_release[n] = 0;
      for (int b = 0; b < 8; b++) begin
        claim_lines[n][b].delete();
        early_events[n][b].delete();
        done_unread[n][b] = 1'b0;
      end
      for (int w = 0; w < 128; w++) begin
        history_valid[n][w][0] = 1'b0;
        history_valid[n][w][1] = 1'b0;
      end
    end
  endfunction

  // A burst with none of the line's words in it is a skipped one
  function automatic void report_bursts(int n, int last_burst);
    for (int b = next_burst[n]; b <= last_burst; b++) begin
      pulse_line[n].push_back(line_id[n]);
      pulse_burst[n].push_back(b);
      pulse_first[n].push_back(b == 0 && line_number[n] == 0);
      pulse_skip[n].push_back(16 * b >= written_words[n]);
    end
    next_burst[n] = last_burst + 1;
  endfunction

  function automatic void push_entry(int n, bit line_end, bit skip);
    entry_line_end[n].push_back(line_end);
    entry_skip[n].push_back(skip);
    entry_line[n].push_back(line_id[n]);
    if (line_end)
      line_end_entries[n]++;
  endfunction

  function automatic void store_word(int n, bit line_end);
    logic [127:0] value;
    int w;
    w = word_index[n];
    written_words[n] = w + 1;
    for (int p = 0; p < 8; p++)
      value[16*p +: 16] = p < position[n] ? open_word[n][p] : BLACK;
    history_value[n][w][1] = history_value[n][w][0];
    history_line[n][w][1] = history_line[n][w][0];
    history_valid[n][w][1] = history_valid[n][w][0];
    history_value[n][w][0] = value;
    history_line[n][w][0] = line_id[n];
    history_valid[n][w][0] = 1'b1;
    if (w % 16 == 15 || w == 119)
      report_bursts(n, w / 16);
    push_entry(n, line_end, line_end && w / 16 != 7);
  endfunction

  // A line cut by tuser at a word boundary leaves only a marker
  function automatic void push_marker(int n);
    int w;
    bit open;
    w = word_index[n];
    written_words[n] = w;
    open = w % 16 != 0;
    push_entry(n, 1'b1, w / 16 + int'(open) != 8);
  endfunction

  function automatic void finish_line(int n);
    report_bursts(n, 7);
    for (int b = claimed_to[n] + 1; b < 8; b++)
      claim_lines[n][b].push_back(line_id[n]);
    claimed_to[n] = -1;
    written_words[n] = 0;
    next_burst[n] = 0;
    line_number[n]++;
    line_id[n]++;
    word_index[n] = 0;
    position[n] = 0;
  endfunction

  // Record a pixel taken early. The burst in the slot must then read out
  // unchanged, and the new burst must start with these pixels.
  function automatic void note_early(int n, int burst, int old_line, logic [15:0] data);
    int last;
    if (busy_accepts[n] == 1) begin
      early_t record;
      record = '0;
      record.old_line = old_line;
      record.new_line = line_id[n];
      record.cycle = cycle;
      record.count = 2'd1;
      record.pixels[15:0] = data;
      early_events[n][burst].push_back(record);
      if (burst != 0)
        early_mid++;
      else if (line_number[n] == 0)
        early_frame++;
      else
        early_line_start++;
      mark_older(n, burst, old_line);
    end else begin
      last = early_events[n][burst].size() - 1;
      if (last >= 0 && early_events[n][burst][last].new_line == line_id[n]) begin
        early_events[n][burst][last].count = 2'd2;
        early_events[n][burst][last].pixels[31:16] = data;
        early_frame_two++;
      end
    end
  endfunction

  // A pixel may be taken for a burst whose slot still holds an unread burst,
  // since tready comes from a register, but the pixel after it may not. The
  // packer learns that a new frame needs slot 0 only from the tuser pixel
  // itself, so a frame's first burst may take two.
  function automatic void use_slot(int n, int burst, bit first_pixel, logic [15:0] data);
    int depth;
    int allowed;
    if (first_pixel) begin
      claim_lines[n][burst].push_back(line_id[n]);
      claimed_to[n] = burst;
      busy_accepts[n] = 0;
    end
    depth = claim_lines[n][burst].size();
    allowed = burst == 0 && line_number[n] == 0 ? 2 : 1;
    if (depth > 1) begin
      busy_accepts[n]++;
      if (busy_accepts[n] == allowed + 1)
        fail($sformatf("input %0d: %0d pixels taken for burst %0d while its slot holds a burst not yet read out",
                       n, busy_accepts[n], burst));
      else if (busy_accepts[n] <= allowed)
        note_early(n, burst, claim_lines[n][burst][depth - 2], data);
    end
  endfunction

  function automatic void reference_pixel(int n, item_t pixel);
    bit frame_start;
    frame_start = 1'b0;

    if (pixel.user) begin
      since_user[n] = 0;
      if (started[n] && mode[n] == MODE_LINE && (word_index[n] != 0 || position[n] != 0)) begin
        if (position[n] != 0)
          store_word(n, 1'b1);
        else
          push_marker(n);
        finish_line(n);
        expected_errors[n]++;
      end
      if ((started[n] && line_number[n] != frame_lines[n]) || pixel.last)
        expected_errors[n]++;
      started[n] = 1'b1;
      mode[n] = MODE_LINE;
      line_number[n] = 0;
      frame_lines[n] = int'(cfg_frame_lines);
      frame_start = 1'b1;
    end else begin
      since_user[n]++;
      if (!started[n]) begin
        if (!dropped_before_frame[n])
          expected_errors[n]++;
        dropped_before_frame[n] = 1'b1;
        return;
      end
      if (mode[n] == MODE_LONG_LINE) begin
        if (pixel.last)
          mode[n] = MODE_LINE;
        return;
      end
      if (mode[n] == MODE_LONG_FRAME)
        return;
      if (word_index[n] == 0 && position[n] == 0 && line_number[n] == frame_lines[n]) begin
        expected_errors[n]++;
        mode[n] = MODE_LONG_FRAME;
        return;
      end
    end

    // The held burst is read once the line after the cut has ended, so that
    // the new frame's words pile up in the queue behind the skipped bursts
    if (pixel.hold_burst != 0) begin
      hold_line[n] = line_id[n];
      hold_burst[n] = int'(pixel.hold_burst);
      hold_active[n] = 1'b1;
      hold_armed[n] = 1'b0;
      hold_release[n] = 32'h7fffffff;
    end
    if (pixel.hold_release && hold_active[n])
      hold_armed[n] = 1'b1;
    if (pixel.hold_early) begin
      early_request[n] = 1'b1;
      early_request_line[n] = line_id[n];
      early_request_burst[n] = int'(pixel.early_burst);
    end
    if (pixel.last && hold_armed[n] && hold_release[n] > cycle + 200)
      hold_release[n] = cycle + 200;

    use_slot(n, word_index[n] / 16, position[n] == 0 && word_index[n] % 16 == 0, pixel.data);
    open_word[n][position[n]] = pixel.data;
    position[n]++;
    if (position[n] == 8 || pixel.last) begin
      bit line_end;
      line_end = pixel.last || word_index[n] == 119;
      store_word(n, line_end);
      if (line_end) begin
        if (!frame_start && pixel.last != (word_index[n] == 119 && position[n] == 8))
          expected_errors[n]++;
        if (!pixel.last)
          mode[n] = MODE_LONG_LINE;
        finish_line(n);
      end else begin
        word_index[n]++;
        position[n] = 0;
      end
    end
  endfunction

  // Top model state
  localparam int EARLY_DEADLINE = 3000;
  localparam int EARLY_STALL_LIMIT = 150;

  job_t         jobs [$];
  job_t         job;
  bit           job_busy = 1'b0;
  int           job_word = 0;
  read_t        wb_expect [int];
  logic [128:0] lc_expect [int];
  logic [127:0] lc_mirror [512];
  bit           lc_known [512];
  int           last_slot [4] = '{-10, -10, -10, -10};
  int           slot_waited [4] = '{0, 0, 0, 0};
  bit           slot_pending [4] = '{0, 0, 0, 0};
  bit           slot_flag [4] = '{0, 0, 0, 0};
  int           slot_turn = 0;
  int           jobs_pending [4] = '{0, 0, 0, 0};
  int           idle_cycles [4] = '{0, 0, 0, 0};
  int           stalled [4] = '{0, 0, 0, 0};
  logic [8:0]   first_address = '0;

  // Source state
  item_t        presented [4];
  bit           accepted [4] = '{0, 0, 0, 0};
  int           gap_left [4] = '{0, 0, 0, 0};
  int           duty [4] = '{100, 100, 100, 100};
  int           consumed [4] = '{0, 0, 0, 0};

  // Run control
  int           reset_left = 6;
  bit           release_pending = 1'b0;
  int           release_cycle = -1;
  int           core_reset_at = -1;
  bit           core_reset_done = 1'b0;
  int           cfg_changes = 0;
  bit           finished = 1'b0;
  int           slots_given = 0;
  int           reads_given = 0;
  int           stall_cycles = 0;
  int           quiet_checks = 0;
  bit           workload = 1'b0;

  // A pixel was taken early for the slot that this burst occupies
  function automatic void mark_older(int n, int burst, int line);
    for (int j = 0; j < jobs.size(); j++) begin
      if (jobs[j].input_number == n && jobs[j].burst == burst && jobs[j].line == line) begin
        jobs[j].older = 1'b1;
        jobs[j].early_cycle = cycle;
      end
    end
    if (job_busy && job.input_number == n && job.burst == burst && job.line == line) begin
      job.older = 1'b1;
      job.early_cycle = cycle;
    end
  endfunction

  function automatic void new_job(int n, int burst, int line, bit skipped);
    job_t next;
    int hold;
    next = '0;
    next.input_number = n;
    next.burst = burst;
    next.line = line;
    next.skipped = skipped;
    next.after_wait = line == after_wait_line[n];

    // Pixels taken early for this slot, by this burst or the next
    for (int e = 0; e < early_events[n][burst].size(); e++) begin
      if (early_events[n][burst][e].old_line == line) begin
        next.older = 1'b1;
        next.early_cycle = early_events[n][burst][e].cycle;
      end
    end
    for (int e = 0; e < early_events[n][burst].size(); e++) begin
      if (early_events[n][burst][e].new_line == line) begin
        next.newer = 1'b1;
        next.held_count = early_events[n][burst][e].count;
        next.held_pixels = early_events[n][burst][e].pixels;
        early_events[n][burst].delete(e);
        break;
      end
    end

    // Read-out held back: until the next line takes a pixel early for the
    // slot, for a fixed time, or, for a skipped burst, long enough that the
    // next line reaches the slot
    hold = 0;
    next.release_delay = 2 + $urandom_range(60);
    next.hold_deadline = cycle + EARLY_DEADLINE;
    if (skipped) begin
      if ($urandom_range(2) == 0)
        hold = 150 + $urandom_range(850);
    end else if (early_request[n] && early_request_line[n] == line && early_request_burst[n] == burst) begin
      next.hold_early = 1'b1;
      early_request[n] = 1'b0;
    end else if (!hold_active[n]) begin
      if ($urandom_range(burst == 0 ? 3 : 15) == 0)
        next.hold_early = 1'b1;
      else if ($urandom_range(11) == 0)
        hold = 200 + $urandom_range(1300);
    end

    // The workload's top reads every burst out soon after it completes
    if (workload) begin
      hold = $urandom_range(63);
      next.hold_early = 1'b0;
    end
    next.hold_until = cycle + hold;

    // The cut's tuser pixel is taken only if it directly follows the last
    // pixel of the burst before, so the hold also ends on its own
    if (hold_active[n] && line == hold_line[n] && burst == hold_burst[n] && hold_release[n] > cycle + 4000)
      hold_release[n] = cycle + 4000;
    for (int w = 0; w < 16; w++) begin
      int index;
      index = 16 * burst + w;
      if (history_valid[n][index][0] && history_line[n][index][0] <= line) begin
        next.known[w] = 1'b1;
        next.words[128*w +: 128] = history_value[n][index][0];
      end else if (history_valid[n][index][1] && history_line[n][index][1] <= line) begin
        next.known[w] = 1'b1;
        next.words[128*w +: 128] = history_value[n][index][1];
      end
    end
    jobs.push_back(next);
    jobs_pending[n]++;
  endfunction

  // An early hold ends a few cycles after the early pixel, or when the input
  // has stalled for a while without one, so that a packer that never takes
  // an early pixel still finishes the run
  function automatic bit job_held(job_t candidate);
    int n;
    n = candidate.input_number;
    if (cycle < candidate.hold_until)
      return 1'b1;
    if (candidate.hold_early) begin
      if (candidate.older) begin
        if (cycle < candidate.early_cycle + candidate.release_delay)
          return 1'b1;
      end else if (cycle < candidate.hold_deadline && stalled[n] < EARLY_STALL_LIMIT) begin
        return 1'b1;
      end
    end
    return hold_active[n] && candidate.line == hold_line[n] && candidate.burst == hold_burst[n];
  endfunction

  function automatic void end_wait(int n);
    skip_wait[n] = 1'b0;
    if (wait_slots[n] != 0) begin
      waits_with_slots++;
      after_wait_line[n] = wait_line[n] + 1;
    end
    if (wait_flag_high[n])
      waits_flag_high++;
    if (wait_flag_low[n])
      waits_flag_low++;
    if (wait_words[n])
      waits_with_words++;
  endfunction

  function automatic void observe_bursts(int n);
    if (wb_burst_done[n]) begin
      if (pulse_burst[n].size() == 0) begin
        fail($sformatf("input %0d: burst done with no burst complete", n));
      end else begin
        int line;
        int burst;
        bit first;
        bit skipped;
        line = pulse_line[n].pop_front();
        burst = pulse_burst[n].pop_front();
        first = pulse_first[n].pop_front();
        skipped = pulse_skip[n].pop_front();
        if (wb_frame_first[n] != first)
          fail($sformatf("input %0d line %0d burst %0d: frame_first %0b, expected %0b", n, line, burst, wb_frame_first[n], first));
        if (done_unread[n][burst]) begin
          if (skipped)
            fail($sformatf("input %0d line %0d: skipped burst %0d reported while its slot holds a burst not yet read out", n, line, burst));
          else
            fail($sformatf("input %0d line %0d burst %0d: reported complete while its slot holds a burst not yet read out", n, line, burst));
        end
        done_unread[n][burst] = 1'b1;
        if (burst == 7 && skip_wait[n])
          end_wait(n);
        new_job(n, burst, line, skipped);
      end
    end else if (wb_frame_first[n]) begin
      fail($sformatf("input %0d: frame_first without burst done", n));
    end
  endfunction

  // A slot takes the queue head unless the input is still reporting the
  // bursts that its last line skipped
  function automatic void resolve_slot(int n);
    if (skip_wait[n]) begin
      wait_slots[n]++;
      if (slot_flag[n])
        wait_flag_high[n] = 1'b1;
      else
        wait_flag_low[n] = 1'b1;
      if (entry_line_end[n].size() != 0)
        wait_words[n] = 1'b1;
    end else if (entry_line_end[n].size() != 0) begin
      bit line_end;
      bit skip;
      int line;
      line_end = entry_line_end[n].pop_front();
      skip = entry_skip[n].pop_front();
      line = entry_line[n].pop_front();
      if (line_end)
        line_end_entries[n]--;
      if (skip) begin
        skip_wait[n] = 1'b1;
        wait_line[n] = line;
        wait_slots[n] = 0;
        wait_flag_high[n] = 1'b0;
        wait_flag_low[n] = 1'b0;
        wait_words[n] = 1'b0;
        wait_overflow[n] = 1'b0;
        waits++;
      end
    end
  endfunction

  // A slot without wb_queue_high is given only while the next skipped burst
  // still waits for a slot whose last word the top has not asked for. The
  // skip wait then surely outlasts the slot, which must take nothing.
  function automatic bit wait_slot_allowed(int n);
    int burst;
    if (!skip_wait[n] || pulse_burst[n].size() == 0 || !pulse_skip[n][0])
      return 1'b0;
    burst = pulse_burst[n][0];
    return claim_lines[n][burst].size() > 1 && claim_lines[n][burst][0] != pulse_line[n][0];
  endfunction

  function automatic void give_slot(int n);
    wb_wr_slot = 1'b1;
    wb_wr_input = 2'(n);
    last_slot[n] = cycle;
    slot_pending[n] = 1'b1;
    slot_flag[n] = wb_queue_high[n];
    slot_waited[n] = 0;
    slot_turn = (n + 1) % 4;
    slots_given++;
  endfunction

  function automatic void check_read(read_t expected);
    string where;
    bit held_wrong;
    where = $sformatf("input %0d line %0d burst %0d word %0d", expected.input_number, expected.line, expected.burst, expected.word);
    held_wrong = 1'b0;

    // On the line after a skip wait the whole word is judged below, so that
    // a word lost there is reported as such
    if (expected.newer && expected.word == 0 && !expected.after_wait) begin
      for (int p = 0; p < int'(expected.held_count); p++) begin
        if (wb_rd_data[16*p +: 16] !== expected.held_pixels[16*p +: 16]) begin
          fail($sformatf("%s: held pixel %0d reads %h, expected %h to start the burst", where, p,
                         wb_rd_data[16*p +: 16], expected.held_pixels[16*p +: 16]));
          held_wrong = 1'b1;
        end
      end
    end
    if (expected.known && wb_rd_data !== expected.value && !held_wrong) begin
      if (expected.skipped)
        fail($sformatf("%s: skipped burst reads %h, expected its older data %h", where, wb_rd_data, expected.value));
      else if (expected.after_wait)
        fail($sformatf("%s: line after a skip wait reads %h, expected %h", where, wb_rd_data, expected.value));
      else if (expected.older)
        fail($sformatf("%s: burst in a slot that took a pixel early reads %h, expected %h unchanged", where, wb_rd_data, expected.value));
      else if (expected.newer)
        fail($sformatf("%s: burst begun by held pixels reads %h, expected %h", where, wb_rd_data, expected.value));
      else
        fail($sformatf("%s: write buffer read %h, expected %h", where, wb_rd_data, expected.value));
    end
    if (expected.last) begin
      if (expected.older)
        checked_older++;
      if (expected.newer)
        checked_newer++;
      if (expected.skipped)
        checked_skipped++;
      if (expected.after_wait)
        checked_after_wait++;
    end
  endfunction

  function automatic void enter_reset();
    for (int n = 0; n < 4; n++)
      if (seen_errors[n] > expected_errors[n])
        fail($sformatf("input %0d: %0d error pulses, at most %0d expected", n, seen_errors[n], expected_errors[n]));
    clear_models();
    jobs.delete();
    job_busy = 1'b0;
    wb_expect.delete();
    lc_expect.delete();
    for (int a = 0; a < 512; a++)
      lc_known[a] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      slot_pending[n] = 1'b0;
      slot_waited[n] = 0;
      last_slot[n] = -10;
      jobs_pending[n] = 0;
    end
  endfunction

  // Workload at the product's rates, run by +test=workload. Each source sends
  // 960x540p60 as a quarter of 1080p60: 1100 pixel times a line at 37.125 MHz,
  // paced from the core clock by 297 / 920 (3407.4 cycles a line), in frames
  // of FRAME_LINES lines and one blank line (148.1 us). An output line is 550
  // video beats (7407.4 ns, 851.9 cycles). On 16 of every 20, the active ones,
  // the shared DRAM data bus carries 480 R beats, 120 of them written to this
  // column's line cache, and the compositor reads this column's 120 words.
  // Idle buses hold their value as the top's registers do, and idle sources
  // drive zero as in the full-chip testbench.
  localparam int    WORKLOAD_BASE = 20;
  localparam int    WORKLOAD_FRAMES = 5;
  localparam int    WORKLOAD_COLUMN = 1;
  localparam int    INPUT_LINE_CYCLES = 3408;
  localparam int    RATE_STEP = 297;
  localparam int    RATE_MODULUS = 920;
  localparam real   VIDEO_BEAT_NS = 13.468;

  typedef struct {
    int column;
    int slot;
    int word;
    int left;
  } beat_burst_t;

  int           source_start [4];
  int           source_phase [4] = '{0, 0, 0, 0};
  int           source_time [4] = '{0, 0, 0, 0};
  int           source_line [4] = '{0, 0, 0, 0};
  int           source_frame [4] = '{0, 0, 0, 0};
  bit           sources_done = 1'b0;
  int           window_start = -1;
  int           window_end = -1;
  int           window_stalls = 0;
  real          output_ns = 0.0;
  int           output_line = 19;
  int           compositor_slot = 0;
  int           compositor_word = 120;
  beat_burst_t  beat_bursts [$];
  int           beat_current = 0;
  logic [1:0]   held_wr_input = '0;
  logic [8:0]   held_rd_addr = '0;
  logic [8:0]   held_lc_addr = '0;
  logic [127:0] held_lc_data = '0;

  function automatic void start_workload();
    for (int n = 0; n < 4; n++)
      source_start[n] = WORKLOAD_BASE + $urandom_range(INPUT_LINE_CYCLES - 1);

    // One input frame and the latest start before the window, then two frames
    window_start = WORKLOAD_BASE + 6 * INPUT_LINE_CYCLES;
    window_end = window_start + 10 * INPUT_LINE_CYCLES;

    // Core reset in mid-frame after the window, then one clean frame
    core_reset_at = window_end + 500 + $urandom_range(2000);
  endfunction

  function automatic void pace_sources();
    sources_done = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (source_frame[n] < WORKLOAD_FRAMES)
        sources_done = 1'b0;
      if (cycle < source_start[n] || source_frame[n] == WORKLOAD_FRAMES)
        continue;
      source_phase[n] += RATE_STEP;
      if (source_phase[n] < RATE_MODULUS)
        continue;
      source_phase[n] -= RATE_MODULUS;
      if (source_line[n] < int'(cfg_frame_lines) && source_time[n] < 960)
        add_pixels(n, 1, source_line[n] == 0 && source_time[n] == 0, source_time[n] == 959);
      source_time[n]++;
      if (source_time[n] == 1100) begin
        source_time[n] = 0;
        source_line[n]++;
        if (source_line[n] == int'(cfg_frame_lines) + 1) begin
          source_line[n] = 0;
          source_frame[n]++;
        end
      end
    end
  endfunction

  // Output line of the 20-line raster: compositor reads of line Y and the
  // R beats that fill line Y + 2, in deadline order (column 0 to 3)
  function automatic void start_output_line();
    output_line = (output_line + 1) % 20;
    if (output_line >= 16)
      return;
    compositor_slot = output_line % 4;
    compositor_word = 0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        beat_burst_t burst;
        burst.column = c;
        burst.slot = (output_line + 2) % 4;
        burst.word = 16 * b;
        burst.left = b == 7 ? 8 : 16;
        beat_bursts.push_back(burst);
      end
    end
  endfunction

  function automatic void drive_line_cache();
    // The compositor fills the FIFO twelve beats ahead of its column
    if (compositor_word < 120 &&
        output_ns >= VIDEO_BEAT_NS * real'(36 + 120 * WORKLOAD_COLUMN + compositor_word)) begin
      lc_rd_en = 1'b1;
      lc_addr = {2'(compositor_slot), 7'(compositor_word)};
      lc_expect[cycle + 3] = {lc_known[lc_addr], lc_mirror[lc_addr]};
      compositor_word++;
    end

    // R beats at up to 5 in 8 cycles, switching bursts with a chance of 25%
    // a beat. A beat to this column waits while the compositor reads it.
    if (beat_bursts.size() != 0 && $urandom_range(7) < 5) begin
      int limit;
      limit = beat_bursts.size() < 8 ? beat_bursts.size() : 8;
      if ($urandom_range(3) == 0)
        beat_current = $urandom_range(limit - 1);
      if (beat_current >= beat_bursts.size())
        beat_current = 0;
      if (beat_bursts[beat_current].column != WORKLOAD_COLUMN || !lc_rd_en) begin
        held_lc_data = {$urandom, $urandom, $urandom, $urandom};
        if (beat_bursts[beat_current].column == WORKLOAD_COLUMN) begin
          lc_wr_en = 1'b1;
          lc_addr = {2'(beat_bursts[beat_current].slot), 7'(beat_bursts[beat_current].word)};
          lc_mirror[lc_addr] = held_lc_data;
          lc_known[lc_addr] = 1'b1;
        end
        beat_bursts[beat_current].word++;
        beat_bursts[beat_current].left--;
        if (beat_bursts[beat_current].left == 0) begin
          beat_bursts.delete(beat_current);
          beat_current = 0;
        end
      end
    end
  endfunction

  function automatic void drive_workload(bit live);
    output_ns += period_ns;
    if (output_ns >= 550.0 * VIDEO_BEAT_NS) begin
      output_ns -= 550.0 * VIDEO_BEAT_NS;
      start_output_line();
    end

    // The top's registers are zero in reset
    if (!live) begin
      held_wr_input = '0;
      held_rd_addr = '0;
      held_lc_addr = '0;
      held_lc_data = '0;
      beat_bursts.delete();
      compositor_word = 120;
    end

    // The accesses after a reset come first
    if (live && !lc_wr_en && !lc_rd_en) begin
      drive_line_cache();
    end else if (lc_wr_en) begin
      held_lc_data = lc_wr_data;
    end

    if (wb_wr_slot)
      held_wr_input = wb_wr_input;
    wb_wr_input = held_wr_input;
    if (wb_rd_en)
      held_rd_addr = wb_rd_addr;
    wb_rd_addr = held_rd_addr;
    if (lc_wr_en || lc_rd_en)
      held_lc_addr = lc_addr;
    lc_addr = held_lc_addr;
    lc_wr_data = held_lc_data;

    for (int n = 0; n < 4; n++) begin
      if (!tvalid[n]) begin
        tdata[n] = '0;
        tlast[n] = 1'b0;
        tuser[n] = 1'b0;
      end
    end
    pace_sources();

    // Steady part, in which no input may stall
    if (cycle == window_start) begin
      window_stalls = stall_cycles;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
    end
    if (cycle == window_end) begin
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      if (stall_cycles != window_stalls)
        fail($sformatf("%0d stalled source cycles at the workload's rates", stall_cycles - window_stalls));
    end
  endfunction

  initial
    clear_models();

  always @(posedge clk) begin
    cycle++;
    if (release_pending) begin
      release_pending = 1'b0;
      release_cycle = cycle;
      #(period_ns / 8.0);
      rst_n = 1'b1;
    end
  end

  always @(negedge clk) begin
    bit live;
    bit entering;
    live = rst_n;
    entering = 1'b0;

    // Mid-traffic core reset
    if (live && cycle == core_reset_at) begin
      rst_n = 1'b0;
      live = 1'b0;
      entering = 1'b1;
      reset_left = 3 + $urandom_range(6);
      core_reset_done = 1'b1;
      enter_reset();
    end

    if (!live) begin
      if (cycle >= 2 && !entering) begin
        if (tready != 4'd0)
          fail($sformatf("tready %b during reset", tready));
        if (wb_rd_data != '0 || lc_rd_data != '0)
          fail("read data during reset");
      end
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          release_pending = 1'b1;
      end
    end else begin
      if (cycle == release_cycle && tready != 4'd0)
        fail($sformatf("tready %b in the first cycle after reset", tready));

      // Pulses
      for (int n = 0; n < 4; n++) begin
        if (vin_error[n]) begin
          seen_errors[n]++;
          if (seen_errors[n] > expected_errors[n])
            fail($sformatf("input %0d: error pulse %0d, only %0d expected", n, seen_errors[n], expected_errors[n]));
        end
        observe_bursts(n);
      end

      // Read data
      if (wb_expect.exists(cycle)) begin
        check_read(wb_expect[cycle]);
        wb_expect.delete(cycle);
      end else if (wb_rd_data !== '0) begin
        fail($sformatf("write buffer data %h without a read", wb_rd_data));
      end
      if (lc_expect.exists(cycle)) begin
        if (lc_expect[cycle][128] && lc_rd_data !== lc_expect[cycle][127:0])
          fail($sformatf("line cache read %h, expected %h", lc_rd_data, lc_expect[cycle][127:0]));
        lc_expect.delete(cycle);
      end else if (lc_rd_data !== '0) begin
        fail($sformatf("line cache data %h without a read", lc_rd_data));
      end

      // Slots given last cycle
      for (int n = 0; n < 4; n++) begin
        if (slot_pending[n]) begin
          slot_pending[n] = 1'b0;
          resolve_slot(n);
        end
      end

      // While skipped bursts wait, the queue does not move, so the source
      // can fill only the packer's four places and its pixel registers
      for (int n = 0; n < 4; n++) begin
        if (skip_wait[n] && !wait_overflow[n] && entry_line_end[n].size() > 6) begin
          fail($sformatf("input %0d line %0d: %0d words taken in while the skipped bursts wait, so the queue moved",
                         n, wait_line[n], entry_line_end[n].size()));
          wait_overflow[n] = 1'b1;
        end
      end

      // Queue flag. The model queues a word when its last pixel is taken,
      // ahead of the packer, so it may only hold more than the flag shows.
      for (int n = 0; n < 4; n++) begin
        if (wb_queue_high[n] && last_slot[n] != cycle - 1 &&
            entry_line_end[n].size() < 2 && line_end_entries[n] == 0)
          fail($sformatf("input %0d: wb_queue_high with %0d words queued and no line end", n, entry_line_end[n].size()));
      end

      // A quiet input has had every pixel packed: its error pulses are all
      // out, and what the queue still holds is one word short of the flag
      for (int n = 0; n < 4; n++) begin
        if (idle_cycles[n] == 64 && pulse_burst[n].size() == 0 && jobs_pending[n] == 0 && !skip_wait[n]) begin
          quiet_checks++;
          if (seen_errors[n] != expected_errors[n])
            fail($sformatf("input %0d: %0d error pulses, expected %0d", n, seen_errors[n], expected_errors[n]));
          if (entry_line_end[n].size() > 1 || line_end_entries[n] != 0)
            fail($sformatf("input %0d: %0d words left in the queue without wb_queue_high", n, entry_line_end[n].size()));
        end
      end

      // Held read-out
      for (int n = 0; n < 4; n++)
        if (hold_active[n] && cycle >= hold_release[n])
          hold_active[n] = 1'b0;

      // Frame height, changed only while no tuser pixel waits inside a packer
      if (!workload && $urandom_range(799) == 0) begin
        bit quiet;
        quiet = 1'b1;
        for (int n = 0; n < 4; n++)
          if (since_user[n] < 2)
            quiet = 1'b0;
        if (quiet) begin
          cfg_frame_lines = 10'(4 + (int'(cfg_frame_lines) - 3 + $urandom_range(1)) % 3);
          cfg_changes++;
        end
      end
    end

    // Sources
    for (int n = 0; n < 4; n++) begin
      if (accepted[n]) begin
        accepted[n] = 1'b0;
        tvalid[n] = 1'b0;
      end
      if (!tvalid[n]) begin
        if (gap_left[n] > 0) begin
          gap_left[n]--;
        end else if (stream[n].size() != 0 && stream[n][0].gap != 0) begin
          gap_left[n] = int'(stream[n][0].gap);
          stream[n].pop_front();
          consumed[n]++;
          if (consumed[n] > directed_items[n])
            duty[n] = $urandom_range(3) == 0 ? 30 + $urandom_range(50) : 100;
        end else if (stream[n].size() != 0 && $urandom_range(99) < duty[n]) begin
          presented[n] = stream[n].pop_front();
          consumed[n]++;
          tvalid[n] = 1'b1;
        end
      end
      if (tvalid[n]) begin
        tuser[n] = presented[n].user;
        tlast[n] = presented[n].last;
        tdata[n] = presented[n].data;
      end else begin
        tuser[n] = 1'($urandom);
        tlast[n] = 1'($urandom);
        tdata[n] = 16'($urandom);
      end
      idle_cycles[n] = tvalid[n] ? 0 : idle_cycles[n] + 1;
      stalled[n] = tvalid[n] && !tready[n] && live ? stalled[n] + 1 : 0;
      if (tvalid[n] && tready[n]) begin
        if (live)
          reference_pixel(n, presented[n]);
        accepted[n] = 1'b1;
      end else if (tvalid[n] && live) begin
        stall_cycles++;
      end
    end

    // Top: write slots first, burst read-out otherwise
    wb_wr_slot = 1'b0;
    wb_wr_input = 2'($urandom);
    wb_rd_en = 1'b0;
    wb_rd_addr = 9'($urandom);
    lc_wr_en = 1'b0;
    lc_rd_en = 1'b0;
    lc_addr = 9'($urandom);
    lc_wr_data = {$urandom, $urandom, $urandom, $urandom};

    if (live) begin
      int pick;
      int longest;
      int waiting;
      pick = -1;
      longest = 0;
      waiting = -1;
      for (int k = 0; k < 4; k++) begin
        int n;
        n = (slot_turn + k) % 4;
        if (wb_queue_high[n] && cycle - last_slot[n] >= 4) begin
          slot_waited[n]++;
          if (pick < 0 || slot_waited[n] > longest) begin
            pick = n;
            longest = slot_waited[n];
          end
        end else begin
          slot_waited[n] = 0;
        end
        if (waiting < 0 && !wb_queue_high[n] && wait_slot_allowed(n))
          waiting = n;
      end
      if (pick >= 0 && (longest >= 4 || $urandom_range(3) != 0)) begin
        give_slot(pick);
      end else if (waiting >= 0 && $urandom_range(3) == 0) begin
        give_slot(waiting);
      end else if ($urandom_range(7) != 0) begin
        if (!job_busy) begin
          for (int j = 0; j < jobs.size(); j++) begin
            if (!job_held(jobs[j])) begin
              job = jobs[j];
              jobs.delete(j);
              job_busy = 1'b1;
              job_word = 0;
              break;
            end
          end
        end
        if (job_busy) begin
          int n;
          int b;
          read_t expected;
          n = job.input_number;
          b = job.burst;
          wb_rd_en = 1'b1;
          wb_rd_addr = {2'(n), 3'(b), 4'(job_word)};
          expected = '0;
          expected.known = job.known[job_word];
          expected.value = job.words[128*job_word +: 128];
          expected.input_number = n;
          expected.line = job.line;
          expected.burst = b;
          expected.word = job_word;
          expected.last = job_word == (b == 7 ? 7 : 15);
          expected.skipped = job.skipped;
          expected.older = job.older;
          expected.newer = job.newer;
          expected.after_wait = job.after_wait;
          expected.held_count = job.held_count;
          expected.held_pixels = job.held_pixels;
          wb_expect[cycle + 3] = expected;
          reads_given++;
          job_word++;
          if (job_word == (b == 7 ? 8 : 16)) begin
            void'(claim_lines[n][b].pop_front());
            done_unread[n][b] = 1'b0;
            jobs_pending[n]--;
            job_busy = 1'b0;
          end
        end
      end

      // Line cache port, written in the first cycle after a reset and read back in the next
      if (cycle == release_cycle) begin
        lc_wr_en = 1'b1;
        lc_mirror[lc_addr] = lc_wr_data;
        lc_known[lc_addr] = 1'b1;
        first_address = lc_addr;
      end else if (cycle == release_cycle + 1) begin
        lc_rd_en = 1'b1;
        lc_addr = first_address;
        lc_expect[cycle + 3] = {lc_known[lc_addr], lc_mirror[lc_addr]};
      end else if (!workload && $urandom_range(9) < 4) begin
        lc_wr_en = 1'b1;
        lc_mirror[lc_addr] = lc_wr_data;
        lc_known[lc_addr] = 1'b1;
      end else if (!workload && $urandom_range(9) < 5) begin
        lc_rd_en = 1'b1;
        lc_expect[cycle + 3] = {lc_known[lc_addr], lc_mirror[lc_addr]};
      end
    end

    if (workload)
      drive_workload(live);

    // Reset after the directed cases, while the random tail runs
    if (live && !core_reset_done && core_reset_at < 0 &&
        consumed[0] > directed_items[0] && consumed[1] > directed_items[1] &&
        consumed[2] > directed_items[2] && consumed[3] > directed_items[3]) begin
      core_reset_at = cycle + 2000 + $urandom_range(4000);
    end

    if (live && stream[0].size() == 0 && stream[1].size() == 0 && stream[2].size() == 0 && stream[3].size() == 0 &&
        tvalid == 4'd0 && gap_left[0] == 0 && gap_left[1] == 0 && gap_left[2] == 0 && gap_left[3] == 0 &&
        jobs.size() == 0 && !job_busy && wb_expect.num() == 0 && core_reset_done)
      finished = 1'b1;

    if (cycle > WATCHDOG_CYCLES) begin
      for (int n = 0; n < 4; n++)
        $display("input %0d: %0d items left, tvalid %0b tready %0b, %0d bursts to report, %0d queued, hold %0b at line %0d burst %0d",
                 n, stream[n].size(), tvalid[n], tready[n], pulse_burst[n].size(), entry_line_end[n].size(),
                 hold_active[n], hold_line[n], hold_burst[n]);
      $display("%0d bursts waiting for read-out, reset done %0b", jobs.size() + int'(job_busy), core_reset_done);
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    int seed;
    int cut_burst [4];
    string test;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int a = 0; a < 512; a++) begin
      lc_known[a] = 1'b0;
      lc_mirror[a] = '0;
    end

    workload = $value$plusargs("test=%s", test) && test == "workload";
    for (int n = 0; n < 4 && !workload; n++) begin
      cut_burst[n] = 1 + $urandom_range(6);
      add_directed(n, cut_burst[n]);
      directed_items[n] = stream[n].size();
      add_random(n, 3);
      $display("input %0d: cut at burst %0d, %0d stream items", n, cut_burst[n], stream[n].size());
    end

    if (workload) begin
      start_workload();
      wait (sources_done);
      finished = 1'b0;
    end
    wait (finished);
    repeat (300) @(negedge clk);

    for (int n = 0; n < 4; n++) begin
      if (pulse_burst[n].size() != 0)
        fail($sformatf("input %0d: %0d complete bursts never reported", n, pulse_burst[n].size()));
      if (entry_line_end[n].size() > 1 || line_end_entries[n] != 0)
        fail($sformatf("input %0d: %0d words never written", n, entry_line_end[n].size()));
      if (seen_errors[n] != expected_errors[n])
        fail($sformatf("input %0d: %0d error pulses since reset, expected %0d", n, seen_errors[n], expected_errors[n]));
    end
    if (jobs.size() != 0 || job_busy)
      fail("bursts left unread");
    $display("%0d cycles, %0d slots, %0d reads, %0d stalled source cycles, %0d frame height changes, %0d quiet checks",
             cycle, slots_given, reads_given, stall_cycles, cfg_changes, quiet_checks);
    $display("early pixels: %0d in mid-line, %0d at a line start, %0d at a frame start (%0d of them two); read out: %0d older bursts, %0d begun by held pixels",
             early_mid, early_line_start, early_frame, early_frame_two, checked_older, checked_newer);
    $display("skip waits: %0d, %0d given slots (%0d with wb_queue_high set, %0d with it clear, %0d with words queued); read out: %0d skipped bursts, %0d bursts of the next line",
             waits, waits_with_slots, waits_flag_high, waits_flag_low, waits_with_words, checked_skipped, checked_after_wait);

    // Cases that every run but the workload must reach
    if (!workload) begin
      if (early_mid == 0)
        fail("no pixel was taken early for an occupied slot in mid-line");
      if (early_frame == 0)
        fail("no pixel was taken early for an occupied slot at a frame's first burst");
      if (checked_older == 0)
        fail("no burst in a slot that took a pixel early was read out");
      if (checked_newer == 0)
        fail("no burst begun by held pixels was read out");
      if (waits_flag_high == 0)
        fail("no write slot was given with wb_queue_high set while skipped bursts waited");
      if (waits_flag_low == 0)
        fail("no write slot was given with wb_queue_high clear while skipped bursts waited");
      if (waits_with_words == 0)
        fail("no write slot was given while skipped bursts waited with words queued");
      if (checked_after_wait == 0)
        fail("no burst of a line after a skip wait with slots was read out");
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
