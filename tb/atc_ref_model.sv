// ============================================================================
// atc_ref_model.sv : reference model of the translation cache's ports
// ============================================================================

package atc_ref_pkg;

  import atc_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    longint     cycle;
    logic [1:0] state;
    logic [3:0] epoch;
  } table_event_t;

  typedef struct {
    logic [5:0]  iface;
    logic [27:0] vpn;
    logic [7:0]  tag;
    logic        write;
    logic        trusted;
    longint      accept_cycle;
    int          serial;
    int          port;
    int          slice;
    logic [39:0] key;
    bit          measure;
    bit          routed;
    logic [3:0]  route_epoch;
  } request_t;

  typedef struct {
    logic [35:0] ppn;
    logic [1:0]  perm;
    logic        fault;
  } walk_result_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class atc_ref_model;

    // Table of the 64 interfaces
    logic [1:0]   state        [NUM_IFACES];
    logic [3:0]   epoch        [NUM_IFACES];
    logic [3:0]   prev_epoch   [NUM_IFACES];
    bit           pending      [NUM_IFACES];
    int           advances     [NUM_IFACES];
    longint       advance_cycle[NUM_IFACES];
    table_event_t history      [NUM_IFACES][$];

    // Requests and DMAs in flight by interface and epoch, counted from routing
    int           inflight     [NUM_IFACES][16];
    longint       last_completion[NUM_IFACES][16];
    longint       last_release [NUM_IFACES][16];

    // Page table
    int           generation;
    int unsigned  table_salt;
    int           fault_percent;
    int           read_only_percent;
    int           no_access_percent;

    // Error injection seen since the last core reset
    bit           double_error_seen[NUM_SLICES];

    function new(int unsigned salt);
      table_salt        = salt;
      generation        = 0;
      fault_percent     = 0;
      read_only_percent = 0;
      no_access_percent = 0;
      core_reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: table, counters and page-table generation
    // ------------------------------------------------------------------------

    function void core_reset(longint cycle);
      table_event_t entry;
      generation++;
      for (int i = 0; i < NUM_IFACES; i++) begin
        state[i]         = TDISP_UNLOCKED;
        epoch[i]         = 4'd0;
        prev_epoch[i]    = 4'd0;
        pending[i]       = 1'b0;
        advances[i]      = 0;
        advance_cycle[i] = -1;
        history[i].delete();
        entry.cycle = cycle;
        entry.state = TDISP_UNLOCKED;
        entry.epoch = 4'd0;
        history[i].push_back(entry);
        for (int e = 0; e < 16; e++) begin
          inflight[i][e]        = 0;
          last_completion[i][e] = -1;
          last_release[i][e]    = -1;
        end
      end
      for (int s = 0; s < NUM_SLICES; s++)
        double_error_seen[s] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Page table: PPN follows every advance and core reset, attributes do not
    // ------------------------------------------------------------------------

    static function logic [63:0] mix(logic [63:0] value);
      logic [63:0] x;
      x = value;
      x = x ^ (x >> 33);
      x = x * 64'hff51afd7ed558ccd;
      x = x ^ (x >> 33);
      x = x * 64'hc4ceb9fe1a85ec53;
      x = x ^ (x >> 33);
      return x;
    endfunction

    // The advance count, not the 4-bit epoch, so a line that outlives 16 advances shows
    function logic [35:0] page_ppn(logic [5:0] iface, logic [27:0] vpn, int advance_count,
                                   logic trusted);
      logic [63:0] hash;
      hash = mix({generation[11:0], iface, vpn, advance_count[11:0], trusted, 1'b1});
      hash = mix(hash ^ {32'h0, table_salt});
      if (hash[35:0] == 36'h0)
        return 36'h1;
      return hash[35:0];
    endfunction

    function int page_class(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      logic [63:0] hash;
      hash = mix({24'h5a5a5a, iface, vpn, trusted, 5'h11} ^ {32'h0, table_salt});
      return int'(hash[47:32] % 16'd100);
    endfunction

    function logic page_fault(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      return page_class(iface, vpn, trusted) < fault_percent;
    endfunction

    // Permissions are read-write, read-only or none, never write-only
    function logic [1:0] page_perm(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      int value;
      value = page_class(iface, vpn, trusted) - fault_percent;
      if (value >= 0 && value < read_only_percent)
        return 2'b01;
      if (value >= read_only_percent && value < read_only_percent + no_access_percent)
        return 2'b00;
      return 2'b11;
    endfunction

    function logic page_denied(logic [5:0] iface, logic [27:0] vpn, logic trusted, logic write);
      logic [1:0] perm;
      perm = page_perm(iface, vpn, trusted);
      return !perm[0] || (write && !perm[1]);
    endfunction

    function walk_result_t walk(logic [5:0] iface, logic [27:0] vpn, logic trusted);
      walk_result_t result;
      result.fault = page_fault(iface, vpn, trusted);
      result.perm  = page_perm(iface, vpn, trusted);
      result.ppn   = page_ppn(iface, vpn, advances[iface], trusted);
      if (result.fault) begin
        result.ppn  = 36'h0;
        result.perm = 2'b00;
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // TDISP transitions
    // ------------------------------------------------------------------------

    // Status of a transition and whether it advances the epoch
    function logic [1:0] transition_status(logic [5:0] iface, logic [1:0] target,
                                           output bit advance, output bit changes,
                                           input bit ignore_pending = 1'b0);
      logic [1:0] from;
      bit         busy;
      from    = state[iface];
      busy    = pending[iface] && !ignore_pending;
      advance = 1'b0;
      changes = 1'b0;
      case (from)
        TDISP_UNLOCKED:
          case (target)
            TDISP_UNLOCKED: return TDISP_ACCEPTED;
            TDISP_LOCKED:   begin
                              if (busy)
                                return TDISP_PENDING;
                              changes = 1'b1;
                              return TDISP_ACCEPTED;
                            end
            TDISP_RUN:      return TDISP_ILLEGAL;
            default:        begin
                              changes = 1'b1;
                              return TDISP_ACCEPTED;
                            end
          endcase
        TDISP_LOCKED:
          case (target)
            TDISP_LOCKED:   return TDISP_ACCEPTED;
            TDISP_RUN:      begin
                              changes = 1'b1;
                              return TDISP_ACCEPTED;
                            end
            default:        begin
                              changes = 1'b1;
                              advance = 1'b1;
                              return TDISP_ACCEPTED;
                            end
          endcase
        TDISP_RUN:
          case (target)
            TDISP_LOCKED:   return TDISP_ILLEGAL;
            TDISP_RUN:      return TDISP_ACCEPTED;
            default:        begin
                              changes = 1'b1;
                              advance = 1'b1;
                              return TDISP_ACCEPTED;
                            end
          endcase
        default:
          case (target)
            TDISP_UNLOCKED: begin
                              if (busy)
                                return TDISP_PENDING;
                              changes = 1'b1;
                              return TDISP_ACCEPTED;
                            end
            TDISP_ERROR:    return TDISP_ACCEPTED;
            default:        return TDISP_ILLEGAL;
          endcase
      endcase
    endfunction

    // Apply an accepted transition, in effect for a response check at this edge; an exit
    // taken while the done report waits keeps pending set until that report
    function void apply_transition(logic [5:0] iface, logic [1:0] target, longint cycle,
                                   bit ignore_pending = 1'b0);
      bit           advance;
      bit           changes;
      logic [1:0]   status;
      table_event_t entry;
      status = transition_status(iface, target, advance, changes, ignore_pending);
      if (status != TDISP_ACCEPTED)
        return;
      if (advance) begin
        prev_epoch[iface]    = epoch[iface];
        epoch[iface]         = epoch[iface] + 4'd1;
        advances[iface]++;
        pending[iface]       = 1'b1;
        advance_cycle[iface] = cycle;
        inflight[iface][epoch[iface]]        = 0;
        last_completion[iface][epoch[iface]] = -1;
        last_release[iface][epoch[iface]]    = -1;
      end
      state[iface] = target;
      if (changes) begin
        entry.cycle = cycle;
        entry.state = state[iface];
        entry.epoch = epoch[iface];
        history[iface].push_back(entry);
      end
    endfunction

    // State and epoch in effect for a response check at an edge
    function table_event_t table_at(logic [5:0] iface, longint cycle);
      for (int k = history[iface].size() - 1; k >= 0; k--)
        if (history[iface][k].cycle <= cycle)
          return history[iface][k];
      return history[iface][0];
    endfunction

    function bit changed_between(logic [5:0] iface, longint first, longint last);
      foreach (history[iface][k])
        if (k > 0 && history[iface][k].cycle >= first && history[iface][k].cycle <= last)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit is_locked(logic [1:0] value);
      return value == TDISP_LOCKED || value == TDISP_RUN;
    endfunction

    // Merge key of a miss: interface, page, epoch, trust and lock
    function logic [39:0] request_key(logic [5:0] iface, logic [27:0] vpn, logic trusted,
                                      longint cycle);
      table_event_t now;
      now = table_at(iface, cycle);
      return {iface, vpn, trusted, now.epoch, is_locked(now.state)};
    endfunction

    // ------------------------------------------------------------------------
    // In-flight counts
    // ------------------------------------------------------------------------

    // Routing in the cycle after the handshake edge reads the table as that edge left it
    function bit routes(request_t request, output logic [3:0] route_epoch);
      table_event_t at_route;
      at_route    = table_at(request.iface, request.accept_cycle);
      route_epoch = at_route.epoch;
      return !(at_route.state == TDISP_ERROR || (request.trusted && at_route.state != TDISP_RUN));
    endfunction

    function void issue(logic [5:0] iface, logic [3:0] issue_epoch);
      inflight[iface][issue_epoch]++;
    endfunction

    // A routed request that leaves as a non-translation is released at its handshake
    function void release_request(logic [5:0] iface, logic [3:0] release_epoch, longint cycle);
      inflight[iface][release_epoch]--;
      last_release[iface][release_epoch] = cycle;
    endfunction

    // Returns 0 when the completion names neither the current nor the previous epoch
    function bit complete(logic [5:0] iface, logic [3:0] done_epoch, longint cycle);
      if ((done_epoch == epoch[iface] || done_epoch == prev_epoch[iface]) && inflight[iface][done_epoch] > 0) begin
        inflight[iface][done_epoch]--;
        last_completion[iface][done_epoch] = cycle;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Later of the last completion and the last non-translation handshake of an epoch
    function longint last_leave(logic [5:0] iface, logic [3:0] old_epoch);
      if (last_release[iface][old_epoch] > last_completion[iface][old_epoch])
        return last_release[iface][old_epoch];
      return last_completion[iface][old_epoch];
    endfunction

    // ------------------------------------------------------------------------
    // Response legality
    // ------------------------------------------------------------------------

    // Whether a status may answer a request; reason says why not
    function bit response_allowed(request_t request, longint handshake, logic [5:0] status,
                                  logic [3:0] rsp_epoch, bit retry_possible,
                                  output string reason);
      table_event_t at_check;
      logic         fault;
      logic         denied;

      at_check = table_at(request.iface, handshake);
      fault    = page_fault(request.iface, request.vpn, request.trusted);
      denied   = page_denied(request.iface, request.vpn, request.trusted, request.write);
      reason   = "";

      if (!request.routed) begin
        if (status != STATUS_BLOCKED)
          reason = $sformatf("status 0x%02h for a request that routing had to answer BLOCKED", status);
        return reason == "";
      end
      if (rsp_epoch != request.route_epoch)
        reason = $sformatf("response carries epoch %0d, the request was routed with epoch %0d", rsp_epoch,
                           request.route_epoch);
      else
        case (status)
          STATUS_OK: begin
            if (at_check.state == TDISP_ERROR)
              reason = "translation for an interface in ERROR at the handshake";
            else if (rsp_epoch != at_check.epoch)
              reason = $sformatf("translation of epoch %0d while epoch %0d is current",
                                 rsp_epoch, at_check.epoch);
            else if (request.trusted && at_check.state != TDISP_RUN)
              reason = "trusted translation while the interface is not in RUN";
            else if (fault)
              reason = "translation for a page that the walker faults";
            else if (denied)
              reason = "translation for an access that the permissions refuse";
          end
          STATUS_FAULT: begin
            if (!fault)
              reason = "FAULT for a page that the walker translates";
          end
          STATUS_DENIED: begin
            if (fault)
              reason = "DENIED for a page that the walker faults";
            else if (!denied)
              reason = "DENIED for an access that the permissions allow";
          end
          STATUS_BLOCKED: begin
            if (at_check.state != TDISP_ERROR)
              reason = "BLOCKED for a routed request while the interface is not in ERROR at the handshake";
          end
          STATUS_STALE: begin
            if (request.route_epoch == at_check.epoch)
              reason = "STALE with no epoch advance since routing";
          end
          STATUS_RETRY: begin
            if (!retry_possible)
              reason = "RETRY while fewer misses were outstanding than the smallest tracker holds";
          end
          STATUS_UNCORRECTABLE: begin
            if (fault)
              reason = "UNCORRECTABLE for a page that was never installed";
            else if (!double_error_seen[request.slice])
              reason = "UNCORRECTABLE with no double-bit error injected in the slice";
          end
          default:
            reason = $sformatf("undefined status code 0x%02h", status);
        endcase
      return reason == "";
    endfunction

    // Epochs that a non-translation may carry
    function bit epoch_plausible(request_t request, longint handshake, logic [3:0] rsp_epoch);
      if (table_at(request.iface, request.accept_cycle - 1).epoch == rsp_epoch)
        return 1'b1;
      foreach (history[request.iface][k])
        if (history[request.iface][k].cycle >= request.accept_cycle - 1 &&
            history[request.iface][k].cycle <= handshake &&
            history[request.iface][k].epoch == rsp_epoch)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
