// RET_MISMATCH_COUNT in every cycle, in every bench run.
//
// Axbridge-TLB interface, "Registers": the count adds one for each cycle with
// dc_ret_result_mismatch = 1 and saturates at 0xFFFF; any write of 0x28
// clears it, and a write in the cycle of a counted result leaves a count of
// 1; a core reset clears it, and an APB reset alone does not. The checker
// keeps its own count from the register file's request port, its reset and
// the mismatch output, and compares it with the register in every cycle once
// a core reset has been seen. The bench reads the register through APB only
// in some runs (no read follows a core reset in the resets run); this compare
// sees every cycle of every run. It has no input from the APB domain, so a
// count that an APB reset changes differs from its own.
module ret_count_checker (
  input logic        clk,
  input logic        rst,
  input logic        cfg_req_valid,
  input logic        cfg_req_write,
  input logic [11:0] cfg_req_addr,
  input logic        ret_mismatch,
  input logic [15:0] mismatch_count
);

  localparam logic [9:0] RET_MISMATCH_COUNT_WORD = 10'h00A;  // byte address 0x28

  logic        armed = 1'b0;
  logic [15:0] expected;
  int          errors = 0;
  int          cycles = 0;
  int          counted = 0;
  int          clears = 0;
  int          nonzero_resets = 0;
  int          saturated_cycles = 0;
  logic        in_reset = 1'b0;

  logic clear;
  assign clear = cfg_req_valid === 1'b1 && cfg_req_write === 1'b1 &&
                 cfg_req_addr[11:2] === RET_MISMATCH_COUNT_WORD;

  always @(posedge clk) begin
    // The register's value before this edge against the checker's count.
    if (armed && !rst) begin
      cycles++;
      if (mismatch_count !== expected) begin
        errors++;
        $display("ERROR %0t ret_count_checker: RET_MISMATCH_COUNT is %h, expected %h", $time, mismatch_count,
                 expected);
      end
      if (expected == 16'hFFFF) saturated_cycles++;
    end

    // The count after this edge.
    if (rst === 1'b1) begin
      if (armed && !in_reset && mismatch_count !== 16'd0) nonzero_resets++;
      armed <= 1'b1;
      in_reset = 1'b1;
      expected <= '0;
    end else begin
      in_reset = 1'b0;
      if (clear) begin
        clears++;
        expected <= {15'd0, ret_mismatch === 1'b1};
      end else if (ret_mismatch === 1'b1 && expected != 16'hFFFF) begin
        expected <= expected + 16'd1;
      end
      if (ret_mismatch === 1'b1) counted++;
      if (armed && $isunknown(ret_mismatch)) begin
        errors++;
        $display("ERROR %0t ret_count_checker: dc_ret_result_mismatch is unknown out of reset", $time);
      end
    end
  end

  // SUMMARY
  final begin
    $display("ret_count_checker: %0d errors, armed %0b, %0d cycles compared, %0d mismatch cycles, %0d clearing writes, %0d core resets of a nonzero count, %0d cycles saturated",
             errors, armed, cycles, counted, clears, nonzero_resets, saturated_cycles);
  end

endmodule

bind config_regs ret_count_checker u_ret_count_checker (
  .clk            (clk),
  .rst            (rst),
  .cfg_req_valid  (cfg_req_valid),
  .cfg_req_write  (cfg_req_write),
  .cfg_req_addr   (cfg_req_addr),
  .ret_mismatch   (ret_mismatch),
  .mismatch_count (mismatch_count)
);
