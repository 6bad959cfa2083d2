// Gardiner-RSF snoop filter slice

module gardiner_rsf import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic req0_valid,
  input  logic [FLIT_W-1:0] req0_flit,
  output logic req0_credit,
  input  logic req1_valid,
  input  logic [FLIT_W-1:0] req1_flit,
  output logic req1_credit,
  input  logic req2_valid,
  input  logic [FLIT_W-1:0] req2_flit,
  output logic req2_credit,
  input  logic req3_valid,
  input  logic [FLIT_W-1:0] req3_flit,
  output logic req3_credit,

  output logic ofw_valid,
  output logic [FLIT_W-1:0] ofw_flit,
  input  logic ofw_credit,

  output logic binv_valid,
  output logic [FLIT_W-1:0] binv_flit,
  input  logic binv_credit,
  input  logic binv_cpl_valid,
  input  logic [2:0] binv_cpl_die,
  input  logic [2:0] binv_cpl_bank,
  input  logic [1:0] binv_cpl_slot,

  output logic mc_valid,
  output logic [FLIT_W-1:0] mc_flit,
  input  logic mc_credit,
  input  logic mc_cpl_valid,
  input  logic [5:0] mc_cpl_tag,

  output logic ha_valid,
  output logic [FLIT_W-1:0] ha_flit,
  input  logic ha_credit,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // Tie the chain outputs low until the chains are stitched
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic core_rst_pending;
  logic axi_rst;

  // Hold the core reset two cycles past its synchronizer, so that the
  // AXI4-Lite port, which closes on an aclk edge, is closed before the core
  // logic enters reset.
  rsf_reset_sync #(
    .DELAY(2)
  ) u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .reset(core_rst),
    .reset_pending(core_rst_pending)
  );

  rsf_reset_sync u_axi_reset_sync (
    .clk(aclk),
    .reset_pin_n(aresetn),
    .reset(axi_rst),
    .reset_pending()
  );

  // Registers
  logic write_toggle;
  logic [9:0] write_word;
  logic [14:0] write_data;
  logic [1:0] write_strobe;
  logic filter_valid;
  logic direct_en;
  logic forward_en;
  logic restore_dis;
  logic clear_done;
  logic evicting;
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrected_count;
  logic [14:0] inject_value;
  logic inject_double;
  logic [3:0] inject_target;
  logic [5:0] inject_bit;

  logic [NUM_BANKS-1:0] bank_clear_done;
  logic [NUM_BANKS-1:0] bank_evicting;
  logic [NUM_BANKS-1:0] bank_ecc_corrected;
  logic [NUM_BANKS-1:0] bank_ecc_uncorrected;
  logic [NUM_BANKS-1:0] bank_inject_arm;
  logic [NUM_BANKS-1:0] bank_inject_done;

  rsf_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_regs (
    .aclk(aclk),
    .axi_rst(axi_rst),
    .core_rst_pending(core_rst_pending),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_toggle(write_toggle),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .filter_valid(filter_valid),
    .direct_en(direct_en),
    .forward_en(forward_en),
    .restore_dis(restore_dis),
    .clear_done(clear_done),
    .evicting(evicting),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrected_count(ecc_uncorrected_count),
    .inject_value(inject_value)
  );

  rsf_core_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_core_regs (
    .clk(clk),
    .rst(core_rst),
    .axi_rst(axi_rst),
    .write_toggle(write_toggle),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .filter_valid(filter_valid),
    .direct_en(direct_en),
    .forward_en(forward_en),
    .restore_dis(restore_dis),
    .clear_done(clear_done),
    .evicting(evicting),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrected_count(ecc_uncorrected_count),
    .inject_value(inject_value),
    .inject_double(inject_double),
    .inject_target(inject_target),
    .inject_bit(inject_bit),
    .bank_clear_done(bank_clear_done),
    .bank_evicting(bank_evicting),
    .bank_ecc_corrected(bank_ecc_corrected),
    .bank_ecc_uncorrected(bank_ecc_uncorrected),
    .bank_inject_arm(bank_inject_arm),
    .bank_inject_done(bank_inject_done)
  );

  // Ingress channels
  logic [NUM_CHANNELS-1:0] req_valid;
  logic [NUM_CHANNELS-1:0][FLIT_W-1:0] req_flit;
  logic [NUM_CHANNELS-1:0] req_credit;
  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] head_target;
  logic [NUM_CHANNELS-1:0][FLIT_W-1:0] head_flit;
  logic [NUM_CHANNELS-1:0] head_grant;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_flit = {req3_flit, req2_flit, req1_flit, req0_flit};
  assign req0_credit = req_credit[0];
  assign req1_credit = req_credit[1];
  assign req2_credit = req_credit[2];
  assign req3_credit = req_credit[3];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_ingress
    rsf_ingress #(
      .NUM_BANKS(NUM_BANKS)
    ) u_ingress (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .credit_enable(clear_done),
      .req_valid(req_valid[c]),
      .req_flit(req_flit[c]),
      .req_credit(req_credit[c]),
      .head_target(head_target[c]),
      .head_flit(head_flit[c]),
      .head_grant(head_grant[c])
    );
  end

  // Steering
  logic [NUM_BANKS-1:0] bank_in_valid;
  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_in_flit;
  logic [NUM_BANKS-1:0] bank_in_ready;

  rsf_steering #(
    .NUM_BANKS(NUM_BANKS)
  ) u_steering (
    .clk(clk),
    .rst(core_rst),
    .head_target(head_target),
    .head_flit(head_flit),
    .head_grant(head_grant),
    .bank_ready(bank_in_ready),
    .bank_valid(bank_in_valid),
    .bank_flit(bank_in_flit)
  );

  // Completion registers
  logic mc_cpl_valid_q;
  logic [5:0] mc_cpl_tag_q;
  logic binv_cpl_valid_q;
  logic [2:0] binv_cpl_die_q;
  logic [2:0] binv_cpl_bank_q;
  logic [1:0] binv_cpl_slot_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mc_cpl_valid_q <= 1'b0;
      binv_cpl_valid_q <= 1'b0;
    end else begin
      mc_cpl_valid_q <= mc_cpl_valid;
      binv_cpl_valid_q <= binv_cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    mc_cpl_tag_q <= mc_cpl_tag;
    binv_cpl_die_q <= binv_cpl_die;
    binv_cpl_bank_q <= binv_cpl_bank;
    binv_cpl_slot_q <= binv_cpl_slot;
  end

  // Banks
  logic [NUM_BANKS-1:0] bank_out_valid;
  logic [NUM_BANKS-1:0] bank_out_urgent;
  logic [NUM_BANKS-1:0][1:0] bank_out_dest;
  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_out_flit;
  logic [NUM_BANKS-1:0] bank_out_pop;
  logic [NUM_BANKS-1:0] bank_binv_valid;
  logic [NUM_BANKS-1:0][FLIT_W-1:0] bank_binv_flit;
  logic [NUM_BANKS-1:0] bank_binv_pop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic mc_cpl_hit;
    logic binv_cpl_hit;

    assign mc_cpl_hit = mc_cpl_valid_q && (mc_cpl_tag_q[5:3] == 3'(b));
    assign binv_cpl_hit = binv_cpl_valid_q && (binv_cpl_bank_q == 3'(b));

    rsf_bank #(
      .BANK_INDEX(b)
    ) u_bank (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .filter_valid(filter_valid),
      .direct_en(direct_en),
      .forward_en(forward_en),
      .restore_dis(restore_dis),
      .clear_done(bank_clear_done[b]),
      .evicting(bank_evicting[b]),
      .in_valid(bank_in_valid[b]),
      .in_flit(bank_in_flit[b]),
      .in_ready(bank_in_ready[b]),
      .out_valid(bank_out_valid[b]),
      .out_urgent(bank_out_urgent[b]),
      .out_dest(bank_out_dest[b]),
      .out_flit(bank_out_flit[b]),
      .out_pop(bank_out_pop[b]),
      .binv_valid(bank_binv_valid[b]),
      .binv_flit(bank_binv_flit[b]),
      .binv_pop(bank_binv_pop[b]),
      .mc_cpl_valid(mc_cpl_hit),
      .mc_cpl_slot(mc_cpl_tag_q[2:0]),
      .binv_cpl_valid(binv_cpl_hit),
      .binv_cpl_die(binv_cpl_die_q),
      .binv_cpl_slot(binv_cpl_slot_q),
      .ecc_corrected(bank_ecc_corrected[b]),
      .ecc_uncorrected(bank_ecc_uncorrected[b]),
      .inject_arm(bank_inject_arm[b]),
      .inject_double(inject_double),
      .inject_target(inject_target),
      .inject_bit(inject_bit),
      .inject_done(bank_inject_done[b])
    );
  end

  // Egress
  rsf_egress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_egress (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bank_out_valid(bank_out_valid),
    .bank_out_urgent(bank_out_urgent),
    .bank_out_dest(bank_out_dest),
    .bank_out_flit(bank_out_flit),
    .bank_out_pop(bank_out_pop),
    .bank_binv_valid(bank_binv_valid),
    .bank_binv_flit(bank_binv_flit),
    .bank_binv_pop(bank_binv_pop),
    .mc_valid(mc_valid),
    .mc_flit(mc_flit),
    .mc_credit(mc_credit),
    .ofw_valid(ofw_valid),
    .ofw_flit(ofw_flit),
    .ofw_credit(ofw_credit),
    .ha_valid(ha_valid),
    .ha_flit(ha_flit),
    .ha_credit(ha_credit),
    .binv_valid(binv_valid),
    .binv_flit(binv_flit),
    .binv_credit(binv_credit)
  );

endmodule
