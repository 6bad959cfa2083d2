// Reset synchronizer

module rsf_reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset,
  output logic reset_pending
);

  localparam int STAGES = 2 + DELAY;

  // Sample the pin through two flops, then delay it
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_pin_n};
  end

  assign reset = ~stage[STAGES-1];

  // Flag the reset from the second flop on, ahead of the delayed output
  assign reset_pending = ~&stage[STAGES-1:1];

endmodule
