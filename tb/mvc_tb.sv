// Self-checking testbench of mvc_top
module mvc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mvc_model::*;

  // Clocks, resets and scan
  logic clk_core = 0;
  logic clk_video = 0;
  logic clk_apb = 0;
  // The resets start high and fall before the first clock edge, so that
  // every flop sees a reset edge even when a run starts from random state
  logic rst_core_n = 1;
  logic rst_video_n = 1;
  logic rst_apb_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  // Video inputs
  logic [15:0] vin_tdata [INPUTS];
  logic vin_tvalid [INPUTS];
  logic vin_tready [INPUTS];
  logic vin_tlast [INPUTS];
  logic vin_tuser [INPUTS];

  // AXI4
  logic [4:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [4:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [4:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [4:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // Output, reference and APB
  logic [127:0] vout_tdata;
  logic vout_tvalid;
  logic vout_tlast;
  logic vout_tuser;
  logic ref_line = 0;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  mvc_top dut (
    .clk_core(clk_core),
    .clk_video(clk_video),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_video_n(rst_video_n),
    .rst_apb_n(rst_apb_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vin0_tdata(vin_tdata[0]),
    .vin0_tvalid(vin_tvalid[0]),
    .vin0_tready(vin_tready[0]),
    .vin0_tlast(vin_tlast[0]),
    .vin0_tuser(vin_tuser[0]),
    .vin1_tdata(vin_tdata[1]),
    .vin1_tvalid(vin_tvalid[1]),
    .vin1_tready(vin_tready[1]),
    .vin1_tlast(vin_tlast[1]),
    .vin1_tuser(vin_tuser[1]),
    .vin2_tdata(vin_tdata[2]),
    .vin2_tvalid(vin_tvalid[2]),
    .vin2_tready(vin_tready[2]),
    .vin2_tlast(vin_tlast[2]),
    .vin2_tuser(vin_tuser[2]),
    .vin3_tdata(vin_tdata[3]),
    .vin3_tvalid(vin_tvalid[3]),
    .vin3_tready(vin_tready[3]),
    .vin3_tlast(vin_tlast[3]),
    .vin3_tuser(vin_tuser[3]),
    .vin4_tdata(vin_tdata[4]),
    .vin4_tvalid(vin_tvalid[4]),
    .vin4_tready(vin_tready[4]),
    .vin4_tlast(vin_tlast[4]),
    .vin4_tuser(vin_tuser[4]),
    .vin5_tdata(vin_tdata[5]),
    .vin5_tvalid(vin_tvalid[5]),
    .vin5_tready(vin_tready[5]),
    .vin5_tlast(vin_tlast[5]),
    .vin5_tuser(vin_tuser[5]),
    .vin6_tdata(vin_tdata[6]),
    .vin6_tvalid(vin_tvalid[6]),
    .vin6_tready(vin_tready[6]),
    .vin6_tlast(vin_tlast[6]),
    .vin6_tuser(vin_tuser[6]),
    .vin7_tdata(vin_tdata[7]),
    .vin7_tvalid(vin_tvalid[7]),
    .vin7_tready(vin_tready[7]),
    .vin7_tlast(vin_tlast[7]),
    .vin7_tuser(vin_tuser[7]),
    .vin8_tdata(vin_tdata[8]),
    .vin8_tvalid(vin_tvalid[8]),
    .vin8_tready(vin_tready[8]),
    .vin8_tlast(vin_tlast[8]),
    .vin8_tuser(vin_tuser[8]),
    .vin9_tdata(vin_tdata[9]),
    .vin9_tvalid(vin_tvalid[9]),
    .vin9_tready(vin_tready[9]),
    .vin9_tlast(vin_tlast[9]),
    .vin9_tuser(vin_tuser[9]),
    .vin10_tdata(vin_tdata[10]),
    .vin10_tvalid(vin_tvalid[10]),
    .vin10_tready(vin_tready[10]),
    .vin10_tlast(vin_tlast[10]),
    .vin10_tuser(vin_tuser[10]),
    .vin11_tdata(vin_tdata[11]),
    .vin11_tvalid(vin_tvalid[11]),
    .vin11_tready(vin_tready[11]),
    .vin11_tlast(vin_tlast[11]),
    .vin11_tuser(vin_tuser[11]),
    .vin12_tdata(vin_tdata[12]),
    .vin12_tvalid(vin_tvalid[12]),
    .vin12_tready(vin_tready[12]),
    .vin12_tlast(vin_tlast[12]),
    .vin12_tuser(vin_tuser[12]),
    .vin13_tdata(vin_tdata[13]),
    .vin13_tvalid(vin_tvalid[13]),
    .vin13_tready(vin_tready[13]),
    .vin13_tlast(vin_tlast[13]),
    .vin13_tuser(vin_tuser[13]),
    .vin14_tdata(vin_tdata[14]),
    .vin14_tvalid(vin_tvalid[14]),
    .vin14_tready(vin_tready[14]),
    .vin14_tlast(vin_tlast[14]),
    .vin14_tuser(vin_tuser[14]),
    .vin15_tdata(vin_tdata[15]),
    .vin15_tvalid(vin_tvalid[15]),
    .vin15_tready(vin_tready[15]),
    .vin15_tlast(vin_tlast[15]),
    .vin15_tuser(vin_tuser[15]),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .vout_tdata(vout_tdata),
    .vout_tvalid(vout_tvalid),
    .vout_tlast(vout_tlast),
    .vout_tuser(vout_tuser),
    .ref_line(ref_line),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Bench models
  for (genvar n = 0; n < INPUTS; n++) begin : gen_source
    mvc_video_source #(.INDEX(n)) source (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .tdata(vin_tdata[n]),
      .tvalid(vin_tvalid[n]),
      .tlast(vin_tlast[n]),
      .tuser(vin_tuser[n]),
      .tready(vin_tready[n])
    );
  end

  mvc_axi_slave dram (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  mvc_apb_driver apb (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  mvc_output_checker raster_checker (
    .clk(clk_video),
    .rst_n(rst_video_n),
    .tdata(vout_tdata),
    .tvalid(vout_tvalid),
    .tlast(vout_tlast),
    .tuser(vout_tuser)
  );

  string test_name;
  int seed;
  longint core_cycles = 0;
  real line_ns;

  always @(posedge clk_core) core_cycles++;

  // Buffers of one input on AR and AW, for the corners parts. A window's
  // reads come in line and burst order, so a key that does not rise starts
  // the reads of the next output frame, and so does a reset.
  int watch_input = -1;
  int read_key = -1;
  int read_buffer = -1;
  int read_first_line = -1;
  bit [15:0] read_lines = '0;
  bit read_split = 0;
  int read_published [16];

  // Reads of one input line accepted while counting, for the corners parts
  int count_input = -1;
  int count_line = 0;
  int counted_reads = 0;

  always @(posedge clk_core)
    if (count_input >= 0 && m_axi_arvalid && m_axi_arready && int'(m_axi_araddr[26:23]) == count_input
        && int'(m_axi_araddr[20:11]) == count_line)
      counted_reads++;

  // First read of each of lines 0 to 3 of one input, for the prefetch lead
  int lead_input = -1;
  realtime lead_read_at [4];

  always @(posedge clk_core)
    if (lead_input >= 0 && m_axi_arvalid && m_axi_arready && int'(m_axi_araddr[26:23]) == lead_input
        && int'(m_axi_araddr[20:11]) < 4 && lead_read_at[int'(m_axi_araddr[20:11])] == 0)
      lead_read_at[int'(m_axi_araddr[20:11])] = $realtime;

  // Release of the video reset, from which the raster's lines are counted
  realtime video_released = 0;

  always @(posedge rst_video_n) video_released = $realtime;

  bit watch_writes = 0;
  int watch_frame_lines = 0;
  int write_frame_buffer = -1;
  int write_later_buffer = -1;
  int later_bursts = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_video_n) begin
      read_key = -1;
      if (!rst_core_n) read_buffer = -1;
    end else if (watch_input >= 0 && m_axi_arvalid && m_axi_arready && int'(m_axi_araddr[26:23]) == watch_input) begin
      automatic int buffer = int'(m_axi_araddr[22:21]);
      automatic int line = int'(m_axi_araddr[20:11]);
      automatic int burst = int'(m_axi_araddr[10:8]);
      automatic int key = 8 * line + burst;
      if (key <= read_key || read_key < 0) begin
        read_buffer = buffer;
        read_first_line = line;
        read_lines = '0;
        read_split = 0;
      end else if (buffer != read_buffer && !read_split) begin
        read_split = 1;
        fail($sformatf("AR: input %0d line %0d burst %0d from buffer %0d, line %0d of that output frame from %0d",
                       watch_input, line, burst, buffer, read_first_line, read_buffer));
      end
      if (burst == 0 && line < 16) begin
        read_lines[line] = 1;
        read_published[line] = frames_completed[watch_input];
      end
      read_key = key;
    end
  end

  // Bursts of lines at or past FRAME_LINES: the frame's own buffer until it
  // is published, then the one buffer that W moved to
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_frame_buffer = -1;
      write_later_buffer = -1;
    end else if (watch_writes && m_axi_awvalid && m_axi_awready && int'(m_axi_awaddr[26:23]) == watch_input) begin
      automatic int buffer = int'(m_axi_awaddr[22:21]);
      automatic int line = int'(m_axi_awaddr[20:11]);
      automatic int burst = int'(m_axi_awaddr[10:8]);
      if (line == 0 && burst == 0) begin
        write_frame_buffer = buffer;
        write_later_buffer = -1;
      end else if (write_frame_buffer >= 0 && line >= watch_frame_lines) begin
        later_bursts++;
        if (write_later_buffer >= 0 && buffer == write_frame_buffer)
          fail($sformatf("AW: input %0d line %0d burst %0d back in buffer %0d after %0d, %s", watch_input, line, burst,
                         buffer, write_later_buffer, "which holds the published frame (W is L)"));
        else if (write_later_buffer >= 0 && buffer != write_later_buffer)
          fail($sformatf("AW: input %0d line %0d burst %0d moved from buffer %0d to %0d, a second publication",
                         watch_input, line, burst, write_later_buffer, buffer));
        else if (buffer != write_frame_buffer)
          write_later_buffer = buffer;
        if (read_buffer >= 0 && buffer == read_buffer)
          fail($sformatf("AW: input %0d line %0d burst %0d written to buffer %0d, which its window reads (W is R)",
                         watch_input, line, burst, buffer));
      end
    end
  end

  // Reference line pulses, counted on the video clock. When pulses are off
  // the count goes on, so the phase can still be measured against it.
  bit ref_on = 0;
  bit ref_pulsing = 0;
  int ref_count = 0;
  int ref_next_period = LINE_BEATS;
  int ref_extra_at = -1;
  int ref_high = 0;
  realtime ref_edge = 0;

  always @(posedge clk_video) begin
    if (ref_high > 0) begin
      ref_high--;
      if (ref_high == 0) ref_line <= 0;
    end
    if (ref_on) begin
      ref_count++;
      if (ref_count >= ref_next_period) begin
        ref_count = 0;
        ref_next_period = LINE_BEATS;
        ref_edge = $realtime + video_period;
        if (ref_pulsing) begin
          ref_line <= 1;
          ref_high = 2;
        end
      end else if (ref_count == ref_extra_at) begin
        ref_extra_at = -1;
        if (ref_pulsing) begin
          ref_line <= 1;
          ref_high = 2;
        end
      end
    end
  end

  // Start the reference count so that its edge falls on the output's beat 0
  function automatic void ref_align();
    real beats = ($realtime - last_line_start) / video_period;
    ref_count = int'(beats) % LINE_BEATS;
    ref_next_period = LINE_BEATS;
    ref_on = 1;
  endfunction

  // Output line start less the latest reference edge, in beats
  function automatic real ref_phase();
    real beats = (last_line_start - ref_edge) / video_period;
    while (beats >= LINE_BEATS / 2) beats -= LINE_BEATS;
    while (beats < -LINE_BEATS / 2) beats += LINE_BEATS;
    return beats;
  endfunction

  // Registers
  function automatic void hold_register(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_CTRL) holding.genlock = data[1];
    else if (addr == REG_BACKGROUND) holding.background = data[23:0];
    else if (addr == REG_FRAME_LINES) holding.frame_lines = int'(data[9:0]);
    else if (addr == REG_VBLANK_LINES) holding.vblank_lines = int'(data[7:0]);
    else if (addr == REG_DRAM_BASE) holding.dram_base = data[4:0];
    else if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h040) holding.window[(addr - REG_WINDOW) / 4] = data;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb.write(addr, data);
    hold_register(addr, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    apb.read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     value & mask, mask));
  endtask

  task automatic expect_defaults(string what);
    expect_reg(REG_ID, ID_VALUE, '1, what);
    expect_reg(REG_CTRL, CTRL_RESET, '1, what);
    expect_reg(REG_BACKGROUND, BACKGROUND_RESET, '1, what);
    expect_reg(REG_FRAME_LINES, FRAME_LINES_RESET, '1, what);
    expect_reg(REG_VBLANK_LINES, VBLANK_LINES_RESET, '1, what);
    expect_reg(REG_DRAM_BASE, 0, '1, what);
    for (int n = 0; n < INPUTS; n++) expect_reg(REG_WINDOW + 12'(4 * n), WINDOW_RESET, '1, what);
    expect_reg(12'h024, 0, '1, what);
    expect_reg(12'h140, 0, '1, what);
  endtask

  task automatic read_underruns(output int lines, output int columns);
    logic [31:0] data;
    apb.read(REG_UNDERRUNS, data);
    lines = int'(data[15:0]);
    columns = int'(data[31:16]);
  endtask

  task automatic write_settings(settings s);
    reg_write(REG_FRAME_LINES, 32'(s.frame_lines));
    reg_write(REG_VBLANK_LINES, 32'(s.vblank_lines));
    reg_write(REG_DRAM_BASE, 32'(s.dram_base));
    reg_write(REG_BACKGROUND, {8'b0, s.background});
    for (int n = 0; n < INPUTS; n++) reg_write(REG_WINDOW + 12'(4 * n), s.window[n]);
  endtask

  task automatic request_update();
    reg_write(REG_CTRL, {30'b0, holding.genlock, 1'b1});
    pending = holding.copy();
    pending_landed = 0;
  endtask

  task automatic wait_update(real limit_ns, string what);
    logic [31:0] data;
    realtime deadline = $realtime + limit_ns;
    forever begin
      apb.read(REG_CTRL, data);
      if (!data[0]) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: UPDATE still 1 after %0.0f ns", what, limit_ns));
        break;
      end
      repeat (8) @(posedge clk_apb);
    end
    pending_landed = 1;
  endtask

  // Waits on the output raster
  task automatic wait_frames(int count);
    int target = frames_seen + count;
    while (frames_seen < target) @(posedge clk_video);
  endtask

  task automatic wait_lines(int count);
    int target = line_starts + count;
    while (line_starts < target) @(posedge clk_video);
  endtask

  task automatic wait_checked(int count);
    int target = lines_checked + count;
    while (lines_checked < target) @(posedge clk_video);
  endtask

  task automatic wait_line(int y);
    int seen = line_starts;
    forever begin
      @(posedge clk_video);
      if (line_starts != seen) begin
        seen = line_starts;
        if (line_index_now == y) break;
      end
    end
  endtask

  task automatic wait_measure();
    measure_request = 1;
    while (!measure_on) @(posedge clk_video);
  endtask

  task automatic wait_all_shown(bit mask [INPUTS]);
    int shown_before [INPUTS];
    bit done = 0;
    foreach (shown_before[n]) shown_before[n] = window_frames_shown[n];
    while (!done) begin
      wait_frames(1);
      done = 1;
      for (int n = 0; n < INPUTS; n++)
        if (mask[n] && window_frames_shown[n] == shown_before[n]) done = 0;
    end
  endtask

  // Reset, settings, copies
  task automatic bring_up(settings s);
    rst_core_n = 0;
    rst_video_n = 0;
    rst_apb_n = 0;
    output_check_on = 0;
    #(100 + $urandom_range(100));
    rst_apb_n = 1;
    repeat (4) @(posedge clk_apb);
    expect_defaults("after reset");
    expect_reg(REG_STATUS, 0, '1, "after reset");
    expect_reg(REG_INPUT_ERRORS, 0, '1, "after reset");
    expect_reg(REG_UNDERRUNS, 0, '1, "after reset");
    write_settings(s);
    holding.genlock = s.genlock;
    request_update();
    expect_reg(REG_CTRL, {30'b0, s.genlock, 1'b1}, '1, "copy pending while the domains are in reset");
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1;
    #2000;
    @(posedge clk_video);
    #(video_period * 0.4);
    rst_video_n = 1;
    wait_update(60000.0, "copy after the video reset");
    shown = pending;
    pending = null;
    pending_landed = 0;
    core_frame_lines = s.frame_lines;
    core_frame_lines_uncertain = 0;
    source_frame_lines = s.frame_lines;
    source_blank_lines = s.vblank_lines / 4 > 0 ? s.vblank_lines / 4 : 1;
    source_blank_quarters = s.vblank_lines >= 4 ? s.vblank_lines % 4 : 0;
    output_check_on = 1;
  endtask

  function automatic settings small_raster(int frame_lines, logic [4:0] base);
    settings s = new();
    s.frame_lines = frame_lines;
    s.vblank_lines = 4;
    s.dram_base = base;
    return s;
  endfunction

  function automatic void set_latency(real latency_ns, real spread_ns);
    read_latency_min = int'((latency_ns - spread_ns) / core_period);
    read_latency_max = int'((latency_ns + spread_ns) / core_period);
  endfunction

  function automatic void start_sources(int mode, int spread, bit mask [INPUTS]);
    for (int n = 0; n < INPUTS; n++) begin
      if (!mask[n]) continue;
      source_delay[n] = spread > 0 ? $urandom_range(spread) : 0;
      source_mode[n] = mode;
    end
    count_stalls = 1;
  endfunction

  function automatic void all_inputs(output bit mask [INPUTS]);
    foreach (mask[n]) mask[n] = 1;
  endfunction

  task automatic standard_start(real latency_ns, real spread_ns);
    bit mask [INPUTS];
    set_latency(latency_ns, spread_ns);
    bring_up(small_raster(4, 0));
    all_inputs(mask);
    start_sources(SOURCE_FULL_RATE, 3407, mask);
    wait_measure();
  endtask

  // Read bursts held back, and the columns that they make late
  function automatic read_hold hold_read(int n, int l, int burst);
    read_hold h = new();
    h.input_index = n;
    h.line = l;
    h.burst = burst;
    h.taken = 0;
    h.released = 0;
    holds.push_back(h);
    return h;
  endfunction

  function automatic void expect_late(int y, int column, int word_first, int word_last, bit whole_line_ok);
    late_target_t t;
    t.frame = frames_seen;
    t.line = y;
    t.column = column;
    t.word_first = word_first;
    t.word_last = word_last;
    t.whole_line_ok = whole_line_ok;
    late_targets.push_back(t);
  endfunction

  task automatic release_hold(read_hold h, int release_line, int release_beats);
    wait_line(release_line);
    #(release_beats * video_period);
    h.released = 1;
    note($sformatf("held read of input %0d released, output line %0d", h.input_index, line_index_now));
    if (!h.taken) fail($sformatf("no read of input %0d line %0d burst %0d was issued", h.input_index, h.line, h.burst));
  endtask

  // Hold back one read burst of the frame that has just started. The
  // window's line must be four or more lines on, or its reads may be out.
  task automatic late_read(int n, int l, int burst, int release_line, int release_beats, bit whole_line_ok,
                           output int y);
    read_hold h = hold_read(n, l, burst);
    y = (n % 4) * shown.frame_lines + l;
    expect_late(y, n / 4, 16 * burst, burst == 7 ? LINE_WORDS - 1 : 16 * burst + 15, whole_line_ok);
    release_hold(h, release_line, release_beats);
    wait_lines(2);
  endtask

  function automatic void report_counts();
    note($sformatf("%0d output frames, %0d lines checked, %0d underrun lines and %0d late columns seen",
                   frames_seen, lines_checked, underrun_lines, late_columns));
  endfunction

  // Sustained workload at full rate
  task automatic run_workload();
    bit mask [INPUTS];
    settings geometry = small_raster(4, 5'h13);
    real latency_ns = 7000.0;
    real spread_ns = 150.0;
    int lines;
    int columns;
    int underruns;
    int ids = 0;
    logic [31:0] status;
    realtime start_ns;
    realtime end_ns;
    void'($value$plusargs("read_latency_ns=%f", latency_ns));
    void'($value$plusargs("read_spread_ns=%f", spread_ns));
    void'($value$plusargs("frame_lines=%d", geometry.frame_lines));
    void'($value$plusargs("vblank_lines=%d", geometry.vblank_lines));
    set_latency(latency_ns, spread_ns);
    bring_up(geometry);
    all_inputs(mask);
    start_sources(SOURCE_FULL_RATE, 3407, mask);
    wait_measure();
    start_ns = $realtime;
    wait_frames(1);
    measure_on = 0;
    end_ns = $realtime;
    read_underruns(lines, columns);
    expect_reg(REG_STATUS, 32'hFFFF0000, 32'hFFFF0003, "after the workload");
    expect_reg(REG_INPUT_ERRORS, 0, '1, "after the workload");
    underruns = lines + columns;
    if (underrun_lines + late_columns > underruns) underruns = underrun_lines + late_columns;
    foreach (read_ids_used[i]) ids += read_ids_used[i];
    if (underruns != 0) fail($sformatf("UNDERRUNS reads %0d lines and %0d columns", lines, columns));
    if (input_stalls != 0) fail($sformatf("%0d input stall cycles", input_stalls));
    if (output_lines < 4 * geometry.frame_lines) fail($sformatf("only %0d whole output lines measured", output_lines));
    if (reads_outstanding_peak != OUTSTANDING_READS || ids != OUTSTANDING_READS)
      fail($sformatf("%0d reads outstanding at most and %0d read IDs used, where the latency needs all %0d",
                     reads_outstanding_peak, ids, OUTSTANDING_READS));
    if (longest_issue_wait > 16)
      fail($sformatf("no AR for %0d cycles with a tracker entry free and reads wanted", longest_issue_wait));
    $display("FIGURE underruns %0d", underruns);
    $display("FIGURE input_stalls %0d", input_stalls);
    $display("FIGURE output_lines %0d", output_lines);
    $display("FIGURE axi_read_use_pct %0.1f", 100.0 * read_beats / measure_cycles);
    $display("FIGURE axi_write_use_pct %0.1f", 100.0 * write_beats / measure_cycles);
    $display("FIGURE measured_cycles %0d", measure_cycles);
    $display("FIGURE read_latency_ns %0.0f", latency_ns);
    $display("FIGURE reads_outstanding_peak %0d", reads_outstanding_peak);
    $display("FIGURE read_ids_used %0d", ids);
    $display("FIGURE longest_issue_wait %0d", longest_issue_wait);

    // Bounds of the measured frame, the window for power
    $display("FIGURE workload_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(end_ns));
  endtask

  // Genlocked inputs, one pixel a cycle
  task automatic run_genlock();
    bit mask [INPUTS];
    int lines;
    int columns;
    set_latency(2000.0, 400.0);
    bring_up(small_raster(4, 5'h02));
    all_inputs(mask);
    start_sources(SOURCE_EVERY_CYCLE, 0, mask);
    wait_measure();
    wait_checked(4 * shown.frame_lines);
    read_underruns(lines, columns);
    if (lines + columns != 0) fail($sformatf("UNDERRUNS reads %0d lines and %0d columns", lines, columns));
    if (input_stalls != 0) fail($sformatf("%0d input stall cycles with genlocked inputs", input_stalls));
    $display("FIGURE genlock_input_stalls %0d", input_stalls);
  endtask

  // Stop W, then cut one line of each input within the burst before the one
  // it wrote when W stopped. The bursts that the cut line skips then wait
  // for slots that W holds.
  function automatic int line_serial(int n);
    if (packer_frame[n] == null) return -1;
    return packer_frame[n].number * 1024 + packer_frame[n].lines;
  endfunction

  task automatic stall_writes_and_cut(real stall_ns);
    int burst [INPUTS];
    int serial [INPUTS];
    bit armed [INPUTS];
    int cuts = 0;
    realtime stop_at = $realtime + stall_ns;
    w_ready_percent = 0;
    for (int n = 0; n < INPUTS; n++) begin
      burst[n] = packer_pixels[n] / 128;
      serial[n] = line_serial(n);
      armed[n] = serial[n] >= 0 && burst[n] > 0;
    end
    while ($realtime < stop_at) begin
      @(posedge clk_core);
      for (int n = 0; n < INPUTS; n++)
        if (armed[n] && line_serial(n) != serial[n] && packer_pixels[n] > 128 * (burst[n] - 1)) begin
          cut_request[n] = 1;
          armed[n] = 0;
          cuts++;
        end
    end
    note($sformatf("W stopped for %0.0f ns, %0d lines cut", stall_ns, cuts));
  endtask

  // Core reset in mid-traffic
  task automatic run_reset_core();
    bit mask [INPUTS];
    realtime released;
    int frames_before;
    logic [31:0] data;
    add_fault(0, 0, 1, FAULT_SHORT_LINE, 300);
    standard_start(1500.0, 300.0);
    expect_reg(REG_INPUT_ERRORS, 1, 1, "short line before the core reset");
    wait_line(1);
    #(video_period * $urandom_range(300, 50));
    stall_writes_and_cut(34000.0);
    foreach (cut_request[n]) cut_request[n] = 0;
    underrun_allowed_from = last_line_start - 1.0;
    underrun_allowed_until = 1.0e15;
    note("core reset");
    rst_core_n = 0;
    core_reset();
    w_ready_percent = ready_percent;
    repeat (40) @(posedge clk_core);
    @(posedge clk_core);
    #(core_period * 0.25);
    frames_before = frame_count[0];
    core_frame_lines_uncertain = 1;
    rst_core_n = 1;
    released = $realtime;
    gen_source[0].source.restart();
    #1000;
    core_frame_lines = shown.frame_lines;
    core_frame_lines_uncertain = 0;
    if (frame_count[0] != frames_before + 1) fail("pixel offered in the first cycle after the core reset not taken");
    expect_reg(REG_STATUS, 0, 32'hFFFF0002, "after core reset");
    expect_reg(REG_INPUT_ERRORS, 0, 1, "after core reset");
    apb.read(REG_UNDERRUNS, data);
    if (data[31:16] != 0) fail($sformatf("column underruns %0d after core reset", data[31:16]));

    // The core copy is back in force within 1 us, but the compositor
    // restarts only at the next frame
    wait_line(4 * shown.frame_lines - 1);
    wait_frames(1);
    underrun_allowed_until = last_frame_start - 1.0;
    note("output frames from here on must be whole");
    all_inputs(mask);
    wait_all_shown(mask);
    expect_reg(REG_STATUS, 32'hFFFF0000, 32'hFFFF0000, "inputs valid again after core reset");
    check_errors_now();
  endtask

  // Video reset in mid-line
  task automatic run_reset_video();
    bit mask [INPUTS];
    logic [31:0] data;
    standard_start(3300.0, 150.0);
    wait_line(6);
    #(video_period * $urandom_range(400, 100));
    $display("FIGURE reads_outstanding_at_video_reset %0d", reads_outstanding);
    note("video reset");
    rst_video_n = 0;
    repeat (20) @(posedge clk_video);
    @(posedge clk_video);
    #(video_period * 0.3);
    rst_video_n = 1;
    ref_line = 1;
    ref_high = 2;
    repeat (50) @(posedge clk_apb);
    apb.read(REG_UNDERRUNS, data);
    if (data[15:0] != 0) fail($sformatf("line underruns %0d after video reset", data[15:0]));
    all_inputs(mask);
    wait_all_shown(mask);
  endtask

  // APB reset in traffic and in a copy
  task automatic apb_reset_pulse();
    @(posedge clk_apb);
    #(apb_period * ($urandom_range(90, 10) / 100.0));
    rst_apb_n = 0;
    repeat (6) @(posedge clk_apb);
    @(posedge clk_apb);
    #(apb_period * 0.3);
    rst_apb_n = 1;
    holding = new();
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    bit done;
    bit caught = 0;
    bit writer_done;
    settings setup;
    standard_start(1000.0, 200.0);

    // In mid-traffic
    fork
      begin
        repeat ($urandom_range(30, 8)) @(posedge clk_apb);
        while (!(apb_psel && apb_penable)) @(posedge clk_apb);
        note("APB reset in mid-traffic");
        apb_reset_pulse();
      end
      begin
        do begin
          apb.transfer(1, REG_WINDOW + 12'h00C, holding.window[3], data, done);
          if (done) apb.transfer(0, REG_STATUS, 0, data, done);
        end while (done);
      end
    join
    expect_reg(REG_CTRL, CTRL_RESET, '1, "first access after APB reset");
    expect_defaults("after APB reset");
    expect_reg(REG_STATUS, 32'hFFFF0000, 32'hFFFF0000, "core status across APB reset");

    // In the middle of a copy: a write held by the copy is cut by the reset
    write_settings(shown);
    for (int attempt = 0; attempt < 3 && !caught; attempt++) begin
      setup = shown.copy();
      for (int n = 0; n < INPUTS; n++) begin
        setup.window[n][23:0] = 24'h3C5A00 + 24'(attempt * 16 + n);
        setup.window[n][27:24] = 4'(attempt == 1 ? 0 : 1);
      end
      setup.window[2][31] = 0;
      for (int n = 0; n < INPUTS; n++) reg_write(REG_WINDOW + 12'(4 * n), setup.window[n]);
      request_update();
      wait_line(4 * shown.frame_lines - 1);
      writer_done = 0;
      fork
        begin
          while (!apb.waiting && !writer_done) @(posedge clk_apb);
          if (apb.waiting) begin
            note("APB reset while a write waits for a copy");
            caught = 1;
            apb_reset_pulse();
          end
        end
        begin
          done = 1;
          for (int i = 0; i < 200 && done && !caught; i++)
            apb.transfer(1, REG_WINDOW, setup.window[0], data, done);
          writer_done = 1;
        end
      join
      if (!caught) begin
        wait_update(200000.0, "copy of a new table");
        wait_frames(1);
      end
    end
    if (!caught) begin
      fail("no write met a copy, so the APB reset in mid-handshake was not applied");
      return;
    end
    expect_reg(REG_CTRL, CTRL_RESET, '1, "first access after APB reset in mid-handshake");

    // The copies are redone from fresh settings, shown from the next frame
    write_settings(setup);
    request_update();
    wait_update(200000.0, "copy after APB reset");
    wait_frames(1);
    wait_checked(shown.frame_lines);
  endtask


  // Reference pulses and a forced underrun
  function automatic void expect_phase(real locked, string what);
    real now_phase = ref_phase();
    if (now_phase > locked + 1.0 || now_phase < locked - 1.0)
      fail($sformatf("%s: line start %0.1f beats from the reference, locked at %0.1f", what, now_phase, locked));
  endfunction

  task automatic run_refpulse();
    real locked;
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    int seen0;
    read_hold hold;
    standard_start(1000.0, 200.0);
    raster_tolerance = 4;
    read_underruns(lines0, columns0);
    seen0 = underrun_lines;
    hold = hold_read(5, 1, 3);
    expect_late(5, 1, 48, 63, 1);
    wait_lines(1);
    ref_align();
    ref_pulsing = 1;
    wait_lines(4);
    expect_reg(REG_STATUS, 1, 1, "LOCKED with pulses on time");
    locked = ref_phase();
    note($sformatf("locked, line start %0.1f beats after the reference edge", locked));

    // The held burst's column is late while the edges come early
    ref_next_period = LINE_BEATS - 3;
    release_hold(hold, 7, 0);
    wait_lines(1);
    expect_phase(locked, "early edge");
    ref_next_period = LINE_BEATS + 3;
    wait_lines(3);
    expect_phase(locked, "late edge");
    read_underruns(lines1, columns1);
    if (columns1 - columns0 != 1)
      fail($sformatf("column underruns rose by %0d for one late slot", columns1 - columns0));
    if (lines1 - lines0 != underrun_lines - seen0)
      fail($sformatf("line underruns rose by %0d, %0d background lines seen", lines1 - lines0, underrun_lines - seen0));
    ref_extra_at = LINE_BEATS / 2;
    wait_lines(3);
    expect_phase(locked, "mid-line edge");
    expect_reg(REG_STATUS, 1, 1, "LOCKED after a mid-line edge");

    ref_pulsing = 0;
    wait_lines(11);
    expect_reg(REG_STATUS, 0, 1, "LOCKED after eleven missing edges");
    expect_phase(locked, "missing edges");

    raster_free_until = $realtime + 8 * line_ns;
    underrun_allowed_from = $realtime;
    underrun_allowed_until = $realtime + 8 * line_ns;
    ref_count = (ref_count + 200) % LINE_BEATS;
    ref_pulsing = 1;
    wait_lines(8);
    expect_phase(locked, "re-lock");
    expect_reg(REG_STATUS, 1, 1, "LOCKED after re-lock");
  endtask

  // Window table, borders and UPDATE. Each table disables the windows that
  // the other one enables, so every window is seen both ways.
  task automatic run_window();
    bit mask [INPUTS];
    settings first = small_raster(6, 5'h07);
    settings second;
    int borders0 [5] = '{0, 1, 2, 3, 15};
    int borders1 [5] = '{1, 0, 2, 15, 3};
    bit [15:0] disabled = 16'b0110_1100_1010_0110;
    logic [31:0] data;
    first.background = 24'h29F06E;
    for (int n = 0; n < INPUTS; n++)
      first.window[n] = {!disabled[n], 3'b0, 4'(borders0[n % 5]), 8'(8'h20 + 8 * n), 8'(8'h40 + 4 * n), 8'(8'hC0 - 4 * n)};
    second = first.copy();
    second.background = 24'hD2109A;
    for (int n = 0; n < INPUTS; n++)
      second.window[n] = {disabled[n], 3'b0, 4'(borders1[n % 5]), 8'(8'h90 - 4 * n), 8'(8'h18 + 8 * n), 8'(8'h70 + 2 * n)};
    set_latency(1500.0, 300.0);
    bring_up(first);
    all_inputs(mask);
    start_sources(SOURCE_FULL_RATE, 3407, mask);

    // Holding registers rewritten across frame starts, no UPDATE yet
    wait_line(2);
    for (int n = 0; n < 8; n++) reg_write(REG_WINDOW + 12'(4 * n), second.window[n]);
    wait_measure();
    for (int n = 8; n < INPUTS; n++) reg_write(REG_WINDOW + 12'(4 * n), second.window[n]);
    reg_write(REG_BACKGROUND, {8'b0, second.background});
    expect_reg(REG_WINDOW + 12'h004, second.window[1], '1, "holding register read back");

    // UPDATE, a second UPDATE while pending, and writes that meet the copy
    request_update();
    expect_reg(REG_CTRL, 32'h3, '1, "UPDATE while the copy is pending");
    apb.write(REG_CTRL, 32'h3);
    wait_line(4 * shown.frame_lines - 1);
    #((LINE_BEATS - ACTIVE_FIRST_BEAT - 40) * video_period);
    repeat (80) apb.write(REG_WINDOW + 12'h03C, second.window[15]);
    wait_update(200000.0, "copy of the new table");
    wait_frames(1);
    wait_checked(4 * shown.frame_lines);
    $display("FIGURE apb_longest_wait %0d", apb.longest_wait);
  endtask

  // Input faults and error responses. Every plugged input runs the same
  // program at one pixel a cycle, faster than W can write, so lines and
  // frames also start while the write buffer still holds earlier bursts.
  // Short lines leave every count of pixels in their last word, 0 to 7.
  function automatic void fault_program(int n);
    add_fault(n, 0, 0, FAULT_SHORT_LINE, 1);
    add_fault(n, 0, 1, FAULT_SHORT_LINE, 64);
    add_fault(n, 0, 2, FAULT_SHORT_LINE, 501);
    add_fault(n, 0, 3, FAULT_CUT_LINE, 302);
    add_fault(n, 1, 0, FAULT_SHORT_LINE, 250);
    add_fault(n, 1, 1, FAULT_LONG_LINE, 1000);
    add_fault(n, 1, 3, FAULT_CUT_LINE, 304);
    add_fault(n, 2, 2, FAULT_SHORT_FRAME);
    add_fault(n, 2, 0, FAULT_NO_TLAST);
    add_fault(n, 2, 1, FAULT_NO_TLAST);
    add_fault(n, 3, 0, FAULT_LONG_FRAME);
    add_fault(n, 3, 1, FAULT_SHORT_LINE, 7);
    add_fault(n, 3, 2, FAULT_SHORT_LINE, 300);
    add_fault(n, 4, 2, FAULT_SHORT_FRAME);
    add_fault(n, 4, 0, FAULT_NO_TUSER);
    add_fault(n, 5, 3, FAULT_SHORT_LINE, 99);
    add_fault(n, 6, 0, FAULT_STOP);
  endfunction

  // INPUT_ERRORS against the model, except bits that changed within the
  // last 2 us and are still crossing
  task automatic check_errors_now();
    logic [31:0] data;
    realtime now_time = $realtime;
    apb.read(REG_INPUT_ERRORS, data);
    for (int n = 0; n < INPUTS; n++) begin
      if (error_expected[n] == 2 || now_time - error_time[n] < 2000.0) continue;
      if (data[n] != (error_expected[n] == 1))
        fail($sformatf("INPUT_ERRORS bit %0d reads %0d, the model expects %0d", n, data[n], error_expected[n]));
    end
    if (data[31:16] != 0) fail($sformatf("INPUT_ERRORS reads 0x%08h", data));
  endtask

  task automatic run_input_faults();
    bit mask [INPUTS];
    bit waiting;
    int lines;
    int columns;
    realtime limit;
    set_latency(1500.0, 300.0);
    bring_up(small_raster(4, 0));
    all_inputs(mask);
    mask[6] = 0;
    for (int n = 0; n < INPUTS; n++)
      if (mask[n]) fault_program(n);
    expect_reg(REG_STATUS, 0, 32'h2, "AXI_ERROR before any error response");
    start_sources(SOURCE_FAST, 1100, mask);
    bad_bresp_once = 1;
    bad_rresp_once = 1;
    repeat (40) begin
      check_errors_now();
      #2000;
    end
    expect_reg(REG_STATUS, 32'h2, 32'h2, "AXI_ERROR after an error write response");

    // Every frame that the packers closed whole is written and published,
    // the last one after a short line that ends in burst 0 and no more pixels
    limit = $realtime + 600000.0;
    do begin
      wait_lines(1);
      waiting = 0;
      for (int n = 0; n < INPUTS; n++)
        if (mask[n] && (!source_stopped[n] || frames_completed[n] != frames_expected[n])) waiting = 1;
    end while (waiting && $realtime < limit);
    note("every source has stopped");
    for (int n = 0; n < INPUTS; n++)
      if (mask[n] && (frames_completed[n] != frames_expected[n] || frames_expected[n] != 4))
        fail($sformatf("input %0d: %0d frames published of %0d closed whole, 4 planned", n, frames_completed[n],
                       frames_expected[n]));

    check_errors_now();
    for (int n = 0; n < INPUTS; n++)
      if (error_expected[n] != mask[n]) fail($sformatf("the model expects INPUT_ERRORS bit %0d as %0d", n, error_expected[n]));
    expect_reg(REG_STATUS, 32'hFFBF0002, 32'hFFFF0002, "after input faults");
    if (bad_rresp_once) fail("no read beat carried the error response");
    read_underruns(lines, columns);
    if (lines + columns != 0) fail($sformatf("UNDERRUNS reads %0d lines and %0d columns", lines, columns));
    if (window_frames_shown[6] != 0) fail("the unplugged input's window showed a frame");
    if (window_frames_blank[6] == 0) fail("the unplugged input's window was never checked");
  endtask

  // Late bursts. One holds a column past its deadline into the next line,
  // so its slot drains. The other holds past the line start of the slot's
  // next line, which is then read as it stands, and the slot's line after
  // that must be exact. With +late_first_line the second hold is on a
  // window's first line. A third hold drains slot 15 as the first does,
  // with column 3 of line 7, so that line 11 needs the freed slot.
  task automatic run_late_burst();
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    int y;
    read_hold short_hold;
    read_hold last_slot_hold;
    read_hold long_hold;
    standard_start(1000.0, 200.0);
    y = $test$plusargs("late_first_line") ? 4 : 5;
    read_underruns(lines0, columns0);
    short_hold = hold_read(9, 2, 4);
    expect_late(6, 2, 64, 79, 0);
    last_slot_hold = hold_read(13, 3, 4);
    expect_late(7, 3, 64, 79, 0);
    long_hold = hold_read(13, y - 4, 0);
    expect_late(y, 3, 0, 15, 0);
    expect_late(y + 4, 3, 0, LINE_WORDS - 1, 0);
    release_hold(short_hold, 7, 0);
    release_hold(last_slot_hold, 8, 0);
    release_hold(long_hold, y + 5, 0);
    wait_line(y + 9);
    read_underruns(lines1, columns1);
    if (late_columns != 4) fail($sformatf("%0d late columns seen, expected 4", late_columns));
    if (columns1 - columns0 != 4) fail($sformatf("column underruns rose by %0d, expected 4", columns1 - columns0));
    if (lines1 != lines0) fail($sformatf("line underruns rose by %0d, expected 0", lines1 - lines0));
  endtask

  // Late column 0
  task automatic run_late_line();
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    int seen0;
    int y;
    standard_start(1000.0, 200.0);
    read_underruns(lines0, columns0);
    seen0 = underrun_lines;
    late_read(1, 1, 0, 4, LINE_BEATS - ACTIVE_FIRST_BEAT + 5, 1, y);
    wait_lines(2);
    read_underruns(lines1, columns1);
    if (columns1 - columns0 != 1) fail($sformatf("column underruns rose by %0d, expected 1", columns1 - columns0));
    if (lines1 - lines0 != underrun_lines - seen0)
      fail($sformatf("line underruns rose by %0d, %0d background lines seen", lines1 - lines0, underrun_lines - seen0));
  endtask

  // Short cases around resets, copies and re-locks, each part from its own
  // bring-up on a small raster. +part=NAME runs one part alone.
  task automatic fresh_start();
    rst_core_n = 0;
    rst_video_n = 0;
    rst_apb_n = 0;
    output_check_on = 0;
    ref_on = 0;
    ref_pulsing = 0;
    ref_extra_at = -1;
    ref_next_period = LINE_BEATS;
    ref_high = 0;
    ref_line = 0;
    foreach (source_mode[n]) source_mode[n] = SOURCE_OFF;
    watch_input = -1;
    watch_writes = 0;
    count_input = -1;
    lead_input = -1;
    repeat (4) @(posedge clk_core);
    initialize();
    clear_run_state();
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic void only_inputs(output bit mask [INPUTS], input bit [15:0] chosen);
    foreach (mask[n]) begin
      mask[n] = chosen[n];
      measure_inputs[n] = chosen[n];
    end
  endfunction

  // Core reset alone with DRAM_BASE 0x0B in force. Four inputs start a frame
  // in the first cycle after it, and no write may leave region 0x0B.
  task automatic part_core_reset_base();
    bit mask [INPUTS];
    int frames_before [INPUTS];
    int low_cycles = $urandom_range(500, 10);
    realtime limit;
    bit waiting;
    only_inputs(mask, 16'h8421);
    start_sources(SOURCE_FAST, 1100, mask);
    wait_lines(6);
    underrun_allowed_from = last_line_start - 1.0;
    underrun_allowed_until = 1.0e15;
    note($sformatf("core reset for %0d cycles in traffic", low_cycles));
    rst_core_n = 0;
    core_reset();
    core_frame_lines_uncertain = 1;
    repeat (low_cycles) @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 1;
    gen_source[0].source.restart();
    gen_source[5].source.restart();
    gen_source[10].source.restart();
    gen_source[15].source.restart();
    foreach (frames_before[n]) frames_before[n] = frames_completed[n];
    limit = $realtime + 150000.0;
    do begin
      wait_lines(1);
      waiting = 0;
      for (int n = 0; n < INPUTS; n++)
        if (mask[n] && frames_completed[n] == frames_before[n]) waiting = 1;
    end while (waiting && $realtime < limit);
    for (int n = 0; n < INPUTS; n++)
      if (mask[n] && frames_completed[n] == frames_before[n])
        fail($sformatf("input %0d published no frame within 150 us of the core reset", n));
  endtask

  // Video reset with a new background and window 0's border written while
  // it is held. The first output frame after it shows one set of values.
  task automatic part_video_reset_copy();
    int checked;
    wait_line(2);
    note("video reset, new values written while it is held");
    rst_video_n = 0;
    reg_write(REG_BACKGROUND, 32'h00F8DA94);
    reg_write(REG_WINDOW, 32'h853C8AE0);
    request_update();
    repeat ($urandom_range(20, 4)) @(posedge clk_video);
    #(video_period * 0.3);
    rst_video_n = 1;
    wait_frames(1);
    checked = lines_checked;
    wait_update(200000.0, "copy after the video reset");
    wait_frames(1);
    if (lines_checked - checked < 4 * shown.frame_lines)
      fail($sformatf("only %0d lines checked in the first frame after the video reset", lines_checked - checked));

    // The next frame shows the new values
    wait_checked(1);
  endtask

  // FRAME_LINES cut from 6 to 4 while input 0 writes its line 4. The frame
  // is published at most once and no burst of it lands in another frame's
  // buffer.
  task automatic part_frame_lines_mid_line();
    bit mask [INPUTS];
    frame_record f;
    only_inputs(mask, 16'h0001);

    // The core copy lands at the line-start message of output line 24, and
    // input 0's line 4 starts 4400 cycles after its tuser
    wait_line(18);
    output_check_on = 0;
    wait_until(last_line_start + 6 * LINE_BEATS * video_period - (4 * 1100 + 200) * core_period);
    source_mode[0] = SOURCE_FAST;
    count_stalls = 1;
    gen_source[0].source.restart();
    source_frame_lines = 4;
    reg_write(REG_FRAME_LINES, 4);
    request_update();
    repeat (4) @(posedge clk_core);
    f = packer_frame[0];
    if (f == null) begin
      fail("input 0 took no tuser");
      return;
    end
    f.moves_allowed = 1;
    f.lines_kept = 4;
    f.optional = 1;
    buffer_uncertain[0] = 1;
    wait_update(100000.0, "copy of FRAME_LINES 4");
    shown = pending;
    pending = null;
    pending_landed = 0;
    core_frame_lines = 4;
    note($sformatf("FRAME_LINES 4 in force, input 0 at line %0d of its frame", f.lines));

    // From the next frame the output is checked again. Input 0's second
    // frame is complete in time for the one after, which must show it.
    output_check_on = 1;
    wait_frames(2);
    wait_checked(4);
    expect_reg(REG_STATUS, 32'h00010000, 32'hFFFF0000, "INPUT_VALID after FRAME_LINES 4");
  endtask

  // Window 2 disabled with a 5-pixel border. Window 1's lines 0 and 1 are
  // answered about 7,000 cycles late, so that output lines 8 and 9 find
  // their slots still draining and are read late; they must be background.
  task automatic part_disabled_drain();
    bit mask [INPUTS];
    read_hold first;
    read_hold second;
    only_inputs(mask, 16'h0002);
    start_sources(SOURCE_FAST, 0, mask);
    wait_measure();
    first = hold_read(1, 0, 0);
    second = hold_read(1, 1, 0);
    expect_late(4, 0, 0, 15, 1);
    expect_late(5, 0, 0, 15, 1);
    release_hold(first, 10, 0);
    second.released = 1;
    if (!second.taken) fail("no read of input 1 line 1 burst 0 was issued");
    wait_line(12);
  endtask

  // A re-lock at beat 277 of line 5, after far edges at the same beat of
  // lines 3 and 4. Line 6 may be lost, line 7 must be whole. A second
  // re-lock then cuts the next frame's line 0 at beat 110, inside column 0,
  // so the FIFO still holds column-0 words of tag 0 when line 1 starts.
  // Only line 1 may be lost, and input 0 makes its loss visible.
  //
  // The lines between the two re-locks carry a late column with bursts not
  // yet issued. AR is stalled from the second read of input 15's line 0
  // until output line 12 is in its column 3, which the compositor then
  // reads late. The slot is LATE and issues no more bursts, so only the two
  // reads that the AR pin slice holds may follow the stall. A slot never
  // written since power-up reads X in a four-state simulation, which the
  // checker accepts, so the late column is judged by UNDERRUNS.
  task automatic part_relock_cut();
    bit mask [INPUTS];
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    int seen0;
    realtime line3;
    realtime line18;
    only_inputs(mask, 16'h8003);
    start_sources(SOURCE_FAST, 0, mask);
    wait_measure();
    ref_align();
    ref_pulsing = 1;
    wait_line(2);
    expect_reg(REG_STATUS, 1, 1, "LOCKED with edges on time");
    read_underruns(lines0, columns0);
    seen0 = underrun_lines;
    wait_line(3);
    line3 = last_line_start;
    wait_until(line3 + (ACTIVE_FIRST_BEAT + 1) * video_period);
    ref_count = LINE_BEATS - (277 - ACTIVE_FIRST_BEAT - 1);
    ref_next_period = LINE_BEATS;
    raster_free_until = line3 + (3 * LINE_BEATS + 100) * video_period;
    underrun_allowed_from = line3;
    underrun_allowed_until = line3 + (2 * LINE_BEATS + 277 + 100) * video_period;
    note("edges moved to beat 277 from line 3");
    wait_line(8);
    expect_reg(REG_STATUS, 1, 1, "LOCKED after the re-lock");
    read_underruns(lines1, columns1);
    if (lines1 - lines0 > 1) fail($sformatf("line underruns rose by %0d after a re-lock that cut one line", lines1 - lines0));
    if (lines1 - lines0 != underrun_lines - seen0)
      fail($sformatf("line underruns rose by %0d, %0d background lines seen", lines1 - lines0, underrun_lines - seen0));

    // Late column 3 of line 12
    lines0 = lines1;
    columns0 = columns1;
    ar_stall_input = 15;
    ar_stall_line = 0;
    ar_stall_burst = 1;
    expect_late(12, 3, 32, LINE_WORDS - 1, 0);
    wait_line(12);
    wait_until(last_line_start + 440 * video_period);
    if (!ar_stalled) fail("AR was not stalled by output line 12");
    count_input = 15;
    count_line = 0;
    counted_reads = 0;
    ar_stalled = 0;
    note("AR stall ends");
    wait_line(13);
    read_underruns(lines1, columns1);
    note($sformatf("%0d reads of input 15 line 0 after the stall", counted_reads));
    if (counted_reads > 2) fail($sformatf("%0d reads of input 15 line 0 after its column was read late", counted_reads));
    if (columns1 - columns0 != 1 || lines1 != lines0)
      fail($sformatf("underruns rose by %0d columns and %0d lines, expected 1 and 0", columns1 - columns0,
                     lines1 - lines0));

    // Cut of line 0
    lines0 = lines1;
    seen0 = underrun_lines;
    wait_line(4 * shown.frame_lines - 1);
    line18 = last_line_start + (shown.vblank_lines - 1) * line_ns;
    wait_until(line18 + (ACTIVE_FIRST_BEAT + 1) * video_period);
    ref_count = LINE_BEATS - (110 - ACTIVE_FIRST_BEAT - 1);
    ref_next_period = LINE_BEATS;
    raster_free_until = line18 + (3 * LINE_BEATS + 100) * video_period;
    underrun_allowed_from = line18;
    underrun_allowed_until = line18 + (2 * LINE_BEATS + 110 + 100) * video_period;
    note("edges moved to beat 110 from the second blank line before line 0");
    wait_line(3);
    read_underruns(lines1, columns1);
    if (lines1 - lines0 > 1) fail($sformatf("line underruns rose by %0d after a re-lock that cut line 0", lines1 - lines0));
    if (lines1 - lines0 != underrun_lines - seen0)
      fail($sformatf("line underruns rose by %0d, %0d background lines seen", lines1 - lines0, underrun_lines - seen0));
  endtask

  task automatic part_core_reset_count();
    realtime start;
    int end_beat = $urandom_range(500, 60);
    int reset_line [2] = '{5, 9};
    int reset_from [2] = '{200, 100};
    int reset_to [2] = '{LINE_BEATS + end_beat, 300};
    int read_line [2] = '{2, 1};
    int expected [2];
    string what;
    logic [31:0] data;

    // From beat 200 of line 5 to a beat past 48 of line 6, then from beat
    // 100 to beat 300 of line 9 of a frame that the compositor sends. The
    // next line is counted at its beat 48 and no line before it.
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) wait_frames(1);
      wait_line(reset_line[phase]);
      start = last_line_start;
      what = $sformatf("core reset from beat %0d of line %0d to beat %0d of line %0d", reset_from[phase],
                       reset_line[phase], reset_to[phase] % LINE_BEATS, reset_line[phase] + reset_to[phase] / LINE_BEATS);
      note(what);
      wait_until(start + reset_from[phase] * video_period);
      rst_core_n = 0;
      core_reset();
      wait_until(start + reset_to[phase] * video_period);
      rst_core_n = 1;
      expected = '{0, 1};
      for (int k = 0; k < 2; k++) begin
        int beat = k == 0 ? 28 : 120;
        wait_until(start + (read_line[phase] * LINE_BEATS + beat) * video_period);
        apb.read(REG_UNDERRUNS, data);
        if (data[15:0] != 16'(expected[k]))
          fail($sformatf("after a %s: UNDERRUNS bits 15:0 read %0d from beat %0d of line %0d, expected %0d", what,
                         data[15:0], beat, reset_line[phase] + read_line[phase], expected[k]));
      end
    end
  endtask

  // Output frame position of time t, in lines from the latest line 0
  function automatic real frame_position(realtime t);
    real frame_ns = (4 * shown.frame_lines + shown.vblank_lines) * line_ns;
    real offset = t - last_frame_start;
    while (offset >= frame_ns) offset -= frame_ns;
    return offset / line_ns;
  endfunction

  // Video reset in active lines, released 3 lines before input 0 (a fast
  // source, 5-line frames every 6,600 cycles) publishes a frame. The next
  // output frame prefetches window 0's line 0 a line after the release and
  // its line 4 five lines after it, so the publication falls between them.
  // All five lines must be read from one buffer.
  task automatic part_video_reset_buffer();
    bit mask [INPUTS];
    int low_cycles = $urandom_range(40, 1);
    real source_frame_ns = 6600 * core_period;
    realtime release_at;
    real position;
    int published;
    only_inputs(mask, 16'h0001);
    start_sources(SOURCE_FAST, 0, mask);
    watch_input = 0;
    do begin
      published = frames_completed[0];
      while (frames_completed[0] == published) @(posedge clk_core);
      release_at = $realtime + source_frame_ns - 3 * line_ns;
      position = frames_seen == 0 ? -1.0 : frame_position(release_at - (low_cycles + 1) * video_period);
    end while (position < 0.5 || position > 4 * shown.frame_lines - 2);
    wait_until(release_at - (low_cycles + 1) * video_period);
    note($sformatf("video reset for %0d cycles at line %0.1f, input 0 publishes 3 lines after it", low_cycles,
                   position));
    rst_video_n = 0;
    repeat (low_cycles) @(posedge clk_video);
    #(video_period * 0.3);
    rst_video_n = 1;
    wait_frames(1);
    wait_line(2);
    if (read_first_line != 0 || read_lines != 16'((1 << shown.frame_lines) - 1))
      fail($sformatf("window 0 read lines 0x%02h from line %0d after the video reset", read_lines, read_first_line));
    else if (read_published[shown.frame_lines - 1] == read_published[0])
      fail("input 0 published no frame between the reads of window 0's first and last lines");
    else
      note($sformatf("window 0 read from buffer %0d with a frame published during its reads", read_buffer));
  endtask

  // Core reset ending inside line 2 of input 0, which sends 5-line frames
  // against FRAME_LINES 4. Input 0 starts a frame in the first cycle after
  // the reset, so its packer samples the reset value of FRAME_LINES and
  // writes line 4 too, across the first output line 0 after the reset. The
  // frame must publish once, with the bursts of line 4 in one buffer that
  // is neither L nor R.
  task automatic part_core_reset_frame_lines();
    bit mask [INPUTS];
    int low_cycles = $urandom_range(200, 10);
    realtime release_at;
    realtime end_at;
    frame_record f;
    int published;
    only_inputs(mask, 16'h0001);
    source_frame_lines = 5;
    watch_input = 0;
    watch_writes = 1;
    watch_frame_lines = shown.frame_lines;
    wait_line(1);
    release_at = last_frame_start + (4 * shown.frame_lines + shown.vblank_lines) * line_ns - 4800 * core_period;
    wait_until(release_at - (6600 + 2 * 1100 + 500) * core_period);
    start_sources(SOURCE_FAST, 0, mask);
    wait_until(release_at - low_cycles * core_period);
    underrun_allowed_from = last_line_start - 1.0;
    underrun_allowed_until = 1.0e15;
    note($sformatf("core reset for %0d cycles inside line 2 of input 0", low_cycles));
    rst_core_n = 0;
    core_reset();
    wait_until(release_at);
    rst_core_n = 1;
    gen_source[0].source.restart();
    published = frames_completed[0];
    end_at = $realtime + 5800 * core_period;
    while (packer_frame[0] == null) @(posedge clk_core);

    // The packer keeps every line up to 540, and the scheduler publishes
    // the frame by the copy of 4 with its later bursts in the next buffer
    f = packer_frame[0];
    f.frame_lines = FRAME_LINES_RESET;
    f.lines_kept = shown.frame_lines;
    f.moves_allowed = 1;
    f.optional = 1;
    buffer_uncertain[0] = 1;
    later_bursts = 0;
    #1000;
    core_frame_lines = shown.frame_lines;
    wait_until(end_at);
    if (later_bursts != 8) fail($sformatf("%0d bursts of input 0 line 4 written, expected 8", later_bursts));
    if (frames_completed[0] == published) fail("input 0 published no frame after the core reset");
  endtask

  // Core resets inside the vertical blanking, released in blank lines 18,
  // 17 and 16. Every message, the line in progress too if the core takes
  // it, is judged by the raster size that came with it, so prefetch may
  // restart at 16 or 17 but not at 18 or 19. Without a restart the next
  // frame is background, each of its lines counted, and after one it is
  // whole.
  //
  // The line-start message is a toggle that the video reset clears and
  // every line start flips. The core's receiver restarts at 0, so the core
  // takes the line in progress exactly when an odd number of lines has
  // started since the video reset. On 20-line frames that holds for lines
  // 16 and 18 and never for 17.
  task automatic part_core_reset_late_blank();
    bit mask [INPUTS];
    int release_line [3] = '{18, 17, 16};
    int active = 4 * shown.frame_lines;
    realtime line_last;
    realtime line_start;
    realtime release_at;
    int started;
    bit taken;
    int judged;
    int low_cycles;
    int expected;
    int lines;
    int columns;
    only_inputs(mask, 16'h8421);
    start_sources(SOURCE_FAST, 1100, mask);
    wait_line(active - 1);
    foreach (release_line[i]) begin
      line_last = last_line_start;
      line_start = line_last + (release_line[i] - active + 1) * line_ns;
      started = $rtoi((line_start - video_released) / line_ns + 0.5) + 1;
      taken = started % 2 == 1;
      judged = taken ? release_line[i] : release_line[i] + 1;
      low_cycles = $urandom_range(100, 10);
      expected = judged + 3 <= active + shown.vblank_lines ? 0 : active;
      wait_until(line_start + $urandom_range(200, 30) * video_period);
      underrun_allowed_from = $realtime;
      underrun_allowed_until = expected > 0 ? 1.0e15 : $realtime;
      rst_core_n = 0;
      core_reset();
      core_frame_lines_uncertain = 1;
      repeat (low_cycles) @(posedge clk_core);
      #(core_period * 0.25);
      rst_core_n = 1;
      release_at = $realtime;
      note($sformatf("core reset for %0d cycles, released at beat %0.0f of blank line %0d, which the core %s",
                     low_cycles, (release_at - line_start) / video_period, release_line[i],
                     taken ? "takes as its first message" : "does not take"));
      #1000;
      core_frame_lines = shown.frame_lines;
      core_frame_lines_uncertain = 0;

      // Every line of the next frame counted, or none
      wait_line(active - 1);
      wait_until(last_line_start + 300 * video_period);
      read_underruns(lines, columns);
      if (lines != expected || columns != 0)
        fail($sformatf({"core reset in blank line %0d, line %0d judged first: UNDERRUNS %0d lines and %0d columns, ",
                        "expected %0d and 0"}, release_line[i], judged, lines, columns, expected));
    end
  endtask

  // UPDATE of a raster with 6-line windows and 4 blank lines to 4 and 5,
  // then a core reset within 3 us, in line 1 or 2. The core takes the new
  // copy as it leaves reset, while the video keeps the old one up to its
  // start of blanking at line 24. Prefetch and the compositor must restart
  // at a line that is blank on the raster being shown, so no read of
  // window 0 goes out more than three lines before its output line, and
  // the next frame is whole.
  task automatic part_core_reset_pending_update();
    bit mask [INPUTS];
    int low_cycles = $urandom_range(500, 10);
    realtime line1;
    realtime updated;
    int beat;
    real lead;
    string leads = "";
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    only_inputs(mask, 16'h9249);

    // New values and UPDATE in line 1, then the reset
    wait_line(1);
    line1 = last_line_start;
    reg_write(REG_FRAME_LINES, 4);
    reg_write(REG_VBLANK_LINES, 5);
    reg_write(REG_BACKGROUND, 32'h00C25A3E);
    request_update();
    updated = $realtime;
    #($urandom_range(2500));
    underrun_allowed_from = last_line_start - 1.0;
    underrun_allowed_until = 1.0e15;
    rst_core_n = 0;
    core_reset();
    core_frame_lines_uncertain = 1;
    repeat (low_cycles) @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 1;
    beat = $rtoi(($realtime - line1) / video_period);
    note($sformatf("core reset for %0d cycles from %0.0f ns after UPDATE, released at beat %0d of line %0d",
                   low_cycles, $realtime - updated - low_cycles * core_period, beat % LINE_BEATS,
                   1 + beat / LINE_BEATS));
    #1000;
    core_frame_lines = 4;
    core_frame_lines_uncertain = 0;

    // Sources start under the new core copy, so their 4-line frames are whole
    source_frame_lines = 4;
    start_sources(SOURCE_FAST, 1100, mask);
    foreach (lead_read_at[l]) lead_read_at[l] = 0;
    lead_input = 0;

    // The video copy lands at line 24, after the old frame's last count
    wait_update(250000.0, "copy after the core reset");
    underrun_allowed_until = $realtime;
    read_underruns(lines0, columns0);
    if (frames_completed[0] == 0) fail("input 0 published no frame before the blanking after the core reset");

    // Next frame, its first lines checked
    wait_frames(1);
    wait_line(4);
    read_underruns(lines1, columns1);
    if (lines1 != lines0 || columns1 != columns0)
      fail($sformatf("UNDERRUNS rose by %0d lines and %0d columns in the first lines of the frame after the core reset",
                     lines1 - lines0, columns1 - columns0));

    // Prefetch lead of window 0. The checker's line start lags beat 0 by
    // the output registers, so 8 beats are allowed past three lines.
    foreach (lead_read_at[l]) begin
      if (lead_read_at[l] == 0) begin
        fail($sformatf("no read of input 0 line %0d before the frame after the core reset", l));
        continue;
      end
      lead = (last_frame_start + l * line_ns - lead_read_at[l]) / video_period;
      leads = {leads, $sformatf(" %0.2f", lead / LINE_BEATS)};
      if (lead > 3 * LINE_BEATS + 8)
        fail($sformatf("input 0 line %0d read %0.2f lines before its output line, more than three", l,
                       lead / LINE_BEATS));
    end
    note({"input 0 lines 0 to 3 first read, in lines before their output lines:", leads});
  endtask

  // Video reset on a raster of 4-line windows and 8 blank lines, with
  // FRAME_LINES 5, VBLANK_LINES 4, a new background and UPDATE written
  // while it is held. The video takes the new copy at once and the core at
  // its start of blanking. The first frame after the reset must be composed
  // with the values the video shows, or not at all, and the core copy must
  // be in force by its line 0.
  task automatic part_video_reset_pending_update();
    bit mask [INPUTS];
    realtime held;
    int seen;
    int lines0;
    int columns0;
    int lines1;
    int columns1;
    logic [31:0] data;
    only_inputs(mask, 16'h8421);

    // Two frames of each input published, then silence, so that no frame
    // starts while the two copies differ
    for (int n = 0; n < INPUTS; n++)
      if (mask[n]) add_fault(n, 2, 0, FAULT_STOP);
    start_sources(SOURCE_FAST, 1100, mask);
    for (int n = 0; n < INPUTS; n++)
      while (mask[n] && frames_completed[n] < 2) wait_lines(1);
    read_underruns(lines0, columns0);

    // New values and UPDATE under the reset
    rst_video_n = 0;
    held = $realtime;
    reg_write(REG_FRAME_LINES, 5);
    reg_write(REG_VBLANK_LINES, 4);
    reg_write(REG_BACKGROUND, 32'h004BD26E);
    request_update();
    wait_until($realtime + $urandom_range(3000, 100));
    wait_until(held + 30 * video_period);
    @(posedge clk_video);
    #(video_period * 0.3);
    rst_video_n = 1;
    note($sformatf("video reset for %0.0f cycles with a copy of FRAME_LINES 5 pending",
                   ($realtime - held) / video_period));
    shown = pending;
    pending = null;
    pending_landed = 0;
    underrun_allowed_from = $realtime;
    underrun_allowed_until = 1.0e15;
    seen = underrun_lines;

    // Core copy in force by line 0
    wait_frames(1);
    wait_until(last_frame_start + 1500.0);
    apb.read(REG_CTRL, data);
    if (data[0]) fail("UPDATE still 1 at 1.5 us into line 0 of the first frame after the video reset");
    underrun_allowed_until = last_frame_start + (4 * shown.frame_lines - 0.5) * line_ns;

    // Every line of that frame counted, or none
    wait_frames(1);
    seen = underrun_lines - seen;
    if (seen != 0 && seen != 4 * shown.frame_lines)
      fail($sformatf("%0d of %0d lines background in the first frame after the video reset", seen,
                     4 * shown.frame_lines));
    wait_line(4);
    read_underruns(lines1, columns1);
    if (lines1 != seen || columns1 != columns0)
      fail($sformatf("UNDERRUNS %0d lines and %0d more columns after the video reset, %0d lines seen", lines1,
                     columns1 - columns0, seen));
  endtask

  function automatic settings corner_settings(string part);
    settings s = small_raster(part == "frame_lines_mid_line" ? 6 : part == "video_reset_buffer" ? 5 : 4, 0);
    if (part == "core_reset_base") s.dram_base = 5'h0B;
    if (part == "frame_lines_mid_line") s.dram_base = 5'h05;
    if (part == "video_reset_buffer") s.dram_base = 5'h0E;
    if (part == "video_reset_copy") s.background = 24'h36FD56;
    if (part == "disabled_drain") begin
      s.background = 24'h44F0DA;
      s.window[2] = 32'h05BBD7FA;
    end
    if (part == "core_reset_pending_update") begin
      s = small_raster(6, 0);
      s.genlock = 0;
    end
    if (part == "video_reset_pending_update") s.vblank_lines = 8;
    if (part == "core_reset_pending_update" || part == "video_reset_pending_update")
      for (int n = 0; n < INPUTS; n++) s.window[n] = {1'b1, 3'b0, 4'(1 + n % 3), 24'(24'hD03A64 - 24'h0B0507 * n)};
    return s;
  endfunction

  task automatic run_corners();
    string parts [11] = '{"core_reset_base", "video_reset_copy", "frame_lines_mid_line", "disabled_drain",
                          "relock_cut", "core_reset_count", "video_reset_buffer", "core_reset_frame_lines",
                          "core_reset_late_blank", "core_reset_pending_update", "video_reset_pending_update"};
    string only = "";
    int started = 0;
    void'($value$plusargs("part=%s", only));
    foreach (parts[i]) begin
      if (only != "" && only != parts[i]) continue;
      if (started > 0) fresh_start();
      started++;
      note($sformatf("part %s", parts[i]));
      set_latency(1000.0, 200.0);
      bring_up(corner_settings(parts[i]));
      case (parts[i])
        "core_reset_base": part_core_reset_base();
        "video_reset_copy": part_video_reset_copy();
        "frame_lines_mid_line": part_frame_lines_mid_line();
        "disabled_drain": part_disabled_drain();
        "relock_cut": part_relock_cut();
        "core_reset_count": part_core_reset_count();
        "video_reset_buffer": part_video_reset_buffer();
        "core_reset_frame_lines": part_core_reset_frame_lines();
        "core_reset_late_blank": part_core_reset_late_blank();
        "core_reset_pending_update": part_core_reset_pending_update();
        "video_reset_pending_update": part_video_reset_pending_update();
        default: ;
      endcase
    end
    if (started == 0) fail($sformatf("unknown part %s", only));
  endtask

  initial begin
    real watchdog_us;
    watchdog_us = 4000.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("interleave_percent=%d", interleave_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    line_ns = LINE_BEATS * video_period;
    initialize();
    #0.5;
    rst_core_n = 0;
    rst_video_n = 0;
    rst_apb_n = 0;
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #(video_period * $urandom_range(99) / 100.0);
        forever #(video_period / 2) clk_video = ~clk_video;
      end
      begin
        #(apb_period * $urandom_range(99) / 100.0);
        forever #(apb_period / 2) clk_apb = ~clk_apb;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));

    // Runs named in a comma-separated list go one after another
    begin
      string names [$];
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0) fresh_start();
        case (names[i])
          "workload": run_workload();
          "genlock": run_genlock();
          "reset_core": run_reset_core();
          "reset_video": run_reset_video();
          "reset_apb": run_reset_apb();
          "refpulse": run_refpulse();
          "window": run_window();
          "input_faults": run_input_faults();
          "late_burst": run_late_burst();
          "late_line": run_late_line();
          "corners": run_corners();
          default: fail($sformatf("unknown run %s", names[i]));
        endcase
      end
    end

    report_counts();
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
