// Snoop filter bank

module rsf_bank
  import rsf_pkg::*;
  import rsf_secded_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              filter_valid,
  input  logic              direct_en,
  input  logic              forward_en,
  input  logic              restore_dis,
  output logic              clear_done,
  output logic              evicting,
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_ready,
  output logic              out_valid,
  output logic              out_urgent,
  output logic [1:0]        out_dest,
  output logic [FLIT_W-1:0] out_flit,
  input  logic              out_pop,
  output logic              binv_valid,
  output logic [FLIT_W-1:0] binv_flit,
  input  logic              binv_pop,
  input  logic              mc_cpl_valid,
  input  logic [2:0]        mc_cpl_slot,
  input  logic              binv_cpl_valid,
  input  logic [2:0]        binv_cpl_die,
  input  logic [1:0]        binv_cpl_slot,
  output logic              ecc_corrected,
  output logic              ecc_uncorrected,
  input  logic              inject_arm,
  input  logic              inject_double,
  input  logic [3:0]        inject_target,
  input  logic [5:0]        inject_bit,
  output logic              inject_done
);

  // The payload is the flit without its route field
  localparam int PAYLOAD_W = FLIT_W - ROUTE_W;
  localparam int ROUTE_USED_W = 6;
  localparam int INFO_W = 2 + ROUTE_USED_W;
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_COUNT_W = $clog2(OUTPUT_DEPTH + 1);
  localparam int ENTRY_SRAMS = NUM_WAYS / 2;
  localparam int HALF_W = 64;
  localparam int VICTIM_SLOTS = 4;

  logic                                   clearing;
  logic [SET_W-1:0]                       clear_address;
  logic                                   clear_write;
  logic                                   queue_push;
  logic                                   queue_valid;
  logic [PAYLOAD_W-1:0]                   queue_head;
  logic [1:0]                             queue_occupancy;
  logic [1:0]                             ahead;
  logic                                   free_turn;
  logic [OUTPUT_COUNT_W-1:0]              output_count;
  logic                                   free_request;
  logic                                   can_start;
  logic                                   free_go;
  logic                                   request_go;
  logic                                   start;
  logic [SET_W-1:0]                       start_set;
  logic                                   stage1_valid;
  logic                                   stage2_valid;
  logic                                   stage3_valid;
  logic                                   stage1_free;
  logic                                   stage2_free;
  logic                                   stage1_bypass;
  logic [SET_W-1:0]                       stage2_set;
  logic [SET_W-1:0]                       stage3_set;
  logic                                   fields_clk;
  logic [OPCODE_W-1:0]                    decision_opcode;
  logic [DIE_W-1:0]                       decision_die;
  logic [REGION_W-1:0]                    decision_region;
  logic [TAG_W-1:0]                       decision_tag;
  logic [SET_W-1:0]                       decision_set;
  logic                                   sram_request;
  logic                                   sram_write;
  logic [SET_W-1:0]                       sram_address;
  logic [ENTRY_SRAMS-1:0]                 entry_clk;
  logic                                   repl_clk;
  logic [ENTRY_SRAMS-1:0][127:0]          entry_read_data;
  logic [ENTRY_SRAMS-1:0][127:0]          entry_write_data;
  logic [ENTRY_SRAMS-1:0][127:0]          entry_check_word;
  logic [31:0]                            repl_read_data;
  logic [31:0]                            repl_write_data;
  logic [REPL_CODE_W-1:0]                 repl_check_word;
  logic                                   corrected_clk;
  logic                                   decision_clk;
  logic [NUM_WAYS-1:0][ENTRY_CODE_W-1:0]  checked_codeword;
  logic [NUM_WAYS-1:0]                    checked_corrected;
  logic [NUM_WAYS-1:0]                    checked_uncorrectable;
  logic [REPL_CODE_W-1:0]                 repl_checked_codeword;
  logic                                   repl_checked_corrected;
  logic                                   repl_checked_uncorrectable;
  logic [NUM_WAYS-1:0][ENTRY_CODE_W-1:0]  corrected_codeword;
  logic [NUM_WAYS-1:0][ENTRY_DATA_W-1:0]  corrected_entries;
  logic [NUM_WAYS-1:0]                    corrected_uncorrectable;
  logic [NUM_WAYS:0]                      corrected_single;
  logic [REPL_DATA_W-1:0]                 repl_corrected_data;
  logic                                   repl_corrected_uncorrectable;
  logic [NUM_WAYS-1:0]                    modify;
  logic [ENTRY_DATA_W-1:0]                next_entry;
  logic [6:0]                             next_lru;
  logic                                   next_poison;
  logic [NUM_WAYS-1:0]                    decision_modify;
  logic [ENTRY_DATA_W-1:0]                decision_entry;
  logic [ENTRY_CHECK_W-1:0]               decision_check;
  logic [6:0]                             decision_lru;
  logic                                   decision_poison;
  logic [REPL_DATA_W-1:0]                 repl_decision_data;
  logic [REPL_CHECK_W-1:0]                repl_fresh_check;
  logic [REPL_CODE_W-1:0]                 repl_write_codeword;
  logic [NUM_WAYS-1:0][HALF_W-1:0]        write_half;
  logic [1:0]                             dest;
  logic [ROUTE_USED_W-1:0]                route;
  logic                                   direct;
  logic                                   evict;
  logic [ENTRY_DATA_W-1:0]                victim_entry;
  logic                                   restore;
  logic                                   restore_dis_q;
  logic                                   tracker_full;
  logic [2:0]                             tracker_slot;
  logic [TRACKER_SLOTS-1:0]               probe_match;
  logic [TRACKER_SLOTS-1:0]               released;
  logic [VICTIM_SLOTS-1:0]                lookup_hit;
  logic [VICTIM_SLOTS-1:0]                buffer_hit;
  logic                                   slot_free;
  logic [DIE_W-1:0]                       buffer_owner;
  logic [1:0]                             buffer_state;
  logic [COUNT_W-1:0]                     buffer_count;
  logic [NUM_DIES-1:0]                    buffer_unacked;
  logic [SET_W-1:0]                       free_set;
  logic [PAYLOAD_W-1:0]                   output_payload;
  logic [INFO_W-1:0]                      output_info;
  logic                                   inject_used;
  logic                                   inject_write;
  logic [ENTRY_CODE_W-1:0]                inject_mask;
  logic [NUM_WAYS:0]                      inject_select;
  logic [ENTRY_CODE_W-1:0]                decision_mask;
  logic [NUM_WAYS:0]                      decision_inject;
  logic                                   decision_armed;

  // Clear every SRAM address after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == '1) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign clear_write = clearing & ~rst;

  // Input queue
  assign queue_push = in_valid & in_ready;

  rsf_bank_input_queue #(
    .WIDTH(PAYLOAD_W)
  ) u_input_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (clear_done),
    .push      (queue_push),
    .push_data ({in_flit[FLIT_W-1:ATTR_LSB], in_flit[ROUTE_LSB-1:0]}),
    .pop       (request_go),
    .ready     (in_ready),
    .head_valid(queue_valid),
    .head_data (queue_head),
    .occupancy (queue_occupancy)
  );

  // Count the queued requests that go before the free operation
  // Requests already queued when a slot is collected reached the pins no later
  // than its last acknowledgement, so they start first. The free operation
  // goes ahead of every later request.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= 2'd0;
    end else if (!free_request) begin
      ahead <= queue_occupancy - {1'b0, request_go};
    end else if (request_go) begin
      ahead <= ahead - 2'd1;
    end
  end

  assign free_turn = free_request & (ahead == 2'd0);

  // Start at most every second cycle and never in a write cycle
  assign can_start = clear_done & ~stage1_valid & ~stage3_valid;
  assign free_go = can_start & free_turn;
  assign request_go = can_start & ~free_turn & queue_valid & (output_count < OUTPUT_COUNT_W'(OUTPUT_DEPTH));
  assign start = free_go | request_go;
  assign start_set = free_turn ? free_set : queue_head[REGION_LSB +: SET_W];

  // Flag a request held back by a full output queue
  assign out_urgent = queue_valid & (output_count == OUTPUT_COUNT_W'(OUTPUT_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1_bypass <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1_bypass <= start & stage2_valid & (start_set == stage2_set);
    end
  end

  always_ff @(posedge clk) begin
    stage1_free <= free_go;
    stage2_free <= stage1_free;
  end

  // Hold the decision fields from the start. The next request starts no
  // earlier than this one's decision, so one register is enough.
  rsf_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (request_go),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    decision_opcode <= queue_head[OPCODE_LSB +: OPCODE_W];
    decision_die <= queue_head[DIE_LSB +: DIE_W];
    decision_region <= queue_head[REGION_LSB +: REGION_W];
  end

  assign decision_tag = decision_region[SET_W +: TAG_W];
  assign decision_set = decision_region[SET_W-1:0];
  assign stage2_set = stage2_free ? free_set : decision_set;

  // SRAM port
  assign sram_request = start | stage3_valid | clear_write;
  assign sram_write = stage3_valid | clear_write;
  assign sram_address = clearing ? clear_address : (stage3_valid ? stage3_set : start_set);

  // Pick the injection at the decision, for the write that follows
  assign inject_mask = (ENTRY_CODE_W'(1) << inject_bit) | (inject_double ? (ENTRY_CODE_W'(2) << inject_bit) : '0);

  always_comb begin
    for (int target = 0; target <= NUM_WAYS; target++) begin
      inject_select[target] = inject_arm && !inject_used && (inject_target == 4'(target));
    end
  end

  // An armed write completes the injection even when the target names no codeword
  assign inject_write = stage3_valid & decision_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_arm & (inject_used | inject_write);
      inject_done <= inject_write;
    end
  end

  // Gate the corrected and decision registers
  rsf_clock_gate u_corrected_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (corrected_clk)
  );

  rsf_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  // Entry SRAMs, ways 2k and 2k+1 in SRAM k
  // Each SRAM clock is gated by the bank's SRAM request, the term that also
  // drives the chip enable, so the macro is clocked only in cycles in which it
  // works. The layout hangs every SRAM gate on an early clk tree net.
  for (genvar k = 0; k < ENTRY_SRAMS; k++) begin : gen_entry_sram
    rsf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (sram_request),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    rsf_sram_entry u_sram (
      .clk       (entry_clk[k]),
      .scan_en   (scan_en),
      .request   (sram_request),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(clearing ? '0 : entry_write_data[k]),
      .read_data (entry_read_data[k])
    );

    // Take the write data of the predecessor that writes the set just read
    assign entry_check_word[k] = stage1_bypass ? entry_write_data[k] : entry_read_data[k];
    assign entry_write_data[k] = {write_half[2*k+1], write_half[2*k]};
  end

  // Check and correct every way
  for (genvar way = 0; way < NUM_WAYS; way++) begin : gen_way
    logic [ENTRY_CODE_W-1:0] write_codeword;

    rsf_secded_entry_decoder u_decoder (
      .codeword          (entry_check_word[way/2][HALF_W*(way%2) +: ENTRY_CODE_W]),
      .corrected_codeword(checked_codeword[way]),
      .corrected         (checked_corrected[way]),
      .uncorrectable     (checked_uncorrectable[way])
    );

    always_ff @(posedge corrected_clk) begin
      corrected_codeword[way] <= checked_codeword[way];
      corrected_uncorrectable[way] <= checked_uncorrectable[way];
      corrected_single[way] <= checked_corrected[way];
    end

    assign corrected_entries[way] = corrected_codeword[way][ENTRY_DATA_W-1:0];

    // Write back the corrected codeword unless the decision changed the way.
    // This scrubs a single error and keeps the stored bits of an uncorrectable entry.
    assign write_codeword = decision_modify[way] ? {decision_check, decision_entry} : corrected_codeword[way];
    assign write_half[way] = {{(HALF_W - ENTRY_CODE_W){1'b0}}, write_codeword ^ (decision_inject[way] ? decision_mask : '0)};
  end

  // Replacement SRAM
  rsf_clock_gate u_repl_clock_gate (
    .clk        (clk),
    .enable     (sram_request),
    .test_enable(scan_en),
    .gated_clk  (repl_clk)
  );

  rsf_sram_repl u_repl_sram (
    .clk       (repl_clk),
    .scan_en   (scan_en),
    .request   (sram_request),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(clearing ? '0 : repl_write_data),
    .read_data (repl_read_data)
  );

  assign repl_check_word = stage1_bypass ? repl_write_data[REPL_CODE_W-1:0] : repl_read_data[REPL_CODE_W-1:0];

  rsf_secded_repl_decoder u_repl_decoder (
    .codeword          (repl_check_word),
    .corrected_codeword(repl_checked_codeword),
    .corrected         (repl_checked_corrected),
    .uncorrectable     (repl_checked_uncorrectable)
  );

  always_ff @(posedge corrected_clk) begin
    repl_corrected_data <= repl_checked_codeword[REPL_DATA_W-1:0];
    repl_corrected_uncorrectable <= repl_checked_uncorrectable;
    corrected_single[NUM_WAYS] <= repl_checked_corrected;
  end

  // Register the buffer compare with the corrected set. Slots change only at
  // decisions, which never fall in this cycle, so the hit is exact at the decision.
  always_ff @(posedge corrected_clk) begin
    buffer_hit <= lookup_hit;
  end

  // Copy CTRL.RESTORE_DIS into the bank
  // The copy gives the wire from the register block a whole cycle. It has no
  // reset, because the core register is held at 0 through the reset.
  always_ff @(posedge clk) begin
    restore_dis_q <= restore_dis;
  end

  // Decide
  rsf_bank_decision #(
    .BANK_INDEX  (BANK_INDEX),
    .VICTIM_SLOTS(VICTIM_SLOTS)
  ) u_decision (
    .free_op            (stage2_free),
    .opcode             (decision_opcode),
    .die                (decision_die),
    .tag                (decision_tag),
    .entries            (corrected_entries),
    .entry_uncorrectable(corrected_uncorrectable),
    .repl               (repl_corrected_data),
    .repl_uncorrectable (repl_corrected_uncorrectable),
    .filter_valid       (filter_valid),
    .direct_en          (direct_en),
    .forward_en         (forward_en),
    .restore_dis        (restore_dis_q),
    .tracker_full       (tracker_full),
    .tracker_slot       (tracker_slot),
    .buffer_hit         (buffer_hit),
    .slot_free          (slot_free),
    .buffer_owner       (buffer_owner),
    .buffer_state       (buffer_state),
    .buffer_count       (buffer_count),
    .buffer_unacked     (buffer_unacked),
    .modify             (modify),
    .next_entry         (next_entry),
    .next_lru           (next_lru),
    .next_poison        (next_poison),
    .dest               (dest),
    .route              (route),
    .direct             (direct),
    .evict              (evict),
    .victim_entry       (victim_entry),
    .restore            (restore)
  );

  // Decision register, read by the write in the next cycle
  always_ff @(posedge decision_clk) begin
    decision_modify <= modify;
    decision_entry <= next_entry;
    decision_lru <= next_lru;
    decision_poison <= next_poison;
    decision_mask <= inject_mask;
    decision_inject <= inject_select;
    decision_armed <= inject_arm & ~inject_used;
    stage3_set <= stage2_set;
  end

  // Write the pending flag and victim way of the replacement word as zero
  always_comb begin
    repl_decision_data = '0;
    repl_decision_data[REPL_LRU_LSB +: 7] = decision_lru;
    repl_decision_data[REPL_POISON_BIT] = decision_poison;
  end

  // Encode the changed entry and the replacement word
  rsf_secded_entry_encoder u_encoder (
    .data (decision_entry),
    .check(decision_check)
  );

  rsf_secded_repl_encoder u_repl_encoder (
    .data (repl_decision_data),
    .check(repl_fresh_check)
  );

  assign repl_write_codeword = {repl_fresh_check, repl_decision_data};
  assign repl_write_data = {{(32 - REPL_CODE_W){1'b0}}, repl_write_codeword ^ (decision_inject[NUM_WAYS] ? decision_mask[REPL_CODE_W-1:0] : '0)};

  // Pulse once for each operation
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected <= stage2_valid & (|corrected_single);
      ecc_uncorrected <= stage2_valid & ((|corrected_uncorrectable) | repl_corrected_uncorrectable);
    end
  end

  // Tracker
  rsf_tracker u_tracker (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .decide       (stage2_valid),
    .allocate     (stage2_valid & direct),
    .region       (decision_region),
    .complete     (mc_cpl_valid),
    .complete_slot(mc_cpl_slot),
    .probe_region ({victim_entry[ENTRY_TAG_LSB +: TAG_W], decision_set}),
    .full         (tracker_full),
    .free_slot    (tracker_slot),
    .probe_match  (probe_match),
    .released     (released)
  );

  // Victim buffer
  rsf_victim_buffer #(
    .BANK_INDEX  (BANK_INDEX),
    .VICTIM_SLOTS(VICTIM_SLOTS)
  ) u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lookup_region (decision_region),
    .lookup_hit    (lookup_hit),
    .decide        (stage2_valid),
    .decision_hit  (buffer_hit),
    .evict         (stage2_valid & evict),
    .victim_set    (decision_set),
    .victim_entry  (victim_entry),
    .restore       (stage2_valid & restore),
    .free_done     (stage2_valid & stage2_free),
    .slot_free     (slot_free),
    .hit_owner     (buffer_owner),
    .hit_state     (buffer_state),
    .hit_count     (buffer_count),
    .hit_unacked   (buffer_unacked),
    .probe_match   (probe_match),
    .released      (released),
    .free_go       (free_go),
    .free_request  (free_request),
    .free_set      (free_set),
    .binv_pop      (binv_pop),
    .binv_cpl_valid(binv_cpl_valid),
    .binv_cpl_die  (binv_cpl_die),
    .binv_cpl_slot (binv_cpl_slot),
    .busy_any      (evicting),
    .binv_valid    (binv_valid),
    .binv_flit     (binv_flit)
  );

  // Output queue, reserved at the start
  rsf_output_queue #(
    .PAYLOAD_W(PAYLOAD_W),
    .INFO_W   (INFO_W),
    .DEPTH    (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .allocate        (request_go),
    .allocate_payload(queue_head),
    .decide          (stage2_valid & ~stage2_free),
    .decide_info     ({dest, route}),
    .pop             (out_pop),
    .count           (output_count),
    .head_valid      (out_valid),
    .head_payload    (output_payload),
    .head_info       (output_info)
  );

  assign out_dest = output_info[ROUTE_USED_W +: 2];
  assign out_flit = {output_payload[PAYLOAD_W-1:ROUTE_LSB], {(ROUTE_W - ROUTE_USED_W){1'b0}}, output_info[ROUTE_USED_W-1:0], output_payload[ROUTE_LSB-1:0]};

endmodule
