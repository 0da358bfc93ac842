// APB registers, window table holding registers and their copies to the core
// and video domains. A transfer takes no wait state unless it writes a held
// register while either copy is granted; apb_prdata and apb_pready come from
// registers because the APB budget leaves no room for a path from the inputs.
// Status crosses bit by bit, and the underrun counts as Gray codes.
module mvc_regs (
  input  logic         clk_apb,
  input  logic         apb_rst_n,
  input  logic         core_rst_apb_n,
  input  logic         video_rst_apb_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [511:0] hold_window,
  output logic [23:0]  hold_background,
  output logic [9:0]   hold_frame_lines,
  output logic [7:0]   hold_vblank_lines,
  output logic [4:0]   hold_dram_base,
  output logic         hold_genlock_en,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_vblank_start,
  output logic         core_copy_load,
  input  logic         clk_video,
  input  logic         video_rst_n,
  input  logic         video_vblank_start,
  output logic         video_copy_load,
  input  logic [15:0]  core_input_valid,
  input  logic [15:0]  core_input_errors,
  input  logic         core_axi_error,
  input  logic [15:0]  core_underrun_gray,
  input  logic         video_locked,
  input  logic [15:0]  video_underrun_gray,
  input  logic         scan_en
);

  logic [9:0]  word;
  logic        select_ctrl;
  logic        select_background;
  logic        select_frame_lines;
  logic        select_vblank_lines;
  logic        select_dram_base;
  logic        select_window;
  logic        held_write;
  logic        write_landing;
  logic        update_write;
  logic        ready_next;
  logic [31:0] read_data;
  logic        hold_clear_n;
  logic        core_pending;
  logic        core_grant;
  logic        core_grant_next;
  logic        video_pending;
  logic        video_grant;
  logic        video_grant_next;
  logic [15:0] input_valid;
  logic [15:0] input_errors;
  logic        axi_error;
  logic        locked;
  logic [15:0] core_underrun_seen;
  logic [15:0] video_underrun_seen;
  logic [15:0] core_underruns;
  logic [15:0] video_underruns;
  logic        read_side_rst_apb_n;

  // Address decode
  assign word = apb_paddr[11:2];
  assign select_ctrl = (word == 10'h001);
  assign select_background = (word == 10'h002);
  assign select_frame_lines = (word == 10'h003);
  assign select_vblank_lines = (word == 10'h004);
  assign select_dram_base = (word == 10'h005);
  assign select_window = (word[9:4] == 6'h04);

  assign held_write = apb_pwrite
                    & (select_ctrl | select_background | select_frame_lines
                       | select_vblank_lines | select_dram_base | select_window);
  assign write_landing = apb_psel & apb_penable & apb_pready & held_write;
  assign update_write = write_landing & select_ctrl & apb_pwdata[0];

  // Ready and read data
  assign ready_next = apb_psel
                    & ~(apb_penable & apb_pready)
                    & ~(held_write & (core_grant_next | video_grant_next));

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= ready_next;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (apb_psel && !apb_pready) begin
      apb_prdata <= read_data;
    end
  end

  assign apb_pslverr = 1'b0;

  always_comb begin
    read_data = 32'd0;
    case (word)
      10'h000: read_data = 32'h4D564301;
      10'h001: read_data = {30'd0, hold_genlock_en, core_pending | video_pending};
      10'h002: read_data = {8'd0, hold_background};
      10'h003: read_data = {22'd0, hold_frame_lines};
      10'h004: read_data = {24'd0, hold_vblank_lines};
      10'h005: read_data = {27'd0, hold_dram_base};
      10'h006: read_data = {input_valid, 14'd0, axi_error, locked};
      10'h007: read_data = {16'd0, input_errors};
      10'h008: read_data = {core_underruns, video_underruns};
      default: begin
        if (select_window) begin
          read_data = hold_window[32 * word[3:0] +: 32];
        end
      end
    endcase
  end

  // Holding register clear
  // The holding registers take their reset values two APB cycles after the
  // reset, while the grants fall at once, so that a domain still sampling
  // under a grant sees stable data.
  mvc_sync u_hold_clear_sync (
    .clk   (clk_apb),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (hold_clear_n)
  );

  // Window table, one gate per window for its writes and the clear
  for (genvar n = 0; n < 16; n++) begin : g_window
    logic window_write;
    logic window_clk;
    logic enable;
    logic [3:0] border;
    logic [23:0] colour;

    assign window_write = write_landing & select_window & (word[3:0] == n);

    mvc_clock_gate u_gate (
      .clk         (clk_apb),
      .enable      (window_write | ~hold_clear_n),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (window_write) begin
        enable <= apb_pwdata[31];
        border <= apb_pwdata[27:24];
        colour <= apb_pwdata[23:0];
      end else begin
        enable <= 1'b1;
        border <= 4'd0;
        colour <= 24'hEB8080;
      end
    end

    assign hold_window[32 * n +: 32] = {enable, 3'd0, border, colour};
  end

  // Background
  logic background_write;
  logic background_clk;

  assign background_write = write_landing & select_background;

  mvc_clock_gate u_background_gate (
    .clk         (clk_apb),
    .enable      (background_write | ~hold_clear_n),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk) begin
    if (background_write) begin
      hold_background <= apb_pwdata[23:0];
    end else begin
      hold_background <= 24'h108080;
    end
  end

  // Frame geometry, DRAM base and genlock
  always_ff @(posedge clk_apb) begin
    if (write_landing && select_frame_lines) begin
      hold_frame_lines <= apb_pwdata[9:0];
    end else if (!hold_clear_n) begin
      hold_frame_lines <= 10'd540;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (write_landing && select_vblank_lines) begin
      hold_vblank_lines <= apb_pwdata[7:0];
    end else if (!hold_clear_n) begin
      hold_vblank_lines <= 8'd90;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (write_landing && select_dram_base) begin
      hold_dram_base <= apb_pwdata[4:0];
    end else if (!hold_clear_n) begin
      hold_dram_base <= 5'd0;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (write_landing && select_ctrl) begin
      hold_genlock_en <= apb_pwdata[1];
    end else if (!hold_clear_n) begin
      hold_genlock_en <= 1'b1;
    end
  end

  // Copies to the core and video domains
  mvc_copy_port u_core_copy (
    .clk_apb          (clk_apb),
    .apb_rst_n        (apb_rst_n),
    .domain_rst_apb_n (core_rst_apb_n),
    .update           (update_write),
    .pending          (core_pending),
    .grant            (core_grant),
    .grant_next       (core_grant_next),
    .clk_domain       (clk_core),
    .domain_rst_n     (core_rst_n),
    .vblank_start     (core_vblank_start),
    .copy_load        (core_copy_load)
  );

  mvc_copy_port u_video_copy (
    .clk_apb          (clk_apb),
    .apb_rst_n        (apb_rst_n),
    .domain_rst_apb_n (video_rst_apb_n),
    .update           (update_write),
    .pending          (video_pending),
    .grant            (video_grant),
    .grant_next       (video_grant_next),
    .clk_domain       (clk_video),
    .domain_rst_n     (video_rst_n),
    .vblank_start     (video_vblank_start),
    .copy_load        (video_copy_load)
  );

  // Status from the core and video domains
  // Each synchronizer is reset with the logic that it watches, by that
  // domain's reset carried into this one, and not by the APB reset. A read
  // just after an APB reset then shows the true status, and a count's
  // stages clear at once with the count instead of sampling it as it clears.
  // The FIFO read side counts lines and is cleared by a video or core reset.
  assign read_side_rst_apb_n = video_rst_apb_n & core_rst_apb_n;

  for (genvar i = 0; i < 16; i++) begin : g_status
    mvc_sync u_valid_sync (
      .clk   (clk_apb),
      .rst_n (core_rst_apb_n),
      .d     (core_input_valid[i]),
      .q     (input_valid[i])
    );

    mvc_sync u_error_sync (
      .clk   (clk_apb),
      .rst_n (core_rst_apb_n),
      .d     (core_input_errors[i]),
      .q     (input_errors[i])
    );

    mvc_sync u_core_underrun_sync (
      .clk   (clk_apb),
      .rst_n (core_rst_apb_n),
      .d     (core_underrun_gray[i]),
      .q     (core_underrun_seen[i])
    );

    mvc_sync u_video_underrun_sync (
      .clk   (clk_apb),
      .rst_n (read_side_rst_apb_n),
      .d     (video_underrun_gray[i]),
      .q     (video_underrun_seen[i])
    );
  end

  mvc_sync u_axi_error_sync (
    .clk   (clk_apb),
    .rst_n (core_rst_apb_n),
    .d     (core_axi_error),
    .q     (axi_error)
  );

  mvc_sync u_locked_sync (
    .clk   (clk_apb),
    .rst_n (video_rst_apb_n),
    .d     (video_locked),
    .q     (locked)
  );

  // Gray counts back to binary
  for (genvar i = 0; i < 16; i++) begin : g_underrun_code
    assign core_underruns[i] = ^core_underrun_seen[15:i];
    assign video_underruns[i] = ^video_underrun_seen[15:i];
  end

  // No held write lands while either copy is granted
  assert property (@(posedge clk_apb) disable iff (!apb_rst_n)
                   !write_landing || !(core_grant || video_grant));

endmodule
