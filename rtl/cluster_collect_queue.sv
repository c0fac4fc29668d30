// Result queue of one bank at the collector
module cluster_collect_queue
  import tlb_pkg::*;
#(
  parameter int WIDTH = 8
)
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             mark_stale,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_stale,
  output logic             credit
);

  logic [COLLECT_DEPTH-1:0] occupied;
  logic [COLLECT_DEPTH-1:0] stale;
  logic [COLLECT_DEPTH-1:0] write_select;
  logic [COLLECT_DEPTH-1:0] read_select;
  logic [COLLECT_DEPTH-1:0] write;
  logic [COLLECT_DEPTH-1:0] read;
  logic [COLLECT_DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0]         entry [COLLECT_DEPTH];

  // Rotate the pointers instead of shifting. The entry enables then depend on the push alone, which keeps the
  // fill arbiter's grant off them.
  assign write = write_select & {COLLECT_DEPTH{push}};
  assign read = read_select & {COLLECT_DEPTH{pop}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupied <= '0;
      stale <= '0;
      write_select <= COLLECT_DEPTH'(1);
      read_select <= COLLECT_DEPTH'(1);
    end else begin
      occupied <= (occupied & ~read) | write;
      stale <= (stale & ~write) | {COLLECT_DEPTH{mark_stale}};
      if (push) begin
        write_select <= {write_select[COLLECT_DEPTH-2:0], write_select[COLLECT_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[COLLECT_DEPTH-2:0], read_select[COLLECT_DEPTH-1]};
      end
    end
  end

  // Store the results
  for (genvar i = 0; i < COLLECT_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // Select the oldest result
  always_comb begin
    head_data = '0;
    for (int i = 0; i < COLLECT_DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  assign head_valid = |(occupied & read_select);
  assign head_stale = |(stale & read_select);

  // Return a credit for every result that leaves
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // Check the credit protocol
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push && |(occupied & write_select))) else $error("collector queue overrun");
      assert (!(pop && !head_valid)) else $error("collector pop from an empty queue");
    end
  end

endmodule
