// Multiviewer compositor: four column partitions and the core, video and APB units
module mvc_top #(
  parameter int OUTSTANDING_READS = 32
) (
  input  logic         clk_core,
  input  logic         clk_video,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_video_n,
  input  logic         rst_apb_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out,

  input  logic [15:0]  vin0_tdata,
  input  logic         vin0_tvalid,
  output logic         vin0_tready,
  input  logic         vin0_tlast,
  input  logic         vin0_tuser,

  input  logic [15:0]  vin1_tdata,
  input  logic         vin1_tvalid,
  output logic         vin1_tready,
  input  logic         vin1_tlast,
  input  logic         vin1_tuser,

  input  logic [15:0]  vin2_tdata,
  input  logic         vin2_tvalid,
  output logic         vin2_tready,
  input  logic         vin2_tlast,
  input  logic         vin2_tuser,

  input  logic [15:0]  vin3_tdata,
  input  logic         vin3_tvalid,
  output logic         vin3_tready,
  input  logic         vin3_tlast,
  input  logic         vin3_tuser,

  input  logic [15:0]  vin4_tdata,
  input  logic         vin4_tvalid,
  output logic         vin4_tready,
  input  logic         vin4_tlast,
  input  logic         vin4_tuser,

  input  logic [15:0]  vin5_tdata,
  input  logic         vin5_tvalid,
  output logic         vin5_tready,
  input  logic         vin5_tlast,
  input  logic         vin5_tuser,

  input  logic [15:0]  vin6_tdata,
  input  logic         vin6_tvalid,
  output logic         vin6_tready,
  input  logic         vin6_tlast,
  input  logic         vin6_tuser,

  input  logic [15:0]  vin7_tdata,
  input  logic         vin7_tvalid,
  output logic         vin7_tready,
  input  logic         vin7_tlast,
  input  logic         vin7_tuser,

  input  logic [15:0]  vin8_tdata,
  input  logic         vin8_tvalid,
  output logic         vin8_tready,
  input  logic         vin8_tlast,
  input  logic         vin8_tuser,

  input  logic [15:0]  vin9_tdata,
  input  logic         vin9_tvalid,
  output logic         vin9_tready,
  input  logic         vin9_tlast,
  input  logic         vin9_tuser,

  input  logic [15:0]  vin10_tdata,
  input  logic         vin10_tvalid,
  output logic         vin10_tready,
  input  logic         vin10_tlast,
  input  logic         vin10_tuser,

  input  logic [15:0]  vin11_tdata,
  input  logic         vin11_tvalid,
  output logic         vin11_tready,
  input  logic         vin11_tlast,
  input  logic         vin11_tuser,

  input  logic [15:0]  vin12_tdata,
  input  logic         vin12_tvalid,
  output logic         vin12_tready,
  input  logic         vin12_tlast,
  input  logic         vin12_tuser,

  input  logic [15:0]  vin13_tdata,
  input  logic         vin13_tvalid,
  output logic         vin13_tready,
  input  logic         vin13_tlast,
  input  logic         vin13_tuser,

  input  logic [15:0]  vin14_tdata,
  input  logic         vin14_tvalid,
  output logic         vin14_tready,
  input  logic         vin14_tlast,
  input  logic         vin14_tuser,

  input  logic [15:0]  vin15_tdata,
  input  logic         vin15_tvalid,
  output logic         vin15_tready,
  input  logic         vin15_tlast,
  input  logic         vin15_tuser,
  output logic [4:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [4:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [4:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [127:0] vout_tdata,
  output logic         vout_tvalid,
  output logic         vout_tlast,
  output logic         vout_tuser,
  input  logic         ref_line,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets, each released through a synchronizer of its own clock
  logic core_rst_n;
  logic apb_rst_n;
  logic video_rst_n;
  logic video_flush_n;
  logic core_rst_video_n;
  logic core_rst_apb_n;
  logic video_rst_apb_n;
  logic core_read_rst_n;
  logic fifo_rd_rst_n;

  mvc_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  mvc_reset_sync u_reset_sync_apb (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  mvc_reset_sync u_reset_sync_video (
    .clk        (clk_video),
    .rst_n      (rst_video_n),
    .test_mode  (test_mode),
    .rst_n_sync (video_rst_n)
  );

  mvc_reset_sync u_reset_sync_flush (
    .clk        (clk_core),
    .rst_n      (rst_video_n),
    .test_mode  (test_mode),
    .rst_n_sync (video_flush_n)
  );

  mvc_reset_sync u_reset_sync_core_video (
    .clk        (clk_video),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_video_n)
  );

  mvc_reset_sync u_reset_sync_core_apb (
    .clk        (clk_apb),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_apb_n)
  );

  mvc_reset_sync u_reset_sync_video_apb (
    .clk        (clk_apb),
    .rst_n      (rst_video_n),
    .test_mode  (test_mode),
    .rst_n_sync (video_rst_apb_n)
  );

  // The read side of the core resets on a clock edge, because the tracker
  // and the R slice run on through a flush and take its outputs
  logic flush_n;

  mvc_sync u_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (video_flush_n),
    .q     (flush_n)
  );

  assign core_read_rst_n = test_mode ? (core_rst_n & video_flush_n) : (core_rst_n & flush_n);
  assign fifo_rd_rst_n   = video_rst_n & core_rst_video_n;

  // Chains 4 to 6 are stitched in layout
  assign scan_out[6:4] = 3'd0;

  // Partition buses
  logic [9:0]   frame_lines;
  logic [3:0]   wb_wr_slot;
  logic [7:0]   wb_wr_input;
  logic [3:0]   wb_rd_en;
  logic [35:0]  wb_rd_addr;
  logic [127:0] wb_rd_data [4];
  logic [15:0]  wb_queue_high;
  logic [15:0]  wb_burst_done;
  logic [15:0]  wb_frame_first;
  logic [15:0]  vin_error;
  logic [3:0]   lc_wr_en;
  logic [3:0]   lc_rd_en;
  logic [35:0]  lc_addr;
  logic [127:0] lc_wr_data;
  logic [127:0] lc_rd_data [4];

  mvc_column u_column0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .vin0_tdata     (vin0_tdata),
    .vin0_tvalid    (vin0_tvalid),
    .vin0_tready    (vin0_tready),
    .vin0_tlast     (vin0_tlast),
    .vin0_tuser     (vin0_tuser),
    .vin1_tdata     (vin1_tdata),
    .vin1_tvalid    (vin1_tvalid),
    .vin1_tready    (vin1_tready),
    .vin1_tlast     (vin1_tlast),
    .vin1_tuser     (vin1_tuser),
    .vin2_tdata     (vin2_tdata),
    .vin2_tvalid    (vin2_tvalid),
    .vin2_tready    (vin2_tready),
    .vin2_tlast     (vin2_tlast),
    .vin2_tuser     (vin2_tuser),
    .vin3_tdata     (vin3_tdata),
    .vin3_tvalid    (vin3_tvalid),
    .vin3_tready    (vin3_tready),
    .vin3_tlast     (vin3_tlast),
    .vin3_tuser     (vin3_tuser),
    .cfg_frame_lines (frame_lines),
    .wb_wr_slot      (wb_wr_slot[0]),
    .wb_wr_input     (wb_wr_input[1:0]),
    .wb_rd_en        (wb_rd_en[0]),
    .wb_rd_addr      (wb_rd_addr[8:0]),
    .wb_rd_data      (wb_rd_data[0]),
    .wb_queue_high   (wb_queue_high[3:0]),
    .wb_burst_done   (wb_burst_done[3:0]),
    .wb_frame_first  (wb_frame_first[3:0]),
    .vin_error       (vin_error[3:0]),
    .lc_wr_en        (lc_wr_en[0]),
    .lc_rd_en        (lc_rd_en[0]),
    .lc_addr         (lc_addr[8:0]),
    .lc_wr_data      (lc_wr_data),
    .lc_rd_data      (lc_rd_data[0])
  );

  mvc_column u_column1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .vin0_tdata     (vin4_tdata),
    .vin0_tvalid    (vin4_tvalid),
    .vin0_tready    (vin4_tready),
    .vin0_tlast     (vin4_tlast),
    .vin0_tuser     (vin4_tuser),
    .vin1_tdata     (vin5_tdata),
    .vin1_tvalid    (vin5_tvalid),
    .vin1_tready    (vin5_tready),
    .vin1_tlast     (vin5_tlast),
    .vin1_tuser     (vin5_tuser),
    .vin2_tdata     (vin6_tdata),
    .vin2_tvalid    (vin6_tvalid),
    .vin2_tready    (vin6_tready),
    .vin2_tlast     (vin6_tlast),
    .vin2_tuser     (vin6_tuser),
    .vin3_tdata     (vin7_tdata),
    .vin3_tvalid    (vin7_tvalid),
    .vin3_tready    (vin7_tready),
    .vin3_tlast     (vin7_tlast),
    .vin3_tuser     (vin7_tuser),
    .cfg_frame_lines (frame_lines),
    .wb_wr_slot      (wb_wr_slot[1]),
    .wb_wr_input     (wb_wr_input[3:2]),
    .wb_rd_en        (wb_rd_en[1]),
    .wb_rd_addr      (wb_rd_addr[17:9]),
    .wb_rd_data      (wb_rd_data[1]),
    .wb_queue_high   (wb_queue_high[7:4]),
    .wb_burst_done   (wb_burst_done[7:4]),
    .wb_frame_first  (wb_frame_first[7:4]),
    .vin_error       (vin_error[7:4]),
    .lc_wr_en        (lc_wr_en[1]),
    .lc_rd_en        (lc_rd_en[1]),
    .lc_addr         (lc_addr[17:9]),
    .lc_wr_data      (lc_wr_data),
    .lc_rd_data      (lc_rd_data[1])
  );

  mvc_column u_column2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .vin0_tdata     (vin8_tdata),
    .vin0_tvalid    (vin8_tvalid),
    .vin0_tready    (vin8_tready),
    .vin0_tlast     (vin8_tlast),
    .vin0_tuser     (vin8_tuser),
    .vin1_tdata     (vin9_tdata),
    .vin1_tvalid    (vin9_tvalid),
    .vin1_tready    (vin9_tready),
    .vin1_tlast     (vin9_tlast),
    .vin1_tuser     (vin9_tuser),
    .vin2_tdata     (vin10_tdata),
    .vin2_tvalid    (vin10_tvalid),
    .vin2_tready    (vin10_tready),
    .vin2_tlast     (vin10_tlast),
    .vin2_tuser     (vin10_tuser),
    .vin3_tdata     (vin11_tdata),
    .vin3_tvalid    (vin11_tvalid),
    .vin3_tready    (vin11_tready),
    .vin3_tlast     (vin11_tlast),
    .vin3_tuser     (vin11_tuser),
    .cfg_frame_lines (frame_lines),
    .wb_wr_slot      (wb_wr_slot[2]),
    .wb_wr_input     (wb_wr_input[5:4]),
    .wb_rd_en        (wb_rd_en[2]),
    .wb_rd_addr      (wb_rd_addr[26:18]),
    .wb_rd_data      (wb_rd_data[2]),
    .wb_queue_high   (wb_queue_high[11:8]),
    .wb_burst_done   (wb_burst_done[11:8]),
    .wb_frame_first  (wb_frame_first[11:8]),
    .vin_error       (vin_error[11:8]),
    .lc_wr_en        (lc_wr_en[2]),
    .lc_rd_en        (lc_rd_en[2]),
    .lc_addr         (lc_addr[26:18]),
    .lc_wr_data      (lc_wr_data),
    .lc_rd_data      (lc_rd_data[2])
  );

  mvc_column u_column3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .vin0_tdata     (vin12_tdata),
    .vin0_tvalid    (vin12_tvalid),
    .vin0_tready    (vin12_tready),
    .vin0_tlast     (vin12_tlast),
    .vin0_tuser     (vin12_tuser),
    .vin1_tdata     (vin13_tdata),
    .vin1_tvalid    (vin13_tvalid),
    .vin1_tready    (vin13_tready),
    .vin1_tlast     (vin13_tlast),
    .vin1_tuser     (vin13_tuser),
    .vin2_tdata     (vin14_tdata),
    .vin2_tvalid    (vin14_tvalid),
    .vin2_tready    (vin14_tready),
    .vin2_tlast     (vin14_tlast),
    .vin2_tuser     (vin14_tuser),
    .vin3_tdata     (vin15_tdata),
    .vin3_tvalid    (vin15_tvalid),
    .vin3_tready    (vin15_tready),
    .vin3_tlast     (vin15_tlast),
    .vin3_tuser     (vin15_tuser),
    .cfg_frame_lines (frame_lines),
    .wb_wr_slot      (wb_wr_slot[3]),
    .wb_wr_input     (wb_wr_input[7:6]),
    .wb_rd_en        (wb_rd_en[3]),
    .wb_rd_addr      (wb_rd_addr[35:27]),
    .wb_rd_data      (wb_rd_data[3]),
    .wb_queue_high   (wb_queue_high[15:12]),
    .wb_burst_done   (wb_burst_done[15:12]),
    .wb_frame_first  (wb_frame_first[15:12]),
    .vin_error       (vin_error[15:12]),
    .lc_wr_en        (lc_wr_en[3]),
    .lc_rd_en        (lc_rd_en[3]),
    .lc_addr         (lc_addr[35:27]),
    .lc_wr_data      (lc_wr_data),
    .lc_rd_data      (lc_rd_data[3])
  );
  // Merge registers: a partition drives zero when it returns nothing
  logic [127:0] wb_merged;
  logic [127:0] lc_merged;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb_merged <= 128'd0;
      lc_merged <= 128'd0;
    end else begin
      wb_merged <= wb_rd_data[0] | wb_rd_data[1] | wb_rd_data[2] | wb_rd_data[3];
      lc_merged <= lc_rd_data[0] | lc_rd_data[1] | lc_rd_data[2] | lc_rd_data[3];
    end
  end

  // A late slot can return words never written, which are unknown in
  // simulation, so only a known nonzero word counts as a driver
  a_one_write_buffer_driver : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    (3'(wb_rd_data[0] !== 128'd0) + 3'(wb_rd_data[1] !== 128'd0)
     + 3'(wb_rd_data[2] !== 128'd0) + 3'(wb_rd_data[3] !== 128'd0)) <= 3'd1
  );

  a_one_line_cache_driver : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    (3'(lc_rd_data[0] !== 128'd0) + 3'(lc_rd_data[1] !== 128'd0)
     + 3'(lc_rd_data[2] !== 128'd0) + 3'(lc_rd_data[3] !== 128'd0)) <= 3'd1
  );

  // Scheduler
  logic         core_vblank_start;
  logic         core_copy_load;
  logic [511:0] hold_window;
  logic [23:0]  hold_background;
  logic [9:0]   hold_frame_lines;
  logic [7:0]   hold_vblank_lines;
  logic [4:0]   hold_dram_base;
  logic         hold_genlock_en;
  logic [9:0]   raster_frame_lines;
  logic [11:0]  raster_total_lines;
  logic [15:0]  window_enable;
  logic         line_toggle;
  logic [11:0]  line_number;
  logic [9:0]   line_frame_lines;
  logic [11:0]  line_total_lines;

  logic         read_entry_free;
  logic         read_issue_ready;
  logic         read_issue;
  logic [1:0]   read_column;
  logic [1:0]   read_slot;
  logic [2:0]   read_burst;
  logic [31:0]  read_address;
  logic         beat_valid;
  logic [1:0]   beat_column;
  logic [8:0]   beat_address;
  logic         return_valid;
  logic [1:0]   return_column;
  logic [1:0]   return_slot;

  logic         write_issue_ready;
  logic         write_issue;
  logic [3:0]   write_input;
  logic [31:0]  write_address;
  logic         write_short;
  logic [3:0]   wfifo_count;
  logic         wdata_valid;
  logic         wdata_last;
  logic [15:0]  write_idle;
  logic [15:0]  write_full;
  logic         b_valid;
  logic [3:0]   b_input;
  logic         b_last;

  logic [11:0]  message_line;
  logic         restart;
  logic [1:0]   comp_column;
  logic [1:0]   comp_slot;
  logic [11:0]  comp_line;
  logic         comp_slot_ready;
  logic         comp_slot_blank;
  logic         comp_take;
  logic         comp_late;
  logic         comp_release;
  logic         comp_read_valid;
  logic [1:0]   comp_read_column;
  logic [8:0]   comp_read_address;

  logic [15:0]  input_valid;
  logic [15:0]  input_errors;
  logic         axi_error;
  logic [15:0]  core_underrun_gray;

  mvc_sched u_sched (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .read_rst_n        (core_read_rst_n),
    .flush_n           (flush_n),
    .scan_en           (scan_en),
    .line_toggle       (line_toggle),
    .line_number       (line_number),
    .line_frame_lines  (line_frame_lines),
    .line_total_lines  (line_total_lines),
    .core_vblank_start (core_vblank_start),
    .core_copy_load    (core_copy_load),
    .hold_frame_lines  (hold_frame_lines),
    .hold_dram_base    (hold_dram_base),
    .frame_lines       (frame_lines),
    .raster_frame_lines (raster_frame_lines),
    .raster_total_lines (raster_total_lines),
    .window_enable     (window_enable),
    .wb_wr_slot        (wb_wr_slot),
    .wb_wr_input       (wb_wr_input),
    .wb_rd_en          (wb_rd_en),
    .wb_rd_addr        (wb_rd_addr),
    .wb_queue_high     (wb_queue_high),
    .wb_burst_done     (wb_burst_done),
    .wb_frame_first    (wb_frame_first),
    .vin_error         (vin_error),
    .lc_wr_en          (lc_wr_en),
    .lc_rd_en          (lc_rd_en),
    .lc_addr           (lc_addr),
    .read_entry_free   (read_entry_free),
    .read_issue_ready  (read_issue_ready),
    .read_issue        (read_issue),
    .read_column       (read_column),
    .read_slot         (read_slot),
    .read_burst        (read_burst),
    .read_address      (read_address),
    .beat_valid        (beat_valid),
    .beat_column       (beat_column),
    .beat_address      (beat_address),
    .return_valid      (return_valid),
    .return_column     (return_column),
    .return_slot       (return_slot),
    .write_issue_ready (write_issue_ready),
    .write_issue       (write_issue),
    .write_input       (write_input),
    .write_address     (write_address),
    .write_short       (write_short),
    .wfifo_count       (wfifo_count),
    .wdata_valid       (wdata_valid),
    .wdata_last        (wdata_last),
    .write_idle        (write_idle),
    .write_full        (write_full),
    .b_valid           (b_valid),
    .b_input           (b_input),
    .b_last            (b_last),
    .message_line      (message_line),
    .restart           (restart),
    .comp_column       (comp_column),
    .comp_slot         (comp_slot),
    .comp_line         (comp_line),
    .comp_slot_ready   (comp_slot_ready),
    .comp_slot_blank   (comp_slot_blank),
    .comp_take         (comp_take),
    .comp_late         (comp_late),
    .comp_release      (comp_release),
    .comp_read_valid   (comp_read_valid),
    .comp_read_column  (comp_read_column),
    .comp_read_address (comp_read_address),
    .input_valid       (input_valid),
    .input_errors      (input_errors)
  );

  // AXI4 master
  mvc_axi #(
    .OUTSTANDING_READS (OUTSTANDING_READS)
  ) u_axi (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .read_entry_free   (read_entry_free),
    .read_issue_ready  (read_issue_ready),
    .read_issue        (read_issue),
    .read_column       (read_column),
    .read_slot         (read_slot),
    .read_burst        (read_burst),
    .read_address      (read_address),
    .comp_read_valid   (comp_read_valid),
    .comp_read_column  (comp_read_column),
    .beat_valid        (beat_valid),
    .beat_column       (beat_column),
    .beat_address      (beat_address),
    .lc_wr_data        (lc_wr_data),
    .return_valid      (return_valid),
    .return_column     (return_column),
    .return_slot       (return_slot),
    .write_issue_ready (write_issue_ready),
    .write_issue       (write_issue),
    .write_input       (write_input),
    .write_address     (write_address),
    .write_short       (write_short),
    .wfifo_count       (wfifo_count),
    .wdata_valid       (wdata_valid),
    .wdata_last        (wdata_last),
    .wdata             (wb_merged),
    .write_idle        (write_idle),
    .write_full        (write_full),
    .b_valid           (b_valid),
    .b_input           (b_input),
    .b_last            (b_last),
    .axi_error         (axi_error)
  );

  // Compositor
  logic         fifo_wr_en;
  logic [127:0] fifo_wr_data;
  logic         fifo_wr_line_start;
  logic [3:0]   fifo_wr_line_tag;
  logic [3:0]   fifo_wr_free;

  mvc_comp u_comp (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .read_rst_n      (core_read_rst_n),
    .scan_en         (scan_en),
    .core_copy_load  (core_copy_load),
    .hold_window     (hold_window),
    .hold_background (hold_background),
    .window_enable   (window_enable),
    .frame_lines     (raster_frame_lines),
    .total_lines     (raster_total_lines),
    .message_line    (message_line),
    .restart         (restart),
    .slot_column     (comp_column),
    .slot_index      (comp_slot),
    .slot_line       (comp_line),
    .slot_ready      (comp_slot_ready),
    .slot_blank      (comp_slot_blank),
    .take            (comp_take),
    .late            (comp_late),
    .release_slot    (comp_release),
    .read_valid      (comp_read_valid),
    .read_column     (comp_read_column),
    .read_address    (comp_read_address),
    .lc_data         (lc_merged),
    .wr_en           (fifo_wr_en),
    .wr_data         (fifo_wr_data),
    .wr_line_start   (fifo_wr_line_start),
    .wr_line_tag     (fifo_wr_line_tag),
    .wr_free         (fifo_wr_free),
    .underrun_gray   (core_underrun_gray)
  );

  // Output FIFO
  logic         fifo_line_begin;
  logic [3:0]   fifo_line_tag;
  logic         fifo_beat;
  logic [127:0] fifo_data;
  logic         fifo_data_valid;
  logic [15:0]  video_underrun_gray;

  mvc_ofifo u_ofifo (
    .clk_core         (clk_core),
    .wr_rst_n         (core_read_rst_n),
    .wr_en            (fifo_wr_en),
    .wr_data          (fifo_wr_data),
    .wr_line_start    (fifo_wr_line_start),
    .wr_line_tag      (fifo_wr_line_tag),
    .wr_free          (fifo_wr_free),
    .clk_video        (clk_video),
    .rd_rst_n         (fifo_rd_rst_n),
    .rd_line_begin    (fifo_line_begin),
    .rd_line_tag      (fifo_line_tag),
    .rd_beat          (fifo_beat),
    .rd_data          (fifo_data),
    .rd_data_valid    (fifo_data_valid),
    .rd_underrun_gray (video_underrun_gray),
    .scan_en          (scan_en)
  );

  // Raster timing and output stream
  logic         video_copy_load;
  logic         video_vblank_start;
  logic         locked;

  mvc_timing u_timing (
    .clk_video         (clk_video),
    .rst_n             (video_rst_n),
    .ref_line          (ref_line),
    .hold_frame_lines  (hold_frame_lines),
    .hold_vblank_lines (hold_vblank_lines),
    .hold_genlock_en   (hold_genlock_en),
    .hold_background   (hold_background),
    .copy_load         (video_copy_load),
    .vblank_start      (video_vblank_start),
    .line_toggle       (line_toggle),
    .line_number       (line_number),
    .line_frame_lines  (line_frame_lines),
    .line_total_lines  (line_total_lines),
    .fifo_line_begin   (fifo_line_begin),
    .fifo_line_tag     (fifo_line_tag),
    .fifo_beat         (fifo_beat),
    .fifo_data         (fifo_data),
    .fifo_data_valid   (fifo_data_valid),
    .locked            (locked),
    .vout_tdata        (vout_tdata),
    .vout_tvalid       (vout_tvalid),
    .vout_tlast        (vout_tlast),
    .vout_tuser        (vout_tuser),
    .scan_en           (scan_en)
  );

  // APB registers
  mvc_regs u_regs (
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
    .core_input_valid    (input_valid),
    .core_input_errors   (input_errors),
    .core_axi_error      (axi_error),
    .core_underrun_gray  (core_underrun_gray),
    .video_locked        (locked),
    .video_underrun_gray (video_underrun_gray),
    .scan_en             (scan_en)
  );

endmodule
