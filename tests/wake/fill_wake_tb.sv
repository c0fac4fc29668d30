// Fill broadcast to wake run of the cluster bench
module fill_wake_tb;

  localparam int SMS = 8;

  tlb_cluster_tb bench ();

  logic        sm_req_valid [SMS];
  logic        sm_req_ready [SMS];
  logic [48:0] sm_req_va [SMS];
  logic [7:0]  sm_req_ctx [SMS];
  logic [5:0]  sm_req_warp [SMS];
  logic [63:0] sm_wake [SMS];
  logic        pa_valid [SMS];
  logic [5:0]  pa_warp [SMS];
  logic        bcast_valid [SMS];
  logic [2:0]  bcast_kind [SMS];
  logic [36:0] bcast_vpn [SMS];
  logic [7:0]  bcast_ctx [SMS];
  logic [1:0]  bcast_size [SMS];
  logic        bcast_l2_write [SMS];

  // The SM side is taken at the cluster's pins and the broadcast at each slice's input pins.
`define FILL_WAKE_PROBE(i) \
  assign sm_req_valid[i] = bench.dut.sm``i``_req_valid; \
  assign sm_req_ready[i] = bench.dut.sm``i``_req_ready; \
  assign sm_req_va[i] = bench.dut.sm``i``_req_va; \
  assign sm_req_ctx[i] = bench.dut.sm``i``_req_ctx; \
  assign sm_req_warp[i] = bench.dut.sm``i``_req_warp; \
  assign sm_wake[i] = bench.dut.sm``i``_wake; \
  assign pa_valid[i] = bench.dut.pa``i``_valid; \
  assign pa_warp[i] = bench.dut.pa``i``_warp; \
  assign bcast_valid[i] = bench.dut.u_slice``i``.bcast_valid; \
  assign bcast_kind[i] = bench.dut.u_slice``i``.bcast_kind; \
  assign bcast_vpn[i] = bench.dut.u_slice``i``.bcast_vpn; \
  assign bcast_ctx[i] = bench.dut.u_slice``i``.bcast_ctx; \
  assign bcast_size[i] = bench.dut.u_slice``i``.bcast_size; \
  assign bcast_l2_write[i] = bench.dut.u_slice``i``.bcast_l2_write;

  `FILL_WAKE_PROBE(0)
  `FILL_WAKE_PROBE(1)
  `FILL_WAKE_PROBE(2)
  `FILL_WAKE_PROBE(3)
  `FILL_WAKE_PROBE(4)
  `FILL_WAKE_PROBE(5)
  `FILL_WAKE_PROBE(6)
  `FILL_WAKE_PROBE(7)

`undef FILL_WAKE_PROBE

  fill_wake_monitor #(
    .SMS(SMS)
  ) u_monitor (
    .core_clk      (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .sm_req_valid  (sm_req_valid),
    .sm_req_ready  (sm_req_ready),
    .sm_req_va     (sm_req_va),
    .sm_req_ctx    (sm_req_ctx),
    .sm_req_warp   (sm_req_warp),
    .sm_wake       (sm_wake),
    .pa_valid      (pa_valid),
    .pa_warp       (pa_warp),
    .bcast_valid   (bcast_valid),
    .bcast_kind    (bcast_kind),
    .bcast_vpn     (bcast_vpn),
    .bcast_ctx     (bcast_ctx),
    .bcast_size    (bcast_size),
    .bcast_l2_write(bcast_l2_write)
  );

  // Hold one slice's wake vector at zero from the given time, so that its fills wake nothing at the SM port.
  initial begin
    real cut_ns;
    if ($value$plusargs("cut_wake_ns=%f", cut_ns)) begin
      #(cut_ns);
      $display("fill_wake: sm3_wake held at zero from %0.1f ns", cut_ns);
      force bench.dut.sm3_wake = '0;
    end
  end

endmodule
