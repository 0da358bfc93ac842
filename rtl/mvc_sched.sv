// Request scheduler of the top. It receives the line-start messages of the
// video domain, assigns output lines to the sixteen line-cache slots and issues
// their read bursts in deadline order (IS), counts returned bursts (RC), and
// keeps the triple-buffer state of every input. On the write side it grants
// the packers their write-buffer slots and reads complete bursts round-robin
// into the W FIFO by credit. It drives both SRAM ports of every partition.
module mvc_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_rst_n,
  input  logic         flush_n,
  input  logic         scan_en,

  input  logic         line_toggle,
  input  logic [11:0]  line_number,
  input  logic [9:0]   line_frame_lines,
  input  logic [11:0]  line_total_lines,
  output logic         core_vblank_start,

  input  logic         core_copy_load,
  input  logic [9:0]   hold_frame_lines,
  input  logic [4:0]   hold_dram_base,
  output logic [9:0]   frame_lines,
  output logic [9:0]   raster_frame_lines,
  output logic [11:0]  raster_total_lines,
  input  logic [15:0]  window_enable,

  output logic [3:0]   wb_wr_slot,
  output logic [7:0]   wb_wr_input,
  output logic [3:0]   wb_rd_en,
  output logic [35:0]  wb_rd_addr,
  input  logic [15:0]  wb_queue_high,
  input  logic [15:0]  wb_burst_done,
  input  logic [15:0]  wb_frame_first,
  input  logic [15:0]  vin_error,

  output logic [3:0]   lc_wr_en,
  output logic [3:0]   lc_rd_en,
  output logic [35:0]  lc_addr,

  input  logic         read_entry_free,
  input  logic         read_issue_ready,
  output logic         read_issue,
  output logic [1:0]   read_column,
  output logic [1:0]   read_slot,
  output logic [2:0]   read_burst,
  output logic [31:0]  read_address,
  input  logic         beat_valid,
  input  logic [1:0]   beat_column,
  input  logic [8:0]   beat_address,
  input  logic         return_valid,
  input  logic [1:0]   return_column,
  input  logic [1:0]   return_slot,

  input  logic         write_issue_ready,
  output logic         write_issue,
  output logic [3:0]   write_input,
  output logic [31:0]  write_address,
  output logic         write_short,
  input  logic [3:0]   wfifo_count,
  output logic         wdata_valid,
  output logic         wdata_last,
  input  logic [15:0]  write_idle,
  input  logic [15:0]  write_full,
  input  logic         b_valid,
  input  logic [3:0]   b_input,
  input  logic         b_last,

  output logic [11:0]  message_line,
  output logic         restart,
  input  logic [1:0]   comp_column,
  input  logic [1:0]   comp_slot,
  input  logic [11:0]  comp_line,
  output logic         comp_slot_ready,
  output logic         comp_slot_blank,
  input  logic         comp_take,
  input  logic         comp_late,
  input  logic         comp_release,
  input  logic         comp_read_valid,
  input  logic [1:0]   comp_read_column,
  input  logic [8:0]   comp_read_address,

  output logic [15:0]  input_valid,
  output logic [15:0]  input_errors
);

  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] FILL  = 3'd1;
  localparam logic [2:0] READ  = 3'd2;
  localparam logic [2:0] LATE  = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  // Core copy of FRAME_LINES for the write side, and the DRAM base
  logic [4:0]  dram_base;
  logic        copy_in_force;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines   <= 10'd540;
      dram_base     <= 5'd0;
      copy_in_force <= 1'b0;
    end else if (core_copy_load) begin
      frame_lines   <= hold_frame_lines;
      dram_base     <= hold_dram_base;
      copy_in_force <= 1'b1;
    end
  end

  // Flush from a video reset
  logic flush;

  assign flush = !flush_n;

  // Line-start receiver: toggle through a synchronizer, number and raster
  // size captured when the synchronized toggle changes
  logic        toggle_sync;
  logic        toggle_seen;
  logic        captured_valid;
  logic [11:0] captured_line;
  logic [9:0]  captured_frame_lines;
  logic [11:0] captured_total_lines;

  mvc_sync u_line_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (line_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      toggle_seen          <= 1'b0;
      captured_valid       <= 1'b0;
      captured_line        <= 12'd0;
      captured_frame_lines <= 10'd540;
      captured_total_lines <= 12'd2250;
    end else begin
      toggle_seen    <= toggle_sync;
      captured_valid <= toggle_sync ^ toggle_seen;
      if (toggle_sync ^ toggle_seen) begin
        captured_line        <= line_number;
        captured_frame_lines <= line_frame_lines;
        captured_total_lines <= line_total_lines;
      end
    end
  end

  // Raster size of each message, from the video copy that numbered it. The
  // core judges every message by the size that came with it, never by its
  // own copy, which after a reset of either domain can differ from the
  // video copy until the video's next start of blanking.
  logic [9:0]  window_frame_lines;
  logic [11:0] window_frame_lines_2;
  logic [11:0] window_frame_lines_3;
  logic [11:0] window_active_lines;
  logic [11:0] active_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_frame_lines   <= 10'd540;
      window_frame_lines_2 <= 12'd1080;
      window_frame_lines_3 <= 12'd1620;
      window_active_lines  <= 12'd2160;
    end else if (captured_valid) begin
      window_frame_lines   <= captured_frame_lines;
      window_frame_lines_2 <= {1'b0, captured_frame_lines, 1'b0};
      window_frame_lines_3 <= {2'b0, captured_frame_lines} + {1'b0, captured_frame_lines, 1'b0};
      window_active_lines  <= {captured_frame_lines, 2'b0};
    end
  end

  // Prefetch window: the three lines after the message, then their rows
  // and lines within the window. The message reaches the rest of the core
  // with its window, two cycles after capture.
  logic        ahead_valid;
  logic [11:0] ahead_message;
  logic [11:0] ahead_total_lines;
  logic [11:0] ahead_line [1:3];
  logic        window_active [1:3];
  logic [11:0] window_line [1:3];
  logic [1:0]  window_row [1:3];
  logic [9:0]  window_input_line [1:3];
  logic        line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid       <= 1'b0;
      ahead_message     <= 12'd0;
      ahead_total_lines <= 12'd2250;
    end else begin
      ahead_valid <= captured_valid;
      if (captured_valid) begin
        ahead_message     <= captured_line;
        ahead_total_lines <= captured_total_lines;
      end
    end
  end

  for (genvar k = 1; k <= 3; k++) begin : g_window
    logic [12:0] sum;
    logic [1:0]  row;
    logic [11:0] row_start;

    assign sum = {1'b0, captured_line} + 13'(k);

    always_comb begin
      row       = 2'd0;
      row_start = 12'd0;
      if (ahead_line[k] >= window_frame_lines_3) begin
        row       = 2'd3;
        row_start = window_frame_lines_3;
      end else if (ahead_line[k] >= window_frame_lines_2) begin
        row       = 2'd2;
        row_start = window_frame_lines_2;
      end else if (ahead_line[k] >= {2'd0, window_frame_lines}) begin
        row       = 2'd1;
        row_start = {2'd0, window_frame_lines};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_line[k]        <= 12'd0;
        window_active[k]     <= 1'b0;
        window_line[k]       <= 12'd0;
        window_row[k]        <= 2'd0;
        window_input_line[k] <= 10'd0;
      end else begin
        if (captured_valid) begin
          ahead_line[k] <= (sum >= {1'b0, captured_total_lines}) ? 12'(sum - {1'b0, captured_total_lines})
                                                                   : sum[11:0];
        end
        if (ahead_valid) begin
          window_active[k]     <= (ahead_line[k] < window_active_lines);
          window_line[k]       <= ahead_line[k];
          window_row[k]        <= row;
          window_input_line[k] <= 10'(ahead_line[k] - row_start);
        end
      end
    end
  end

  // Start of vertical blanking, and the message with its raster size
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start         <= 1'b0;
      message_line       <= 12'd0;
      core_vblank_start  <= 1'b0;
      raster_frame_lines <= 10'd540;
      active_lines       <= 12'd2160;
      raster_total_lines <= 12'd2250;
    end else begin
      line_start        <= ahead_valid;
      core_vblank_start <= ahead_valid && (ahead_message == window_active_lines);
      if (ahead_valid) begin
        message_line       <= ahead_message;
        raster_frame_lines <= window_frame_lines;
        active_lines       <= window_active_lines;
        raster_total_lines <= ahead_total_lines;
      end
    end
  end

  // Prefetch runs from a blank line at least three lines before line 0
  assign restart = line_start && !running && !flush
                && (message_line >= active_lines)
                && ({1'b0, message_line} + 13'd3 <= {1'b0, raster_total_lines});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (flush) begin
      running <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
    end
  end

  // Window line that falls on each slot index
  logic [3:0]  slot_hit;
  logic [1:0]  slot_row [4];
  logic [9:0]  slot_input_line [4];
  logic [11:0] slot_line [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hit[s]        = 1'b0;
      slot_row[s]        = 2'd0;
      slot_input_line[s] = 10'd0;
      slot_line[s]       = 12'd0;
      for (int k = 1; k <= 3; k++) begin
        if (window_active[k] && (window_line[k][1:0] == 2'(s))) begin
          slot_hit[s]        = 1'b1;
          slot_row[s]        = window_row[k];
          slot_input_line[s] = window_input_line[k];
          slot_line[s]       = window_line[k];
        end
      end
    end
  end

  // A slot of column c takes line L only once the compositor has left
  // column c of line L - 4. A slot that drains can otherwise free while the
  // compositor, a line behind the line starts, has yet to read it, and the
  // compositor would then show line L as line L - 4.
  logic [11:0] slot_lead [4];
  logic [15:0] slot_passed;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (slot_line[s] >= comp_line) begin
        slot_lead[s] = slot_line[s] - comp_line;
      end else begin
        slot_lead[s] = slot_line[s] + active_lines - comp_line;
      end
    end
    for (int i = 0; i < 16; i++) begin
      slot_passed[i] = (slot_lead[i % 4] <= 12'd3)
                    || ((slot_lead[i % 4] == 12'd4) && (comp_column > 2'(i / 4)));
    end
  end

  // Slot table, index {column, slot}
  logic [2:0] state         [16];
  logic [3:0] issued        [16];
  logic [3:0] returned      [16];
  logic [1:0] line_row      [16];
  logic [9:0] line_of_input [16];
  logic [15:0] blank;

  // Triple buffers
  logic [1:0]  buffer_write [16];
  logic [1:0]  buffer_latest [16];
  logic [1:0]  buffer_read [16];
  logic [15:0] show;
  logic [15:0] published;

  // IS candidate from the cycle before, checked again against the table
  logic       candidate_valid;
  logic [3:0] candidate;
  logic       candidate_urgent;
  logic [3:0] issue_index;
  logic [3:0] issue_input;

  assign issue_index = candidate;
  assign issue_input = {candidate[3:2], line_row[candidate]};

  assign read_issue = candidate_valid && running && !flush
                   && (state[candidate] == FILL) && (issued[candidate] != 4'd8)
                   && read_entry_free && read_issue_ready;
  assign read_column  = candidate[3:2];
  assign read_slot    = candidate[1:0];
  assign read_burst   = issued[candidate][2:0];
  assign read_address = {dram_base, issue_input, buffer_read[issue_input],
                         line_of_input[candidate], issued[candidate][2:0], 8'd0};

  // Compositor's slot
  logic [3:0] comp_index;

  // A slot that holds no line when the compositor reads it late, because it
  // was still draining or was never assigned, shows background
  assign comp_index      = {comp_column, comp_slot};
  assign comp_slot_ready = (state[comp_index] == FILL) && (returned[comp_index] == 4'd8);
  assign comp_slot_blank = blank[comp_index] || (state[comp_index] != FILL);

  // The first line of a window assigned in a frame chooses what the input
  // shows in that frame. That is normally the window's first line, but a
  // slot still draining can make it a later one.
  logic [15:0] chosen;
  logic [15:0] first_assign;
  logic [15:0] take_read_buffer;
  logic [15:0] assign_slot;
  logic [15:0] assign_blank;

  always_comb begin
    first_assign = 16'd0;
    for (int i = 0; i < 16; i++) begin
      assign_slot[i] = running && !flush && slot_hit[i % 4] && (state[i] == FREE) && slot_passed[i]
                     && !(comp_index == 4'(i) && (comp_take || comp_late || comp_release));
      if (assign_slot[i] && !chosen[(i / 4) * 4 + int'(slot_row[i % 4])]) begin
        first_assign[(i / 4) * 4 + int'(slot_row[i % 4])] = 1'b1;
      end
    end
    for (int n = 0; n < 16; n++) begin
      take_read_buffer[n] = first_assign[n] && input_valid[n] && window_enable[n];
    end
    for (int i = 0; i < 16; i++) begin
      if (!chosen[(i / 4) * 4 + int'(slot_row[i % 4])]) begin
        assign_blank[i] = !take_read_buffer[(i / 4) * 4 + int'(slot_row[i % 4])];
      end else begin
        assign_blank[i] = !show[(i / 4) * 4 + int'(slot_row[i % 4])];
      end
    end
  end

  // No line of the next frame is assigned before its blanking starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= 16'd0;
    end else if (flush || core_vblank_start) begin
      chosen <= 16'd0;
    end else begin
      chosen <= chosen | first_assign;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic comp_write;
    logic issue_here;
    logic return_here;
    logic outstanding;
    logic drained;
    logic state_clk;
    logic line_clk;

    assign comp_write  = (comp_index == 4'(i)) && (comp_take || comp_late || comp_release);
    assign issue_here  = read_issue && (issue_index == 4'(i));
    assign return_here = return_valid && ({return_column, return_slot} == 4'(i));
    assign outstanding = (returned[i] != issued[i]);
    assign drained     = (state[i] == DRAIN) && !outstanding;

    // State and burst counts, clocked on every event that can change them
    mvc_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (flush || comp_write || drained || assign_slot[i] || issue_here || return_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (flush) begin
        state[i] <= outstanding ? DRAIN : FREE;
      end else if (comp_write) begin
        if (comp_take) begin
          state[i] <= READ;
        end else if (comp_late) begin
          state[i] <= LATE;
        end else begin
          state[i] <= outstanding ? DRAIN : FREE;
        end
      end else if (drained) begin
        state[i] <= FREE;
      end else if (assign_slot[i]) begin
        state[i] <= FILL;
      end
    end

    // A blank slot counts as eight bursts issued and returned, so it is
    // READY at once and takes no read
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        issued[i]   <= 4'd0;
        returned[i] <= 4'd0;
      end else if (assign_slot[i]) begin
        issued[i]   <= assign_blank[i] ? 4'd8 : 4'd0;
        returned[i] <= assign_blank[i] ? 4'd8 : 4'd0;
      end else begin
        issued[i]   <= issued[i] + 4'(issue_here);
        returned[i] <= returned[i] + 4'(return_here);
      end
    end

    // Line of the slot
    mvc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (assign_slot[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_row[i]      <= 2'd0;
        line_of_input[i] <= 10'd0;
        blank[i]         <= 1'b0;
      end else begin
        line_row[i]      <= slot_row[i % 4];
        line_of_input[i] <= slot_input_line[i % 4];
        blank[i]         <= assign_blank[i];
      end
    end

    a_no_return_to_free : assert property (
      @(posedge clk) disable iff (!rst_n)
      !return_here || ((state[i] != FREE) && outstanding)
    );

    a_free_has_nothing_outstanding : assert property (
      @(posedge clk) disable iff (!rst_n)
      (state[i] != FREE) || !outstanding
    );
  end

  // IS selection: earliest line first, then column 0 to 3. Slot indices
  // follow the line, so the order is a rotation that starts at the slot of
  // the current line, or of line 0 while the raster is blank.
  logic [1:0]  rotation;
  logic [15:0] ordered;
  logic        next_valid;
  logic [3:0]  next_candidate;
  logic        next_urgent;

  assign rotation = (message_line < active_lines) ? message_line[1:0] : 2'd0;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int c = 0; c < 4; c++) begin
        logic [3:0] i;
        i = {2'(c), 2'(rotation + 2'(g))};
        ordered[g * 4 + c] = (state[i] == FILL) && (issued[i] != 4'd8)
                          && !(read_issue && (issue_index == i) && (issued[i] == 4'd7));
      end
    end
    next_valid     = 1'b0;
    next_candidate = 4'd0;
    next_urgent    = 1'b0;
    for (int j = 15; j >= 0; j--) begin
      if (ordered[j]) begin
        next_valid     = 1'b1;
        next_candidate = {2'(j % 4), 2'(rotation + 2'(j / 4))};
        next_urgent    = (j < 8);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate        <= 4'd0;
      candidate_urgent <= 1'b0;
    end else begin
      candidate_valid  <= next_valid && running;
      candidate        <= next_candidate;
      candidate_urgent <= next_urgent && running;
    end
  end

  // Write side: complete bursts of each input
  logic [15:0] queue_high;
  logic [15:0] burst_done;
  logic [15:0] frame_first;
  logic [15:0] error_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_high   <= 16'd0;
      burst_done   <= 16'd0;
      frame_first  <= 16'd0;
      error_pulse  <= 16'd0;
      input_errors <= 16'd0;
    end else begin
      queue_high   <= wb_queue_high;
      burst_done   <= wb_burst_done;
      frame_first  <= wb_frame_first;
      error_pulse  <= vin_error;
      input_errors <= input_errors | error_pulse;
    end
  end

  logic [3:0]  done_count [16];
  logic [15:0] first_pending;
  logic [2:0]  burst_issue [16];
  logic [9:0]  line_issue [16];
  logic [15:0] writable;
  logic        hold_writes;

  // Writes give way to a short prefetch lead while reads can go out
  assign hold_writes = candidate_valid && candidate_urgent && read_entry_free;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      writable[n] = (done_count[n] != 4'd0)
                 && !(first_pending[n] && (burst_issue[n] == 3'd0) && !write_idle[n])
                 && !write_full[n]
                 && !(hold_writes && (done_count[n] < 4'd6));
    end
  end

  // Round-robin in partition order: position j serves input 4 * (j % 4) + j / 4
  logic [15:0] write_order;
  logic [15:0] write_masked;
  logic [3:0]  write_pointer;
  logic        write_pick_valid;
  logic [3:0]  write_pick;
  logic        select_valid;
  logic [3:0]  select_position;
  logic [3:0]  select_input;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      write_order[j] = writable[(j % 4) * 4 + j / 4];
    end
    write_masked     = write_order & ~((16'd1 << write_pointer) - 16'd1);
    write_pick_valid = (write_order != 16'd0);
    write_pick       = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (write_order[j]) begin
        write_pick = 4'(j);
      end
    end
    for (int j = 15; j >= 0; j--) begin
      if (write_masked[j]) begin
        write_pick = 4'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      select_position <= 4'd0;
      select_input    <= 4'd0;
    end else begin
      select_valid    <= write_pick_valid && !write_issue;
      select_position <= write_pick;
      select_input    <= {write_pick[1:0], write_pick[3:2]};
    end
  end

  // Burst read-out engine, one burst at a time in AW order
  logic       engine_busy;
  logic [3:0] engine_input;
  logic [2:0] engine_burst;
  logic [3:0] engine_word;
  logic       engine_last_word;
  logic [3:0] grant;
  logic       read_word;
  logic [3:0] inflight;
  logic [4:0] credit_used;
  logic       issue_first;
  logic [9:0] issue_line;

  // After a reset no write leaves before the core copy is in force, so no
  // burst goes to the reset value of DRAM_BASE
  assign write_issue   = !engine_busy && select_valid && writable[select_input] && write_issue_ready
                      && copy_in_force;
  assign write_input   = select_input;
  assign issue_first   = first_pending[select_input] && (burst_issue[select_input] == 3'd0);
  assign issue_line    = issue_first ? 10'd0 : line_issue[select_input];
  assign write_short   = (burst_issue[select_input] == 3'd7);
  assign write_address = {dram_base, select_input, buffer_write[select_input],
                          issue_line, burst_issue[select_input], 8'd0};

  assign credit_used      = {1'b0, wfifo_count} + {1'b0, inflight};
  assign engine_last_word = (engine_word == ((engine_burst == 3'd7) ? 4'd7 : 4'd15));
  assign read_word        = engine_busy && !grant[engine_input[3:2]] && (credit_used < 5'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy   <= 1'b0;
      engine_input  <= 4'd0;
      engine_burst  <= 3'd0;
      engine_word   <= 4'd0;
      write_pointer <= 4'd0;
    end else if (write_issue) begin
      engine_busy   <= 1'b1;
      engine_input  <= select_input;
      engine_burst  <= burst_issue[select_input];
      engine_word   <= 4'd0;
      write_pointer <= select_position + 4'd1;
    end else if (read_word) begin
      engine_busy   <= !engine_last_word;
      engine_word   <= engine_word + 4'd1;
    end
  end

  // Word tags travel with the read: request register, partition input
  // register, SRAM, partition output register, merge register
  logic [4:0] tag_valid;
  logic [4:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 5'd0;
      tag_last  <= 5'd0;
      inflight  <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[3:0], read_word};
      tag_last  <= {tag_last[3:0], read_word && engine_last_word};
      inflight  <= inflight + 4'(read_word) - 4'(tag_valid[4]);
    end
  end

  assign wdata_valid = tag_valid[4];
  assign wdata_last  = tag_last[4];

  // Per-input burst and frame counters
  for (genvar n = 0; n < 16; n++) begin : g_input
    logic issue_here;
    logic publish;
    logic [1:0] read_next;
    logic count_clk;

    // A frame publishes once, when its first FRAME_LINES lines are written.
    // Bursts of later lines, left when a copy lowers FRAME_LINES inside the
    // frame, are written at their own line addresses and publish nothing.
    assign issue_here = write_issue && (select_input == 4'(n));
    assign publish    = b_valid && b_last && (b_input == 4'(n)) && (line_issue[n] >= frame_lines)
                     && !published[n];
    assign read_next  = take_read_buffer[n] ? buffer_latest[n] : buffer_read[n];

    // Counters move only on a complete burst or an issue
    mvc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (burst_done[n] || issue_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        done_count[n]    <= 4'd0;
        first_pending[n] <= 1'b0;
        burst_issue[n]   <= 3'd0;
        line_issue[n]    <= 10'd0;
      end else begin
        done_count[n] <= done_count[n] + 4'(burst_done[n]) - 4'(issue_here);
        if (burst_done[n] && frame_first[n]) begin
          first_pending[n] <= 1'b1;
        end else if (issue_here && issue_first) begin
          first_pending[n] <= 1'b0;
        end
        if (issue_here) begin
          burst_issue[n] <= burst_issue[n] + 3'd1;
          line_issue[n]  <= issue_line + 10'(burst_issue[n] == 3'd7);
        end
      end
    end

    // The reader may take L in the cycle of the last B response. It then
    // takes the old L, and W moves to the buffer that neither L nor the new
    // R holds.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_write[n]  <= 2'd0;
        buffer_latest[n] <= 2'd1;
        buffer_read[n]   <= 2'd2;
        input_valid[n]   <= 1'b0;
        show[n]          <= 1'b0;
        published[n]     <= 1'b0;
      end else begin
        buffer_read[n] <= read_next;
        if (publish) begin
          buffer_latest[n] <= buffer_write[n];
          buffer_write[n]  <= 2'd3 - buffer_write[n] - read_next;
          input_valid[n]   <= 1'b1;
          published[n]     <= 1'b1;
        end else if (issue_here && issue_first) begin
          published[n]     <= 1'b0;
        end
        if (first_assign[n]) begin
          show[n] <= take_read_buffer[n];
        end
      end
    end

    a_write_not_read : assert property (
      @(posedge clk) disable iff (!rst_n)
      (buffer_write[n] != buffer_read[n]) && (buffer_write[n] != buffer_latest[n])
    );

    a_done_count_range : assert property (
      @(posedge clk) disable iff (!rst_n)
      done_count[n] <= 4'd8
    );
  end

  // Write-buffer ports: packer slots first, then burst read-out
  logic [1:0] grant_pointer [4];
  logic [1:0] grant_input [4];
  logic [1:0] slot_wait [16];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] request;
      logic [3:0] request_masked;
      for (int r = 0; r < 4; r++) begin
        request[r] = queue_high[p * 4 + r] && (slot_wait[p * 4 + r] == 2'd0);
      end
      request_masked = request & ~((4'd1 << grant_pointer[p]) - 4'd1);
      grant[p]       = (request != 4'd0);
      grant_input[p] = 2'd0;
      for (int r = 3; r >= 0; r--) begin
        if (request[r]) begin
          grant_input[p] = 2'(r);
        end
      end
      for (int r = 3; r >= 0; r--) begin
        if (request_masked[r]) begin
          grant_input[p] = 2'(r);
        end
      end
    end
  end

  // A granted packer's flag reaches this logic again four cycles later
  for (genvar n = 0; n < 16; n++) begin : g_slot_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_wait[n] <= 2'd0;
      end else if (grant[n / 4] && (grant_input[n / 4] == 2'(n % 4))) begin
        slot_wait[n] <= 2'd3;
      end else if (slot_wait[n] != 2'd0) begin
        slot_wait[n] <= slot_wait[n] - 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_wb_port
    logic read_here;

    assign read_here = read_word && (engine_input[3:2] == 2'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_pointer[p]         <= 2'd0;
        wb_wr_slot[p]            <= 1'b0;
        wb_wr_input[p*2 +: 2]    <= 2'd0;
        wb_rd_en[p]              <= 1'b0;
        wb_rd_addr[p*9 +: 9]     <= 9'd0;
      end else begin
        wb_wr_slot[p] <= grant[p];
        wb_rd_en[p]   <= read_here;
        if (grant[p]) begin
          grant_pointer[p]      <= grant_input[p] + 2'd1;
          wb_wr_input[p*2 +: 2] <= grant_input[p];
        end
        if (read_here) begin
          wb_rd_addr[p*9 +: 9] <= {engine_input[1:0], engine_burst, engine_word};
        end
      end
    end

    a_slot_not_with_read : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(wb_wr_slot[p] && wb_rd_en[p])
    );
  end

  // Line-cache ports: the compositor wins, R beats take the rest

  for (genvar p = 0; p < 4; p++) begin : g_lc_port
    logic comp_here;
    logic beat_here;

    assign comp_here = comp_read_valid && (comp_read_column == 2'(p));
    assign beat_here = beat_valid && (beat_column == 2'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lc_rd_en[p]       <= 1'b0;
        lc_wr_en[p]       <= 1'b0;
        lc_addr[p*9 +: 9] <= 9'd0;
      end else begin
        lc_rd_en[p] <= comp_here;
        lc_wr_en[p] <= beat_here && !comp_here;
        if (comp_here) begin
          lc_addr[p*9 +: 9] <= comp_read_address;
        end else if (beat_here) begin
          lc_addr[p*9 +: 9] <= beat_address;
        end
      end
    end

    a_write_not_with_read : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(lc_wr_en[p] && lc_rd_en[p])
    );

    a_beat_not_with_comp : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(comp_here && beat_here)
    );
  end

  a_comp_one_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(comp_take && comp_late) && !(comp_take && comp_release) && !(comp_late && comp_release)
  );

endmodule
