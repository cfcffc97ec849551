`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 160;             // pattern bits seen at each output

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Both clocks run at the 10 ns shift period and share their edges.
  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  axbridge_tlb dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b0),
    .presetn(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .agu0_valid(1'b0),
    .agu0_vaddr(48'd0),
    .agu0_type(3'd0),
    .agu0_tag(7'd0),
    .agu1_valid(1'b0),
    .agu1_vaddr(48'd0),
    .agu1_type(3'd0),
    .agu1_tag(7'd0),
    .agu2_valid(1'b0),
    .agu2_vaddr(48'd0),
    .agu2_type(3'd0),
    .agu2_tag(7'd0),
    .dc_drain_done(1'b0),
    .dc_req_ready(1'b0),
    .dc_resp_valid(1'b0),
    .dc_resp_rdata(64'd0),
    .dc_resp_miss(1'b0),
    .dc_ret_valid(1'b0),
    .dc_ret_tag(7'd0),
    .dc_ret_pop(64'd0),
    .dc_ret_addr(64'd0),
    .ft_in_data(256'd0),
    .ft_in_ecc(32'd0),
    .ft_in_ctrl(12'd0),
    .ptw_req_ready(1'b0),
    .ptw_resp_valid(1'b0),
    .ptw_resp_entry(64'd0),
    .ptw_resp_error(1'b0),
    .ptw_root(36'd0),
    .ptw_inv_valid(1'b0),
    .ptw_inv_all(1'b0),
    .ptw_inv_vaddr(36'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int cycles;

  logic [15:0] sent [4096];
  logic [15:0] seen [4096];

  function automatic logic bit_of(logic [15:0] word, int chain);
    return word[chain];
  endfunction

  initial begin
    int seed;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("ERROR no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) value = -1;
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = longest + EXTRA;
    if (cycles > 4096) begin
      $display("ERROR chains longer than the pattern store");
      $finish;
    end

    // SHIFT
    // Inputs change at the falling edge; each output is sampled just before.
    scan_in = 16'd0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = 16'($urandom());
      sent[cycle] = scan_in;
    end

    // CHECK
    // Output sample c holds the bit sent in cycle c - length, so EXTRA bits
    // are compared a chain. The first one fixes the chain's inversion.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      logic polarity;
      string verdict;
      string sense;

      errors = 0;
      polarity = bit_of(seen[length[chain] + 1], chain) ^ bit_of(sent[1], chain);
      for (int cycle = length[chain] + 1; cycle < cycles; cycle++) begin
        if (bit_of(seen[cycle], chain) !== (bit_of(sent[cycle - length[chain]], chain) ^ polarity)) errors++;
      end
      if ($isunknown(polarity) || (invert[chain] >= 0 && polarity !== 1'(invert[chain]))) errors++;

      // Search for the delay that the chain shows, to help the diagnosis
      measured = -1;
      for (int delay = 1; delay < longest + EXTRA / 2 && measured < 0 && errors != 0; delay++) begin
        bit same;
        bit opposite;
        same = 1'b1;
        opposite = 1'b1;
        for (int cycle = delay + 1; cycle < cycles; cycle++) begin
          if (bit_of(seen[cycle], chain) !== bit_of(sent[cycle - delay], chain)) same = 1'b0;
          if (bit_of(seen[cycle], chain) !== ~bit_of(sent[cycle - delay], chain)) opposite = 1'b0;
        end
        if (same || opposite) measured = delay;
      end

      if (errors == 0) begin
        verdict = "PASS";
      end else begin
        failures++;
        if (measured < 0) verdict = $sformatf("FAIL (%0d bits wrong, no delay fits)", errors);
        else verdict = $sformatf("FAIL (%0d bits wrong, output follows a delay of %0d)", errors, measured);
      end
      if (polarity === 1'b1) sense = "inverted";
      else if (polarity === 1'b0) sense = "not inverted";
      else sense = "unknown";
      $display("chain %2d: length %4d, %s, %s", chain, length[chain], sense, verdict);
    end

    if (failures == 0) $display("SCAN PASS: %0d chains, %0d cycles shifted", CHAINS, cycles);
    else $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
    $finish;
  end

endmodule
