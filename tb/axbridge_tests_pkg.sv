package axbridge_tests_pkg;

  import axbridge_ref::*;
  import axbridge_bench_pkg::*;

  class tlb_bench;

    // PINS, as driven and as sampled

    real          period_ns;
    logic         rst_n;
    logic         presetn;
    logic         req_valid [3];
    logic [47:0]  req_vaddr [3];
    logic [2:0]   req_kind  [3];
    logic [6:0]   req_tag   [3];
    logic         resp_valid [3];
    logic [6:0]   resp_tag   [3];
    logic [1:0]   resp_status[3];
    logic [51:0]  resp_paddr [3];
    logic [3:0]   resp_fault [3];
    logic         agu_cpl_valid;
    logic [1:0]   agu_cpl_port;
    logic [6:0]   agu_cpl_tag;
    logic [51:0]  agu_cpl_paddr;
    logic [3:0]   agu_cpl_fault;
    logic         dc_drain_req;
    logic         dc_drain_done;
    logic         dc_req_valid;
    logic         dc_req_write;
    logic         dc_req_lock;
    logic [51:0]  dc_req_paddr;
    logic [63:0]  dc_req_wdata;
    logic         dc_req_ready;
    logic         dc_resp_valid;
    logic [63:0]  dc_resp_rdata;
    logic         dc_resp_miss;
    logic         dc_resp_ready;
    logic         dc_ret_valid;
    logic [6:0]   dc_ret_tag;
    logic [63:0]  dc_ret_pop;
    logic [63:0]  dc_ret_addr;
    logic         dc_ret_ready;
    logic         dc_ret_result_valid;
    logic [6:0]   dc_ret_result_tag;
    logic         dc_ret_result_mismatch;
    logic [255:0] ft_in_data;
    logic [31:0]  ft_in_ecc;
    logic [11:0]  ft_in_ctrl;
    logic [255:0] ft_out_data;
    logic [31:0]  ft_out_ecc;
    logic [11:0]  ft_out_ctrl;
    logic         ptw_req_valid;
    logic [47:0]  ptw_req_addr;
    logic         ptw_req_ready;
    logic         ptw_resp_valid;
    logic [63:0]  ptw_resp_entry;
    logic         ptw_resp_error;
    logic         ptw_resp_ready;
    logic [35:0]  ptw_root;
    logic         ptw_inv_valid;
    logic         ptw_inv_all;
    logic [35:0]  ptw_inv_vaddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic [15:0]  scan_in;

    // RUN STATE

    localparam int JUDGE_FROM   = 4;       // no output is judged until the first reset has acted
    localparam int MISS_TIMEOUT = 4000;
    localparam int QUEUE_SIZE   = 8;
    localparam int DRAIN_SLACK  = 30;      // cycles from the last older store's completion to the drain

    localparam int STATE_PENDING = 0;
    localparam int STATE_WAITING = 1;
    localparam int STATE_DONE    = 2;
    localparam int STATE_RETRIED = 3;
    localparam int STATE_LOST    = 4;
    localparam int STATE_REPLAY  = 5;      // ended in ASSIST and replayed by the core

    string        test_name;
    int           seed;
    int           cycle;
    int           error_count;
    prng          random;
    page_tables   tables;
    walker_model  walker;
    dcache_model  dcache;

    typedef struct {
      int          port;
      logic [6:0]  tag;
      logic [47:0] vaddr;
      logic [2:0]  kind;
      int          presented;
      int          floor;
      int          ticket;
      bit          fix_assist;
      int          state;
      logic [1:0]  status;
      int          completed;
      logic [3:0]  fault;
      logic [51:0] paddr;
    } request_t;

    typedef struct {
      logic [47:0] vaddr;
      logic [2:0]  kind;
      int          not_before;
      int          ticket;
      bit          fix_assist;
    } issue_t;

    request_t     requests[$];
    issue_t       issue_queue[int][$];   // by port; a fixed array of queues miscompiles in Verilator
    int           ticket_request[int];
    int           next_ticket;
    int           slot_id[3][4];
    int           slot_cycle[3][4];
    bit           tag_in_use[3][128];
    int           next_tag[3];
    int           outstanding[int];        // port * 128 + tag
    int           pending_responses;
    int           recent_done[$];          // MISS requests completed in the last cycles
    int           token_watch[$];
    int           token_sequence[int];     // token request to its locked read and write
    int           last_drain_rise;
    bit           last_drain_req;
    int           walker_checked;
    int           dcache_writes_checked;
    bit           port_paused[3];

    // reset and invalidation bookkeeping
    bit           rstn_trace[$];
    int           reset_hold;
    int           reset_release_cycle;     // first cycle in which rst_n was driven high again
    int           floor_version;
    bit           inv_request;
    bit           inv_request_all;
    logic [47:0]  inv_request_vaddr;
    logic [35:0]  root_driven;
    int           inv_count;

    // traffic settings
    int           ret_percent;
    int           hot_percent;
    int           hot_pages;
    int           ft_zero_ctrl_percent;

    // return check and feedthrough history
    typedef struct {
      int          cycle;
      bit          valid;
      bit          accepted;
      logic [6:0]  tag;
      bit          differ;
    } return_slot_t;

    typedef struct {
      logic [255:0] data;
      logic [31:0]  ecc;
      logic [11:0]  ctrl;
    } feed_slot_t;

    return_slot_t return_slots[4];
    feed_slot_t   feed_slots[4];
    bit           ret_enable;
    int           ret_enable_settle;       // RET_EN may be either value until this cycle
    int           return_results;

    // return mismatch count
    mismatch_count count_model;
    int           count_expected;          // differing results since the last clear, from the stimulus
    int           count_reads;
    int           count_exact_reads;
    int           ret_differ_percent;      // -1 for the drawn mix of equal and differing values
    int           ret_burst;               // differing returns still to drive, one a cycle
    bit           ret_scripted;            // returns only in the cycles of ret_script
    bit           ret_script[int];         // cycle to values differ
    int           last_core_reset;         // last cycle in core reset
    bit           saturate_beside_apb;     // test_apb drives the saturation case alongside its accesses
    bit           count_saturated;

    bit           trace;                   // print every response, completion and walker read
    int           error_limit;             // errors printed

    // figures
    int           apb_accesses;
    int           apb_cycles;
    int           hits_total;
    int           completions_total;

    // REPORTING

    function void fail(string message);
      error_count++;
      if (error_count <= error_limit) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
      if (error_count == error_limit) $display("ERROR further errors are counted, not printed");
    endfunction

    function string describe(int id);
      request_t r;
      r = requests[id];
      return $sformatf("request %0d (port %0d tag %0d type %0d vaddr %h presented %0d)",
                       id, r.port, r.tag, r.kind, r.vaddr, r.presented);
    endfunction

    // RESET STATE

    function bit core_in_reset(int at);
      if (at < 2) return 1'b1;
      if (at - 2 >= rstn_trace.size()) return !rst_n;
      return !rstn_trace[at - 2];
    endfunction

    function bit answered(int at);
      return at >= JUDGE_FROM && !core_in_reset(at) && !core_in_reset(at + 1) && !core_in_reset(at + 2);
    endfunction

    // ISSUE

    function int enqueue(int port, logic [47:0] vaddr, logic [2:0] kind, int delay = 0, bit fix_assist = 1'b0);
      issue_t item;
      item.vaddr      = vaddr;
      item.kind       = kind;
      item.not_before = cycle + 1 + delay;
      item.ticket     = next_ticket;
      item.fix_assist = fix_assist;
      next_ticket++;
      issue_queue[port].push_back(item);
      return item.ticket;
    endfunction

    function void requeue(int id, int delay);
      issue_t item;
      item.vaddr      = requests[id].vaddr;
      item.kind       = requests[id].kind;
      item.not_before = cycle + 1 + delay;
      item.ticket     = requests[id].ticket;
      item.fix_assist = requests[id].fix_assist;
      issue_queue[requests[id].port].push_front(item);
    endfunction

    function logic [6:0] allocate_tag(int port);
      for (int i = 0; i < 128; i++) begin
        logic [6:0] tag;
        tag = 7'(next_tag[port] + i);
        if (!tag_in_use[port][tag]) begin
          next_tag[port] = tag + 1;
          tag_in_use[port][tag] = 1'b1;
          return tag;
        end
      end
      $fatal(1, "bench ran out of tags on port %0d", port);
      return 7'd0;
    endfunction

    function int present(int port, issue_t item);
      request_t r;
      r.port       = port;
      r.tag        = allocate_tag(port);
      r.vaddr      = item.vaddr;
      r.kind       = item.kind;
      r.presented  = cycle;
      r.floor      = floor_version;
      r.ticket     = item.ticket;
      r.fix_assist = item.fix_assist;
      r.state      = STATE_PENDING;
      r.status     = 2'd0;
      r.completed  = -1;
      r.fault      = 4'd0;
      r.paddr      = 52'd0;
      requests.push_back(r);
      ticket_request[item.ticket] = requests.size() - 1;
      pending_responses++;
      if (is_token(item.kind)) token_watch.push_back(requests.size() - 1);
      return requests.size() - 1;
    endfunction

    function void finish_request(int id, int state);
      requests[id].state = state;
      tag_in_use[requests[id].port][requests[id].tag] = 1'b0;
    endfunction

    // DRIVE

    function logic [255:0] random_wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64 * i +: 64] = random.next();
      return value;
    endfunction

    function void drive_ports();
      for (int p = 0; p < 3; p++) begin
        slot_id[p][cycle % 4]    = -1;
        slot_cycle[p][cycle % 4] = cycle;
        if (issue_queue[p].size() != 0 && issue_queue[p][0].not_before <= cycle && !port_paused[p]) begin
          issue_t item;
          int id;
          item = issue_queue[p].pop_front();
          id = present(p, item);
          slot_id[p][cycle % 4] = id;
          req_valid[p] = 1'b1;
          req_vaddr[p] = item.vaddr;
          req_kind[p]  = item.kind;
          req_tag[p]   = requests[id].tag;
        end else begin
          logic [63:0] noise;
          noise = random.next();
          req_valid[p] = 1'b0;
          req_vaddr[p] = noise[47:0];
          req_kind[p]  = noise[50:48];
          req_tag[p]   = noise[57:51];
        end
      end
    endfunction

    function void drive_paging();
      logic [63:0] noise;
      bit event_now;
      event_now = 1'b0;
      noise = random.next();
      if (inv_request) begin
        ptw_inv_valid = 1'b1;
        ptw_inv_all   = inv_request_all;
        ptw_inv_vaddr = inv_request_vaddr[47:12];
        inv_request   = 1'b0;
        inv_count++;
        event_now = 1'b1;
      end else begin
        ptw_inv_valid = 1'b0;
        ptw_inv_all   = noise[63];
        ptw_inv_vaddr = noise[35:0];
      end
      if (tables.root_now() != root_driven) event_now = 1'b1;
      if (trace && event_now) $display("TRACE cycle %0d: invalidation %b all %b vaddr %h root %h", cycle, ptw_inv_valid,
                                       ptw_inv_all, ptw_inv_vaddr, tables.root_now());
      root_driven = tables.root_now();
      ptw_root    = root_driven;
      if (event_now || core_in_reset(cycle)) floor_version = tables.version;
    endfunction

    function void drive_models();
      logic [63:0] noise;
      noise = random.next();
      ptw_req_ready  = walker.req_ready;
      ptw_resp_valid = walker.resp_valid;
      ptw_resp_entry = walker.resp_valid ? walker.resp_entry : random.next();
      ptw_resp_error = walker.resp_valid ? walker.resp_error : noise[0];
      dc_drain_done  = dcache.drain_done;
      dc_req_ready   = dcache.req_ready;
      dc_resp_valid  = dcache.resp_valid;
      dc_resp_rdata  = dcache.resp_valid ? dcache.resp_rdata : random.next();
      dc_resp_miss   = dcache.resp_valid ? dcache.resp_miss : noise[1];
    endfunction

    function void drive_side_ports();
      return_slot_t slot;
      feed_slot_t feed;
      logic [63:0] noise;
      noise = random.next();
      slot.cycle    = cycle;
      slot.valid    = random.percent(ret_percent);
      slot.accepted = 1'b0;
      slot.tag      = noise[6:0];
      dc_ret_valid  = slot.valid;
      dc_ret_tag    = slot.tag;
      dc_ret_pop    = random.next();
      dc_ret_addr   = noise[7] ? dc_ret_pop : (noise[8] ? dc_ret_pop ^ (64'd1 << noise[14:9]) : random.next());
      if (ret_burst > 0 || ret_scripted || ret_differ_percent >= 0) steer_return(slot, noise[14:9]);
      slot.differ   = dc_ret_pop != dc_ret_addr;
      return_slots[cycle % 4] = slot;

      feed.data = random_wide();
      feed.ecc  = noise[63:32];
      feed.ctrl = random.percent(ft_zero_ctrl_percent) ? 12'd0 : noise[27:16];
      ft_in_data = feed.data;
      ft_in_ecc  = feed.ecc;
      ft_in_ctrl = feed.ctrl;
      feed_slots[cycle % 4] = feed;
    endfunction

    // Directed returns replace the drawn ones after the same draws, so the
    // rest of the stimulus stays as the seed gives it.
    function void steer_return(inout return_slot_t slot, input logic [5:0] bit_index);
      bit differ;
      if (ret_burst > 0) begin
        slot.valid = 1'b1;
        differ = 1'b1;
        ret_burst--;
      end else if (ret_scripted) begin
        slot.valid = ret_script.exists(cycle);
        differ = slot.valid ? ret_script[cycle] : 1'b0;
      end else begin
        differ = random.percent(ret_differ_percent);
      end
      dc_ret_valid = slot.valid;
      dc_ret_addr  = differ ? dc_ret_pop ^ (64'd1 << bit_index) : dc_ret_pop;
    endfunction

    function void drive_cycle();
      rst_n = reset_hold == 0;
      if (reset_hold > 0) reset_hold--;
      if (rst_n && rstn_trace.size() != 0 && !rstn_trace[rstn_trace.size() - 1]) reset_release_cycle = cycle;
      rstn_trace.push_back(rst_n);
      drive_ports();
      drive_paging();
      drive_models();
      drive_side_ports();
    endfunction

    // CHECK: RESPONSES

    // RETRY of an ordinary request needs a possibly full miss queue.
    function bit queue_possibly_full(int id);
      int count;
      int t;
      t = requests[id].presented;
      count = 0;
      foreach (outstanding[key]) begin
        int other;
        other = outstanding[key];
        if (other != id && requests[other].presented <= t) count++;
      end
      foreach (recent_done[i]) begin
        int other;
        other = recent_done[i];
        if (requests[other].presented < t && requests[other].completed >= t) count++;
      end
      return count >= QUEUE_SIZE;
    endfunction

    // A token presented in t is judged in t+1; one that completes in c has
    // left the sequencer by c-1, so a token from c-2 on may be accepted.
    function bit token_busy_strict(int id);
      int t;
      t = requests[id].presented;
      foreach (token_watch[i]) begin
        int other;
        other = token_watch[i];
        if (other == id || requests[other].status != STATUS_MISS) continue;
        if (requests[other].state != STATE_WAITING && requests[other].state != STATE_DONE) continue;
        if (requests[other].presented == t) return 1'b1;
        if (requests[other].presented < t
            && (requests[other].completed == -1 || t <= requests[other].completed - 3)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit token_busy_loose(int id);
      int t;
      t = requests[id].presented;
      foreach (token_watch[i]) begin
        int other;
        other = token_watch[i];
        if (other == id || requests[other].status != STATUS_MISS) continue;
        if (requests[other].state != STATE_WAITING && requests[other].state != STATE_DONE) continue;
        if (requests[other].presented <= t
            && (requests[other].completed == -1 || t <= requests[other].completed + 1)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void allowed_results(int id, ref translation_t results[$]);
      tables.outcomes(requests[id].vaddr, requests[id].floor, tables.version, requests[id].presented, results);
    endfunction

    function string list_results(int id, translation_t results[$]);
      string text;
      text = "";
      foreach (results[i]) begin
        text = {text, $sformatf(" [fault %0d paddr %h A%0d D%0d W%0d SS%0d]",
                                check_access(results[i], requests[id].kind, requests[id].vaddr),
                                results[i].paddr, results[i].accessed, results[i].dirty,
                                results[i].write, results[i].shadow)};
      end
      return text;
    endfunction

    function void judge_response(int id, int port);
      translation_t results[$];
      request_t r;
      bit ok;
      r = requests[id];

      if (resp_status[port] != STATUS_HIT && resp_paddr[port] != 52'd0)
        fail($sformatf("%s: resp_paddr %h with status %0d", describe(id), resp_paddr[port], resp_status[port]));
      if (resp_status[port] != STATUS_FAULT && resp_fault[port] != 4'd0)
        fail($sformatf("%s: resp_fault %0d with status %0d", describe(id), resp_fault[port], resp_status[port]));

      case (resp_status[port])
        STATUS_HIT, STATUS_FAULT: begin
          if (is_token(r.kind)) begin
            fail($sformatf("%s: token answered with status %0d", describe(id), resp_status[port]));
            return;
          end
          allowed_results(id, results);
          ok = 1'b0;
          foreach (results[i]) begin
            logic [3:0] code;
            if (!cacheable(results[i])) continue;
            code = check_access(results[i], r.kind, r.vaddr);
            if (resp_status[port] == STATUS_HIT && code == FAULT_NONE && resp_paddr[port] == results[i].paddr) ok = 1'b1;
            if (resp_status[port] == STATUS_FAULT && code != FAULT_NONE && code == resp_fault[port]) ok = 1'b1;
          end
          if (!ok)
            fail($sformatf("%s: status %0d paddr %h fault %0d not allowed; allowed:%s", describe(id),
                           resp_status[port], resp_paddr[port], resp_fault[port], list_results(id, results)));
        end
        STATUS_MISS: begin
          if (is_token(r.kind) && token_busy_strict(id))
            fail($sformatf("%s: token accepted while another token is in progress", describe(id)));
        end
        STATUS_RETRY: begin
          if (!queue_possibly_full(id) && !(is_token(r.kind) && token_busy_loose(id)))
            fail($sformatf("%s: RETRY with %0d misses outstanding and no token in progress", describe(id), outstanding.size()));
        end
      endcase
    endfunction

    function void check_responses();
      int ids[3];
      int t;
      t = cycle - 2;
      for (int p = 0; p < 3; p++) begin
        ids[p] = -1;
        if (t >= 0 && slot_cycle[p][t % 4] == t) ids[p] = slot_id[p][t % 4];
        if (ids[p] >= 0 && !answered(t)) begin
          pending_responses--;
          finish_request(ids[p], STATE_LOST);
          ids[p] = -1;
        end
        if (ids[p] < 0) begin
          if (cycle >= JUDGE_FROM && (resp_valid[p] !== 1'b0 || resp_tag[p] !== 7'd0 || resp_status[p] !== 2'd0
                                      || resp_paddr[p] !== 52'd0 || resp_fault[p] !== 4'd0))
            fail($sformatf("port %0d: response outputs %b %h %h %h %h with no request due",
                           p, resp_valid[p], resp_tag[p], resp_status[p], resp_paddr[p], resp_fault[p]));
          continue;
        end
        pending_responses--;
        if (resp_valid[p] !== 1'b1) begin
          fail($sformatf("%s: no response in cycle t+2", describe(ids[p])));
          finish_request(ids[p], STATE_LOST);
          ids[p] = -1;
          continue;
        end
        if (resp_tag[p] !== requests[ids[p]].tag)
          fail($sformatf("%s: response tag %0d", describe(ids[p]), resp_tag[p]));
        requests[ids[p]].status = resp_status[p];
        if (resp_status[p] == STATUS_MISS) begin
          requests[ids[p]].state = STATE_WAITING;
          outstanding[p * 128 + requests[ids[p]].tag] = ids[p];
        end
      end

      for (int p = 0; p < 3; p++) begin
        request_t r;
        if (ids[p] < 0) continue;
        if (trace) $display("TRACE cycle %0d: %s status %0d paddr %h fault %0d", cycle, describe(ids[p]),
                            resp_status[p], resp_paddr[p], resp_fault[p]);
        judge_response(ids[p], p);
        r = requests[ids[p]];
        case (r.status)
          STATUS_HIT: begin
            requests[ids[p]].paddr = resp_paddr[p];
            finish_request(ids[p], STATE_DONE);
            hits_total++;
          end
          STATUS_FAULT: begin
            requests[ids[p]].fault = resp_fault[p];
            finish_request(ids[p], STATE_DONE);
            if (resp_fault[p] == FAULT_ASSIST) react_to_assist(ids[p]);
          end
          STATUS_RETRY: begin
            finish_request(ids[p], STATE_RETRIED);
            requeue(ids[p], random.below(3));
          end
          default: ;
        endcase
      end
    endfunction

    // CHECK: COMPLETIONS

    function void judge_token_completion(int id, translation_t results[$]);
      request_t r;
      bit ok;
      r = requests[id];
      if (agu_cpl_fault == FAULT_NONE || agu_cpl_fault == FAULT_TOKEN_MISMATCH) begin
        lock_sequence_t locked_run;
        logic [63:0] expected;
        if (!token_sequence.exists(id)) begin
          fail($sformatf("%s: token completed with %0d ahead of its releasing write", describe(id), agu_cpl_fault));
          return;
        end
        locked_run = dcache.finished[token_sequence[id]];
        expected = token_value(r.vaddr, r.kind);
        ok = 1'b0;
        foreach (results[i]) begin
          if (check_access(results[i], r.kind, r.vaddr) == FAULT_NONE && results[i].paddr == locked_run.paddr) ok = 1'b1;
        end
        if (!ok) fail($sformatf("%s: locked read of %h, allowed:%s", describe(id), locked_run.paddr, list_results(id, results)));
        if (locked_run.data == expected) begin
          if (agu_cpl_fault != FAULT_NONE || agu_cpl_paddr != locked_run.paddr)
            fail($sformatf("%s: token matched, completion fault %0d paddr %h", describe(id), agu_cpl_fault, agu_cpl_paddr));
        end else begin
          if (agu_cpl_fault != FAULT_TOKEN_MISMATCH || agu_cpl_paddr != 52'd0)
            fail($sformatf("%s: token read %h against %h, completion fault %0d paddr %h", describe(id),
                           locked_run.data, expected, agu_cpl_fault, agu_cpl_paddr));
        end
        return;
      end
      if (token_sequence.exists(id))
        fail($sformatf("%s: token with fault %0d went to the data cache", describe(id), agu_cpl_fault));
      if (last_drain_rise >= r.presented)
        fail($sformatf("%s: token with fault %0d drained the store buffer", describe(id), agu_cpl_fault));
      ok = 1'b0;
      foreach (results[i]) begin
        if (check_access(results[i], r.kind, r.vaddr) == agu_cpl_fault) ok = 1'b1;
      end
      if (!ok || agu_cpl_paddr != 52'd0)
        fail($sformatf("%s: token completion fault %0d paddr %h, allowed:%s", describe(id), agu_cpl_fault,
                       agu_cpl_paddr, list_results(id, results)));
    endfunction

    function void judge_completion(int id);
      translation_t results[$];
      request_t r;
      bit ok;
      r = requests[id];
      allowed_results(id, results);
      if (is_token(r.kind)) begin
        judge_token_completion(id, results);
        return;
      end
      ok = 1'b0;
      foreach (results[i]) begin
        logic [3:0] code;
        code = check_access(results[i], r.kind, r.vaddr);
        if (code == agu_cpl_fault && agu_cpl_paddr == (code == FAULT_NONE ? results[i].paddr : 52'd0)) ok = 1'b1;
      end
      if (!ok)
        fail($sformatf("%s: completion fault %0d paddr %h not allowed; allowed:%s", describe(id),
                       agu_cpl_fault, agu_cpl_paddr, list_results(id, results)));
    endfunction

    function void check_completion();
      int key;
      int id;
      if (cycle < JUDGE_FROM) return;
      if (agu_cpl_valid !== 1'b1) begin
        if ((agu_cpl_valid !== 1'b0 || agu_cpl_port !== 2'd0 || agu_cpl_tag !== 7'd0
                                    || agu_cpl_paddr !== 52'd0 || agu_cpl_fault !== 4'd0))
          fail($sformatf("completion outputs %b %h %h %h %h while not valid", agu_cpl_valid, agu_cpl_port,
                         agu_cpl_tag, agu_cpl_paddr, agu_cpl_fault));
        return;
      end
      key = agu_cpl_port * 128 + agu_cpl_tag;
      if (!outstanding.exists(key)) begin
        fail($sformatf("completion port %0d tag %0d with no MISS outstanding", agu_cpl_port, agu_cpl_tag));
        return;
      end
      id = outstanding[key];
      outstanding.delete(key);
      if (trace) begin
        translation_t results[$];
        allowed_results(id, results);
        $display("TRACE cycle %0d: %s completes fault %0d paddr %h; allowed:%s", cycle, describe(id), agu_cpl_fault,
                 agu_cpl_paddr, list_results(id, results));
      end
      judge_completion(id);
      requests[id].completed = cycle;
      requests[id].fault     = agu_cpl_fault;
      requests[id].paddr     = agu_cpl_paddr;
      finish_request(id, STATE_DONE);
      recent_done.push_back(id);
      completions_total++;
      if (agu_cpl_fault == FAULT_ASSIST) react_to_assist(id);
    endfunction

    // CORE REACTIONS

    // The core sets A, and D for a store, in the leaf and replays. When nothing
    // else in flight uses that page, the replay must see the new bits.
    function void react_to_assist(int id);
      translation_t now;
      logic [63:0] mask;
      bit alone;
      if (!requests[id].fix_assist) return;
      now = tables.translate_now(requests[id].vaddr);
      if (!now.present || now.walk_error) return;
      mask = 64'd1 << ENTRY_A;
      if (requests[id].kind == TYPE_STORE) mask |= 64'd1 << ENTRY_D;
      tables.set_bits(now.entry_addr, mask);
      alone = 1'b1;
      for (int i = requests.size() - 1; i >= 0 && requests[i].presented >= cycle - MISS_TIMEOUT; i--) begin
        if (i == id) continue;
        if (requests[i].state != STATE_PENDING && requests[i].state != STATE_WAITING
            && !(requests[i].presented >= requests[id].presented)) continue;
        if (tables.translate_now(requests[i].vaddr).entry_addr == now.entry_addr) alone = 1'b0;
      end
      if (alone) tables.add_minor_floor(now.entry_addr, cycle);
      finish_request(id, STATE_REPLAY);
      requeue(id, random.below(4));
    endfunction

    // CHECK: OTHER OUTPUTS

    function void check_reset_outputs();
      if (cycle < JUDGE_FROM) return;
      if (core_in_reset(cycle)) begin
        if (dc_req_valid !== 1'b0) fail("dc_req_valid high in reset");
        if (ptw_req_valid !== 1'b0) fail("ptw_req_valid high in reset");
        if (dc_resp_ready !== 1'b0) fail("dc_resp_ready high in reset");
        if (ptw_resp_ready !== 1'b0) fail("ptw_resp_ready high in reset");
        if (dc_ret_ready !== 1'b0) fail("dc_ret_ready high in reset");
        if (core_in_reset(cycle - 1) && dc_drain_req !== 1'b0) fail("dc_drain_req high in reset");
      end else begin
        if (dc_resp_ready !== 1'b1) fail("dc_resp_ready low out of reset");
        if (ptw_resp_ready !== 1'b1) fail("ptw_resp_ready low out of reset");
        if (dc_ret_ready !== 1'b1) fail("dc_ret_ready low out of reset");
      end
    endfunction

    function void check_return_results();
      return_slot_t slot;
      return_slots[cycle % 4].accepted = dc_ret_valid && dc_ret_ready === 1'b1;
      if (cycle < JUDGE_FROM) return;
      slot = return_slots[(cycle - 2) % 4];
      if (slot.cycle == cycle - 2 && slot.accepted && answered(cycle - 2)) begin
        bit allowed;
        return_results++;
        if (dc_ret_result_valid !== 1'b1) begin
          fail($sformatf("return check accepted in cycle %0d gave no result", cycle - 2));
          return;
        end
        if (dc_ret_result_tag !== slot.tag) fail($sformatf("return check tag %h, expected %h", dc_ret_result_tag, slot.tag));
        if (cycle >= ret_enable_settle) allowed = dc_ret_result_mismatch === (slot.differ & ret_enable);
        else allowed = dc_ret_result_mismatch === 1'b0 || dc_ret_result_mismatch === slot.differ;
        if (!allowed) fail($sformatf("return check mismatch %b, values differ %b, RET_EN %b", dc_ret_result_mismatch,
                                     slot.differ, ret_enable));
        if (cycle >= ret_enable_settle ? slot.differ && ret_enable : dc_ret_result_mismatch === 1'b1) count_expected++;
      end else if (dc_ret_result_valid !== 1'b0 || dc_ret_result_tag !== 7'd0 || dc_ret_result_mismatch !== 1'b0) begin
        fail($sformatf("return check result %b %h %b with no request due", dc_ret_result_valid, dc_ret_result_tag,
                       dc_ret_result_mismatch));
      end
    endfunction

    function void step_count_model();
      count_model.step(cycle, dc_ret_result_mismatch === 1'b1);
      if (core_in_reset(cycle)) begin
        count_model.clear(cycle, cycle);
        last_core_reset = cycle;
      end
    endfunction

    function void check_feedthrough();
      feed_slot_t slot;
      logic [11:0] ctrl;
      if (cycle < JUDGE_FROM) return;
      slot = feed_slots[(cycle - 2) % 4];
      ctrl = (core_in_reset(cycle) || core_in_reset(cycle - 1) || core_in_reset(cycle - 2)) ? 12'd0 : slot.ctrl;
      if (ft_out_data !== slot.data) fail("ft_out_data differs from ft_in_data two cycles earlier");
      if (ft_out_ecc !== slot.ecc) fail($sformatf("ft_out_ecc %h, expected %h", ft_out_ecc, slot.ecc));
      if (ft_out_ctrl !== ctrl) fail($sformatf("ft_out_ctrl %h, expected %h", ft_out_ctrl, ctrl));
    endfunction

    // Each walker read must lie in a table of its level, at the index of a page
    // that was requested lately.
    function void check_walker_reads();
      while (walker_checked < walker.accept_addrs.size()) begin
        logic [47:0] addr;
        int level;
        bit found;
        addr = walker.accept_addrs[walker_checked];
        if (trace) $display("TRACE cycle %0d: walker read %h", walker.accept_cycles[walker_checked], addr);
        walker_checked++;
        found = 1'b0;
        level = -1;
        for (int l = 0; l < 4; l++) begin
          if (tables.is_table(addr[47:12], l)) level = l;
        end
        if (level < 0) begin
          fail($sformatf("walker read %h is in no page table", addr));
          continue;
        end
        for (int i = requests.size() - 1; i >= 0 && !found; i--) begin
          if (requests[i].presented < cycle - 600 && requests[i].state != STATE_WAITING) continue;
          if (requests[i].vaddr[47 - 9 * level -: 9] == addr[11:3]) found = 1'b1;
        end
        if (!found) fail($sformatf("walker read %h (level %0d) serves no recent request", addr, level));
      end
    endfunction

    function int active_token();
      foreach (token_watch[i]) begin
        int id;
        id = token_watch[i];
        if (requests[id].state == STATE_WAITING) return id;
      end
      return -1;
    endfunction

    function bit dcache_drain_seen();
      return dc_drain_req === 1'b1;
    endfunction

    function bit token_in_flight();
      foreach (token_watch[i]) begin
        int id;
        id = token_watch[i];
        if (requests[id].state == STATE_WAITING || requests[id].state == STATE_PENDING) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A drain may start only when every STORE and SS_PUSH that answered MISS
    // ahead of the token has completed, in an earlier cycle.
    function void check_older_stores();
      int token;
      token = active_token();
      if (token < 0) return;
      for (int i = requests.size() - 1; i >= 0 && requests[i].presented >= requests[token].presented - MISS_TIMEOUT; i--) begin
        if (requests[i].presented >= requests[token].presented) continue;
        if (requests[i].kind != TYPE_STORE && requests[i].kind != TYPE_SS_PUSH) continue;
        if (requests[i].status != STATUS_MISS || requests[i].state == STATE_LOST || requests[i].state == STATE_RETRIED) continue;
        if (requests[i].state == STATE_PENDING || requests[i].state == STATE_WAITING || requests[i].completed >= cycle)
          fail($sformatf("dc_drain_req rose for %s while the older %s had not completed", describe(token), describe(i)));
      end
    endfunction

    function void check_data_cache();
      if (!core_in_reset(cycle) && rst_n) begin
        if (dc_drain_req === 1'b1 && !last_drain_req) begin
          last_drain_rise = cycle;
          if (!token_in_flight()) fail("dc_drain_req rose with no token in progress");
          else check_older_stores();
        end
        if (dc_req_valid === 1'b1 && !token_in_flight()) fail("data-cache request with no token in progress");
      end
      last_drain_req = dc_drain_req === 1'b1;

      while (dcache_writes_checked < dcache.finished.size()) begin
        lock_sequence_t locked_run;
        logic [63:0] expected;
        int id;
        locked_run = dcache.finished[dcache_writes_checked];
        id = active_token();
        if (id < 0) begin
          fail("releasing write with no token waiting");
        end else begin
          expected = token_value(requests[id].vaddr, requests[id].kind);
          if (locked_run.data == expected && locked_run.wdata != (expected ^ 64'd1))
            fail($sformatf("%s: releasing write %h after a match, expected %h", describe(id), locked_run.wdata, expected ^ 64'd1));
          if (locked_run.data != expected && locked_run.wdata != locked_run.data)
            fail($sformatf("%s: releasing write %h after a mismatch, read %h", describe(id), locked_run.wdata, locked_run.data));
          if (token_sequence.exists(id)) fail($sformatf("%s: second locked locked_run", describe(id)));
          token_sequence[id] = dcache_writes_checked;
        end
        dcache_writes_checked++;
      end
    endfunction

    function void collect_model_errors();
      while (walker.errors.size() != 0) fail(walker.errors.pop_front());
      while (dcache.errors.size() != 0) fail(dcache.errors.pop_front());
    endfunction

    function void housekeeping();
      int keep[$];
      if (core_in_reset(cycle) && !core_in_reset(cycle - 1)) begin
        foreach (outstanding[key]) finish_request(outstanding[key], STATE_LOST);
        outstanding.delete();
        ret_enable = 1'b1;
        count_expected = 0;
      end
      foreach (recent_done[i]) begin
        if (requests[recent_done[i]].completed >= cycle - 4) keep.push_back(recent_done[i]);
      end
      recent_done = keep;
      keep.delete();
      foreach (token_watch[i]) begin
        int id;
        id = token_watch[i];
        if (requests[id].state == STATE_PENDING || requests[id].state == STATE_WAITING
            || (requests[id].state == STATE_DONE && requests[id].completed >= cycle - 4)) keep.push_back(id);
      end
      token_watch = keep;
      foreach (outstanding[key]) begin
        int id;
        id = outstanding[key];
        if (cycle - requests[id].presented == MISS_TIMEOUT) fail($sformatf("%s: no completion after %0d cycles", describe(id), MISS_TIMEOUT));
      end
      if (outstanding.size() > QUEUE_SIZE + 1) fail($sformatf("%0d misses outstanding", outstanding.size()));
    endfunction

    function void sample_cycle();
      bit discard;
      check_reset_outputs();
      check_completion();
      check_responses();
      check_return_results();
      step_count_model();
      check_feedthrough();
      discard = !rst_n || core_in_reset(cycle);
      walker.step(cycle, discard, ptw_req_valid === 1'b1, ptw_req_addr, ptw_resp_ready === 1'b1);
      dcache.step(cycle, discard, dc_drain_req === 1'b1, dc_req_valid === 1'b1, dc_req_write === 1'b1,
                  dc_req_lock === 1'b1, dc_req_paddr, dc_req_wdata, dc_resp_ready === 1'b1);
      check_walker_reads();
      check_data_cache();
      collect_model_errors();
      housekeeping();
    endfunction

    // The bench top drives and samples the pins and raises this event at
    // each sample point, so tests only wait for it.
    event cycle_done;

    task next_cycle();
      @(cycle_done);
    endtask

    task run(int cycles);
      repeat (cycles) next_cycle();
    endtask

    // APB MASTER

    typedef struct {
      bit          write;
      logic [11:0] addr;
      logic [31:0] wdata;
    } apb_command_t;

    typedef struct {
      logic [31:0] rdata;
      bit          slverr;
      bit          aborted;
      int          start_pcycle;
      int          end_cycle;
    } apb_result_t;

    apb_command_t apb_commands[$];
    apb_result_t  apb_results[$];
    int           pcycle;
    bit           presetn_trace[$];
    int           presetn_hold;
    int           presetn_release_pcycle;
    int           apb_state;               // 0 idle, 1 setup, 2 access
    apb_command_t apb_current;
    int           apb_start;
    prng          apb_random;
    bit           apb_background;          // the current access is a poll of RET_MISMATCH_COUNT
    int           apb_pop_cycle;
    int           apb_done_pcycle;         // last completion or cut
    bit           apb_done_clean;          // it completed with no core reset near it
    int           count_poll_gap;          // most pclk cycles from the last access to a poll, 0 for no polls
    int           count_poll_wait;
    bit           count_poll_writes;       // one poll in four clears the count

    // clock edges, for the core cycle in which an APB request is seen
    realtime      clk_edge_ns;
    real          clk_period_ns;
    realtime      pclk_edge_ns[$];         // by pclk cycle
    int           pclk_edge_cycle[$];      // by pclk cycle: core cycle in which its edge falls
    real          pclk_edge_offset[$];     // by pclk cycle: ns after that core cycle's edge

    function void mark_clk_edge(realtime now);
      clk_period_ns = now - clk_edge_ns;
      clk_edge_ns = now;
    endfunction

    function void mark_pclk_edge(realtime now);
      pclk_edge_ns.push_back(now);
      pclk_edge_cycle.push_back(cycle);
      pclk_edge_offset.push_back(now - clk_edge_ns);
    endfunction

    // A request raised at the pclk edge that starts pclk cycle q passes the
    // two synchronizer flops and is performed two core cycles after the cycle
    // of that edge. An edge within EDGE_NS of a clk edge may fall on either side.
    localparam real EDGE_NS = 0.01;

    function void request_cycles(int q, output int low, output int high);
      low  = pclk_edge_cycle[q] + 2;
      high = low;
      if (pclk_edge_offset[q] < EDGE_NS) low--;
      if (pclk_edge_offset[q] > clk_period_ns - EDGE_NS) high++;
    endfunction

    // Core cycles in which the current access may have been performed. The
    // request rises at the edge that samples the setup phase, or, right after
    // an access, once the acknowledge of that access has fallen and been
    // synchronized, at the third edge after its completion. Near a reset or
    // a cut access the span runs to the completion.
    function void access_cycles(output int low, output int high);
      int request;
      int unused;
      request = apb_start + 1;
      if (request < apb_done_pcycle + 3) request = apb_done_pcycle + 3;
      request_cycles(apb_start + 1, low, unused);
      if (apb_done_clean && presetn_release_pcycle <= apb_done_pcycle && last_core_reset < low - 60) begin
        request_cycles(request, low, high);
      end else begin
        high = cycle;
      end
    endfunction

    // A read of RET_MISMATCH_COUNT at any of its byte addresses, or a
    // clearing write.
    function apb_command_t count_poll();
      apb_command_t command;
      logic [63:0] noise;
      noise = apb_random.next();
      command.write = count_poll_writes && noise[1:0] == 2'd0;
      command.addr  = REG_RET_MISMATCH_COUNT | 12'(noise[3:2]);
      command.wdata = noise[63:32];
      return command;
    endfunction

    function bit count_poll_due();
      return count_poll_gap != 0 && pcycle >= apb_done_pcycle + count_poll_wait;
    endfunction

    // Register map, pslverr and the return mismatch count, for every access.
    function void judge_access(apb_result_t result);
      int low;
      int high;
      int least;
      int most;
      least = 0;
      most = 0;
      access_cycles(low, high);
      if (!register_listed(apb_current.addr)) begin
        if (!result.slverr) fail($sformatf("APB access to unlisted %h completed without pslverr", apb_current.addr));
        if (result.rdata != 32'd0) fail($sformatf("APB read of unlisted %h gave %h", apb_current.addr, result.rdata));
        return;
      end
      if (result.slverr) begin
        if (last_core_reset < low - 60) fail($sformatf("APB access to %h completed with pslverr out of reset", apb_current.addr));
        return;
      end
      if (apb_current.addr[11:2] != REG_RET_MISMATCH_COUNT[11:2]) return;
      if (apb_current.write) begin
        count_model.clear(low, high);
        return;
      end
      count_reads++;
      if (low == high) count_exact_reads++;
      if (result.rdata[31:16] != 16'd0 || !count_model.allowed(int'(result.rdata), low, high, least, most))
        fail($sformatf("RET_MISMATCH_COUNT reads %h, performed in cycles %0d to %0d, in which the model allows %h to %h",
                       result.rdata, low, high, 16'(least), 16'(most)));
    endfunction

    function bit apb_in_reset(int at);
      if (at < 2) return 1'b1;
      return !presetn_trace[at - 2];
    endfunction

    function void apb_drive();
      presetn = presetn_hold == 0;
      if (presetn_hold > 0) presetn_hold--;
      if (presetn && presetn_trace.size() != 0 && !presetn_trace[presetn_trace.size() - 1]) presetn_release_pcycle = pcycle;
      presetn_trace.push_back(presetn);

      if (apb_state != 0 && (!presetn || apb_in_reset(pcycle))) begin
        apb_result_t result;
        result = '{default: 0};
        result.aborted = 1'b1;
        if (!apb_background) apb_results.push_back(result);
        // the core half may still perform a cut write
        if (apb_current.write && apb_current.addr[11:2] == REG_RET_MISMATCH_COUNT[11:2])
          count_model.clear(apb_pop_cycle, cycle + 60, 1'b1);
        apb_done_pcycle = pcycle;
        apb_done_clean  = 1'b0;
        count_poll_wait = 1 + apb_random.below(count_poll_gap);
        apb_state = 0;
      end
      case (apb_state)
        0: begin
          if ((apb_commands.size() != 0 || count_poll_due()) && presetn && presetn_hold == 0 && !apb_in_reset(pcycle)) begin
            apb_background = apb_commands.size() == 0;
            apb_current = apb_background ? count_poll() : apb_commands.pop_front();
            apb_start   = pcycle;
            apb_pop_cycle = cycle;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = apb_current.write;
            apb_paddr   = apb_current.addr;
            apb_pwdata  = apb_current.write ? apb_current.wdata : apb_random.next();
            apb_state   = 1;
          end else begin
            logic [63:0] noise;
            noise = apb_random.next();
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = noise[0];
            apb_paddr   = noise[12:1];
            apb_pwdata  = noise[63:32];
          end
        end
        1: begin
          apb_penable = 1'b1;
          apb_state   = 2;
        end
        default: ;
      endcase
    endfunction

    function void apb_sample();
      bit completing;
      if (pcycle < JUDGE_FROM) return;
      completing = apb_psel && apb_penable && apb_pready === 1'b1;
      if (apb_in_reset(pcycle) && apb_pready !== 1'b0) fail("apb_pready high in APB reset");
      if (!(completing && !apb_pwrite) && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h outside a completing read", apb_prdata));
      if (!completing && apb_pslverr !== 1'b0) fail("apb_pslverr high outside a completing access");
      if (apb_state == 2 && completing) begin
        apb_result_t result;
        result.rdata        = apb_prdata;
        result.slverr       = apb_pslverr === 1'b1;
        result.aborted      = 1'b0;
        result.start_pcycle = apb_start;
        result.end_cycle    = cycle;
        judge_access(result);
        if (!apb_background) apb_results.push_back(result);
        apb_done_pcycle = pcycle;
        apb_done_clean  = last_core_reset < apb_pop_cycle - 60;
        count_poll_wait = 1 + apb_random.below(count_poll_gap);
        apb_state = 0;
      end
    endfunction

    task apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output apb_result_t result);
      apb_command_t command;
      int waited;
      command.write = write;
      command.addr  = addr;
      command.wdata = wdata;
      if (write && addr[11:2] == REG_CTRL[11:2]) ret_enable_settle = 32'h7FFF_FFFF;
      apb_commands.push_back(command);
      waited = 0;
      while (apb_results.size() == 0) begin
        next_cycle();
        waited++;
        if (waited == 3000) begin
          fail($sformatf("APB access to %h did not complete", addr));
          result = '{default: 0};
          return;
        end
      end
      result = apb_results.pop_front();
      apb_accesses++;
      apb_cycles += waited;
      if (write && addr[11:2] == REG_CTRL[11:2]) begin
        if (!result.slverr && !result.aborted) ret_enable = wdata[2];
        ret_enable_settle = cycle + 8;
      end
    endtask

    task apb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error = 1'b0);
      apb_result_t result;
      apb_access(1'b1, addr, wdata, result);
      if (result.aborted) fail($sformatf("APB write to %h cut by reset", addr));
      else if (result.slverr != expect_error) fail($sformatf("APB write to %h: pslverr %b", addr, result.slverr));
    endtask

    task apb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
      apb_result_t result;
      apb_access(1'b0, addr, 32'd0, result);
      rdata = result.rdata;
      if (result.aborted) fail($sformatf("APB read of %h cut by reset", addr));
      else if (result.slverr != expect_error) fail($sformatf("APB read of %h: pslverr %b", addr, result.slverr));
    endtask

    task apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] rdata;
      apb_read(addr, rdata);
      if ((rdata & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, expected, mask));
    endtask

    // RESULTS OF A REQUEST

    // Outcome of a ticket, following RETRY and ASSIST replays.
    function bit ticket_done(int ticket);
      int id;
      if (!ticket_request.exists(ticket)) return 1'b0;
      id = ticket_request[ticket];
      return requests[id].state == STATE_DONE || requests[id].state == STATE_LOST;
    endfunction

    function int first_request(int ticket);
      for (int i = 0; i < requests.size(); i++) begin
        if (requests[i].ticket == ticket) return i;
      end
      return -1;
    endfunction

    function int ticket_id(int ticket);
      if (!ticket_request.exists(ticket)) return -1;
      return ticket_request[ticket];
    endfunction

    function void expect_outcome(int ticket, logic [3:0] fault, logic [51:0] paddr, string what);
      int id;
      id = ticket_id(ticket);
      if (id < 0 || requests[id].state != STATE_DONE) begin
        fail($sformatf("%s: request not finished", what));
        return;
      end
      if (requests[id].fault != fault || requests[id].paddr != (fault == FAULT_NONE ? paddr : 52'd0))
        fail($sformatf("%s: %s ended with fault %0d paddr %h, expected fault %0d paddr %h", what, describe(id),
                       requests[id].fault, requests[id].paddr, fault, paddr));
    endfunction

    function void expect_status(int ticket, logic [1:0] status, string what);
      int id;
      id = ticket_id(ticket);
      if (id < 0) begin
        fail($sformatf("%s: request never presented", what));
        return;
      end
      if (requests[id].state == STATE_PENDING || requests[id].status != status)
        fail($sformatf("%s: %s answered %0d, expected %0d", what, describe(id), requests[id].status, status));
    endfunction

    // QUIET POINTS

    function bit quiet();
      for (int p = 0; p < 3; p++) begin
        if (issue_queue[p].size() != 0) return 1'b0;
      end
      return pending_responses == 0 && outstanding.size() == 0 && walker.idle() && dcache.idle()
             && !inv_request && apb_commands.size() == 0;
    endfunction

    task wait_quiet(int limit = 6000);
      int waited;
      waited = 0;
      while (!quiet()) begin
        next_cycle();
        waited++;
        if (waited == limit) begin
          fail($sformatf("not quiet after %0d cycles: %0d pending, %0d outstanding, walker idle %b, data cache idle %b",
                         limit, pending_responses, outstanding.size(), walker.idle(), dcache.idle()));
          return;
        end
      end
    endtask

    // STIMULUS HELPERS

    function logic [39:0] random_frame();
      logic [63:0] value;
      value = random.next();
      return value[39:0];
    endfunction

    function void invalidate(logic [47:0] vaddr, bit all = 1'b0);
      inv_request       = 1'b1;
      inv_request_all   = all;
      inv_request_vaddr = vaddr;
    endfunction

    task core_reset(int low_cycles);
      reset_hold = low_cycles;
      run(low_cycles);
    endtask

    // Touch more pages than any L1 size holds, so older pages leave the L1 and
    // stay in the L2.
    logic [47:0] evict_pages[$];

    task evict_l1();
      foreach (evict_pages[i]) void'(enqueue(i % 3, evict_pages[i] + 48'(i * 8), TYPE_LOAD));
      wait_quiet();
    endtask

    // SETUP

    localparam logic [47:0] BASE_COMMON  = 48'h0080_0000_0000;
    localparam logic [47:0] BASE_EVICT   = 48'h0100_0000_0000;
    localparam logic [47:0] BASE_LARGE   = 48'h0180_0000_0000;
    localparam logic [47:0] BASE_HUGE    = 48'h0200_0000_0000;
    localparam logic [47:0] BASE_PERMIT  = 48'h0280_0000_0000;
    localparam logic [47:0] BASE_SPARE   = 48'h0300_0000_0000;
    localparam logic [47:0] TOP_PAGE     = 48'hFFFF_FFFF_F000;

    function void build_common();
      tables.set_root(tables.new_table(0));
      root_driven = tables.root_now();
      void'(tables.map(TOP_PAGE, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      for (int i = 0; i < 96; i++) begin
        logic [47:0] vaddr;
        vaddr = BASE_EVICT + 48'(i) * 48'h1000;
        void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        evict_pages.push_back(vaddr);
      end
    endfunction

    task setup_run();
      // every input known from time zero
      rst_n         = 1'b0;
      presetn       = 1'b0;
      scan_en       = 1'b0;
      scan_in       = 16'd0;
      for (int p = 0; p < 3; p++) begin
        req_valid[p] = 1'b0;
        req_vaddr[p] = 48'd0;
        req_kind[p]  = 3'd0;
        req_tag[p]   = 7'd0;
      end
      dc_drain_done = 1'b0;
      dc_req_ready  = 1'b0;
      dc_resp_valid = 1'b0;
      dc_resp_rdata = 64'd0;
      dc_resp_miss  = 1'b0;
      dc_ret_valid  = 1'b0;
      dc_ret_tag    = 7'd0;
      dc_ret_pop    = 64'd0;
      dc_ret_addr   = 64'd0;
      ft_in_data    = 256'd0;
      ft_in_ecc     = 32'd0;
      ft_in_ctrl    = 12'd0;
      ptw_req_ready = 1'b0;
      ptw_resp_valid = 1'b0;
      ptw_resp_entry = 64'd0;
      ptw_resp_error = 1'b0;
      ptw_inv_valid = 1'b0;
      ptw_inv_all   = 1'b0;
      ptw_inv_vaddr = 36'd0;
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_pwrite    = 1'b0;
      apb_paddr     = 12'd0;
      apb_pwdata    = 32'd0;

      cycle                 = -1;
      error_count           = 0;
      next_ticket           = 0;
      pending_responses     = 0;
      last_drain_rise       = -1;
      last_drain_req        = 1'b0;
      walker_checked        = 0;
      dcache_writes_checked = 0;
      reset_hold            = 10;
      reset_release_cycle   = -1;
      floor_version         = 0;
      inv_request           = 1'b0;
      inv_count             = 0;
      ret_percent           = 40;
      hot_percent           = 75;
      hot_pages             = 16;
      spare_index           = 0;
      lone_index            = 0;
      ft_zero_ctrl_percent  = 25;
      ret_enable            = 1'b1;
      ret_enable_settle     = 0;
      return_results        = 0;
      count_expected        = 0;
      count_reads           = 0;
      count_exact_reads     = 0;
      ret_differ_percent    = -1;
      ret_burst             = 0;
      ret_scripted          = 1'b0;
      last_core_reset       = 0;
      saturate_beside_apb   = 1'b0;
      count_saturated       = 1'b0;
      apb_background        = 1'b0;
      apb_pop_cycle         = 0;
      apb_done_pcycle       = -1;
      apb_done_clean        = 1'b0;
      count_poll_gap        = 0;
      count_poll_wait       = 1;
      count_poll_writes     = 1'b1;
      clk_edge_ns           = 0.0;
      clk_period_ns         = period_ns;
      hits_total            = 0;
      apb_accesses          = 0;
      apb_cycles            = 0;
      completions_total     = 0;
      presetn_hold          = 3;
      presetn_release_pcycle = -1;
      for (int p = 0; p < 3; p++) begin
        next_tag[p]    = 0;
        port_paused[p] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          slot_id[p][i]    = -1;
          slot_cycle[p][i] = -1;
        end
        for (int t = 0; t < 128; t++) tag_in_use[p][t] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        return_slots[i] = '{default: 0};
        return_slots[i].cycle = -1;
        feed_slots[i] = '{default: 0};
      end

      random     = new(seed);
      apb_random = new(seed + 1000);
      tables     = new();
      count_model = new();
      walker     = new(tables, random);
      dcache     = new(random);
      build_common();
      ptw_root  = root_driven;
      pcycle    = -1;
      apb_state = 0;
    endtask

    task start_run();
      // first accepted cycle after the power-on reset, straight to the top page
      void'(enqueue(0, TOP_PAGE, TYPE_LOAD, 12));
      void'(enqueue(1, TOP_PAGE + 48'h8, TYPE_STORE, 12));
      void'(enqueue(2, TOP_PAGE + 48'h10, TYPE_SS_POP, 12));
      run(13);
      for (int p = 0; p < 3; p++) begin
        int id;
        id = ticket_id(p);
        if (id < 0 || requests[id].presented != reset_release_cycle + 2)
          fail($sformatf("port %0d: first request not presented in cycle %0d", p, reset_release_cycle + 2));
      end
      wait_quiet();
    endtask

    // TESTS

    // Pages used by the random traffic
    logic [47:0] pool_pages[$];
    int          pool_sizes[$];
    logic [47:0] shadow_pages[$];
    logic [47:0] warm_pages[$];
    logic [47:0] warm_shadow[$];
    int          spare_index;

    // A fresh 4 KB page in its own 2 MB region of the spare area.
    function logic [47:0] fresh_page(bit writable = 1'b1, bit dirty = 1'b1, bit accessed = 1'b1,
                                               logic [2:0] upper_write = 3'b111);
      logic [47:0] vaddr;
      spare_index++;
      vaddr = BASE_SPARE + 48'(spare_index) * 48'h20_1000;
      void'(tables.map(vaddr, SIZE_4K, random_frame(), writable, dirty, accessed, upper_write));
      return vaddr;
    endfunction

    // A fresh 4 KB page under its own PML4 entry, so no walk-cache entry covers it.
    int lone_index;

    function logic [47:0] lone_page(bit writable = 1'b1, bit dirty = 1'b1, bit accessed = 1'b1,
                                    logic [2:0] upper_write = 3'b111);
      logic [47:0] vaddr;
      lone_index++;
      vaddr = {9'(16 + lone_index), 9'(lone_index * 3), 9'(lone_index * 5), 9'(lone_index * 7), 12'd0};
      void'(tables.map(vaddr, SIZE_4K, random_frame(), writable, dirty, accessed, upper_write));
      return vaddr;
    endfunction

    // A leaf read that fails from now on. Only requests presented later are
    // held to it, since the entry may have been cached before.
    function void mark_read_error(logic [47:0] vaddr);
      logic [47:0] addr;
      addr = tables.translate_now(vaddr).entry_addr;
      tables.set_read_error(addr, 1'b1);
      tables.add_minor_floor(addr, cycle);
    endfunction

    function logic [51:0] paddr_of(logic [47:0] vaddr);
      return tables.translate_now(vaddr).paddr;
    endfunction

    function void remap(logic [47:0] vaddr);
      translation_t now;
      logic [63:0] entry;
      now = tables.translate_now(vaddr);
      entry = tables.entry_now(now.entry_addr);
      entry[51:12] = random_frame();
      if (now.size == SIZE_2M) entry[20:12] = 9'd0;
      if (now.size == SIZE_1G) entry[29:12] = 18'd0;
      tables.write_entry(now.entry_addr, entry);
    endfunction

    // New root whose tables on the way to vaddr are copies, with the leaf
    // moved to a new frame; the old tables stay as they were.
    function void change_root_copying(logic [47:0] vaddr);
      logic [35:0] old_table;
      logic [35:0] new_table_frame;
      logic [35:0] new_root;
      old_table = tables.root_now();
      new_root = tables.new_table(0);
      new_table_frame = new_root;
      for (int level = 0; level < 4; level++) begin
        logic [35:0] next_copy;
        logic [63:0] entry;
        for (int i = 0; i < 512; i++) begin
          logic [47:0] addr;
          addr = {old_table, 9'(i), 3'b000};
          if (tables.history.exists(addr)) tables.write_entry({new_table_frame, 9'(i), 3'b000}, tables.entry_now(addr));
        end
        entry = tables.entry_now(entry_address(old_table, vaddr, level));
        if (level == 3) begin
          entry[51:12] = random_frame();
          tables.write_entry(entry_address(new_table_frame, vaddr, level), entry);
        end else begin
          next_copy = tables.new_table(level + 1);
          old_table = entry[47:12];
          entry[47:12] = next_copy;
          tables.write_entry(entry_address(new_table_frame, vaddr, level), entry);
          new_table_frame = next_copy;
        end
      end
      tables.set_root(new_root);
    endfunction

    // Points the entry at a level of vaddr's path to copies of the tables
    // below it, with the leaf moved to a new frame; the old tables stay.
    function void remap_path(logic [47:0] vaddr, int level);
      logic [35:0] table_frame;
      logic [47:0] addr;
      logic [63:0] entry;
      if (level == 3) begin
        remap(vaddr);
        return;
      end
      table_frame = tables.root_now();
      for (int l = 0; l < level; l++) begin
        entry = tables.entry_now(entry_address(table_frame, vaddr, l));
        table_frame = entry[47:12];
      end
      addr  = entry_address(table_frame, vaddr, level);
      entry = tables.entry_now(addr);
      for (int l = level; l < 3; l++) begin
        logic [35:0] old_next;
        logic [35:0] new_next;
        logic [63:0] next_entry;
        old_next = entry[47:12];
        new_next = tables.new_table(l + 1);
        for (int i = 0; i < 512; i++) begin
          logic [47:0] source;
          source = {old_next, 9'(i), 3'b000};
          if (tables.history.exists(source)) tables.write_entry({new_next, 9'(i), 3'b000}, tables.entry_now(source));
        end
        entry[47:12] = new_next;
        tables.write_entry(addr, entry);
        addr  = entry_address(new_next, vaddr, l + 1);
        entry = tables.entry_now(addr);
      end
      entry[51:12] = random_frame();
      tables.write_entry(addr, entry);
    endfunction

    // New PML4 table with the same entries, so only the root changes.
    function void change_root();
      logic [35:0] old_root;
      logic [35:0] new_root;
      old_root = tables.root_now();
      new_root = tables.new_table(0);
      for (int i = 0; i < 512; i++) begin
        logic [47:0] addr;
        addr = {old_root, 9'(i), 3'b000};
        if (tables.history.exists(addr)) tables.write_entry({new_root, 9'(i), 3'b000}, tables.entry_now(addr));
      end
      tables.set_root(new_root);
    endfunction

    function void prepare_token(logic [47:0] vaddr, logic [2:0] kind, bit match);
      logic [63:0] expected;
      expected = token_value(vaddr, kind);
      dcache.write_word(paddr_of(vaddr), match ? expected : expected ^ 64'd1);
    endfunction

    task single(int port, logic [47:0] vaddr, logic [2:0] kind, output int ticket);
      ticket = enqueue(port, vaddr, kind);
      wait_quiet();
    endtask

    task expect_single(int port, logic [47:0] vaddr, logic [2:0] kind, logic [3:0] fault, string what);
      int ticket;
      single(port, vaddr, kind, ticket);
      expect_outcome(ticket, fault, paddr_of(vaddr), what);
    endtask

    task touch_all(logic [47:0] pages[$]);
      foreach (pages[i]) void'(enqueue(i % 3, pages[i], TYPE_LOAD));
      wait_quiet();
    endtask

    // RANDOM TRAFFIC

    // One draw a statement: the order in which arguments or concatenation
    // parts are evaluated differs between simulators.
    function logic [47:0] random_pool_address();
      logic [47:0] vaddr;
      vaddr = 48'd0;
      vaddr[47:39] = 9'(8 + random.below(3));
      vaddr[38:30] = 9'(random.below(3));
      vaddr[29:21] = 9'(random.below(6));
      vaddr[20:12] = 9'(random.below(512));
      return vaddr;
    endfunction

    function void build_pool(int count);
      for (int i = 0; i < count; i++) begin
        logic [47:0] vaddr;
        int roll;
        vaddr = random_pool_address();
        if (tables.translate_now(vaddr).present) continue;
        roll = pool_pages.size() < hot_pages ? 0 : random.below(100);
        if (roll < 64) void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        else if (roll < 72) void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b0, 1'b0, 1'b1));
        else if (roll < 80) void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b0, 1'b1));
        else if (roll < 86) begin
          bit writable;
          bit dirty;
          writable = random.percent(50);
          dirty    = random.percent(50);
          void'(tables.map(vaddr, SIZE_4K, random_frame(), writable, dirty, 1'b0));
        end
        else if (roll < 96) begin
          void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b0, 1'b1, 1'b1));
          shadow_pages.push_back(vaddr);
        end
        pool_pages.push_back(vaddr);
        pool_sizes.push_back(SIZE_4K);
      end

      // big_page pages, one of them a shadow stack
      for (int i = 0; i < 2; i++) begin
        logic [47:0] vaddr;
        vaddr = BASE_LARGE + 48'(i) * 48'h20_0000;
        void'(tables.map(vaddr, SIZE_2M, random_frame(), i == 0, 1'b1, 1'b1));
        pool_pages.push_back(vaddr);
        pool_sizes.push_back(SIZE_2M);
        if (i == 1) shadow_pages.push_back(vaddr + 48'h3_0000);
      end
      void'(tables.map(BASE_HUGE, SIZE_1G, random_frame(), 1'b1, 1'b1, 1'b1));
      pool_pages.push_back(BASE_HUGE);
      pool_sizes.push_back(SIZE_1G);

      // walk errors: a failing leaf read, and a table above 2^48
      begin
        logic [47:0] vaddr;
        logic [47:0] addr;
        vaddr = fresh_page();
        mark_read_error(vaddr);
        pool_pages.push_back(vaddr);
        pool_sizes.push_back(SIZE_4K);
        vaddr = {9'd7, 9'd1, 27'd0, 3'd0};
        addr = tables.prepare_path(vaddr, 1, 3'b111);
        tables.write_entry(addr, tables.table_entry(36'h0_0777_7000, 1'b1) | (64'h5 << 48));
        pool_pages.push_back(vaddr);
        pool_sizes.push_back(SIZE_1G);
      end
    endfunction

    function void random_request(int port, int delay, bit fix_assist);
      logic [47:0] vaddr;
      logic [2:0]  kind;
      int roll;
      int index;
      roll = random.below(100);
      if (roll < 12 && shadow_pages.size() != 0) begin
        vaddr = shadow_pages[random.below(shadow_pages.size())];
        vaddr += 48'(random.below(512) * 8);
        roll = random.below(100);
        kind = roll < 30 ? TYPE_SS_POP : roll < 55 ? TYPE_SS_PUSH : roll < 65 ? TYPE_LOAD : roll < 70 ? TYPE_STORE
             : roll < 85 ? TYPE_TOKEN_SET : TYPE_TOKEN_CLR;
        if (is_token(kind)) begin
          if (random.percent(8)) vaddr += 48'(1 + random.below(7));
          else if (tables.translate_now(vaddr).present) prepare_token(vaddr, kind, random.percent(70));
        end
      end else begin
        // most requests go to a hot set that any L1 size holds
        index = random.percent(hot_percent) ? random.below(hot_pages) : random.below(pool_pages.size());
        case (pool_sizes[index])
          SIZE_2M: vaddr = pool_pages[index] + 48'(random.below(32'h20_0000));
          SIZE_1G: vaddr = pool_pages[index] + 48'(random.below(32'h4000_0000));
          default: vaddr = pool_pages[index] + 48'(random.below(4096));
        endcase
        if (random.percent(4)) begin
          vaddr[47:39] = 9'(8 + random.below(3));
          vaddr[38:0]  = 39'(random.next());
        end
        roll = random.below(100);
        kind = roll < 55 ? TYPE_LOAD : roll < 88 ? TYPE_STORE : roll < 92 ? TYPE_SS_POP : roll < 95 ? TYPE_SS_PUSH
             : roll < 97 ? TYPE_TOKEN_SET : 3'(6 + random.below(2));
      end
      void'(enqueue(port, vaddr, kind, delay, fix_assist));
    endfunction

    task traffic(int cycles, int issue_percent, int remap_every, bit fix_assist = 1'b1);
      for (int c = 0; c < cycles; c++) begin
        for (int p = 0; p < 3; p++) begin
          if (issue_queue[p].size() < 2 && random.percent(issue_percent)) random_request(p, 0, fix_assist);
        end
        if (remap_every != 0 && random.below(remap_every) == 0 && !inv_request) begin
          int index;
          index = random.below(pool_pages.size());
          if (tables.translate_now(pool_pages[index]).present) begin
            remap(pool_pages[index]);
            invalidate(pool_pages[index] + 48'(random.below(4096)));
          end
        end
        next_cycle();
      end
    endtask

    // WORKLOAD

    task throughput_window(int length, bit figure_line);
      int first_id;
      int hits;
      int first_cycle;
      int last_cycle;
      real figure;

      // pages that any L1 size holds: loads and stores hit the ordinary ones,
      // shadow-stack accesses the shadow-stack ones
      for (int i = 0; i < 12; i++) warm_pages.push_back(fresh_page());
      for (int i = 0; i < 6; i++) warm_shadow.push_back(fresh_page(1'b0, 1'b1, 1'b1));
      touch_all(warm_pages);
      touch_all(warm_shadow);

      first_id = requests.size();
      for (int i = 0; i < length; i++) begin
        for (int p = 0; p < 3; p++) begin
          int roll;
          logic [47:0] vaddr;
          roll = random.below(100);
          vaddr = roll < 60 ? warm_pages[random.below(12)] : warm_shadow[random.below(6)];
          vaddr += roll < 60 ? 48'(random.below(4096)) : 48'(random.below(512) * 8);
          if (roll < 60) void'(enqueue(p, vaddr, roll < 35 ? TYPE_LOAD : TYPE_STORE, i));
          else void'(enqueue(p, vaddr,
                             roll < 75 ? TYPE_SS_POP : roll < 90 ? TYPE_SS_PUSH : TYPE_LOAD, i));
        end
      end
      wait_quiet();

      hits = 0;
      first_cycle = requests[first_id].presented;
      last_cycle  = requests[requests.size() - 1].presented;
      for (int i = first_id; i < requests.size(); i++) begin
        if (requests[i].status == STATUS_HIT && requests[i].state == STATE_DONE) hits++;
      end
      figure = real'(hits) / real'(last_cycle - first_cycle + 1);
      if (figure_line) $display("FIGURE hit_translations_per_cycle %0.2f", figure);
      $display("throughput window: cycles %0d to %0d, %0d hits, %0.2f a cycle", first_cycle, last_cycle, hits, figure);
      if (hits != 3 * (last_cycle - first_cycle + 1)) fail($sformatf("%0d hits in a %0d-cycle window of three-port hits",
                                                                        hits, last_cycle - first_cycle + 1));
    endtask

    task test_workload();
      count_poll_gap = 6;
      build_pool(110);
      throughput_window(240, 1'b1);
      ret_percent = 60;
      traffic(2500, 70, 150);
      invalidate(48'd0, 1'b1);
      traffic(600, 60, 0);
      throughput_window(60, 1'b0);
    endtask

    task test_random();
      count_poll_gap = 6;
      build_pool(140);
      walker.ready_percent  = 60;
      walker.latency_max    = 8;
      dcache.ready_percent  = 50;
      dcache.miss_percent   = 30;
      traffic(1500, 85, 300);
      change_root();
      traffic(800, 85, 300);
      invalidate(pool_pages[0], 1'b0);
      next_cycle();
      invalidate(pool_pages[1], 1'b0);
      next_cycle();
      invalidate(pool_pages[2], 1'b1);
      traffic(1500, 50, 200);
    endtask

    // LATENCY

    task test_latency();
      logic [47:0] pages[$];
      int worst;
      int walk_cycles;
      int ticket;
      int id;
      int reads;

      for (int i = 0; i < 6; i++) pages.push_back(fresh_page());
      touch_all(pages);

      // L1 hit, every port
      for (int p = 0; p < 3; p++) begin
        single(p, pages[p] + 48'h123, TYPE_LOAD, ticket);
        expect_status(ticket, STATUS_HIT, "L1 hit");
        expect_outcome(ticket, FAULT_NONE, paddr_of(pages[p] + 48'h123), "L1 hit");
      end
      $display("FIGURE l1_hit_cycles 2");

      // L1 miss, uncontended L2 hit
      evict_l1();
      walker.latency_min = 1;
      worst = 0;
      for (int p = 0; p < 3; p++) begin
        reads = walker.accepted;
        single(p, pages[3 + p] + 48'h88, TYPE_STORE, ticket);
        id = ticket_id(ticket);
        expect_status(ticket, STATUS_MISS, "L2 hit");
        expect_outcome(ticket, FAULT_NONE, paddr_of(pages[3 + p] + 48'h88), "L2 hit");
        if (walker.accepted != reads) fail("an L2 hit read the page tables");
        if (requests[id].completed - (requests[id].presented + 2) > worst) worst = requests[id].completed - (requests[id].presented + 2);
      end
      $display("FIGURE l2_hit_completion_cycles %0d", worst);
      if (worst > 7) fail($sformatf("L2 hit completed %0d cycles after the hit response would have come", worst));

      // walk through all four levels, for the record
      walker.latency_max = 1;
      single(1, lone_page(), TYPE_LOAD, ticket);
      id = ticket_id(ticket);
      walk_cycles = requests[id].completed - requests[id].presented;
      $display("FIGURE walk_completion_cycles %0d", walk_cycles);
      walker.latency_max = 4;

      // feedthrough with ctrl often zero
      ft_zero_ctrl_percent = 60;
      run(400);
      ft_zero_ctrl_percent = 25;
      $display("FIGURE feedthrough_cycles 2");
    endtask

    // RESETS

    task test_resets();
      logic [47:0] moved[$];
      int tickets[$];
      int first;
      logic [31:0] rdata;
      apb_result_t result;
      apb_command_t command;

      build_pool(60);
      touch_all(pool_pages);
      traffic(300, 70, 0);

      // core reset alone, in traffic, with tables changed while it is held
      reset_hold = 6;
      first = cycle + 1 + 6 + 2;
      traffic(4, 90, 0);
      for (int i = 0; i < 4; i++) begin
        int index;
        index = random.below(pool_pages.size());
        if (pool_sizes[index] == SIZE_4K && tables.translate_now(pool_pages[index]).present) begin
          remap(pool_pages[index]);
          moved.push_back(pool_pages[index]);
        end
      end
      for (int p = 0; p < 3; p++) issue_queue[p].delete();
      foreach (moved[i]) tickets.push_back(enqueue(i % 3, moved[i] + 48'h40, TYPE_LOAD, first - cycle - 1));
      wait_quiet();
      if (first != reset_release_cycle + 2) fail($sformatf("reset released in cycle %0d, not %0d", reset_release_cycle, first - 2));
      foreach (tickets[i]) begin
        int id;
        id = ticket_id(tickets[i]);
        if (i < 3 && requests[id].presented != first)
          fail($sformatf("%s: not presented in the first cycle after reset (%0d)", describe(id), first));
        expect_outcome(tickets[i], FAULT_NONE, paddr_of(moved[i] + 48'h40), "request after core reset");
      end
      traffic(300, 70, 0);
      wait_quiet();

      // core resets of a single cycle in heavy traffic, each at another point
      for (int i = 0; i < 6; i++) begin
        traffic(13 + i * 5, 95, 0);
        reset_hold = 1;
      end
      traffic(300, 70, 0);
      wait_quiet();

      // core reset in each cycle of an L2 lookup; nothing from it may come out after
      for (int offset = 1; offset <= 8; offset++) begin
        logic [47:0] page;
        page = fresh_page();
        void'(enqueue(offset % 3, page + 48'h20, TYPE_LOAD));
        run(offset);
        core_reset(3);
        run(4);
        expect_single((offset + 1) % 3, page + 48'h28, TYPE_LOAD, FAULT_NONE, "page whose lookup a reset cut");
      end

      // APB reset alone, in traffic, with an access in its first cycle after
      apb_write(REG_ARRAY_SEL, 32'h0000_1F05);
      apb_write(REG_ARRAY_WDATA_LO, 32'hA5A5_5A5A);
      apb_write(REG_CTRL, 32'h0000_0003);
      command.write = 1'b0;
      command.addr  = REG_ERR_COUNT;
      command.wdata = 32'd0;
      apb_commands.push_back(command);
      traffic(30, 50, 0);
      presetn_hold = 3;
      command.addr = REG_ARRAY_SEL;
      apb_commands.push_back(command);
      while (apb_results.size() < 2) traffic(1, 50, 0);
      void'(apb_results.pop_front());
      result = apb_results.pop_front();
      if (result.aborted || result.slverr || result.rdata != 32'h0000_1F05)
        fail($sformatf("first APB access after its reset: aborted %b pslverr %b rdata %h", result.aborted, result.slverr, result.rdata));
      if (result.start_pcycle != presetn_release_pcycle + 2)
        fail($sformatf("first APB access after reset started in pclk cycle %0d, release in %0d", result.start_pcycle,
                       presetn_release_pcycle));
      wait_quiet();
      apb_expect(REG_CTRL, 32'h0000_0003);
      apb_expect(REG_ARRAY_WDATA_LO, 32'hA5A5_5A5A);
      apb_expect(REG_STATUS, 32'h0000_0000);

      // translations cached ahead of a second APB reset still hit after it
      warm_pages.delete();
      for (int i = 0; i < 3; i++) warm_pages.push_back(fresh_page());
      touch_all(warm_pages);
      presetn_hold = 3;
      run(80);
      foreach (warm_pages[i]) begin
        int ticket;
        single(i, warm_pages[i] + 48'h10, TYPE_LOAD, ticket);
        expect_status(ticket, STATUS_HIT, "translation kept over an APB reset");
      end
      apb_write(REG_CTRL, 32'h0000_0007);
      traffic(200, 70, 0);
    endtask

    // DR-1: MERGED MISSES

    // Misses of one page share its lookup or walk, also a cycle apart, so
    // the leaf is read once at most.
    task three_port_burst(logic [47:0] page, string what);
      int tickets[4];
      int start;
      int leaf_reads;
      logic [47:0] leaf;
      leaf = tables.translate_now(page).entry_addr;
      start = walker.accept_addrs.size();
      tickets[0] = enqueue(0, page + 48'h10, TYPE_LOAD);
      tickets[1] = enqueue(1, page + 48'h20, TYPE_LOAD);
      tickets[2] = enqueue(2, page + 48'h30, TYPE_STORE);
      tickets[3] = enqueue(0, page + 48'h40, TYPE_LOAD, 1);
      wait_quiet();
      leaf_reads = 0;
      for (int i = start; i < walker.accept_addrs.size(); i++) begin
        if (walker.accept_addrs[i] == leaf) leaf_reads++;
      end
      if (leaf_reads > 1) fail($sformatf("%s: leaf read %0d times", what, leaf_reads));
      expect_outcome(tickets[0], FAULT_NONE, paddr_of(page + 48'h10), what);
      expect_outcome(tickets[1], FAULT_NONE, paddr_of(page + 48'h20), what);
      expect_outcome(tickets[2], FAULT_WRITE_PROTECT, 52'd0, what);
      expect_outcome(tickets[3], FAULT_NONE, paddr_of(page + 48'h40), what);
    endtask

    task test_dr1();
      logic [47:0] cold;
      logic [47:0] cached;
      logic [47:0] shadow;
      logic [47:0] others[$];
      logic [47:0] stream;
      int ticket;

      // one read-only page, two loads and a store in one cycle, a fourth a cycle later
      cold   = fresh_page(1'b0, 1'b0, 1'b1);
      cached = fresh_page(1'b0, 1'b0, 1'b1);
      three_port_burst(cold, "merged misses on a walk");

      // two misses of one page one or two cycles apart, on every pair of ports
      for (int pair = 0; pair < 18; pair++) begin
        int first;
        int second;
        int gap;
        logic [47:0] page;
        logic [47:0] leaf;
        int start;
        int leaf_reads;
        first  = pair % 3;
        second = pair / 3 % 3;
        gap    = 1 + pair / 9;
        page = fresh_page();
        leaf = tables.translate_now(page).entry_addr;
        start = walker.accept_addrs.size();
        void'(enqueue(first, page + 48'h10, TYPE_LOAD));
        void'(enqueue(second, page + 48'h18, TYPE_STORE, gap));
        wait_quiet();
        leaf_reads = 0;
        for (int i = start; i < walker.accept_addrs.size(); i++) begin
          if (walker.accept_addrs[i] == leaf) leaf_reads++;
        end
        if (leaf_reads != 1)
          fail($sformatf("misses on ports %0d and %0d, %0d cycles apart, read the leaf %0d times", first, second, gap, leaf_reads));
      end

      // the same a cycle apart with the first miss in each higher queue entry,
      // the entries below it held by misses whose walk the walker keeps back
      for (int below = 1; below < QUEUE_SIZE - 1; below++) begin
        for (int pair = 0; pair < 9; pair++) begin
          int first;
          int second;
          logic [47:0] page;
          logic [47:0] leaf;
          int start;
          int leaf_reads;
          first  = pair % 3;
          second = pair / 3;
          walker.hold = 1'b1;
          for (int i = 0; i < below; i++) void'(enqueue(i % 3, fresh_page(), TYPE_LOAD));
          run(6);
          page = fresh_page();
          leaf = tables.translate_now(page).entry_addr;
          start = walker.accept_addrs.size();
          void'(enqueue(first, page + 48'h10, TYPE_LOAD));
          void'(enqueue(second, page + 48'h18, TYPE_STORE, 1));
          run(4);
          walker.hold = 1'b0;
          wait_quiet();
          leaf_reads = 0;
          for (int i = start; i < walker.accept_addrs.size(); i++) begin
            if (walker.accept_addrs[i] == leaf) leaf_reads++;
          end
          if (leaf_reads != 1)
            fail($sformatf("misses on ports %0d and %0d a cycle apart above %0d held entries read the leaf %0d times",
                           first, second, below, leaf_reads));
        end
      end
      for (int i = 0; i < 24; i++) others.push_back(fresh_page());
      touch_all(others);
      void'(enqueue(1, cached, TYPE_LOAD));
      wait_quiet();
      evict_l1();
      three_port_burst(cached, "merged misses on an L2 hit");

      // token end against completions, sweeping the release cycle
      shadow = fresh_page(1'b0, 1'b1, 1'b1);
      void'(enqueue(0, shadow, TYPE_SS_POP));
      wait_quiet();
      for (int d = 0; d < 8; d++) begin
        logic [47:0] vaddr;
        int token;
        int waited;
        vaddr = shadow + 48'(d * 64);
        prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
        dcache.hold = 1'b1;
        token = enqueue(0, vaddr, TYPE_TOKEN_SET);
        waited = 0;
        while (!dcache.read_busy && waited < 200) begin
          next_cycle();
          waited++;
        end
        for (int p = 0; p < 3; p++) void'(enqueue(p, others[d * 3 + p] + 48'h8, p == 2 ? TYPE_STORE : TYPE_LOAD));
        run(d);
        dcache.hold = 1'b0;
        wait_quiet();
        expect_outcome(token, FAULT_NONE, paddr_of(vaddr), "token beside completions");
      end

      // three-port streams into a new page and into an L2-only page
      stream = fresh_page();
      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < 3; p++) void'(enqueue(p, stream + 48'(i * 24 + p * 8), p == 2 ? TYPE_STORE : TYPE_LOAD, i));
      end
      wait_quiet();
      stream = others[0];
      evict_l1();
      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < 3; p++) void'(enqueue(p, stream + 48'(i * 24 + p * 8), p == 1 ? TYPE_STORE : TYPE_LOAD, i));
      end
      wait_quiet();

      // a lone miss to an L2 hit still completes in time
      evict_l1();
      single(2, others[5], TYPE_LOAD, ticket);
      if (requests[ticket_id(ticket)].completed > requests[ticket_id(ticket)].presented + 9)
        fail("lone L2 hit after merged traffic completed after t+9");
    endtask

    // DR-2: FILL AGAINST SEARCH

    // With the L2 off, a load that misses the L1 just before the fill of its
    // page and cannot join the walk in flight walks again. D is set in the
    // leaf between the two leaf reads, so the second fill must turn the entry
    // that the first fill took into D = 1, and a store afterwards must hit.
    // One new page a round moves the replacement through every L1 entry.
    task refill_in_place();
      logic [47:0] previous;
      int updated;
      apb_write(REG_CTRL, 32'h6);
      walker.ready_percent = 100;
      walker.latency_min   = 1;
      walker.latency_max   = 1;
      updated = 0;
      for (int round = 0; round < 84; round++) begin
        logic [47:0] page;
        logic [47:0] leaf;
        int reads;
        int ticket;
        page = fresh_page(1'b1, 1'b0, 1'b1);
        leaf = tables.translate_now(page).entry_addr;
        void'(enqueue(0, page, TYPE_LOAD));
        wait_for_read(leaf, 200);
        tables.set_bits(leaf, 64'd1 << ENTRY_D);
        for (int offset = 0; offset < 8; offset++) void'(enqueue(1 + offset % 2, page + 48'(8 * offset + 8), TYPE_LOAD, offset));
        wait_quiet();
        reads = 0;
        foreach (walker.accept_addrs[i]) begin
          if (walker.accept_addrs[i] == leaf) reads++;
        end

        // the update writes no other entry, so the page before is still there
        if (round > 0) begin
          single(0, previous + 48'h200, TYPE_LOAD, ticket);
          expect_status(ticket, STATUS_HIT, "page filled one round earlier");
        end
        previous = page;
        if (reads < 2) continue;
        updated++;
        single(2, page + 48'h100, TYPE_STORE, ticket);
        expect_status(ticket, STATUS_HIT, "store to a page whose second fill set D");
      end
      $display("L1 entries updated in place: %0d of 84 rounds", updated);
      apb_write(REG_CTRL, 32'h7);
      walker.ready_percent = 85;
      walker.latency_max   = 4;
    endtask

    task test_dr2();
      logic [47:0] cached[$];
      int tickets[3];

      for (int k = 0; k < 10; k++) cached.push_back(fresh_page());
      touch_all(cached);
      evict_l1();

      // L2 hits, other ports searching in each cycle up to the fill and past it
      for (int k = 1; k <= 9; k++) begin
        tickets[0] = enqueue(0, cached[k] + 48'h100, TYPE_LOAD);
        tickets[1] = enqueue(1, cached[k] + 48'h200, TYPE_LOAD, k);
        tickets[2] = enqueue(2, cached[k] + 48'h300, TYPE_STORE, k);
        wait_quiet();
        for (int p = 0; p < 3; p++) expect_outcome(tickets[p], FAULT_NONE, paddr_of(cached[k] + 48'(256 * (p + 1))), "fill against search");
        tickets[0] = enqueue(1, cached[k] + 48'h400, TYPE_LOAD);
        wait_quiet();
        expect_status(tickets[0], STATUS_HIT, "page after its fill");
      end

      // protocol case: a load joining a walk around the cycle its result arrives
      begin
        int start;
        int last_response;
        int offset_to_result;
        walker.ready_percent = 100;
        walker.latency_min = 2;
        walker.latency_max = 2;
        start = cycle + 1;
        void'(enqueue(1, lone_page(), TYPE_LOAD));
        wait_quiet();
        offset_to_result = walker.response_cycles[walker.response_cycles.size() - 1] - start;
        for (int offset = -3; offset <= 6; offset++) begin
          logic [47:0] page;
          int ids[2];
          page = lone_page();
          tickets[0] = enqueue(1, page + 48'h40, TYPE_LOAD);
          tickets[1] = enqueue(0, page + 48'h48, TYPE_LOAD, offset_to_result + offset);
          start = cycle + 1;
          wait_quiet();
          last_response = walker.response_cycles[walker.response_cycles.size() - 1];
          if (last_response - start != offset_to_result)
            $display("note: walk result in cycle %0d after the request, %0d expected", last_response - start, offset_to_result);
          expect_outcome(tickets[0], FAULT_NONE, paddr_of(page + 48'h40), "load whose walk another load joins");
          expect_outcome(tickets[1], FAULT_NONE, paddr_of(page + 48'h48), "load joining a walk near its result");
          ids[1] = ticket_id(tickets[1]);
          if (requests[ids[1]].status == STATUS_MISS && requests[ids[1]].completed > requests[ids[1]].presented + 30)
            fail($sformatf("load joining at result offset %0d completed after 30 cycles", offset));
        end
        walker.ready_percent = 85;
      end

      // every L1 entry takes a fill: groups of eight pages, each hit right after its fills
      for (int group = 0; group < 12; group++) begin
        logic [47:0] group_pages[$];
        for (int i = 0; i < 8; i++) group_pages.push_back(fresh_page());
        touch_all(group_pages);
        foreach (group_pages[i]) begin
          int ticket;
          single(i % 3, group_pages[i] + 48'h10, TYPE_LOAD, ticket);
          expect_status(ticket, STATUS_HIT, "page just filled into the L1");
        end
      end

      // a second fill of a page already in the L1 updates that entry
      refill_in_place();

      // after a sweep, twelve pages in each of two sets fill every way, and
      // each then hits in the L2; the sets differ in one index bit
      begin
        logic [47:0] full_sets[$];
        int reads;
        invalidate(48'd0, 1'b1);
        next_cycle();
        run(300);
        // one miss at a time, since a page that two misses walk apart may
        // take two ways
        for (int i = 0; i < 24; i++) begin
          logic [47:0] vaddr;
          int ticket;
          vaddr = BASE_SPARE + 48'h50_0000_0000 + 48'(i / 2) * 48'h10_0000 + (i % 2 ? 48'hF_7000 : 48'hE_7000);
          void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
          full_sets.push_back(vaddr);
          single(i % 3, vaddr, TYPE_LOAD, ticket);
        end
        evict_l1();
        reads = walker.accepted;
        foreach (full_sets[i]) expect_single(i % 3, full_sets[i] + 48'h8, TYPE_LOAD, FAULT_NONE, "page of a full L2 set");
        if (walker.accepted != reads) fail($sformatf("%0d walker reads for pages held in full L2 sets", walker.accepted - reads));
      end

      // fourteen pages of one L2 set, so fills replace valid ways
      begin
        logic [47:0] same_set[$];
        for (int i = 0; i < 14; i++) begin
          logic [47:0] vaddr;
          vaddr = BASE_SPARE + 48'h40_0000_0000 + 48'(i) * 48'h10_0000 + 48'h5_7000;
          void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
          same_set.push_back(vaddr);
        end
        touch_all(same_set);
        evict_l1();
        foreach (same_set[i]) expect_single(i % 3, same_set[i] + 48'h8, TYPE_LOAD, FAULT_NONE, "page of a full L2 set");
      end

      // walks, with the searches spread past the walk's fill
      walker.latency_min = 1;
      walker.latency_max = 2;
      for (int k = 1; k <= 16; k++) begin
        logic [47:0] page;
        page = fresh_page();
        tickets[0] = enqueue(0, page, TYPE_LOAD);
        tickets[1] = enqueue(1, page + 48'h8, TYPE_LOAD, k);
        tickets[2] = enqueue(2, page + 48'h10, TYPE_LOAD, k);
        wait_quiet();
        for (int p = 0; p < 3; p++) expect_outcome(tickets[p], FAULT_NONE, paddr_of(page + 48'(8 * p)), "fill of a walk against search");
        tickets[0] = enqueue(2, page + 48'h18, TYPE_STORE);
        wait_quiet();
        expect_status(tickets[0], STATUS_HIT, "page after the fill of its walk");
      end
      walker.latency_max = 4;
    endtask

    // DR-3: INVALIDATION AGAINST LOOKUPS AND WALKS

    function void invalidation_kind(int kind, logic [47:0] page, int level = 3);
      if (kind == 2) change_root();
      remap_path(page, level);
      case (kind)
        0: invalidate(page + 48'h777);
        1: invalidate(48'd0, 1'b1);
        default: ;
      endcase
    endfunction

    // Requests in the cycle of an invalidation may still get the old page, so
    // the checking request goes out after it.
    task invalidate_now(int kind, logic [47:0] page, int level = 3);
      invalidation_kind(kind, page, level);
      next_cycle();
    endtask

    task test_dr3();
      logic [47:0] pages[$];
      logic [47:0] page;
      int ticket;
      int reads;

      // during an L2 hit, in each cycle t+1 to t+9
      for (int i = 0; i < 9; i++) pages.push_back(fresh_page());
      touch_all(pages);
      evict_l1();
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 1; k <= 9; k++) begin
          page = pages[k - 1];
          if (kind != 0) begin
            page = fresh_page();
            void'(enqueue(0, page, TYPE_LOAD));
            wait_quiet();
            evict_l1();
          end
          void'(enqueue(0, page + 48'h20, TYPE_LOAD));
          run(k);
          invalidate_now(kind, page);
          wait_quiet();
          expect_single(1, page + 48'h28, TYPE_LOAD, FAULT_NONE,
                        $sformatf("after invalidation kind %0d at t+%0d of an L2 hit", kind, k));
        end
      end

      // at each step of a walk: while a read is held, with its response, and after it
      walker.latency_min = 1;
      walker.latency_max = 1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < 4; step++) begin
          for (int phase = 0; phase < 5; phase++) begin
            int waited;
            page = lone_page();
            reads = walker.accepted;
            walker.hold_read = reads + step + 1;
            void'(enqueue(0, page + 48'h30, TYPE_LOAD));
            waited = 0;
            while (walker.accepted < reads + step + 1 && waited < 300) begin
              next_cycle();
              waited++;
            end
            if (waited == 300) fail($sformatf("walk step %0d never reached", step));
            run(2);
            // the entry being read is the one redirected, so a walk-cache fill
            // that survived the invalidation would be seen by the next walk
            if (phase == 0) invalidate_now(kind, page, step);
            walker.hold_read = -1;
            if (phase != 0) begin
              repeat (phase) next_cycle();
              invalidate_now(kind, page, step);
            end
            wait_quiet();
            expect_single(2, page + 48'h38, TYPE_LOAD, FAULT_NONE,
                          $sformatf("after invalidation kind %0d at walk step %0d phase %0d", kind, step, phase));
          expect_single(0, page + 48'h1038, TYPE_LOAD, tables.translate_now(page + 48'h1038).present ? FAULT_NONE : FAULT_NOT_PRESENT,
                        $sformatf("neighbour page after invalidation kind %0d at walk step %0d phase %0d", kind, step, phase));
          end
        end
      end
      walker.latency_max = 4;

      // every L1 entry meets a one-page invalidation of its own page, with
      // VPN[8:0] all zeros and then all ones
      invalidate_each_page(48'h0);
      invalidate_each_page(48'h1F_F000);
    endtask

    // Eighty pages, each in a 2 MB region of its own, fill the L1 one at a
    // time. Each is then moved, invalidated and loaded again in fill order, so
    // the refill takes the entry that the invalidation cleared and no entry
    // is replaced before its page is checked. The load comes after the L2
    // hold of the invalidation, so the next one does not widen to a sweep.
    localparam logic [47:0] BASE_INVALIDATE = {9'd310, 39'd0};

    task invalidate_each_page(logic [47:0] offset);
      logic [47:0] pages[$];
      int ticket;
      walker.ready_percent = 100;
      walker.latency_min   = 1;
      walker.latency_max   = 1;
      for (int i = 0; i < 80; i++) begin
        logic [47:0] vaddr;
        vaddr = BASE_INVALIDATE + 48'(i) * 48'h20_0000 + offset;
        void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        pages.push_back(vaddr);
        single(i % 3, vaddr, TYPE_LOAD, ticket);
      end
      foreach (pages[i]) begin
        remap(pages[i]);
        invalidate(pages[i] + 48'h10);
        next_cycle();
        expect_single(i % 3, pages[i] + 48'h20, TYPE_LOAD, FAULT_NONE, "page moved and invalidated in the L1");
      end
      walker.ready_percent = 85;
      walker.latency_max   = 4;
    endtask

    // DR-4: LARGE PAGES AND THE WALK CACHE

    task large_page_case(logic [47:0] base, int size, logic [47:0] offsets[$], logic [47:0] target, string what);
      logic [47:0] pieces[$];
      foreach (offsets[i]) pieces.push_back(base + offsets[i]);
      void'(tables.map(base, size, random_frame(), 1'b1, 1'b1, 1'b1));
      touch_all(pieces);
      evict_l1();
      void'(enqueue(0, pieces[0], TYPE_LOAD));
      void'(enqueue(1, pieces[3], TYPE_STORE));
      wait_quiet();
      remap(base);
      invalidate(base + target);
      next_cycle();
      foreach (pieces[i]) expect_single(i % 3, pieces[i] + 48'h18, TYPE_LOAD, FAULT_NONE, what);
      expect_single(0, base + target, TYPE_STORE, FAULT_NONE, what);
    endtask

    task test_dr4();
      logic [47:0] offsets[$];
      logic [47:0] region;
      logic [47:0] old_page;
      logic [47:0] new_page;
      logic [47:0] pd_addr;
      logic [35:0] new_table_frame;
      logic [63:0] entry;
      int reads;
      bit found;

      offsets = '{48'h0, 48'h1000, 48'h2000, 48'h10_0000, 48'h1F_F000};
      large_page_case(BASE_LARGE + 48'h40_0000, SIZE_2M, offsets, 48'h15_5000, "2 MB page after one invalidation");
      offsets = '{48'h0, 48'h1000, 48'h20_0000, 48'h2000_0000, 48'h3FFF_F000};
      large_page_case(BASE_HUGE + 48'h4000_0000, SIZE_1G, offsets, 48'h1234_5000, "1 GB page after one invalidation");

      // a page-directory entry moved to a new table
      region   = BASE_LARGE + 48'h4000_0000;
      old_page = region + 48'h3000;
      new_page = region + 48'h5000;
      void'(tables.map(old_page, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      expect_single(0, old_page, TYPE_LOAD, FAULT_NONE, "page under the old table");
      pd_addr = tables.prepare_path(region, 2, 3'b111);
      new_table_frame = tables.new_table(3);
      tables.write_entry({new_table_frame, 9'd3, 3'b000}, tables.leaf_entry(random_frame(), SIZE_4K, 1'b1, 1'b1, 1'b1));
      tables.write_entry({new_table_frame, 9'd5, 3'b000}, tables.leaf_entry(random_frame(), SIZE_4K, 1'b0, 1'b1, 1'b1));
      entry = tables.entry_now(pd_addr);
      entry[47:12] = new_table_frame;
      tables.write_entry(pd_addr, entry);
      invalidate(old_page);
      next_cycle();
      expect_single(1, old_page, TYPE_LOAD, FAULT_NONE, "invalidated page under the new table");
      reads = walker.accept_addrs.size();
      expect_single(2, new_page, TYPE_SS_POP, FAULT_NONE, "new page under the new table");
      found = 1'b0;
      for (int i = reads; i < walker.accept_addrs.size(); i++) begin
        if (walker.accept_addrs[i] == {new_table_frame, 9'd5, 3'b000}) found = 1'b1;
      end
      if (!found) fail("walk after a page-directory change did not read the new table");

      walk_cache_sets();
    endtask

    // WALK-CACHE SETS
    // The 512 page-directory entries of one 1 GB region fill every walk-cache
    // set four times over. Its PML4 and PDPT entries share set 44, which is
    // left out of the checks because its fills outnumber its ways.
    localparam logic [47:0] BASE_WALK = {9'd300, 9'd44, 30'd0};
    localparam int          WALK_SET  = 44;

    task load_regions(int page, bit every_set);
      for (int first = 0; first < 512; first += 6) begin
        for (int region = first; region < first + 6 && region < 512; region++) begin
          if (!every_set && region % 128 == WALK_SET) continue;
          void'(enqueue(region % 3, BASE_WALK + 48'(region) * 48'h20_0000 + 48'(page) * 48'h1000, TYPE_LOAD));
        end
        wait_quiet();
      end
    endtask

    // A word that nothing writes reads the same while the walks go on.
    task repeat_array_read(int macro, int index, logic [63:0] expected, int count);
      logic [31:0] low;
      logic [31:0] high;
      apb_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
      for (int i = 0; i < count; i++) begin
        apb_write(REG_ARRAY_CMD, 32'h1);
        apb_read(REG_ARRAY_RDATA_LO, low);
        apb_read(REG_ARRAY_RDATA_HI, high);
        if ({high, low} != expected)
          fail($sformatf("array word %0d of macro %0d reads %h during walks, %h before", index, macro, {high, low}, expected));
      end
    endtask

    task walk_cache_sets();
      int region_of[logic [47:0]];
      logic [47:0] pd_entry[512];
      bit pd_read[512];
      logic [63:0] array_word;
      int start;
      int reads;
      bit found;

      for (int region = 0; region < 512; region++) begin
        logic [47:0] base;
        base = BASE_WALK + 48'(region) * 48'h20_0000;
        for (int page = 0; page < 3; page++) void'(tables.map(base + 48'(page) * 48'h1000, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        pd_entry[region] = tables.prepare_path(base, 2, 3'b111);
        if (region % 128 != WALK_SET) region_of[pd_entry[region]] = region;
      end
      walker.ready_percent = 100;
      walker.latency_min   = 1;
      walker.latency_max   = 1;
      apb_write(REG_ERR_LOG, 32'h1);
      apb_write(REG_ERR_COUNT, 32'h0);
      invalidate(48'd0, 1'b1);
      next_cycle();

      // one page in each region fills its page-directory entry
      load_regions(0, 1'b1);

      // bad tag words in all four ways of one set clear those ways only
      apb_write(REG_ARRAY_WDATA_LO, 32'h0);
      apb_write(REG_ARRAY_WDATA_HI, 32'h0);
      for (int way = 0; way < 4; way++) begin
        apb_write(REG_ARRAY_SEL, 32'(24 + way) | (32'(WALK_SET) << 8));
        apb_write(REG_ARRAY_CMD, 32'h2);
      end
      expect_single(0, BASE_WALK + 48'(WALK_SET) * 48'h20_0000 + 48'h2000, TYPE_LOAD, FAULT_NONE,
                    "walk over four bad walk-cache ways");
      apb_expect(REG_ERR_COUNT, 32'd4);

      // a second page in each region reads its leaf alone; meanwhile one
      // walk-cache word is read over the APB again and again
      array_read(28, 5, array_word);
      start = walker.accept_addrs.size();
      fork
        load_regions(1, 1'b0);
        repeat_array_read(28, 5, array_word, 24);
      join
      reads = 0;
      for (int i = start; i < walker.accept_addrs.size(); i++) begin
        if (region_of.exists(walker.accept_addrs[i])) begin
          reads++;
          if (reads <= 4) fail($sformatf("walk in region %0d read its page-directory entry %h again",
                                        region_of[walker.accept_addrs[i]], walker.accept_addrs[i]));
        end
      end
      if (reads > 4) fail($sformatf("%0d page-directory entries read again in all", reads));

      // after an invalidation a walk reads all four levels again, and every
      // region its page-directory entry
      invalidate(BASE_WALK + 48'h20_0000);
      next_cycle();
      start = walker.accept_addrs.size();
      expect_single(1, BASE_WALK + 48'h20_2000, TYPE_LOAD, FAULT_NONE, "walk after an invalidation");
      found = 1'b0;
      for (int i = start; i < walker.accept_addrs.size(); i++) begin
        if (walker.accept_addrs[i] == pd_entry[1]) found = 1'b1;
      end
      if (walker.accept_addrs.size() - start != 4 || !found)
        fail($sformatf("walk after an invalidation read %0d entries", walker.accept_addrs.size() - start));
      start = walker.accept_addrs.size();
      load_regions(2, 1'b1);
      for (int i = start; i < walker.accept_addrs.size(); i++) begin
        if (walker.accept_addrs[i][47:12] == pd_entry[0][47:12]) pd_read[walker.accept_addrs[i][11:3]] = 1'b1;
      end
      reads = 0;
      for (int region = 0; region < 512; region++) begin
        if (region == 1 || region == WALK_SET || pd_read[region]) continue;
        reads++;
        if (reads <= 4) fail($sformatf("walk in region %0d after an invalidation did not read its page-directory entry", region));
      end
      if (reads > 4) fail($sformatf("%0d regions kept their page-directory entry over an invalidation", reads));
      apb_expect(REG_ERR_COUNT, 32'd4);

      // walk-cache reads leave the last array word alone
      apb_expect(REG_ARRAY_RDATA_LO, array_word[31:0]);
      apb_expect(REG_ARRAY_RDATA_HI, array_word[63:32]);
      apb_write(REG_ERR_LOG, 32'h1);
      apb_write(REG_ERR_COUNT, 32'h0);
      walker.ready_percent = 85;
      walker.latency_max   = 4;
    endtask

    // DR-5 AND TOKEN UPDATES

    task expect_token(int port, logic [47:0] vaddr, logic [2:0] kind, logic [3:0] fault, string what);
      int ticket;
      logic [63:0] old_word;
      logic [63:0] expected;
      translation_t now;
      now = tables.translate_now(vaddr);
      old_word = dcache.read_word(now.paddr);
      expected = token_value(vaddr, kind);
      single(port, vaddr, kind, ticket);
      expect_outcome(ticket, fault, now.paddr, what);
      if (fault == FAULT_NONE && dcache.read_word(now.paddr) != (expected ^ 64'd1))
        fail($sformatf("%s: token word %h after a match", what, dcache.read_word(now.paddr)));
      if (fault != FAULT_NONE && now.present && dcache.read_word(now.paddr) != old_word)
        fail($sformatf("%s: token word changed to %h", what, dcache.read_word(now.paddr)));
    endtask

    task test_token();
      logic [47:0] shadow;
      logic [47:0] shadow_cold;
      logic [47:0] plain;
      logic [47:0] absent;
      logic [47:0] unused;
      logic [47:0] high;
      logic [47:0] vaddr;
      int first;
      int second;
      int waited;
      int id;

      shadow      = fresh_page(1'b0, 1'b1, 1'b1);
      shadow_cold = fresh_page(1'b0, 1'b1, 1'b1);
      plain       = fresh_page();
      unused      = fresh_page(1'b0, 1'b1, 1'b0);
      absent      = BASE_SPARE + 48'h7_0000_0000;
      high        = 48'hFFFF_FFFE_0000;
      void'(tables.map(high, SIZE_4K, random_frame(), 1'b0, 1'b1, 1'b1));

      // match, then clear, then a failing set and a passing clear on one line
      vaddr = shadow + 48'h100;
      prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
      expect_token(0, vaddr, TYPE_TOKEN_SET, FAULT_NONE, "token set");
      expect_token(1, vaddr, TYPE_TOKEN_CLR, FAULT_NONE, "token clear");
      prepare_token(vaddr, TYPE_TOKEN_CLR, 1'b1);
      expect_token(2, vaddr, TYPE_TOKEN_SET, FAULT_TOKEN_MISMATCH, "token set on a busy token");
      expect_token(0, vaddr, TYPE_TOKEN_CLR, FAULT_NONE, "token clear after a failed set");
      expect_token(1, vaddr, TYPE_TOKEN_CLR, FAULT_TOKEN_MISMATCH, "token clear on a free token");
      expect_token(2, vaddr, TYPE_TOKEN_SET, FAULT_NONE, "token set after a failed clear");
      dcache.write_word(paddr_of(vaddr + 48'h8), token_value(vaddr, TYPE_TOKEN_SET));
      expect_token(0, vaddr + 48'h8, TYPE_TOKEN_SET, FAULT_TOKEN_MISMATCH, "token of another address");

      // faults end the sequence ahead of the data cache
      expect_token(1, vaddr + 48'h4, TYPE_TOKEN_SET, FAULT_ALIGN, "misaligned token");
      expect_token(2, vaddr + 48'h1, TYPE_TOKEN_CLR, FAULT_ALIGN, "misaligned token");
      expect_token(0, plain + 48'h40, TYPE_TOKEN_SET, FAULT_SHADOW_STACK, "token on an ordinary page");
      expect_token(1, plain + 48'h43, TYPE_TOKEN_SET, FAULT_SHADOW_STACK, "misaligned token on an ordinary page");
      expect_token(2, absent, TYPE_TOKEN_SET, FAULT_NOT_PRESENT, "token on a missing page");
      expect_token(0, unused + 48'h8, TYPE_TOKEN_CLR, FAULT_ASSIST, "token on a page with A clear");

      // a cold translation, a high address, replays on data-cache misses and back-pressure
      vaddr = shadow_cold + 48'hFF8;
      prepare_token(vaddr, TYPE_TOKEN_CLR, 1'b1);
      expect_token(1, vaddr, TYPE_TOKEN_CLR, FAULT_NONE, "token that walks");
      vaddr = high + 48'h7F0;
      prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
      expect_token(2, vaddr, TYPE_TOKEN_SET, FAULT_NONE, "token above 2^47");
      dcache.miss_percent  = 75;
      dcache.ready_percent = 25;
      dcache.drain_max     = 20;
      for (int i = 0; i < 6; i++) begin
        vaddr = shadow + 48'(i * 8 + 16'h400);
        prepare_token(vaddr, i % 2 ? TYPE_TOKEN_CLR : TYPE_TOKEN_SET, i != 3);
        expect_token(i % 3, vaddr, i % 2 ? TYPE_TOKEN_CLR : TYPE_TOKEN_SET, i != 3 ? FAULT_NONE : FAULT_TOKEN_MISMATCH,
                     "token under data-cache misses");
      end
      dcache.miss_percent  = 15;
      dcache.ready_percent = 80;
      dcache.drain_max     = 6;

      // RETRY while a token is in progress, and two tokens in one cycle
      vaddr = shadow + 48'h800;
      prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
      prepare_token(vaddr + 48'h8, TYPE_TOKEN_SET, 1'b1);
      dcache.hold = 1'b1;
      first = enqueue(0, vaddr, TYPE_TOKEN_SET);
      waited = 0;
      while (!dcache.read_busy && waited < 200) begin
        next_cycle();
        waited++;
      end
      second = enqueue(1, vaddr + 48'h8, TYPE_TOKEN_SET);
      run(3);
      id = ticket_id(second);
      if (id < 0 || requests[id].status != STATUS_RETRY) fail("second token did not get RETRY while the first was in progress");
      run(10);
      dcache.hold = 1'b0;
      wait_quiet();
      expect_outcome(first, FAULT_NONE, paddr_of(vaddr), "first token");
      expect_outcome(second, FAULT_NONE, paddr_of(vaddr + 48'h8), "token replayed after RETRY");
      prepare_token(vaddr + 48'h10, TYPE_TOKEN_SET, 1'b1);
      prepare_token(vaddr + 48'h18, TYPE_TOKEN_CLR, 1'b0);
      first  = enqueue(1, vaddr + 48'h10, TYPE_TOKEN_SET);
      second = enqueue(2, vaddr + 48'h18, TYPE_TOKEN_CLR);
      wait_quiet();
      expect_outcome(first, FAULT_NONE, paddr_of(vaddr + 48'h10), "token beside another in one cycle");
      expect_outcome(second, FAULT_TOKEN_MISMATCH, 52'd0, "token beside another in one cycle");

      // protocol case: a releasing write after a failed compare, next update a cycle later
      vaddr = shadow + 48'h900;
      prepare_token(vaddr, TYPE_TOKEN_CLR, 1'b1);
      first = enqueue(0, vaddr, TYPE_TOKEN_SET);
      waited = 0;
      while (!ticket_done(first) && waited < 400) begin
        next_cycle();
        waited++;
      end
      second = enqueue(0, vaddr, TYPE_TOKEN_CLR);
      wait_quiet();
      expect_outcome(first, FAULT_TOKEN_MISMATCH, 52'd0, "token set on a busy token");
      expect_outcome(second, FAULT_NONE, paddr_of(vaddr), "token clear a cycle after the failed set");
      if (dcache.read_word(paddr_of(vaddr)) != token_value(vaddr, TYPE_TOKEN_SET))
        fail("busy bit not clear after the failed set and the clear");

      // protocol case: the drain waits for an older store that is still walking
      begin
        logic [47:0] store_page;
        int store;
        store_page = lone_page();
        vaddr = shadow + 48'h940;
        prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
        walker.latency_min = 20;
        walker.latency_max = 20;
        store = enqueue(2, store_page + 48'h18, TYPE_STORE);
        first = enqueue(0, vaddr, TYPE_TOKEN_SET, 1);
        wait_quiet();
        walker.latency_min = 1;
        walker.latency_max = 4;
        expect_outcome(store, FAULT_NONE, paddr_of(store_page + 48'h18), "store ahead of a token");
        expect_outcome(first, FAULT_NONE, paddr_of(vaddr), "token behind a walking store");
        if (last_drain_rise <= requests[ticket_id(store)].completed) fail("drain started before the older store completed");
      end

      // the drain also waits for an older SS_PUSH, and for five older stores at once
      for (int variant = 0; variant < 2; variant++) begin
        logic [47:0] shadow_store;
        int stores[$];
        walker.latency_min = 12;
        walker.latency_max = 12;
        vaddr = shadow + 48'(16'h9C0 + variant * 8);
        prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
        if (variant == 0) begin
          shadow_store = lone_page(1'b0, 1'b1, 1'b1);
          stores.push_back(enqueue(2, shadow_store + 48'h8, TYPE_SS_PUSH));
        end else begin
          for (int i = 0; i < 5; i++) stores.push_back(enqueue(i % 3, lone_page() + 48'(i * 8), TYPE_STORE, i / 3));
        end
        first = enqueue(1, vaddr, TYPE_TOKEN_SET, 2);
        wait_quiet();
        walker.latency_min = 1;
        walker.latency_max = 4;
        expect_outcome(first, FAULT_NONE, paddr_of(vaddr), "token behind older stores");
        foreach (stores[i]) begin
          if (last_drain_rise <= requests[ticket_id(stores[i])].completed) fail("drain started before an older store completed");
        end
      end

      // younger stores never hold the drain, also in the entries of older
      // misses that completed while the token waited
      begin
        logic [47:0] cached[$];
        int older;
        int younger[$];
        int waiting;
        for (int i = 0; i < 6; i++) cached.push_back(fresh_page());
        touch_all(cached);
        evict_l1();
        void'(enqueue(0, shadow, TYPE_SS_POP));
        wait_quiet();
        vaddr = shadow + 48'hA80;
        prepare_token(vaddr, TYPE_TOKEN_SET, 1'b1);
        walker.latency_min = 20;
        walker.latency_max = 20;
        older = enqueue(2, lone_page() + 48'h20, TYPE_STORE);
        for (int i = 0; i < 6; i++) void'(enqueue(i % 2, cached[i] + 48'h8, TYPE_LOAD, 1 + i / 2));
        first = enqueue(2, vaddr, TYPE_TOKEN_SET, 4);
        for (int i = 0; i < 6; i++) younger.push_back(enqueue(i % 3, lone_page() + 48'(i * 8), TYPE_STORE, 24 + i / 3));
        wait_quiet();
        walker.latency_min = 1;
        walker.latency_max = 4;
        expect_outcome(first, FAULT_NONE, paddr_of(vaddr), "token beside younger stores");
        if (last_drain_rise <= requests[ticket_id(older)].completed) fail("drain started before the older store completed");
        if (last_drain_rise > requests[ticket_id(older)].completed + DRAIN_SLACK)
          fail($sformatf("drain started %0d cycles after the last older store completed",
                         last_drain_rise - requests[ticket_id(older)].completed));
        waiting = 0;
        foreach (younger[i]) begin
          if (requests[ticket_id(younger[i])].completed > last_drain_rise) waiting++;
        end
        if (waiting == 0) $display("note: no younger store was outstanding when the drain started");
      end

      // protocol case: dc_drain_done still high after a core reset
      begin
        logic [47:0] neighbour;
        int store;
        int waited_reset;
        neighbour = fresh_page();
        vaddr = shadow + 48'h980;
        prepare_token(vaddr, TYPE_TOKEN_CLR, 1'b1);
        dcache.drain_min  = 2;
        dcache.drain_max  = 2;
        dcache.stale_done = 400;
        void'(enqueue(0, vaddr, TYPE_TOKEN_CLR));
        waited_reset = 0;
        while (!(dcache_drain_seen() && dcache.drain_done) && waited_reset < 300) begin
          next_cycle();
          waited_reset++;
        end
        reset_hold = 5;
        first = cycle + 1 + 5 + 2;
        store  = enqueue(2, neighbour + 48'h8, TYPE_STORE, first - cycle - 1);
        second = enqueue(0, vaddr, TYPE_TOKEN_CLR, first - cycle);
        wait_quiet(2000);
        dcache.stale_done = 0;
        dcache.drain_max  = 6;
        if (requests[ticket_id(store)].presented != first) fail("store not presented in the first cycle after reset");
        expect_outcome(store, FAULT_NONE, paddr_of(neighbour + 48'h8), "store after reset");
        expect_outcome(second, FAULT_NONE, paddr_of(vaddr), "token after a reset with dc_drain_done high");
      end

      // tokens among loads and stores on the other ports
      for (int i = 0; i < 12; i++) begin
        vaddr = shadow + 48'(i * 8 + 16'hA00);
        prepare_token(vaddr, TYPE_TOKEN_SET, i % 4 != 0);
        void'(enqueue(i % 3, vaddr, TYPE_TOKEN_SET, i));
        void'(enqueue((i + 1) % 3, plain + 48'(i * 8), TYPE_STORE, i));
        void'(enqueue((i + 2) % 3, shadow + 48'(i * 8), TYPE_SS_PUSH, i));
      end
      wait_quiet();
    endtask

    // DR-8: PERMISSIONS

    logic [3:0] permission_table[128];

    task permission_round(logic [47:0] pages[16][8], string what);
      int tickets[16][8];
      for (int combo = 0; combo < 16; combo++) begin
        for (int kind = 0; kind < 8; kind++) begin
          logic [47:0] vaddr;
          vaddr = pages[combo][kind] + 48'h2A8;
          if (is_token(3'(kind))) prepare_token(vaddr, 3'(kind), 1'b1);
          tickets[combo][kind] = enqueue((combo + kind) % 3, vaddr, 3'(kind), kind);
        end
        wait_quiet();
      end
      for (int combo = 0; combo < 16; combo++) begin
        for (int kind = 0; kind < 8; kind++) begin
          logic [3:0] code;
          code = permission_table[combo * 8 + kind];
          expect_outcome(tickets[combo][kind], code, paddr_of(pages[combo][kind] + 48'h2A8),
                         $sformatf("%s: upper W %0d, W %0d, D %0d, A %0d, type %0d", what,
                                   combo[3], combo[2], combo[1], combo[0], kind));
        end
      end
    endtask

    task test_permissions();
      logic [47:0] pages[16][8];
      logic [47:0] big_page;

      $readmemh("tests/cases/permission_table.memh", permission_table);
      for (int combo = 0; combo < 16; combo++) begin
        for (int kind = 0; kind < 8; kind++) begin
          pages[combo][kind] = BASE_PERMIT + 48'(combo) * 48'h20_0000 + 48'(kind) * 48'h1000;
          void'(tables.map(pages[combo][kind], SIZE_4K, random_frame(), combo[2], combo[1], combo[0], {combo[3], 2'b11}));
        end
      end
      permission_round(pages, "walked");
      permission_round(pages, "cached");
      evict_l1();
      permission_round(pages, "from the L2");

      // big_page leaves: a 2 MB shadow-stack page, and one under a PDPT with W = 0
      big_page = BASE_PERMIT + 48'h4000_0000;
      void'(tables.map(big_page, SIZE_2M, random_frame(), 1'b0, 1'b1, 1'b1));
      expect_single(0, big_page + 48'h1_2348, TYPE_SS_POP, FAULT_NONE, "2 MB shadow-stack page");
      expect_single(1, big_page + 48'h1_2350, TYPE_STORE, FAULT_SHADOW_STACK, "2 MB shadow-stack page");
      big_page = BASE_PERMIT + 48'h8000_0000;
      void'(tables.map(big_page, SIZE_2M, random_frame(), 1'b0, 1'b1, 1'b1, 3'b101));
      expect_single(2, big_page + 48'h1_2348, TYPE_SS_PUSH, FAULT_SHADOW_STACK, "2 MB page under PDPT W = 0");
      expect_single(0, big_page + 48'h1_2350, TYPE_STORE, FAULT_WRITE_PROTECT, "2 MB page under PDPT W = 0");
      big_page = BASE_PERMIT + 48'hC000_0000;
      void'(tables.map(big_page, SIZE_1G, random_frame(), 1'b1, 1'b0, 1'b1));
      expect_single(1, big_page + 48'h1234_5678, TYPE_LOAD, FAULT_NONE, "1 GB page with D clear");
      expect_single(2, big_page + 48'h1234_5678, TYPE_STORE, FAULT_ASSIST, "1 GB page with D clear");
    endtask

    // SECOND REVIEW

    task wait_for_read(logic [47:0] addr, int limit);
      int waited;
      bit seen;
      waited = 0;
      seen = 1'b0;
      while (!seen && waited < limit) begin
        next_cycle();
        waited++;
        foreach (walker.accept_addrs[i]) begin
          if (walker.accept_addrs[i] == addr && walker.accept_cycles[i] == cycle) seen = 1'b1;
        end
      end
      if (!seen) fail($sformatf("walker never read %h", addr));
    endtask

    task test_review2();
      logic [47:0] page;
      logic [47:0] other;
      logic [47:0] pages[$];
      int tickets[$];
      int ticket;
      int id;
      logic [47:0] shadow;

      // 1: no request after an invalidation joins an older walk
      for (int kind = 0; kind < 2; kind++) begin
        page = fresh_page();
        walker.hold_addr       = tables.translate_now(page).entry_addr;
        walker.hold_addr_valid = 1'b1;
        void'(enqueue(0, page + 48'h10, TYPE_LOAD));
        wait_for_read(walker.hold_addr, 200);
        remap(page);
        if (kind == 0) invalidate(page);
        else change_root();
        next_cycle();
        tickets.delete();
        tickets.push_back(enqueue(1, page + 48'h18, TYPE_LOAD));
        tickets.push_back(enqueue(2, page + 48'h20, TYPE_LOAD, 1));
        run(6);
        walker.hold_addr_valid = 1'b0;
        wait_quiet();
        expect_outcome(tickets[0], FAULT_NONE, paddr_of(page + 48'h18), "request after an invalidation during a walk");
        expect_outcome(tickets[1], FAULT_NONE, paddr_of(page + 48'h20), "request after an invalidation during a walk");
      end

      // 2: no L2 lookup between the invalidation and the tag write
      for (int i = 0; i < 3; i++) pages.push_back(fresh_page());
      touch_all(pages);
      evict_l1();
      remap(pages[0]);
      invalidate(pages[0]);
      next_cycle();
      tickets.delete();
      for (int k = 0; k < 8; k++) tickets.push_back(enqueue(k % 3, pages[0] + 48'(k * 8), TYPE_LOAD, k));
      wait_quiet();
      foreach (tickets[k]) expect_outcome(tickets[k], FAULT_NONE, paddr_of(pages[0] + 48'(k * 8)), "lookup after a one-page invalidation");
      remap(pages[1]);
      invalidate(pages[1]);
      next_cycle();
      remap(pages[2]);
      invalidate(pages[2]);
      next_cycle();
      tickets.delete();
      for (int k = 0; k < 6; k++) tickets.push_back(enqueue(k % 3, pages[1 + k % 2] + 48'(k * 8), TYPE_LOAD, k / 2));
      wait_quiet();
      foreach (tickets[k]) expect_outcome(tickets[k], FAULT_NONE, paddr_of(pages[1 + k % 2] + 48'(k * 8)),
                                          "lookup after two invalidations in a row");

      // protocol case: a miss after a root change or invalidation does not join the old walk
      walker.ready_percent = 100;
      for (int kind = 0; kind < 2; kind++) begin
        int reads;
        int waited;
        int first;
        page = lone_page();
        reads = walker.accepted;
        walker.latency_min = 4;
        walker.latency_max = 4;
        walker.stall_after = reads + 3;
        first = enqueue(1, page + 48'h8, TYPE_LOAD);
        waited = 0;
        while (!walker.stall_seen && waited < 300) begin
          next_cycle();
          waited++;
        end
        if (!walker.stall_seen) fail("walk never reached its leaf read");
        if (kind == 0) begin
          change_root_copying(page);
        end else begin
          remap(page);
          invalidate(page);
        end
        walker.stall_after = -1;
        walker.req_ready   = 1'b1;
        next_cycle();
        tickets.delete();
        tickets.push_back(enqueue(0, page + 48'h10, TYPE_LOAD));
        wait_quiet();
        expect_outcome(tickets[0], FAULT_NONE, paddr_of(page + 48'h10), "load after the change, beside the old walk");
        id = ticket_id(tickets[0]);
        if (requests[id].status != STATUS_MISS) fail("load after the change did not miss");
        expect_single(2, page + 48'h18, TYPE_LOAD, FAULT_NONE, "load after both completed");
      end
      walker.latency_min   = 1;
      walker.latency_max   = 4;
      walker.ready_percent = 85;

      // protocol case: a lookup between an invalidation's tag read and its tag write
      for (int gap = 1; gap <= 9; gap++) begin
        logic [47:0] second_page;
        page = fresh_page();
        second_page = fresh_page();
        void'(enqueue(0, page, TYPE_LOAD));
        void'(enqueue(1, second_page, TYPE_LOAD));
        wait_quiet();
        remap(page);
        invalidate(page);
        next_cycle();
        if (gap == 9) begin
          remap(second_page);
          invalidate(second_page);
        end
        ticket = enqueue(1, page + 48'h30, TYPE_LOAD, gap == 9 ? 0 : gap - 1);
        wait_quiet();
        expect_outcome(ticket, FAULT_NONE, paddr_of(page + 48'h30),
                       gap == 9 ? "lookup after two invalidations" : $sformatf("lookup %0d cycles after an invalidation", gap));
        if (requests[ticket_id(ticket)].status == STATUS_HIT) fail("lookup after an invalidation hit the L1");
      end

      // 3: a store to a page cached with D clear gets ASSIST once, then completes
      for (int variant = 0; variant < 4; variant++) begin
        page = fresh_page(1'b1, 1'b0, 1'b1);
        void'(enqueue(0, page, TYPE_LOAD));
        wait_quiet();
        if (variant == 3) evict_l1();
        ticket = enqueue(variant % 3, page + 48'h48, TYPE_STORE, 0, 1'b1);
        wait_quiet();
        id = first_request(ticket);
        if (id < 0 || requests[id].fault != FAULT_ASSIST) fail("store to a page cached with D clear did not get ASSIST");
        expect_outcome(ticket, FAULT_NONE, paddr_of(page + 48'h48), "store replayed after its ASSIST");
        expect_single(2, page + 48'h50, TYPE_STORE, FAULT_NONE, "store after the replay");
      end

      // 4: shadow stack needs W = 1 above the leaf
      page = fresh_page(1'b1, 1'b1, 1'b1, 3'b011);
      other = lone_page(1'b0, 1'b1, 1'b1, 3'b110);
      shadow = fresh_page(1'b0, 1'b1, 1'b1);
      for (int pass = 0; pass < 3; pass++) begin
        if (pass == 2) evict_l1();
        expect_single(0, page + 48'h8, TYPE_SS_PUSH, FAULT_SHADOW_STACK, "push below a PD with W = 0");
        expect_single(1, page + 48'h10, TYPE_SS_POP, FAULT_SHADOW_STACK, "pop below a PD with W = 0");
        expect_single(2, page + 48'h18, TYPE_STORE, FAULT_WRITE_PROTECT, "store below a PD with W = 0");
        expect_single(0, page + 48'h20, TYPE_LOAD, FAULT_NONE, "load below a PD with W = 0");
        expect_single(1, other + 48'h8, TYPE_SS_POP, FAULT_SHADOW_STACK, "pop below a PML4 entry with W = 0");
        expect_single(2, other + 48'h10, TYPE_STORE, FAULT_WRITE_PROTECT, "store below a PML4 entry with W = 0");
        expect_single(0, shadow + 48'h8, TYPE_SS_PUSH, FAULT_NONE, "push to a shadow-stack page");
        expect_single(1, shadow + 48'h10, TYPE_STORE, FAULT_SHADOW_STACK, "store to a shadow-stack page");
      end

      // 5: walker and data cache drop their work at a core reset
      page = fresh_page();
      other = fresh_page();
      walker.hold_addr       = tables.translate_now(page).entry_addr;
      walker.hold_addr_valid = 1'b1;
      void'(enqueue(0, page, TYPE_LOAD));
      wait_for_read(walker.hold_addr, 200);
      run(3);
      core_reset(5);
      walker.hold_addr_valid = 1'b0;
      run(4);
      expect_single(1, other + 48'h60, TYPE_LOAD, FAULT_NONE, "first walk after a reset during a walk");
      expect_single(2, page + 48'h60, TYPE_LOAD, FAULT_NONE, "page whose walk was cut by reset");

      shadow = fresh_page(1'b0, 1'b1, 1'b1);
      prepare_token(shadow + 48'h40, TYPE_TOKEN_SET, 1'b1);
      void'(enqueue(0, shadow + 48'h40, TYPE_TOKEN_SET));
      begin
        int waited;
        waited = 0;
        while (!dcache.read_busy && waited < 300) begin
          next_cycle();
          waited++;
        end
        dcache.ready_percent = 0;
        dcache.req_ready     = 1'b0;
        while (!dcache.locked && waited < 300) begin
          next_cycle();
          waited++;
        end
        if (!dcache.locked) fail("token never locked its line");
      end
      run(3);
      core_reset(5);
      dcache.ready_percent = 80;
      run(4);
      if (dcache.locked) fail("lock survived the core reset");
      expect_token(1, shadow + 48'h40, TYPE_TOKEN_SET, FAULT_NONE, "token on a line locked old_word the reset");
    endtask

    // APB REGISTERS AND ARRAYS

    function logic [31:0] err_log(int source, int way, int set);
      return 32'h1 | (32'(source) << 4) | (32'(way) << 8) | (32'(set) << 12);
    endfunction

    task array_write(int macro, int index, logic [63:0] word);
      apb_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
      apb_write(REG_ARRAY_WDATA_LO, word[31:0]);
      apb_write(REG_ARRAY_WDATA_HI, word[63:32]);
      apb_write(REG_ARRAY_CMD, 32'h2);
    endtask

    task array_read(int macro, int index, output logic [63:0] word);
      logic [31:0] low;
      logic [31:0] high;
      apb_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
      apb_write(REG_ARRAY_CMD, 32'h1);
      apb_read(REG_ARRAY_RDATA_LO, low);
      apb_read(REG_ARRAY_RDATA_HI, high);
      word = {high, low};
    endtask

    task test_apb();
      logic [31:0] rdata;
      logic [63:0] word;
      logic [47:0] page;
      logic [47:0] second;
      logic [47:0] error_page;
      logic [47:0] walk_base;
      logic [35:0] vpn;
      int reads;
      int ticket;
      int found;
      apb_result_t result;

      // values after the power-on reset
      apb_expect(REG_CTRL, 32'h7);
      apb_expect(REG_STATUS, 32'h0);
      apb_expect(REG_ERR_LOG, 32'h0);
      apb_expect(REG_ERR_COUNT, 32'h0);
      apb_expect(REG_ARRAY_SEL, 32'h0);
      apb_expect(REG_ARRAY_WDATA_LO, 32'h0);
      apb_expect(REG_ARRAY_WDATA_HI, 32'h0);
      apb_expect(REG_ARRAY_CMD, 32'h0);
      apb_expect(REG_ARRAY_RDATA_LO, 32'h0);
      apb_expect(REG_ARRAY_RDATA_HI, 32'h0);

      // addresses outside the map, and the ignored low address bits
      apb_read(REG_RET_MISMATCH_COUNT, rdata);
      apb_read(12'h02C, rdata, 1'b1);
      if (rdata != 32'd0) fail($sformatf("unlisted address reads %h", rdata));
      apb_read(12'hFFC, rdata, 1'b1);
      apb_write(12'h02C, 32'hFFFF_FFFF, 1'b1);
      apb_write(12'h800, 32'hFFFF_FFFF, 1'b1);
      apb_expect(12'h003, 32'h7);
      apb_write(12'h012, 32'h0000_2A03);
      apb_expect(REG_ARRAY_SEL, 32'h0000_2A03);

      // read-write, read-only and write-only fields
      apb_write(REG_CTRL, 32'hFFFF_FFF8);
      apb_expect(REG_CTRL, 32'h0);
      apb_write(REG_CTRL, 32'hFFFF_FFFF);
      apb_expect(REG_CTRL, 32'h7);
      apb_write(REG_ARRAY_SEL, 32'hFFFF_FFFF);
      apb_expect(REG_ARRAY_SEL, 32'h0000_FF1F);
      apb_write(REG_ARRAY_WDATA_LO, 32'hA5C3_0F96);
      apb_write(REG_ARRAY_WDATA_HI, 32'h5A3C_F069);
      apb_expect(REG_ARRAY_WDATA_LO, 32'hA5C3_0F96);
      apb_expect(REG_ARRAY_WDATA_HI, 32'h5A3C_F069);
      apb_write(REG_STATUS, 32'hFFFF_FFFF);
      apb_expect(REG_STATUS, 32'h0);
      apb_write(REG_ARRAY_RDATA_LO, 32'hFFFF_FFFF);
      apb_write(REG_ARRAY_RDATA_HI, 32'hFFFF_FFFF);
      apb_expect(REG_ARRAY_RDATA_LO, 32'h0);
      apb_expect(REG_ARRAY_RDATA_HI, 32'h0);
      apb_write(REG_ERR_LOG, 32'hFFFF_FFFF);
      apb_expect(REG_ERR_LOG, 32'h0);
      apb_expect(12'h01F, 32'h0);
      if (saturate_beside_apb) saturation_start();

      // error log from walker errors: first error, overflow, RW1C and the count
      error_page = fresh_page();
      mark_read_error(error_page);
      expect_single(0, error_page, TYPE_LOAD, FAULT_WALK_ERROR, "walker error");
      apb_expect(REG_ERR_LOG, err_log(5, 0, 0));
      apb_expect(REG_ERR_COUNT, 32'h1);
      expect_single(1, error_page + 48'h8, TYPE_STORE, FAULT_WALK_ERROR, "walker error");
      apb_expect(REG_ERR_LOG, err_log(5, 0, 0) | 32'h8000_0000);
      apb_expect(REG_ERR_COUNT, 32'h2);
      apb_write(REG_ERR_LOG, 32'h8000_0000);
      apb_expect(REG_ERR_LOG, err_log(5, 0, 0) | 32'h8000_0000);
      apb_write(REG_ERR_LOG, 32'h0000_0001);
      apb_expect(REG_ERR_LOG, 32'h0);
      apb_expect(REG_ERR_COUNT, 32'h2);
      apb_write(REG_ERR_COUNT, 32'h0000_1234);
      apb_expect(REG_ERR_COUNT, 32'h0);

      // a table above 2^48 ends the walk without a log entry
      begin
        logic [47:0] vaddr;
        logic [47:0] addr;
        vaddr = {9'd203, 9'd2, 30'd0};
        addr = tables.prepare_path(vaddr, 1, 3'b111);
        tables.write_entry(addr, tables.table_entry(36'h0_0123_4000, 1'b1) | (64'h3 << 48));
        expect_single(1, vaddr + 48'h3000, TYPE_LOAD, FAULT_WALK_ERROR, "table above 2^48");
        apb_expect(REG_ERR_LOG, 32'h0);
        apb_expect(REG_ERR_COUNT, 32'h0);
      end

      // L2 tag parity: an all-zero tag word in way 3 of a page's set
      page = fresh_page();
      vpn = page[47:12];
      array_write(3, vpn[7:0], 64'd0);
      expect_single(2, page, TYPE_LOAD, FAULT_NONE, "lookup over a tag parity error");
      apb_expect(REG_ERR_LOG, err_log(1, 3, vpn[7:0]));
      apb_expect(REG_ERR_COUNT, 32'h1);
      apb_write(REG_ERR_LOG, 32'h1);
      second = page + 48'h10_0000;
      void'(tables.map(second, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      expect_single(0, second, TYPE_LOAD, FAULT_NONE, "lookup after the parity error cleared the way");
      apb_expect(REG_ERR_LOG, 32'h0);
      apb_expect(REG_ERR_COUNT, 32'h1);

      // L2 data parity: a valid tag over a data word with bad parity, in way 7
      page = fresh_page();
      vpn = page[47:12];
      array_write(7, vpn[7:0], odd_parity({32'd0, 2'd0, 1'b1, vpn[35:8]}));
      array_write(19, vpn[7:0], 64'd0);
      expect_single(1, page + 48'h20, TYPE_LOAD, FAULT_NONE, "lookup over a data parity error");
      apb_expect(REG_ERR_LOG, err_log(2, 7, vpn[7:0]));
      apb_expect(REG_ERR_COUNT, 32'h2);
      apb_write(REG_ERR_LOG, 32'h1);

      // tag parity in each L2 way, each way at its own set
      apb_write(REG_ERR_COUNT, 32'h0);
      apb_write(REG_ARRAY_WDATA_LO, 32'h0);
      apb_write(REG_ARRAY_WDATA_HI, 32'h0);
      for (int way = 0; way < 12; way++) begin
        apb_write(REG_ARRAY_SEL, 32'(way) | (32'(8'h80 + way) << 8));
        apb_write(REG_ARRAY_CMD, 32'h2);
      end
      for (int way = 0; way < 12; way++) begin
        logic [47:0] vaddr;
        vaddr = {28'h0_3600_01, 8'(8'h80 + way), 12'd0};
        void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        expect_single(way % 3, vaddr, TYPE_LOAD, FAULT_NONE, "lookup over a tag parity error");
      end
      apb_expect(REG_ERR_LOG, err_log(1, 0, 8'h80) | 32'h8000_0000);
      apb_expect(REG_ERR_COUNT, 32'd12);
      apb_write(REG_ERR_LOG, 32'h1);
      apb_write(REG_ERR_COUNT, 32'h0);

      // data parity in each L2 way: a valid tag over a bad data word
      word = odd_parity({32'd0, 2'd0, 1'b1, 28'h0_3600_02});
      apb_write(REG_ARRAY_WDATA_LO, word[31:0]);
      apb_write(REG_ARRAY_WDATA_HI, word[63:32]);
      for (int way = 0; way < 12; way++) begin
        apb_write(REG_ARRAY_SEL, 32'(way) | (32'(8'hA0 + way) << 8));
        apb_write(REG_ARRAY_CMD, 32'h2);
      end
      apb_write(REG_ARRAY_WDATA_LO, 32'h0);
      apb_write(REG_ARRAY_WDATA_HI, 32'h0);
      for (int way = 0; way < 12; way++) begin
        apb_write(REG_ARRAY_SEL, 32'(12 + way) | (32'(8'hA0 + way) << 8));
        apb_write(REG_ARRAY_CMD, 32'h2);
      end
      for (int way = 0; way < 12; way++) begin
        logic [47:0] vaddr;
        vaddr = {28'h0_3600_02, 8'(8'hA0 + way), 12'd0};
        void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
        expect_single(way % 3, vaddr, TYPE_LOAD, FAULT_NONE, "lookup over a data parity error");
      end
      apb_expect(REG_ERR_LOG, err_log(2, 0, 8'hA0) | 32'h8000_0000);
      apb_expect(REG_ERR_COUNT, 32'd12);
      apb_write(REG_ERR_LOG, 32'h1);
      apb_write(REG_ERR_COUNT, 32'h0);

      // walk-cache parity in all four ways of one PD set
      invalidate(48'd0, 1'b1);
      next_cycle();
      wait_quiet();
      run(300);
      for (int pass = 0; pass < 3; pass++) begin
        for (int region = 0; region < 4; region++) begin
          logic [47:0] vaddr;
          vaddr = {9'(230 + region), 9'(20 + region), 9'd100, 9'(pass), 12'd0};
          void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
          reads = walker.accepted;
          expect_single(region % 3, vaddr, TYPE_LOAD, FAULT_NONE, "walk through a walk-cache set");
          // the PDPT entries in other sets survive the errors at the PD set
          if (pass != 0 && walker.accepted - reads != 2)
            fail($sformatf("walk past a bad walk-cache way read %0d entries, not 2", walker.accepted - reads));
        end
        if (pass == 0) begin
          for (int way = 0; way < 4; way++) array_write(24 + way, 100, 64'd0);
        end else if (pass == 1) begin
          apb_expect(REG_ERR_LOG, err_log(3, 0, 100) | 32'h8000_0000, 32'hFFFF_F0FF);
          apb_expect(REG_ERR_COUNT, 32'd4);
          apb_write(REG_ERR_LOG, 32'h1);
          apb_write(REG_ERR_COUNT, 32'h0);
          for (int way = 0; way < 4; way++) array_write(28 + way, 100, 64'd0);
        end else begin
          apb_expect(REG_ERR_LOG, err_log(4, 0, 100) | 32'h8000_0000, 32'hFFFF_F0FF);
          apb_expect(REG_ERR_COUNT, 32'd4);
          apb_write(REG_ERR_LOG, 32'h1);
          apb_write(REG_ERR_COUNT, 32'h0);
        end
      end

      // walk-cache tag parity at the PD level, data parity at the PDPT level
      walk_base = {9'd201, 9'd17, 9'd85, 9'd0, 12'd0};
      void'(tables.map(walk_base, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      void'(tables.map(walk_base + 48'h1000, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      void'(tables.map(walk_base + 48'h20_0000, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      expect_single(0, walk_base, TYPE_LOAD, FAULT_NONE, "walk that fills the walk cache");
      for (int way = 0; way < 4; way++) array_write(24 + way, walk_base[27:21], 64'd0);
      expect_single(1, walk_base + 48'h1000, TYPE_LOAD, FAULT_NONE, "walk over a walk-cache tag parity error");
      apb_expect(REG_ERR_LOG, err_log(3, 0, walk_base[27:21]), 32'hFFFF_F0FF);
      apb_write(REG_ERR_LOG, 32'h1);
      for (int way = 0; way < 4; way++) array_write(28 + way, walk_base[36:30], 64'd0);
      expect_single(2, walk_base + 48'h20_0000, TYPE_LOAD, FAULT_NONE, "walk over a walk-cache data parity error");
      apb_expect(REG_ERR_LOG, err_log(4, 0, walk_base[36:30]), 32'hFFFF_F0FF);
      apb_expect(REG_ERR_COUNT, 32'h2);
      apb_write(REG_ERR_LOG, 32'h1);
      invalidate(48'd0, 1'b1);
      wait_quiet();

      // array words: every macro written, then read back raw; the high half is
      // shared and read once for each kind of word
      apb_write(REG_ARRAY_WDATA_HI, 32'hC0FF_EE5A);
      for (int macro = 0; macro < 32; macro++) begin
        apb_write(REG_ARRAY_SEL, 32'(macro) | (32'((macro * 37 + 5) & 8'hFF) << 8));
        apb_write(REG_ARRAY_WDATA_LO, 32'(macro * 32'h0101_0101) ^ 32'h9E37_79B9);
        apb_write(REG_ARRAY_CMD, 32'h2);
      end
      for (int macro = 0; macro < 32; macro++) begin
        int index;
        index = (macro * 37 + 5) & 8'hFF;
        if (macro >= 24) index ^= 8'h80;
        apb_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
        apb_write(REG_ARRAY_CMD, 32'h1);
        apb_expect(REG_ARRAY_RDATA_LO, 32'(macro * 32'h0101_0101) ^ 32'h9E37_79B9);
        if (macro == 0 || macro == 12 || macro == 24 || macro == 28) apb_expect(REG_ARRAY_RDATA_HI, 32'hC0FF_EE5A);
      end
      // both command bits set: the word in ARRAY_WDATA, last macro 31's, is written
      apb_write(REG_ARRAY_SEL, 32'h0000_3304);
      apb_write(REG_ARRAY_CMD, 32'h3);
      array_read(4, 8'h33, word);
      if (word != {32'hC0FF_EE5A, 32'(31 * 32'h0101_0101) ^ 32'h9E37_79B9})
        fail($sformatf("ARRAY_CMD with both bits wrote %h", word));
      invalidate(48'd0, 1'b1);
      next_cycle();
      apb_expect(REG_STATUS, 32'h1);
      run(300);
      apb_expect(REG_STATUS, 32'h0);

      // an L2 tag write met by an invalidate-all at each point of its crossing;
      // the invalidate-all after its completion leaves nothing of it
      for (int offset = 0; offset < 64; offset += 4) begin
        apb_command_t command;
        logic [39:0] frame;
        int waited;
        page = fresh_page();
        vpn = page[47:12];
        frame = random_frame();
        array_write(17, vpn[7:0], odd_parity({19'd0, 1'b1, 1'b1, 1'b0, 1'b1, frame}));
        word = odd_parity({32'd0, 2'd0, 1'b1, vpn[35:8]});
        apb_write(REG_ARRAY_SEL, 32'h5 | (32'(vpn[7:0]) << 8));
        apb_write(REG_ARRAY_WDATA_LO, word[31:0]);
        apb_write(REG_ARRAY_WDATA_HI, word[63:32]);
        command.write = 1'b1;
        command.addr  = REG_ARRAY_CMD;
        command.wdata = 32'h2;
        apb_commands.push_back(command);
        waited = 0;
        while (apb_state == 0 && waited < 100) begin
          next_cycle();
          waited++;
        end
        run(offset);
        invalidate(48'd0, 1'b1);
        while (apb_results.size() == 0 && waited < 2000) begin
          next_cycle();
          waited++;
        end
        if (apb_results.size() == 0) begin
          fail("array write beside an invalidation did not complete");
          break;
        end
        result = apb_results.pop_front();
        if (result.slverr || result.aborted) fail("array write beside an invalidation failed");
        invalidate(48'd0, 1'b1);
        next_cycle();
        run(300);
        expect_single(offset % 3, page, TYPE_LOAD, FAULT_NONE, "lookup after an array write and an invalidate-all");
      end

      // a command with neither bit set accesses nothing
      array_read(4, 8'h33, word);
      apb_write(REG_ARRAY_WDATA_LO, 32'h1111_2222);
      apb_write(REG_ARRAY_CMD, 32'h0);
      apb_expect(REG_ARRAY_RDATA_LO, word[31:0]);
      array_read(4, 8'h33, word);
      if (word[31:0] == 32'h1111_2222) fail("ARRAY_CMD of zero wrote the array");

      // the L2 words of a walked page
      page = fresh_page();
      vpn = page[47:12];
      expect_single(0, page, TYPE_LOAD, FAULT_NONE, "page whose L2 words are read");
      found = 0;
      for (int way = 0; way < 12; way++) begin
        logic [31:0] low;
        apb_write(REG_ARRAY_SEL, 32'(way) | (32'(vpn[7:0]) << 8));
        apb_write(REG_ARRAY_CMD, 32'h1);
        apb_read(REG_ARRAY_RDATA_LO, low);
        word = {32'd0, low};
        if (low == {3'b001, vpn[35:8]}) apb_read(REG_ARRAY_RDATA_HI, word[63:32]);
        if (low == {3'b001, vpn[35:8]} && word != odd_parity({32'd0, 2'd0, 1'b1, vpn[35:8]})) begin
          fail($sformatf("L2 tag word %h for VPN %h", word, vpn));
        end else if (low == {3'b001, vpn[35:8]}) begin
          logic [63:0] data;
          logic [63:0] expected;
          logic [51:0] frame;
          found++;
          array_read(12 + way, vpn[7:0], data);
          frame = paddr_of(page);
          expected = odd_parity({19'd0, 1'b1, 1'b1, 1'b0, 1'b1, frame[51:12]});
          if (data != expected) fail($sformatf("L2 data word %h, expected %h", data, expected));
        end else if (low[28] && low[27:0] == vpn[35:8]) begin
          fail($sformatf("L2 tag word %h for VPN %h", low, vpn));
        end
      end
      if (found != 1) fail($sformatf("%0d L2 ways hold the walked page", found));

      // CTRL enables
      apb_write(REG_CTRL, 32'h6);
      reads = walker.accepted;
      single(1, page, TYPE_LOAD, ticket);
      expect_status(ticket, STATUS_MISS, "first lookup after L2_EN changed");
      if (walker.accepted == reads) fail("L1 miss with L2_EN = 0 did not walk");
      evict_l1();
      reads = walker.accepted;
      single(2, page, TYPE_LOAD, ticket);
      if (walker.accepted == reads) fail("L1 miss with L2_EN = 0 did not walk");
      apb_write(REG_CTRL, 32'h4);
      walk_base = {9'd202, 9'd3, 9'd9, 9'd0, 12'd0};
      for (int i = 0; i < 4; i++) void'(tables.map(walk_base + 48'(i) * 48'h1000, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      for (int i = 0; i < 2; i++) begin
        reads = walker.accepted;
        expect_single(i, walk_base + 48'(i) * 48'h1000, TYPE_LOAD, FAULT_NONE, "walk with WC_EN = 0");
        if (walker.accepted - reads != 4) fail($sformatf("walk with the walk cache off read %0d entries", walker.accepted - reads));
      end
      apb_write(REG_CTRL, 32'h7);
      expect_single(2, walk_base + 48'h2000, TYPE_LOAD, FAULT_NONE, "walk that fills the walk cache");
      reads = walker.accepted;
      expect_single(0, walk_base + 48'h3000, TYPE_LOAD, FAULT_NONE, "walk from the walk cache");
      if (walker.accepted - reads != 1) fail($sformatf("walk below a cached PD entry read %0d entries", walker.accepted - reads));

      if (saturate_beside_apb) saturation_check();

      // return check with RET_EN off and on
      ret_percent = 90;
      apb_write(REG_CTRL, 32'h3);
      run(200);
      apb_write(REG_CTRL, 32'h7);
      run(200);
      ret_percent = 40;

      // access during a core reset, then the sweep that follows
      reset_hold = 700;
      run(150);
      apb_access(1'b1, REG_CTRL, 32'h0, result);
      if (!result.slverr) fail("APB write during core reset completed without pslverr");
      apb_access(1'b0, REG_ARRAY_SEL, 32'h0, result);
      if (!result.slverr) fail("APB read during core reset completed without pslverr");
      while (reset_hold != 0) next_cycle();
      run(40);
      apb_expect(REG_STATUS, 32'h1);
      apb_expect(REG_CTRL, 32'h7);
      apb_expect(REG_ARRAY_SEL, 32'h0);
      run(300);
      apb_expect(REG_STATUS, 32'h0);

      // resets that land while an access is crossing: each write is done in full or not at all
      for (int phase = 0; phase < 6; phase++) begin
        apb_command_t command;
        apb_result_t result;
        logic [31:0] value;
        int waited;
        apb_write(REG_ARRAY_WDATA_LO, 32'h0);
        command.write = 1'b1;
        command.addr  = REG_ARRAY_WDATA_LO;
        command.wdata = 32'hC0DE_0000 + 32'(phase);
        apb_commands.push_back(command);
        waited = 0;
        while (apb_state == 0 && waited < 100) begin
          next_cycle();
          waited++;
        end
        run(phase * 7);
        if (phase % 2 == 0) presetn_hold = 3;
        else reset_hold = 40;
        while (apb_results.size() == 0 && waited < 2000) begin
          next_cycle();
          waited++;
        end
        result = apb_results.pop_front();
        while (reset_hold != 0) next_cycle();
        run(120);
        apb_read(REG_ARRAY_WDATA_LO, value);
        if (phase % 2 == 0 && value != 32'h0 && value != command.wdata)
          fail($sformatf("write cut by an APB reset left %h", value));
        if (phase % 2 == 0 && !result.aborted && !result.slverr && value != command.wdata)
          fail($sformatf("write completed across an APB reset but reads %h", value));
        if (phase % 2 == 1 && value != 32'h0) fail($sformatf("register holds %h after a core reset", value));
      end
      wait_quiet();

      // APB reset alone changes no register and no translation
      apb_write(REG_CTRL, 32'h5);
      apb_write(REG_ARRAY_SEL, 32'h0000_4C1A);
      apb_write(REG_ARRAY_WDATA_HI, 32'h1357_9BDF);
      expect_single(0, error_page, TYPE_LOAD, FAULT_WALK_ERROR, "walker error old_word an APB reset");
      page = fresh_page();
      void'(enqueue(1, page, TYPE_LOAD));
      wait_quiet();
      presetn_hold = 4;
      run(100);
      apb_expect(REG_CTRL, 32'h5);
      apb_expect(REG_ARRAY_SEL, 32'h0000_4C1A);
      apb_expect(REG_ARRAY_WDATA_HI, 32'h1357_9BDF);
      apb_expect(REG_ERR_LOG, err_log(5, 0, 0));
      apb_expect(REG_ERR_COUNT, 32'h1);
      single(2, page + 48'h8, TYPE_LOAD, ticket);
      expect_status(ticket, STATUS_HIT, "translation kept over an APB reset");
      apb_write(REG_CTRL, 32'h7);
    endtask

    // RETURN MISMATCH COUNT

    // Stops the returns and waits for the last result.
    task returns_off();
      ret_percent        = 0;
      ret_burst          = 0;
      ret_scripted       = 1'b0;
      ret_differ_percent = -1;
      run(4);
    endtask

    task differing_returns(int count);
      ret_burst = count;
      while (ret_burst != 0) next_cycle();
    endtask

    // Each access starts four pclk cycles after the last, with the bridge
    // idle, so the cycle in which it is performed is known.
    task count_clear(logic [11:0] addr = REG_RET_MISMATCH_COUNT);
      returns_off();
      run(48);
      apb_write(addr, 32'hFFFF_FFFF);
      count_expected = 0;
    endtask

    // An expected count below 0 stands for the differing results since the clear.
    task count_expect(int expected, string what);
      logic [31:0] rdata;
      returns_off();
      run(48);
      if (expected < 0) expected = count_expected > COUNT_LIMIT ? COUNT_LIMIT : count_expected;
      apb_read(REG_RET_MISMATCH_COUNT, rdata);
      if (rdata !== 32'(expected)) fail($sformatf("%s: RET_MISMATCH_COUNT reads %h, expected %h", what, rdata, expected));
    endtask

    task wait_apb_idle();
      count_poll_gap = 0;
      while (apb_state != 0) next_cycle();
    endtask

    // A clearing write whose core cycle w is worked out from the pclk edge that
    // samples its setup phase, with one differing result in each cycle w +
    // offset. Only the results from w on remain counted.
    task clear_beside_results(int offsets[$], string what);
      apb_command_t command;
      apb_result_t result;
      bit placed;
      int expected;
      placed = 1'b0;
      for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
        real edge_offset;
        int edge_cycle;
        returns_off();
        run(48);
        command.write = 1'b1;
        command.addr  = REG_RET_MISMATCH_COUNT;
        command.wdata = 32'hFFFF_FFFF;
        apb_commands.push_back(command);
        while (apb_state != 1) next_cycle();
        edge_offset = pclk_edge_offset[apb_start] + (pclk_edge_ns[apb_start] - pclk_edge_ns[apb_start - 1]);
        edge_cycle  = pclk_edge_cycle[apb_start] + int'($floor(edge_offset / clk_period_ns));
        edge_offset = edge_offset - $floor(edge_offset / clk_period_ns) * clk_period_ns;
        if (edge_offset > EDGE_NS && edge_offset < clk_period_ns - EDGE_NS) begin
          ret_script.delete();
          foreach (offsets[i]) ret_script[edge_cycle + offsets[i]] = 1'b1;
          ret_scripted = 1'b1;
          placed = 1'b1;
        end
        while (apb_results.size() == 0) next_cycle();
        result = apb_results.pop_front();
        if (result.slverr || result.aborted) fail($sformatf("%s: clearing write failed", what));
      end
      if (!placed) fail($sformatf("%s: every pclk edge met a clk edge", what));
      expected = 0;
      foreach (offsets[i]) if (offsets[i] >= 0) expected++;
      count_expect(expected, what);
      count_expected = expected;
    endtask

    // Saturation at one differing result a cycle. The burst leaves the rest of
    // the stimulus as drawn, so other work can run until saturation_check.
    task saturation_start();
      int percent;
      percent = ret_percent;
      count_clear();
      ret_percent = percent;
      ret_burst = COUNT_LIMIT - 1;
    endtask

    task saturation_check();
      logic [31:0] rdata;
      int percent;
      percent = ret_percent;

      // reads on the way
      while (ret_burst > 40000) next_cycle();
      apb_read(REG_RET_MISMATCH_COUNT, rdata);
      while (ret_burst > 20000) next_cycle();
      apb_read(REG_RET_MISMATCH_COUNT, rdata);

      while (ret_burst != 0) next_cycle();
      count_expect(COUNT_LIMIT - 1, "65,534 differing results");
      differing_returns(1);
      count_expect(COUNT_LIMIT, "65,535 differing results");
      differing_returns(1);
      count_expect(COUNT_LIMIT, "65,536 differing results");
      differing_returns(500);
      ret_differ_percent = 0;
      ret_percent = 100;
      run(200);
      count_expect(COUNT_LIMIT, "saturated count after more results");
      clear_beside_results('{-1, 0}, "clear of the saturated count in a result cycle");
      count_clear();
      count_expect(0, "after a clear of the saturated count");
      count_saturated = 1'b1;
      ret_percent = percent;
    endtask

    task test_return_count();
      logic [31:0] rdata;
      logic [63:0] word;
      logic [11:0] unlisted[$];
      logic [31:0] kept[10];
      int first;
      int pattern[$][$];
      apb_command_t command;
      apb_result_t result;

      build_pool(60);

      // mixed traffic, then a clear
      ret_percent = 60;
      count_poll_gap = 6;
      traffic(400, 60, 0);
      wait_apb_idle();
      count_clear();
      count_expect(0, "after a clear");

      // differing results counted, equal ones not, back to back and apart
      ret_script.delete();
      for (int i = 0; i < 24; i++) ret_script[cycle + 4 + i] = i % 3 != 0;
      for (int i = 0; i < 10; i++) ret_script[cycle + 40 + 4 * i] = i % 2 == 1;
      for (int i = 0; i < 16; i++) ret_script[cycle + 90 + i] = 1'b0;
      ret_scripted = 1'b1;
      run(110);
      count_expect(21, "16 back-to-back and 5 single differing results among equal ones");
      ret_percent = 60;
      traffic(300, 60, 0);
      count_expect(-1, "mixed returns");

      // a clear in each cycle around a differing result
      pattern = '{'{-2}, '{-1}, '{0}, '{1}, '{2}, '{-1, 0}, '{0, 1}, '{-2, -1, 0, 1, 2}};
      foreach (pattern[i]) clear_beside_results(pattern[i], $sformatf("clear beside results at %p", pattern[i]));

      // RET_EN = 0 counts nothing
      count_clear();
      differing_returns(7);
      count_expect(7, "7 differing results");
      apb_write(REG_CTRL, 32'h3);
      run(48);
      differing_returns(300);
      ret_percent = 60;
      traffic(200, 60, 0);
      count_expect(7, "differing returns with RET_EN = 0");
      apb_write(REG_CTRL, 32'h7);
      run(48);
      differing_returns(5);
      count_expect(12, "5 more with RET_EN = 1");

      // addresses around the register; paddr[1:0] is ignored
      word = 64'h8123_4567_89AB_CDEF;
      array_write(30, 5, word);
      array_read(30, 5, word);
      apb_expect(REG_ARRAY_RDATA_HI, 32'h8123_4567);
      apb_write(REG_ARRAY_RDATA_HI, 32'hFFFF_FFFF);
      apb_expect(REG_ARRAY_RDATA_HI, 32'h8123_4567);
      count_clear(12'h02A);
      differing_returns(9);
      count_expect(9, "9 differing results");
      for (int low = 1; low < 4; low++) apb_expect(12'h028 | 12'(low), 32'd9);
      wait_quiet();
      for (int i = 0; i < 10; i++) apb_read(12'(4 * i), kept[i]);
      unlisted = '{12'h02C, 12'h030, 12'h02F, 12'h038, 12'h068, 12'h0A8, 12'h128, 12'h228, 12'h428, 12'h828, 12'hFFC};
      foreach (unlisted[i]) begin
        apb_read(unlisted[i], rdata, 1'b1);
        if (rdata != 32'd0) fail($sformatf("unlisted address %h reads %h", unlisted[i], rdata));
        apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
      end
      for (int i = 0; i < 10; i++) apb_expect(12'(4 * i), kept[i]);
      count_expect(9, "after writes of ones to unlisted addresses");
      count_clear(12'h02B);
      differing_returns(3);
      count_expect(3, "3 differing results after a write of ones");

      if (!count_saturated) begin
        saturation_start();
        saturation_check();
      end

      // core reset alone in mixed traffic: the count clears, a differing
      // return in the first accepted cycle counts, and an access in the first
      // pclk cycle after the reset is performed
      ret_burst = 300;
      traffic(300, 60, 0);
      ret_percent = 60;
      traffic(100, 60, 0);
      reset_hold = 6;
      first = cycle + 1 + 6 + 2;
      ret_script.delete();
      for (int c = cycle + 1; c <= first; c++) ret_script[c] = 1'b1;
      ret_scripted = 1'b1;
      while (cycle < first) traffic(1, 60, 0);
      if (first != reset_release_cycle + 2) fail($sformatf("core reset released in cycle %0d, not %0d", reset_release_cycle, first - 2));
      apb_read(REG_RET_MISMATCH_COUNT, rdata);
      if (rdata > 32'd1) fail($sformatf("RET_MISMATCH_COUNT reads %h right after a core reset", rdata));
      wait_quiet();
      count_expect(1, "return in the first cycle after a core reset");

      // APB reset alone in mixed traffic: the count goes on. The bench drops
      // psel as it drives presetn low, so no access may be crossing then.
      count_clear();
      ret_percent = 60;
      count_poll_gap = 6;
      count_poll_writes = 1'b0;
      traffic(200, 60, 0);
      wait_apb_idle();
      traffic(30, 60, 0);
      presetn_hold = 3;
      command.write = 1'b0;
      command.addr  = REG_RET_MISMATCH_COUNT;
      command.wdata = 32'd0;
      apb_commands.push_back(command);
      while (apb_results.size() == 0) traffic(1, 60, 0);
      result = apb_results.pop_front();
      if (result.aborted || result.slverr || result.start_pcycle != presetn_release_pcycle + 2)
        fail($sformatf("first access after an APB reset: aborted %b pslverr %b, started in pclk cycle %0d, release in %0d",
                       result.aborted, result.slverr, result.start_pcycle, presetn_release_pcycle));
      count_poll_gap = 6;
      traffic(200, 60, 0);
      wait_apb_idle();
      count_poll_writes = 1'b1;
      count_expect(-1, "count kept over an APB reset");

      // mixed traffic with reads and clears at known cycles
      ret_percent = 60;
      count_poll_gap = 6;
      traffic(800, 70, 100);
      wait_apb_idle();
      wait_quiet();
    endtask

    // SELF-TEST OF THE MODELS

    task test_selftest();
      logic [47:0] samples[$];
      int checked;

      build_pool(80);
      foreach (pool_pages[i]) samples.push_back(pool_pages[i] + 48'h123);
      samples.push_back(BASE_SPARE + 48'h9_0000_0000);
      samples.push_back(TOP_PAGE);
      checked = 0;

      // walks through the walker model against the reference walk
      foreach (samples[s]) begin
        translation_t expected;
        translation_t results[$];
        logic [35:0] table_frame;
        logic upper;
        bit done;
        logic [63:0] entry;
        bit error;
        logic [51:0] paddr;
        logic [3:0] result;
        bit found;
        expected = tables.translate_now(samples[s]);
        tables.outcomes(samples[s], tables.version, tables.version, 0, results);
        found = 1'b0;
        foreach (results[i]) if (same_translation(results[i], expected)) found = 1'b1;
        if (!found) fail($sformatf("model: %h walk not among its %0d outcomes", samples[s], results.size()));
        table_frame = tables.root_now();
        upper = 1'b1;
        done = 1'b0;
        result = FAULT_NONE;
        paddr = 52'd0;
        for (int l = 0; l < 4 && !done; l++) begin
          logic [47:0] addr;
          int waited;
          addr = {table_frame, samples[s][47 - 9 * l -: 9], 3'b000};
          walker.req_ready = 1'b1;
          walker.step(l * 10, 1'b0, 1'b1, addr, 1'b1);
          waited = 0;
          while (!walker.resp_valid && waited < 20) begin
            walker.step(l * 10 + 1, 1'b0, 1'b0, 48'd0, 1'b1);
            waited++;
          end
          entry = walker.resp_entry;
          error = walker.resp_error;
          walker.step(l * 10 + 2, 1'b0, 1'b0, 48'd0, 1'b1);
          if (error) begin
            result = FAULT_WALK_ERROR;
            done = 1'b1;
          end else if (!entry[0]) begin
            result = FAULT_NOT_PRESENT;
            done = 1'b1;
          end else if (l == 3 || (l > 0 && entry[7])) begin
            paddr = l == 1 ? {entry[51:30], samples[s][29:0]} : l == 2 ? {entry[51:21], samples[s][20:0]}
                           : {entry[51:12], samples[s][11:0]};
            if (paddr != expected.paddr) fail($sformatf("model: %h walks to %h, reference %h", samples[s], paddr, expected.paddr));
            if ((upper & entry[1]) != expected.write || (upper & !entry[1] & entry[6]) != expected.shadow)
              fail($sformatf("model: %h attributes differ", samples[s]));
            done = 1'b1;
          end else if (entry[51:48] != 0) begin
            result = FAULT_WALK_ERROR;
            done = 1'b1;
          end else begin
            upper &= entry[1];
            table_frame = entry[47:12];
          end
        end
        if (result == FAULT_WALK_ERROR && !expected.walk_error) fail($sformatf("model: %h walk error differs", samples[s]));
        if (result == FAULT_NOT_PRESENT && (expected.present || expected.walk_error))
          fail($sformatf("model: %h presence differs", samples[s]));
        checked++;
      end
      collect_model_errors();

      // history: a remap and an A change give the allowed outcomes
      begin
        translation_t results[$];
        logic [47:0] page;
        int old_word;
        page = fresh_page(1'b1, 1'b1, 1'b0);
        old_word = tables.version;
        tables.set_bits(tables.translate_now(page).entry_addr, 64'h20);
        tables.outcomes(page, tables.version, tables.version, 100, results);
        if (results.size() != 2) fail($sformatf("model: A set without a floor gives %0d outcomes", results.size()));
        tables.add_minor_floor(tables.translate_now(page).entry_addr, 100);
        tables.outcomes(page, tables.version, tables.version, 101, results);
        if (results.size() != 1 || !results[0].accessed) fail("model: A set with a floor still allows A = 0");
        remap(page);
        tables.outcomes(page, old_word, tables.version, 102, results);
        if (results.size() != 3) fail($sformatf("model: A set and remap give %0d outcomes", results.size()));
      end

      // permission table against the priority rules
      $readmemh("tests/cases/permission_table.memh", permission_table);
      for (int combo = 0; combo < 16; combo++) begin
        for (int kind = 0; kind < 8; kind++) begin
          translation_t tr;
          tr = leaf_translation(tables.leaf_entry(40'h12345, SIZE_4K, combo[2], combo[1], combo[0]), 3, combo[3],
                                48'h1000, 48'h0);
          if (check_access(tr, 3'(kind), 48'h1000) != permission_table[combo * 8 + kind])
            fail($sformatf("model: permission %0d for combination %0d type %0d, table %0d",
                           check_access(tr, 3'(kind), 48'h1000), combo, kind, permission_table[combo * 8 + kind]));
        end
      end

      // data-cache model: drain, a miss, a locked read, the releasing write
      begin
        int c;
        c = 0;
        dcache.miss_percent = 0;
        dcache.ready_percent = 100;
        dcache.write_word(52'h1000, 64'h55);
        while (!dcache.drained && c < 50) begin
          dcache.step(c, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 52'd0, 64'd0, 1'b1);
          c++;
        end
        while (dcache.drain_done && c < 100) begin
          dcache.step(c, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 52'd0, 64'd0, 1'b1);
          c++;
        end
        dcache.step(c, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 52'h1000, 64'd0, 1'b1);
        c++;
        while (!dcache.resp_valid && c < 150) begin
          dcache.step(c, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 52'd0, 64'd0, 1'b1);
          c++;
        end
        if (dcache.resp_rdata != 64'h55) fail("model: data cache read the wrong word");
        dcache.step(c, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 52'd0, 64'd0, 1'b1);
        c++;
        if (!dcache.locked) fail("model: data cache holds no lock after the read");
        dcache.step(c, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 52'h1000, 64'd0, 1'b1);
        if (dcache.errors.size() != 1) fail("model: read under a lock was not refused");
        dcache.errors.delete();
        c++;
        dcache.step(c, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 52'h1000, 64'h54, 1'b1);
        if (dcache.locked || dcache.read_word(52'h1000) != 64'h54) fail("model: releasing write not taken");
        collect_model_errors();
      end
      $display("self-test: %0d walks compared", checked);
    endtask

    task run_test(string name);
      case (name)
        "workload":    test_workload();
        "random":      test_random();
        "latency":     test_latency();
        "resets":      test_resets();
        "dr1":         test_dr1();
        "dr2":         test_dr2();
        "dr3":         test_dr3();
        "dr4":         test_dr4();
        "token":       test_token();
        "permissions": test_permissions();
        "review2":     test_review2();
        "apb": begin
          saturate_beside_apb = 1'b1;
          test_apb();
          test_return_count();
        end
        "return_count": test_return_count();
        default:       fail($sformatf("no test named %s", name));
      endcase
    endtask


    function void report();
      if (dcache.locked) fail($sformatf("line %h still locked at the end", dcache.lock_addr));
      $display("FIGURE cycles %0d", cycle);
      $display("checked %0d requests, %0d hits, %0d completions, %0d return checks, %0d walker reads, %0d token writes",
               requests.size(), hits_total, completions_total, return_results, walker.accepted, dcache.write_events);
      if (apb_accesses != 0) $display("%0d APB accesses, %0d core cycles each on average", apb_accesses, apb_cycles / apb_accesses);
      if (count_reads != 0) $display("%0d reads of RET_MISMATCH_COUNT judged, %0d of them in a known cycle", count_reads, count_exact_reads);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", error_count);
    endfunction

    task run_named(string name);
      if (name == "selftest") begin
        test_selftest();
      end else begin
        start_run();
        run_test(name);
        wait_quiet();
      end
      report();
    endtask

  endclass

endpackage
