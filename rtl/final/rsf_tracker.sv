// In-flight tracker of direct requests

module rsf_tracker
  import rsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     decide,
  input  logic                     allocate,
  input  logic [REGION_W-1:0]      region,
  input  logic                     complete,
  input  logic [2:0]               complete_slot,
  input  logic [REGION_W-1:0]      probe_region,
  output logic                     full,
  output logic [2:0]               free_slot,
  output logic [TRACKER_SLOTS-1:0] probe_match,
  output logic [TRACKER_SLOTS-1:0] released
);

  logic [TRACKER_SLOTS-1:0]               valid;
  logic [TRACKER_SLOTS-1:0]               free_select;
  logic [TRACKER_SLOTS-1:0]               load;
  logic [TRACKER_SLOTS-1:0]               capture;
  logic [TRACKER_SLOTS-1:0][REGION_W-1:0] slot_region;

  // Pick the lowest free slot
  always_comb begin
    free_select = '0;
    free_slot = '0;
    for (int slot = TRACKER_SLOTS - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        free_select = TRACKER_SLOTS'(1) << slot;
        free_slot = 3'(slot);
      end
    end
  end

  assign full = &valid;
  assign load = allocate ? free_select : '0;

  // Capture the region into the lowest free slot at every decision to keep the
  // late allocate off the clock gate enable. A slot that was not allocated
  // stays free, and its region is never read.
  assign capture = decide ? free_select : '0;

  always_comb begin
    for (int slot = 0; slot < TRACKER_SLOTS; slot++) begin
      released[slot] = complete && (complete_slot == 3'(slot));
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~released) | load;
    end
  end

  // Slot regions
  for (genvar slot = 0; slot < TRACKER_SLOTS; slot++) begin : gen_slot
    logic region_clk;

    rsf_clock_gate u_region_gate (
      .clk        (clk),
      .enable     (capture[slot]),
      .test_enable(scan_en),
      .gated_clk  (region_clk)
    );

    always_ff @(posedge region_clk) begin
      slot_region[slot] <= region;
    end

    // Match the probed region against the slot registers in the same cycle
    assign probe_match[slot] = valid[slot] && (slot_region[slot] == probe_region);
  end

endmodule
