// Gardiner-RSF reference model

package rsf_ref_model_pkg;

  import rsf_pkg::*;

  localparam int DEST_NONE = -1;
  localparam int DEST_BINV = 3;

  localparam logic [3:0] CTRL_RESET = 4'b0110;

  // Victim slots of a bank; the base revision's eviction engine is slot 0
  localparam int VICTIM_SLOTS = 4;
  localparam int DRAIN_LIMIT = 16;

  // Alternative bank states kept at once, and the binv_ credit cycles that a launched slot may
  // stay silent before the state that assumed the launch is dropped
  localparam int MAX_WORLDS = 256;
  localparam int LAUNCH_PATIENCE = 200;

  // Values that one entry or slot of a state may hold besides its first
  localparam int VALUE_LIMIT = 12;

  // Acknowledgements of other slots this many cycles before a request may still have an
  // operation in flight when the request reaches its bank
  localparam int OPERATION_WINDOW = 24;

  // error state of one codeword
  localparam int CODE_CLEAN = 0;
  localparam int CODE_SINGLE = 1;
  localparam int CODE_DOUBLE = 2;

  // decision table rows, for messages and counts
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
  localparam int ROW_RESTORE = 10;
  localparam int ROW_RESTORE_EVICT = 11;
  localparam int ROW_RESTORE_BUSY = 12;
  localparam int ROW_BUFFER_RELEASE = 13;
  localparam int ROW_RESTORE_OFF = 14;
  localparam int ROWS = 15;

  // back-invalidate and acknowledgement events at the pins
  localparam int EVENT_BINV = 0;
  localparam int EVENT_ACK = 1;

  typedef struct packed {
    logic        valid;
    logic [31:0] tag;
    logic [7:0]  presence;
    logic [2:0]  owner;
    logic [1:0]  state;
    logic [6:0]  count;
  } entry_t;

  // A state stands for every choice of one value for each entry. The states that the pins
  // allow often differ in one entry alone (a restore's count, owner or presence), and are then
  // kept as one state with more values for that entry.
  typedef struct {
    entry_t     entry [NUM_WAYS];
    int         values [NUM_WAYS];
    entry_t     value [NUM_WAYS][VALUE_LIMIT];
    int         entry_code [NUM_WAYS];
    logic [6:0] lru;
    bit         pending;
    int         victim_way;
    bit         poison;
    int         repl_code;
  } set_t;

  // One victim slot, or the base revision's engine with its pending allocation
  typedef struct {
    bit          busy;
    int          set_index;
    int          way;
    logic [39:0] region;
    entry_t      victim;
    int          values;
    entry_t      value [VALUE_LIMIT];
    logic [7:0]  presence;
    logic [7:0]  sent;
    logic [7:0]  acked;
    longint      sent_time [NUM_DIES];
    longint      ack_time [NUM_DIES];
    longint      t_first_binv;
    longint      t_last_ack;
    bit          launched;
    bit          launch_assumed;
    longint      launch_mark;
    longint      t_launch_by;
    bit          restored;
    longint      t_start_in;
    longint      t_start_out;
    int          start_serial;
    int          drain [DRAIN_LIMIT];
    logic [39:0] pending_region;
    entry_t      pending;
  } slot_t;

  typedef struct {
    int     dest;
    bit     no_allocate;
    logic [2:0] forward_die;
    bit     corrected;
    bit     uncorrected;
    int     row;
    int     entered;
    int     restored_slot;
    bit     cancelled;
    set_t   set_after;
    slot_t  slots_after [VICTIM_SLOTS];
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
      ROW_MISS_EVICT: return "miss, full set, eviction starts";
      ROW_MISS_BUSY: return "miss, full set, no eviction possible";
      ROW_RESTORE: return "buffer hit, restore into a free way";
      ROW_RESTORE_EVICT: return "buffer hit, restore over the pseudo-LRU victim";
      ROW_RESTORE_BUSY: return "buffer hit, full set, every slot busy";
      ROW_BUFFER_RELEASE: return "buffer hit by a write-back or clean drop";
      ROW_RESTORE_OFF: return "buffer hit by a read while RESTORE_DIS is set";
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
      s.values[w] = 0;
      for (int i = 0; i < VALUE_LIMIT; i++) s.value[w][i] = '0;
      s.entry_code[w] = CODE_CLEAN;
    end
    s.lru = '0;
    s.pending = 0;
    s.victim_way = 0;
    s.poison = 0;
    s.repl_code = CODE_CLEAN;
    return s;
  endfunction

  function automatic slot_t empty_slot();
    slot_t k;
    k.busy = 0;
    k.set_index = 0;
    k.way = 0;
    k.region = '0;
    k.victim = '0;
    k.values = 0;
    for (int i = 0; i < VALUE_LIMIT; i++) k.value[i] = '0;
    k.presence = '0;
    k.sent = '0;
    k.acked = '0;
    for (int d = 0; d < NUM_DIES; d++) begin
      k.sent_time[d] = -1;
      k.ack_time[d] = -1;
    end
    k.t_first_binv = -1;
    k.t_last_ack = -1;
    k.launched = 0;
    k.launch_assumed = 0;
    k.launch_mark = 0;
    k.t_launch_by = -1;
    k.restored = 0;
    k.t_start_in = -1;
    k.t_start_out = -1;
    k.start_serial = -1;
    for (int i = 0; i < DRAIN_LIMIT; i++) k.drain[i] = -1;
    k.pending_region = '0;
    k.pending = '0;
    return k;
  endfunction

  function automatic bit holds_value(const ref set_t s, input int way, input entry_t value);
    if (s.entry[way] == value) return 1;
    for (int i = 0; i < s.values[way]; i++) if (s.value[way][i] == value) return 1;
    return 0;
  endfunction

  function automatic bit same_values(const ref set_t a, const ref set_t b, input int way);
    if (a.values[way] != b.values[way] || !holds_value(b, way, a.entry[way])) return 0;
    for (int i = 0; i < a.values[way]; i++) if (!holds_value(b, way, a.value[way][i])) return 0;
    return 1;
  endfunction

  // 0 equal, 1 equal but for the values of one entry (returned in way), 2 otherwise
  function automatic int set_difference(const ref set_t a, const ref set_t b, output int way);
    int found;
    found = 0;
    way = -1;
    if (a.lru != b.lru || a.pending != b.pending || a.poison != b.poison || a.repl_code != b.repl_code ||
        (a.pending && a.victim_way != b.victim_way))
      return 2;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (a.entry_code[w] != b.entry_code[w]) return 2;
      if (!same_values(a, b, w)) begin
        found++;
        way = w;
        if (found > 1) return 2;
      end
    end
    return found;
  endfunction

  function automatic bit same_set(const ref set_t a, const ref set_t b);
    int way;
    return set_difference(a, b, way) == 0;
  endfunction

  // Write one value into an entry
  function automatic void put_entry(ref set_t s, input int way, input entry_t value);
    s.entry[way] = value;
    s.values[way] = 0;
  endfunction

  // A slot that has sent no back-invalidate may hold more than one victim value
  function automatic bit slot_holds(const ref slot_t k, input entry_t victim);
    if (k.victim == victim) return 1;
    for (int i = 0; i < k.values; i++) if (k.value[i] == victim) return 1;
    return 0;
  endfunction

  function automatic bit same_victims(const ref slot_t a, const ref slot_t b);
    if (a.values != b.values || !slot_holds(b, a.victim)) return 0;
    for (int i = 0; i < a.values; i++) if (!slot_holds(b, a.value[i])) return 0;
    return 1;
  endfunction

  // Every field but the victim's value
  function automatic bit same_slot_control(const ref slot_t a, const ref slot_t b);
    if (a.busy != b.busy) return 0;
    if (!a.busy) return 1;
    return a.set_index == b.set_index && a.way == b.way && a.region == b.region && a.sent == b.sent &&
           a.acked == b.acked && a.launched == b.launched && a.launch_assumed == b.launch_assumed &&
           a.restored == b.restored && a.pending_region == b.pending_region && a.pending == b.pending &&
           a.start_serial == b.start_serial;
  endfunction

  function automatic bit same_slot(const ref slot_t a, const ref slot_t b);
    if (!same_slot_control(a, b)) return 0;
    if (!a.busy) return 1;
    if (a.values == 0 && b.values == 0) return a.victim == b.victim && a.presence == b.presence;
    return same_victims(a, b);
  endfunction

  function automatic void put_victim(ref slot_t k, input entry_t victim);
    k.victim = victim;
    k.presence = victim.presence;
    k.values = 0;
  endfunction

  // Every die of the slot has been sent its back-invalidate and has acknowledged it
  function automatic bit collected(const ref slot_t k);
    return k.busy && k.presence != 0 && k.sent == k.presence && k.acked == k.presence;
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

  // The base revision's final write: install the pending allocation in the victim's way
  function automatic void final_write(inout set_t s, inout slot_t e, output bit corrected, output bit uncorrected);
    ecc_read(s, corrected, uncorrected);
    if (!s.poison) begin
      if (e.pending.count != 0) s.entry[e.way] = e.pending;
      else s.entry[e.way] = '0;
      s.lru = lru_touch(s.lru, e.way);
    end
    s.pending = 0;
    e = empty_slot();
  endfunction

  // Row of a hit from the presence that the decision sees
  function automatic int hit_row(logic [7:0] presence, logic [7:0] self_bit, output logic [2:0] other);
    logic [7:0] others;
    others = presence & ~self_bit;
    other = '0;
    for (int d = 0; d < NUM_DIES; d++) if (others[d]) other = d[2:0];
    if (others == 0) return ROW_HIT_SELF;
    if (popcount8(presence) == 1) return ROW_HIT_ONE;
    return ROW_HIT_MANY;
  endfunction

  function automatic int hit_dest(int row, bit direct_ok, bit forward_ok);
    if (row == ROW_HIT_SELF && direct_ok) return int'(DEST_MC);
    if (row == ROW_HIT_ONE && forward_ok) return int'(DEST_OFW);
    return int'(DEST_HA);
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
    longint credits_at_cpl;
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
    bit either_side;
    bit behind_channel;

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
      either_side = 0;
      behind_channel = 0;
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
    int slot;
    longint t_sent;
    longint t_ack;

    function new();
      t_ack = -1;
    endfunction
  endclass

  class rsf_pin_event;
    int kind;
    int die;
    int slot;
    logic [39:0] region;
    longint t;
    longint credits;
  endclass

  // One set of a state. States share their sets and never change one in place, so two states
  // compare by handle for every set that neither has written since they parted.
  class rsf_set_value;
    set_t value;

    function new(set_t s);
      value = s;
    endfunction
  endclass

  // One state of a bank that the pins so far allow
  class rsf_world;
    rsf_set_value sets [int];
    slot_t slots [VICTIM_SLOTS];
    int event_next;
    string last_error;

    function new();
      for (int k = 0; k < VICTIM_SLOTS; k++) slots[k] = empty_slot();
      event_next = 0;
      last_error = "";
    endfunction

    function rsf_world copy();
      rsf_world other;
      other = new();
      other.sets = sets;
      other.slots = slots;
      other.event_next = event_next;
      return other;
    endfunction

    function void put_set(int set_index, set_t s);
      rsf_set_value box;
      box = new(s);
      sets[set_index] = box;
    endfunction

    function set_t get_set(int set_index);
      if (sets.exists(set_index)) return sets[set_index].value;
      return empty_set();
    endfunction

    function bit any_busy();
      for (int k = 0; k < VICTIM_SLOTS; k++) if (slots[k].busy) return 1;
      return 0;
    endfunction

    function bit same_as(rsf_world other);
      int set_index;
      int way;
      return difference(other, set_index, way) == 0;
    endfunction

    // 0 equal, 1 equal but for the values of one entry, 2 otherwise
    function int difference(rsf_world other, output int set_index, output int way);
      int slot;
      set_index = -1;
      way = -1;
      if (slot_relation(other, slot) != 0) return 2;
      return set_difference_of(other, set_index, way);
    endfunction

    // 0 every slot the same, 1 the same but for slots collected here and free in other, 3 the same
    // but for the victim values of one slot that has sent nothing (returned in slot), 2 otherwise
    function int slot_relation(rsf_world other, output int slot);
      int relation;
      slot = -1;
      if (event_next != other.event_next) return 2;
      relation = 0;
      for (int k = 0; k < VICTIM_SLOTS; k++) begin
        if (same_slot(slots[k], other.slots[k])) continue;
        if (relation != 1 && slot < 0 && slots[k].busy && slots[k].sent == 0 &&
            same_slot_control(slots[k], other.slots[k])) begin
          relation = 3;
          slot = k;
          continue;
        end
        if (relation == 3 || !collected(slots[k]) || other.slots[k].busy) return 2;
        relation = 1;
      end
      return relation;
    endfunction

    // Take the victim values of one slot of other, which equals this state elsewhere
    function bit absorb_slot(rsf_world other, int k);
      entry_t added [$];
      if (!slot_holds(slots[k], other.slots[k].victim)) added.push_back(other.slots[k].victim);
      for (int i = 0; i < other.slots[k].values; i++)
        if (!slot_holds(slots[k], other.slots[k].value[i])) added.push_back(other.slots[k].value[i]);
      if (slots[k].values + added.size() > VALUE_LIMIT) return 0;
      foreach (added[i]) begin
        slots[k].value[slots[k].values] = added[i];
        slots[k].values++;
      end
      return 1;
    endfunction

    // The sets alone, as difference
    function int set_difference_of(rsf_world other, output int set_index, output int way);
      int found;
      set_t blank;
      bit have_blank;
      have_blank = 0;
      set_index = -1;
      way = -1;
      found = 0;
      foreach (sets[i]) begin
        int d;
        int w;
        set_t mine;
        set_t theirs;
        if (other.sets.exists(i) && other.sets[i] == sets[i]) continue;
        if (!other.sets.exists(i) && !have_blank) begin
          blank = empty_set();
          have_blank = 1;
        end
        mine = sets[i].value;
        theirs = other.sets.exists(i) ? other.sets[i].value : blank;
        d = set_difference(mine, theirs, w);
        if (d == 2) return 2;
        if (d == 1) begin
          found++;
          if (found > 1) return 2;
          set_index = i;
          way = w;
        end
      end
      foreach (other.sets[i]) begin
        int d;
        int w;
        set_t theirs;
        if (sets.exists(i)) continue;
        if (!have_blank) begin
          blank = empty_set();
          have_blank = 1;
        end
        theirs = other.sets[i].value;
        d = set_difference(blank, theirs, w);
        if (d == 2) return 2;
        if (d == 1) begin
          found++;
          if (found > 1) return 2;
          set_index = i;
          way = w;
        end
      end
      return found;
    endfunction

    // Take the values of one entry of other, which equals this state elsewhere
    function bit absorb(rsf_world other, int set_index, int way);
      set_t s;
      set_t t;
      entry_t added [$];
      s = get_set(set_index);
      t = other.get_set(set_index);
      if (!holds_value(s, way, t.entry[way])) added.push_back(t.entry[way]);
      for (int i = 0; i < t.values[way]; i++)
        if (!holds_value(s, way, t.value[way][i])) added.push_back(t.value[way][i]);
      if (s.values[way] + added.size() > VALUE_LIMIT) return 0;
      foreach (added[i]) begin
        s.value[way][s.values[way]] = added[i];
        s.values[way]++;
      end
      put_set(set_index, s);
      return 1;
    endfunction
  endclass

  class rsf_bank_model;
    int index;
    rsf_world worlds [$];
    rsf_request order [$];
    rsf_request directs [$];
    rsf_request slot_holder [TRACKER_SLOTS];
    rsf_back_invalidate binvs [$];
    rsf_pin_event events [$];
    longint last_out [NUM_CHANNELS][3];
    rsf_request sensitive [$];
    rsf_request recent [$];

    function new(int bank_index);
      index = bank_index;
      clear();
    endfunction

    function void clear();
      rsf_world start;
      worlds.delete();
      start = new();
      worlds.push_back(start);
      order.delete();
      directs.delete();
      for (int i = 0; i < TRACKER_SLOTS; i++) slot_holder[i] = null;
      binvs.delete();
      events.delete();
      for (int c = 0; c < NUM_CHANNELS; c++)
        for (int d = 0; d < 3; d++) last_out[c][d] = -1;
      sensitive.delete();
      recent.delete();
    endfunction

    // The first state that the pins allow, for queries
    function set_t get_set(int set_index);
      return worlds[0].get_set(set_index);
    endfunction
  endclass

  class rsf_ctrl_version;
    logic [3:0] value;
    longint t_start;
    longint t_effective;
  endclass

  class rsf_ref_model;
    bit final_revision;
    int num_banks;
    rsf_bank_model banks [MAX_BANKS];
    rsf_request by_serial [int];
    rsf_request channel_recent [NUM_CHANNELS][$];
    rsf_ctrl_version ctrl_versions [$];
    int errors;
    int verbose;
    int checked_count;
    int unchecked_count;
    int dest_count [4];
    int row_count [ROWS];
    int alternatives_used;
    int either_side_count;
    int window_hits;
    int cancels;
    int restores;
    int most_worlds;
    int worlds_dropped;
    longint binv_credit_cycles;
    longint now;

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

    function new(int banks_in_slice, bit final_rev);
      final_revision = final_rev;
      num_banks = banks_in_slice;
      for (int b = 0; b < MAX_BANKS; b++) banks[b] = new(b);
      errors = 0;
      verbose = 0;
      checked_count = 0;
      unchecked_count = 0;
      alternatives_used = 0;
      either_side_count = 0;
      window_hits = 0;
      cancels = 0;
      restores = 0;
      most_worlds = 1;
      worlds_dropped = 0;
      binv_credit_cycles = 0;
      now = 0;
      for (int i = 0; i < 4; i++) dest_count[i] = 0;
      for (int i = 0; i < ROWS; i++) row_count[i] = 0;
      reset_state(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR model: %s", message);
    endfunction

    function int slot_count();
      return final_revision ? VICTIM_SLOTS : 1;
    endfunction

    function void reset_state(longint t);
      rsf_ctrl_version version;
      for (int b = 0; b < MAX_BANKS; b++) banks[b].clear();
      for (int c = 0; c < NUM_CHANNELS; c++) channel_recent[c].delete();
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
      begin
        rsf_request ahead [$];
        foreach (channel_recent[request.channel][i])
          if (!channel_recent[request.channel][i].observed && !channel_recent[request.channel][i].dropped)
            ahead.push_back(channel_recent[request.channel][i]);
        request.behind_channel = ahead.size() > 0;
        ahead.push_back(request);
        channel_recent[request.channel] = ahead;
      end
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
      request.credits_at_cpl = binv_credit_cycles;
    endfunction

    // The bench reports each cycle whether the slice holds a binv_ credit
    function void tick(longint t, bit binv_credit);
      now = t;
      if (binv_credit) binv_credit_cycles++;
      for (int b = 0; b < num_banks; b++) drop_silent_launches(banks[b]);
    endfunction

    // Back-invalidates and their acknowledgements
    function void observe_binv(logic [127:0] flit, longint t);
      rsf_back_invalidate binv;
      rsf_pin_event item;
      int bank_index;
      bank_index = int'(flit[67:65]);
      if (flit[3:0] != OP_BACK_INVALIDATE || flit[18:7] != 0 || flit[24:19] != 0 ||
          flit[127:70] != 0 || (!final_revision && flit[69:68] != 2'd0) || bank_index >= num_banks) begin
        fail($sformatf("malformed back-invalidate %032h at cycle %0d", flit, t));
        return;
      end
      binv = new();
      binv.die = int'(flit[6:4]);
      binv.region = flit[64:25];
      binv.slot = int'(flit[69:68]);
      binv.t_sent = t;
      if (bank_of(binv.region, num_banks) != bank_index) begin
        fail($sformatf("back-invalidate %032h names bank %0d, but its region is in bank %0d", flit,
                       bank_index, bank_of(binv.region, num_banks)));
        return;
      end
      banks[bank_index].binvs.push_back(binv);
      dest_count[DEST_BINV]++;
      item = new();
      item.kind = EVENT_BINV;
      item.die = binv.die;
      item.slot = binv.slot;
      item.region = binv.region;
      item.t = t;
      item.credits = binv_credit_cycles;
      banks[bank_index].events.push_back(item);
      if (verbose > 0)
        $display("model: bank %0d back-invalidate to die %0d for %010h from slot %0d at cycle %0d", bank_index,
                 binv.die, binv.region, binv.slot, t);
      advance(banks[bank_index]);
    endfunction

    function void observe_ack(int die, int bank_index, int slot, longint t);
      rsf_pin_event item;
      rsf_bank_model bank;
      if (bank_index >= num_banks || (!final_revision && slot != 0)) return;
      bank = banks[bank_index];
      foreach (bank.binvs[i]) begin
        rsf_back_invalidate binv;
        binv = bank.binvs[i];
        if (binv.die == die && binv.slot == slot && binv.t_ack < 0 && binv.t_sent < t) begin
          binv.t_ack = t;
          if (verbose > 0)
            $display("model: bank %0d acknowledgement from die %0d for %010h slot %0d at cycle %0d", bank_index,
                     die, binv.region, slot, t);
          item = new();
          item.kind = EVENT_ACK;
          item.die = die;
          item.slot = slot;
          item.region = binv.region;
          item.t = t;
          bank.events.push_back(item);
          advance(bank);
          process_bank(bank);
          return;
        end
      end
    endfunction

    // Apply the pin events that each state can take in order. A state that cannot take an event
    // waits while a request that could explain it is undecided, and is dropped otherwise.
    function void advance(rsf_bank_model bank);
      rsf_world kept [$];
      rsf_world ready [$];
      string reason;
      bit expanded;

      // take one victim value in every slot that a waiting back-invalidate names
      expanded = 0;
      foreach (bank.worlds[w]) begin
        rsf_world pool [$];
        pool.push_back(bank.worlds[w]);
        for (int k = 0; k < VICTIM_SLOTS; k++) begin
          bit named;
          rsf_world more [$];
          if (bank.worlds[w].slots[k].values == 0) continue;
          named = 0;
          for (int e = bank.worlds[w].event_next; e < bank.events.size(); e++)
            if (bank.events[e].kind == EVENT_BINV && bank.events[e].slot == k) named = 1;
          if (!named) continue;
          foreach (pool[i]) expand_slot(pool[i], k, more);
          pool = more;
          expanded = 1;
        end
        foreach (pool[i]) ready.push_back(pool[i]);
      end
      bank.worlds = ready;

      foreach (bank.worlds[w]) begin
        int verdict;
        verdict = 0;
        while (bank.worlds[w].event_next < bank.events.size()) begin
          rsf_pin_event item;
          item = bank.events[bank.worlds[w].event_next];
          verdict = apply_event(bank, bank.worlds[w], item);
          if (verdict != 0) break;
          bank.worlds[w].event_next++;
        end
        if (verdict == 1) begin
          rsf_pin_event item;
          bit explainable;
          item = bank.events[bank.worlds[w].event_next];
          // Only a read of the region's set that is still undecided can move the region into a slot.
          explainable = 0;
          foreach (bank.order[i])
            if (!bank.order[i].dropped && bank.order[i].t_in < item.t && is_read(bank.order[i].opcode) &&
                bank.order[i].set_index == int'(item.region[7:0]))
              explainable = 1;
          if (!explainable) begin
            verdict = 2;
            bank.worlds[w].last_error = $sformatf("no decision explains the back-invalidate to die %0d for %010h from slot %0d at cycle %0d",
                                                  item.die, item.region, item.slot, item.t);
          end
        end
        if (verdict == 2) reason = bank.worlds[w].last_error;
        else kept.push_back(bank.worlds[w]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("bank %0d: %s", bank.index, reason));
        // Carry on past the event, so that one fault is reported once.
        foreach (bank.worlds[w]) bank.worlds[w].event_next++;
        advance(bank);
        return;
      end
      worlds_dropped += bank.worlds.size() - kept.size();
      if (expanded) merge_states(kept);
      bank.worlds = kept;
    endfunction

    // 0 applied or ignored, 1 must wait for a decision, 2 impossible in this state
    function int apply_event(rsf_bank_model bank, rsf_world world, rsf_pin_event item);
      slot_t k;
      int d;
      d = item.die;
      k = world.slots[item.slot];
      if (item.kind == EVENT_ACK) begin
        if (k.busy && k.sent[d] && !k.acked[d] && k.sent_time[d] < item.t) begin
          world.slots[item.slot].acked[d] = 1;
          world.slots[item.slot].ack_time[d] = item.t;
          if (world.slots[item.slot].acked == k.presence) world.slots[item.slot].t_last_ack = item.t;
        end
        return 0;
      end

      if (!k.busy) return 1;
      if (k.region != item.region || !k.presence[d] || k.sent[d]) begin
        // The slot may still be freed or cancelled and then take the region of this one.
        if (collected(k) || !k.launched) return 1;
        world.last_error = $sformatf("back-invalidate to die %0d for %010h from slot %0d at cycle %0d, but the slot evicts %010h with presence %02h, sent %02h",
                                     d, item.region, item.slot, item.t, k.region, k.presence, k.sent);
        return 2;
      end
      if (((k.presence & ~k.sent) & ((8'd1 << d) - 8'd1)) != 0) begin
        world.last_error = $sformatf("back-invalidate to die %0d for %010h at cycle %0d ahead of a lower die of presence %02h",
                                     d, item.region, item.t, k.presence);
        return 2;
      end
      for (int lower = 0; lower < item.slot; lower++) begin
        slot_t other;
        other = world.slots[lower];
        if (other.busy && ((other.t_first_binv >= 0 && other.t_first_binv < item.t) ||
                           (other.launch_assumed && other.t_start_out >= 0 && item.t > other.t_launch_by + 4)) &&
            (other.presence & ~other.sent) != 0) begin
          world.last_error = $sformatf("back-invalidate from slot %0d at cycle %0d while lower slot %0d still had dies %02h to send",
                                       item.slot, item.t, lower, other.presence & ~other.sent);
          return 2;
        end
      end
      if (item.t <= k.t_start_in) begin
        world.last_error = $sformatf("back-invalidate for %010h at cycle %0d before its eviction started at %0d",
                                     item.region, item.t, k.t_start_in);
        return 2;
      end
      for (int i = 0; i < DRAIN_LIMIT; i++) begin
        rsf_request direct;
        if (k.drain[i] < 0) continue;
        direct = by_serial[k.drain[i]];
        if (direct.t_cpl < 0 || direct.t_cpl >= item.t) begin
          world.last_error = $sformatf("back-invalidate for %010h at cycle %0d while %s was in the tracker",
                                       item.region, item.t, direct.describe());
          return 2;
        end
      end
      world.slots[item.slot].sent[d] = 1;
      world.slots[item.slot].sent_time[d] = item.t;
      world.slots[item.slot].launch_mark = item.credits;
      world.slots[item.slot].launched = 1;
      world.slots[item.slot].launch_assumed = 0;
      if (k.t_first_binv < 0) world.slots[item.slot].t_first_binv = item.t;
      return 0;
    endfunction

    // A state whose slot owes back-invalidates that the pins do not show is dropped after a while:
    // a slot that assumed its launch at a restore, one that has sent some of its dies, and one
    // whose drain has ended while the bank has nothing left to decide.
    function void drop_silent_launches(rsf_bank_model bank);
      rsf_world kept [$];
      bit idle;
      if (!final_revision) return;
      idle = 1;
      foreach (bank.order[i]) if (!bank.order[i].dropped) idle = 0;
      foreach (bank.worlds[w]) begin
        bit silent;
        silent = 0;
        for (int k = 0; k < VICTIM_SLOTS; k++) begin
          slot_t x;
          longint mark;
          x = bank.worlds[w].slots[k];
          if (!x.busy || (x.presence & ~x.sent) == 0) continue;
          mark = -1;
          if (x.launch_assumed) begin
            mark = x.launch_mark;
          end else if (bank.worlds[w].event_next == bank.events.size() && (x.sent != 0 || idle)) begin
            mark = x.launch_mark;
            for (int i = 0; i < DRAIN_LIMIT && mark >= 0; i++) begin
              if (x.drain[i] < 0) continue;
              if (by_serial[x.drain[i]].t_cpl < 0) mark = -1;
              else if (by_serial[x.drain[i]].credits_at_cpl > mark) mark = by_serial[x.drain[i]].credits_at_cpl;
            end
          end
          if (mark >= 0 && binv_credit_cycles - mark > LAUNCH_PATIENCE) silent = 1;
        end
        if (!silent) kept.push_back(bank.worlds[w]);
      end
      if (kept.size() == bank.worlds.size()) return;
      if (kept.size() == 0) begin
        fail($sformatf("bank %0d: a slot owes back-invalidates, but none followed", bank.index));
        // Report the fault once and stop waiting for these slots.
        foreach (bank.worlds[w])
          for (int k = 0; k < VICTIM_SLOTS; k++) begin
            bank.worlds[w].slots[k].launch_assumed = 0;
            bank.worlds[w].slots[k].launch_mark = 64'h3FFF_FFFF_FFFF_FFFF;
          end
        return;
      end
      worlds_dropped += bank.worlds.size() - kept.size();
      bank.worlds = kept;
    endfunction

    // Register writes as seen at the pins
    function void ctrl_write(logic [3:0] value, longint t_start, longint t_effective);
      rsf_ctrl_version version;
      version = new();
      version.value = value;
      version.t_start = t_start;
      version.t_effective = t_effective;
      ctrl_versions.push_back(version);
    endfunction

    function logic [3:0] ctrl_now();
      return ctrl_versions[ctrl_versions.size() - 1].value;
    endfunction

    // CTRL values that the decision of request may take. RESTORE_DIS reaches the banks one cycle
    // after the other bits, so a decision may take it from an older write than the rest.
    function void ctrl_options(rsf_request request, ref logic [3:0] options [$]);
      int allowed [$];
      options.delete();
      for (int i = 0; i < ctrl_versions.size(); i++) begin
        bit later_forced;
        bit excluded;
        later_forced = (i + 1 < ctrl_versions.size()) && request.t_in >= ctrl_versions[i + 1].t_effective;
        excluded = (i > 0) && request.t_out <= ctrl_versions[i].t_start;
        if (!later_forced && !excluded) allowed.push_back(i);
      end
      foreach (allowed[a]) begin
        foreach (allowed[b]) begin
          logic [3:0] value;
          bit seen;
          if (allowed[b] > allowed[a]) continue;
          value = {ctrl_versions[allowed[b]].value[3], ctrl_versions[allowed[a]].value[2:0]};
          seen = 0;
          foreach (options[k]) if (options[k] == value) seen = 1;
          if (!seen) options.push_back(value);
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

    function void count_range(int corrected_low, int corrected_high, int uncorrected_low, int uncorrected_high);
      corrected_min = (corrected_min + corrected_low > 16'hFFFF) ? 16'hFFFF : corrected_min + corrected_low;
      corrected_max = (corrected_max + corrected_high > 16'hFFFF) ? 16'hFFFF : corrected_max + corrected_high;
      uncorrected_min = (uncorrected_min + uncorrected_low > 16'hFFFF) ? 16'hFFFF : uncorrected_min + uncorrected_low;
      uncorrected_max = (uncorrected_max + uncorrected_high > 16'hFFFF) ? 16'hFFFF : uncorrected_max + uncorrected_high;
    endfunction

    // Whether an armed injection lands on an operation of bank that ran between t_op_in and t_op_out
    function bit injection_due(rsf_bank_model bank, longint t_op_in, longint t_op_out);
      if (!inject_armed || inject_bank != bank.index) return 0;
      if (t_op_in < inject_t_effective) begin
        if (t_op_out > inject_t_start) begin
          fail($sformatf("bank %0d operation in flight while ECC_INJECT was written; the injected write is not determined",
                         bank.index));
        end
        return 0;
      end
      return 1;
    endfunction

    function void inject_into(ref set_t s);
      if (inject_target < NUM_WAYS) begin
        if (inject_double || s.entry_code[inject_target] != CODE_CLEAN) s.entry_code[inject_target] = CODE_DOUBLE;
        else s.entry_code[inject_target] = CODE_SINGLE;
      end else if (inject_target == NUM_WAYS) begin
        if (inject_double || s.repl_code != CODE_CLEAN) s.repl_code = CODE_DOUBLE;
        else s.repl_code = CODE_SINGLE;
      end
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

    // The base revision's decision table against the set and the engine
    function void decide_base(set_t s, slot_t slots [VICTIM_SLOTS], rsf_request request, logic [3:0] ctrl,
                              bit slot_free, ref outcome_t results [$]);
      outcome_t o;
      slot_t e;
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
      logic [2:0] other;
      entry_t found;

      filter_valid = ctrl[0];
      direct_ok = ctrl[0] && ctrl[1] && slot_free;
      forward_ok = ctrl[0] && ctrl[2];
      read = is_read(request.opcode);
      tag = request.region[39:8];
      self_bit = 8'd1 << request.die;
      e = slots[0];

      o.dest = int'(DEST_HA);
      o.no_allocate = 0;
      o.forward_die = '0;
      o.row = ROW_OTHER;
      o.entered = -1;
      o.restored_slot = -1;
      o.cancelled = 0;

      ecc_read(s, corrected, uncorrected);
      o.corrected = corrected;
      o.uncorrected = uncorrected;

      if (!is_coherent(request.opcode)) begin
        o.row = ROW_OTHER;
      end else if (s.poison) begin
        o.row = ROW_POISON;
      end else if (e.busy && e.set_index == request.set_index && e.region == request.region) begin
        o.row = ROW_VICTIM;
        o.no_allocate = read;
      end else if (e.busy && e.set_index == request.set_index && e.pending_region == request.region) begin
        o.row = ROW_PENDING;
        if (read) begin
          e.pending.presence |= self_bit;
          e.pending.count = count_up(e.pending.count);
          if (request.opcode == OP_READ_UNIQUE) e.pending.state = STATE_UNIQUE;
        end else if (request.opcode == OP_CLEAN_DROP && filter_valid) begin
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
          o.row = hit_row(found.presence, self_bit, other);
          if (read) begin
            o.dest = hit_dest(o.row, direct_ok, forward_ok);
            if (o.dest == int'(DEST_OFW)) o.forward_die = other;
            found.presence |= self_bit;
            found.count = count_up(found.count);
            if (request.opcode == OP_READ_UNIQUE) found.state = STATE_UNIQUE;
            s.lru = lru_touch(s.lru, hit_way);
          end else if (request.opcode == OP_WRITE_BACK) begin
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
            s.entry[free_way].owner = request.die;
            s.entry[free_way].state = (request.opcode == OP_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
            s.entry[free_way].count = 7'd1;
            s.lru = lru_touch(s.lru, free_way);
            if (direct_ok) o.dest = int'(DEST_MC);
          end else if (!e.busy) begin
            o.row = ROW_MISS_EVICT;
            o.entered = 0;
            e = empty_slot();
            e.busy = 1;
            e.set_index = request.set_index;
            e.way = lru_victim(s.lru);
            e.region = {s.entry[e.way].tag, 8'(request.set_index)};
            e.victim = s.entry[e.way];
            e.presence = s.entry[e.way].presence;
            e.pending_region = request.region;
            e.pending.valid = 1;
            e.pending.tag = tag;
            e.pending.presence = self_bit;
            e.pending.owner = request.die;
            e.pending.state = (request.opcode == OP_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
            e.pending.count = 7'd1;
            s.pending = 1;
            s.victim_way = e.way;
            if (direct_ok) o.dest = int'(DEST_MC);
          end else begin
            o.row = ROW_MISS_BUSY;
            o.no_allocate = 1;
          end
        end else if (request.opcode == OP_WRITE_BACK) begin
          o.row = ROW_MISS_FREE;
          if (direct_ok) o.dest = int'(DEST_MC);
        end else begin
          o.row = ROW_MISS_FREE;
        end
      end

      o.set_after = s;
      o.slots_after = slots;
      o.slots_after[0] = e;
      results.push_back(o);
    endfunction

    // The final revision's decision table against the set and the victim buffer. A restore gives
    // one outcome for each way in which the pins leave its presence and its slot's launch open.
    function void decide_final(set_t s, slot_t slots [VICTIM_SLOTS], rsf_request request, logic [3:0] ctrl,
                               bit slot_free, ref outcome_t results [$]);
      outcome_t o;
      bit corrected;
      bit uncorrected;
      bit filter_valid;
      bit direct_ok;
      bit forward_ok;
      bit read;
      int hit_way;
      int free_way;
      int buffer_slot;
      int free_slot;
      logic [31:0] tag;
      logic [7:0] self_bit;
      logic [2:0] other;
      entry_t found;

      filter_valid = ctrl[0];
      direct_ok = ctrl[0] && ctrl[1] && slot_free;
      forward_ok = ctrl[0] && ctrl[2];
      read = is_read(request.opcode);
      tag = request.region[39:8];
      self_bit = 8'd1 << request.die;

      o.dest = int'(DEST_HA);
      o.no_allocate = 0;
      o.forward_die = '0;
      o.row = ROW_OTHER;
      o.entered = -1;
      o.restored_slot = -1;
      o.cancelled = 0;

      ecc_read(s, corrected, uncorrected);
      o.corrected = corrected;
      o.uncorrected = uncorrected;
      o.slots_after = slots;

      hit_way = -1;
      free_way = -1;
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (s.entry[w].valid && s.entry[w].tag == tag) hit_way = w;
        if (!s.entry[w].valid) free_way = w;
      end
      buffer_slot = -1;
      free_slot = -1;
      for (int k = VICTIM_SLOTS - 1; k >= 0; k--) begin
        if (slots[k].busy && !slots[k].restored && slots[k].region == request.region) buffer_slot = k;
        if (!slots[k].busy) free_slot = k;
      end

      if (!is_coherent(request.opcode)) begin
        o.row = ROW_OTHER;
      end else if (s.poison) begin
        o.row = ROW_POISON;
      end else if (buffer_slot >= 0) begin
        if (!read) begin
          o.row = ROW_BUFFER_RELEASE;
        end else if (ctrl[3]) begin
          o.row = ROW_RESTORE_OFF;
          o.no_allocate = 1;
        end else if (free_way < 0 && free_slot < 0) begin
          o.row = ROW_RESTORE_BUSY;
          o.no_allocate = 1;
        end else begin
          restore(s, slots, request, direct_ok, forward_ok, buffer_slot, free_way, free_slot, o, results);
          return;
        end
      end else if (hit_way >= 0) begin
        found = s.entry[hit_way];
        o.row = hit_row(found.presence, self_bit, other);
        if (read) begin
          o.dest = hit_dest(o.row, direct_ok, forward_ok);
          if (o.dest == int'(DEST_OFW)) o.forward_die = other;
          found.presence |= self_bit;
          found.count = count_up(found.count);
          if (request.opcode == OP_READ_UNIQUE) found.state = STATE_UNIQUE;
          s.lru = lru_touch(s.lru, hit_way);
        end else if (request.opcode == OP_WRITE_BACK) begin
          if (o.row == ROW_HIT_SELF && direct_ok) begin
            o.dest = int'(DEST_MC);
            found.count = count_down(found.count);
          end
        end else if (filter_valid) begin
          found.count = count_down(found.count);
        end
        if (found.count == 0) found = '0;
        put_entry(s, hit_way, found);
      end else if (read) begin
        int way;
        way = free_way;
        if (free_way >= 0) begin
          o.row = ROW_MISS_FREE;
        end else if (free_slot >= 0) begin
          o.row = ROW_MISS_EVICT;
          way = lru_victim(s.lru);
          enter_slot(o, s, request.set_index, way, free_slot);
        end else begin
          o.row = ROW_MISS_BUSY;
          o.no_allocate = 1;
        end
        if (way >= 0) begin
          entry_t allocated;
          allocated.valid = 1;
          allocated.tag = tag;
          allocated.presence = self_bit;
          allocated.owner = request.die;
          allocated.state = (request.opcode == OP_READ_UNIQUE) ? STATE_UNIQUE : STATE_SHARED;
          allocated.count = 7'd1;
          put_entry(s, way, allocated);
          s.lru = lru_touch(s.lru, way);
          if (direct_ok) o.dest = int'(DEST_MC);
        end
      end else if (request.opcode == OP_WRITE_BACK) begin
        o.row = ROW_MISS_FREE;
        if (direct_ok) o.dest = int'(DEST_MC);
      end else begin
        o.row = ROW_MISS_FREE;
      end

      o.set_after = s;
      results.push_back(o);
    endfunction

    // The pseudo-LRU victim of a full set moves into a free slot
    function void enter_slot(ref outcome_t o, ref set_t s, int set_index, int way, int free_slot);
      slot_t k;
      k = empty_slot();
      k.busy = 1;
      k.set_index = set_index;
      k.way = way;
      k.region = {s.entry[way].tag, 8'(set_index)};
      put_victim(k, s.entry[way]);
      o.slots_after[free_slot] = k;
      o.entered = free_slot;
    endfunction

    function void restore(set_t s, slot_t slots [VICTIM_SLOTS], rsf_request request, bit direct_ok, bit forward_ok,
                          int buffer_slot, int free_way, int free_slot, outcome_t start, ref outcome_t results [$]);
      slot_t k;
      logic [7:0] surely_acked;
      logic [7:0] maybe_acked;
      logic [7:0] self_bit;
      int maybe_list [$];
      bit launch_options [$];
      bit drained;
      bit surely_launched;
      bit isolated;
      longint last_completion;

      k = slots[buffer_slot];
      self_bit = 8'd1 << request.die;

      // Dies whose acknowledgement the decision saw for certain, and those that it may have seen.
      // An isolated read four or more cycles ahead of the acknowledgement did not see it.
      isolated = !met_undecided(banks[request.bank], request) && !met_operation(banks[request.bank], request, -1);
      surely_acked = '0;
      maybe_acked = '0;
      for (int d = 0; d < NUM_DIES; d++) begin
        if (!k.acked[d]) continue;
        if (k.ack_time[d] < request.t_in) surely_acked[d] = 1;
        else if (k.ack_time[d] < request.t_out && !(isolated && k.ack_time[d] >= request.t_in + 4)) begin
          maybe_acked[d] = 1;
          maybe_list.push_back(d);
        end
      end

      // A slot that no back-invalidate shows launched may be cancelled, or may have launched
      // before this decision once its direct requests had completed. Without direct requests to
      // drain, it launches two cycles after the entry's decision, so a read that the pins show
      // decided after another request that surely followed the entry, or one at the pins when
      // the entry's request was about to leave, finds it launched. With them, it launches once
      // the last completion is seen, so a read at the pins from that completion's cycle on finds
      // it launched.
      drained = 1;
      last_completion = -1;
      for (int i = 0; i < DRAIN_LIMIT; i++) begin
        rsf_request direct;
        if (k.drain[i] < 0) continue;
        direct = by_serial[k.drain[i]];
        if (direct.t_cpl < 0 || direct.t_cpl >= request.t_out) drained = 0;
        if (direct.t_cpl > last_completion) last_completion = direct.t_cpl;
      end
      if (k.drain[0] < 0)
        surely_launched = decided_between(banks[request.bank], k.start_serial, request) ||
                          request.t_in >= k.t_start_out - 2;
      else surely_launched = drained && request.t_in >= last_completion;
      if (k.launched) launch_options.push_back(1);
      else begin
        if (!surely_launched) launch_options.push_back(0);
        if (drained) launch_options.push_back(1);
      end

      for (int subset = 0; subset < (1 << maybe_list.size()); subset++) begin
        logic [7:0] unacked;
        unacked = k.presence & ~surely_acked;
        foreach (maybe_list[i]) if (subset[i]) unacked[maybe_list[i]] = 0;
        foreach (launch_options[l]) begin
          outcome_t o;
          set_t t;
          entry_t entry;
          int way;
          o = start;
          t = s;
          way = free_way;
          o.row = ROW_RESTORE;
          if (free_way < 0) begin
            way = lru_victim(t.lru);
            o.row = ROW_RESTORE_EVICT;
            enter_slot(o, t, request.set_index, way, free_slot);
          end
          entry = k.victim;
          entry.valid = 1;
          entry.presence = unacked | self_bit;
          entry.count = count_up(k.victim.count);
          if (request.opcode == OP_READ_UNIQUE) entry.state = STATE_UNIQUE;
          put_entry(t, way, entry);
          t.lru = lru_touch(t.lru, way);
          // The presence holds the requester, so a restore goes direct or to home and is never
          // forwarded.
          o.dest = ((entry.presence & ~self_bit) == 0 && direct_ok) ? int'(DEST_MC) : int'(DEST_HA);
          o.row = (free_way < 0) ? ROW_RESTORE_EVICT : ROW_RESTORE;
          o.restored_slot = buffer_slot;
          if (!launch_options[l]) begin
            o.cancelled = 1;
            o.slots_after[buffer_slot] = empty_slot();
          end else begin
            o.slots_after[buffer_slot].restored = 1;
            if (!k.launched) begin
              o.slots_after[buffer_slot].launched = 1;
              o.slots_after[buffer_slot].launch_assumed = 1;
              o.slots_after[buffer_slot].launch_mark = binv_credit_cycles;
              o.slots_after[buffer_slot].t_launch_by = request.t_out;
            end
          end
          o.set_after = t;
          results.push_back(o);
        end
      end
    endfunction

    function void decide(set_t s, slot_t slots [VICTIM_SLOTS], rsf_request request, logic [3:0] ctrl, bit slot_free,
                         ref outcome_t results [$]);
      if (final_revision) decide_final(s, slots, request, ctrl, slot_free, results);
      else decide_base(s, slots, request, ctrl, slot_free, results);
    endfunction

    // The operation that ends a slot: the engine's final write, or the free operation
    function void end_slot(rsf_world world, int k, output bit corrected, output bit uncorrected);
      set_t s;
      int set_index;
      set_index = world.slots[k].set_index;
      s = world.get_set(set_index);
      if (final_revision) begin
        ecc_read(s, corrected, uncorrected);
        world.slots[k] = empty_slot();
      end else begin
        final_write(s, world.slots[k], corrected, uncorrected);
      end
      world.put_set(set_index, s);
    endfunction

    // True when request reached its bank while another request of the bank was still undecided,
    // or may have waited behind an earlier request of its channel. Only the pins are seen, so a
    // request counts as undecided until it left the slice.
    function bit met_undecided(rsf_bank_model bank, rsf_request request);
      foreach (bank.recent[i])
        if (bank.recent[i] != request && !bank.recent[i].dropped && bank.recent[i].t_out > request.t_in) return 1;
      if (request.behind_channel) return 1;
      foreach (bank.order[i]) begin
        if (bank.order[i].t_in > request.t_in) break;
        if (bank.order[i] != request && !bank.order[i].dropped && bank.order[i].t_in == request.t_in) return 1;
      end
      return 0;
    endfunction

    // True when the pins show that some request of the bank was decided after the request with
    // serial first and before request. The model takes a bank's requests in the order in which
    // they reached the pins, but requests from two channels may reach the bank in either order,
    // so only the order within one channel, or a request that left before the other arrived,
    // is certain.
    function bit decided_between(rsf_bank_model bank, int first, rsf_request request);
      rsf_request entry;
      if (first < 0 || !by_serial.exists(first)) return 0;
      entry = by_serial[first];
      foreach (bank.recent[i]) begin
        rsf_request other;
        bit after_entry;
        bit before_request;
        other = bank.recent[i];
        if (other == entry || other == request || other.dropped) continue;
        after_entry = (other.channel == entry.channel && other.t_in > entry.t_in) ||
                      (entry.t_out >= 0 && entry.t_out <= other.t_in);
        before_request = (other.channel == request.channel && other.t_in < request.t_in) ||
                         (other.t_out >= 0 && other.t_out <= request.t_in);
        if (after_entry && before_request) return 1;
      end
      return 0;
    endfunction

    // True when another slot's free operation may have been in flight as request reached its bank
    function bit met_operation(rsf_bank_model bank, rsf_request request, int slot);
      if (!final_revision) return 0;
      foreach (bank.binvs[i])
        if (bank.binvs[i].slot != slot && bank.binvs[i].t_ack >= 0 && bank.binvs[i].t_ack < request.t_in &&
            bank.binvs[i].t_ack >= request.t_in - OPERATION_WINDOW)
          return 1;
      return 0;
    endfunction

    // Slots to end ahead of request, one mask for each outcome that the order can change. A slot
    // collected no later than another is freed by the same free operation or an earlier one, so the
    // choices are cuts in the order of the last acknowledgements. A free operation matters to the
    // request only through the buffer compare of its region or the lowest free slot, and of the cuts
    // that give one outcome the shortest is kept. A later request ends the slots that it leaves.
    function void end_choices(rsf_bank_model bank, rsf_world world, rsf_request request, int must, int either_list [$],
                              ref int masks [$]);
      int order [$];
      int region_slot;
      int mask;
      bit need;
      bit injecting;
      longint latest_must;
      int seen [$];
      masks.delete();

      // take every order in the base, whose final write changes the set
      if (!final_revision) begin
        int chosen [$];
        foreach (either_list[i])
          if (request.set_index == world.slots[either_list[i]].set_index ||
              (is_read(request.opcode) && needs_slot(world, request)))
            chosen.push_back(either_list[i]);
        for (int subset = 0; subset < (1 << chosen.size()); subset++) begin
          mask = must;
          foreach (chosen[i]) if (subset[i]) mask |= 1 << chosen[i];
          masks.push_back(mask);
        end
        return;
      end

      // end every slot collected no later than one that is ended for certain
      latest_must = -1;
      for (int k = 0; k < VICTIM_SLOTS; k++)
        if (must[k] && world.slots[k].t_last_ack > latest_must) latest_must = world.slots[k].t_last_ack;
      foreach (either_list[i]) begin
        int k;
        int at;
        k = either_list[i];
        if (world.slots[k].t_last_ack <= latest_must) begin
          must |= 1 << k;
          continue;
        end
        at = order.size();
        foreach (order[j])
          if (at == order.size() && world.slots[order[j]].t_last_ack > world.slots[k].t_last_ack) at = j;
        order.insert(at, k);
      end

      // find the slot in the compare for this region
      region_slot = -1;
      if (is_read(request.opcode) || request.opcode == OP_WRITE_BACK)
        foreach (order[i])
          if (!world.slots[order[i]].restored && world.slots[order[i]].region == request.region) region_slot = order[i];
      need = is_read(request.opcode) && needs_slot(world, request);

      // A free operation ahead of the request may take an armed injection, so every order is kept.
      injecting = inject_armed && inject_bank == bank.index && request.t_in >= inject_t_effective;

      // cut the order after each cycle of acknowledgements
      mask = must;
      for (int cut = 0; cut <= order.size(); cut++) begin
        int lowest;
        int feature;
        bit known;
        if (cut > 0) mask |= 1 << order[cut - 1];
        if (cut > 0 && cut < order.size() &&
            world.slots[order[cut]].t_last_ack == world.slots[order[cut - 1]].t_last_ack)
          continue;
        lowest = VICTIM_SLOTS;
        if (need)
          for (int k = VICTIM_SLOTS - 1; k >= 0; k--) if (!world.slots[k].busy || mask[k]) lowest = k;
        feature = injecting ? cut : lowest * 2 + ((region_slot >= 0 && mask[region_slot]) ? 1 : 0);
        known = 0;
        foreach (seen[i]) if (seen[i] == feature) known = 1;
        if (known) continue;
        seen.push_back(feature);
        masks.push_back(mask);
      end
    endfunction

    // States that hold one victim value in slot k
    function void expand_slot(rsf_world world, int k, ref rsf_world states [$]);
      if (world.slots[k].values == 0) begin
        states.push_back(world);
        return;
      end
      for (int i = 0; i <= world.slots[k].values; i++) begin
        rsf_world one;
        slot_t x;
        one = world.copy();
        x = one.slots[k];
        put_victim(x, (i == 0) ? world.slots[k].victim : world.slots[k].value[i - 1]);
        one.slots[k] = x;
        states.push_back(one);
      end
    endfunction

    // States that hold one value in each entry and slot that the decision of request reads
    function void expand(rsf_world world, rsf_request request, ref rsf_world states [$]);
      rsf_world pool [$];
      pool.push_back(world);
      for (int k = 0; k < VICTIM_SLOTS; k++) begin
        rsf_world more [$];
        if (!world.slots[k].busy || world.slots[k].values == 0 || world.slots[k].restored ||
            world.slots[k].region != request.region)
          continue;
        foreach (pool[i]) expand_slot(pool[i], k, more);
        pool = more;
      end
      foreach (pool[i]) expand_set(pool[i], request, states);
    endfunction

    // The entries of the request's set that its decision reads: those that may hold its tag, those
    // that differ in validity or tag, and the pseudo-LRU victim
    function void expand_set(rsf_world world, rsf_request request, ref rsf_world states [$]);
      set_t s;
      int ways [$];
      int total;
      if (!is_coherent(request.opcode) || !world.sets.exists(request.set_index)) begin
        states.push_back(world);
        return;
      end
      s = world.sets[request.set_index].value;
      for (int w = 0; w < NUM_WAYS; w++) begin
        bit read;
        if (s.values[w] == 0) continue;
        read = (w == lru_victim(s.lru));
        for (int i = 0; i <= s.values[w]; i++) begin
          entry_t value;
          value = (i == 0) ? s.entry[w] : s.value[w][i - 1];
          if (value.valid != s.entry[w].valid || value.tag != s.entry[w].tag ||
              (value.valid && value.tag == request.region[39:8]))
            read = 1;
        end
        if (read) ways.push_back(w);
      end
      if (ways.size() == 0) begin
        states.push_back(world);
        return;
      end

      // one state for each choice of values
      total = 1;
      foreach (ways[i]) total *= s.values[ways[i]] + 1;
      for (int n = 0; n < total; n++) begin
        rsf_world one;
        set_t t;
        int rest;
        t = s;
        rest = n;
        foreach (ways[i]) begin
          int pick;
          pick = rest % (s.values[ways[i]] + 1);
          rest = rest / (s.values[ways[i]] + 1);
          put_entry(t, ways[i], (pick == 0) ? s.entry[ways[i]] : s.value[ways[i]][pick - 1]);
        end
        one = world.copy();
        one.put_set(request.set_index, t);
        states.push_back(one);
      end
    endfunction

    // Fold states that differ in the values of one entry or of one silent slot. A state whose slot
    // is free where another, equal otherwise, holds it collected is dropped, because the collected
    // slot is still freed ahead of every later request that the free slot would change.
    function void merge_states(ref rsf_world states [$]);
      bit merged;
      if (!final_revision) return;
      do begin
        merged = 0;
        for (int i = 0; i < states.size(); i++) begin
          for (int j = states.size() - 1; j > i; j--) begin
            int set_index;
            int way;
            int slot;
            int forward;
            int backward;
            forward = states[i].slot_relation(states[j], slot);
            backward = (forward == 2) ? states[j].slot_relation(states[i], way) : 2;
            if (forward == 2 && backward != 1) continue;
            case (states[i].set_difference_of(states[j], set_index, way))
              0: begin
                if (forward == 3 && !states[i].absorb_slot(states[j], slot)) continue;
                if (forward == 2) states[i] = states[j];
                states.delete(j);
                merged = 1;
              end
              1: begin
                if (forward == 0 && states[i].absorb(states[j], set_index, way)) begin
                  states.delete(j);
                  merged = 1;
                end
              end
              default: ;
            endcase
          end
        end
      end while (merged);
    endfunction

    // Decide a request against every state that the pins allow, and keep the states that give
    // what the pins show. A slot whose last acknowledgement came at cycle t is ended before every
    // request at the pins after t, and after every request at the pins by t, except where the
    // request met an undecided request or operation at its bank: then both orders are allowed.
    function void evaluate(rsf_bank_model bank, rsf_request request);
      logic [3:0] ctrl_list [$];
      bit slot_list [$];
      rsf_world fit_world [$];
      outcome_t fit_outcome [$];
      int fit_mask [$];
      int fit_corrected [$];
      int fit_uncorrected [$];
      int fit_end_set [$];
      outcome_t nominal;
      bit have_nominal;
      bit either;
      bit window;
      bit any_collected;
      int side;
      rsf_world candidates [$];
      rsf_world next [$];

      check_order_between_channels(bank, request);
      ctrl_options(request, ctrl_list);
      if (request.dest == int'(DEST_MC)) slot_list.push_back(1);
      else slot_options(bank, request, slot_list);

      have_nominal = 0;
      either = 0;
      window = 0;
      any_collected = 0;
      foreach (bank.worlds[w]) expand(bank.worlds[w], request, candidates);
      foreach (candidates[w]) begin
        rsf_world world;
        int must;
        int free_list [$];
        int end_masks [$];
        world = candidates[w];
        must = 0;
        if (verbose > 2)
          for (int k = 0; k < slot_count(); k++)
            if (world.slots[k].busy)
              $display("model: state %0d slot %0d %010h presence %02h sent %02h acked %02h last %0d, met %0d, for %s", w, k,
                       world.slots[k].region, world.slots[k].presence, world.slots[k].sent, world.slots[k].acked,
                       world.slots[k].t_last_ack, met_undecided(bank, request), request.describe());
        for (int k = 0; k < slot_count(); k++) begin
          longint acked;
          if (!collected(world.slots[k])) continue;
          any_collected = 1;
          acked = world.slots[k].t_last_ack;
          if (request.t_in > acked && !met_operation(bank, request, k)) must |= 1 << k;
          else if (request.t_in > acked || (request.t_out > acked && met_undecided(bank, request))) begin
            either = 1;
            if (world.slots[k].region == request.region ||
                (!final_revision && world.slots[k].pending_region == request.region))
              window = 1;
            free_list.push_back(k);
          end
        end

        end_choices(bank, world, request, must, free_list, end_masks);
        if (verbose > 2 && (must != 0 || free_list.size() > 0))
          $display("model: %s meets the end of slots %02h for certain and %0d others maybe in state %0d, %0d orders kept",
                   request.describe(), must, free_list.size(), w, end_masks.size());
        foreach (end_masks[m]) begin
          rsf_world start;
          int mask;
          int corrected_ops;
          int uncorrected_ops;
          int end_set;
          mask = end_masks[m];
          start = world;
          corrected_ops = 0;
          uncorrected_ops = 0;
          end_set = -1;
          if (mask != 0) begin
            start = world.copy();
            for (int k = 0; k < slot_count(); k++) begin
              bit corrected;
              bit uncorrected;
              if (!mask[k]) continue;
              if (end_set < 0) end_set = start.slots[k].set_index;
              end_slot(start, k, corrected, uncorrected);
              corrected_ops += corrected;
              uncorrected_ops += uncorrected;
            end
          end
          foreach (ctrl_list[c]) begin
            foreach (slot_list[f]) begin
              outcome_t results [$];
              decide(start.get_set(request.set_index), start.slots, request, ctrl_list[c], slot_list[f], results);
              foreach (results[r]) begin
                bit duplicate;
                if (!have_nominal) begin
                  nominal = results[r];
                  have_nominal = 1;
                end
                if (!outcome_matches(results[r], request)) continue;
                duplicate = 0;
                foreach (fit_world[i])
                  if (fit_world[i] == start && same_set(fit_outcome[i].set_after, results[r].set_after) &&
                      fit_outcome[i].entered == results[r].entered &&
                      fit_outcome[i].corrected == results[r].corrected &&
                      fit_outcome[i].uncorrected == results[r].uncorrected) begin
                    duplicate = 1;
                    for (int k = 0; k < VICTIM_SLOTS; k++)
                      if (!same_slot(fit_outcome[i].slots_after[k], results[r].slots_after[k])) duplicate = 0;
                  end
                if (duplicate) continue;
                fit_world.push_back(start);
                fit_outcome.push_back(results[r]);
                fit_mask.push_back(mask);
                fit_corrected.push_back(corrected_ops + results[r].corrected);
                fit_uncorrected.push_back(uncorrected_ops + results[r].uncorrected);
                fit_end_set.push_back(end_set);
              end
            end
          end
        end
      end

      request.processed = 1;
      bank.recent.push_back(request);
      if (bank.recent.size() > 24) void'(bank.recent.pop_front());
      if (either) begin
        either_side_count++;
        request.either_side = 1;
      end
      if (window) window_hits++;

      if (fit_world.size() == 0) begin
        fail($sformatf("%s went to %s, the decision table gives %s", request.describe(),
                       dest_name(request.dest), outcome_text(nominal, bank)));
        // Carry on from an outcome that the pins show, so that one fault is reported once.
        resync(bank, request, fit_world, fit_outcome, fit_mask);
        if (fit_world.size() == 0) begin
          fit_world.push_back(bank.worlds[0]);
          fit_outcome.push_back(nominal);
          fit_mask.push_back(0);
        end
        fit_corrected.delete();
        fit_uncorrected.delete();
        fit_end_set.delete();
        foreach (fit_world[i]) begin
          fit_corrected.push_back(fit_outcome[i].corrected);
          fit_uncorrected.push_back(fit_outcome[i].uncorrected);
          fit_end_set.push_back(-1);
        end
      end else if (fit_world.size() > 1) begin
        alternatives_used++;
      end

      // The states that remain
      foreach (fit_world[i]) begin
        rsf_world world;
        bit duplicate;
        world = (fit_world.size() == 1) ? fit_world[i] : fit_world[i].copy();
        world.put_set(request.set_index, fit_outcome[i].set_after);
        world.slots = fit_outcome[i].slots_after;
        if (fit_outcome[i].entered >= 0) begin
          world.slots[fit_outcome[i].entered].t_start_in = request.t_in;
          world.slots[fit_outcome[i].entered].t_start_out = request.t_out;
          world.slots[fit_outcome[i].entered].start_serial = request.serial;
          world.slots[fit_outcome[i].entered].launch_mark = binv_credit_cycles;
          fill_drain(bank, request, world.slots[fit_outcome[i].entered]);
        end
        if (injection_due(bank, request.t_in, request.t_out)) begin
          set_t s;
          int target_set;
          target_set = (fit_end_set[i] >= 0) ? fit_end_set[i] : request.set_index;
          s = world.get_set(target_set);
          inject_into(s);
          world.put_set(target_set, s);
        end
        duplicate = 0;
        foreach (next[j]) if (next[j].same_as(world)) duplicate = 1;
        if (!duplicate) next.push_back(world);
      end
      merge_states(next);
      if (injection_due(bank, request.t_in, request.t_out)) begin
        inject_armed = 0;
        injections_done++;
        if (verbose > 0)
          $display("model: injection into bank %0d for %s target %0d double %0d", bank.index, request.describe(),
                   inject_target, inject_double);
      end
      if (next.size() > MAX_WORLDS) begin
        fail($sformatf("bank %0d: %0d states fit the pins after %s; the bench keeps %0d", bank.index,
                       next.size(), request.describe(), MAX_WORLDS));
        while (next.size() > MAX_WORLDS) void'(next.pop_back());
      end
      bank.worlds = next;
      if (next.size() > most_worlds) most_worlds = next.size();

      // counts, from the outcomes that fit
      begin
        int corrected_low;
        int corrected_high;
        int uncorrected_low;
        int uncorrected_high;
        corrected_low = 2;
        corrected_high = 0;
        uncorrected_low = 2;
        uncorrected_high = 0;
        foreach (fit_corrected[i]) begin
          if (fit_corrected[i] < corrected_low) corrected_low = fit_corrected[i];
          if (fit_corrected[i] > corrected_high) corrected_high = fit_corrected[i];
          if (fit_uncorrected[i] < uncorrected_low) uncorrected_low = fit_uncorrected[i];
          if (fit_uncorrected[i] > uncorrected_high) uncorrected_high = fit_uncorrected[i];
        end
        count_range(corrected_low, corrected_high, uncorrected_low, uncorrected_high);
      end

      request.row = fit_outcome[0].row;
      side = -1;
      if (any_collected) side = (fit_mask[0] != 0) ? 1 : 0;
      request.final_side = side;
      checked_count++;
      if (request.dest >= 0 && request.dest < 3) dest_count[request.dest]++;
      if (request.row >= 0) row_count[request.row]++;
      if (fit_outcome[0].restored_slot >= 0) begin
        restores++;
        if (fit_outcome[0].cancelled) cancels++;
      end
      if (fit_outcome[0].entered >= 0 && verbose > 0)
        $display("model: bank %0d %010h enters slot %0d for %s", bank.index,
                 fit_outcome[0].slots_after[fit_outcome[0].entered].region, fit_outcome[0].entered,
                 request.describe());

      if (fit_outcome[0].row == ROW_MISS_EVICT || fit_outcome[0].row == ROW_MISS_BUSY ||
          fit_outcome[0].row == ROW_RESTORE_EVICT || fit_outcome[0].row == ROW_RESTORE_BUSY) begin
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

      advance(bank);
      if (verbose > 1) $display("model: %s as %s, %0d states", request.describe(), row_name(request.row),
                                bank.worlds.size());
      if (verbose > 3 && bank.worlds.size() > 4) show_states(bank);
    endfunction

    function void show_states(rsf_bank_model bank);
      foreach (bank.worlds[w]) begin
        string text;
        text = $sformatf("model: bank %0d state %0d events %0d:", bank.index, w, bank.worlds[w].event_next);
        for (int k = 0; k < slot_count(); k++) begin
          slot_t x;
          x = bank.worlds[w].slots[k];
          if (x.busy)
            text = {text, $sformatf(" [%0d %010h p%02h s%02h a%02h l%0d%0d r%0d]", k, x.region, x.presence, x.sent, x.acked,
                                    x.launched, x.launch_assumed, x.restored)};
        end
        $display("%s", text);
      end
    endfunction

    // Direct requests to the victim that the tracker may still hold when the victim enters its slot
    function void fill_drain(rsf_bank_model bank, rsf_request request, ref slot_t k);
      int count;
      count = 0;
      foreach (bank.directs[i]) begin
        rsf_request direct;
        direct = bank.directs[i];
        if (direct == request || !direct.processed || direct.region != k.region) continue;
        if (direct.t_cpl >= 0 && direct.t_cpl < request.t_in) continue;
        if (count < DRAIN_LIMIT) k.drain[count] = direct.serial;
        count++;
      end
      if (count > DRAIN_LIMIT) fail($sformatf("bank %0d: more direct requests to %010h than the tracker holds",
                                              bank.index, k.region));
    endfunction

    // Outcomes outside what the specification allows, tried only to follow the slice after a failure
    function void resync(rsf_bank_model bank, rsf_request request, ref rsf_world fit_world [$],
                         ref outcome_t fit_outcome [$], ref int fit_mask [$]);
      foreach (bank.worlds[w]) begin
        for (int mask = 0; mask < (1 << slot_count()); mask++) begin
          rsf_world start;
          bit usable;
          usable = 1;
          for (int k = 0; k < slot_count(); k++) if (mask[k] && !collected(bank.worlds[w].slots[k])) usable = 0;
          if (!usable) continue;
          start = bank.worlds[w];
          if (mask != 0) begin
            start = start.copy();
            for (int k = 0; k < slot_count(); k++) begin
              bit corrected;
              bit uncorrected;
              if (mask[k]) end_slot(start, k, corrected, uncorrected);
            end
          end
          foreach (ctrl_versions[c]) begin
            for (int slot_free = 1; slot_free >= 0; slot_free--) begin
              outcome_t results [$];
              decide(start.get_set(request.set_index), start.slots, request, ctrl_versions[c].value, slot_free[0],
                     results);
              foreach (results[r]) begin
                if (outcome_matches(results[r], request)) begin
                  fit_world.push_back(start);
                  fit_outcome.push_back(results[r]);
                  fit_mask.push_back(mask);
                  return;
                end
              end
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
            fail($sformatf("%s and %s both need an eviction from two channels at once",
                           request.describe(), other.describe()));
          end
        end
      end
    endfunction

    // A read that misses, or hits the victim buffer, in a full set
    function bit needs_slot(rsf_world world, rsf_request request);
      set_t s;
      s = world.get_set(request.set_index);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (!s.entry[w].valid) return 0;
        if (s.entry[w].tag == request.region[39:8]) return 0;
      end
      return 1;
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
        advance(bank);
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

    // End the slots whose last acknowledgement came before now once no request is left to
    // decide, then merge the states that have become equal.
    function void settle_bank(rsf_bank_model bank, longint t);
      rsf_world kept [$];
      int first_set;
      longint first_ack;
      foreach (bank.order[i]) if (!bank.order[i].dropped) return;
      advance(bank);
      first_set = -1;
      first_ack = -1;
      foreach (bank.worlds[w]) begin
        for (int k = 0; k < slot_count(); k++) begin
          if (collected(bank.worlds[w].slots[k]) && bank.worlds[w].slots[k].t_last_ack < t) begin
            bit corrected;
            bit uncorrected;
            if (w == 0 && first_set < 0) begin
              first_set = bank.worlds[w].slots[k].set_index;
              first_ack = bank.worlds[w].slots[k].t_last_ack;
            end
            end_slot(bank.worlds[w], k, corrected, uncorrected);
            if (w == 0) count_range(corrected, corrected, uncorrected, uncorrected);
          end
        end
      end
      if (first_set >= 0 && injection_due(bank, first_ack + 1, first_ack + 1)) begin
        foreach (bank.worlds[w]) begin
          set_t s;
          s = bank.worlds[w].get_set(first_set);
          inject_into(s);
          bank.worlds[w].put_set(first_set, s);
        end
        inject_armed = 0;
        injections_done++;
      end
      foreach (bank.worlds[w]) begin
        bit duplicate;
        duplicate = 0;
        foreach (kept[j]) if (kept[j].same_as(bank.worlds[w])) duplicate = 1;
        if (!duplicate) kept.push_back(bank.worlds[w]);
      end
      merge_states(kept);
      bank.worlds = kept;
      advance(bank);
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
    function void settle(longint t);
      now = t;
      for (int b = 0; b < num_banks; b++) begin
        process_bank(banks[b]);
        settle_bank(banks[b], t);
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
      foreach (banks[bank_index].worlds[w]) if (banks[bank_index].worlds[w].any_busy()) return 1;
      return 0;
    endfunction

    function bit any_engine_busy();
      for (int b = 0; b < num_banks; b++) if (engine_busy(b)) return 1;
      return 0;
    endfunction

    function int busy_slots(int bank_index);
      int total;
      total = 0;
      for (int k = 0; k < VICTIM_SLOTS; k++) total += banks[bank_index].worlds[0].slots[k].busy;
      return total;
    endfunction

    function int states(int bank_index);
      return banks[bank_index].worlds.size();
    endfunction

    // Pin events that no state has been able to take yet
    function int binvs_unmatched();
      int total;
      total = 0;
      for (int b = 0; b < num_banks; b++) begin
        int fewest;
        fewest = banks[b].events.size();
        foreach (banks[b].worlds[w])
          if (banks[b].events.size() - banks[b].worlds[w].event_next < fewest)
            fewest = banks[b].events.size() - banks[b].worlds[w].event_next;
        total += fewest;
      end
      return total;
    endfunction

    // Slot of the victim buffer that holds region in the compare, or -1
    function int buffered(logic [39:0] region);
      rsf_bank_model bank;
      bank = banks[bank_of(region, num_banks)];
      for (int k = 0; k < slot_count(); k++)
        if (bank.worlds[0].slots[k].busy && !bank.worlds[0].slots[k].restored &&
            bank.worlds[0].slots[k].region == region)
          return k;
      return -1;
    endfunction

    function slot_t slot_state(int bank_index, int k);
      return banks[bank_index].worlds[0].slots[k];
    endfunction

    function logic [39:0] pending_region(int bank_index);
      if (final_revision || !banks[bank_index].worlds[0].slots[0].busy) return '0;
      return banks[bank_index].worlds[0].slots[0].pending_region;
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
      $display("model: %0d requests checked (mc %0d, ofw %0d, ha %0d), %0d back-invalidates, %0d with alternatives, %0d free to meet a slot's end on either side, %0d left unchecked by resets",
               checked_count, dest_count[DEST_MC], dest_count[DEST_OFW], dest_count[DEST_HA],
               dest_count[DEST_BINV], alternatives_used, either_side_count, unchecked_count);
      $display("model: at most %0d bank states at once, %0d dropped by later pins, %0d restores, %0d of them cancels",
               most_worlds, worlds_dropped, restores, cancels);
    endfunction
  endclass

endpackage
