// One input of the partition. Pixels pass an input register and, while the
// packer is held up, a hold register behind it, so tready comes from a flop.
// Eight pixels make a word, which waits in a four-entry queue with its index
// in the line until the top grants a write slot. A line's last word carries a
// line-end flag, from which the write side reports the bursts a short line skips.
module mvc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic         tuser,
  input  logic [9:0]   frame_lines,

  output logic [127:0] head_word,
  output logic [6:0]   head_index,
  output logic         head_valid,
  output logic         head_has_data,
  input  logic         head_taken,
  input  logic         burst_read,
  input  logic [2:0]   read_burst,

  output logic         queue_high,
  output logic         burst_done,
  output logic         frame_first,
  output logic         error
);

  localparam logic [15:0] BLACK = 16'h8010;

  typedef enum logic [2:0] {
    START,
    PRE_FRAME,
    ACTIVE,
    LONG_LINE,
    LONG_FRAME
  } state_t;

  // Input and hold registers
  logic        input_valid;
  logic [17:0] input_pixel;
  logic        hold_valid;
  logic [17:0] hold_pixel;
  logic        take;
  logic        input_clk;
  logic        hold_clk;

  wire accept = tvalid && tready;
  wire input_leaves = !hold_valid || take;
  wire hold_loads = input_valid && (hold_valid ? take : !take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      input_valid <= accept || (input_valid && !input_leaves);
      hold_valid <= hold_loads || (hold_valid && !take);
    end
  end

  mvc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n)
      input_pixel <= '0;
    else
      input_pixel <= {tuser, tlast, tdata};
  end

  mvc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_loads || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold_pixel <= '0;
    else
      hold_pixel <= input_pixel;
  end

  // Oldest pixel
  wire        pixel_valid = input_valid || hold_valid;
  wire [17:0] pixel = hold_valid ? hold_pixel : input_pixel;
  wire [15:0] pixel_data = pixel[15:0];
  wire        pixel_last = pixel[16];
  wire        pixel_user = pixel[17];

  // Line state
  state_t           state;
  logic [6:0]       word;
  logic [2:0]       position;
  logic [9:0]       line;
  logic [9:0]       lines;
  logic [6:0][15:0] assembly;
  logic [7:0]       busy;
  logic [2:0]       count;

  wire line_start = word == 7'd0 && position == 3'd0;
  wire burst_start = position == 3'd0 && word[3:0] == 4'd0;
  wire line_full = word == 7'd119 && position == 3'd7;
  wire word_ends = position == 3'd7 || pixel_last;
  wire queue_room = count != 3'd4;

  state_t     state_next;
  logic [6:0] word_next;
  logic [2:0] position_next;
  logic [9:0] line_next;
  logic       lines_load;
  logic       store;
  logic       push;
  logic       push_pixel;
  logic       push_has_data;
  logic       push_line_end;
  logic       push_first_line;
  logic       reserve;
  logic [2:0] reserve_burst;
  logic       bad_input;

  always_comb begin
    state_next = state;
    word_next = word;
    position_next = position;
    line_next = line;
    lines_load = 1'b0;
    take = 1'b0;
    store = 1'b0;
    push = 1'b0;
    push_pixel = 1'b0;
    push_has_data = 1'b1;
    push_line_end = 1'b0;
    push_first_line = line == 10'd0;
    reserve = 1'b0;
    reserve_burst = word[6:4];
    bad_input = 1'b0;

    if (pixel_valid) begin
      if (pixel_user && state == ACTIVE && !line_start) begin
        // Close the open line as a short one. The pixel stays and starts the
        // frame next cycle. With no open word only a marker is queued, so
        // the write side can still report the line's bursts in order.
        if (queue_room) begin
          push = 1'b1;
          push_has_data = position != 3'd0;
          push_line_end = 1'b1;
          word_next = 7'd0;
          position_next = 3'd0;
          line_next = line + 10'd1;
          bad_input = 1'b1;
        end
      end else if (pixel_user) begin
        // New frame
        if (!busy[0] && (queue_room || !pixel_last)) begin
          take = 1'b1;
          lines_load = 1'b1;
          reserve = 1'b1;
          reserve_burst = 3'd0;
          state_next = ACTIVE;
          word_next = 7'd0;
          push_first_line = 1'b1;
          bad_input = pixel_last || ((state == ACTIVE || state == LONG_LINE) && line != lines);
          if (pixel_last) begin
            push = 1'b1;
            push_pixel = 1'b1;
            push_line_end = 1'b1;
            position_next = 3'd0;
            line_next = 10'd1;
          end else begin
            store = 1'b1;
            position_next = 3'd1;
            line_next = 10'd0;
          end
        end
      end else begin
        case (state)
          START: begin
            take = 1'b1;
            bad_input = 1'b1;
            state_next = PRE_FRAME;
          end

          PRE_FRAME, LONG_FRAME: begin
            take = 1'b1;
          end

          LONG_LINE: begin
            take = 1'b1;
            if (pixel_last)
              state_next = ACTIVE;
          end

          default: begin
            if (line_start && line == lines) begin
              // Line past the frame's last
              take = 1'b1;
              bad_input = 1'b1;
              state_next = LONG_FRAME;
            end else if ((!burst_start || !busy[word[6:4]]) && (queue_room || !word_ends)) begin
              take = 1'b1;
              reserve = burst_start;
              if (word_ends) begin
                push = 1'b1;
                push_pixel = 1'b1;
                push_line_end = pixel_last || word == 7'd119;
                if (push_line_end) begin
                  word_next = 7'd0;
                  position_next = 3'd0;
                  line_next = line + 10'd1;
                  bad_input = pixel_last != line_full;
                  if (!pixel_last)
                    state_next = LONG_LINE;
                end else begin
                  word_next = word + 7'd1;
                  position_next = 3'd0;
                end
              end else begin
                store = 1'b1;
                position_next = position + 3'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // Word to queue: open pixels, this pixel, black fill
  logic [127:0] push_word;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      if (3'(slot) < position)
        push_word[16*slot +: 16] = assembly[slot];
      else if (3'(slot) == position && push_pixel)
        push_word[16*slot +: 16] = pixel_data;
      else
        push_word[16*slot +: 16] = BLACK;
    end
    push_word[127:112] = position == 3'd7 && push_pixel ? pixel_data : BLACK;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      word <= '0;
      position <= '0;
    end else begin
      state <= state_next;
      word <= word_next;
      position <= position_next;
    end
  end

  // Line count and frame height. The count moves only at a line end or at
  // a new frame, which are exactly the cycles its gate opens on.
  logic line_clk;
  logic lines_clk;

  mvc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (lines_load || (push && push_line_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n)
      line <= '0;
    else
      line <= line_next;
  end

  mvc_clock_gate u_lines_gate (
    .clk         (clk),
    .enable      (lines_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lines_clk)
  );

  always_ff @(posedge lines_clk or negedge rst_n) begin
    if (!rst_n)
      lines <= '0;
    else
      lines <= frame_lines;
  end

  // Word assembly, one gate per pixel slot
  for (genvar slot = 0; slot < 7; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] stored_pixel;

    mvc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((store && position == 3'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        stored_pixel <= '0;
      else
        stored_pixel <= pixel_data;
    end

    assign assembly[slot] = stored_pixel;
  end

  // Queue entries
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   line_ends;
  logic [127:0] entry_word [4];
  logic [6:0]   entry_index [4];
  logic [3:0]   entry_has_data;
  logic [3:0]   entry_line_end;
  logic [3:0]   entry_first_line;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored_word;
    logic [6:0]   stored_index;
    logic         stored_has_data;
    logic         stored_line_end;
    logic         stored_first_line;

    mvc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_word <= '0;
        stored_index <= '0;
        stored_has_data <= 1'b0;
        stored_line_end <= 1'b0;
        stored_first_line <= 1'b0;
      end else begin
        stored_word <= push_word;
        stored_index <= word;
        stored_has_data <= push_has_data;
        stored_line_end <= push_line_end;
        stored_first_line <= push_first_line;
      end
    end

    assign entry_word[entry] = stored_word;
    assign entry_index[entry] = stored_index;
    assign entry_has_data[entry] = stored_has_data;
    assign entry_line_end[entry] = stored_line_end;
    assign entry_first_line[entry] = stored_first_line;
  end

  // Queue head
  logic       skip_active;
  logic [2:0] skip_burst;

  assign head_word = entry_word[read_pointer];
  assign head_index = entry_index[read_pointer];
  assign head_has_data = entry_has_data[read_pointer];
  assign head_valid = count != 3'd0 && !skip_active;

  wire head_line_end = entry_line_end[read_pointer];
  wire head_first_line = entry_first_line[read_pointer];
  wire [2:0] head_burst = head_index[6:4];
  wire head_burst_open = head_index[3:0] != 4'd0;

  // A written word ends its burst at word 15 or at the line end. A marker
  // ends the burst it falls in unless that burst was never started.
  wire head_completes = head_has_data ? head_index[3:0] == 4'd15 || head_line_end : head_burst_open;
  wire [3:0] skip_first = {1'b0, head_burst} + {3'd0, head_has_data || head_burst_open};
  wire skip_start = head_taken && head_line_end && skip_first != 4'd8;

  // A skipped burst still waits for its slot, which the previous line may
  // hold, so its pulse keeps the order the top counts in.
  wire skip_step = skip_active && !busy[skip_burst];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_active <= 1'b0;
      skip_burst <= '0;
    end else if (skip_start) begin
      skip_active <= 1'b1;
      skip_burst <= skip_first[2:0];
    end else if (skip_step) begin
      skip_active <= skip_burst != 3'd7;
      skip_burst <= skip_burst + 3'd1;
    end
  end

  // Burst slots
  wire [7:0] reserve_set = reserve ? 8'd1 << reserve_burst : 8'd0;
  wire [7:0] skip_set = skip_step ? 8'd1 << skip_burst : 8'd0;
  wire [7:0] read_clear = burst_read ? 8'd1 << read_burst : 8'd0;
  wire [7:0] busy_next = (busy & ~read_clear) | reserve_set | skip_set;

  // Queue count
  wire [2:0] count_next = count + {2'd0, push} - {2'd0, head_taken};
  wire [2:0] line_ends_next = line_ends + {2'd0, push && push_line_end} - {2'd0, head_taken && head_line_end};

  // A line's last word raises the flag on its own, so that it is written
  // even when no further pixel arrives.
  wire queue_high_next = count_next >= 3'd2 || line_ends_next != 3'd0;

  // Ready: room for one more pixel, queue not full, next burst slot free
  wire [1:0] held_after = {1'b0, input_valid} + {1'b0, hold_valid} - {1'b0, take};
  wire stage_room = held_after == 2'd0 || (held_after == 2'd1 && !tready);
  wire slot_wait = state_next == ACTIVE && position_next == 3'd0 && word_next[3:0] == 4'd0 && busy_next[word_next[6:4]];
  wire tready_next = stage_room && count_next != 3'd4 && !slot_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      line_ends <= '0;
      busy <= '0;
      tready <= 1'b0;
      queue_high <= 1'b0;
      burst_done <= 1'b0;
      frame_first <= 1'b0;
      error <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, head_taken};
      count <= count_next;
      line_ends <= line_ends_next;
      busy <= busy_next;
      tready <= tready_next;
      queue_high <= queue_high_next;
      burst_done <= (head_taken && head_completes) || skip_step;
      frame_first <= head_taken && head_completes && head_first_line && head_burst == 3'd0;
      error <= bad_input;
    end
  end

  // Invariants
  no_lost_pixel: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && input_valid && !input_leaves));

  no_double_slot: assert property (@(posedge clk) disable iff (!rst_n)
    ((busy & (reserve_set | skip_set)) | (reserve_set & skip_set)) == 8'd0);

  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_taken && !head_valid));

endmodule
