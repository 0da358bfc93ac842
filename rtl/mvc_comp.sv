// Raster compositor. It takes output lines in order and each line column by
// column, reading the 120 words of the column's line-cache slot into the
// output FIFO. A slot not ready by its line start is read as it stands and
// counted as an underrun. Borders and background replace pixels in one
// register stage, from the core copy of the window table.
module mvc_comp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_rst_n,
  input  logic         scan_en,

  input  logic         core_copy_load,
  input  logic [511:0] hold_window,
  input  logic [23:0]  hold_background,
  output logic [15:0]  window_enable,
  input  logic [9:0]   frame_lines,
  input  logic [11:0]  total_lines,

  input  logic [11:0]  message_line,
  input  logic         restart,
  output logic [1:0]   slot_column,
  output logic [1:0]   slot_index,
  output logic [11:0]  slot_line,
  input  logic         slot_ready,
  input  logic         slot_blank,
  output logic         take,
  output logic         late,
  output logic         release_slot,
  output logic         read_valid,
  output logic [1:0]   read_column,
  output logic [8:0]   read_address,

  input  logic [127:0] lc_data,

  output logic         wr_en,
  output logic [127:0] wr_data,
  output logic         wr_line_start,
  output logic [3:0]   wr_line_tag,
  input  logic [3:0]   wr_free,

  output logic [15:0]  underrun_gray
);

  // Core copy of the window table and background
  logic        copy_clk;
  logic [23:0] window_colour [16];
  logic [3:0]  window_border [16];
  logic [23:0] background;

  mvc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (core_copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  for (genvar n = 0; n < 16; n++) begin : g_window
    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_enable[n] <= 1'b1;
        window_border[n] <= 4'd0;
        window_colour[n] <= 24'hEB8080;
      end else begin
        window_enable[n] <= hold_window[32 * n + 31];
        window_border[n] <= hold_window[32 * n + 24 +: 4];
        window_colour[n] <= hold_window[32 * n +: 24];
      end
    end
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 24'h108080;
    end else begin
      background <= hold_background;
    end
  end

  // Position in the raster
  logic        running;
  logic        reading;
  logic [11:0] line;
  logic [1:0]  row;
  logic [9:0]  input_line;
  logic [1:0]  column;
  logic [6:0]  word;

  logic [11:0] active_lines;
  logic [11:0] previous_line;
  logic        near;
  logic        due;
  logic        passed;

  // The compositor acts on a line only from the line start before it, and
  // its deadline is its own line start
  assign active_lines  = {frame_lines, 2'b0};
  assign previous_line = (line == 12'd0) ? total_lines - 12'd1 : line - 12'd1;
  assign near          = (message_line == previous_line);
  assign passed        = (message_line == line + 12'd1);
  assign due           = (message_line == line) || passed;

  assign slot_column = column;
  assign slot_index  = line[1:0];
  assign slot_line   = line;

  // Column start
  assign take = running && !reading && slot_ready && (near || due);
  assign late = running && !reading && !slot_ready && due;

  // Reads, one FIFO entry reserved for each. The last read of a column
  // waits for the line start, so the slot can't free while its line is
  // still in the prefetch window.
  // Once the next line has started, the display is past this line, as after
  // a re-lock that cuts it short. Its remaining words are skipped in one step
  // and never enter the FIFO, so the read side can realign at the next line.
  logic [3:0] reserved;
  logic       column_blank;
  logic       issue;
  logic       last_word;
  logic       write_word;

  assign last_word    = (word == 7'd119);
  assign issue        = running && reading && (passed || (reserved < wr_free)) && (!last_word || due);
  assign write_word   = issue && !passed;
  assign release_slot = issue && last_word;

  // Request register. The compositor sits at the east end of the band, so
  // its decision is registered here before it crosses to the scheduler's
  // line-cache port; this adds one cycle to the round trip.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid   <= 1'b0;
      read_column  <= 2'd0;
      read_address <= 9'd0;
    end else begin
      read_valid   <= write_word && !column_blank;
      read_column  <= column;
      read_address <= {line[1:0], word};
    end
  end

  // Border of the window in this column
  logic [3:0]  window;
  logic [3:0]  border_width;
  logic [10:0] border_sum;
  logic        column_border;
  logic [3:0]  column_width;
  logic [3:0]  column_window;

  assign window       = {column, row};
  assign border_width = window_border[window];
  assign border_sum   = {1'b0, input_line} + {7'd0, border_width};

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      running       <= 1'b0;
      reading       <= 1'b0;
      line          <= 12'd0;
      row           <= 2'd0;
      input_line    <= 10'd0;
      column        <= 2'd0;
      word          <= 7'd0;
      column_blank  <= 1'b0;
      column_border <= 1'b0;
      column_width  <= 4'd0;
      column_window <= 4'd0;
    end else if (restart && !running) begin
      running    <= 1'b1;
      reading    <= 1'b0;
      line       <= 12'd0;
      row        <= 2'd0;
      input_line <= 10'd0;
      column     <= 2'd0;
    end else if (take || late) begin
      reading       <= 1'b1;
      word          <= 7'd0;
      column_blank  <= slot_blank;
      column_border <= (input_line < 10'(border_width)) || (border_sum > {1'b0, frame_lines} - 11'd1);
      column_width  <= border_width;
      column_window <= window;
    end else if (issue) begin
      word <= passed ? 7'd119 : word + 7'd1;
      if (last_word) begin
        reading <= 1'b0;
        column  <= column + 2'd1;
        if (column == 2'd3) begin
          if (line + 12'd1 == active_lines) begin
            line       <= 12'd0;
            row        <= 2'd0;
            input_line <= 10'd0;
          end else begin
            line <= line + 12'd1;
            if (input_line == frame_lines - 10'd1) begin
              row        <= row + 2'd1;
              input_line <= 10'd0;
            end else begin
              input_line <= input_line + 10'd1;
            end
          end
        end
      end
    end
  end

  // Pixel border mask of this word: only words 0, 1, 118 and 119 can hold
  // border pixels, because the width is at most 15
  logic [7:0] word_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (column_border) begin
        word_mask[i] = 1'b1;
      end else if (word == 7'd0) begin
        word_mask[i] = (5'(i) < {1'b0, column_width});
      end else if (word == 7'd1) begin
        word_mask[i] = (5'(i) + 5'd8 < {1'b0, column_width});
      end else if (word == 7'd118) begin
        word_mask[i] = (5'(i) + {1'b0, column_width} > 5'd15);
      end else if (word == 7'd119) begin
        word_mask[i] = (5'(i) + {1'b0, column_width} > 5'd7);
      end else begin
        word_mask[i] = 1'b0;
      end
    end
  end

  // Word tags, aligned with the line-cache data at the merge register
  logic [5:0] tag_valid;
  logic [5:0] tag_first;
  logic [3:0] tag_line [6];
  logic [3:0] tag_window [6];
  logic [7:0] tag_mask [6];
  logic [5:0] tag_blank;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      tag_valid <= 6'd0;
      tag_first <= 6'd0;
      tag_blank <= 6'd0;
      for (int t = 0; t < 6; t++) begin
        tag_line[t]   <= 4'd0;
        tag_window[t] <= 4'd0;
        tag_mask[t]   <= 8'd0;
      end
    end else begin
      tag_valid     <= {tag_valid[4:0], write_word};
      tag_first     <= {tag_first[4:0], write_word && (column == 2'd0) && (word == 7'd0)};
      tag_blank     <= {tag_blank[4:0], column_blank};
      tag_line[0]   <= line[3:0];
      tag_window[0] <= column_window;
      tag_mask[0]   <= word_mask;
      for (int t = 1; t < 6; t++) begin
        tag_line[t]   <= tag_line[t - 1];
        tag_window[t] <= tag_window[t - 1];
        tag_mask[t]   <= tag_mask[t - 1];
      end
    end
  end

  // Border and background register, then the FIFO write
  logic [23:0]  border_colour;
  logic [127:0] composed;

  assign border_colour = window_colour[tag_window[5]];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (tag_blank[5]) begin
        composed[16 * i +: 16] = {(i % 2 == 0) ? background[15:8] : background[7:0], background[23:16]};
      end else if (tag_mask[5][i]) begin
        composed[16 * i +: 16] = {(i % 2 == 0) ? border_colour[15:8] : border_colour[7:0], border_colour[23:16]};
      end else begin
        composed[16 * i +: 16] = lc_data[16 * i +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      wr_en         <= 1'b0;
      wr_data       <= 128'd0;
      wr_line_start <= 1'b0;
      wr_line_tag   <= 4'd0;
      reserved      <= 4'd0;
    end else begin
      wr_en         <= tag_valid[5];
      wr_data       <= composed;
      wr_line_start <= tag_first[5];
      wr_line_tag   <= tag_line[5];
      reserved      <= reserved + 4'(write_word) - 4'(wr_en);
    end
  end

  // Column underruns, Gray coded for the APB domain
  logic [15:0] underruns;
  logic [15:0] underruns_next;

  assign underruns_next = underruns + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underruns     <= 16'd0;
      underrun_gray <= 16'd0;
    end else if (late) begin
      underruns     <= underruns_next;
      underrun_gray <= underruns_next ^ (underruns_next >> 1);
    end
  end

  a_reserve_within_fifo : assert property (
    @(posedge clk) disable iff (!read_rst_n)
    reserved <= 4'd12
  );

  a_column_start_without_read : assert property (
    @(posedge clk) disable iff (!read_rst_n)
    !(take || late) || !issue
  );

endmodule
