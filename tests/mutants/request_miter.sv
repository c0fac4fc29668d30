// Request stage against its reset mutant
module request_miter
  import tlb_pkg::*;
#(
  parameter int RESET_CYCLES = 2,

  // slice parameters
  localparam int PA_BUFFER_DEPTH = 6,
  localparam int COUNT_W = $clog2(PA_BUFFER_DEPTH + 1),
  localparam int VA_LOW_W = OFFSET_W + 9
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                sm_req_valid,
  input  logic [VA_W-1:0]     sm_req_va,
  input  logic [CTX_W-1:0]    sm_req_ctx,
  input  logic [WARP_W-1:0]   sm_req_warp,
  input  logic [TYPE_W-1:0]   sm_req_type,
  input  logic [COUNT_W-1:0]  buffer_count,
  input  logic                install_bubble,
  input  logic                req0_absorbed,
  input  logic                req1_hit
);

  localparam int LENGTH_W = $clog2(RESET_CYCLES + 1);

  // Every output but req1_valid, which is the register that the mutant changes
  typedef struct packed {
    logic                sm_req_ready;
    logic                req0_valid;
    logic [VPN_W-1:0]    req0_vpn;
    logic [CTX_W-1:0]    req0_ctx;
    logic [VPN_W-1:0]    req0_vpn_copy;
    logic [CTX_W-1:0]    req0_ctx_copy;
    logic [WARP_W-1:0]   req0_warp;
    logic                req1_absorbed;
    logic [VPN_W-1:0]    req1_vpn;
    logic [CTX_W-1:0]    req1_ctx;
    logic [WARP_W-1:0]   req1_warp;
    logic [TYPE_W-1:0]   req1_type;
    logic                req2_valid;
    logic [VA_LOW_W-1:0] req2_va;
    logic [WARP_W-1:0]   req2_warp;
    logic [TYPE_W-1:0]   req2_type;
  } request_outputs_t;

  request_outputs_t original_outputs;
  request_outputs_t mutant_outputs;
  logic             original_req1_valid;
  logic             mutant_req1_valid;
  logic             hidden_equal;

  // two copies on the same inputs
  slice_request #(
    .PA_BUFFER_DEPTH(PA_BUFFER_DEPTH),
    .COUNT_W        (COUNT_W),
    .VA_LOW_W       (VA_LOW_W)
  ) original (
    .sm_req_ready (original_outputs.sm_req_ready),
    .req0_valid   (original_outputs.req0_valid),
    .req0_vpn     (original_outputs.req0_vpn),
    .req0_ctx     (original_outputs.req0_ctx),
    .req0_vpn_copy(original_outputs.req0_vpn_copy),
    .req0_ctx_copy(original_outputs.req0_ctx_copy),
    .req0_warp    (original_outputs.req0_warp),
    .req1_valid   (original_req1_valid),
    .req1_absorbed(original_outputs.req1_absorbed),
    .req1_vpn     (original_outputs.req1_vpn),
    .req1_ctx     (original_outputs.req1_ctx),
    .req1_warp    (original_outputs.req1_warp),
    .req1_type    (original_outputs.req1_type),
    .req2_valid   (original_outputs.req2_valid),
    .req2_va      (original_outputs.req2_va),
    .req2_warp    (original_outputs.req2_warp),
    .req2_type    (original_outputs.req2_type),
    .*
  );

  slice_request_mutant #(
    .PA_BUFFER_DEPTH(PA_BUFFER_DEPTH),
    .COUNT_W        (COUNT_W),
    .VA_LOW_W       (VA_LOW_W)
  ) mutant (
    .sm_req_ready (mutant_outputs.sm_req_ready),
    .req0_valid   (mutant_outputs.req0_valid),
    .req0_vpn     (mutant_outputs.req0_vpn),
    .req0_ctx     (mutant_outputs.req0_ctx),
    .req0_vpn_copy(mutant_outputs.req0_vpn_copy),
    .req0_ctx_copy(mutant_outputs.req0_ctx_copy),
    .req0_warp    (mutant_outputs.req0_warp),
    .req1_valid   (mutant_req1_valid),
    .req1_absorbed(mutant_outputs.req1_absorbed),
    .req1_vpn     (mutant_outputs.req1_vpn),
    .req1_ctx     (mutant_outputs.req1_ctx),
    .req1_warp    (mutant_outputs.req1_warp),
    .req1_type    (mutant_outputs.req1_type),
    .req2_valid   (mutant_outputs.req2_valid),
    .req2_va      (mutant_outputs.req2_va),
    .req2_warp    (mutant_outputs.req2_warp),
    .req2_type    (mutant_outputs.req2_type),
    .*
  );

  // registers that reach no output directly
  assign hidden_equal = (original.req0_offset == mutant.req0_offset)
                      & (original.req0_type == mutant.req0_type)
                      & (original.req1_offset == mutant.req1_offset);

  // track the reset
  logic                first_cycle = 1'b1;
  logic                settled = 1'b0;
  logic [LENGTH_W-1:0] reset_length = '0;
  logic [LENGTH_W-1:0] next_length;

  assign next_length = rst_n ? '0
                     : (reset_length == LENGTH_W'(RESET_CYCLES)) ? reset_length
                     : reset_length + 1'b1;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
    reset_length <= next_length;
    settled <= settled | (next_length == LENGTH_W'(RESET_CYCLES));
  end

  // Start both copies in one arbitrary state, so that registers without a reset hold the same values
  always_comb begin
    if (first_cycle) begin
      assume (original_outputs == mutant_outputs);
      assume (original_req1_valid == mutant_req1_valid);
      assume (hidden_equal);
    end
  end

  // Hold the first reset, and every later one, for RESET_CYCLES edges. The testbench holds the slice's rst_n for at
  // least four edges, because the reset synchronizer and the slice reset register stretch its shortest core_rst_n
  // pulse of two edges.
  always_comb begin
    if ((!settled || reset_length != '0) && reset_length < LENGTH_W'(RESET_CYCLES))
      assume (!rst_n);
  end

  // Compare every register but req1_valid in every cycle, which closes the induction. Compare the outputs only while
  // rst_n is high, because the mutant's req1_valid differs in the first cycle of a reset that follows an accepted
  // request, while rst_n is still low.
  always_comb begin
    state_equal: assert ((original_outputs == mutant_outputs) & hidden_equal);
    if (settled && rst_n)
      outputs_equal: assert ((original_outputs == mutant_outputs) & (original_req1_valid == mutant_req1_valid));
  end

endmodule
