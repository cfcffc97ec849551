// Pin register and distribution registers of one synchronous reset.
module reset_stage #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] rst
);

  logic pin_reset;

  always_ff @(posedge clk) begin
    pin_reset <= ~reset_n;
  end

  // DISTRIBUTION
  // Each copy feeds one region of the block, all at the same depth.
  always_ff @(posedge clk) begin
    rst <= {COPIES{pin_reset}};
  end

endmodule
