// Register port, core clock side
module cluster_csr_core
  import tlb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // access from the register clock domain
  input  logic                  request,
  input  logic                  request_write,
  input  logic [CSR_ADDR_W-1:0] request_addr,
  input  logic [CSR_DATA_W-1:0] request_wdata,
  output logic                  acknowledge,
  output logic [CSR_DATA_W-1:0] read_data,

  // status
  input  logic                  inval_busy,
  input  logic                  inval_done,
  input  logic                  inval_refused,
  input  logic                  fault_overflow,
  input  logic                  walk_hold,

  // counters
  input  logic [CSR_DATA_W-1:0] l2_hits,
  input  logic [CSR_DATA_W-1:0] l2_misses,
  input  logic [CSR_DATA_W-1:0] walks,
  input  logic [CSR_DATA_W-1:0] faults,
  input  logic [CSR_DATA_W-1:0] dropped_responses,

  // invalidation command
  output logic [VPN_W-1:0]      inval_vpn,
  output logic [CTX_W-1:0]      inval_ctx,
  output logic [1:0]            inval_scope,
  output logic [SIZE_W-1:0]     inval_size,
  output logic                  command_write,
  output logic                  refused_clear,
  output logic                  overflow_clear
);

  localparam int VPN_HI_W = VPN_W - CSR_DATA_W;
  localparam int COMMAND_W = CTX_W + 2 + SIZE_W;

  logic                  request_sync;
  logic                  start;
  logic                  access;
  logic                  capture_clk;
  logic                  access_write;
  logic [CSR_ADDR_W-1:0] access_addr;
  logic [CSR_DATA_W-1:0] access_wdata;
  logic                  read_clk;
  logic [CSR_DATA_W-1:0] read_value;
  logic [CSR_DATA_W-1:0] vpn_low;
  logic [VPN_HI_W-1:0]   vpn_high;
  logic [COMMAND_W-1:0]  command;
  logic                  vpn_low_write;
  logic                  vpn_high_write;
  logic                  command_load;
  logic                  vpn_low_clk;
  logic                  vpn_high_clk;
  logic                  command_clk;

  sync_2ff u_request_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Capture the request fields once the synchronized request is seen
  assign start = request_sync & ~access & ~acknowledge;

  clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // Drop the acknowledge of a request that was withdrawn first
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start;
      acknowledge <= request_sync & (access | acknowledge);
    end
  end

  // Decode the writes
  assign vpn_low_write = access & access_write & (access_addr == CSR_INVAL_VPN_LO);
  assign vpn_high_write = access & access_write & (access_addr == CSR_INVAL_VPN_HI);
  assign command_write = access & access_write & (access_addr == CSR_INVAL_CMD);
  assign command_load = command_write & ~inval_busy;
  assign refused_clear = access & access_write & (access_addr == CSR_STATUS) & access_wdata[STATUS_INVAL_REFUSED];
  assign overflow_clear = access & access_write & (access_addr == CSR_STATUS) & access_wdata[STATUS_FAULT_OVERFLOW];

  // Store the invalidation registers
  clock_gate u_vpn_low_gate (
    .clk        (core_clk),
    .enable     (vpn_low_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (vpn_low_clk)
  );

  clock_gate u_vpn_high_gate (
    .clk        (core_clk),
    .enable     (vpn_high_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (vpn_high_clk)
  );

  clock_gate u_command_gate (
    .clk        (core_clk),
    .enable     (command_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge vpn_low_clk) begin
    if (!rst_n) begin
      vpn_low <= '0;
    end else begin
      vpn_low <= access_wdata;
    end
  end

  always_ff @(posedge vpn_high_clk) begin
    if (!rst_n) begin
      vpn_high <= '0;
    end else begin
      vpn_high <= access_wdata[VPN_HI_W-1:0];
    end
  end

  // A refused command leaves the register as it was
  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= access_wdata[COMMAND_W-1:0];
    end
  end

  assign inval_vpn = {vpn_high, vpn_low};
  assign inval_ctx = command[CTX_W-1:0];
  // Send scope 3 as scope 0, since the broadcast carries scopes 0 to 2 only
  assign inval_scope = command[CTX_W+1:CTX_W] == 2'd3 ? SCOPE_ALL : command[CTX_W+1:CTX_W];
  assign inval_size = command[COMMAND_W-1:CTX_W+2];

  // Select the read data
  always_comb begin
    case (access_addr)
      CSR_STATUS: begin
        read_value = '0;
        read_value[STATUS_INVAL_BUSY] = inval_busy;
        read_value[STATUS_INVAL_DONE] = inval_done;
        read_value[STATUS_INVAL_REFUSED] = inval_refused;
        read_value[STATUS_FAULT_OVERFLOW] = fault_overflow;
        read_value[STATUS_WALK_HOLD] = walk_hold;
      end
      CSR_INVAL_VPN_LO: read_value = vpn_low;
      CSR_INVAL_VPN_HI: read_value = CSR_DATA_W'(vpn_high);
      CSR_INVAL_CMD: read_value = CSR_DATA_W'(command);
      CSR_L2_HITS: read_value = l2_hits;
      CSR_L2_MISSES: read_value = l2_misses;
      CSR_WALKS: read_value = walks;
      CSR_FAULTS: read_value = faults;
      CSR_DROPPED: read_value = dropped_responses;
      default: read_value = '0;
    endcase
  end

  // Hold the read data while the acknowledge is high
  clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
