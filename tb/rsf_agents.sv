// Gardiner-RSF die and traffic models

package rsf_agents_pkg;

  import rsf_pkg::*;
  import rsf_ref_model_pkg::*;

  // Completion kinds that reach a die
  localparam int FILL = 0;
  localparam int FILL_ONCE = 1;
  localparam int RETRY = 2;
  localparam int DONE = 3;

  class rsf_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Lines of one region as one die holds them
  class rsf_die_region;
    int die;
    logic [39:0] region;
    logic [63:0] shared_lines;
    logic [63:0] modified_lines;
    logic [63:0] busy_lines;
    int outstanding;
    bit invalidating;

    // Open back-invalidates, one for each bank and victim slot that sent one
    int open_bank [$];
    int open_slot [$];
    bit open_queued [$];

    function new(int die_index, logic [39:0] region_number);
      die = die_index;
      region = region_number;
      shared_lines = '0;
      modified_lines = '0;
      busy_lines = '0;
      outstanding = 0;
      invalidating = 0;
    endfunction

    function bit holds_nothing();
      return shared_lines == 0 && modified_lines == 0;
    endfunction

    // Rule 1 of the die side: no line held and every request completed
    function bit may_acknowledge();
      return invalidating && holds_nothing() && outstanding == 0;
    endfunction

    function bit all_queued();
      foreach (open_queued[i]) if (!open_queued[i]) return 0;
      return 1;
    endfunction

    function int open_index(int bank, int slot);
      foreach (open_bank[i]) if (open_bank[i] == bank && open_slot[i] == slot) return i;
      return -1;
    endfunction

    function void close_all();
      open_bank.delete();
      open_slot.delete();
      open_queued.delete();
      invalidating = 0;
    endfunction
  endclass

  // Something that happens to a die in a later cycle
  localparam int RESEND = 4;

  class rsf_event;
    longint due;
    int kind;
    rsf_request request;
  endclass

  // A register access on AXI4-Lite
  class rsf_axi_op;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;
    bit done;
    bit abandoned;
    logic [1:0] resp;
    logic [31:0] rdata;
    longint t_address;
    longint t_data;
    longint t_address_taken;
    longint t_data_taken;
    longint t_response;
    longint t_done;

    function new();
      strb = 4'hF;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      done = 0;
      abandoned = 0;
      t_address = -1;
      t_data = -1;
      t_address_taken = -1;
      t_data_taken = -1;
      t_response = -1;
      t_done = -1;
    endfunction

    // Each delay counts down once for each aclk cycle
    function bit address_due();
      if (address_delay > 0) begin
        address_delay--;
        return 0;
      end
      return 1;
    endfunction

    function bit data_due();
      if (data_delay > 0) begin
        data_delay--;
        return 0;
      end
      return 1;
    endfunction

    function bit response_due();
      if (response_delay > 0) begin
        response_delay--;
        return 0;
      end
      return 1;
    endfunction
  endclass

  // A wait that a test asks for
  class rsf_call;
    int kind;
    rsf_request request;
    int dest;
    int detail;
    string what;
    int limit;
    bit need_engines;
    bit done;

    function new();
      done = 0;
      limit = 3000;
      need_engines = 1;
    endfunction
  endclass

  // A request that a die wants to send
  class rsf_intent;
    logic [3:0] opcode;
    int die;
    logic [45:0] line;
    int owner_tag;
    bit retry_of_unique;
  endclass

  class rsf_dies;
    rsf_die_region regions [bit [42:0]];
    rsf_die_region invalidating [$];
    int violations;

    function new();
      violations = 0;
    endfunction

    function rsf_die_region get(int die, logic [39:0] region);
      bit [42:0] key;
      key = {die[2:0], region};
      if (!regions.exists(key)) regions[key] = new(die, region);
      return regions[key];
    endfunction

    function bit line_free(int die, logic [45:0] line);
      rsf_die_region holder;
      holder = get(die, line[45:6]);
      return !holder.busy_lines[line[5:0]];
    endfunction

    function int line_state(int die, logic [45:0] line);
      rsf_die_region holder;
      holder = get(die, line[45:6]);
      if (holder.modified_lines[line[5:0]]) return 2;
      if (holder.shared_lines[line[5:0]]) return 1;
      return 0;
    endfunction

    // Rule 2 of the die side, and one request a line at a time
    function void on_send(rsf_request request);
      rsf_die_region holder;
      int index;
      holder = get(request.die, request.line[45:6]);
      index = request.line[5:0];
      if (holder.busy_lines[index]) begin
        violations++;
        $display("ERROR dies: die %0d sends %s while its earlier request to the line is outstanding",
                 request.die, request.describe());
      end
      holder.busy_lines[index] = 1;
      holder.outstanding++;
      if (request.opcode == OP_WRITE_BACK) holder.modified_lines[index] = 0;
      if (request.opcode == OP_CLEAN_DROP) holder.shared_lines[index] = 0;
    endfunction

    // Returns 1 when the die must write the line back before it acknowledges
    function bit on_complete(rsf_request request, int kind);
      rsf_die_region holder;
      int index;
      bit write_back;
      holder = get(request.die, request.line[45:6]);
      index = request.line[5:0];
      write_back = 0;
      if (holder.busy_lines[index]) begin
        holder.busy_lines[index] = 0;
        holder.outstanding--;
      end
      if (kind == FILL) begin
        if (holder.invalidating) begin
          // Rule 1: use once, and write a unique fill back before the acknowledgement.
          if (request.opcode == OP_READ_UNIQUE) begin
            holder.modified_lines[index] = 1;
            write_back = 1;
          end
        end else if (request.opcode == OP_READ_UNIQUE) begin
          holder.modified_lines[index] = 1;
          holder.shared_lines[index] = 0;
        end else if (!holder.modified_lines[index]) begin
          holder.shared_lines[index] = 1;
        end
      end
      return write_back;
    endfunction

    // A region may be back-invalidated from two victim slots at once, but never twice from one
    function void on_binv(int die, logic [39:0] region, int bank, int slot);
      rsf_die_region holder;
      holder = get(die, region);
      if (holder.open_index(bank, slot) >= 0) begin
        violations++;
        $display("ERROR dies: die %0d got a second back-invalidate of %010h from bank %0d slot %0d before acknowledging the first",
                 die, region, bank, slot);
        return;
      end
      if (!holder.invalidating) invalidating.push_back(holder);
      holder.invalidating = 1;
      holder.open_bank.push_back(bank);
      holder.open_slot.push_back(slot);
      holder.open_queued.push_back(0);
    endfunction

    function void acknowledged(rsf_die_region holder, int bank, int slot);
      int index;
      index = holder.open_index(bank, slot);
      if (index < 0) return;
      holder.open_bank.delete(index);
      holder.open_slot.delete(index);
      holder.open_queued.delete(index);
      if (holder.open_bank.size() > 0) return;
      holder.invalidating = 0;
      foreach (invalidating[i]) begin
        if (invalidating[i] == holder) begin
          invalidating.delete(i);
          break;
        end
      end
    endfunction

    // Link reset: requests in flight are gone, lines stay for the flush
    function void link_reset();
      foreach (regions[key]) begin
        regions[key].busy_lines = '0;
        regions[key].outstanding = 0;
        regions[key].close_all();
      end
      invalidating.delete();
    endfunction

    function void forget_all();
      regions.delete();
      invalidating.delete();
    endfunction

    function int lines_held();
      int total;
      total = 0;
      foreach (regions[key]) begin
        for (int i = 0; i < 64; i++)
          total += regions[key].shared_lines[i] + regions[key].modified_lines[i];
      end
      return total;
    endfunction
  endclass

  // A source of traffic to one region from a few dies
  class rsf_worker;
    int index;
    logic [39:0] region;
    int channel;
    int die_list [$];
    int lines;
    int outstanding;
    int max_outstanding;
    int unique_percent;
    int drop_percent;
    int other_percent;
    int sent;
    bit paused;

    function new(int worker_index, logic [39:0] region_number, int lines_used);
      index = worker_index;
      region = region_number;
      channel = int'(region_number[1:0]);
      lines = lines_used;
      outstanding = 0;
      max_outstanding = 1;
      unique_percent = 30;
      drop_percent = 50;
      other_percent = 0;
      sent = 0;
      paused = 0;
    endfunction

    function rsf_intent next(rsf_dies dies, rsf_random rng);
      rsf_intent intent;
      if (paused || outstanding >= max_outstanding) return null;
      for (int attempt = 0; attempt < 4; attempt++) begin
        int die;
        logic [45:0] line;
        rsf_die_region holder;
        int state;
        die = die_list[rng.below(die_list.size())];
        line = {region, 6'(rng.below(lines))};
        holder = dies.get(die, region);
        if (holder.invalidating) continue;
        if (!dies.line_free(die, line)) continue;
        state = dies.line_state(die, line);
        intent = new();
        intent.die = die;
        intent.line = line;
        intent.owner_tag = index;
        intent.retry_of_unique = 0;
        if (other_percent > 0 && rng.chance(other_percent)) intent.opcode = 4'h6;
        else if (state == 2) intent.opcode = OP_WRITE_BACK;
        else if (state == 1) intent.opcode = rng.chance(drop_percent) ? OP_CLEAN_DROP : OP_READ_UNIQUE;
        else intent.opcode = rng.chance(unique_percent) ? OP_READ_UNIQUE : OP_READ_SHARED;
        return intent;
      end
      return null;
    endfunction
  endclass

  // Region numbers with a chosen bank and set
  function automatic logic [39:0] make_region(int bank, int set_index, int num_banks, rsf_random rng);
    logic [39:0] region;
    logic [7:0] wanted;
    region = rng.next();
    region[7:0] = set_index[7:0];
    wanted = 8'(rng.below(256 / num_banks) * num_banks + bank);
    region[15:8] = region[7:0] ^ region[23:16] ^ region[31:24] ^ region[39:32] ^ wanted;
    return region;
  endfunction

endpackage
