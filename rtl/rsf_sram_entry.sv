// Entry SRAM wrapper

module rsf_sram_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;

  // Keep the macro idle during scan shift
  assign chip_enable = request & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

endmodule
