// AXI4 slave memory with random latency, reordering and backpressure
module mvc_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [4:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [4:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import mvc_model::*;

  localparam int W_BUFFER_BEATS = 32;

  typedef struct {
    int id;
    logic [31:0] addr;
    int len;
  } write_burst_t;

  typedef struct {
    int id;
    longint due;
  } response_t;

  typedef struct {
    int id;
    logic [31:0] addr;
    int len;
    int beat;
    longint due;
    int hold;
  } read_burst_t;

  logic [127:0] memory [logic [27:0]];

  write_burst_t write_queue [$];
  logic [127:0] w_data [$];
  logic [15:0] w_strobe [$];
  bit w_last [$];
  logic [127:0] burst_data [$];
  response_t responses [$];
  int open_responses [32];
  read_burst_t reads [$];
  bit read_open [32];
  int last_read;
  longint cycle;
  int reset_edges;

  // Master outputs one cycle back, for the handshake rules
  logic aw_wait;
  logic [52:0] aw_held;
  logic w_wait;
  logic [144:0] w_held;
  logic ar_wait;
  logic [52:0] ar_held;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit is_held(read_burst_t rb);
    return rb.hold >= 0 && !holds[rb.hold].released;
  endfunction

  function automatic int hold_match(logic [31:0] addr);
    foreach (holds[i])
      if (!holds[i].taken && int'(addr[26:23]) == holds[i].input_index && int'(addr[20:11]) == holds[i].line
          && int'(addr[10:4]) == 16 * holds[i].burst) return i;
    return -1;
  endfunction

  function automatic void clear_all();
    write_queue.delete();
    w_data.delete();
    w_strobe.delete();
    w_last.delete();
    burst_data.delete();
    responses.delete();
    reads.delete();
    foreach (open_responses[i]) open_responses[i] = 0;
    foreach (read_open[i]) read_open[i] = 0;
    last_read = -1;
    reads_outstanding = 0;
  endfunction

  function automatic logic [127:0] read_word(logic [31:0] addr);
    if (memory.exists(addr[31:4])) return memory[addr[31:4]];
    return {4{32'hDEADBEEF}};
  endfunction

  // Rules of the master's channels
  function automatic void check_master();
    logic [52:0] aw_now = {awid, awaddr, awlen, awsize, awburst, 3'b0};
    logic [144:0] w_now = {wdata, wstrb, wlast};
    logic [52:0] ar_now = {arid, araddr, arlen, arsize, arburst, 3'b0};
    if (aw_wait && (!awvalid || aw_now !== aw_held)) fail("AW: awvalid or payload changed before awready");
    if (w_wait && (!wvalid || w_now !== w_held)) fail("W: wvalid or payload changed before wready");
    if (ar_wait && (!arvalid || ar_now !== ar_held)) fail("AR: arvalid or payload changed before arready");
    aw_wait = awvalid && !awready;
    aw_held = aw_now;
    w_wait = wvalid && !wready;
    w_held = w_now;
    ar_wait = arvalid && !arready;
    ar_held = ar_now;
  endfunction

  function automatic void check_burst(string channel, logic [31:0] addr, logic [7:0] len, logic [2:0] size,
                                      logic [1:0] burst);
    if (size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s: size %0d burst type %0d at 0x%08h", channel, size, burst, addr));
    if (len != 8'd15 && len != 8'd7)
      fail($sformatf("%s: length %0d at 0x%08h", channel, len, addr));
    if (addr[3:0] != 0)
      fail($sformatf("%s: unaligned address 0x%08h", channel, addr));
    if ({20'b0, addr[11:0]} + 32'(len + 1) * 16 > 4096)
      fail($sformatf("%s: burst at 0x%08h crosses 4 KB", channel, addr));
  endfunction

  // Match buffered W beats to the oldest open AW
  function automatic void take_write_beats();
    while (write_queue.size() > 0 && w_data.size() > 0) begin
      write_burst_t wb = write_queue[0];
      int beat = burst_data.size();
      logic [127:0] merged = read_word(wb.addr + 32'(beat * 16));
      logic [15:0] strobe = w_strobe.pop_front();
      logic [127:0] data = w_data.pop_front();
      bit last = w_last.pop_front();
      if (last != (beat == wb.len))
        fail($sformatf("W: wlast %0d on beat %0d of a %0d-beat burst at 0x%08h", last, beat, wb.len + 1, wb.addr));
      if (strobe != 16'hFFFF)
        fail($sformatf("W: wstrb 0x%04h at 0x%08h", strobe, wb.addr));
      for (int i = 0; i < 16; i++)
        if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
      memory[(wb.addr + 32'(beat * 16)) >> 4] = merged;
      burst_data.push_back(data);
      if (beat == wb.len) begin
        response_t r;
        write_data(wb.id, wb.addr, burst_data);
        burst_data.delete();
        void'(write_queue.pop_front());
        r.id = wb.id;
        r.due = cycle + longint'($urandom_range(response_delay_max, response_delay_min));
        responses.push_back(r);
      end
    end
  endfunction

  // Next write response: the oldest of its ID, any ID that is due
  function automatic int pick_response();
    logic [31:0] seen = '0;
    int count = 0;
    int chosen = -1;
    foreach (responses[i]) begin
      if (!seen[responses[i].id] && responses[i].due <= cycle) begin
        count++;
        if ($urandom_range(count - 1) == 0) chosen = i;
      end
      seen[responses[i].id] = 1;
    end
    return chosen;
  endfunction

  // Next read beat: stay on the current burst or switch to another due one
  function automatic int pick_read();
    int count = 0;
    int chosen = -1;
    if (!chance(interleave_percent))
      foreach (reads[i])
        if (reads[i].id == last_read && reads[i].due <= cycle && !is_held(reads[i])) return i;
    foreach (reads[i])
      if (reads[i].due <= cycle && !is_held(reads[i])) begin
        count++;
        if ($urandom_range(count - 1) == 0) chosen = i;
      end
    return chosen;
  endfunction

  int r_index;
  int b_index;
  int issue_wait;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = 0;
    bresp = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    cycle = 0;
    issue_wait = 0;
    reset_edges = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    clear_all();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_edges == 0) note("AXI4 slave reset with the core");
      if (reset_edges >= 2 && (awvalid || wvalid || arvalid || bready || rready))
        fail("AXI4: master valid or ready high during core reset");
      reset_edges++;
      clear_all();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
    end else begin
      reset_edges = 0;
      check_master();
      if (measure_on) begin
        measure_cycles++;
        if (rvalid && rready) read_beats++;
        if (wvalid && wready) write_beats++;
      end

      // AW
      if (awvalid && awready) begin
        write_burst_t wb;
        check_burst("AW", awaddr, awlen, awsize, awburst);
        write_address(int'(awid), awaddr, int'(awlen), open_responses[awid]);
        wb.id = int'(awid);
        wb.addr = awaddr;
        wb.len = int'(awlen);
        write_queue.push_back(wb);
        open_responses[awid]++;
      end

      // W, buffered when it runs ahead of AW
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strobe.push_back(wstrb);
        w_last.push_back(wlast);
      end
      take_write_beats();

      // B
      if (bvalid && bready) begin
        write_response(int'(bid));
        open_responses[bid]--;
        responses.delete(b_index);
      end
      if (!bvalid || bready) begin
        b_index = pick_response();
        if (b_index >= 0 && chance(ready_percent)) begin
          bvalid <= 1;
          bid <= 5'(responses[b_index].id);
          bresp <= 0;
          if (bad_bresp_once) begin
            bresp <= 2'b10;
            bad_bresp_once = 0;
            note("B: one response returned with SLVERR");
          end
        end else begin
          bvalid <= 0;
        end
      end

      // AR
      if (arvalid && arready) begin
        read_burst_t rb;
        check_burst("AR", araddr, arlen, arsize, arburst);
        read_address(int'(arid), araddr, int'(arlen));
        if (read_open[arid]) fail($sformatf("AR: arid %0d reused while outstanding", arid));
        read_open[arid] = 1;
        read_ids_used[arid] = 1;
        rb.id = int'(arid);
        rb.addr = araddr;
        rb.len = int'(arlen);
        rb.beat = 0;
        rb.due = cycle + longint'($urandom_range(read_latency_max, read_latency_min));
        rb.hold = hold_match(araddr);
        if (rb.hold >= 0) begin
          holds[rb.hold].taken = 1;
          note($sformatf("read of input %0d line %0d burst %0d held back (arid %0d)", holds[rb.hold].input_index,
                         holds[rb.hold].line, holds[rb.hold].burst, arid));
        end
        reads.push_back(rb);
        if (ar_stall_input >= 0 && int'(araddr[26:23]) == ar_stall_input && int'(araddr[20:11]) == ar_stall_line
            && int'(araddr[10:8]) == ar_stall_burst) begin
          ar_stalled = 1;
          ar_stall_input = -1;
          note($sformatf("AR stalled after input %0d line %0d burst %0d", araddr[26:23], ar_stall_line,
                         ar_stall_burst));
        end
      end

      // R
      if (rvalid && rready) begin
        reads[r_index].beat++;
        last_read = reads[r_index].id;
        if (reads[r_index].beat > reads[r_index].len) begin
          read_open[reads[r_index].id] = 0;
          reads.delete(r_index);
        end
      end
      if (!rvalid || rready) begin
        r_index = chance(rvalid_gap_percent) ? -1 : pick_read();
        if (r_index >= 0) begin
          read_burst_t rb;
          rb = reads[r_index];
          rvalid <= 1;
          rid <= 5'(rb.id);
          rdata <= read_word(rb.addr + 32'(rb.beat * 16));
          rlast <= rb.beat == rb.len;
          rresp <= 0;
          if (bad_rresp_once) begin
            rresp <= 2'b10;
            bad_rresp_once = 0;
            note("R: one beat returned with SLVERR");
          end
        end else begin
          rvalid <= 0;
        end
      end
      reads_outstanding = reads.size();
      if (reads_outstanding > reads_outstanding_peak) reads_outstanding_peak = reads_outstanding;

      // One tracker entry free, reads still wanted, and no AR
      if (measure_on && reads_outstanding == OUTSTANDING_READS - 1 && !arvalid && read_demand()) issue_wait++;
      else issue_wait = 0;
      if (issue_wait > longest_issue_wait) longest_issue_wait = issue_wait;

      // Backpressure
      awready <= chance(ready_percent);
      wready <= w_data.size() < W_BUFFER_BEATS && chance(w_ready_percent);
      arready <= !ar_stalled && chance(ready_percent);
    end
  end

endmodule
