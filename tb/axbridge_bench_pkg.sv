package axbridge_bench_pkg;

  import axbridge_ref::*;

  // Own generator, so a seed gives the same run in every simulator.
  class prng;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      if (state == 64'd0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function automatic logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function automatic int below(int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function automatic int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function automatic bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // WALKER MODEL

  class walker_model;
    page_tables   tables;
    prng          random;
    string        errors[$];

    // settings
    int           ready_percent;
    int           latency_min;
    int           latency_max;
    bit           hold;                 // keep every response back
    int           hold_read;            // keep back the read with this count, -1 for none
    bit           hold_addr_valid;      // keep back reads of hold_addr
    logic [47:0]  hold_addr;
    int           stall_after;          // refuse requests once this many are accepted, -1 for never
    bit           stall_seen;           // a refused request is waiting

    // outputs driven in the next cycle
    bit           req_ready;
    bit           resp_valid;
    logic [63:0]  resp_entry;
    bit           resp_error;

    // state
    bit           busy;
    logic [47:0]  busy_addr;
    int           countdown;
    bit           last_valid;
    bit           last_ready;
    logic [47:0]  last_addr;

    // log
    int           accepted;
    int           accept_cycles[$];
    logic [47:0]  accept_addrs[$];
    int           response_cycles[$];

    function new(page_tables tables, prng random);
      this.tables   = tables;
      this.random   = random;
      ready_percent = 85;
      latency_min   = 1;
      latency_max   = 4;
      hold          = 0;
      hold_read     = -1;
      hold_addr_valid = 0;
      hold_addr     = 48'd0;
      stall_after   = -1;
      stall_seen    = 0;
      discard();
      accepted = 0;
    endfunction

    function automatic void discard();
      busy       = 0;
      req_ready  = 0;
      resp_valid = 0;
      resp_entry = 64'd0;
      resp_error = 0;
      countdown  = 0;
      last_valid = 0;
      last_ready = 0;
      last_addr  = 48'd0;
    endfunction

    // Called at the sample point of a cycle with what the block drives.
    function automatic void step(int cycle, bit in_reset, bit req_valid, logic [47:0] req_addr, bit resp_ready);
      logic [63:0] value;
      bit error;

      if (in_reset) begin
        discard();
        return;
      end

      if (last_valid && !last_ready && (!req_valid || req_addr != last_addr))
        errors.push_back($sformatf("cycle %0d: ptw_req changed while waiting for ready", cycle));

      if (resp_valid && resp_ready) begin
        resp_valid = 0;
        resp_entry = 64'd0;
        resp_error = 0;
        busy = 0;
        response_cycles.push_back(cycle);
      end

      if (req_valid && req_ready) begin
        if (busy) errors.push_back($sformatf("cycle %0d: second walker request while one is outstanding", cycle));
        if (req_addr[2:0] != 3'd0) errors.push_back($sformatf("cycle %0d: walker address %h not aligned", cycle, req_addr));
        busy      = 1;
        busy_addr = req_addr;
        tables.entry_at(req_addr, tables.version, value, error);
        resp_entry = error ? random.next() : value;
        resp_error = error;
        countdown  = random.range(latency_min, latency_max);
        accepted++;
        accept_cycles.push_back(cycle);
        accept_addrs.push_back(req_addr);
      end

      last_valid = req_valid;
      last_ready = req_ready;
      last_addr  = req_addr;

      if (busy && !resp_valid && !held()) begin
        countdown--;
        if (countdown <= 0) resp_valid = 1;
      end
      stall_seen = stall_after >= 0 && accepted >= stall_after && req_valid && !req_ready;
      req_ready = random.percent(ready_percent) && !(stall_after >= 0 && accepted >= stall_after);
    endfunction

    function automatic bit held();
      return hold || (hold_read >= 0 && accepted == hold_read) || (hold_addr_valid && busy_addr == hold_addr);
    endfunction

    function automatic bit idle();
      return !busy && !resp_valid;
    endfunction
  endclass

  // DATA-CACHE MODEL

  typedef struct {
    int          read_cycle;
    logic [51:0] paddr;
    logic [63:0] data;
    int          reads;
    int          misses;
    int          write_cycle;
    logic [63:0] wdata;
  } lock_sequence_t;

  class dcache_model;
    prng          random;
    string        errors[$];
    logic [63:0]  memory[logic [48:0]];

    // settings
    int           ready_percent;
    int           miss_percent;
    int           latency_min;
    int           latency_max;
    int           drain_min;
    int           drain_max;
    bit           hold;                 // keep the read response back
    int           lock_limit;           // cycles a lock may be held
    int           stale_done;           // cycles dc_drain_done stays high after a reset that found it high
    int           stale_left;

    // outputs driven in the next cycle
    bit           drain_done;
    bit           req_ready;
    bit           resp_valid;
    logic [63:0]  resp_rdata;
    bit           resp_miss;

    // drain
    int           drain_countdown;
    bit           drained;              // a whole drain since the last releasing write
    bit           last_drain_req;
    bit           last_drain_done;

    // read and lock
    bit           read_busy;
    logic [51:0]  read_addr;
    int           read_countdown;
    bit           locked;
    logic [51:0]  lock_addr;
    int           lock_cycle;
    lock_sequence_t current;
    lock_sequence_t finished[$];
    int           write_events;         // releasing writes seen

    // stability
    bit           last_valid;
    bit           last_ready;
    logic [118:0] last_fields;

    function new(prng random);
      this.random   = random;
      ready_percent = 80;
      miss_percent  = 15;
      latency_min   = 1;
      latency_max   = 5;
      drain_min     = 1;
      drain_max     = 6;
      hold          = 0;
      lock_limit    = 400;
      stale_done    = 0;
      stale_left    = 0;
      write_events  = 0;
      discard();
    endfunction

    // Reset of the core domain: every request and lock is dropped.
    function automatic void discard();
      if (drain_done && stale_done > 0) stale_left = stale_done;
      drain_done      = stale_left > 0;
      drain_countdown = 0;
      drained         = 0;
      last_drain_req  = 0;
      last_drain_done = 0;
      req_ready       = 0;
      resp_valid      = 0;
      resp_rdata      = 64'd0;
      resp_miss       = 0;
      read_busy       = 0;
      locked          = 0;
      last_valid      = 0;
      last_ready      = 0;
      last_fields     = '0;
      current         = '{default: 0};
    endfunction

    function automatic logic [63:0] default_word(logic [48:0] line);
      logic [63:0] mixed;
      mixed = {15'd0, line} * 64'h9E37_79B9_7F4A_7C15;
      return mixed ^ (mixed >> 29);
    endfunction

    function automatic logic [63:0] read_word(logic [51:0] paddr);
      if (memory.exists(paddr[51:3])) return memory[paddr[51:3]];
      return default_word(paddr[51:3]);
    endfunction

    function automatic void write_word(logic [51:0] paddr, logic [63:0] data);
      memory[paddr[51:3]] = data;
    endfunction

    function automatic void step(int cycle, bit in_reset, bit drain_req,
                                 bit req_valid, bit req_write, bit req_lock, logic [51:0] req_paddr,
                                 logic [63:0] req_wdata, bit resp_ready);
      logic [118:0] fields;

      if (in_reset) begin
        discard();
        return;
      end

      // drain, four-phase; a stale done from before a reset is held first
      if (stale_left > 0) begin
        stale_left--;
        drain_done = stale_left > 0;
      end
      if (last_drain_req && !drain_req && !last_drain_done)
        errors.push_back($sformatf("cycle %0d: dc_drain_req fell before dc_drain_done rose", cycle));
      if (!last_drain_req && drain_req && last_drain_done)
        errors.push_back($sformatf("cycle %0d: dc_drain_req rose before dc_drain_done fell", cycle));
      last_drain_req  = drain_req;
      last_drain_done = drain_done;
      if (drain_req && drain_done && stale_left == 0) drained = 1;
      if (stale_left == 0 && !drain_req && drain_done && drain_countdown == 0) drain_countdown = random.range(drain_min, drain_max);
      if (stale_left == 0 && drain_req && !drain_done && drain_countdown == 0) drain_countdown = random.range(drain_min, drain_max);

      // read response
      if (resp_valid && resp_ready) begin
        if (!resp_miss) begin
          locked     = 1;
          lock_addr  = read_addr;
          lock_cycle = cycle;
          current.data = resp_rdata;
        end else begin
          current.misses++;
        end
        resp_valid = 0;
        resp_rdata = 64'd0;
        resp_miss  = 0;
        read_busy  = 0;
      end

      // request
      fields = {req_write, req_lock, req_paddr, req_wdata};
      if (last_valid && !last_ready && (!req_valid || fields != last_fields))
        errors.push_back($sformatf("cycle %0d: dc_req changed while waiting for ready", cycle));
      if (req_valid && req_ready) accept(cycle, req_write, req_lock, req_paddr, req_wdata);
      last_valid  = req_valid;
      last_ready  = req_ready;
      last_fields = fields;

      if (locked && cycle - lock_cycle > lock_limit)
        errors.push_back($sformatf("cycle %0d: line %h locked since cycle %0d", cycle, lock_addr, lock_cycle));

      // next-cycle outputs
      if (drain_countdown > 0) begin
        drain_countdown--;
        if (drain_countdown == 0) drain_done = drain_req;
      end
      if (read_busy && !resp_valid && !hold) begin
        read_countdown--;
        if (read_countdown <= 0) begin
          resp_valid = 1;
          resp_miss  = random.percent(miss_percent);
          resp_rdata = resp_miss ? 64'd0 : read_word(read_addr);
        end
      end
      req_ready = random.percent(ready_percent);
    endfunction

    function automatic void accept(int cycle, bit write, bit lock, logic [51:0] paddr, logic [63:0] wdata);
      if (paddr[2:0] != 3'd0) errors.push_back($sformatf("cycle %0d: dc_req_paddr %h not aligned", cycle, paddr));
      if (!lock) errors.push_back($sformatf("cycle %0d: data-cache request without dc_req_lock", cycle));
      if (!write) begin
        if (wdata != 64'd0) errors.push_back($sformatf("cycle %0d: read with nonzero dc_req_wdata", cycle));
        if (locked) errors.push_back($sformatf("cycle %0d: read while line %h is locked", cycle, lock_addr));
        if (read_busy) errors.push_back($sformatf("cycle %0d: second read outstanding", cycle));
        if (!drained) errors.push_back($sformatf("cycle %0d: locked read before the store buffer drained", cycle));
        if (current.reads != 0 && paddr != current.paddr)
          errors.push_back($sformatf("cycle %0d: replayed read to %h, first read was to %h", cycle, paddr, current.paddr));
        if (current.reads == 0) begin
          current.read_cycle = cycle;
          current.paddr      = paddr;
        end
        current.reads++;
        read_busy      = 1;
        read_addr      = paddr;
        read_countdown = random.range(latency_min, latency_max);
      end else begin
        if (!locked) errors.push_back($sformatf("cycle %0d: write to %h with no lock held", cycle, paddr));
        else if (paddr != lock_addr) errors.push_back($sformatf("cycle %0d: write to %h while %h is locked", cycle, paddr, lock_addr));
        current.write_cycle = cycle;
        current.wdata       = wdata;
        finished.push_back(current);
        write_events++;
        if (locked && paddr == lock_addr) write_word(paddr, wdata);
        current = '{default: 0};
        locked  = 0;
        drained = 0;
      end
    endfunction

    function automatic bit idle();
      return !locked && !read_busy && !resp_valid && current.reads == 0;
    endfunction
  endclass

endpackage
