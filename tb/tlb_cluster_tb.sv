// Translation cluster testbench
module tlb_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tlb_bench_pkg::*;
  import tlb_ref_pkg::*;

  localparam int SMS = 8;
  localparam int WARPS = 64;
  localparam int SCAN_CHAINS = 36;
  localparam int WALK_LIMIT = 16;
  localparam int FAULT_BUFFER = 8;

  // Loops run to these variables rather than to the constants, so that the simulator does not unroll them.
  int sm_count = SMS;
  int warp_count = WARPS;

  // latency bounds of the specification
  localparam int HIT_LIMIT = 5;
  localparam int WAKE_LIMIT = 5;
  localparam int DROP_WAKE_LIMIT = 5;
  localparam int FIRST_ACCEPT_LIMIT = 6;

  // Requests lost in a core reset are sent again only this many cycles later, so that a result left over from
  // before the reset shows as one for a warp with no request.
  localparam int RESTART_DELAY = 60;

  // pending-miss entries per slice that the specification allows
  localparam int MIN_PENDING = 8;
  localparam int MAX_PENDING = 24;

  // register map
  localparam logic [3:0] REG_STATUS = 4'd0;
  localparam logic [3:0] REG_INVAL_VPN_LO = 4'd1;
  localparam logic [3:0] REG_INVAL_VPN_HI = 4'd2;
  localparam logic [3:0] REG_INVAL_CMD = 4'd3;
  localparam logic [3:0] REG_L2_HITS = 4'd4;
  localparam logic [3:0] REG_L2_MISSES = 4'd5;
  localparam logic [3:0] REG_WALKS = 4'd6;
  localparam logic [3:0] REG_FAULTS = 4'd7;
  localparam logic [3:0] REG_DROPPED = 4'd8;

  // status bits
  localparam int INVAL_BUSY = 0;
  localparam int INVAL_DONE = 1;
  localparam int INVAL_REFUSED = 2;
  localparam int FAULT_OVERFLOW = 3;
  localparam int WALK_HOLD = 4;

  // warp states of the SM models
  localparam int FREE = 0;
  localparam int PRESENTED = 1;
  localparam int BUSY = 2;
  localparam int RESEND = 3;

  // contexts used by the runs
  localparam logic [7:0] CTX_A = 8'h21;
  localparam logic [7:0] CTX_B = 8'h5c;
  localparam logic [7:0] CTX_C = 8'h93;
  localparam logic [7:0] CTX_D = 8'he6;
  localparam logic [7:0] CTX_E = 8'h3b;

  // clocks, resets and the cluster

  real   core_period_ns = 1.25;
  real   reg_period_ns = 5.0;
  real   reg_phase_ns = 0.4;
  real   drive_delay_ns = 0.3;
  string test_name = "workload";
  int    seed = 1;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 1;
  logic reg_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic        sm_req_valid [SMS];
  logic        sm_req_ready [SMS];
  logic [48:0] sm_req_va [SMS];
  logic [7:0]  sm_req_ctx [SMS];
  logic [5:0]  sm_req_warp [SMS];
  logic [1:0]  sm_req_type [SMS];
  logic [63:0] sm_wake [SMS];
  logic        pa_valid [SMS];
  logic        pa_ready [SMS];
  logic [46:0] pa_addr [SMS];
  logic [5:0]  pa_warp [SMS];
  logic [1:0]  pa_status [SMS];

  logic        walk_req_valid;
  logic        walk_req_ready;
  logic [3:0]  walk_req_tag;
  logic [36:0] walk_req_vpn;
  logic [7:0]  walk_req_ctx;
  logic        walk_rsp_valid;
  logic        walk_rsp_ready;
  logic [3:0]  walk_rsp_tag;
  logic [36:0] walk_rsp_vpn;
  logic [7:0]  walk_rsp_ctx;
  logic [34:0] walk_rsp_ppn;
  logic [1:0]  walk_rsp_size;
  logic [2:0]  walk_rsp_perm;
  logic        walk_rsp_fault;
  logic        walk_idle;

  logic        fault_rec_valid;
  logic        fault_rec_ready;
  logic [36:0] fault_rec_vpn;
  logic [7:0]  fault_rec_ctx;
  logic [1:0]  fault_rec_type;
  logic [2:0]  fault_rec_slice;
  logic        fault_rec_overflow;
  logic        fault_replay_valid;
  logic        fault_replay_ready;
  logic        fault_replay_scope;
  logic [7:0]  fault_replay_ctx;

  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [3:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

`define TLB_SM_PORTS(i) \
    .sm``i``_req_valid (sm_req_valid[i]), \
    .sm``i``_req_ready (sm_req_ready[i]), \
    .sm``i``_req_va    (sm_req_va[i]), \
    .sm``i``_req_ctx   (sm_req_ctx[i]), \
    .sm``i``_req_warp  (sm_req_warp[i]), \
    .sm``i``_req_type  (sm_req_type[i]), \
    .sm``i``_wake      (sm_wake[i]), \
    .pa``i``_valid     (pa_valid[i]), \
    .pa``i``_ready     (pa_ready[i]), \
    .pa``i``_addr      (pa_addr[i]), \
    .pa``i``_warp      (pa_warp[i]), \
    .pa``i``_status    (pa_status[i]),

  tlb_cluster dut (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    `TLB_SM_PORTS(0)
    `TLB_SM_PORTS(1)
    `TLB_SM_PORTS(2)
    `TLB_SM_PORTS(3)
    `TLB_SM_PORTS(4)
    `TLB_SM_PORTS(5)
    `TLB_SM_PORTS(6)
    `TLB_SM_PORTS(7)
    .walk_req_valid    (walk_req_valid),
    .walk_req_ready    (walk_req_ready),
    .walk_req_tag      (walk_req_tag),
    .walk_req_vpn      (walk_req_vpn),
    .walk_req_ctx      (walk_req_ctx),
    .walk_rsp_valid    (walk_rsp_valid),
    .walk_rsp_ready    (walk_rsp_ready),
    .walk_rsp_tag      (walk_rsp_tag),
    .walk_rsp_vpn      (walk_rsp_vpn),
    .walk_rsp_ctx      (walk_rsp_ctx),
    .walk_rsp_ppn      (walk_rsp_ppn),
    .walk_rsp_size     (walk_rsp_size),
    .walk_rsp_perm     (walk_rsp_perm),
    .walk_rsp_fault    (walk_rsp_fault),
    .walk_idle         (walk_idle),
    .fault_rec_valid   (fault_rec_valid),
    .fault_rec_ready   (fault_rec_ready),
    .fault_rec_vpn     (fault_rec_vpn),
    .fault_rec_ctx     (fault_rec_ctx),
    .fault_rec_type    (fault_rec_type),
    .fault_rec_slice   (fault_rec_slice),
    .fault_rec_overflow(fault_rec_overflow),
    .fault_replay_valid(fault_replay_valid),
    .fault_replay_ready(fault_replay_ready),
    .fault_replay_scope(fault_replay_scope),
    .fault_replay_ctx  (fault_replay_ctx),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata)
  );

`undef TLB_SM_PORTS

  walker_model u_walker (
    .clk           (core_clk),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_tag  (walk_req_tag),
    .walk_req_vpn  (walk_req_vpn),
    .walk_req_ctx  (walk_req_ctx),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_tag  (walk_rsp_tag),
    .walk_rsp_vpn  (walk_rsp_vpn),
    .walk_rsp_ctx  (walk_rsp_ctx),
    .walk_rsp_ppn  (walk_rsp_ppn),
    .walk_rsp_size (walk_rsp_size),
    .walk_rsp_perm (walk_rsp_perm),
    .walk_rsp_fault(walk_rsp_fault),
    .walk_idle     (walk_idle)
  );

  fault_handler_model u_faults (
    .clk               (core_clk),
    .fault_rec_valid   (fault_rec_valid),
    .fault_rec_ready   (fault_rec_ready),
    .fault_rec_vpn     (fault_rec_vpn),
    .fault_rec_ctx     (fault_rec_ctx),
    .fault_rec_type    (fault_rec_type),
    .fault_rec_slice   (fault_rec_slice),
    .fault_replay_valid(fault_replay_valid),
    .fault_replay_ready(fault_replay_ready),
    .fault_replay_scope(fault_replay_scope),
    .fault_replay_ctx  (fault_replay_ctx)
  );

  register_master u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .core_rst_n(core_rst_n),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata)
  );

  // SM models: warps, traffic and the requests that they send

  typedef struct {
    int          state;
    logic [48:0] va;
    logic [7:0]  ctx;
    logic [1:0]  access;
    int          expect_id;
    longint      accepted;
    longint      seq;
    longint      response;
    logic [36:0] response_vpn;
    logic [1:0]  response_size;
    longint      fault;
    longint      woken;
    bit          clean;
    bit          valid_seen;
    bit          known_miss;
    bit          late;
    bit          must_hit;
  } warp_t;

  typedef struct {
    logic [7:0]  ctx;
    logic [36:0] vpn;
    logic [1:0]  size;
    bit          seen;
  } page_t;

  typedef struct {
    logic [7:0]  ctx;
    logic [48:0] va;
    logic [1:0]  access;
    int          expect_id;
    longint      not_before;
    bit          must_hit;
  } directed_t;

  warp_t     warps [SMS][WARPS];
  page_t     pool [SMS][$];
  directed_t directed [SMS][$];
  int        resend_queue [SMS][$];
  int        present_warp [SMS];
  int        next_warp [SMS];
  longint    seq_count [SMS];
  longint    last_pa_seq [SMS];
  bit        latency_clean [SMS];
  bit        first_accept_due [SMS];
  int        wake_age [SMS];

  // traffic settings
  int traffic_percent [SMS];
  int hot_pages [SMS];
  int hot_percent = 0;
  int pa_ready_percent [SMS];
  int resend_delay [SMS];
  bit pa_hold [SMS];
  int write_percent = 25;
  int atomic_percent = 10;

  // statistics
  longint accepted_total = 0;
  longint pa_total = 0;
  longint wake_total = 0;
  longint drop_wakes = 0;
  int     max_hit_latency = -1;
  int     max_wake_latency = -1;
  bit     window_open = 0;
  longint window_accepts = 0;
  longint window_edges = 0;
  int     ready_low_edges [SMS];

  // link bookkeeping seen at the pins

  typedef struct {
    logic [3:0]  tag;
    logic [36:0] vpn;
    logic [7:0]  ctx;
    int          generation;
  } walk_record_t;

  typedef struct {
    longint      taken;
    logic [7:0]  ctx;
    logic [36:0] vpn;
    logic [1:0]  size;
  } fill_record_t;

  walk_record_t walks_in_flight[$];
  fill_record_t recent_fills[$];
  int     generation = 0;
  bit     idle_seen = 1;
  longint last_response_edge = -10;
  int     walks_sent = 0;
  int     fault_responses = 0;
  int     dropped_responses = 0;
  int     walks_for_page [bit [44:0]];
  logic [36:0] walk_order [$];
  int     pending_records [bit [44:0]];
  bit     requested [bit [49:0]];
  int     records_seen = 0;
  bit     check_fault_sleep = 0;
  bit     fault_service = 0;
  bit     overflow_seen = 0;
  bit     overflow_clear_written = 0;

  // handshake holding
  bit          pa_waiting [SMS];
  logic [54:0] pa_payload [SMS];
  bit          walk_req_waiting = 0;
  logic [48:0] walk_req_payload;
  bit          fault_rec_waiting = 0;
  logic [49:0] fault_rec_payload;

  // resets
  bit     in_core_reset = 1;
  longint core_release_edge = 0;
  int     core_resets = 0;

  // invalidation in progress, as the bench knows it
  bit     inval_active = 0;
  longint inval_start_edge = 0;
  int     invalidations_done = 0;

  // helpers

  function automatic logic [36:0] vpn_of(logic [48:0] va);
    return va[48:12];
  endfunction

  function automatic bit [44:0] page_key(logic [7:0] ctx, logic [36:0] vpn);
    return {ctx, vpn};
  endfunction

  function automatic string warp_text(int s, int w);
    return $sformatf("SM %0d warp %0d (ctx %h va %h type %0d, accepted at %0d)", s, w, warps[s][w].ctx,
                     warps[s][w].va, warps[s][w].access, warps[s][w].accepted);
  endfunction

  // distinct pages, each in its own 2 MiB region unless asked otherwise
  longint unsigned region_counter;

  function automatic logic [36:0] new_page(logic [1:0] size, int bank = -1, int set = -1);
    logic [36:0] vpn;
    region_counter++;

    // A page in a given L2 set takes four regions, so that the set bits above the region's offset are its own.
    if (set >= 0) begin
      region_counter = (region_counter + 3) & ~64'd3;
      vpn = {region_counter[27:0], 9'h000};
      vpn[10:3] = 8'(set);
      vpn[2:0] = 3'(bank >= 0 ? bank : random_range(0, 7));
      region_counter += 3;
      return vpn;
    end

    vpn = {region_counter[27:0], 9'h000};
    if (size == PAGE_64K)
      vpn[8:4] = 5'(random_range(0, 31));
    if (size == PAGE_4K) begin
      vpn[8:0] = 9'(random_range(0, 511));
      if (bank >= 0)
        vpn[2:0] = 3'(bank);
    end
    return vpn;
  endfunction

  // A 2 MiB region whose neighbour across VPN bit 11 (the lowest L2 tag bit) is left unused.
  function automatic logic [36:0] new_region_pair();
    region_counter = (region_counter + 8) & ~64'd7;
    region_counter += 7;
    return {region_counter[27:0] & ~28'd7, 9'h000};
  endfunction

  function automatic int map_random(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size, logic [2:0] perm = 3'b111);
    logic [34:0] ppn;
    ppn = 35'(random64());
    return model.map_page(ctx, vpn, size, ppn, perm);
  endfunction

  function automatic logic [48:0] va_in(logic [36:0] vpn, logic [1:0] size);
    logic [48:0] va;
    va = {page_base(vpn, size), 12'h000};
    va[11:0] = 12'(random_range(0, 4095));
    if (size == PAGE_64K)
      va[15:12] = 4'(random_range(0, 15));
    if (size == PAGE_2M)
      va[20:12] = 9'(random_range(0, 511));
    return va;
  endfunction

  function automatic logic [1:0] random_access();
    int pick;
    pick = random_range(0, 99);
    if (pick < atomic_percent)
      return pick < atomic_percent / 4 ? 2'd3 : ACCESS_ATOMIC;
    if (pick < atomic_percent + write_percent)
      return ACCESS_WRITE;
    return ACCESS_READ;
  endfunction

  function automatic void add_pool(int s, logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
    page_t page;
    page.ctx = ctx;
    page.vpn = page_base(vpn, size);
    page.size = size;
    page.seen = 0;
    pool[s].push_back(page);
  endfunction

  function automatic void send(int s, logic [7:0] ctx, logic [48:0] va, logic [1:0] access = ACCESS_READ,
                               longint not_before = 0, int expect_id = -1, bit must_hit = 0);
    directed_t request;
    request.ctx = ctx;
    request.va = va;
    request.access = access;
    request.expect_id = expect_id;
    request.not_before = not_before;
    request.must_hit = must_hit;
    directed[s].push_back(request);
  endfunction

  // a request for a translation that must still be in the micro-TLB, and must come from the given mapping
  function automatic void send_hit(int s, logic [7:0] ctx, logic [48:0] va, int expect_id);
    send(s, ctx, va, random_access(), 0, expect_id, 1);
  endfunction

  function automatic bit sm_quiet(int s);
    if (directed[s].size() > 0 || resend_queue[s].size() > 0)
      return 0;
    for (int w = 0; w < warp_count; w++)
      if (warps[s][w].state != FREE)
        return 0;
    return 1;
  endfunction

  function automatic int busy_warps(int s);
    int count = 0;
    for (int w = 0; w < warp_count; w++)
      if (warps[s][w].state == BUSY)
        count++;
    return count;
  endfunction

  // monitors at each core_clk edge

  function automatic void enter_core_reset();
    in_core_reset = 1;
    generation++;
    core_resets++;
    for (int s = 0; s < sm_count; s++) begin
      for (int w = 0; w < warp_count; w++)
        if (warps[s][w].state == BUSY) begin
          warps[s][w].state = RESEND;
          warps[s][w].woken = edge_count + RESTART_DELAY;
          resend_queue[s].push_back(w);
        end
      latency_clean[s] = 1;
      pa_waiting[s] = 0;
    end
    walk_req_waiting = 0;
    fault_rec_waiting = 0;
    idle_seen = 0;
    walks_sent = 0;
    fault_responses = 0;
    dropped_responses = 0;
    pending_records.delete();
    overflow_seen = 0;
    inval_active = 0;
  endfunction

  function automatic void leave_core_reset();
    void'(model.reset_completed());
    in_core_reset = 0;
    core_release_edge = edge_count;
    for (int s = 0; s < sm_count; s++)
      first_accept_due[s] = sm_req_valid[s];
  endfunction

  // No ready or valid output of the core domain may be high at an edge while its reset is asserted.
  function automatic void check_reset_outputs();
    for (int s = 0; s < sm_count; s++) begin
      if (sm_req_ready[s])
        fail($sformatf("sm%0d_req_ready is high while core_rst_n is asserted", s));
      if (pa_valid[s])
        fail($sformatf("pa%0d_valid is high while core_rst_n is asserted", s));
    end
    if (walk_req_valid)
      fail("walk_req_valid is high while core_rst_n is asserted");
    if (walk_rsp_ready)
      fail("walk_rsp_ready is high while core_rst_n is asserted");
    if (fault_rec_valid)
      fail("fault_rec_valid is high while core_rst_n is asserted");
    if (fault_replay_ready)
      fail("fault_replay_ready is high while core_rst_n is asserted");
  endfunction

  function automatic void monitor_request(int s);
    int w;
    if (!sm_req_ready[s])
      ready_low_edges[s]++;
    if (!(sm_req_valid[s] && sm_req_ready[s]))
      return;
    w = present_warp[s];
    warps[s][w].state = BUSY;
    warps[s][w].accepted = edge_count;
    warps[s][w].seq = ++seq_count[s];
    warps[s][w].response = -1;
    warps[s][w].fault = -1;
    warps[s][w].clean = latency_clean[s];
    warps[s][w].valid_seen = 0;
    warps[s][w].known_miss = 0;
    warps[s][w].late = 0;
    requested[{3'(s), warps[s][w].ctx, vpn_of(warps[s][w].va), warps[s][w].access}] = 1;

    // A miss that reaches the table while a fill of its page passes is woken with that fill's warps.
    foreach (recent_fills[i])
      if (recent_fills[i].taken >= edge_count - 2 && recent_fills[i].ctx == warps[s][w].ctx
          && page_base(vpn_of(warps[s][w].va), recent_fills[i].size) == page_base(recent_fills[i].vpn,
                                                                                   recent_fills[i].size)) begin
        warps[s][w].response = recent_fills[i].taken;
        warps[s][w].response_vpn = recent_fills[i].vpn;
        warps[s][w].response_size = recent_fills[i].size;
      end
    accepted_total++;
    if (window_open)
      window_accepts++;
    if (first_accept_due[s]) begin
      if (edge_count - core_release_edge > FIRST_ACCEPT_LIMIT)
        fail($sformatf("SM %0d: first request after core reset accepted %0d edges after the pin rose", s,
                       edge_count - core_release_edge));
      first_accept_due[s] = 0;
    end
  endfunction

  function automatic void monitor_first_accept(int s);
    if (first_accept_due[s] && edge_count - core_release_edge > FIRST_ACCEPT_LIMIT) begin
      fail($sformatf("SM %0d: request held through core reset not accepted within %0d edges of release", s,
                     FIRST_ACCEPT_LIMIT));
      first_accept_due[s] = 0;
    end
  endfunction

  // tag warps that a walker response must wake
  function automatic void note_response(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size, bit faulted);
    for (int s = 0; s < sm_count; s++)
      for (int w = 0; w < warp_count; w++) begin
        logic [36:0] warp_vpn;
        if (warps[s][w].state != BUSY || warps[s][w].ctx != ctx)
          continue;
        warp_vpn = vpn_of(warps[s][w].va);
        if (faulted) begin
          if (warp_vpn == vpn && warps[s][w].fault < 0)
            warps[s][w].fault = edge_count;
        end else if (page_base(warp_vpn, size) == page_base(vpn, size)) begin
          if (warps[s][w].response < 0) begin
            warps[s][w].response = edge_count;
            warps[s][w].response_vpn = vpn;
            warps[s][w].response_size = size;
          end
          warps[s][w].fault = -1;
        end
      end
  endfunction

  function automatic void monitor_walks();
    while (recent_fills.size() > 0 && recent_fills[0].taken < edge_count - 2)
      void'(recent_fills.pop_front());

    // one cycle without a response after each accepted one
    if (last_response_edge == edge_count - 1)
      if (walk_rsp_ready)
        fail("walk_rsp_ready is high in the cycle after an accepted response");

    // handshake holding
    if (walk_req_waiting)
      if (!(walk_req_valid && {walk_req_tag, walk_req_vpn, walk_req_ctx} == walk_req_payload))
        fail("walk_req_valid or its payload changed before walk_req_ready");
    walk_req_waiting = walk_req_valid && !walk_req_ready;
    walk_req_payload = {walk_req_tag, walk_req_vpn, walk_req_ctx};

    // walks sent
    if (walk_req_valid && walk_req_ready) begin
      walk_record_t record;
      int current = 0;
      if (!idle_seen)
        fail($sformatf("walk for VPN %h sent after a core reset before walk_idle was seen", walk_req_vpn));
      foreach (walks_in_flight[i]) begin
        if (walks_in_flight[i].tag == walk_req_tag)
          fail($sformatf("walk tag %0d sent again while in flight", walk_req_tag));
        if (walks_in_flight[i].generation == generation) begin
          current++;
          if (walks_in_flight[i].ctx == walk_req_ctx && walks_in_flight[i].vpn == walk_req_vpn)
            fail($sformatf("second walk for ctx %h VPN %h while one is in flight", walk_req_ctx, walk_req_vpn));
        end
      end
      if (current >= WALK_LIMIT)
        fail("more than 16 walks in flight");
      record.tag = walk_req_tag;
      record.vpn = walk_req_vpn;
      record.ctx = walk_req_ctx;
      record.generation = generation;
      walks_in_flight.push_back(record);
      walks_sent++;
      walk_order.push_back(walk_req_vpn);
      if (walks_for_page.exists(page_key(walk_req_ctx, walk_req_vpn)))
        walks_for_page[page_key(walk_req_ctx, walk_req_vpn)]++;
      else
        walks_for_page[page_key(walk_req_ctx, walk_req_vpn)] = 1;
    end

    if (walk_idle)
      idle_seen = 1;

    // responses taken
    if (walk_rsp_valid && walk_rsp_ready) begin
      int found = -1;
      last_response_edge = edge_count;
      foreach (walks_in_flight[i])
        if (found < 0 && walks_in_flight[i].tag == walk_rsp_tag && walks_in_flight[i].vpn == walk_rsp_vpn
            && walks_in_flight[i].ctx == walk_rsp_ctx)
          found = i;
      if (found < 0 && walk_rsp_ctx == u_walker.stray_ctx)
        dropped_responses++;
      else if (found < 0)
        fail($sformatf("walker response tag %0d matches no walk sent", walk_rsp_tag));
      else if (walks_in_flight[found].generation != generation) begin
        dropped_responses++;
        walks_in_flight.delete(found);
      end else begin
        walks_in_flight.delete(found);
        if (walk_rsp_fault) begin
          fault_responses++;
          if (pending_records.exists(page_key(walk_rsp_ctx, walk_rsp_vpn)))
            pending_records[page_key(walk_rsp_ctx, walk_rsp_vpn)]++;
          else
            pending_records[page_key(walk_rsp_ctx, walk_rsp_vpn)] = 1;
        end
        note_response(walk_rsp_ctx, walk_rsp_vpn, walk_rsp_size, walk_rsp_fault);
        if (!walk_rsp_fault) begin
          fill_record_t fill;
          fill.taken = edge_count;
          fill.ctx = walk_rsp_ctx;
          fill.vpn = walk_rsp_vpn;
          fill.size = walk_rsp_size;
          recent_fills.push_back(fill);
        end
      end
    end
  endfunction

  function automatic void monitor_faults();
    logic [49:0] payload;
    payload = {fault_rec_vpn, fault_rec_ctx, fault_rec_type, fault_rec_slice};
    if (fault_rec_waiting)
      if (!(fault_rec_valid && payload == fault_rec_payload))
        fail("fault_rec_valid or its payload changed before fault_rec_ready");
    fault_rec_waiting = fault_rec_valid && !fault_rec_ready;
    fault_rec_payload = payload;

    // records match faults, and name a slice and type that missed on the page
    if (fault_rec_valid && fault_rec_ready) begin
      bit [44:0] key;
      key = page_key(fault_rec_ctx, fault_rec_vpn);
      records_seen++;
      if (!pending_records.exists(key) || pending_records[key] == 0)
        fail($sformatf("fault record for ctx %h VPN %h without a faulted walk", fault_rec_ctx, fault_rec_vpn));
      else
        pending_records[key]--;
      if (!requested.exists({fault_rec_slice, fault_rec_ctx, fault_rec_vpn, fault_rec_type}))
        fail($sformatf("fault record for VPN %h names slice %0d and type %0d, which never requested it",
                       fault_rec_vpn, fault_rec_slice, fault_rec_type));
    end

    // a replay ends the sleep of the faulted warps in its scope
    if (fault_replay_valid && fault_replay_ready)
      for (int s = 0; s < sm_count; s++)
        for (int w = 0; w < warp_count; w++)
          if (!fault_replay_scope || warps[s][w].ctx == fault_replay_ctx)
            warps[s][w].fault = -1;

    // the overflow flag is sticky until software clears it
    if (fault_rec_overflow && !overflow_seen)
      overflow_clear_written = 0;
    if (!fault_rec_overflow && overflow_seen && !overflow_clear_written)
      fail("fault_rec_overflow fell without a write that clears FAULT_OVERFLOW");
    overflow_seen = fault_rec_overflow;
  endfunction

  function automatic void monitor_wakes(int s);
    if (sm_wake[s] == '0)
      return;
    for (int w = 0; w < warp_count; w++) begin
      longint age;
      if (!sm_wake[s][w])
        continue;
      if (warps[s][w].state != BUSY) begin
        fail($sformatf("SM %0d: wake of warp %0d, which has no request in the cluster", s, w));
        continue;
      end
      age = edge_count - 1 - warps[s][w].accepted;
      if (warps[s][w].response >= 0) begin
        int latency;
        latency = int'(edge_count - 1 - warps[s][w].response);
        if (latency > max_wake_latency)
          max_wake_latency = latency;
        if (latency > WAKE_LIMIT && !warps[s][w].late)
          fail($sformatf("%s woken %0d cycles after the walker response at edge %0d (VPN %h, size %0d)",
                         warp_text(s, w), latency, warps[s][w].response, warps[s][w].response_vpn,
                         warps[s][w].response_size));
      end
      if (check_fault_sleep && warps[s][w].fault >= 0 && age > DROP_WAKE_LIMIT)
        fail($sformatf("%s woken while its page is faulted and not replayed", warp_text(s, w)));
      if (warps[s][w].must_hit)
        fail($sformatf("%s woken, but its translation must still be in the micro-TLB", warp_text(s, w)));
      wake_age[s] = int'(age);
      if (age <= DROP_WAKE_LIMIT && warps[s][w].response < 0)
        drop_wakes++;
      warps[s][w].state = RESEND;
      warps[s][w].woken = edge_count;
      resend_queue[s].push_back(w);
      wake_total++;
    end
  endfunction

  function automatic void monitor_pa(int s);
    logic [54:0] payload;
    int w;
    payload = {pa_addr[s], pa_warp[s], pa_status[s]};
    if (pa_waiting[s])
      if (!(pa_valid[s] && payload == pa_payload[s]))
        fail($sformatf("pa%0d_valid or its payload changed before pa%0d_ready", s, s));
    pa_waiting[s] = pa_valid[s] && !pa_ready[s];
    pa_payload[s] = payload;

    if (pa_valid[s]) begin
      w = pa_warp[s];
      if (warps[s][w].state != BUSY) begin
        if (pa_ready[s])
          fail($sformatf("SM %0d: PA %h for warp %0d, which has no request in the cluster", s, pa_addr[s], w));
      end else begin
        // hit latency, where no earlier stall can hold the result back
        if (!warps[s][w].valid_seen) begin
          int latency;
          warps[s][w].valid_seen = 1;
          latency = int'(edge_count - 1 - warps[s][w].accepted);
          if (warps[s][w].clean) begin
            if (latency > max_hit_latency)
              max_hit_latency = latency;
            if (latency > HIT_LIMIT)
              fail($sformatf("%s: PA valid %0d cycles after acceptance", warp_text(s, w),
                             latency));
          end
        end
        if (pa_ready[s])
          complete_pa(s, w);
      end
    end

    // the PA buffer is known empty once valid is low with ready high
    if (!pa_ready[s]) begin
      latency_clean[s] = 0;
      for (int v = 0; v < warp_count; v++)
        warps[s][v].clean = 0;
    end else if (!pa_valid[s])
      latency_clean[s] = 1;
  endfunction

  function automatic void complete_pa(int s, int w);
    if (warps[s][w].seq <= last_pa_seq[s])
      fail($sformatf("%s: PA returned out of acceptance order", warp_text(s, w)));
    if (!model.pa_acceptable(warps[s][w].ctx, warps[s][w].va, warps[s][w].access, pa_addr[s], pa_status[s]))
      fail($sformatf("%s: PA %h status %0d; acceptable:%s", warp_text(s, w), pa_addr[s], pa_status[s],
                     model.describe(warps[s][w].ctx, warps[s][w].va, warps[s][w].access)));
    else if (warps[s][w].expect_id >= 0)
      if (physical_address(model.entry(warps[s][w].expect_id), warps[s][w].va) != pa_addr[s])
        fail($sformatf("%s: PA %h, expected %h from the translation that must still be in place", warp_text(s, w),
                       pa_addr[s], physical_address(model.entry(warps[s][w].expect_id), warps[s][w].va)));
    last_pa_seq[s] = warps[s][w].seq;
    warps[s][w].state = FREE;
    pa_total++;

    // requests accepted earlier have missed
    for (int v = 0; v < warp_count; v++)
      if (warps[s][v].state == BUSY && warps[s][v].seq < warps[s][w].seq)
        warps[s][v].known_miss = 1;

    // mark the page resident
    foreach (pool[s][i])
      if (pool[s][i].ctx == warps[s][w].ctx && page_base(vpn_of(warps[s][w].va), pool[s][i].size) == pool[s][i].vpn)
        pool[s][i].seen = 1;
  endfunction

  // A miss covered by a walker response must be woken within the bound.
  function automatic void monitor_waiting(int s);
    for (int w = 0; w < warp_count; w++) begin
      if (warps[s][w].state != BUSY)
        continue;
      if (!warps[s][w].known_miss && warps[s][w].clean && !warps[s][w].valid_seen
          && edge_count - 1 - warps[s][w].accepted > HIT_LIMIT)
        warps[s][w].known_miss = 1;
      if (warps[s][w].response >= 0 && warps[s][w].known_miss && !warps[s][w].late
          && edge_count - 1 - warps[s][w].response > WAKE_LIMIT) begin
        fail($sformatf("%s not woken within %0d cycles of the walker response at edge %0d (VPN %h, size %0d)",
                       warp_text(s, w), WAKE_LIMIT, warps[s][w].response, warps[s][w].response_vpn,
                       warps[s][w].response_size));
        warps[s][w].late = 1;
      end
    end
  endfunction

  function automatic void monitor_edge();
    if (!core_rst_n) begin
      if (!in_core_reset)
        enter_core_reset();

      // A netlist from a random start is judged only after the reset has had two edges to act.
      if (edge_count > 2)
        check_reset_outputs();
      return;
    end
    if (in_core_reset) begin
      leave_core_reset();
      check_reset_outputs();
      return;
    end
    if (window_open)
      window_edges++;
    for (int s = 0; s < sm_count; s++) begin
      monitor_request(s);
      monitor_first_accept(s);
    end
    monitor_walks();
    monitor_faults();
    for (int s = 0; s < sm_count; s++) begin
      monitor_wakes(s);
      monitor_pa(s);
      monitor_waiting(s);
    end
  endfunction

  // drivers after each core_clk edge

  function automatic int free_warp(int s);
    for (int i = 0; i < warp_count; i++) begin
      int w = (next_warp[s] + i) % WARPS;
      if (warps[s][w].state == FREE) begin
        next_warp[s] = (w + 1) % WARPS;
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void present(int s, int w);
    warps[s][w].state = PRESENTED;
    present_warp[s] = w;
    sm_req_valid[s] = 1;
    sm_req_va[s] = warps[s][w].va;
    sm_req_ctx[s] = warps[s][w].ctx;
    sm_req_warp[s] = 6'(w);
    sm_req_type[s] = warps[s][w].access;
  endfunction

  function automatic void drive_sm(int s);
    int w;
    if (sm_req_valid[s] && warps[s][present_warp[s]].state == PRESENTED)
      return;
    sm_req_valid[s] = 0;

    // directed requests first, then warps woken to send again, then traffic
    if (directed[s].size() > 0 && directed[s][0].not_before <= edge_count) begin
      w = free_warp(s);
      if (w >= 0) begin
        directed_t request;
        request = directed[s].pop_front();
        warps[s][w].ctx = request.ctx;
        warps[s][w].va = request.va;
        warps[s][w].access = request.access;
        warps[s][w].expect_id = request.expect_id;
        warps[s][w].must_hit = request.must_hit;
        present(s, w);
        return;
      end
    end
    if (resend_queue[s].size() > 0 && warps[s][resend_queue[s][0]].woken + resend_delay[s] <= edge_count) begin
      w = resend_queue[s].pop_front();
      present(s, w);
      return;
    end
    if (pool[s].size() > 0 && chance(traffic_percent[s])) begin
      w = free_warp(s);
      if (w >= 0) begin
        int pick;
        if (hot_pages[s] > 0 && hot_pages[s] < pool[s].size() && chance(hot_percent))
          pick = random_range(0, hot_pages[s] - 1);
        else
          pick = random_range(0, pool[s].size() - 1);
        warps[s][w].ctx = pool[s][pick].ctx;
        warps[s][w].va = va_in(pool[s][pick].vpn, pool[s][pick].size);
        warps[s][w].access = random_access();
        warps[s][w].expect_id = -1;
        warps[s][w].must_hit = 0;
        present(s, w);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    monitor_edge();
    #(drive_delay_ns);
    for (int s = 0; s < sm_count; s++) begin
      drive_sm(s);
      pa_ready[s] = !pa_hold[s] && chance(pa_ready_percent[s]);
    end
  end

  // register access and invalidation

  // STATUS bits that a read must show
  function automatic void check_status(logic [31:0] value);
    if (value[31:5] != '0)
      fail($sformatf("STATUS reads %h: undefined bits set", value));
    if (value[INVAL_BUSY] && value[INVAL_DONE])
      fail($sformatf("STATUS reads %h: INVAL_BUSY and INVAL_DONE", value));
    if (value[INVAL_DONE] && inval_active) begin
      // completion waits until every older PA has been taken
      for (int s = 0; s < sm_count; s++)
        if (pa_valid[s] && warps[s][pa_warp[s]].state == BUSY && warps[s][pa_warp[s]].accepted < inval_start_edge)
          fail($sformatf("INVAL_DONE while pa%0d still holds a request accepted before the invalidation", s));
      void'(model.invalidation_completed());
      inval_active = 0;
      invalidations_done++;
    end
  endfunction

  function automatic logic [31:0] inval_command(logic [1:0] scope, logic [7:0] ctx, logic [1:0] size);
    return {20'h0, size, scope, ctx};
  endfunction

  // Register accesses, invalidations and waits for quiet run in one process each, and callers queue a request
  // and wait for its answer. The simulator copies a task with timing controls into every caller, so the long
  // sequences are kept in one place.
  typedef struct {
    bit          write;
    logic [3:0]  addr;
    logic [31:0] wdata;
  } reg_request_t;

  typedef struct {
    bit          wait_only;
    logic [1:0]  scope;
    logic [7:0]  ctx;
    logic [36:0] vpn;
    logic [1:0]  size;
    bit          wait_done;
  } inval_request_t;

  typedef struct {
    int    timeout;
    string phase;
  } quiet_request_t;

  reg_request_t   reg_queue [$];
  logic [31:0]    reg_results [int];
  int             reg_tickets = 0;
  int             reg_served = 0;
  event           reg_requested;
  event           reg_answered;
  inval_request_t inval_queue [$];
  int             inval_tickets = 0;
  int             inval_served = 0;
  event           inval_requested;
  event           inval_answered;
  quiet_request_t quiet_queue [$];
  int             quiet_tickets = 0;
  int             quiet_served = 0;
  event           quiet_requested;
  event           quiet_answered;

  // register access server
  initial forever begin
    reg_request_t request;
    logic [31:0] data;
    bit completed;
    while (reg_queue.size() == 0)
      @(reg_requested);
    request = reg_queue.pop_front();
    if (request.write && request.addr == REG_STATUS && request.wdata[FAULT_OVERFLOW])
      overflow_clear_written = 1;
    u_regs.access(request.write, request.addr, request.wdata, data, completed);
    if (!completed && request.write)
      fail($sformatf("write of register %0d did not complete", request.addr));
    else if (!completed)
      fail($sformatf("read of register %0d did not complete", request.addr));
    else if (!request.write && request.addr == REG_STATUS)
      check_status(data);
    reg_results[reg_served] = data;
    reg_served++;
    ->reg_answered;
  end

  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [31:0] data);
    int ticket;
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    ticket = reg_tickets++;
    reg_queue.push_back(request);
    ->reg_requested;
    while (reg_served <= ticket)
      @(reg_answered);
    data = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, addr, data, ignored);
  endtask

  task automatic reg_expect(input logic [3:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_access(0, addr, '0, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %0d reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // invalidation server: start a command, then poll STATUS until it completes
  initial forever begin
    inval_request_t request;
    logic [31:0] status;
    while (inval_queue.size() == 0)
      @(inval_requested);
    request = inval_queue.pop_front();
    if (!request.wait_only) begin
      if (request.scope == INVALIDATE_PAGE || request.scope == INVALIDATE_ALL_ALIAS) begin
        reg_write(REG_INVAL_VPN_LO, request.vpn[31:0]);
        reg_write(REG_INVAL_VPN_HI, {27'h0, request.vpn[36:32]});
      end
      model.invalidation_started(request.scope, request.ctx, request.vpn, request.size);
      inval_start_edge = edge_count;
      reg_write(REG_INVAL_CMD, inval_command(request.scope, request.ctx, request.size));
      inval_active = 1;
      reg_read(REG_STATUS, status);
      if (!(status[INVAL_BUSY] || status[INVAL_DONE] || !inval_active))
        fail($sformatf("STATUS %h after an invalidation command: neither busy nor done", status));

      // A sweep takes 256 cycles, so the first read after the command must not show a completion.
      if ((request.scope == INVALIDATE_CONTEXT || request.scope == INVALIDATE_PAGE)
          && (status[INVAL_DONE] || !status[INVAL_BUSY]))
        fail($sformatf("STATUS %h at once after a scope %0d invalidation command", status, request.scope));
    end
    if (request.wait_only || request.wait_done)
      for (int i = 0; i < 400; i++) begin
        reg_read(REG_STATUS, status);
        if (status[INVAL_DONE])
          break;
        if (!status[INVAL_BUSY]) begin
          fail($sformatf("STATUS %h: invalidation neither busy nor done", status));
          break;
        end
        if (i == 399)
          fail("invalidation did not complete");
      end
    inval_served++;
    ->inval_answered;
  end

  task automatic inval_request(input bit wait_only, input logic [1:0] scope, input logic [7:0] ctx,
                               input logic [36:0] vpn, input logic [1:0] size, input bit wait_done);
    int ticket;
    inval_request_t request;
    request.wait_only = wait_only;
    request.scope = scope;
    request.ctx = ctx;
    request.vpn = vpn;
    request.size = size;
    request.wait_done = wait_done;
    ticket = inval_tickets++;
    inval_queue.push_back(request);
    ->inval_requested;
    while (inval_served <= ticket)
      @(inval_answered);
  endtask

  // start an invalidation, and wait for it unless asked not to
  task automatic invalidate(input logic [1:0] scope, input logic [7:0] ctx, input logic [36:0] vpn = '0,
                            input logic [1:0] size = PAGE_4K, input bit wait_done = 1);
    inval_request(0, scope, ctx, vpn, size, wait_done);
  endtask

  task automatic wait_inval_done();
    inval_request(1, 0, '0, '0, 0, 1);
  endtask

  // counters against what the pins showed since the last core reset
  task automatic check_counters();
    logic [31:0] walks;
    logic [31:0] faults;
    logic [31:0] dropped;
    logic [31:0] misses;
    logic [31:0] hits;
    reg_read(REG_WALKS, walks);
    reg_read(REG_FAULTS, faults);
    reg_read(REG_DROPPED, dropped);
    reg_read(REG_L2_MISSES, misses);
    reg_read(REG_L2_HITS, hits);
    $display("[%0d] counters: L2_HITS %0d L2_MISSES %0d WALKS %0d FAULTS %0d DROPPED_RESPONSES %0d", edge_count,
             hits, misses, walks, faults, dropped);
    if (walks != 32'(walks_sent))
      fail($sformatf("WALKS reads %0d, %0d walks were sent", walks, walks_sent));
    if (faults != 32'(fault_responses))
      fail($sformatf("FAULTS reads %0d, %0d faulted responses were taken", faults,
                     fault_responses));
    if (dropped != 32'(dropped_responses))
      fail($sformatf("DROPPED_RESPONSES reads %0d, %0d responses matched no walk",
                     dropped, dropped_responses));
    if (misses < walks)
      fail($sformatf("L2_MISSES %0d is below WALKS %0d", misses, walks));
  endtask

  // sequencing helpers

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit all_quiet();
    for (int s = 0; s < sm_count; s++)
      if (!sm_quiet(s))
        return 0;
    return 1;
  endfunction

  // quiet server: wait until every request has finished, else name the warps that were never woken
  initial forever begin
    quiet_request_t request;
    int waited;
    while (quiet_queue.size() == 0)
      @(quiet_requested);
    request = quiet_queue.pop_front();
    waited = 0;
    while (!all_quiet()) begin
      if (waited >= request.timeout) begin
        for (int s = 0; s < sm_count; s++)
          for (int w = 0; w < warp_count; w++)
            if (warps[s][w].state == BUSY && model.is_mapped(warps[s][w].ctx, vpn_of(warps[s][w].va)))
              fail($sformatf("%s: lost wake, %s still waits on a mapped page", request.phase, warp_text(s, w)));
            else if (warps[s][w].state == BUSY)
              fail($sformatf("%s: %s still waits on an unmapped page", request.phase, warp_text(s, w)));
        fail($sformatf("%s: requests did not finish in %0d cycles", request.phase, request.timeout));
        break;
      end
      @(posedge core_clk);
      waited++;
    end
    quiet_served++;
    ->quiet_answered;
  end

  task automatic wait_quiet(input int timeout, input string phase);
    int ticket;
    quiet_request_t request;
    request.timeout = timeout;
    request.phase = phase;
    ticket = quiet_tickets++;
    quiet_queue.push_back(request);
    ->quiet_requested;
    while (quiet_served <= ticket)
      @(quiet_answered);
  endtask

  task automatic wait_walker(input logic [7:0] ctx, input logic [36:0] vpn, input logic [1:0] size,
                             input int timeout = 400);
    for (int i = 0; i < timeout; i++) begin
      if (u_walker.waiting_walks(ctx, vpn, size) > 0)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("no walk arrived for ctx %h VPN %h", ctx, vpn));
  endtask

  function automatic void set_traffic(int percent);
    for (int s = 0; s < sm_count; s++)
      traffic_percent[s] = percent;
  endfunction

  function automatic void clear_pools();
    for (int s = 0; s < sm_count; s++) begin
      pool[s].delete();
      hot_pages[s] = 0;
    end
  endfunction

  // touch every page of the pools once and wait until all are resident
  task automatic warm_pools(input int timeout, input string phase);
    for (int s = 0; s < sm_count; s++)
      foreach (pool[s][i])
        send(s, pool[s][i].ctx, va_in(pool[s][i].vpn, pool[s][i].size), ACCESS_READ);
    wait_quiet(timeout, phase);
  endtask

  // Map what the waiting warps need, replay every fault and wait until every request has finished.
  task automatic drain(input string phase);
    set_traffic(0);
    for (int s = 0; s < sm_count; s++) begin
      pa_hold[s] = 0;
      pa_ready_percent[s] = 100;
    end
    u_walker.hold_all = 0;
    u_walker.release_all(edge_count);
    u_walker.delay_min = 2;
    u_walker.delay_max = 12;
    u_walker.request_ready_percent = 100;
    u_faults.ready_percent = 100;
    wait_edges(20);
    for (int s = 0; s < sm_count; s++)
      for (int w = 0; w < warp_count; w++)
        if (warps[s][w].state != FREE && !model.is_mapped(warps[s][w].ctx, vpn_of(warps[s][w].va)))
          void'(map_random(warps[s][w].ctx, vpn_of(warps[s][w].va), PAGE_4K));

    // Walks sent before the pages were mapped can still fault, so the handler keeps replaying.
    fault_service = 1;
    u_faults.request_replay(0, '0);
    wait_quiet(3000, phase);
    fault_service = 0;
    for (int i = 0; i < 200 && u_walker.outstanding_walks() > 0; i++)
      wait_edges(1);
    if (u_walker.outstanding_walks() != 0)
      fail($sformatf("%s: walks still outstanding", phase));
    wait_edges(10);
  endtask

  // a pulse on core_rst_n at a random point in the cycle
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    core_rst_n = 0;
    $display("[%0d] core_rst_n asserted", edge_count);
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    core_rst_n = 1;
    $display("[%0d] core_rst_n released", edge_count);
  endtask

  // runs

  // fault records answered by mapping the page and replaying its context
  always @(posedge core_clk)
    if (fault_service && u_faults.records.size() > 0) begin
      logic [36:0] vpn;
      logic [7:0] ctx;
      vpn = u_faults.records[0].vpn;
      ctx = u_faults.records[0].ctx;
      u_faults.records.delete(0);
      if (!model.is_mapped(ctx, vpn))
        void'(map_random(ctx, vpn, PAGE_4K));
      u_faults.request_replay(1, ctx);
    end

  task automatic progress(input string phase);
    $display("[%0d] %s: %0d accepted, %0d PAs, %0d wakes, %0d walks, %0d fault records, %0d errors", edge_count,
             phase, accepted_total, pa_total, wake_total, u_walker.taken, records_seen, bench_log::errors);
  endtask

  task automatic run_traffic(input int cycles, input string phase);
    for (int i = 0; i < cycles; i += 500) begin
      wait_edges(cycles - i < 500 ? cycles - i : 500);
      progress(phase);
    end
  endtask

  // sustained lookups on eight SMs, with a steady window for the throughput figure
  task automatic run_workload();
    page_t shared[$];
    real lookups_per_cycle;
    int waited;

    // pages shared by every SM, in three sizes and with some permissions missing
    for (int i = 0; i < 10; i++) begin
      page_t page;
      page.size = i < 6 ? PAGE_4K : (i < 8 ? PAGE_64K : PAGE_2M);
      page.ctx = i % 2 ? CTX_B : CTX_A;
      page.vpn = new_page(page.size);
      void'(map_random(page.ctx, page.vpn, page.size, i == 3 ? 3'b001 : (i == 4 ? 3'b011 : 3'b111)));
      shared.push_back(page);
    end
    for (int s = 0; s < sm_count; s++) begin
      logic [7:0] ctx;
      ctx = s % 3 == 0 ? CTX_A : (s % 3 == 1 ? CTX_B : CTX_C);
      foreach (shared[i])
        add_pool(s, shared[i].ctx, shared[i].vpn, shared[i].size);
      for (int i = 0; i < 12; i++) begin
        logic [1:0] size;
        logic [36:0] vpn;
        size = i < 9 ? PAGE_4K : PAGE_64K;
        vpn = new_page(size);
        void'(map_random(ctx, vpn, size, i == 5 ? 3'b010 : 3'b111));
        add_pool(s, ctx, vpn, size);
      end
    end

    // warm up: misses, walks and fills until every page has been translated once
    $display("[%0d] workload: warm-up", edge_count);
    u_walker.delay_min = 6;
    u_walker.delay_max = 40;
    set_traffic(100);
    waited = 0;
    forever begin
      bit all_seen = 1;
      for (int s = 0; s < sm_count; s++)
        foreach (pool[s][i])
          if (!pool[s][i].seen)
            all_seen = 0;
      if (all_seen)
        break;
      if (waited >= 5000) begin
        fail("workload: pages not resident after 5000 cycles of warm-up");
        break;
      end
      wait_edges(50);
      waited += 50;
      if (waited % 500 == 0)
        progress("workload warm-up");
    end
    wait_edges(300);

    // steady window of hits with pa_ready high
    $display("[%0d] workload: steady window", edge_count);
    window_accepts = 0;
    window_edges = 0;
    window_open = 1;
    wait_edges(1200);
    window_open = 0;
    lookups_per_cycle = real'(window_accepts) / real'(window_edges);
    $display("[%0d] workload: %0d lookups in %0d cycles", edge_count, window_accepts, window_edges);
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);

    // busy phase: new pages, faults, stalls, invalidations and register reads
    $display("[%0d] workload: mixed traffic", edge_count);
    for (int s = 0; s < sm_count; s++) begin
      logic [7:0] ctx;
      ctx = s % 3 == 0 ? CTX_A : (s % 3 == 1 ? CTX_B : CTX_C);
      for (int i = 0; i < 14; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        if (i < 12)
          void'(map_random(ctx, vpn, PAGE_4K));
        add_pool(s, ctx, vpn, PAGE_4K);
      end
      pa_ready_percent[s] = s < 4 ? 70 : 100;
    end
    u_walker.request_ready_percent = 70;
    u_walker.delay_max = 60;
    fault_service = 1;
    fork
      run_traffic(2000, "workload mixed");
      begin
        wait_edges(300);
        for (int i = 0; i < 3; i++) begin
          void'(map_random(shared[i].ctx, shared[i].vpn, shared[i].size));
          invalidate(INVALIDATE_PAGE, shared[i].ctx, shared[i].vpn, shared[i].size);
        end
        for (int i = 0; i < 4; i++)
          void'(map_random(CTX_C, pool[2][10 + i].vpn, pool[2][10 + i].size));
        invalidate(INVALIDATE_CONTEXT, CTX_C);
        void'(map_random(shared[8].ctx, shared[8].vpn, shared[8].size));
        invalidate(INVALIDATE_ALL, '0);
      end
    join
    fault_service = 0;
  endtask

  // one walk for a page that many warps and SMs miss on, and large pages
  task automatic run_miss_merge();
    logic [36:0] vpn;
    logic [7:0] contexts [3];
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    contexts = '{CTX_A, CTX_B, CTX_C};

    // every SM and four warps of each on one page of each size
    for (int size = 0; size < 3; size++) begin
      $display("[%0d] miss_merge: every SM on one page of size %0d", edge_count, size);
      u_walker.delay_min = 60;
      u_walker.delay_max = 80;
      vpn = new_page(2'(size));
      void'(map_random(contexts[size], vpn, 2'(size)));
      reg_read(REG_L2_MISSES, misses_before);
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < sm_count; s++)
          send(s, contexts[size], size == 0 ? va_in(vpn, PAGE_4K) : {vpn[36:0] | 37'(k), 12'(random_range(0, 4095))},
               random_access());
      wait_quiet(2000, "miss_merge one page");

      // The later warps of each SM merge into its first one's entry, so each slice looks the page up once.
      if (size == 0) begin
        reg_read(REG_L2_MISSES, misses_after);
        if (walks_for_page[page_key(contexts[size], vpn)] != 1)
          fail($sformatf("%0d walks for one page missed by every SM", walks_for_page[page_key(contexts[size], vpn)]));
        if (misses_after - misses_before != 32'(SMS))
          fail($sformatf("L2_MISSES rose by %0d for one page missed by four warps of each of %0d SMs",
                         misses_after - misses_before, SMS));
      end
      progress("miss_merge");
    end
    merge_every_entry();

    // merges across slices on a small set of shared pages
    $display("[%0d] miss_merge: merges across slices", edge_count);
    u_walker.delay_min = 20;
    u_walker.delay_max = 60;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] size;
      size = 2'(i % 3);
      vpn = new_page(size);
      void'(map_random(contexts[i % 3], vpn, size, 3'(random_range(1, 7))));
      for (int s = 0; s < sm_count; s++)
        add_pool(s, contexts[i % 3], vpn, size);
    end
    set_traffic(40);
    run_traffic(1500, "miss_merge shared pages");
    set_traffic(0);
    wait_quiet(2000, "miss_merge shared pages");
    clear_pools();

    // A 2 MiB (or 64 KiB) install over two resident 4 KiB entries of its region: a later request for either
    // page returns the old or the new translation of that page, never the other page's.
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    for (int trial = 0; trial < 6; trial++) begin
      int s;
      logic [1:0] size;
      logic [36:0] region;
      logic [36:0] page_a;
      logic [36:0] page_b;
      logic [36:0] page_c;
      s = (2 * trial + 1) % SMS;
      size = trial < 4 ? PAGE_2M : PAGE_64K;
      $display("[%0d] miss_merge: size %0d install over two 4 KiB entries in SM %0d", edge_count, size, s);
      region = new_page(size);
      page_a = region | 37'(1);
      page_b = region | 37'(2);
      page_c = region | 37'(size == PAGE_2M ? 300 : 9);
      void'(map_random(CTX_D, page_a, PAGE_4K));
      void'(map_random(CTX_D, page_b, PAGE_4K, 3'b001));
      for (int k = 0; k < 2; k++) begin
        send(s, CTX_D, va_in(page_a, PAGE_4K));
        send(s, CTX_D, va_in(page_b, PAGE_4K), ACCESS_WRITE);
        send((s + 1) % SMS, CTX_D, va_in(page_a, PAGE_4K));
      end
      wait_quiet(1000, "miss_merge resident 4 KiB pages");
      void'(map_random(CTX_D, region, size, 3'b011));
      send(s, CTX_D, va_in(page_c, PAGE_4K));
      for (int k = 0; k < 48; k++) begin
        send(s, CTX_D, va_in(k % 2 ? page_b : page_a, PAGE_4K), random_access());
        send((s + 1) % SMS, CTX_D, va_in(page_c | 37'(k % 2), PAGE_4K), random_access(), edge_count + k);
      end
      wait_quiet(2000, "miss_merge large install");
    end
    for (int round = 0; round < 3; round++)
      install_over_many(round);

    // A walker fill of a 64 KiB page and an L2-hit fill of the same page through its other VPN land a few
    // cycles apart in one slice, while another warp of the slice misses on a third page.
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    for (int trial = 0; trial < 8; trial++) begin
      int s;
      logic [36:0] page;
      logic [36:0] third;
      longint release_at;
      s = trial % SMS;
      $display("[%0d] miss_merge: walker and L2-hit fills of one 64 KiB page, offset %0d, SM %0d", edge_count,
               trial, s);
      page = new_page(PAGE_64K);
      third = new_page(PAGE_4K);
      void'(map_random(CTX_A, page, PAGE_64K));
      void'(map_random(CTX_A, third, PAGE_4K));
      send((s + 1) % SMS, CTX_A, va_in(page | 37'(2), PAGE_4K));
      wait_quiet(500, "miss_merge L2 fill");
      u_walker.hold_page(CTX_A, page | 37'(1), PAGE_4K);
      u_walker.hold_page(CTX_A, third, PAGE_4K);
      send(s, CTX_A, va_in(page | 37'(1), PAGE_4K));
      wait_walker(CTX_A, page | 37'(1), PAGE_4K);
      release_at = edge_count + 14;
      void'(u_walker.release_page(CTX_A, page | 37'(1), PAGE_4K, release_at));
      send(s, CTX_A, va_in(page | 37'(2), PAGE_4K), ACCESS_READ, release_at - 12 + trial);
      send(s, CTX_A, va_in(third, PAGE_4K), ACCESS_READ, release_at - 1 + trial % 4);
      wait_edges(60);
      void'(u_walker.release_page(CTX_A, third, PAGE_4K, edge_count));
      wait_quiet(1000, "miss_merge adjacent fills");
    end

    // A 4 KiB and a 64 KiB translation that overlap are filled close together, then both VPNs are requested.
    for (int trial = 0; trial < 4; trial++) begin
      int s;
      logic [36:0] region;
      s = (2 * trial) % SMS;
      $display("[%0d] miss_merge: overlapping 4 KiB and 64 KiB fills in SM %0d", edge_count, s);
      region = new_page(PAGE_64K);
      void'(map_random(CTX_B, region | 37'(1), PAGE_4K));
      u_walker.hold_page(CTX_B, region, PAGE_64K);
      send(s, CTX_B, va_in(region | 37'(1), PAGE_4K));
      wait_walker(CTX_B, region | 37'(1), PAGE_4K);
      void'(map_random(CTX_B, region, PAGE_64K));
      send(s, CTX_B, va_in(region | 37'(5), PAGE_4K));
      for (int i = 0; i < 200 && u_walker.waiting_walks(CTX_B, region, PAGE_64K) < 2; i++)
        wait_edges(1);
      u_walker.oldest_first = trial % 2;
      void'(u_walker.release_page(CTX_B, region, PAGE_64K, edge_count));
      for (int k = 0; k < 12; k++)
        send(s, CTX_B, va_in(region | 37'(k % 2 ? 5 : 1), PAGE_4K), random_access(), edge_count + k);
      wait_quiet(1000, "miss_merge overlapping fills");
      u_walker.oldest_first = 0;
    end
    install_back_to_back();
  endtask

  // Every SM misses on as many pages as its pending-miss table holds, then sends a second warp for each page that
  // found an entry. The second warps must merge into those entries, so nothing is woken while the walks are held.
  task automatic merge_every_entry();
    logic [36:0] pages [MAX_PENDING];
    int asleep [SMS];
    longint wakes_before;

    $display("[%0d] miss_merge: a second warp on each entry of full pending-miss tables", edge_count);
    foreach (pages[i]) begin
      pages[i] = new_page(PAGE_4K);
      void'(map_random(CTX_D, pages[i], PAGE_4K));
      u_walker.hold_page(CTX_D, pages[i], PAGE_4K);
    end

    // Warps dropped by a full table wait, so that their retries neither fill the table again nor wake anything.
    for (int s = 0; s < sm_count; s++) begin
      resend_delay[s] = 2000;
      foreach (pages[i])
        send(s, CTX_D, va_in(pages[i], PAGE_4K), random_access());
    end
    wait_edges(3 * MAX_PENDING + 30);

    // a second warp for each page that sleeps
    wakes_before = wake_total;
    for (int s = 0; s < sm_count; s++) begin
      asleep[s] = 0;
      for (int w = 0; w < warp_count; w++)
        if (warps[s][w].state == BUSY && warps[s][w].ctx == CTX_D) begin
          send(s, CTX_D, va_in(vpn_of(warps[s][w].va), PAGE_4K), random_access());
          asleep[s]++;
        end
    end
    wait_edges(MAX_PENDING + 40);
    if (wake_total != wakes_before)
      fail($sformatf("%0d warps woken while their pages waited in full pending-miss tables", wake_total - wakes_before));
    for (int s = 0; s < sm_count; s++)
      if (busy_warps(s) != 2 * asleep[s])
        fail($sformatf("SM %0d: %0d warps asleep, %0d expected on %0d pending pages", s, busy_warps(s), 2 * asleep[s],
                       asleep[s]));
    $display("[%0d] miss_merge: %0d pending pages in SM 0, releasing walks", edge_count, asleep[0]);

    for (int s = 0; s < sm_count; s++)
      resend_delay[s] = 0;
    u_walker.release_all(edge_count);
    wait_quiet(2000, "miss_merge full pending-miss tables");
  endtask

  // A walker fill of a 4 KiB page and an L2-hit fill of the 64 KiB page that covers it reach slice 0 in consecutive
  // cycles, so the second install must replace the entry that the first is still writing. Slice 0 keeps an odd
  // number of entries ahead of the pair, so that two entries left matching would read a third entry's word.
  task automatic install_back_to_back();
    logic [36:0] probe;
    logic [36:0] regions [5];
    int latency;
    int installed;

    $display("[%0d] miss_merge: overlapping installs in consecutive cycles in slice 0", edge_count);
    invalidate(INVALIDATE_ALL, '0);
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;

    // the L2 holds each 64 KiB page through VPN 5 of the region, and an L2 hit's wake latency is measured
    probe = new_page(PAGE_4K, 5);
    void'(map_random(CTX_C, probe, PAGE_4K));
    send(4, CTX_C, va_in(probe, PAGE_4K));
    foreach (regions[i]) begin
      regions[i] = new_page(PAGE_64K);
      void'(map_random(CTX_C, regions[i], PAGE_64K));
      send(4, CTX_C, va_in(regions[i] | 37'(5), PAGE_4K));
    end
    wait_quiet(1000, "miss_merge 64 KiB pages in the L2");
    send(0, CTX_C, va_in(probe, PAGE_4K));
    wait_quiet(500, "miss_merge L2 hit latency");
    latency = wake_age[0];
    installed = 1;

    foreach (regions[trial]) begin
      logic [36:0] walked;
      logic [36:0] filler;
      longint release_at;
      walked = regions[trial] | 37'(1);

      // the walk carries the 4 KiB mapping, the L2 still the 64 KiB one
      void'(map_random(CTX_C, walked, PAGE_4K));
      u_walker.hold_page(CTX_C, walked, PAGE_4K);
      send(0, CTX_C, va_in(walked, PAGE_4K));
      wait_walker(CTX_C, walked, PAGE_4K);

      // The walker answers at release_at and the cluster takes it at the next edge, so its wakes show 4 or 5
      // edges later. The L2 hit is timed to wake one edge after them, give or take two.
      release_at = edge_count + 24;
      void'(u_walker.release_page(CTX_C, walked, PAGE_4K, release_at));
      send(0, CTX_C, va_in(regions[trial] | 37'(5), PAGE_4K), ACCESS_READ, release_at + 5 - latency + trial - 2);
      wait_quiet(500, "miss_merge back-to-back installs");
      installed++;

      // both pages once more, and a new page that makes the count of entries odd again
      for (int k = 0; k < 4; k++)
        send(0, CTX_C, va_in(k % 2 ? walked : regions[trial] | 37'(5), PAGE_4K), random_access());
      filler = new_page(PAGE_4K);
      void'(map_random(CTX_C, filler, PAGE_4K));
      send(0, CTX_C, va_in(filler, PAGE_4K));
      wait_quiet(500, "miss_merge after back-to-back installs");
      installed++;
    end
    $display("[%0d] miss_merge: L2 hit wakes %0d cycles after acceptance, %0d entries installed in slice 0", edge_count,
             latency, installed);
  endtask

  // A 2 MiB install over 24 resident 4 KiB entries of its region, in every slice. Each round starts from empty
  // micro-TLBs with a different number of unrelated entries ahead of the region's.
  task automatic install_over_many(input int round);
    logic [36:0] region;
    logic [36:0] pages [$];
    logic [36:0] vpn;
    $display("[%0d] miss_merge: 2 MiB install over 24 resident 4 KiB entries in every slice, round %0d", edge_count,
             round);
    invalidate(INVALIDATE_ALL, '0);
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < (3 * round + s) % 7 + 1; i++) begin
        vpn = new_page(PAGE_4K);
        void'(map_random(CTX_B, vpn, PAGE_4K));
        send(s, CTX_B, va_in(vpn, PAGE_4K));
      end
    wait_quiet(1000, "miss_merge unrelated entries");
    region = new_page(PAGE_2M);
    while (pages.size() < 24) begin
      bit known;
      vpn = region | 37'(random_range(1, 511));
      known = 0;
      foreach (pages[i])
        if (pages[i] == vpn)
          known = 1;
      if (!known) begin
        pages.push_back(vpn);
        void'(map_random(CTX_C, vpn, PAGE_4K, 3'(random_range(1, 7))));
      end
    end
    for (int s = 0; s < sm_count; s++)
      foreach (pages[i])
        send(s, CTX_C, va_in(pages[i], PAGE_4K), random_access());
    wait_quiet(3000, "miss_merge resident entries");
    void'(map_random(CTX_C, region, PAGE_2M));
    for (int s = 0; s < sm_count; s++) begin
      send(s, CTX_C, {region, 12'h000});
      for (int k = 0; k < 2; k++)
        foreach (pages[i])
          send(s, CTX_C, va_in(pages[i], PAGE_4K), random_access());
    end
    wait_quiet(3000, "miss_merge install over many entries");
  endtask

  // contention on one bank from eight slices
  task automatic run_crossbar();
    logic [36:0] pages [SMS][6];
    logic [36:0] fills [16];
    int walks_before;
    int counts [SMS];
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;

    // every way of nine sets in every bank, the sets one index bit apart, filled by one slice and read by another
    $display("[%0d] crossbar: four ways of nine sets in every bank", edge_count);
    u_walker.delay_min = 2;
    u_walker.delay_max = 10;
    begin
      logic [36:0] ways [SMS][$];
      for (int bank = 0; bank < sm_count; bank++)
        for (int set = 0; set < 9; set++)
          for (int way = 0; way < 4; way++) begin
            logic [36:0] vpn;
            vpn = new_page(PAGE_4K, bank, set == 0 ? 8'hd6 : 8'hd6 ^ (1 << (set - 1)));
            void'(map_random(CTX_D, vpn, PAGE_4K, 3'(random_range(1, 7))));
            ways[bank].push_back(vpn);
            send(bank, CTX_D, va_in(vpn, PAGE_4K));
          end
      wait_quiet(6000, "crossbar ways filled");
      reg_read(REG_L2_HITS, hits_before);
      reg_read(REG_L2_MISSES, misses_before);
      for (int bank = 0; bank < sm_count; bank++)
        foreach (ways[bank][i])
          send((bank + 4) % SMS, CTX_D, va_in(ways[bank][i], PAGE_4K), random_access());
      wait_quiet(6000, "crossbar ways read back");
      reg_read(REG_L2_HITS, hits_after);
      reg_read(REG_L2_MISSES, misses_after);
      if (hits_after - hits_before != 288 || misses_after != misses_before)
        fail($sformatf("L2_HITS rose by %0d and L2_MISSES by %0d reading back 288 pages held in the L2",
                       hits_after - hits_before, misses_after - misses_before));
      progress("crossbar ways");
    end

    // eight slices miss on pages of bank 5, each page in its own set
    $display("[%0d] crossbar: eight slices miss to bank 5", edge_count);
    u_walker.delay_min = 20;
    u_walker.delay_max = 40;
    for (int s = 0; s < sm_count; s++)
      for (int k = 0; k < 6; k++) begin
        pages[s][k] = new_page(PAGE_4K, 5, s * 6 + k);
        void'(map_random(CTX_A, pages[s][k], PAGE_4K));
      end
    walks_before = walks_sent;
    walk_order.delete();
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < sm_count; s++)
        send(s, CTX_A, va_in(pages[s][k], PAGE_4K), random_access());
    wait_quiet(3000, "crossbar misses");

    // Round-robin arbitration: no slice gets a third walk before every slice has had one.
    for (int s = 0; s < sm_count; s++)
      counts[s] = 0;
    begin
      int index = 0;
      bit all_served = 0;
      foreach (walk_order[i]) begin
        int owner = -1;
        for (int s = 0; s < sm_count; s++)
          for (int k = 0; k < 6; k++)
            if (walk_order[i] == pages[s][k])
              owner = s;
        if (owner < 0)
          continue;
        counts[owner]++;
        all_served = 1;
        for (int s = 0; s < sm_count; s++)
          if (counts[s] == 0)
            all_served = 0;
        if (all_served)
          break;
        if (counts[owner] >= 3)
          fail($sformatf("slice %0d got a third walk before every slice had one", owner));
      end
    end
    if (walks_sent - walks_before != 48)
      fail($sformatf("%0d walks for 48 distinct pages", walks_sent - walks_before));

    // every slice takes another slice's pages from the L2
    $display("[%0d] crossbar: eight slices hit bank 5", edge_count);
    reg_read(REG_L2_HITS, hits_before);
    reg_read(REG_L2_MISSES, misses_before);
    walks_before = walks_sent;
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < sm_count; s++)
        send(s, CTX_A, va_in(pages[(s + 1) % SMS][k], PAGE_4K));
    wait_quiet(3000, "crossbar L2 hits");
    reg_read(REG_L2_HITS, hits_after);
    reg_read(REG_L2_MISSES, misses_after);
    if (hits_after - hits_before != 48)
      fail($sformatf("L2_HITS rose by %0d for 48 L2 hits", hits_after - hits_before));
    if (misses_after != misses_before)
      fail($sformatf("L2_MISSES rose by %0d with every page in the L2",
                     misses_after - misses_before));
    if (walks_sent != walks_before)
      fail("walks sent for pages held in the L2");

    // every slice on the same pages at once
    $display("[%0d] crossbar: eight slices on the same six pages", edge_count);
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < sm_count; s++)
        send(s, CTX_A, va_in(pages[3][k], PAGE_4K), random_access());
    wait_quiet(3000, "crossbar shared pages");
    progress("crossbar");

    // sixteen walker fills for bank 2 answered back to back
    $display("[%0d] crossbar: back-to-back walker fills to bank 2", edge_count);
    u_walker.hold_all = 1;
    for (int i = 0; i < 16; i++) begin
      fills[i] = new_page(PAGE_4K, 2, 64 + i);
      void'(map_random(CTX_B, fills[i], PAGE_4K, 3'(random_range(1, 7))));
      send(i % SMS, CTX_B, va_in(fills[i], PAGE_4K), random_access());
    end
    begin
      int last = -1;
      int stable = 0;
      while (u_walker.outstanding_walks() < 16 && stable < 80) begin
        wait_edges(1);
        stable = u_walker.outstanding_walks() == last ? stable + 1 : 0;
        last = u_walker.outstanding_walks();
      end
      $display("[%0d] crossbar: %0d walks held, releasing", edge_count, u_walker.outstanding_walks());
    end
    u_walker.oldest_first = 1;
    u_walker.release_all(edge_count);
    u_walker.hold_all = 0;
    wait_quiet(2000, "crossbar back-to-back fills");
    u_walker.oldest_first = 0;

    // the bank holds each fill with its data
    reg_read(REG_L2_HITS, hits_before);
    for (int i = 0; i < 16; i++)
      send((i + 4) % SMS, CTX_B, va_in(fills[i], PAGE_4K), random_access());
    wait_quiet(2000, "crossbar fills read back");
    reg_read(REG_L2_HITS, hits_after);
    if (hits_after - hits_before != 16)
      fail($sformatf("L2_HITS rose by %0d for 16 fills read back",
                     hits_after - hits_before));
    l2_every_bank_set();
    l2_after_sweep();
    l2_large_page_ways();

    // walk requests under backpressure
    $display("[%0d] crossbar: walk_req_ready low at random", edge_count);
    u_walker.request_ready_percent = 30;
    u_walker.delay_min = 2;
    u_walker.delay_max = 30;
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 24; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K, (s + i) % SMS);
        void'(map_random(CTX_C, vpn, PAGE_4K));
        add_pool(s, CTX_C, vpn, PAGE_4K);
      end
    set_traffic(60);
    run_traffic(1000, "crossbar walk backpressure");
  endtask

  // One page in each of the 256 sets of each of the eight banks, so that every set of every bank takes a fill and
  // then answers a lookup from a slice that never held the page. The sets go in chunks of 32, and each chunk is read
  // back while the next is filled. One page for each set number, set s in bank s mod 8, is then remapped and removed
  // by a context invalidation, after which every one must miss.
  task automatic l2_every_bank_set();
    localparam int CHUNK = 32;
    logic [36:0] pages [SMS][256];
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    int walks_before;
    int lost;

    $display("[%0d] crossbar: a page in every set of every bank", edge_count);
    invalidate(INVALIDATE_ALL, '0);
    u_walker.delay_min = 1;
    u_walker.delay_max = 4;
    reg_read(REG_L2_HITS, hits_before);
    reg_read(REG_L2_MISSES, misses_before);
    walks_before = walks_sent;

    // fill one chunk while the one before is read back
    for (int chunk = 0; chunk <= 256 / CHUNK; chunk++) begin
      for (int set = CHUNK * chunk; set < CHUNK * (chunk + 1) && set < 256; set++)
        for (int bank = 0; bank < sm_count; bank++) begin
          pages[bank][set] = new_page(PAGE_4K, bank, set);
          void'(map_random(CTX_B, pages[bank][set], PAGE_4K, 3'(random_range(1, 7))));
          send((bank + set) % SMS, CTX_B, va_in(pages[bank][set], PAGE_4K));
        end
      if (chunk > 0)
        for (int set = CHUNK * (chunk - 1); set < CHUNK * chunk; set++)
          for (int bank = 0; bank < sm_count; bank++)
            send((bank + set + 4) % SMS, CTX_B, va_in(pages[bank][set], PAGE_4K), random_access());
      wait_quiet(3000, "crossbar every bank and set");
    end

    // one miss and one hit for each page, and no page walked twice
    reg_read(REG_L2_HITS, hits_after);
    reg_read(REG_L2_MISSES, misses_after);
    $display("[%0d] crossbar: L2_HITS rose by %0d and L2_MISSES by %0d over 2048 sets", edge_count,
             hits_after - hits_before, misses_after - misses_before);
    if (hits_after - hits_before != 2048 || misses_after - misses_before != 2048)
      fail($sformatf("L2_HITS rose by %0d and L2_MISSES by %0d for 2048 pages filled and read back once each",
                     hits_after - hits_before, misses_after - misses_before));
    if (walks_sent - walks_before != 2048)
      fail($sformatf("%0d walks for 2048 pages, one in each set of each bank", walks_sent - walks_before));
    lost = 0;
    for (int bank = 0; bank < sm_count; bank++)
      for (int set = 0; set < 256; set++)
        if (walks_for_page[page_key(CTX_B, pages[bank][set])] != 1) begin
          lost++;
          if (lost <= 8)
            fail($sformatf("bank %0d set %0d: VPN %h walked %0d times, so its fill was not kept", bank, set,
                           pages[bank][set], walks_for_page[page_key(CTX_B, pages[bank][set])]));
        end

    // after the sweep no set may answer with the old translation
    $display("[%0d] crossbar: the 256 sets after a context invalidation", edge_count);
    for (int set = 0; set < 256; set++)
      void'(map_random(CTX_B, pages[set % SMS][set], PAGE_4K, 3'(random_range(1, 7))));
    invalidate(INVALIDATE_CONTEXT, CTX_B);
    reg_read(REG_L2_HITS, hits_before);
    for (int set = 0; set < 256; set++)
      send((set + 6) % SMS, CTX_B, va_in(pages[set % SMS][set], PAGE_4K), random_access());
    wait_quiet(6000, "crossbar every set after invalidation");
    reg_read(REG_L2_HITS, hits_after);
    if (hits_after != hits_before)
      fail($sformatf("L2_HITS rose by %0d for pages removed by a context invalidation", hits_after - hits_before));
    progress("crossbar every bank and set");
  endtask

  // read the first pages of one L2 set from one slice, and count the bank's hits and misses
  task automatic l2_read_set(input int s, input logic [7:0] ctxs [4], input logic [36:0] vpns [4], input int count,
                             input int hits_expected, input int misses_expected, input string phase);
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    reg_read(REG_L2_HITS, hits_before);
    reg_read(REG_L2_MISSES, misses_before);
    for (int i = 0; i < count; i++)
      send(s, ctxs[i], va_in(vpns[i], PAGE_4K), random_access());
    wait_quiet(1000, phase);
    reg_read(REG_L2_HITS, hits_after);
    reg_read(REG_L2_MISSES, misses_after);
    if (hits_after - hits_before != 32'(hits_expected) || misses_after - misses_before != 32'(misses_expected))
      fail($sformatf("%s: L2_HITS rose by %0d and L2_MISSES by %0d from slice %0d, expected %0d and %0d", phase,
                     hits_after - hits_before, misses_after - misses_before, s, hits_expected, misses_expected));
  endtask

  // Only the sweep itself clears L2 entries. One set of bank 3 holds a page of another context through a context
  // sweep, then takes three pages of the swept context, and every entry must keep hitting from slices that never
  // held it. A page invalidation in the same set then removes one page, whose refill must keep hitting as well.
  task automatic l2_after_sweep();
    localparam logic [7:0] SET = 8'h60;
    logic [7:0] ctxs [4];
    logic [36:0] vpns [4];
    int walks_before;

    $display("[%0d] crossbar: one L2 set through a context sweep and a page invalidation", edge_count);
    u_walker.delay_min = 2;
    u_walker.delay_max = 10;
    ctxs = '{CTX_A, CTX_C, CTX_C, CTX_C};
    foreach (vpns[i]) begin
      vpns[i] = new_page(PAGE_4K, 3, SET);
      void'(map_random(ctxs[i], vpns[i], PAGE_4K));
    end

    // a page of each context before the sweep
    for (int i = 0; i < 2; i++)
      send(0, ctxs[i], va_in(vpns[i], PAGE_4K));
    wait_quiet(1000, "crossbar set before the sweep");
    void'(map_random(CTX_C, vpns[1], PAGE_4K));
    invalidate(INVALIDATE_CONTEXT, CTX_C);

    // the other context's page hits, the swept one walks again
    walks_before = walks_sent;
    l2_read_set(1, ctxs, vpns, 2, 1, 1, "crossbar set after the sweep");
    if (walks_sent - walks_before != 1)
      fail($sformatf("%0d walks after a context sweep for one swept page and one kept page",
                     walks_sent - walks_before));

    // two more pages of the swept context fill the set
    send(1, ctxs[2], va_in(vpns[2], PAGE_4K));
    send(1, ctxs[3], va_in(vpns[3], PAGE_4K));
    wait_quiet(1000, "crossbar set filled after the sweep");
    walks_before = walks_sent;
    l2_read_set(2, ctxs, vpns, 4, 4, 0, "crossbar set read after the sweep");
    l2_read_set(4, ctxs, vpns, 4, 4, 0, "crossbar set read again after the sweep");

    // a page invalidation of one of them, then its refill
    void'(map_random(CTX_C, vpns[2], PAGE_4K));
    invalidate(INVALIDATE_PAGE, CTX_C, vpns[2], PAGE_4K);
    l2_read_set(5, ctxs, vpns, 4, 3, 1, "crossbar set after the page invalidation");
    l2_read_set(6, ctxs, vpns, 4, 4, 0, "crossbar set read after the refill");
    l2_read_set(7, ctxs, vpns, 4, 4, 0, "crossbar set read again after the refill");
    if (walks_sent - walks_before != 1)
      fail($sformatf("%0d walks for a set of four held pages after one page invalidation",
                     walks_sent - walks_before));
    progress("crossbar set after the sweep");
  endtask

  // A 2 MiB translation is held in each way of bank 0, in four sets of its region that hold 0 to 3 other pages
  // ahead of it. A 4 KiB page invalidation in a fifth set of the region must clear all four entries.
  task automatic l2_large_page_ways();
    logic [36:0] region;
    logic [7:0] sets [5];
    int new_id;

    $display("[%0d] crossbar: a 2 MiB translation in each way of bank 0", edge_count);
    invalidate(INVALIDATE_ALL, '0);
    region = new_page(PAGE_2M);
    foreach (sets[w]) begin
      bit known;
      do begin
        sets[w] = region[10:3] | 8'(random_range(0, 63));
        known = 0;
        for (int v = 0; v < w; v++)
          if (sets[v] == sets[w])
            known = 1;
      end while (known);
    end

    // other pages ahead of the translation in its set
    for (int w = 1; w < 4; w++)
      for (int k = 0; k < w; k++) begin
        logic [36:0] other;
        other = new_page(PAGE_4K, 0, sets[w]);
        void'(map_random(CTX_E, other, PAGE_4K));
        send((w + 3 * k) % SMS, CTX_E, va_in(other, PAGE_4K));
      end
    wait_quiet(1000, "crossbar other ways");

    // each set misses once, from a slice that has not installed the page
    void'(map_random(CTX_E, region, PAGE_2M));
    for (int w = 0; w < 4; w++) begin
      send(1 + w, CTX_E, va_in({region[36:11], sets[w], 3'd0}, PAGE_4K));
      wait_quiet(500, "crossbar 2 MiB fills");
    end

    // remap, invalidate one page elsewhere in the region, and read each set again
    new_id = map_random(CTX_E, region, PAGE_2M);
    invalidate(INVALIDATE_PAGE, CTX_E, {region[36:11], sets[4], 3'(random_range(0, 7))}, PAGE_4K);
    for (int w = 0; w < 4; w++) begin
      send((5 + w) % SMS, CTX_E, va_in({region[36:11], sets[w], 3'd0}, PAGE_4K), ACCESS_READ, 0, new_id);
      wait_quiet(500, "crossbar 2 MiB after the page invalidation");
    end
  endtask

  // PA stalls, a full pending-miss table beside hits, and stalls across installs and invalidations
  task automatic run_backpressure();
    logic [36:0] missing [$];
    int capacity;
    int low_before;
    longint pas_before;

    // random stalls on every PA port, and long holds on one at a time
    $display("[%0d] backpressure: random PA stalls", edge_count);
    for (int s = 0; s < sm_count; s++) begin
      for (int i = 0; i < 12; i++) begin
        logic [36:0] vpn;
        logic [1:0] size;
        size = i < 10 ? PAGE_4K : PAGE_64K;
        vpn = new_page(size);
        void'(map_random(s % 2 ? CTX_A : CTX_B, vpn, size, 3'(random_range(1, 7))));
        add_pool(s, s % 2 ? CTX_A : CTX_B, vpn, size);
      end
      pa_ready_percent[s] = 50;
    end
    u_walker.delay_min = 10;
    u_walker.delay_max = 40;
    set_traffic(100);
    for (int i = 0; i < 5; i++) begin
      int s = random_range(0, SMS - 1);
      pa_hold[s] = 1;
      wait_edges(random_range(30, 80));
      pa_hold[s] = 0;
      wait_edges(random_range(100, 200));
    end
    progress("backpressure stalls");
    set_traffic(0);
    for (int s = 0; s < sm_count; s++)
      pa_ready_percent[s] = 100;
    wait_quiet(2000, "backpressure stalls");

    // SM 6: every pending-miss entry waits on a held walk while its hits go on
    $display("[%0d] backpressure: full pending-miss table in slice 6 with hits going on", edge_count);
    clear_pools();
    for (int i = 0; i < 8; i++) begin
      logic [36:0] vpn;
      vpn = new_page(PAGE_4K);
      void'(map_random(CTX_C, vpn, PAGE_4K));
      add_pool(6, CTX_C, vpn, PAGE_4K);
    end
    warm_pools(1000, "backpressure warm slice 6");
    for (int i = 0; i < MAX_PENDING + 6; i++) begin
      logic [36:0] vpn;
      vpn = new_page(PAGE_4K);
      void'(map_random(CTX_C, vpn, PAGE_4K));
      u_walker.hold_page(CTX_C, vpn, PAGE_4K);
      missing.push_back(vpn);
      send(6, CTX_C, va_in(vpn, PAGE_4K), ACCESS_READ, edge_count + 4 + 3 * i);
    end

    // Warps dropped by the full table wait before they send again, so that the hits get the port.
    resend_delay[6] = 100;
    traffic_percent[6] = 70;
    wait_edges(3 * (MAX_PENDING + 6) + 20);

    // the pages that found a free entry sleep, in the order sent
    begin
      bit asleep [$];
      for (int i = 0; i < missing.size(); i++)
        asleep.push_back(0);
      for (int w = 0; w < warp_count; w++)
        if (warps[6][w].state == BUSY && edge_count - warps[6][w].accepted > 20)
          foreach (missing[i])
            if (vpn_of(warps[6][w].va) == missing[i])
              asleep[i] = 1;
      capacity = 0;
      while (capacity < asleep.size() && asleep[capacity])
        capacity++;
      foreach (asleep[i])
        if (asleep[i] && i >= capacity)
          fail($sformatf("slice 6: page %0d sleeps although page %0d found the table full", i, capacity));
      $display("[%0d] backpressure: %0d pending-miss entries in slice 6", edge_count, capacity);
      if (capacity < MIN_PENDING || capacity > MAX_PENDING)
        fail($sformatf("slice 6 holds %0d pending misses, outside %0d to %0d", capacity, MIN_PENDING,
                       MAX_PENDING));
    end

    // later pages are dropped and woken at once, and hits go on at full rate
    low_before = ready_low_edges[6];
    pas_before = pa_total;
    for (int t = 0; t < 300; t++) begin
      wait_edges(1);
      for (int w = 0; w < warp_count; w++) begin
        int index;
        if (warps[6][w].state != BUSY)
          continue;
        index = -1;
        foreach (missing[i])
          if (vpn_of(warps[6][w].va) == missing[i])
            index = i;
        if (index >= capacity && edge_count - 1 - warps[6][w].accepted > DROP_WAKE_LIMIT)
          fail($sformatf("%s: miss to a full pending-miss table not woken within %0d cycles", warp_text(6, w),
                         DROP_WAKE_LIMIT));
      end
    end
    if (ready_low_edges[6] != low_before)
      fail($sformatf("sm6_req_ready low for %0d cycles while the pending-miss table was full",
                     ready_low_edges[6] - low_before));
    $display("[%0d] backpressure: %0d PAs while the table was full, releasing walks", edge_count,
             pa_total - pas_before);
    if (pa_total - pas_before < 120)
      fail($sformatf("only %0d hits in 300 cycles while the pending-miss table was full", pa_total - pas_before));
    resend_delay[6] = 0;
    traffic_percent[6] = 0;
    u_walker.release_all(edge_count);
    wait_quiet(2000, "backpressure full table");

    // pa_ready low across an install and an invalidation, whose completion waits for the older PAs
    for (int trial = 0; trial < 3; trial++) begin
      logic [36:0] victim;
      logic [36:0] fresh;
      int s = 1 + trial;
      $display("[%0d] backpressure: SM %0d stalled across an install and a scope %0d invalidation", edge_count, s,
               2 - trial);
      clear_pools();
      for (int i = 0; i < 10; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        void'(map_random(CTX_D, vpn, PAGE_4K));
        add_pool(s, CTX_D, vpn, PAGE_4K);
      end
      warm_pools(1000, "backpressure warm");
      victim = pool[s][0].vpn;
      hot_pages[s] = 2;
      hot_percent = 60;
      traffic_percent[s] = 100;
      u_walker.delay_min = 3;
      u_walker.delay_max = 6;
      wait_edges(20);
      pa_hold[s] = 1;
      wait_edges(3);
      fresh = new_page(PAGE_4K);
      void'(map_random(CTX_D, fresh, PAGE_4K));
      send(s, CTX_D, va_in(fresh, PAGE_4K));
      wait_edges(20);
      void'(map_random(CTX_D, victim, PAGE_4K));
      fork
        invalidate(2'(2 - trial), CTX_D, victim, PAGE_4K);
        begin
          wait_edges(150);
          pa_hold[s] = 0;
        end
      join
      wait_edges(50);
      traffic_percent[s] = 0;
      hot_percent = 0;
      wait_quiet(1000, "backpressure stalled install");
      send(s, CTX_D, va_in(victim, PAGE_4K));
      send(s, CTX_D, va_in(fresh, PAGE_4K));
      wait_quiet(1000, "backpressure after invalidation");
    end
  endtask

  // installs into the micro-TLB while hits read it
  task automatic run_install_race();
    // hot pages stay resident while cold ones evict each other
    $display("[%0d] install_race: installs during back-to-back hits", edge_count);
    for (int s = 0; s < sm_count; s++) begin
      logic [7:0] ctx;
      ctx = s % 2 ? CTX_B : CTX_C;
      for (int i = 0; i < 44; i++) begin
        logic [36:0] vpn;
        vpn = new_page(i % 11 == 10 ? PAGE_64K : PAGE_4K);
        void'(map_random(ctx, vpn, i % 11 == 10 ? PAGE_64K : PAGE_4K, 3'(random_range(1, 7))));
        add_pool(s, ctx, vpn, i % 11 == 10 ? PAGE_64K : PAGE_4K);
      end
      hot_pages[s] = 26;
    end
    hot_percent = 85;
    u_walker.delay_min = 2;
    u_walker.delay_max = 10;
    set_traffic(100);
    run_traffic(1500, "install_race hits and installs");
    set_traffic(0);
    hot_percent = 0;
    wait_quiet(2000, "install_race hits and installs");
    clear_pools();

    // requests to a page from three cycles before its walker response to eight after it
    for (int trial = 0; trial < 12; trial++) begin
      int s;
      int other;
      logic [1:0] size;
      logic [36:0] vpn;
      longint present_at;
      int low_before;
      s = trial % SMS;
      other = (s + 3) % SMS;
      size = 2'(trial % 3);
      $display("[%0d] install_race: same-page requests around a fill, SM %0d, size %0d", edge_count, s, size);
      vpn = new_page(size);
      void'(map_random(CTX_A, vpn, size, 3'b111));
      u_walker.hold_page(CTX_A, vpn, size);
      send(s, CTX_A, va_in(vpn, size));
      wait_walker(CTX_A, vpn, size);
      wait_edges(10);
      present_at = edge_count + 4;
      void'(u_walker.release_page(CTX_A, vpn, size, present_at));
      low_before = ready_low_edges[s];
      for (int k = 0; k < 12; k++) begin
        send(s, CTX_A, va_in(vpn, size), random_access(), present_at - 3 + k);
        if (k % 2 == 0)
          send(other, CTX_A, va_in(vpn, size), random_access(), present_at - 3 + k);
      end
      wait_edges(20);
      if (ready_low_edges[s] - low_before > 1)
        fail($sformatf("sm%0d_req_ready low for %0d cycles around one install",
                       s, ready_low_edges[s] - low_before));
      wait_quiet(1000, "install_race fill window");
    end

    // Two installs a few cycles apart, from a walker fill and an L2-hit fill, into a full micro-TLB that is
    // being hit back to back.
    clear_pools();
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 32; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        void'(map_random(CTX_C, vpn, PAGE_4K));
        add_pool(s, CTX_C, vpn, PAGE_4K);
      end
    warm_pools(3000, "install_race full micro-TLBs");
    for (int trial = 0; trial < 8; trial++) begin
      int s;
      logic [36:0] walked;
      logic [36:0] cached;
      longint release_at;
      s = trial;
      $display("[%0d] install_race: walker and L2-hit installs into a full micro-TLB, SM %0d", edge_count, s);
      walked = new_page(PAGE_4K);
      cached = new_page(PAGE_4K);
      void'(map_random(CTX_C, walked, PAGE_4K));
      void'(map_random(CTX_C, cached, PAGE_4K));
      send((s + 4) % SMS, CTX_C, va_in(cached, PAGE_4K));
      wait_quiet(500, "install_race L2 fill");
      traffic_percent[s] = 100;
      u_walker.hold_page(CTX_C, walked, PAGE_4K);
      send(s, CTX_C, va_in(walked, PAGE_4K));
      wait_walker(CTX_C, walked, PAGE_4K);
      release_at = edge_count + 14;
      void'(u_walker.release_page(CTX_C, walked, PAGE_4K, release_at));
      send(s, CTX_C, va_in(cached, PAGE_4K), ACCESS_READ, release_at - 12 + trial);
      wait_edges(60);
      traffic_percent[s] = 0;
      wait_quiet(1000, "install_race two installs");
    end
    clear_pools();
    install_over_each_entry(0);
    install_over_each_entry(1);
    install_round_robin();
    install_over_pairs(11, 5);

    // every slice installing at full rate
    $display("[%0d] install_race: installs on every slice", edge_count);
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 60; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        void'(map_random(CTX_D, vpn, PAGE_4K));
        add_pool(s, CTX_D, vpn, PAGE_4K);
        if (i < 20)
          add_pool((s + 1) % SMS, CTX_D, vpn, PAGE_4K);
      end
    set_traffic(100);
    run_traffic(1000, "install_race every slice");
  endtask

  // Overlapping installs at every index of every micro-TLB. Sixteen 4 KiB pages fill one half of each micro-TLB
  // and sixteen others (one in each of sixteen 64 KiB regions) the other half, the latter first in variant 1. Each
  // region is then remapped and installed as a 64 KiB page, which must replace exactly the entry that it overlaps.
  // The first sixteen pages differ from the regions only in VPN bit 11 and the offset within 64 KiB, so they overlap
  // nothing and must still hit. Every SM asks for the same pages, so that one walk serves all eight.
  task automatic install_over_each_entry(input int variant);
    logic [36:0] regions [16];
    logic [36:0] first [16];
    logic [36:0] second [16];
    logic [36:0] near [16];
    int near_id [16];
    int region_id [16];

    $display("[%0d] install_race: 64 KiB installs over each entry, near pages in entries %0d to %0d", edge_count,
             16 * variant, 16 * variant + 15);
    invalidate(INVALIDATE_ALL, '0);
    u_walker.delay_min = 2;
    u_walker.delay_max = 10;
    foreach (regions[k]) begin
      regions[k] = new_region_pair() | 37'(random_range(0, 31) << 4);
      near[k] = regions[k] ^ 37'(1 << 11) | 37'(random_range(0, 15));
      near_id[k] = map_random(CTX_A, near[k], PAGE_4K, 3'(random_range(1, 7)));
      first[k] = regions[k] | 37'(random_range(0, 15));
      second[k] = regions[k] | 37'((first[k][3:0] + random_range(1, 15)) % 16);
      void'(map_random(CTX_A, first[k], PAGE_4K));
    end

    // fill the two halves in turn
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < sm_count; s++)
        foreach (regions[k])
          send(s, CTX_A, va_in(half == variant ? near[k] : first[k], PAGE_4K));
      wait_quiet(1000, "install_race micro-TLB half");
    end

    // 64 KiB installs over the second set of pages
    foreach (regions[k])
      region_id[k] = map_random(CTX_A, regions[k], PAGE_64K, 3'(random_range(1, 7)));
    for (int s = 0; s < sm_count; s++)
      foreach (regions[k])
        send(s, CTX_A, va_in(second[k], PAGE_4K));
    wait_quiet(1000, "install_race 64 KiB installs");

    // every page hits the translation that must be in place
    for (int s = 0; s < sm_count; s++)
      foreach (regions[k]) begin
        send_hit(s, CTX_A, va_in(near[k], PAGE_4K), near_id[k]);
        send_hit(s, CTX_A, va_in(regions[k] | 37'(random_range(0, 15)), PAGE_4K), region_id[k]);
      end
    wait_quiet(1000, "install_race after 64 KiB installs");
  endtask

  // Installs over two overlapping entries at known places. After an invalidation of everything, every micro-TLB
  // takes the same 32 pages one at a time, so page k lands in entry k when free entries are taken from the lowest.
  // Pages k - first and k are two 4 KiB pages of one 64 KiB region wherever both are free, then pages k - second
  // and k among those left, and any other page stands alone. Each region is then remapped and installed as a
  // 64 KiB page through a third page of it. The install must remove exactly its two entries, so after each one
  // every other entry still hits.
  task automatic install_over_pairs(input int first, input int second);
    logic [36:0] pages [32];
    int ids [32];
    int partner [32];
    logic [36:0] regions [32];
    int region_id [32];
    bit installed [32];

    $display("[%0d] install_race: 64 KiB installs over pairs of entries %0d and %0d apart", edge_count, first,
             second);
    invalidate(INVALIDATE_ALL, '0);
    u_walker.delay_min = 1;
    u_walker.delay_max = 4;
    foreach (partner[k])
      partner[k] = -1;
    foreach (partner[k])
      foreach (partner[j])
        if (k == j + first && partner[k] < 0 && partner[j] < 0) begin
          partner[k] = j;
          partner[j] = k;
        end
    foreach (partner[k])
      foreach (partner[j])
        if (k == j + second && partner[k] < 0 && partner[j] < 0) begin
          partner[k] = j;
          partner[j] = k;
        end
    foreach (pages[k]) begin
      installed[k] = 0;
      if (partner[k] < 0) begin
        pages[k] = new_page(PAGE_4K);
      end else if (partner[k] > k) begin
        regions[k] = new_page(PAGE_64K);
        pages[k] = regions[k] | 37'(random_range(0, 15));
      end else begin
        regions[k] = regions[partner[k]];
        pages[k] = regions[k] | 37'((pages[partner[k]][3:0] + random_range(1, 15)) % 16);
      end
      ids[k] = map_random(CTX_D, pages[k], PAGE_4K, 3'(random_range(1, 7)));
    end

    // Fill in two halves, because a pending-miss table holds fewer than 32 misses. The walks of a half are held
    // and answered in order, four cycles apart, so the installs take the entries in that order.
    for (int half = 0; half < 2; half++) begin
      for (int k = 16 * half; k < 16 * half + 16; k++) begin
        u_walker.hold_page(CTX_D, pages[k], PAGE_4K);
        for (int s = 0; s < sm_count; s++)
          send(s, CTX_D, va_in(pages[k], PAGE_4K));
      end
      for (int i = 0; i < 300 && u_walker.outstanding_walks() < 16; i++)
        wait_edges(1);
      for (int k = 16 * half; k < 16 * half + 16; k++)
        void'(u_walker.release_page(CTX_D, pages[k], PAGE_4K, edge_count + 4 * (k - 16 * half)));
      wait_quiet(1000, "install_race entries in order");
    end

    // one 64 KiB install at a time, then every entry that must still be resident
    for (int k = 0; k < 32; k++) begin
      logic [36:0] vpn;
      if (partner[k] < k)
        continue;
      region_id[k] = map_random(CTX_D, regions[k], PAGE_64K, 3'(random_range(1, 7)));
      do
        vpn = regions[k] | 37'(random_range(0, 15));
      while (vpn == pages[k] || vpn == pages[partner[k]]);
      for (int s = 0; s < sm_count; s++)
        send(s, CTX_D, va_in(vpn, PAGE_4K));
      wait_quiet(500, "install_race install over a pair");
      installed[k] = 1;
      for (int s = 0; s < sm_count; s++)
        for (int e = 0; e < 32; e++)
          if (partner[e] < 0)
            send_hit(s, CTX_D, va_in(pages[e], PAGE_4K), ids[e]);
          else if (partner[e] > e && installed[e])
            send_hit(s, CTX_D, va_in(regions[e] | 37'(random_range(0, 15)), PAGE_4K), region_id[e]);
          else if (partner[e] > e)
            send_hit(s, CTX_D, va_in(pages[e], PAGE_4K), ids[e]);
          else if (!installed[partner[e]])
            send_hit(s, CTX_D, va_in(pages[e], PAGE_4K), ids[e]);
      wait_quiet(500, "install_race entries after an install over a pair");
    end
  endtask

  // With a micro-TLB full, installs replace entries in round-robin order, so the last 32 pages installed all hit.
  task automatic install_round_robin();
    logic [36:0] pages [40];
    int ids [40];
    $display("[%0d] install_race: 40 installs into every full micro-TLB", edge_count);
    foreach (pages[i]) begin
      pages[i] = new_page(PAGE_4K);
      ids[i] = map_random(CTX_B, pages[i], PAGE_4K);
      for (int s = 0; s < sm_count; s++)
        send(s, CTX_B, va_in(pages[i], PAGE_4K));
      if (i % 8 == 7)
        wait_quiet(1000, "install_race round-robin installs");
    end
    for (int s = 0; s < sm_count; s++)
      for (int i = 8; i < 40; i++)
        send_hit(s, CTX_B, va_in(pages[i], PAGE_4K), ids[i]);
    wait_quiet(1000, "install_race last 32 installs");
  endtask

  // faults, sleeping warps, replays and the fault buffer
  task automatic run_faults();
    logic [36:0] unmapped [$];
    int walks_before;
    int records_before;

    check_fault_sleep = 1;
    u_walker.delay_min = 5;
    u_walker.delay_max = 15;

    // misses on unmapped pages put their warps to sleep, with one record for each fault
    $display("[%0d] faults: misses on unmapped pages", edge_count);
    for (int i = 0; i < sm_count; i++)
      unmapped.push_back(new_page(PAGE_4K));
    for (int s = 0; s < sm_count; s++) begin
      send(s, CTX_A, va_in(unmapped[s], PAGE_4K), random_access());
      send(s, CTX_A, va_in(unmapped[(s + 1) % SMS], PAGE_4K), random_access());
    end
    wait_edges(300);
    for (int s = 0; s < sm_count; s++)
      if (busy_warps(s) != 2)
        fail($sformatf("SM %0d: %0d warps asleep on faulted pages, 2 expected", s, busy_warps(s)));
    if (records_seen != fault_responses)
      fail($sformatf("%0d fault records for %0d faulted walks", records_seen,
                     fault_responses));
    if (fault_responses < SMS)
      fail($sformatf("%0d faulted walks for %0d unmapped pages", fault_responses, SMS));

    // later misses on a faulted page merge into the faulted entry and send no walk
    walks_before = walks_sent;
    for (int s = 0; s < sm_count; s++)
      send(s, CTX_A, va_in(unmapped[s], PAGE_4K), random_access());
    wait_edges(200);
    if (walks_sent != walks_before)
      fail($sformatf("%0d walks sent for pages already faulted", walks_sent - walks_before));

    // map the pages and replay the context
    $display("[%0d] faults: map and replay", edge_count);
    foreach (unmapped[i])
      void'(map_random(CTX_A, unmapped[i], PAGE_4K));
    u_faults.request_replay(1, CTX_A);
    wait_quiet(1000, "faults replay");
    u_faults.records.delete();

    // a replay of one context leaves another asleep
    $display("[%0d] faults: replay of one context", edge_count);
    unmapped.delete();
    for (int i = 0; i < 8; i++) begin
      unmapped.push_back(new_page(PAGE_4K));
      send(i, i < 4 ? CTX_A : CTX_B, va_in(unmapped[i], PAGE_4K));
    end
    wait_edges(200);
    foreach (unmapped[i])
      void'(map_random(i < 4 ? CTX_A : CTX_B, unmapped[i], PAGE_4K));
    u_faults.request_replay(1, CTX_A);
    wait_edges(300);
    for (int s = 0; s < sm_count; s++)
      if (busy_warps(s) != (s < 4 ? 0 : 1))
        fail($sformatf("SM %0d: %0d warps asleep after a replay of context %h",
                       s, busy_warps(s), CTX_A));
    u_faults.request_replay(0, '0);
    wait_quiet(1000, "faults replay all");
    u_faults.records.delete();

    // a translation fill of a faulted page wakes its warps
    $display("[%0d] faults: fill of a faulted page", edge_count);
    unmapped.delete();
    unmapped.push_back(new_page(PAGE_4K));
    send(2, CTX_C, va_in(unmapped[0], PAGE_4K));
    wait_edges(150);
    if (busy_warps(2) != 1)
      fail("faulted warp woke without a replay");
    void'(map_random(CTX_C, unmapped[0], PAGE_4K));
    send(6, CTX_C, va_in(unmapped[0], PAGE_4K));
    wait_quiet(1000, "faults fill of a faulted page");

    // twelve faults with the handler not taking records: eight are kept and the overflow flag is set
    $display("[%0d] faults: fault buffer overflow", edge_count);
    u_faults.ready_percent = 0;
    u_faults.records.delete();
    records_before = records_seen;
    unmapped.delete();
    for (int i = 0; i < 12; i++) begin
      unmapped.push_back(new_page(PAGE_4K));
      send(i % SMS, CTX_D, va_in(unmapped[i], PAGE_4K), ACCESS_WRITE);
    end
    wait_edges(400);
    if (!fault_rec_overflow)
      fail("fault_rec_overflow is low after twelve faults with no record taken");
    reg_expect(REG_STATUS, 32'(1 << FAULT_OVERFLOW), 32'(1 << FAULT_OVERFLOW));
    u_faults.ready_percent = 100;
    wait_edges(100);
    if (records_seen - records_before != FAULT_BUFFER)
      fail($sformatf("%0d fault records kept of twelve, %0d expected",
                     records_seen - records_before, FAULT_BUFFER));
    if (!fault_rec_overflow)
      fail("fault_rec_overflow fell without software clearing it");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'(1 << FAULT_OVERFLOW), 32'(1 << FAULT_OVERFLOW));
    reg_write(REG_STATUS, 32'(1 << FAULT_OVERFLOW));
    wait_edges(10);
    if (fault_rec_overflow)
      fail("fault_rec_overflow still high after FAULT_OVERFLOW was cleared");
    reg_expect(REG_STATUS, 32'h0, 32'(1 << FAULT_OVERFLOW));
    foreach (unmapped[i])
      void'(map_random(CTX_D, unmapped[i], PAGE_4K));
    u_faults.request_replay(0, '0);
    wait_quiet(1000, "faults overflow replay");
    u_faults.records.delete();

    // each record names the type and slice of the one miss that faulted its page, in every bank
    $display("[%0d] faults: record fields from every bank", edge_count);
    unmapped.delete();
    for (int i = 0; i < 16; i++) begin
      unmapped.push_back(new_page(PAGE_4K, i % SMS));
      send((3 * i) % SMS, CTX_B, va_in(unmapped[i], PAGE_4K), 2'(i % 4), edge_count + 2 * i);
    end
    wait_edges(300);
    if (u_faults.records.size() != 16)
      fail($sformatf("%0d fault records for 16 faulted pages", u_faults.records.size()));
    foreach (u_faults.records[r])
      foreach (unmapped[i])
        if (u_faults.records[r].vpn == unmapped[i]
            && (u_faults.records[r].access != 2'(i % 4) || u_faults.records[r].slice != 3'((3 * i) % SMS)
                || u_faults.records[r].ctx != CTX_B))
          fail($sformatf("fault record for VPN %h: ctx %h type %0d slice %0d, expected ctx %h type %0d slice %0d",
                         unmapped[i], u_faults.records[r].ctx, u_faults.records[r].access, u_faults.records[r].slice,
                         CTX_B, i % 4, (3 * i) % SMS));
    foreach (unmapped[i])
      void'(map_random(CTX_B, unmapped[i], PAGE_4K));
    u_faults.request_replay(1, CTX_B);
    wait_quiet(1000, "faults record fields");
    u_faults.records.delete();

    // traffic with unmapped pages, served by the handler
    $display("[%0d] faults: traffic with faults served by the handler", edge_count);
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 16; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        if (i % 4 != 0)
          void'(map_random(s % 2 ? CTX_A : CTX_B, vpn, PAGE_4K));
        add_pool(s, s % 2 ? CTX_A : CTX_B, vpn, PAGE_4K);
      end
    u_faults.ready_percent = 50;
    fault_service = 1;
    set_traffic(50);
    run_traffic(800, "faults served");
    set_traffic(0);
    wait_quiet(2000, "faults served");
    fault_service = 0;
  endtask

  task automatic run_stale_fault();
    check_fault_sleep = 1;
    u_walker.delay_min = 5;
    u_walker.delay_max = 15;
    stale_fault_counted();
  endtask

  // A walk of an unmapped page is made stale by an invalidation, and its faulted response is then accepted. The
  // response matches a walk in flight, so FAULTS counts it, while the fault buffer records nothing and the warp is
  // woken to walk again.
  task automatic stale_fault_counted();
    logic [36:0] page;
    logic [31:0] faults_before;
    logic [31:0] faults_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int records_before;
    int responses_before;
    bit sleep_checked;

    $display("[%0d] faults: faulted response to a stale walk", edge_count);
    page = new_page(PAGE_4K);
    u_walker.hold_page(CTX_C, page, PAGE_4K);
    send(3, CTX_C, va_in(page, PAGE_4K), ACCESS_WRITE);
    wait_walker(CTX_C, page, PAGE_4K);

    // map the page behind the walk, and make the walk stale
    void'(map_random(CTX_C, page, PAGE_4K));
    reg_read(REG_FAULTS, faults_before);
    reg_read(REG_DROPPED, dropped_before);
    records_before = records_seen;
    responses_before = fault_responses;
    invalidate(INVALIDATE_ALL, '0);

    // The stale fault wakes its warp, which the bench would otherwise take for a wake of a faulted page.
    sleep_checked = check_fault_sleep;
    check_fault_sleep = 0;
    void'(u_walker.release_page(CTX_C, page, PAGE_4K, edge_count));
    wait_quiet(500, "faults stale walk");
    check_fault_sleep = sleep_checked;

    reg_read(REG_FAULTS, faults_after);
    reg_read(REG_DROPPED, dropped_after);
    $display("[%0d] faults: FAULTS rose by %0d and DROPPED_RESPONSES by %0d for one faulted response to a stale walk",
             edge_count, faults_after - faults_before, dropped_after - dropped_before);
    if (fault_responses - responses_before != 1)
      fail($sformatf("%0d faulted responses taken for one stale walk", fault_responses - responses_before));
    if (faults_after - faults_before != 1)
      fail($sformatf("FAULTS rose by %0d for one faulted response to a stale walk, expected 1",
                     faults_after - faults_before));
    if (dropped_after != dropped_before)
      fail($sformatf("DROPPED_RESPONSES rose by %0d for a response that matched a stale walk",
                     dropped_after - dropped_before));
    if (records_seen != records_before || u_faults.records.size() != 0)
      fail("a faulted response to a stale walk gave a fault record");
  endtask

  // invalidations against fills, refused invalidations, misses during a sweep and page sizes
  task automatic run_inval();
    logic [36:0] resident [$];
    logic [36:0] shared [$];
    logic [36:0] target;
    logic [31:0] status;
    int old_id;

    // fill slice 2's micro-TLB with 32 pages
    $display("[%0d] inval: filling slice 2", edge_count);
    for (int i = 0; i < 32; i++) begin
      logic [36:0] vpn;
      vpn = new_page(PAGE_4K);
      void'(map_random(CTX_A, vpn, PAGE_4K));
      add_pool(2, CTX_A, vpn, PAGE_4K);
    end
    warm_pools(2000, "inval warm slice 2");
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;

    // A fill of a new page installs in slice 2 over a valid entry while an invalidation arrives, and the arrival
    // is swept over a window of cycles around the fill. Odd trials invalidate an unrelated page or context, which
    // must not leave the new tag on the old translation between the tag write and the SRAM write. Even trials
    // remap and invalidate the filled page itself, and the fill must not survive the invalidation.
    for (int trial = 0; trial < 12; trial++) begin
      int offsets [6] = '{0, 2, 4, 6, 8, 11};
      logic [36:0] page;
      bit same_page;
      int offset;
      logic [1:0] scope;
      logic [7:0] ctx;
      same_page = trial % 2 == 0;
      offset = offsets[trial / 2];
      page = new_page(PAGE_4K);
      void'(map_random(CTX_A, page, PAGE_4K));
      u_walker.hold_page(CTX_A, page, PAGE_4K);
      traffic_percent[2] = 50;
      send(2, CTX_A, va_in(page, PAGE_4K));
      wait_walker(CTX_A, page, PAGE_4K);
      if (same_page) begin
        void'(map_random(CTX_A, page, PAGE_4K));
        scope = INVALIDATE_PAGE;
        ctx = CTX_A;
        target = page;
      end else begin
        scope = trial % 4 == 1 ? INVALIDATE_PAGE : INVALIDATE_CONTEXT;
        ctx = scope == INVALIDATE_PAGE ? CTX_A : CTX_D;
        target = new_page(PAGE_4K);
      end
      if (same_page)
        $display("[%0d] inval: fill %0d cycles after the command starts, same page", edge_count, offset);
      else
        $display("[%0d] inval: fill %0d cycles after the command starts, unrelated page", edge_count, offset);
      fork
        invalidate(scope, ctx, target, PAGE_4K);
        begin
          wait (csr_req && csr_addr == REG_INVAL_CMD);
          @(posedge core_clk);
          void'(u_walker.release_page(CTX_A, page, PAGE_4K, edge_count + offset));

          // requests to the page through the install, its fill pipeline edge 4 among them
          for (int k = 0; k < 8; k++)
            send(2, CTX_A, va_in(page, PAGE_4K), random_access(), edge_count + offset + 2 + k);
        end
      join
      traffic_percent[2] = 0;
      wait_quiet(1000, "inval fill window");
      for (int k = 0; k < 4; k++)
        send(2, CTX_A, va_in(page, PAGE_4K), random_access());
      wait_quiet(1000, "inval after fill");
      add_pool(2, CTX_A, page, PAGE_4K);
    end
    clear_pools();

    // A walk sent before a page invalidation and answered during the sweep, after its set has been swept, must not
    // fill the L2, so the woken warp's retry walks again.
    for (int trial = 0; trial < 2; trial++) begin
      logic [36:0] page;
      int walks_before;
      $display("[%0d] inval: stale walk answered %0d cycles into the sweep", edge_count, 40 + 160 * trial);
      page = new_page(PAGE_4K);
      void'(map_random(CTX_B, page, PAGE_4K));
      u_walker.hold_page(CTX_B, page, PAGE_4K);
      send(5, CTX_B, va_in(page, PAGE_4K));
      wait_walker(CTX_B, page, PAGE_4K);
      walks_before = walks_for_page[page_key(CTX_B, page)];
      void'(map_random(CTX_B, page, PAGE_4K));
      fork
        invalidate(INVALIDATE_PAGE, CTX_B, page, PAGE_4K);
        begin
          wait (csr_req && csr_addr == REG_INVAL_CMD);
          wait_edges(40 + 160 * trial);
          void'(u_walker.release_page(CTX_B, page, PAGE_4K, edge_count));
        end
      join
      wait_quiet(1000, "inval stale walk");
      send(6, CTX_B, va_in(page, PAGE_4K));
      send(5, CTX_B, va_in(page, PAGE_4K));
      wait_quiet(1000, "inval after stale walk");
      if (walks_for_page[page_key(CTX_B, page)] == walks_before)
        fail($sformatf("no new walk for VPN %h after its stale walk was answered during the sweep", page));
    end

    // A fill of a large page wakes every waiting entry of the page, whether it is current or stale.
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0] size;
      logic [36:0] base;
      bit stale;
      size = trial % 2 ? PAGE_2M : PAGE_64K;
      stale = trial >= 2;
      if (stale)
        $display("[%0d] inval: stale fill of a size %0d page with two entries waiting", edge_count, size);
      else
        $display("[%0d] inval: fill of a size %0d page with two entries waiting", edge_count, size);
      base = new_page(size);
      void'(map_random(CTX_B, base, size));
      u_walker.hold_page(CTX_B, base, size);
      send(4, CTX_B, va_in(base | 37'(1), PAGE_4K));
      send(4, CTX_B, va_in(base | 37'(2), PAGE_4K));
      send(5, CTX_B, va_in(base | 37'(2), PAGE_4K));
      for (int i = 0; i < 200 && u_walker.waiting_walks(CTX_B, base, size) < 2; i++)
        wait_edges(1);
      if (u_walker.waiting_walks(CTX_B, base, size) != 2)
        fail($sformatf("%0d walks for two pages of one large page", u_walker.waiting_walks(CTX_B, base, size)));
      if (stale)
        invalidate(INVALIDATE_CONTEXT, CTX_D);
      void'(u_walker.release_page(CTX_B, base | 37'(1), PAGE_4K, edge_count));
      wait_edges(30);
      void'(u_walker.release_page(CTX_B, base, size, edge_count));
      wait_quiet(1000, "inval large-page fill");
    end

    // a second invalidation while the first sweeps: acknowledged, refused, and the first completes
    $display("[%0d] inval: second invalidation during the first", edge_count);
    for (int i = 0; i < 6; i++) begin
      logic [36:0] vpn;
      vpn = new_page(PAGE_4K);
      void'(map_random(CTX_B, vpn, PAGE_4K));
      shared.push_back(vpn);
      for (int s = 0; s < 4; s++)
        send(s, CTX_B, va_in(vpn, PAGE_4K));
    end
    target = new_page(PAGE_4K);
    old_id = map_random(CTX_D, target, PAGE_4K);
    send(7, CTX_D, va_in(target, PAGE_4K));
    wait_quiet(1000, "inval resident pages");
    foreach (shared[i])
      void'(map_random(CTX_B, shared[i], PAGE_4K));
    void'(map_random(CTX_D, target, PAGE_4K));
    invalidate(INVALIDATE_CONTEXT, CTX_B, '0, PAGE_4K, 0);
    reg_write(REG_INVAL_CMD, inval_command(INVALIDATE_CONTEXT, CTX_D, PAGE_4K));
    reg_read(REG_STATUS, status);
    if (!status[INVAL_REFUSED])
      fail($sformatf("STATUS %h: INVAL_REFUSED not set by a command during an invalidation",
                     status));
    if (!(status[INVAL_BUSY] && !status[INVAL_DONE]))
      fail($sformatf("STATUS %h: a refused command changed INVAL_BUSY or INVAL_DONE", status));
    wait_inval_done();
    reg_expect(REG_STATUS, 32'(1 << INVAL_REFUSED), 32'(1 << INVAL_REFUSED));
    // The refused command started nothing, so slice 7 still holds the old translation.
    send(7, CTX_D, va_in(target, PAGE_4K), ACCESS_READ, 0, old_id);
    foreach (shared[i])
      for (int s = 0; s < 4; s++)
        send(s, CTX_B, va_in(shared[i], PAGE_4K));
    wait_quiet(1000, "inval after refused command");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'(1 << INVAL_REFUSED), 32'(1 << INVAL_REFUSED));
    reg_write(REG_STATUS, 32'(1 << INVAL_REFUSED));
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE), 32'((1 << INVAL_REFUSED) | (1 << INVAL_DONE) | (1 << INVAL_BUSY)));
    invalidate(INVALIDATE_CONTEXT, CTX_D);
    send(7, CTX_D, va_in(target, PAGE_4K));
    wait_quiet(1000, "inval context after refusal");

    // misses during a context invalidation's sweep
    $display("[%0d] inval: misses during a context sweep", edge_count);
    shared.delete();
    for (int i = 0; i < 16; i++) begin
      logic [36:0] vpn;
      vpn = new_page(i % 4 == 3 ? PAGE_64K : PAGE_4K);
      void'(map_random(CTX_C, vpn, i % 4 == 3 ? PAGE_64K : PAGE_4K));
      shared.push_back(vpn);
      for (int s = 0; s < sm_count; s++)
        add_pool(s, CTX_C, vpn, i % 4 == 3 ? PAGE_64K : PAGE_4K);
    end
    warm_pools(2000, "inval warm context");
    foreach (shared[i])
      void'(map_random(CTX_C, shared[i], i % 4 == 3 ? PAGE_64K : PAGE_4K));
    set_traffic(80);
    wait_edges(20);
    invalidate(INVALIDATE_CONTEXT, CTX_C);
    run_traffic(400, "inval after context sweep");
    set_traffic(0);
    wait_quiet(1000, "inval context sweep");
    clear_pools();

    // page invalidations remove every translation that covers any VPN of the page, whatever its size
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0] mapped_size;
      logic [1:0] inval_size;
      logic [36:0] vpn;
      int s = trial;
      case (trial)
        0: begin mapped_size = PAGE_2M; inval_size = PAGE_4K; end
        1: begin mapped_size = PAGE_4K; inval_size = PAGE_2M; end
        2: begin mapped_size = PAGE_64K; inval_size = PAGE_4K; end
        default: begin mapped_size = PAGE_4K; inval_size = PAGE_64K; end
      endcase
      $display("[%0d] inval: size %0d translation, size %0d page invalidation", edge_count, mapped_size, inval_size);
      vpn = new_page(mapped_size);
      void'(map_random(CTX_A, vpn, mapped_size));
      for (int k = 0; k < 4; k++)
        send(s, CTX_A, va_in(vpn, mapped_size), random_access());
      wait_quiet(1000, "inval page sizes");
      void'(map_random(CTX_A, vpn, mapped_size));
      invalidate(INVALIDATE_PAGE, CTX_A, page_base(va_in(vpn, mapped_size) >> 12, inval_size), inval_size);
      for (int k = 0; k < 6; k++)
        send(s, CTX_A, va_in(vpn, mapped_size), random_access());
      wait_quiet(1000, "inval page sizes");
    end

    // A page invalidation of a large page removes every entry it covers, in every slice. The 64 KiB trial
    // also keeps half of the pages outside the invalidated page.
    for (int trial = 0; trial < 2; trial++) begin
      logic [1:0] inval_size;
      logic [36:0] region;
      logic [36:0] chunk;
      logic [36:0] other;
      logic [36:0] pages [$];
      inval_size = trial == 0 ? PAGE_2M : PAGE_64K;
      $display("[%0d] inval: size %0d page invalidation over full micro-TLBs", edge_count, inval_size);
      region = new_page(PAGE_2M);
      chunk = region | 37'(random_range(0, 15) << 4);
      other = region | 37'(random_range(16, 31) << 4);
      for (int i = 0; i < 32; i++) begin
        logic [36:0] vpn;
        if (trial == 0)
          vpn = region | 37'(i * 16 + random_range(0, 15));
        else
          vpn = (i < 16 ? chunk : other) | 37'(i % 16);
        void'(map_random(CTX_C, vpn, PAGE_4K));
        pages.push_back(vpn);
        for (int s = 0; s < sm_count; s++)
          send(s, CTX_C, va_in(vpn, PAGE_4K));
      end
      wait_quiet(3000, "inval full micro-TLBs");
      foreach (pages[i])
        void'(map_random(CTX_C, pages[i], PAGE_4K));
      invalidate(INVALIDATE_PAGE, CTX_C, (trial == 0 ? region : chunk) | 37'(random_range(0, 15)), inval_size);
      for (int s = 0; s < sm_count; s++)
        foreach (pages[i])
          send(s, CTX_C, va_in(pages[i], PAGE_4K), random_access());
      wait_quiet(3000, "inval after large page invalidation");
    end

    // L2 hits of remapped pages still waiting to be broadcast when their invalidation is broadcast must not
    // install. The misses start a swept number of cycles ahead of the command.
    for (int trial = 0; trial < 4; trial++) begin
      logic [36:0] pages [SMS];
      logic [1:0] scope;
      scope = trial % 2 ? INVALIDATE_CONTEXT : INVALIDATE_ALL;
      $display("[%0d] inval: L2 hits from %0d cycles ahead of a scope %0d command", edge_count, 6 * trial, scope);
      for (int bank = 0; bank < sm_count; bank++) begin
        pages[bank] = new_page(PAGE_4K, bank);
        void'(map_random(CTX_A, pages[bank], PAGE_4K));
        send(0, CTX_A, va_in(pages[bank], PAGE_4K));
      end
      wait_quiet(1000, "inval L2 fill");
      for (int bank = 0; bank < sm_count; bank++)
        void'(map_random(CTX_A, pages[bank], PAGE_4K));
      for (int s = 1; s < sm_count; s++)
        for (int bank = 0; bank < sm_count; bank++)
          send(s, CTX_A, va_in(pages[bank], PAGE_4K));
      wait_edges(6 * trial);
      invalidate(scope, CTX_A);

      // a page invalidation right behind, which an L2 hit held past the first must not survive either
      if (trial % 2 == 0) begin
        void'(map_random(CTX_A, pages[0], PAGE_4K));
        invalidate(INVALIDATE_PAGE, CTX_A, pages[0], PAGE_4K);
      end
      wait_quiet(1000, "inval L2 hits around the command");
      for (int s = 0; s < sm_count; s++)
        for (int bank = 0; bank < sm_count; bank++)
          send(s, CTX_A, va_in(pages[bank], PAGE_4K), random_access());
      wait_quiet(1000, "inval after L2 hits");
    end

    stale_hits_through_wrap();
    inval_large_page_low_bits();

    // invalidations of every scope under traffic
    $display("[%0d] inval: invalidations under traffic", edge_count);
    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 10; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        void'(map_random(s % 2 ? CTX_A : CTX_B, vpn, PAGE_4K));
        add_pool(s, s % 2 ? CTX_A : CTX_B, vpn, PAGE_4K);
      end
    set_traffic(80);
    wait_edges(200);
    for (int i = 0; i < 5; i++) begin
      int s = random_range(0, SMS - 1);
      int pick = random_range(0, pool[s].size() - 1);
      void'(map_random(pool[s][pick].ctx, pool[s][pick].vpn, PAGE_4K));
      case (i)
        0: invalidate(INVALIDATE_PAGE, pool[s][pick].ctx, pool[s][pick].vpn, PAGE_4K);
        1: invalidate(INVALIDATE_CONTEXT, pool[s][pick].ctx);
        2: invalidate(INVALIDATE_PAGE, pool[s][pick].ctx, pool[s][pick].vpn, PAGE_4K_ALIAS);
        3: invalidate(INVALIDATE_ALL_ALIAS, 8'(random_range(0, 255)), new_page(PAGE_4K), 2'(random_range(0, 3)));
        default: invalidate(INVALIDATE_ALL, '0);
      endcase
      wait_edges(50);
    end
    progress("inval under traffic");
  endtask

  // L2 hits held in the collector while sixteen invalidations pass, four banks at a time. Walker fills and a stream of
  // replays, which have nothing to replay, take the broadcast slots, so the hits wait behind them. The epoch then
  // reads as it did when the hits were read, so only the stale mark keeps the remapped pages' old translations out of
  // the micro-TLBs. The fills come from misses of the other four slices on pages of the other four banks, so that the
  // held hits' lookups find their banks free.
  task automatic stale_hits_through_wrap();
    localparam int EPOCHS = 16;
    for (int group = 0; group < 2; group++) begin
      logic [36:0] pages [4];
      int new_id [4];
      int readers [4];
      int walks_before [4];

      $display("[%0d] inval: L2 hits of banks %0d to %0d held through %0d invalidations", edge_count, 4 * group,
               4 * group + 3, EPOCHS);
      invalidate(INVALIDATE_ALL, '0);
      u_walker.delay_min = 1;
      u_walker.delay_max = 2;
      foreach (pages[i]) begin
        pages[i] = new_page(PAGE_4K, 4 * group + i);
        void'(map_random(CTX_E, pages[i], PAGE_4K));
        send(4 * (1 - group) + i, CTX_E, va_in(pages[i], PAGE_4K));
      end
      wait_quiet(1000, "inval pages in the L2");
      foreach (pages[i])
        new_id[i] = map_random(CTX_E, pages[i], PAGE_4K);

      // walker fills and replays in every cycle
      clear_pools();
      for (int s = 4 * (1 - group); s < 4 * (1 - group) + 4; s++)
        for (int i = 0; i < 24; i++) begin
          logic [36:0] vpn;
          vpn = new_page(PAGE_4K, 4 * (1 - group) + i % 4);
          void'(map_random(CTX_D, vpn, PAGE_4K));
          add_pool(s, CTX_D, vpn, PAGE_4K);
          traffic_percent[s] = 100;
        end
      for (int i = 0; i < 4000; i++)
        u_faults.request_replay(0, '0);
      wait_edges(60);

      // each bank's page read from a slice that never held it
      foreach (pages[i])
        send(4 * group + i, CTX_E, va_in(pages[i], PAGE_4K));
      wait_edges(40);
      foreach (pages[i]) begin
        readers[i] = -1;
        for (int w = 0; w < warp_count; w++)
          if (warps[4 * group + i][w].state == BUSY && warps[4 * group + i][w].ctx == CTX_E)
            readers[i] = w;
        if (readers[i] < 0)
          fail($sformatf("inval: the L2 hit of bank %0d was broadcast before the first invalidation", 4 * group + i));
      end

      // The hits wait while the invalidations pass. A scope 0 invalidation ends within a register access, so the
      // first fifteen commands go back to back and only the last is polled.
      reg_write(REG_STATUS, 32'(1 << INVAL_REFUSED));
      for (int i = 0; i < EPOCHS - 1; i++)
        reg_write(REG_INVAL_CMD, inval_command(INVALIDATE_ALL, '0, PAGE_4K));
      invalidate(INVALIDATE_ALL, '0);
      reg_expect(REG_STATUS, 32'(1 << INVAL_DONE), 32'((1 << INVAL_REFUSED) | (1 << INVAL_DONE)));
      foreach (pages[i])
        if (readers[i] >= 0 && warps[4 * group + i][readers[i]].state != BUSY)
          fail($sformatf("inval: the L2 hit of bank %0d was broadcast before the invalidations had passed",
                         4 * group + i));
      $display("[%0d] inval: %0d replays and %0d walks taken, releasing the held L2 hits", edge_count,
               u_faults.replays_sent, u_walker.taken);
      u_faults.replays.delete();
      set_traffic(0);
      foreach (pages[i])
        walks_before[i] = walks_for_page[page_key(CTX_E, pages[i])];
      wait_quiet(1000, "inval held L2 hits");
      clear_pools();

      // Each woken warp misses again, and the L2, cleared since, sends it to the walker.
      foreach (pages[i])
        if (walks_for_page[page_key(CTX_E, pages[i])] != walks_before[i] + 1)
          fail($sformatf("inval: %0d walks for the page of bank %0d after its stale L2 hit, 1 expected",
                         walks_for_page[page_key(CTX_E, pages[i])] - walks_before[i], 4 * group + i));
      foreach (pages[i])
        for (int k = 0; k < 2; k++)
          send(4 * group + i, CTX_E, va_in(pages[i], PAGE_4K), random_access(), 0, new_id[i]);
      wait_quiet(500, "inval after held L2 hits");
    end
  endtask

  // A page invalidation of a large page ignores the VPN bits below its size. Each bank holds a 4 KiB translation
  // inside the page, and the invalidation names the page by its last 4 KiB VPN. No bank may answer with an old
  // translation afterwards.
  task automatic inval_large_page_low_bits();
    for (int trial = 0; trial < 2; trial++) begin
      logic [1:0] size;
      logic [36:0] region;
      logic [36:0] pages [SMS];
      logic [31:0] hits_before;
      logic [31:0] hits_after;
      int walks_before;
      size = trial == 0 ? PAGE_64K : PAGE_2M;
      $display("[%0d] inval: size %0d page invalidation through its last VPN, a page in every bank", edge_count, size);
      region = new_page(size);
      for (int bank = 0; bank < sm_count; bank++) begin
        pages[bank] = region | 37'(bank);
        if (size == PAGE_64K)
          pages[bank][3] = 1'(random_range(0, 1));
        else
          pages[bank][8:3] = 6'(random_range(0, 63));
        void'(map_random(CTX_B, pages[bank], PAGE_4K));
        send(bank, CTX_B, va_in(pages[bank], PAGE_4K));
      end
      wait_quiet(1000, "inval large page filled");
      foreach (pages[bank])
        void'(map_random(CTX_B, pages[bank], PAGE_4K));
      invalidate(INVALIDATE_PAGE, CTX_B, region | 37'(size == PAGE_64K ? 15 : 511), size);

      // every page walks again, from slices that never held it
      reg_read(REG_L2_HITS, hits_before);
      walks_before = walks_sent;
      for (int bank = 0; bank < sm_count; bank++)
        send((bank + 4) % SMS, CTX_B, va_in(pages[bank], PAGE_4K), random_access());
      wait_quiet(1000, "inval after large page invalidation");
      reg_read(REG_L2_HITS, hits_after);
      if (hits_after != hits_before || walks_sent - walks_before != SMS)
        fail($sformatf("after a size %0d page invalidation: %0d L2 hits and %0d walks for %0d pages of the page",
                       size, hits_after - hits_before, walks_sent - walks_before, SMS));
    end
  endtask

  // INVAL_CMD scope 3 removes every translation of every context, as scope 0 does, and size 3 is a 4 KiB page
  task automatic run_inval_scope3();
    logic [36:0] page;
    logic [36:0] region;
    logic [36:0] targets [2];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int old_id;
    int new_id;
    int ids [2];
    int walks_before;
    longint wakes_before;

    u_walker.delay_min = 3;
    u_walker.delay_max = 8;

    // a page of context A walked for slice 0, then hit there
    $display("[%0d] inval_scope3: page of context A resident in slice 0", edge_count);
    page = new_page(PAGE_4K);
    old_id = map_random(CTX_A, page, PAGE_4K);
    send(0, CTX_A, va_in(page, PAGE_4K));
    wait_quiet(500, "inval_scope3 first miss");
    send_hit(0, CTX_A, va_in(page, PAGE_4K), old_id);
    wait_quiet(500, "inval_scope3 hit before the command");

    // remap it and write a scope 3 command for context B and an unrelated page
    $display("[%0d] inval_scope3: page remapped, scope 3 command for context B and an unrelated page", edge_count);
    new_id = map_random(CTX_A, page, PAGE_4K);
    invalidate(INVALIDATE_ALL_ALIAS, CTX_B, new_page(PAGE_4K), PAGE_4K);
    reg_expect(REG_INVAL_CMD, inval_command(INVALIDATE_ALL_ALIAS, CTX_B, PAGE_4K), 32'hfff);

    // another slice misses in the L2 and walks
    reg_read(REG_L2_HITS, hits_before);
    walks_before = walks_for_page[page_key(CTX_A, page)];
    send(4, CTX_A, va_in(page, PAGE_4K), random_access(), 0, new_id);
    wait_quiet(500, "inval_scope3 another slice after the command");
    reg_read(REG_L2_HITS, hits_after);
    if (hits_after != hits_before || walks_for_page[page_key(CTX_A, page)] != walks_before + 1)
      fail($sformatf("inval_scope3: slice 4 after a scope 3 command: L2_HITS rose by %0d and %0d walks, expected 0 and 1",
                     hits_after - hits_before, walks_for_page[page_key(CTX_A, page)] - walks_before));

    // slice 0 misses in its micro-TLB and takes the new translation
    wakes_before = wake_total;
    send(0, CTX_A, va_in(page, PAGE_4K), random_access(), 0, new_id);
    wait_quiet(500, "inval_scope3 slice 0 after the command");
    $display("[%0d] inval_scope3: slice 0 woken %0d times for the page after the command", edge_count,
             wake_total - wakes_before);
    if (wake_total != wakes_before + 1)
      fail($sformatf("inval_scope3: slice 0 woken %0d times for VPN %h after a scope 3 command, expected once after a micro-TLB miss",
                     wake_total - wakes_before, page));

    // Size 3 names a 4 KiB page, so it removes a 2 MiB translation that covers the page.
    $display("[%0d] inval_scope3: size 3 page invalidations of a 4 KiB and a 2 MiB translation", edge_count);
    region = new_page(PAGE_2M);
    targets[0] = new_page(PAGE_4K);
    targets[1] = region | 37'(random_range(0, 511));
    void'(map_random(CTX_C, targets[0], PAGE_4K));
    void'(map_random(CTX_C, region, PAGE_2M));
    for (int s = 1; s < 3; s++)
      foreach (targets[i])
        send(s, CTX_C, va_in(targets[i], PAGE_4K));
    wait_quiet(500, "inval_scope3 pages resident");
    foreach (targets[i]) begin
      ids[i] = i == 0 ? map_random(CTX_C, targets[0], PAGE_4K) : map_random(CTX_C, region, PAGE_2M);
      invalidate(INVALIDATE_PAGE, CTX_C, i == 0 ? targets[0] : region | 37'(random_range(0, 511)), PAGE_4K_ALIAS);
      for (int s = 1; s < 3; s++)
        send(s, CTX_C, va_in(targets[i], PAGE_4K), random_access(), 0, ids[i]);
      send(5, CTX_C, va_in(targets[i], PAGE_4K), random_access(), 0, ids[i]);
      wait_quiet(500, "inval_scope3 after a size 3 invalidation");
    end

    // a walk in flight at a scope 3 command is stale, so its warp walks again for the new translation
    $display("[%0d] inval_scope3: walk in flight at a scope 3 command", edge_count);
    page = new_page(PAGE_4K);
    void'(map_random(CTX_D, page, PAGE_4K));
    u_walker.hold_page(CTX_D, page, PAGE_4K);
    send(6, CTX_D, va_in(page, PAGE_4K));
    wait_walker(CTX_D, page, PAGE_4K);
    walks_before = walks_for_page[page_key(CTX_D, page)];
    new_id = map_random(CTX_D, page, PAGE_4K);
    invalidate(INVALIDATE_ALL_ALIAS, CTX_E, new_page(PAGE_4K), PAGE_4K_ALIAS);
    void'(u_walker.release_page(CTX_D, page, PAGE_4K, edge_count));
    wait_quiet(500, "inval_scope3 stale walk");
    if (walks_for_page[page_key(CTX_D, page)] != walks_before + 1)
      fail($sformatf("inval_scope3: %0d walks after a walk went stale at a scope 3 command, expected 1",
                     walks_for_page[page_key(CTX_D, page)] - walks_before));
    send_hit(6, CTX_D, va_in(page, PAGE_4K), new_id);
    wait_quiet(500, "inval_scope3 after the stale walk");
  endtask

  task automatic run_inval_stream();
    stream_unrelated();
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    check_fault_sleep = 1;
    walks_across_inval();
    stale_fault_counted();
    check_fault_sleep = 0;
    sweep_broadcast_edge();
    sweep_allocation_edge();
    hits_held_through_stream();
  endtask

  // Page invalidations of context B follow one another from the cycle in which SM 3 misses on a page of context A,
  // each by the software sequence of the integration notes, and none covers the walk. The miss reaches the walker
  // 13 cycles after the request (20 are allowed), and the walker answers 480 cycles after it takes the walk. The
  // cluster takes the answer at the next edge and wakes the warp within 5 cycles. The retry is presented in the
  // next cycle and may wait one more for the install, and its PA is valid within 5 cycles of acceptance. The PA is
  // therefore due within 513 cycles of the request, after one walk and one wake.
  task automatic stream_unrelated();
    localparam int WALK_DELAY = 480;
    localparam int MISS_LIMIT = 20;
    localparam int PA_LIMIT = MISS_LIMIT + WALK_DELAY + 1 + WAKE_LIMIT + 2 + HIT_LIMIT;
    localparam int COMMANDS = 4;
    logic [36:0] page;
    int id;
    longint start;
    longint walked;
    longint wakes_before;
    longint pas_before;
    longint accepted_before;
    int taken_before;
    int done_before;

    $display("[%0d] inval_stream: SM 3 misses on a page of context A as page invalidations of context B start",
             edge_count);
    page = new_page(PAGE_4K);
    id = map_random(CTX_A, page, PAGE_4K);
    u_walker.delay_min = WALK_DELAY;
    u_walker.delay_max = WALK_DELAY;
    wakes_before = wake_total;
    pas_before = pa_total;
    accepted_before = accepted_total;
    taken_before = u_walker.taken;
    done_before = invalidations_done;
    fork
      for (int i = 0; i < COMMANDS; i++)
        invalidate(INVALIDATE_PAGE, CTX_B, new_page(2'(i % 3)), 2'(i % 3));
      begin
        send(3, CTX_A, va_in(page, PAGE_4K), random_access(), 0, id);
        while (accepted_total == accepted_before)
          wait_edges(1);
        start = edge_count;
        walked = -1;
        while (pa_total == pas_before && edge_count - start <= PA_LIMIT) begin
          wait_edges(1);
          if (walked < 0 && u_walker.taken != taken_before)
            walked = edge_count - start;
        end
        if (pa_total == pas_before)
          fail($sformatf("inval_stream: no PA for VPN %h within %0d cycles of its request, after %0d wakes and %0d walks while %0d unrelated invalidations completed",
                         page, PA_LIMIT, wake_total - wakes_before, walks_for_page[page_key(CTX_A, page)],
                         invalidations_done - done_before));
        else
          $display("[%0d] inval_stream: PA %0d cycles after the request (walk taken after %0d), %0d wakes, %0d walks, %0d invalidations completed",
                   edge_count, edge_count - start, walked, wake_total - wakes_before,
                   walks_for_page[page_key(CTX_A, page)], invalidations_done - done_before);
      end
    join
    if (walks_for_page[page_key(CTX_A, page)] != 1 || wake_total - wakes_before != 1)
      fail($sformatf("inval_stream: %0d walks and %0d wakes for one miss while unrelated invalidations ran, expected 1 and 1",
                     walks_for_page[page_key(CTX_A, page)], wake_total - wakes_before));
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    wait_quiet(2000, "inval_stream after the stream");
    progress("inval_stream");
  endtask

  // Sixteen walks for pages of one 2 MiB region, one in each entry of the walk queue, are held at the walker while
  // an invalidation is broadcast, and answered once it has completed or, in one trial, during its sweep. A walk that
  // the invalidation covers is stale: its warp is woken, walks again and takes the new translation. Any other walk
  // fills, so its warp is woken once and the retry hits. The trials leave the walks outside the command by one field
  // at a time, and the covered ones reach them by scope, context or 2 MiB region. In one trial the walks fault, and
  // their records must be kept. In the last the walker takes no walk until the invalidation has completed, so one
  // walk waits on walk_req and is in flight, while the others wait in the queue and are not.
  task automatic walks_across_inval();
    localparam int PAGES = WALK_LIMIT;
    for (int trial = 0; trial < 12; trial++) begin
      bit offered;
      logic [1:0] size;
      logic [1:0] scope;
      logic [1:0] inval_size;
      logic [7:0] ctx;
      logic [36:0] region;
      logic [36:0] vpns [PAGES];
      logic [36:0] target;
      int ids [PAGES];
      int walks_before [PAGES];
      bit remap;
      bit covered;
      bit faulted;
      int release_delay;
      longint wakes_before;
      int records_before;
      string text;

      // sixteen 4 KiB pages of a new region, and one more beside them
      size = trial == 8 || trial == 9 ? PAGE_2M : PAGE_4K;
      region = new_page(PAGE_2M);
      for (int k = 0; k <= PAGES; k++) begin
        logic [36:0] vpn;
        bit known;
        do begin
          vpn = region | 37'(random_range(0, 511));
          known = 0;
          for (int j = 0; j < k; j++)
            if (vpns[j] == vpn)
              known = 1;
        end while (known);
        if (k < PAGES)
          vpns[k] = vpn;
        else
          target = vpn;
      end

      scope = INVALIDATE_PAGE;
      inval_size = PAGE_4K;
      ctx = CTX_A;
      remap = 0;
      covered = 0;
      faulted = 0;
      offered = 0;
      release_delay = -1;
      case (trial)
        0: begin
          inval_size = PAGE_2M;
          target = region ^ (37'(1) << 9);
          text = "the next 2 MiB region";
        end
        1: begin
          target = vpns[0] ^ (37'(1) << 36);
          text = "a page that differs in VPN bit 36";
        end
        2: begin
          ctx = CTX_B;
          inval_size = PAGE_64K;
          target = vpns[0];
          text = "the same region of context B";
        end
        3: begin
          scope = INVALIDATE_CONTEXT;
          ctx = CTX_B;
          text = "context B";
        end
        4: begin
          scope = INVALIDATE_CONTEXT;
          ctx = CTX_B;
          release_delay = 40;
          text = "context B, answered during the sweep";
        end
        5: begin
          ctx = CTX_B;
          target = vpns[0];
          faulted = 1;
          text = "the same region of context B, the walks faulting";
        end
        6: begin
          scope = INVALIDATE_ALL;
          remap = 1;
          covered = 1;
          text = "every context";
        end
        7: begin
          scope = INVALIDATE_CONTEXT;
          remap = 1;
          covered = 1;
          text = "their context";
        end
        8: begin
          remap = 1;
          covered = 1;
          text = "another 4 KiB page of their 2 MiB translation";
        end
        9: begin
          inval_size = PAGE_64K;
          remap = 1;
          covered = 1;
          text = "a 64 KiB page of their 2 MiB translation";
        end
        10: begin
          covered = 1;
          text = "another 4 KiB page of their 2 MiB region";
        end
        default: begin
          scope = INVALIDATE_CONTEXT;
          remap = 1;
          offered = 1;
          text = "their context, one walk offered and fifteen queued";
        end
      endcase
      $display("[%0d] inval_stream: %0d walks in flight at a scope %0d invalidation of %s", edge_count, PAGES, scope, text);

      // The walks read the page table as the walker takes them.
      if (!faulted)
        foreach (vpns[k])
          ids[k] = size == PAGE_4K ? map_random(CTX_A, vpns[k], PAGE_4K)
                                   : (k == 0 ? map_random(CTX_A, region, PAGE_2M) : ids[0]);
      u_walker.request_ready_percent = offered ? 0 : 100;
      foreach (vpns[k]) begin
        if (!offered)
          u_walker.hold_page(CTX_A, vpns[k], PAGE_4K);
        send(k % SMS, CTX_A, va_in(vpns[k], PAGE_4K), random_access());
      end
      for (int i = 0; i < 300 && u_walker.outstanding_walks() < PAGES && !(offered && i >= 100); i++)
        wait_edges(1);
      if (u_walker.outstanding_walks() != (offered ? 0 : PAGES))
        fail($sformatf("inval_stream: %0d walks held, %0d expected", u_walker.outstanding_walks(),
                       offered ? 0 : PAGES));
      foreach (vpns[k])
        walks_before[k] = walks_for_page[page_key(CTX_A, vpns[k])];
      wakes_before = wake_total;
      records_before = records_seen;
      if (remap)
        foreach (vpns[k])
          ids[k] = size == PAGE_4K ? map_random(CTX_A, vpns[k], PAGE_4K)
                                   : (k == 0 ? map_random(CTX_A, region, PAGE_2M) : ids[0]);

      // invalidate, then answer the walks
      fork
        invalidate(scope, ctx, target, inval_size);
        begin
          wait (csr_req && csr_addr == REG_INVAL_CMD);
          if (release_delay >= 0) begin
            wait_edges(release_delay);
            foreach (vpns[k])
              void'(u_walker.release_page(CTX_A, vpns[k], PAGE_4K, edge_count));
          end
        end
      join
      if (release_delay < 0)
        foreach (vpns[k])
          void'(u_walker.release_page(CTX_A, vpns[k], PAGE_4K, edge_count));
      u_walker.request_ready_percent = 100;

      // the faults are recorded and their warps sleep until the pages are mapped and replayed
      if (faulted) begin
        wait_edges(100);
        if (records_seen - records_before != PAGES || busy_warps(0) != PAGES / SMS)
          fail($sformatf("inval_stream: faults of %0d walks outside the invalidation gave %0d records with %0d warps asleep in SM 0, expected %0d and %0d",
                         PAGES, records_seen - records_before, busy_warps(0), PAGES, PAGES / SMS));
        foreach (u_faults.records[r]) begin
          bit known = 0;
          foreach (vpns[k])
            if (u_faults.records[r].vpn == vpns[k] && u_faults.records[r].slice == 3'(k % SMS))
              known = 1;
          if (!known || u_faults.records[r].ctx != CTX_A)
            fail($sformatf("inval_stream: fault record for ctx %h VPN %h slice %0d, which no held walk of context %h has",
                           u_faults.records[r].ctx, u_faults.records[r].vpn, u_faults.records[r].slice, CTX_A));
        end
        u_faults.records.delete();
        foreach (vpns[k])
          ids[k] = map_random(CTX_A, vpns[k], PAGE_4K);
        u_faults.request_replay(1, CTX_A);
      end
      wait_quiet(2000, "inval_stream walks across an invalidation");

      // Only the walk that was offered is stale, and it walks again after its wake.
      if (offered) begin
        int taken = 0;
        foreach (vpns[k])
          taken += walks_for_page[page_key(CTX_A, vpns[k])] - walks_before[k];
        if (taken != PAGES + 1 || wake_total - wakes_before != PAGES + 1)
          fail($sformatf("inval_stream: %0d walks taken and %0d wakes for one walk offered and %0d queued at a scope 1 invalidation, expected %0d and %0d",
                         taken, wake_total - wakes_before, PAGES - 1, PAGES + 1, PAGES + 1));

      // A large page's fill wakes the warps of every page in it, so only 4 KiB pages are counted.
      end else if (size == PAGE_4K) begin
        foreach (vpns[k])
          if (walks_for_page[page_key(CTX_A, vpns[k])] - walks_before[k] != (covered || faulted ? 1 : 0))
            fail($sformatf("inval_stream: VPN %h walked %0d more times after a walk in flight at a scope %0d invalidation of %s, expected %0d",
                           vpns[k], walks_for_page[page_key(CTX_A, vpns[k])] - walks_before[k], scope, text,
                           covered || faulted ? 1 : 0));
        if (wake_total - wakes_before != PAGES * (covered ? 2 : 1))
          fail($sformatf("inval_stream: %0d wakes for %0d walks in flight at a scope %0d invalidation of %s, expected %0d",
                         wake_total - wakes_before, PAGES, scope, text, PAGES * (covered ? 2 : 1)));
      end

      // the retries installed the translations, which other slices also get
      foreach (vpns[k]) begin
        send_hit(k % SMS, CTX_A, va_in(vpns[k], PAGE_4K), ids[k]);
        send((k + 3) % SMS, CTX_A, va_in(vpns[k], PAGE_4K), random_access(), 0, ids[k]);
      end
      wait_quiet(1000, "inval_stream after the walks");
    end
  endtask

  // Eight slices read a remapped page of their own bank from the L2, one cycle apart around a scope 0 command, and
  // the hits wait at the collector while fifteen more invalidations pass that cover none of them. Walker responses
  // that match no walk take every other broadcast slot and replays the rest. A walker that answers only its own
  // walks leaves free slots during every sweep, so only such responses hold a hit through sweeps. A read just
  // before the bank's clear reaches the collector after the broadcast, so the first command does not mark it and it
  // carries the old epoch. After sixteen commands that epoch is the top's again, so every held hit must have been
  // marked stale by then. Every page is walked again once, and no PA of the old translations is returned.
  task automatic hits_held_through_stream();
    localparam int EPOCHS = 16;
    localparam int FIRST_READ = 0;
    logic [36:0] pages [SMS];
    int ids [SMS];
    int walks_before [SMS];
    int held;
    longint aligned;

    $display("[%0d] inval_stream: L2 hits of every bank held through %0d invalidations", edge_count, EPOCHS);
    u_walker.delay_min = 1;
    u_walker.delay_max = 4;
    foreach (pages[b]) begin
      pages[b] = new_page(PAGE_4K, b);
      void'(map_random(CTX_E, pages[b], PAGE_4K));
      send((b + 4) % SMS, CTX_E, va_in(pages[b], PAGE_4K));
    end
    wait_quiet(1000, "inval_stream pages in the L2");
    foreach (pages[b]) begin
      ids[b] = map_random(CTX_E, pages[b], PAGE_4K);
      walks_before[b] = walks_for_page[page_key(CTX_E, pages[b])];
    end

    // The command's request rises at the reg_clk edge four cycles after the aligned one, and the reads follow it.
    u_walker.stray_responses = 1;
    for (int i = 0; i < 4000; i++)
      u_faults.request_replay(0, '0);
    wait_edges(20);
    @(posedge reg_clk);
    aligned = edge_count;
    foreach (pages[b])
      send(b, CTX_E, va_in(pages[b], PAGE_4K), ACCESS_READ, aligned + 4 + FIRST_READ + b);
    wait_edges(2);
    for (int i = 0; i < EPOCHS; i++) begin
      logic [1:0] scope;
      logic [7:0] ctx;
      logic [36:0] vpn;
      scope = i == 0 ? INVALIDATE_ALL : (i % 3 == 0 ? INVALIDATE_CONTEXT : INVALIDATE_PAGE);
      ctx = i % 3 == 2 ? CTX_E : CTX_B;
      vpn = i % 3 == 2 ? pages[i % SMS] ^ (37'(1) << 36) : pages[i % SMS];
      invalidate(scope, ctx, vpn, PAGE_4K);
    end

    // the hits read before the clear still wait
    held = 0;
    foreach (pages[b])
      for (int w = 0; w < warp_count; w++)
        if (warps[b][w].state == BUSY && warps[b][w].ctx == CTX_E)
          held++;
    $display("[%0d] inval_stream: %0d L2 hits held, %0d stray responses and %0d replays taken, releasing", edge_count,
             held, u_walker.strays, u_faults.replays_sent);
    if (held == 0)
      fail("inval_stream: no L2 hit waited at the collector through the invalidations");
    u_walker.stray_responses = 0;
    u_faults.replays.delete();
    wait_quiet(1000, "inval_stream held L2 hits");

    // The first command cleared the L2, so each page is walked once more, and nothing from before it is returned.
    foreach (pages[b])
      if (walks_for_page[page_key(CTX_E, pages[b])] - walks_before[b] != 1)
        fail($sformatf("inval_stream: the page of bank %0d walked %0d times after the scope 0 command, expected 1", b,
                       walks_for_page[page_key(CTX_E, pages[b])] - walks_before[b]));
    foreach (pages[b]) begin
      send_hit(b, CTX_E, va_in(pages[b], PAGE_4K), ids[b]);
      send((b + 1) % SMS, CTX_E, va_in(pages[b], PAGE_4K), random_access(), 0, ids[b]);
    end
    wait_quiet(1000, "inval_stream after the held L2 hits");
  endtask

  // the broadcast edge sweep alone
  task automatic run_inval_edge();
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    sweep_broadcast_edge();
  endtask

  // name an edge by its offset from the invalidation's broadcast edge B
  function automatic string offset_text(longint offset);
    return offset >= 0 ? $sformatf("B+%0d", offset) : $sformatf("B-%0d", -offset);
  endfunction

  function automatic string from_broadcast(longint value, longint broadcast);
    if (value < 0 || broadcast < 0)
      return "none";
    return offset_text(value - broadcast);
  endfunction

  // a request of SM s for the VA, accepted at or after the given edge, that has had neither a PA nor a wake
  function automatic bit request_waits(int s, logic [48:0] va, longint since);
    for (int w = 0; w < warp_count; w++)
      if (warps[s][w].state == BUSY && warps[s][w].va == va && warps[s][w].accepted >= since)
        return 1;
    return 0;
  endfunction

  // Walker responses and an L2 hit around edge B, at which a 2 MiB page invalidation of context A is loaded into the
  // broadcast register. Each trial holds a walk in the region and one in the region beside it, and reads a remapped
  // page of the region from the L2, each aimed at its own offset from B. SM 7 sends a request for a resident page of
  // the region, the marker, in every cycle around B. The micro-TLBs remove the marker at B+4, so its last hit,
  // accepted at B+3, places B at the pins. The first trial finds B against the INVAL_VPN_HI request, and the lookup's latency from its
  // wake. Which results are stale is not visible at the ports, so every check holds at every offset: after INVAL_DONE,
  // requests for the covered walk's page and for the hit's page miss, wait for one more walk and get the new PPN, and
  // the walk beside the region has filled without a second walk and still hits.
  task automatic sweep_broadcast_edge();
    localparam int AIMS = 7;

    // Offsets from B of the walks' responses and of the hit's arrival at the collector. A response accepted at B-1
    // would move the invalidation to the next edge, so none is aimed there.
    localparam int COVERED_AIMS [AIMS] = '{-4, -3, -2, 0, 1, 2, 3};
    localparam int BESIDE_AIMS [AIMS] = '{-2, 0, 1, 2, 3, 4, 5};
    localparam int HIT_AIMS [AIMS] = '{-3, -2, -1, 0, 1, 2, 3};
    localparam int MARKER_SLICE = 7;
    localparam int MARKER_REQUESTS = 12;
    localparam int MISS_WAIT = 40;

    // found by the first trial
    longint lead = -1;
    longint hit_lead = -1;

    // edges reached, for the summary
    string covered_edges = "";
    string beside_edges = "";
    string hit_edges = "";

    $display("[%0d] inval_edge: walker responses and an L2 hit swept across the broadcast edge of a page invalidation",
             edge_count);
    for (int trial = 0; trial <= AIMS; trial++) begin
      logic [36:0] region;
      logic [36:0] covered_vpn;
      logic [36:0] beside_vpn;
      logic [36:0] hit_vpn;
      logic [36:0] marker_vpn;
      logic [48:0] hit_va;
      logic [48:0] late_va [4];
      int covered_id;
      int beside_id;
      int hit_id;
      int bank;
      int covered_walks;
      int beside_walks;
      int hit_walks;
      bit finished;
      longint reference;
      longint command_seen;
      longint broadcast;
      longint covered_taken;
      longint beside_taken;
      longint hit_accepted;
      longint hit_woken;
      int hit_warp;
      longint marker_first;
      int marker_count;
      longint marker_last_hit;
      longint done_edge;

      // pick four pages of context A in four banks, three in a new 2 MiB region and one in the region beside it
      region = new_region_pair();
      bank = random_range(0, SMS - 1);
      covered_vpn = region | {28'h0, 6'(random_range(0, 63)), 3'(bank)};
      beside_vpn = region | (37'(1) << 9) | {28'h0, 6'(random_range(0, 63)), 3'((bank + 2) % SMS)};
      hit_vpn = region | {28'h0, 6'(random_range(0, 63)), 3'((bank + 4) % SMS)};
      marker_vpn = region | {28'h0, 6'(random_range(0, 63)), 3'((bank + 6) % SMS)};
      void'(map_random(CTX_A, covered_vpn, PAGE_4K));
      beside_id = map_random(CTX_A, beside_vpn, PAGE_4K);
      void'(map_random(CTX_A, hit_vpn, PAGE_4K));
      void'(map_random(CTX_A, marker_vpn, PAGE_4K));

      // make the marker resident in SM 7, and the hit's page in the L2 but not in SM 3
      send(MARKER_SLICE, CTX_A, va_in(marker_vpn, PAGE_4K));
      send(4, CTX_A, va_in(hit_vpn, PAGE_4K));
      wait_quiet(500, "inval_edge pages resident");

      // hold both walks at the walker
      u_walker.hold_page(CTX_A, covered_vpn, PAGE_4K);
      u_walker.hold_page(CTX_A, beside_vpn, PAGE_4K);
      send(1, CTX_A, va_in(covered_vpn, PAGE_4K));
      send(2, CTX_A, va_in(beside_vpn, PAGE_4K));
      wait_walker(CTX_A, covered_vpn, PAGE_4K);
      wait_walker(CTX_A, beside_vpn, PAGE_4K);

      // Remap the covered pages and hold their next walks until INVAL_DONE, so that a request after it must walk. The
      // covered walk's page is held again once its first walk is answered.
      covered_id = map_random(CTX_A, covered_vpn, PAGE_4K);
      hit_id = map_random(CTX_A, hit_vpn, PAGE_4K);
      u_walker.hold_page(CTX_A, hit_vpn, PAGE_4K);
      covered_walks = walks_for_page[page_key(CTX_A, covered_vpn)];
      beside_walks = walks_for_page[page_key(CTX_A, beside_vpn)];
      hit_walks = walks_for_page[page_key(CTX_A, hit_vpn)];
      hit_va = va_in(hit_vpn, PAGE_4K);

      finished = 0;
      command_seen = -1;
      covered_taken = -1;
      beside_taken = -1;
      hit_accepted = -1;
      hit_woken = -1;
      hit_warp = -1;
      marker_first = 64'h7fff_ffff_ffff_ffff;
      marker_count = 0;
      marker_last_hit = -1;
      if (trial == 0)
        $display("[%0d] inval_edge: trial 0 finds B", edge_count);
      else
        $display("[%0d] inval_edge: trial %0d aims the covered walk at %s, the walk beside at %s and the L2 hit at %s",
                 edge_count, trial, offset_text(COVERED_AIMS[trial - 1]), offset_text(BESIDE_AIMS[trial - 1]),
                 offset_text(HIT_AIMS[trial - 1]));
      fork
        begin
          invalidate(INVALIDATE_PAGE, CTX_A, region | 37'(random_range(0, 511)), PAGE_2M);
          finished = 1;
        end
        begin
          do
            @(negedge core_clk);
          while (!(csr_req && csr_addr == REG_INVAL_VPN_HI));
          reference = edge_count + 1;

          // The first trial reads the hit's page well before the command, answers the walks soon after it, and runs a
          // longer marker stream because B is not known yet.
          if (lead < 0) begin
            send(3, CTX_A, hit_va, ACCESS_READ);
            do
              @(negedge core_clk);
            while (!(csr_req && csr_addr == REG_INVAL_CMD));
            command_seen = edge_count + 1;
            void'(u_walker.release_page(CTX_A, covered_vpn, PAGE_4K, command_seen));
            void'(u_walker.release_page(CTX_A, beside_vpn, PAGE_4K, command_seen + 2));
            marker_first = command_seen + 1;
            marker_count = MARKER_REQUESTS + 8;

          // An answer due at edge E, and a request allowed from edge E, are accepted at E+1.
          end else begin
            void'(u_walker.release_page(CTX_A, covered_vpn, PAGE_4K, reference + lead + COVERED_AIMS[trial - 1] - 1));
            void'(u_walker.release_page(CTX_A, beside_vpn, PAGE_4K, reference + lead + BESIDE_AIMS[trial - 1] - 1));
            send(3, CTX_A, hit_va, ACCESS_READ, reference + lead + HIT_AIMS[trial - 1] - hit_lead);
            marker_first = reference + lead - 3;
            marker_count = MARKER_REQUESTS;
          end
          for (int i = 0; i < marker_count; i++)
            send(MARKER_SLICE, CTX_A, va_in(marker_vpn, PAGE_4K), ACCESS_READ, marker_first + i - 1);
        end

        // Watch the pins at the falling edge, so that each transfer belongs to edge_count + 1.
        while (!finished) begin
          @(negedge core_clk);
          if (walk_rsp_valid && walk_rsp_ready && walk_rsp_ctx == CTX_A) begin
            if (walk_rsp_vpn == covered_vpn && covered_taken < 0) begin
              covered_taken = edge_count + 1;
              u_walker.hold_page(CTX_A, covered_vpn, PAGE_4K);
            end
            if (walk_rsp_vpn == beside_vpn && beside_taken < 0)
              beside_taken = edge_count + 1;
          end
          if (sm_req_valid[3] && sm_req_ready[3] && sm_req_va[3] == hit_va && hit_accepted < 0) begin
            hit_accepted = edge_count + 1;
            hit_warp = sm_req_warp[3];
          end
          if (hit_warp >= 0 && hit_woken < 0 && sm_wake[3][hit_warp])
            hit_woken = edge_count + 1;

          // Retries of the marker's misses come after the sweep and are not counted.
          if (pa_valid[MARKER_SLICE] && pa_ready[MARKER_SLICE]) begin
            int w = pa_warp[MARKER_SLICE];
            if (vpn_of(warps[MARKER_SLICE][w].va) == marker_vpn && warps[MARKER_SLICE][w].accepted >= marker_first
                && warps[MARKER_SLICE][w].accepted < marker_first + 2 * marker_count
                && warps[MARKER_SLICE][w].accepted > marker_last_hit)
              marker_last_hit = warps[MARKER_SLICE][w].accepted;
          end
        end
      join
      done_edge = edge_count;

      // The last hit of the marker must come before the last request of its stream, else B lies beyond it.
      broadcast = -1;
      if (marker_last_hit >= 0 && marker_last_hit < marker_first + marker_count - 1)
        broadcast = marker_last_hit - 3;
      if (lead < 0) begin
        if (broadcast < 0 || hit_woken < 0) begin
          fail($sformatf("inval_edge: the first trial found no broadcast edge (last marker hit at %0d) or no wake of the L2 hit",
                         marker_last_hit));
          break;
        end
        lead = broadcast - reference;

        // A wake is seen four edges after its broadcast, and an unhindered hit is broadcast one edge after it reaches
        // the collector.
        hit_lead = hit_woken - 4 - hit_accepted;
        $display("[%0d] inval_edge: broadcast at edge %0d, %0d edges after the INVAL_VPN_HI request and %0d after the INVAL_CMD request, and an L2 hit broadcast %0d edges after its lookup was accepted",
                 edge_count, broadcast, lead, broadcast - command_seen, hit_lead);
      end
      $display("[%0d] inval_edge: trial %0d, B at edge %0d: covered walk taken at %s, walk beside at %s, L2 lookup accepted at %s and woken at %s",
               edge_count, trial, broadcast,
               from_broadcast(covered_taken, broadcast), from_broadcast(beside_taken, broadcast),
               from_broadcast(hit_accepted, broadcast), from_broadcast(hit_woken, broadcast));
      covered_edges = {covered_edges, " ", from_broadcast(covered_taken, broadcast)};
      beside_edges = {beside_edges, " ", from_broadcast(beside_taken, broadcast)};
      hit_edges = {hit_edges, " ", from_broadcast(hit_accepted + hit_lead - 1, broadcast)};

      // After INVAL_DONE the covered pages miss in every slice and wait for a walk, while the page beside still hits.
      late_va[0] = va_in(covered_vpn, PAGE_4K);
      late_va[1] = va_in(covered_vpn, PAGE_4K);
      late_va[2] = va_in(hit_vpn, PAGE_4K);
      late_va[3] = va_in(hit_vpn, PAGE_4K);
      send(1, CTX_A, late_va[0], random_access(), 0, covered_id);
      send(5, CTX_A, late_va[1], random_access(), 0, covered_id);
      send(3, CTX_A, late_va[2], random_access(), 0, hit_id);
      send(6, CTX_A, late_va[3], random_access(), 0, hit_id);
      send_hit(2, CTX_A, va_in(beside_vpn, PAGE_4K), beside_id);
      wait_edges(MISS_WAIT);
      if (!request_waits(1, late_va[0], done_edge) || !request_waits(5, late_va[1], done_edge))
        fail($sformatf("inval_edge: trial %0d, a request for VPN %h after INVAL_DONE did not wait for a walk (walk in flight at the invalidation taken at %s)",
                       trial, covered_vpn, from_broadcast(covered_taken, broadcast)));
      if (!request_waits(3, late_va[2], done_edge) || !request_waits(6, late_va[3], done_edge))
        fail($sformatf("inval_edge: trial %0d, a request for VPN %h after INVAL_DONE did not wait for a walk (L2 lookup accepted at %s)",
                       trial, hit_vpn, from_broadcast(hit_accepted, broadcast)));
      if (walks_for_page[page_key(CTX_A, covered_vpn)] - covered_walks != 1
          || walks_for_page[page_key(CTX_A, hit_vpn)] - hit_walks != 1)
        fail($sformatf("inval_edge: trial %0d, %0d and %0d more walks for the covered walk's page and the L2 hit's page, expected 1 and 1",
                       trial, walks_for_page[page_key(CTX_A, covered_vpn)] - covered_walks,
                       walks_for_page[page_key(CTX_A, hit_vpn)] - hit_walks));
      if (walks_for_page[page_key(CTX_A, beside_vpn)] != beside_walks)
        fail($sformatf("inval_edge: trial %0d, the walk beside the region, taken at %s, walked %0d more times, expected 0",
                       trial, from_broadcast(beside_taken, broadcast),
                       walks_for_page[page_key(CTX_A, beside_vpn)] - beside_walks));

      // answer the held walks with the new translations
      void'(u_walker.release_page(CTX_A, covered_vpn, PAGE_4K, edge_count));
      void'(u_walker.release_page(CTX_A, hit_vpn, PAGE_4K, edge_count));
      wait_quiet(1000, "inval_edge after the invalidation");
    end
    $display("[%0d] inval_edge: covered walks taken at%s", edge_count, covered_edges);
    $display("[%0d] inval_edge: walks beside taken at%s", edge_count, beside_edges);
    $display("[%0d] inval_edge: L2 hits due at the collector at%s (from the lookup's latency in the first trial)",
             edge_count, hit_edges);
    $display("[%0d] inval_edge: not judged: whether the L2 keeps the page beside the region, since no document gives the edge at which a sweep starts against a walker fill",
             edge_count);
    $display("[%0d] inval_edge: not seen at the pins: the stale mark of an L2 hit, since a hit read before the sweep also fails the epoch compare",
             edge_count);
    progress("inval_edge");
  endtask

  // the allocation edge sweep alone
  task automatic run_inval_alloc();
    u_walker.delay_min = 3;
    u_walker.delay_max = 8;
    sweep_allocation_edge();
  endtask

  // name an edge by its offset from the edge C that first samples the INVAL_CMD request
  function automatic string command_text(longint offset);
    return offset >= 0 ? $sformatf("C+%0d", offset) : $sformatf("C-%0d", -offset);
  endfunction

  // Walks of context B allocated around edge B, at which an invalidation of context A is loaded into the broadcast
  // register. None of them is covered, so each must complete as usual. A freed walk-queue entry keeps the page and
  // issued bit of its last walk, so each pass first holds sixteen walks of context A in one 2 MiB region at the
  // walker, one in every entry, and the invalidation covers the old walk of whichever entry is allocated at B.
  // Sixteen requests of context B, each for a page in a region of its own, are then accepted 4 cycles apart over the
  // 64 cycles around C, and four passes move them one cycle at a time, so that one walk meets the allocation edge
  // whatever the phase of the register crossing. The walks are held until INVAL_DONE. In passes 0 to 3 the pages are
  // unmapped, and every fault must be recorded while its warp sleeps until a replay. In passes 4 to 7 they are mapped,
  // and every fill must install, so the warp is woken once and its retry hits without a second walk. Scopes 2 and 1
  // alternate, in the opposite order for fills, so that each offset meets both. SM 7 requests the page named by
  // INVAL_VPN in every cycle after C, and its last hit, accepted at B+3, places B.
  task automatic sweep_allocation_edge();
    localparam int SPACING = 4;
    localparam int PASSES = 2 * SPACING;
    localparam int MARKER_SLICE = 7;
    localparam int MARKER_REQUESTS = 20;
    localparam int SETTLE_LIMIT = 400;
    localparam int OUTCOME_WAIT = 12;

    // A walk allocated at edge E is offered from E+1 and taken at E+2, since the walker is always ready here.
    localparam int OFFER_DELAY = 2;
    bit sleep_checked;
    string edge_requests [2];

    sleep_checked = check_fault_sleep;
    u_walker.request_ready_percent = 100;
    u_faults.ready_percent = 100;
    edge_requests[0] = "";
    edge_requests[1] = "";
    $display("[%0d] inval_alloc: walks of context B allocated across the broadcast edge of invalidations of context A",
             edge_count);
    for (int pass = 0; pass < PASSES; pass++) begin
      bit faulted;
      int phase;
      logic [1:0] scope;
      logic [36:0] region;
      logic [36:0] old_vpns [WALK_LIMIT];
      logic [36:0] marker_vpn;
      logic [36:0] vpns [WALK_LIMIT];
      logic [48:0] vas [WALK_LIMIT];
      logic [1:0] accesses [WALK_LIMIT];
      int slices [WALK_LIMIT];
      int ids [WALK_LIMIT];
      int walks_before [WALK_LIMIT];
      int warp_of [WALK_LIMIT];
      int wakes [WALK_LIMIT];
      longint accepted [WALK_LIMIT];
      longint retried [WALK_LIMIT];
      longint taken [WALK_LIMIT];
      longint answered [WALK_LIMIT];
      longint first_wake [WALK_LIMIT];
      longint completed [WALK_LIMIT];
      int outstanding_before;
      bit finished;
      bit settled;
      longint reference;
      longint command_seen;
      longint broadcast;
      longint marker_first;
      longint marker_last_hit;
      string kind;
      string at_edge;
      string offsets;

      faulted = pass < SPACING;
      phase = pass % SPACING;
      scope = (pass + pass / SPACING) % 2 ? INVALIDATE_CONTEXT : INVALIDATE_PAGE;
      kind = faulted ? "faults" : "fills";
      check_fault_sleep = faulted;

      // one walk of context A in every walk-queue entry, answered and retried
      region = new_page(PAGE_2M);
      outstanding_before = u_walker.outstanding_walks();
      foreach (old_vpns[k]) begin
        bit known;
        do begin
          old_vpns[k] = region | 37'(random_range(0, 511));
          known = 0;
          for (int i = 0; i < k; i++)
            if (old_vpns[i] == old_vpns[k])
              known = 1;
        end while (known);
        void'(map_random(CTX_A, old_vpns[k], PAGE_4K));
        u_walker.hold_page(CTX_A, old_vpns[k], PAGE_4K);
        send(k % SMS, CTX_A, va_in(old_vpns[k], PAGE_4K), random_access());
      end
      marker_vpn = old_vpns[MARKER_SLICE];
      for (int i = 0; i < 300 && u_walker.outstanding_walks() < outstanding_before + WALK_LIMIT; i++)
        wait_edges(1);
      if (u_walker.outstanding_walks() != outstanding_before + WALK_LIMIT)
        fail($sformatf("inval_alloc: pass %0d, %0d walks of context %h held, expected %0d", pass,
                       u_walker.outstanding_walks() - outstanding_before, CTX_A, WALK_LIMIT));
      foreach (old_vpns[k])
        void'(u_walker.release_page(CTX_A, old_vpns[k], PAGE_4K, edge_count));
      wait_quiet(1000, "inval_alloc walks of context A");

      // pages of context B in every bank, requested by SMs 0 to 6
      foreach (vpns[j]) begin
        vpns[j] = new_page(PAGE_4K, j % SMS);
        vas[j] = va_in(vpns[j], PAGE_4K);
        accesses[j] = random_access();
        slices[j] = (j + 6) % MARKER_SLICE;
        ids[j] = faulted ? -1 : map_random(CTX_B, vpns[j], PAGE_4K);
        walks_before[j] = walks_for_page[page_key(CTX_B, vpns[j])];
        warp_of[j] = -1;
        wakes[j] = 0;
        accepted[j] = -1;
        retried[j] = -1;
        taken[j] = -1;
        answered[j] = -1;
        first_wake[j] = -1;
        completed[j] = -1;
        u_walker.hold_page(CTX_B, vpns[j], PAGE_4K);
      end
      $display("[%0d] inval_alloc: pass %0d, %s at a scope %0d invalidation, requests every %0d cycles from the INVAL_VPN_HI request plus %0d",
               edge_count, pass, kind, scope, SPACING, phase + 1);

      finished = 0;
      reference = -1;
      command_seen = -1;
      marker_first = 64'h7fff_ffff_ffff_ffff;
      marker_last_hit = -1;
      fork
        begin
          // Scope 1 ignores INVAL_VPN. It is written all the same, so that C keeps its distance from the HI request.
          if (scope == INVALIDATE_CONTEXT) begin
            reg_write(REG_INVAL_VPN_LO, marker_vpn[31:0]);
            reg_write(REG_INVAL_VPN_HI, {27'h0, marker_vpn[36:32]});
          end
          invalidate(scope, CTX_A, marker_vpn, PAGE_4K);

          // answer the walks of context B and wait for their outcome
          foreach (vpns[j])
            void'(u_walker.release_page(CTX_B, vpns[j], PAGE_4K, edge_count));
          settled = 0;
          for (int i = 0; i < SETTLE_LIMIT && !settled; i++) begin
            wait_edges(1);
            settled = 1;
            foreach (vpns[j])
              if (faulted ? answered[j] < 0 || edge_count < answered[j] + OUTCOME_WAIT : completed[j] < 0)
                settled = 0;
          end
          finished = 1;
        end

        // The INVAL_CMD request follows the HI request by one register write, 32 cycles at this clock ratio.
        begin
          do
            @(negedge core_clk);
          while (!(csr_req && csr_addr == REG_INVAL_VPN_HI));
          reference = edge_count + 1;
          foreach (vpns[j])
            send(slices[j], CTX_B, vas[j], accesses[j], reference + phase + SPACING * j, ids[j]);
          do
            @(negedge core_clk);
          while (!(csr_req && csr_addr == REG_INVAL_CMD));
          command_seen = edge_count + 1;
          marker_first = command_seen + 1;
          for (int i = 0; i < MARKER_REQUESTS; i++)
            send(MARKER_SLICE, CTX_A, va_in(marker_vpn, PAGE_4K), ACCESS_READ, marker_first + i - 1);
        end

        // Watch the pins at the falling edge, so that each transfer belongs to edge_count + 1.
        while (!finished) begin
          @(negedge core_clk);
          foreach (vpns[j]) begin
            int s = slices[j];
            if (sm_req_valid[s] && sm_req_ready[s] && sm_req_ctx[s] == CTX_B && sm_req_va[s] == vas[j]) begin
              if (accepted[j] < 0) begin
                accepted[j] = edge_count + 1;
                warp_of[j] = sm_req_warp[s];
              end else begin
                retried[j] = edge_count + 1;
              end
            end
            if (walk_req_valid && walk_req_ready && walk_req_ctx == CTX_B && walk_req_vpn == vpns[j] && taken[j] < 0)
              taken[j] = edge_count + 1;
            if (walk_rsp_valid && walk_rsp_ready && walk_rsp_ctx == CTX_B && walk_rsp_vpn == vpns[j]
                && answered[j] < 0)
              answered[j] = edge_count + 1;
            if (warp_of[j] >= 0 && completed[j] < 0) begin
              if (sm_wake[s][warp_of[j]]) begin
                wakes[j]++;
                if (first_wake[j] < 0)
                  first_wake[j] = edge_count + 1;
              end
              if (pa_valid[s] && pa_ready[s] && pa_warp[s] == 6'(warp_of[j]))
                completed[j] = edge_count + 1;
            end
          end

          // Misses of the marker after B+3 wait for the sweep and are not counted.
          if (pa_valid[MARKER_SLICE] && pa_ready[MARKER_SLICE]) begin
            int w = pa_warp[MARKER_SLICE];
            if (vpn_of(warps[MARKER_SLICE][w].va) == marker_vpn && warps[MARKER_SLICE][w].accepted >= marker_first
                && warps[MARKER_SLICE][w].accepted < marker_first + 2 * MARKER_REQUESTS
                && warps[MARKER_SLICE][w].accepted > marker_last_hit)
              marker_last_hit = warps[MARKER_SLICE][w].accepted;
          end
        end
      join

      // find B from the last hit of the marker, which must come before its last request
      broadcast = -1;
      if (marker_last_hit >= 0 && marker_last_hit < marker_first + MARKER_REQUESTS - 1)
        broadcast = marker_last_hit - 3;
      else
        fail($sformatf("inval_alloc: pass %0d found no broadcast edge (last marker hit at %0d, C at %0d)", pass,
                       marker_last_hit, command_seen));

      // every walk of context B completes as usual, wherever it was allocated
      at_edge = "none";
      offsets = "";
      foreach (vpns[j]) begin
        string place;
        int walked;
        int records;
        place = $sformatf("request accepted at %s, walk taken at %s", command_text(accepted[j] - command_seen),
                          from_broadcast(taken[j], broadcast));
        offsets = {offsets, " ", command_text(accepted[j] - command_seen), ":", from_broadcast(taken[j], broadcast)};
        if (broadcast >= 0 && taken[j] == broadcast + OFFER_DELAY)
          at_edge = command_text(accepted[j] - command_seen);
        walked = walks_for_page[page_key(CTX_B, vpns[j])] - walks_before[j];
        if (accepted[j] < 0 || taken[j] < 0) begin
          fail($sformatf("inval_alloc: pass %0d, no request or walk seen for VPN %h of context %h", pass, vpns[j],
                         CTX_B));
          continue;
        end
        if (faulted) begin
          records = 0;
          foreach (u_faults.records[r])
            if (u_faults.records[r].ctx == CTX_B && u_faults.records[r].vpn == vpns[j]
                && u_faults.records[r].slice == 3'(slices[j]) && u_faults.records[r].access == accesses[j])
              records++;
          if (walked != 1 || records != 1 || wakes[j] != 0)
            fail($sformatf("inval_alloc: pass %0d, faulted walk of VPN %h of context %h at a scope %0d invalidation of context %h (%s, B at %s): %0d walks, %0d fault records, %0d wakes (first at %s), expected 1 walk, 1 record and no wake before a replay",
                           pass, vpns[j], CTX_B, scope, CTX_A, place, command_text(broadcast - command_seen),
                           walked, records, wakes[j], from_broadcast(first_wake[j], broadcast)));
        end else if (walked != 1 || wakes[j] != 1 || completed[j] < 0 || retried[j] < 0
                     || completed[j] - retried[j] > HIT_LIMIT) begin
          fail($sformatf("inval_alloc: pass %0d, filled walk of VPN %h of context %h at a scope %0d invalidation of context %h (%s, B at %s): %0d walks, %0d wakes (first at %s), retry accepted at %s and its PA taken at %s, expected 1 walk, 1 wake and a hit",
                         pass, vpns[j], CTX_B, scope, CTX_A, place, command_text(broadcast - command_seen), walked,
                         wakes[j], from_broadcast(first_wake[j], broadcast), from_broadcast(retried[j], broadcast),
                         from_broadcast(completed[j], broadcast)));
        end
      end
      $display("[%0d] inval_alloc: pass %0d, B at %s, requests and walks at%s", edge_count, pass,
               command_text(broadcast - command_seen), offsets);
      $display("[%0d] inval_alloc: pass %0d, walk taken at %s (allocated at B) from the request accepted at %s",
               edge_count, pass, offset_text(OFFER_DELAY), at_edge);
      if (at_edge != "none")
        edge_requests[faulted ? 0 : 1] = {edge_requests[faulted ? 0 : 1], " ", at_edge, " (pass ",
                                          $sformatf("%0d", pass), ")"};

      // Map the faulted pages and replay them. A walk sent again after a wrong wake can fault after the replay, so the
      // handler keeps serving records until the warps are done.
      if (faulted) begin
        for (int r = u_faults.records.size() - 1; r >= 0; r--)
          if (u_faults.records[r].ctx == CTX_B)
            u_faults.records.delete(r);
        foreach (vpns[j])
          void'(map_random(CTX_B, vpns[j], PAGE_4K));
        u_faults.request_replay(1, CTX_B);
        fault_service = 1;
      end
      wait_quiet(1000, "inval_alloc after the walks of context B");
      fault_service = 0;
      u_faults.records.delete();
      check_fault_sleep = sleep_checked;
    end
    $display("[%0d] inval_alloc: faults allocated at B from requests accepted at%s", edge_count,
             edge_requests[0] == "" ? " no offset" : edge_requests[0]);
    $display("[%0d] inval_alloc: fills allocated at B from requests accepted at%s", edge_count,
             edge_requests[1] == "" ? " no offset" : edge_requests[1]);
    progress("inval_alloc");
  endtask

  // every register
  task automatic run_csr();
    logic [31:0] patterns [4];
    logic [36:0] page;
    logic [36:0] unmapped;
    logic [31:0] status;
    patterns = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0000_0000};

    // reset values
    $display("[%0d] csr: reset values", edge_count);
    for (int addr = 0; addr < 16; addr++)
      reg_expect(4'(addr), 32'h0);

    // read and write registers
    $display("[%0d] csr: invalidation registers", edge_count);
    foreach (patterns[i]) begin
      reg_write(REG_INVAL_VPN_LO, patterns[i]);
      reg_expect(REG_INVAL_VPN_LO, patterns[i]);
      reg_write(REG_INVAL_VPN_HI, ~patterns[i]);
      reg_expect(REG_INVAL_VPN_HI, ~patterns[i], 32'h1f);
    end
    for (int i = 0; i < 3; i++) begin
      logic [31:0] command;
      command = inval_command(INVALIDATE_PAGE, 8'(8'h3c << i), 2'(i));
      invalidate(INVALIDATE_PAGE, 8'(8'h3c << i), 37'(64'h1f_0000_1234 << (3 * i)), 2'(i));
      reg_expect(REG_INVAL_CMD, command, 32'hfff);
      reg_expect(REG_INVAL_VPN_LO, 32'(64'h1f_0000_1234 << (3 * i)));
      reg_expect(REG_INVAL_VPN_HI, 32'((64'h1f_0000_1234 << (3 * i)) >> 32), 32'h1f);
    end
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE));

    // status bits that software cannot write
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE));

    // counters and unused addresses ignore writes
    $display("[%0d] csr: read-only and unused addresses", edge_count);
    for (int addr = 4; addr < 16; addr++) begin
      reg_write(4'(addr), 32'hffff_ffff);
      reg_expect(4'(addr), 32'h0);
    end

    // counters follow a known sequence of lookups
    $display("[%0d] csr: counters", edge_count);
    page = new_page(PAGE_4K);
    void'(map_random(CTX_A, page, PAGE_4K));
    send(0, CTX_A, va_in(page, PAGE_4K));
    wait_quiet(500, "csr first miss");
    reg_expect(REG_L2_MISSES, 32'd1);
    reg_expect(REG_WALKS, 32'd1);
    reg_expect(REG_L2_HITS, 32'd0);
    send(1, CTX_A, va_in(page, PAGE_4K));
    wait_quiet(500, "csr L2 hit");
    reg_expect(REG_L2_HITS, 32'd1);
    reg_expect(REG_L2_MISSES, 32'd1);
    unmapped = new_page(PAGE_4K);
    send(2, CTX_A, va_in(unmapped, PAGE_4K));
    wait_edges(100);
    reg_expect(REG_FAULTS, 32'd1);
    reg_expect(REG_WALKS, 32'd2);
    reg_expect(REG_L2_MISSES, 32'd2);
    reg_expect(REG_DROPPED, 32'd0);
    void'(map_random(CTX_A, unmapped, PAGE_4K));
    u_faults.request_replay(0, '0);
    wait_quiet(500, "csr replay");
    reg_expect(REG_WALKS, 32'd3);
    reg_expect(REG_FAULTS, 32'd1);

    // INVAL_REFUSED
    $display("[%0d] csr: status bits", edge_count);
    invalidate(INVALIDATE_CONTEXT, CTX_B, '0, PAGE_4K, 0);
    reg_write(REG_INVAL_CMD, inval_command(INVALIDATE_ALL, '0, PAGE_4K));
    reg_read(REG_STATUS, status);
    if (!(status[INVAL_REFUSED] && status[INVAL_BUSY]))
      fail($sformatf("STATUS %h after a refused command", status));
    wait_inval_done();
    reg_write(REG_STATUS, 32'(1 << INVAL_REFUSED));
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE));

    // FAULT_OVERFLOW
    u_faults.ready_percent = 0;
    for (int i = 0; i < 10; i++)
      send(i % SMS, CTX_C, va_in(new_page(PAGE_4K), PAGE_4K));
    wait_edges(400);
    reg_expect(REG_STATUS, 32'(1 << FAULT_OVERFLOW) | 32'(1 << INVAL_DONE));
    u_faults.ready_percent = 100;
    wait_edges(50);
    reg_write(REG_STATUS, 32'(1 << FAULT_OVERFLOW));
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE));
    reg_expect(REG_FAULTS, 32'd11);
    u_faults.records.delete();
    $display("[%0d] csr: %0d accesses, longest %0d reg_clk cycles", edge_count, u_regs.accesses,
             u_regs.longest_access);
  endtask

  // core_clk reset in mid-traffic, walks answered after it, and the register port waiting across it
  task automatic run_core_reset();
    for (int s = 0; s < sm_count; s++) begin
      for (int i = 0; i < 10; i++) begin
        logic [36:0] vpn;
        vpn = new_page(i < 8 ? PAGE_4K : PAGE_2M);
        void'(map_random(s % 2 ? CTX_A : CTX_C, vpn, i < 8 ? PAGE_4K : PAGE_2M));
        add_pool(s, s % 2 ? CTX_A : CTX_C, vpn, i < 8 ? PAGE_4K : PAGE_2M);
      end
      pa_ready_percent[s] = s < 4 ? 100 : 80;
    end
    u_walker.delay_min = 40;
    u_walker.delay_max = 120;
    set_traffic(100);

    for (int trial = 0; trial < 3; trial++) begin
      logic [36:0] page;
      logic [31:0] status;
      bit held;
      int in_flight;
      run_traffic(300, "core_reset traffic");

      // A walk from before the reset carries the old translation of a page that is remapped and invalidated
      // before its answer arrives. The answer must be dropped.
      held = trial != 1;
      page = new_page(PAGE_4K);
      if (held) begin
        void'(map_random(CTX_B, page, PAGE_4K));
        u_walker.hold_page(CTX_B, page, PAGE_4K);
        send(0, CTX_B, va_in(page, PAGE_4K));
        wait_walker(CTX_B, page, PAGE_4K);
      end
      if (trial == 1) begin
        u_faults.ready_percent = 0;
        for (int s = 0; s < sm_count; s++)
          send(s, CTX_D, va_in(new_page(PAGE_4K), PAGE_4K));
        wait_edges(60);
      end
      in_flight = u_walker.outstanding_walks();
      $display("[%0d] core_reset: reset %0d with %0d walks in flight", edge_count, trial, in_flight);
      if (in_flight <= 0)
        fail("no walk in flight at the core reset");
      fork
        pulse_core_reset(12 + 4 * trial);
        begin
          wait (!core_rst_n);
          for (int s = 0; s < sm_count; s++)
            for (int i = 0; i < 2; i++)
              void'(map_random(pool[s][i].ctx, pool[s][i].vpn, pool[s][i].size));
          reg_read(REG_STATUS, status);
          if (held && status != 32'(1 << WALK_HOLD))
            fail($sformatf("STATUS reads %h after a core reset with a walk held, expected only WALK_HOLD", status));
          if ((status & ~32'(1 << WALK_HOLD)) != 0)
            fail($sformatf("STATUS reads %h after a core reset", status));
        end
      join
      u_faults.ready_percent = 100;
      if (held) begin
        reg_expect(REG_WALKS, 32'd0);
        void'(map_random(CTX_B, page, PAGE_4K));
        invalidate(INVALIDATE_PAGE, CTX_B, page, PAGE_4K);
        void'(u_walker.release_page(CTX_B, page, PAGE_4K, edge_count));
      end
      for (int i = 0; i < 600 && u_walker.outstanding_walks() > 0; i++)
        wait_edges(1);
      if (u_walker.outstanding_walks() != 0)
        fail("walks from before the reset not answered");
      wait_edges(20);
      reg_expect(REG_STATUS, 32'h0, 32'(1 << WALK_HOLD));
      reg_expect(REG_DROPPED, 32'(dropped_responses));
      $display("[%0d] core_reset: %0d responses from before the reset dropped", edge_count, dropped_responses);
      if (held)
        for (int k = 0; k < 3; k++)
          send(0, CTX_B, va_in(page, PAGE_4K));
    end
    l2_after_resets();
    set_traffic(100);
    run_traffic(300, "core_reset after");
  endtask

  // A core reset drops every L2 entry, whatever each bank did last. Each round fills one page in every bank as the
  // bank's last operation, then remaps the pages and resets the core. The next round first reads them again from
  // other slices, and sends its own pages late enough that their fills land last. Round r uses set 8r + b in bank
  // b, so the 32 rounds reach all 256 set numbers.
  task automatic l2_after_resets();
    logic [36:0] pages [SMS];
    $display("[%0d] core_reset: a fill in every bank just before each of 32 resets", edge_count);
    drain("core_reset before the L2 rounds");
    u_walker.delay_min = 1;
    u_walker.delay_max = 4;
    for (int round = 0; round <= 32; round++) begin
      longint start;
      start = edge_count;
      if (round > 0)
        for (int bank = 0; bank < sm_count; bank++)
          send((bank + 2) % SMS, CTX_E, va_in(pages[bank], PAGE_4K), random_access());
      if (round < 32)
        for (int bank = 0; bank < sm_count; bank++) begin
          pages[bank] = new_page(PAGE_4K, bank, 8 * round + bank);
          void'(map_random(CTX_E, pages[bank], PAGE_4K));
          send((bank + 1) % SMS, CTX_E, va_in(pages[bank], PAGE_4K), ACCESS_READ, round > 0 ? start + 16 : 0);
        end
      wait_quiet(500, "core_reset L2 round");

      // The counters restart at the reset, and every page filled before it misses in the L2.
      if (round > 0 && (round % 4 == 1 || round == 32)) begin
        logic [31:0] hits;
        logic [31:0] misses;
        reg_read(REG_L2_HITS, hits);
        reg_read(REG_L2_MISSES, misses);
        if (hits != 0 || misses != (round < 32 ? 16 : 8))
          fail($sformatf("core_reset: L2_HITS %0d and L2_MISSES %0d after reading back %0d pages filled before the reset",
                         hits, misses, SMS));
      end
      if (round == 32)
        break;
      for (int bank = 0; bank < sm_count; bank++)
        void'(map_random(CTX_E, pages[bank], PAGE_4K));
      pulse_core_reset(2);
      if (round % 8 == 7)
        progress("core_reset L2 rounds");
    end
  endtask

  // Pulses of one reg_clk edge, and pulses with no access in flight. Each is followed by accesses that must return
  // their own data: a left-over acknowledge would hand the next read the abandoned read's INVAL_VPN_HI.
  task automatic reg_reset_short(inout logic [31:0] previous);
    localparam logic [31:0] HIGH_BITS = 32'h15;
    reg_write(REG_INVAL_VPN_HI, HIGH_BITS);

    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] value;
      logic [31:0] data;
      bit completed;
      bit write;
      int edges;
      write = trial == 11;
      value = 32'(random64());

      // idle port, with the next request raised in the cycle in which the pin rises
      if (trial < 3) begin
        edges = trial == 2 ? 3 : 1;
        $display("[%0d] reg_reset: %0d-edge reset of the idle port, request as the pin rises", edge_count, edges);
        @(posedge reg_clk);
        #(reg_period_ns * (0.3 + 0.5 * real'(random_range(0, 99)) / 100.0));
        reg_rst_n = 0;

        // Let the master take the reset first, or it would abandon the access that follows.
        #(reg_period_ns * 0.05);
        repeat (edges - 1) @(posedge reg_clk);
        fork
          begin
            @(posedge reg_clk);
            #(reg_period_ns * (0.05 + 0.1 * real'(random_range(0, 99)) / 100.0));
            reg_rst_n = 1;
          end
          u_regs.access(0, REG_INVAL_VPN_LO, '0, data, completed);
        join
        if (!completed)
          fail("a read raised as reg_rst_n rose did not complete");
        else if (data != previous)
          fail($sformatf("INVAL_VPN_LO reads %h as reg_rst_n rises after a reset of the idle port, it holds %h", data,
                         previous));

      // reset asserted after an edge and before the pending request rises
      end else if (trial == 3) begin
        $display("[%0d] reg_reset: one-edge reset before a pending request rises", edge_count);
        fork
          u_regs.access(0, REG_INVAL_VPN_HI, '0, data, completed);
          begin
            @(posedge reg_clk);
            #(u_regs.drive_delay_ns / 2.0);
            reg_rst_n = 0;
            @(posedge reg_clk);
            #(reg_period_ns * (0.05 + 0.85 * real'(random_range(0, 99)) / 100.0));
            reg_rst_n = 1;
          end
        join
        if (completed)
          fail("a read completed although reg_rst_n fell before its request rose");

      // one-edge reset 0 to 5 cycles into a read, after its acknowledge, or into a write
      end else begin
        if (trial < 10)
          $display("[%0d] reg_reset: one-edge reset %0d reg_clk cycles into a read", edge_count, trial - 4);
        else if (trial == 10)
          $display("[%0d] reg_reset: one-edge reset with csr_ack high", edge_count);
        else
          $display("[%0d] reg_reset: one-edge reset 2 reg_clk cycles into a write", edge_count);
        fork
          u_regs.access(write, write ? REG_INVAL_VPN_LO : REG_INVAL_VPN_HI, value, data, completed);
          begin
            wait (csr_req);
            if (trial == 10)
              wait (csr_ack);
            else
              repeat (write ? 2 : trial - 4) @(posedge reg_clk);
            #(reg_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
            reg_rst_n = 0;
            @(posedge reg_clk);
            #(reg_period_ns * (0.05 + 0.85 * real'(random_range(0, 99)) / 100.0));
            reg_rst_n = 1;
          end
        join
        if (completed && !write && data != HIGH_BITS)
          fail($sformatf("INVAL_VPN_HI reads %h before a reg_clk reset, it holds %h", data, HIGH_BITS));
      end

      // the next accesses return their own data, and the next trial reads this write back
      reg_read(REG_INVAL_VPN_LO, data);
      if (write && !(data == previous || data == value))
        fail($sformatf("INVAL_VPN_LO reads %h after a reg_clk reset in a write of %h; it held %h", data, value,
                       previous));
      else if (!write && data != previous)
        fail($sformatf("INVAL_VPN_LO reads %h after a reg_clk reset; it holds %h", data, previous));
      previous = 32'(random64());
      reg_write(REG_INVAL_VPN_LO, previous);
    end

    // The shortest reset: low across one edge and for a fifth of a cycle in all, while csr_ack is high. The request
    // stays high through it, so only the reset can clear the acknowledge, and the port then answers the request anew.
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] data;
      bit ack_after;
      bit completed;
      $display("[%0d] reg_reset: one-edge pulse %0d reg_clk cycles after csr_ack, request held", edge_count,
               2 * trial + 1);
      fork
        u_regs.read_across_reset(REG_INVAL_VPN_HI, ack_after, data, completed);
        begin
          wait (csr_ack);
          repeat (2 * trial) @(posedge reg_clk);
          #(reg_period_ns * 0.9);
          reg_rst_n = 0;
          @(posedge reg_clk);
          #(reg_period_ns * 0.1);
          reg_rst_n = 1;
        end
      join
      if (ack_after)
        fail("csr_ack is still high at the edge after a reg_rst_n pulse over one reg_clk edge");
      if (!completed)
        fail("a read held through a one-edge reg_rst_n pulse did not complete after it");
      else if (data != HIGH_BITS)
        fail($sformatf("INVAL_VPN_HI reads %h after a one-edge reg_rst_n pulse, it holds %h", data, HIGH_BITS));
    end
    reg_expect(REG_INVAL_VPN_LO, previous);
    reg_expect(REG_INVAL_VPN_HI, HIGH_BITS);
  endtask

  // reg_clk reset in the middle of register accesses, with translation going on
  task automatic run_reg_reset();
    int low_before [SMS];
    logic [31:0] previous;
    logic [31:0] status;

    for (int s = 0; s < sm_count; s++)
      for (int i = 0; i < 10; i++) begin
        logic [36:0] vpn;
        vpn = new_page(PAGE_4K);
        void'(map_random(CTX_B, vpn, PAGE_4K));
        add_pool(s, CTX_B, vpn, PAGE_4K);
      end
    warm_pools(2000, "reg_reset warm");
    set_traffic(100);
    wait_edges(50);
    for (int s = 0; s < sm_count; s++)
      low_before[s] = ready_low_edges[s];
    previous = 32'h1357_9bdf;
    reg_write(REG_INVAL_VPN_LO, previous);

    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] next;
      bit completed;
      int kind;
      kind = trial % 3;
      value = 32'(random64());
      if (kind == 0)
        $display("[%0d] reg_reset: reset %0d reg_clk cycles into a write", edge_count, trial % 6);
      else if (kind == 1)
        $display("[%0d] reg_reset: reset %0d reg_clk cycles into a read", edge_count, trial % 6);
      else
        $display("[%0d] reg_reset: reset %0d reg_clk cycles into an invalidation command", edge_count, trial % 6);
      fork
        u_regs.access(kind != 1, kind == 2 ? REG_INVAL_CMD : REG_INVAL_VPN_LO,
                      kind == 2 ? inval_command(INVALIDATE_CONTEXT, CTX_D, PAGE_4K) : value, data, completed);
        begin
          wait (csr_req);
          repeat (trial % 6) @(posedge reg_clk);
          #(reg_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
          reg_rst_n = 0;
          repeat (2 + trial % 2) @(posedge reg_clk);
          #(reg_period_ns * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
          reg_rst_n = 1;
        end
      join

      // an access in the first cycle after the reset
      reg_read(REG_INVAL_VPN_LO, data);
      if (!(data == previous || (kind == 0 && data == value)))
        fail($sformatf("INVAL_VPN_LO reads %h after a reg_clk reset; written %h, abandoned %h", data, previous, value));
      next = 32'(random64());
      reg_write(REG_INVAL_VPN_LO, next);
      reg_expect(REG_INVAL_VPN_LO, next);
      previous = next;
      if (kind == 2) begin
        reg_read(REG_STATUS, status);
        if (status[INVAL_BUSY])
          wait_inval_done();
      end
    end

    // Translation runs lighter here to keep the run short.
    set_traffic(25);
    reg_reset_short(previous);
    set_traffic(100);

    // a full invalidation command after the resets completes normally
    invalidate(INVALIDATE_CONTEXT, CTX_D);
    reg_expect(REG_STATUS, 32'(1 << INVAL_DONE), 32'h7);

    // translation went on at full rate throughout
    for (int s = 0; s < sm_count; s++)
      if (ready_low_edges[s] != low_before[s])
        fail($sformatf("sm%0d_req_ready fell %0d times during reg_clk resets", s,
                       ready_low_edges[s] - low_before[s]));
    progress("reg_reset");
  endtask

  // start, watchdog and verdict

  initial begin
    for (int s = 0; s < sm_count; s++) begin
      sm_req_valid[s] = 0;
      sm_req_va[s] = '0;
      sm_req_ctx[s] = '0;
      sm_req_warp[s] = '0;
      sm_req_type[s] = '0;
      pa_ready[s] = 0;
      present_warp[s] = 0;
      next_warp[s] = 0;
      seq_count[s] = 0;
      last_pa_seq[s] = 0;
      latency_clean[s] = 1;
      first_accept_due[s] = 0;
      wake_age[s] = -1;
      traffic_percent[s] = 0;
      hot_pages[s] = 0;
      pa_ready_percent[s] = 100;
      resend_delay[s] = 0;
      pa_hold[s] = 0;
      pa_waiting[s] = 0;
      pa_payload[s] = '0;
      ready_low_edges[s] = 0;
      for (int w = 0; w < warp_count; w++) begin
        warps[s][w] = '{default: 0};
        warps[s][w].state = FREE;
        warps[s][w].expect_id = -1;
        warps[s][w].response = -1;
        warps[s][w].fault = -1;
      end
    end
    walk_req_payload = '0;
    fault_rec_payload = '0;
    model = new();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    region_counter = 64'(random_range(1, 1 << 20)) << 6;
    drive_delay_ns = core_period_ns * 0.25;
    u_walker.drive_delay_ns = drive_delay_ns;
    u_faults.drive_delay_ns = drive_delay_ns;
    u_regs.drive_delay_ns = reg_period_ns * 0.2;

    // reg_clk keeps clear of core_clk edges
    reg_phase_ns = core_period_ns * (0.15 + 0.7 * real'(random_range(0, 99)) / 100.0);
    $display("bench: test %s seed %0d core_clk %0.3f ns reg_clk %0.3f ns", test_name, seed, core_period_ns,
             reg_period_ns);

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(200000.0);
        fail("watchdog: the run did not finish in 200 us");
        finish_run();
      end
    join_none

    // Assert both resets just after the start, so that the asynchronous resets see an edge, and release them
    // away from the clock edges. The design's assertions stay off until reset has acted, because registers may
    // start in any state and a synchronous reset reaches the slices one edge late.
    $assertoff;
    #(core_period_ns * 0.1);
    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (10) @(posedge core_clk);
    $asserton;
    #(core_period_ns * 0.4);
    core_rst_n = 1;
    reg_rst_n = 1;
    wait_edges(8);

    case (test_name)
      "workload": run_workload();
      "miss_merge": run_miss_merge();
      "crossbar": run_crossbar();
      "backpressure": run_backpressure();
      "install_race": run_install_race();
      "faults": run_faults();
      "stale_fault": run_stale_fault();
      "inval": run_inval();
      "inval_scope3": run_inval_scope3();
      "inval_stream": run_inval_stream();
      "inval_edge": run_inval_edge();
      "inval_alloc": run_inval_alloc();
      "csr": run_csr();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain("final drain");
    check_counters();
    finish_run();
  end

  task automatic finish_run();
    if (max_hit_latency >= 0)
      $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (max_wake_latency >= 0)
      $display("FIGURE wake_latency_cycles %0d", max_wake_latency);
    $display("bench: %0d requests accepted, %0d PAs, %0d wakes (%0d early), %0d walks", accepted_total, pa_total,
             wake_total, drop_wakes, u_walker.taken);
    $display("bench: %0d invalidations completed, %0d core resets", invalidations_done, core_resets);
    $display("bench: %0d errors", bench_log::errors);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches, first: %s", bench_log::errors, bench_log::first_error);
    end
    $finish;
  endtask

endmodule
