// Translation reference model
package tlb_ref_pkg;

  // field widths
  localparam int VA_BITS = 49;
  localparam int PA_BITS = 47;
  localparam int VPN_BITS = 37;
  localparam int PPN_BITS = 35;

  // page sizes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_64K = 2'd1;
  localparam logic [1:0] PAGE_2M = 2'd2;
  localparam logic [1:0] PAGE_4K_ALIAS = 2'd3;

  // access types and result status
  localparam logic [1:0] ACCESS_READ = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_ATOMIC = 2'd2;
  localparam logic [1:0] RESULT_OK = 2'd0;
  localparam logic [1:0] RESULT_READ_DENIED = 2'd1;
  localparam logic [1:0] RESULT_WRITE_DENIED = 2'd2;
  localparam logic [1:0] RESULT_ATOMIC_DENIED = 2'd3;

  // invalidation scopes
  localparam logic [1:0] INVALIDATE_ALL = 2'd0;
  localparam logic [1:0] INVALIDATE_CONTEXT = 2'd1;
  localparam logic [1:0] INVALIDATE_PAGE = 2'd2;
  localparam logic [1:0] INVALIDATE_ALL_ALIAS = 2'd3;

  typedef struct {
    logic [7:0]          ctx;
    logic [VPN_BITS-1:0] vpn;
    logic [1:0]          size;
    logic [PPN_BITS-1:0] ppn;
    logic [2:0]          perm;
    bit                  mapped;
    bit                  dead;
  } translation_t;

  // low VPN bits covered by a page size
  function automatic int low_bits(logic [1:0] size);
    case (size)
      PAGE_64K: return 4;
      PAGE_2M: return 9;
      default: return 0;
    endcase
  endfunction

  function automatic logic [VPN_BITS-1:0] page_base(logic [VPN_BITS-1:0] vpn, logic [1:0] size);
    logic [VPN_BITS-1:0] mask;
    mask = {VPN_BITS{1'b1}} << low_bits(size);
    return vpn & mask;
  endfunction

  function automatic bit [35:0] region_key(logic [7:0] ctx, logic [VPN_BITS-1:0] vpn);
    return {ctx, vpn[VPN_BITS-1:9]};
  endfunction

  // translation covers a VPN
  function automatic bit covers(translation_t t, logic [7:0] ctx, logic [VPN_BITS-1:0] vpn);
    return t.ctx == ctx && page_base(vpn, t.size) == t.vpn;
  endfunction

  // two aligned pages of one context overlap
  function automatic bit overlaps(translation_t t, logic [7:0] ctx, logic [VPN_BITS-1:0] vpn, logic [1:0] size);
    logic [1:0] larger;
    larger = t.size > size ? t.size : size;
    return t.ctx == ctx && page_base(t.vpn, larger) == page_base(vpn, larger);
  endfunction

  function automatic logic [PA_BITS-1:0] physical_address(translation_t t, logic [VA_BITS-1:0] va);
    logic [PA_BITS-1:0] offset_mask;
    offset_mask = {PA_BITS{1'b1}} >> (PA_BITS - 12 - low_bits(t.size));
    return ({t.ppn, 12'h000} & ~offset_mask) | (PA_BITS'(va) & offset_mask);
  endfunction

  function automatic logic [1:0] access_status(logic [2:0] perm, logic [1:0] access);
    case (access)
      ACCESS_READ: return perm[0] ? RESULT_OK : RESULT_READ_DENIED;
      ACCESS_WRITE: return perm[1] ? RESULT_OK : RESULT_WRITE_DENIED;
      default: return (perm[1] && perm[2]) ? RESULT_OK : RESULT_ATOMIC_DENIED;
    endcase
  endfunction

  // Page table and its history. It is a class so that the simulator calls its methods instead of copying them
  // into every caller.
  class translation_model;

    // Every translation ever mapped stays in the history. A translation that was unmapped and then covered by a
    // completed invalidation is dead: no PA may come from it afterwards.
    translation_t history[$];

    // history entries by context and 2 MiB region
    int region_members[bit [35:0]][$];

    // victims of the invalidation in progress
    int invalidation_victims[$];

    // unmap every translation of the context that overlaps the page
    function void unmap_page(logic [7:0] ctx, logic [VPN_BITS-1:0] vpn, logic [1:0] size);
      bit [35:0] key;
      key = region_key(ctx, vpn);
      if (!region_members.exists(key))
        return;
      foreach (region_members[key][i]) begin
        int id = region_members[key][i];
        if (history[id].mapped && overlaps(history[id], ctx, vpn, size))
          history[id].mapped = 0;
      end
    endfunction

    // map a page, replacing what it overlaps
    function int map_page(logic [7:0] ctx, logic [VPN_BITS-1:0] vpn, logic [1:0] size,
                          logic [PPN_BITS-1:0] ppn, logic [2:0] perm);
      translation_t t;
      unmap_page(ctx, vpn, size);
      t.ctx = ctx;
      t.vpn = page_base(vpn, size);
      t.size = size;
      t.ppn = ppn & ({PPN_BITS{1'b1}} << low_bits(size));
      t.perm = perm;
      t.mapped = 1;
      t.dead = 0;
      history.push_back(t);
      region_members[region_key(ctx, vpn)].push_back(history.size() - 1);
      return history.size() - 1;
    endfunction

    // current mapping of a VPN
    function bit lookup(logic [7:0] ctx, logic [VPN_BITS-1:0] vpn, output translation_t found);
      bit [35:0] key;
      key = region_key(ctx, vpn);
      found = '{default: '0};
      if (!region_members.exists(key))
        return 0;
      foreach (region_members[key][i]) begin
        int id = region_members[key][i];
        if (history[id].mapped && covers(history[id], ctx, vpn)) begin
          found = history[id];
          return 1;
        end
      end
      return 0;
    endfunction

    function bit is_mapped(logic [7:0] ctx, logic [VPN_BITS-1:0] vpn);
      translation_t found;
      return lookup(ctx, vpn, found);
    endfunction

    // A PA is acceptable when some translation of the VPN that is not dead gives exactly this address and status.
    function bit pa_acceptable(logic [7:0] ctx, logic [VA_BITS-1:0] va, logic [1:0] access,
                               logic [PA_BITS-1:0] pa, logic [1:0] status);
      bit [35:0] key;
      logic [VPN_BITS-1:0] vpn;
      vpn = va[VA_BITS-1:12];
      key = region_key(ctx, vpn);
      if (!region_members.exists(key))
        return 0;
      foreach (region_members[key][i]) begin
        int id = region_members[key][i];
        if (!history[id].dead && covers(history[id], ctx, vpn)
            && physical_address(history[id], va) == pa
            && access_status(history[id].perm, access) == status)
          return 1;
      end
      return 0;
    endfunction

    // acceptable results of a request, for messages
    function string describe(logic [7:0] ctx, logic [VA_BITS-1:0] va, logic [1:0] access);
      string text;
      bit [35:0] key;
      logic [VPN_BITS-1:0] vpn;
      vpn = va[VA_BITS-1:12];
      key = region_key(ctx, vpn);
      text = "";
      if (region_members.exists(key))
        foreach (region_members[key][i]) begin
          int id = region_members[key][i];
          if (covers(history[id], ctx, vpn)) begin
            text = {text, $sformatf(" [pa %h status %0d", physical_address(history[id], va),
                                    access_status(history[id].perm, access))};
            if (!history[id].mapped)
              text = {text, " unmapped"};
            if (history[id].dead)
              text = {text, " dead"};
            text = {text, "]"};
          end
        end
      return text == "" ? " none" : text;
    endfunction

    // An invalidation kills the translations that were already unmapped when it started, once it completes.
    function void invalidation_started(logic [1:0] scope, logic [7:0] ctx, logic [VPN_BITS-1:0] vpn,
                                       logic [1:0] size);
      logic [1:0] page_size;

      // An invalidation of scope 3 is one of scope 0, and size 3 is 4 KiB.
      page_size = size == PAGE_4K_ALIAS ? PAGE_4K : size;
      invalidation_victims.delete();
      foreach (history[id]) begin
        bit in_scope;
        case (scope)
          INVALIDATE_CONTEXT: in_scope = history[id].ctx == ctx;
          INVALIDATE_PAGE: in_scope = overlaps(history[id], ctx, vpn, page_size);
          default: in_scope = 1;
        endcase
        if (in_scope && !history[id].mapped && !history[id].dead)
          invalidation_victims.push_back(id);
      end
    endfunction

    function int invalidation_completed();
      foreach (invalidation_victims[i])
        history[invalidation_victims[i]].dead = 1;
      invalidation_completed = invalidation_victims.size();
      invalidation_victims.delete();
    endfunction

    // A core_clk reset drops every translation, so none that was unmapped by the end of the reset can return.
    function int reset_completed();
      reset_completed = 0;
      foreach (history[id])
        if (!history[id].mapped && !history[id].dead) begin
          history[id].dead = 1;
          reset_completed++;
        end
    endfunction

    function translation_t entry(int id);
      return history[id];
    endfunction

  endclass

  translation_model model = new();

endpackage
