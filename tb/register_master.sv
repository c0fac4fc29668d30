// Register port master
module register_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        csr_req,
  input  logic        csr_ack,
  output logic        csr_write,
  output logic [3:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import tlb_bench_pkg::*;

  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int ACKNOWLEDGED = 2;
  localparam int RELEASE = 3;

  real drive_delay_ns = 1.0;
  int  timeout_cycles = 100;

  int  phase = IDLE;
  bit  in_use = 0;
  bit  abandoned = 0;
  bit  reset_edge_due = 0;
  bit  reset_at_last_edge = 0;
  bit  first_edge = 1;
  bit  stale_edge;
  bit  ack_before = 0;
  bit  hold_request = 0;
  int  accesses = 0;
  int  longest_access = 0;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // The master is reset with the port: it drops the access at once, even one whose request is not raised yet.
  always @(negedge reg_rst_n) begin
    reset_edge_due = 1;
    if (!hold_request) begin
      csr_req = 0;
      if (in_use)
        abandoned = 1;
      phase = IDLE;
    end
  end

  // check the four-phase handshake
  always @(posedge reg_clk) begin
    // The acknowledge register clears at the first edge in reset, so csr_ack may still be high at that edge. A
    // reset held from power-on shows no fall of reg_rst_n, so the first edge sampled low also counts.
    stale_edge = reset_edge_due || (!reg_rst_n && !reset_at_last_edge);
    reset_edge_due = 0;
    reset_at_last_edge = !reg_rst_n;
    if (!stale_edge) begin
      if (!reg_rst_n)
        check(!csr_ack, "csr_ack is high after the first reg_clk edge with reg_rst_n asserted");
      else if (phase == IDLE)
        check(!csr_ack, "csr_ack is high with no access in progress");
    end

    // The first edge of the power-on reset sees the register's power-on state, which acknowledges nothing. Take
    // it as low, so that a high at the next edge still counts as a rise.
    if (first_edge && stale_edge) begin
      ack_before = 0;
    end else begin
      check(!(csr_ack && !ack_before && !core_rst_n), "csr_ack rose while core_rst_n is asserted");
      ack_before = csr_ack;
    end
    first_edge = 0;
  end

  // one access, with completed low when a reset abandoned it or it timed out
  task automatic access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int cycles;
    while (in_use)
      @(posedge reg_clk);
    in_use = 1;
    completed = 0;
    rdata = '0;
    abandoned = 0;

    // raise the request
    @(posedge reg_clk);
    #(drive_delay_ns);
    if (abandoned || !reg_rst_n) begin
      in_use = 0;
      return;
    end
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    phase = REQUEST;

    // wait for the acknowledge
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (abandoned || !reg_rst_n)
        break;
      if (csr_ack) begin
        // The acknowledge register has not sampled the request yet at its first edge, so a high here is left over.
        if (cycles == 0)
          fail($sformatf("csr_ack is already high at the first reg_clk edge of a request to address %0d", addr));
        rdata = csr_rdata;
        phase = ACKNOWLEDGED;
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("register access to address %0d got no acknowledge in %0d reg_clk cycles", addr, cycles));
        break;
      end
    end
    if (phase != ACKNOWLEDGED) begin
      #(drive_delay_ns);
      csr_req = 0;
      phase = IDLE;
      in_use = 0;
      return;
    end

    // release and wait for the acknowledge to fall
    #(drive_delay_ns);
    if (!abandoned) begin
      csr_req = 0;
      phase = RELEASE;
    end
    forever begin
      @(posedge reg_clk);
      if (abandoned || !reg_rst_n)
        break;
      if (!csr_ack) begin
        completed = 1;
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("csr_ack stayed high after csr_req fell, address %0d", addr));
        break;
      end
    end
    phase = IDLE;
    if (completed) begin
      accesses++;
      if (cycles > longest_access)
        longest_access = cycles;
    end
    in_use = 0;
  endtask

  // A read whose request stays high through a reset of the port, as a master on another reset would hold it. The
  // test pulses reg_rst_n once csr_ack is high. Returns csr_ack at the edge after the one at which the port was in
  // reset, and the data of the access that the port then starts for the request still held.
  task automatic read_across_reset(input logic [3:0] addr, output bit ack_after_reset, output logic [31:0] rdata,
                                   output bit completed);
    int cycles;
    while (in_use)
      @(posedge reg_clk);
    in_use = 1;
    hold_request = 1;
    completed = 0;
    ack_after_reset = 1;
    rdata = '0;

    // raise the request and keep it through the reset
    @(posedge reg_clk);
    #(drive_delay_ns);
    csr_write = 0;
    csr_addr = addr;
    csr_wdata = '0;
    csr_req = 1;
    phase = REQUEST;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_rst_n && cycles < 4 * timeout_cycles);
    @(posedge reg_clk);
    ack_after_reset = csr_ack;

    // the port takes the request again once its reset has ended
    cycles = 0;
    while (!csr_ack && cycles < timeout_cycles) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (csr_ack) begin
      rdata = csr_rdata;
      phase = ACKNOWLEDGED;
    end
    #(drive_delay_ns);
    csr_req = 0;
    phase = RELEASE;
    cycles = 0;
    while (cycles < timeout_cycles) begin
      @(posedge reg_clk);
      cycles++;
      if (!csr_ack) begin
        completed = 1;
        break;
      end
    end
    phase = IDLE;
    hold_request = 0;
    in_use = 0;
  endtask

endmodule
