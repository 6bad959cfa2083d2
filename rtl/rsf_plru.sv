// Tree pseudo-LRU of one set

module rsf_plru
  import rsf_pkg::*;
(
  input  logic [6:0]          state,
  input  logic                touch,
  input  logic [NUM_WAYS-1:0] touch_way,
  output logic [2:0]          victim,
  output logic [6:0]          next_state
);

  logic [3:0] pair_touched;
  logic       upper_touched;

  // Follow the tree from the root
  assign victim[2] = state[0];
  assign victim[1] = state[0] ? state[2] : state[1];
  assign victim[0] = state[3 + {victim[2], victim[1]}];

  // Point every bit on the touched path away from it
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_touched[pair] = touch_way[2*pair] | touch_way[2*pair+1];
    end
    upper_touched = pair_touched[2] | pair_touched[3];
    next_state = state;
    if (touch) begin
      next_state[0] = ~upper_touched;
      if (upper_touched) begin
        next_state[2] = pair_touched[2];
      end else begin
        next_state[1] = pair_touched[0];
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (pair_touched[pair]) begin
          next_state[3+pair] = touch_way[2*pair];
        end
      end
    end
  end

endmodule
