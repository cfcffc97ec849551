// APB slave that carries register accesses into the core clock domain.
module apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,

  input  logic        apb_psel,
  // The response is registered one cycle after psel is seen, which is always
  // in the access phase, so penable carries nothing the bridge needs.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [11:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_resp_valid,
  input  logic [31:0] cfg_resp_rdata,
  input  logic        cfg_resp_err
);

  // PCLK DOMAIN
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_rdata;
  logic [2:0]  ready_wait;

  logic        core_ack;
  logic        core_ready;
  logic        core_ack_seen;
  logic        core_ready_seen;
  logic [31:0] core_rdata;
  logic        core_err;

  // Both reset to 1, so after an APB reset the bridge first waits for the real
  // acknowledge level and attempts the access rather than failing it at once.
  sync_bit #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_ready_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      ready_wait <= '0;
    end else begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      ready_wait <= '0;

      case (apb_state)
        APB_IDLE: begin
          // The core side is given four cycles to report ready, which covers the
          // synchronizer delay when the access follows the end of a core reset.
          if (apb_psel) begin
            if (!core_ready_seen && ready_wait != 3'd4) begin
              ready_wait <= ready_wait + 3'd1;
            end else if (!core_ready_seen) begin
              response_ready <= 1'b1;
              response_error <= 1'b1;
              apb_state <= APB_RESPOND;
            end else if (!core_ack_seen) begin
              request <= 1'b1;
              request_write <= apb_pwrite;
              request_addr <= apb_paddr;
              request_wdata <= apb_pwdata;
              apb_state <= APB_WAIT;
            end
          end
        end

        // A core reset shorter than a pclk cycle can end before the request is
        // seen, so the access is still performed. Ready then comes back within
        // two samples, while a reset that caught the request holds it low until
        // the request falls. Only a low lasting four samples fails the access.
        APB_WAIT: begin
          if (core_ack_seen) begin
            request <= 1'b0;
            response_ready <= 1'b1;
            response_error <= core_err;
            response_rdata <= request_write ? 32'd0 : core_rdata;
            apb_state <= APB_RESPOND;
          end else if (!core_ready_seen && ready_wait != 3'd4) begin
            ready_wait <= ready_wait + 3'd1;
          end else if (!core_ready_seen) begin
            request <= 1'b0;
            response_ready <= 1'b1;
            response_error <= 1'b1;
            apb_state <= APB_RESPOND;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Outputs are masked in the first cycle of reset, before the registers clear.
  assign apb_pready = response_ready & ~prst;
  assign apb_pslverr = response_error & ~prst;
  assign apb_prdata = response_rdata & {32{~prst}};

  // CLK DOMAIN
  // The request fields are read straight from the pclk registers. They are
  // stable from two clk cycles before the synchronized request rises until
  // the acknowledge has been seen in the pclk domain.
  logic request_seen;
  logic core_busy;
  logic core_cancel;
  logic ack_raise;

  sync_bit #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign cfg_req_valid = core_ready & ~core_busy & ~core_ack & request_seen;
  assign cfg_req_write = request_write;
  assign cfg_req_addr = request_addr;
  assign cfg_req_wdata = request_wdata;

  assign ack_raise = core_ready & core_busy & cfg_resp_valid & ~core_cancel & request_seen;

  // A request still high when the core domain leaves reset was started before
  // the reset. It is never performed: core_ready stays low until the request
  // is seen low, and the pclk side fails the access on seeing that.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      core_cancel <= 1'b0;
      core_ack <= 1'b0;
    end else if (!core_ready) begin
      if (!request_seen) begin
        core_ready <= 1'b1;
      end
    end else begin
      if (cfg_req_valid) begin
        core_busy <= 1'b1;
        core_cancel <= 1'b0;
      end

      // An APB reset drops the request while the access is still running here.
      // The access finishes but is not acknowledged.
      if (core_busy && !request_seen) begin
        core_cancel <= 1'b1;
      end

      if (core_busy && cfg_resp_valid) begin
        core_busy <= 1'b0;
        if (ack_raise) begin
          core_ack <= 1'b1;
        end
      end

      if (core_ack && !request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // The response word is written only as the acknowledge rises, and a core
  // reset leaves it alone. An acknowledge already crossing when the reset
  // clears core_ack can still be seen in pclk, and the word it is sampled
  // with must then be the one it was raised with.
  always_ff @(posedge clk) begin
    if (!rst && ack_raise) begin
      core_rdata <= cfg_resp_rdata;
      core_err <= cfg_resp_err;
    end
  end

endmodule
