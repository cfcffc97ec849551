// Twelve-way set-associative L2 TLB in 24 SRAM macros with its port arbiter.
module l2_tlb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // INVALIDATION
  input  logic        inv_valid,
  input  logic        inv_all,
  input  logic [35:0] inv_vpn,
  output logic        sweep_busy,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [35:0] lookup_vpn,
  input  logic [2:0]  lookup_index,
  output logic        lookup_ready,

  // RESULT
  output logic        result_valid,
  output logic [2:0]  result_index,
  output logic [35:0] result_vpn,
  output logic        result_hit,
  output logic [39:0] result_ppn,
  output logic [1:0]  result_size,
  output logic        result_w,
  output logic        result_ss,
  output logic        result_d,
  output logic        result_a,

  // FILL
  input  logic        fill_valid,
  input  logic [35:0] fill_vpn,
  input  logic [39:0] fill_ppn,
  input  logic [1:0]  fill_size,
  input  logic        fill_w,
  input  logic        fill_ss,
  input  logic        fill_d,
  input  logic        fill_a,
  output logic        fill_ready,

  // ARRAY TEST ACCESS
  input  logic        arr_valid,
  input  logic        arr_write,
  input  logic [4:0]  arr_macro,
  input  logic [7:0]  arr_index,
  input  logic [63:0] arr_wdata,
  output logic        arr_done,
  output logic [63:0] arr_rdata,

  // PARITY ERRORS
  output logic        err_valid,
  output logic [3:0]  err_count,
  output logic [3:0]  err_source,
  output logic [3:0]  err_way,
  output logic [7:0]  err_set
);

  localparam int WAYS = 12;

  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_LOOKUP    = 3'd1;
  localparam logic [2:0] OP_PAGE_READ = 3'd2;
  localparam logic [2:0] OP_ARR_READ  = 3'd3;
  localparam logic [2:0] OP_ARR_WRITE = 3'd4;
  localparam logic [2:0] OP_FILL_READ = 3'd5;

  // Bits 62:0 zero, odd parity in bit 63
  localparam logic [63:0] INVALID_WORD = {1'b1, 63'd0};

  localparam logic [3:0] SOURCE_TAG_PARITY  = 4'd1;
  localparam logic [3:0] SOURCE_DATA_PARITY = 4'd2;

  // SWEEP AND ONE-PAGE INVALIDATION
  // The invalidation is registered here and takes the macro port in the next
  // cycle. A lookup issued in the cycle of its arrival is marked no-fill by
  // the miss queue; lookups are held from the next cycle on.
  logic       inv_pending;
  logic       inv_pending_all;
  logic [35:0] inv_pending_vpn;
  logic       sweep_active;
  logic [7:0] sweep_set;
  logic [1:0] page_stage;        // 1 to 3 while a one-page invalidation runs
  logic [7:0] page_set;
  logic       split_present;     // pieces of a large page may be in the L2
  logic       page_busy;
  logic       sweep_start;
  logic       page_start;
  logic       page_write;
  logic [WAYS-1:0] page_hit_ways;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_pending <= 1'b0;
    end else begin
      inv_pending <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    inv_pending_all <= inv_all;
    inv_pending_vpn <= inv_vpn;
  end

  assign page_busy = page_stage != 2'd0;

  // A second invalidation while one is under way, or any chance of split
  // pieces in other sets, turns it into a sweep of every set.
  assign sweep_start = inv_pending & ~sweep_active & (inv_pending_all | split_present | page_busy);
  assign page_start = inv_pending & ~sweep_active & ~inv_pending_all & ~split_present & ~page_busy;
  assign page_write = page_stage == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      page_stage <= '0;
    end else if (page_start) begin
      page_stage <= 2'd1;
    end else if (page_busy) begin
      page_stage <= page_stage + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (page_start) begin
      page_set <= inv_pending_vpn[7:0];
    end
  end

  // PARITY SCRUB
  // Queue of sets to scrub, head in slot 0
  localparam int SCRUB_SLOTS = 4;

  logic [SCRUB_SLOTS-1:0]           scrub_slot_valid;
  logic [SCRUB_SLOTS-1:0][7:0]      scrub_slot_set;
  logic [SCRUB_SLOTS-1:0][WAYS-1:0] scrub_slot_ways;
  logic            scrub_pending;
  logic [7:0]      scrub_set;
  logic [WAYS-1:0] scrub_ways;

  assign scrub_pending = scrub_slot_valid[0];
  assign scrub_set = scrub_slot_set[0];
  assign scrub_ways = scrub_slot_ways[0];

  // FILL BUFFER
  // A fill is taken from the miss queue in one cycle and held here. Its set
  // is read again just before the write and the way is chosen from that
  // read, so that fills of one set whose lookups overlapped still go to
  // different invalid ways. A macro write issued while that read is in
  // flight makes it stale, and the set is read again. An invalidation drops
  // a held fill, as it marks a walk in flight no-fill.
  logic        fill_pending;
  logic        fill_reading;      // set read issued, write not yet issued
  logic        fill_way_valid;    // way chosen from a current read of the set
  logic        fill_stale;
  logic        fill_from_pointer;
  logic [3:0]  fill_way;
  logic [35:0] fill_held_vpn;
  logic [39:0] fill_held_ppn;
  logic [1:0]  fill_held_size;
  logic        fill_held_w;
  logic        fill_held_ss;
  logic        fill_held_d;
  logic        fill_held_a;
  logic        fill_accept;
  logic        fill_read_in_flight;
  logic        fill_read_request;
  logic        fill_read_done;
  logic        fill_overtaken;
  logic [4:0]  fill_age;
  logic        fill_urgent;       // held long enough to go ahead of lookups

  assign fill_ready = ~fill_pending & ~inv_valid;
  assign fill_accept = fill_valid & fill_ready;
  assign fill_read_request = fill_pending & ~fill_reading & ~fill_read_in_flight;

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_held_vpn <= fill_vpn;
      fill_held_ppn <= fill_ppn;
      fill_held_size <= fill_size;
      fill_held_w <= fill_w;
      fill_held_ss <= fill_ss;
      fill_held_d <= fill_d;
      fill_held_a <= fill_a;
    end
  end

  // MACRO PORT ARBITER
  // Order: sweep, one-page invalidation, scrub, array access, lookup, fill.
  // Lookups go ahead of a held fill, so that a fill after a walk's completion
  // never delays an L2 hit. A fill held for 16 cycles goes ahead of lookups,
  // so that a stream of L2 hits cannot hold up the next walk.
  logic hold_lookups;
  logic use_sweep;
  logic use_page_read;
  logic use_page_write;
  logic use_scrub;
  logic use_fill_read;
  logic use_fill_write;
  logic use_arr;
  logic use_lookup;
  logic arr_taken;
  logic port_for_fill;

  assign hold_lookups = inv_pending | page_busy | sweep_active;

  assign use_sweep = sweep_active;
  assign use_page_read = page_start;
  assign use_page_write = page_write & ~sweep_active;
  assign use_scrub = scrub_pending & ~use_sweep & ~use_page_read & ~use_page_write;
  assign use_arr = arr_valid & ~arr_taken & ~use_sweep & ~use_page_read & ~use_page_write
                 & ~scrub_pending & ~(fill_urgent & (fill_way_valid | fill_read_request));

  assign lookup_ready = ~hold_lookups & ~page_write & ~scrub_pending & ~(arr_valid & ~arr_taken)
                      & ~(fill_urgent & (fill_way_valid | fill_read_request));
  assign use_lookup = lookup_valid & lookup_ready;

  assign port_for_fill = ~inv_valid & ~use_sweep & ~use_page_read & ~use_page_write & ~scrub_pending
                       & ~use_arr & ~use_lookup;
  assign use_fill_write = fill_way_valid & ~fill_stale & port_for_fill;
  assign use_fill_read = fill_read_request & port_for_fill;

  // Array access is taken once and waits for its request to drop
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_taken <= 1'b0;
    end else if (use_arr) begin
      arr_taken <= 1'b1;
    end else if (!arr_valid) begin
      arr_taken <= 1'b0;
    end
  end

  // Words to write
  logic [63:0] fill_tag_word;
  logic [63:0] fill_data_word;
  logic [62:0] fill_tag_fields;
  logic [62:0] fill_data_fields;

  assign fill_tag_fields = {32'd0, fill_held_size, 1'b1, fill_held_vpn[35:8]};
  assign fill_data_fields = {19'd0, fill_held_a, fill_held_d, fill_held_ss, fill_held_w, fill_held_ppn};
  assign fill_tag_word = {~^fill_tag_fields, fill_tag_fields};
  assign fill_data_word = {~^fill_data_fields, fill_data_fields};

  // Issue
  logic [7:0]      issue_addr;
  logic [WAYS-1:0] issue_tag_ce;
  logic [WAYS-1:0] issue_tag_we;
  logic [WAYS-1:0] issue_data_ce;
  logic [WAYS-1:0] issue_data_we;
  logic [63:0]     issue_tag_word;
  logic [63:0]     issue_data_word;
  logic [2:0]      issue_op;
  logic [35:0]     issue_vpn;

  always_comb begin
    issue_addr = lookup_vpn[7:0];
    issue_tag_ce = '0;
    issue_tag_we = '0;
    issue_data_ce = '0;
    issue_data_we = '0;
    issue_tag_word = INVALID_WORD;
    issue_data_word = INVALID_WORD;
    issue_op = OP_NONE;
    issue_vpn = lookup_vpn;
    if (use_sweep) begin
      issue_addr = sweep_set;
      issue_tag_ce = '1;
      issue_tag_we = '1;
      issue_data_ce = '1;
      issue_data_we = '1;
    end else if (use_page_read) begin
      issue_addr = inv_pending_vpn[7:0];
      issue_tag_ce = '1;
      issue_op = OP_PAGE_READ;
      issue_vpn = inv_pending_vpn;
    end else if (use_page_write) begin
      issue_addr = page_set;
      issue_tag_ce = page_hit_ways;
      issue_tag_we = page_hit_ways;
    end else if (use_scrub) begin
      issue_addr = scrub_set;
      issue_tag_ce = scrub_ways;
      issue_tag_we = scrub_ways;
      issue_data_ce = scrub_ways;
      issue_data_we = scrub_ways;
    end else if (use_fill_write) begin
      issue_addr = fill_held_vpn[7:0];
      for (int w = 0; w < WAYS; w++) begin
        issue_tag_ce[w] = fill_way == 4'(w);
        issue_data_ce[w] = fill_way == 4'(w);
      end
      issue_tag_we = issue_tag_ce;
      issue_data_we = issue_data_ce;
      issue_tag_word = fill_tag_word;
      issue_data_word = fill_data_word;
    end else if (use_fill_read) begin
      issue_addr = fill_held_vpn[7:0];
      issue_tag_ce = '1;
      issue_data_ce = '1;
      issue_op = OP_FILL_READ;
      issue_vpn = fill_held_vpn;
    end else if (use_arr) begin
      issue_addr = arr_index;
      for (int w = 0; w < WAYS; w++) begin
        issue_tag_ce[w] = arr_macro == 5'(w);
        issue_data_ce[w] = arr_macro == 5'(w + WAYS);
      end
      issue_tag_we = issue_tag_ce & {WAYS{arr_write}};
      issue_data_we = issue_data_ce & {WAYS{arr_write}};
      issue_tag_word = arr_wdata;
      issue_data_word = arr_wdata;
      issue_op = arr_write ? OP_ARR_WRITE : OP_ARR_READ;
    end else if (use_lookup) begin
      issue_tag_ce = '1;
      issue_data_ce = '1;
      issue_op = OP_LOOKUP;
    end
  end

  // Split pieces are tracked from the fill until the next sweep
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      split_present <= 1'b0;
    end else if (use_fill_write && fill_held_size != 2'd0) begin
      split_present <= 1'b1;
    end
  end

  // PIPELINE CONTROL
  logic [2:0]  access_op;        // macro inputs registered
  logic [35:0] access_vpn;
  logic [2:0]  access_index;
  logic [4:0]  access_macro;
  logic [2:0]  read_op;          // macro read in progress
  logic [35:0] read_vpn;
  logic [2:0]  read_index;
  logic [4:0]  read_macro;
  logic [2:0]  capture_op;       // per-way results captured
  logic [35:0] capture_vpn;
  logic [2:0]  capture_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_op <= OP_NONE;
      read_op <= OP_NONE;
      capture_op <= OP_NONE;
    end else begin
      access_op <= issue_op;
      read_op <= access_op;
      capture_op <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    access_vpn <= issue_vpn;
    access_index <= lookup_index;
    access_macro <= arr_macro;
    read_vpn <= access_vpn;
    read_index <= access_index;
    read_macro <= access_macro;
    capture_vpn <= read_vpn;
    capture_index <= read_index;
  end

  // Lookup read in progress, the data words' gate enable
  logic capture_lookup_read;
  assign capture_lookup_read = read_op == OP_LOOKUP;

  // WAYS
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0][45:0] way_data;
  logic [WAYS-1:0]       way_free;
  logic [WAYS-1:0]       way_tag_error;
  logic [WAYS-1:0]       way_data_error;
  logic [WAYS-1:0]       way_page_hit;
  logic [WAYS-1:0][63:0] way_tag_rdata;
  logic [WAYS-1:0][63:0] way_data_rdata;

  // CLOCK GATING OF THE WAYS' WORD REGISTERS
  // A way's write-data registers are read by its macros only in a cycle whose
  // registered write enable is high, and the arbiter issues a write to any way
  // only in a cycle in which one of these registered conditions holds. They
  // load in every such cycle, in every way, and hold otherwise. The enable
  // comes from registers through two gate levels, since each clock gate is
  // clocked ahead of its registers.
  logic wdata_load;

  assign wdata_load = sweep_active | page_write | scrub_pending | fill_way_valid | (arr_valid & arr_write);

  for (genvar w = 0; w < WAYS; w++) begin : way
    // Macro input registers beside the way
    logic [7:0]  addr;
    logic        tag_ce;
    logic        tag_we;
    logic        data_ce;
    logic        data_we;
    logic [63:0] tag_wdata;
    logic [63:0] data_wdata;
    logic [63:0] tag_rdata;
    logic [63:0] data_rdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_ce <= 1'b0;
        tag_we <= 1'b0;
        data_ce <= 1'b0;
        data_we <= 1'b0;
      end else begin
        tag_ce <= issue_tag_ce[w];
        tag_we <= issue_tag_we[w];
        data_ce <= issue_data_ce[w];
        data_we <= issue_data_we[w];
      end
    end

    always_ff @(posedge clk) begin
      addr <= issue_addr;
    end

    logic tag_wdata_clock;
    logic data_wdata_clock;

    clock_gate u_tag_wdata_gate (
      .clk         (clk),
      .enable      (wdata_load),
      .test_enable (scan_en),
      .gclk        (tag_wdata_clock)
    );

    clock_gate u_data_wdata_gate (
      .clk         (clk),
      .enable      (wdata_load),
      .test_enable (scan_en),
      .gclk        (data_wdata_clock)
    );

    always_ff @(posedge tag_wdata_clock) begin
      tag_wdata <= issue_tag_word;
    end

    always_ff @(posedge data_wdata_clock) begin
      data_wdata <= issue_data_word;
    end

    sram_256x64 u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce),
      .we      (tag_we),
      .addr    (addr),
      .wdata   (tag_wdata),
      .rdata   (tag_rdata)
    );

    sram_256x64 u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (data_ce),
      .we      (data_we),
      .addr    (addr),
      .wdata   (data_wdata),
      .rdata   (data_rdata)
    );

    // Compare and parity beside the way
    logic        tag_error;
    logic        data_error;
    logic        tag_valid;
    logic [1:0]  tag_size;
    logic        exact;
    logic        equal_high;
    logic        equal_middle;
    logic        equal_low;
    logic        lookup_hit;
    logic        page_match;
    logic        is_lookup;
    logic        is_page;

    // A data word is checked only behind a valid tag word with good parity
    assign tag_error = ~^tag_rdata;
    assign data_error = ~^data_rdata & tag_rdata[28] & ~tag_error;
    assign tag_valid = tag_rdata[28];
    assign tag_size = tag_rdata[30:29];
    assign equal_high = tag_rdata[27:10] == read_vpn[35:18];
    assign equal_middle = tag_rdata[9:1] == read_vpn[17:9];
    assign equal_low = tag_rdata[0] == read_vpn[8];
    assign exact = equal_high & equal_middle & equal_low;
    assign page_match = tag_valid & equal_high & (tag_size[1] | equal_middle)
                      & (tag_size[1] | tag_size[0] | equal_low);
    assign is_lookup = read_op == OP_LOOKUP;
    assign is_page = read_op == OP_PAGE_READ;
    assign lookup_hit = is_lookup & tag_valid & exact & ~tag_error & ~data_error;

    // Capture registers
    logic        hit_q;
    logic [45:0] data_q;
    logic        free_q;
    logic        tag_error_q;
    logic        data_error_q;
    logic        page_hit_q;

    // The captured data word is zero whenever hit_q is low: both load in the
    // same cycle, and data_q takes a non-zero word only with a hit. Outside a
    // lookup read, and a cycle after a hit, both would load zero again, so
    // data_q's gate opens only then and during reset, which clears it from
    // its power-up value.
    logic data_q_clock;

    clock_gate u_data_q_gate (
      .clk         (clk),
      .enable      (capture_lookup_read | hit_q | rst),
      .test_enable (scan_en),
      .gclk        (data_q_clock)
    );

    always_ff @(posedge data_q_clock) begin
      data_q <= lookup_hit ? {tag_size, data_rdata[43:0]} : 46'd0;
    end

    always_ff @(posedge clk) begin
      hit_q <= lookup_hit;
      free_q <= ~tag_valid | tag_error | data_error;
      tag_error_q <= is_lookup & tag_error;
      data_error_q <= is_lookup & data_error;
      page_hit_q <= is_page & page_match;
    end

    assign way_hit[w] = hit_q;
    assign way_data[w] = data_q;
    assign way_free[w] = free_q;
    assign way_tag_error[w] = tag_error_q;
    assign way_data_error[w] = data_error_q;
    assign way_page_hit[w] = page_hit_q;
    assign way_tag_rdata[w] = tag_rdata;
    assign way_data_rdata[w] = data_rdata;
  end

  assign page_hit_ways = way_page_hit;

  // WAY SELECT
  logic [45:0] merged_data;
  logic        capture_lookup;
  logic [3:0]  first_free;
  logic        any_free;
  logic [3:0]  replace_pointer;
  logic [WAYS-1:0] error_ways;
  logic [WAYS-1:0] new_error_ways;
  logic [3:0]  first_error;
  logic        first_error_tag;
  logic [3:0]  new_error_count;

  assign capture_lookup = capture_op == OP_LOOKUP;

  always_comb begin
    merged_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      merged_data = merged_data | way_data[w];
    end
  end

  always_comb begin
    first_free = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        first_free = 4'(w);
      end
    end
  end

  assign any_free = |way_free;

  // Round-robin victim when the set is full
  always_ff @(posedge clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (use_fill_write && fill_from_pointer) begin
      if (replace_pointer == 4'(WAYS - 1)) begin
        replace_pointer <= '0;
      end else begin
        replace_pointer <= replace_pointer + 1'b1;
      end
    end
  end

  // FILL WAY
  assign fill_read_in_flight = (access_op == OP_FILL_READ) | (read_op == OP_FILL_READ)
                             | (capture_op == OP_FILL_READ);
  assign fill_overtaken = fill_reading & ~use_fill_write & ((|issue_tag_we) | (|issue_data_we));
  assign fill_read_done = (capture_op == OP_FILL_READ) & fill_reading;
  assign fill_urgent = fill_age[4];

  always_ff @(posedge clk) begin
    if (rst || inv_valid) begin
      fill_pending <= 1'b0;
      fill_reading <= 1'b0;
      fill_way_valid <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_pending <= 1'b1;
      end

      if (use_fill_read) begin
        fill_reading <= 1'b1;
      end

      if (fill_read_done) begin
        fill_way_valid <= ~fill_stale & ~fill_overtaken;
        if (fill_stale || fill_overtaken) begin
          fill_reading <= 1'b0;
        end
      end

      // The chosen way waits for the port while only reads pass; after any
      // other write the set is read again.
      if (fill_way_valid && (use_fill_write || fill_stale || fill_overtaken)) begin
        fill_way_valid <= 1'b0;
        fill_reading <= 1'b0;
      end

      if (use_fill_write) begin
        fill_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || use_fill_read) begin
      fill_stale <= 1'b0;
    end else if (fill_overtaken) begin
      fill_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !fill_pending) begin
      fill_age <= '0;
    end else if (!fill_urgent) begin
      fill_age <= fill_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read_done) begin
      fill_way <= any_free ? first_free : replace_pointer;
      fill_from_pointer <= ~any_free;
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= capture_lookup;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= capture_index;
    result_vpn <= capture_vpn;
    result_hit <= |way_hit;
    result_ppn <= merged_data[39:0];
    result_w <= merged_data[40];
    result_ss <= merged_data[41];
    result_d <= merged_data[42];
    result_a <= merged_data[43];
    result_size <= merged_data[45:44];
  end

  // ERROR LOG AND SCRUB
  // Each bad word is reported and scrubbed once. Lookups issued before a
  // scrub's write read its words again, up to two cycles after the write is
  // issued, so the ways of the queued scrubs and of the two scrubs issued
  // last are left out of a lookup's errors in their set. Lookups are held
  // while a scrub is queued, and at most three more are then in flight, so
  // four slots take every set found bad.
  logic            scrub_request;
  logic [1:0]      scrub_issued;
  logic [1:0][7:0] scrub_issued_set;
  logic [1:0][WAYS-1:0] scrub_issued_ways;
  logic [WAYS-1:0] scrubbed_ways;
  logic [7:0]      capture_set;

  assign error_ways = way_tag_error | way_data_error;
  assign capture_set = capture_vpn[7:0];

  always_comb begin
    scrubbed_ways = '0;
    for (int i = 0; i < SCRUB_SLOTS; i++) begin
      if (scrub_slot_valid[i] && scrub_slot_set[i] == capture_set) begin
        scrubbed_ways = scrubbed_ways | scrub_slot_ways[i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (scrub_issued[i] && scrub_issued_set[i] == capture_set) begin
        scrubbed_ways = scrubbed_ways | scrub_issued_ways[i];
      end
    end
  end

  assign new_error_ways = error_ways & ~scrubbed_ways;

  always_comb begin
    first_error = '0;
    first_error_tag = 1'b0;
    new_error_count = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (new_error_ways[w]) begin
        first_error = 4'(w);
        first_error_tag = way_tag_error[w];
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      new_error_count = new_error_count + 4'(new_error_ways[w]);
    end
  end

  assign scrub_request = capture_lookup & (|new_error_ways);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= scrub_request;
    end
  end

  always_ff @(posedge clk) begin
    err_count <= new_error_count;
    err_source <= first_error_tag ? SOURCE_TAG_PARITY : SOURCE_DATA_PARITY;
    err_way <= first_error;
    err_set <= capture_set;
  end

  // The head leaves as its scrub is issued. New bad ways join a queued scrub
  // of their set, or take the first free slot.
  logic [SCRUB_SLOTS-1:0]           queue_valid;
  logic [SCRUB_SLOTS-1:0][7:0]      queue_set;
  logic [SCRUB_SLOTS-1:0][WAYS-1:0] queue_ways;
  logic                             queue_joined;

  always_comb begin
    queue_valid = scrub_slot_valid;
    queue_set = scrub_slot_set;
    queue_ways = scrub_slot_ways;
    if (use_scrub) begin
      for (int i = 0; i < SCRUB_SLOTS - 1; i++) begin
        queue_valid[i] = scrub_slot_valid[i + 1];
        queue_set[i] = scrub_slot_set[i + 1];
        queue_ways[i] = scrub_slot_ways[i + 1];
      end
      queue_valid[SCRUB_SLOTS - 1] = 1'b0;
    end

    queue_joined = 1'b0;
    if (scrub_request) begin
      for (int i = 0; i < SCRUB_SLOTS; i++) begin
        if (!queue_joined && queue_valid[i] && queue_set[i] == capture_set) begin
          queue_ways[i] = queue_ways[i] | new_error_ways;
          queue_joined = 1'b1;
        end
      end
      for (int i = 0; i < SCRUB_SLOTS; i++) begin
        if (!queue_joined && !queue_valid[i]) begin
          queue_valid[i] = 1'b1;
          queue_set[i] = capture_set;
          queue_ways[i] = new_error_ways;
          queue_joined = 1'b1;
        end
      end
    end
  end

  // A way with a parity error is cleared with invalid words in both macros
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      scrub_slot_valid <= '0;
    end else begin
      scrub_slot_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (use_scrub || scrub_request) begin
      scrub_slot_set <= queue_set;
      scrub_slot_ways <= queue_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_issued <= '0;
    end else begin
      scrub_issued <= {scrub_issued[0], use_scrub};
    end
  end

  always_ff @(posedge clk) begin
    if (use_scrub || scrub_issued[0]) begin
      scrub_issued_set <= {scrub_issued_set[0], scrub_set};
      scrub_issued_ways <= {scrub_issued_ways[0], scrub_ways};
    end
  end

  // ARRAY READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_done <= 1'b0;
    end else begin
      arr_done <= (read_op == OP_ARR_READ) | (read_op == OP_ARR_WRITE);
    end
  end

  logic [63:0] arr_selected;

  always_comb begin
    arr_selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      arr_selected = arr_selected | ({64{read_macro == 5'(w)}} & way_tag_rdata[w])
                                  | ({64{read_macro == 5'(w + WAYS)}} & way_data_rdata[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_op == OP_ARR_READ) begin
      arr_rdata <= arr_selected;
    end
  end

endmodule
