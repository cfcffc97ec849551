// Compares the L2 ways' clock-gated word registers with ungated copies.
module l2_gating_checker #(
  parameter int WAYS = 12
) (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        use_sweep,
  input logic        use_page_write,
  input logic        use_scrub,
  input logic        use_fill,
  input logic        use_arr,
  input logic        arr_write,
  input logic [63:0] issue_tag_word,
  input logic [63:0] issue_data_word
);

  localparam int KINDS = 6;

  // ARMING
  // The ungated copies hold unknown values until a reset of two cycles has
  // cleared the pipeline, so nothing is compared before that.
  int   reset_cycles;
  logic armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst && reset_cycles >= 1) begin
      armed <= 1'b1;
    end
  end

  // WRITE SOURCE
  // Registered beside the macro enables, so it names the source of the write
  // that the macros take at the next rising edge.
  logic [2:0] kind_q;

  always @(posedge clk) begin
    if (use_sweep) kind_q <= 3'd0;
    else if (use_page_write) kind_q <= 3'd1;
    else if (use_scrub) kind_q <= 3'd2;
    else if (use_fill) kind_q <= 3'd3;
    else if (use_arr && arr_write) kind_q <= 3'd4;
    else kind_q <= 3'd5;
  end

  // COUNTS
  int errors = 0;
  int tag_writes = 0;
  int data_writes = 0;
  int hit_cycles = 0;
  int kind_writes [KINDS] = '{default: 0};

  task automatic report(string message);
    errors++;
    $display("ERROR %0t l2_gating_checker: %s", $time, message);
  endtask

  // PER WAY
  // Every register is sampled at the falling edge, half a cycle away from the
  // gated clocks' rising edges, so the check does not race the design. The
  // write-data registers are read by the macro at the next rising edge.
  for (genvar w = 0; w < WAYS; w++) begin : way_check
    logic [63:0] ungated_tag_wdata;
    logic [63:0] ungated_data_wdata;
    logic [45:0] ungated_data_q;

    always @(posedge clk) begin
      ungated_tag_wdata <= issue_tag_word;
      ungated_data_wdata <= issue_data_word;
      ungated_data_q <= way[w].lookup_hit ? {way[w].tag_size, way[w].data_rdata[43:0]} : 46'd0;
    end

    always @(negedge clk) begin
      if (armed && scan_en === 1'b0) begin
        if (way[w].tag_ce === 1'b1 && way[w].tag_we === 1'b1) begin
          tag_writes++;
          kind_writes[kind_q]++;
          if (way[w].tag_wdata !== ungated_tag_wdata) begin
            report($sformatf("way %0d tag write %h, ungated %h", w, way[w].tag_wdata, ungated_tag_wdata));
          end
        end

        if (way[w].data_ce === 1'b1 && way[w].data_we === 1'b1) begin
          data_writes++;
          if (way[w].data_wdata !== ungated_data_wdata) begin
            report($sformatf("way %0d data write %h, ungated %h", w, way[w].data_wdata, ungated_data_wdata));
          end
        end

        if (way[w].hit_q !== 1'b1 && way[w].data_q !== 46'd0) begin
          report($sformatf("way %0d data_q %h with hit_q %b", w, way[w].data_q, way[w].hit_q));
        end

        if (way[w].data_q !== ungated_data_q) begin
          report($sformatf("way %0d data_q %h, ungated %h", w, way[w].data_q, ungated_data_q));
        end

        if (way[w].hit_q === 1'b1) begin
          hit_cycles++;
        end
      end
    end
  end

  // SUMMARY
  final begin
    $display("l2_gating_checker: %0d errors, armed %0b, %0d tag and %0d data writes compared (sweep %0d, page %0d, scrub %0d, fill %0d, array %0d, other %0d), %0d hit cycles",
             errors, armed, tag_writes, data_writes, kind_writes[0], kind_writes[1], kind_writes[2],
             kind_writes[3], kind_writes[4], kind_writes[5], hit_cycles);
  end

endmodule

bind l2_tlb l2_gating_checker #(
  .WAYS (WAYS)
) u_gating_checker (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .use_sweep       (use_sweep),
  .use_page_write  (use_page_write),
  .use_scrub       (use_scrub),
  .use_fill        (use_fill_write),
  .use_arr         (use_arr),
  .arr_write       (arr_write),
  .issue_tag_word  (issue_tag_word),
  .issue_data_word (issue_data_word)
);
