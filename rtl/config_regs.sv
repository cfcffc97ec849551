// Software-visible control, status, error log and array test registers.
module config_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_req_addr,       // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_resp_valid,
  output logic [31:0] cfg_resp_rdata,
  output logic        cfg_resp_err,

  output logic        ctrl_l2_en,
  output logic        ctrl_wc_en,
  output logic        ctrl_ret_en,
  input  logic        sweep_busy,

  input  logic        l2_err_valid,
  input  logic [3:0]  l2_err_count,       // bad words found by one lookup
  input  logic [3:0]  l2_err_source,
  input  logic [3:0]  l2_err_way,
  input  logic [7:0]  l2_err_set,
  input  logic        wc_err_valid,
  input  logic [3:0]  wc_err_source,
  input  logic [3:0]  wc_err_way,
  input  logic [7:0]  wc_err_set,
  input  logic        ret_mismatch,       // dc_ret_result_mismatch

  output logic        l2_arr_valid,
  output logic        l2_arr_write,
  output logic [4:0]  l2_arr_macro,
  output logic [7:0]  l2_arr_index,
  output logic [63:0] l2_arr_wdata,
  input  logic        l2_arr_done,
  input  logic [63:0] l2_arr_rdata,
  output logic        wc_arr_valid,
  output logic        wc_arr_write,
  output logic [2:0]  wc_arr_macro,
  output logic [6:0]  wc_arr_index,
  output logic [63:0] wc_arr_wdata,
  input  logic        wc_arr_done,
  input  logic [63:0] wc_arr_rdata
);

  // REGISTER OFFSETS (word address)
  localparam logic [9:0] CTRL           = 10'h000;
  localparam logic [9:0] STATUS         = 10'h001;
  localparam logic [9:0] ERR_LOG        = 10'h002;
  localparam logic [9:0] ERR_COUNT      = 10'h003;
  localparam logic [9:0] ARRAY_SEL      = 10'h004;
  localparam logic [9:0] ARRAY_WDATA_LO = 10'h005;
  localparam logic [9:0] ARRAY_WDATA_HI = 10'h006;
  localparam logic [9:0] ARRAY_CMD      = 10'h007;
  localparam logic [9:0] ARRAY_RDATA_LO = 10'h008;
  localparam logic [9:0] ARRAY_RDATA_HI = 10'h009;
  localparam logic [9:0] RET_MISMATCH_COUNT = 10'h00A;

  logic [9:0] word;
  logic       known;
  logic       write_access;

  assign word = cfg_req_addr[11:2];
  assign known = (word <= ARRAY_RDATA_HI) | (word == RET_MISMATCH_COUNT);
  assign write_access = cfg_req_valid & cfg_req_write & known;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_l2_en <= 1'b1;
      ctrl_wc_en <= 1'b1;
      ctrl_ret_en <= 1'b1;
    end else if (write_access && word == CTRL) begin
      ctrl_l2_en <= cfg_req_wdata[0];
      ctrl_wc_en <= cfg_req_wdata[1];
      ctrl_ret_en <= cfg_req_wdata[2];
    end
  end

  // ERROR LOG
  logic       log_valid;
  logic [3:0] log_source;
  logic [3:0] log_way;
  logic [7:0] log_set;
  logic       log_overflow;
  logic       log_clear;
  logic       log_open;

  assign log_clear = write_access & (word == ERR_LOG) & cfg_req_wdata[0];
  assign log_open = ~log_valid | log_clear;

  // Two errors in one cycle on an empty log, from the L2 and the walk cache
  // or several bad L2 words of one lookup: the first L2 error is recorded and
  // the others count as further errors that set OVERFLOW.
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_source <= '0;
      log_way <= '0;
      log_set <= '0;
      log_overflow <= 1'b0;
    end else begin
      if (log_clear) begin
        log_valid <= 1'b0;
        log_source <= '0;
        log_way <= '0;
        log_set <= '0;
        log_overflow <= 1'b0;
      end

      if (log_open && l2_err_valid) begin
        log_valid <= 1'b1;
        log_source <= l2_err_source;
        log_way <= l2_err_way;
        log_set <= l2_err_set;
        log_overflow <= wc_err_valid | (l2_err_count > 4'd1);
      end else if (log_open && wc_err_valid) begin
        log_valid <= 1'b1;
        log_source <= wc_err_source;
        log_way <= wc_err_way;
        log_set <= wc_err_set;
      end else if (!log_open && (l2_err_valid || wc_err_valid)) begin
        log_overflow <= 1'b1;
      end
    end
  end

  // ERROR COUNT
  logic [15:0] error_count;
  logic [16:0] error_count_base;
  logic [16:0] error_count_next;

  assign error_count_base = (write_access && word == ERR_COUNT) ? 17'd0 : {1'b0, error_count};
  assign error_count_next = error_count_base + (l2_err_valid ? 17'(l2_err_count) : 17'd0) + 17'(wc_err_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (error_count_next[16]) begin
      error_count <= 16'hFFFF;
    end else begin
      error_count <= error_count_next[15:0];
    end
  end

  // RETURN MISMATCH COUNT
  // A clearing write wins, and a mismatch in its cycle is the first count.
  // The clear and the saturation stay out of the adder, which keeps the
  // address decode off the carry chain.
  logic [15:0] mismatch_count;
  logic        mismatch_clear;

  assign mismatch_clear = write_access & (word == RET_MISMATCH_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_count <= '0;
    end else if (mismatch_clear) begin
      mismatch_count <= {15'd0, ret_mismatch};
    end else if (ret_mismatch && mismatch_count != 16'hFFFF) begin
      mismatch_count <= mismatch_count + 16'd1;
    end
  end

  // ARRAY SELECT AND WRITE DATA
  logic [4:0]  array_macro;
  logic [7:0]  array_index;
  logic [63:0] array_wdata;
  logic [63:0] array_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_macro <= '0;
      array_index <= '0;
      array_wdata <= '0;
    end else if (write_access) begin
      if (word == ARRAY_SEL) begin
        array_macro <= cfg_req_wdata[4:0];
        array_index <= cfg_req_wdata[15:8];
      end
      if (word == ARRAY_WDATA_LO) begin
        array_wdata[31:0] <= cfg_req_wdata;
      end
      if (word == ARRAY_WDATA_HI) begin
        array_wdata[63:32] <= cfg_req_wdata;
      end
    end
  end

  // ARRAY COMMAND
  logic array_start;
  logic array_active;
  logic array_write;
  logic array_done;

  assign array_start = write_access & (word == ARRAY_CMD) & (cfg_req_wdata[1] | cfg_req_wdata[0]);
  assign array_done = (l2_arr_valid & l2_arr_done) | (wc_arr_valid & wc_arr_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      array_active <= 1'b0;
      array_write <= 1'b0;
    end else if (array_start) begin
      array_active <= 1'b1;
      array_write <= cfg_req_wdata[1];
    end else if (array_done) begin
      array_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_rdata <= '0;
    end else if (l2_arr_valid && l2_arr_done && !array_write) begin
      array_rdata <= l2_arr_rdata;
    end else if (wc_arr_valid && wc_arr_done && !array_write) begin
      array_rdata <= wc_arr_rdata;
    end
  end

  assign l2_arr_valid = array_active & (array_macro < 5'd24);
  assign l2_arr_write = array_write;
  assign l2_arr_macro = array_macro;
  assign l2_arr_index = array_index;
  assign l2_arr_wdata = array_wdata;

  assign wc_arr_valid = array_active & (array_macro >= 5'd24);
  assign wc_arr_write = array_write;
  assign wc_arr_macro = array_macro[2:0];
  assign wc_arr_index = array_index[6:0];
  assign wc_arr_wdata = array_wdata;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (word)
      CTRL:           read_data = {29'd0, ctrl_ret_en, ctrl_wc_en, ctrl_l2_en};
      STATUS:         read_data = {31'd0, sweep_busy};
      ERR_LOG:        read_data = {log_overflow, 11'd0, log_set, log_way, log_source, 3'd0, log_valid};
      ERR_COUNT:      read_data = {16'd0, error_count};
      ARRAY_SEL:      read_data = {16'd0, array_index, 3'd0, array_macro};
      ARRAY_WDATA_LO: read_data = array_wdata[31:0];
      ARRAY_WDATA_HI: read_data = array_wdata[63:32];
      ARRAY_RDATA_LO: read_data = array_rdata[31:0];
      ARRAY_RDATA_HI: read_data = array_rdata[63:32];
      RET_MISMATCH_COUNT: read_data = {16'd0, mismatch_count};
      default:        read_data = 32'd0;
    endcase
  end

  // RESPONSE
  // An array command answers only after its macro access, from array_done.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_resp_valid <= 1'b0;
      cfg_resp_rdata <= '0;
      cfg_resp_err <= 1'b0;
    end else begin
      cfg_resp_valid <= 1'b0;
      cfg_resp_rdata <= '0;
      cfg_resp_err <= 1'b0;
      if (cfg_req_valid && !array_start) begin
        cfg_resp_valid <= 1'b1;
        cfg_resp_err <= ~known;
        cfg_resp_rdata <= (cfg_req_write || !known) ? 32'd0 : read_data;
      end else if (array_active && array_done) begin
        cfg_resp_valid <= 1'b1;
      end
    end
  end

endmodule
