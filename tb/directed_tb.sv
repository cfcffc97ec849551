// Directed tests of the translation block, one chosen by +test.
`timescale 1ns/1ps

module axbridge_directed_tb;

  import axbridge_ref::*;
  import axbridge_bench_pkg::*;

  localparam int  L1_ENTRIES    = 80;
  localparam real CLK_PERIOD_NS = 0.83333;

  // CLOCKS

  logic clk;
  logic pclk;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(CLK_PERIOD_NS * 1000.0 + 0.5);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk starts at an odd phase to the core clock
  initial begin
    pclk = 1'b0;
    #3.137;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // DESIGN PORTS

  logic         rst_n;
  logic         presetn;
  logic         agu0_valid, agu1_valid, agu2_valid;
  logic [47:0]  agu0_vaddr, agu1_vaddr, agu2_vaddr;
  logic [2:0]   agu0_type, agu1_type, agu2_type;
  logic [6:0]   agu0_tag, agu1_tag, agu2_tag;
  logic         agu0_resp_valid, agu1_resp_valid, agu2_resp_valid;
  logic [6:0]   agu0_resp_tag, agu1_resp_tag, agu2_resp_tag;
  logic [1:0]   agu0_resp_status, agu1_resp_status, agu2_resp_status;
  logic [51:0]  agu0_resp_paddr, agu1_resp_paddr, agu2_resp_paddr;
  logic [3:0]   agu0_resp_fault, agu1_resp_fault, agu2_resp_fault;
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
  logic [15:0]  scan_out;

  axbridge_tlb #(
    .L1_ENTRIES (L1_ENTRIES)
  ) dut (.*);

  // RUN STATE

  string        test_name;
  bit           trace;
  int           cycle;
  int           error_count;
  string        first_failure;
  prng          random;
  page_tables   tables;
  walker_model  walker;
  event         cycle_done;
  event         apb_setup_start;         // the pclk edge that begins a setup phase

  int           reset_hold;              // clk cycles of rst_n low still to drive
  bit           rstn_trace[$];
  bit           inv_all_request;
  int           inv_page_cycle;          // cycle of a one-page invalidation, -1 for none
  logic [35:0]  inv_page_vpn;

  typedef struct {
    int          port;
    logic [6:0]  tag;
    logic [47:0] vaddr;
    logic [1:0]  status;
    int          presented;              // cycle on the port
    int          completed;              // cycle on agu_cpl_, -1 before
  } request_t;

  request_t     requests[$];
  logic [47:0]  issue_vaddr[int][$];     // by port
  int           issue_cycle[int][$];     // first cycle allowed, by port
  int           slot_id[3][4];           // request presented on each port, by cycle modulo 4
  bit           tag_busy[3][128];
  int           next_tag[3];
  int           outstanding[int];        // port * 128 + tag to request
  int           latest_request[logic [47:0]];
  int           pending_responses;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_failure = message;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit core_in_reset(int at);
    if (at < 2) return 1'b1;
    if (at - 2 >= rstn_trace.size()) return !rst_n;
    return !rstn_trace[at - 2];
  endfunction

  function automatic logic [39:0] random_frame();
    logic [63:0] value;
    value = random.next();
    return value[39:0];
  endfunction

  function automatic logic [51:0] expected_paddr(logic [47:0] vaddr);
    translation_t result;
    result = tables.translate_now(vaddr);
    return result.paddr;
  endfunction

  // CORE DRIVE

  function automatic void enqueue(int port, logic [47:0] vaddr, int delay = 0);
    issue_vaddr[port].push_back(vaddr);
    issue_cycle[port].push_back(cycle + 1 + delay);
  endfunction

  function automatic void drive_port(int port, bit valid, logic [47:0] vaddr, logic [6:0] tag);
    case (port)
      0: begin
        agu0_valid = valid;
        agu0_vaddr = vaddr;
        agu0_type  = TYPE_LOAD;
        agu0_tag   = tag;
      end
      1: begin
        agu1_valid = valid;
        agu1_vaddr = vaddr;
        agu1_type  = TYPE_LOAD;
        agu1_tag   = tag;
      end
      default: begin
        agu2_valid = valid;
        agu2_vaddr = vaddr;
        agu2_type  = TYPE_LOAD;
        agu2_tag   = tag;
      end
    endcase
  endfunction

  function automatic logic [6:0] allocate_tag(int port);
    for (int i = 0; i < 128; i++) begin
      logic [6:0] tag;
      tag = 7'(next_tag[port] + i);
      if (!tag_busy[port][tag]) begin
        next_tag[port] = tag + 1;
        tag_busy[port][tag] = 1'b1;
        return tag;
      end
    end
    $fatal(1, "no free tag on port %0d", port);
    return 7'd0;
  endfunction

  function automatic void drive_ports();
    for (int port = 0; port < 3; port++) begin
      slot_id[port][cycle % 4] = -1;
      if (issue_vaddr.exists(port) && issue_vaddr[port].size() != 0 && issue_cycle[port][0] <= cycle
          && rst_n && !core_in_reset(cycle)) begin
        request_t request;
        request.port   = port;
        request.tag    = allocate_tag(port);
        request.vaddr  = issue_vaddr[port].pop_front();
        request.status = STATUS_HIT;
        request.presented = cycle;
        request.completed = -1;
        void'(issue_cycle[port].pop_front());
        requests.push_back(request);
        slot_id[port][cycle % 4] = requests.size() - 1;
        latest_request[request.vaddr] = requests.size() - 1;
        pending_responses++;
        drive_port(port, 1'b1, request.vaddr, request.tag);
      end else begin
        drive_port(port, 1'b0, 48'd0, 7'd0);
      end
    end
  endfunction

  function automatic void drive_core();
    rst_n = reset_hold == 0;
    if (reset_hold > 0) reset_hold--;
    rstn_trace.push_back(rst_n);
    drive_ports();
    ptw_inv_valid  = inv_all_request || cycle == inv_page_cycle;
    ptw_inv_all    = inv_all_request;
    ptw_inv_vaddr  = cycle == inv_page_cycle ? inv_page_vpn : 36'd0;
    inv_all_request = 1'b0;
    ptw_req_ready  = walker.req_ready;
    ptw_resp_valid = walker.resp_valid;
    ptw_resp_entry = walker.resp_valid ? walker.resp_entry : 64'd0;
    ptw_resp_error = walker.resp_valid ? walker.resp_error : 1'b0;
  endfunction

  // CORE CHECKS

  function automatic void port_outputs(int port, output logic valid, output logic [6:0] tag,
                                       output logic [1:0] status, output logic [51:0] paddr,
                                       output logic [3:0] fault);
    case (port)
      0: begin
        valid  = agu0_resp_valid;
        tag    = agu0_resp_tag;
        status = agu0_resp_status;
        paddr  = agu0_resp_paddr;
        fault  = agu0_resp_fault;
      end
      1: begin
        valid  = agu1_resp_valid;
        tag    = agu1_resp_tag;
        status = agu1_resp_status;
        paddr  = agu1_resp_paddr;
        fault  = agu1_resp_fault;
      end
      default: begin
        valid  = agu2_resp_valid;
        tag    = agu2_resp_tag;
        status = agu2_resp_status;
        paddr  = agu2_resp_paddr;
        fault  = agu2_resp_fault;
      end
    endcase
  endfunction

  function automatic void check_responses();
    for (int port = 0; port < 3; port++) begin
      logic        valid;
      logic [6:0]  tag;
      logic [1:0]  status;
      logic [51:0] paddr;
      logic [3:0]  fault;
      int          id;
      port_outputs(port, valid, tag, status, paddr, fault);
      id = cycle >= 2 ? slot_id[port][(cycle - 2) % 4] : -1;
      if (id < 0) begin
        if (!core_in_reset(cycle) && valid !== 1'b0) fail($sformatf("port %0d: response with no request", port));
        continue;
      end
      pending_responses--;
      if (valid !== 1'b1 || tag !== requests[id].tag) begin
        fail($sformatf("port %0d: no response with tag %0d to the load of %h", port, requests[id].tag, requests[id].vaddr));
        tag_busy[port][requests[id].tag] = 1'b0;
        continue;
      end
      requests[id].status = status;
      if (trace) $display("TRACE cycle %0d: port %0d tag %0d vaddr %h status %0d paddr %h", cycle, port, tag,
                          requests[id].vaddr, status, paddr);
      case (status)
        STATUS_HIT: begin
          if (paddr !== expected_paddr(requests[id].vaddr) || fault !== FAULT_NONE)
            fail($sformatf("port %0d: hit of %h gave paddr %h fault %0d, expected %h", port, requests[id].vaddr,
                           paddr, fault, expected_paddr(requests[id].vaddr)));
          tag_busy[port][tag] = 1'b0;
        end
        STATUS_MISS: begin
          outstanding[port * 128 + tag] = id;
        end
        STATUS_RETRY: begin
          // the core presents a refused request again in the next cycle
          issue_vaddr[port].push_front(requests[id].vaddr);
          issue_cycle[port].push_front(cycle + 1);
          tag_busy[port][tag] = 1'b0;
        end
        default: begin
          fail($sformatf("port %0d: load of %h answered FAULT %0d", port, requests[id].vaddr, fault));
          tag_busy[port][tag] = 1'b0;
        end
      endcase
    end
  endfunction

  function automatic void check_completion();
    int key;
    int id;
    if (core_in_reset(cycle) || agu_cpl_valid !== 1'b1) return;
    key = int'(agu_cpl_port) * 128 + int'(agu_cpl_tag);
    if (!outstanding.exists(key)) begin
      fail($sformatf("completion on port %0d tag %0d with no miss outstanding", agu_cpl_port, agu_cpl_tag));
      return;
    end
    id = outstanding[key];
    outstanding.delete(key);
    requests[id].completed = cycle;
    tag_busy[requests[id].port][requests[id].tag] = 1'b0;
    if (trace) $display("TRACE cycle %0d: completion port %0d tag %0d vaddr %h fault %0d paddr %h", cycle,
                        agu_cpl_port, agu_cpl_tag, requests[id].vaddr, agu_cpl_fault, agu_cpl_paddr);
    if (agu_cpl_fault !== FAULT_NONE || agu_cpl_paddr !== expected_paddr(requests[id].vaddr))
      fail($sformatf("completion of the load of %h (port %0d): fault %0d paddr %h, expected fault 0 paddr %h",
                     requests[id].vaddr, agu_cpl_port, agu_cpl_fault, agu_cpl_paddr,
                     expected_paddr(requests[id].vaddr)));
  endfunction

  function automatic void sample_core();
    int reads;
    reads = walker.accepted;
    check_completion();
    check_responses();
    walker.step(cycle, !rst_n || core_in_reset(cycle), ptw_req_valid === 1'b1, ptw_req_addr, ptw_resp_ready === 1'b1);
    if (trace && walker.accepted != reads)
      $display("TRACE cycle %0d: walker read %h", cycle, walker.accept_addrs[walker.accept_addrs.size() - 1]);
    while (walker.errors.size() != 0) fail(walker.errors.pop_front());
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge clk);
      cycle++;
      #(CLK_PERIOD_NS * 0.2);
      drive_core();
      #(CLK_PERIOD_NS * 0.6);
      sample_core();
      -> cycle_done;
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  function automatic bit quiet();
    foreach (issue_vaddr[port]) begin
      if (issue_vaddr[port].size() != 0) return 1'b0;
    end
    return pending_responses == 0 && outstanding.size() == 0 && walker.idle();
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(cycle_done);
      waited++;
      if (waited == limit) begin
        fail($sformatf("lookups not finished after %0d cycles: %0d responses and %0d completions outstanding",
                       limit, pending_responses, outstanding.size()));
        return;
      end
    end
  endtask

  // APB MASTER

  // Drives 2 ns after the pclk edge and samples 8 ns after it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    rdata     = 32'd0;
    slverr    = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    -> apb_setup_start;
    #2.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'd0;
    @(posedge pclk);
    #2.0;
    apb_penable = 1'b1;
    for (int waited = 0; waited < 300 && !completed; waited++) begin
      #6.0;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata     = apb_prdata;
        slverr    = apb_pslverr === 1'b1;
      end
      @(posedge pclk);
      #2.0;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit completed;
    apb_access(1'b1, addr, value, unused, slverr, completed);
    if (!completed) fail($sformatf("APB write of %h did not complete", addr));
    else if (slverr) fail($sformatf("APB write of %h completed with pslverr", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit slverr;
    bit completed;
    apb_access(1'b0, addr, 32'd0, value, slverr, completed);
    if (!completed) fail($sformatf("APB read of %h did not complete", addr));
    else if (slverr) fail($sformatf("APB read of %h completed with pslverr", addr));
  endtask

  task automatic array_write(int macro, logic [7:0] index, logic [63:0] word);
    reg_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
    reg_write(REG_ARRAY_WDATA_LO, word[31:0]);
    reg_write(REG_ARRAY_WDATA_HI, word[63:32]);
    reg_write(REG_ARRAY_CMD, 32'h2);
  endtask

  task automatic array_read(int macro, logic [7:0] index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_ARRAY_SEL, 32'(macro) | (32'(index) << 8));
    reg_write(REG_ARRAY_CMD, 32'h1);
    reg_read(REG_ARRAY_RDATA_LO, low);
    reg_read(REG_ARRAY_RDATA_HI, high);
    word = {high, low};
  endtask

  // Out of core reset and no sweep running, as STATUS reads it.
  task automatic wait_ready();
    logic [31:0] status;
    bit slverr;
    bit completed;
    while (reset_hold != 0) @(cycle_done);
    run(4);
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_STATUS, 32'd0, status, slverr, completed);
      if (completed && !slverr && status === 32'd0) return;
      run(40);
    end
    fail("block not ready: STATUS never read 0 without pslverr");
  endtask

  task automatic invalidate_all();
    @(cycle_done);
    inv_all_request = 1'b1;
    run(8);
    wait_ready();
  endtask

  // L2 TAG WORDS

  function automatic logic [63:0] tag_word(logic [27:0] vpn_high, bit valid);
    return odd_parity({32'd0, 2'd0, valid, vpn_high});
  endfunction

  function automatic bit parity_good(logic [63:0] word);
    return ^word === 1'b1;
  endfunction

  task automatic read_set(logic [7:0] set, output logic [63:0] words[12]);
    for (int way = 0; way < 12; way++) array_read(way, set, words[way]);
  endtask

  // TEST: APB READ ACROSS A CORE RESET

  task automatic read_across_reset(logic [11:0] addr);
    int normal;
    int refused;
    normal  = 0;
    refused = 0;
    for (int start = 22; start <= 44; start += 2) begin
      logic [31:0] ctrl;
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      wait_ready();
      reg_write(REG_CTRL, 32'h2);
      reg_read(REG_CTRL, ctrl);
      if (ctrl !== 32'h2) fail($sformatf("CTRL reads %h after a write of 2", ctrl));

      // rst_n falls the given number of clk edges after the pclk edge that
      // begins the setup phase
      fork
        apb_access(1'b0, addr, 32'd0, rdata, slverr, completed);
        begin
          @(apb_setup_start);
          repeat (start) @(posedge clk);
          reset_hold = 3;
        end
      join
      if (trace) $display("TRACE read of %h, rst_n low %0d clk cycles after the setup phase began: completed %b prdata %h pslverr %b",
                          addr, start, completed, rdata, slverr);

      if (!completed) begin
        fail($sformatf("read of %h with rst_n low %0d cycles after the setup phase began did not complete", addr, start));
      end else if (register_listed(addr)) begin
        if (slverr) refused++;
        else if (rdata === 32'h2) normal++;
        else fail($sformatf("read of CTRL with rst_n low %0d cycles after the setup phase began: prdata %h pslverr 0, expected 2 or pslverr",
                            start, rdata));
      end else begin
        if (slverr && rdata === 32'd0) refused++;
        else fail($sformatf("read of unlisted %h with rst_n low %0d cycles after the setup phase began: prdata %h pslverr %b, expected pslverr",
                            addr, start, rdata, slverr));
      end
    end
    $display("NOTE reads of %h across a core reset: %0d completed normally, %0d with pslverr", addr, normal, refused);
  endtask

  task automatic test_apb_read_core_reset();
    read_across_reset(REG_CTRL);
    read_across_reset(12'h11C);
    wait_ready();
  endtask

  // TEST: L2 FILL WAY

  localparam logic [47:0] FILL_BASE  = 48'h0040_0000_0000;
  localparam logic [47:0] EVICT_BASE = 48'h0041_0000_0000;
  localparam int          EVICT_PAGES = 2 * L1_ENTRIES;

  // Eviction pages take sets 0 to EVICT_PAGES-1, so the sets under test lie above them.
  logic [47:0] evict_pages[$];

  function automatic void map_evict_pages();
    for (int i = 0; i < EVICT_PAGES; i++) begin
      logic [47:0] vaddr;
      vaddr = EVICT_BASE + 48'(i) * 48'h1000;
      void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      evict_pages.push_back(vaddr);
    end
  endfunction

  task automatic evict_l1();
    foreach (evict_pages[i]) enqueue(i % 3, evict_pages[i], i / 3);
    wait_quiet();
  endtask

  task automatic fill_case(int variant, logic [7:0] set, int delays[$], int ports[$], string name);
    logic [47:0] pages[$];
    logic [63:0] words[12];
    int          holders[$];
    int          found[$];
    string       layout;

    if (variant != 0) invalidate_all();
    read_set(set, words);
    foreach (words[way]) begin
      if (words[way][28] || !parity_good(words[way]))
        fail($sformatf("%s: set %h way %0d reads %h before the fills, expected an invalid word", name, set, way, words[way]));
    end

    for (int i = 0; i < delays.size(); i++) begin
      logic [47:0] vaddr;
      vaddr = FILL_BASE + 48'(variant) * 48'h100_0000 + 48'(i) * 48'h10_0000 + 48'(set) * 48'h1000;
      void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
      pages.push_back(vaddr);
      found.push_back(0);
    end
    @(cycle_done);
    foreach (pages[i]) enqueue(ports[i], pages[i] + 48'(i * 8), delays[i]);
    wait_quiet();

    // tag words of the set
    read_set(set, words);
    layout = "";
    foreach (words[way]) begin
      int holder;
      holder = -1;
      if (!parity_good(words[way])) begin
        fail($sformatf("%s: set %h way %0d reads %h with bad parity", name, set, way, words[way]));
        continue;
      end
      if (!words[way][28]) continue;
      foreach (pages[i]) begin
        if (words[way][27:0] == pages[i][47:20]) holder = i;
      end
      if (holder < 0 || words[way][62:29] != 34'd0) begin
        fail($sformatf("%s: set %h way %0d holds %h, none of the pages", name, set, way, words[way]));
        continue;
      end
      found[holder]++;
      layout = {layout, $sformatf(" way %0d page %0d", way, holder)};
    end
    begin
      int held;
      held = 0;
      foreach (found[i]) held += found[i] != 0;
      if (held != pages.size())
        fail($sformatf("%s: L2 set %h holds %0d of %0d pages (valid ways:%s)", name, set, held, pages.size(),
                       layout == "" ? " none" : layout));
    end

    // each page again, from the L2
    evict_l1();
    foreach (pages[i]) begin
      int reads;
      int id;
      @(cycle_done);
      reads = walker.accepted;
      enqueue(ports[i], pages[i] + 48'h40);
      wait_quiet();
      id = latest_request[pages[i] + 48'h40];
      if (requests[id].status == STATUS_HIT)
        fail($sformatf("%s: page %0d (%h) still hits the L1 after %0d other pages", name, i, pages[i], EVICT_PAGES));
      else if (walker.accepted != reads)
        fail($sformatf("%s: page %0d (%h) walked again, %0d walker reads", name, i, pages[i], walker.accepted - reads));
    end
  endtask

  task automatic test_l2_fill_way();
    map_evict_pages();
    wait_ready();
    fill_case(0, 8'hA7, '{0, 0, 0}, '{0, 1, 2}, "three pages in one cycle");
    fill_case(1, 8'hB3, '{0, 0}, '{0, 1}, "two pages in one cycle");
    fill_case(2, 8'hC9, '{0, 0, 0, 1, 1, 1}, '{0, 1, 2, 0, 1, 2}, "six pages in two cycles");
    fill_case(3, 8'hE2, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, '{0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2},
              "twelve pages in consecutive cycles");
  endtask

  // TEST: L2 HIT AFTER A WALK

  localparam logic [47:0] LATENCY_BASE = 48'h0043_0000_0000;
  localparam int          L2_HIT_BOUND = 7;

  // Waits for the completion of the latest request to vaddr.
  task automatic wait_completion(logic [47:0] vaddr, output int id);
    id = -1;
    for (int waited = 0; waited < 2000; waited++) begin
      if (latest_request.exists(vaddr) && requests[latest_request[vaddr]].completed >= 0) begin
        id = latest_request[vaddr];
        return;
      end
      @(cycle_done);
    end
    fail($sformatf("load of %h not completed after 2000 cycles", vaddr));
  endtask

  // Page Q is walked into the L2 and pushed out of the L1, then a cold page P
  // is walked. Q is loaded k cycles after P's completion, while P's L2 fill
  // may still be on its way into the macros, and must complete by t+7.
  task automatic hit_after_walk_case(int k);
    logic [47:0] held_page;
    logic [47:0] walked_page;
    logic [47:0] load;
    int          reads;
    int          walked_id;
    int          id;
    int          latency;

    held_page   = LATENCY_BASE + 48'(k) * 48'h100_0000 + 48'(8'hC0 + k) * 48'h1000;
    walked_page = LATENCY_BASE + 48'(k) * 48'h100_0000 + 48'h80_0000 + 48'(8'hE0 + k) * 48'h1000;
    load        = held_page + 48'h18;
    void'(tables.map(held_page, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
    void'(tables.map(walked_page, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));

    // Q into the L2 only
    @(cycle_done);
    reads = walker.accepted;
    enqueue(0, held_page);
    wait_quiet();
    if (walker.accepted == reads) fail($sformatf("k=%0d: first load of Q (%h) was not walked", k, held_page));
    evict_l1();
    run(20);

    // P walked, Q presented k cycles after P's completion
    @(cycle_done);
    reads = walker.accepted;
    enqueue(1, walked_page);
    wait_completion(walked_page, walked_id);
    if (walked_id < 0) return;
    if (walker.accepted == reads) fail($sformatf("k=%0d: load of P (%h) was not walked", k, walked_page));
    reads = walker.accepted;
    enqueue(k % 3, load, k - 1);
    wait_quiet();

    id = latest_request[load];
    if (requests[id].presented != requests[walked_id].completed + k)
      fail($sformatf("k=%0d: Q presented in cycle %0d, expected %0d cycles after P's completion in %0d", k,
                     requests[id].presented, k, requests[walked_id].completed));
    if (requests[id].status == STATUS_HIT) begin
      fail($sformatf("k=%0d: Q (%h) still hits the L1 after %0d other pages", k, held_page, EVICT_PAGES));
      return;
    end
    if (walker.accepted != reads) begin
      fail($sformatf("k=%0d: Q (%h) walked again instead of hitting the L2", k, held_page));
      return;
    end
    latency = requests[id].completed - requests[id].presented;
    $display("NOTE k=%0d: P completed in cycle %0d, Q presented in %0d and completed in %0d (t+%0d)", k,
             requests[walked_id].completed, requests[id].presented, requests[id].completed, latency);
    if (latency > L2_HIT_BOUND)
      fail($sformatf("k=%0d: L2 hit of Q presented in cycle %0d completed in %0d (t+%0d), later than t+%0d", k,
                     requests[id].presented, requests[id].completed, latency, L2_HIT_BOUND));
  endtask

  task automatic test_l2_hit_after_walk();
    map_evict_pages();
    wait_ready();
    for (int k = 1; k <= 10; k++) hit_after_walk_case(k);
  endtask

  // TEST: ERROR COUNT

  localparam logic [47:0] ERROR_BASE = 48'h0042_0000_0000;

  int error_pages;

  function automatic logic [47:0] cold_page(logic [7:0] set);
    logic [47:0] vaddr;
    error_pages++;
    vaddr = ERROR_BASE + 48'(error_pages) * 48'h10_0000 + 48'(set) * 48'h1000;
    void'(tables.map(vaddr, SIZE_4K, random_frame(), 1'b1, 1'b1, 1'b1));
    return vaddr;
  endfunction

  // A bad tag word is the valid tag of a page never mapped with its parity
  // bit inverted. A bad data word lies behind a valid tag word with good
  // parity, either of a page never mapped or, for hit_way, of the first page
  // loaded, so that the lookup matches the way and must still walk.
  task automatic error_case(logic [7:0] set, int tag_ways[$], int data_ways[$], int loads, string name,
                            int hit_way = -1);
    logic [47:0] pages[$];
    int          bad_ways[$];
    logic [31:0] count;
    logic [31:0] log;
    logic [63:0] word;
    logic [63:0] data;
    int          reads;
    int          lowest;
    bit          lowest_tag;
    logic [3:0]  source;
    bit          overflow;

    reg_write(REG_ERR_LOG, 32'h1);
    reg_write(REG_ERR_COUNT, 32'h0);
    reg_read(REG_ERR_LOG, log);
    reg_read(REG_ERR_COUNT, count);
    if (log !== 32'd0 || count !== 32'd0) fail($sformatf("%s: ERR_LOG %h ERR_COUNT %h after clearing", name, log, count));

    for (int port = 0; port < loads; port++) pages.push_back(cold_page(set));

    // bad words
    foreach (tag_ways[i]) array_write(tag_ways[i], set, tag_word(28'hBAD_0000 + 28'(tag_ways[i]), 1'b1) ^ {1'b1, 63'd0});
    foreach (data_ways[i]) begin
      logic [27:0] vpn_high;
      vpn_high = data_ways[i] == hit_way ? pages[0][47:20] : 28'hBAD_0000 + 28'(data_ways[i]);
      array_write(data_ways[i], set, tag_word(vpn_high, 1'b1));
      array_write(12 + data_ways[i], set, odd_parity({19'd0, 4'b1101, random_frame()}) ^ {1'b1, 63'd0});
    end

    @(cycle_done);
    reads = walker.accepted;
    foreach (pages[port]) enqueue(port, pages[port]);
    wait_quiet();
    run(20);
    if (hit_way >= 0 && walker.accepted == reads)
      fail($sformatf("%s: load of %h was not walked, though way %0d has a bad data word", name, pages[0], hit_way));

    // the lowest bad way is logged
    bad_ways = {tag_ways, data_ways};
    lowest = 12;
    lowest_tag = 1'b0;
    foreach (tag_ways[i]) begin
      if (tag_ways[i] < lowest) begin
        lowest = tag_ways[i];
        lowest_tag = 1'b1;
      end
    end
    foreach (data_ways[i]) begin
      if (data_ways[i] < lowest) begin
        lowest = data_ways[i];
        lowest_tag = 1'b0;
      end
    end
    source = lowest_tag ? 4'd1 : 4'd2;
    overflow = bad_ways.size() > 1;

    reg_read(REG_ERR_COUNT, count);
    reg_read(REG_ERR_LOG, log);
    if (count !== 32'(bad_ways.size()))
      fail($sformatf("%s: ERR_COUNT %0d, expected %0d, one per bad word", name, count, bad_ways.size()));
    if (log[0] !== 1'b1) fail($sformatf("%s: ERR_LOG %h is not VALID", name, log));
    if (log[11:8] !== 4'(lowest))
      fail($sformatf("%s: ERR_LOG %h has WAY %0d, expected %0d, the lowest bad way", name, log, log[11:8], lowest));
    if (log[7:4] !== source)
      fail($sformatf("%s: ERR_LOG %h has SOURCE %0d, expected %0d for the %s word of way %0d", name, log, log[7:4],
                     source, lowest_tag ? "tag" : "data", lowest));
    if (log[19:12] !== set) fail($sformatf("%s: ERR_LOG %h has SET %h, expected %h", name, log, log[19:12], set));
    if (log[31] !== overflow)
      fail($sformatf("%s: ERR_LOG %h has OVERFLOW %b, expected %b", name, log, log[31], overflow));
    if (log[30:20] !== 11'd0 || log[3:1] !== 3'd0) fail($sformatf("%s: ERR_LOG %h sets bits outside its fields", name, log));

    // Each bad way is cleared. The load's fill may take it again, so a valid
    // tag word afterwards must be one of the pages loaded, with good data.
    foreach (bad_ways[i]) begin
      bit loaded;
      array_read(bad_ways[i], set, word);
      if (!parity_good(word)) begin
        fail($sformatf("%s: set %h way %0d tag word still reads %h after the lookup", name, set, bad_ways[i], word));
        continue;
      end
      if (!word[28]) continue;
      loaded = 1'b0;
      foreach (pages[j]) loaded |= word[27:0] == pages[j][47:20];
      array_read(12 + bad_ways[i], set, data);
      if (!loaded || !parity_good(data))
        fail($sformatf("%s: set %h way %0d holds tag %h and data %h after the lookup, expected it cleared", name, set,
                       bad_ways[i], word, data));
    end
  endtask

  task automatic test_err_count();
    wait_ready();
    error_case(8'h5A, '{0, 5, 10}, {}, 1, "three bad ways, one load");
    error_case(8'h6B, '{2, 9}, {}, 1, "two bad ways, one load");
    error_case(8'h7C, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, {}, 1, "twelve bad ways, one load");
    error_case(8'h8D, '{7}, {}, 2, "one bad way, two loads in one cycle");
    error_case(8'h9E, '{11}, {}, 1, "bad tag word in way 11 alone");
    error_case(8'hAF, {}, '{11}, 1, "bad data word in way 11 behind a tag that misses");
    error_case(8'h31, {}, '{6}, 1, "bad data word in way 6 behind the tag of the page loaded", 6);
    error_case(8'h42, '{11}, '{4}, 1, "bad data word in way 4, bad tag word in way 11");
    error_case(8'h53, '{3, 11}, '{8}, 1, "bad tag words in ways 3 and 11, bad data word in way 8");
    error_case(8'h64, '{9}, '{2, 11}, 1, "bad data words in ways 2 and 11, bad tag word in way 9");
  endtask

  // Bad tag words in several sets and one load of each set in one cycle, so
  // that lookups find bad ways of other sets while a scrub waits. With
  // inv_delay >= 0 a one-page invalidation of a page never cached comes that
  // many cycles after the loads, and its reads and writes keep the first
  // scrub from the port for a cycle or two.
  localparam logic [47:0] UNCACHED_PAGE = 48'h0044_0000_5000;

  task automatic error_sets_case(logic [7:0] sets[$], int ways[$], string name, int inv_delay = -1);
    logic [47:0] pages[$];
    logic [31:0] count;
    logic [31:0] log;
    logic [63:0] word;
    logic [63:0] data;
    int          logged;

    reg_write(REG_ERR_LOG, 32'h1);
    reg_write(REG_ERR_COUNT, 32'h0);
    reg_read(REG_ERR_LOG, log);
    reg_read(REG_ERR_COUNT, count);
    if (log !== 32'd0 || count !== 32'd0) fail($sformatf("%s: ERR_LOG %h ERR_COUNT %h after clearing", name, log, count));

    foreach (sets[i]) begin
      pages.push_back(cold_page(sets[i]));
      array_write(ways[i], sets[i], tag_word(28'hBAD_0000 + 28'(ways[i]), 1'b1) ^ {1'b1, 63'd0});
    end

    @(cycle_done);
    foreach (pages[port]) enqueue(port, pages[port]);
    if (inv_delay >= 0) begin
      inv_page_cycle = cycle + 1 + inv_delay;
      inv_page_vpn   = UNCACHED_PAGE[47:12];
    end
    wait_quiet();
    run(20);

    reg_read(REG_ERR_COUNT, count);
    reg_read(REG_ERR_LOG, log);
    if (count !== 32'(sets.size()))
      fail($sformatf("%s: ERR_COUNT %0d, expected %0d, one per bad word", name, count, sets.size()));

    // Which lookup reports first is not given, so any bad way may be logged.
    logged = -1;
    foreach (sets[i]) begin
      if (log[19:12] === sets[i] && log[11:8] === 4'(ways[i])) logged = i;
    end
    if (log[0] !== 1'b1) fail($sformatf("%s: ERR_LOG %h is not VALID", name, log));
    if (logged < 0)
      fail($sformatf("%s: ERR_LOG %h has SET %h WAY %0d, none of the bad ways", name, log, log[19:12], log[11:8]));
    if (log[7:4] !== 4'd1) fail($sformatf("%s: ERR_LOG %h has SOURCE %0d, expected 1", name, log, log[7:4]));
    if (log[31] !== 1'b1) fail($sformatf("%s: ERR_LOG %h has OVERFLOW %b, expected 1", name, log, log[31]));
    if (log[30:20] !== 11'd0 || log[3:1] !== 3'd0) fail($sformatf("%s: ERR_LOG %h sets bits outside its fields", name, log));
    $display("NOTE %s: ERR_COUNT %0d, ERR_LOG %h", name, count, log);

    // Each bad way is cleared, or holds the page loaded into its set
    foreach (sets[i]) begin
      array_read(ways[i], sets[i], word);
      if (!parity_good(word)) begin
        fail($sformatf("%s: set %h way %0d tag word still reads %h after the lookups", name, sets[i], ways[i], word));
        continue;
      end
      if (!word[28]) continue;
      array_read(12 + ways[i], sets[i], data);
      if (word[27:0] != pages[i][47:20] || !parity_good(data))
        fail($sformatf("%s: set %h way %0d holds tag %h and data %h after the lookups, expected it cleared", name,
                       sets[i], ways[i], word, data));
    end
  endtask

  task automatic test_err_two_sets();
    wait_ready();
    error_sets_case('{8'h5A, 8'h6B}, '{2, 5}, "two sets, ways 2 and 5, ports 0 and 1");
    error_sets_case('{8'h7C, 8'h8D, 8'h9E}, '{2, 5, 9}, "three sets, ways 2, 5 and 9, ports 0 to 2");

    // invalidation in each cycle around the lookups
    for (int delay = 0; delay <= 8; delay++) begin
      logic [7:0] base;
      base = 8'h20 + 8'(delay * 8);
      error_sets_case('{base, base + 8'd3}, '{2, 5},
                      $sformatf("two sets, invalidation %0d cycles after the loads", delay), delay);
      base = 8'hA0 + 8'(delay * 8);
      error_sets_case('{base, base + 8'd3, base + 8'd5}, '{2, 5, 9},
                      $sformatf("three sets, invalidation %0d cycles after the loads", delay), delay);
    end
  endtask

  // MAIN

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");

    // every input known from time zero
    rst_n         = 1'b0;
    presetn       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
    for (int port = 0; port < 3; port++) drive_port(port, 1'b0, 48'd0, 7'd0);
    dc_drain_done = 1'b0;
    dc_req_ready  = 1'b1;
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

    cycle             = -1;
    error_count       = 0;
    reset_hold        = 10;
    inv_all_request   = 1'b0;
    inv_page_cycle    = -1;
    inv_page_vpn      = 36'd0;
    pending_responses = 0;
    error_pages       = 0;
    for (int port = 0; port < 3; port++) begin
      next_tag[port] = 0;
      for (int i = 0; i < 4; i++) slot_id[port][i] = -1;
      for (int tag = 0; tag < 128; tag++) tag_busy[port][tag] = 1'b0;
    end

    // walker answers each read in 1 to 6 cycles and is always ready
    random = new(seed);
    tables = new();
    tables.set_root(tables.new_table(0));
    ptw_root = tables.root_now();
    walker = new(tables, random);
    walker.ready_percent = 100;
    walker.latency_min   = 1;
    walker.latency_max   = 6;

    fork
      core_loop();
      begin
        repeat (3) @(posedge pclk);
        #2.0;
        presetn = 1'b1;
      end
    join_none

    case (test_name)
      "apb_read_core_reset": test_apb_read_core_reset();
      "l2_fill_way":         test_l2_fill_way();
      "err_count":           test_err_count();
      "l2_hit_after_walk":   test_l2_hit_after_walk();
      "err_two_sets":        test_err_two_sets();
      default:               fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_quiet();

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failed expectations, first: %s", test_name, error_count, first_failure);
    $finish;
  end

  // WATCHDOG

  initial begin : watchdog
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycle_limit=%d", limit));
    #1;
    #(real'(limit) * CLK_PERIOD_NS);
    $display("ERROR watchdog: still running after %0d cycles", limit);
    $display("BENCH FAIL %s (watchdog)", test_name);
    $finish;
  end

endmodule
