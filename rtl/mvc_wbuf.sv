// Write buffer, 512 x 128 words in two SRAMs, one port scheduled by the top.
// A write slot stores the queue head of the packer that the top names, in the
// cycle after the slot reaches the port. A read returns three cycles after its
// request, and the output register holds zero in every other cycle.
module mvc_wbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_slot,
  input  logic [1:0]   wr_input,
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic [511:0] head_words,
  input  logic [27:0]  head_indexes,
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_has_data,
  output logic [3:0]   head_taken,
  output logic [3:0]   burst_read,
  output logic [2:0]   read_burst
);

  // Partition input registers
  logic       slot;
  logic [1:0] slot_input;
  logic       read;
  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      slot_input <= '0;
      read <= 1'b0;
      read_addr <= '0;
    end else begin
      slot <= wr_slot;
      slot_input <= wr_input;
      read <= rd_en;
      read_addr <= rd_addr;
    end
  end

  // Write slot; a read in the same cycle keeps the port
  wire write_taken = slot && !read && head_valid[slot_input];
  wire write_data = write_taken && head_has_data[slot_input];

  assign head_taken = write_taken ? 4'd1 << slot_input : 4'd0;

  // SRAM pins
  wire         sram_enable = read || write_data;
  wire [8:0]   sram_addr = read ? read_addr : {slot_input, head_indexes[7*slot_input +: 7]};
  wire [127:0] sram_wdata = head_words[128*slot_input +: 128];
  logic [127:0] sram_rdata;

  mvc_sram u_sram_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_data),
    .addr   (sram_addr),
    .wdata  (sram_wdata[63:0]),
    .rdata  (sram_rdata[63:0])
  );

  mvc_sram u_sram_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_data),
    .addr   (sram_addr),
    .wdata  (sram_wdata[127:64]),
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

  // Burst slot freed by reading its last word (word 7 of burst 7)
  wire last_word = read_addr[3:0] == (read_addr[6:4] == 3'd7 ? 4'd7 : 4'd15);

  assign burst_read = read && last_word ? 4'd1 << read_addr[8:7] : 4'd0;
  assign read_burst = read_addr[6:4];

  no_port_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot && read))
    else $error("write slot and read in one cycle");

endmodule
