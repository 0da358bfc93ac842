// Copy of the holding registers into one clock domain by four-phase handshake.
// At its start of vertical blanking the domain raises a request if it sees a
// pending copy, and after a reset it raises one at once. The APB side grants
// and holds register writes, the domain loads its copy in the cycle it sees
// the grant and trades its request for an acknowledge, and the APB side then
// clears the pending copy and drops the grant.
module mvc_copy_port (
  input  logic clk_apb,
  input  logic apb_rst_n,
  input  logic domain_rst_apb_n,
  input  logic update,
  output logic pending,
  output logic grant,
  output logic grant_next,
  input  logic clk_domain,
  input  logic domain_rst_n,
  input  logic vblank_start,
  output logic copy_load
);

  logic request;
  logic acknowledge;
  logic renew;
  logic pending_seen;
  logic grant_seen;
  logic copy_wanted;
  logic request_seen;
  logic acknowledge_seen;
  logic request_lost;
  logic request_rst_n;

  // APB side
  // The domain's reset, carried into this domain, clears the request at
  // once, so that no request from before the reset is granted after it
  assign request_rst_n = apb_rst_n & domain_rst_apb_n;

  mvc_sync u_request_sync (
    .clk   (clk_apb),
    .rst_n (request_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  mvc_sync u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The request falls in the same domain cycle as the acknowledge rises, and
  // the two synchronizers may show that one APB cycle apart. Only a request
  // that stays low for two cycles without an acknowledge means a domain reset.
  always_comb begin
    grant_next = grant;
    if (!grant) begin
      grant_next = request_seen & ~acknowledge_seen;
    end else if (acknowledge_seen) begin
      grant_next = 1'b0;
    end else if (!request_seen && request_lost) begin
      grant_next = 1'b0;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      grant <= 1'b0;
      request_lost <= 1'b0;
    end else begin
      grant <= grant_next;
      request_lost <= grant & ~request_seen & ~acknowledge_seen;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
    end else if (update) begin
      pending <= 1'b1;
    end else if (grant && acknowledge_seen) begin
      pending <= 1'b0;
    end
  end

  // Domain side
  mvc_sync u_pending_sync (
    .clk   (clk_domain),
    .rst_n (domain_rst_n),
    .d     (pending),
    .q     (pending_seen)
  );

  // A grant may outlast a domain reset by a few APB cycles. The synchronizer
  // resets to 1 and a new request waits until it shows no grant, so a copy
  // is never loaded under a grant that is about to fall.
  mvc_sync #(.RESET_VALUE(1'b1)) u_grant_sync (
    .clk   (clk_domain),
    .rst_n (domain_rst_n),
    .d     (grant),
    .q     (grant_seen)
  );

  // The load is not registered: after an APB reset the grant is gone from
  // the synchronizer before the holding registers change.
  assign copy_wanted = pending_seen | renew;
  assign copy_load = request & grant_seen & copy_wanted;

  always_ff @(posedge clk_domain or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      request <= 1'b0;
      renew <= 1'b1;
    end else if (copy_load) begin
      request <= 1'b0;
      renew <= 1'b0;
    end else if (request) begin
      request <= copy_wanted;
    end else begin
      request <= ~acknowledge & ~grant_seen & (vblank_start | renew) & copy_wanted;
    end
  end

  always_ff @(posedge clk_domain or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy_load) begin
      acknowledge <= 1'b1;
    end else if (!grant_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
