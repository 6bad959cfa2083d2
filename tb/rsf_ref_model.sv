// Gardiner-RSF reference model

package rsf_ref_model_pkg;

  import rsf_pkg::*;

  localparam int DEST_NONE = -1;
  localparam int DEST_BINV = 3;

  localparam logic [2:0] CTRL_RESET = 3'b110;

  // error state of one codeword
  localparam int CODE_CLEAN = 0;
  localparam int CODE_SINGLE = 1;
  localparam int CODE_DOUBLE = 2;

  // decision table rows, for messages
  localparam int ROW_OTHER = 0;
  localparam int ROW_POISON = 1;
  localparam int ROW_VICTIM = 2;
  localparam int ROW_PENDING = 3;
  localparam int ROW_HIT_SELF = 4;
  localparam int ROW_HIT_ONE = 5;
  localparam int ROW_HIT_MANY = 6;
  localparam int ROW_MISS_FREE = 7;
  localparam int ROW_MISS_EVICT = 8;
  localparam int ROW_MISS_BUSY = 9;

  typedef struct packed {
    logic        valid;
    logic [31:0] tag;
    logic [7:0]  presence;
    logic [2:0]  owner;
    logic [1:0]  state;
    logic [6:0]  count;
  } entry_t;

  typedef struct {
    entry_t     entry [NUM_WAYS];
    int         entry_code [NUM_WAYS];
    logic [6:0] lru;
    bit         pending;
    int         victim_way;
    bit         poison;
    int         repl_code;
  } set_t;

  typedef struct {
    bit          busy;
    int          set_index;
    int          way;
    logic [39:0] victim_region;
    logic [7:0]  victim_presence;
    logic [39:0] pending_region;
    entry_t      pending;
  } engine_t;

  typedef struct {
    int     dest;
    bit     no_allocate;
    logic [2:0] forward_die;
    bit     starts_eviction;
    bit     corrected;
    bit     uncorrected;
    int     row;
    set_t   set_after;
    engine_t engine_after;
  } outcome_t;

  function automatic string dest_name(int dest);
    case (dest)
      int'(DEST_MC): return "mc";
      int'(DEST_OFW): return "ofw";
      int'(DEST_HA): return "ha";
      DEST_BINV: return "binv";
      default: return "none";
    endcase
  endfunction

  function automatic string row_name(int row);
    case (row)
      ROW_OTHER: return "other opcode";
      ROW_POISON: return "poisoned set";
      ROW_VICTIM: return "victim region";
      ROW_PENDING: return "pending allocation";
      ROW_HIT_SELF: return "hit, presence only requester";
      ROW_HIT_ONE: return "hit, one other die";
      ROW_HIT_MANY: return "hit, other presence";
      ROW_MISS_FREE: return "miss, free way";
      ROW_MISS_EVICT: return "miss, full set, engine idle";
      ROW_MISS_BUSY: return "miss, full set, engine busy";
      default: return "?";
    endcase
  endfunction

  function automatic logic [7:0] fold_region(logic [39:0] region);
    return region[7:0] ^ region[15:8] ^ region[23:16] ^ region[31:24] ^ region[39:32];
  endfunction

  function automatic int bank_of(logic [39:0] region, int num_banks);
    return int'(fold_region(region)) % num_banks;
  endfunction

  function automatic bit is_read(logic [3:0] opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE;
  endfunction

  function automatic bit is_coherent(logic [3:0] opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE ||
           opcode == OP_WRITE_BACK || opcode == OP_CLEAN_DROP;
  endfunction

  function automatic logic [6:0] count_up(logic [6:0] count);
    return (count == COUNT_SATURATED) ? count : count + 7'd1;
  endfunction

  function automatic logic [6:0] count_down(logic [6:0] count);
    return (count == COUNT_SATURATED || count == 7'd0) ? count : count - 7'd1;
  endfunction

  // Tree pseudo-LRU, bit 0 the root, 0 pointing to the lower half
  function automatic int lru_victim(logic [6:0] lru);
    if (!lru[0]) begin
      if (!lru[1]) return lru[3] ? 1 : 0;
      return lru[4] ? 3 : 2;
    end
    if (!lru[2]) return lru[5] ? 5 : 4;
    return lru[6] ? 7 : 6;
  endfunction

  function automatic logic [6:0] lru_touch(logic [6:0] lru, int way);
    logic [6:0] next;
    next = lru;
    next[0] = (way < 4);
    if (way < 4) next[1] = (way < 2);
    else next[2] = (way < 6);
    next[3 + way / 2] = (way % 2 == 0);
    return next;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) total += value[i];
    return total;
  endfunction

  function automatic set_t empty_set();
    set_t s;
    for (int w = 0; w < NUM_WAYS; w++) begin
      s.entry[w] = '0;
      s.entry_code[w] = CODE_CLEAN;
    end
    s.lru = '0;
    s.pending = 0;
    s.victim_way = 0;
    s.poison = 0;
    s.repl_code = CODE_CLEAN;
    return s;
  endfunction

  function automatic bit same_set(set_t a, set_t b);
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (a.entry[w] != b.entry[w]) return 0;
      if (a.entry_code[w] != b.entry_code[w]) return 0;
    end
    return a.lru == b.lru && a.pending == b.pending && a.poison == b.poison &&
           a.repl_code == b.repl_code && (!a.pending || a.victim_way == b.victim_way);
  endfunction

  function automatic bit same_engine(engine_t a, engine_t b);
    if (a.busy != b.busy) return 0;
    if (!a.busy) return 1;
    return a.set_index == b.set_index && a.way == b.way &&
           a.victim_region == b.victim_region && a.victim_presence == b.victim_presence &&
           a.pending_region == b.pending_region && a.pending == b.pending;
  endfunction

  // Read a set with SEC-DED: count, scrub, poison
  function automatic void ecc_read(inout set_t s, output bit corrected, output bit uncorrected);
    corrected = 0;
    uncorrected = 0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (s.entry_code[w] == CODE_SINGLE) begin
        corrected = 1;
        s.entry_code[w] = CODE_CLEAN;
      end else if (s.entry_code[w] == CODE_DOUBLE) begin
        uncorrected = 1;
      end
    end
    if (s.repl_code == CODE_SINGLE) begin
      corrected = 1;
      s.repl_code = CODE_CLEAN;
    end else if (s.repl_code == CODE_DOUBLE) begin
      // A bad replacement word is rewritten with poison set.
      uncorrected = 1;
      s.repl_code = CODE_CLEAN;
    end
    if (uncorrected) s.poison = 1;
  endfunction

  // The decision table of one request against its set and the engine
  function automatic outcome_t decide(set_t s, engine_t e, int set_index, logic [39:0] region,
                                      logic [3:0] opcode, logic [2:0] die, logic [2:0] ctrl,
                                      bit slot_free);
    outcome_t o;
    bit corrected;
    bit uncorrected;
    bit filter_valid;
    bit direct_ok;
    bit forward_ok;
    bit read;
    int hit_way;
    int free_way;
    logic [31:0] tag;
    logic [7:0] self_bit;
    logic [7:0] others;
    entry_t found;

    filter_valid = ctrl[0];
    direct_ok = ctrl[0] && ctrl[1] && slot_free;
    forward_ok = ctrl[0] && ctrl[2];
    read = is_read(opcode);
    tag = region[39:8];
    self_bit = 8'd1 << die;

    o.dest = int'(DEST_HA);
    o.no_allocate = 0;
    o.forward_die = '0;
    o.starts_eviction = 0;
    o.row = ROW_OTHER;

    ecc_read(s, corrected, uncorrected);
    o.corrected = corrected;
    o.uncorrected = uncorrected;

    if (!is_coherent(opcode)) begin
      o.row = ROW_OTHER;
    end else if (s.poison) begin
      o.row = ROW_POISON;
    end else if (e.busy && e.set_index == set_index && e.victim_region == region) begin
      o.row = ROW_VICTIM;
      o.no_allocate = read;
    end else if (e.busy && e.set_index == set_index && e.pending_region == region) begin
      o.row = ROW_PENDING;
      if (read) begin
        e.pending.presence |= self_bit;
        e.pending.count = count_up(e.pending.count);
        if (opcode == OP_READ_UNIQUE) e.pending.state = STATE_UNIQUE;
      end else if (opcode == OP_CLEAN_DROP && filter_valid) begin
        e.pending.count = count_down(e.pending.count);
      end
    end else begin
      hit_way = -1;
      free_way = -1;
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (s.entry[w].valid && s.entry[w].tag == tag) hit_way = w;
        if (!s.entry[w].valid) free_way = w;
      end

      if (hit_way >= 0) begin
        found = s.entry[hit_way];
        others = found.presence & ~self_bit;
        if (others == 0) o.row = ROW_HIT_SELF;
        else if (popcount8(found.presence) == 1) o.row = ROW_HIT_ONE;
        else o.row = ROW_HIT_MANY;

        if (read) begin
          if (o.row == ROW_HIT_SELF && direct_ok) begin
            o.dest = int'(DEST_MC);
          end else if (o.row == ROW_HIT_ONE && forward_ok) begin
            o.dest = int'(DEST_OFW);
            for (int d = 0; d < NUM_DIES; d++) if (found.presence[d]) o.forward_die = d[2:0];
          end
          found.presence |= self_bit;
          found.count = count_up(found.count);
          if (opcode == OP_READ_UNIQUE) found.state = STATE_UNIQUE;
          s.lru = lru_touch(s.lru, hit_way);
        end else if (opcode == OP_WRITE_BACK) begin
          if (o.row == ROW_HIT_SELF && direct_ok) begin
            o.dest = int'(DEST_MC);
            found.count = count_down(found.count);
          end
        end else if (filter_valid) begin
          found.count = count_down(found.count);
        end

        if (found.count == 0) found = '0;
        s.entry[hit_way] = found;
      end else if (read) begin
        if (free_way >= 0) begin
          o.row = ROW_MISS_FREE;
          s.entry[free_way].valid = 1;
          s.entry[free_way].tag = tag;
          s.entry[free_way].presence = self_bit;
          s.entry[free_way].owner = die;
          s.entry[free_way].state = (opcode == OP_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
          s.entry[free_way].count = 7'd1;
          s.lru = lru_touch(s.lru, free_way);
          if (direct_ok) o.dest = int'(DEST_MC);
        end else if (!e.busy) begin
          o.row = ROW_MISS_EVICT;
          o.starts_eviction = 1;
          e.busy = 1;
          e.set_index = set_index;
          e.way = lru_victim(s.lru);
          e.victim_region = {s.entry[e.way].tag, set_index[7:0]};
          e.victim_presence = s.entry[e.way].presence;
          e.pending_region = region;
          e.pending.valid = 1;
          e.pending.tag = tag;
          e.pending.presence = self_bit;
          e.pending.owner = die;
          e.pending.state = (opcode == OP_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
          e.pending.count = 7'd1;
          s.pending = 1;
          s.victim_way = e.way;
          if (direct_ok) o.dest = int'(DEST_MC);
        end else begin
          o.row = ROW_MISS_BUSY;
          o.no_allocate = 1;
        end
      end else if (opcode == OP_WRITE_BACK) begin
        o.row = ROW_MISS_FREE;
        if (direct_ok) o.dest = int'(DEST_MC);
      end else begin
        o.row = ROW_MISS_FREE;
      end
    end

    o.set_after = s;
    o.engine_after = e;
    return o;
  endfunction

  // The eviction engine's final write
  function automatic void final_write(inout set_t s, inout engine_t e, output bit corrected,
                                      output bit uncorrected);
    ecc_read(s, corrected, uncorrected);
    if (!s.poison) begin
      if (e.pending.count != 0) s.entry[e.way] = e.pending;
      else s.entry[e.way] = '0;
      s.lru = lru_touch(s.lru, e.way);
    end
    s.pending = 0;
    e.busy = 0;
  endfunction

  // One request as the bench sent and saw it
  class rsf_request;
    int serial;
    int channel;
    logic [127:0] flit;
    logic [3:0] opcode;
    logic [2:0] die;
    logic [45:0] line;
    logic [39:0] region;
    int set_index;
    int bank;
    longint t_in;
    longint t_out;
    longint t_cpl;
    bit observed;
    bit dropped;
    bit processed;
    int dest;
    logic [7:0] route;
    int slot;
    int row;
    int owner_tag;
    bit retry_of_unique;
    longint not_before;
    longint t_done;
    int final_side;

    function new();
      serial = 0;
      t_in = -1;
      t_out = -1;
      t_cpl = -1;
      observed = 0;
      dropped = 0;
      processed = 0;
      dest = DEST_NONE;
      route = '0;
      slot = -1;
      row = -1;
      owner_tag = -1;
      retry_of_unique = 0;
      not_before = 0;
      t_done = -1;
      final_side = -1;
    endfunction

    function string describe();
      return $sformatf("#%0d ch%0d die%0d op%0h region %010h set %0d bank %0d in %0d out %0d %s route %02h",
                       serial, channel, die, opcode, region, set_index, bank, t_in, t_out,
                       dest_name(dest), route);
    endfunction
  endclass

  class rsf_back_invalidate;
    int die;
    logic [39:0] region;
    longint t_sent;
    longint t_ack;
    bit checked;

    function new();
      t_ack = -1;
      checked = 0;
    endfunction
  endclass

  class rsf_eviction;
    int start_serial;
    int set_index;
    int way;
    logic [39:0] victim_region;
    logic [7:0] presence;
    int first_binv;
    int binv_count;
    longint t_start;
    longint t_end;
    bit done;
    rsf_request victim_direct [$];

    function new();
      t_end = -1;
      done = 0;
    endfunction
  endclass

  class rsf_bank_model;
    int index;
    set_t sets [int];
    engine_t engine;
    rsf_request order [$];
    rsf_request directs [$];
    rsf_request slot_holder [TRACKER_SLOTS];
    rsf_back_invalidate binvs [$];
    rsf_eviction evictions [$];
    int binv_claimed;
    longint last_out [NUM_CHANNELS][3];
    rsf_request sensitive [$];
    rsf_request last_decided;

    function new(int bank_index);
      index = bank_index;
      clear();
    endfunction

    function void clear();
      sets.delete();
      engine = '{default: 0};
      engine.busy = 0;
      order.delete();
      directs.delete();
      for (int i = 0; i < TRACKER_SLOTS; i++) slot_holder[i] = null;
      binvs.delete();
      evictions.delete();
      binv_claimed = 0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        for (int d = 0; d < 3; d++) last_out[c][d] = -1;
      sensitive.delete();
      last_decided = null;
    endfunction

    function set_t get_set(int set_index);
      if (sets.exists(set_index)) return sets[set_index];
      return empty_set();
    endfunction

    function rsf_eviction current_eviction();
      if (!engine.busy || evictions.size() == 0) return null;
      return evictions[evictions.size() - 1];
    endfunction
  endclass

  class rsf_ctrl_version;
    logic [2:0] value;
    longint t_start;
    longint t_effective;
  endclass

  class rsf_ref_model;
    int num_banks;
    rsf_bank_model banks [MAX_BANKS];
    rsf_request by_serial [int];
    rsf_ctrl_version ctrl_versions [$];
    int errors;
    int verbose;
    int checked_count;
    int unchecked_count;
    int dest_count [4];
    int row_count [10];
    int alternatives_used;
    int either_side_count;

    // ECC_INJECT as written, and the counters as ranges
    bit inject_armed;
    int inject_bank;
    int inject_target;
    bit inject_double;
    longint inject_t_start;
    longint inject_t_effective;
    int corrected_min;
    int corrected_max;
    int uncorrected_min;
    int uncorrected_max;
    int injections_done;

    function new(int banks_in_slice);
      num_banks = banks_in_slice;
      for (int b = 0; b < MAX_BANKS; b++) banks[b] = new(b);
      errors = 0;
      verbose = 0;
      checked_count = 0;
      unchecked_count = 0;
      alternatives_used = 0;
      either_side_count = 0;
      for (int i = 0; i < 4; i++) dest_count[i] = 0;
      for (int i = 0; i < 10; i++) row_count[i] = 0;
      reset_state(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR model: %s", message);
    endfunction

    function void reset_state(longint t);
      rsf_ctrl_version version;
      for (int b = 0; b < MAX_BANKS; b++) banks[b].clear();
      ctrl_versions.delete();
      version = new();
      version.value = CTRL_RESET;
      version.t_start = t;
      version.t_effective = t;
      ctrl_versions.push_back(version);
      inject_armed = 0;
      corrected_min = 0;
      corrected_max = 0;
      uncorrected_min = 0;
      uncorrected_max = 0;
    endfunction

    // Requests at the reqN_ pins
    function void add_request(rsf_request request);
      request.region = request.flit[LINE_LSB + 6 +: REGION_W];
      request.line = request.flit[LINE_LSB +: LINE_W];
      request.opcode = request.flit[OPCODE_LSB +: OPCODE_W];
      request.die = request.flit[DIE_LSB +: DIE_W];
      request.set_index = int'(request.region[7:0]);
      request.bank = bank_of(request.region, num_banks);
      by_serial[request.serial] = request;
      banks[request.bank].order.push_back(request);
    endfunction

    // A flit seen on mc_, ofw_ or ha_
    function rsf_request observe_output(int dest, logic [127:0] flit, longint t);
      rsf_request request;
      int serial;
      logic [127:0] mask;
      rsf_bank_model bank;

      serial = int'(flit[96:73]);
      if (!by_serial.exists(serial)) begin
        fail($sformatf("%s flit %032h at cycle %0d matches no request in flight", dest_name(dest), flit, t));
        return null;
      end
      request = by_serial[serial];
      if (request.observed) begin
        fail($sformatf("%s flit of %s seen a second time at cycle %0d", dest_name(dest), request.describe(), t));
        return null;
      end
      if (request.dropped) begin
        fail($sformatf("%s flit of %s dropped by a core reset came out at cycle %0d", dest_name(dest),
                       request.describe(), t));
        return null;
      end
      mask = ~(128'hFF << ROUTE_LSB);
      if ((flit & mask) != (request.flit & mask)) begin
        fail($sformatf("%s flit %032h at cycle %0d differs from the request flit %032h outside the route field",
                       dest_name(dest), flit, t, request.flit));
      end
      request.observed = 1;
      request.t_out = t;
      request.dest = dest;
      request.route = flit[ROUTE_LSB +: ROUTE_W];
      bank = banks[request.bank];

      if (dest == int'(DEST_MC)) begin
        request.slot = int'(request.route[5:3]);
        check_slot(bank, request);
        bank.slot_holder[request.slot] = request;
        bank.directs.push_back(request);
      end

      process_bank(bank);
      return request;
    endfunction

    // The lowest free slot rule, judged from the pins
    function void check_slot(rsf_bank_model bank, rsf_request request);
      rsf_request holder;
      holder = bank.slot_holder[request.slot];
      if (holder != null && (holder.t_cpl < 0 || holder.t_cpl >= request.t_out)) begin
        fail($sformatf("bank %0d gave slot %0d to %s before the completion of %s", bank.index,
                       request.slot, request.describe(), holder.describe()));
      end
      for (int s = 0; s < request.slot; s++) begin
        holder = bank.slot_holder[s];
        if (holder == null || (holder.t_cpl >= 0 && holder.t_cpl <= request.t_in)) begin
          fail($sformatf("bank %0d gave slot %0d to %s while slot %0d was free", bank.index,
                         request.slot, request.describe(), s));
          break;
        end
      end
    endfunction

    function void record_completion(rsf_request request, longint t);
      request.t_cpl = t;
    endfunction

    // Back-invalidates and their acknowledgements
    function void observe_binv(logic [127:0] flit, longint t);
      rsf_back_invalidate binv;
      int bank_index;
      bank_index = int'(flit[67:65]);
      if (flit[3:0] != OP_BACK_INVALIDATE || flit[18:7] != 0 || flit[24:19] != 0 ||
          flit[127:70] != 0 || flit[69:68] != 2'd0 || bank_index >= num_banks) begin
        fail($sformatf("malformed back-invalidate %032h at cycle %0d", flit, t));
        return;
      end
      binv = new();
      binv.die = int'(flit[6:4]);
      binv.region = flit[64:25];
      binv.t_sent = t;
      if (bank_of(binv.region, num_banks) != bank_index) begin
        fail($sformatf("back-invalidate %032h names bank %0d, but its region is in bank %0d", flit,
                       bank_index, bank_of(binv.region, num_banks)));
      end
      banks[bank_index].binvs.push_back(binv);
      dest_count[DEST_BINV]++;
      match_binvs(banks[bank_index]);
    endfunction

    function void observe_ack(int die, int bank_index, int slot, longint t);
      if (slot != 0 || bank_index >= num_banks) return;
      foreach (banks[bank_index].binvs[i]) begin
        rsf_back_invalidate binv;
        binv = banks[bank_index].binvs[i];
        if (binv.die == die && binv.t_ack < 0 && binv.t_sent < t) begin
          binv.t_ack = t;
          if (verbose > 0)
            $display("model: bank %0d acknowledgement from die %0d for %010h at cycle %0d", bank_index, die,
                     binv.region, t);
          process_bank(banks[bank_index]);
          return;
        end
      end
    endfunction

    // True when some back-invalidate of bank to die still waits for its acknowledgement
    function bit binv_outstanding(int bank_index, int die);
      foreach (banks[bank_index].binvs[i])
        if (banks[bank_index].binvs[i].die == die && banks[bank_index].binvs[i].t_ack < 0) return 1;
      return 0;
    endfunction

    function void match_binvs(rsf_bank_model bank);
      foreach (bank.evictions[e]) begin
        rsf_eviction eviction;
        int die_order [$];
        eviction = bank.evictions[e];
        for (int d = 0; d < NUM_DIES; d++) if (eviction.presence[d]) die_order.push_back(d);
        for (int k = 0; k < eviction.binv_count; k++) begin
          int index;
          rsf_back_invalidate binv;
          index = eviction.first_binv + k;
          if (index >= bank.binvs.size()) break;
          binv = bank.binvs[index];
          if (binv.checked) continue;
          binv.checked = 1;
          if (binv.die != die_order[k] || binv.region != eviction.victim_region) begin
            fail($sformatf("bank %0d back-invalidate %0d of the eviction of region %010h went to die %0d for region %010h, expected die %0d",
                           bank.index, k, eviction.victim_region, binv.die, binv.region, die_order[k]));
          end
          if (binv.t_sent <= eviction.t_start) begin
            fail($sformatf("bank %0d sent a back-invalidate at cycle %0d before the eviction started at %0d",
                           bank.index, binv.t_sent, eviction.t_start));
          end
          foreach (eviction.victim_direct[i]) begin
            rsf_request direct;
            direct = eviction.victim_direct[i];
            if (direct.t_cpl < 0 || direct.t_cpl >= binv.t_sent) begin
              fail($sformatf("bank %0d sent a back-invalidate for %010h at cycle %0d while %s was in the tracker",
                             bank.index, eviction.victim_region, binv.t_sent, direct.describe()));
            end
          end
        end
      end
    endfunction

    // Cycle of the last acknowledgement of the running eviction, or -1
    function longint last_ack(rsf_bank_model bank);
      rsf_eviction eviction;
      longint latest;
      eviction = bank.current_eviction();
      if (eviction == null) return -1;
      if (bank.binvs.size() < eviction.first_binv + eviction.binv_count) return -1;
      latest = eviction.t_start;
      for (int k = 0; k < eviction.binv_count; k++) begin
        rsf_back_invalidate binv;
        binv = bank.binvs[eviction.first_binv + k];
        if (binv.t_ack < 0) return -1;
        if (binv.t_ack > latest) latest = binv.t_ack;
      end
      return latest;
    endfunction

    // Register writes as seen at the pins
    function void ctrl_write(logic [2:0] value, longint t_start, longint t_effective);
      rsf_ctrl_version version;
      version = new();
      version.value = value;
      version.t_start = t_start;
      version.t_effective = t_effective;
      ctrl_versions.push_back(version);
    endfunction

    function logic [2:0] ctrl_now();
      return ctrl_versions[ctrl_versions.size() - 1].value;
    endfunction

    function void ctrl_options(rsf_request request, ref logic [2:0] options [$]);
      options.delete();
      for (int i = 0; i < ctrl_versions.size(); i++) begin
        bit later_forced;
        bit excluded;
        later_forced = (i + 1 < ctrl_versions.size()) && request.t_in >= ctrl_versions[i + 1].t_effective;
        excluded = (i > 0) && request.t_out <= ctrl_versions[i].t_start;
        if (!later_forced && !excluded) begin
          bit seen;
          seen = 0;
          foreach (options[k]) if (options[k] == ctrl_versions[i].value) seen = 1;
          if (!seen) options.push_back(ctrl_versions[i].value);
        end
      end
    endfunction

    function void inject_write(logic [31:0] value, longint t_start, longint t_effective);
      inject_armed = value[0];
      inject_double = value[1];
      inject_bank = int'(value[4:2]);
      inject_target = int'(value[8:5]);
      inject_t_start = t_start;
      inject_t_effective = t_effective;
    endfunction

    function void counter_clear(bit uncorrected, longint t);
      if (uncorrected) begin
        uncorrected_min = 0;
        uncorrected_max = 0;
      end else begin
        corrected_min = 0;
        corrected_max = 0;
      end
    endfunction

    function void count_errors(bit corrected, bit uncorrected);
      if (corrected) begin
        if (corrected_min < 16'hFFFF) corrected_min++;
        if (corrected_max < 16'hFFFF) corrected_max++;
      end
      if (uncorrected) begin
        if (uncorrected_min < 16'hFFFF) uncorrected_min++;
        if (uncorrected_max < 16'hFFFF) uncorrected_max++;
      end
    endfunction

    // Apply an armed injection to the write of the bank's next operation
    function void apply_injection(rsf_bank_model bank, int set_index, longint t_op_in, longint t_op_out);
      set_t s;
      if (!inject_armed || inject_bank != bank.index) return;
      if (t_op_in < inject_t_effective) begin
        if (t_op_out > inject_t_start) begin
          fail($sformatf("bank %0d operation in flight while ECC_INJECT was written; the injected write is not determined",
                         bank.index));
        end
        return;
      end
      s = bank.get_set(set_index);
      if (inject_target < NUM_WAYS) begin
        if (inject_double || s.entry_code[inject_target] != CODE_CLEAN) s.entry_code[inject_target] = CODE_DOUBLE;
        else s.entry_code[inject_target] = CODE_SINGLE;
      end else if (inject_target == NUM_WAYS) begin
        if (inject_double || s.repl_code != CODE_CLEAN) s.repl_code = CODE_DOUBLE;
        else s.repl_code = CODE_SINGLE;
      end
      bank.sets[set_index] = s;
      inject_armed = 0;
      injections_done++;
      if (verbose > 0)
        $display("model: injection into bank %0d set %0d target %0d double %0d", bank.index, set_index,
                 inject_target, inject_double);
    endfunction

    // Tracker slots that may be free or taken at the decision of request
    function void slot_options(rsf_bank_model bank, rsf_request request, ref bit options [$]);
      bit any_surely_free;
      bit any_possibly_free;
      bit all_possibly_taken;
      any_surely_free = 0;
      any_possibly_free = 0;
      all_possibly_taken = 1;
      for (int s = 0; s < TRACKER_SLOTS; s++) begin
        bit possibly_taken;
        bit surely_taken;
        possibly_taken = 0;
        surely_taken = 0;
        foreach (bank.directs[i]) begin
          rsf_request direct;
          bit surely_before;
          bit possibly_before;
          direct = bank.directs[i];
          if (direct == request || direct.slot != s) continue;
          surely_before = (direct.channel == request.channel && direct.t_in < request.t_in) ||
                          direct.t_out <= request.t_in;
          possibly_before = !(direct.channel == request.channel && direct.t_in > request.t_in) &&
                            direct.t_in < request.t_out;
          if (possibly_before && (direct.t_cpl < 0 || direct.t_cpl > request.t_in)) possibly_taken = 1;
          if (surely_before && (direct.t_cpl < 0 || direct.t_cpl >= request.t_out)) surely_taken = 1;
        end
        if (!possibly_taken) any_surely_free = 1;
        if (!surely_taken) any_possibly_free = 1;
        if (!possibly_taken) all_possibly_taken = 0;
      end
      options.delete();
      if (any_surely_free) options.push_back(1);
      else begin
        if (any_possibly_free) options.push_back(1);
        if (all_possibly_taken) options.push_back(0);
      end
    endfunction

    function bit outcome_matches(outcome_t o, rsf_request request);
      if (o.dest != request.dest) return 0;
      if (o.dest == int'(DEST_MC)) return request.route[2:0] == request.bank[2:0] && request.route[7:6] == 2'd0;
      if (o.dest == int'(DEST_OFW)) return request.route == {5'd0, o.forward_die};
      return request.route == {7'd0, o.no_allocate};
    endfunction

    function string outcome_text(outcome_t o, rsf_bank_model bank);
      if (o.dest == int'(DEST_MC)) return $sformatf("mc bank %0d (%s)", bank.index, row_name(o.row));
      if (o.dest == int'(DEST_OFW)) return $sformatf("ofw die %0d (%s)", o.forward_die, row_name(o.row));
      return $sformatf("ha no-allocate %0d (%s)", o.no_allocate, row_name(o.row));
    endfunction

    // Decide the requests of a bank in arrival order, once all that can precede them are seen
    function void process_bank(rsf_bank_model bank);
      forever begin
        rsf_request head;
        bit ready;
        if (bank.order.size() == 0) return;
        head = bank.order[0];
        if (head.dropped) begin
          void'(bank.order.pop_front());
          continue;
        end
        if (!head.observed) return;
        ready = 1;
        foreach (bank.order[i]) begin
          if (bank.order[i].t_in >= head.t_out) break;
          if (!bank.order[i].observed && !bank.order[i].dropped) begin
            ready = 0;
            break;
          end
        end
        if (!ready) return;
        evaluate(bank, head);
        void'(bank.order.pop_front());
        prune_directs(bank);
      end
    endfunction

    function void prune_directs(rsf_bank_model bank);
      longint oldest;
      if (bank.order.size() == 0) return;
      oldest = bank.order[0].t_in;
      while (bank.directs.size() > 0 && bank.directs[0].t_cpl >= 0 && bank.directs[0].t_cpl <= oldest &&
             bank.directs[0].processed)
        void'(bank.directs.pop_front());
    endfunction

    function void finish_eviction(rsf_bank_model bank, longint t_in, longint t_out);
      set_t s;
      bit corrected;
      bit uncorrected;
      rsf_eviction eviction;
      eviction = bank.current_eviction();
      eviction.t_end = last_ack(bank);
      s = bank.get_set(bank.engine.set_index);
      final_write(s, bank.engine, corrected, uncorrected);
      bank.sets[eviction.set_index] = s;
      count_errors(corrected, uncorrected);
      apply_injection(bank, eviction.set_index, t_in, t_out);
      eviction.done = 1;
      if (verbose > 0)
        $display("model: bank %0d eviction of %010h finished after the acknowledgement at cycle %0d",
                 bank.index, eviction.victim_region, eviction.t_end);
    endfunction

    // Apply the engine's final write once every request that precedes it has been decided. An
    // acknowledgement in cycle t orders the final write after every request at the pins up to t.
    function void settle_engine(rsf_bank_model bank, longint now);
      longint acked;
      acked = last_ack(bank);
      if (bank.engine.busy && acked >= 0 && now > acked) begin
        foreach (bank.order[i]) if (!bank.order[i].dropped && bank.order[i].t_in <= acked) return;
        finish_eviction(bank, acked + 1, acked + 1);
      end
    endfunction

    function void evaluate(rsf_bank_model bank, rsf_request request);
      longint acked;
      bit finish_due;
      bit finish_options [$];
      bit other_options [$];
      logic [2:0] ctrl_list [$];
      bit slot_list [$];
      outcome_t fits [$];
      bit match_finish [$];
      set_t match_victim [$];
      set_t settled_set [$];
      set_t settled_victim [$];
      engine_t settled_engine [$];
      outcome_t nominal;
      bit have_nominal;
      int choice;
      int victim_index;

      // Engine's final write before or after this request. A request at the pins after the cycle
      // of the last acknowledgement is decided after it. One at the pins by then is decided before
      // it, unless it met an undecided request of its bank and left after the acknowledgement, in
      // which case either side is allowed and the pins show which one the slice took.
      acked = last_ack(bank);
      finish_due = 0;
      if (bank.engine.busy && acked >= 0) begin
        finish_due = 1;
        if (request.t_in > acked) begin
          finish_options.push_back(1);
          other_options.push_back(0);
        end else if (request.t_out > acked && met_undecided(bank, request)) begin
          finish_options.push_back(0);
          finish_options.push_back(1);
          either_side_count++;
        end else begin
          finish_options.push_back(0);
          other_options.push_back(1);
        end
      end else begin
        finish_options.push_back(0);
      end
      victim_index = bank.engine.set_index;

      check_order_between_channels(bank, request);

      ctrl_options(request, ctrl_list);
      if (request.dest == int'(DEST_MC)) slot_list.push_back(1);
      else slot_options(bank, request, slot_list);

      have_nominal = 0;
      foreach (finish_options[f]) begin
        foreach (ctrl_list[c]) begin
          foreach (slot_list[k]) begin
            set_t s;
            set_t victim_set;
            set_t later_set;
            set_t later_victim;
            engine_t e;
            engine_t later_engine;
            outcome_t o;
            bit corrected;
            bit uncorrected;
            e = bank.engine;
            s = bank.get_set(request.set_index);
            victim_set = bank.get_set(victim_index);
            if (finish_options[f]) begin
              final_write(victim_set, e, corrected, uncorrected);
              if (victim_index == request.set_index) s = victim_set;
            end
            o = decide(s, e, request.set_index, request.region, request.opcode, request.die,
                       ctrl_list[c], slot_list[k]);
            if (!have_nominal) begin
              nominal = o;
              have_nominal = 1;
            end
            if (outcome_matches(o, request)) begin
              // the state once the final write has happened, for comparison
              later_set = o.set_after;
              later_victim = victim_set;
              later_engine = o.engine_after;
              if (finish_due && !finish_options[f]) begin
                if (victim_index == request.set_index) final_write(later_set, later_engine, corrected, uncorrected);
                else final_write(later_victim, later_engine, corrected, uncorrected);
              end
              if (victim_index == request.set_index) later_victim = later_set;
              fits.push_back(o);
              match_finish.push_back(finish_options[f]);
              match_victim.push_back(victim_set);
              settled_set.push_back(later_set);
              settled_victim.push_back(later_victim);
              settled_engine.push_back(later_engine);
            end
          end
        end
      end

      request.processed = 1;
      bank.last_decided = request;
      if (fits.size() == 0) begin
        fail($sformatf("%s went to %s, the decision table gives %s", request.describe(),
                       dest_name(request.dest), outcome_text(nominal, bank)));
        // Carry on from an outcome that the pins show, so that one fault is reported once.
        resync(bank, request, finish_options, other_options, ctrl_list, fits, match_finish);
        if (fits.size() == 0) begin
          fits.push_back(nominal);
          match_finish.push_back(finish_options[0]);
        end
      end else begin
        for (int i = 1; i < fits.size(); i++) begin
          if (!same_set(settled_set[0], settled_set[i]) || !same_set(settled_victim[0], settled_victim[i]) ||
              !same_engine(settled_engine[0], settled_engine[i]) ||
              fits[0].corrected != fits[i].corrected || fits[0].uncorrected != fits[i].uncorrected) begin
            fail($sformatf("%s: the pins allow outcomes with different filter states; the test must fix the order",
                           request.describe()));
            break;
          end
        end
        if (fits.size() > 1) alternatives_used++;
      end

      // Defer the final write where the pins allow it, so that later requests can still place it.
      choice = 0;
      for (int i = fits.size() - 1; i >= 0; i--) if (!match_finish[i]) choice = i;

      // commit
      if (match_finish[choice]) begin
        finish_eviction(bank, request.t_in, request.t_out);
        if (victim_index == request.set_index) bank.sets[request.set_index] = fits[choice].set_after;
      end
      bank.sets[request.set_index] = fits[choice].set_after;
      bank.engine = fits[choice].engine_after;
      count_errors(fits[choice].corrected, fits[choice].uncorrected);
      apply_injection(bank, request.set_index, request.t_in, request.t_out);
      request.row = fits[choice].row;
      if (finish_due) request.final_side = match_finish[choice];
      checked_count++;
      if (request.dest >= 0 && request.dest < 3) dest_count[request.dest]++;
      if (request.row >= 0) row_count[request.row]++;

      if (fits[choice].starts_eviction) start_eviction(bank, request);
      if (fits[choice].row == ROW_MISS_EVICT || fits[choice].row == ROW_MISS_BUSY) begin
        bank.sensitive.push_back(request);
        if (bank.sensitive.size() > 16) void'(bank.sensitive.pop_front());
      end

      // decision order on each destination, for requests from one channel
      if (request.dest >= 0 && request.dest < 3) begin
        if (request.t_out <= bank.last_out[request.channel][request.dest]) begin
          fail($sformatf("%s left %s out of decision order", request.describe(), dest_name(request.dest)));
        end
        bank.last_out[request.channel][request.dest] = request.t_out;
      end

      if (verbose > 1) $display("model: %s as %s", request.describe(), row_name(request.row));
    endfunction

    // True when request reached its bank while another request of the bank was still undecided.
    // Only the pins are seen, so a request counts as undecided until it left the slice.
    function bit met_undecided(rsf_bank_model bank, rsf_request request);
      if (bank.last_decided != null && bank.last_decided != request && !bank.last_decided.dropped &&
          bank.last_decided.t_out > request.t_in)
        return 1;
      foreach (bank.order[i]) begin
        if (bank.order[i].t_in > request.t_in) break;
        if (bank.order[i] != request && !bank.order[i].dropped && bank.order[i].t_in == request.t_in) return 1;
      end
      return 0;
    endfunction

    // Outcomes outside what the specification allows, tried only to follow the slice after a failure
    function void resync(rsf_bank_model bank, rsf_request request, ref bit finish_options [$],
                         ref bit other_options [$], ref logic [2:0] ctrl_list [$], ref outcome_t fits [$],
                         ref bit match_finish [$]);
      bit all_finish [$];
      all_finish = finish_options;
      foreach (other_options[i]) all_finish.push_back(other_options[i]);
      foreach (all_finish[f]) begin
        foreach (ctrl_versions[c]) begin
          for (int slot_free = 1; slot_free >= 0; slot_free--) begin
            set_t s;
            set_t victim_set;
            engine_t e;
            outcome_t o;
            bit corrected;
            bit uncorrected;
            e = bank.engine;
            s = bank.get_set(request.set_index);
            if (all_finish[f] && e.busy) begin
              victim_set = bank.get_set(e.set_index);
              final_write(victim_set, e, corrected, uncorrected);
              if (bank.engine.set_index == request.set_index) s = victim_set;
            end
            o = decide(s, e, request.set_index, request.region, request.opcode, request.die,
                       ctrl_versions[c].value, slot_free[0]);
            if (outcome_matches(o, request)) begin
              fits.push_back(o);
              match_finish.push_back(all_finish[f] && bank.engine.busy);
              return;
            end
          end
        end
      end
    endfunction

    // Requests to one set from two channels must have a fixed order
    function void check_order_between_channels(rsf_bank_model bank, rsf_request request);
      foreach (bank.order[i]) begin
        rsf_request other;
        other = bank.order[i];
        if (other == request || other.dropped) continue;
        if (other.t_in >= request.t_out) break;
        if (other.channel != request.channel && other.set_index == request.set_index &&
            !(other.t_out <= request.t_in)) begin
          fail($sformatf("%s and %s reach one set from two channels at once; their order is free",
                         request.describe(), other.describe()));
        end
      end
      if (request.opcode == OP_READ_SHARED || request.opcode == OP_READ_UNIQUE) begin
        foreach (bank.sensitive[i]) begin
          rsf_request other;
          other = bank.sensitive[i];
          if (other.channel != request.channel && other.t_out > request.t_in &&
              request.t_out > other.t_in && bank_set_full(bank, request)) begin
            fail($sformatf("%s and %s both need the eviction engine from two channels at once",
                           request.describe(), other.describe()));
          end
        end
      end
    endfunction

    function bit bank_set_full(rsf_bank_model bank, rsf_request request);
      set_t s;
      s = bank.get_set(request.set_index);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (!s.entry[w].valid) return 0;
        if (s.entry[w].tag == request.region[39:8]) return 0;
      end
      return 1;
    endfunction

    function void start_eviction(rsf_bank_model bank, rsf_request request);
      rsf_eviction eviction;
      eviction = new();
      eviction.start_serial = request.serial;
      eviction.set_index = bank.engine.set_index;
      eviction.way = bank.engine.way;
      eviction.victim_region = bank.engine.victim_region;
      eviction.presence = bank.engine.victim_presence;
      eviction.first_binv = bank.binv_claimed;
      eviction.binv_count = popcount8(eviction.presence);
      eviction.t_start = request.t_in;
      bank.binv_claimed += eviction.binv_count;
      foreach (bank.directs[i]) begin
        if (bank.directs[i].region == eviction.victim_region && bank.directs[i].processed)
          eviction.victim_direct.push_back(bank.directs[i]);
      end
      bank.evictions.push_back(eviction);
      if (eviction.binv_count == 0) fail($sformatf("bank %0d victim %010h has no presence", bank.index,
                                                   eviction.victim_region));
      if (verbose > 0)
        $display("model: bank %0d eviction of %010h (way %0d, presence %02h) for %s", bank.index,
                 eviction.victim_region, eviction.way, eviction.presence, request.describe());
      match_binvs(bank);
    endfunction

    // Core reset at the pins
    function void core_reset(longint t);
      for (int b = 0; b < MAX_BANKS; b++) begin
        process_bank(banks[b]);
        foreach (banks[b].order[i]) begin
          if (banks[b].order[i].observed) unchecked_count++;
          else banks[b].order[i].dropped = 1;
        end
      end
      reset_state(t);
    endfunction

    // Queries for the tests
    function void settle(longint now);
      for (int b = 0; b < num_banks; b++) begin
        process_bank(banks[b]);
        settle_engine(banks[b], now);
      end
    endfunction

    function int unprocessed();
      int total;
      total = 0;
      for (int b = 0; b < num_banks; b++)
        foreach (banks[b].order[i]) if (!banks[b].order[i].dropped) total++;
      return total;
    endfunction

    function bit engine_busy(int bank_index);
      return banks[bank_index].engine.busy;
    endfunction

    function bit any_engine_busy();
      for (int b = 0; b < num_banks; b++) if (banks[b].engine.busy) return 1;
      return 0;
    endfunction

    function int binvs_unmatched();
      int total;
      total = 0;
      for (int b = 0; b < num_banks; b++) begin
        if (banks[b].binvs.size() > banks[b].binv_claimed)
          total += banks[b].binvs.size() - banks[b].binv_claimed;
      end
      return total;
    endfunction

    function int binvs_expected_missing();
      int total;
      total = 0;
      for (int b = 0; b < num_banks; b++) begin
        if (banks[b].binv_claimed > banks[b].binvs.size())
          total += banks[b].binv_claimed - banks[b].binvs.size();
      end
      return total;
    endfunction

    function int lookup(logic [39:0] region, output entry_t found);
      set_t s;
      rsf_bank_model bank;
      bank = banks[bank_of(region, num_banks)];
      s = bank.get_set(int'(region[7:0]));
      found = '0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (s.entry[w].valid && s.entry[w].tag == region[39:8]) begin
          found = s.entry[w];
          return w;
        end
      end
      return -1;
    endfunction

    function int ways_used(logic [39:0] region);
      set_t s;
      int used;
      s = banks[bank_of(region, num_banks)].get_set(int'(region[7:0]));
      used = 0;
      for (int w = 0; w < NUM_WAYS; w++) used += s.entry[w].valid;
      return used;
    endfunction

    function bit set_poisoned(logic [39:0] region);
      set_t s;
      s = banks[bank_of(region, num_banks)].get_set(int'(region[7:0]));
      return s.poison;
    endfunction

    function void summary();
      $display("model: %0d requests checked (mc %0d, ofw %0d, ha %0d), %0d back-invalidates, %0d with alternatives, %0d free to meet the final write on either side, %0d left unchecked by resets",
               checked_count, dest_count[DEST_MC], dest_count[DEST_OFW], dest_count[DEST_HA],
               dest_count[DEST_BINV], alternatives_used, either_side_count, unchecked_count);
    endfunction
  endclass

endpackage
