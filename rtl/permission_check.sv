// Fault priority check of one access against its translation.
module permission_check (
  input  logic [2:0] access_type,
  input  logic [3:0] walk_fault,
  input  logic       writable,
  input  logic       shadow_stack,
  input  logic       dirty,
  input  logic       accessed,
  output logic [3:0] fault
);

  localparam logic [2:0] TYPE_STORE     = 3'd1;
  localparam logic [2:0] TYPE_SS_PUSH   = 3'd2;
  localparam logic [2:0] TYPE_SS_POP    = 3'd3;
  localparam logic [2:0] TYPE_TOKEN_SET = 3'd4;
  localparam logic [2:0] TYPE_TOKEN_CLR = 3'd5;

  localparam logic [3:0] FAULT_NONE          = 4'd0;
  localparam logic [3:0] FAULT_RESERVED_TYPE = 4'd2;
  localparam logic [3:0] FAULT_WRITE_PROTECT = 4'd3;
  localparam logic [3:0] FAULT_SHADOW_STACK  = 4'd4;
  localparam logic [3:0] FAULT_ASSIST        = 4'd5;

  logic is_store;
  logic is_shadow_access;
  logic is_reserved;

  assign is_store = access_type == TYPE_STORE;
  assign is_reserved = access_type[2] & access_type[1];
  assign is_shadow_access = (access_type == TYPE_SS_PUSH) | (access_type == TYPE_SS_POP)
                          | (access_type == TYPE_TOKEN_SET) | (access_type == TYPE_TOKEN_CLR);

  always_comb begin
    if (walk_fault != FAULT_NONE) begin
      fault = walk_fault;
    end else if (is_reserved) begin
      fault = FAULT_RESERVED_TYPE;
    end else if ((is_store & shadow_stack) | (is_shadow_access & ~shadow_stack)) begin
      fault = FAULT_SHADOW_STACK;
    end else if (is_store & ~writable) begin
      fault = FAULT_WRITE_PROTECT;
    end else if (~accessed | (is_store & ~dirty)) begin
      fault = FAULT_ASSIST;
    end else begin
      fault = FAULT_NONE;
    end
  end

endmodule
