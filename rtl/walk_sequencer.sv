// Four-level page walk over the walk cache and the walker link, one walk at a time.
module walk_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        walk_req_valid,
  input  logic [35:0] walk_req_vpn,
  output logic        walk_req_ready,
  output logic        walk_resp_valid,
  output logic [39:0] walk_resp_ppn,
  output logic [1:0]  walk_resp_size,
  output logic        walk_resp_w,
  output logic        walk_resp_ss,
  output logic        walk_resp_a,
  output logic        walk_resp_d,
  output logic [3:0]  walk_resp_fault,

  input  logic        inv_pulse,
  input  logic [35:0] root,
  input  logic        wc_enable,

  output logic        ptw_req_valid,
  output logic [47:0] ptw_req_addr,
  input  logic        ptw_req_ready,
  input  logic        ptw_resp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ptw_resp_entry,     // only P, W, A, D, PS and ADDR are used
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ptw_resp_error,
  output logic        ptw_resp_ready,

  input  logic        arr_valid,
  input  logic        arr_write,
  input  logic [2:0]  arr_macro,
  input  logic [6:0]  arr_index,
  input  logic [63:0] arr_wdata,
  output logic        arr_done,
  output logic [63:0] arr_rdata,

  output logic        err_valid,
  output logic [3:0]  err_source,
  output logic [3:0]  err_way,
  output logic [7:0]  err_set
);

  localparam logic [3:0] FAULT_NONE        = 4'd0;
  localparam logic [3:0] FAULT_NOT_PRESENT = 4'd1;
  localparam logic [3:0] FAULT_WALK_ERROR  = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    PROBE_WAIT,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;

  // WALK STATE
  logic [35:0] vpn;
  logic [35:0] walk_root;
  logic [35:0] table_base;     // current table [47:12]
  logic [1:0]  level;          // level of the next entry to read
  logic        upper_write;    // AND of W above the current level
  logic        no_fill;

  // WALK CACHE SET AND TAG PER LEVEL
  // Each level indexes with the low seven bits of its own table index, and the
  // tag holds the full covered address, so levels can share a set.
  logic [6:0]  level_set;
  logic [37:0] level_tag;
  logic [8:0]  level_index;

  always_comb begin
    case (level)
      2'd0: begin
        level_set = vpn[33:27];
        level_tag = {2'd0, vpn[35:27], 27'd0};
        level_index = vpn[35:27];
      end
      2'd1: begin
        level_set = vpn[24:18];
        level_tag = {2'd1, vpn[35:18], 18'd0};
        level_index = vpn[26:18];
      end
      2'd2: begin
        level_set = vpn[15:9];
        level_tag = {2'd2, vpn[35:9], 9'd0};
        level_index = vpn[17:9];
      end
      default: begin
        level_set = vpn[15:9];
        level_tag = {2'd2, vpn[35:9], 9'd0};
        level_index = vpn[8:0];
      end
    endcase
  end

  // WALK CACHE
  logic        cache_read;
  logic        cache_result_valid;
  logic        cache_result_hit;
  logic [36:0] cache_result_entry;
  logic        fill_valid;
  logic [6:0]  fill_set;
  logic [37:0] fill_tag;
  logic [36:0] fill_entry;
  logic        cache_err_valid;
  logic [3:0]  cache_err_source;
  logic [3:0]  cache_err_way;
  logic [7:0]  cache_err_set;
  logic        cache_err_busy;

  assign cache_read = (state == PROBE) & ~cache_err_busy;

  walk_cache u_walk_cache (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .inv_pulse    (inv_pulse),
    .read_valid   (cache_read),
    .read_set     (level_set),
    .read_tag     (level_tag),
    .result_valid (cache_result_valid),
    .result_hit   (cache_result_hit),
    .result_entry (cache_result_entry),
    .fill_valid   (fill_valid),
    .fill_set     (fill_set),
    .fill_tag     (fill_tag),
    .fill_entry   (fill_entry),
    .arr_valid    (arr_valid),
    .arr_write    (arr_write),
    .arr_macro    (arr_macro),
    .arr_index    (arr_index),
    .arr_wdata    (arr_wdata),
    .arr_done     (arr_done),
    .arr_rdata    (arr_rdata),
    .err_valid    (cache_err_valid),
    .err_source   (cache_err_source),
    .err_way      (cache_err_way),
    .err_set      (cache_err_set),
    .err_busy     (cache_err_busy)
  );

  // WALKER RESPONSE CAPTURE
  // The entry is registered at the east pins before any decision because the
  // walker inputs arrive late in the cycle.
  logic        response_valid;
  logic        entry_error;
  logic [39:0] entry_frame;    // ADDR, bits 51:12
  logic        entry_present;
  logic        entry_write;
  logic        entry_accessed;
  logic        entry_dirty;
  logic        entry_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ptw_resp_valid & (state == RESPONSE);
    end
  end

  always_ff @(posedge clk) begin
    if (ptw_resp_valid) begin
      entry_error <= ptw_resp_error;
      entry_frame <= ptw_resp_entry[51:12];
      entry_present <= ptw_resp_entry[0];
      entry_write <= ptw_resp_entry[1];
      entry_accessed <= ptw_resp_entry[5];
      entry_dirty <= ptw_resp_entry[6];
      entry_size <= ptw_resp_entry[7];
    end
  end

  assign ptw_resp_ready = ~rst;

  // ENTRY DECODE
  logic        entry_leaf;
  logic        entry_high;
  logic        level_write;

  assign entry_leaf = (level == 2'd3) | ((level != 2'd0) & entry_size);
  assign entry_high = (entry_frame[39:36] != 4'd0);
  assign level_write = upper_write & entry_write;

  logic [39:0] leaf_ppn;

  always_comb begin
    case (level)
      2'd1:    leaf_ppn = {entry_frame[39:18], vpn[17:0]};
      2'd2:    leaf_ppn = {entry_frame[39:9], vpn[8:0]};
      default: leaf_ppn = entry_frame;
    endcase
  end

  // SEQUENCE
  logic request_valid;
  logic fill_request;
  logic walker_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request_valid <= 1'b0;
      fill_request <= 1'b0;
      walker_error <= 1'b0;
      walk_resp_valid <= 1'b0;
      walk_resp_fault <= FAULT_NONE;
      walk_resp_ppn <= '0;
      walk_resp_size <= 2'd0;
      walk_resp_w <= 1'b0;
      walk_resp_ss <= 1'b0;
      walk_resp_a <= 1'b0;
      walk_resp_d <= 1'b0;
      ptw_req_addr <= '0;
      no_fill <= 1'b0;
    end else begin
      fill_request <= 1'b0;
      walker_error <= 1'b0;
      walk_resp_valid <= 1'b0;

      if (inv_pulse) begin
        no_fill <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (walk_req_valid) begin
            vpn <= walk_req_vpn;
            walk_root <= root;
            upper_write <= 1'b1;
            no_fill <= inv_pulse | ~wc_enable;
            if (wc_enable) begin
              level <= 2'd2;
              state <= PROBE;
            end else begin
              level <= 2'd0;
              table_base <= root;
              state <= REQUEST;
            end
          end
        end

        PROBE: begin
          if (cache_read) begin
            state <= PROBE_WAIT;
          end
        end

        PROBE_WAIT: begin
          if (cache_result_valid) begin
            if (cache_result_hit) begin
              table_base <= cache_result_entry[35:0];
              upper_write <= cache_result_entry[36];
              level <= level + 2'd1;
              state <= REQUEST;
            end else if (level == 2'd0) begin
              table_base <= walk_root;
              state <= REQUEST;
            end else begin
              level <= level - 2'd1;
              state <= PROBE;
            end
          end
        end

        // Parity errors from the probes are reported before the first request
        // so that a walker error never meets one on the error port.
        REQUEST: begin
          if (!cache_err_busy) begin
            request_valid <= 1'b1;
            ptw_req_addr <= {table_base, level_index, 3'b000};
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (request_valid && ptw_req_ready) begin
            request_valid <= 1'b0;
          end
          if (response_valid) begin
            if (entry_error || !entry_present || (!entry_leaf && entry_high)) begin
              walk_resp_valid <= 1'b1;
              walk_resp_fault <= (!entry_error && !entry_present) ? FAULT_NOT_PRESENT : FAULT_WALK_ERROR;
              walk_resp_ppn <= '0;
              walk_resp_size <= 2'd0;
              walk_resp_w <= 1'b0;
              walk_resp_ss <= 1'b0;
              walk_resp_a <= 1'b0;
              walk_resp_d <= 1'b0;
              walker_error <= entry_error;
              state <= IDLE;
            end else if (entry_leaf) begin
              walk_resp_valid <= 1'b1;
              walk_resp_fault <= FAULT_NONE;
              walk_resp_ppn <= leaf_ppn;
              walk_resp_size <= (level == 2'd3) ? 2'd0 : ((level == 2'd2) ? 2'd1 : 2'd2);
              walk_resp_w <= level_write;
              walk_resp_ss <= upper_write & ~entry_write & entry_dirty;
              walk_resp_a <= entry_accessed;
              walk_resp_d <= entry_dirty;
              state <= IDLE;
            end else begin
              fill_request <= ~no_fill & ~inv_pulse & wc_enable;
              fill_set <= level_set;
              fill_tag <= level_tag;
              fill_entry <= {level_write, entry_frame[35:0]};
              table_base <= entry_frame[35:0];
              upper_write <= level_write;
              level <= level + 2'd1;
              state <= REQUEST;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A fill is dropped in the cycle of an invalidation, which wins over it.
  assign fill_valid = fill_request & ~inv_pulse;

  assign walk_req_ready = (state == IDLE) & ~rst;
  assign ptw_req_valid = request_valid & ~rst;

  // ERROR PORT
  assign err_valid = cache_err_valid | walker_error;
  assign err_source = cache_err_valid ? cache_err_source : (walker_error ? 4'd5 : 4'd0);
  assign err_way = cache_err_valid ? cache_err_way : 4'd0;
  assign err_set = cache_err_valid ? cache_err_set : 8'd0;

endmodule
