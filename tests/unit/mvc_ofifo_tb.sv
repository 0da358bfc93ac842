// Unit testbench of the output FIFO with asynchronous core and video clocks
`timescale 1ns / 1ps

module mvc_ofifo_tb;

  localparam int WORDS = 24;
  localparam int LINES = 20;
  localparam int LINE_CYCLES = 54;
  localparam int FRAMES = 5;
  localparam int PIPELINE = 6;

  logic         clk_core = 1'b0;
  logic         clk_video = 1'b0;
  logic         wr_rst_n = 1'b0;
  logic         rd_rst_n = 1'b0;
  logic         wr_en = 1'b0;
  logic [127:0] wr_data = '0;
  logic         wr_line_start = 1'b0;
  logic [3:0]   wr_line_tag = '0;
  logic [3:0]   wr_free;
  logic         rd_line_begin = 1'b0;
  logic [3:0]   rd_line_tag = '0;
  logic         rd_beat = 1'b0;
  logic [127:0] rd_data;
  logic         rd_data_valid;
  logic [15:0]  rd_underrun_gray;

  always #4.3475 clk_core = ~clk_core;
  always #6.734 clk_video = ~clk_video;

  mvc_ofifo dut (
    .clk_core         (clk_core),
    .wr_rst_n         (wr_rst_n),
    .wr_en            (wr_en),
    .wr_data          (wr_data),
    .wr_line_start    (wr_line_start),
    .wr_line_tag      (wr_line_tag),
    .wr_free          (wr_free),
    .clk_video        (clk_video),
    .rd_rst_n         (rd_rst_n),
    .rd_line_begin    (rd_line_begin),
    .rd_line_tag      (rd_line_tag),
    .rd_beat          (rd_beat),
    .rd_data          (rd_data),
    .rd_data_valid    (rd_data_valid),
    .rd_underrun_gray (rd_underrun_gray),
    .scan_en          (1'b0)
  );

  function automatic logic [127:0] word_of(int frame, int line, int index);
    return {32'(frame), 32'(line), 32'(index), 32'hC0DE_0000 ^ 32'(frame * 1000 + line * 50 + index)};
  endfunction

  function automatic int line_key(int frame, int line);
    return frame * LINES + line;
  endfunction

  // Cases: a late line, a late last line, a line that runs empty after eight
  // words, and a reset of both sides in the middle of frame 3
  localparam int LATE_LINE = 1 * LINES + 5;
  localparam int LATE_LAST_LINE = 1 * LINES + 19;
  localparam int EMPTY_LINE = 2 * LINES + 10;
  localparam int EMPTY_AFTER = 8;
  localparam int RESET_LINE = 3 * LINES + 7;

  int checked_key = -1;
  int beats_seen = -1;
  bit reset_done = 1'b0;
  bit frame_over = 1'b0;
  int valid_count [FRAMES * LINES];
  int background_count [FRAMES * LINES];
  int lines_with_background = 0;
  bit counted [FRAMES * LINES];
  logic read_side_running = 1'b0;
  int errors = 0;

  // Writer: a compositor that reserves an entry for every read it issues
  // and writes the word six cycles later
  logic [PIPELINE-1:0] stage_valid = '0;
  logic [128+5-1:0]    stage_word [PIPELINE];
  int reserved;

  always_comb begin
    reserved = int'(wr_en);
    for (int i = 0; i < PIPELINE; i++) begin
      reserved += int'(stage_valid[i]);
    end
  end

  always @(posedge clk_core) begin
    for (int i = 1; i < PIPELINE; i++) begin
      stage_valid[i] <= stage_valid[i - 1] & wr_rst_n;
      stage_word[i] <= stage_word[i - 1];
    end
    wr_en <= stage_valid[PIPELINE - 1] & wr_rst_n;
    {wr_line_start, wr_line_tag, wr_data} <= stage_word[PIPELINE - 1];
  end

  int write_frame = 0;
  int write_line = 0;
  int write_index = 0;
  bit may_write;

  always_comb begin
    may_write = wr_rst_n && write_frame < FRAMES && int'(wr_free) > reserved;
    if (write_index == 0 && (line_key(write_frame, write_line) == LATE_LINE
                             || line_key(write_frame, write_line) == LATE_LAST_LINE)) begin
      may_write &= (checked_key == line_key(write_frame, write_line));
    end
    if (line_key(write_frame, write_line) == EMPTY_LINE && write_index == EMPTY_AFTER) begin
      may_write &= (checked_key == EMPTY_LINE && beats_seen >= EMPTY_AFTER + 4);
    end
    if (write_frame == 4 && write_line == 0 && write_index == 0) begin
      may_write &= frame_over;
    end
  end

  always @(posedge clk_core) begin
    stage_valid[0] <= 1'b0;
    if (reset_done && write_frame == 3) begin
      write_frame <= 4;
      write_line <= 0;
      write_index <= 0;
    end else if (may_write) begin
      stage_valid[0] <= 1'b1;
      stage_word[0] <= {write_index == 0, 4'(write_line), word_of(write_frame, write_line, write_index)};
      if (write_index < WORDS - 1) begin
        write_index <= write_index + 1;
      end else if (write_line < LINES - 1) begin
        write_index <= 0;
        write_line <= write_line + 1;
      end else begin
        write_index <= 0;
        write_line <= 0;
        write_frame <= write_frame + 1;
      end
    end
  end

  // Reader: lines of 24 beats every 54 video cycles, three blank periods
  // between frames, and the result of each beat two edges later
  int sent_key [2];
  int sent_index [2];
  bit sent [2];

  always @(posedge clk_video) begin
    if (sent[1]) begin
      if (rd_data_valid) begin
        valid_count[sent_key[1]]++;
        if (rd_data !== word_of(sent_key[1] / LINES, sent_key[1] % LINES, sent_index[1])) begin
          $error("line %0d beat %0d: wrong word", sent_key[1], sent_index[1]);
          errors++;
        end
        if (background_count[sent_key[1]] != 0) begin
          $error("line %0d beat %0d: FIFO word after background", sent_key[1], sent_index[1]);
          errors++;
        end
      end else begin
        if (read_side_running && !counted[sent_key[1]]) begin
          counted[sent_key[1]] = 1'b1;
          lines_with_background++;
        end
        background_count[sent_key[1]]++;
      end
    end
    read_side_running <= rd_rst_n;
    sent[1] <= sent[0];
    sent_key[1] <= sent_key[0];
    sent_index[1] <= sent_index[0];
  end

  initial begin : reader
    @(posedge rd_rst_n);
    repeat (LINE_CYCLES) @(posedge clk_video);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < LINES; line++) begin
        for (int cycle = 0; cycle < LINE_CYCLES; cycle++) begin
          @(negedge clk_video);
          rd_line_begin = (cycle == 0);
          rd_line_tag = 4'(line);
          rd_beat = (cycle < WORDS);
          sent[0] = (cycle < WORDS);
          sent_key[0] = line_key(frame, line);
          sent_index[0] = cycle;
          if (cycle == 1) begin
            checked_key = line_key(frame, line);
          end
          beats_seen = cycle;
          if (line_key(frame, line) == RESET_LINE && cycle == 10) begin
            apply_reset();
          end
        end
      end
      @(negedge clk_video);
      rd_beat = 1'b0;
      rd_line_begin = 1'b0;
      sent[0] = 1'b0;
      if (frame == 3) begin
        frame_over = 1'b1;
      end
      repeat (3 * LINE_CYCLES) @(posedge clk_video);
    end
    repeat (4) @(posedge clk_video);
    finish_bench();
  end

  // Both sides go into reset at once and leave it on their own clocks, as
  // the top's reset synchronizers do
  task automatic apply_reset();
    if (gray_to_binary(rd_underrun_gray) != 3 || lines_with_background != 3) begin
      $error("before the reset: underrun count %0d, lines with background %0d, expected 3",
             gray_to_binary(rd_underrun_gray), lines_with_background);
      errors++;
    end
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    reset_done = 1'b1;
    lines_with_background = 0;

    // The line in which the reset ends had its beat 48 before it, so the
    // rest of it is background but not counted
    counted[RESET_LINE] = 1'b1;
    repeat (2) @(posedge clk_video);
    fork
      begin
        repeat (2) @(negedge clk_core);
        wr_rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk_video);
        rd_rst_n = 1'b1;
      end
    join
  endtask

  function automatic int gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(gray >> i);
    end
    return int'(value);
  endfunction

  task automatic expect_line(int key, int valid, string what);
    if (valid_count[key] != valid || valid_count[key] + background_count[key] != WORDS) begin
      $error("%s (line %0d): %0d FIFO words and %0d background, expected %0d FIFO words",
             what, key, valid_count[key], background_count[key], valid);
      errors++;
    end
  endtask

  task automatic finish_bench();
    for (int key = 0; key < FRAMES * LINES; key++) begin
      if (key == LATE_LINE || key == LATE_LAST_LINE) begin
        expect_line(key, 0, "late line");
      end else if (key == EMPTY_LINE) begin
        expect_line(key, EMPTY_AFTER, "line that runs empty");
      end else if (key > RESET_LINE && key < 4 * LINES) begin
        expect_line(key, 0, "line after reset");
      end else if (key != RESET_LINE) begin
        expect_line(key, WORDS, "line on time");
      end
    end
    if (gray_to_binary(rd_underrun_gray) != lines_with_background) begin
      $error("underrun count %0d, expected %0d", gray_to_binary(rd_underrun_gray),
             lines_with_background);
      errors++;
    end
    $display("lines checked %0d, underruns since the reset %0d", FRAMES * LINES,
             gray_to_binary(rd_underrun_gray));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (3) @(negedge clk_video);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
