--- a/model/axbridge_ref.sv
+++ b/model/axbridge_ref.sv
@@ -48,6 +48,9 @@
   localparam logic [11:0] REG_ARRAY_CMD      = 12'h01C;
   localparam logic [11:0] REG_ARRAY_RDATA_LO = 12'h020;
   localparam logic [11:0] REG_ARRAY_RDATA_HI = 12'h024;
+  localparam logic [11:0] REG_RET_MISMATCH_COUNT = 12'h028;
+
+  localparam int COUNT_LIMIT = 16'hFFFF;
 
   typedef struct {
     bit        walk_error;
@@ -79,6 +82,11 @@
         && a.dirty == b.dirty && a.size == b.size && a.entry_addr == b.entry_addr;
   endfunction
 
+  // Addresses of the register map; any other completes with pslverr.
+  function automatic bit register_listed(logic [11:0] addr);
+    return addr[11:2] <= REG_RET_MISMATCH_COUNT[11:2];
+  endfunction
+
   function automatic bit is_token(logic [2:0] kind);
     return kind == TYPE_TOKEN_SET || kind == TYPE_TOKEN_CLR;
   endfunction
@@ -470,5 +478,104 @@
     endfunction
 
   endclass
+
+  // A clear of the return mismatch count, by a write or by a core reset, that
+  // acted in one cycle of low to high.
+  typedef struct {
+    int low;
+    int high;
+    bit optional;      // a write cut by an APB reset, performed or not
+  } count_clear_t;
+
+  // Return mismatch count against the result output of every cycle. A read
+  // is judged against every count that its own span and the spans of the
+  // clears before it allow.
+  class mismatch_count;
+    int           totals[$];   // counted results before each cycle
+    count_clear_t clears[$];   // in the order of their last cycle
+
+    function new();
+      totals.push_back(0);
+    endfunction
+
+    // Called once a cycle from cycle 0 with dc_ret_result_mismatch.
+    function void step(int cycle, bit counted);
+      if (cycle != totals.size() - 1) $fatal(1, "mismatch count stepped in cycle %0d", cycle);
+      totals.push_back(totals[cycle] + int'(counted));
+    endfunction
+
+    // A clear in cycle c keeps the result of cycle c, so a read in cycle r
+    // returns the results of cycles c to r-1. A reset clears the same way,
+    // since no result is counted in reset.
+    function int count(int clear_cycle, int read_cycle);
+      int value;
+      value = totals[read_cycle] - totals[clear_cycle];
+      return value > COUNT_LIMIT ? COUNT_LIMIT : value;
+    endfunction
+
+    function void clear(int low, int high, bit optional = 1'b0);
+      count_clear_t span;
+      int place;
+      span.low      = low;
+      span.high     = high;
+      span.optional = optional;
+
+      // a reset of many cycles is one clear at its last cycle
+      place = clears.size();
+      if (place != 0 && low == high && !optional && !clears[place - 1].optional
+          && clears[place - 1].low == low - 1 && clears[place - 1].high == low - 1) begin
+        clears[place - 1] = span;
+        return;
+      end
+      while (place != 0 && clears[place - 1].high > high) place--;
+      clears.insert(place, span);
+    endfunction
+
+    // Counts that a read performed in one cycle of low to high may return.
+    // When one clear alone decides the read, its span narrows to the cycles
+    // that give the value read.
+    function bit allowed(int value, int low, int high, output int least, output int most);
+      bit ok;
+      bit single;
+      int first_clear;
+      int last_clear;
+      ok = 1'b0;
+      single = 1'b1;
+      least = COUNT_LIMIT;
+      most = 0;
+      first_clear = -1;
+      last_clear = -1;
+      for (int r = low; r <= high; r++) begin
+        int considered;
+        considered = 0;
+        for (int i = clears.size() - 1; i >= 0; i--) begin
+          int from;
+          int to;
+          if (clears[i].low >= r) continue;
+          if (i != clears.size() - 1) single = 1'b0;
+          considered++;
+          from = clears[i].low;
+          to = clears[i].high < r ? clears[i].high : r - 1;
+          if (count(to, r) < least) least = count(to, r);
+          if (count(from, r) > most) most = count(from, r);
+          for (int c = from; c <= to; c++) begin
+            if (count(c, r) != value) continue;
+            ok = 1'b1;
+            if (i != clears.size() - 1) continue;
+            if (first_clear < 0 || c < first_clear) first_clear = c;
+            if (c > last_clear) last_clear = c;
+          end
+          if (!clears[i].optional && clears[i].high < r) break;
+        end
+        if (considered != 1) single = 1'b0;
+      end
+      if (ok && single && first_clear >= 0) begin
+        clears[clears.size() - 1].low  = first_clear;
+        clears[clears.size() - 1].high = last_clear;
+      end
+      return ok;
+    endfunction
+
+  endclass
 
 endpackage
--- a/tb/axbridge_tlb_tb.sv
+++ b/tb/axbridge_tlb_tb.sv
@@ -225,6 +225,7 @@
       forever begin
         @(posedge clk);
         bench.cycle++;
+        bench.mark_clk_edge($realtime);
         #(bench.period_ns * 0.2);
         bench.drive_cycle();
         drive_core_pins();
@@ -236,6 +237,7 @@
       forever begin
         @(posedge pclk);
         bench.pcycle++;
+        bench.mark_pclk_edge($realtime);
         #2.0;
         bench.apb_drive();
         drive_apb_pins();
--- a/tb/axbridge_tests_pkg.sv
+++ b/tb/axbridge_tests_pkg.sv
@@ -176,6 +176,19 @@
     int           ret_enable_settle;       // RET_EN may be either value until this cycle
     int           return_results;
 
+    // return mismatch count
+    mismatch_count count_model;
+    int           count_expected;          // differing results since the last clear, from the stimulus
+    int           count_reads;
+    int           count_exact_reads;
+    int           ret_differ_percent;      // -1 for the drawn mix of equal and differing values
+    int           ret_burst;               // differing returns still to drive, one a cycle
+    bit           ret_scripted;            // returns only in the cycles of ret_script
+    bit           ret_script[int];         // cycle to values differ
+    int           last_core_reset;         // last cycle in core reset
+    bit           saturate_beside_apb;     // test_apb drives the saturation case alongside its accesses
+    bit           count_saturated;
+
     bit           trace;                   // print every response, completion and walker read
     int           error_limit;             // errors printed
 
@@ -362,6 +375,7 @@
       dc_ret_tag    = slot.tag;
       dc_ret_pop    = random.next();
       dc_ret_addr   = noise[7] ? dc_ret_pop : (noise[8] ? dc_ret_pop ^ (64'd1 << noise[14:9]) : random.next());
+      if (ret_burst > 0 || ret_scripted || ret_differ_percent >= 0) steer_return(slot, noise[14:9]);
       slot.differ   = dc_ret_pop != dc_ret_addr;
       return_slots[cycle % 4] = slot;
 
@@ -374,6 +388,24 @@
       feed_slots[cycle % 4] = feed;
     endfunction
 
+    // Directed returns replace the drawn ones after the same draws, so the
+    // rest of the stimulus stays as the seed gives it.
+    function void steer_return(inout return_slot_t slot, input logic [5:0] bit_index);
+      bit differ;
+      if (ret_burst > 0) begin
+        slot.valid = 1'b1;
+        differ = 1'b1;
+        ret_burst--;
+      end else if (ret_scripted) begin
+        slot.valid = ret_script.exists(cycle);
+        differ = slot.valid ? ret_script[cycle] : 1'b0;
+      end else begin
+        differ = random.percent(ret_differ_percent);
+      end
+      dc_ret_valid = slot.valid;
+      dc_ret_addr  = differ ? dc_ret_pop ^ (64'd1 << bit_index) : dc_ret_pop;
+    endfunction
+
     function void drive_cycle();
       rst_n = reset_hold == 0;
       if (reset_hold > 0) reset_hold--;
@@ -623,8 +655,9 @@
     function void check_completion();
       int key;
       int id;
+      if (cycle < JUDGE_FROM) return;
       if (agu_cpl_valid !== 1'b1) begin
-        if (cycle >= JUDGE_FROM && (agu_cpl_valid !== 1'b0 || agu_cpl_port !== 2'd0 || agu_cpl_tag !== 7'd0
+        if ((agu_cpl_valid !== 1'b0 || agu_cpl_port !== 2'd0 || agu_cpl_tag !== 7'd0
                                     || agu_cpl_paddr !== 52'd0 || agu_cpl_fault !== 4'd0))
           fail($sformatf("completion outputs %b %h %h %h %h while not valid", agu_cpl_valid, agu_cpl_port,
                          agu_cpl_tag, agu_cpl_paddr, agu_cpl_fault));
@@ -714,12 +747,21 @@
         else allowed = dc_ret_result_mismatch === 1'b0 || dc_ret_result_mismatch === slot.differ;
         if (!allowed) fail($sformatf("return check mismatch %b, values differ %b, RET_EN %b", dc_ret_result_mismatch,
                                      slot.differ, ret_enable));
+        if (cycle >= ret_enable_settle ? slot.differ && ret_enable : dc_ret_result_mismatch === 1'b1) count_expected++;
       end else if (dc_ret_result_valid !== 1'b0 || dc_ret_result_tag !== 7'd0 || dc_ret_result_mismatch !== 1'b0) begin
         fail($sformatf("return check result %b %h %b with no request due", dc_ret_result_valid, dc_ret_result_tag,
                        dc_ret_result_mismatch));
       end
     endfunction
 
+    function void step_count_model();
+      count_model.step(cycle, dc_ret_result_mismatch === 1'b1);
+      if (core_in_reset(cycle)) begin
+        count_model.clear(cycle, cycle);
+        last_core_reset = cycle;
+      end
+    endfunction
+
     function void check_feedthrough();
       feed_slot_t slot;
       logic [11:0] ctrl;
@@ -838,6 +880,7 @@
         foreach (outstanding[key]) finish_request(outstanding[key], STATE_LOST);
         outstanding.delete();
         ret_enable = 1'b1;
+        count_expected = 0;
       end
       foreach (recent_done[i]) begin
         if (requests[recent_done[i]].completed >= cycle - 4) keep.push_back(recent_done[i]);
@@ -865,6 +908,7 @@
       check_completion();
       check_responses();
       check_return_results();
+      step_count_model();
       check_feedthrough();
       discard = !rst_n || core_in_reset(cycle);
       walker.step(cycle, discard, ptw_req_valid === 1'b1, ptw_req_addr, ptw_resp_ready === 1'b1);
@@ -914,6 +958,107 @@
     apb_command_t apb_current;
     int           apb_start;
     prng          apb_random;
+    bit           apb_background;          // the current access is a poll of RET_MISMATCH_COUNT
+    int           apb_pop_cycle;
+    int           apb_done_pcycle;         // last completion or cut
+    bit           apb_done_clean;          // it completed with no core reset near it
+    int           count_poll_gap;          // most pclk cycles from the last access to a poll, 0 for no polls
+    int           count_poll_wait;
+    bit           count_poll_writes;       // one poll in four clears the count
+
+    // clock edges, for the core cycle in which an APB request is seen
+    realtime      clk_edge_ns;
+    real          clk_period_ns;
+    realtime      pclk_edge_ns[$];         // by pclk cycle
+    int           pclk_edge_cycle[$];      // by pclk cycle: core cycle in which its edge falls
+    real          pclk_edge_offset[$];     // by pclk cycle: ns after that core cycle's edge
+
+    function void mark_clk_edge(realtime now);
+      clk_period_ns = now - clk_edge_ns;
+      clk_edge_ns = now;
+    endfunction
+
+    function void mark_pclk_edge(realtime now);
+      pclk_edge_ns.push_back(now);
+      pclk_edge_cycle.push_back(cycle);
+      pclk_edge_offset.push_back(now - clk_edge_ns);
+    endfunction
+
+    // A request raised at the pclk edge that starts pclk cycle q passes the
+    // two synchronizer flops and is performed two core cycles after the cycle
+    // of that edge. An edge within EDGE_NS of a clk edge may fall on either side.
+    localparam real EDGE_NS = 0.01;
+
+    function void request_cycles(int q, output int low, output int high);
+      low  = pclk_edge_cycle[q] + 2;
+      high = low;
+      if (pclk_edge_offset[q] < EDGE_NS) low--;
+      if (pclk_edge_offset[q] > clk_period_ns - EDGE_NS) high++;
+    endfunction
+
+    // Core cycles in which the current access may have been performed. The
+    // request rises at the edge that samples the setup phase, or, right after
+    // an access, once the acknowledge of that access has fallen and been
+    // synchronized, at the third edge after its completion. Near a reset or
+    // a cut access the span runs to the completion.
+    function void access_cycles(output int low, output int high);
+      int request;
+      int unused;
+      request = apb_start + 1;
+      if (request < apb_done_pcycle + 3) request = apb_done_pcycle + 3;
+      request_cycles(apb_start + 1, low, unused);
+      if (apb_done_clean && presetn_release_pcycle <= apb_done_pcycle && last_core_reset < low - 60) begin
+        request_cycles(request, low, high);
+      end else begin
+        high = cycle;
+      end
+    endfunction
+
+    // A read of RET_MISMATCH_COUNT at any of its byte addresses, or a
+    // clearing write.
+    function apb_command_t count_poll();
+      apb_command_t command;
+      logic [63:0] noise;
+      noise = apb_random.next();
+      command.write = count_poll_writes && noise[1:0] == 2'd0;
+      command.addr  = REG_RET_MISMATCH_COUNT | 12'(noise[3:2]);
+      command.wdata = noise[63:32];
+      return command;
+    endfunction
+
+    function bit count_poll_due();
+      return count_poll_gap != 0 && pcycle >= apb_done_pcycle + count_poll_wait;
+    endfunction
+
+    // Register map, pslverr and the return mismatch count, for every access.
+    function void judge_access(apb_result_t result);
+      int low;
+      int high;
+      int least;
+      int most;
+      least = 0;
+      most = 0;
+      access_cycles(low, high);
+      if (!register_listed(apb_current.addr)) begin
+        if (!result.slverr) fail($sformatf("APB access to unlisted %h completed without pslverr", apb_current.addr));
+        if (result.rdata != 32'd0) fail($sformatf("APB read of unlisted %h gave %h", apb_current.addr, result.rdata));
+        return;
+      end
+      if (result.slverr) begin
+        if (last_core_reset < low - 60) fail($sformatf("APB access to %h completed with pslverr out of reset", apb_current.addr));
+        return;
+      end
+      if (apb_current.addr[11:2] != REG_RET_MISMATCH_COUNT[11:2]) return;
+      if (apb_current.write) begin
+        count_model.clear(low, high);
+        return;
+      end
+      count_reads++;
+      if (low == high) count_exact_reads++;
+      if (result.rdata[31:16] != 16'd0 || !count_model.allowed(int'(result.rdata), low, high, least, most))
+        fail($sformatf("RET_MISMATCH_COUNT reads %h, performed in cycles %0d to %0d, in which the model allows %h to %h",
+                       result.rdata, low, high, 16'(least), 16'(most)));
+    endfunction
 
     function bit apb_in_reset(int at);
       if (at < 2) return 1'b1;
@@ -930,14 +1075,22 @@
         apb_result_t result;
         result = '{default: 0};
         result.aborted = 1'b1;
-        apb_results.push_back(result);
+        if (!apb_background) apb_results.push_back(result);
+        // the core half may still perform a cut write
+        if (apb_current.write && apb_current.addr[11:2] == REG_RET_MISMATCH_COUNT[11:2])
+          count_model.clear(apb_pop_cycle, cycle + 60, 1'b1);
+        apb_done_pcycle = pcycle;
+        apb_done_clean  = 1'b0;
+        count_poll_wait = 1 + apb_random.below(count_poll_gap);
         apb_state = 0;
       end
       case (apb_state)
         0: begin
-          if (apb_commands.size() != 0 && presetn && presetn_hold == 0 && !apb_in_reset(pcycle)) begin
-            apb_current = apb_commands.pop_front();
+          if ((apb_commands.size() != 0 || count_poll_due()) && presetn && presetn_hold == 0 && !apb_in_reset(pcycle)) begin
+            apb_background = apb_commands.size() == 0;
+            apb_current = apb_background ? count_poll() : apb_commands.pop_front();
             apb_start   = pcycle;
+            apb_pop_cycle = cycle;
             apb_psel    = 1'b1;
             apb_penable = 1'b0;
             apb_pwrite  = apb_current.write;
@@ -977,7 +1130,11 @@
         result.aborted      = 1'b0;
         result.start_pcycle = apb_start;
         result.end_cycle    = cycle;
-        apb_results.push_back(result);
+        judge_access(result);
+        if (!apb_background) apb_results.push_back(result);
+        apb_done_pcycle = pcycle;
+        apb_done_clean  = last_core_reset < apb_pop_cycle - 60;
+        count_poll_wait = 1 + apb_random.below(count_poll_gap);
         apb_state = 0;
       end
     endfunction
@@ -1209,6 +1366,24 @@
       ret_enable            = 1'b1;
       ret_enable_settle     = 0;
       return_results        = 0;
+      count_expected        = 0;
+      count_reads           = 0;
+      count_exact_reads     = 0;
+      ret_differ_percent    = -1;
+      ret_burst             = 0;
+      ret_scripted          = 1'b0;
+      last_core_reset       = 0;
+      saturate_beside_apb   = 1'b0;
+      count_saturated       = 1'b0;
+      apb_background        = 1'b0;
+      apb_pop_cycle         = 0;
+      apb_done_pcycle       = -1;
+      apb_done_clean        = 1'b0;
+      count_poll_gap        = 0;
+      count_poll_wait       = 1;
+      count_poll_writes     = 1'b1;
+      clk_edge_ns           = 0.0;
+      clk_period_ns         = period_ns;
       hits_total            = 0;
       apb_accesses          = 0;
       apb_cycles            = 0;
@@ -1233,6 +1408,7 @@
       random     = new(seed);
       apb_random = new(seed + 1000);
       tables     = new();
+      count_model = new();
       walker     = new(tables, random);
       dcache     = new(random);
       build_common();
@@ -1582,6 +1758,7 @@
     endtask
 
     task test_workload();
+      count_poll_gap = 6;
       build_pool(110);
       throughput_window(240, 1'b1);
       ret_percent = 60;
@@ -1592,6 +1769,7 @@
     endtask
 
     task test_random();
+      count_poll_gap = 6;
       build_pool(140);
       walker.ready_percent  = 60;
       walker.latency_max    = 8;
@@ -2931,7 +3109,8 @@
       apb_expect(REG_ARRAY_RDATA_HI, 32'h0);
 
       // addresses outside the map, and the ignored low address bits
-      apb_read(12'h028, rdata, 1'b1);
+      apb_read(REG_RET_MISMATCH_COUNT, rdata);
+      apb_read(12'h02C, rdata, 1'b1);
       if (rdata != 32'd0) fail($sformatf("unlisted address reads %h", rdata));
       apb_read(12'hFFC, rdata, 1'b1);
       apb_write(12'h02C, 32'hFFFF_FFFF, 1'b1);
@@ -2960,6 +3139,7 @@
       apb_write(REG_ERR_LOG, 32'hFFFF_FFFF);
       apb_expect(REG_ERR_LOG, 32'h0);
       apb_expect(12'h01F, 32'h0);
+      if (saturate_beside_apb) saturation_start();
 
       // error log from walker errors: first error, overflow, RW1C and the count
       error_page = fresh_page();
@@ -3239,6 +3419,8 @@
       expect_single(0, walk_base + 48'h3000, TYPE_LOAD, FAULT_NONE, "walk from the walk cache");
       if (walker.accepted - reads != 1) fail($sformatf("walk below a cached PD entry read %0d entries", walker.accepted - reads));
 
+      if (saturate_beside_apb) saturation_check();
+
       // return check with RET_EN off and on
       ret_percent = 90;
       apb_write(REG_CTRL, 32'h3);
@@ -3317,6 +3499,257 @@
       apb_write(REG_CTRL, 32'h7);
     endtask
 
+    // RETURN MISMATCH COUNT
+
+    // Stops the returns and waits for the last result.
+    task returns_off();
+      ret_percent        = 0;
+      ret_burst          = 0;
+      ret_scripted       = 1'b0;
+      ret_differ_percent = -1;
+      run(4);
+    endtask
+
+    task differing_returns(int count);
+      ret_burst = count;
+      while (ret_burst != 0) next_cycle();
+    endtask
+
+    // Each access starts four pclk cycles after the last, with the bridge
+    // idle, so the cycle in which it is performed is known.
+    task count_clear(logic [11:0] addr = REG_RET_MISMATCH_COUNT);
+      returns_off();
+      run(48);
+      apb_write(addr, 32'hFFFF_FFFF);
+      count_expected = 0;
+    endtask
+
+    // An expected count below 0 stands for the differing results since the clear.
+    task count_expect(int expected, string what);
+      logic [31:0] rdata;
+      returns_off();
+      run(48);
+      if (expected < 0) expected = count_expected > COUNT_LIMIT ? COUNT_LIMIT : count_expected;
+      apb_read(REG_RET_MISMATCH_COUNT, rdata);
+      if (rdata !== 32'(expected)) fail($sformatf("%s: RET_MISMATCH_COUNT reads %h, expected %h", what, rdata, expected));
+    endtask
+
+    task wait_apb_idle();
+      count_poll_gap = 0;
+      while (apb_state != 0) next_cycle();
+    endtask
+
+    // A clearing write whose core cycle w is worked out from the pclk edge that
+    // samples its setup phase, with one differing result in each cycle w +
+    // offset. Only the results from w on remain counted.
+    task clear_beside_results(int offsets[$], string what);
+      apb_command_t command;
+      apb_result_t result;
+      bit placed;
+      int expected;
+      placed = 1'b0;
+      for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
+        real edge_offset;
+        int edge_cycle;
+        returns_off();
+        run(48);
+        command.write = 1'b1;
+        command.addr  = REG_RET_MISMATCH_COUNT;
+        command.wdata = 32'hFFFF_FFFF;
+        apb_commands.push_back(command);
+        while (apb_state != 1) next_cycle();
+        edge_offset = pclk_edge_offset[apb_start] + (pclk_edge_ns[apb_start] - pclk_edge_ns[apb_start - 1]);
+        edge_cycle  = pclk_edge_cycle[apb_start] + int'($floor(edge_offset / clk_period_ns));
+        edge_offset = edge_offset - $floor(edge_offset / clk_period_ns) * clk_period_ns;
+        if (edge_offset > EDGE_NS && edge_offset < clk_period_ns - EDGE_NS) begin
+          ret_script.delete();
+          foreach (offsets[i]) ret_script[edge_cycle + offsets[i]] = 1'b1;
+          ret_scripted = 1'b1;
+          placed = 1'b1;
+        end
+        while (apb_results.size() == 0) next_cycle();
+        result = apb_results.pop_front();
+        if (result.slverr || result.aborted) fail($sformatf("%s: clearing write failed", what));
+      end
+      if (!placed) fail($sformatf("%s: every pclk edge met a clk edge", what));
+      expected = 0;
+      foreach (offsets[i]) if (offsets[i] >= 0) expected++;
+      count_expect(expected, what);
+      count_expected = expected;
+    endtask
+
+    // Saturation at one differing result a cycle. The burst leaves the rest of
+    // the stimulus as drawn, so other work can run until saturation_check.
+    task saturation_start();
+      int percent;
+      percent = ret_percent;
+      count_clear();
+      ret_percent = percent;
+      ret_burst = COUNT_LIMIT - 1;
+    endtask
+
+    task saturation_check();
+      logic [31:0] rdata;
+      int percent;
+      percent = ret_percent;
+
+      // reads on the way
+      while (ret_burst > 40000) next_cycle();
+      apb_read(REG_RET_MISMATCH_COUNT, rdata);
+      while (ret_burst > 20000) next_cycle();
+      apb_read(REG_RET_MISMATCH_COUNT, rdata);
+
+      while (ret_burst != 0) next_cycle();
+      count_expect(COUNT_LIMIT - 1, "65,534 differing results");
+      differing_returns(1);
+      count_expect(COUNT_LIMIT, "65,535 differing results");
+      differing_returns(1);
+      count_expect(COUNT_LIMIT, "65,536 differing results");
+      differing_returns(500);
+      ret_differ_percent = 0;
+      ret_percent = 100;
+      run(200);
+      count_expect(COUNT_LIMIT, "saturated count after more results");
+      clear_beside_results('{-1, 0}, "clear of the saturated count in a result cycle");
+      count_clear();
+      count_expect(0, "after a clear of the saturated count");
+      count_saturated = 1'b1;
+      ret_percent = percent;
+    endtask
+
+    task test_return_count();
+      logic [31:0] rdata;
+      logic [63:0] word;
+      logic [11:0] unlisted[$];
+      logic [31:0] kept[10];
+      int first;
+      int pattern[$][$];
+      apb_command_t command;
+      apb_result_t result;
+
+      build_pool(60);
+
+      // mixed traffic, then a clear
+      ret_percent = 60;
+      count_poll_gap = 6;
+      traffic(400, 60, 0);
+      wait_apb_idle();
+      count_clear();
+      count_expect(0, "after a clear");
+
+      // differing results counted, equal ones not, back to back and apart
+      ret_script.delete();
+      for (int i = 0; i < 24; i++) ret_script[cycle + 4 + i] = i % 3 != 0;
+      for (int i = 0; i < 10; i++) ret_script[cycle + 40 + 4 * i] = i % 2 == 1;
+      for (int i = 0; i < 16; i++) ret_script[cycle + 90 + i] = 1'b0;
+      ret_scripted = 1'b1;
+      run(110);
+      count_expect(21, "16 back-to-back and 5 single differing results among equal ones");
+      ret_percent = 60;
+      traffic(300, 60, 0);
+      count_expect(-1, "mixed returns");
+
+      // a clear in each cycle around a differing result
+      pattern = '{'{-2}, '{-1}, '{0}, '{1}, '{2}, '{-1, 0}, '{0, 1}, '{-2, -1, 0, 1, 2}};
+      foreach (pattern[i]) clear_beside_results(pattern[i], $sformatf("clear beside results at %p", pattern[i]));
+
+      // RET_EN = 0 counts nothing
+      count_clear();
+      differing_returns(7);
+      count_expect(7, "7 differing results");
+      apb_write(REG_CTRL, 32'h3);
+      run(48);
+      differing_returns(300);
+      ret_percent = 60;
+      traffic(200, 60, 0);
+      count_expect(7, "differing returns with RET_EN = 0");
+      apb_write(REG_CTRL, 32'h7);
+      run(48);
+      differing_returns(5);
+      count_expect(12, "5 more with RET_EN = 1");
+
+      // addresses around the register; paddr[1:0] is ignored
+      word = 64'h8123_4567_89AB_CDEF;
+      array_write(30, 5, word);
+      array_read(30, 5, word);
+      apb_expect(REG_ARRAY_RDATA_HI, 32'h8123_4567);
+      apb_write(REG_ARRAY_RDATA_HI, 32'hFFFF_FFFF);
+      apb_expect(REG_ARRAY_RDATA_HI, 32'h8123_4567);
+      count_clear(12'h02A);
+      differing_returns(9);
+      count_expect(9, "9 differing results");
+      for (int low = 1; low < 4; low++) apb_expect(12'h028 | 12'(low), 32'd9);
+      wait_quiet();
+      for (int i = 0; i < 10; i++) apb_read(12'(4 * i), kept[i]);
+      unlisted = '{12'h02C, 12'h030, 12'h02F, 12'h038, 12'h068, 12'h0A8, 12'h128, 12'h228, 12'h428, 12'h828, 12'hFFC};
+      foreach (unlisted[i]) begin
+        apb_read(unlisted[i], rdata, 1'b1);
+        if (rdata != 32'd0) fail($sformatf("unlisted address %h reads %h", unlisted[i], rdata));
+        apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
+      end
+      for (int i = 0; i < 10; i++) apb_expect(12'(4 * i), kept[i]);
+      count_expect(9, "after writes of ones to unlisted addresses");
+      count_clear(12'h02B);
+      differing_returns(3);
+      count_expect(3, "3 differing results after a write of ones");
+
+      if (!count_saturated) begin
+        saturation_start();
+        saturation_check();
+      end
+
+      // core reset alone in mixed traffic: the count clears, a differing
+      // return in the first accepted cycle counts, and an access in the first
+      // pclk cycle after the reset is performed
+      ret_burst = 300;
+      traffic(300, 60, 0);
+      ret_percent = 60;
+      traffic(100, 60, 0);
+      reset_hold = 6;
+      first = cycle + 1 + 6 + 2;
+      ret_script.delete();
+      for (int c = cycle + 1; c <= first; c++) ret_script[c] = 1'b1;
+      ret_scripted = 1'b1;
+      while (cycle < first) traffic(1, 60, 0);
+      if (first != reset_release_cycle + 2) fail($sformatf("core reset released in cycle %0d, not %0d", reset_release_cycle, first - 2));
+      apb_read(REG_RET_MISMATCH_COUNT, rdata);
+      if (rdata > 32'd1) fail($sformatf("RET_MISMATCH_COUNT reads %h right after a core reset", rdata));
+      wait_quiet();
+      count_expect(1, "return in the first cycle after a core reset");
+
+      // APB reset alone in mixed traffic: the count goes on. The bench drops
+      // psel as it drives presetn low, so no access may be crossing then.
+      count_clear();
+      ret_percent = 60;
+      count_poll_gap = 6;
+      count_poll_writes = 1'b0;
+      traffic(200, 60, 0);
+      wait_apb_idle();
+      traffic(30, 60, 0);
+      presetn_hold = 3;
+      command.write = 1'b0;
+      command.addr  = REG_RET_MISMATCH_COUNT;
+      command.wdata = 32'd0;
+      apb_commands.push_back(command);
+      while (apb_results.size() == 0) traffic(1, 60, 0);
+      result = apb_results.pop_front();
+      if (result.aborted || result.slverr || result.start_pcycle != presetn_release_pcycle + 2)
+        fail($sformatf("first access after an APB reset: aborted %b pslverr %b, started in pclk cycle %0d, release in %0d",
+                       result.aborted, result.slverr, result.start_pcycle, presetn_release_pcycle));
+      count_poll_gap = 6;
+      traffic(200, 60, 0);
+      wait_apb_idle();
+      count_poll_writes = 1'b1;
+      count_expect(-1, "count kept over an APB reset");
+
+      // mixed traffic with reads and clears at known cycles
+      ret_percent = 60;
+      count_poll_gap = 6;
+      traffic(800, 70, 100);
+      wait_apb_idle();
+      wait_quiet();
+    endtask
+
     // SELF-TEST OF THE MODELS
 
     task test_selftest();
@@ -3473,7 +3906,12 @@
         "token":       test_token();
         "permissions": test_permissions();
         "review2":     test_review2();
-        "apb":         test_apb();
+        "apb": begin
+          saturate_beside_apb = 1'b1;
+          test_apb();
+          test_return_count();
+        end
+        "return_count": test_return_count();
         default:       fail($sformatf("no test named %s", name));
       endcase
     endtask
@@ -3485,6 +3923,7 @@
       $display("checked %0d requests, %0d hits, %0d completions, %0d return checks, %0d walker reads, %0d token writes",
                requests.size(), hits_total, completions_total, return_results, walker.accepted, dcache.write_events);
       if (apb_accesses != 0) $display("%0d APB accesses, %0d core cycles each on average", apb_accesses, apb_cycles / apb_accesses);
+      if (count_reads != 0) $display("%0d reads of RET_MISMATCH_COUNT judged, %0d of them in a known cycle", count_reads, count_exact_reads);
       if (error_count == 0) $display("BENCH PASS");
       else $display("BENCH FAIL (%0d errors)", error_count);
     endfunction
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -8,6 +8,8 @@
   localparam int  CORE_ACTED  = 3;        // first judged clk cycle: pin register, stage, margin
   localparam int  APB_ACTED   = 3;
   localparam int  AFTER       = 400;      // clk cycles judged after release, past the L2 sweep
+  localparam int  READ_AT     = 10;       // pclk cycle that starts the read of RET_MISMATCH_COUNT
+  localparam int  READ_LIMIT  = 12;       // pclk cycles for it to complete
 
   logic clk;
   logic pclk;
@@ -203,19 +205,55 @@
   end
 
   // APB DOMAIN
-  int apb_cycle;
-  int apb_errors;
+  // One read of RET_MISMATCH_COUNT (0x28), started well after both resets
+  // have acted, must complete with known data of zero and no pslverr.
+  int          apb_cycle;
+  int          apb_errors;
+  int          read_errors;
+  bit          read_done;
+  logic [31:0] read_data;
+  logic        read_error;
 
   initial begin
     string names;
-    apb_cycle  = 0;
-    apb_errors = 0;
+    apb_cycle   = 0;
+    apb_errors  = 0;
+    read_errors = 0;
+    read_done   = 1'b0;
     while (!core_done) begin
       @(posedge pclk);
       apb_cycle++;
       #2.0;
       if (apb_cycle == APB_LOW) presetn = 1'b1;
+
+      // read of 0x28
+      if (apb_cycle == READ_AT) begin
+        apb_psel   = 1'b1;
+        apb_paddr  = 12'h028;
+        apb_pwrite = 1'b0;
+      end else if (apb_psel && read_done) begin
+        apb_psel    = 1'b0;
+        apb_penable = 1'b0;
+        apb_paddr   = 12'd0;
+      end else if (apb_psel) begin
+        apb_penable = 1'b1;
+      end
       #6.0;
+      if (apb_psel && apb_penable && !read_done && apb_pready === 1'b1) begin
+        read_done  = 1'b1;
+        read_data  = apb_prdata;
+        read_error = apb_pslverr;
+        if (read_data !== 32'd0 || read_error !== 1'b0) begin
+          read_errors++;
+          $display("ERROR pclk cycle %0d: RET_MISMATCH_COUNT read gave prdata %h pslverr %b", apb_cycle, read_data,
+                   read_error);
+        end
+      end
+      if (apb_cycle == READ_AT + READ_LIMIT && !read_done) begin
+        read_errors++;
+        $display("ERROR pclk cycle %0d: RET_MISMATCH_COUNT read not complete after %0d pclk cycles", apb_cycle,
+                 READ_LIMIT);
+      end
       if (apb_cycle >= APB_ACTED) begin
         names = unknown_apb_outputs();
         if (names != "") begin
@@ -224,11 +262,16 @@
         end
       end
     end
-    if (core_errors + apb_errors == 0) begin
-      $display("RESET X PASS: %0d clk and %0d pclk cycles, no control output unknown after reset acted",
-               core_cycle - CORE_ACTED + 1, apb_cycle - APB_ACTED + 1);
+    if (!read_done && read_errors == 0) begin
+      read_errors++;
+      $display("ERROR RET_MISMATCH_COUNT read not complete when the run ended at pclk cycle %0d", apb_cycle);
+    end
+    if (core_errors + apb_errors + read_errors == 0) begin
+      $display("RESET X PASS: %0d clk and %0d pclk cycles, no control output unknown after reset acted, 0x28 reads %h",
+               core_cycle - CORE_ACTED + 1, apb_cycle - APB_ACTED + 1, read_data);
     end else begin
-      $error("RESET X FAIL: %0d clk and %0d pclk cycles with an unknown control output", core_errors, apb_errors);
+      $error("RESET X FAIL: %0d clk and %0d pclk cycles with an unknown control output, %0d errors in the read of 0x28",
+             core_errors, apb_errors, read_errors);
     end
     $finish;
   end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,7 +16,9 @@
 =============================  ==============================================
 ``model/axbridge_ref.sv``      codes, fault priority, token value, page tables
                                with their history, and the set of results a
-                               walk may give between two table versions
+                               walk may give between two table versions; the
+                               register map and the return mismatch count of
+                               every cycle
 ``tb/axbridge_bench_pkg.sv``   walker model, data-cache model with the lock
                                and the drain handshake, random generator
 ``tb/axbridge_tests_pkg.sv``   scoreboard, port drivers, APB master, core
@@ -66,6 +68,11 @@
   APB ``prdata`` and ``pslverr`` only in a completing cycle, ``pready`` low
   in APB reset. ``scan_out`` is not judged, because in a netlist with
   stitched chains it shows the last flop of each chain.
+* Every completed APB access: ``pslverr`` and zero read data at every address
+  not listed, and no ``pslverr`` at a listed one unless a core reset came
+  within 60 cycles. Each read of ``RET_MISMATCH_COUNT`` must give a count
+  that the model allows for the cycles in which the read may have been
+  performed, after the clears and resets before it.
 
 The reference model keeps every page-table write with a version. A request
 may see any table state from the last invalidation (or root change, or core
@@ -82,7 +89,8 @@
 through ``tools/sim/run_bench.sh``. Adding ``+trace`` prints every response,
 completion, invalidation and walker read. ``+test=selftest`` checks the
 reference model against the walker model, the data-cache model and the
-permission table without looking at the design.
+permission table without looking at the design. ``+test=return_count`` runs
+the cases of ``RET_MISMATCH_COUNT`` from the apb run alone.
 
 =====================  =========================================================
 run                    checks
@@ -91,10 +99,13 @@
 ``+seed=1``            three ports hit every cycle (``FIGURE
                        hit_translations_per_cycle``, must be 3.00); 2,500
                        cycles of mixed traffic with tokens, return checks,
-                       remaps and one invalidate-all; a second hit window
+                       remaps and one invalidate-all; a second hit window;
+                       a read or clear of ``RET_MISMATCH_COUNT`` five
+                       ``pclk`` cycles after each APB access
 ``+test=random``       heavier traffic with walker and data-cache back-pressure,
 ``+seed=2``            frequent remaps, a root change and invalidations in
-                       consecutive cycles
+                       consecutive cycles; ``RET_MISMATCH_COUNT`` read and
+                       cleared as in workload
 ``+test=latency``      L1 hit in t+2 on each port; uncontended L2 hit
                        (``FIGURE l2_hit_completion_cycles``, cycles after t+2,
                        at most 7) with no walker read; walk latency; DR-9
@@ -161,7 +172,15 @@
                        resets that land while an access is crossing, APB reset
                        alone; an L2 tag write met by an invalidate-all at 16
                        points of its crossing, then an invalidate-all and a
-                       lookup of its page
+                       lookup of its page. Then ``RET_MISMATCH_COUNT``:
+                       differing and equal results, a clear two cycles before
+                       to two cycles after a result, ``RET_EN`` = 0, 0x28
+                       against 0x24, 0x2C, 0x30 and the addresses one bit
+                       away, core reset and APB reset alone in traffic with
+                       an access in the first cycle after each. The 65,535
+                       results back to back of the saturation case are
+                       driven during the register accesses above
+                       (``tests/cases/return_mismatch_count.rst``)
 =====================  =========================================================
 
 Reset and scan checks
@@ -176,9 +195,12 @@
 and from the third cycle of each clock on, through 400 ``clk`` cycles after
 the release, no control output may be unknown: every valid, ready and request
 output, ``dc_req_write``, ``dc_req_lock``, the three ``resp_status`` outputs,
-all of ``agu_cpl_``, ``apb_pready`` and ``apb_pslverr``. Files given as
-arguments replace the design files of the same name, which is how a changed
-module is tried::
+all of ``agu_cpl_``, ``apb_pready`` and ``apb_pslverr``. A read of
+``RET_MISMATCH_COUNT`` is started in ``pclk`` cycle 10, after both resets
+have acted, and must complete within 12 ``pclk`` cycles with known read data
+of zero and ``apb_pslverr`` low, so that the count's reset is seen from
+unknown values too. Files given as arguments replace the design files of the
+same name, which is how a changed module is tried::
 
     tools/sim/reset_x.sh
     tools/sim/reset_x.sh build/try/token_sequencer.sv
@@ -231,6 +253,14 @@
   valid and ready output is low in exactly those cycles.
 * A request presented in the same cycle as an invalidation may still get
   the old translation.
+* An APB request is raised at the ``pclk`` edge that samples the setup
+  phase, or at the third ``pclk`` edge after the completion of the access
+  before, once that access's acknowledge has fallen. The core domain
+  performs it two cycles after the cycle in which that edge falls, through
+  the two-flop synchronizer. The bench takes this cycle as exact with no
+  core reset in the 60 cycles before and no APB reset since the access
+  before. Otherwise a register access may have been performed in any cycle
+  from the setup edge to its completion.
 
 Results
 -------
@@ -257,6 +287,9 @@
 apb                    59,887  1.19 s      1.56 s
 =====================  ======  ==========  ===========
 
+With the ``RET_MISMATCH_COUNT`` cases of release 1.2 the apb run takes 86,417
+cycles, 3.0 s in Verilator.
+
 ==========================================  =======
 figure                                      value
 ==========================================  =======
--- /dev/null
+++ b/tests/cases/return_mismatch_count.rst
@@ -0,0 +1,72 @@
+Return mismatch count
+=====================
+
+``RET_MISMATCH_COUNT`` at 0x28, added in release 1.2, counts the return-check
+results with ``dc_ret_result_mismatch`` = 1 and saturates at 0xFFFF. The
+cases below run in ``+test=apb`` after its register cases, and
+``+test=return_count`` runs them alone. They drive the return port
+themselves, so every count that they expect is known from the stimulus. Each
+such count is read with the returns stopped and the bridge idle, and the
+reference model also judges every read of 0x28 against the result output of
+each cycle.
+
+Clear in the cycle of a result
+------------------------------
+
+Setup: the bridge has been idle for four ``pclk`` cycles. A write of
+0xFFFFFFFF to 0x28 is queued, and its setup phase is sampled by the ``pclk``
+edge that falls in cycle e. The write is performed in cycle w = e+2. When
+that edge falls within 10 ps of a ``clk`` edge, the write is done again at a
+later edge.
+
+=======  ======================================================================
+cycle    event
+=======  ======================================================================
+w+d-2    ``dc_ret_valid`` with ``pop`` != ``addr``, for each d of the case
+w+d      its result with ``dc_ret_result_mismatch`` = 1
+w        the clearing write is performed
+=======  ======================================================================
+
+The cases are d = -2, -1, 0, 1 and 2 alone, then d in {-1, 0}, {0, 1} and
+{-2, -1, 0, 1, 2}, and {-1, 0} once more on a saturated count.
+
+Expected: the write completes without ``pslverr``, and the count read after
+it is the number of results with d >= 0, so a write in the cycle of a result
+leaves 1.
+
+Other cases
+-----------
+
+* Mixed returns and lookups, then a clear: 0.
+* 16 differing results among 8 equal ones back to back, 5 single differing
+  results among 5 equal ones, then 16 equal ones: 21. Then 300 cycles of
+  mixed returns and lookups: the number of differing results among them.
+* 7 differing results, then ``CTRL.RET_EN`` = 0 with 300 differing results
+  back to back and 200 cycles of mixed traffic, then ``RET_EN`` = 1 and 5
+  more: 7, still 7, then 12.
+* Addresses, with a count of 9 and no returns. 0x28 to 0x2B read 9 without
+  ``pslverr``. 0x2C, 0x2F, 0x30, 0xFFC and the unlisted addresses one bit
+  away from 0x28 (0x38, 0x68, 0xA8, 0x128, 0x228, 0x428, 0x828) complete
+  with ``pslverr`` and read 0, and a write of 0xFFFFFFFF to each changes
+  neither the count nor any register from 0x00 to 0x24. 0x24 reads the last
+  array word read and ignores a write. A write of 0xFFFFFFFF to 0x2B clears
+  the count, and 3 differing results then read exactly 0x00000003.
+* 65,534 differing results back to back: 0xFFFE. One more: 0xFFFF. One
+  more, 500 more and 200 equal results: still 0xFFFF. The count is read on
+  the way when 40,000 and 20,000 results remain, or at once where fewer
+  remain. In ``+test=apb`` the burst
+  starts after the checks of the register fields and runs during the error
+  log, array and enable cases, which neither reset the core nor clear
+  ``RET_EN``. This saves about 52,000 of its 65,535 cycles.
+* Core reset alone: ``rst_n`` is held low for 6 cycles in mixed traffic and
+  sampled high again in cycle k. A differing return is presented in every
+  cycle up to k+2, the first in which the block accepts one, and none after.
+  A read of 0x28 started in the first ``pclk`` cycle after k+2 completes
+  without ``pslverr`` and reads 0 or 1. The count is then 1.
+* APB reset alone: ``presetn`` is held low for 3 ``pclk`` cycles in mixed
+  traffic, with no access crossing. A read of 0x28 starts two ``pclk``
+  cycles after ``presetn`` is sampled high and completes without
+  ``pslverr``. After 200 more cycles the count is every differing result
+  since the clear before the reset.
+* 800 cycles of mixed traffic with a read or a clearing write of 0x28 five
+  ``pclk`` cycles after each access, judged by the model.
