`timescale 1ns/1ps

module axbridge_tlb_tb;

  import axbridge_ref::*;
  import axbridge_bench_pkg::*;
  import axbridge_tests_pkg::*;

  // CLOCKS

  real  period_ns;
  real  clk_high_ns;
  real  clk_low_ns;
  logic clk;
  logic pclk;

  initial begin
    int period_ps;
    period_ns = 0.83333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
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

  axbridge_tlb dut (.*);

  // PIN COPIES

  tlb_bench bench;

  function automatic void drive_core_pins();
    rst_n          = bench.rst_n;
    scan_en        = bench.scan_en;
    scan_in        = bench.scan_in;
    agu0_valid     = bench.req_valid[0];
    agu0_vaddr     = bench.req_vaddr[0];
    agu0_type      = bench.req_kind[0];
    agu0_tag       = bench.req_tag[0];
    agu1_valid     = bench.req_valid[1];
    agu1_vaddr     = bench.req_vaddr[1];
    agu1_type      = bench.req_kind[1];
    agu1_tag       = bench.req_tag[1];
    agu2_valid     = bench.req_valid[2];
    agu2_vaddr     = bench.req_vaddr[2];
    agu2_type      = bench.req_kind[2];
    agu2_tag       = bench.req_tag[2];
    dc_drain_done  = bench.dc_drain_done;
    dc_req_ready   = bench.dc_req_ready;
    dc_resp_valid  = bench.dc_resp_valid;
    dc_resp_rdata  = bench.dc_resp_rdata;
    dc_resp_miss   = bench.dc_resp_miss;
    dc_ret_valid   = bench.dc_ret_valid;
    dc_ret_tag     = bench.dc_ret_tag;
    dc_ret_pop     = bench.dc_ret_pop;
    dc_ret_addr    = bench.dc_ret_addr;
    ft_in_data     = bench.ft_in_data;
    ft_in_ecc      = bench.ft_in_ecc;
    ft_in_ctrl     = bench.ft_in_ctrl;
    ptw_req_ready  = bench.ptw_req_ready;
    ptw_resp_valid = bench.ptw_resp_valid;
    ptw_resp_entry = bench.ptw_resp_entry;
    ptw_resp_error = bench.ptw_resp_error;
    ptw_root       = bench.ptw_root;
    ptw_inv_valid  = bench.ptw_inv_valid;
    ptw_inv_all    = bench.ptw_inv_all;
    ptw_inv_vaddr  = bench.ptw_inv_vaddr;
  endfunction

  function automatic void drive_apb_pins();
    presetn     = bench.presetn;
    apb_psel    = bench.apb_psel;
    apb_penable = bench.apb_penable;
    apb_pwrite  = bench.apb_pwrite;
    apb_paddr   = bench.apb_paddr;
    apb_pwdata  = bench.apb_pwdata;
  endfunction

  function automatic void sample_core_pins();
    bench.resp_valid[0]          = agu0_resp_valid;
    bench.resp_tag[0]            = agu0_resp_tag;
    bench.resp_status[0]         = agu0_resp_status;
    bench.resp_paddr[0]          = agu0_resp_paddr;
    bench.resp_fault[0]          = agu0_resp_fault;
    bench.resp_valid[1]          = agu1_resp_valid;
    bench.resp_tag[1]            = agu1_resp_tag;
    bench.resp_status[1]         = agu1_resp_status;
    bench.resp_paddr[1]          = agu1_resp_paddr;
    bench.resp_fault[1]          = agu1_resp_fault;
    bench.resp_valid[2]          = agu2_resp_valid;
    bench.resp_tag[2]            = agu2_resp_tag;
    bench.resp_status[2]         = agu2_resp_status;
    bench.resp_paddr[2]          = agu2_resp_paddr;
    bench.resp_fault[2]          = agu2_resp_fault;
    bench.agu_cpl_valid          = agu_cpl_valid;
    bench.agu_cpl_port           = agu_cpl_port;
    bench.agu_cpl_tag            = agu_cpl_tag;
    bench.agu_cpl_paddr          = agu_cpl_paddr;
    bench.agu_cpl_fault          = agu_cpl_fault;
    bench.dc_drain_req           = dc_drain_req;
    bench.dc_req_valid           = dc_req_valid;
    bench.dc_req_write           = dc_req_write;
    bench.dc_req_lock            = dc_req_lock;
    bench.dc_req_paddr           = dc_req_paddr;
    bench.dc_req_wdata           = dc_req_wdata;
    bench.dc_resp_ready          = dc_resp_ready;
    bench.dc_ret_ready           = dc_ret_ready;
    bench.dc_ret_result_valid    = dc_ret_result_valid;
    bench.dc_ret_result_tag      = dc_ret_result_tag;
    bench.dc_ret_result_mismatch = dc_ret_result_mismatch;
    bench.ft_out_data            = ft_out_data;
    bench.ft_out_ecc             = ft_out_ecc;
    bench.ft_out_ctrl            = ft_out_ctrl;
    bench.ptw_req_valid          = ptw_req_valid;
    bench.ptw_req_addr           = ptw_req_addr;
    bench.ptw_resp_ready         = ptw_resp_ready;
  endfunction

  function automatic void sample_apb_pins();
    bench.apb_prdata  = apb_prdata;
    bench.apb_pready  = apb_pready;
    bench.apb_pslverr = apb_pslverr;
  endfunction

  // MAIN

  initial begin : main
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench = new();
    bench.period_ns = 0.83333;
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.test_name = test_name;
    bench.seed      = seed;
    bench.trace     = $test$plusargs("trace");
    if (!$value$plusargs("error_limit=%d", bench.error_limit)) bench.error_limit = 40;
    bench.setup_run();
    drive_core_pins();
    drive_apb_pins();
    fork
      forever begin
        @(posedge clk);
        bench.cycle++;
        bench.mark_clk_edge($realtime);
        #(bench.period_ns * 0.2);
        bench.drive_cycle();
        drive_core_pins();
        #(period_ns * 0.6);
        sample_core_pins();
        bench.sample_cycle();
        -> bench.cycle_done;
      end
      forever begin
        @(posedge pclk);
        bench.pcycle++;
        bench.mark_pclk_edge($realtime);
        #2.0;
        bench.apb_drive();
        drive_apb_pins();
        #6.0;
        sample_apb_pins();
        bench.apb_sample();
      end
    join_none
    bench.run_named(test_name);
    $finish;
  end

  // WATCHDOG

  initial begin : watchdog
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycle_limit=%d", limit));
    #1;
    #(real'(limit) * bench.period_ns);
    $display("ERROR watchdog: still running after %0d cycles", limit);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
