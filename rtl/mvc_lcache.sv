// Line cache, four line slots of 128 words in two SRAMs, port scheduled by the top
module mvc_lcache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic         rd_en,
  input  logic [8:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  // Partition input registers
  logic         write;
  logic         read;
  logic [8:0]   access_addr;
  logic [127:0] write_data;
  logic         write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
      access_addr <= '0;
    end else begin
      write <= wr_en;
      read <= rd_en;
      access_addr <= addr;
    end
  end

  // Write data, taken on this partition's writes only
  mvc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (wr_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n)
      write_data <= '0;
    else
      write_data <= wr_data;
  end

  // A read in the same cycle keeps the port
  wire sram_enable = write || read;
  wire sram_write = write && !read;
  logic [127:0] sram_rdata;

  mvc_sram u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (access_addr),
    .wdata  (write_data[63:0]),
    .rdata  (sram_rdata[63:0])
  );

  mvc_sram u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (access_addr),
    .wdata  (write_data[127:64]),
    .rdata  (sram_rdata[127:64])
  );

  // Output register at the SRAM pins
  logic read_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      rd_data <= '0;
    end else begin
      read_return <= read;
      rd_data <= read_return ? sram_rdata : '0;
    end
  end

  no_port_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && read))
    else $error("line cache write and read in one cycle");

endmodule
