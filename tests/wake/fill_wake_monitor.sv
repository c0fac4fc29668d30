// Fill broadcast to wake monitor
module fill_wake_monitor
  import tlb_pkg::*;
#(
  parameter int SMS = 8
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  // SM and PA ports
  input  logic               sm_req_valid [SMS],
  input  logic               sm_req_ready [SMS],
  input  logic [VA_W-1:0]    sm_req_va [SMS],
  input  logic [CTX_W-1:0]   sm_req_ctx [SMS],
  input  logic [WARP_W-1:0]  sm_req_warp [SMS],
  input  logic [WARPS-1:0]   sm_wake [SMS],
  input  logic               pa_valid [SMS],
  input  logic [WARP_W-1:0]  pa_warp [SMS],

  // broadcast at each slice's input
  input  logic               bcast_valid [SMS],
  input  logic [2:0]         bcast_kind [SMS],
  input  logic [VPN_W-1:0]   bcast_vpn [SMS],
  input  logic [CTX_W-1:0]   bcast_ctx [SMS],
  input  logic [SIZE_W-1:0]  bcast_size [SMS],
  input  logic               bcast_l2_write [SMS]
);

  // A hit accepted at edge a is on pa_valid when edge a+4 samples it, unless older PAs wait ahead of it.
  localparam int PA_VISIBLE = 4;

  // Requests accepted up to two edges after a slice captures a fill meet it in flight and are woken by it.
  localparam int PASSING_WINDOW = 2;

  // A miss that finds the pending-miss table full is woken this soon after acceptance, with no fill.
  localparam int DROP_WAKE_AGE = 5;

  // fill sources
  localparam int WALKER = 0;
  localparam int L2_HIT = 1;
  localparam int STALE = 2;
  localparam int SOURCES = 3;

  typedef struct {
    longint              captured;
    logic [2:0]          kind;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    logic [SIZE_W-1:0]   size;
    int                  source;
    int                  wakes;
  } fill_t;

  typedef struct {
    bit                  waiting;
    longint              accepted;
    longint              seq;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    bit                  known_miss;
    bit                  overdue;
    int                  cause;
  } warp_t;

  string source_name [SOURCES] = '{"walker fill", "L2 fill", "stale wake"};

  int     limit = 4;
  int     sm_count = SMS;
  int     warp_count = WARPS;
  longint edge_count = 0;
  fill_t  fills [$];
  warp_t  warps [SMS][WARPS];
  longint seq_count [SMS];

  // statistics
  int     fill_count [SOURCES];
  int     wake_count [SOURCES];
  int     max_latency [SOURCES];
  int     max_table_latency = -1;
  int     max_flight_latency = -1;
  int     drop_wakes = 0;
  int     hits_in_window = 0;
  int     errors = 0;

  initial begin
    if ($value$plusargs("fill_wake_limit=%d", limit))
      $display("fill_wake: limit set to %0d cycles", limit);
    for (int i = 0; i < SOURCES; i++) begin
      fill_count[i] = 0;
      wake_count[i] = 0;
      max_latency[i] = -1;
    end
    clear();
  end

  function automatic void clear();
    for (int s = 0; s < sm_count; s++) begin
      seq_count[s] = 0;
      for (int w = 0; w < warp_count; w++) begin
        warps[s][w] = '{default: 0};
        warps[s][w].cause = -1;
      end
    end
  endfunction

  function automatic void report(string message);
    errors++;
    $error("fill_wake: %s", message);
  endfunction

  function automatic string fill_text(int id);
    return $sformatf("%s broadcast at edge %0d (ctx %h VPN %h size %0d)", source_name[fills[id].source],
                     fills[id].captured, fills[id].ctx, fills[id].vpn, fills[id].size);
  endfunction

  function automatic bit covers(int id, logic [CTX_W-1:0] ctx, logic [VPN_W-1:0] vpn);
    return fills[id].ctx == ctx && (fills[id].vpn & size_mask(fills[id].size)) == (vpn & size_mask(fills[id].size));
  endfunction

  // measure each wake against the fill that must cause it
  function automatic void take_wakes(int s);
    if (sm_wake[s] == '0)
      return;
    for (int w = 0; w < warp_count; w++) begin
      int id;
      int latency;
      if (!sm_wake[s][w] || !warps[s][w].waiting)
        continue;
      warps[s][w].waiting = 0;
      id = warps[s][w].cause;
      if (id < 0) begin
        if (edge_count - warps[s][w].accepted <= DROP_WAKE_AGE)
          drop_wakes++;
        else
          report($sformatf("SM %0d warp %0d (ctx %h VPN %h) woken %0d cycles after acceptance with no fill of its page",
                           s, w, warps[s][w].ctx, warps[s][w].vpn, edge_count - warps[s][w].accepted));
        continue;
      end
      latency = int'(edge_count - fills[id].captured);
      if (warps[s][w].accepted < fills[id].captured - 1)
        max_table_latency = latency > max_table_latency ? latency : max_table_latency;
      else
        max_flight_latency = latency > max_flight_latency ? latency : max_flight_latency;
      fills[id].wakes++;
      wake_count[fills[id].source]++;
      if (latency > max_latency[fills[id].source])
        max_latency[fills[id].source] = latency;
      if (latency > limit && !warps[s][w].overdue)
        report($sformatf("SM %0d warp %0d woken %0d cycles after the %s, over the limit of %0d", s, w, latency,
                         fill_text(id), limit));
    end
  endfunction

  // A PA settles its warp as a hit. PAs leave in acceptance order, so a PA or an empty PA buffer marks older
  // waiting warps as misses.
  function automatic void take_pa(int s);
    if (pa_valid[s]) begin
      int w = pa_warp[s];
      if (!warps[s][w].waiting)
        return;
      if (warps[s][w].known_miss)
        report($sformatf("SM %0d warp %0d has a PA after it was taken for a miss", s, w));
      if (warps[s][w].cause >= 0)
        hits_in_window++;
      warps[s][w].waiting = 0;
      for (int v = 0; v < warp_count; v++)
        if (warps[s][v].waiting && warps[s][v].seq < warps[s][w].seq)
          warps[s][v].known_miss = 1;
    end else begin
      for (int v = 0; v < warp_count; v++)
        if (warps[s][v].waiting && warps[s][v].accepted <= edge_count - PA_VISIBLE)
          warps[s][v].known_miss = 1;
    end
  endfunction

  // record an accepted request and any fill that it meets in flight
  function automatic void take_request(int s);
    int w;
    if (!(sm_req_valid[s] && sm_req_ready[s]))
      return;
    w = sm_req_warp[s];
    warps[s][w] = '{default: 0};
    warps[s][w].waiting = 1;
    warps[s][w].accepted = edge_count;
    warps[s][w].seq = ++seq_count[s];
    warps[s][w].ctx = sm_req_ctx[s];
    warps[s][w].vpn = sm_req_va[s][VA_W-1:OFFSET_W];
    warps[s][w].cause = -1;
    for (int id = fills.size() - 1; id >= 0 && fills[id].captured >= edge_count - PASSING_WINDOW; id--)
      if (covers(id, warps[s][w].ctx, warps[s][w].vpn))
        warps[s][w].cause = id;
  endfunction

  // record a fill or stale wake and the waiting warps of its page
  function automatic void take_broadcast();
    fill_t fill;
    bit walker_write;
    int id;
    walker_write = 0;
    for (int s = 0; s < sm_count; s++) begin
      walker_write |= bcast_l2_write[s];
      if (bcast_valid[s] != bcast_valid[0]
          || (bcast_valid[0] && {bcast_kind[s], bcast_ctx[s], bcast_vpn[s], bcast_size[s]}
                                != {bcast_kind[0], bcast_ctx[0], bcast_vpn[0], bcast_size[0]}))
        report($sformatf("slice %0d receives a different broadcast from slice 0 at edge %0d", s, edge_count));
    end
    if (!bcast_valid[0] || !(bcast_kind[0] == BCAST_FILL || bcast_kind[0] == BCAST_WAKE))
      return;
    fill.captured = edge_count;
    fill.kind = bcast_kind[0];
    fill.ctx = bcast_ctx[0];
    fill.vpn = bcast_vpn[0];
    fill.size = bcast_size[0];
    fill.source = bcast_kind[0] == BCAST_WAKE ? STALE : walker_write ? WALKER : L2_HIT;
    fill.wakes = 0;
    fills.push_back(fill);
    fill_count[fill.source]++;
    id = fills.size() - 1;
    for (int s = 0; s < sm_count; s++)
      for (int w = 0; w < warp_count; w++)
        if (warps[s][w].waiting && warps[s][w].cause < 0 && covers(id, warps[s][w].ctx, warps[s][w].vpn))
          warps[s][w].cause = id;
  endfunction

  // A miss that a fill covers and that is still asleep past the limit was never woken by it.
  function automatic void check_overdue(int s);
    for (int w = 0; w < warp_count; w++) begin
      int id = warps[s][w].cause;
      if (!warps[s][w].waiting || id < 0 || !warps[s][w].known_miss || warps[s][w].overdue)
        continue;
      if (edge_count - fills[id].captured > limit) begin
        warps[s][w].overdue = 1;
        report($sformatf("SM %0d warp %0d (ctx %h VPN %h) not woken within %0d cycles of the %s", s, w,
                         warps[s][w].ctx, warps[s][w].vpn, limit, fill_text(id)));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      clear();
    end else begin
      for (int s = 0; s < sm_count; s++) begin
        take_wakes(s);
        take_pa(s);
        take_request(s);
      end
      take_broadcast();
      for (int s = 0; s < sm_count; s++)
        check_overdue(s);
    end
  end

  // summary at the end of the run
  final begin
    int overall = -1;
    int silent = 0;
    int left = 0;
    foreach (fills[id])
      if (fills[id].wakes == 0)
        silent++;
    for (int s = 0; s < sm_count; s++)
      for (int w = 0; w < warp_count; w++)
        if (warps[s][w].waiting && warps[s][w].cause >= 0 && !warps[s][w].overdue) begin
          left++;
          report($sformatf("SM %0d warp %0d (ctx %h VPN %h) still asleep at the end, after the %s", s, w,
                           warps[s][w].ctx, warps[s][w].vpn, fill_text(warps[s][w].cause)));
        end
    for (int i = 0; i < SOURCES; i++) begin
      $display("fill_wake: %-11s %5d broadcasts, %5d wakes, max %0d cycles", source_name[i], fill_count[i],
               wake_count[i], max_latency[i]);
      if (max_latency[i] > overall)
        overall = max_latency[i];
    end
    $display("fill_wake: %0d broadcasts woke no warp, %0d requests in a fill's window hit, %0d misses dropped and woken",
             silent, hits_in_window, drop_wakes);
    $display("fill_wake: max %0d cycles for warps waiting in the table, %0d for misses that met the fill in flight",
             max_table_latency, max_flight_latency);
    if (overall >= 0)
      $display("FIGURE fill_to_wake_cycles %0d", overall);
    if (errors == 0 && left == 0)
      $display("FILL WAKE PASS");
    else
      $display("FILL WAKE FAIL: %0d errors", errors);
  end

endmodule
