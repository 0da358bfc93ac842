// Unit testbench of the timing generator: raster, FIFO pacing and genlock
`timescale 1ns / 1ps

module mvc_timing_tb;

  localparam int LINE = 550;

  logic         clk_video = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_line = 1'b0;
  logic [9:0]   hold_frame_lines = 10'd4;
  logic [7:0]   hold_vblank_lines = 8'd4;
  logic         hold_genlock_en = 1'b1;
  logic [23:0]  hold_background = 24'h2A5F9C;
  logic         copy_load = 1'b0;
  logic         vblank_start;
  logic         line_toggle;
  logic [11:0]  line_number;
  logic         fifo_line_begin;
  logic [3:0]   fifo_line_tag;
  logic         fifo_beat;
  logic [127:0] fifo_data = '0;
  logic         fifo_data_valid = 1'b0;
  logic         locked;
  logic [127:0] vout_tdata;
  logic         vout_tvalid;
  logic         vout_tlast;
  logic         vout_tuser;

  always #6.734 clk_video = ~clk_video;

  mvc_timing dut (
    .clk_video         (clk_video),
    .rst_n             (rst_n),
    .ref_line          (ref_line),
    .hold_frame_lines  (hold_frame_lines),
    .hold_vblank_lines (hold_vblank_lines),
    .hold_genlock_en   (hold_genlock_en),
    .hold_background   (hold_background),
    .copy_load         (copy_load),
    .vblank_start      (vblank_start),
    .line_toggle       (line_toggle),
    .line_number       (line_number),
    .fifo_line_begin   (fifo_line_begin),
    .fifo_line_tag     (fifo_line_tag),
    .fifo_beat         (fifo_beat),
    .fifo_data         (fifo_data),
    .fifo_data_valid   (fifo_data_valid),
    .locked            (locked),
    .vout_tdata        (vout_tdata),
    .vout_tvalid       (vout_tvalid),
    .vout_tlast        (vout_tlast),
    .vout_tuser        (vout_tuser),
    .scan_en           (1'b0)
  );

  int errors = 0;
  int cycle = 0;

  // FIFO stand-in: every other line carries words, numbered by the beat
  int fifo_word = 0;

  always @(posedge clk_video) begin
    cycle <= cycle + 1;
    fifo_data_valid <= fifo_beat & line_number[0];
    fifo_data <= {4{32'(fifo_word)}};
    if (fifo_beat) begin
      fifo_word <= fifo_word + 1;
    end
  end

  // Output stream monitor
  logic [127:0] background_word;
  int line_beats = 0;
  int cut_lines_allowed = 0;
  int lines_seen = 0;
  int last_start = -1;
  int last_line_start = -1;
  int ref_cycle = -1;
  int offset = -1;
  logic [11:0] previous_line = '0;
  logic previous_toggle = 1'b0;

  assign background_word = {4{hold_background[7:0], hold_background[23:16],
                              hold_background[15:8], hold_background[23:16]}};

  logic [127:0] expected_word;
  logic [1:0]   beat_delay = '0;

  always @(posedge clk_video) begin
    if (rst_n && vout_tvalid != beat_delay[1]) begin
      $error("tvalid %b two cycles after fifo_beat %b", vout_tvalid, beat_delay[1]);
      errors++;
    end
    beat_delay <= {beat_delay[0], fifo_beat};
    expected_word <= fifo_data_valid ? fifo_data : background_word;
    if (rst_n && vout_tvalid) begin
      if (line_beats == 0) begin
        last_start = cycle;
        offset = (ref_cycle >= 0) ? (cycle - ref_cycle) % LINE : -1;
      end
      line_beats++;
      if (vout_tlast != (line_beats == 480)) begin
        $error("tlast at beat %0d of an active line", line_beats);
        errors++;
      end
      if (vout_tdata !== expected_word) begin
        $error("active beat carries 0x%0h, expected 0x%0h", vout_tdata, expected_word);
        errors++;
      end
      if (vout_tuser != (line_beats == 1 && previous_line == 12'd0)) begin
        $error("tuser %b at beat %0d of line %0d", vout_tuser, line_beats, previous_line);
        errors++;
      end
    end else if (line_beats != 0) begin
      if (line_beats != 480 && cut_lines_allowed > 0) begin
        cut_lines_allowed--;
      end else if (line_beats != 480) begin
        $error("active line of %0d beats", line_beats);
        errors++;
      end
      lines_seen++;
      line_beats = 0;
    end
    if (rst_n && fifo_line_begin && !(fifo_beat && fifo_line_tag == line_number[3:0])) begin
      $error("line begin without its beat or tag");
      errors++;
    end
    if (rst_n && line_toggle != previous_toggle) begin
      // A copy at the start of blanking renumbers the rest of the blanking
      if (line_number != previous_line + 12'd1 && !(line_number == 12'd0 && previous_line >= 12'd19)
          && !(previous_line == 12'd2160 && line_number == 12'd17)) begin
        $error("line %0d follows line %0d", line_number, previous_line);
        errors++;
      end
      if (vblank_start != (line_number == 12'd16 || line_number == 12'd2160)) begin
        $error("vblank_start %b at the start of line %0d", vblank_start, line_number);
        errors++;
      end
      last_line_start = cycle;
    end
    previous_toggle <= line_toggle;
    previous_line <= line_number;
  end

  // Reference pulses of three cycles, each period cycles after the last
  task automatic reference(int count, int period);
    for (int i = 0; i < count; i++) begin
      repeat (period - 3) @(negedge clk_video);
      ref_line = 1'b1;
      ref_cycle = cycle;
      repeat (3) @(negedge clk_video);
      ref_line = 1'b0;
    end
  endtask

  task automatic expect_lock(string what, logic state, int phase);
    repeat (2 * LINE) @(negedge clk_video);
    if (locked !== state || (phase >= 0 && offset != phase)) begin
      $error("%s: locked %b, first active beat %0d cycles after the edge", what, locked, offset);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk_video);
    rst_n = 1'b1;
    if (!(line_number == 12'd2159 || line_number == 12'd2160)) begin
      $error("line %0d after reset", line_number);
      errors++;
    end

    // Small frame of 16 active and 4 blank lines
    @(negedge clk_video);
    copy_load = 1'b1;
    @(negedge clk_video);
    copy_load = 1'b0;
    previous_line = 12'd19;
    repeat (30 * LINE) @(negedge clk_video);
    if (locked !== 1'b0 || lines_seen < 16) begin
      $error("free run: locked %b, %0d active lines", locked, lines_seen);
      errors++;
    end

    // Lock, then edges late by three and early by two beats
    reference(3, LINE);
    expect_lock("edge on time", 1'b1, 48);
    reference(2, LINE + 3);
    expect_lock("late edge", 1'b1, 48);
    reference(2, LINE - 2);
    expect_lock("early edge", 1'b1, 48);
    reference(4, LINE);

    // Two edges far off move nothing, the third re-locks
    reference(1, LINE + 200);
    reference(1, LINE);
    repeat (420) @(negedge clk_video);
    if (offset != 48 + LINE - 200 || locked !== 1'b1) begin
      $error("edges far off: locked %b, first active beat %0d cycles after the edge", locked, offset);
      errors++;
    end
    cut_lines_allowed = 1;
    reference(1, LINE - 420);
    expect_lock("re-lock", 1'b1, 48);
    if (cut_lines_allowed != 0) begin
      $error("the re-lock cut no line");
      errors++;
    end

    // Without edges LOCKED falls at the eighth line
    repeat (5 * LINE) @(negedge clk_video);
    if (locked !== 1'b1) begin
      $error("LOCKED fell before eight lines without an edge");
      errors++;
    end
    repeat (2 * LINE) @(negedge clk_video);
    if (locked !== 1'b0) begin
      $error("LOCKED still set after nine lines without an edge");
      errors++;
    end

    // GENLOCK_EN clear: edges are ignored and LOCKED stays 0
    hold_genlock_en = 1'b0;
    @(negedge clk_video);
    copy_load = 1'b1;
    @(negedge clk_video);
    copy_load = 1'b0;
    reference(4, LINE + 77);
    expect_lock("genlock off", 1'b0, -1);
    if (cycle - last_line_start > LINE) begin
      $error("no line start in the last line");
      errors++;
    end

    $display("active lines %0d", lines_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
