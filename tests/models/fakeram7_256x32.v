// 256x32 SRAM model

module fakeram7_256x32 (
  output reg [31:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    // Return X while the macro is disabled, as the PDK's model does
    if (ce_in === 1'b0) begin
      rd_out <= {32{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      // Spoil every word that an unknown enable or address may have written
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            mem[word] <= {32{1'bx}};
          end
        end else begin
          mem[addr_in] <= {32{1'bx}};
        end
      end
    end
  end

endmodule
