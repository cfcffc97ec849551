`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS      = 0.83333;
  localparam int  CORE_LOW    = 8;        // clk cycles with rst_n low
  localparam int  APB_LOW     = 4;        // pclk cycles with presetn low
  localparam int  CORE_ACTED  = 3;        // first judged clk cycle: pin register, stage, margin
  localparam int  APB_ACTED   = 3;
  localparam int  AFTER       = 400;      // clk cycles judged after release, past the L2 sweep
  localparam int  READ_AT     = 10;       // pclk cycle that starts the read of RET_MISMATCH_COUNT
  localparam int  READ_LIMIT  = 12;       // pclk cycles for it to complete

  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase to the core clock
  initial begin
    pclk = 1'b0;
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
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

  // INPUTS
  // Every input is known from time zero, so any unknown output comes from
  // state that the reset does not reach.
  initial begin
    rst_n          = 1'b0;
    presetn        = 1'b0;
    agu0_valid     = 1'b0;
    agu1_valid     = 1'b0;
    agu2_valid     = 1'b0;
    agu0_vaddr     = 48'd0;
    agu1_vaddr     = 48'd0;
    agu2_vaddr     = 48'd0;
    agu0_type      = 3'd0;
    agu1_type      = 3'd0;
    agu2_type      = 3'd0;
    agu0_tag       = 7'd0;
    agu1_tag       = 7'd0;
    agu2_tag       = 7'd0;
    dc_drain_done  = 1'b0;
    dc_req_ready   = 1'b1;
    dc_resp_valid  = 1'b0;
    dc_resp_rdata  = 64'd0;
    dc_resp_miss   = 1'b0;
    dc_ret_valid   = 1'b0;
    dc_ret_tag     = 7'd0;
    dc_ret_pop     = 64'd0;
    dc_ret_addr    = 64'd0;
    ft_in_data     = 256'd0;
    ft_in_ecc      = 32'd0;
    ft_in_ctrl     = 12'd0;
    ptw_req_ready  = 1'b1;
    ptw_resp_valid = 1'b0;
    ptw_resp_entry = 64'd0;
    ptw_resp_error = 1'b0;
    ptw_root       = 36'h0_0001_0000;
    ptw_inv_valid  = 1'b0;
    ptw_inv_all    = 1'b0;
    ptw_inv_vaddr  = 36'd0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 12'd0;
    apb_pwdata     = 32'd0;
    scan_en        = 1'b0;
    scan_in        = 16'd0;
  end

  // CONTROL OUTPUTS

  function automatic string unknown_core_outputs();
    string names;
    names = "";
    if ($isunknown(agu0_resp_valid))        names = {names, " agu0_resp_valid"};
    if ($isunknown(agu1_resp_valid))        names = {names, " agu1_resp_valid"};
    if ($isunknown(agu2_resp_valid))        names = {names, " agu2_resp_valid"};
    if ($isunknown(agu0_resp_status))       names = {names, " agu0_resp_status"};
    if ($isunknown(agu1_resp_status))       names = {names, " agu1_resp_status"};
    if ($isunknown(agu2_resp_status))       names = {names, " agu2_resp_status"};
    if ($isunknown(agu_cpl_valid))          names = {names, " agu_cpl_valid"};
    if ($isunknown(agu_cpl_port))           names = {names, " agu_cpl_port"};
    if ($isunknown(agu_cpl_tag))            names = {names, " agu_cpl_tag"};
    if ($isunknown(agu_cpl_paddr))          names = {names, " agu_cpl_paddr"};
    if ($isunknown(agu_cpl_fault))          names = {names, " agu_cpl_fault"};
    if ($isunknown(dc_drain_req))           names = {names, " dc_drain_req"};
    if ($isunknown(dc_req_valid))           names = {names, " dc_req_valid"};
    if ($isunknown(dc_req_write))           names = {names, " dc_req_write"};
    if ($isunknown(dc_req_lock))            names = {names, " dc_req_lock"};
    if ($isunknown(dc_resp_ready))          names = {names, " dc_resp_ready"};
    if ($isunknown(dc_ret_ready))           names = {names, " dc_ret_ready"};
    if ($isunknown(dc_ret_result_valid))    names = {names, " dc_ret_result_valid"};
    if ($isunknown(ptw_req_valid))          names = {names, " ptw_req_valid"};
    if ($isunknown(ptw_resp_ready))         names = {names, " ptw_resp_ready"};
    return names;
  endfunction

  function automatic string unknown_apb_outputs();
    string names;
    names = "";
    if ($isunknown(apb_pready))  names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    return names;
  endfunction

  // CORE DOMAIN
  int core_cycle;
  int core_errors;
  bit core_done;

  initial begin
    string names;
    core_cycle  = 0;
    core_errors = 0;
    core_done   = 1'b0;
    repeat (CORE_LOW + AFTER) begin
      @(posedge clk);
      core_cycle++;
      #(CLK_NS * 0.2);
      if (core_cycle == CORE_LOW) rst_n = 1'b1;
      #(CLK_NS * 0.6);
      if (core_cycle >= CORE_ACTED) begin
        names = unknown_core_outputs();
        if (names != "") begin
          core_errors++;
          if (core_errors <= 10) $display("ERROR clk cycle %0d (rst_n %b): unknown%s", core_cycle, rst_n, names);
        end
      end
    end
    core_done = 1'b1;
  end

  // APB DOMAIN
  // One read of RET_MISMATCH_COUNT (0x28), started well after both resets
  // have acted, must complete with known data of zero and no pslverr.
  int          apb_cycle;
  int          apb_errors;
  int          read_errors;
  bit          read_done;
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    string names;
    apb_cycle   = 0;
    apb_errors  = 0;
    read_errors = 0;
    read_done   = 1'b0;
    while (!core_done) begin
      @(posedge pclk);
      apb_cycle++;
      #2.0;
      if (apb_cycle == APB_LOW) presetn = 1'b1;

      // read of 0x28
      if (apb_cycle == READ_AT) begin
        apb_psel   = 1'b1;
        apb_paddr  = 12'h028;
        apb_pwrite = 1'b0;
      end else if (apb_psel && read_done) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_paddr   = 12'd0;
      end else if (apb_psel) begin
        apb_penable = 1'b1;
      end
      #6.0;
      if (apb_psel && apb_penable && !read_done && apb_pready === 1'b1) begin
        read_done  = 1'b1;
        read_data  = apb_prdata;
        read_error = apb_pslverr;
        if (read_data !== 32'd0 || read_error !== 1'b0) begin
          read_errors++;
          $display("ERROR pclk cycle %0d: RET_MISMATCH_COUNT read gave prdata %h pslverr %b", apb_cycle, read_data,
                   read_error);
        end
      end
      if (apb_cycle == READ_AT + READ_LIMIT && !read_done) begin
        read_errors++;
        $display("ERROR pclk cycle %0d: RET_MISMATCH_COUNT read not complete after %0d pclk cycles", apb_cycle,
                 READ_LIMIT);
      end
      if (apb_cycle >= APB_ACTED) begin
        names = unknown_apb_outputs();
        if (names != "") begin
          apb_errors++;
          if (apb_errors <= 10) $display("ERROR pclk cycle %0d (presetn %b): unknown%s", apb_cycle, presetn, names);
        end
      end
    end
    if (!read_done && read_errors == 0) begin
      read_errors++;
      $display("ERROR RET_MISMATCH_COUNT read not complete when the run ended at pclk cycle %0d", apb_cycle);
    end
    if (core_errors + apb_errors + read_errors == 0) begin
      $display("RESET X PASS: %0d clk and %0d pclk cycles, no control output unknown after reset acted, 0x28 reads %h",
               core_cycle - CORE_ACTED + 1, apb_cycle - APB_ACTED + 1, read_data);
    end else begin
      $error("RESET X FAIL: %0d clk and %0d pclk cycles with an unknown control output, %0d errors in the read of 0x28",
             core_errors, apb_errors, read_errors);
    end
    $finish;
  end

endmodule
