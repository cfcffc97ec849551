// One AGU lookup port: request register, response register and status encode.
module lookup_port (
  input  logic        clk,
  input  logic        rst,

  // REQUEST
  input  logic        req_valid,
  input  logic [47:0] req_vaddr,
  input  logic [2:0]  req_type,
  input  logic [6:0]  req_tag,

  // L1 SEARCH
  output logic [35:0] search_vpn,
  input  logic        search_hit,
  input  logic [39:0] search_ppn,
  input  logic        search_w,
  input  logic        search_ss,
  input  logic        search_d,
  input  logic        search_a,

  // RESPONSE STAGE TO THE MISS QUEUE
  output logic        stage_valid,
  output logic        stage_hit,
  output logic [47:0] stage_vaddr,
  output logic [2:0]  stage_type,
  output logic [6:0]  stage_tag,
  output logic [39:0] stage_ppn,
  output logic [3:0]  stage_fault,
  input  logic        stage_accept,
  output logic        assist_valid,

  // RESPONSE
  output logic        resp_valid,
  output logic [6:0]  resp_tag,
  output logic [1:0]  resp_status,
  output logic [51:0] resp_paddr,
  output logic [3:0]  resp_fault
);

  localparam logic [1:0] STATUS_HIT   = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  localparam logic [3:0] FAULT_NONE   = 4'd0;
  localparam logic [3:0] FAULT_ASSIST = 4'd5;

  // REQUEST REGISTER
  logic        request_valid;
  logic [47:0] request_vaddr;
  logic [2:0]  request_type;
  logic [6:0]  request_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_vaddr <= req_vaddr;
    request_type <= req_type;
    request_tag <= req_tag;
  end

  assign search_vpn = request_vaddr[47:12];

  // RESPONSE REGISTER
  logic        response_valid;
  logic        response_hit;
  logic [47:0] response_vaddr;
  logic [2:0]  response_type;
  logic [6:0]  response_tag;
  logic [39:0] response_ppn;
  logic        response_w;
  logic        response_ss;
  logic        response_d;
  logic        response_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_hit <= search_hit;
    response_vaddr <= request_vaddr;
    response_type <= request_type;
    response_tag <= request_tag;
    response_ppn <= search_ppn;
    response_w <= search_w;
    response_ss <= search_ss;
    response_d <= search_d;
    response_a <= search_a;
  end

  // PERMISSION CHECK
  logic [3:0] fault;

  permission_check u_permission_check (
    .access_type  (response_type),
    .walk_fault   (FAULT_NONE),
    .writable     (response_w),
    .shadow_stack (response_ss),
    .dirty        (response_d),
    .accessed     (response_a),
    .fault        (fault)
  );

  assign stage_valid = response_valid;
  assign stage_hit = response_hit;
  assign stage_vaddr = response_vaddr;
  assign stage_type = response_type;
  assign stage_tag = response_tag;
  assign stage_ppn = response_ppn;
  assign stage_fault = fault;

  // STATUS ENCODE
  logic is_token;
  logic answered_here;
  logic [1:0] status;

  assign is_token = response_type[2] & ~response_type[1];
  assign answered_here = response_hit & ~is_token;

  always_comb begin
    if (answered_here) begin
      status = (fault == FAULT_NONE) ? STATUS_HIT : STATUS_FAULT;
    end else begin
      status = stage_accept ? STATUS_MISS : STATUS_RETRY;
    end
  end

  // A store that finds a cached page with D clear must have that page removed
  // before the core replays it, or the replay finds the same entry again.
  assign assist_valid = response_valid & answered_here & (fault == FAULT_ASSIST);

  // OUTPUTS
  // Masked in the first cycle of reset, before the response register clears
  logic live;

  assign live = response_valid & ~rst;
  assign resp_valid = live;
  assign resp_tag = live ? response_tag : 7'd0;
  assign resp_status = live ? status : 2'd0;
  assign resp_paddr = (live & (status == STATUS_HIT)) ? {response_ppn, response_vaddr[11:0]} : 52'd0;
  assign resp_fault = (live & (status == STATUS_FAULT)) ? fault : 4'd0;

endmodule
