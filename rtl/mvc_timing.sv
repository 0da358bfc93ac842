// Raster timing generator and output stream registers of the video domain.
// It counts beats (0 to 549) and lines, sends the line-start message to the
// core, paces the FIFO's read side, and follows ref_line while GENLOCK_EN is
// set. The output lags the beat count by three cycles and a detected edge by
// one more, so an edge at output beat 0 is seen while the count shows beat 4.
module mvc_timing (
  input  logic         clk_video,
  input  logic         rst_n,
  input  logic         ref_line,
  input  logic [9:0]   hold_frame_lines,
  input  logic [7:0]   hold_vblank_lines,
  input  logic         hold_genlock_en,
  input  logic [23:0]  hold_background,
  input  logic         copy_load,
  output logic         vblank_start,
  output logic         line_toggle,
  output logic [11:0]  line_number,
  output logic [9:0]   line_frame_lines,
  output logic [11:0]  line_total_lines,
  output logic         fifo_line_begin,
  output logic [3:0]   fifo_line_tag,
  output logic         fifo_beat,
  input  logic [127:0] fifo_data,
  input  logic         fifo_data_valid,
  output logic         locked,
  output logic [127:0] vout_tdata,
  output logic         vout_tvalid,
  output logic         vout_tlast,
  output logic         vout_tuser,
  input  logic         scan_en
);

  logic [9:0]  frame_lines;
  logic [7:0]  vblank_lines;
  logic        genlock_en;
  logic [23:0] background;
  logic        copy_clk;
  logic [9:0]  beat;
  logic        active_line;
  logic [7:0]  blank_count;
  logic        last_active_line;
  logic        last_blank_line;
  logic        line_end;
  logic        new_line;
  logic        ref_sample;
  logic        ref_previous;
  logic        ref_rise;
  logic        lock_edge;
  logic        far_edge;
  logic        relock;
  logic [9:0]  edge_gap;
  logic [1:0]  far_run;
  logic        line_checked;
  logic        edge_in_line;
  logic [2:0]  missed_lines;
  logic        beat_last;
  logic        beat_first;
  logic        valid_delayed;
  logic        last_delayed;
  logic        first_delayed;
  logic [127:0] background_word;

  // Video copy
  mvc_clock_gate u_copy_gate (
    .clk         (clk_video),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines <= 10'd540;
      vblank_lines <= 8'd90;
      genlock_en <= 1'b1;
      background <= 24'h108080;
    end else begin
      frame_lines <= hold_frame_lines;
      vblank_lines <= hold_vblank_lines;
      genlock_en <= hold_genlock_en;
      background <= hold_background;
    end
  end

  // Reference edges
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample <= 1'b0;
      ref_previous <= 1'b0;
    end else begin
      ref_sample <= ref_line;
      ref_previous <= ref_sample;
    end
  end

  // The window of beats 546 to 4 around beat 0 appears here as counts 0 to 8.
  assign ref_rise = genlock_en & ref_sample & ~ref_previous;
  assign lock_edge = ref_rise & (beat <= 10'd8);
  assign far_edge = ref_rise & (beat > 10'd8);
  assign relock = far_edge & (edge_gap == 10'd549) & (far_run == 2'd2);

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      edge_gap <= 10'd0;
    end else if (ref_rise) begin
      edge_gap <= 10'd0;
    end else if (edge_gap != 10'd1023) begin
      edge_gap <= edge_gap + 10'd1;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      far_run <= 2'd0;
    end else if (!genlock_en || lock_edge || relock) begin
      far_run <= 2'd0;
    end else if (far_edge && edge_gap == 10'd549 && far_run != 2'd0) begin
      far_run <= far_run + 2'd1;
    end else if (far_edge) begin
      far_run <= 2'd1;
    end
  end

  // Beat and line counts
  // Reset leaves the count on the last beat of the last active line, so the
  // first cycle starts the first blank line with its message and vblank_start.
  assign line_end = (beat == 10'd549);
  assign new_line = line_end | relock;

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 10'd549;
    end else if (lock_edge || relock) begin
      beat <= 10'd5;
    end else if (line_end) begin
      beat <= 10'd0;
    end else begin
      beat <= beat + 10'd1;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 12'd2159;
      active_line <= 1'b1;
    end else if (new_line) begin
      if (active_line && last_active_line) begin
        line_number <= line_number + 12'd1;
        active_line <= 1'b0;
      end else if (!active_line && last_blank_line) begin
        line_number <= 12'd0;
        active_line <= 1'b1;
      end else if (!active_line) begin
        // Blank lines are numbered from the copy in force, so a copy taken
        // at the start of blanking renumbers the rest of it and the core
        // finds the next frame's line 0 where it expects it
        line_number <= {frame_lines, 2'b00} + 12'(blank_count) + 12'd1;
      end else begin
        line_number <= line_number + 12'd1;
      end
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      blank_count <= 8'd0;
    end else if (new_line && active_line) begin
      blank_count <= 8'd0;
    end else if (new_line) begin
      blank_count <= blank_count + 8'd1;
    end
  end

  // The ends of the active and blank parts are compared against the copy a
  // cycle ahead. Comparing with greater-or-equal keeps the count bounded when
  // a copy shortens the frame.
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      last_active_line <= 1'b1;
      last_blank_line <= 1'b0;
    end else begin
      last_active_line <= ({1'b0, line_number} + 13'd1 >= {1'b0, frame_lines, 2'b00});
      last_blank_line <= ({1'b0, blank_count} + 9'd1 >= {1'b0, vblank_lines});
    end
  end

  // Line-start message
  // The raster size goes with the line number, from the copy that numbers
  // the line, and is held with it until the next message.
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      line_toggle <= 1'b0;
      vblank_start <= 1'b0;
    end else begin
      line_toggle <= line_toggle ^ new_line;
      vblank_start <= new_line & active_line & last_active_line;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      line_frame_lines <= 10'd540;
      line_total_lines <= 12'd2250;
    end else if (new_line) begin
      line_frame_lines <= frame_lines;
      line_total_lines <= {frame_lines, 2'b00} + 12'(vblank_lines);
    end
  end

  // Lock state
  // Every line is judged at count 9, just past the window.
  assign line_checked = (beat == 10'd9);

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      edge_in_line <= 1'b0;
    end else if (lock_edge || relock) begin
      edge_in_line <= 1'b1;
    end else if (line_checked) begin
      edge_in_line <= 1'b0;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      missed_lines <= 3'd0;
    end else if (line_checked && edge_in_line) begin
      missed_lines <= 3'd0;
    end else if (line_checked && missed_lines != 3'd7) begin
      missed_lines <= missed_lines + 3'd1;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (!genlock_en) begin
      locked <= 1'b0;
    end else if (lock_edge || relock) begin
      locked <= 1'b1;
    end else if (line_checked && !edge_in_line && missed_lines == 3'd7) begin
      locked <= 1'b0;
    end
  end

  // FIFO pacing
  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      fifo_beat <= 1'b0;
      fifo_line_begin <= 1'b0;
      fifo_line_tag <= 4'd0;
      beat_last <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      fifo_beat <= active_line & (beat >= 10'd48) & (beat <= 10'd527);
      fifo_line_begin <= active_line & (beat == 10'd48);
      fifo_line_tag <= line_number[3:0];
      beat_last <= active_line & (beat == 10'd527);
      beat_first <= active_line & (beat == 10'd48) & (line_number == 12'd0);
    end
  end

  // Output stream
  assign background_word = {4{background[7:0], background[23:16], background[15:8], background[23:16]}};

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      valid_delayed <= 1'b0;
      last_delayed <= 1'b0;
      first_delayed <= 1'b0;
    end else begin
      valid_delayed <= fifo_beat;
      last_delayed <= beat_last;
      first_delayed <= beat_first;
    end
  end

  always_ff @(posedge clk_video or negedge rst_n) begin
    if (!rst_n) begin
      vout_tvalid <= 1'b0;
      vout_tlast <= 1'b0;
      vout_tuser <= 1'b0;
      vout_tdata <= 128'd0;
    end else begin
      vout_tvalid <= valid_delayed;
      vout_tlast <= last_delayed;
      vout_tuser <= first_delayed;
      vout_tdata <= fifo_data_valid ? fifo_data : background_word;
    end
  end

endmodule
