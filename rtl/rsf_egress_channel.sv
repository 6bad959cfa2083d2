// Egress channel to one destination

module rsf_egress_channel import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [NUM_BANKS-1:0] request,
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_flit,
  output logic [NUM_BANKS-1:0] pop,
  output logic port_valid,
  output logic [FLIT_W-1:0] port_flit,
  input  logic port_credit
);

  // Merge queue state
  logic [1:0] queue_count;
  logic queue_write_pointer;
  logic queue_read_pointer;
  logic queue_room;
  logic load;
  logic send;

  assign queue_room = !queue_count[1];
  assign load = queue_room && (|request);

  // Pick a bank while the queue has room
  logic [NUM_BANKS-1:0] grant;

  rsf_arbiter #(
    .WIDTH(NUM_BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst(rst),
    .request(request),
    .enable(queue_room),
    .grant(grant)
  );

  assign pop = grant;

  // Select the winning flit
  logic [FLIT_W-1:0] merged_flit;

  always_comb begin
    merged_flit = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      merged_flit = merged_flit | (bank_flit[b] & {FLIT_W{grant[b]}});
    end
  end

  // Merge queue entries
  logic [1:0][FLIT_W-1:0] queue_flit;

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic entry_clk;
    logic [FLIT_W-1:0] stored_flit;

    rsf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load && (queue_write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_flit <= merged_flit;
    end

    assign queue_flit[i] = stored_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, load} - {1'b0, send};
      if (load) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (send) begin
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  // Register the credit pin
  logic credit_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= port_credit;
    end
  end

  // Count credits, saturating at 15
  // The count follows the pins, where a flit and a credit in one cycle net out
  // and a credit that finds 15 is dropped. The registered credit is a cycle
  // late, so it is dropped when the count plus the flit now at the pins is 15
  // and no flit was at the pins with the credit.
  logic [3:0] credits;
  logic sent_before;
  logic credit_dropped;

  assign send = (queue_count != 2'd0) && (credits != 4'd0);
  assign credit_dropped = !sent_before && (port_valid ? (credits == 4'd14) : (credits == 4'd15));

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_before <= 1'b0;
    end else begin
      sent_before <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd0;
    end else if (credit_pulse && !credit_dropped && !send) begin
      credits <= credits + 4'd1;
    end else if (!(credit_pulse && !credit_dropped) && send) begin
      credits <= credits - 4'd1;
    end
  end

  // Port register
  // The flit register is cleared in reset so that the output is known.
  logic port_clk;

  rsf_clock_gate u_port_gate (
    .clk(clk),
    .enable(send || rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= send;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_flit <= '0;
    end else begin
      port_flit <= queue_flit[queue_read_pointer];
    end
  end

endmodule
