package axbridge_ref;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_HIT   = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  // ACCESS TYPES
  localparam logic [2:0] TYPE_LOAD      = 3'd0;
  localparam logic [2:0] TYPE_STORE     = 3'd1;
  localparam logic [2:0] TYPE_SS_PUSH   = 3'd2;
  localparam logic [2:0] TYPE_SS_POP    = 3'd3;
  localparam logic [2:0] TYPE_TOKEN_SET = 3'd4;
  localparam logic [2:0] TYPE_TOKEN_CLR = 3'd5;

  // FAULT CODES
  localparam logic [3:0] FAULT_NONE           = 4'd0;
  localparam logic [3:0] FAULT_NOT_PRESENT    = 4'd1;
  localparam logic [3:0] FAULT_RESERVED_TYPE  = 4'd2;
  localparam logic [3:0] FAULT_WRITE_PROTECT  = 4'd3;
  localparam logic [3:0] FAULT_SHADOW_STACK   = 4'd4;
  localparam logic [3:0] FAULT_ASSIST         = 4'd5;
  localparam logic [3:0] FAULT_WALK_ERROR     = 4'd6;
  localparam logic [3:0] FAULT_ALIGN          = 4'd7;
  localparam logic [3:0] FAULT_TOKEN_MISMATCH = 4'd8;

  // PAGE-TABLE ENTRY BITS
  localparam int ENTRY_P  = 0;
  localparam int ENTRY_W  = 1;
  localparam int ENTRY_A  = 5;
  localparam int ENTRY_D  = 6;
  localparam int ENTRY_PS = 7;

  // PAGE SIZES
  localparam int SIZE_4K = 0;
  localparam int SIZE_2M = 1;
  localparam int SIZE_1G = 2;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_ERR_LOG        = 12'h008;
  localparam logic [11:0] REG_ERR_COUNT      = 12'h00C;
  localparam logic [11:0] REG_ARRAY_SEL      = 12'h010;
  localparam logic [11:0] REG_ARRAY_WDATA_LO = 12'h014;
  localparam logic [11:0] REG_ARRAY_WDATA_HI = 12'h018;
  localparam logic [11:0] REG_ARRAY_CMD      = 12'h01C;
  localparam logic [11:0] REG_ARRAY_RDATA_LO = 12'h020;
  localparam logic [11:0] REG_ARRAY_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_RET_MISMATCH_COUNT = 12'h028;

  localparam int COUNT_LIMIT = 16'hFFFF;

  typedef struct {
    bit        walk_error;
    bit        present;
    bit [51:0] paddr;
    bit        write;      // W over every level
    bit        shadow;     // leaf W = 0, leaf D = 1, every upper W = 1
    bit        accessed;
    bit        dirty;
    int        size;
    bit [47:0] entry_addr; // leaf, or the entry that ended the walk
  } translation_t;

  typedef struct {
    int        version;
    bit [63:0] value;
    bit        error;
    bit        minor;       // A, D or the read error only
  } record_t;

  typedef struct {
    int version;
    int cycle;
  } floor_t;

  function automatic bit same_translation(translation_t a, translation_t b);
    return a.walk_error == b.walk_error && a.present == b.present && a.paddr == b.paddr
        && a.write == b.write && a.shadow == b.shadow && a.accessed == b.accessed
        && a.dirty == b.dirty && a.size == b.size && a.entry_addr == b.entry_addr;
  endfunction

  // Addresses of the register map; any other completes with pslverr.
  function automatic bit register_listed(logic [11:0] addr);
    return addr[11:2] <= REG_RET_MISMATCH_COUNT[11:2];
  endfunction

  function automatic bit is_token(logic [2:0] kind);
    return kind == TYPE_TOKEN_SET || kind == TYPE_TOKEN_CLR;
  endfunction

  function automatic bit cacheable(translation_t tr);
    return tr.present && !tr.walk_error && tr.accessed;
  endfunction

  // Fault by the priority table, up to the alignment check of a token.
  function automatic logic [3:0] check_access(translation_t tr, logic [2:0] kind, logic [47:0] vaddr);
    if (tr.walk_error) return FAULT_WALK_ERROR;
    if (!tr.present) return FAULT_NOT_PRESENT;
    if (kind > TYPE_TOKEN_CLR) return FAULT_RESERVED_TYPE;
    if (kind == TYPE_STORE && tr.shadow) return FAULT_SHADOW_STACK;
    if (kind >= TYPE_SS_PUSH && !tr.shadow) return FAULT_SHADOW_STACK;
    if (kind == TYPE_STORE && !tr.write) return FAULT_WRITE_PROTECT;
    if (!tr.accessed) return FAULT_ASSIST;
    if (kind == TYPE_STORE && !tr.dirty) return FAULT_ASSIST;
    if (is_token(kind) && vaddr[2:0] != 3'd0) return FAULT_ALIGN;
    return FAULT_NONE;
  endfunction

  function automatic logic [63:0] token_value(logic [47:0] vaddr, logic [2:0] kind);
    logic [63:0] extended;
    extended = {{16{vaddr[47]}}, vaddr};
    return {extended[63:3], 2'b00, kind == TYPE_TOKEN_CLR};
  endfunction

  function automatic logic [63:0] odd_parity(logic [62:0] word);
    return {~^word, word};
  endfunction

  function automatic logic [47:0] entry_address(logic [35:0] table_frame, logic [47:0] vaddr, int level);
    logic [8:0] index;
    index = vaddr[47 - 9 * level -: 9];
    return {table_frame, index, 3'b000};
  endfunction

  // Leaf entry to a translation. The walk passes the AND of the upper W bits.
  function automatic translation_t leaf_translation(logic [63:0] entry, int level, logic upper_write,
                                                    logic [47:0] vaddr, logic [47:0] addr);
    translation_t tr;
    tr = '{default: 0};
    tr.present    = 1'b1;
    tr.entry_addr = addr;
    tr.size       = 3 - level;
    tr.write      = upper_write & entry[ENTRY_W];
    tr.shadow     = upper_write & !entry[ENTRY_W] & entry[ENTRY_D];
    tr.accessed   = entry[ENTRY_A];
    tr.dirty      = entry[ENTRY_D];
    case (level)
      1:       tr.paddr = {entry[51:30], vaddr[29:0]};
      2:       tr.paddr = {entry[51:21], vaddr[20:0]};
      default: tr.paddr = {entry[51:12], vaddr[11:0]};
    endcase
    return tr;
  endfunction

  // Page tables with their history, so a result can be judged against
  // every table state that the contract allows for it.
  class page_tables;
    int            version;
    record_t       history[logic [47:0]][$];
    int            root_versions[$];
    logic [35:0]   root_values[$];
    int            frame_level[logic [35:0]];
    floor_t        minor_floors[logic [47:0]][$];
    logic [35:0]   next_frame;

    function new(logic [35:0] first_frame = 36'h0_0010_0000);
      version    = 0;
      next_frame = first_frame;
    endfunction

    // HISTORY ACCESS

    function automatic int record_index(logic [47:0] addr, int at_version);
      int found;
      found = -1;
      if (history.exists(addr)) begin
        for (int i = 0; i < history[addr].size(); i++) begin
          if (history[addr][i].version <= at_version) found = i;
        end
      end
      return found;
    endfunction

    function automatic void entry_at(logic [47:0] addr, int at_version, output logic [63:0] value, output bit error);
      int index;
      index = record_index(addr, at_version);
      value = 64'd0;
      error = 1'b0;
      if (index >= 0) begin
        value = history[addr][index].value;
        error = history[addr][index].error;
      end
    endfunction

    function automatic logic [63:0] entry_now(logic [47:0] addr);
      logic [63:0] value;
      bit error;
      entry_at(addr, version, value, error);
      return value;
    endfunction

    function automatic void add_record(logic [47:0] addr, logic [63:0] value, bit error, bit minor);
      record_t record;
      version++;
      record.version = version;
      record.value   = value;
      record.error   = error;
      record.minor   = minor;
      history[addr].push_back(record);
    endfunction

    function automatic void write_entry(logic [47:0] addr, logic [63:0] value);
      logic [63:0] old_value;
      bit error;
      entry_at(addr, version, old_value, error);
      add_record(addr, value, error, 1'b0);
    endfunction

    // A and D set by the core, with no invalidation.
    function automatic void set_bits(logic [47:0] addr, logic [63:0] mask);
      logic [63:0] old_value;
      bit error;
      entry_at(addr, version, old_value, error);
      add_record(addr, old_value | mask, error, 1'b1);
    endfunction

    function automatic void set_read_error(logic [47:0] addr, bit error);
      logic [63:0] old_value;
      bit old_error;
      entry_at(addr, version, old_value, old_error);
      add_record(addr, old_value, error, 1'b1);
    endfunction

    function automatic void set_root(logic [35:0] root);
      version++;
      root_versions.push_back(version);
      root_values.push_back(root);
    endfunction

    function automatic logic [35:0] root_at(int at_version);
      logic [35:0] root;
      root = 36'd0;
      foreach (root_versions[i]) begin
        if (root_versions[i] <= at_version) root = root_values[i];
      end
      return root;
    endfunction

    function automatic logic [35:0] root_now();
      return root_at(version);
    endfunction

    // Requests presented after the cycle of a floor may not use the values
    // that its minor change replaced.
    function automatic void add_minor_floor(logic [47:0] addr, int cycle);
      floor_t floor;
      floor.version = version;
      floor.cycle   = cycle;
      minor_floors[addr].push_back(floor);
    endfunction

    function automatic int minor_floor(logic [47:0] addr, int cycle);
      int found;
      found = -1;
      if (minor_floors.exists(addr)) begin
        for (int i = 0; i < minor_floors[addr].size(); i++) begin
          if (minor_floors[addr][i].cycle < cycle && minor_floors[addr][i].version > found) found = minor_floors[addr][i].version;
        end
      end
      return found;
    endfunction

    // TABLE BUILDING

    function automatic logic [35:0] new_table(int level);
      logic [35:0] frame;
      frame = next_frame;
      next_frame++;
      frame_level[frame] = level;
      return frame;
    endfunction

    function automatic bit is_table(logic [35:0] frame, int level);
      return frame_level.exists(frame) && frame_level[frame] == level;
    endfunction

    function automatic logic [63:0] table_entry(logic [35:0] frame, bit writable);
      logic [63:0] entry;
      entry = 64'd0;
      entry[47:12]    = frame;
      entry[ENTRY_P]  = 1'b1;
      entry[ENTRY_W]  = writable;
      entry[ENTRY_A]  = 1'b1;
      return entry;
    endfunction

    function automatic logic [63:0] leaf_entry(logic [39:0] frame, int size, bit writable, bit dirty, bit accessed);
      logic [63:0] entry;
      entry = 64'd0;
      entry[51:12] = frame;
      if (size == SIZE_2M) entry[20:12] = 9'd0;
      if (size == SIZE_1G) entry[29:12] = 18'd0;
      entry[ENTRY_P]  = 1'b1;
      entry[ENTRY_W]  = writable;
      entry[ENTRY_A]  = accessed;
      entry[ENTRY_D]  = dirty;
      entry[ENTRY_PS] = size != SIZE_4K;
      return entry;
    endfunction

    // Address of the entry at a level under the current tables, creating the
    // tables above it. Upper entries take W from upper_write (bit l for level l)
    // when they are created.
    function automatic logic [47:0] prepare_path(logic [47:0] vaddr, int level, logic [2:0] upper_write);
      logic [35:0] table_frame;
      logic [47:0] addr;
      logic [63:0] entry;
      if (root_values.size() == 0) set_root(new_table(0));
      table_frame = root_now();
      for (int l = 0; l < level; l++) begin
        addr  = entry_address(table_frame, vaddr, l);
        entry = entry_now(addr);
        if (!entry[ENTRY_P]) begin
          entry = table_entry(new_table(l + 1), upper_write[l]);
          write_entry(addr, entry);
        end
        if (l != 0 && entry[ENTRY_PS]) $fatal(1, "bench maps %h below a large page", vaddr);
        table_frame = entry[47:12];
      end
      return entry_address(table_frame, vaddr, level);
    endfunction

    function automatic logic [47:0] map(logic [47:0] vaddr, int size, logic [39:0] frame, bit writable,
                                        bit dirty, bit accessed, logic [2:0] upper_write = 3'b111);
      logic [47:0] addr;
      addr = prepare_path(vaddr, 3 - size, upper_write);
      write_entry(addr, leaf_entry(frame, size, writable, dirty, accessed));
      return addr;
    endfunction

    // CURRENT WALK

    function automatic translation_t translate_at(logic [47:0] vaddr, int at_version);
      translation_t tr;
      logic [35:0] table_frame;
      logic [47:0] addr;
      logic [63:0] entry;
      bit error;
      logic upper_write;
      tr = '{default: 0};
      table_frame = root_at(at_version);
      upper_write = 1'b1;
      for (int l = 0; l < 4; l++) begin
        addr = entry_address(table_frame, vaddr, l);
        entry_at(addr, at_version, entry, error);
        tr.entry_addr = addr;
        if (error) begin
          tr.walk_error = 1'b1;
          return tr;
        end
        if (!entry[ENTRY_P]) return tr;
        if (l == 3 || (l != 0 && entry[ENTRY_PS])) return leaf_translation(entry, l, upper_write, vaddr, addr);
        if (entry[51:48] != 4'd0) begin
          tr.walk_error = 1'b1;
          return tr;
        end
        upper_write &= entry[ENTRY_W];
        table_frame = entry[47:12];
      end
      return tr;
    endfunction

    function automatic translation_t translate_now(logic [47:0] vaddr);
      return translate_at(vaddr, version);
    endfunction

    // ALLOWED RESULTS

    // Values an entry may have been read with: the one current at low, those
    // written up to high, and those that minor changes replaced before low.
    function automatic void candidates(logic [47:0] addr, int low, int high, int cycle,
                                       ref logic [63:0] values[$], ref bit errors[$], ref int versions[$]);
      int index;
      int floor;
      int k;
      logic [63:0] value;
      bit error;
      index = record_index(addr, low);
      entry_at(addr, low, value, error);
      values.push_back(value);
      errors.push_back(error);
      versions.push_back(low);
      floor = minor_floor(addr, cycle);
      k = index;
      while (k >= 0 && history[addr][k].minor && history[addr][k].version > floor) begin
        if (k == 0) begin
          values.push_back(64'd0);
          errors.push_back(1'b0);
        end else begin
          values.push_back(history[addr][k - 1].value);
          errors.push_back(history[addr][k - 1].error);
        end
        versions.push_back(low);
        k--;
      end
      if (history.exists(addr)) begin
        for (int i = index + 1; i < history[addr].size(); i++) begin
          if (history[addr][i].version > high) break;
          values.push_back(history[addr][i].value);
          errors.push_back(history[addr][i].error);
          versions.push_back(history[addr][i].version);
        end
      end
    endfunction

    // Every translation that a walk could give when its reads fall anywhere
    // from version low to version high, in walk order.
    function automatic void outcomes(logic [47:0] vaddr, int low, int high, int cycle, ref translation_t results[$]);
      int          pending_level[$];
      logic [35:0] pending_table[$];
      int          pending_version[$];
      logic        pending_write[$];
      int          level;
      logic [35:0] table_frame;
      int          at_version;
      logic        upper_write;
      logic [47:0] addr;
      logic [63:0] values[$];
      bit          errors[$];
      int          versions[$];
      translation_t tr;

      results.delete();
      pending_level.push_back(0);
      pending_table.push_back(root_at(low));
      pending_version.push_back(low);
      pending_write.push_back(1'b1);
      foreach (root_versions[i]) begin
        if (root_versions[i] > low && root_versions[i] <= high) begin
          pending_level.push_back(0);
          pending_table.push_back(root_values[i]);
          pending_version.push_back(root_versions[i]);
          pending_write.push_back(1'b1);
        end
      end

      while (pending_level.size() != 0) begin
        level       = pending_level.pop_front();
        table_frame = pending_table.pop_front();
        at_version  = pending_version.pop_front();
        upper_write = pending_write.pop_front();
        addr = entry_address(table_frame, vaddr, level);
        values.delete();
        errors.delete();
        versions.delete();
        candidates(addr, at_version, high, cycle, values, errors, versions);
        foreach (values[i]) begin
          tr = '{default: 0};
          tr.entry_addr = addr;
          if (errors[i]) begin
            tr.walk_error = 1'b1;
            add_result(results, tr);
          end else if (!values[i][ENTRY_P]) begin
            add_result(results, tr);
          end else if (level == 3 || (level != 0 && values[i][ENTRY_PS])) begin
            add_result(results, leaf_translation(values[i], level, upper_write, vaddr, addr));
          end else if (values[i][51:48] != 4'd0) begin
            tr.walk_error = 1'b1;
            add_result(results, tr);
          end else begin
            pending_level.push_back(level + 1);
            pending_table.push_back(values[i][47:12]);
            pending_version.push_back(versions[i]);
            pending_write.push_back(upper_write & values[i][ENTRY_W]);
          end
        end
      end
    endfunction

    function automatic void add_result(ref translation_t results[$], input translation_t tr);
      foreach (results[i]) begin
        if (same_translation(results[i], tr)) return;
      end
      results.push_back(tr);
    endfunction

  endclass

  // A clear of the return mismatch count, by a write or by a core reset, that
  // acted in one cycle of low to high.
  typedef struct {
    int low;
    int high;
    bit optional;      // a write cut by an APB reset, performed or not
  } count_clear_t;

  // Return mismatch count against the result output of every cycle. A read
  // is judged against every count that its own span and the spans of the
  // clears before it allow.
  class mismatch_count;
    int           totals[$];   // counted results before each cycle
    count_clear_t clears[$];   // in the order of their last cycle

    function new();
      totals.push_back(0);
    endfunction

    // Called once a cycle from cycle 0 with dc_ret_result_mismatch.
    function void step(int cycle, bit counted);
      if (cycle != totals.size() - 1) $fatal(1, "mismatch count stepped in cycle %0d", cycle);
      totals.push_back(totals[cycle] + int'(counted));
    endfunction

    // A clear in cycle c keeps the result of cycle c, so a read in cycle r
    // returns the results of cycles c to r-1. A reset clears the same way,
    // since no result is counted in reset.
    function int count(int clear_cycle, int read_cycle);
      int value;
      value = totals[read_cycle] - totals[clear_cycle];
      return value > COUNT_LIMIT ? COUNT_LIMIT : value;
    endfunction

    function void clear(int low, int high, bit optional = 1'b0);
      count_clear_t span;
      int place;
      span.low      = low;
      span.high     = high;
      span.optional = optional;

      // a reset of many cycles is one clear at its last cycle
      place = clears.size();
      if (place != 0 && low == high && !optional && !clears[place - 1].optional
          && clears[place - 1].low == low - 1 && clears[place - 1].high == low - 1) begin
        clears[place - 1] = span;
        return;
      end
      while (place != 0 && clears[place - 1].high > high) place--;
      clears.insert(place, span);
    endfunction

    // Counts that a read performed in one cycle of low to high may return.
    // When one clear alone decides the read, its span narrows to the cycles
    // that give the value read.
    function bit allowed(int value, int low, int high, output int least, output int most);
      bit ok;
      bit single;
      int first_clear;
      int last_clear;
      ok = 1'b0;
      single = 1'b1;
      least = COUNT_LIMIT;
      most = 0;
      first_clear = -1;
      last_clear = -1;
      for (int r = low; r <= high; r++) begin
        int considered;
        considered = 0;
        for (int i = clears.size() - 1; i >= 0; i--) begin
          int from;
          int to;
          if (clears[i].low >= r) continue;
          if (i != clears.size() - 1) single = 1'b0;
          considered++;
          from = clears[i].low;
          to = clears[i].high < r ? clears[i].high : r - 1;
          if (count(to, r) < least) least = count(to, r);
          if (count(from, r) > most) most = count(from, r);
          for (int c = from; c <= to; c++) begin
            if (count(c, r) != value) continue;
            ok = 1'b1;
            if (i != clears.size() - 1) continue;
            if (first_clear < 0 || c < first_clear) first_clear = c;
            if (c > last_clear) last_clear = c;
          end
          if (!clears[i].optional && clears[i].high < r) break;
        end
        if (considered != 1) single = 1'b0;
      end
      if (ok && single && first_clear >= 0) begin
        clears[clears.size() - 1].low  = first_clear;
        clears[clears.size() - 1].high = last_clear;
      end
      return ok;
    endfunction

  endclass

endpackage
