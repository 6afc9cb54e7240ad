// ============================================================================
// atc_scoreboard.sv : response, walk and invalidation checks
// ============================================================================

package atc_scoreboard_pkg;

  import atc_pkg::*;
  import atc_ref_pkg::*;

  typedef struct {
    logic [5:0]  status;
    logic [35:0] ppn;
    logic [3:0]  epoch;
    longint      accept_cycle;
    longint      handshake;
    int          port;
    int          tag;
  } result_t;

  typedef struct {
    logic [5:0]  iface;
    logic [27:0] vpn;
    logic        trusted;
    logic        write;
    longint      issue_cycle;
  } walk_t;

  // Smallest tracker that the specification accepts, and its waiter pool
  localparam int MIN_ENTRIES = 8;
  localparam int MIN_WAITERS = 2 * MIN_ENTRIES;

  class atc_scoreboard;

    atc_ref_model model;

    // Outstanding requests by port and tag
    request_t    outstanding [2][256];
    bit          is_open     [2][256];
    int          open_count;

    // Outstanding requests by slice, for the RETRY bound
    int          key_count   [NUM_SLICES][logic [39:0]];
    int          slice_count [NUM_SLICES];
    int          distinct_log[NUM_SLICES][$];
    int          count_log   [NUM_SLICES][$];
    longint      log_base;

    // Outstanding requests by page, for the walker checks
    int          page_requests[logic [35:0]];
    int          page_writes  [logic [36:0]];

    // Walks
    walk_t       walks       [128];
    bit          walk_open   [128];
    int          walks_of_page[logic [35:0]];
    int          open_walks_of_page[logic [35:0]];
    int          walk_count;
    int          fill_count;

    // Results for directed cases
    result_t     results     [int];

    // Statistics
    int          status_count[8];
    longint      accepted    [2];
    longint      accepted_since_reset;
    longint      walks_since_reset;
    int          worst_latency;
    int          measured;
    int          done_count  [NUM_IFACES];
    longint      done_cycle  [NUM_IFACES];
    int          worst_done_cycles;
    bit          done_overdue[NUM_IFACES];

    // Errors
    int          errors;
    int          error_limit;

    function new(atc_ref_model ref_model);
      model       = ref_model;
      error_limit = 40;
      errors      = 0;
      worst_latency = 0;
      measured    = 0;
      worst_done_cycles = 0;
      walk_count  = 0;
      fill_count  = 0;
      accepted[0] = 0;
      accepted[1] = 0;
      for (int i = 0; i < 8; i++)
        status_count[i] = 0;
      for (int i = 0; i < NUM_IFACES; i++) begin
        done_count[i]   = 0;
        done_cycle[i]   = -1;
        done_overdue[i] = 1'b0;
      end
      log_base = 0;
      core_reset(0);
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == error_limit + 1)
        $display("ERROR further errors are counted but not printed");
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every request, walk and count is dropped
    // ------------------------------------------------------------------------

    function void core_reset(longint cycle);
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          is_open[p][t] = 1'b0;
      open_count = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        key_count[s].delete();
        slice_count[s] = 0;
      end
      page_requests.delete();
      page_writes.delete();
      for (int w = 0; w < 128; w++)
        walk_open[w] = 1'b0;
      walks_of_page.delete();
      open_walks_of_page.delete();
      accepted_since_reset = 0;
      walks_since_reset    = 0;
    endfunction

    static function logic [35:0] page_key(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      return {1'b0, iface, vpn, trusted};
    endfunction

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------

    function void accept(int port, request_t request);
      if (is_open[port][request.tag]) begin
        fail(request.accept_cycle, $sformatf("bench reused open tag %0d on port %0d", request.tag, port));
        return;
      end
      request.port  = port;
      request.slice = int'(slice_of(request.iface, request.vpn));
      request.key   = model.request_key(request.iface, request.vpn, request.trusted,
                                        request.accept_cycle);
      request.routed = model.routes(request, request.route_epoch);
      if (request.routed)
        model.issue(request.iface, request.route_epoch);
      outstanding[port][request.tag] = request;
      is_open[port][request.tag]     = 1'b1;
      open_count++;
      key_count[request.slice][request.key]++;
      slice_count[request.slice]++;
      page_requests[page_key(request.iface, request.vpn, request.trusted)]++;
      page_writes[{page_key(request.iface, request.vpn, request.trusted), request.write}]++;
      accepted[port]++;
      accepted_since_reset++;
    endfunction

    function void close_request(request_t request);
      logic [35:0] page;
      is_open[request.port][request.tag] = 1'b0;
      open_count--;
      key_count[request.slice][request.key]--;
      if (key_count[request.slice][request.key] == 0)
        key_count[request.slice].delete(request.key);
      slice_count[request.slice]--;
      page = page_key(request.iface, request.vpn, request.trusted);
      page_requests[page]--;
      if (page_requests[page] == 0)
        page_requests.delete(page);
      page_writes[{page, request.write}]--;
      if (page_writes[{page, request.write}] == 0)
        page_writes.delete({page, request.write});
    endfunction

    // Per-cycle record of outstanding misses by slice
    function void end_cycle(longint cycle);
      for (int s = 0; s < NUM_SLICES; s++) begin
        distinct_log[s].push_back(key_count[s].num());
        count_log[s].push_back(slice_count[s]);
      end
    endfunction

    function bit retry_possible(request_t request, longint handshake);
      int slice;
      slice = request.slice;
      for (longint c = request.accept_cycle; c <= handshake; c++) begin
        longint index;
        index = c - log_base;
        if (index >= 0 && index < distinct_log[slice].size())
          if (distinct_log[slice][index] >= MIN_ENTRIES || count_log[slice][index] > MIN_WAITERS)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Response handshake
    // ------------------------------------------------------------------------

    function void respond(int port, logic [7:0] tag, logic [35:0] ppn, logic [5:0] iface,
                          logic [3:0] epoch, logic [5:0] status, longint cycle);
      request_t    request;
      result_t     result;
      string       reason;
      string       where;
      logic [35:0] expected;

      where = $sformatf("port %0d tag 0x%02h", port, tag);
      if ($isunknown({tag, ppn, iface, epoch, status})) begin
        fail(cycle, $sformatf("%s response carries unknown bits: ppn %h iface %h epoch %h status %h",
                              where, ppn, iface, epoch, status));
        return;
      end
      if (!is_open[port][tag]) begin
        fail(cycle, $sformatf("%s response with no open request of that tag on this port (status 0x%02h)",
                              where, status));
        return;
      end
      request = outstanding[port][tag];
      where   = $sformatf("%s (iface %0d vpn 0x%07h %s%s, accepted at %0d)", where, request.iface,
                          request.vpn, request.write ? "write" : "read",
                          request.trusted ? " trusted" : "", request.accept_cycle);
      close_request(request);

      if (iface != request.iface)
        fail(cycle, $sformatf("%s response carries iface %0d", where, iface));
      if (status != STATUS_OK && ppn != 36'h0)
        fail(cycle, $sformatf("%s non-translation (status 0x%02h) carries PPN 0x%09h", where, status, ppn));
      if (!model.response_allowed(request, cycle, status, epoch, retry_possible(request, cycle), reason))
        fail(cycle, $sformatf("%s status 0x%02h epoch %0d: %s", where, status, epoch, reason));
      if (status == STATUS_OK) begin
        expected = model.page_ppn(request.iface, request.vpn, model.advances[request.iface], request.trusted);
        if (ppn != expected)
          fail(cycle, $sformatf("%s translation PPN 0x%09h, page table gives 0x%09h", where, ppn, expected));
      end else if (request.routed) begin
        model.release_request(request.iface, request.route_epoch, cycle);
      end else if (!model.epoch_plausible(request, cycle, epoch)) begin
        fail(cycle, $sformatf("%s status 0x%02h carries epoch %0d, which the interface did not hold",
                              where, status, epoch));
      end

      if (status < 8)
        status_count[status]++;
      if (request.measure && status == STATUS_OK) begin
        measured++;
        if (cycle - request.accept_cycle > worst_latency)
          worst_latency = int'(cycle - request.accept_cycle);
      end
      result.status       = status;
      result.ppn          = ppn;
      result.epoch        = epoch;
      result.accept_cycle = request.accept_cycle;
      result.handshake    = cycle;
      result.port         = port;
      result.tag          = tag;
      results[request.serial] = result;
    endfunction

    // ------------------------------------------------------------------------
    // Walker port
    // ------------------------------------------------------------------------

    function void walk_request(logic [6:0] id, logic [5:0] iface, logic [27:0] vpn, logic trusted,
                               logic write, longint cycle);
      logic [35:0] page;
      string       where;
      page  = page_key(iface, vpn, trusted);
      where = $sformatf("walk id 0x%02h (iface %0d vpn 0x%07h%s)", id, iface, vpn,
                        trusted ? " trusted" : "");
      walk_count++;
      walks_since_reset++;
      if ($isunknown({id, iface, vpn, trusted, write}))
        fail(cycle, $sformatf("walk request carries unknown bits"));
      if (id[6:5] != slice_of(iface, vpn))
        fail(cycle, $sformatf("%s from slice %0d, the page belongs to slice %0d", where, id[6:5],
                              slice_of(iface, vpn)));
      if (walk_open[id])
        fail(cycle, $sformatf("%s reuses an id whose walk has not been filled", where));
      if (!page_requests.exists(page))
        fail(cycle, $sformatf("%s for a page that no open request asks for", where));
      else if (!page_writes.exists({page, write}))
        fail(cycle, $sformatf("%s write %0d, no open request of that page has it", where, write));
      if (open_walks_of_page.exists(page) && open_walks_of_page[page] > 0) begin
        longint first;
        first = -1;
        for (int w = 0; w < 128; w++)
          if (walk_open[w] && page_key(walks[w].iface, walks[w].vpn, walks[w].trusted) == page)
            if (first < 0 || walks[w].issue_cycle < first)
              first = walks[w].issue_cycle;
        if (!model.changed_between(iface, first - 16, cycle))
          fail(cycle, $sformatf("%s while a walk of the same page, issued at %0d, is open", where, first));
      end
      walks[id].iface       = iface;
      walks[id].vpn         = vpn;
      walks[id].trusted     = trusted;
      walks[id].write       = write;
      walks[id].issue_cycle = cycle;
      walk_open[id]         = 1'b1;
      walks_of_page[page]++;
      open_walks_of_page[page]++;
    endfunction

    function void walk_filled(logic [6:0] id);
      logic [35:0] page;
      fill_count++;
      if (!walk_open[id])
        return;
      page = page_key(walks[id].iface, walks[id].vpn, walks[id].trusted);
      walk_open[id] = 1'b0;
      open_walks_of_page[page]--;
    endfunction

    function int page_walks(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      logic [35:0] page;
      page = page_key(iface, vpn, trusted);
      if (!walks_of_page.exists(page))
        return 0;
      return walks_of_page[page];
    endfunction

    // ------------------------------------------------------------------------
    // Invalidation done
    // ------------------------------------------------------------------------

    function longint done_limit(logic [5:0] iface);
      longint limit;
      longint last;
      limit = model.advance_cycle[iface] + 600;
      last  = model.last_leave(iface, model.prev_epoch[iface]);
      if (last >= 0 && last + 10 > limit)
        limit = last + 10;
      return limit;
    endfunction

    function void done_report(logic [5:0] iface, longint cycle);
      int     old_count;
      longint last;
      string  where;
      where = $sformatf("done report of iface %0d", iface);
      if (!model.pending[iface]) begin
        fail(cycle, $sformatf("%s with no invalidation pending", where));
        return;
      end
      old_count = model.inflight[iface][model.prev_epoch[iface]];
      last      = model.last_leave(iface, model.prev_epoch[iface]);
      if (old_count != 0)
        fail(cycle, $sformatf("%s while %0d requests and DMAs of epoch %0d are in flight", where, old_count,
                              model.prev_epoch[iface]));
      else if (last >= cycle)
        fail(cycle, $sformatf("%s in the cycle of the old epoch's last completion or non-translation (%0d)",
                              where, last));
      if (cycle > done_limit(iface))
        fail(cycle, $sformatf("%s %0d cycles after the transition at %0d, bound %0d (last completion or non-translation %0d)",
                              where, cycle - model.advance_cycle[iface], model.advance_cycle[iface],
                              done_limit(iface), last));
      if (cycle - model.advance_cycle[iface] > worst_done_cycles && last < model.advance_cycle[iface])
        worst_done_cycles = int'(cycle - model.advance_cycle[iface]);
      model.pending[iface] = 1'b0;
      done_count[iface]++;
      done_cycle[iface] = cycle;
    endfunction

    // Overdue reports, checked every cycle
    function void check_overdue(longint cycle);
      for (int i = 0; i < NUM_IFACES; i++)
        if (model.pending[i] && !done_overdue[i] &&
            model.inflight[i][model.prev_epoch[i]] == 0 && cycle > done_limit(i[5:0])) begin
          done_overdue[i] = 1'b1;
          fail(cycle, $sformatf("no done report of iface %0d by cycle %0d (transition at %0d)", i,
                                done_limit(i[5:0]), model.advance_cycle[i]));
        end
    endfunction

    function void clear_overdue(logic [5:0] iface);
      done_overdue[iface] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void report_open(longint cycle);
      int shown;
      shown = 0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 256; t++)
          if (is_open[p][t]) begin
            if (shown < 8)
              fail(cycle, $sformatf("no response for port %0d tag 0x%02h (iface %0d vpn 0x%07h, accepted at %0d)",
                                    p, t, outstanding[p][t].iface, outstanding[p][t].vpn,
                                    outstanding[p][t].accept_cycle));
            shown++;
          end
    endfunction

  endclass

endpackage
