// Paging control pin registers and the merge of every invalidation source.
module invalidation_control (
  input  logic            clk,
  input  logic            rst,

  // PAGING CONTROL PINS
  input  logic [35:0]     ptw_root,
  input  logic            ptw_inv_valid,
  input  logic            ptw_inv_all,
  input  logic [35:0]     ptw_inv_vaddr,

  // ENABLES
  input  logic            ctrl_l2_en,
  input  logic            ctrl_wc_en,

  // ASSIST REMOVALS
  input  logic [2:0]      port_assist_valid,
  input  logic [2:0][35:0] port_assist_vpn,
  input  logic            cpl_assist_valid,
  input  logic [35:0]     cpl_assist_vpn,

  // MERGED INVALIDATION
  output logic [35:0]     root,
  output logic            inv_valid,
  output logic            inv_all,
  output logic [35:0]     inv_vpn,
  output logic            inv_pulse
);

  // PIN REGISTERS
  logic [35:0] root_q;
  logic [35:0] root_previous;
  logic        pin_inv_valid;
  logic        pin_inv_all;
  logic [35:0] pin_inv_vpn;

  // In reset the previous root follows the pin as well, so the first cycle
  // after reset is never a change of root.
  always_ff @(posedge clk) begin
    root_q <= ptw_root;
    root_previous <= rst ? ptw_root : root_q;
    pin_inv_all <= ptw_inv_all;
    pin_inv_vpn <= ptw_inv_vaddr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_inv_valid <= 1'b0;
    end else begin
      pin_inv_valid <= ptw_inv_valid;
    end
  end

  assign root = root_q;

  // ENABLE HISTORY
  logic l2_en_previous;
  logic wc_en_previous;
  logic after_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_en_previous <= 1'b1;
      wc_en_previous <= 1'b1;
      after_reset <= 1'b1;
    end else begin
      l2_en_previous <= ctrl_l2_en;
      wc_en_previous <= ctrl_wc_en;
      after_reset <= 1'b0;
    end
  end

  // ASSIST REGISTERS
  logic [2:0]       assist_valid;
  logic [2:0][35:0] assist_vpn;

  always_ff @(posedge clk) begin
    if (rst) begin
      assist_valid <= '0;
    end else begin
      assist_valid <= port_assist_valid;
    end
  end

  always_ff @(posedge clk) begin
    assist_vpn <= port_assist_vpn;
  end

  // MERGE
  logic       root_change;
  logic       enable_change;
  logic       table_change;
  logic [4:0] page_valid;
  logic [2:0] page_count;
  logic       widen;

  assign root_change = root_q != root_previous;
  assign enable_change = (ctrl_l2_en != l2_en_previous) | (ctrl_wc_en != wc_en_previous);
  assign table_change = (pin_inv_valid & pin_inv_all) | root_change | enable_change;
  assign page_valid = {cpl_assist_valid, assist_valid, pin_inv_valid & ~pin_inv_all};

  always_comb begin
    page_count = '0;
    for (int s = 0; s < 5; s++) begin
      page_count = page_count + {2'b00, page_valid[s]};
    end
  end

  // Two pages in one cycle are widened to all entries, which the one-page
  // machinery of the L2 cannot take in one go.
  assign widen = page_count > 3'd1;

  always_comb begin
    inv_vpn = pin_inv_vpn;
    if (assist_valid[0]) begin
      inv_vpn = assist_vpn[0];
    end
    if (assist_valid[1]) begin
      inv_vpn = assist_vpn[1];
    end
    if (assist_valid[2]) begin
      inv_vpn = assist_vpn[2];
    end
    if (cpl_assist_valid) begin
      inv_vpn = cpl_assist_vpn;
    end
  end

  assign inv_valid = ~rst & (table_change | (|page_valid));
  assign inv_all = table_change | widen;

  // Walk cache clear: every change of the page tables, but not an assist,
  // which only concerns the leaf.
  assign inv_pulse = ~rst & (table_change | (pin_inv_valid & ~pin_inv_all) | after_reset);

endmodule
