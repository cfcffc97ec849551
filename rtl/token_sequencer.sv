// Shadow-stack token update: translate, drain, locked read, compare, release.
module token_sequencer (
  input  logic        clk,
  input  logic        rst,

  // START
  input  logic        start_valid,
  input  logic [1:0]  start_port,
  input  logic [6:0]  start_tag,
  input  logic [2:0]  start_type,
  input  logic [47:0] start_vaddr,
  input  logic        start_translated,
  input  logic [39:0] start_ppn,
  input  logic [3:0]  start_fault,
  output logic        idle,
  input  logic        older_stores,

  // TRANSLATION FROM THE MISS PATH
  input  logic        xlate_valid,
  input  logic [39:0] xlate_ppn,
  input  logic [3:0]  xlate_fault,

  // DATA CACHE
  output logic        dc_drain_req,
  input  logic        dc_drain_done,
  output logic        dc_req_valid,
  output logic        dc_req_write,
  output logic        dc_req_lock,
  output logic [51:0] dc_req_paddr,
  output logic [63:0] dc_req_wdata,
  input  logic        dc_req_ready,
  input  logic        dc_resp_valid,
  input  logic [63:0] dc_resp_rdata,
  input  logic        dc_resp_miss,

  // COMPLETION
  output logic        cpl_valid,
  output logic [1:0]  cpl_port,
  output logic [6:0]  cpl_tag,
  output logic [51:0] cpl_paddr,
  output logic [3:0]  cpl_fault,
  input  logic        cpl_grant
);

  localparam logic [2:0] TYPE_TOKEN_CLR = 3'd5;

  localparam logic [3:0] FAULT_NONE           = 4'd0;
  localparam logic [3:0] FAULT_ALIGN          = 4'd7;
  localparam logic [3:0] FAULT_TOKEN_MISMATCH = 4'd8;

  localparam logic [2:0] STATE_IDLE      = 3'd0;
  localparam logic [2:0] STATE_TRANSLATE = 3'd1;
  localparam logic [2:0] STATE_DRAIN     = 3'd2;
  localparam logic [2:0] STATE_RELEASE   = 3'd3;
  localparam logic [2:0] STATE_READ      = 3'd4;
  localparam logic [2:0] STATE_READ_WAIT = 3'd5;
  localparam logic [2:0] STATE_WRITE     = 3'd6;
  localparam logic [2:0] STATE_COMPLETE  = 3'd7;

  logic [2:0]  state;
  logic [1:0]  port;
  logic [6:0]  tag;
  logic [47:0] vaddr;
  logic        busy_bit;
  logic [39:0] ppn;
  logic [3:0]  fault;
  logic [63:0] write_data;
  logic        drain_request;

  // TRANSLATION RESULT
  logic        translation_valid;
  logic [39:0] translation_ppn;
  logic [3:0]  translation_fault;
  logic [3:0]  checked_fault;

  assign translation_valid = (state == STATE_IDLE) ? (start_valid & start_translated)
                                                   : ((state == STATE_TRANSLATE) & xlate_valid);
  assign translation_ppn = (state == STATE_IDLE) ? start_ppn : xlate_ppn;
  assign translation_fault = (state == STATE_IDLE) ? start_fault : xlate_fault;

  // Any translation fault ends the update, and alignment comes next
  always_comb begin
    if (translation_fault != FAULT_NONE) begin
      checked_fault = translation_fault;
    end else if (((state == STATE_IDLE) ? start_vaddr[2:0] : vaddr[2:0]) != 3'd0) begin
      checked_fault = FAULT_ALIGN;
    end else begin
      checked_fault = FAULT_NONE;
    end
  end

  // EXPECTED TOKEN
  logic [63:0] expected;
  logic        match;

  assign expected = {{16{vaddr[47]}}, vaddr[47:3], 2'b00, busy_bit};
  assign match = dc_resp_rdata == expected;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      drain_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            if (!start_translated) begin
              state <= STATE_TRANSLATE;
            end else if (checked_fault != FAULT_NONE) begin
              state <= STATE_COMPLETE;
            end else begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_TRANSLATE: begin
          if (xlate_valid) begin
            state <= (checked_fault != FAULT_NONE) ? STATE_COMPLETE : STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          // The request rises once the previous handshake has ended and every
          // older store has completed
          if (!drain_request) begin
            if (!dc_drain_done && !older_stores) begin
              drain_request <= 1'b1;
            end
          end else if (dc_drain_done) begin
            drain_request <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (!dc_drain_done) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (dc_req_ready) begin
            state <= STATE_READ_WAIT;
          end
        end
        STATE_READ_WAIT: begin
          if (dc_resp_valid) begin
            state <= dc_resp_miss ? STATE_READ : STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          if (dc_req_ready) begin
            state <= STATE_COMPLETE;
          end
        end
        STATE_COMPLETE: begin
          if (cpl_grant) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start_valid) begin
      port <= start_port;
      tag <= start_tag;
      vaddr <= start_vaddr;
      busy_bit <= start_type == TYPE_TOKEN_CLR;
    end
    if (translation_valid) begin
      ppn <= translation_ppn;
      fault <= checked_fault;
    end
    if (state == STATE_READ_WAIT && dc_resp_valid && !dc_resp_miss) begin
      // The releasing write carries the new token on a match, else the old value
      write_data <= match ? {expected[63:1], ~expected[0]} : dc_resp_rdata;
      fault <= match ? FAULT_NONE : FAULT_TOKEN_MISMATCH;
    end
  end

  assign idle = state == STATE_IDLE;

  // DATA CACHE REQUESTS
  assign dc_drain_req = drain_request & ~rst;
  assign dc_req_valid = ((state == STATE_READ) | (state == STATE_WRITE)) & ~rst;
  assign dc_req_write = state == STATE_WRITE;
  assign dc_req_lock = dc_req_valid;
  assign dc_req_paddr = {ppn, vaddr[11:3], 3'b000};
  assign dc_req_wdata = (state == STATE_WRITE) ? write_data : 64'd0;

  // COMPLETION
  assign cpl_valid = state == STATE_COMPLETE;
  assign cpl_port = port;
  assign cpl_tag = tag;
  assign cpl_paddr = (fault == FAULT_NONE) ? {ppn, vaddr[11:0]} : 52'd0;
  assign cpl_fault = fault;

endmodule
