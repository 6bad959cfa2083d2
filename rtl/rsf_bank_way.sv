// Lookup of one way

module rsf_bank_way
  import rsf_pkg::*;
(
  input  logic [TAG_W-1:0]        entry_tag,
  input  logic [1:0]              state,
  input  logic [NUM_DIES-1:0]     presence,
  input  logic [TAG_W-1:0]        tag,
  input  logic [NUM_DIES-1:0]     requester,
  output logic                    free,
  output logic                    hit,
  output logic                    only_requester,
  output logic                    one_other,
  output logic [DIE_W-1:0]        other_die
);

  logic seen;
  logic several;

  // Match
  assign free = state == STATE_FREE;
  assign hit = ~free & (entry_tag == tag);

  // Classify the presence
  assign only_requester = (presence & ~requester) == '0;

  always_comb begin
    seen = 1'b0;
    several = 1'b0;
    other_die = '0;
    for (int die = 0; die < NUM_DIES; die++) begin
      several = several | (seen & presence[die]);
      seen = seen | presence[die];
      if (presence[die]) begin
        other_die = other_die | DIE_W'(die);
      end
    end
  end

  assign one_other = seen & ~several & ~|(presence & requester);

endmodule
