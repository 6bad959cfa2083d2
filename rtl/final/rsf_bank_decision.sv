// Decision of one bank operation

module rsf_bank_decision
  import rsf_pkg::*;
#(
  parameter int BANK_INDEX = 0,
  parameter int VICTIM_SLOTS = 4
) (
  input  logic                                  free_op,
  input  logic [OPCODE_W-1:0]                   opcode,
  input  logic [DIE_W-1:0]                      die,
  input  logic [TAG_W-1:0]                      tag,
  input  logic [NUM_WAYS-1:0][ENTRY_DATA_W-1:0] entries,
  input  logic [NUM_WAYS-1:0]                   entry_uncorrectable,
  input  logic [REPL_DATA_W-1:0]                repl,
  input  logic                                  repl_uncorrectable,
  input  logic                                  filter_valid,
  input  logic                                  direct_en,
  input  logic                                  forward_en,
  input  logic                                  restore_dis,
  input  logic                                  tracker_full,
  input  logic [2:0]                            tracker_slot,
  input  logic [VICTIM_SLOTS-1:0]               buffer_hit,
  input  logic                                  slot_free,
  input  logic [DIE_W-1:0]                      buffer_owner,
  input  logic [1:0]                            buffer_state,
  input  logic [COUNT_W-1:0]                    buffer_count,
  input  logic [NUM_DIES-1:0]                   buffer_unacked,
  output logic [NUM_WAYS-1:0]                   modify,
  output logic [ENTRY_DATA_W-1:0]               next_entry,
  output logic [6:0]                            next_lru,
  output logic                                  next_poison,
  output logic [1:0]                            dest,
  output logic [5:0]                            route,
  output logic                                  direct,
  output logic                                  evict,
  output logic [ENTRY_DATA_W-1:0]               victim_entry,
  output logic                                  restore
);

  logic                    is_read;
  logic                    is_unique;
  logic                    is_write_back;
  logic                    is_clean_drop;
  logic                    is_lookup;
  logic [NUM_DIES-1:0]     requester;
  logic [6:0]              lru;
  logic                    poison;
  logic                    poisoned;
  logic [NUM_WAYS-1:0]     free;
  logic [NUM_WAYS-1:0]     hit;
  logic [NUM_WAYS-1:0]     only_requester;
  logic [NUM_WAYS-1:0]     one_other;
  logic [NUM_WAYS-1:0][DIE_W-1:0] other_die;
  logic [NUM_DIES-1:0]     hit_presence;
  logic [DIE_W-1:0]        hit_owner;
  logic [1:0]              hit_state;
  logic [COUNT_W-1:0]      hit_count;
  logic                    hit_saturated;
  logic [COUNT_W-1:0]      read_count;
  logic [COUNT_W-1:0]      release_count;
  logic [ENTRY_DATA_W-1:0] read_entry;
  logic [ENTRY_DATA_W-1:0] release_entry;
  logic                    buffered;
  logic                    usable;
  logic                    normal;
  logic                    any_hit;
  logic                    hit_only_requester;
  logic                    hit_one_other;
  logic [DIE_W-1:0]        hit_other_die;
  logic                    buffer_only_requester;
  logic                    set_full;
  logic [NUM_WAYS-1:0]     allocate_way;
  logic [NUM_WAYS-1:0]     target_way;
  logic                    direct_allowed;
  logic                    forward_allowed;
  logic                    buffer_read;
  logic                    read_hit;
  logic                    read_allocate;
  logic                    read_evict;
  logic                    read_direct;
  logic                    read_forward;
  logic                    no_allocate;
  logic                    write_back_direct;
  logic                    release_hit;
  logic                    install;
  logic [ENTRY_DATA_W-1:0] allocate_entry;
  logic                    touch;
  logic [NUM_WAYS-1:0]     touch_way;
  logic [2:0]              lru_victim;
  logic [6:0]              touched_lru;
  logic [NUM_WAYS-1:0]     lru_victim_select;

  // Decode the request
  assign is_read = (opcode == OP_READ_SHARED) || (opcode == OP_READ_UNIQUE);
  assign is_unique = opcode == OP_READ_UNIQUE;
  assign is_write_back = opcode == OP_WRITE_BACK;
  assign is_clean_drop = opcode == OP_CLEAN_DROP;
  assign is_lookup = ~free_op & (is_read | is_write_back | is_clean_drop);

  always_comb begin
    for (int index = 0; index < NUM_DIES; index++) begin
      requester[index] = die == DIE_W'(index);
    end
  end

  // Replacement word fields
  assign lru = repl[REPL_LRU_LSB +: 7];
  assign poison = repl[REPL_POISON_BIT];
  assign poisoned = poison | repl_uncorrectable | (|entry_uncorrectable);

  // Look up every way
  for (genvar way = 0; way < NUM_WAYS; way++) begin : gen_way
    rsf_bank_way u_way (
      .entry_tag     (entries[way][ENTRY_TAG_LSB +: TAG_W]),
      .state         (entries[way][ENTRY_STATE_LSB +: 2]),
      .presence      (entries[way][ENTRY_PRESENCE_LSB +: NUM_DIES]),
      .tag           (tag),
      .requester     (requester),
      .free          (free[way]),
      .hit           (hit[way]),
      .only_requester(only_requester[way]),
      .one_other     (one_other[way]),
      .other_die     (other_die[way])
    );
  end

  // A buffer hit comes from the registered compare and goes before the set
  assign buffered = |buffer_hit;
  assign usable = is_lookup & ~poisoned;
  assign normal = usable & ~buffered;

  // Combine the ways
  always_comb begin
    hit_other_die = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      hit_other_die = hit_other_die | (hit[way] ? other_die[way] : '0);
    end
  end

  assign any_hit = |hit;
  assign hit_only_requester = |(hit & only_requester);
  assign hit_one_other = |(hit & one_other);
  assign set_full = ~|free;

  // A restored presence always holds the requester, so a restore goes direct
  // when no other die is left and to home otherwise, never forwarded
  assign buffer_only_requester = (buffer_unacked & ~requester) == '0;

  // Pick the lowest free way, or the pseudo-LRU victim in a full set
  always_comb begin
    allocate_way = '0;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (free[way]) begin
        allocate_way = NUM_WAYS'(1) << way;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      lru_victim_select[way] = lru_victim == 3'(way);
    end
  end

  assign target_way = set_full ? lru_victim_select : allocate_way;

  // Classify the lookup
  assign direct_allowed = filter_valid & direct_en & ~tracker_full;
  assign forward_allowed = filter_valid & forward_en;
  assign buffer_read = usable & is_read & buffered;
  assign restore = buffer_read & (~set_full | slot_free) & ~restore_dis;
  assign read_hit = normal & is_read & any_hit;
  assign read_allocate = normal & is_read & ~any_hit & ~set_full;
  assign read_evict = normal & is_read & ~any_hit & set_full & slot_free;
  assign evict = read_evict | (restore & set_full);
  assign install = restore | read_allocate | read_evict;
  assign read_direct = direct_allowed & ((read_hit & hit_only_requester) | (restore & buffer_only_requester) | read_allocate | read_evict);
  assign read_forward = forward_allowed & read_hit & hit_one_other;
  assign write_back_direct = normal & is_write_back & direct_allowed & (~any_hit | hit_only_requester);
  assign release_hit = (write_back_direct & any_hit) | (normal & is_clean_drop & any_hit & filter_valid);
  assign no_allocate = (usable & is_read & set_full & ~slot_free & (buffered | ~any_hit)) | (buffer_read & restore_dis);

  // Choose the destination and route field
  assign direct = read_direct | write_back_direct;

  always_comb begin
    if (direct) begin
      dest = DEST_MC;
      route = {tracker_slot, 3'(BANK_INDEX)};
    end else if (read_forward) begin
      dest = DEST_OFW;
      route = {3'b000, hit_other_die};
    end else begin
      dest = DEST_HA;
      route = {5'b00000, no_allocate};
    end
  end

  // Select the fields of the hit way or the hit slot. The slot's fields are
  // zero without a buffer hit, and a buffer hit never comes with a set hit.
  always_comb begin
    hit_presence = buffer_unacked;
    hit_owner = buffer_owner;
    hit_state = buffer_state;
    hit_count = buffer_count;
    for (int way = 0; way < NUM_WAYS; way++) begin
      hit_presence = hit_presence | (hit[way] ? entries[way][ENTRY_PRESENCE_LSB +: NUM_DIES] : '0);
      hit_owner = hit_owner | (hit[way] ? entries[way][ENTRY_OWNER_LSB +: DIE_W] : '0);
      hit_state = hit_state | (hit[way] ? entries[way][ENTRY_STATE_LSB +: 2] : '0);
      hit_count = hit_count | (hit[way] ? entries[way][ENTRY_COUNT_LSB +: COUNT_W] : '0);
    end
  end

  // Add the requester and count one line, also for a restore
  assign hit_saturated = hit_count == COUNT_SATURATED;
  assign read_count = hit_saturated ? hit_count : hit_count + 1'b1;
  assign read_entry = {read_count, is_unique ? STATE_UNIQUE : hit_state, hit_owner, hit_presence | requester, tag};

  // Uncount one line and free the region at zero
  assign release_count = (hit_saturated || hit_count == '0) ? hit_count : hit_count - 1'b1;
  assign release_entry = (hit_count == COUNT_W'(1)) ? '0 : {release_count, hit_state, hit_owner, hit_presence, tag};

  // Write the new entry into at most one way
  assign allocate_entry = {COUNT_W'(1), is_unique ? STATE_UNIQUE : STATE_SHARED, die, requester, tag};

  always_comb begin
    if (read_hit || restore) begin
      next_entry = read_entry;
    end else if (release_hit) begin
      next_entry = release_entry;
    end else begin
      next_entry = allocate_entry;
    end
  end

  always_comb begin
    if (read_hit || release_hit) begin
      modify = hit;
    end else if (install) begin
      modify = target_way;
    end else begin
      modify = '0;
    end
  end

  // Update the replacement state
  assign touch = read_hit | install;
  assign touch_way = read_hit ? hit : target_way;

  rsf_plru u_plru (
    .state     (lru),
    .touch     (touch),
    .touch_way (touch_way),
    .victim    (lru_victim),
    .next_state(touched_lru)
  );

  // Record poison in the word, which is re-encoded even when it was
  // uncorrectable. Its other fields are then never used for the set again.
  assign next_lru = repl_uncorrectable ? lru : touched_lru;
  assign next_poison = poisoned;

  // Take the pseudo-LRU victim's entry for the buffer
  always_comb begin
    victim_entry = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      victim_entry = victim_entry | (lru_victim_select[way] ? entries[way] : '0);
    end
  end

endmodule
