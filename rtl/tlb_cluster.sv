// Address translation cluster
module tlb_cluster
  import tlb_pkg::*;
(
  input   logic                      core_clk,
  input   logic                      reg_clk,
  input   logic                      core_rst_n,
  input   logic                      reg_rst_n,
  input   logic                      scan_en,
  input   logic                      test_mode,
  input   logic [SCAN_CHAINS-1:0]    scan_in,
  output  logic [SCAN_CHAINS-1:0]    scan_out,

  // SM 0 and its slice
  input   logic                      sm0_req_valid,
  output  logic                      sm0_req_ready,
  input   logic [VA_W-1:0]           sm0_req_va,
  input   logic [CTX_W-1:0]          sm0_req_ctx,
  input   logic [WARP_W-1:0]         sm0_req_warp,
  input   logic [TYPE_W-1:0]         sm0_req_type,
  output  logic [WARPS-1:0]          sm0_wake,
  output  logic                      pa0_valid,
  input   logic                      pa0_ready,
  output  logic [PA_W-1:0]           pa0_addr,
  output  logic [WARP_W-1:0]         pa0_warp,
  output  logic [STATUS_W-1:0]       pa0_status,

  // SM 1 and its slice
  input   logic                      sm1_req_valid,
  output  logic                      sm1_req_ready,
  input   logic [VA_W-1:0]           sm1_req_va,
  input   logic [CTX_W-1:0]          sm1_req_ctx,
  input   logic [WARP_W-1:0]         sm1_req_warp,
  input   logic [TYPE_W-1:0]         sm1_req_type,
  output  logic [WARPS-1:0]          sm1_wake,
  output  logic                      pa1_valid,
  input   logic                      pa1_ready,
  output  logic [PA_W-1:0]           pa1_addr,
  output  logic [WARP_W-1:0]         pa1_warp,
  output  logic [STATUS_W-1:0]       pa1_status,

  // SM 2 and its slice
  input   logic                      sm2_req_valid,
  output  logic                      sm2_req_ready,
  input   logic [VA_W-1:0]           sm2_req_va,
  input   logic [CTX_W-1:0]          sm2_req_ctx,
  input   logic [WARP_W-1:0]         sm2_req_warp,
  input   logic [TYPE_W-1:0]         sm2_req_type,
  output  logic [WARPS-1:0]          sm2_wake,
  output  logic                      pa2_valid,
  input   logic                      pa2_ready,
  output  logic [PA_W-1:0]           pa2_addr,
  output  logic [WARP_W-1:0]         pa2_warp,
  output  logic [STATUS_W-1:0]       pa2_status,

  // SM 3 and its slice
  input   logic                      sm3_req_valid,
  output  logic                      sm3_req_ready,
  input   logic [VA_W-1:0]           sm3_req_va,
  input   logic [CTX_W-1:0]          sm3_req_ctx,
  input   logic [WARP_W-1:0]         sm3_req_warp,
  input   logic [TYPE_W-1:0]         sm3_req_type,
  output  logic [WARPS-1:0]          sm3_wake,
  output  logic                      pa3_valid,
  input   logic                      pa3_ready,
  output  logic [PA_W-1:0]           pa3_addr,
  output  logic [WARP_W-1:0]         pa3_warp,
  output  logic [STATUS_W-1:0]       pa3_status,

  // SM 4 and its slice
  input   logic                      sm4_req_valid,
  output  logic                      sm4_req_ready,
  input   logic [VA_W-1:0]           sm4_req_va,
  input   logic [CTX_W-1:0]          sm4_req_ctx,
  input   logic [WARP_W-1:0]         sm4_req_warp,
  input   logic [TYPE_W-1:0]         sm4_req_type,
  output  logic [WARPS-1:0]          sm4_wake,
  output  logic                      pa4_valid,
  input   logic                      pa4_ready,
  output  logic [PA_W-1:0]           pa4_addr,
  output  logic [WARP_W-1:0]         pa4_warp,
  output  logic [STATUS_W-1:0]       pa4_status,

  // SM 5 and its slice
  input   logic                      sm5_req_valid,
  output  logic                      sm5_req_ready,
  input   logic [VA_W-1:0]           sm5_req_va,
  input   logic [CTX_W-1:0]          sm5_req_ctx,
  input   logic [WARP_W-1:0]         sm5_req_warp,
  input   logic [TYPE_W-1:0]         sm5_req_type,
  output  logic [WARPS-1:0]          sm5_wake,
  output  logic                      pa5_valid,
  input   logic                      pa5_ready,
  output  logic [PA_W-1:0]           pa5_addr,
  output  logic [WARP_W-1:0]         pa5_warp,
  output  logic [STATUS_W-1:0]       pa5_status,

  // SM 6 and its slice
  input   logic                      sm6_req_valid,
  output  logic                      sm6_req_ready,
  input   logic [VA_W-1:0]           sm6_req_va,
  input   logic [CTX_W-1:0]          sm6_req_ctx,
  input   logic [WARP_W-1:0]         sm6_req_warp,
  input   logic [TYPE_W-1:0]         sm6_req_type,
  output  logic [WARPS-1:0]          sm6_wake,
  output  logic                      pa6_valid,
  input   logic                      pa6_ready,
  output  logic [PA_W-1:0]           pa6_addr,
  output  logic [WARP_W-1:0]         pa6_warp,
  output  logic [STATUS_W-1:0]       pa6_status,

  // SM 7 and its slice
  input   logic                      sm7_req_valid,
  output  logic                      sm7_req_ready,
  input   logic [VA_W-1:0]           sm7_req_va,
  input   logic [CTX_W-1:0]          sm7_req_ctx,
  input   logic [WARP_W-1:0]         sm7_req_warp,
  input   logic [TYPE_W-1:0]         sm7_req_type,
  output  logic [WARPS-1:0]          sm7_wake,
  output  logic                      pa7_valid,
  input   logic                      pa7_ready,
  output  logic [PA_W-1:0]           pa7_addr,
  output  logic [WARP_W-1:0]         pa7_warp,
  output  logic [STATUS_W-1:0]       pa7_status,

  // page walker
  output  logic                      walk_req_valid,
  input   logic                      walk_req_ready,
  output  logic [WALK_TAG_W-1:0]     walk_req_tag,
  output  logic [VPN_W-1:0]          walk_req_vpn,
  output  logic [CTX_W-1:0]          walk_req_ctx,
  input   logic                      walk_rsp_valid,
  output  logic                      walk_rsp_ready,
  input   logic [WALK_TAG_W-1:0]     walk_rsp_tag,
  input   logic [VPN_W-1:0]          walk_rsp_vpn,
  input   logic [CTX_W-1:0]          walk_rsp_ctx,
  input   logic [PPN_W-1:0]          walk_rsp_ppn,
  input   logic [SIZE_W-1:0]         walk_rsp_size,
  input   logic [PERM_W-1:0]         walk_rsp_perm,
  input   logic                      walk_rsp_fault,
  input   logic                      walk_idle,

  // replayable faults
  output  logic                      fault_rec_valid,
  input   logic                      fault_rec_ready,
  output  logic [VPN_W-1:0]          fault_rec_vpn,
  output  logic [CTX_W-1:0]          fault_rec_ctx,
  output  logic [TYPE_W-1:0]         fault_rec_type,
  output  logic [SLICE_W-1:0]        fault_rec_slice,
  output  logic                      fault_rec_overflow,
  input   logic                      fault_replay_valid,
  output  logic                      fault_replay_ready,
  input   logic                      fault_replay_scope,
  input   logic [CTX_W-1:0]          fault_replay_ctx,

  // register port
  input   logic                      csr_req,
  output  logic                      csr_ack,
  input   logic                      csr_write,
  input   logic [CSR_ADDR_W-1:0]     csr_addr,
  input   logic [CSR_DATA_W-1:0]     csr_wdata,
  output  logic [CSR_DATA_W-1:0]     csr_rdata
);

  logic                           core_rst_sync_n;
  logic                           reg_rst_sync_n;
  logic [SLICES-1:0]              slice_rst_n;

  // slice ports towards the SMs
  logic [SLICES-1:0]              slice_req_ready;
  logic [SLICES-1:0]              slice_pa_valid;

  // crossbar
  logic [SLICES-1:0]              slice_miss_valid;
  logic [SLICES-1:0][VPN_W-1:0]   slice_miss_vpn;
  logic [SLICES-1:0][CTX_W-1:0]   slice_miss_ctx;
  logic [SLICES-1:0][TYPE_W-1:0]  slice_miss_type;
  logic [SLICES-1:0]              slice_miss_grant;
  logic [SLICES-1:0][SLICES-1:0]  bank_grant;

  // bank lookups and results
  logic [SLICES-1:0]              bank_req_valid;
  logic [SLICES-1:0][VPN_W-1:0]   bank_req_vpn;
  logic [SLICES-1:0][CTX_W-1:0]   bank_req_ctx;
  logic [SLICES-1:0][TYPE_W-1:0]  bank_req_type;
  logic [SLICES-1:0][SLICE_W-1:0] bank_req_slice;
  logic [SLICES-1:0]              bank_req_credit;
  logic [SLICES-1:0]              bank_rsp_valid;
  logic [SLICES-1:0]              bank_rsp_hit;
  logic [SLICES-1:0][VPN_W-1:0]   bank_rsp_vpn;
  logic [SLICES-1:0][CTX_W-1:0]   bank_rsp_ctx;
  logic [SLICES-1:0][TYPE_W-1:0]  bank_rsp_type;
  logic [SLICES-1:0][SLICE_W-1:0] bank_rsp_slice;
  logic [SLICES-1:0][PPN_W-1:0]   bank_rsp_ppn;
  logic [SLICES-1:0][SIZE_W-1:0]  bank_rsp_size;
  logic [SLICES-1:0][PERM_W-1:0]  bank_rsp_perm;
  logic [SLICES-1:0][EPOCH_W-1:0] bank_rsp_epoch;
  logic [SLICES-1:0]              bank_rsp_credit;

  // broadcast
  logic                           bcast_valid;
  logic [2:0]                     bcast_kind;
  logic [VPN_W-1:0]               bcast_vpn;
  logic [CTX_W-1:0]               bcast_ctx;
  logic [SIZE_W-1:0]              bcast_size;
  logic [PPN_W-1:0]               bcast_ppn;
  logic [PERM_W-1:0]              bcast_perm;
  logic [EPOCH_W-1:0]             bcast_epoch;
  logic [1:0]                     bcast_scope;
  logic [SLICES-1:0]              bcast_l2_write;
  logic [SLICES-1:0]              slice_inval_busy;

  // collector to the fill arbiter and the walk queue
  logic                           hit_valid;
  logic                           hit_stale;
  logic [VPN_W-1:0]               hit_vpn;
  logic [CTX_W-1:0]               hit_ctx;
  logic [PPN_W-1:0]               hit_ppn;
  logic [SIZE_W-1:0]              hit_size;
  logic [PERM_W-1:0]              hit_perm;
  logic [EPOCH_W-1:0]             hit_epoch;
  logic                           hit_taken;
  logic                           l2_miss_valid;
  logic [VPN_W-1:0]               l2_miss_vpn;
  logic [CTX_W-1:0]               l2_miss_ctx;
  logic [TYPE_W-1:0]              l2_miss_type;
  logic [SLICE_W-1:0]             l2_miss_slice;
  logic                           l2_miss_ready;
  logic                           l2_miss_taken;

  // walk queue
  logic                           walk_req_valid_reg;
  logic                           walk_rsp_ready_reg;
  logic                           response_slot;
  logic                           response_matched;
  logic [2:0]                     response_kind;
  logic [VPN_W-1:0]               response_vpn;
  logic [CTX_W-1:0]               response_ctx;
  logic [PPN_W-1:0]               response_ppn;
  logic [SIZE_W-1:0]              response_size;
  logic [PERM_W-1:0]              response_perm;
  logic                           fault_push;
  logic [VPN_W-1:0]               fault_vpn;
  logic [CTX_W-1:0]               fault_ctx;
  logic [TYPE_W-1:0]              fault_type;
  logic [SLICE_W-1:0]             fault_slice;
  logic                           walk_sent;
  logic                           fault_counted;
  logic                           response_dropped;
  logic                           walk_hold;

  // fault buffer
  logic                           fault_rec_valid_reg;
  logic                           fault_replay_ready_reg;
  logic                           replay_pending;
  logic                           replay_scope;
  logic [CTX_W-1:0]               replay_ctx;
  logic                           replay_taken;

  // invalidation
  logic                           inval_pending;
  logic                           inval_taken;
  logic [EPOCH_W-1:0]             epoch;
  logic [VPN_W-1:0]               inval_vpn;
  logic [CTX_W-1:0]               inval_ctx;
  logic [1:0]                     inval_scope;
  logic [SIZE_W-1:0]              inval_size;
  logic                           inval_busy;
  logic                           inval_done;
  logic                           inval_refused;
  logic                           command_write;
  logic                           refused_clear;
  logic                           overflow_clear;

  // counters
  logic [CSR_DATA_W-1:0]          l2_hits;
  logic [CSR_DATA_W-1:0]          l2_misses;
  logic [CSR_DATA_W-1:0]          walks;
  logic [CSR_DATA_W-1:0]          faults;
  logic [CSR_DATA_W-1:0]          dropped_responses;

  // register port crossing
  logic                           csr_request;
  logic                           csr_request_write;
  logic [CSR_ADDR_W-1:0]          csr_request_addr;
  logic [CSR_DATA_W-1:0]          csr_request_wdata;
  logic                           csr_acknowledge;
  logic [CSR_DATA_W-1:0]          csr_read_data;

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reg_rst_sync_n)
  );

  // Give each slice its own reset register, all loaded at the same edge. The keep attribute stops synthesis from
  // merging the eight, because each is placed at its own slice.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
    logic slice_reset_reg;

    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_reset_reg <= core_rst_sync_n;
    end

    assign slice_rst_n[i] = slice_reset_reg;
  end

  // slice 0
  tlb_slice u_slice0 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .sm_req_valid   (sm0_req_valid),
    .sm_req_ready   (slice_req_ready[0]),
    .sm_req_va      (sm0_req_va),
    .sm_req_ctx     (sm0_req_ctx),
    .sm_req_warp    (sm0_req_warp),
    .sm_req_type    (sm0_req_type),
    .sm_wake        (sm0_wake),
    .pa_valid       (slice_pa_valid[0]),
    .pa_ready       (pa0_ready),
    .pa_addr        (pa0_addr),
    .pa_warp        (pa0_warp),
    .pa_status      (pa0_status),
    .miss_valid     (slice_miss_valid[0]),
    .miss_vpn       (slice_miss_vpn[0]),
    .miss_ctx       (slice_miss_ctx[0]),
    .miss_type      (slice_miss_type[0]),
    .miss_grant     (slice_miss_grant[0]),
    .bank_req_valid (bank_req_valid[0]),
    .bank_req_vpn   (bank_req_vpn[0]),
    .bank_req_ctx   (bank_req_ctx[0]),
    .bank_req_type  (bank_req_type[0]),
    .bank_req_slice (bank_req_slice[0]),
    .bank_req_credit(bank_req_credit[0]),
    .bank_rsp_valid (bank_rsp_valid[0]),
    .bank_rsp_hit   (bank_rsp_hit[0]),
    .bank_rsp_vpn   (bank_rsp_vpn[0]),
    .bank_rsp_ctx   (bank_rsp_ctx[0]),
    .bank_rsp_type  (bank_rsp_type[0]),
    .bank_rsp_slice (bank_rsp_slice[0]),
    .bank_rsp_ppn   (bank_rsp_ppn[0]),
    .bank_rsp_size  (bank_rsp_size[0]),
    .bank_rsp_perm  (bank_rsp_perm[0]),
    .bank_rsp_epoch (bank_rsp_epoch[0]),
    .bank_rsp_credit(bank_rsp_credit[0]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[0]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[0])
  );

  // slice 1
  tlb_slice u_slice1 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .sm_req_valid   (sm1_req_valid),
    .sm_req_ready   (slice_req_ready[1]),
    .sm_req_va      (sm1_req_va),
    .sm_req_ctx     (sm1_req_ctx),
    .sm_req_warp    (sm1_req_warp),
    .sm_req_type    (sm1_req_type),
    .sm_wake        (sm1_wake),
    .pa_valid       (slice_pa_valid[1]),
    .pa_ready       (pa1_ready),
    .pa_addr        (pa1_addr),
    .pa_warp        (pa1_warp),
    .pa_status      (pa1_status),
    .miss_valid     (slice_miss_valid[1]),
    .miss_vpn       (slice_miss_vpn[1]),
    .miss_ctx       (slice_miss_ctx[1]),
    .miss_type      (slice_miss_type[1]),
    .miss_grant     (slice_miss_grant[1]),
    .bank_req_valid (bank_req_valid[1]),
    .bank_req_vpn   (bank_req_vpn[1]),
    .bank_req_ctx   (bank_req_ctx[1]),
    .bank_req_type  (bank_req_type[1]),
    .bank_req_slice (bank_req_slice[1]),
    .bank_req_credit(bank_req_credit[1]),
    .bank_rsp_valid (bank_rsp_valid[1]),
    .bank_rsp_hit   (bank_rsp_hit[1]),
    .bank_rsp_vpn   (bank_rsp_vpn[1]),
    .bank_rsp_ctx   (bank_rsp_ctx[1]),
    .bank_rsp_type  (bank_rsp_type[1]),
    .bank_rsp_slice (bank_rsp_slice[1]),
    .bank_rsp_ppn   (bank_rsp_ppn[1]),
    .bank_rsp_size  (bank_rsp_size[1]),
    .bank_rsp_perm  (bank_rsp_perm[1]),
    .bank_rsp_epoch (bank_rsp_epoch[1]),
    .bank_rsp_credit(bank_rsp_credit[1]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[1]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[1])
  );

  // slice 2
  tlb_slice u_slice2 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .sm_req_valid   (sm2_req_valid),
    .sm_req_ready   (slice_req_ready[2]),
    .sm_req_va      (sm2_req_va),
    .sm_req_ctx     (sm2_req_ctx),
    .sm_req_warp    (sm2_req_warp),
    .sm_req_type    (sm2_req_type),
    .sm_wake        (sm2_wake),
    .pa_valid       (slice_pa_valid[2]),
    .pa_ready       (pa2_ready),
    .pa_addr        (pa2_addr),
    .pa_warp        (pa2_warp),
    .pa_status      (pa2_status),
    .miss_valid     (slice_miss_valid[2]),
    .miss_vpn       (slice_miss_vpn[2]),
    .miss_ctx       (slice_miss_ctx[2]),
    .miss_type      (slice_miss_type[2]),
    .miss_grant     (slice_miss_grant[2]),
    .bank_req_valid (bank_req_valid[2]),
    .bank_req_vpn   (bank_req_vpn[2]),
    .bank_req_ctx   (bank_req_ctx[2]),
    .bank_req_type  (bank_req_type[2]),
    .bank_req_slice (bank_req_slice[2]),
    .bank_req_credit(bank_req_credit[2]),
    .bank_rsp_valid (bank_rsp_valid[2]),
    .bank_rsp_hit   (bank_rsp_hit[2]),
    .bank_rsp_vpn   (bank_rsp_vpn[2]),
    .bank_rsp_ctx   (bank_rsp_ctx[2]),
    .bank_rsp_type  (bank_rsp_type[2]),
    .bank_rsp_slice (bank_rsp_slice[2]),
    .bank_rsp_ppn   (bank_rsp_ppn[2]),
    .bank_rsp_size  (bank_rsp_size[2]),
    .bank_rsp_perm  (bank_rsp_perm[2]),
    .bank_rsp_epoch (bank_rsp_epoch[2]),
    .bank_rsp_credit(bank_rsp_credit[2]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[2]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[2])
  );

  // slice 3
  tlb_slice u_slice3 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .sm_req_valid   (sm3_req_valid),
    .sm_req_ready   (slice_req_ready[3]),
    .sm_req_va      (sm3_req_va),
    .sm_req_ctx     (sm3_req_ctx),
    .sm_req_warp    (sm3_req_warp),
    .sm_req_type    (sm3_req_type),
    .sm_wake        (sm3_wake),
    .pa_valid       (slice_pa_valid[3]),
    .pa_ready       (pa3_ready),
    .pa_addr        (pa3_addr),
    .pa_warp        (pa3_warp),
    .pa_status      (pa3_status),
    .miss_valid     (slice_miss_valid[3]),
    .miss_vpn       (slice_miss_vpn[3]),
    .miss_ctx       (slice_miss_ctx[3]),
    .miss_type      (slice_miss_type[3]),
    .miss_grant     (slice_miss_grant[3]),
    .bank_req_valid (bank_req_valid[3]),
    .bank_req_vpn   (bank_req_vpn[3]),
    .bank_req_ctx   (bank_req_ctx[3]),
    .bank_req_type  (bank_req_type[3]),
    .bank_req_slice (bank_req_slice[3]),
    .bank_req_credit(bank_req_credit[3]),
    .bank_rsp_valid (bank_rsp_valid[3]),
    .bank_rsp_hit   (bank_rsp_hit[3]),
    .bank_rsp_vpn   (bank_rsp_vpn[3]),
    .bank_rsp_ctx   (bank_rsp_ctx[3]),
    .bank_rsp_type  (bank_rsp_type[3]),
    .bank_rsp_slice (bank_rsp_slice[3]),
    .bank_rsp_ppn   (bank_rsp_ppn[3]),
    .bank_rsp_size  (bank_rsp_size[3]),
    .bank_rsp_perm  (bank_rsp_perm[3]),
    .bank_rsp_epoch (bank_rsp_epoch[3]),
    .bank_rsp_credit(bank_rsp_credit[3]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[3]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[3])
  );

  // slice 4
  tlb_slice u_slice4 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .sm_req_valid   (sm4_req_valid),
    .sm_req_ready   (slice_req_ready[4]),
    .sm_req_va      (sm4_req_va),
    .sm_req_ctx     (sm4_req_ctx),
    .sm_req_warp    (sm4_req_warp),
    .sm_req_type    (sm4_req_type),
    .sm_wake        (sm4_wake),
    .pa_valid       (slice_pa_valid[4]),
    .pa_ready       (pa4_ready),
    .pa_addr        (pa4_addr),
    .pa_warp        (pa4_warp),
    .pa_status      (pa4_status),
    .miss_valid     (slice_miss_valid[4]),
    .miss_vpn       (slice_miss_vpn[4]),
    .miss_ctx       (slice_miss_ctx[4]),
    .miss_type      (slice_miss_type[4]),
    .miss_grant     (slice_miss_grant[4]),
    .bank_req_valid (bank_req_valid[4]),
    .bank_req_vpn   (bank_req_vpn[4]),
    .bank_req_ctx   (bank_req_ctx[4]),
    .bank_req_type  (bank_req_type[4]),
    .bank_req_slice (bank_req_slice[4]),
    .bank_req_credit(bank_req_credit[4]),
    .bank_rsp_valid (bank_rsp_valid[4]),
    .bank_rsp_hit   (bank_rsp_hit[4]),
    .bank_rsp_vpn   (bank_rsp_vpn[4]),
    .bank_rsp_ctx   (bank_rsp_ctx[4]),
    .bank_rsp_type  (bank_rsp_type[4]),
    .bank_rsp_slice (bank_rsp_slice[4]),
    .bank_rsp_ppn   (bank_rsp_ppn[4]),
    .bank_rsp_size  (bank_rsp_size[4]),
    .bank_rsp_perm  (bank_rsp_perm[4]),
    .bank_rsp_epoch (bank_rsp_epoch[4]),
    .bank_rsp_credit(bank_rsp_credit[4]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[4]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[4])
  );

  // slice 5
  tlb_slice u_slice5 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .sm_req_valid   (sm5_req_valid),
    .sm_req_ready   (slice_req_ready[5]),
    .sm_req_va      (sm5_req_va),
    .sm_req_ctx     (sm5_req_ctx),
    .sm_req_warp    (sm5_req_warp),
    .sm_req_type    (sm5_req_type),
    .sm_wake        (sm5_wake),
    .pa_valid       (slice_pa_valid[5]),
    .pa_ready       (pa5_ready),
    .pa_addr        (pa5_addr),
    .pa_warp        (pa5_warp),
    .pa_status      (pa5_status),
    .miss_valid     (slice_miss_valid[5]),
    .miss_vpn       (slice_miss_vpn[5]),
    .miss_ctx       (slice_miss_ctx[5]),
    .miss_type      (slice_miss_type[5]),
    .miss_grant     (slice_miss_grant[5]),
    .bank_req_valid (bank_req_valid[5]),
    .bank_req_vpn   (bank_req_vpn[5]),
    .bank_req_ctx   (bank_req_ctx[5]),
    .bank_req_type  (bank_req_type[5]),
    .bank_req_slice (bank_req_slice[5]),
    .bank_req_credit(bank_req_credit[5]),
    .bank_rsp_valid (bank_rsp_valid[5]),
    .bank_rsp_hit   (bank_rsp_hit[5]),
    .bank_rsp_vpn   (bank_rsp_vpn[5]),
    .bank_rsp_ctx   (bank_rsp_ctx[5]),
    .bank_rsp_type  (bank_rsp_type[5]),
    .bank_rsp_slice (bank_rsp_slice[5]),
    .bank_rsp_ppn   (bank_rsp_ppn[5]),
    .bank_rsp_size  (bank_rsp_size[5]),
    .bank_rsp_perm  (bank_rsp_perm[5]),
    .bank_rsp_epoch (bank_rsp_epoch[5]),
    .bank_rsp_credit(bank_rsp_credit[5]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[5]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[5])
  );

  // slice 6
  tlb_slice u_slice6 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .sm_req_valid   (sm6_req_valid),
    .sm_req_ready   (slice_req_ready[6]),
    .sm_req_va      (sm6_req_va),
    .sm_req_ctx     (sm6_req_ctx),
    .sm_req_warp    (sm6_req_warp),
    .sm_req_type    (sm6_req_type),
    .sm_wake        (sm6_wake),
    .pa_valid       (slice_pa_valid[6]),
    .pa_ready       (pa6_ready),
    .pa_addr        (pa6_addr),
    .pa_warp        (pa6_warp),
    .pa_status      (pa6_status),
    .miss_valid     (slice_miss_valid[6]),
    .miss_vpn       (slice_miss_vpn[6]),
    .miss_ctx       (slice_miss_ctx[6]),
    .miss_type      (slice_miss_type[6]),
    .miss_grant     (slice_miss_grant[6]),
    .bank_req_valid (bank_req_valid[6]),
    .bank_req_vpn   (bank_req_vpn[6]),
    .bank_req_ctx   (bank_req_ctx[6]),
    .bank_req_type  (bank_req_type[6]),
    .bank_req_slice (bank_req_slice[6]),
    .bank_req_credit(bank_req_credit[6]),
    .bank_rsp_valid (bank_rsp_valid[6]),
    .bank_rsp_hit   (bank_rsp_hit[6]),
    .bank_rsp_vpn   (bank_rsp_vpn[6]),
    .bank_rsp_ctx   (bank_rsp_ctx[6]),
    .bank_rsp_type  (bank_rsp_type[6]),
    .bank_rsp_slice (bank_rsp_slice[6]),
    .bank_rsp_ppn   (bank_rsp_ppn[6]),
    .bank_rsp_size  (bank_rsp_size[6]),
    .bank_rsp_perm  (bank_rsp_perm[6]),
    .bank_rsp_epoch (bank_rsp_epoch[6]),
    .bank_rsp_credit(bank_rsp_credit[6]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[6]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[6])
  );

  // slice 7
  tlb_slice u_slice7 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .sm_req_valid   (sm7_req_valid),
    .sm_req_ready   (slice_req_ready[7]),
    .sm_req_va      (sm7_req_va),
    .sm_req_ctx     (sm7_req_ctx),
    .sm_req_warp    (sm7_req_warp),
    .sm_req_type    (sm7_req_type),
    .sm_wake        (sm7_wake),
    .pa_valid       (slice_pa_valid[7]),
    .pa_ready       (pa7_ready),
    .pa_addr        (pa7_addr),
    .pa_warp        (pa7_warp),
    .pa_status      (pa7_status),
    .miss_valid     (slice_miss_valid[7]),
    .miss_vpn       (slice_miss_vpn[7]),
    .miss_ctx       (slice_miss_ctx[7]),
    .miss_type      (slice_miss_type[7]),
    .miss_grant     (slice_miss_grant[7]),
    .bank_req_valid (bank_req_valid[7]),
    .bank_req_vpn   (bank_req_vpn[7]),
    .bank_req_ctx   (bank_req_ctx[7]),
    .bank_req_type  (bank_req_type[7]),
    .bank_req_slice (bank_req_slice[7]),
    .bank_req_credit(bank_req_credit[7]),
    .bank_rsp_valid (bank_rsp_valid[7]),
    .bank_rsp_hit   (bank_rsp_hit[7]),
    .bank_rsp_vpn   (bank_rsp_vpn[7]),
    .bank_rsp_ctx   (bank_rsp_ctx[7]),
    .bank_rsp_type  (bank_rsp_type[7]),
    .bank_rsp_slice (bank_rsp_slice[7]),
    .bank_rsp_ppn   (bank_rsp_ppn[7]),
    .bank_rsp_size  (bank_rsp_size[7]),
    .bank_rsp_perm  (bank_rsp_perm[7]),
    .bank_rsp_epoch (bank_rsp_epoch[7]),
    .bank_rsp_credit(bank_rsp_credit[7]),
    .bcast_valid    (bcast_valid),
    .bcast_kind     (bcast_kind),
    .bcast_vpn      (bcast_vpn),
    .bcast_ctx      (bcast_ctx),
    .bcast_size     (bcast_size),
    .bcast_ppn      (bcast_ppn),
    .bcast_perm     (bcast_perm),
    .bcast_epoch    (bcast_epoch),
    .bcast_l2_write (bcast_l2_write[7]),
    .bcast_scope    (bcast_scope),
    .inval_busy     (slice_inval_busy[7])
  );

  // Tie the shared logic's chains until stitching
  assign scan_out[SCAN_CHAINS-1:SLICES*SCAN_CHAINS_SLICE] = '0;

  // Arbitrate misses for bank 0
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(0))
  ) u_bank_arbiter0 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[0]),
    .bank_req_valid (bank_req_valid[0]),
    .bank_req_vpn   (bank_req_vpn[0]),
    .bank_req_ctx   (bank_req_ctx[0]),
    .bank_req_type  (bank_req_type[0]),
    .bank_req_slice (bank_req_slice[0]),
    .bank_req_credit(bank_req_credit[0])
  );

  // Arbitrate misses for bank 1
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(1))
  ) u_bank_arbiter1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[1]),
    .bank_req_valid (bank_req_valid[1]),
    .bank_req_vpn   (bank_req_vpn[1]),
    .bank_req_ctx   (bank_req_ctx[1]),
    .bank_req_type  (bank_req_type[1]),
    .bank_req_slice (bank_req_slice[1]),
    .bank_req_credit(bank_req_credit[1])
  );

  // Arbitrate misses for bank 2
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(2))
  ) u_bank_arbiter2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[2]),
    .bank_req_valid (bank_req_valid[2]),
    .bank_req_vpn   (bank_req_vpn[2]),
    .bank_req_ctx   (bank_req_ctx[2]),
    .bank_req_type  (bank_req_type[2]),
    .bank_req_slice (bank_req_slice[2]),
    .bank_req_credit(bank_req_credit[2])
  );

  // Arbitrate misses for bank 3
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(3))
  ) u_bank_arbiter3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[3]),
    .bank_req_valid (bank_req_valid[3]),
    .bank_req_vpn   (bank_req_vpn[3]),
    .bank_req_ctx   (bank_req_ctx[3]),
    .bank_req_type  (bank_req_type[3]),
    .bank_req_slice (bank_req_slice[3]),
    .bank_req_credit(bank_req_credit[3])
  );

  // Arbitrate misses for bank 4
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(4))
  ) u_bank_arbiter4 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[4]),
    .bank_req_valid (bank_req_valid[4]),
    .bank_req_vpn   (bank_req_vpn[4]),
    .bank_req_ctx   (bank_req_ctx[4]),
    .bank_req_type  (bank_req_type[4]),
    .bank_req_slice (bank_req_slice[4]),
    .bank_req_credit(bank_req_credit[4])
  );

  // Arbitrate misses for bank 5
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(5))
  ) u_bank_arbiter5 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[5]),
    .bank_req_valid (bank_req_valid[5]),
    .bank_req_vpn   (bank_req_vpn[5]),
    .bank_req_ctx   (bank_req_ctx[5]),
    .bank_req_type  (bank_req_type[5]),
    .bank_req_slice (bank_req_slice[5]),
    .bank_req_credit(bank_req_credit[5])
  );

  // Arbitrate misses for bank 6
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(6))
  ) u_bank_arbiter6 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[6]),
    .bank_req_valid (bank_req_valid[6]),
    .bank_req_vpn   (bank_req_vpn[6]),
    .bank_req_ctx   (bank_req_ctx[6]),
    .bank_req_type  (bank_req_type[6]),
    .bank_req_slice (bank_req_slice[6]),
    .bank_req_credit(bank_req_credit[6])
  );

  // Arbitrate misses for bank 7
  cluster_bank_arbiter #(
    .BANK(SLICE_W'(7))
  ) u_bank_arbiter7 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .miss_valid     (slice_miss_valid),
    .miss_vpn       (slice_miss_vpn),
    .miss_ctx       (slice_miss_ctx),
    .miss_type      (slice_miss_type),
    .miss_grant     (bank_grant[7]),
    .bank_req_valid (bank_req_valid[7]),
    .bank_req_vpn   (bank_req_vpn[7]),
    .bank_req_ctx   (bank_req_ctx[7]),
    .bank_req_type  (bank_req_type[7]),
    .bank_req_slice (bank_req_slice[7]),
    .bank_req_credit(bank_req_credit[7])
  );

  // Merge the grants. A slice's miss waits at one bank only, which gives it one grant at a time.
  always_comb begin
    slice_miss_grant = '0;
    for (int b = 0; b < SLICES; b++) begin
      slice_miss_grant = slice_miss_grant | bank_grant[b];
    end
  end

  // Collect the bank results
  cluster_collector u_collector (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_hit   (bank_rsp_hit),
    .bank_rsp_vpn   (bank_rsp_vpn),
    .bank_rsp_ctx   (bank_rsp_ctx),
    .bank_rsp_type  (bank_rsp_type),
    .bank_rsp_slice (bank_rsp_slice),
    .bank_rsp_ppn   (bank_rsp_ppn),
    .bank_rsp_size  (bank_rsp_size),
    .bank_rsp_perm  (bank_rsp_perm),
    .bank_rsp_epoch (bank_rsp_epoch),
    .bank_rsp_credit(bank_rsp_credit),
    .inval_taken    (inval_taken),
    .hit_valid      (hit_valid),
    .hit_stale      (hit_stale),
    .hit_vpn        (hit_vpn),
    .hit_ctx        (hit_ctx),
    .hit_ppn        (hit_ppn),
    .hit_size       (hit_size),
    .hit_perm       (hit_perm),
    .hit_epoch      (hit_epoch),
    .hit_taken      (hit_taken),
    .miss_valid     (l2_miss_valid),
    .miss_vpn       (l2_miss_vpn),
    .miss_ctx       (l2_miss_ctx),
    .miss_type      (l2_miss_type),
    .miss_slice     (l2_miss_slice),
    .miss_taken     (l2_miss_taken)
  );

  assign l2_miss_taken = l2_miss_valid & l2_miss_ready;

  // Queue the walks
  cluster_walk_queue u_walk_queue (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .miss_valid      (l2_miss_valid),
    .miss_vpn        (l2_miss_vpn),
    .miss_ctx        (l2_miss_ctx),
    .miss_type       (l2_miss_type),
    .miss_slice      (l2_miss_slice),
    .miss_ready      (l2_miss_ready),
    .walk_req_valid  (walk_req_valid_reg),
    .walk_req_ready  (walk_req_ready),
    .walk_req_tag    (walk_req_tag),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_ctx    (walk_req_ctx),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_ready  (walk_rsp_ready_reg),
    .walk_rsp_tag    (walk_rsp_tag),
    .walk_rsp_vpn    (walk_rsp_vpn),
    .walk_rsp_ctx    (walk_rsp_ctx),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_size   (walk_rsp_size),
    .walk_rsp_perm   (walk_rsp_perm),
    .walk_rsp_fault  (walk_rsp_fault),
    .walk_idle       (walk_idle),
    .inval_taken     (inval_taken),
    .inval_scope     (inval_scope),
    .inval_ctx       (inval_ctx),
    .inval_vpn       (inval_vpn),
    .response_slot   (response_slot),
    .response_matched(response_matched),
    .response_kind   (response_kind),
    .response_vpn    (response_vpn),
    .response_ctx    (response_ctx),
    .response_ppn    (response_ppn),
    .response_size   (response_size),
    .response_perm   (response_perm),
    .fault_push      (fault_push),
    .fault_vpn       (fault_vpn),
    .fault_ctx       (fault_ctx),
    .fault_type      (fault_type),
    .fault_slice     (fault_slice),
    .walk_sent       (walk_sent),
    .fault_counted   (fault_counted),
    .response_dropped(response_dropped),
    .walk_hold       (walk_hold)
  );

  // Buffer the replayable faults
  cluster_fault_buffer u_fault_buffer (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .fault_push        (fault_push),
    .fault_vpn         (fault_vpn),
    .fault_ctx         (fault_ctx),
    .fault_type        (fault_type),
    .fault_slice       (fault_slice),
    .fault_rec_valid   (fault_rec_valid_reg),
    .fault_rec_ready   (fault_rec_ready),
    .fault_rec_vpn     (fault_rec_vpn),
    .fault_rec_ctx     (fault_rec_ctx),
    .fault_rec_type    (fault_rec_type),
    .fault_rec_slice   (fault_rec_slice),
    .fault_rec_overflow(fault_rec_overflow),
    .fault_replay_valid(fault_replay_valid),
    .fault_replay_ready(fault_replay_ready_reg),
    .fault_replay_scope(fault_replay_scope),
    .fault_replay_ctx  (fault_replay_ctx),
    .overflow_clear    (overflow_clear),
    .replay_pending    (replay_pending),
    .replay_scope      (replay_scope),
    .replay_ctx        (replay_ctx),
    .replay_taken      (replay_taken)
  );

  // Arbitrate and broadcast
  cluster_broadcast u_broadcast (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .response_slot   (response_slot),
    .response_matched(response_matched),
    .response_kind   (response_kind),
    .response_vpn    (response_vpn),
    .response_ctx    (response_ctx),
    .response_ppn    (response_ppn),
    .response_size   (response_size),
    .response_perm   (response_perm),
    .inval_pending   (inval_pending),
    .inval_vpn       (inval_vpn),
    .inval_ctx       (inval_ctx),
    .inval_scope     (inval_scope),
    .inval_size      (inval_size),
    .epoch           (epoch),
    .inval_taken     (inval_taken),
    .replay_pending  (replay_pending),
    .replay_scope    (replay_scope),
    .replay_ctx      (replay_ctx),
    .replay_taken    (replay_taken),
    .hit_valid       (hit_valid),
    .hit_stale       (hit_stale),
    .hit_vpn         (hit_vpn),
    .hit_ctx         (hit_ctx),
    .hit_ppn         (hit_ppn),
    .hit_size        (hit_size),
    .hit_perm        (hit_perm),
    .hit_epoch       (hit_epoch),
    .hit_taken       (hit_taken),
    .bcast_valid     (bcast_valid),
    .bcast_kind      (bcast_kind),
    .bcast_vpn       (bcast_vpn),
    .bcast_ctx       (bcast_ctx),
    .bcast_size      (bcast_size),
    .bcast_ppn       (bcast_ppn),
    .bcast_perm      (bcast_perm),
    .bcast_epoch     (bcast_epoch),
    .bcast_scope     (bcast_scope),
    .bcast_l2_write  (bcast_l2_write)
  );

  // Control invalidations
  cluster_inval_control u_inval_control (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .command_write   (command_write),
    .refused_clear   (refused_clear),
    .inval_taken     (inval_taken),
    .slice_inval_busy(slice_inval_busy),
    .inval_pending   (inval_pending),
    .epoch           (epoch),
    .inval_busy      (inval_busy),
    .inval_done      (inval_done),
    .inval_refused   (inval_refused)
  );

  // Count events
  cluster_counters u_counters (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .l2_hit           (hit_taken),
    .l2_miss          (l2_miss_taken),
    .walk_sent        (walk_sent),
    .fault_counted    (fault_counted),
    .response_dropped (response_dropped),
    .l2_hits          (l2_hits),
    .l2_misses        (l2_misses),
    .walks            (walks),
    .faults           (faults),
    .dropped_responses(dropped_responses)
  );

  // Cross the register port
  cluster_csr_reg u_csr_reg (
    .reg_clk      (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .scan_en      (scan_en),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .request      (csr_request),
    .request_write(csr_request_write),
    .request_addr (csr_request_addr),
    .request_wdata(csr_request_wdata),
    .acknowledge  (csr_acknowledge),
    .read_data    (csr_read_data)
  );

  cluster_csr_core u_csr_core (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .request          (csr_request),
    .request_write    (csr_request_write),
    .request_addr     (csr_request_addr),
    .request_wdata    (csr_request_wdata),
    .acknowledge      (csr_acknowledge),
    .read_data        (csr_read_data),
    .inval_busy       (inval_busy),
    .inval_done       (inval_done),
    .inval_refused    (inval_refused),
    .fault_overflow   (fault_rec_overflow),
    .walk_hold        (walk_hold),
    .l2_hits          (l2_hits),
    .l2_misses        (l2_misses),
    .walks            (walks),
    .faults           (faults),
    .dropped_responses(dropped_responses),
    .inval_vpn        (inval_vpn),
    .inval_ctx        (inval_ctx),
    .inval_scope      (inval_scope),
    .inval_size       (inval_size),
    .command_write    (command_write),
    .refused_clear    (refused_clear),
    .overflow_clear   (overflow_clear)
  );

  // Gate every ready and valid with its raw reset pin. No transfer can then complete at the edge after reset is
  // asserted. The SDC bounds these paths from the reset pins.
  assign sm0_req_ready = slice_req_ready[0] & core_rst_n;
  assign sm1_req_ready = slice_req_ready[1] & core_rst_n;
  assign sm2_req_ready = slice_req_ready[2] & core_rst_n;
  assign sm3_req_ready = slice_req_ready[3] & core_rst_n;
  assign sm4_req_ready = slice_req_ready[4] & core_rst_n;
  assign sm5_req_ready = slice_req_ready[5] & core_rst_n;
  assign sm6_req_ready = slice_req_ready[6] & core_rst_n;
  assign sm7_req_ready = slice_req_ready[7] & core_rst_n;
  assign pa0_valid = slice_pa_valid[0] & core_rst_n;
  assign pa1_valid = slice_pa_valid[1] & core_rst_n;
  assign pa2_valid = slice_pa_valid[2] & core_rst_n;
  assign pa3_valid = slice_pa_valid[3] & core_rst_n;
  assign pa4_valid = slice_pa_valid[4] & core_rst_n;
  assign pa5_valid = slice_pa_valid[5] & core_rst_n;
  assign pa6_valid = slice_pa_valid[6] & core_rst_n;
  assign pa7_valid = slice_pa_valid[7] & core_rst_n;
  assign walk_req_valid = walk_req_valid_reg & core_rst_n;
  assign walk_rsp_ready = walk_rsp_ready_reg & core_rst_n;
  assign fault_rec_valid = fault_rec_valid_reg & core_rst_n;
  assign fault_replay_ready = fault_replay_ready_reg & core_rst_n;

endmodule
