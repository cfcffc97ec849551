// Data TLB, shadow-stack check and return check of one core.
module axbridge_tlb #(
  parameter int L1_ENTRIES = 64
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AGU LOOKUP PORTS
  input  logic         agu0_valid,
  input  logic [47:0]  agu0_vaddr,
  input  logic [2:0]   agu0_type,
  input  logic [6:0]   agu0_tag,
  output logic         agu0_resp_valid,
  output logic [6:0]   agu0_resp_tag,
  output logic [1:0]   agu0_resp_status,
  output logic [51:0]  agu0_resp_paddr,
  output logic [3:0]   agu0_resp_fault,

  input  logic         agu1_valid,
  input  logic [47:0]  agu1_vaddr,
  input  logic [2:0]   agu1_type,
  input  logic [6:0]   agu1_tag,
  output logic         agu1_resp_valid,
  output logic [6:0]   agu1_resp_tag,
  output logic [1:0]   agu1_resp_status,
  output logic [51:0]  agu1_resp_paddr,
  output logic [3:0]   agu1_resp_fault,

  input  logic         agu2_valid,
  input  logic [47:0]  agu2_vaddr,
  input  logic [2:0]   agu2_type,
  input  logic [6:0]   agu2_tag,
  output logic         agu2_resp_valid,
  output logic [6:0]   agu2_resp_tag,
  output logic [1:0]   agu2_resp_status,
  output logic [51:0]  agu2_resp_paddr,
  output logic [3:0]   agu2_resp_fault,

  // COMPLETIONS
  output logic         agu_cpl_valid,
  output logic [1:0]   agu_cpl_port,
  output logic [6:0]   agu_cpl_tag,
  output logic [51:0]  agu_cpl_paddr,
  output logic [3:0]   agu_cpl_fault,

  // DATA CACHE
  output logic         dc_drain_req,
  input  logic         dc_drain_done,
  output logic         dc_req_valid,
  output logic         dc_req_write,
  output logic         dc_req_lock,
  output logic [51:0]  dc_req_paddr,
  output logic [63:0]  dc_req_wdata,
  input  logic         dc_req_ready,
  input  logic         dc_resp_valid,
  input  logic [63:0]  dc_resp_rdata,
  input  logic         dc_resp_miss,
  output logic         dc_resp_ready,
  input  logic         dc_ret_valid,
  input  logic [6:0]   dc_ret_tag,
  input  logic [63:0]  dc_ret_pop,
  input  logic [63:0]  dc_ret_addr,
  output logic         dc_ret_ready,
  output logic         dc_ret_result_valid,
  output logic [6:0]   dc_ret_result_tag,
  output logic         dc_ret_result_mismatch,

  // FEEDTHROUGH
  input  logic [255:0] ft_in_data,
  input  logic [31:0]  ft_in_ecc,
  input  logic [11:0]  ft_in_ctrl,
  output logic [255:0] ft_out_data,
  output logic [31:0]  ft_out_ecc,
  output logic [11:0]  ft_out_ctrl,

  // WALKER AND PAGING CONTROL
  output logic         ptw_req_valid,
  output logic [47:0]  ptw_req_addr,
  input  logic         ptw_req_ready,
  input  logic         ptw_resp_valid,
  input  logic [63:0]  ptw_resp_entry,
  input  logic         ptw_resp_error,
  output logic         ptw_resp_ready,
  input  logic [35:0]  ptw_root,
  input  logic         ptw_inv_valid,
  input  logic         ptw_inv_all,
  input  logic [35:0]  ptw_inv_vaddr,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
