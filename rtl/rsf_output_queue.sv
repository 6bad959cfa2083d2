// Bank output queue

module rsf_output_queue #(
  parameter int PAYLOAD_W = 120,
  parameter int INFO_W = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       allocate,
  input  logic [PAYLOAD_W-1:0]       allocate_payload,
  input  logic                       decide,
  input  logic [INFO_W-1:0]          decide_info,
  input  logic                       pop,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       head_valid,
  output logic [PAYLOAD_W-1:0]       head_payload,
  output logic [INFO_W-1:0]          head_info
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                            take;
  logic [COUNT_W-1:0]              decided;
  logic [COUNT_W-1:0]              kept;
  logic [COUNT_W-1:0]              kept_decided;
  logic [COUNT_W-1:0]              next_decided;
  logic [DEPTH-1:0]                shift;
  logic [DEPTH-1:0]                info_shift;
  logic [DEPTH-1:0]                payload_load;
  logic [DEPTH-1:0]                info_load;
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload;
  logic [DEPTH-1:0][INFO_W-1:0]    info;

  // Take a place at the start of a request and fill in its route at the
  // decision. Decided entries always lead the queue.
  assign take = pop & head_valid;
  assign kept = count - COUNT_W'(take);
  assign kept_decided = decided - COUNT_W'(take);
  assign next_decided = kept_decided + COUNT_W'(decide);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      decided <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= kept + COUNT_W'(allocate);
      decided <= next_decided;
      head_valid <= next_decided != '0;
    end
  end

  assign head_payload = payload[0];
  assign head_info = info[0];

  // Shift on a pop and write behind the entries that stay. The route of an
  // undecided entry is not shifted, so the head never shows an unknown value.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic payload_clk;
    logic info_clk;

    assign shift[index] = take && (COUNT_W'(index + 1) < count);
    assign info_shift[index] = take && (COUNT_W'(index + 1) < decided);
    assign payload_load[index] = allocate && (kept == COUNT_W'(index));
    assign info_load[index] = decide && (kept_decided == COUNT_W'(index));

    rsf_clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (payload_load[index] | shift[index] | (index == 0 && rst)),
      .test_enable(scan_en),
      .gated_clk  (payload_clk)
    );

    rsf_clock_gate u_info_gate (
      .clk        (clk),
      .enable     (info_load[index] | info_shift[index] | (index == 0 && rst)),
      .test_enable(scan_en),
      .gated_clk  (info_clk)
    );

    if (index == 0) begin : gen_head
      always_ff @(posedge payload_clk) begin
        if (rst) begin
          payload[index] <= '0;
        end else if (payload_load[index]) begin
          payload[index] <= allocate_payload;
        end else begin
          payload[index] <= payload[index+1];
        end
      end

      always_ff @(posedge info_clk) begin
        if (rst) begin
          info[index] <= '0;
        end else if (info_load[index]) begin
          info[index] <= decide_info;
        end else begin
          info[index] <= info[index+1];
        end
      end
    end else if (index < DEPTH - 1) begin : gen_middle
      always_ff @(posedge payload_clk) begin
        if (payload_load[index]) begin
          payload[index] <= allocate_payload;
        end else begin
          payload[index] <= payload[index+1];
        end
      end

      always_ff @(posedge info_clk) begin
        if (info_load[index]) begin
          info[index] <= decide_info;
        end else begin
          info[index] <= info[index+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge payload_clk) begin
        payload[index] <= allocate_payload;
      end

      always_ff @(posedge info_clk) begin
        info[index] <= decide_info;
      end
    end
  end

endmodule
