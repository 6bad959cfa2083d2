// Ingress channel

module rsf_ingress import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic credit_enable,
  input  logic req_valid,
  input  logic [FLIT_W-1:0] req_flit,
  output logic req_credit,
  output logic [NUM_BANKS-1:0] head_target,
  output logic [FLIT_W-1:0] head_flit,
  input  logic head_grant
);

  localparam int POINTER_W = $clog2(INGRESS_DEPTH);

  // Fold the region bytes
  logic [REGION_W-1:0] region;
  logic [7:0] region_fold;

  logic [2:0] arriving_bank;

  assign region = req_flit[REGION_LSB +: REGION_W];
  assign region_fold = region[7:0] ^ region[15:8] ^ region[23:16] ^ region[31:24] ^ region[39:32];
  assign arriving_bank = 3'(region_fold % 8'(NUM_BANKS));

  // Count credits held by the fabric
  // A flit that arrives without a credit is dropped and never reaches the buffer.
  logic [3:0] fabric_credits;
  logic accept;

  assign accept = req_valid && (fabric_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_credits <= 4'd0;
    end else begin
      fabric_credits <= fabric_credits + {3'd0, req_credit} - {3'd0, accept};
    end
  end

  // Port register
  logic port_valid;
  logic [FLIT_W-1:0] port_flit;
  logic [2:0] port_bank;
  logic port_clk;

  rsf_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge port_clk) begin
    port_flit <= req_flit;
    port_bank <= arriving_bank;
  end

  // Buffer pointers, with a wrap bit to tell full from empty
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic buffer_empty;
  logic push;
  logic pop;

  assign buffer_empty = (write_pointer == read_pointer);
  assign push = port_valid && !(buffer_empty && head_grant);
  assign pop = head_grant && !buffer_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + (POINTER_W + 1)'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + (POINTER_W + 1)'(1);
      end
    end
  end

  // Buffer entries
  // The port flit is written to the free entry at the write pointer in every
  // valid cycle, and only the pointer move waits for the grant. This keeps the
  // late grant off the entry clock gates.
  logic [INGRESS_DEPTH-1:0][FLIT_W-1:0] entry_flit;
  logic [INGRESS_DEPTH-1:0][2:0] entry_bank;

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [FLIT_W-1:0] stored_flit;
    logic [2:0] stored_bank;

    rsf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(port_valid && (write_pointer[POINTER_W-1:0] == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_flit <= port_flit;
      stored_bank <= port_bank;
    end

    assign entry_flit[i] = stored_flit;
    assign entry_bank[i] = stored_bank;
  end

  // Bank of the next head, one-hot and registered
  // Every candidate is ready early in the cycle and the late grant only picks
  // one of them. This keeps the buffer read off the arbitration path.
  logic [NUM_BANKS-1:0] arriving_target;
  logic [NUM_BANKS-1:0] port_target;
  logic [NUM_BANKS-1:0] following_target;
  logic [NUM_BANKS-1:0] kept_target;
  logic take_arriving;
  logic [POINTER_W:0] following_pointer;
  logic single_entry;
  logic head_valid;

  assign following_pointer = read_pointer + (POINTER_W + 1)'(1);
  assign single_entry = (following_pointer == write_pointer);
  assign head_valid = port_valid || !buffer_empty;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_target
    assign arriving_target[b] = accept && (arriving_bank == 3'(b));
    assign port_target[b] = (port_bank == 3'(b));
    assign following_target[b] = (entry_bank[following_pointer[POINTER_W-1:0]] == 3'(b));
  end

  // Take the arriving flit's bank when it becomes the head
  assign take_arriving = head_grant ? (buffer_empty || (single_entry && !port_valid)) : !head_valid;

  always_comb begin
    if (!head_grant) begin
      kept_target = head_target;
    end else if (single_entry) begin
      kept_target = port_target;
    end else begin
      kept_target = following_target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_target <= '0;
    end else if (take_arriving) begin
      head_target <= arriving_target;
    end else begin
      head_target <= kept_target;
    end
  end

  // Head of the channel, the port register when the buffer is empty
  // The select is kept one-hot in flops of its own, with the port register as
  // its top bit. The head read is then a single AND-OR level.
  logic [INGRESS_DEPTH:0] head_select;
  logic [INGRESS_DEPTH-1:0] read_select;
  logic [INGRESS_DEPTH-1:0] following_select;
  logic [INGRESS_DEPTH:0] granted_select;
  logic [INGRESS_DEPTH:0] waiting_select;

  always_comb begin
    head_flit = port_flit & {FLIT_W{head_select[INGRESS_DEPTH]}};
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      head_flit = head_flit | (entry_flit[i] & {FLIT_W{head_select[i]}});
    end
  end

  assign read_select = INGRESS_DEPTH'(1) << read_pointer[POINTER_W-1:0];
  assign following_select = {read_select[INGRESS_DEPTH-2:0], read_select[INGRESS_DEPTH-1]};
  assign granted_select = (buffer_empty || (single_entry && !port_valid)) ? {1'b1, INGRESS_DEPTH'(0)} : {1'b0, following_select};
  assign waiting_select = (buffer_empty && !port_valid) ? {1'b1, INGRESS_DEPTH'(0)} : {1'b0, read_select};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= {1'b1, INGRESS_DEPTH'(0)};
    end else if (head_grant) begin
      head_select <= granted_select;
    end else begin
      head_select <= waiting_select;
    end
  end

  // Return credits
  // The departure is registered first to keep the late grant off the counter.
  logic departed;
  logic [3:0] owed_credits;
  logic credit_next;

  assign credit_next = credit_enable && ((owed_credits != 4'd0) || departed);

  always_ff @(posedge clk) begin
    if (rst) begin
      departed <= 1'b0;
      owed_credits <= 4'(INGRESS_DEPTH);
      req_credit <= 1'b0;
    end else begin
      departed <= head_grant;
      owed_credits <= owed_credits + {3'd0, departed} - {3'd0, credit_next};
      req_credit <= credit_next;
    end
  end

endmodule
