// Video input source on one vinN port, with optional line and frame faults
module mvc_video_source #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import mvc_model::*;

  // Input raster: 1100 pixel times a line at 37.125 MHz, 3407 core cycles a
  // line when pixels come one a cycle, or 1100 cycles in the fast mode
  localparam int FULL_RATE_LINE = 1100;
  localparam int EVERY_CYCLE_LINE = 3407;
  localparam int FAST_LINE = 1100;
  localparam int RATE_STEP = 297;
  localparam int RATE_MODULUS = 920;

  logic [17:0] backlog [$];
  bit running;
  int countdown;
  int phase;
  int frame;
  int line;
  int pixel_time;
  int active_lines;
  int blank_lines;
  int blank_quarters;
  int line_pixels;
  bit line_has_last;
  bit frame_has_user;
  bit stopped;
  int reset_edges;

  function automatic void plan_frame();
    frame = source_frames[INDEX];
    source_frames[INDEX]++;
    active_lines = source_frame_lines;
    blank_lines = source_blank_lines;
    blank_quarters += source_blank_quarters;
    if (blank_quarters >= 4) begin
      blank_quarters -= 4;
      blank_lines++;
    end
    frame_has_user = 1;
    foreach (faults[INDEX][i]) begin
      fault_t f = faults[INDEX][i];
      if (f.frame != frame) continue;
      case (f.kind)
        FAULT_SHORT_FRAME: active_lines = f.line;
        FAULT_LONG_FRAME: active_lines = source_frame_lines + 2;
        FAULT_NO_TUSER: frame_has_user = 0;
        FAULT_STOP: stopped = 1;
        default: ;
      endcase
    end
  endfunction

  function automatic void plan_line();
    line_pixels = LINE_PIXELS;
    line_has_last = 1;
    foreach (faults[INDEX][i]) begin
      fault_t f = faults[INDEX][i];
      if (f.frame != frame || f.line != line) continue;
      case (f.kind)
        FAULT_SHORT_LINE: line_pixels = f.pixels;
        FAULT_LONG_LINE: line_pixels = f.pixels;
        FAULT_NO_TLAST: line_has_last = 0;
        FAULT_CUT_LINE: begin
          line_pixels = f.pixels;
          line_has_last = 0;
        end
        default: ;
      endcase
    end
  endfunction

  // One pixel time of the input raster
  function automatic void tick();
    int line_period = source_mode[INDEX] == SOURCE_EVERY_CYCLE ? EVERY_CYCLE_LINE
                    : source_mode[INDEX] == SOURCE_FAST ? FAST_LINE : FULL_RATE_LINE;
    if (pixel_time == 0) begin
      if (line == 0) plan_frame();
      plan_line();
    end
    if (stopped) return;
    if (line < active_lines && pixel_time < line_pixels) begin
      bit last;
      bit user = frame_has_user && line == 0 && pixel_time == 0;
      if (cut_request[INDEX]) begin
        line_pixels = pixel_time + 1;
        line_has_last = 1;
        cut_request[INDEX] = 0;
      end
      last = line_has_last && pixel_time == line_pixels - 1;
      backlog.push_back({source_pixel(INDEX, frame, line, pixel_time), last, user});
    end
    pixel_time++;
    if (pixel_time == line_period) begin
      pixel_time = 0;
      line++;
      if (line == active_lines + blank_lines) line = 0;
    end
  endfunction

  function automatic void present();
    if (backlog.size() > 0) begin
      tvalid <= 1;
      {tdata, tlast, tuser} <= backlog[0];
    end else begin
      tvalid <= 0;
      tdata <= '0;
      tlast <= 0;
      tuser <= 0;
    end
  endfunction

  // Start a new frame at once, with its first pixel offered now
  task automatic restart();
    backlog.delete();
    running = 1;
    countdown = 0;
    phase = 0;
    line = 0;
    pixel_time = 0;
    tick();
    tvalid = 1;
    {tdata, tlast, tuser} = backlog[0];
  endtask

  initial begin
    tvalid = 0;
    tdata = 0;
    tlast = 0;
    tuser = 0;
    running = 0;
    countdown = -1;
    phase = 0;
    line = 0;
    pixel_time = 0;
    blank_lines = 1;
    blank_quarters = 0;
    stopped = 0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2 && tready) fail($sformatf("vin%0d_tready high during core reset", INDEX));
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    if (tvalid && tready) begin
      pixel_taken(INDEX, tdata, tlast, tuser);
      void'(backlog.pop_front());
    end else if (tvalid && count_stalls) begin
      input_stalls++;
    end

    if (source_mode[INDEX] == SOURCE_OFF) begin
      running = 0;
      countdown = -1;
      stopped = 0;
      blank_quarters = 0;
      backlog.delete();
    end else if (!running) begin
      if (countdown < 0) countdown = source_delay[INDEX];
      if (countdown == 0) begin
        running = 1;
        line = 0;
        pixel_time = 0;
        phase = 0;
      end else begin
        countdown--;
      end
    end

    if (running) begin
      if (source_mode[INDEX] != SOURCE_FULL_RATE) begin
        tick();
      end else begin
        phase += RATE_STEP;
        if (phase >= RATE_MODULUS) begin
          phase -= RATE_MODULUS;
          tick();
        end
      end
    end

    present();
    source_stopped[INDEX] = stopped && backlog.size() == 0;
  end

endmodule
