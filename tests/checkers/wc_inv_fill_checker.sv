// Walk-cache fill against an invalidation in the same cycle.
//
// Axbridge-TLB specification, "Invalidation": marked walks write nothing into
// the walk cache, and a fill in the cycle that the marks are set is dropped,
// so an invalidation wins over a fill in the same cycle. The walk cache sets
// the marks' cycle apart by its invalidation pulse, in which it clears every
// valid bit. The checker judges the macro pins in the cycle after each pulse,
// when a write issued in the pulse's cycle reaches them: the only write
// allowed there is the APB array write taken in the pulse's cycle, to the
// macro, set and word that the array request gave. A fill shows as a write
// of another word or to another macro. The interface leaves this rule out
// (a walk-cache word whose way is not valid is never read as an entry), so
// the locked bench does not judge it.
module wc_inv_fill_checker #(
  parameter int WAYS = 4
) (
  input logic        clk,
  input logic        rst,
  input logic        inv_pulse,
  input logic        arr_valid,
  input logic        arr_write,
  input logic [2:0]  arr_macro,
  input logic [6:0]  arr_index,
  input logic [63:0] arr_wdata,
  // the sequencer's fill request, for the count of pulses that met one
  input logic        fill_request
);

  // THE MACRO PINS
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] data_ce;
  logic [WAYS-1:0] tag_we;
  logic [WAYS-1:0] data_we;
  logic [WAYS-1:0][6:0]  tag_addr;
  logic [WAYS-1:0][6:0]  data_addr;
  logic [WAYS-1:0][63:0] tag_wdata;
  logic [WAYS-1:0][63:0] data_wdata;

  for (genvar w = 0; w < WAYS; w++) begin : pins
    assign tag_ce[w]     = way[w].u_tag.ce;
    assign tag_we[w]     = way[w].u_tag.we;
    assign tag_addr[w]   = way[w].u_tag.addr;
    assign tag_wdata[w]  = way[w].u_tag.wdata;
    assign data_ce[w]    = way[w].u_data.ce;
    assign data_we[w]    = way[w].u_data.we;
    assign data_addr[w]  = way[w].u_data.addr;
    assign data_wdata[w] = way[w].u_data.wdata;
  end

  // THE PULSE'S CYCLE
  logic        armed = 1'b0;
  logic        after_pulse = 1'b0;
  logic        array_write_seen;
  logic [2:0]  array_macro;
  logic [6:0]  array_index;
  logic [63:0] array_wdata;

  int errors = 0;
  int pulses = 0;
  int pulses_with_fill = 0;
  int pulses_with_array_write = 0;
  int writes_judged = 0;

  task automatic report(string message);
    errors++;
    $display("ERROR %0t wc_inv_fill_checker: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end

    // The pins now show what the pulse's cycle issued.
    if (armed && after_pulse && rst !== 1'b1) begin
      for (int w = 0; w < WAYS; w++) begin
        if (tag_ce[w] === 1'b1 && tag_we[w] === 1'b1) begin
          writes_judged++;
          if (!array_write_seen || array_macro != 3'(w) || tag_addr[w] !== array_index ||
              tag_wdata[w] !== array_wdata) begin
            report($sformatf("tag macro of way %0d written at set %h with %h after an invalidation pulse",
                             w, tag_addr[w], tag_wdata[w]));
          end
        end
        if (data_ce[w] === 1'b1 && data_we[w] === 1'b1) begin
          writes_judged++;
          if (!array_write_seen || array_macro != 3'(w + WAYS) || data_addr[w] !== array_index ||
              data_wdata[w] !== array_wdata) begin
            report($sformatf("data macro of way %0d written at set %h with %h after an invalidation pulse",
                             w, data_addr[w], data_wdata[w]));
          end
        end
        if (tag_ce[w] === 1'b1 && $isunknown(tag_we[w]) || data_ce[w] === 1'b1 && $isunknown(data_we[w])) begin
          report($sformatf("way %0d write enable unknown after an invalidation pulse", w));
        end
      end
    end

    after_pulse <= armed && rst !== 1'b1 && inv_pulse === 1'b1;
    array_write_seen <= arr_valid === 1'b1 && arr_write === 1'b1;
    array_macro <= arr_macro;
    array_index <= arr_index;
    array_wdata <= arr_wdata;
    if (armed && rst !== 1'b1 && inv_pulse === 1'b1) begin
      pulses++;
      if (fill_request === 1'b1) pulses_with_fill++;
      if (arr_valid === 1'b1 && arr_write === 1'b1) pulses_with_array_write++;
    end
  end

  // SUMMARY
  final begin
    $display("wc_inv_fill_checker: %0d errors, armed %0b, %0d invalidation pulses, %0d with a fill request, %0d with an array write request, %0d macro writes judged",
             errors, armed, pulses, pulses_with_fill, pulses_with_array_write, writes_judged);
  end

endmodule

bind walk_cache wc_inv_fill_checker #(
  .WAYS (WAYS)
) u_inv_fill_checker (
  .clk          (clk),
  .rst          (rst),
  .inv_pulse    (inv_pulse),
  .arr_valid    (arr_valid),
  .arr_write    (arr_write),
  .arr_macro    (arr_macro),
  .arr_index    (arr_index),
  .arr_wdata    (arr_wdata),
  .fill_request (walk_sequencer.fill_request)
);
