// Partition: one mosaic column, hardened once and placed four times
module mvc_column (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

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

  input  logic [9:0]   cfg_frame_lines,

  input  logic         wb_wr_slot,
  input  logic [1:0]   wb_wr_input,
  input  logic         wb_rd_en,
  input  logic [8:0]   wb_rd_addr,
  output logic [127:0] wb_rd_data,
  output logic [3:0]   wb_queue_high,
  output logic [3:0]   wb_burst_done,
  output logic [3:0]   wb_frame_first,
  output logic [3:0]   vin_error,

  input  logic         lc_wr_en,
  input  logic         lc_rd_en,
  input  logic [8:0]   lc_addr,
  input  logic [127:0] lc_wr_data,
  output logic [127:0] lc_rd_data
);

  // Chains are stitched in layout
  assign scan_out = 1'b0;

  // Frame height, sampled by each packer at tuser
  logic [9:0] frame_lines;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      frame_lines <= '0;
    else
      frame_lines <= cfg_frame_lines;
  end

  // Packers
  logic [511:0] head_words;
  logic [27:0]  head_indexes;
  logic [3:0]   head_valid;
  logic [3:0]   head_has_data;
  logic [3:0]   head_taken;
  logic [3:0]   burst_read;
  logic [2:0]   read_burst;

  mvc_packer u_packer0 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .tdata         (vin0_tdata),
    .tvalid        (vin0_tvalid),
    .tready        (vin0_tready),
    .tlast         (vin0_tlast),
    .tuser         (vin0_tuser),
    .frame_lines   (frame_lines),
    .head_word     (head_words[127:0]),
    .head_index    (head_indexes[6:0]),
    .head_valid    (head_valid[0]),
    .head_has_data (head_has_data[0]),
    .head_taken    (head_taken[0]),
    .burst_read    (burst_read[0]),
    .read_burst    (read_burst),
    .queue_high    (wb_queue_high[0]),
    .burst_done    (wb_burst_done[0]),
    .frame_first   (wb_frame_first[0]),
    .error         (vin_error[0])
  );

  mvc_packer u_packer1 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .tdata         (vin1_tdata),
    .tvalid        (vin1_tvalid),
    .tready        (vin1_tready),
    .tlast         (vin1_tlast),
    .tuser         (vin1_tuser),
    .frame_lines   (frame_lines),
    .head_word     (head_words[255:128]),
    .head_index    (head_indexes[13:7]),
    .head_valid    (head_valid[1]),
    .head_has_data (head_has_data[1]),
    .head_taken    (head_taken[1]),
    .burst_read    (burst_read[1]),
    .read_burst    (read_burst),
    .queue_high    (wb_queue_high[1]),
    .burst_done    (wb_burst_done[1]),
    .frame_first   (wb_frame_first[1]),
    .error         (vin_error[1])
  );

  mvc_packer u_packer2 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .tdata         (vin2_tdata),
    .tvalid        (vin2_tvalid),
    .tready        (vin2_tready),
    .tlast         (vin2_tlast),
    .tuser         (vin2_tuser),
    .frame_lines   (frame_lines),
    .head_word     (head_words[383:256]),
    .head_index    (head_indexes[20:14]),
    .head_valid    (head_valid[2]),
    .head_has_data (head_has_data[2]),
    .head_taken    (head_taken[2]),
    .burst_read    (burst_read[2]),
    .read_burst    (read_burst),
    .queue_high    (wb_queue_high[2]),
    .burst_done    (wb_burst_done[2]),
    .frame_first   (wb_frame_first[2]),
    .error         (vin_error[2])
  );

  mvc_packer u_packer3 (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .tdata         (vin3_tdata),
    .tvalid        (vin3_tvalid),
    .tready        (vin3_tready),
    .tlast         (vin3_tlast),
    .tuser         (vin3_tuser),
    .frame_lines   (frame_lines),
    .head_word     (head_words[511:384]),
    .head_index    (head_indexes[27:21]),
    .head_valid    (head_valid[3]),
    .head_has_data (head_has_data[3]),
    .head_taken    (head_taken[3]),
    .burst_read    (burst_read[3]),
    .read_burst    (read_burst),
    .queue_high    (wb_queue_high[3]),
    .burst_done    (wb_burst_done[3]),
    .frame_first   (wb_frame_first[3]),
    .error         (vin_error[3])
  );

  // Write buffer
  mvc_wbuf u_wbuf (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .wr_slot       (wb_wr_slot),
    .wr_input      (wb_wr_input),
    .rd_en         (wb_rd_en),
    .rd_addr       (wb_rd_addr),
    .rd_data       (wb_rd_data),
    .head_words    (head_words),
    .head_indexes  (head_indexes),
    .head_valid    (head_valid),
    .head_has_data (head_has_data),
    .head_taken    (head_taken),
    .burst_read    (burst_read),
    .read_burst    (read_burst)
  );

  // Line cache
  mvc_lcache u_lcache (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .wr_en   (lc_wr_en),
    .rd_en   (lc_rd_en),
    .addr    (lc_addr),
    .wr_data (lc_wr_data),
    .rd_data (lc_rd_data)
  );

endmodule
