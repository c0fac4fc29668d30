// Page walker model
module walker_model (
  input  logic        clk,
  input  logic        walk_req_valid,
  output logic        walk_req_ready,
  input  logic [3:0]  walk_req_tag,
  input  logic [36:0] walk_req_vpn,
  input  logic [7:0]  walk_req_ctx,
  output logic        walk_rsp_valid,
  input  logic        walk_rsp_ready,
  output logic [3:0]  walk_rsp_tag,
  output logic [36:0] walk_rsp_vpn,
  output logic [7:0]  walk_rsp_ctx,
  output logic [34:0] walk_rsp_ppn,
  output logic [1:0]  walk_rsp_size,
  output logic [2:0]  walk_rsp_perm,
  output logic        walk_rsp_fault,
  output logic        walk_idle
);

  timeunit 1ns;
  timeprecision 1ps;

  import tlb_bench_pkg::*;
  import tlb_ref_pkg::*;

  // answer policy, set by the test
  real drive_delay_ns = 0.3;
  int  delay_min = 4;
  int  delay_max = 30;
  int  request_ready_percent = 100;
  bit  hold_all = 0;
  bit  oldest_first = 0;

  // Responses for a context that no walk uses fill every response slot that the walks leave free. The cluster
  // takes and drops them, and a dropped response still holds its broadcast slot.
  bit         stray_responses = 0;
  logic [7:0] stray_ctx = 8'hff;
  int         strays = 0;

  typedef struct {
    logic [3:0]  tag;
    logic [36:0] vpn;
    logic [7:0]  ctx;
    bit          found;
    translation_t translation;
    longint      due;
    bit          held;
  } walk_t;

  typedef struct {
    logic [7:0]  ctx;
    logic [36:0] vpn;
    logic [1:0]  size;
  } page_rule_t;

  walk_t      walks[$];
  page_rule_t held_pages[$];
  int         taken = 0;
  int         answered = 0;

  initial begin
    walk_req_ready = 0;
    walk_rsp_valid = 0;
    walk_rsp_tag = '0;
    walk_rsp_vpn = '0;
    walk_rsp_ctx = '0;
    walk_rsp_ppn = '0;
    walk_rsp_size = '0;
    walk_rsp_perm = '0;
    walk_rsp_fault = 0;
    walk_idle = 1;
  end

  // hold walks of a page until released
  function automatic void hold_page(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
    page_rule_t rule;
    rule.ctx = ctx;
    rule.vpn = page_base(vpn, size);
    rule.size = size;
    held_pages.push_back(rule);
    foreach (walks[i])
      if (walks[i].ctx == ctx && page_base(walks[i].vpn, size) == rule.vpn)
        walks[i].held = 1;
  endfunction

  // answer the held walks of a page from the given edge on
  function automatic int release_page(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size, longint due);
    int count = 0;
    for (int i = held_pages.size() - 1; i >= 0; i--)
      if (held_pages[i].ctx == ctx && held_pages[i].vpn == page_base(vpn, size) && held_pages[i].size == size)
        held_pages.delete(i);
    foreach (walks[i])
      if (walks[i].ctx == ctx && page_base(walks[i].vpn, size) == page_base(vpn, size)) begin
        walks[i].held = 0;
        walks[i].due = due;
        count++;
      end
    return count;
  endfunction

  function automatic void release_all(longint due);
    held_pages.delete();
    foreach (walks[i]) begin
      walks[i].held = 0;
      if (walks[i].due > due)
        walks[i].due = due;
    end
  endfunction

  function automatic int outstanding_walks();
    return walks.size();
  endfunction

  function automatic int waiting_walks(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
    int count = 0;
    foreach (walks[i])
      if (walks[i].ctx == ctx && page_base(walks[i].vpn, size) == page_base(vpn, size))
        count++;
    return count;
  endfunction

  function automatic bit is_held(logic [7:0] ctx, logic [36:0] vpn);
    foreach (held_pages[i])
      if (held_pages[i].ctx == ctx && page_base(vpn, held_pages[i].size) == held_pages[i].vpn)
        return 1;
    return 0;
  endfunction

  // walk link, sampled at the edge and driven after it
  always @(posedge clk) begin
    bit request_taken;
    bit response_taken;
    walk_t incoming;

    request_taken = walk_req_valid && walk_req_ready;
    response_taken = walk_rsp_valid && walk_rsp_ready;
    incoming.tag = walk_req_tag;
    incoming.vpn = walk_req_vpn;
    incoming.ctx = walk_req_ctx;

    #(drive_delay_ns);

    // Take the walk and read the page table now, so that a late answer carries what was mapped at issue.
    if (request_taken) begin
      translation_t mapping;
      incoming.found = model.lookup(incoming.ctx, incoming.vpn, mapping);
      incoming.translation = mapping;
      incoming.due = edge_count + random_range(delay_min, delay_max);
      incoming.held = is_held(incoming.ctx, incoming.vpn);
      walks.push_back(incoming);
      taken++;
    end

    // retire the answer just taken
    if (response_taken) begin
      for (int i = 0; i < walks.size(); i++)
        if (walks[i].tag == walk_rsp_tag && walks[i].vpn == walk_rsp_vpn && walks[i].ctx == walk_rsp_ctx) begin
          walks.delete(i);
          break;
        end
      if (walk_rsp_ctx == stray_ctx)
        strays++;
      else
        answered++;
      walk_rsp_valid = 0;
    end

    // present the next answer
    if (!walk_rsp_valid && !hold_all) begin
      int pick;
      int ready_count;
      pick = -1;
      ready_count = 0;
      foreach (walks[i])
        if (!walks[i].held && walks[i].due <= edge_count) begin
          ready_count++;
          if (pick < 0 || (!oldest_first && random_range(1, ready_count) == 1))
            pick = i;
        end
      if (pick >= 0)
        present(walks[pick]);
      else if (stray_responses)
        present_stray();
    end

    walk_req_ready = chance(request_ready_percent);
    walk_idle = walks.size() == 0;
  end

  // Large pages carry random low PPN bits and faults random fields, which the cluster must ignore.
  task automatic present(walk_t walk);
    walk_rsp_valid = 1;
    walk_rsp_tag = walk.tag;
    walk_rsp_vpn = walk.vpn;
    walk_rsp_ctx = walk.ctx;
    walk_rsp_fault = !walk.found;
    if (walk.found) begin
      walk_rsp_ppn = walk.translation.ppn | 35'(random64() & ((64'd1 << low_bits(walk.translation.size)) - 1));
      walk_rsp_size = walk.translation.size;
      walk_rsp_perm = walk.translation.perm;
    end else begin
      walk_rsp_ppn = 35'(random64());
      walk_rsp_size = 2'(random_range(0, 2));
      walk_rsp_perm = 3'(random_range(0, 7));
    end
  endtask

  task automatic present_stray();
    walk_rsp_valid = 1;
    walk_rsp_tag = 4'(random_range(0, 15));
    walk_rsp_vpn = 37'(random64());
    walk_rsp_ctx = stray_ctx;
    walk_rsp_fault = 0;
    walk_rsp_ppn = 35'(random64());
    walk_rsp_size = PAGE_4K;
    walk_rsp_perm = 3'b111;
  endtask

endmodule
