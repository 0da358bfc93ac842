// Unit testbench of the APB registers and the copy handshake
`timescale 1ns / 1ps

module mvc_regs_tb;

  logic         clk_apb = 1'b0;
  logic         clk_core = 1'b0;
  logic         clk_video = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         video_rst_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [511:0] hold_window;
  logic [23:0]  hold_background;
  logic [9:0]   hold_frame_lines;
  logic [7:0]   hold_vblank_lines;
  logic [4:0]   hold_dram_base;
  logic         hold_genlock_en;
  logic         core_vblank_start = 1'b0;
  logic         core_copy_load;
  logic         video_vblank_start = 1'b0;
  logic         video_copy_load;
  logic [15:0]  core_input_valid = '0;
  logic [15:0]  core_input_errors = '0;
  logic         core_axi_error = 1'b0;
  logic [15:0]  core_underrun_gray = '0;
  logic         video_locked = 1'b0;
  logic [15:0]  video_underrun_gray = '0;
  logic [1:0]   core_rst_stages = '0;
  logic [1:0]   video_rst_stages = '0;
  logic         core_rst_apb_n;
  logic         video_rst_apb_n;

  always #10.0 clk_apb = ~clk_apb;
  always #4.3475 clk_core = ~clk_core;
  always #6.734 clk_video = ~clk_video;

  // Core and video resets carried into the APB domain, as in the top
  always @(posedge clk_apb or negedge core_rst_n) begin
    if (!core_rst_n) core_rst_stages <= 2'b00;
    else core_rst_stages <= {core_rst_stages[0], 1'b1};
  end

  always @(posedge clk_apb or negedge video_rst_n) begin
    if (!video_rst_n) video_rst_stages <= 2'b00;
    else video_rst_stages <= {video_rst_stages[0], 1'b1};
  end

  assign core_rst_apb_n = core_rst_stages[1];
  assign video_rst_apb_n = video_rst_stages[1];

  mvc_regs dut (
    .clk_apb             (clk_apb),
    .apb_rst_n           (apb_rst_n),
    .core_rst_apb_n      (core_rst_apb_n),
    .video_rst_apb_n     (video_rst_apb_n),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .hold_window         (hold_window),
    .hold_background     (hold_background),
    .hold_frame_lines    (hold_frame_lines),
    .hold_vblank_lines   (hold_vblank_lines),
    .hold_dram_base      (hold_dram_base),
    .hold_genlock_en     (hold_genlock_en),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .core_vblank_start   (core_vblank_start),
    .core_copy_load      (core_copy_load),
    .clk_video           (clk_video),
    .video_rst_n         (video_rst_n),
    .video_vblank_start  (video_vblank_start),
    .video_copy_load     (video_copy_load),
    .core_input_valid    (core_input_valid),
    .core_input_errors   (core_input_errors),
    .core_axi_error      (core_axi_error),
    .core_underrun_gray  (core_underrun_gray),
    .video_locked        (video_locked),
    .video_underrun_gray (video_underrun_gray),
    .scan_en             (1'b0)
  );

  int errors = 0;
  int longest_wait = 0;

  // Domain copies as the compositor, scheduler and timing generator keep them
  logic [511:0] core_window;
  logic [23:0]  core_background;
  logic [9:0]   core_frame_lines;
  logic [4:0]   core_dram_base;
  logic [9:0]   video_frame_lines;
  logic [7:0]   video_vblank_lines;
  logic         video_genlock_en;
  logic [23:0]  video_background;
  int           core_loads = 0;
  int           video_loads = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_window <= {16{32'h80EB8080}};
      core_background <= 24'h108080;
      core_frame_lines <= 10'd540;
      core_dram_base <= 5'd0;
    end else if (core_copy_load) begin
      core_window <= hold_window;
      core_background <= hold_background;
      core_frame_lines <= hold_frame_lines;
      core_dram_base <= hold_dram_base;
      core_loads++;
    end
  end

  always @(posedge clk_video or negedge video_rst_n) begin
    if (!video_rst_n) begin
      video_frame_lines <= 10'd540;
      video_vblank_lines <= 8'd90;
      video_genlock_en <= 1'b1;
      video_background <= 24'h108080;
    end else if (video_copy_load) begin
      video_frame_lines <= hold_frame_lines;
      video_vblank_lines <= hold_vblank_lines;
      video_genlock_en <= hold_genlock_en;
      video_background <= hold_background;
      video_loads++;
    end
  end

  // APB master, driving on falling edges so that no simulator sees a
  // change on the same rising edge that samples it
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output int waits);
    @(negedge clk_apb);
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge clk_apb);
    while (!apb_pready) begin
      waits++;
      @(posedge clk_apb);
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waits > longest_wait) begin
      longest_wait = waits;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_apb);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    while (!apb_pready) begin
      @(posedge clk_apb);
    end
    data = apb_prdata;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    apb_write(address, data, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      $error("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected);
      errors++;
    end
  endtask

  task automatic expect_equal(input string what, input logic [511:0] value,
                              input logic [511:0] expected);
    if (value !== expected) begin
      $error("%s: 0x%0h, expected 0x%0h", what, value, expected);
      errors++;
    end
  endtask

  // Starts of vertical blanking, the core's a few cycles after the video's
  task automatic vblank_both();
    repeat (3) @(posedge clk_apb);
    @(negedge clk_video);
    video_vblank_start = 1'b1;
    @(negedge clk_video);
    video_vblank_start = 1'b0;
    repeat (4) @(negedge clk_core);
    core_vblank_start = 1'b1;
    @(negedge clk_core);
    core_vblank_start = 1'b0;
  endtask

  task automatic settle();
    repeat (20) @(posedge clk_apb);
  endtask

  task automatic release_apb();
    repeat (2) @(negedge clk_apb);
    apb_rst_n = 1'b1;
  endtask

  task automatic release_core();
    repeat (2) @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  task automatic release_video();
    repeat (2) @(negedge clk_video);
    video_rst_n = 1'b1;
  endtask

  function automatic logic [15:0] binary_to_gray(logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [31:0] window_value(int n);
    return {1'(n % 2), 3'd0, 4'(n), 24'(32'h010203 * (n + 1))};
  endfunction

  logic [31:0] data;
  logic [11:0] address;
  logic [31:0] expected;
  logic [511:0] table_written;
  int waits;

  initial begin
    // Every reset ends, then an access in the first APB cycle after
    repeat (3) @(posedge clk_apb);
    fork
      release_apb();
      release_core();
      release_video();
    join
    expect_read(12'h000, 32'h4D564301);
    expect_read(12'h004, 32'h00000002);
    expect_read(12'h008, 32'h00108080);
    expect_read(12'h00C, 32'h0000021C);
    expect_read(12'h010, 32'h0000005A);
    expect_read(12'h014, 32'h00000000);
    expect_read(12'h018, 32'h00000000);
    expect_read(12'h01C, 32'h00000000);
    expect_read(12'h020, 32'h00000000);
    expect_read(12'h024, 32'h00000000);
    for (int n = 0; n < 16; n++) begin
      expect_read(12'h100 + 12'(4 * n), 32'h80EB8080);
    end
    expect_read(12'h140, 32'h00000000);
    if (apb_pslverr !== 1'b0) begin
      $error("pslverr is not 0");
      errors++;
    end

    // The copy after the domains' own resets
    vblank_both();
    settle();
    if (core_loads != 1 || video_loads != 1) begin
      $error("copies after reset: core %0d, video %0d, expected 1 each", core_loads, video_loads);
      errors++;
    end

    // Held writes read back at once and reach no copy without UPDATE
    for (int n = 0; n < 16; n++) begin
      write(12'h100 + 12'(4 * n), window_value(n));
      table_written[32 * n +: 32] = window_value(n) & 32'h8FFFFFFF;
    end
    write(12'h008, 32'hFF123456);
    write(12'h00C, 32'h00000008);
    write(12'h010, 32'h00000004);
    write(12'h014, 32'hFFFFFFF5);
    write(12'h004, 32'h00000000);
    expect_read(12'h008, 32'h00123456);
    expect_read(12'h00C, 32'h00000008);
    expect_read(12'h010, 32'h00000004);
    expect_read(12'h014, 32'h00000015);
    expect_read(12'h004, 32'h00000000);
    expect_read(12'h13C, table_written[511:480]);
    vblank_both();
    settle();
    expect_equal("core window table before UPDATE", core_window, {16{32'h80EB8080}});
    expect_equal("video frame lines before UPDATE", video_frame_lines, 10'd540);

    // UPDATE, written twice, takes one copy in each domain
    write(12'h004, 32'h00000001);
    write(12'h004, 32'h00000001);
    expect_read(12'h004, 32'h00000001);
    core_loads = 0;
    video_loads = 0;
    vblank_both();
    settle();
    expect_read(12'h004, 32'h00000000);
    if (core_loads != 1 || video_loads != 1) begin
      $error("copies after UPDATE: core %0d, video %0d, expected 1 each", core_loads, video_loads);
      errors++;
    end
    expect_equal("core window table", core_window, table_written);
    expect_equal("core background", core_background, 24'h123456);
    expect_equal("core frame lines", core_frame_lines, 10'd8);
    expect_equal("core DRAM base", core_dram_base, 5'h15);
    expect_equal("video frame lines", video_frame_lines, 10'd8);
    expect_equal("video blank lines", video_vblank_lines, 8'd4);
    expect_equal("video genlock", video_genlock_en, 1'b0);
    expect_equal("video background", video_background, 24'h123456);

    // A write that meets a copy waits, lands after it and is not part of it
    write(12'h004, 32'h00000003);
    fork
      vblank_both();
      begin
        wait (dut.video_grant || dut.core_grant);
        apb_write(12'h00C, 32'h00000010, waits);
      end
    join
    settle();
    if (waits == 0) begin
      $error("write during the copy did not wait");
      errors++;
    end
    expect_equal("frame lines copied before the held write", core_frame_lines, 10'd8);
    expect_equal("video copy before the held write", video_frame_lines, 10'd8);
    expect_equal("genlock copied", video_genlock_en, 1'b1);
    expect_read(12'h00C, 32'h00000010);
    write(12'h004, 32'h00000003);
    vblank_both();
    settle();
    expect_equal("frame lines after the next copy", core_frame_lines, 10'd16);

    // Writes launched at varied phases around the copies of both domains.
    // An UPDATE held by a copy marks a new copy once it lands.
    for (int trial = 0; trial < 40; trial++) begin
      write(12'h004, 32'h00000003);
      settle();
      #($urandom_range(0, 40) * 1ns);
      fork
        vblank_both();
        begin
          wait (video_vblank_start);
          repeat (trial % 5) @(posedge clk_apb);
          if (trial % 2 == 1) begin
            apb_write(12'h004, 32'h00000003, waits);
          end else begin
            apb_write(12'h00C, 32'h00000010, waits);
          end
        end
      join
      settle();
      if (trial % 2 == 1 && waits != 0) begin
        expect_read(12'h004, 32'h00000003);
      end
    end
    vblank_both();
    settle();

    // Core reset in mid-handshake: the grant is withdrawn and writes pass
    write(12'h008, 32'h00ABCDEF);
    write(12'h004, 32'h00000003);
    fork
      vblank_both();
      begin
        wait (dut.core_grant);
        core_rst_n = 1'b0;
      end
    join
    apb_write(12'h010, 32'h00000006, waits);
    if (waits > 8) begin
      $error("write waited %0d cycles for a core domain in reset", waits);
      errors++;
    end
    expect_read(12'h004, 32'h00000003);
    expect_equal("core copy in reset", core_background, 24'h108080);
    release_core();
    settle();
    expect_read(12'h004, 32'h00000002);
    expect_equal("core copy as the core leaves reset", core_background, 24'hABCDEF);
    vblank_both();
    settle();
    expect_read(12'h004, 32'h00000002);
    expect_equal("core copy after its reset", core_background, 24'hABCDEF);
    expect_equal("core window table after its reset", core_window, table_written);
    expect_equal("video background", video_background, 24'hABCDEF);
    expect_equal("video blank lines without UPDATE", video_vblank_lines, 8'd4);

    // Video reset alone: the copy returns to reset values, then takes the
    // holding registers as the domain leaves reset
    video_rst_n = 1'b0;
    repeat (3) @(posedge clk_video);
    expect_equal("video copy in reset", video_frame_lines, 10'd540);
    release_video();
    settle();
    expect_equal("video copy as the domain leaves reset", video_frame_lines, 10'd16);
    vblank_both();
    settle();
    expect_equal("video copy after its reset", video_frame_lines, 10'd16);
    expect_read(12'h004, 32'h00000002);

    // APB reset in mid-handshake: the domain takes either the old or the new
    // values whole, the registers return to their reset values and the
    // copies keep what they had
    write(12'h00C, 32'h00000020);
    write(12'h004, 32'h00000001);
    fork
      vblank_both();
      begin
        wait (dut.video_grant);
        apb_rst_n = 1'b0;
      end
    join
    settle();
    if (!(video_frame_lines == 10'd16 || video_frame_lines == 10'd32)
        || !(core_frame_lines == 10'd16 || core_frame_lines == 10'd32)) begin
      $error("copies after an APB reset in mid-handshake: video %0d, core %0d",
             video_frame_lines, core_frame_lines);
      errors++;
    end
    release_apb();
    expect_read(12'h00C, 32'h0000021C);
    expect_read(12'h004, 32'h00000002);
    apb_write(12'h010, 32'h0000005A, waits);
    if (waits != 0) begin
      $error("write after an APB reset waited %0d cycles", waits);
      errors++;
    end
    data = {22'd0, video_frame_lines};
    core_loads = 0;
    video_loads = 0;
    vblank_both();
    settle();
    if (core_loads != 0 || video_loads != 0) begin
      $error("copies at a start of blanking after an APB reset");
      errors++;
    end
    expect_equal("video copy kept", video_frame_lines, data[9:0]);

    // Status bits and Gray counts
    core_input_valid = 16'hA5C3;
    core_input_errors = 16'h0F0F;
    core_axi_error = 1'b1;
    video_locked = 1'b1;
    core_underrun_gray = binary_to_gray(16'd1234);
    video_underrun_gray = binary_to_gray(16'd65535);
    settle();
    expect_read(12'h018, 32'hA5C30003);
    expect_read(12'h01C, 32'h00000F0F);
    expect_read(12'h020, {16'd1234, 16'd65535});

    // An APB reset over one to four edges leaves every status bit and count,
    // so a read set up as the reset ends returns them
    core_input_valid = 16'hFFFF;
    core_input_errors = 16'h0020;
    core_underrun_gray = binary_to_gray(16'h005A);
    video_underrun_gray = 16'd0;
    settle();
    for (int edges = 1; edges <= 4; edges++) begin
      address = edges == 2 ? 12'h01C : edges == 3 ? 12'h020 : 12'h018;
      expected = edges == 2 ? 32'h00000020 : edges == 3 ? 32'h005A0000 : 32'hFFFF0003;
      @(negedge clk_apb);
      #($urandom_range(1, 8) * 1ns);
      apb_rst_n = 1'b0;
      repeat (edges) @(posedge clk_apb);
      fork
        begin
          @(negedge clk_apb);
          apb_rst_n = 1'b1;
        end
        apb_read(address, data);
      join
      if (data !== expected) begin
        $error("read 0x%03h set up as an APB reset over %0d edges ends: 0x%08h, expected 0x%08h",
               address, edges, data, expected);
        errors++;
      end
    end

    // A count's stages clear with the count. The Gray input is held torn
    // while its domain is in reset (5 is 0111, and 0100 is what an APB edge
    // can see while the bits clear at different times), so UNDERRUNS must
    // read 0 for that count, never 7.
    core_underrun_gray = binary_to_gray(16'd5);
    video_underrun_gray = binary_to_gray(16'd5);
    settle();
    expect_read(12'h020, {16'd5, 16'd5});
    #($urandom_range(1, 19) * 1ns);
    core_rst_n = 1'b0;
    core_underrun_gray = 16'b0100;
    video_underrun_gray = 16'b0100;
    repeat (3) @(posedge clk_apb);
    apb_read(12'h020, data);
    if (data !== 32'd0) begin
      $error("UNDERRUNS reads 0x%08h during a core reset with its counts torn, expected 0", data);
      errors++;
    end
    core_underrun_gray = 16'd0;
    video_underrun_gray = 16'd0;
    release_core();
    settle();
    expect_read(12'h020, 32'd0);
    video_underrun_gray = binary_to_gray(16'd5);
    settle();
    expect_read(12'h020, {16'd0, 16'd5});
    #($urandom_range(1, 19) * 1ns);
    video_rst_n = 1'b0;
    video_underrun_gray = 16'b0100;
    repeat (3) @(posedge clk_apb);
    apb_read(12'h020, data);
    if (data !== 32'd0) begin
      $error("UNDERRUNS reads 0x%08h during a video reset with its count torn, expected 0", data);
      errors++;
    end
    video_underrun_gray = 16'd0;
    release_video();
    settle();
    expect_read(12'h020, 32'd0);

    $display("longest write wait %0d APB cycles", longest_wait);
    if (longest_wait > 8) begin
      $error("a write waited more than eight APB cycles");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
