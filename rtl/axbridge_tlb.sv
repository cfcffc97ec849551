// Data TLB, shadow-stack check and return check of one core.
module axbridge_tlb #(
  parameter int L1_ENTRIES = 80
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
  /* verilator lint_off UNUSEDSIGNAL */  // stitched to the chains in the layout
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  // One distribution register per region: each lookup port, which gates its
  // outputs with it, the rest of the west band, the macro field, the east
  // band, and the north and south bands.
  localparam int RESET_WEST = 3;
  localparam int RESET_MACROS = 4;
  localparam int RESET_EAST = 5;
  localparam int RESET_EDGES = 6;

  logic [6:0] rst;
  logic [0:0] prst;

  reset_stage #(
    .COPIES (7)
  ) u_reset_stage (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst)
  );

  reset_stage #(
    .COPIES (1)
  ) u_preset_stage (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (prst)
  );

  // CONFIGURATION
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [11:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_resp_valid;
  logic [31:0] cfg_resp_rdata;
  logic        cfg_resp_err;
  logic        ctrl_l2_en;
  logic        ctrl_wc_en;
  logic        ctrl_ret_en;
  logic        sweep_busy;
  logic        l2_err_valid;
  logic [3:0]  l2_err_count;
  logic [3:0]  l2_err_source;
  logic [3:0]  l2_err_way;
  logic [7:0]  l2_err_set;
  logic        wc_err_valid;
  logic [3:0]  wc_err_source;
  logic [3:0]  wc_err_way;
  logic [7:0]  wc_err_set;
  logic        l2_arr_valid;
  logic        l2_arr_write;
  logic [4:0]  l2_arr_macro;
  logic [7:0]  l2_arr_index;
  logic [63:0] l2_arr_wdata;
  logic        l2_arr_done;
  logic [63:0] l2_arr_rdata;
  logic        wc_arr_valid;
  logic        wc_arr_write;
  logic [2:0]  wc_arr_macro;
  logic [6:0]  wc_arr_index;
  logic [63:0] wc_arr_wdata;
  logic        wc_arr_done;
  logic [63:0] wc_arr_rdata;

  apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .prst           (prst[0]),
    .clk            (clk),
    .rst            (rst[RESET_EDGES]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_resp_valid (cfg_resp_valid),
    .cfg_resp_rdata (cfg_resp_rdata),
    .cfg_resp_err   (cfg_resp_err)
  );

  config_regs u_config_regs (
    .clk            (clk),
    .rst            (rst[RESET_EDGES]),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_resp_valid (cfg_resp_valid),
    .cfg_resp_rdata (cfg_resp_rdata),
    .cfg_resp_err   (cfg_resp_err),
    .ctrl_l2_en     (ctrl_l2_en),
    .ctrl_wc_en     (ctrl_wc_en),
    .ctrl_ret_en    (ctrl_ret_en),
    .sweep_busy     (sweep_busy),
    .l2_err_valid   (l2_err_valid),
    .l2_err_count   (l2_err_count),
    .l2_err_source  (l2_err_source),
    .l2_err_way     (l2_err_way),
    .l2_err_set     (l2_err_set),
    .wc_err_valid   (wc_err_valid),
    .wc_err_source  (wc_err_source),
    .wc_err_way     (wc_err_way),
    .wc_err_set     (wc_err_set),
    .ret_mismatch   (dc_ret_result_mismatch),
    .l2_arr_valid   (l2_arr_valid),
    .l2_arr_write   (l2_arr_write),
    .l2_arr_macro   (l2_arr_macro),
    .l2_arr_index   (l2_arr_index),
    .l2_arr_wdata   (l2_arr_wdata),
    .l2_arr_done    (l2_arr_done),
    .l2_arr_rdata   (l2_arr_rdata),
    .wc_arr_valid   (wc_arr_valid),
    .wc_arr_write   (wc_arr_write),
    .wc_arr_macro   (wc_arr_macro),
    .wc_arr_index   (wc_arr_index),
    .wc_arr_wdata   (wc_arr_wdata),
    .wc_arr_done    (wc_arr_done),
    .wc_arr_rdata   (wc_arr_rdata)
  );

  // INVALIDATION
  logic [35:0]      root;
  logic             inv_valid;
  logic             inv_all;
  logic [35:0]      inv_vpn;
  logic             inv_pulse;
  logic [2:0]       port_assist_valid;
  logic [2:0][35:0] port_assist_vpn;
  logic             cpl_assist_valid;
  logic [35:0]      cpl_assist_vpn;

  invalidation_control u_invalidation_control (
    .clk               (clk),
    .rst               (rst[RESET_EAST]),
    .ptw_root          (ptw_root),
    .ptw_inv_valid     (ptw_inv_valid),
    .ptw_inv_all       (ptw_inv_all),
    .ptw_inv_vaddr     (ptw_inv_vaddr),
    .ctrl_l2_en        (ctrl_l2_en),
    .ctrl_wc_en        (ctrl_wc_en),
    .port_assist_valid (port_assist_valid),
    .port_assist_vpn   (port_assist_vpn),
    .cpl_assist_valid  (cpl_assist_valid),
    .cpl_assist_vpn    (cpl_assist_vpn),
    .root              (root),
    .inv_valid         (inv_valid),
    .inv_all           (inv_all),
    .inv_vpn           (inv_vpn),
    .inv_pulse         (inv_pulse)
  );

  // LOOKUP PORTS
  logic [2:0]        agu_valid;
  logic [2:0][47:0]  agu_vaddr;
  logic [2:0][2:0]   agu_type;
  logic [2:0][6:0]   agu_tag;
  logic [2:0]        agu_resp_valid;
  logic [2:0][6:0]   agu_resp_tag;
  logic [2:0][1:0]   agu_resp_status;
  logic [2:0][51:0]  agu_resp_paddr;
  logic [2:0][3:0]   agu_resp_fault;

  assign agu_valid = {agu2_valid, agu1_valid, agu0_valid};
  assign agu_vaddr = {agu2_vaddr, agu1_vaddr, agu0_vaddr};
  assign agu_type = {agu2_type, agu1_type, agu0_type};
  assign agu_tag = {agu2_tag, agu1_tag, agu0_tag};

  assign agu0_resp_valid = agu_resp_valid[0];
  assign agu0_resp_tag = agu_resp_tag[0];
  assign agu0_resp_status = agu_resp_status[0];
  assign agu0_resp_paddr = agu_resp_paddr[0];
  assign agu0_resp_fault = agu_resp_fault[0];
  assign agu1_resp_valid = agu_resp_valid[1];
  assign agu1_resp_tag = agu_resp_tag[1];
  assign agu1_resp_status = agu_resp_status[1];
  assign agu1_resp_paddr = agu_resp_paddr[1];
  assign agu1_resp_fault = agu_resp_fault[1];
  assign agu2_resp_valid = agu_resp_valid[2];
  assign agu2_resp_tag = agu_resp_tag[2];
  assign agu2_resp_status = agu_resp_status[2];
  assign agu2_resp_paddr = agu_resp_paddr[2];
  assign agu2_resp_fault = agu_resp_fault[2];

  logic [2:0][35:0] search_vpn;
  logic [2:0]       search_hit;
  logic [2:0][39:0] search_ppn;
  logic [2:0]       search_w;
  logic [2:0]       search_ss;
  logic [2:0]       search_d;
  logic [2:0]       search_a;
  logic [2:0]       stage_valid;
  logic [2:0]       stage_hit;
  logic [2:0][47:0] stage_vaddr;
  logic [2:0][2:0]  stage_type;
  logic [2:0][6:0]  stage_tag;
  logic [2:0][39:0] stage_ppn;
  logic [2:0][3:0]  stage_fault;
  logic [2:0]       stage_accept;

  for (genvar p = 0; p < 3; p++) begin : port
    lookup_port u_lookup_port (
      .clk          (clk),
      .rst          (rst[p]),
      .req_valid    (agu_valid[p]),
      .req_vaddr    (agu_vaddr[p]),
      .req_type     (agu_type[p]),
      .req_tag      (agu_tag[p]),
      .search_vpn   (search_vpn[p]),
      .search_hit   (search_hit[p]),
      .search_ppn   (search_ppn[p]),
      .search_w     (search_w[p]),
      .search_ss    (search_ss[p]),
      .search_d     (search_d[p]),
      .search_a     (search_a[p]),
      .stage_valid  (stage_valid[p]),
      .stage_hit    (stage_hit[p]),
      .stage_vaddr  (stage_vaddr[p]),
      .stage_type   (stage_type[p]),
      .stage_tag    (stage_tag[p]),
      .stage_ppn    (stage_ppn[p]),
      .stage_fault  (stage_fault[p]),
      .stage_accept (stage_accept[p]),
      .assist_valid (port_assist_valid[p]),
      .resp_valid   (agu_resp_valid[p]),
      .resp_tag     (agu_resp_tag[p]),
      .resp_status  (agu_resp_status[p]),
      .resp_paddr   (agu_resp_paddr[p]),
      .resp_fault   (agu_resp_fault[p])
    );

    assign port_assist_vpn[p] = stage_vaddr[p][47:12];
  end

  // L1 DTLB
  logic        l1_fill_valid;
  logic [35:0] l1_fill_vpn;
  logic [39:0] l1_fill_ppn;
  logic [1:0]  l1_fill_size;
  logic        l1_fill_w;
  logic        l1_fill_ss;
  logic        l1_fill_d;
  logic        l1_fill_a;

  l1_dtlb #(
    .ENTRIES (L1_ENTRIES)
  ) u_l1_dtlb (
    .clk          (clk),
    .rst          (rst[RESET_WEST]),
    .scan_en      (scan_en),
    .search_vpn   (search_vpn),
    .search_hit   (search_hit),
    .search_ppn   (search_ppn),
    .search_w     (search_w),
    .search_ss    (search_ss),
    .search_d     (search_d),
    .search_a     (search_a),
    .fill_valid   (l1_fill_valid),
    .fill_vpn     (l1_fill_vpn),
    .fill_ppn     (l1_fill_ppn),
    .fill_size    (l1_fill_size),
    .fill_w       (l1_fill_w),
    .fill_ss      (l1_fill_ss),
    .fill_d       (l1_fill_d),
    .fill_a       (l1_fill_a),
    .assist_clear (port_assist_valid),
    .inv_valid    (inv_valid),
    .inv_all      (inv_all),
    .inv_vpn      (inv_vpn)
  );

  // MISS QUEUE
  logic        token_idle;
  logic        token_older_stores;
  logic        token_start_valid;
  logic [1:0]  token_start_port;
  logic [6:0]  token_start_tag;
  logic [2:0]  token_start_type;
  logic [47:0] token_start_vaddr;
  logic        token_start_translated;
  logic [39:0] token_start_ppn;
  logic [3:0]  token_start_fault;
  logic        token_xlate_valid;
  logic [39:0] token_xlate_ppn;
  logic [3:0]  token_xlate_fault;
  logic        token_cpl_valid;
  logic [1:0]  token_cpl_port;
  logic [6:0]  token_cpl_tag;
  logic [51:0] token_cpl_paddr;
  logic [3:0]  token_cpl_fault;
  logic        token_cpl_grant;
  logic        l2_lookup_valid;
  logic [35:0] l2_lookup_vpn;
  logic [2:0]  l2_lookup_index;
  logic        l2_lookup_ready;
  logic        l2_result_valid;
  logic [2:0]  l2_result_index;
  logic [35:0] l2_result_vpn;
  logic        l2_result_hit;
  logic [39:0] l2_result_ppn;
  logic [1:0]  l2_result_size;
  logic        l2_result_w;
  logic        l2_result_ss;
  logic        l2_result_d;
  logic        l2_result_a;
  logic        l2_fill_valid;
  logic [35:0] l2_fill_vpn;
  logic [39:0] l2_fill_ppn;
  logic [1:0]  l2_fill_size;
  logic        l2_fill_w;
  logic        l2_fill_ss;
  logic        l2_fill_d;
  logic        l2_fill_a;
  logic        l2_fill_ready;
  logic        walk_req_valid;
  logic [35:0] walk_req_vpn;
  logic        walk_req_ready;
  logic        walk_resp_valid;
  logic [39:0] walk_resp_ppn;
  logic [1:0]  walk_resp_size;
  logic        walk_resp_w;
  logic        walk_resp_ss;
  logic        walk_resp_a;
  logic        walk_resp_d;
  logic [3:0]  walk_resp_fault;

  miss_queue u_miss_queue (
    .clk                    (clk),
    .rst                    (rst[RESET_WEST]),
    .ctrl_l2_en             (ctrl_l2_en),
    .inv_valid              (inv_valid),
    .search_vpn             (search_vpn),
    .port_valid             (stage_valid),
    .port_hit               (stage_hit),
    .port_vaddr             (stage_vaddr),
    .port_type              (stage_type),
    .port_tag               (stage_tag),
    .port_ppn               (stage_ppn),
    .port_fault             (stage_fault),
    .port_accept            (stage_accept),
    .token_idle             (token_idle),
    .token_older_stores     (token_older_stores),
    .token_start_valid      (token_start_valid),
    .token_start_port       (token_start_port),
    .token_start_tag        (token_start_tag),
    .token_start_type       (token_start_type),
    .token_start_vaddr      (token_start_vaddr),
    .token_start_translated (token_start_translated),
    .token_start_ppn        (token_start_ppn),
    .token_start_fault      (token_start_fault),
    .token_xlate_valid      (token_xlate_valid),
    .token_xlate_ppn        (token_xlate_ppn),
    .token_xlate_fault      (token_xlate_fault),
    .token_cpl_valid        (token_cpl_valid),
    .token_cpl_port         (token_cpl_port),
    .token_cpl_tag          (token_cpl_tag),
    .token_cpl_paddr        (token_cpl_paddr),
    .token_cpl_fault        (token_cpl_fault),
    .token_cpl_grant        (token_cpl_grant),
    .l2_lookup_valid        (l2_lookup_valid),
    .l2_lookup_vpn          (l2_lookup_vpn),
    .l2_lookup_index        (l2_lookup_index),
    .l2_lookup_ready        (l2_lookup_ready),
    .l2_result_valid        (l2_result_valid),
    .l2_result_index        (l2_result_index),
    .l2_result_vpn          (l2_result_vpn),
    .l2_result_hit          (l2_result_hit),
    .l2_result_ppn          (l2_result_ppn),
    .l2_result_size         (l2_result_size),
    .l2_result_w            (l2_result_w),
    .l2_result_ss           (l2_result_ss),
    .l2_result_d            (l2_result_d),
    .l2_result_a            (l2_result_a),
    .l2_fill_valid          (l2_fill_valid),
    .l2_fill_vpn            (l2_fill_vpn),
    .l2_fill_ppn            (l2_fill_ppn),
    .l2_fill_size           (l2_fill_size),
    .l2_fill_w              (l2_fill_w),
    .l2_fill_ss             (l2_fill_ss),
    .l2_fill_d              (l2_fill_d),
    .l2_fill_a              (l2_fill_a),
    .l2_fill_ready          (l2_fill_ready),
    .l1_fill_valid          (l1_fill_valid),
    .l1_fill_vpn            (l1_fill_vpn),
    .l1_fill_ppn            (l1_fill_ppn),
    .l1_fill_size           (l1_fill_size),
    .l1_fill_w              (l1_fill_w),
    .l1_fill_ss             (l1_fill_ss),
    .l1_fill_d              (l1_fill_d),
    .l1_fill_a              (l1_fill_a),
    .walk_req_valid         (walk_req_valid),
    .walk_req_vpn           (walk_req_vpn),
    .walk_req_ready         (walk_req_ready),
    .walk_resp_valid        (walk_resp_valid),
    .walk_resp_ppn          (walk_resp_ppn),
    .walk_resp_size         (walk_resp_size),
    .walk_resp_w            (walk_resp_w),
    .walk_resp_ss           (walk_resp_ss),
    .walk_resp_a            (walk_resp_a),
    .walk_resp_d            (walk_resp_d),
    .walk_resp_fault        (walk_resp_fault),
    .cpl_valid              (agu_cpl_valid),
    .cpl_port               (agu_cpl_port),
    .cpl_tag                (agu_cpl_tag),
    .cpl_paddr              (agu_cpl_paddr),
    .cpl_fault              (agu_cpl_fault),
    .cpl_assist_valid       (cpl_assist_valid),
    .cpl_assist_vpn         (cpl_assist_vpn)
  );

  // TOKEN SEQUENCER
  token_sequencer u_token_sequencer (
    .clk              (clk),
    .rst              (rst[RESET_EDGES]),
    .start_valid      (token_start_valid),
    .start_port       (token_start_port),
    .start_tag        (token_start_tag),
    .start_type       (token_start_type),
    .start_vaddr      (token_start_vaddr),
    .start_translated (token_start_translated),
    .start_ppn        (token_start_ppn),
    .start_fault      (token_start_fault),
    .idle             (token_idle),
    .older_stores     (token_older_stores),
    .xlate_valid      (token_xlate_valid),
    .xlate_ppn        (token_xlate_ppn),
    .xlate_fault      (token_xlate_fault),
    .dc_drain_req     (dc_drain_req),
    .dc_drain_done    (dc_drain_done),
    .dc_req_valid     (dc_req_valid),
    .dc_req_write     (dc_req_write),
    .dc_req_lock      (dc_req_lock),
    .dc_req_paddr     (dc_req_paddr),
    .dc_req_wdata     (dc_req_wdata),
    .dc_req_ready     (dc_req_ready),
    .dc_resp_valid    (dc_resp_valid),
    .dc_resp_rdata    (dc_resp_rdata),
    .dc_resp_miss     (dc_resp_miss),
    .cpl_valid        (token_cpl_valid),
    .cpl_port         (token_cpl_port),
    .cpl_tag          (token_cpl_tag),
    .cpl_paddr        (token_cpl_paddr),
    .cpl_fault        (token_cpl_fault),
    .cpl_grant        (token_cpl_grant)
  );

  assign dc_resp_ready = ~rst[RESET_EDGES];

  // L2 TLB
  l2_tlb u_l2_tlb (
    .clk           (clk),
    .rst           (rst[RESET_MACROS]),
    .scan_en       (scan_en),
    .inv_valid     (inv_valid),
    .inv_all       (inv_all),
    .inv_vpn       (inv_vpn),
    .sweep_busy    (sweep_busy),
    .lookup_valid  (l2_lookup_valid),
    .lookup_vpn    (l2_lookup_vpn),
    .lookup_index  (l2_lookup_index),
    .lookup_ready  (l2_lookup_ready),
    .result_valid  (l2_result_valid),
    .result_index  (l2_result_index),
    .result_vpn    (l2_result_vpn),
    .result_hit    (l2_result_hit),
    .result_ppn    (l2_result_ppn),
    .result_size   (l2_result_size),
    .result_w      (l2_result_w),
    .result_ss     (l2_result_ss),
    .result_d      (l2_result_d),
    .result_a      (l2_result_a),
    .fill_valid    (l2_fill_valid),
    .fill_vpn      (l2_fill_vpn),
    .fill_ppn      (l2_fill_ppn),
    .fill_size     (l2_fill_size),
    .fill_w        (l2_fill_w),
    .fill_ss       (l2_fill_ss),
    .fill_d        (l2_fill_d),
    .fill_a        (l2_fill_a),
    .fill_ready    (l2_fill_ready),
    .arr_valid     (l2_arr_valid),
    .arr_write     (l2_arr_write),
    .arr_macro     (l2_arr_macro),
    .arr_index     (l2_arr_index),
    .arr_wdata     (l2_arr_wdata),
    .arr_done      (l2_arr_done),
    .arr_rdata     (l2_arr_rdata),
    .err_valid     (l2_err_valid),
    .err_count     (l2_err_count),
    .err_source    (l2_err_source),
    .err_way       (l2_err_way),
    .err_set       (l2_err_set)
  );

  // WALKS
  walk_sequencer u_walk_sequencer (
    .clk             (clk),
    .rst             (rst[RESET_EAST]),
    .scan_en         (scan_en),
    .walk_req_valid  (walk_req_valid),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_ready  (walk_req_ready),
    .walk_resp_valid (walk_resp_valid),
    .walk_resp_ppn   (walk_resp_ppn),
    .walk_resp_size  (walk_resp_size),
    .walk_resp_w     (walk_resp_w),
    .walk_resp_ss    (walk_resp_ss),
    .walk_resp_a     (walk_resp_a),
    .walk_resp_d     (walk_resp_d),
    .walk_resp_fault (walk_resp_fault),
    .inv_pulse       (inv_pulse),
    .root            (root),
    .wc_enable       (ctrl_wc_en),
    .ptw_req_valid   (ptw_req_valid),
    .ptw_req_addr    (ptw_req_addr),
    .ptw_req_ready   (ptw_req_ready),
    .ptw_resp_valid  (ptw_resp_valid),
    .ptw_resp_entry  (ptw_resp_entry),
    .ptw_resp_error  (ptw_resp_error),
    .ptw_resp_ready  (ptw_resp_ready),
    .arr_valid       (wc_arr_valid),
    .arr_write       (wc_arr_write),
    .arr_macro       (wc_arr_macro),
    .arr_index       (wc_arr_index),
    .arr_wdata       (wc_arr_wdata),
    .arr_done        (wc_arr_done),
    .arr_rdata       (wc_arr_rdata),
    .err_valid       (wc_err_valid),
    .err_source      (wc_err_source),
    .err_way         (wc_err_way),
    .err_set         (wc_err_set)
  );

  // RETURN CHECK
  return_check u_return_check (
    .clk                    (clk),
    .rst                    (rst[RESET_EDGES]),
    .ret_enable             (ctrl_ret_en),
    .dc_ret_valid           (dc_ret_valid),
    .dc_ret_tag             (dc_ret_tag),
    .dc_ret_pop             (dc_ret_pop),
    .dc_ret_addr            (dc_ret_addr),
    .dc_ret_ready           (dc_ret_ready),
    .dc_ret_result_valid    (dc_ret_result_valid),
    .dc_ret_result_tag      (dc_ret_result_tag),
    .dc_ret_result_mismatch (dc_ret_result_mismatch)
  );

  // FEEDTHROUGH
  feedthrough u_feedthrough (
    .clk      (clk),
    .rst      (rst[RESET_EDGES]),
    .in_data  (ft_in_data),
    .in_ecc   (ft_in_ecc),
    .in_ctrl  (ft_in_ctrl),
    .out_data (ft_out_data),
    .out_ecc  (ft_out_ecc),
    .out_ctrl (ft_out_ctrl)
  );

  // SCAN
  // The chains are stitched in the flow; until then the outputs stay low.
  assign scan_out = '0;

endmodule
