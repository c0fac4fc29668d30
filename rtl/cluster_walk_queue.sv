// Walk queue
module cluster_walk_queue
  import tlb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // L2 misses from the collector
  input  logic                  miss_valid,
  input  logic [VPN_W-1:0]      miss_vpn,
  input  logic [CTX_W-1:0]      miss_ctx,
  input  logic [TYPE_W-1:0]     miss_type,
  input  logic [SLICE_W-1:0]    miss_slice,
  output logic                  miss_ready,

  // page walker
  output logic                  walk_req_valid,
  input  logic                  walk_req_ready,
  output logic [WALK_TAG_W-1:0] walk_req_tag,
  output logic [VPN_W-1:0]      walk_req_vpn,
  output logic [CTX_W-1:0]      walk_req_ctx,
  input  logic                  walk_rsp_valid,
  output logic                  walk_rsp_ready,
  input  logic [WALK_TAG_W-1:0] walk_rsp_tag,
  input  logic [VPN_W-1:0]      walk_rsp_vpn,
  input  logic [CTX_W-1:0]      walk_rsp_ctx,
  input  logic [PPN_W-1:0]      walk_rsp_ppn,
  input  logic [SIZE_W-1:0]     walk_rsp_size,
  input  logic [PERM_W-1:0]     walk_rsp_perm,
  input  logic                  walk_rsp_fault,
  input  logic                  walk_idle,

  // invalidation on the broadcast in this cycle
  input  logic                  inval_taken,
  input  logic [1:0]            inval_scope,
  input  logic [CTX_W-1:0]      inval_ctx,
  input  logic [VPN_W-1:0]      inval_vpn,

  // response to the fill arbiter
  output logic                  response_slot,
  output logic                  response_matched,
  output logic [2:0]            response_kind,
  output logic [VPN_W-1:0]      response_vpn,
  output logic [CTX_W-1:0]      response_ctx,
  output logic [PPN_W-1:0]      response_ppn,
  output logic [SIZE_W-1:0]     response_size,
  output logic [PERM_W-1:0]     response_perm,

  // fault record
  output logic                  fault_push,
  output logic [VPN_W-1:0]      fault_vpn,
  output logic [CTX_W-1:0]      fault_ctx,
  output logic [TYPE_W-1:0]     fault_type,
  output logic [SLICE_W-1:0]    fault_slice,

  // counter events and status
  output logic                  walk_sent,
  output logic                  fault_counted,
  output logic                  response_dropped,
  output logic                  walk_hold
);

  logic [VPN_W-1:0]      entry_vpn [WALKS];
  logic [CTX_W-1:0]      entry_ctx [WALKS];
  logic [TYPE_W-1:0]     entry_type [WALKS];
  logic [SLICE_W-1:0]    entry_slice [WALKS];
  logic [WALKS-1:0]      valid;
  logic [WALKS-1:0]      issued;
  logic [WALKS-1:0]      stale;
  logic [WALKS-1:0]      covered;
  logic [WALKS-1:0]      entry_clk;

  logic                  incoming_valid;
  logic [VPN_W-1:0]      incoming_vpn;
  logic [CTX_W-1:0]      incoming_ctx;
  logic [TYPE_W-1:0]     incoming_type;
  logic [SLICE_W-1:0]    incoming_slice;
  logic                  incoming_clk;
  logic                  incoming_load;
  logic [WALKS-1:0]      same_page;
  logic                  duplicate;
  logic                  has_free;
  logic [WALKS-1:0]      first_free;
  logic [WALKS-1:0]      allocate;
  logic                  free_seen;

  logic [WALKS-1:0]      waiting;
  logic [WALKS-1:0]      issue_winner;
  logic                  issue;
  logic                  request_clk;
  logic [VPN_W-1:0]      issue_vpn;
  logic [CTX_W-1:0]      issue_ctx;
  logic [WALK_TAG_W-1:0] issue_tag;

  logic                  response_clk;
  logic                  response_accept;
  logic [WALK_TAG_W-1:0] response_tag;
  logic                  response_fault;
  logic                  response_stale;
  logic [WALKS-1:0]      tag_select;
  logic [WALKS-1:0]      release_entry;
  logic                  fault_found;
  logic [TYPE_W-1:0]     found_type;
  logic [SLICE_W-1:0]    found_slice;
  logic                  fault_clk;
  logic                  idle_seen;

  // Register the incoming miss
  assign miss_ready = ~incoming_valid | has_free;
  assign incoming_load = miss_valid & miss_ready;

  clock_gate u_incoming_gate (
    .clk        (core_clk),
    .enable     (incoming_load),
    .test_enable(scan_en),
    .gated_clk  (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_vpn <= miss_vpn;
    incoming_ctx <= miss_ctx;
    incoming_type <= miss_type;
    incoming_slice <= miss_slice;
  end

  // Drop a miss whose page and context already have a walk
  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      same_page[i] = valid[i] & (entry_vpn[i] == incoming_vpn) & (entry_ctx[i] == incoming_ctx);
    end
  end

  assign duplicate = |same_page;
  assign has_free = ~&valid;

  always_comb begin
    free_seen = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      first_free[i] = ~valid[i] & ~free_seen;
      free_seen = free_seen | ~valid[i];
    end
  end

  assign allocate = first_free & {WALKS{incoming_valid & ~duplicate}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= incoming_load | (incoming_valid & ~duplicate & ~has_free);
    end
  end

  // Store the walks
  for (genvar i = 0; i < WALKS; i++) begin : g_entry
    logic [VPN_W-1:0]   vpn;
    logic [CTX_W-1:0]   ctx;
    logic [TYPE_W-1:0]  access_type;
    logic [SLICE_W-1:0] slice;

    clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (allocate[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      vpn <= incoming_vpn;
      ctx <= incoming_ctx;
      access_type <= incoming_type;
      slice <= incoming_slice;
    end

    assign entry_vpn[i] = vpn;
    assign entry_ctx[i] = ctx;
    assign entry_type[i] = access_type;
    assign entry_slice[i] = slice;
  end

  // Mark walks already sent stale at an invalidation that covers them
  for (genvar i = 0; i < WALKS; i++) begin : g_cover
    cluster_inval_cover u_cover (
      .inval_scope(inval_scope),
      .inval_ctx  (inval_ctx),
      .inval_vpn  (inval_vpn),
      .ctx        (entry_ctx[i]),
      .vpn        (entry_vpn[i]),
      .covered    (covered[i])
    );
  end

  // Clear the stale mark of an entry as it is allocated, even at an invalidation. Until that edge its issued bit
  // and page are still the previous walk's.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
      stale <= '0;
    end else begin
      valid <= (valid & ~release_entry) | allocate;
      issued <= (issued & ~allocate) | (issue_winner & {WALKS{issue}});
      stale <= (stale | (issued & covered & {WALKS{inval_taken}})) & ~allocate;
    end
  end

  // Hold new walks after reset until the walker reports idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      walk_hold <= 1'b1;
    end else begin
      idle_seen <= walk_idle;
      walk_hold <= walk_hold & ~idle_seen;
    end
  end

  // Issue the next walk
  assign waiting = valid & ~issued;

  cluster_round_robin #(
    .WIDTH(WALKS)
  ) u_issue_round_robin (
    .core_clk(core_clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (issue),
    .grant   (issue_winner)
  );

  assign issue = (|waiting) & ~walk_hold & (~walk_req_valid | walk_req_ready);

  always_comb begin
    issue_vpn = '0;
    issue_ctx = '0;
    issue_tag = '0;
    for (int i = 0; i < WALKS; i++) begin
      issue_vpn = issue_vpn | (entry_vpn[i] & {VPN_W{issue_winner[i]}});
      issue_ctx = issue_ctx | (entry_ctx[i] & {CTX_W{issue_winner[i]}});
      issue_tag = issue_tag | (WALK_TAG_W'(i) & {WALK_TAG_W{issue_winner[i]}});
    end
  end

  clock_gate u_request_gate (
    .clk        (core_clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    walk_req_tag <= issue_tag;
    walk_req_vpn <= issue_vpn;
    walk_req_ctx <= issue_ctx;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
    end else begin
      walk_req_valid <= issue | (walk_req_valid & ~walk_req_ready);
    end
  end

  assign walk_sent = walk_req_valid & walk_req_ready;

  // Take a response at most every second cycle
  assign response_accept = walk_rsp_valid & walk_rsp_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_rsp_ready <= 1'b0;
      response_slot <= 1'b0;
    end else begin
      walk_rsp_ready <= ~response_accept;
      response_slot <= response_accept;
    end
  end

  clock_gate u_response_gate (
    .clk        (core_clk),
    .enable     (response_accept),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tag <= walk_rsp_tag;
    response_vpn <= walk_rsp_vpn;
    response_ctx <= walk_rsp_ctx;
    response_ppn <= walk_rsp_ppn;
    response_size <= walk_rsp_fault ? SIZE_4K : walk_rsp_size;
    response_perm <= walk_rsp_perm;
    response_fault <= walk_rsp_fault;
  end

  // Compare the response with every entry in parallel and pick the tag's result, which is quicker than selecting
  // the entry first.
  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      tag_select[i] = response_tag == WALK_TAG_W'(i);
      release_entry[i] = response_slot & tag_select[i] & valid[i] & issued[i] & (entry_vpn[i] == response_vpn) & (entry_ctx[i] == response_ctx);
    end
  end

  assign response_matched = |release_entry;
  assign response_stale = |(stale & tag_select);

  always_comb begin
    if (response_stale) begin
      response_kind = BCAST_WAKE;
    end else if (response_fault) begin
      response_kind = BCAST_FAULT;
    end else begin
      response_kind = BCAST_FILL;
    end
  end

  // Pass a fault on one cycle after its broadcast
  assign fault_found = response_matched & response_fault & ~response_stale;

  always_comb begin
    found_type = '0;
    found_slice = '0;
    for (int i = 0; i < WALKS; i++) begin
      found_type = found_type | (entry_type[i] & {TYPE_W{tag_select[i]}});
      found_slice = found_slice | (entry_slice[i] & {SLICE_W{tag_select[i]}});
    end
  end

  // Count every matched fault, a stale one too, although only a live one is recorded
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fault_push <= 1'b0;
      fault_counted <= 1'b0;
    end else begin
      fault_push <= fault_found;
      fault_counted <= response_matched & response_fault;
    end
  end

  clock_gate u_fault_gate (
    .clk        (core_clk),
    .enable     (fault_found),
    .test_enable(scan_en),
    .gated_clk  (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_vpn <= response_vpn;
    fault_ctx <= response_ctx;
    fault_type <= found_type;
    fault_slice <= found_slice;
  end

  assign response_dropped = response_slot & ~response_matched;

  // Check allocation
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(|(allocate & valid))) else $error("walk queue allocated a busy entry");
    end
  end

endmodule
