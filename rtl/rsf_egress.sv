// Egress crossbar

module rsf_egress import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [NUM_BANKS-1:0] bank_out_valid,
  input  logic [NUM_BANKS-1:0] bank_out_urgent,
  input  logic [NUM_BANKS-1:0][1:0] bank_out_dest,
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_out_flit,
  output logic [NUM_BANKS-1:0] bank_out_pop,
  input  logic [NUM_BANKS-1:0] bank_binv_valid,
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_binv_flit,
  output logic [NUM_BANKS-1:0] bank_binv_pop,
  output logic mc_valid,
  output logic [FLIT_W-1:0] mc_flit,
  input  logic mc_credit,
  output logic ofw_valid,
  output logic [FLIT_W-1:0] ofw_flit,
  input  logic ofw_credit,
  output logic ha_valid,
  output logic [FLIT_W-1:0] ha_flit,
  input  logic ha_credit,
  output logic binv_valid,
  output logic [FLIT_W-1:0] binv_flit,
  input  logic binv_credit
);

  // Sort bank heads by destination
  logic [NUM_BANKS-1:0] mc_request;
  logic [NUM_BANKS-1:0] ofw_request;
  logic [NUM_BANKS-1:0] ha_request;
  logic [NUM_BANKS-1:0] mc_pop;
  logic [NUM_BANKS-1:0] ofw_pop;
  logic [NUM_BANKS-1:0] ha_pop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_sort
    assign mc_request[b] = bank_out_valid[b] && (bank_out_dest[b] == DEST_MC);
    assign ofw_request[b] = bank_out_valid[b] && (bank_out_dest[b] == DEST_OFW);
    assign ha_request[b] = bank_out_valid[b] && (bank_out_dest[b] == DEST_HA);
  end

  assign bank_out_pop = mc_pop | ofw_pop | ha_pop;

  // Age each bank's head while it waits
  logic [NUM_BANKS-1:0][3:0] head_wait;
  logic [NUM_BANKS-1:0] head_aged;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_age
    always_ff @(posedge clk) begin
      if (rst || !bank_out_valid[b] || bank_out_pop[b]) begin
        head_wait[b] <= 4'd0;
      end else if (!head_aged[b]) begin
        head_wait[b] <= head_wait[b] + 4'd1;
      end
    end

    assign head_aged[b] = head_wait[b] == 4'd15;
  end

  // Offer each channel its first-class banks alone, when it has any
  // A bank whose output queue is full while a request waits at its input
  // decides nothing until one of its flits leaves. Serving it first keeps a
  // destination that takes half of the traffic busy in every cycle. A head
  // that has waited 15 cycles joins the first class, so that no bank waits
  // behind stalled ones for ever.
  logic [NUM_BANKS-1:0] first_class;
  logic [NUM_BANKS-1:0] mc_offer;
  logic [NUM_BANKS-1:0] ofw_offer;
  logic [NUM_BANKS-1:0] ha_offer;

  assign first_class = bank_out_urgent | head_aged;
  assign mc_offer = (|(mc_request & first_class)) ? (mc_request & first_class) : mc_request;
  assign ofw_offer = (|(ofw_request & first_class)) ? (ofw_request & first_class) : ofw_request;
  assign ha_offer = (|(ha_request & first_class)) ? (ha_request & first_class) : ha_request;

  // Destination channels
  rsf_egress_channel #(
    .NUM_BANKS(NUM_BANKS)
  ) u_mc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(mc_offer),
    .bank_flit(bank_out_flit),
    .pop(mc_pop),
    .port_valid(mc_valid),
    .port_flit(mc_flit),
    .port_credit(mc_credit)
  );

  rsf_egress_channel #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ofw (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(ofw_offer),
    .bank_flit(bank_out_flit),
    .pop(ofw_pop),
    .port_valid(ofw_valid),
    .port_flit(ofw_flit),
    .port_credit(ofw_credit)
  );

  rsf_egress_channel #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ha (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(ha_offer),
    .bank_flit(bank_out_flit),
    .pop(ha_pop),
    .port_valid(ha_valid),
    .port_flit(ha_flit),
    .port_credit(ha_credit)
  );

  rsf_egress_channel #(
    .NUM_BANKS(NUM_BANKS)
  ) u_binv (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(bank_binv_valid),
    .bank_flit(bank_binv_flit),
    .pop(bank_binv_pop),
    .port_valid(binv_valid),
    .port_flit(binv_flit),
    .port_credit(binv_credit)
  );

endmodule
