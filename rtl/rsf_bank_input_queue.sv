// Bank input queue

module rsf_bank_input_queue #(
  parameter int WIDTH = 120
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       occupancy
);

  logic [1:0]       count;
  logic [1:0]       next_count;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] tail_data;

  assign head_valid = count != 2'd0;
  assign occupancy = count;
  assign next_count = count + {1'b0, push} - {1'b0, pop};

  // Count and register ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      count <= next_count;
      ready <= enable && (next_count != 2'd2);
    end
  end

  // Keep the head in entry 0, so the SRAM address comes from a register
  assign head_load = (push && (count == 2'd0 || pop)) || (pop && count == 2'd2);
  assign tail_load = push && count == 2'd1 && !pop;

  rsf_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  rsf_clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (tail_load),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (count == 2'd2) ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

endmodule
