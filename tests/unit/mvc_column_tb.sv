// Partition unit bench: four packers, write buffer and line cache against a small top model
`timescale 1ns/1ps

module mvc_column_tb;

  localparam int FRAME_LINES = 4;
  localparam logic [15:0] BLACK = 16'h8010;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.35 clk = ~clk;

  // Partition ports
  logic [15:0]  tdata [4];
  logic [3:0]   tvalid = '0;
  logic [3:0]   tready;
  logic [3:0]   tlast = '0;
  logic [3:0]   tuser = '0;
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
    .cfg_frame_lines (10'(FRAME_LINES)),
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

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // Pixel streams: {tuser, tlast, tdata}
  logic [17:0] stream [4][$];

  task automatic add_line(int input_number, int pixels, bit first, bit last);
    for (int i = 0; i < pixels; i++)
      stream[input_number].push_back({first && i == 0, last && i == pixels - 1, 16'($urandom)});
  endtask

  task automatic add_frame(int input_number, int lines);
    for (int l = 0; l < lines; l++)
      add_line(input_number, 960, l == 0, 1'b1);
  endtask

  // Reference packer, fed with every accepted pixel
  bit           started [4];
  bit           dropped_before_frame [4];
  int           mode [4];
  int           word_index [4];
  int           pixel_index [4];
  int           line_number [4];
  int           next_burst [4];
  logic [15:0]  open_word [4][8];
  logic [127:0] mirror [4][128];
  bit           known [4][128];
  int           expected_errors [4];
  int           expected_burst [4][$];
  bit           expected_first [4][$];

  localparam int MODE_LINE = 0;
  localparam int MODE_LONG_LINE = 1;
  localparam int MODE_LONG_FRAME = 2;

  function automatic void report_bursts(int n, int last_burst);
    for (int b = next_burst[n]; b <= last_burst; b++) begin
      expected_burst[n].push_back(b);
      expected_first[n].push_back(b == 0 && line_number[n] == 0);
    end
    next_burst[n] = last_burst + 1;
  endfunction

  function automatic void store_word(int n);
    logic [127:0] value;
    for (int p = 0; p < 8; p++)
      value[16*p +: 16] = p < pixel_index[n] ? open_word[n][p] : BLACK;
    mirror[n][word_index[n]] = value;
    known[n][word_index[n]] = 1'b1;
    if (word_index[n] % 16 == 15 || word_index[n] == 119)
      report_bursts(n, word_index[n] / 16);
  endfunction

  function automatic void finish_line(int n);
    report_bursts(n, 7);
    next_burst[n] = 0;
    line_number[n]++;
    word_index[n] = 0;
    pixel_index[n] = 0;
  endfunction

  function automatic void reference_pixel(int n, logic [17:0] pixel);
    bit user = pixel[17];
    bit last = pixel[16];
    bit frame_start = 1'b0;

    if (user) begin
      if (started[n] && mode[n] == MODE_LINE && (word_index[n] != 0 || pixel_index[n] != 0)) begin
        if (pixel_index[n] != 0)
          store_word(n);
        finish_line(n);
        expected_errors[n]++;
      end
      if ((started[n] && line_number[n] != FRAME_LINES) || last)
        expected_errors[n]++;
      started[n] = 1'b1;
      mode[n] = MODE_LINE;
      line_number[n] = 0;
      frame_start = 1'b1;
    end else if (!started[n]) begin
      if (!dropped_before_frame[n])
        expected_errors[n]++;
      dropped_before_frame[n] = 1'b1;
      return;
    end else if (mode[n] == MODE_LONG_LINE) begin
      if (last)
        mode[n] = MODE_LINE;
      return;
    end else if (mode[n] == MODE_LONG_FRAME) begin
      return;
    end else if (word_index[n] == 0 && pixel_index[n] == 0 && line_number[n] == FRAME_LINES) begin
      expected_errors[n]++;
      mode[n] = MODE_LONG_FRAME;
      return;
    end

    open_word[n][pixel_index[n]] = pixel[15:0];
    pixel_index[n]++;
    if (pixel_index[n] == 8 || last) begin
      store_word(n);
      if (last || word_index[n] == 119) begin
        if (!frame_start && last != (word_index[n] == 119 && pixel_index[n] == 8))
          expected_errors[n]++;
        if (!last)
          mode[n] = MODE_LONG_LINE;
        finish_line(n);
      end else begin
        word_index[n]++;
        pixel_index[n] = 0;
      end
    end
  endfunction

  // Top model: write slots on even cycles, burst read-outs and line cache traffic otherwise
  logic [8:0]   read_addr_queue [$];
  logic [128:0] read_word_queue [$];
  logic [128:0] wb_expect [int];
  logic [128:0] lc_expect [int];
  logic [127:0] lc_mirror [512];
  bit           lc_known [512];
  int           slot_turn = 0;
  int           seen_errors [4];
  int           stalls [4];
  int           duty [4] = '{100, 70, 85, 50};
  bit           presented [4];
  bit           ready_expected = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && tready != 4'd0)
      fail("tready during reset");

    for (int n = 0; n < 4; n++) begin
      if (tvalid[n] && tready[n]) begin
        reference_pixel(n, stream[n].pop_front());
        presented[n] = 1'b0;
      end else if (tvalid[n] && ready_expected) begin
        stalls[n]++;
      end

      if (vin_error[n])
        seen_errors[n]++;

      if (wb_burst_done[n]) begin
        if (expected_burst[n].size() == 0) begin
          fail($sformatf("input %0d: burst done without a burst", n));
        end else begin
          int burst;
          bit first;
          burst = expected_burst[n].pop_front();
          first = expected_first[n].pop_front();
          if (first != wb_frame_first[n])
            fail($sformatf("input %0d burst %0d: frame_first %0b", n, burst, wb_frame_first[n]));
          for (int w = 0; w < (burst == 7 ? 8 : 16); w++) begin
            read_addr_queue.push_back({2'(n), 3'(burst), 4'(w)});
            read_word_queue.push_back({known[n][16*burst + w], mirror[n][16*burst + w]});
          end
        end
      end else if (wb_frame_first[n]) begin
        fail($sformatf("input %0d: frame_first without burst done", n));
      end
    end

    if (wb_expect.exists(cycle)) begin
      if (wb_expect[cycle][128] && wb_rd_data !== wb_expect[cycle][127:0])
        fail($sformatf("write buffer read %h, expected %h", wb_rd_data, wb_expect[cycle][127:0]));
      wb_expect.delete(cycle);
    end else if (rst_n && wb_rd_data !== '0) begin
      fail("write buffer data without a read");
    end

    if (lc_expect.exists(cycle)) begin
      if (lc_expect[cycle][128] && lc_rd_data !== lc_expect[cycle][127:0])
        fail($sformatf("line cache read %h, expected %h", lc_rd_data, lc_expect[cycle][127:0]));
      lc_expect.delete(cycle);
    end else if (rst_n && lc_rd_data !== '0) begin
      fail("line cache data without a read");
    end

    ready_expected = rst_n;
    cycle++;
  end

  always @(negedge clk) begin
    wb_wr_slot = 1'b0;
    wb_rd_en = 1'b0;
    lc_wr_en = 1'b0;
    lc_rd_en = 1'b0;

    if (rst_n) begin
      // Pixel sources
      for (int n = 0; n < 4; n++) begin
        if (!presented[n]) begin
          presented[n] = stream[n].size() != 0 && $urandom_range(99) < duty[n];
          tvalid[n] = presented[n];
          {tuser[n], tlast[n], tdata[n]} = presented[n] ? stream[n][0] : 18'd0;
        end
      end

      // Write buffer port
      if (cycle % 2 == 0 && wb_queue_high != 4'd0) begin
        while (!wb_queue_high[slot_turn])
          slot_turn = (slot_turn + 1) % 4;
        wb_wr_slot = 1'b1;
        wb_wr_input = 2'(slot_turn);
        slot_turn = (slot_turn + 1) % 4;
      end else if (read_addr_queue.size() != 0 && $urandom_range(7) != 0) begin
        wb_rd_en = 1'b1;
        wb_rd_addr = read_addr_queue.pop_front();
        wb_expect[cycle + 3] = read_word_queue.pop_front();
      end

      // Line cache port
      lc_addr = 9'($urandom);
      if ($urandom_range(9) < 4) begin
        lc_wr_en = 1'b1;
        lc_wr_data = {$urandom, $urandom, $urandom, $urandom};
        lc_mirror[lc_addr] = lc_wr_data;
        lc_known[lc_addr] = 1'b1;
      end else if ($urandom_range(9) < 5) begin
        lc_rd_en = 1'b1;
        lc_expect[cycle + 3] = {lc_known[lc_addr], lc_mirror[lc_addr]};
      end
    end
  end

  // Scenarios
  initial begin
    // Input 0: pixels before the first tuser, then clean frames at full rate
    add_line(0, 50, 1'b0, 1'b1);
    for (int f = 0; f < 3; f++)
      add_frame(0, FRAME_LINES);

    // Input 1: short, long and unterminated lines, a one-pixel line
    add_line(1, 960, 1'b1, 1'b1);
    add_line(1, 100, 1'b0, 1'b1);
    add_line(1, 1000, 1'b0, 1'b1);
    add_line(1, 960, 1'b0, 1'b1);
    add_line(1, 960, 1'b1, 1'b0);
    add_line(1, 30, 1'b0, 1'b1);
    add_line(1, 960, 1'b0, 1'b1);
    add_line(1, 1, 1'b0, 1'b1);
    add_line(1, 960, 1'b0, 1'b1);
    add_frame(1, FRAME_LINES);

    // Input 2: frames cut by tuser inside a word, at a burst edge and inside
    // a burst, then a long frame
    add_line(2, 960, 1'b1, 1'b1);
    add_line(2, 960, 1'b0, 1'b1);
    add_line(2, 100, 1'b0, 1'b0);
    add_line(2, 960, 1'b1, 1'b1);
    add_line(2, 128, 1'b0, 1'b0);
    add_line(2, 160, 1'b1, 1'b0);
    add_frame(2, FRAME_LINES + 2);
    add_frame(2, FRAME_LINES);

    // Input 3: one-pixel frame start, short frame at a line start, slow source
    add_line(3, 1, 1'b1, 1'b1);
    add_line(3, 960, 1'b0, 1'b1);
    add_frame(3, 2);
    add_frame(3, FRAME_LINES);
    add_line(3, 480, 1'b1, 1'b1);
    add_line(3, 8, 1'b0, 1'b1);
    add_frame(3, FRAME_LINES);

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    fork
      begin
        wait (stream[0].size() == 0 && stream[1].size() == 0 && stream[2].size() == 0 && stream[3].size() == 0);
        wait (read_addr_queue.size() == 0 && wb_expect.num() == 0);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("watchdog");
      end
    join_any

    for (int n = 0; n < 4; n++) begin
      if (expected_burst[n].size() != 0)
        fail($sformatf("input %0d: %0d bursts never reported", n, expected_burst[n].size()));
      if (seen_errors[n] != expected_errors[n])
        fail($sformatf("input %0d: %0d error pulses, expected %0d", n, seen_errors[n], expected_errors[n]));
      $display("input %0d: %0d stall cycles, %0d error pulses", n, stalls[n], seen_errors[n]);
    end
    if (stalls[0] != 0)
      fail("clean input stalled");
    if (read_addr_queue.size() != 0)
      fail("read-outs left over");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
