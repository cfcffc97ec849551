// Four-way, 128-set cache of upper-level page-table entries for the walk sequencer.
module walk_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        inv_pulse,

  input  logic        read_valid,
  input  logic [6:0]  read_set,
  input  logic [37:0] read_tag,       // {level, coverage}
  output logic        result_valid,
  output logic        result_hit,
  output logic [36:0] result_entry,   // {W, next table}

  input  logic        fill_valid,
  input  logic [6:0]  fill_set,
  input  logic [37:0] fill_tag,
  input  logic [36:0] fill_entry,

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
  output logic [7:0]  err_set,
  output logic        err_busy
);

  localparam int WAYS = 4;
  localparam int SETS = 128;

  // VALID FLOPS
  logic [WAYS-1:0] valid [SETS];

  // PORT ARBITRATION
  logic array_busy;
  logic array_take;
  logic [WAYS-1:0] fill_set_valid;
  logic [WAYS-1:0] fill_way;
  logic [1:0] replace_pointer;

  assign array_take = arr_valid & ~array_busy & ~read_valid & ~fill_valid;
  assign fill_set_valid = valid[fill_set];

  always_comb begin
    fill_way = '0;
    if (&fill_set_valid) begin
      fill_way[replace_pointer] = 1'b1;
    end else if (!fill_set_valid[0]) begin
      fill_way[0] = 1'b1;
    end else if (!fill_set_valid[1]) begin
      fill_way[1] = 1'b1;
    end else if (!fill_set_valid[2]) begin
      fill_way[2] = 1'b1;
    end else begin
      fill_way[3] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (fill_valid && (&fill_set_valid)) begin
      replace_pointer <= replace_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_busy <= 1'b0;
    end else if (array_take) begin
      array_busy <= 1'b1;
    end else if (arr_done) begin
      array_busy <= 1'b0;
    end
  end

  // MACRO INPUT REGISTERS
  logic [WAYS-1:0] port_tag_enable;
  logic [WAYS-1:0] port_data_enable;
  logic            port_write;
  logic [6:0]      port_address;
  logic [63:0]     port_tag_word;
  logic [63:0]     port_data_word;
  logic [37:0]     port_compare_tag;
  logic            port_read;
  logic            port_array_read;
  logic            port_array_write;
  logic [2:0]      port_array_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_tag_enable <= '0;
      port_data_enable <= '0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_array_read <= 1'b0;
      port_array_write <= 1'b0;
    end else if (fill_valid) begin
      port_tag_enable <= fill_way;
      port_data_enable <= fill_way;
      port_write <= 1'b1;
      port_read <= 1'b0;
      port_array_read <= 1'b0;
      port_array_write <= 1'b0;
    end else if (read_valid) begin
      port_tag_enable <= '1;
      port_data_enable <= '1;
      port_write <= 1'b0;
      port_read <= 1'b1;
      port_array_read <= 1'b0;
      port_array_write <= 1'b0;
    end else if (array_take) begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        port_tag_enable[way_index] <= (arr_macro == 3'(way_index));
        port_data_enable[way_index] <= (arr_macro == 3'(way_index + WAYS));
      end
      port_write <= arr_write;
      port_read <= 1'b0;
      port_array_read <= ~arr_write;
      port_array_write <= arr_write;
    end else begin
      port_tag_enable <= '0;
      port_data_enable <= '0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_array_read <= 1'b0;
      port_array_write <= 1'b0;
    end
  end

  // Words are built here with their parity so the macro sees only flop outputs.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      port_address <= fill_set;
      port_tag_word <= {~^{26'd0, fill_tag}, 25'd0, fill_tag};
      port_data_word <= {~^{27'd0, fill_entry}, 26'd0, fill_entry};
    end else if (read_valid) begin
      port_address <= read_set;
    end else if (array_take) begin
      port_address <= arr_index;
      port_tag_word <= arr_wdata;
      port_data_word <= arr_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      port_compare_tag <= read_tag;
    end
    if (array_take) begin
      port_array_macro <= arr_macro;
    end
  end

  // MACRO READ CYCLE
  logic       macro_read;
  logic [6:0] macro_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      macro_set <= port_address;
    end
  end

  // WAYS
  logic [63:0] tag_rdata  [WAYS];
  logic [63:0] data_rdata [WAYS];
  logic [WAYS-1:0] read_set_valid;

  assign read_set_valid = valid[macro_set];

  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_tag_error;
  logic [WAYS-1:0] way_data_error;
  logic [36:0]     way_entry [WAYS];

  for (genvar way_index = 0; way_index < WAYS; way_index++) begin : way
    sram_128x64 u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (port_tag_enable[way_index]),
      .we      (port_write),
      .addr    (port_address),
      .wdata   (port_tag_word),
      .rdata   (tag_rdata[way_index])
    );

    sram_128x64 u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (port_data_enable[way_index]),
      .we      (port_write),
      .addr    (port_address),
      .wdata   (port_data_word),
      .rdata   (data_rdata[way_index])
    );

    // compare and parity beside the way
    logic tag_parity_ok;
    logic data_parity_ok;
    logic tag_match;

    assign tag_parity_ok = ^tag_rdata[way_index];
    assign data_parity_ok = ^data_rdata[way_index];
    assign tag_match = (tag_rdata[way_index][37:0] == port_compare_tag);

    always_ff @(posedge clk) begin
      if (rst) begin
        way_hit[way_index] <= 1'b0;
        way_tag_error[way_index] <= 1'b0;
        way_data_error[way_index] <= 1'b0;
      end else begin
        way_hit[way_index] <= macro_read & read_set_valid[way_index] & tag_match & tag_parity_ok & data_parity_ok;
        way_tag_error[way_index] <= macro_read & read_set_valid[way_index] & ~tag_parity_ok;
        way_data_error[way_index] <= macro_read & read_set_valid[way_index] & ~data_parity_ok;
      end
    end

    always_ff @(posedge clk) begin
      if (macro_read) begin
        way_entry[way_index] <= data_rdata[way_index][36:0];
      end
    end
  end

  // READ RESULT
  logic       result_pending;
  logic [6:0] result_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      result_set <= macro_set;
    end
  end

  assign result_valid = result_pending;
  assign result_hit = |way_hit;

  always_comb begin
    result_entry = '0;
    for (int way_index = WAYS - 1; way_index >= 0; way_index--) begin
      if (way_hit[way_index]) begin
        result_entry = way_entry[way_index];
      end
    end
  end

  // VALID BIT UPDATE
  logic [WAYS-1:0] parity_clear;

  assign parity_clear = way_tag_error | way_data_error;

  always_ff @(posedge clk) begin
    for (int set_index = 0; set_index < SETS; set_index++) begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (rst || inv_pulse) begin
          valid[set_index][way_index] <= 1'b0;
        end else if (parity_clear[way_index] && (result_set == 7'(set_index))) begin
          valid[set_index][way_index] <= 1'b0;
        end else if (fill_valid && fill_way[way_index] && (fill_set == 7'(set_index))) begin
          valid[set_index][way_index] <= 1'b1;
        end
      end
    end
  end

  // PARITY ERROR QUEUE
  // A read can find up to eight bad words at once. They are reported one a
  // cycle, and the sequencer holds its next read until the queue is empty.
  logic [WAYS-1:0] tag_error_pending;
  logic [WAYS-1:0] data_error_pending;
  logic [6:0]      error_set;
  logic [WAYS-1:0] tag_error_pick;
  logic [WAYS-1:0] data_error_pick;

  always_comb begin
    tag_error_pick = '0;
    data_error_pick = '0;
    for (int way_index = WAYS - 1; way_index >= 0; way_index--) begin
      if (tag_error_pending[way_index]) begin
        tag_error_pick = '0;
        tag_error_pick[way_index] = 1'b1;
      end
    end
    if (tag_error_pending == '0) begin
      for (int way_index = WAYS - 1; way_index >= 0; way_index--) begin
        if (data_error_pending[way_index]) begin
          data_error_pick = '0;
          data_error_pick[way_index] = 1'b1;
        end
      end
    end
  end

  logic [WAYS-1:0] tag_error_next;
  logic [WAYS-1:0] data_error_next;
  logic            error_busy;

  assign tag_error_next = (parity_clear != '0) ? way_tag_error : (tag_error_pending & ~tag_error_pick);
  assign data_error_next = (parity_clear != '0) ? way_data_error : (data_error_pending & ~data_error_pick);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error_pending <= '0;
      data_error_pending <= '0;
      error_busy <= 1'b0;
    end else begin
      tag_error_pending <= tag_error_next;
      data_error_pending <= data_error_next;
      error_busy <= (tag_error_next != '0) | (data_error_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (parity_clear != '0) begin
      error_set <= result_set;
    end
  end

  always_comb begin
    err_valid = 1'b0;
    err_source = 4'd0;
    err_way = 4'd0;
    err_set = 8'd0;
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      if (tag_error_pick[way_index]) begin
        err_valid = 1'b1;
        err_source = 4'd3;
        err_way = 4'(way_index);
        err_set = {1'b0, error_set};
      end
      if (data_error_pick[way_index]) begin
        err_valid = 1'b1;
        err_source = 4'd4;
        err_way = 4'(way_index);
        err_set = {1'b0, error_set};
      end
    end
  end

  // Registered so that the sequencer's read request does not wait on the
  // parity trees. It rises one cycle after the result that found the error.
  assign err_busy = error_busy;

  // ARRAY TEST ACCESS
  logic        array_read_done;
  logic        array_write_done;
  logic [63:0] array_word;

  always_comb begin
    array_word = tag_rdata[0];
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      if (port_array_macro == 3'(way_index)) begin
        array_word = tag_rdata[way_index];
      end
      if (port_array_macro == 3'(way_index + WAYS)) begin
        array_word = data_rdata[way_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_read_done <= 1'b0;
      array_write_done <= 1'b0;
      arr_done <= 1'b0;
    end else begin
      array_read_done <= port_array_read;
      array_write_done <= port_array_write;
      arr_done <= array_read_done | array_write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (array_read_done) begin
      arr_rdata <= array_word;
    end
  end

endmodule
