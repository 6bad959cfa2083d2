// Steering from the ingress channels to the banks

module rsf_steering import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] head_target,
  input  logic [NUM_CHANNELS-1:0][FLIT_W-1:0] head_flit,
  output logic [NUM_CHANNELS-1:0] head_grant,
  input  logic [NUM_BANKS-1:0] bank_ready,
  output logic [NUM_BANKS-1:0] bank_valid,
  output logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_flit
);

  logic [NUM_BANKS-1:0][NUM_CHANNELS-1:0] bank_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_port
    logic [NUM_CHANNELS-1:0] request;

    // Offer each head to its own bank
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_request
      assign request[c] = head_target[c][b];
    end

    rsf_arbiter #(
      .WIDTH(NUM_CHANNELS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request),
      .enable(bank_ready[b]),
      .grant(bank_grant[b])
    );

    // Select the granted head
    always_comb begin
      bank_flit[b] = '0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        bank_flit[b] = bank_flit[b] | (head_flit[c] & {FLIT_W{bank_grant[b][c]}});
      end
    end

    assign bank_valid[b] = (|request) && bank_ready[b];
  end

  // Tell each channel that its head has left
  always_comb begin
    head_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_grant = head_grant | bank_grant[b];
    end
  end

endmodule
