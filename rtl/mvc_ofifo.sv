// Twelve-entry dual-clock FIFO from the compositor to the output stream.
// Each side keeps its pointer as an entry index with a lap bit and shows it to
// the other side as a 5-bit Gray code over the 24 states (the reflected code of
// 4 to 27, whose wrap also changes one bit). At beat 48 of an active line the
// read side sends the line only if the head is that line's start word, and
// otherwise, or when it runs empty, shows background and drops the late words.
module mvc_ofifo (
  input  logic         clk_core,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic         wr_line_start,
  input  logic [3:0]   wr_line_tag,
  output logic [3:0]   wr_free,
  input  logic         clk_video,
  input  logic         rd_rst_n,
  input  logic         rd_line_begin,
  input  logic [3:0]   rd_line_tag,
  input  logic         rd_beat,
  output logic [127:0] rd_data,
  output logic         rd_data_valid,
  output logic [15:0]  rd_underrun_gray,
  input  logic         scan_en
);

  function automatic logic [4:0] pointer_gray(input logic lap, input logic [3:0] index);
    logic [4:0] code;
    code = lap ? {1'b1, index} : {1'b0, index} + 5'd4;
    return code ^ (code >> 1);
  endfunction

  localparam logic [4:0] GRAY_START = 5'b00110;

  logic [127:0] entry_data  [12];
  logic         entry_start [12];
  logic [3:0]   entry_tag   [12];

  logic [3:0] write_index;
  logic       write_lap;
  logic [4:0] write_gray;
  logic [3:0] write_index_next;
  logic       write_lap_next;
  logic [4:0] read_gray_seen;
  logic [4:0] read_code_seen;
  logic [3:0] read_index_seen;
  logic [3:0] free_next;
  logic [3:0] read_index;
  logic       read_lap;
  logic [4:0] read_gray;
  logic [3:0] read_index_next;
  logic       read_lap_next;
  logic [4:0] write_gray_seen;

  // Write pointer
  always_comb begin
    write_index_next = write_index;
    write_lap_next = write_lap;
    if (wr_en) begin
      if (write_index == 4'd11) begin
        write_index_next = 4'd0;
        write_lap_next = ~write_lap;
      end else begin
        write_index_next = write_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_index <= 4'd0;
      write_lap <= 1'b0;
      write_gray <= GRAY_START;
    end else begin
      write_index <= write_index_next;
      write_lap <= write_lap_next;
      write_gray <= pointer_gray(write_lap_next, write_index_next);
    end
  end

  // Read pointer as seen by the writer
  for (genvar i = 0; i < 5; i++) begin : g_read_gray_sync
    mvc_sync #(.RESET_VALUE(GRAY_START[i])) u_sync (
      .clk   (clk_core),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_code
    assign read_code_seen[i] = ^read_gray_seen[4:i];
  end

  // Free entries: read index minus write index, plus 12 on the same lap
  assign read_index_seen = read_code_seen[4] ? read_code_seen[3:0] : read_code_seen[3:0] - 4'd4;
  assign free_next = read_index_seen - write_index_next
                   + ((read_code_seen[4] == write_lap_next) ? 4'd12 : 4'd0);

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_free <= 4'd12;
    end else begin
      wr_free <= free_next;
    end
  end

  // Entries
  for (genvar k = 0; k < 12; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         start;
    logic [3:0]   tag;

    mvc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (wr_en & (write_index == k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        data <= 128'd0;
        start <= 1'b0;
        tag <= 4'd0;
      end else begin
        data <= wr_data;
        start <= wr_line_start;
        tag <= wr_line_tag;
      end
    end

    assign entry_data[k] = data;
    assign entry_start[k] = start;
    assign entry_tag[k] = tag;
  end

  // Read pointer
  for (genvar i = 0; i < 5; i++) begin : g_write_gray_sync
    mvc_sync #(.RESET_VALUE(GRAY_START[i])) u_sync (
      .clk   (clk_video),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  // Head of the queue
  logic       empty;
  logic       head_start;
  logic [3:0] head_tag;
  logic [3:0] line_tag;
  logic [3:0] current_tag;
  logic [3:0] tag_step;
  logic       head_newer;
  logic       head_frame_start;
  logic       line_found;
  logic       dropping;
  logic       send_beat;
  logic       drop_word;
  logic       underrun;
  logic       advance;

  assign empty = (read_gray == write_gray_seen);
  assign head_start = entry_start[read_index];
  assign head_tag = entry_tag[read_index];

  // A line-start word tagged one to seven lines after the current line is
  // newer and stops a drop. Tag 0 also stops it once the check is past,
  // because after the last active line the next start word is line 0 and the
  // tag distance to it depends on FRAME_LINES.
  assign current_tag = rd_line_begin ? rd_line_tag : line_tag;
  assign tag_step = head_tag - current_tag;
  assign head_newer = head_start & (tag_step != 4'd0) & ~tag_step[3];
  assign head_frame_start = head_start & (head_tag == 4'd0) & (tag_step != 4'd0);
  assign line_found = rd_line_begin & ~empty & head_start & (tag_step == 4'd0);

  // Send, drop or count
  assign send_beat = rd_beat & ~empty & (line_found | (~rd_line_begin & ~dropping));
  assign drop_word = ~empty & ~line_found
                   & (rd_line_begin ? ~head_newer : dropping & ~head_newer & ~head_frame_start);
  assign underrun = (rd_line_begin & ~line_found)
                  | (rd_beat & ~rd_line_begin & ~dropping & empty);
  assign advance = send_beat | drop_word;

  // A reset leaves the read side dropping, so the rest of a line whose
  // beat 48 it missed is neither sent nor counted. The FIFO is empty then,
  // and tag 15 makes the compositor's first start word, tag 0, a newer one.
  always_ff @(posedge clk_video or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      dropping <= 1'b1;
      line_tag <= 4'd15;
    end else if (rd_line_begin) begin
      dropping <= ~line_found;
      line_tag <= rd_line_tag;
    end else if (underrun) begin
      dropping <= 1'b1;
    end
  end

  always_comb begin
    read_index_next = read_index;
    read_lap_next = read_lap;
    if (advance) begin
      if (read_index == 4'd11) begin
        read_index_next = 4'd0;
        read_lap_next = ~read_lap;
      end else begin
        read_index_next = read_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_video or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_index <= 4'd0;
      read_lap <= 1'b0;
      read_gray <= GRAY_START;
    end else begin
      read_index <= read_index_next;
      read_lap <= read_lap_next;
      read_gray <= pointer_gray(read_lap_next, read_index_next);
    end
  end

  // Read data
  // The word is taken straight from the entry in the cycle after the beat.
  // The writer can't reuse that entry before the new read pointer has crossed
  // to the core domain, so it holds still for that cycle.
  logic [3:0] sent_index;

  always_ff @(posedge clk_video or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      sent_index <= 4'd0;
      rd_data_valid <= 1'b0;
    end else begin
      sent_index <= read_index;
      rd_data_valid <= send_beat;
    end
  end

  assign rd_data = entry_data[sent_index];

  // Underrun count
  logic [15:0] underrun_count;
  logic [15:0] underrun_count_next;

  for (genvar i = 0; i < 16; i++) begin : g_underrun_code
    assign underrun_count[i] = ^rd_underrun_gray[15:i];
  end

  assign underrun_count_next = underrun_count + 16'd1;

  always_ff @(posedge clk_video or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_underrun_gray <= 16'd0;
    end else if (underrun) begin
      rd_underrun_gray <= underrun_count_next ^ (underrun_count_next >> 1);
    end
  end

  // The compositor writes only into entries it has reserved
  assert property (@(posedge clk_core) disable iff (!wr_rst_n) !wr_en || wr_free != 4'd0);

  assert property (@(posedge clk_video) disable iff (!rd_rst_n) !rd_line_begin || rd_beat);

endmodule
