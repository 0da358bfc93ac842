// AXI4 master of the top: pin slices, read tracker, W FIFO and B counters.
// Reads are issued by the scheduler into the AR slice with the lowest free
// tracker entry as their ID. R beats wait in a two-entry slice and go to the
// line caches in the cycle that the compositor leaves their column alone.
// Write bursts take their data from the W FIFO, which the scheduler fills by
// credit from the write buffers.
module mvc_axi #(
  parameter int OUTSTANDING_READS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  output logic         read_entry_free,
  output logic         read_issue_ready,
  input  logic         read_issue,
  input  logic [1:0]   read_column,
  input  logic [1:0]   read_slot,
  input  logic [2:0]   read_burst,
  input  logic [31:0]  read_address,

  input  logic         comp_read_valid,
  input  logic [1:0]   comp_read_column,
  output logic         beat_valid,
  output logic [1:0]   beat_column,
  output logic [8:0]   beat_address,
  output logic [127:0] lc_wr_data,
  output logic         return_valid,
  output logic [1:0]   return_column,
  output logic [1:0]   return_slot,

  output logic         write_issue_ready,
  input  logic         write_issue,
  input  logic [3:0]   write_input,
  input  logic [31:0]  write_address,
  input  logic         write_short,
  output logic [3:0]   wfifo_count,
  input  logic         wdata_valid,
  input  logic         wdata_last,
  input  logic [127:0] wdata,
  output logic [15:0]  write_idle,
  output logic [15:0]  write_full,
  output logic         b_valid,
  output logic [3:0]   b_input,
  output logic         b_last,

  output logic         axi_error
);

  localparam int ENTRIES = OUTSTANDING_READS;

  // Fixed burst attributes
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_wstrb   = {16{1'b1}};

  // Read tracker
  logic [ENTRIES-1:0] entry_busy;
  logic [1:0]         entry_column [ENTRIES];
  logic [1:0]         entry_slot   [ENTRIES];
  logic [2:0]         entry_burst  [ENTRIES];
  logic [3:0]         entry_beat   [ENTRIES];

  logic               free_found;
  logic [4:0]         free_entry;

  always_comb begin
    free_found = 1'b0;
    free_entry = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_found = 1'b1;
        free_entry = 5'(e);
      end
    end
  end

  assign read_entry_free = free_found;

  // AR slice: output register with one skid entry
  logic        ar_skid_valid;
  logic [4:0]  ar_skid_id;
  logic [31:0] ar_skid_address;
  logic        ar_skid_short;
  logic        ar_out_free;
  logic        ar_out_load;
  logic        ar_skid_load;
  logic        ar_out_clk;
  logic        ar_skid_clk;

  assign read_issue_ready = !ar_skid_valid;
  assign ar_out_free      = !m_axi_arvalid || m_axi_arready;
  assign ar_out_load      = ar_out_free && (ar_skid_valid || read_issue);
  assign ar_skid_load     = read_issue && !ar_out_free;

  mvc_clock_gate u_ar_out_gate (
    .clk         (clk),
    .enable      (ar_out_load),
    .test_enable (scan_en),
    .gated_clk   (ar_out_clk)
  );

  mvc_clock_gate u_ar_skid_gate (
    .clk         (clk),
    .enable      (ar_skid_load),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clk)
  );

  always_ff @(posedge ar_skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_skid_id      <= 5'd0;
      ar_skid_address <= 32'd0;
      ar_skid_short   <= 1'b0;
    end else begin
      ar_skid_id      <= free_entry;
      ar_skid_address <= read_address;
      ar_skid_short   <= (read_burst == 3'd7);
    end
  end

  always_ff @(posedge ar_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arid   <= 5'd0;
      m_axi_araddr <= 32'd0;
      m_axi_arlen  <= 8'd0;
    end else if (ar_skid_valid) begin
      m_axi_arid   <= ar_skid_id;
      m_axi_araddr <= ar_skid_address;
      m_axi_arlen  <= ar_skid_short ? 8'd7 : 8'd15;
    end else begin
      m_axi_arid   <= free_entry;
      m_axi_araddr <= read_address;
      m_axi_arlen  <= (read_burst == 3'd7) ? 8'd7 : 8'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      m_axi_arvalid <= ar_skid_valid || read_issue || (m_axi_arvalid && !m_axi_arready);
      ar_skid_valid <= ar_skid_valid ? !ar_out_free : ar_skid_load;
    end
  end

  // R slice: two entries loaded straight from the pins
  logic [127:0] r_data [2];
  logic [4:0]   r_id   [2];
  logic         r_last [2];
  logic [1:0]   r_resp [2];
  logic [1:0]   r_count;
  logic         r_write_pointer;
  logic         r_read_pointer;
  logic         r_push;
  logic         r_pop;
  logic [1:0]   r_count_next;

  assign r_push = m_axi_rvalid && m_axi_rready;

  for (genvar i = 0; i < 2; i++) begin : g_r_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [4:0]   id;
    logic         last;
    logic [1:0]   resp;

    mvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_push && (r_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 128'd0;
        id   <= 5'd0;
        last <= 1'b0;
        resp <= 2'd0;
      end else begin
        data <= m_axi_rdata;
        id   <= m_axi_rid;
        last <= m_axi_rlast;
        resp <= m_axi_rresp;
      end
    end

    assign r_data[i] = data;
    assign r_id[i]   = id;
    assign r_last[i] = last;
    assign r_resp[i] = resp;
  end

  // Head of the slice and its tracker entry
  logic         head_valid;
  logic [4:0]   head_id;
  logic         head_last;
  logic [1:0]   head_resp;
  logic         head_known;
  logic [1:0]   head_column;
  logic [1:0]   head_slot;
  logic [2:0]   head_burst;
  logic [3:0]   head_beat;

  assign head_valid = (r_count != 2'd0);
  assign head_id    = r_id[r_read_pointer];
  assign head_last  = r_last[r_read_pointer];
  assign head_resp  = r_resp[r_read_pointer];

  always_comb begin
    head_known  = 1'b0;
    head_column = 2'd0;
    head_slot   = 2'd0;
    head_burst  = 3'd0;
    head_beat   = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_id == 5'(e)) begin
        head_known  = entry_busy[e];
        head_column = entry_column[e];
        head_slot   = entry_slot[e];
        head_burst  = entry_burst[e];
        head_beat   = entry_beat[e];
      end
    end
  end

  // RB: the compositor wins its column's port, and the beat waits
  assign r_pop        = head_valid && !(comp_read_valid && (comp_read_column == head_column));
  assign beat_valid   = r_pop && head_known;
  assign beat_column  = head_column;
  assign beat_address = {head_slot, head_burst, head_beat};

  assign r_count_next = r_count + 2'(r_push) - 2'(r_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count         <= 2'd0;
      r_write_pointer <= 1'b0;
      r_read_pointer  <= 1'b0;
      m_axi_rready    <= 1'b0;
    end else begin
      r_count         <= r_count_next;
      r_write_pointer <= r_write_pointer ^ r_push;
      r_read_pointer  <= r_read_pointer ^ r_pop;
      m_axi_rready    <= (r_count_next != 2'd2);
    end
  end

  // Line-cache write data, one bus to every partition
  logic lc_data_clk;

  mvc_clock_gate u_lc_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (lc_data_clk)
  );

  always_ff @(posedge lc_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_wr_data <= 128'd0;
    end else begin
      lc_wr_data <= r_data[r_read_pointer];
    end
  end

  // Return event for RC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid  <= 1'b0;
      return_column <= 2'd0;
      return_slot   <= 2'd0;
    end else begin
      return_valid  <= beat_valid && head_last;
      return_column <= head_column;
      return_slot   <= head_slot;
    end
  end

  // Tracker entries: taken at issue, counted and freed by RB. Each entry's
  // clock runs only when it is taken or counts a beat.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic take;
    logic beat;
    logic entry_clk;

    assign take = read_issue && (free_entry == 5'(e));
    assign beat = beat_valid && (head_id == 5'(e));

    mvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || beat || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_busy[e]   <= 1'b0;
        entry_column[e] <= 2'd0;
        entry_slot[e]   <= 2'd0;
        entry_burst[e]  <= 3'd0;
        entry_beat[e]   <= 4'd0;
      end else if (take) begin
        entry_busy[e]   <= 1'b1;
        entry_column[e] <= read_column;
        entry_slot[e]   <= read_slot;
        entry_burst[e]  <= read_burst;
        entry_beat[e]   <= 4'd0;
      end else begin
        entry_busy[e]   <= !head_last;
        entry_beat[e]   <= entry_beat[e] + 4'd1;
      end
    end
  end

  // AW slice: output register with one skid entry
  logic        aw_skid_valid;
  logic [3:0]  aw_skid_input;
  logic [31:0] aw_skid_address;
  logic        aw_skid_short;
  logic        aw_out_free;
  logic        aw_out_load;
  logic        aw_skid_load;
  logic        aw_out_clk;
  logic        aw_skid_clk;

  assign write_issue_ready = !aw_skid_valid;
  assign aw_out_free       = !m_axi_awvalid || m_axi_awready;
  assign aw_out_load       = aw_out_free && (aw_skid_valid || write_issue);
  assign aw_skid_load      = write_issue && !aw_out_free;

  mvc_clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      (aw_out_load),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  mvc_clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .test_enable (scan_en),
    .gated_clk   (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_skid_input   <= 4'd0;
      aw_skid_address <= 32'd0;
      aw_skid_short   <= 1'b0;
    end else begin
      aw_skid_input   <= write_input;
      aw_skid_address <= write_address;
      aw_skid_short   <= write_short;
    end
  end

  always_ff @(posedge aw_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awid   <= 5'd0;
      m_axi_awaddr <= 32'd0;
      m_axi_awlen  <= 8'd0;
    end else if (aw_skid_valid) begin
      m_axi_awid   <= {1'b0, aw_skid_input};
      m_axi_awaddr <= aw_skid_address;
      m_axi_awlen  <= aw_skid_short ? 8'd7 : 8'd15;
    end else begin
      m_axi_awid   <= {1'b0, write_input};
      m_axi_awaddr <= write_address;
      m_axi_awlen  <= write_short ? 8'd7 : 8'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      m_axi_awvalid <= aw_skid_valid || write_issue || (m_axi_awvalid && !m_axi_awready);
      aw_skid_valid <= aw_skid_valid ? !aw_out_free : aw_skid_load;
    end
  end

  // W FIFO and the W output register
  logic [127:0] w_data [8];
  logic [7:0]   w_last;
  logic [2:0]   w_write_pointer;
  logic [2:0]   w_read_pointer;
  logic         w_load;
  logic         w_out_clk;

  assign w_load = (wfifo_count != 4'd0) && (!m_axi_wvalid || m_axi_wready);

  for (genvar i = 0; i < 8; i++) begin : g_w_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    mvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (wdata_valid && (w_write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 128'd0;
        last <= 1'b0;
      end else begin
        data <= wdata;
        last <= wdata_last;
      end
    end

    assign w_data[i] = data;
    assign w_last[i] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wfifo_count     <= 4'd0;
      w_write_pointer <= 3'd0;
      w_read_pointer  <= 3'd0;
      m_axi_wvalid    <= 1'b0;
    end else begin
      wfifo_count     <= wfifo_count + 4'(wdata_valid) - 4'(w_load);
      w_write_pointer <= w_write_pointer + 3'(wdata_valid);
      w_read_pointer  <= w_read_pointer + 3'(w_load);
      m_axi_wvalid    <= w_load || (m_axi_wvalid && !m_axi_wready);
    end
  end

  mvc_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_out_clk)
  );

  always_ff @(posedge w_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wdata <= 128'd0;
      m_axi_wlast <= 1'b0;
    end else begin
      m_axi_wdata <= w_data[w_read_pointer];
      m_axi_wlast <= w_last[w_read_pointer];
    end
  end

  // B register and the write counters of each input
  logic       b_pin_valid;
  logic [4:0] b_pin_id;
  logic [1:0] b_pin_resp;
  logic       b_ready_seen;
  logic [4:0] write_count [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pin_valid  <= 1'b0;
      b_pin_id     <= 5'd0;
      b_pin_resp   <= 2'd0;
      b_ready_seen <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      b_pin_valid  <= m_axi_bvalid;
      b_pin_id     <= m_axi_bid;
      b_pin_resp   <= m_axi_bresp;
      b_ready_seen <= m_axi_bready;
      m_axi_bready <= 1'b1;
    end
  end

  assign b_valid = b_pin_valid && b_ready_seen;
  assign b_input = b_pin_id[3:0];
  assign b_last  = (write_count[b_input] == 5'd1);

  // One gate for all sixteen counters, open on any issue or response
  logic write_count_clk;

  mvc_clock_gate u_write_count_gate (
    .clk         (clk),
    .enable      (write_issue || b_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_count_clk)
  );

  for (genvar n = 0; n < 16; n++) begin : g_write_count
    logic issue;
    logic response;

    assign issue    = write_issue && (write_input == 4'(n));
    assign response = b_valid && (b_input == 4'(n));

    always_ff @(posedge write_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count[n] <= 5'd0;
      end else begin
        write_count[n] <= write_count[n] + 5'(issue) - 5'(response);
      end
    end

    assign write_idle[n] = (write_count[n] == 5'd0);
    assign write_full[n] = (write_count[n] == 5'd31);
  end

  // Sticky error bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if ((b_valid && (b_pin_resp != 2'd0)) || (r_pop && (head_resp != 2'd0))) begin
      axi_error <= 1'b1;
    end
  end

  // Protocol checks

  a_issue_takes_free_entry : assert property (
    @(posedge clk) disable iff (!rst_n)
    !read_issue || (free_found && read_issue_ready)
  );

  a_arid_not_reused : assert property (
    @(posedge clk) disable iff (!rst_n)
    !read_issue || ((entry_busy & (ENTRIES'(1) << free_entry)) == '0)
  );

  a_beat_for_busy_entry : assert property (
    @(posedge clk) disable iff (!rst_n)
    !r_pop || head_known
  );

  a_beat_count : assert property (
    @(posedge clk) disable iff (!rst_n)
    !beat_valid || (head_last == (head_beat == ((head_burst == 3'd7) ? 4'd7 : 4'd15)))
  );

  a_wfifo_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !wdata_valid || (wfifo_count != 4'd8) || w_load
  );

  a_write_count_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !write_issue || !write_full[write_input]
  );

  a_b_expected : assert property (
    @(posedge clk) disable iff (!rst_n)
    !b_valid || (!write_idle[b_input] && (b_pin_id[4] == 1'b0))
  );

endmodule
