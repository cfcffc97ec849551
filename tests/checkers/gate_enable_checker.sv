// Reports a clock gate whose enable or test enable is unknown once reset has acted.
module gate_enable_checker #(
  parameter int FIRST_CYCLE = 3           // as the reset check's first judged clk cycle
) (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  int cycle   = 0;
  int checked = 0;
  int errors  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The gate's latch is open while the clock is low, so the enable is
  // judged at the falling edge, after the rising edge's updates have settled.
  always @(negedge clk) begin
    if (cycle >= FIRST_CYCLE) begin
      checked++;
      if ($isunknown(enable) || $isunknown(test_enable)) begin
        errors++;
        if (errors <= 3) begin
          $display("ERROR clk cycle %0d: gate_enable_checker: %m enable %b test enable %b",
                   cycle, enable, test_enable);
        end
      end
    end
  end

  // SUMMARY
  final begin
    $display("gate_enable_checker: %0d errors in %0d cycles at %m", errors, checked);
  end

endmodule

bind clock_gate gate_enable_checker u_enable_checker (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
