// Bank response collector
module cluster_collector
  import tlb_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // results of every bank
  input  logic [SLICES-1:0]              bank_rsp_valid,
  input  logic [SLICES-1:0]              bank_rsp_hit,
  input  logic [SLICES-1:0][VPN_W-1:0]   bank_rsp_vpn,
  input  logic [SLICES-1:0][CTX_W-1:0]   bank_rsp_ctx,
  input  logic [SLICES-1:0][TYPE_W-1:0]  bank_rsp_type,
  input  logic [SLICES-1:0][SLICE_W-1:0] bank_rsp_slice,
  input  logic [SLICES-1:0][PPN_W-1:0]   bank_rsp_ppn,
  input  logic [SLICES-1:0][SIZE_W-1:0]  bank_rsp_size,
  input  logic [SLICES-1:0][PERM_W-1:0]  bank_rsp_perm,
  input  logic [SLICES-1:0][EPOCH_W-1:0] bank_rsp_epoch,
  output logic [SLICES-1:0]              bank_rsp_credit,

  // invalidation on the broadcast in this cycle
  input  logic                           inval_taken,

  // hits to the fill arbiter
  output logic                           hit_valid,
  output logic                           hit_stale,
  output logic [VPN_W-1:0]               hit_vpn,
  output logic [CTX_W-1:0]               hit_ctx,
  output logic [PPN_W-1:0]               hit_ppn,
  output logic [SIZE_W-1:0]              hit_size,
  output logic [PERM_W-1:0]              hit_perm,
  output logic [EPOCH_W-1:0]             hit_epoch,
  input  logic                           hit_taken,

  // misses to the walk queue
  output logic                           miss_valid,
  output logic [VPN_W-1:0]               miss_vpn,
  output logic [CTX_W-1:0]               miss_ctx,
  output logic [TYPE_W-1:0]              miss_type,
  output logic [SLICE_W-1:0]             miss_slice,
  input  logic                           miss_taken
);

  typedef struct packed {
    logic               hit;
    logic [VPN_W-1:0]   vpn;
    logic [CTX_W-1:0]   ctx;
    logic [TYPE_W-1:0]  access_type;
    logic [SLICE_W-1:0] slice;
    logic [PPN_W-1:0]   ppn;
    logic [SIZE_W-1:0]  size;
    logic [PERM_W-1:0]  perm;
    logic [EPOCH_W-1:0] epoch;
  } result_t;

  localparam int RESULT_W = 1 + VPN_W + CTX_W + TYPE_W + SLICE_W + PPN_W + SIZE_W + PERM_W + EPOCH_W;

  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0]              head_stale;
  logic [SLICES-1:0]              head_hit;
  logic [SLICES-1:0][VPN_W-1:0]   head_vpn;
  logic [SLICES-1:0][CTX_W-1:0]   head_ctx;
  logic [SLICES-1:0][TYPE_W-1:0]  head_type;
  logic [SLICES-1:0][SLICE_W-1:0] head_slice;
  logic [SLICES-1:0][PPN_W-1:0]   head_ppn;
  logic [SLICES-1:0][SIZE_W-1:0]  head_size;
  logic [SLICES-1:0][PERM_W-1:0]  head_perm;
  logic [SLICES-1:0][EPOCH_W-1:0] head_epoch;
  logic [SLICES-1:0]              hit_request;
  logic [SLICES-1:0]              miss_request;
  logic [SLICES-1:0]              hit_winner;
  logic [SLICES-1:0]              miss_winner;
  logic [SLICES-1:0]              pop;

  // Queue each bank's results
  for (genvar b = 0; b < SLICES; b++) begin : g_bank
    result_t arriving;
    result_t head;

    assign arriving.hit = bank_rsp_hit[b];
    assign arriving.vpn = bank_rsp_vpn[b];
    assign arriving.ctx = bank_rsp_ctx[b];
    assign arriving.access_type = bank_rsp_type[b];
    assign arriving.slice = bank_rsp_slice[b];
    assign arriving.ppn = bank_rsp_ppn[b];
    assign arriving.size = bank_rsp_size[b];
    assign arriving.perm = bank_rsp_perm[b];
    assign arriving.epoch = bank_rsp_epoch[b];

    // Every waiting hit is marked stale at an invalidation, whatever its scope. A hit read before the invalidation
    // carries the old epoch and fails the slices' compare in any case, and as a fill it would cost a request cycle.
    cluster_collect_queue #(
      .WIDTH(RESULT_W)
    ) u_queue (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (bank_rsp_valid[b]),
      .push_data (arriving),
      .pop       (pop[b]),
      .mark_stale(inval_taken),
      .head_valid(head_valid[b]),
      .head_data (head),
      .head_stale(head_stale[b]),
      .credit    (bank_rsp_credit[b])
    );

    assign head_hit[b] = head.hit;
    assign head_vpn[b] = head.vpn;
    assign head_ctx[b] = head.ctx;
    assign head_type[b] = head.access_type;
    assign head_slice[b] = head.slice;
    assign head_ppn[b] = head.ppn;
    assign head_size[b] = head.size;
    assign head_perm[b] = head.perm;
    assign head_epoch[b] = head.epoch;
  end

  assign hit_request = head_valid & head_hit;
  assign miss_request = head_valid & ~head_hit;

  // Arbitrate across banks per consumer
  cluster_round_robin #(
    .WIDTH(SLICES)
  ) u_hit_round_robin (
    .core_clk(core_clk),
    .rst_n   (rst_n),
    .request (hit_request),
    .advance (hit_taken),
    .grant   (hit_winner)
  );

  cluster_round_robin #(
    .WIDTH(SLICES)
  ) u_miss_round_robin (
    .core_clk(core_clk),
    .rst_n   (rst_n),
    .request (miss_request),
    .advance (miss_taken),
    .grant   (miss_winner)
  );

  assign pop = (hit_winner & {SLICES{hit_taken}}) | (miss_winner & {SLICES{miss_taken}});

  // Select the winning hit
  assign hit_valid = |hit_request;

  always_comb begin
    hit_stale = 1'b0;
    hit_vpn = '0;
    hit_ctx = '0;
    hit_ppn = '0;
    hit_size = '0;
    hit_perm = '0;
    hit_epoch = '0;
    for (int b = 0; b < SLICES; b++) begin
      hit_stale = hit_stale | (head_stale[b] & hit_winner[b]);
      hit_vpn = hit_vpn | (head_vpn[b] & {VPN_W{hit_winner[b]}});
      hit_ctx = hit_ctx | (head_ctx[b] & {CTX_W{hit_winner[b]}});
      hit_ppn = hit_ppn | (head_ppn[b] & {PPN_W{hit_winner[b]}});
      hit_size = hit_size | (head_size[b] & {SIZE_W{hit_winner[b]}});
      hit_perm = hit_perm | (head_perm[b] & {PERM_W{hit_winner[b]}});
      hit_epoch = hit_epoch | (head_epoch[b] & {EPOCH_W{hit_winner[b]}});
    end
  end

  // Select the winning miss
  assign miss_valid = |miss_request;

  always_comb begin
    miss_vpn = '0;
    miss_ctx = '0;
    miss_type = '0;
    miss_slice = '0;
    for (int b = 0; b < SLICES; b++) begin
      miss_vpn = miss_vpn | (head_vpn[b] & {VPN_W{miss_winner[b]}});
      miss_ctx = miss_ctx | (head_ctx[b] & {CTX_W{miss_winner[b]}});
      miss_type = miss_type | (head_type[b] & {TYPE_W{miss_winner[b]}});
      miss_slice = miss_slice | (head_slice[b] & {SLICE_W{miss_winner[b]}});
    end
  end

endmodule
