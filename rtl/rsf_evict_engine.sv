// Eviction engine

module rsf_evict_engine
  import rsf_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    decide,
  input  logic                    start,
  input  logic [SET_W-1:0]        start_set,
  input  logic [TAG_W-1:0]        start_victim_tag,
  input  logic [NUM_DIES-1:0]     start_victim_presence,
  input  logic [TAG_W-1:0]        start_pending_tag,
  input  logic [DIE_W-1:0]        die,
  input  logic                    read_unique,
  input  logic                    pending_read,
  input  logic                    pending_release,
  input  logic                    victim_held,
  input  logic                    final_start,
  input  logic                    final_done,
  input  logic                    binv_pop,
  input  logic                    binv_cpl_valid,
  input  logic [DIE_W-1:0]        binv_cpl_die,
  input  logic [1:0]              binv_cpl_slot,
  output logic                    busy,
  output logic                    final_request,
  output logic [SET_W-1:0]        set,
  output logic [REGION_W-1:0]     victim_region,
  output logic [TAG_W-1:0]        pending_tag,
  output logic [ENTRY_DATA_W-1:0] install_entry,
  output logic                    binv_valid,
  output logic [FLIT_W-1:0]       binv_flit
);

  logic                engine_clk;
  logic                waiting;
  logic                sending;
  logic [TAG_W-1:0]    victim_tag;
  logic [NUM_DIES-1:0] victim_presence;
  logic [DIE_W-1:0]    pending_owner;
  logic [NUM_DIES-1:0] pending_presence;
  logic [1:0]          pending_state;
  logic [COUNT_W-1:0]  pending_count;
  logic [NUM_DIES-1:0] requester;
  logic                pending_saturated;
  logic [NUM_DIES-1:0] to_send;
  logic [NUM_DIES-1:0] outstanding;
  logic [DIE_W-1:0]    binv_die;
  logic [NUM_DIES-1:0] binv_select;
  logic [NUM_DIES-1:0] acknowledge;
  logic [NUM_DIES-1:0] send_set;
  logic [NUM_DIES-1:0] next_to_send;
  logic                next_binv_valid;
  logic [DIE_W-1:0]    next_binv_die;
  logic                launch;
  logic                collected;

  always_comb begin
    for (int index = 0; index < NUM_DIES; index++) begin
      requester[index] = die == DIE_W'(index);
      binv_select[index] = binv_die == DIE_W'(index);
      acknowledge[index] = binv_cpl_valid && (binv_cpl_slot == 2'b00) && (binv_cpl_die == DIE_W'(index));
    end
  end

  // Load the victim and pending allocation at every decision while idle, which
  // keeps the late start off the clock gate enable
  rsf_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (rst | (decide & ~busy)),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    set <= rst ? '0 : start_set;
    victim_tag <= rst ? '0 : start_victim_tag;
  end

  always_ff @(posedge engine_clk) begin
    victim_presence <= start_victim_presence;
    pending_tag <= start_pending_tag;
    pending_owner <= die;
  end

  assign victim_region = {victim_tag, set};

  // Follow the lookups to the pending region
  assign pending_saturated = pending_count == COUNT_SATURATED;

  always_ff @(posedge clk) begin
    if (start) begin
      pending_presence <= requester;
      pending_state <= read_unique ? STATE_UNIQUE : STATE_SHARED;
      pending_count <= COUNT_W'(1);
    end else if (pending_read) begin
      pending_presence <= pending_presence | requester;
      if (read_unique) begin
        pending_state <= STATE_UNIQUE;
      end
      if (!pending_saturated) begin
        pending_count <= pending_count + 1'b1;
      end
    end else if (pending_release) begin
      if (!pending_saturated && pending_count != '0) begin
        pending_count <= pending_count - 1'b1;
      end
    end
  end

  // Leave the way free when the pending count fell to zero
  assign install_entry = (pending_count == '0) ? '0 : {pending_count, pending_state, pending_owner, pending_presence, pending_tag};

  // Send back-invalidates, lowest die first
  assign launch = waiting & ~victim_held;
  assign send_set = launch ? victim_presence : to_send;
  assign next_to_send = send_set & ~((binv_valid & binv_pop) ? binv_select : '0);

  always_comb begin
    next_binv_die = '0;
    for (int index = NUM_DIES - 1; index >= 0; index--) begin
      if (next_to_send[index]) begin
        next_binv_die = DIE_W'(index);
      end
    end
  end

  assign next_binv_valid = (launch | sending) & (|next_to_send);
  assign collected = sending & ~binv_valid & (to_send == '0) & (outstanding == '0);

  // Engine state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      sending <= 1'b0;
      final_request <= 1'b0;
      to_send <= '0;
      outstanding <= '0;
      binv_valid <= 1'b0;
      binv_die <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        waiting <= 1'b1;
      end else if (final_done) begin
        busy <= 1'b0;
      end
      if (launch) begin
        waiting <= 1'b0;
        sending <= 1'b1;
      end else if (collected) begin
        sending <= 1'b0;
        final_request <= 1'b1;
      end else if (final_start) begin
        final_request <= 1'b0;
      end
      to_send <= next_to_send;
      outstanding <= (outstanding | ((binv_valid & binv_pop) ? binv_select : '0)) & ~acknowledge;
      binv_valid <= next_binv_valid;
      binv_die <= next_binv_die;
    end
  end

  // Build the back-invalidate flit
  always_comb begin
    binv_flit = '0;
    binv_flit[OPCODE_LSB +: OPCODE_W] = OP_BACK_INVALIDATE;
    binv_flit[DIE_LSB +: DIE_W] = binv_die;
    binv_flit[REGION_LSB +: REGION_W] = victim_region;
    binv_flit[ROUTE_LSB +: 3] = 3'(BANK_INDEX);
  end

endmodule
