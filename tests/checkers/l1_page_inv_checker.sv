// One-page invalidation of the L1: the entries cleared are exactly the
// matching ones.
//
// Axbridge-TLB specification, "Invalidation": in cycle i+1 the L1 clears the
// matching entries, comparing each entry's VPN above its page size, so all
// pieces of a large page go. The interface lets the block clear more, so the
// locked bench passes an L1 that widens the compare. In every cycle of a
// one-page invalidation at the L1's port the checker compares each valid
// entry's VPN with the page above the entry's own page size (2'd0 4 KB, 2'd1
// 2 MB, 2'd2 1 GB, as in the interface's size field), with its own compare,
// and at the next edge requires the valid bits to be those that were valid
// and did not match, less the entry that a fill wrote in that cycle and the
// entries that an ASSIST removed, which clear for reasons of their own.
module l1_page_inv_checker #(
  parameter int ENTRIES = 64
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     inv_valid,
  input logic                     inv_all,
  input logic [35:0]              inv_vpn,
  input logic [ENTRIES-1:0]       entry_valid,
  input logic [ENTRIES-1:0][35:0] entry_vpn,
  input logic [ENTRIES-1:0][1:0]  entry_size,
  input logic [ENTRIES-1:0]       write_entry,
  input logic [ENTRIES-1:0]       assist_entries
);

  function automatic logic page_matches(logic [35:0] vpn, logic [1:0] size, logic [35:0] page);
    case (size)
      2'd0:    return vpn == page;
      2'd1:    return vpn[35:9] == page[35:9];
      default: return vpn[35:18] == page[35:18];
    endcase
  endfunction

  logic               armed = 1'b0;
  logic               judging = 1'b0;
  logic [ENTRIES-1:0] expected_valid;
  logic [ENTRIES-1:0] matched;
  logic [35:0]        judged_page;

  int errors = 0;
  int invalidations = 0;
  int cleared = 0;
  int kept_valid = 0;
  int large_cleared = 0;

  task automatic report(string message);
    errors++;
    $display("ERROR %0t l1_page_inv_checker: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end

    // The valid bits after the invalidation's edge.
    if (judging && rst !== 1'b1) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_valid[k] !== expected_valid[k]) begin
          report($sformatf("invalidation of vpn %h: entry %0d valid %b, expected %b (matched %b)", judged_page, k,
                           entry_valid[k], expected_valid[k], matched[k]));
        end
      end
    end

    judging <= 1'b0;
    if (armed && rst !== 1'b1 && inv_valid === 1'b1 && inv_all === 1'b0) begin
      judging <= 1'b1;
      judged_page <= inv_vpn;
      invalidations++;
      for (int k = 0; k < ENTRIES; k++) begin
        matched[k] <= entry_valid[k] === 1'b1 && page_matches(entry_vpn[k], entry_size[k], inv_vpn);
        expected_valid[k] <= entry_valid[k] === 1'b1 && !page_matches(entry_vpn[k], entry_size[k], inv_vpn) &&
                             write_entry[k] !== 1'b1 && assist_entries[k] !== 1'b1;
        if (entry_valid[k] === 1'b1 && page_matches(entry_vpn[k], entry_size[k], inv_vpn)) begin
          cleared++;
          if (entry_size[k] != 2'd0) large_cleared++;
        end else if (entry_valid[k] === 1'b1) begin
          kept_valid++;
        end
      end
    end
  end

  // SUMMARY
  final begin
    $display("l1_page_inv_checker: %0d errors, armed %0b, %0d one-page invalidations, %0d matching entries (%0d of large pages), %0d valid entries that do not match",
             errors, armed, invalidations, cleared, large_cleared, kept_valid);
  end

endmodule

bind l1_dtlb l1_page_inv_checker #(
  .ENTRIES (ENTRIES)
) u_page_inv_checker (
  .clk            (clk),
  .rst            (rst),
  .inv_valid      (inv_valid),
  .inv_all        (inv_all),
  .inv_vpn        (inv_vpn),
  .entry_valid    (entry_valid),
  .entry_vpn      (entry_vpn),
  .entry_size     (entry_size),
  .write_entry    (write_entry),
  .assist_entries (assist_entries)
);
