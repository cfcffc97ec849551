// Fully associative L1 data TLB with three search ports and one fill port.
module l1_dtlb #(
  parameter int ENTRIES = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // SEARCH PORTS
  input  logic [2:0][35:0] search_vpn,
  output logic [2:0]       search_hit,
  output logic [2:0][39:0] search_ppn,
  output logic [2:0]       search_w,
  output logic [2:0]       search_ss,
  output logic [2:0]       search_d,
  output logic [2:0]       search_a,

  // FILL PORT
  input  logic             fill_valid,
  input  logic [35:0]      fill_vpn,
  input  logic [39:0]      fill_ppn,
  input  logic [1:0]       fill_size,
  input  logic             fill_w,
  input  logic             fill_ss,
  input  logic             fill_d,
  input  logic             fill_a,

  // INVALIDATION
  input  logic [2:0]       assist_clear,
  input  logic             inv_valid,
  input  logic             inv_all,
  input  logic [35:0]      inv_vpn
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // FILL REQUEST REGISTER
  // A fill is registered on arrival, matched against the entries in the next
  // cycle and written in the cycle after.
  logic        fill_request;
  logic [35:0] fill_request_vpn;
  logic [39:0] fill_request_ppn;
  logic [1:0]  fill_request_size;
  logic        fill_request_w;
  logic        fill_request_ss;
  logic        fill_request_d;
  logic        fill_request_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_request <= 1'b0;
    end else begin
      fill_request <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_request_vpn <= fill_vpn;
    fill_request_ppn <= fill_ppn;
    fill_request_size <= fill_size;
    fill_request_w <= fill_w;
    fill_request_ss <= fill_ss;
    fill_request_d <= fill_d;
    fill_request_a <= fill_a;
  end

  // FILL REGISTER
  // An invalidation drops a fill request that has not been written yet.
  logic        fill_pending;
  logic [35:0] fill_pending_vpn;
  logic [39:0] fill_pending_ppn;
  logic [1:0]  fill_pending_size;
  logic        fill_pending_w;
  logic        fill_pending_ss;
  logic        fill_pending_d;
  logic        fill_pending_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_request & ~inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_pending_vpn <= fill_request_vpn;
    fill_pending_ppn <= fill_request_ppn;
    fill_pending_size <= fill_request_size;
    fill_pending_w <= fill_request_w;
    fill_pending_ss <= fill_request_ss;
    fill_pending_d <= fill_request_d;
    fill_pending_a <= fill_request_a;
  end

  // ENTRY ARRAY
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][35:0] entry_vpn;
  logic [ENTRIES-1:0][39:0] entry_ppn;
  logic [ENTRIES-1:0][1:0]  entry_size;
  logic [ENTRIES-1:0]       entry_w;
  logic [ENTRIES-1:0]       entry_ss;
  logic [ENTRIES-1:0]       entry_d;
  logic [ENTRIES-1:0]       entry_a;

  // INVALIDATION COMPARE
  // Each entry is compared under its own page size.
  logic [ENTRIES-1:0] inv_match;

  for (genvar k = 0; k < ENTRIES; k++) begin : compare
    logic equal_high;
    logic equal_middle;
    logic equal_low;

    assign equal_high = entry_vpn[k][35:18] == inv_vpn[35:18];
    assign equal_middle = entry_vpn[k][17:9] == inv_vpn[17:9];
    assign equal_low = entry_vpn[k][8:0] == inv_vpn[8:0];
    assign inv_match[k] = entry_valid[k] & equal_high
                        & (entry_size[k][1] | equal_middle)
                        & (entry_size[k][1] | entry_size[k][0] | equal_low);
  end

  // FILL TARGET
  // The entry that already holds the page of a fill is found in the cycle
  // before the write, so that the clock gate enables start at registers. A
  // fill of the page written in that cycle goes to the same entry.
  logic [ENTRIES-1:0]    write_entry;
  logic [ENTRIES-1:0]    holder;
  logic [ENTRIES-1:0]    fill_target;
  logic                  fill_present;
  logic                  same_as_pending;
  logic [INDEX_BITS-1:0] replace_pointer;

  for (genvar k = 0; k < ENTRIES; k++) begin : holder_compare
    assign holder[k] = entry_valid[k] & ~write_entry[k] & (entry_vpn[k] == fill_request_vpn);
  end

  assign same_as_pending = fill_pending & (fill_pending_vpn == fill_request_vpn);

  always_ff @(posedge clk) begin
    if (same_as_pending) begin
      fill_target <= write_entry;
      fill_present <= 1'b1;
    end else begin
      fill_target <= holder;
      fill_present <= |holder;
    end
  end

  // REPLACEMENT
  // The entry registers take the fill even in a cycle that an invalidation
  // wins, which keeps the invalidation off the clock gate enables. The valid
  // bit of the written entry is cleared in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (fill_pending & ~fill_present) begin
      if (replace_pointer == INDEX_BITS'(ENTRIES - 1)) begin
        replace_pointer <= '0;
      end else begin
        replace_pointer <= replace_pointer + 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (fill_present) begin
        write_entry[k] = fill_pending & fill_target[k];
      end else begin
        write_entry[k] = fill_pending & (replace_pointer == INDEX_BITS'(k));
      end
    end
  end

  // ASSIST REMOVAL
  // The entry each port hit is kept for one cycle. When the response finds
  // ASSIST (a store to a page with D clear), that entry is cleared at the end
  // of the response cycle, so no request presented from then on finds it.
  logic [2:0][ENTRIES-1:0] hit_entry;
  logic [ENTRIES-1:0]      assist_entries;

  always_comb begin
    assist_entries = '0;
    for (int p = 0; p < 3; p++) begin
      assist_entries = assist_entries | ({ENTRIES{assist_clear[p]}} & hit_entry[p]);
    end
  end

  // VALID BITS
  // Kept on the free-running clock so that reset and invalidation reach them
  // whatever the entry clock gates do.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (inv_valid & inv_all) begin
      entry_valid <= '0;
    end else if (inv_valid) begin
      entry_valid <= entry_valid & ~inv_match & ~write_entry & ~assist_entries;
    end else begin
      entry_valid <= (entry_valid | write_entry) & ~assist_entries;
    end
  end

  // ENTRY REGISTERS
  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic        entry_clock;
    logic [35:0] vpn;
    logic [39:0] ppn;
    logic [1:0]  size;
    logic        w;
    logic        ss;
    logic        d;
    logic        a;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_entry[k]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      vpn <= fill_pending_vpn;
      ppn <= fill_pending_ppn;
      size <= fill_pending_size;
      w <= fill_pending_w;
      ss <= fill_pending_ss;
      d <= fill_pending_d;
      a <= fill_pending_a;
    end

    assign entry_vpn[k] = vpn;
    assign entry_ppn[k] = ppn;
    assign entry_size[k] = size;
    assign entry_w[k] = w;
    assign entry_ss[k] = ss;
    assign entry_d[k] = d;
    assign entry_a[k] = a;
  end

  // SEARCH
  // The entry written in this cycle is left out of the search and the fill
  // takes its place, so the select stays one AND-OR level deep.
  for (genvar p = 0; p < 3; p++) begin : search
    logic [ENTRIES-1:0] hit_vector;
    logic               bypass;
    logic [43:0]        selected;

    for (genvar k = 0; k < ENTRIES; k++) begin : match
      assign hit_vector[k] = entry_valid[k] & ~write_entry[k] & (entry_vpn[k] == search_vpn[p]);
    end

    // A search in the cycle of an invalidation may still take the fill,
    // because its request came before the invalidation.
    assign bypass = fill_pending & (fill_pending_vpn == search_vpn[p]);

    always_comb begin
      selected = {44{bypass}} & {fill_pending_a, fill_pending_d, fill_pending_ss, fill_pending_w, fill_pending_ppn};
      for (int k = 0; k < ENTRIES; k++) begin
        selected = selected | ({44{hit_vector[k]}} & {entry_a[k], entry_d[k], entry_ss[k], entry_w[k], entry_ppn[k]});
      end
    end

    always_ff @(posedge clk) begin
      hit_entry[p] <= hit_vector | ({ENTRIES{bypass}} & write_entry);
    end

    assign search_hit[p] = bypass | (|hit_vector);
    assign search_ppn[p] = selected[39:0];
    assign search_w[p] = selected[40];
    assign search_ss[p] = selected[41];
    assign search_d[p] = selected[42];
    assign search_a[p] = selected[43];

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit_vector & (hit_vector - 1'b1)) == '0)
      else $error("l1_dtlb: more than one entry holds the page searched on port %0d", p);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bypass && hit_vector != '0))
      else $error("l1_dtlb: a second entry holds the page being filled, port %0d", p);
  end

endmodule
