// Shared miss queue, L2 and walk issue, result delivery and completion arbiter.
module miss_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             ctrl_l2_en,
  input  logic             inv_valid,

  // SEARCH STAGE
  input  logic [2:0][35:0] search_vpn,

  // PORT STAGE
  input  logic [2:0]       port_valid,
  input  logic [2:0]       port_hit,
  input  logic [2:0][47:0] port_vaddr,
  input  logic [2:0][2:0]  port_type,
  input  logic [2:0][6:0]  port_tag,
  input  logic [2:0][39:0] port_ppn,
  input  logic [2:0][3:0]  port_fault,
  output logic [2:0]       port_accept,

  // TOKEN SEQUENCER
  input  logic             token_idle,
  output logic             token_older_stores,
  output logic             token_start_valid,
  output logic [1:0]       token_start_port,
  output logic [6:0]       token_start_tag,
  output logic [2:0]       token_start_type,
  output logic [47:0]      token_start_vaddr,
  output logic             token_start_translated,
  output logic [39:0]      token_start_ppn,
  output logic [3:0]       token_start_fault,
  output logic             token_xlate_valid,
  output logic [39:0]      token_xlate_ppn,
  output logic [3:0]       token_xlate_fault,
  input  logic             token_cpl_valid,
  input  logic [1:0]       token_cpl_port,
  input  logic [6:0]       token_cpl_tag,
  input  logic [51:0]      token_cpl_paddr,
  input  logic [3:0]       token_cpl_fault,
  output logic             token_cpl_grant,

  // L2 LOOKUP
  output logic             l2_lookup_valid,
  output logic [35:0]      l2_lookup_vpn,
  output logic [2:0]       l2_lookup_index,
  input  logic             l2_lookup_ready,
  input  logic             l2_result_valid,
  input  logic [2:0]       l2_result_index,
  input  logic [35:0]      l2_result_vpn,
  input  logic             l2_result_hit,
  input  logic [39:0]      l2_result_ppn,
  input  logic [1:0]       l2_result_size,
  input  logic             l2_result_w,
  input  logic             l2_result_ss,
  input  logic             l2_result_d,
  input  logic             l2_result_a,

  // L2 FILL
  output logic             l2_fill_valid,
  output logic [35:0]      l2_fill_vpn,
  output logic [39:0]      l2_fill_ppn,
  output logic [1:0]       l2_fill_size,
  output logic             l2_fill_w,
  output logic             l2_fill_ss,
  output logic             l2_fill_d,
  output logic             l2_fill_a,
  input  logic             l2_fill_ready,

  // L1 FILL
  output logic             l1_fill_valid,
  output logic [35:0]      l1_fill_vpn,
  output logic [39:0]      l1_fill_ppn,
  output logic [1:0]       l1_fill_size,
  output logic             l1_fill_w,
  output logic             l1_fill_ss,
  output logic             l1_fill_d,
  output logic             l1_fill_a,

  // WALK
  output logic             walk_req_valid,
  output logic [35:0]      walk_req_vpn,
  input  logic             walk_req_ready,
  input  logic             walk_resp_valid,
  input  logic [39:0]      walk_resp_ppn,
  input  logic [1:0]       walk_resp_size,
  input  logic             walk_resp_w,
  input  logic             walk_resp_ss,
  input  logic             walk_resp_a,
  input  logic             walk_resp_d,
  input  logic [3:0]       walk_resp_fault,

  // COMPLETION
  output logic             cpl_valid,
  output logic [1:0]       cpl_port,
  output logic [6:0]       cpl_tag,
  output logic [51:0]      cpl_paddr,
  output logic [3:0]       cpl_fault,
  output logic             cpl_assist_valid,
  output logic [35:0]      cpl_assist_vpn
);

  localparam int ENTRIES = 8;

  localparam logic [2:0] STATE_WAIT_LOOKUP = 3'd0;
  localparam logic [2:0] STATE_LOOKUP      = 3'd1;
  localparam logic [2:0] STATE_WAIT_WALK   = 3'd2;
  localparam logic [2:0] STATE_WALK        = 3'd3;
  localparam logic [2:0] STATE_FOLLOW      = 3'd4;
  localparam logic [2:0] STATE_READY       = 3'd5;

  localparam logic [2:0] TYPE_STORE   = 3'd1;
  localparam logic [2:0] TYPE_SS_PUSH = 3'd2;

  localparam logic [3:0] FAULT_NONE   = 4'd0;
  localparam logic [3:0] FAULT_ASSIST = 4'd5;

  // ENTRY STATE
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][2:0]  entry_state;
  logic [ENTRIES-1:0][2:0]  entry_group;
  logic [ENTRIES-1:0]       entry_no_fill;
  logic [ENTRIES-1:0]       entry_token;
  logic [ENTRIES-1:0][35:0] entry_vpn;
  logic [ENTRIES-1:0][11:0] entry_offset;
  logic [ENTRIES-1:0][1:0]  entry_port;
  logic [ENTRIES-1:0][6:0]  entry_tag;
  logic [ENTRIES-1:0][2:0]  entry_type;
  logic [ENTRIES-1:0][39:0] entry_ppn;
  logic [ENTRIES-1:0][3:0]  entry_fault;     // own fault, checked on arrival
  logic [ENTRIES-1:0]       entry_assist;    // ASSIST from a cached page
  logic [ENTRIES-1:0][ENTRIES-1:0] older;   // [i][j]: entry i older than entry j
  logic [ENTRIES-1:0]       older_than_token;

  // WALK STATE
  logic       walk_busy;
  logic [2:0] walk_index;
  logic       walk_done;
  logic       walk_fresh;       // walk result registered, delivered this cycle

  assign walk_done = walk_resp_valid & walk_busy;

  // ALLOCATION
  logic [2:0]       is_token;
  logic [2:0]       token_first;
  logic [2:0]       token_ok;
  logic [2:0]       need_entry;
  logic [2:0][1:0]  lower_need;
  logic [2:0]       grant_entry;
  logic [2:0][2:0]  new_index;

  for (genvar p = 0; p < 3; p++) begin : port_decode
    assign is_token[p] = port_valid[p] & port_type[p][2] & ~port_type[p][1];
  end

  assign token_first[0] = is_token[0];
  assign token_first[1] = is_token[1] & ~is_token[0];
  assign token_first[2] = is_token[2] & ~is_token[1] & ~is_token[0];
  assign token_ok = token_first & {3{token_idle}};

  for (genvar p = 0; p < 3; p++) begin : port_need
    assign need_entry[p] = port_valid[p] & ~port_hit[p] & (~is_token[p] | token_ok[p]);
  end

  assign lower_need[0] = 2'd0;
  assign lower_need[1] = {1'b0, need_entry[0]};
  assign lower_need[2] = {1'b0, need_entry[0]} + {1'b0, need_entry[1]};

  // FREE ENTRIES
  // The n-th port that needs an entry takes the n-th free entry by index. The
  // free entries are counted in a register to keep the count off the
  // response outputs.
  logic [ENTRIES-1:0]      entry_free;
  logic [ENTRIES-1:0][2:0] free_rank;     // free entries below this one
  logic [2:0][ENTRIES-1:0] slot_pick;
  logic [3:0]              free_count;
  logic [2:0]              free_enough;   // [n]: more than n entries free

  assign entry_free = ~entry_valid;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      free_rank[j] = '0;
      for (int k = 0; k < j; k++) begin
        free_rank[j] = free_rank[j] + {2'b00, entry_free[k]};
      end
    end
  end

  assign free_enough[0] = free_count > 4'd0;
  assign free_enough[1] = free_count > 4'd1;
  assign free_enough[2] = free_count > 4'd2;

  for (genvar p = 0; p < 3; p++) begin : port_grant
    for (genvar j = 0; j < ENTRIES; j++) begin : slot
      assign slot_pick[p][j] = entry_free[j] & (free_rank[j] == {1'b0, lower_need[p]});
    end
    assign grant_entry[p] = need_entry[p] & free_enough[lower_need[p]];
    assign new_index[p] = encode(slot_pick[p]);
    assign port_accept[p] = grant_entry[p] | (token_ok[p] & port_hit[p]);
  end

  // PAGE MATCHES
  // The pages of the requests in the search stage are compared a cycle
  // ahead: with the valid entries, with the requests being allocated now and
  // with each other.
  logic [2:0][ENTRIES-1:0] existing_match;
  logic [2:0][2:0]         previous_match;
  logic                    same_1_0;
  logic                    same_2_0;
  logic                    same_2_1;
  logic [2:0]              previous_grant;
  logic [2:0][2:0]         previous_group;
  logic [2:0][2:0]         new_group;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        existing_match[p][j] <= entry_valid[j] & (entry_vpn[j] == search_vpn[p]);
      end
      for (int q = 0; q < 3; q++) begin
        previous_match[p][q] <= search_vpn[p] == port_vaddr[q][47:12];
      end
    end
    same_1_0 <= search_vpn[1] == search_vpn[0];
    same_2_0 <= search_vpn[2] == search_vpn[0];
    same_2_1 <= search_vpn[2] == search_vpn[1];
    previous_grant <= grant_entry;
    previous_group <= new_group;
  end

  // SHARING
  // A new miss joins an active leader of its page, unless that leader was
  // marked no-fill by an invalidation or gets its result in this cycle.
  logic [ENTRIES-1:0]              leader_active;
  logic [ENTRIES-1:0]              result_arriving;
  logic [2:0][ENTRIES-1:0]         page_match;
  logic [2:0][ENTRIES-1:0]         match_entry;
  logic [2:0]                      follow_entry;
  logic [2:0][2:0]                 follow_index;
  logic [2:0]                      follow_port;
  logic [2:0]                      new_leader;

  for (genvar j = 0; j < ENTRIES; j++) begin : leader
    assign result_arriving[j] = (l2_result_valid & l2_result_hit & (l2_result_index == 3'(j)))
                              | (walk_fresh & (walk_index == 3'(j)));
    assign leader_active[j] = entry_valid[j] & (entry_group[j] == 3'(j)) & ~entry_no_fill[j]
                            & (entry_state[j] <= STATE_WALK) & ~result_arriving[j];
  end

  for (genvar p = 0; p < 3; p++) begin : port_match
    for (genvar j = 0; j < ENTRIES; j++) begin : entry_compare
      assign page_match[p][j] = existing_match[p][j]
                              | (previous_match[p][0] & previous_grant[0] & (previous_group[0] == 3'(j)))
                              | (previous_match[p][1] & previous_grant[1] & (previous_group[1] == 3'(j)))
                              | (previous_match[p][2] & previous_grant[2] & (previous_group[2] == 3'(j)));
      assign match_entry[p][j] = page_match[p][j] & leader_active[j];
    end
    assign follow_entry[p] = |match_entry[p];

    // At most one active leader holds a page
    assign follow_index[p] = encode(match_entry[p]);
  end

  // Same page on a lower port in the same cycle
  logic match_1_0;
  logic match_2_0;
  logic match_2_1;

  assign match_1_0 = grant_entry[0] & same_1_0;
  assign match_2_0 = grant_entry[0] & same_2_0;
  assign match_2_1 = grant_entry[1] & same_2_1;

  assign follow_port[0] = 1'b0;
  assign follow_port[1] = ~follow_entry[1] & match_1_0;
  assign follow_port[2] = ~follow_entry[2] & (match_2_0 | match_2_1);

  assign new_group[0] = follow_entry[0] ? follow_index[0] : new_index[0];
  assign new_group[1] = follow_entry[1] ? follow_index[1] : (match_1_0 ? new_group[0] : new_index[1]);
  assign new_group[2] = follow_entry[2] ? follow_index[2]
                      : (match_2_0 ? new_group[0] : (match_2_1 ? new_group[1] : new_index[2]));

  assign new_leader = grant_entry & ~follow_entry & ~follow_port;

  // AGE ORDER
  logic [ENTRIES-1:0]      allocate;
  logic [ENTRIES-1:0][1:0] allocate_port;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      allocate[j] = (grant_entry[0] & slot_pick[0][j])
                  | (grant_entry[1] & slot_pick[1][j])
                  | (grant_entry[2] & slot_pick[2][j]);
      allocate_port[j] = ({2{grant_entry[1] & slot_pick[1][j]}} & 2'd1)
                       | ({2{grant_entry[2] & slot_pick[2][j]}} & 2'd2);
    end
  end

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] request,
                                                input logic [ENTRIES-1:0][ENTRIES-1:0] age);
    logic [ENTRIES-1:0] pick;
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = request[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && request[j] && age[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      index = index | ({3{one_hot[j]}} & 3'(j));
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i == j) begin
          older[i][j] <= 1'b0;
        end else if (allocate[i] & allocate[j]) begin
          older[i][j] <= allocate_port[i] < allocate_port[j];
        end else if (allocate[j]) begin
          older[i][j] <= 1'b1;
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // L2 LOOKUP ISSUE
  logic [ENTRIES-1:0] waiting_lookup;
  logic [ENTRIES-1:0] oldest_lookup;
  logic               queued_lookup;
  logic [2:0]         first_new_leader;
  logic               lookup_issue;
  logic               lookup_from_queue;
  logic [2:0]         lookup_bypass_port;

  for (genvar j = 0; j < ENTRIES; j++) begin : lookup_wait
    assign waiting_lookup[j] = entry_valid[j] & (entry_state[j] == STATE_WAIT_LOOKUP);
  end

  assign oldest_lookup = oldest(waiting_lookup, older);
  assign queued_lookup = |waiting_lookup;

  assign first_new_leader[0] = new_leader[0];
  assign first_new_leader[1] = new_leader[1] & ~new_leader[0];
  assign first_new_leader[2] = new_leader[2] & ~new_leader[1] & ~new_leader[0];

  assign l2_lookup_valid = ctrl_l2_en & (queued_lookup | (|new_leader));
  assign lookup_issue = l2_lookup_valid & l2_lookup_ready;
  assign lookup_from_queue = queued_lookup;
  assign lookup_bypass_port = lookup_issue & ~lookup_from_queue ? first_new_leader : 3'b000;

  always_comb begin
    if (lookup_from_queue) begin
      l2_lookup_vpn = entry_vpn[encode(oldest_lookup)];
      l2_lookup_index = encode(oldest_lookup);
    end else if (first_new_leader[0]) begin
      l2_lookup_vpn = port_vaddr[0][47:12];
      l2_lookup_index = new_index[0];
    end else if (first_new_leader[1]) begin
      l2_lookup_vpn = port_vaddr[1][47:12];
      l2_lookup_index = new_index[1];
    end else begin
      l2_lookup_vpn = port_vaddr[2][47:12];
      l2_lookup_index = new_index[2];
    end
  end

  // WALK ISSUE
  logic [ENTRIES-1:0] waiting_walk;
  logic [ENTRIES-1:0] oldest_walk;
  logic               walk_issue;
  logic               result_valid;
  logic               result_l1_pending;
  logic               result_l2_pending;

  for (genvar j = 0; j < ENTRIES; j++) begin : walk_wait
    assign waiting_walk[j] = entry_valid[j] & (entry_state[j] == STATE_WAIT_WALK);
  end

  assign oldest_walk = oldest(waiting_walk, older);

  // One walk result register, so the next walk waits for its fills.
  assign walk_req_valid = (|waiting_walk) & ~walk_busy & ~result_valid;
  assign walk_req_vpn = entry_vpn[encode(oldest_walk)];
  assign walk_issue = walk_req_valid & walk_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_fresh <= 1'b0;
    end else begin
      walk_fresh <= walk_done;
      if (walk_issue) begin
        walk_busy <= 1'b1;
      end else if (walk_done) begin
        walk_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      walk_index <= encode(oldest_walk);
    end
  end

  // WALK RESULT REGISTER
  // The walk result is registered before it reaches the entries. It stays
  // until both fills are done, or an invalidation drops them.
  logic [35:0] result_vpn;
  logic [39:0] result_ppn;
  logic [1:0]  result_size;
  logic        result_w;
  logic        result_ss;
  logic        result_d;
  logic        result_a;
  logic [3:0]  result_fault;
  logic        walk_fillable;
  logic        result_fillable;
  logic        walk_assist;
  logic        l1_from_l2;
  logic        l1_from_walk;

  assign walk_fillable = (walk_resp_fault == FAULT_NONE) & walk_resp_a & ~entry_no_fill[walk_index] & ~inv_valid;

  // The fills are decided when the result reaches the waiters, and none is
  // made when any waiter gets ASSIST from it.
  always_ff @(posedge clk) begin
    if (walk_done) begin
      result_fillable <= walk_fillable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_l1_pending <= 1'b0;
      result_l2_pending <= 1'b0;
    end else if (walk_fresh) begin
      result_l1_pending <= result_fillable & ~walk_assist & ~entry_no_fill[walk_index] & ~inv_valid;
      result_l2_pending <= result_fillable & ~walk_assist & ~entry_no_fill[walk_index] & ~inv_valid & ctrl_l2_en;
    end else if (inv_valid) begin
      result_l1_pending <= 1'b0;
      result_l2_pending <= 1'b0;
    end else begin
      if (l1_from_walk) begin
        result_l1_pending <= 1'b0;
      end
      if (l2_fill_ready) begin
        result_l2_pending <= 1'b0;
      end
    end
  end

  assign result_valid = result_l1_pending | result_l2_pending | walk_fresh;

  always_ff @(posedge clk) begin
    if (walk_done) begin
      result_vpn <= entry_vpn[walk_index];
      result_ppn <= walk_resp_ppn;
      result_size <= walk_resp_size;
      result_w <= walk_resp_w;
      result_ss <= walk_resp_ss;
      result_d <= walk_resp_d;
      result_a <= walk_resp_a;
      result_fault <= walk_resp_fault;
    end
  end

  // L2 FILL
  assign l2_fill_valid = result_l2_pending;
  assign l2_fill_vpn = result_vpn;
  assign l2_fill_ppn = result_ppn;
  assign l2_fill_size = result_size;
  assign l2_fill_w = result_w;
  assign l2_fill_ss = result_ss;
  assign l2_fill_d = result_d;
  assign l2_fill_a = result_a;

  // L1 FILL
  // A waiting walk result goes first; an L2 hit in the same cycle is not
  // filled, which keeps a stream of L2 hits from holding up the next walk.
  assign l1_from_walk = result_l1_pending & ~inv_valid;
  assign l1_from_l2 = ~result_l1_pending & l2_result_valid & l2_result_hit & l2_result_a
                    & ~entry_no_fill[l2_result_index] & ~inv_valid;
  assign l1_fill_valid = l1_from_l2 | l1_from_walk;

  always_comb begin
    if (!result_l1_pending) begin
      l1_fill_vpn = l2_result_vpn;
      l1_fill_ppn = l2_result_ppn;
      l1_fill_size = l2_result_size;
      l1_fill_w = l2_result_w;
      l1_fill_ss = l2_result_ss;
      l1_fill_d = l2_result_d;
      l1_fill_a = l2_result_a;
    end else begin
      l1_fill_vpn = result_vpn;
      l1_fill_ppn = result_ppn;
      l1_fill_size = result_size;
      l1_fill_w = result_w;
      l1_fill_ss = result_ss;
      l1_fill_d = result_d;
      l1_fill_a = result_a;
    end
  end

  // RESULT ARRIVAL
  // Each waiter checks the result against its own access type as the result
  // arrives, and keeps only the fault and the address it will complete with.
  logic [ENTRIES-1:0]       l2_arrive;
  logic [ENTRIES-1:0]       walk_arrive;
  logic [ENTRIES-1:0][3:0]  arrive_fault;
  logic [ENTRIES-1:0][39:0] arrive_ppn;
  logic [ENTRIES-1:0]       arrive_assist;    // ASSIST from an L2 hit
  logic [ENTRIES-1:0]       walk_assist_entry;

  for (genvar j = 0; j < ENTRIES; j++) begin : arrive
    logic       from_walk;
    logic       w;
    logic       ss;
    logic       d;
    logic       a;
    logic [3:0] walk_fault;

    assign l2_arrive[j] = l2_result_valid & l2_result_hit & entry_valid[j] & (entry_group[j] == l2_result_index)
                        & ((entry_state[j] == STATE_LOOKUP) | (entry_state[j] == STATE_FOLLOW));
    assign walk_arrive[j] = walk_fresh & entry_valid[j] & (entry_group[j] == walk_index)
                          & ((entry_state[j] == STATE_WALK) | (entry_state[j] == STATE_FOLLOW));

    assign from_walk = walk_arrive[j];
    assign w = from_walk ? result_w : l2_result_w;
    assign ss = from_walk ? result_ss : l2_result_ss;
    assign d = from_walk ? result_d : l2_result_d;
    assign a = from_walk ? result_a : l2_result_a;
    assign walk_fault = from_walk ? result_fault : FAULT_NONE;

    permission_check u_permission_check (
      .access_type  (entry_type[j]),
      .walk_fault   (walk_fault),
      .writable     (w),
      .shadow_stack (ss),
      .dirty        (d),
      .accessed     (a),
      .fault        (arrive_fault[j])
    );

    assign arrive_ppn[j] = (arrive_fault[j] == FAULT_NONE) ? (from_walk ? result_ppn : l2_result_ppn) : 40'd0;
    assign arrive_assist[j] = (arrive_fault[j] == FAULT_ASSIST) & a & ~from_walk;
    assign walk_assist_entry[j] = walk_arrive[j] & (arrive_fault[j] == FAULT_ASSIST);
  end

  assign walk_assist = |walk_assist_entry;

  // COMPLETION ARBITER
  // The leader of an L2 hit takes part in the arbitration in the cycle the
  // result arrives, which keeps an uncontended L2 hit at seven cycles. Its
  // followers are younger and take their turn from the next cycle.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] bypass_leader;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest_candidate;
  logic               token_wins;
  logic [ENTRIES-1:0] complete;
  logic [2:0]         complete_index;
  logic               complete_any;
  logic               complete_bypass;

  for (genvar j = 0; j < ENTRIES; j++) begin : candidates
    assign ready[j] = entry_valid[j] & (entry_state[j] == STATE_READY);
    assign bypass_leader[j] = l2_result_valid & l2_result_hit & (l2_result_index == 3'(j))
                            & entry_valid[j] & (entry_state[j] == STATE_LOOKUP);
  end

  assign candidate = ready | bypass_leader;
  assign oldest_candidate = oldest(candidate, older);
  assign token_wins = token_cpl_valid & ~(|(candidate & older_than_token));
  assign complete = token_wins ? '0 : oldest_candidate;
  assign complete_any = |complete;
  assign complete_index = encode(complete);
  assign complete_bypass = |(complete & bypass_leader);
  assign token_cpl_grant = token_wins;

  // The leader of the arriving result, checked apart from the arrival logic
  logic [3:0]  bypass_fault;
  logic [39:0] bypass_ppn;
  logic        bypass_assist;

  permission_check u_bypass_check (
    .access_type  (entry_type[l2_result_index]),
    .walk_fault   (FAULT_NONE),
    .writable     (l2_result_w),
    .shadow_stack (l2_result_ss),
    .dirty        (l2_result_d),
    .accessed     (l2_result_a),
    .fault        (bypass_fault)
  );

  assign bypass_ppn = (bypass_fault == FAULT_NONE) ? l2_result_ppn : 40'd0;
  assign bypass_assist = (bypass_fault == FAULT_ASSIST) & l2_result_a;

  // Translation of the selected waiter
  logic [39:0] complete_ppn;
  logic [3:0]  complete_fault;
  logic        complete_assist;

  always_comb begin
    complete_ppn = '0;
    complete_fault = '0;
    complete_assist = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      complete_ppn = complete_ppn | ({40{complete[j]}} & entry_ppn[j]);
      complete_fault = complete_fault | ({4{complete[j]}} & entry_fault[j]);
      complete_assist = complete_assist | (complete[j] & entry_assist[j]);
    end
    if (complete_bypass) begin
      complete_ppn = bypass_ppn;
      complete_fault = bypass_fault;
      complete_assist = bypass_assist;
    end
  end

  // COMPLETION REGISTER
  logic complete_token_entry;
  logic complete_to_port;

  assign complete_token_entry = entry_token[complete_index];
  assign complete_to_port = complete_any & ~complete_token_entry;

  logic        completion_valid;
  logic [1:0]  completion_port;
  logic [6:0]  completion_tag;
  logic [51:0] completion_paddr;
  logic [3:0]  completion_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
      completion_port <= '0;
      completion_tag <= '0;
      completion_paddr <= '0;
      completion_fault <= '0;
    end else if (token_wins) begin
      completion_valid <= 1'b1;
      completion_port <= token_cpl_port;
      completion_tag <= token_cpl_tag;
      completion_paddr <= token_cpl_paddr;
      completion_fault <= token_cpl_fault;
    end else if (complete_to_port) begin
      completion_valid <= 1'b1;
      completion_port <= entry_port[complete_index];
      completion_tag <= entry_tag[complete_index];
      completion_paddr <= {complete_ppn, (complete_fault == FAULT_NONE) ? entry_offset[complete_index] : 12'd0};
      completion_fault <= complete_fault;
    end else begin
      completion_valid <= 1'b0;
      completion_port <= '0;
      completion_tag <= '0;
      completion_paddr <= '0;
      completion_fault <= '0;
    end
  end

  // Masked in the first cycle of reset, before the register clears
  assign cpl_valid = completion_valid & ~rst;
  assign cpl_port = rst ? 2'd0 : completion_port;
  assign cpl_tag = rst ? 7'd0 : completion_tag;
  assign cpl_paddr = rst ? 52'd0 : completion_paddr;
  assign cpl_fault = rst ? 4'd0 : completion_fault;

  // A store that meets a cached page with D clear removes the page in the
  // cycle its completion leaves, before the core can replay it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_assist_valid <= 1'b0;
    end else begin
      cpl_assist_valid <= complete_to_port & complete_assist;
    end
  end

  always_ff @(posedge clk) begin
    cpl_assist_vpn <= entry_vpn[complete_index];
  end

  // Translation handed to the token sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      token_xlate_valid <= 1'b0;
    end else begin
      token_xlate_valid <= complete_any & complete_token_entry;
    end
  end

  always_ff @(posedge clk) begin
    token_xlate_ppn <= complete_ppn;
    token_xlate_fault <= complete_fault;
  end

  // TOKEN START
  logic [1:0] token_port;
  logic       token_accept;

  assign token_port = token_ok[2] ? 2'd2 : (token_ok[1] ? 2'd1 : 2'd0);
  assign token_accept = |(token_ok & (port_hit | grant_entry));

  assign token_start_valid = token_accept;
  assign token_start_port = token_port;
  assign token_start_tag = port_tag[token_port];
  assign token_start_type = port_type[token_port];
  assign token_start_vaddr = port_vaddr[token_port];
  assign token_start_translated = port_hit[token_port];
  assign token_start_ppn = port_ppn[token_port];
  assign token_start_fault = port_fault[token_port];

  // Stores of the same cycle count as older than the token, whatever their
  // port, so the drain never overtakes them.
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (token_accept) begin
        older_than_token[j] <= (entry_valid[j] & ~complete[j])
                             | (allocate[j] & (allocate_port[j] != token_port));
      end else if (allocate[j]) begin
        older_than_token[j] <= 1'b0;
      end
    end
  end

  // Stores accepted before the token and not yet completed hold the drain
  logic [ENTRIES-1:0] older_store;

  for (genvar j = 0; j < ENTRIES; j++) begin : store_wait
    assign older_store[j] = entry_valid[j] & older_than_token[j]
                          & ((entry_type[j] == TYPE_STORE) | (entry_type[j] == TYPE_SS_PUSH));
  end

  assign token_older_stores = |older_store;

  // ENTRY UPDATE
  logic [ENTRIES-1:0] lookup_issued;
  logic [ENTRIES-1:0] walk_issued;

  assign lookup_issued = (lookup_issue & lookup_from_queue) ? oldest_lookup : '0;
  assign walk_issued = walk_issue ? oldest_walk : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      free_count <= 4'(ENTRIES);
    end else begin
      entry_valid <= (entry_valid & ~complete) | allocate;
      free_count <= free_count + {3'b000, complete_any}
                  - {3'b000, grant_entry[0]} - {3'b000, grant_entry[1]} - {3'b000, grant_entry[2]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (allocate[j]) begin
        // New entry
        for (int p = 0; p < 3; p++) begin
          if (grant_entry[p] && new_index[p] == 3'(j)) begin
            entry_vpn[j] <= port_vaddr[p][47:12];
            entry_offset[j] <= port_vaddr[p][11:0];
            entry_port[j] <= 2'(p);
            entry_tag[j] <= port_tag[p];
            entry_type[j] <= port_type[p];
            entry_token[j] <= is_token[p];
            entry_group[j] <= new_group[p];
            entry_no_fill[j] <= inv_valid;
            if (!new_leader[p]) begin
              entry_state[j] <= STATE_FOLLOW;
            end else if (lookup_bypass_port[p]) begin
              entry_state[j] <= STATE_LOOKUP;
            end else if (ctrl_l2_en) begin
              entry_state[j] <= STATE_WAIT_LOOKUP;
            end else begin
              entry_state[j] <= STATE_WAIT_WALK;
            end
          end
        end
      end else begin
        // Leader progress
        case (entry_state[j])
          STATE_WAIT_LOOKUP: begin
            if (lookup_issued[j]) begin
              entry_state[j] <= STATE_LOOKUP;
            end else if (!ctrl_l2_en) begin
              entry_state[j] <= STATE_WAIT_WALK;
            end
          end
          STATE_LOOKUP: begin
            if (l2_result_valid && !l2_result_hit && l2_result_index == 3'(j)) begin
              entry_state[j] <= STATE_WAIT_WALK;
            end
          end
          STATE_WAIT_WALK: begin
            if (walk_issued[j]) begin
              entry_state[j] <= STATE_WALK;
            end
          end
          default: begin
          end
        endcase

        // Results for the whole group
        if (l2_arrive[j] || walk_arrive[j]) begin
          entry_state[j] <= STATE_READY;
          entry_ppn[j] <= arrive_ppn[j];
          entry_fault[j] <= arrive_fault[j];
          entry_assist[j] <= arrive_assist[j];
        end

        // Every lookup and walk in flight keeps its result out of the caches
        if (inv_valid && (lookup_issued[j] || walk_issued[j]
                          || entry_state[j] == STATE_LOOKUP || entry_state[j] == STATE_WALK)) begin
          entry_no_fill[j] <= 1'b1;
        end
      end
    end
  end

endmodule
