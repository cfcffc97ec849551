// Compare of the shadow-stack pop with the return address, two cycles deep.
module return_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        ret_enable,
  input  logic        dc_ret_valid,
  input  logic [6:0]  dc_ret_tag,
  input  logic [63:0] dc_ret_pop,
  input  logic [63:0] dc_ret_addr,
  output logic        dc_ret_ready,
  output logic        dc_ret_result_valid,
  output logic [6:0]  dc_ret_result_tag,
  output logic        dc_ret_result_mismatch
);

  assign dc_ret_ready = ~rst;

  // FIRST STAGE
  // The 64-bit difference is folded to eight bits at the input so that the
  // first stage keeps eight flops instead of both operands.
  logic       stage1_valid;
  logic [6:0] stage1_tag;
  logic [7:0] stage1_differ;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= dc_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_ret_valid) begin
      stage1_tag <= dc_ret_tag;
      for (int group = 0; group < 8; group++) begin
        stage1_differ[group] <= |(dc_ret_pop[group*8 +: 8] ^ dc_ret_addr[group*8 +: 8]);
      end
    end
  end

  // RESULT STAGE
  logic       stage2_valid;
  logic [6:0] stage2_tag;
  logic       stage2_mismatch;

  always_ff @(posedge clk) begin
    if (rst || !stage1_valid) begin
      stage2_valid <= 1'b0;
      stage2_tag <= '0;
      stage2_mismatch <= 1'b0;
    end else begin
      stage2_valid <= 1'b1;
      stage2_tag <= stage1_tag;
      stage2_mismatch <= ret_enable & (|stage1_differ);
    end
  end

  // Results are masked in the first cycle of reset, before the stage has cleared.
  assign dc_ret_result_valid = stage2_valid & ~rst;
  assign dc_ret_result_tag = stage2_tag & {7{~rst}};
  assign dc_ret_result_mismatch = stage2_mismatch & ~rst;

endmodule
