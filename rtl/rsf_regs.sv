// AXI4-Lite register port

module rsf_regs import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic aclk,
  input  logic axi_rst,
  input  logic core_rst_pending,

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
  output logic [1:0] axi_rresp,

  output logic write_toggle,
  output logic [9:0] write_word,
  output logic [14:0] write_data,
  output logic [1:0] write_strobe,

  input  logic filter_valid,
  input  logic direct_en,
  input  logic forward_en,
  input  logic clear_done,
  input  logic evicting,
  input  logic [15:0] ecc_corrected_count,
  input  logic [15:0] ecc_uncorrected_count,
  input  logic [14:0] inject_value
);

  localparam logic [31:0] ID_VALUE = {16'h5253, 4'd0, 4'd0, 8'(NUM_BANKS)};

  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    mapped = (address[1:0] == 2'd0)
          && ((word == REG_CTRL[11:2])
          || (word == REG_STATUS[11:2])
          || (word == REG_ECC_CORRECTED[11:2])
          || (word == REG_ECC_UNCORRECTED[11:2])
          || (word == REG_ECC_INJECT[11:2])
          || (word == REG_ID[11:2]));
  endfunction

  // Close the port while a core reset is pending or in progress
  // The core reset is delayed past its synchronizer, so this aclk register
  // falls before the core logic enters reset.
  logic port_open;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      port_open <= 1'b0;
    end else begin
      port_open <= !core_rst_pending;
    end
  end

  // Write address and data, in either order
  logic address_held;
  logic data_held;
  logic write_committed;
  logic write_void;
  logic commit;
  logic [11:0] write_address;

  assign axi_awready = port_open && !address_held;
  assign axi_wready = port_open && !data_held;
  assign commit = port_open && address_held && data_held && !write_committed && !axi_bvalid;

  assign write_word = write_address[11:2];

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[14:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // Commit the write to the core side by a toggle
  // The core side writes the register at the next clk edge, half an aclk
  // cycle before the response is raised. A write to an unmapped address is
  // answered without a toggle.
  // A write with its address or data held while the port is closed is void.
  // It is answered SLVERR after the core reset, without a toggle, so that
  // nothing taken before the reset reaches a register after it.
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_committed <= 1'b0;
      write_void <= 1'b0;
      write_toggle <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end
      if (!port_open && (address_held || data_held) && !write_committed && !axi_bvalid) begin
        write_void <= 1'b1;
      end
      if (commit) begin
        write_toggle <= write_toggle ^ (mapped(write_address) && !write_void);
        write_committed <= 1'b1;
      end
      if (write_committed) begin
        write_committed <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= (mapped(write_address) && !write_void) ? RESP_OKAY : RESP_SLVERR;
      end
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        axi_bresp <= RESP_OKAY;
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_void <= 1'b0;
      end
    end
  end

  // Read address
  logic read_pending;
  logic [11:0] read_address;

  assign axi_arready = port_open && !read_pending && !axi_rvalid;

  always_ff @(posedge aclk) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
  end

  // Sample the core register values
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address[11:2])
      REG_CTRL[11:2]: read_value = {29'd0, forward_en, direct_en, filter_valid};
      REG_STATUS[11:2]: read_value = {30'd0, evicting, clear_done};
      REG_ECC_CORRECTED[11:2]: read_value = {16'd0, ecc_corrected_count};
      REG_ECC_UNCORRECTED[11:2]: read_value = {16'd0, ecc_uncorrected_count};
      REG_ECC_INJECT[11:2]: read_value = {17'd0, inject_value};
      REG_ID[11:2]: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      read_pending <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_pending <= 1'b1;
      end
      if (read_pending) begin
        read_pending <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata <= mapped(read_address) ? read_value : '0;
        axi_rresp <= mapped(read_address) ? RESP_OKAY : RESP_SLVERR;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_rdata <= '0;
        axi_rresp <= RESP_OKAY;
      end
    end
  end

endmodule
