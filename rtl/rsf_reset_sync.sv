// Reset synchronizer

module rsf_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  // Sample the pin through two flops
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_pin_n};
  end

  assign reset = ~stage[1];

endmodule
