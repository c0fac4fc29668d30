// Invalidation scope compare
module cluster_inval_cover
  import tlb_pkg::*;
(
  input  logic [1:0]       inval_scope,
  input  logic [CTX_W-1:0] inval_ctx,
  input  logic [VPN_W-1:0] inval_vpn,
  input  logic [CTX_W-1:0] ctx,
  input  logic [VPN_W-1:0] vpn,
  output logic             covered
);

  // A page invalidation is compared above 2 MiB, the largest page, whatever its own size, because a walk's page
  // size is known only from its response.
  localparam int REGION_LSB = 9;

  logic context_equal;
  logic region_equal;

  assign context_equal = ctx == inval_ctx;
  assign region_equal = vpn[VPN_W-1:REGION_LSB] == inval_vpn[VPN_W-1:REGION_LSB];

  always_comb begin
    case (inval_scope)
      SCOPE_CONTEXT: covered = context_equal;
      SCOPE_PAGE: covered = context_equal & region_equal;
      default: covered = 1'b1;
    endcase
  end

endmodule
