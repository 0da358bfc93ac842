// Top netlist from X: resets, then traffic, with the control outputs known
module xstate_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 24000;
  localparam int AFTER_RESET_CYCLES = 2000;
  localparam int LINE_PIXELS = 960;
  localparam int VIDEO_LINE = 550;
  localparam int READ_LATENCY = 40;

  logic clk_core = 1'b0;
  logic clk_video = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n;
  logic rst_video_n;
  logic rst_apb_n;

  always #4.3475 clk_core = ~clk_core;
  always #6.734 clk_video = ~clk_video;
  always #10 clk_apb = ~clk_apb;

  // Video inputs
  logic [15:0] vin_tdata [16];
  logic [15:0] vin_tvalid = '0;
  logic [15:0] vin_tlast = '0;
  logic [15:0] vin_tuser = '0;
  wire  [15:0] vin_tready;

  // AXI4
  wire  [4:0]   awid;
  wire  [31:0]  awaddr;
  wire  [7:0]   awlen;
  wire  [2:0]   awsize;
  wire  [1:0]   awburst;
  wire          awvalid;
  wire  [127:0] wdata;
  wire  [15:0]  wstrb;
  wire          wlast;
  wire          wvalid;
  logic [4:0]   bid = '0;
  logic         bvalid = 1'b0;
  wire          bready;
  wire  [4:0]   arid;
  wire  [31:0]  araddr;
  wire  [7:0]   arlen;
  wire  [2:0]   arsize;
  wire  [1:0]   arburst;
  wire          arvalid;
  logic [4:0]   rid = '0;
  logic [127:0] rdata = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  wire          rready;

  // Video output, reference and APB
  wire  [127:0] vout_tdata;
  wire          vout_tvalid;
  wire          vout_tlast;
  wire          vout_tuser;
  logic         ref_line = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [6:0]   scan_out;

  mvc_top dut (
    .clk_core      (clk_core),
    .clk_video     (clk_video),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_video_n   (rst_video_n),
    .rst_apb_n     (rst_apb_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (7'd0),
    .scan_out      (scan_out),
    .vin0_tdata    (vin_tdata[0]),
    .vin0_tvalid   (vin_tvalid[0]),
    .vin0_tready   (vin_tready[0]),
    .vin0_tlast    (vin_tlast[0]),
    .vin0_tuser    (vin_tuser[0]),
    .vin1_tdata    (vin_tdata[1]),
    .vin1_tvalid   (vin_tvalid[1]),
    .vin1_tready   (vin_tready[1]),
    .vin1_tlast    (vin_tlast[1]),
    .vin1_tuser    (vin_tuser[1]),
    .vin2_tdata    (vin_tdata[2]),
    .vin2_tvalid   (vin_tvalid[2]),
    .vin2_tready   (vin_tready[2]),
    .vin2_tlast    (vin_tlast[2]),
    .vin2_tuser    (vin_tuser[2]),
    .vin3_tdata    (vin_tdata[3]),
    .vin3_tvalid   (vin_tvalid[3]),
    .vin3_tready   (vin_tready[3]),
    .vin3_tlast    (vin_tlast[3]),
    .vin3_tuser    (vin_tuser[3]),
    .vin4_tdata    (vin_tdata[4]),
    .vin4_tvalid   (vin_tvalid[4]),
    .vin4_tready   (vin_tready[4]),
    .vin4_tlast    (vin_tlast[4]),
    .vin4_tuser    (vin_tuser[4]),
    .vin5_tdata    (vin_tdata[5]),
    .vin5_tvalid   (vin_tvalid[5]),
    .vin5_tready   (vin_tready[5]),
    .vin5_tlast    (vin_tlast[5]),
    .vin5_tuser    (vin_tuser[5]),
    .vin6_tdata    (vin_tdata[6]),
    .vin6_tvalid   (vin_tvalid[6]),
    .vin6_tready   (vin_tready[6]),
    .vin6_tlast    (vin_tlast[6]),
    .vin6_tuser    (vin_tuser[6]),
    .vin7_tdata    (vin_tdata[7]),
    .vin7_tvalid   (vin_tvalid[7]),
    .vin7_tready   (vin_tready[7]),
    .vin7_tlast    (vin_tlast[7]),
    .vin7_tuser    (vin_tuser[7]),
    .vin8_tdata    (vin_tdata[8]),
    .vin8_tvalid   (vin_tvalid[8]),
    .vin8_tready   (vin_tready[8]),
    .vin8_tlast    (vin_tlast[8]),
    .vin8_tuser    (vin_tuser[8]),
    .vin9_tdata    (vin_tdata[9]),
    .vin9_tvalid   (vin_tvalid[9]),
    .vin9_tready   (vin_tready[9]),
    .vin9_tlast    (vin_tlast[9]),
    .vin9_tuser    (vin_tuser[9]),
    .vin10_tdata   (vin_tdata[10]),
    .vin10_tvalid  (vin_tvalid[10]),
    .vin10_tready  (vin_tready[10]),
    .vin10_tlast   (vin_tlast[10]),
    .vin10_tuser   (vin_tuser[10]),
    .vin11_tdata   (vin_tdata[11]),
    .vin11_tvalid  (vin_tvalid[11]),
    .vin11_tready  (vin_tready[11]),
    .vin11_tlast   (vin_tlast[11]),
    .vin11_tuser   (vin_tuser[11]),
    .vin12_tdata   (vin_tdata[12]),
    .vin12_tvalid  (vin_tvalid[12]),
    .vin12_tready  (vin_tready[12]),
    .vin12_tlast   (vin_tlast[12]),
    .vin12_tuser   (vin_tuser[12]),
    .vin13_tdata   (vin_tdata[13]),
    .vin13_tvalid  (vin_tvalid[13]),
    .vin13_tready  (vin_tready[13]),
    .vin13_tlast   (vin_tlast[13]),
    .vin13_tuser   (vin_tuser[13]),
    .vin14_tdata   (vin_tdata[14]),
    .vin14_tvalid  (vin_tvalid[14]),
    .vin14_tready  (vin_tready[14]),
    .vin14_tlast   (vin_tlast[14]),
    .vin14_tuser   (vin_tuser[14]),
    .vin15_tdata   (vin_tdata[15]),
    .vin15_tvalid  (vin_tvalid[15]),
    .vin15_tready  (vin_tready[15]),
    .vin15_tlast   (vin_tlast[15]),
    .vin15_tuser   (vin_tuser[15]),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (bid),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .vout_tdata    (vout_tdata),
    .vout_tvalid   (vout_tvalid),
    .vout_tlast    (vout_tlast),
    .vout_tuser    (vout_tuser),
    .ref_line      (ref_line),
    .apb_paddr     (paddr),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr)
  );

  // Control outputs by clock domain. The data buses m_axi_wdata,
  // vout_tdata and apb_prdata count only where their valid or read strobe
  // is 1. scan_out is left out, because it means nothing in functional mode.
  wire [137:0] core_control = {vin_tready, awid, awaddr, awlen, awsize, awburst, awvalid,
                               wstrb, wlast, wvalid, bready, arid, araddr, arlen, arsize,
                               arburst, arvalid, rready};
  string core_names [$] = '{"vin*_tready", "m_axi_awid", "m_axi_awaddr", "m_axi_awlen",
                            "m_axi_awsize", "m_axi_awburst", "m_axi_awvalid", "m_axi_wstrb",
                            "m_axi_wlast", "m_axi_wvalid", "m_axi_bready", "m_axi_arid",
                            "m_axi_araddr", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
                            "m_axi_arvalid", "m_axi_rready"};
  int core_widths [$] = '{16, 5, 32, 8, 3, 2, 1, 16, 1, 1, 1, 5, 32, 8, 3, 2, 1, 1};

  int failures = 0;
  int checked [3];
  bit checking [3];
  bit checking_sram = 1'b0;
  int writes = 0;
  int write_beats = 0;
  int reads = 0;
  int read_beats = 0;
  int active_beats = 0;
  int apb_reads = 0;

  task automatic sram_unknown(string where);
    report("core", $time, $sformatf(" the enables or address of %s", where));
  endtask

  task automatic finish();
    $display("xstate: mvc_top: checked %0d core, %0d video and %0d APB cycles", checked[0], checked[1], checked[2]);
    $display("xstate: mvc_top: %0d write bursts (%0d beats), %0d read bursts (%0d beats), %0d active output beats, %0d APB reads",
             writes, write_beats, reads, read_beats, active_beats, apb_reads);
    if (failures != 0)
      $error("XSTATE FAIL: %0d checks saw X or Z", failures);
    else if (writes == 0 || reads == 0 || active_beats == 0)
      $error("XSTATE FAIL: no DRAM reads, writes or output beats, so the traffic did not run");
    else
      $display("XSTATE PASS");
    $finish;
  endtask

  function automatic string unknown_core_ports();
    string list = "";
    int low = $bits(core_control);
    foreach (core_names[i]) begin
      low -= core_widths[i];
      for (int b = 0; b < core_widths[i]; b++)
        if ($isunknown(core_control[low + b])) begin
          list = {list, " ", core_names[i]};
          break;
        end
    end
    return list;
  endfunction

  // X slows the simulation down many times, so the run ends at the tenth
  task automatic report(string domain, time now, string ports);
    failures++;
    $error("XSTATE FAIL: %s domain at %t: X or Z on%s", domain, now, ports);
    if (failures == 10)
      finish();
  endtask

  // Checks before each rising edge of the port's own clock
  always @(negedge clk_core)
    if (checking[0]) begin
      checked[0]++;
      if ($isunknown(core_control))
        report("core", $time, unknown_core_ports());
      else if (wvalid && $isunknown(wdata))
        report("core", $time, " m_axi_wdata with m_axi_wvalid");
    end

  always @(negedge clk_video)
    if (checking[1]) begin
      checked[1]++;
      if ($isunknown({vout_tvalid, vout_tlast, vout_tuser}))
        report("video", $time, " vout_tvalid, vout_tlast or vout_tuser");
      else if (vout_tvalid && $isunknown(vout_tdata))
        report("video", $time, " vout_tdata with vout_tvalid");
      active_beats += vout_tvalid;
    end

  always @(negedge clk_apb)
    if (checking[2]) begin
      checked[2]++;
      if ($isunknown({pready, pslverr}))
        report("APB", $time, " apb_pready or apb_pslverr");
      else if (psel && penable && !pwrite && pready && $isunknown(prdata))
        report("APB", $time, " apb_prdata in a read");
    end

  // Pixel sources: 960-pixel lines at one pixel a cycle, a frame start first
  int pixel [16];
  int line [16];
  bit taken [16];

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      for (int n = 0; n < 16; n++) begin
        if (taken[n]) begin
          pixel[n] = (pixel[n] + 1) % LINE_PIXELS;
          line[n] += pixel[n] == 0;
        end
        if (taken[n] || !vin_tvalid[n]) begin
          vin_tvalid[n] = 1'b1;
          vin_tdata[n] = 16'($urandom);
          vin_tuser[n] = pixel[n] == 0 && line[n] == 0;
          vin_tlast[n] = pixel[n] == LINE_PIXELS - 1;
        end
        taken[n] = vin_tready[n] === 1'b1;
      end
    end
  end

  // DRAM: every address and write beat taken at once, one response per
  // burst after the last beat, and reads answered in order after a fixed
  // latency. A core reset clears it, as it must clear the real port.
  logic [4:0]  write_ids [$];
  logic [4:0]  response_ids [$];
  logic [4:0]  read_ids [$];
  int          read_lengths [$];
  longint      read_due [$];
  int          read_beat = 0;
  longint      core_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      write_ids.delete();
      response_ids.delete();
      read_ids.delete();
      read_lengths.delete();
      read_due.delete();
      read_beat = 0;
      bvalid = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
    end else begin
      if (bvalid && bready === 1'b1)
        bvalid = 1'b0;
      if (rvalid && rready === 1'b1) begin
        read_beats++;
        rvalid = 1'b0;
        read_beat++;
        if (rlast) begin
          read_ids.pop_front();
          read_lengths.pop_front();
          read_due.pop_front();
          read_beat = 0;
        end
        rlast = 1'b0;
      end

      if (awvalid === 1'b1) begin
        write_ids.push_back(awid);
        writes++;
      end
      if (wvalid === 1'b1) begin
        write_beats++;
        if (wlast === 1'b1 && write_ids.size() != 0)
          response_ids.push_back(write_ids.pop_front());
      end
      if (arvalid === 1'b1) begin
        read_ids.push_back(arid);
        read_lengths.push_back(int'(arlen) + 1);
        read_due.push_back(core_cycle + READ_LATENCY);
        reads++;
      end

      if (!bvalid && response_ids.size() != 0) begin
        bvalid = 1'b1;
        bid = response_ids.pop_front();
      end
      if (!rvalid && read_ids.size() != 0 && read_due[0] <= core_cycle) begin
        rvalid = 1'b1;
        rid = read_ids[0];
        rdata = {$urandom, $urandom, $urandom, $urandom};
        rlast = read_beat == read_lengths[0] - 1;
      end
    end
  end

  // Genlock reference, one pulse a line
  int video_cycle = 0;

  always @(negedge clk_video) begin
    video_cycle++;
    ref_line = video_cycle % VIDEO_LINE == 100;
  end

  // APB transfers
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    int wait_cycles = 0;
    @(negedge clk_apb);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge clk_apb);
    penable = 1'b1;
    while (pready !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_apb);
      wait_cycles++;
    end
    if (wait_cycles == 200)
      report("APB", $time, " (no apb_pready)");
    if (!write) begin
      apb_reads++;
      $display("xstate: APB read 0x%03h: 0x%08h", address, prdata);
    end
    @(negedge clk_apb);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Small frames, so that a whole input frame lands in DRAM and the next
  // output frame reads it back within the run
  task automatic setup_registers();
    apb(0, 12'h000, 0);
    apb(1, 12'h00C, 32'd4);
    apb(1, 12'h010, 32'd4);
    apb(1, 12'h008, 32'h00EB8080);
    apb(1, 12'h104, 32'h82108080);
    apb(0, 12'h00C, 0);
  endtask

  task automatic read_registers();
    apb(0, 12'h004, 0);
    apb(0, 12'h018, 0);
    apb(0, 12'h01C, 0);
    apb(0, 12'h020, 0);
    apb(0, 12'h104, 0);
  endtask

  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking[0] = 1'b1;
    checking_sram = 1'b1;
  endtask

  task automatic release_video();
    @(negedge clk_video);
    rst_video_n = 1'b1;
    checking[1] = 1'b1;
  endtask

  // Each reset gets a falling edge before the first clock edge and is
  // released at a falling edge of its own clock. The APB domain leaves reset
  // first, so that the core and video copies taken as they leave reset hold
  // the small frame. The checks of a domain start when its reset is released
  // and go on through the later resets of one domain alone.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    rst_core_n = 1'b1;
    rst_video_n = 1'b1;
    rst_apb_n = 1'b1;
    #0.5;
    if (!$isunknown({core_control, vout_tvalid, pready})) begin
      failures++;
      $error("XSTATE FAIL: the control outputs are known before the reset, so the netlist did not start from X");
    end
    #0.5;
    rst_core_n = 1'b0;
    rst_video_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    checking[2] = 1'b1;
    setup_registers();
    fork
      release_core();
      release_video();
    join

    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    read_registers();

    // Each domain reset alone in mid-traffic
    @(negedge clk_video) rst_video_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_video);
    rst_video_n = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(posedge clk_core);

    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(posedge clk_core);

    @(negedge clk_apb) rst_apb_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    read_registers();
    repeat (AFTER_RESET_CYCLES) @(posedge clk_core);

    finish();
  end

endmodule
