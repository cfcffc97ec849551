// One-page invalidation of the L2: the tag write goes to exactly the ways
// whose tag word matches the page under its own page size.
//
// Axbridge-TLB specification, "One-page invalidation and the L2 hold": a
// one-page invalidation reads the set, compares all twelve tags under their
// page size, and writes an invalid tag word with correct parity to each
// matching way. The checker keeps its own copy of every L2 tag macro, taken
// from the macro pins (chip enable, write enable, address, write data), and
// decodes the tag word as the interface document's "L2 tag word" table gives
// it. At the page read it computes the matching ways from that copy and the
// page, and at the page write it compares the ways written with them. It
// does not use the block's compare logic.
module l2_page_inv_checker #(
  parameter int WAYS = 12
) (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        use_sweep,
  input logic        use_page_read,
  input logic        use_page_write,
  input logic [35:0] inv_pending_vpn
);

  // ARMING
  // Nothing is judged before a reset of two cycles has cleared the pipeline.
  int   reset_cycles;
  logic armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst && reset_cycles >= 1) begin
      armed <= 1'b1;
    end
  end

  // THE MACRO PINS, ONE CYCLE AFTER THE ISSUE
  logic [WAYS-1:0]       pin_ce;
  logic [WAYS-1:0]       pin_we;
  logic [WAYS-1:0][7:0]  pin_addr;
  logic [WAYS-1:0][63:0] pin_wdata;

  for (genvar w = 0; w < WAYS; w++) begin : pins
    assign pin_ce[w] = way[w].tag_ce;
    assign pin_we[w] = way[w].tag_we;
    assign pin_addr[w] = way[w].addr;
    assign pin_wdata[w] = way[w].tag_wdata;
  end

  // The issue of a page read or write shows at the pins in the next cycle.
  logic        page_read_at_pins = 1'b0;
  logic        page_write_at_pins = 1'b0;
  logic        sweep_at_pins = 1'b0;
  logic [35:0] page_vpn;

  always @(posedge clk) begin
    page_read_at_pins <= use_page_read;
    page_write_at_pins <= use_page_write;
    sweep_at_pins <= use_sweep;
    if (use_page_read) begin
      page_vpn <= inv_pending_vpn;
    end
  end

  // COPY OF THE TAG MACROS
  logic [63:0] copy [WAYS][256];
  logic        known [WAYS][256];

  initial begin
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 256; s++) begin
        known[w][s] = 1'b0;
      end
    end
  end

  // The tag word matches the page under its page size: 4 KB compares
  // VPN[35:8], 2 MB VPN[35:9], 1 GB VPN[35:18]. Size 3 is not defined.
  function automatic logic tag_matches(logic [63:0] word, logic [35:0] vpn);
    logic [27:0] tag;
    tag = word[27:0];
    if (word[28] !== 1'b1) return 1'b0;
    case (word[30:29])
      2'd0: return tag == vpn[35:8];
      2'd1: return tag[27:1] == vpn[35:9];
      default: return tag[27:10] == vpn[35:18];
    endcase
  endfunction

  // COUNTS
  int errors = 0;
  int page_reads = 0;
  int page_writes = 0;
  int superseded = 0;
  int matching_ways = 0;
  int other_valid_ways = 0;
  int other_valid_way0 = 0;
  int unjudged_ways = 0;

  task automatic report(string message);
    errors++;
    $display("ERROR %0t l2_page_inv_checker: %s", $time, message);
  endtask

  // THE CHECK
  // Sampled at the falling edge, half a cycle from the macros' rising edge:
  // the pins then show what the macros take at the next rising edge.
  logic            expecting = 1'b0;
  logic [7:0]      expected_set;
  logic [WAYS-1:0] expected_ways;
  logic [WAYS-1:0] judged_ways;

  always @(negedge clk) begin
    if (!armed || scan_en !== 1'b0 || rst === 1'b1) begin
      expecting = 1'b0;
    end else begin
      // A page read: the ways that match, from the copy before this edge.
      if (page_read_at_pins) begin
        page_reads++;
        if (expecting) begin
          report("a page read while the write of the one before is still due");
        end
        expecting = 1'b1;
        expected_set = pin_addr[0];
        expected_ways = '0;
        judged_ways = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (pin_ce[w] !== 1'b1 || pin_we[w] !== 1'b0 || pin_addr[w] !== pin_addr[0]) begin
            report($sformatf("page read of set %h: way %0d ce %b we %b addr %h", pin_addr[0], w,
                             pin_ce[w], pin_we[w], pin_addr[w]));
          end else if (!known[w][pin_addr[w]] || $isunknown(copy[w][pin_addr[w]])
                       || copy[w][pin_addr[w]][30:29] == 2'd3) begin
            unjudged_ways++;
          end else begin
            judged_ways[w] = 1'b1;
            if (tag_matches(copy[w][pin_addr[w]], page_vpn)) begin
              expected_ways[w] = 1'b1;
              matching_ways++;
            end else if (copy[w][pin_addr[w]][28] === 1'b1) begin
              other_valid_ways++;
              if (w == 0) other_valid_way0++;
            end
          end
        end
      end

      // A sweep takes the place of a page write that was due.
      if (sweep_at_pins && expecting) begin
        superseded++;
        expecting = 1'b0;
      end

      // The page write: exactly the matching ways, in the set that was read,
      // each with an invalid tag word of correct parity.
      if (page_write_at_pins) begin
        page_writes++;
        if (!expecting) begin
          report("a page write with no page read before it");
        end else begin
          for (int w = 0; w < WAYS; w++) begin
            if (!judged_ways[w]) continue;
            if ((pin_ce[w] === 1'b1 && pin_we[w] === 1'b1) !== expected_ways[w]) begin
              report($sformatf("page write of set %h for vpn %h: way %0d written %b, matches %b (tag word %h)",
                               expected_set, page_vpn, w, pin_ce[w] & pin_we[w], expected_ways[w],
                               copy[w][expected_set]));
            end
            if (expected_ways[w] && pin_addr[w] !== expected_set) begin
              report($sformatf("page write of way %0d to set %h, read set %h", w, pin_addr[w], expected_set));
            end
            if (expected_ways[w] && (pin_wdata[w][28] !== 1'b0 || ^pin_wdata[w] !== 1'b1)) begin
              report($sformatf("page write of way %0d: word %h is not invalid with odd parity", w, pin_wdata[w]));
            end
          end
        end
        expecting = 1'b0;
      end

      // The copy takes every write that the macros take at the next edge.
      for (int w = 0; w < WAYS; w++) begin
        if (pin_ce[w] === 1'b1 && pin_we[w] === 1'b1 && !$isunknown(pin_addr[w])) begin
          copy[w][pin_addr[w]] = pin_wdata[w];
          known[w][pin_addr[w]] = 1'b1;
        end
      end
    end
  end

  // SUMMARY
  final begin
    $display("l2_page_inv_checker: %0d errors, armed %0b, %0d page reads, %0d page writes, %0d superseded by a sweep, %0d matching ways, %0d valid ways that do not match (%0d in way 0), %0d ways not judged",
             errors, armed, page_reads, page_writes, superseded, matching_ways, other_valid_ways,
             other_valid_way0, unjudged_ways);
  end

endmodule

bind l2_tlb l2_page_inv_checker #(
  .WAYS (WAYS)
) u_page_inv_checker (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .use_sweep       (use_sweep),
  .use_page_read   (use_page_read),
  .use_page_write  (use_page_write),
  .inv_pending_vpn (inv_pending_vpn)
);
