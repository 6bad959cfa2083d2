// Victim buffer of one bank

module rsf_victim_buffer
  import rsf_pkg::*;
#(
  parameter int BANK_INDEX = 0,
  parameter int VICTIM_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [REGION_W-1:0]      lookup_region,
  output logic [VICTIM_SLOTS-1:0]  lookup_hit,
  input  logic                     decide,
  input  logic [VICTIM_SLOTS-1:0]  decision_hit,
  input  logic                     evict,
  input  logic [SET_W-1:0]         victim_set,
  input  logic [ENTRY_DATA_W-1:0]  victim_entry,
  input  logic                     restore,
  input  logic                     free_done,
  output logic                     slot_free,
  output logic [DIE_W-1:0]         hit_owner,
  output logic [1:0]               hit_state,
  output logic [COUNT_W-1:0]       hit_count,
  output logic [NUM_DIES-1:0]      hit_unacked,
  input  logic [TRACKER_SLOTS-1:0] probe_match,
  input  logic [TRACKER_SLOTS-1:0] released,
  input  logic                     free_go,
  output logic                     free_request,
  output logic [SET_W-1:0]         free_set,
  input  logic                     binv_pop,
  input  logic                     binv_cpl_valid,
  input  logic [DIE_W-1:0]         binv_cpl_die,
  input  logic [1:0]               binv_cpl_slot,
  output logic                     busy_any,
  output logic                     binv_valid,
  output logic [FLIT_W-1:0]        binv_flit
);

  // Slot control, ungated with the synchronous reset
  logic [VICTIM_SLOTS-1:0]                      busy;
  logic [VICTIM_SLOTS-1:0]                      launched;
  logic [VICTIM_SLOTS-1:0]                      restored;
  logic [VICTIM_SLOTS-1:0]                      freeing;
  logic [VICTIM_SLOTS-1:0]                      entered;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        unacked;
  logic [VICTIM_SLOTS-1:0][3:0]                 next_die;
  logic [VICTIM_SLOTS-1:0][TRACKER_SLOTS-1:0]   row;
  logic                                         free_open;

  // Slot entries, clock-gated
  logic [VICTIM_SLOTS-1:0][REGION_W-1:0]        region;
  logic [VICTIM_SLOTS-1:0][DIE_W-1:0]           owner;
  logic [VICTIM_SLOTS-1:0][1:0]                 state;
  logic [VICTIM_SLOTS-1:0][COUNT_W-1:0]         count;

  logic [VICTIM_SLOTS-1:0]                      free_select;
  logic [VICTIM_SLOTS-1:0]                      load;
  logic [VICTIM_SLOTS-1:0]                      enter;
  logic [VICTIM_SLOTS-1:0]                      cancel;
  logic [VICTIM_SLOTS-1:0]                      mark_restored;
  logic [VICTIM_SLOTS-1:0]                      free_now;
  logic [VICTIM_SLOTS-1:0]                      ready;
  logic [VICTIM_SLOTS-1:0]                      launch;
  logic [VICTIM_SLOTS-1:0]                      collected;
  logic                                         arm;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        acknowledge;
  logic                                         sent;
  logic [3:0]                                   die_after_sent;
  logic [VICTIM_SLOTS-1:0][3:0]                 send_from;
  logic [VICTIM_SLOTS-1:0][3:0]                 next_send_from;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        to_send;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        unsent;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        offered;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        kept;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        remaining;
  logic [VICTIM_SLOTS-1:0][NUM_DIES-1:0]        candidate;
  logic [VICTIM_SLOTS-1:0]                      pick_select;
  logic [NUM_DIES-1:0]                          pick_dies;
  logic [1:0]                                   binv_slot;
  logic [DIE_W-1:0]                             binv_die;
  logic                                         next_binv_valid;
  logic [1:0]                                   next_binv_slot;
  logic [DIE_W-1:0]                             next_binv_die;
  logic [REGION_W-1:0]                          binv_region;

  // Compare the lookup with every busy slot that was not restored
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      lookup_hit[slot] = busy[slot] && !restored[slot] && (region[slot] == lookup_region);
    end
  end

  // Pick the lowest slot that is free before the decision
  always_comb begin
    free_select = '0;
    for (int slot = VICTIM_SLOTS - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        free_select = VICTIM_SLOTS'(1) << slot;
      end
    end
  end

  assign slot_free = busy != '1;
  assign enter = evict ? free_select : '0;

  // Load the lowest free slot at every decision, which keeps the late eviction
  // off the clock gate enable and off most of the slot's registers. Only busy
  // takes the eviction itself, and a slot that stays free is never read.
  assign load = decide ? free_select : '0;

  for (genvar slot = 0; slot < VICTIM_SLOTS; slot++) begin : gen_slot
    logic                entry_clk;
    logic [REGION_W-1:0] entry_region;
    logic [DIE_W-1:0]    entry_owner;
    logic [1:0]          entry_state;
    logic [COUNT_W-1:0]  entry_count;

    rsf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (load[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_region <= {victim_entry[ENTRY_TAG_LSB +: TAG_W], victim_set};
      entry_owner <= victim_entry[ENTRY_OWNER_LSB +: DIE_W];
      entry_state <= victim_entry[ENTRY_STATE_LSB +: 2];
      entry_count <= victim_entry[ENTRY_COUNT_LSB +: COUNT_W];
    end

    assign region[slot] = entry_region;
    assign owner[slot] = entry_owner;
    assign state[slot] = entry_state;
    assign count[slot] = entry_count;
  end

  // Select the hit slot's fields for a restore
  always_comb begin
    hit_owner = '0;
    hit_state = '0;
    hit_count = '0;
    hit_unacked = '0;
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      hit_owner = hit_owner | (decision_hit[slot] ? owner[slot] : '0);
      hit_state = hit_state | (decision_hit[slot] ? state[slot] : '0);
      hit_count = hit_count | (decision_hit[slot] ? count[slot] : '0);
      hit_unacked = hit_unacked | (decision_hit[slot] ? unacked[slot] : '0);
    end
  end

  // Cancel a restored slot before its launch, else take it out of the compare
  assign cancel = restore ? (decision_hit & ~launched) : '0;
  assign mark_restored = restore ? (decision_hit & launched) : '0;
  assign free_now = free_done ? freeing : '0;

  // Launch a drained slot unless the same decision cancels it. The row of a
  // slot is written at its entry, and the slot waits one cycle more, as if the
  // tracker had been probed in the cycle after the entry.
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      ready[slot] = busy[slot] && !launched[slot] && !entered[slot] && (row[slot] == '0);
    end
  end

  assign launch = ready & ~cancel;

  // Keep the first die not yet sent for each slot. Dies go out lowest first,
  // so the dies still to send are those of unacked from that die on.
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      send_from[slot] = ready[slot] ? 4'd0 : next_die[slot];
      for (int index = 0; index < NUM_DIES; index++) begin
        to_send[slot][index] = unacked[slot][index] && (4'(index) >= send_from[slot]);
        unsent[slot][index] = 4'(index) >= next_die[slot];
        offered[slot][index] = binv_valid && (binv_slot == 2'(slot)) && (binv_die == DIE_W'(index));
      end
      kept[slot] = (ready[slot] || launched[slot]) ? to_send[slot] : '0;
      remaining[slot] = kept[slot] & ~offered[slot];
    end
  end

  assign sent = binv_valid & binv_pop;
  assign die_after_sent = {1'b0, binv_die} + 4'd1;

  // Count acknowledgements only for back-invalidates already sent
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      for (int index = 0; index < NUM_DIES; index++) begin
        acknowledge[slot][index] = binv_cpl_valid && (binv_cpl_slot == 2'(slot)) && (binv_cpl_die == DIE_W'(index))
                                   && launched[slot] && !unsent[slot][index];
      end
    end
  end

  // Pick the next back-invalidate, lowest slot and then lowest die. The pick
  // takes a ready slot as launched, to keep the late cancel off the priority
  // logic, and is dropped for a cycle when that slot is cancelled. The late
  // pop from egress only takes the offered die out of the candidates.
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      candidate[slot] = sent ? remaining[slot] : kept[slot];
    end
  end

  always_comb begin
    pick_select = '0;
    next_binv_slot = '0;
    for (int slot = VICTIM_SLOTS - 1; slot >= 0; slot--) begin
      if (candidate[slot] != '0) begin
        pick_select = VICTIM_SLOTS'(1) << slot;
        next_binv_slot = 2'(slot);
      end
    end
  end

  always_comb begin
    pick_dies = '0;
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      pick_dies = pick_dies | (pick_select[slot] ? candidate[slot] : '0);
    end
    next_binv_die = '0;
    for (int index = NUM_DIES - 1; index >= 0; index--) begin
      if (pick_dies[index]) begin
        next_binv_die = DIE_W'(index);
      end
    end
  end

  assign next_binv_valid = pick_select != '0;

  // Move a slot's first unsent die past the one just taken
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      next_send_from[slot] = (sent && (binv_slot == 2'(slot))) ? die_after_sent : send_from[slot];
    end
  end

  // A launched slot with every acknowledgement in is collected
  always_comb begin
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      collected[slot] = launched[slot] && (unacked[slot] == '0) && !free_now[slot];
    end
  end

  // Arm the free operation once the one before it is decided
  assign arm = (~free_open | free_done) & (|collected);

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      launched <= '0;
      restored <= '0;
      freeing <= '0;
      entered <= '0;
      unacked <= '0;
      next_die <= '0;
      row <= '0;
      free_open <= 1'b0;
      free_request <= 1'b0;
      binv_valid <= 1'b0;
      binv_slot <= '0;
      binv_die <= '0;
    end else begin
      busy <= (busy & ~cancel & ~free_now) | enter;
      launched <= (launched | launch) & ~free_now;
      restored <= (restored | mark_restored) & ~load;
      entered <= load;
      for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
        if (load[slot]) begin
          unacked[slot] <= victim_entry[ENTRY_PRESENCE_LSB +: NUM_DIES];
        end else begin
          unacked[slot] <= unacked[slot] & ~acknowledge[slot];
        end
        if (load[slot]) begin
          row[slot] <= probe_match & ~released;
        end else begin
          row[slot] <= row[slot] & ~released;
        end
      end
      next_die <= next_send_from;
      if (arm) begin
        freeing <= collected;
      end else if (free_done) begin
        freeing <= '0;
      end
      free_open <= arm | (free_open & ~free_done);
      free_request <= arm | (free_request & ~free_go);
      binv_valid <= next_binv_valid & ~|(pick_select & cancel);
      binv_slot <= next_binv_slot;
      binv_die <= next_binv_die;
    end
  end

  assign busy_any = |busy;

  // Read and write back the set of the lowest slot that the free operation frees
  always_comb begin
    free_set = '0;
    for (int slot = VICTIM_SLOTS - 1; slot >= 0; slot--) begin
      if (freeing[slot]) begin
        free_set = region[slot][SET_W-1:0];
      end
    end
  end

  // Build the back-invalidate flit
  always_comb begin
    binv_region = '0;
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      binv_region = binv_region | ((binv_slot == 2'(slot)) ? region[slot] : '0);
    end
  end

  always_comb begin
    binv_flit = '0;
    binv_flit[OPCODE_LSB +: OPCODE_W] = OP_BACK_INVALIDATE;
    binv_flit[DIE_LSB +: DIE_W] = binv_die;
    binv_flit[REGION_LSB +: REGION_W] = binv_region;
    binv_flit[ROUTE_LSB +: 3] = 3'(BANK_INDEX);
    binv_flit[ROUTE_LSB + 3 +: 2] = binv_slot;
  end

endmodule
