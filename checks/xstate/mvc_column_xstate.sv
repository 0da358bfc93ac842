// Partition netlist from X: reset, then traffic, with every output known
module xstate_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int FRAME_LINES = 4;
  localparam int LINE_PIXELS = 960;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #4.3475 clk = ~clk;

  logic [15:0]  tdata [4];
  logic [3:0]   tvalid = '0;
  logic [3:0]   tlast = '0;
  logic [3:0]   tuser = '0;
  wire  [3:0]   tready;
  logic         wb_wr_slot = 1'b0;
  logic [1:0]   wb_wr_input = '0;
  logic         wb_rd_en = 1'b0;
  logic [8:0]   wb_rd_addr = '0;
  wire  [127:0] wb_rd_data;
  wire  [3:0]   wb_queue_high;
  wire  [3:0]   wb_burst_done;
  wire  [3:0]   wb_frame_first;
  wire  [3:0]   vin_error;
  logic         lc_wr_en = 1'b0;
  logic         lc_rd_en = 1'b0;
  logic [8:0]   lc_addr = '0;
  logic [127:0] lc_wr_data = '0;
  wire  [127:0] lc_rd_data;
  wire          scan_out;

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

  // Every output port, scan_out included, since it is a flop's Q
  wire [279:0] outputs = {tready, wb_rd_data, wb_queue_high, wb_burst_done, wb_frame_first,
                          vin_error, lc_rd_data, scan_out};
  string names [$] = '{"vin*_tready", "wb_rd_data", "wb_queue_high", "wb_burst_done",
                       "wb_frame_first", "vin_error", "lc_rd_data", "scan_out"};
  int widths [$] = '{4, 128, 4, 4, 4, 4, 128, 1};

  int failures = 0;
  int checked = 0;
  bit checking = 1'b0;
  int bursts_read = 0;
  int lines_read = 0;
  int words_seen = 0;

  function automatic string unknown_ports();
    string list = "";
    int low = 280;
    foreach (names[i]) begin
      low -= widths[i];
      for (int b = 0; b < widths[i]; b++)
        if ($isunknown(outputs[low + b])) begin
          list = {list, " ", names[i]};
          break;
        end
    end
    return list;
  endfunction

  bit checking_sram = 1'b0;

  // X slows the simulation down many times, so the run ends at the tenth
  task automatic fail(string message);
    failures++;
    $error("XSTATE FAIL: cycle %0d: %s", cycle, message);
    if (failures == 10)
      finish();
  endtask

  task automatic sram_unknown(string where);
    fail($sformatf("X or Z on the enables or address of %s", where));
  endtask

  task automatic finish();
    $display("xstate: mvc_column: checked %0d cycles after reset, %0d bursts and %0d line cache words read, %0d nonzero words out",
             checked, bursts_read, lines_read, words_seen);
    if (failures != 0)
      $error("XSTATE FAIL: %0d checks saw X or Z", failures);
    else if (bursts_read == 0 || lines_read == 0)
      $error("XSTATE FAIL: no burst or line cache word was read, so the traffic did not run");
    else
      $display("XSTATE PASS");
    $finish;
  endtask

  // Check before each rising edge, once the reset has been released
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      words_seen += wb_rd_data != '0 || lc_rd_data != '0;
      if ($isunknown(outputs))
        fail($sformatf("X or Z on%s", unknown_ports()));
    end
  end

  // Pixel sources: whole frames of FRAME_LINES lines at one pixel a cycle.
  // Outputs are sampled at the falling edge, where they hold the value that
  // the next rising edge will see.
  int pixel [4];
  int line [4];
  bit taken [4];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int n = 0; n < 4; n++) begin
        if (taken[n]) begin
          pixel[n]++;
          if (pixel[n] == LINE_PIXELS) begin
            pixel[n] = 0;
            line[n] = (line[n] + 1) % FRAME_LINES;
          end
        end
        if (taken[n] || !tvalid[n]) begin
          tvalid[n] = 1'b1;
          tdata[n] = 16'($urandom);
          tuser[n] = pixel[n] == 0 && line[n] == 0;
          tlast[n] = pixel[n] == LINE_PIXELS - 1;
        end
        taken[n] = tready[n] === 1'b1;
      end
    end
  end

  // Top model: write slots on even cycles, read-outs of whole bursts and
  // line cache words that were written, so that no read returns X
  logic [8:0] read_queue [$];
  int         next_burst [4];
  bit         lc_written [512];
  logic [8:0] lc_known [$];
  int         slot_turn = 0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    wb_wr_slot = 1'b0;
    wb_rd_en = 1'b0;
    lc_wr_en = 1'b0;
    lc_rd_en = 1'b0;
    if (rst_n === 1'b1) begin
      for (int n = 0; n < 4; n++)
        if (wb_burst_done[n] === 1'b1) begin
          for (int w = 0; w < (next_burst[n] == 7 ? 8 : 16); w++)
            read_queue.push_back({2'(n), 3'(next_burst[n]), 4'(w)});
          next_burst[n] = (next_burst[n] + 1) % 8;
          bursts_read++;
        end

      if (cycle % 2 == 0 && (|wb_queue_high) === 1'b1) begin
        while (wb_queue_high[slot_turn] !== 1'b1)
          slot_turn = (slot_turn + 1) % 4;
        wb_wr_slot = 1'b1;
        wb_wr_input = 2'(slot_turn);
        slot_turn = (slot_turn + 1) % 4;
      end else if (read_queue.size() != 0) begin
        wb_rd_en = 1'b1;
        wb_rd_addr = read_queue.pop_front();
      end

      if (cycle % 3 == 0) begin
        lc_wr_en = 1'b1;
        lc_addr = 9'($urandom);
        lc_wr_data = {$urandom, $urandom, $urandom, $urandom};
        if (!lc_written[lc_addr])
          lc_known.push_back(lc_addr);
        lc_written[lc_addr] = 1'b1;
      end else if (cycle % 3 == 1 && lc_known.size() != 0) begin
        lc_rd_en = 1'b1;
        lc_addr = lc_known[$urandom_range(lc_known.size() - 1)];
        lines_read++;
      end
    end
  end

  // The reset gets a falling edge before the first clock edge and is
  // released at a falling edge, clear of the rising edge that samples it
  initial begin
    rst_n = 1'b1;
    #0.5;
    if (!$isunknown(outputs)) begin
      failures++;
      $error("XSTATE FAIL: every output is known before the reset, so the netlist did not start from X");
    end
    #0.5 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    checking_sram = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    finish();
  end

endmodule
