// Gardiner-RSF top-level testbench

module rsf_tb;

  import rsf_pkg::*;
  import rsf_ref_model_pkg::*;
  import rsf_agents_pkg::*;

  localparam int OUT_MC = 0;
  localparam int OUT_OFW = 1;
  localparam int OUT_HA = 2;
  localparam int OUT_BINV = 3;
  localparam int RING = 512;

`ifdef RSF_REVISION_FINAL
  localparam bit FINAL_REVISION = 1;
`else
  localparam bit FINAL_REVISION = 0;
`endif

  // CTRL.RESTORE_DIS exists in the final revision only, and reads 0 in the base
`ifdef RSF_RESTORE_DIS
  localparam bit RESTORE_DIS = 1;
`else
  localparam bit RESTORE_DIS = 0;
`endif
  localparam logic [3:0] CTRL_BITS = RESTORE_DIS ? 4'hF : 4'h7;

  // Clocks: aclk is clk divided by two, rising with every second clk edge
  logic clk;
  logic aclk;
  real period_ns;
  longint cycle;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Pins
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic req_valid [NUM_CHANNELS];
  logic [FLIT_W-1:0] req_flit [NUM_CHANNELS];
  wire req_credit [NUM_CHANNELS];

  wire out_valid [4];
  wire [FLIT_W-1:0] out_flit [4];
  logic out_credit [4];

  logic mc_cpl_valid;
  logic [5:0] mc_cpl_tag;
  logic binv_cpl_valid;
  logic [2:0] binv_cpl_die;
  logic [2:0] binv_cpl_bank;
  logic [1:0] binv_cpl_slot;

  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  gardiner_rsf dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req_valid[0]),
    .req0_flit     (req_flit[0]),
    .req0_credit   (req_credit[0]),
    .req1_valid    (req_valid[1]),
    .req1_flit     (req_flit[1]),
    .req1_credit   (req_credit[1]),
    .req2_valid    (req_valid[2]),
    .req2_flit     (req_flit[2]),
    .req2_credit   (req_credit[2]),
    .req3_valid    (req_valid[3]),
    .req3_flit     (req_flit[3]),
    .req3_credit   (req_credit[3]),
    .ofw_valid     (out_valid[OUT_OFW]),
    .ofw_flit      (out_flit[OUT_OFW]),
    .ofw_credit    (out_credit[OUT_OFW]),
    .binv_valid    (out_valid[OUT_BINV]),
    .binv_flit     (out_flit[OUT_BINV]),
    .binv_credit   (out_credit[OUT_BINV]),
    .binv_cpl_valid(binv_cpl_valid),
    .binv_cpl_die  (binv_cpl_die),
    .binv_cpl_bank (binv_cpl_bank),
    .binv_cpl_slot (binv_cpl_slot),
    .mc_valid      (out_valid[OUT_MC]),
    .mc_flit       (out_flit[OUT_MC]),
    .mc_credit     (out_credit[OUT_MC]),
    .mc_cpl_valid  (mc_cpl_valid),
    .mc_cpl_tag    (mc_cpl_tag),
    .ha_valid      (out_valid[OUT_HA]),
    .ha_flit       (out_flit[OUT_HA]),
    .ha_credit     (out_credit[OUT_HA]),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // Bench state
  rsf_ref_model model;
  rsf_dies dies;
  rsf_random rng;
  int num_banks;
  int bench_errors;
  bit bench_live;
  string test_name;
  string run_name;
  int test_errors_at_start;
  string passed_tests [$];
  string failed_tests [$];
  longint max_cycles;
  int serial_next;
  int forward_regions;

  // fabric side of the request channels
  rsf_request fabric_queue [NUM_CHANNELS][$];
  int fabric_credit [NUM_CHANNELS];
  int fabric_returned [NUM_CHANNELS];
  int fabric_sent [NUM_CHANNELS];
  bit fabric_pause [NUM_CHANNELS];
  longint fabric_first_credit [NUM_CHANNELS];
  int sent_unobserved;
  longint sent_total;
  int inflight_set [int];
  rsf_request last_sent [NUM_CHANNELS];

  // output partners
  int out_depth [4];
  int out_owed [4];
  int out_slice_credit [4];
  bit out_hold [4];
  int out_gap_percent [4];
  int out_extra [4];
  longint out_credit_at [4];
  int out_flits [4];
  bit credit_in_cycle [4];
  longint credit_start;

  // memory controller and dies
  rsf_request mc_pending [$];
  bit mc_hold;
  int mc_release;
  longint mc_release_at;
  int mc_latency;
  rsf_event ring [RING][$];
  int event_count;
  int home_latency_min;
  int home_latency_max;

  // back-invalidate acknowledgements
  rsf_die_region ack_queue [$];
  longint ack_time [$];
  int ack_bank [$];
  int ack_slot [$];
  rsf_request ack_partner [$];
  int ack_offset [$];
  bit ack_window_bias;
  bit auto_ack;
  bit silent_flush;
  rsf_die_region manual_holder [$];
  int window_partners;
  int ack_delay_min;
  int ack_delay_max;
  int manual_die [$];
  int manual_bank [$];
  int manual_slot [$];
  longint manual_at [$];

  // resets
  bit core_link_reset;
  longint rst_fall;
  longint rst_rise;
  bit model_reset_due;
  longint aresetn_fall;
  longint aresetn_rise;

  // traffic workers
  rsf_worker workers [$];
  int worker_channel [NUM_CHANNELS][$];
  bit traffic_on;
  int traffic_backlog;
  bit drops_paused;

  // register shadows
  logic [3:0] ctrl_shadow;
  logic [31:0] inject_shadow;

  // AXI4-Lite master
  rsf_axi_op axi_queue [$];
  rsf_axi_op axi_op;
  rsf_axi_op side_read;
  bit axi_early;

  // Readies at each clk edge, recorded while a test watches them
  bit ready_watch = 1'b0;
  longint watch_cycle [$];
  logic [2:0] watch_ready [$];

  always @(posedge clk) begin
    if (ready_watch) begin
      watch_cycle.push_back(cycle);
      watch_ready.push_back({axi_arready, axi_awready, axi_wready});
    end
  end

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors + dies.violations;
  endfunction

  function automatic int set_key(logic [39:0] region);
    return bank_of(region, num_banks) * 256 + int'(region[7:0]);
  endfunction

  // Requests from the dies
  function automatic rsf_request queue_request(int channel, logic [3:0] opcode, int die, logic [45:0] line,
                                              longint not_before, int owner);
    rsf_request request;
    request = new();
    serial_next++;
    request.serial = serial_next;
    request.channel = channel;
    request.opcode = opcode;
    request.die = die[2:0];
    request.line = line;
    request.region = line[45:6];
    request.flit = '0;
    request.flit[OPCODE_LSB +: OPCODE_W] = opcode;
    request.flit[DIE_LSB +: DIE_W] = die[2:0];
    request.flit[TXN_LSB +: TXN_W] = TXN_W'(rng.next());
    request.flit[LINE_LSB +: LINE_W] = line;
    request.flit[96:73] = 24'(serial_next);
    request.flit[127:97] = 31'(rng.next());
    request.not_before = not_before;
    request.owner_tag = owner;
    dies.on_send(request);
    fabric_queue[channel].push_back(request);
    if (owner >= 0) workers[owner].outstanding++;
    return request;
  endfunction

  // A line's region decides its set, and the set decides the channel.
  function automatic int channel_of(logic [39:0] region);
    return int'(region[1:0]);
  endfunction

  function automatic rsf_request send_intent(rsf_intent intent, longint not_before);
    rsf_request request;
    request = queue_request(channel_of(intent.line[45:6]), intent.opcode, intent.die, intent.line,
                            not_before, intent.owner_tag);
    request.retry_of_unique = intent.retry_of_unique;
    return request;
  endfunction

  function automatic void schedule(rsf_request request, int kind, longint due);
    rsf_event item;
    item = new();
    item.due = due;
    item.kind = kind;
    item.request = request;
    ring[due % RING].push_back(item);
    event_count++;
  endfunction

  function automatic bit in_reset_window(longint t);
    return core_link_reset || (rst_rise >= 0 && t <= rst_rise + 4);
  endfunction

  // Rule 1 of the die side, then one acknowledgement for each open back-invalidate after a short delay
  function automatic void check_ack(rsf_die_region holder, longint now);
    if (!auto_ack || holder.all_queued() || !holder.may_acknowledge()) return;
    foreach (holder.open_bank[i]) begin
      if (holder.open_queued[i]) continue;
      holder.open_queued[i] = 1;
      ack_queue.push_back(holder);
      ack_time.push_back(now + rng.range(ack_delay_min, ack_delay_max));
      ack_bank.push_back(holder.open_bank[i]);
      ack_slot.push_back(holder.open_slot[i]);
      ack_partner.push_back(ack_window_bias && rng.chance(60) ? window_partner(holder, holder.open_bank[i]) : null);
      ack_offset.push_back(rng.range(0, 3));
    end
  endfunction

  // A request to the region under eviction that another request to its bank holds up, so that an
  // acknowledgement sent just after it falls where the interface leaves the order free
  function automatic rsf_request window_partner(rsf_die_region holder, int bank);
    logic [39:0] region;
    logic [39:0] filler_region;
    logic [45:0] line;
    rsf_request filler;
    rsf_request partner;
    rsf_die_region reader;
    int die;
    int state;
    logic [3:0] opcode;
    region = holder.region;
    if (!FINAL_REVISION && model.pending_region(bank) != 0 && rng.chance(30)) region = model.pending_region(bank);
    die = rng.below(NUM_DIES);
    reader = dies.get(die, region);
    line = {region, 6'(rng.below(4))};
    if (die == holder.die || reader.invalidating || !dies.line_free(die, line)) return null;
    state = dies.line_state(die, line);
    if (state == 2) opcode = OP_WRITE_BACK;
    else if (state == 1) opcode = OP_CLEAN_DROP;
    else opcode = rng.chance(30) ? OP_READ_UNIQUE : OP_READ_SHARED;

    // the filler takes the bank one cycle ahead, from another channel and set
    filler_region = new_region(bank, int'(region[7:0] ^ 8'h01));
    filler = queue_request(channel_of(filler_region), 4'h6, rng.below(NUM_DIES), {filler_region, 6'd0}, cycle + 2, -1);
    void'(fabric_queue[filler.channel].pop_back());
    fabric_queue[filler.channel].push_front(filler);
    partner = queue_request(channel_of(region), opcode, die, line, cycle + 3, -1);
    void'(fabric_queue[partner.channel].pop_back());
    fabric_queue[partner.channel].push_front(partner);
    window_partners++;
    return partner;
  endfunction

  // A die's answer to a back-invalidate: write back, drop, then acknowledge
  function automatic void flush_region(rsf_die_region holder, longint now);
    for (int i = 0; i < 64; i++) begin
      logic [45:0] line;
      line = {holder.region, 6'(i)};
      if (holder.busy_lines[i]) continue;
      if (holder.modified_lines[i]) begin
        void'(queue_request(channel_of(holder.region), OP_WRITE_BACK, holder.die, line, 0, -1));
      end else if (holder.shared_lines[i]) begin
        if (!silent_flush && rng.chance(50))
          void'(queue_request(channel_of(holder.region), OP_CLEAN_DROP, holder.die, line, 0, -1));
        else holder.shared_lines[i] = 0;
      end
    end
    check_ack(holder, now);
  endfunction

  // Pins sampled at the end of cycle now
  function automatic void sample_pins(longint now);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (req_credit[c] === 1'b1) begin
        if (rst_fall >= 0 && now >= rst_fall + 5 && in_reset_window(now)) begin
          bench_fail($sformatf("req%0d_credit high while the core is in reset", c));
        end else if (!core_link_reset) begin
          if (fabric_first_credit[c] < 0) begin
            fabric_first_credit[c] = now;
            if (rst_rise >= 0 && now < rst_rise + 258)
              bench_fail($sformatf("req%0d_credit returned %0d cycles after rst_n rose, before the SRAM clear",
                                   c, now - rst_rise));
          end
          fabric_credit[c]++;
          fabric_returned[c]++;
          if (fabric_credit[c] > INGRESS_DEPTH || fabric_returned[c] > INGRESS_DEPTH + fabric_sent[c])
            bench_fail($sformatf("req%0d_credit returned more than the 8 places of the buffer", c));
        end
      end
    end

    // A credit and a flit in one cycle net out, so a credit then never takes the count past 15.
    for (int k = 0; k < 4; k++) begin
      if (out_valid[k] === 1'b1) observe_pin(k, out_flit[k], now);
      if (credit_in_cycle[k] && out_slice_credit[k] < 15) out_slice_credit[k]++;
      credit_in_cycle[k] = 0;
    end
  endfunction

  function automatic void observe_pin(int k, logic [FLIT_W-1:0] flit, longint now);
    rsf_request request;
    bit early;
    early = rst_fall >= 0 && now < rst_fall + 5 && core_link_reset;
    if (!early && rst_fall >= 0 && in_reset_window(now)) begin
      bench_fail($sformatf("%s_valid high while the core is in reset", k == OUT_BINV ? "binv" : dest_name(k)));
      return;
    end
    // Judge no output before the reset has acted
    if (early) return;
    out_flits[k]++;
    if (!early) begin
      if (out_slice_credit[k] == 0) begin
        bench_fail($sformatf("%s flit %032h sent without a credit", k == OUT_BINV ? "binv" : dest_name(k), flit));
      end else begin
        out_slice_credit[k]--;
      end
      out_owed[k]++;
    end

    if (k == OUT_BINV) begin
      rsf_die_region holder;
      model.observe_binv(flit, now);
      if (early) return;
      holder = dies.get(int'(flit[6:4]), flit[64:25]);
      dies.on_binv(int'(flit[6:4]), flit[64:25], int'(flit[67:65]), int'(flit[69:68]));
      flush_region(holder, now);
      return;
    end

    request = model.observe_output(k, flit, now);
    if (request == null) return;
    sent_unobserved--;
    if (inflight_set.exists(set_key(request.region))) inflight_set[set_key(request.region)]--;
    if (early) return;
    if (k == OUT_MC) begin
      mc_pending.push_back(request);
    end else if (k == OUT_OFW) begin
      schedule(request, FILL, now + rng.range(8, 30));
    end else begin
      int kind;
      if (is_read(request.opcode)) begin
        if (request.route[0]) kind = (request.opcode == OP_READ_UNIQUE) ? RETRY : FILL_ONCE;
        else kind = FILL;
      end else begin
        kind = DONE;
      end
      schedule(request, kind, now + rng.range(home_latency_min, home_latency_max));
    end
  endfunction

  // Completions that reach the dies in cycle t
  function automatic void run_events(longint t);
    rsf_event due [$];
    for (int i = ring[t % RING].size() - 1; i >= 0; i--) begin
      if (ring[t % RING][i].due == t) begin
        due.push_front(ring[t % RING][i]);
        ring[t % RING].delete(i);
      end
    end
    foreach (due[i]) begin
      rsf_request request;
      rsf_die_region holder;
      event_count--;
      request = due[i].request;
      holder = dies.get(request.die, request.line[45:6]);
      if (due[i].kind == RESEND) begin
        if (dies.line_free(request.die, request.line) && !holder.invalidating) begin
          rsf_request again;
          again = queue_request(channel_of(request.region), request.opcode, request.die, request.line, 0,
                                request.owner_tag);
          again.retry_of_unique = 1;
        end
        continue;
      end
      if (request.owner_tag >= 0) workers[request.owner_tag].outstanding--;
      request.t_done = t;
      if (dies.on_complete(request, due[i].kind)) begin
        void'(queue_request(channel_of(request.region), OP_WRITE_BACK, request.die, request.line, 0, -1));
      end
      // Lines that were busy when the back-invalidate came are given back now.
      if (holder.invalidating && !holder.holds_nothing()) flush_region(holder, t);
      if (due[i].kind == RETRY) begin
        // Rule 3 of the die side: home answered with a retry, so send the read again later.
        schedule(request, RESEND, t + rng.range(30, 90));
      end
      check_ack(holder, t);
    end
  endfunction

  // Pins driven for cycle t
  function automatic void drive_pins(longint t);
    // fabric
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      req_valid[c] <= 1'b0;
      if (!core_link_reset && !fabric_pause[c] && fabric_credit[c] > 0 && fabric_queue[c].size() > 0 &&
          fabric_queue[c][0].not_before <= t) begin
        rsf_request request;
        int key;
        request = fabric_queue[c].pop_front();
        request.t_in = t;
        req_valid[c] <= 1'b1;
        req_flit[c] <= request.flit;
        fabric_credit[c]--;
        fabric_sent[c]++;
        sent_total++;
        sent_unobserved++;
        model.add_request(request);
        key = set_key(request.region);
        if (!inflight_set.exists(key)) inflight_set[key] = 0;
        inflight_set[key]++;
        last_sent[c] = request;
      end
    end

    // back-invalidate acknowledgements, manual ones first
    binv_cpl_valid <= 1'b0;
    begin
      bit sent;
      sent = 0;
      for (int i = 0; i < manual_at.size(); i++) begin
        if (manual_at[i] <= t) begin
          binv_cpl_valid <= 1'b1;
          binv_cpl_die <= 3'(manual_die[i]);
          binv_cpl_bank <= 3'(manual_bank[i]);
          binv_cpl_slot <= 2'(manual_slot[i]);
          model.observe_ack(manual_die[i], manual_bank[i], manual_slot[i], t);
          if (manual_holder[i] != null) dies.acknowledged(manual_holder[i], manual_bank[i], manual_slot[i]);
          manual_holder.delete(i);
          manual_die.delete(i);
          manual_bank.delete(i);
          manual_slot.delete(i);
          manual_at.delete(i);
          sent = 1;
          break;
        end
      end
      if (!sent && !core_link_reset) begin
        for (int i = 0; i < ack_queue.size(); i++) begin
          rsf_die_region holder;
          rsf_request partner;
          holder = ack_queue[i];
          partner = ack_partner[i];
          if (ack_time[i] > t) continue;
          // Wait for the partner request, then acknowledge a few cycles after it reached the pins.
          if (partner != null) begin
            if (!partner.dropped && t < ack_time[i] + 400 && (partner.t_in < 0 || t < partner.t_in + ack_offset[i]))
              continue;
          end
          binv_cpl_valid <= 1'b1;
          binv_cpl_die <= 3'(holder.die);
          binv_cpl_bank <= 3'(ack_bank[i]);
          binv_cpl_slot <= 2'(ack_slot[i]);
          model.observe_ack(holder.die, ack_bank[i], ack_slot[i], t);
          dies.acknowledged(holder, ack_bank[i], ack_slot[i]);
          ack_queue.delete(i);
          ack_time.delete(i);
          ack_bank.delete(i);
          ack_slot.delete(i);
          ack_partner.delete(i);
          ack_offset.delete(i);
          break;
        end
      end
    end

    // memory-controller completions, in order, one a cycle
    mc_cpl_valid <= 1'b0;
    if (!core_link_reset && (!mc_hold || mc_release > 0 || t == mc_release_at) && mc_pending.size() > 0 &&
        mc_pending[0].t_out + mc_latency <= t) begin
      rsf_request request;
      if (mc_hold && t != mc_release_at) mc_release--;
      request = mc_pending.pop_front();
      mc_cpl_valid <= 1'b1;
      mc_cpl_tag <= {request.route[2:0], request.route[5:3]};
      model.record_completion(request, t);
      schedule(request, is_read(request.opcode) ? FILL : DONE, t + 1);
    end

    // output credits
    for (int k = 0; k < 4; k++) begin
      out_credit[k] <= 1'b0;
      if (core_link_reset || t < credit_start) continue;
      if (out_credit_at[k] == t) begin
        out_credit[k] <= 1'b1;
        credit_in_cycle[k] = 1;
      end else if (out_extra[k] > 0) begin
        out_credit[k] <= 1'b1;
        out_extra[k]--;
        credit_in_cycle[k] = 1;
      end else if (!out_hold[k] && out_owed[k] > 0 && !rng.chance(out_gap_percent[k])) begin
        out_credit[k] <= 1'b1;
        out_owed[k]--;
        credit_in_cycle[k] = 1;
      end
    end
  endfunction

  // Keep each channel's queue filled from the workers
  function automatic void generate_traffic(longint t);
    if (!traffic_on) return;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int attempts;
      attempts = 0;
      while (fabric_queue[c].size() < traffic_backlog && attempts < 6 && worker_channel[c].size() > 0) begin
        rsf_worker worker;
        rsf_intent intent;
        attempts++;
        worker = workers[worker_channel[c][rng.below(worker_channel[c].size())]];
        intent = worker.next(dies, rng);
        if (intent == null) continue;
        if (drops_paused && intent.opcode == OP_CLEAN_DROP) continue;
        void'(send_intent(intent, 0));
        worker.sent++;
      end
    end
  endfunction

  always @(posedge clk) begin
    longint now;
    now = cycle;
    if (bench_live) begin
      sample_pins(now);
      model.tick(now, out_slice_credit[OUT_BINV] > 0);
      if (model_reset_due && now >= rst_fall + 5) begin
        model_reset_due = 0;
        model.core_reset(now);
      end
      run_events(now + 1);
      generate_traffic(now + 1);
      drive_pins(now + 1);
      if (now > max_cycles) begin
        bench_fail($sformatf("watchdog: run passed %0d cycles in test %s", max_cycles, test_name));
        finish_run();
      end
    end
  end

  // Link reset of every partner, together with rst_n
  function automatic void link_reset(longint now);
    core_link_reset = 1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      fabric_queue[c].delete();
      fabric_credit[c] = 0;
      fabric_returned[c] = 0;
      fabric_sent[c] = 0;
      fabric_first_credit[c] = -1;
    end
    for (int k = 0; k < 4; k++) begin
      out_slice_credit[k] = 0;
      credit_in_cycle[k] = 0;
      out_owed[k] = out_depth[k];
      out_extra[k] = 0;
      out_credit_at[k] = -1;
    end
    mc_pending.delete();
    for (int i = 0; i < RING; i++) ring[i].delete();
    event_count = 0;
    ack_queue.delete();
    ack_time.delete();
    ack_bank.delete();
    ack_slot.delete();
    ack_partner.delete();
    ack_offset.delete();
    manual_die.delete();
    manual_bank.delete();
    manual_slot.delete();
    manual_at.delete();
    manual_holder.delete();
    inflight_set.delete();
    sent_unobserved = 0;
    foreach (workers[i]) workers[i].outstanding = 0;
    dies.link_reset();
    ctrl_shadow = CTRL_RESET;
    inject_shadow = '0;
  endfunction

  // AXI4-Lite master on aclk
  always @(posedge aclk) begin
    longint now;
    now = cycle;
    // A test may start a transfer in the edge at which aresetn rises
    if (!aresetn && !axi_early) begin
      if (axi_op != null) begin
        axi_op.abandoned = 1;
        axi_op = null;
      end
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      if (bench_live && now >= aresetn_fall + 8 && aresetn_fall >= 0) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 ||
            axi_rvalid !== 1'b0 || axi_rdata !== '0 || axi_bresp !== '0 || axi_rresp !== '0)
          bench_fail("AXI4-Lite outputs not low while aresetn is low");
      end
    end else begin
      // The port is closed at every aclk edge from edge 6 after the fall to edge 5 after the rise.
      // This holds with a late first synchronizer flop, and also where rst_n changes in a clk edge,
      // which this simulator's synchronizer sees in that same edge.
      if (bench_live && rst_fall >= 0 && now >= rst_fall + 5 && (!rst_n || now <= rst_rise + 4)) begin
        if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
          bench_fail("AXI4-Lite port ready while it is closed for a core reset");
      end
      if (axi_op == null && axi_queue.size() > 0) axi_op = axi_queue.pop_front();
      if (axi_op != null) axi_step(axi_op, now);
      if (side_read != null) side_read_step(side_read, now);
    end
  end

  // A read beside the master's write, stepped in the master's process so that the pins keep one
  // driver. axi_rready is high from the start.
  function automatic void side_read_step(rsf_axi_op op, longint now);
    if (op.done) return;
    if (axi_arvalid && axi_arready) begin
      op.t_address_taken = now;
      axi_arvalid <= 1'b0;
      axi_araddr <= ~op.addr;
    end else if (op.t_address < 0) begin
      axi_arvalid <= 1'b1;
      axi_araddr <= op.addr;
      axi_rready <= 1'b1;
      op.t_address = now + 1;
    end
    if (axi_rvalid === 1'b1 && op.t_response < 0) op.t_response = now - 1;
    if (axi_rvalid === 1'b1 && axi_rready) begin
      op.resp = axi_rresp;
      op.rdata = axi_rdata;
      op.t_done = now;
      axi_rready <= 1'b0;
      op.done = 1;
    end
  endfunction


  // A channel's payload means nothing while its valid is low. After each handshake the master
  // drives the complement of the transfer's address, data and strobes, so that a port that
  // takes them at any edge but the handshake's writes or reads with other values.
  function automatic void axi_step(rsf_axi_op op, longint now);
    if (op.write) begin
      if (axi_awvalid && axi_awready) begin
        op.t_address_taken = now;
        axi_awvalid <= 1'b0;
        axi_awaddr <= ~op.addr;
      end else if (op.t_address < 0 && op.address_due()) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= op.addr;
        op.t_address = now + 1;
      end
      if (axi_wvalid && axi_wready) begin
        op.t_data_taken = now;
        axi_wvalid <= 1'b0;
        axi_wdata <= ~op.data;
        axi_wstrb <= ~op.strb;
      end else if (op.t_data < 0 && op.data_due()) begin
        axi_wvalid <= 1'b1;
        axi_wdata <= op.data;
        axi_wstrb <= op.strb;
        op.t_data = now + 1;
      end
      if (axi_bvalid === 1'b1 && op.t_response < 0) op.t_response = now - 1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        op.resp = axi_bresp;
        op.t_done = now;
        axi_bready <= 1'b0;
        axi_op = null;
        write_done(op);
      end else if (op.t_address_taken >= 0 && op.t_data_taken >= 0 && op.response_due()) begin
        axi_bready <= 1'b1;
      end
    end else begin
      if (axi_arvalid && axi_arready) begin
        op.t_address_taken = now;
        axi_arvalid <= 1'b0;
        axi_araddr <= ~op.addr;
      end else if (op.t_address < 0 && op.address_due()) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= op.addr;
        op.t_address = now + 1;
      end
      if (axi_rvalid === 1'b1 && op.t_response < 0) op.t_response = now - 1;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        op.resp = axi_rresp;
        op.rdata = axi_rdata;
        op.t_done = now;
        axi_rready <= 1'b0;
        axi_op = null;
        op.done = 1;
      end else if (op.t_address_taken >= 0 && op.response_due()) begin
        axi_rready <= 1'b1;
      end
    end
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] value, logic [3:0] strb);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) if (strb[b]) merged[b * 8 +: 8] = value[b * 8 +: 8];
    return merged;
  endfunction

  // The registers as a completed write leaves them
  function automatic void write_done(rsf_axi_op op);
    longint t_start;
    t_start = (op.t_address > op.t_data) ? op.t_address : op.t_data;
    op.done = 1;
    // A write voided by a core reset is answered SLVERR and leaves every register as it was
    if (op.resp !== RESP_OKAY) return;
    case (op.addr)
      REG_CTRL: begin
        logic [31:0] merged;
        merged = merge_strobes({28'd0, ctrl_shadow}, op.data, op.strb);
        ctrl_shadow = merged[3:0] & CTRL_BITS;
        model.ctrl_write(ctrl_shadow, t_start, op.t_response);
      end
      REG_ECC_INJECT: begin
        inject_shadow = merge_strobes(inject_shadow, op.data, op.strb) & 32'h7FFF;
        model.inject_write(inject_shadow, t_start, op.t_response);
        inject_shadow[0] = 1'b0;
      end
      REG_ECC_CORRECTED: if (op.strb != 0) model.counter_clear(0, op.t_response);
      REG_ECC_UNCORRECTED: if (op.strb != 0) model.counter_clear(1, op.t_response);
      default: ;
    endcase
  endfunction

  task automatic axi_run(rsf_axi_op op, int limit = 400);
    int waited;
    axi_queue.push_back(op);
    waited = 0;
    while (!op.done && !op.abandoned && waited < limit) begin
      @(posedge aclk);
      waited++;
    end
    if (!op.done && !op.abandoned) bench_fail($sformatf("AXI4-Lite %s of %03h got no response", op.write ? "write" : "read", op.addr));
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] resp_expected = RESP_OKAY);
    rsf_axi_op op;
    op = new();
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.address_delay = rng.below(2);
    op.data_delay = rng.below(2);
    op.response_delay = rng.below(2);
    axi_run(op);
    if (op.done && op.resp !== resp_expected)
      bench_fail($sformatf("AXI4-Lite write of %03h answered %0d, expected %0d", addr, op.resp, resp_expected));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] resp_expected = RESP_OKAY);
    rsf_axi_op op;
    op = new();
    op.write = 0;
    op.addr = addr;
    op.address_delay = rng.below(2);
    op.response_delay = rng.below(2);
    axi_run(op);
    data = op.rdata;
    if (op.done && op.resp !== resp_expected)
      bench_fail($sformatf("AXI4-Lite read of %03h answered %0d, expected %0d", addr, op.resp, resp_expected));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, value,
                           expected, mask));
  endtask

  task automatic write_ctrl(logic [3:0] value);
    axi_write(REG_CTRL, {28'd0, value});
  endtask

  // Waits
  task automatic tick(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_wait_seen(rsf_request request, int limit);
    int waited;
    waited = 0;
    while ((request.t_in < 0 || !request.observed) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!request.observed) bench_fail($sformatf("%s never left the slice", request.describe()));
  endtask

  task automatic wait_sent(rsf_request request, int limit = 3000);
    int waited;
    waited = 0;
    while (request.t_in < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (request.t_in < 0) bench_fail($sformatf("%s was never sent", request.describe()));
  endtask

  function automatic bit bench_idle(bit need_engines);
    for (int c = 0; c < NUM_CHANNELS; c++) if (fabric_queue[c].size() > 0) return 0;
    if (sent_unobserved > 0 || mc_pending.size() > 0 || event_count > 0) return 0;
    if (ack_queue.size() > 0 || manual_at.size() > 0) return 0;
    if (need_engines && dies.invalidating.size() > 0) return 0;
    model.settle(cycle);
    if (model.unprocessed() > 0) return 0;
    if (need_engines && (model.any_engine_busy() || model.binvs_unmatched() > 0)) return 0;
    return 1;
  endfunction

  task automatic run_wait_idle(int limit, bit need_engines);
    int waited;
    waited = 0;
    while (!bench_idle(need_engines) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_idle(need_engines)) begin
      foreach (dies.invalidating[i])
        $display("bench: die %0d invalidating %010h, %0d requests outstanding, lines %016h %016h, %0d open, all acknowledgements queued %0d",
                 dies.invalidating[i].die, dies.invalidating[i].region, dies.invalidating[i].outstanding,
                 dies.invalidating[i].shared_lines, dies.invalidating[i].modified_lines,
                 dies.invalidating[i].open_bank.size(), dies.invalidating[i].all_queued());
      bench_fail($sformatf("slice did not drain in %0d cycles: %0d requests unseen, %0d undecided, %0d mc completions, %0d die events, %0d dies invalidating, engine busy %0d, %0d back-invalidates unmatched",
                           limit, sent_unobserved, model.unprocessed(), mc_pending.size(), event_count,
                           dies.invalidating.size(), model.any_engine_busy(), model.binvs_unmatched()));
    end
  endtask

  // Waits run in one process and tests call them through it, so that the simulator's code for
  // each wait exists once instead of once for every call.
  rsf_call calls [$];

  initial begin
    forever begin
      @(posedge clk);
      while (calls.size() > 0) begin
        rsf_call call;
        call = calls.pop_front();
        case (call.kind)
          0: run_wait_idle(call.limit, call.need_engines);
          1: run_expect_out(call.request, call.dest, call.detail, call.what);
          default: run_wait_seen(call.request, call.limit);
        endcase
        call.done = 1;
      end
    end
  end

  task automatic serve(rsf_call call);
    calls.push_back(call);
    while (!call.done) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000, bit need_engines = 1);
    rsf_call call;
    call = new();
    call.kind = 0;
    call.limit = limit;
    call.need_engines = need_engines;
    serve(call);
  endtask

  task automatic expect_out(rsf_request request, int dest, int detail = -1, string what = "");
    rsf_call call;
    call = new();
    call.kind = 1;
    call.request = request;
    call.dest = dest;
    call.detail = detail;
    call.what = what;
    serve(call);
  endtask

  task automatic wait_seen(rsf_request request, int limit = 3000);
    rsf_call call;
    call = new();
    call.kind = 2;
    call.request = request;
    call.limit = limit;
    serve(call);
  endtask

  // Resets
  task automatic core_reset(int low_cycles = 8);
    @(posedge clk);
    rst_n <= 1'b0;
    rst_fall = cycle + 1;
    rst_rise = -1;
    link_reset(cycle + 1);
    model_reset_due = 1;
    tick(low_cycles);
    rst_n <= 1'b1;
    rst_rise = cycle + 1;
    credit_start = rst_rise + 10;
    core_link_reset = 0;
  endtask

  task automatic axi_reset(int low_aclk_cycles = 4);
    @(posedge aclk);
    aresetn <= 1'b0;
    aresetn_fall = cycle + 1;
    repeat (low_aclk_cycles) @(posedge aclk);
    aresetn <= 1'b1;
    aresetn_rise = cycle + 1;
  endtask

  // Bring the slice into use after a core reset
  task automatic bring_up(bit set_valid = 1, logic [2:0] enables = 3'b110);
    logic [31:0] value;
    int waited;
    waited = 0;
    do begin
      axi_read(REG_STATUS, value);
      waited++;
    end while (!value[0] && waited < 400);
    if (!value[0]) bench_fail("STATUS.CLEAR_DONE never rose after the core reset");
    waited = 0;
    while (waited < 200) begin
      bit all;
      all = 1;
      for (int c = 0; c < NUM_CHANNELS; c++) if (fabric_returned[c] < INGRESS_DEPTH) all = 0;
      if (all) break;
      @(posedge clk);
      waited++;
    end
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (fabric_returned[c] < INGRESS_DEPTH || fabric_returned[c] > INGRESS_DEPTH + fabric_sent[c])
        bench_fail($sformatf("req%0d got %0d credits after the clear, expected 8", c, fabric_returned[c]));
    flush_dies();
    if (set_valid) write_ctrl(enables | 3'b001);
  endtask

  // Software flush: every die writes back and drops what it holds
  task automatic flush_dies();
    // Let fills in flight arrive first, so that the flush sees every line held
    wait_idle(20000, 0);
    foreach (dies.regions[key]) begin
      rsf_die_region holder;
      holder = dies.regions[key];
      for (int i = 0; i < 64; i++) begin
        if (holder.busy_lines[i]) continue;
        if (holder.modified_lines[i] || holder.shared_lines[i])
          void'(queue_request(channel_of(holder.region), holder.modified_lines[i] ? OP_WRITE_BACK : OP_CLEAN_DROP,
                              holder.die, {holder.region, 6'(i)}, 0, -1));
      end
    end
    wait_idle(20000, 0);
    if (dies.lines_held() != 0) bench_fail($sformatf("dies still hold %0d lines after the flush", dies.lines_held()));
  endtask

  // Tests
  task automatic start_test(string name);
    test_name = name;
    test_errors_at_start = total_errors();
    $display("TEST %s: start at cycle %0d", name, cycle);
  endtask

  task automatic end_test();
    int errors;
    errors = total_errors() - test_errors_at_start;
    if (errors == 0) begin
      passed_tests.push_back(test_name);
      $display("TEST %s: PASS at cycle %0d", test_name, cycle);
    end else begin
      failed_tests.push_back(test_name);
      $display("TEST %s: FAIL with %0d errors at cycle %0d", test_name, errors, cycle);
    end
  endtask

  function automatic void finish_run();
    model.summary();
    $display("bench: %0d requests sent, flits mc %0d ofw %0d ha %0d binv %0d", sent_total, out_flits[OUT_MC],
             out_flits[OUT_OFW], out_flits[OUT_HA], out_flits[OUT_BINV]);
    foreach (passed_tests[i]) $display("bench: passed %s", passed_tests[i]);
    foreach (failed_tests[i]) $display("bench: failed %s", failed_tests[i]);
    if (total_errors() == 0 && failed_tests.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Shared steps of the directed tests
  function automatic logic [39:0] new_region(int bank, int set_index);
    return make_region(bank, set_index, num_banks, rng);
  endfunction

  function automatic logic [45:0] line_in(logic [39:0] region, int index);
    return {region, 6'(index)};
  endfunction

  function automatic rsf_request request_now(logic [3:0] opcode, int die, logic [45:0] line, longint at = 0);
    return queue_request(channel_of(line[45:6]), opcode, die, line, at, -1);
  endfunction

  task automatic run_expect_out(rsf_request request, int dest, int detail, string what);
    run_wait_seen(request, 3000);
    if (!request.observed) return;
    if (request.dest != dest) begin
      bench_fail($sformatf("%s: %s went to %s, expected %s", what, request.describe(), dest_name(request.dest),
                           dest_name(dest)));
    end else if (dest == int'(DEST_OFW) && detail >= 0 && int'(request.route[2:0]) != detail) begin
      bench_fail($sformatf("%s: %s forwarded to die %0d, expected die %0d", what, request.describe(),
                           request.route[2:0], detail));
    end else if (dest == int'(DEST_HA) && detail >= 0 && int'(request.route[0]) != detail) begin
      bench_fail($sformatf("%s: %s no-allocate %0d, expected %0d", what, request.describe(), request.route[0],
                           detail));
    end
  endtask

  // Send one request, wait until it and its completion are through
  task automatic step(logic [3:0] opcode, int die, logic [45:0] line, int dest, int detail = -1, string what = "");
    rsf_request request;
    request = request_now(opcode, die, line);
    expect_out(request, dest, detail, what);
    wait_idle(4000, 0);
  endtask

  task automatic expect_latency(rsf_request request, int limit, string what);
    wait_seen(request);
    if (request.observed && request.t_out - request.t_in > limit)
      bench_fail($sformatf("%s: latency %0d cycles, the bound is %0d", what, request.t_out - request.t_in, limit));
  endtask

  // Every row of the decision table once
  task automatic test_table();
    logic [39:0] shared_region;
    logic [39:0] private_region;
    logic [39:0] cold_region;
    start_test("table");
    shared_region = new_region(0, 16);
    private_region = new_region(1, 21);
    cold_region = new_region(2, 34);

    step(OP_READ_SHARED, 1, line_in(shared_region, 0), DEST_MC, -1, "miss with a free way");
    step(OP_READ_SHARED, 1, line_in(shared_region, 1), DEST_MC, -1, "hit, presence only the requester");
    step(OP_READ_SHARED, 2, line_in(shared_region, 2), DEST_OFW, 1, "hit, one other die");
    step(OP_READ_SHARED, 3, line_in(shared_region, 3), DEST_HA, 0, "hit, two other dies");
    step(OP_READ_UNIQUE, 1, line_in(shared_region, 4), DEST_HA, 0, "unique read, other presence");
    step(OP_WRITE_BACK, 1, line_in(shared_region, 4), DEST_HA, 0, "write-back, other presence");
    step(OP_CLEAN_DROP, 1, line_in(shared_region, 0), DEST_HA, 0, "clean drop of a tracked region");
    step(4'h6, 2, line_in(shared_region, 5), DEST_HA, 0, "opcode outside the table");
    step(4'hF, 3, line_in(cold_region, 5), DEST_HA, 0, "opcode outside the table, untracked region");

    step(OP_READ_UNIQUE, 4, line_in(private_region, 0), DEST_MC, -1, "unique miss");
    step(OP_WRITE_BACK, 4, line_in(private_region, 0), DEST_MC, -1, "direct write-back frees the region");
    step(OP_READ_SHARED, 5, line_in(private_region, 1), DEST_MC, -1, "freed region allocated again");
    step(OP_READ_SHARED, 6, line_in(private_region, 1), DEST_OFW, 5, "forward to the new owner");

    step(OP_WRITE_BACK, 6, line_in(cold_region, 0), DEST_MC, -1, "write-back miss");
    step(OP_CLEAN_DROP, 6, line_in(cold_region, 1), DEST_HA, 0, "clean drop miss");
    if (model.lookup(cold_region, model_entry) >= 0) bench_fail("a write-back miss allocated its region");

    // enables
    write_ctrl(3'b101);
    step(OP_READ_SHARED, 5, line_in(private_region, 2), DEST_HA, 0, "DIRECT_EN clear");
    write_ctrl(3'b011);
    step(OP_READ_SHARED, 2, line_in(shared_region, 6), DEST_HA, 0, "three dies, FORWARD_EN clear");
    step(OP_READ_SHARED, 7, line_in(private_region, 3), DEST_HA, 0, "FORWARD_EN clear");
    write_ctrl(3'b110);
    step(OP_READ_SHARED, 3, line_in(cold_region, 2), DEST_HA, 0, "FILTER_VALID clear, miss still allocates");
    step(OP_READ_SHARED, 3, line_in(cold_region, 3), DEST_HA, 0, "FILTER_VALID clear, hit");
    step(OP_CLEAN_DROP, 3, line_in(cold_region, 2), DEST_HA, 0, "FILTER_VALID clear, drop changes nothing");
    write_ctrl(3'b111);
    step(OP_READ_SHARED, 3, line_in(cold_region, 4), DEST_MC, -1, "allocated while FILTER_VALID was clear");
    step(OP_CLEAN_DROP, 3, line_in(cold_region, 3), DEST_HA, 0, "drop after FILTER_VALID set");
    wait_idle();
    end_test();
  endtask

  // Isolated direct requests, then four at once to four banks
  task automatic test_latency();
    int worst;
    rsf_request group [NUM_CHANNELS];
    logic [39:0] region;
    start_test("latency");
    worst = 0;
    for (int i = 0; i < 24; i++) begin
      rsf_request request;
      region = new_region(i % num_banks, 4 * (i / num_banks) + (i % NUM_CHANNELS) + 64);
      request = request_now(i % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, i % NUM_DIES, line_in(region, i));
      wait_seen(request);
      if (request.observed) begin
        if (request.dest != int'(DEST_MC)) bench_fail($sformatf("isolated miss %s did not go direct", request.describe()));
        if (request.t_out - request.t_in > worst) worst = int'(request.t_out - request.t_in);
      end
      wait_idle(4000, 0);
      // a hit from the same die is also direct
      request = request_now(OP_READ_SHARED, i % NUM_DIES, line_in(region, i + 1));
      wait_seen(request);
      if (request.observed && request.dest == int'(DEST_MC) && request.t_out - request.t_in > worst)
        worst = int'(request.t_out - request.t_in);
      wait_idle(4000, 0);
    end
    $display("latency: largest isolated direct latency %0d cycles", worst);
    $display("FIGURE direct_latency_cycles %0d", worst);
    if (worst > 8) bench_fail($sformatf("isolated direct latency %0d cycles exceeds the bound of 8", worst));

    // four at once on four channels to four banks
    for (int round = 0; round < 4; round++) begin
      longint at;
      string text;
      at = cycle + 4;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        region = new_region((c * 2 + round) % num_banks, 4 * (40 + round) + c);
        group[c] = queue_request(c, OP_READ_SHARED, c, line_in(region, 0), at, -1);
      end
      text = "";
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        wait_seen(group[c]);
        text = {text, $sformatf(" %0d", group[c].t_out - group[c].t_in)};
      end
      $display("latency: four direct requests at once, latencies%s cycles", text);
      wait_idle(4000, 0);
    end
    end_test();
  endtask

  entry_t model_entry;

  // Run setup
  initial begin
    logic [31:0] value;
    longint seed;
    int requested_cycles;

    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      req_valid[c] = 1'b0;
      req_flit[c] = '0;
      fabric_pause[c] = 0;
      fabric_first_credit[c] = -1;
      last_sent[c] = null;
    end
    for (int k = 0; k < 4; k++) begin
      out_credit[k] = 1'b0;
      out_depth[k] = 15;
      out_hold[k] = 0;
      out_gap_percent[k] = 0;
      out_extra[k] = 0;
      out_credit_at[k] = -1;
      out_flits[k] = 0;
    end
    mc_cpl_valid = 1'b0;
    mc_cpl_tag = '0;
    binv_cpl_valid = 1'b0;
    binv_cpl_die = '0;
    binv_cpl_bank = '0;
    binv_cpl_slot = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    axi_op = null;
    axi_early = 0;

    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    requested_cycles = 0;
    void'($value$plusargs("cycles=%d", requested_cycles));
    rng = new(seed);
    dies = new();
    model = new(MAX_BANKS, FINAL_REVISION);
    void'($value$plusargs("verbose=%d", model.verbose));
    bench_errors = 0;
    serial_next = 0;
    forward_regions = 0;
    sent_total = 0;
    sent_unobserved = 0;
    event_count = 0;
    mc_hold = 0;
    mc_release = 0;
    mc_release_at = -1;
    mc_latency = 40;
    home_latency_min = 20;
    home_latency_max = 60;
    auto_ack = 1;
    ack_window_bias = 0;
    window_partners = 0;
    silent_flush = 0;
    ack_delay_min = 1;
    ack_delay_max = 12;
    traffic_on = 0;
    traffic_backlog = 2;
    drops_paused = 0;
    max_cycles = requested_cycles > 0 ? requested_cycles : 200000;
    ctrl_shadow = CTRL_RESET;
    inject_shadow = '0;
    aresetn_fall = 0;
    aresetn_rise = -1;
    num_banks = MAX_BANKS;
    test_name = "reset";

    // Both resets at their minimum length from whatever state the design starts in
    $display("bench: run %s, seed %0d, clk period %0.3f ns, %s revision", run_name, seed, period_ns,
             FINAL_REVISION ? "final" : "base");
    rst_fall = 0;
    rst_rise = -1;
    link_reset(0);
    bench_live = 1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    rst_rise = cycle + 1;
    aresetn_rise = cycle + 1;
    credit_start = rst_rise + 10;
    core_link_reset = 0;
    model.core_reset(cycle);

    axi_read(REG_ID, value);
    if (value[31:16] !== 16'h5253 || value[11:8] !== 4'h0 || value[7:0] < 4 || value[7:0] > 8) begin
      bench_fail($sformatf("ID reads %08h, expected 0x5253 in 31:16, 0 in 11:8 and 4 to 8 banks (revision %0d)", value,
                           FINAL_REVISION));
    end else begin
      num_banks = int'(value[7:0]);
    end
    model.num_banks = num_banks;
    $display("bench: slice has %0d banks", num_banks);
    expect_register(REG_CTRL, 32'hF, 32'h6, "CTRL after reset");
    bring_up();

    -> run_start;
    wait (run_done);
    wait_idle();
    expect_counters("end of run");
    finish_run();
  end

  // Start each run from a process of its own
  // The simulator inlines every task into the process that calls it, and one process that called
  // every run gave a single C++ function that took the compiler hours. The cases run is split in
  // three processes, one after the other, for the same reason.
  event run_start;
  bit run_done = 0;
  int cases_part = 0;

  initial begin
    @(run_start);
    if (run_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "directed") begin
      run_directed();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "eviction") begin
      run_eviction();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "enables") begin
      run_enables();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "credits") begin
      run_credits();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "reset_axi") begin
      run_reset_axi();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "reset_both") begin
      run_reset_both();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "ecc") begin
      run_ecc();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "random") begin
      run_random();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "cases") begin
      run_cases_first();
      cases_part = 1;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "cases") begin
      wait (cases_part == 1);
      run_cases_second();
      cases_part = 2;
    end
  end

  initial begin
    @(run_start);
    if (run_name == "cases") begin
      wait (cases_part == 2);
      run_cases_third();
      run_done = 1;
    end
  end

  initial begin
    @(run_start);
    if (!(run_name inside {"workload", "latency", "directed", "eviction", "enables", "credits", "reset_core", "reset_axi", "reset_both", "ecc", "random", "cases"})) begin
      bench_fail($sformatf("no run named %s", run_name));
      run_done = 1;
    end
  end

  // Fill one set with eight regions; the pseudo-LRU victim is then the first of them
  task automatic fill_set(int bank, int set_index, int first_die, int second_die, ref logic [39:0] regions [$],
                          input logic [3:0] opcode = OP_READ_SHARED);
    regions.delete();
    for (int w = 0; w < NUM_WAYS; w++) begin
      regions.push_back(new_region(bank, set_index));
      step(opcode, first_die, line_in(regions[w], 0), DEST_MC, -1, "fill the set");
      if (second_die >= 0)
        step(OP_READ_SHARED, second_die, line_in(regions[w], 1), DEST_OFW, first_die, "second die");
    end
    if (model.ways_used(regions[0]) != NUM_WAYS) bench_fail("the set did not fill");
  endtask

  function automatic void release_acks();
    auto_ack = 1;
    foreach (dies.invalidating[i]) check_ack(dies.invalidating[i], cycle);
  endfunction

  function automatic void ack_at(int die, int bank, int slot, longint at, rsf_die_region holder);
    manual_die.push_back(die);
    manual_bank.push_back(bank);
    manual_slot.push_back(slot);
    manual_at.push_back(at);
    manual_holder.push_back(holder);
  endfunction

  // Cycle of the back-invalidate that bank sends to die and that is still unacknowledged
  task automatic wait_binv(int bank, int die, output longint sent, input int limit = 2000);
    int waited;
    sent = -1;
    waited = 0;
    while (sent < 0 && waited < limit) begin
      foreach (model.banks[bank].binvs[i])
        if (model.banks[bank].binvs[i].die == die && model.banks[bank].binvs[i].t_ack < 0)
          sent = model.banks[bank].binvs[i].t_sent;
      if (sent < 0) begin
        @(posedge clk);
        waited++;
      end
    end
    if (sent < 0) bench_fail($sformatf("no back-invalidate from bank %0d to die %0d", bank, die));
  endtask

  task automatic release_completions(int count);
    int start;
    start = mc_pending.size();
    mc_release = count;
    while (mc_release > 0 && mc_pending.size() > 0) @(posedge clk);
    mc_release = 0;
  endtask

  // Take the tracker of bank: eight direct reads whose completions are held
  task automatic fill_tracker(int bank, int die);
    mc_hold = 1;
    for (int i = 0; i < TRACKER_SLOTS; i++) begin
      rsf_request request;
      request = request_now(OP_READ_SHARED, die, line_in(new_region(bank, 100 + 4 * i), 0));
      expect_out(request, DEST_MC, -1, "tracker fill");
    end
  endtask

  task automatic expect_counters(string what);
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    wait_idle(4000, 0);
    axi_read(REG_ECC_CORRECTED, corrected);
    axi_read(REG_ECC_UNCORRECTED, uncorrected);
    $display("%s: ECC_CORRECTED %0d, ECC_UNCORRECTED %0d", what, corrected, uncorrected);
    if (corrected < model.corrected_min || corrected > model.corrected_max)
      bench_fail($sformatf("%s: ECC_CORRECTED %0d, expected %0d to %0d", what, corrected, model.corrected_min,
                           model.corrected_max));
    if (uncorrected < model.uncorrected_min || uncorrected > model.uncorrected_max)
      bench_fail($sformatf("%s: ECC_UNCORRECTED %0d, expected %0d to %0d", what, uncorrected,
                           model.uncorrected_min, model.uncorrected_max));
  endtask

  task automatic inject(int bank, int target, int bit_index, bit two_bits);
    axi_write(REG_ECC_INJECT, 32'(1) | (32'(two_bits) << 1) | (32'(bank) << 2) | (32'(target) << 5) |
                              (32'(bit_index) << 9));
  endtask

  // The engine is busy for certain while acknowledgements are held; its end is polled for.
  task automatic expect_evicting(bit busy, string what);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      axi_read(REG_STATUS, value);
      reads++;
    end while (!busy && value[1] && reads < 20);
    if (value[1:0] !== {busy, 1'b1})
      bench_fail($sformatf("%s: STATUS reads %08h, expected EVICTING %0d and CLEAR_DONE 1", what, value, busy));
  endtask

  task automatic clear_counters();
    axi_write(REG_ECC_CORRECTED, 32'h0);
    axi_write(REG_ECC_UNCORRECTED, 32'h0);
  endtask

  function automatic rsf_request last_request(int die, logic [45:0] line);
    rsf_request found;
    found = null;
    foreach (model.by_serial[serial])
      if (model.by_serial[serial].die == die && model.by_serial[serial].line == line) found = model.by_serial[serial];
    return found;
  endfunction

  // A miss to a full set goes direct within the bound and starts an eviction
  task automatic dir_full_set_miss_latency();
    logic [39:0] regions [$];
    logic [39:0] incoming;
    rsf_request request;
    entry_t found;
    start_test("dir_full_set_miss_latency");
    fill_set(3, 40, 1, -1, regions);
    incoming = new_region(3, 40);
    request = request_now(OP_READ_SHARED, 2, line_in(incoming, 0));
    expect_out(request, DEST_MC, -1, "miss to a full set");
    expect_latency(request, 8, "miss to a full set");
    $display("dir_full_set_miss_latency: latency %0d cycles", request.t_out - request.t_in);
    wait_idle();
    if (model.lookup(incoming, found) < 0) bench_fail("the pending allocation was not installed");
    if (model.lookup(regions[0], found) >= 0) bench_fail("the victim is still tracked");
    step(OP_READ_SHARED, 2, line_in(incoming, 1), DEST_MC, -1, "hit on the installed region");
    end_test();
  endtask

  // Write-back through home with the tracker full leaves the region tracked
  task automatic tracker_full_writeback(string name, int bank, bit release_all);
    logic [39:0] region;
    rsf_request request;
    start_test(name);
    region = new_region(bank, 60);
    step(OP_READ_UNIQUE, 0, line_in(region, 0), DEST_MC, -1, "unique read allocates");
    fill_tracker(bank, 0);
    request = request_now(OP_WRITE_BACK, 0, line_in(region, 0));
    expect_out(request, DEST_HA, 0, "write-back with the tracker full");
    if (release_all) begin
      mc_hold = 0;
      wait_idle(4000, 0);
    end else begin
      release_completions(1);
      tick(4);
    end
    request = request_now(OP_READ_SHARED, 1, line_in(region, 0));
    expect_out(request, DEST_OFW, 0, "read of the written-back line by another die");
    mc_hold = 0;
    wait_idle();
    end_test();
  endtask

  // A die rereads its line only after its write-back through home completed, and goes direct
  task automatic reread_after_writeback(string name, int bank);
    logic [39:0] region;
    rsf_request write_back;
    rsf_request reread;
    int waited;
    start_test(name);
    region = new_region(bank, 61);
    step(OP_READ_UNIQUE, 1, line_in(region, 0), DEST_MC, -1, "unique read allocates");
    fill_tracker(bank, 1);
    write_back = request_now(OP_WRITE_BACK, 1, line_in(region, 0));
    expect_out(write_back, DEST_HA, 0, "write-back with the tracker full");
    mc_hold = 0;
    waited = 0;
    while (!dies.line_free(1, line_in(region, 0)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    reread = request_now(OP_READ_SHARED, 1, line_in(region, 0));
    expect_out(reread, DEST_MC, -1, "reread after the write-back completed");
    if (write_back.t_done < 0 || reread.t_in <= write_back.t_done)
      bench_fail($sformatf("%s: reread sent at %0d before home completed the write-back (%0d)", name, reread.t_in,
                           write_back.t_done));
    $display("%s: write-back completed by home at %0d, reread at %0d went to %s", name, write_back.t_done,
             reread.t_in, dest_name(reread.dest));
    wait_idle();
    end_test();
  endtask

  // The victim's last line released while it is under eviction; binv_ credits are held so that
  // the engine is still waiting when the drop is decided
  task automatic release_during_eviction(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    logic [39:0] late_region;
    rsf_request start;
    rsf_request drop;
    rsf_request late;
    longint sent;
    entry_t found;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    out_hold[OUT_BINV] = 1;
    pending_region = new_region(bank, set_index);
    start = request_now(OP_READ_SHARED, 0, line_in(pending_region, 0));
    wait_sent(start);
    drop = request_now(OP_CLEAN_DROP, 1, line_in(regions[0], 0), start.t_in + 2);
    expect_out(start, DEST_MC, -1, "miss starts an eviction");
    expect_out(drop, DEST_HA, 0, "drop of the victim's last line");
    wait_idle(4000, 0);
    if (!FINAL_REVISION && model.lookup(regions[0], found) < 0)
      bench_fail($sformatf("%s: the victim lost its way to its count", name));
    if (FINAL_REVISION && (model.buffered(regions[0]) < 0 || model.slot_state(bank, model.buffered(regions[0])).victim.count != 1))
      bench_fail($sformatf("%s: the drop changed the victim in its slot", name));
    late_region = new_region(bank, set_index);
    late = request_now(OP_READ_SHARED, 0, line_in(late_region, 0));
    if (FINAL_REVISION) expect_out(late, DEST_MC, -1, "miss to the full set with a slot free");
    else expect_out(late, DEST_HA, 1, "miss to the full set while the engine is busy");
    out_hold[OUT_BINV] = 0;
    wait_binv(bank, 1, sent);
    tick(20);
    release_acks();
    wait_idle();
    silent_flush = 0;
    step(OP_READ_SHARED, 1, line_in(pending_region, 1), DEST_OFW, 0, "read of the installed region");
    if (FINAL_REVISION) step(OP_READ_SHARED, 2, line_in(late_region, 1), DEST_OFW, 0, "read of the region allocated with a slot free");
    else step(OP_READ_SHARED, 2, line_in(late_region, 1), DEST_MC, -1, "miss to the full set, engine idle");
    wait_idle();
    end_test();
  endtask

  // A second miss to a full set in the next start slot goes to home, with the acknowledgement delayed
  task automatic second_miss_busy_engine(string name, int bank, int delay);
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    logic [39:0] second_region;
    rsf_request first;
    rsf_request second;
    longint sent;
    entry_t found;
    start_test($sformatf("%s_%0d", name, delay));
    silent_flush = 1;
    fill_set(bank, 140 + delay, 1, -1, regions);
    auto_ack = 0;
    pending_region = new_region(bank, 140 + delay);
    second_region = new_region(bank, 140 + delay);
    first = request_now(OP_READ_SHARED, 1, line_in(pending_region, 0));
    wait_sent(first);
    second = request_now(OP_READ_SHARED, 0, line_in(second_region, 0), first.t_in + 2);
    expect_out(first, DEST_MC, -1, "miss starts an eviction");
    if (FINAL_REVISION) expect_out(second, DEST_MC, -1, "second miss takes the next slot");
    else expect_out(second, DEST_HA, 1, "second miss with the engine busy");
    wait_binv(bank, 1, sent);
    ack_at(1, bank, 0, sent + 1 + delay, dies.get(1, regions[0]));
    if (FINAL_REVISION) begin
      tick(delay + 4);
      release_acks();
    end
    wait_idle();
    silent_flush = 0;
    auto_ack = 1;
    if (!FINAL_REVISION && model.lookup(second_region, found) >= 0) bench_fail("the second miss was allocated");
    if (FINAL_REVISION && model.lookup(second_region, found) < 0) bench_fail("the second miss was not allocated");
    step(OP_READ_SHARED, 0, line_in(pending_region, 1), DEST_OFW, 1, "read of the installed region");
    end_test();
  endtask

  // The last acknowledgement swept over a lookup of the pending region or of the victim. With
  // requests ahead, reads of another set of the bank reach the pins in the cycles just before the
  // lookup, so that the lookup waits for them in the bank. A lookup that waits may then be decided
  // on either side of a final write whose acknowledgement came in its own cycle or later, and the
  // model follows the side that the pins show. Every other lookup has exactly one outcome.
  task automatic ack_sweep(string name, int bank, bit lookup_victim, int first_offset, int last_offset,
                           int ahead_count = 0, bit own_test = 1);
    logic [39:0] ahead_region;
    ahead_region = new_region(bank, 248 + (lookup_victim ? 1 : 0));
    if (own_test) start_test(name);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [39:0] regions [$];
      logic [39:0] pending_region;
      rsf_request lookup;
      longint sent;
      longint at;
      int set_index;
      entry_t found;
      string side;
      set_index = 160 + 4 * (offset - first_offset) + (lookup_victim ? 1 : 0);
      silent_flush = 1;
      fill_set(bank, set_index, 1, -1, regions);
      auto_ack = 0;
      pending_region = new_region(bank, set_index);
      step(OP_READ_SHARED, 1, line_in(pending_region, 0), DEST_MC, -1, "miss starts an eviction");
      wait_binv(bank, 1, sent);
      tick(4);
      at = cycle + 6;
      for (int k = ahead_count; k > 0; k--) begin
        rsf_request ahead;
        ahead = request_now(OP_READ_SHARED, 5, line_in(ahead_region, 4 * (offset - first_offset) + k), at - k);
      end
      lookup = request_now(OP_READ_SHARED, 0, line_in(lookup_victim ? regions[0] : pending_region, 2), at);
      ack_at(1, bank, 0, at + offset, dies.get(1, regions[0]));
      wait_seen(lookup);
      model.settle(cycle);
      side = "after";
      if (lookup.final_side == 0) side = "before";
      $display("%s: acknowledgement at lookup offset %0d, lookup at %0d went to %s route %02h after %0d cycles, %s the final write",
               name, offset, lookup.t_in, dest_name(lookup.dest), lookup.route, lookup.t_out - lookup.t_in, side);
      if (offset < 0 && lookup.final_side == 0)
        bench_fail($sformatf("%s: lookup at offset %0d was decided before the final write", name, offset));
      if (offset >= 0 && ahead_count == 0 && lookup.final_side == 1)
        bench_fail($sformatf("%s: lookup at offset %0d met no request and was not decided before the final write",
                             name, offset));
      if (FINAL_REVISION && lookup_victim) begin
        bit restored;
        string kind;
        restored = lookup.row == ROW_RESTORE || lookup.row == ROW_RESTORE_EVICT || lookup.row == ROW_RESTORE_OFF;
        kind = "a miss";
        if (lookup.row == ROW_RESTORE_OFF) kind = "a buffer hit without restore";
        else if (restored) kind = "a restore";
        $display("%s: the read at offset %0d was %s", name, offset, kind);
        if (offset < 0 && restored) bench_fail($sformatf("%s: read after the last acknowledgement restored", name));
        if (offset >= 0 && ahead_count == 0 && !restored)
          bench_fail($sformatf("%s: isolated read by the last acknowledgement's cycle missed", name));
      end
      silent_flush = 0;
      release_acks();
      wait_idle();
      if (model.lookup(pending_region, found) < 0) bench_fail($sformatf("%s: pending region lost", name));
      if (!lookup_victim && found.presence != 8'h03)
        bench_fail($sformatf("%s: pending region presence %02h, expected 03", name, found.presence));
      step(OP_READ_SHARED, 3, line_in(pending_region, 3), lookup_victim ? DEST_OFW : DEST_HA,
           lookup_victim ? 1 : 0, "third die reads the installed region");
      wait_idle();
    end
    if (own_test) end_test();
  endtask

  // A clean drop of the victim completes through home before the acknowledgement
  task automatic late_drop(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    rsf_request drop;
    rsf_request start;
    longint acked;
    start_test(name);
    fill_set(bank, set_index, 1, -1, regions);
    pending_region = new_region(bank, set_index);
    start = request_now(OP_READ_SHARED, 0, line_in(pending_region, 0));
    drop = request_now(OP_CLEAN_DROP, 1, line_in(regions[0], 0));
    expect_out(start, DEST_MC, -1, "miss starts an eviction");
    expect_out(drop, DEST_HA, 0, "drop of the victim's line");
    wait_idle();
    acked = -1;
    foreach (model.banks[bank].binvs[i])
      if (model.banks[bank].binvs[i].die == 1 && model.banks[bank].binvs[i].region == regions[0])
        acked = model.banks[bank].binvs[i].t_ack;
    if (drop.t_done < 0 || acked <= drop.t_done)
      bench_fail($sformatf("%s: acknowledgement at %0d, drop completed at %0d", name, acked, drop.t_done));
    step(OP_CLEAN_DROP, 0, line_in(pending_region, 0), DEST_HA, 0, "drop frees the installed region");
    step(OP_READ_SHARED, 0, line_in(regions[0], 0), DEST_MC, -1, "old victim allocated again");
    step(OP_READ_SHARED, 1, line_in(regions[0], 0), DEST_OFW, 0, "old victim still tracked");
    end_test();
  endtask

  // A die that keeps reading the victim gets no back-invalidate and does not hold the eviction
  task automatic victim_reread(string name, int bank, int set_index);
    logic [39:0] regions [$];
    int binv_before;
    longint sent;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, 2, regions);
    auto_ack = 0;
    binv_before = out_flits[OUT_BINV];
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss starts an eviction");
    wait_binv(bank, 2, sent);
    for (int i = 0; i < 6; i++) begin
      rsf_request request;
      request = request_now(OP_READ_SHARED, 3, line_in(regions[0], 10 + i));
      if (FINAL_REVISION) expect_out(request, DEST_HA, 0, i == 0 ? "read of the victim restores it" : "read of the restored region");
      else expect_out(request, DEST_HA, 1, "read of the victim by another die");
      tick(rng.range(2, 12));
    end
    expect_evicting(1, "eviction waits for acknowledgements");
    release_acks();
    wait_idle();
    silent_flush = 0;
    if (binv_count(bank, regions[0]) != 2 || (!FINAL_REVISION && out_flits[OUT_BINV] - binv_before != 2))
      bench_fail($sformatf("%s: %0d back-invalidates of the victim and %0d in all, expected 2", name,
                           binv_count(bank, regions[0]), out_flits[OUT_BINV] - binv_before));
    expect_evicting(0, "eviction ended after one round");
    end_test();
  endtask

  // Acknowledgements count only in the bank and slot that they name
  task automatic dir_binv_tag();
    logic [39:0] first_set [$];
    logic [39:0] second_set [$];
    longint sent;
    int first_bank;
    int second_bank;
    start_test("dir_binv_tag");
    first_bank = 5;
    second_bank = 2;
    silent_flush = 1;
    fill_set(first_bank, 77, 3, 6, first_set);
    fill_set(second_bank, 78, 3, -1, second_set);
    auto_ack = 0;
    step(OP_READ_UNIQUE, 4, line_in(new_region(first_bank, 77), 0), DEST_MC, -1, "eviction in the first bank");
    step(OP_READ_UNIQUE, 4, line_in(new_region(second_bank, 78), 0), DEST_MC, -1, "eviction in the second bank");
    wait_binv(first_bank, 3, sent);
    wait_binv(first_bank, 6, sent);
    wait_binv(second_bank, 3, sent);
    ack_at(3, second_bank, 1, cycle + 2, null);
    ack_at(5, second_bank, 0, cycle + 3, null);
    ack_at(3, (second_bank + 1) % num_banks, 0, cycle + 4, null);
    ack_at(3, first_bank, 0, cycle + 5, dies.get(3, first_set[0]));
    ack_at(6, first_bank, 0, cycle + 6, dies.get(6, first_set[0]));
    tick(30);
    if (FINAL_REVISION)
      step(OP_READ_SHARED, 7, line_in(second_set[0], 9), DEST_HA, 0, "victim of the second bank restored from its slot");
    else
      step(OP_READ_SHARED, 7, line_in(second_set[0], 9), DEST_HA, 1, "victim of the second bank still evicting");
    step(OP_READ_SHARED, 7, line_in(first_set[0], 9), DEST_MC, -1, "first bank's victim gone, new eviction");
    ack_at(3, second_bank, 0, cycle + 2, dies.get(3, second_set[0]));
    silent_flush = 0;
    release_acks();
    wait_idle();
    end_test();
  endtask

  // A unique miss to a full set while the engine is busy goes to home, no-allocate, and is retried
  task automatic unique_no_allocate(string name, int bank, int set_index);
    logic [39:0] first_set [$];
    logic [39:0] second_set [$];
    rsf_request request;
    rsf_request again;
    start_test(name);
    fill_set(bank, set_index, 3, -1, first_set);
    fill_set(bank, set_index + 1, 5, -1, second_set);
    auto_ack = 0;
    for (int k = 0; k < (FINAL_REVISION ? 4 : 1); k++)
      step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss starts an eviction");
    request = request_now(OP_READ_UNIQUE, 7, line_in(new_region(bank, set_index + 1), 0));
    expect_out(request, DEST_HA, 1, "unique miss with the engine busy or every slot busy");
    tick(150);
    release_acks();
    wait_idle();
    again = last_request(7, request.line);
    if (again == request) bench_fail($sformatf("%s: the no-allocate unique read was not retried", name));
    else if (again.dest != int'(DEST_MC)) bench_fail($sformatf("%s: the retry went to %s", name, dest_name(again.dest)));
    end_test();
  endtask

  // Two requests to one region two cycles apart see each other through the bypass
  task automatic same_set_bypass(string name, int bank);
    logic [39:0] region;
    rsf_request first;
    rsf_request second;
    entry_t found;
    start_test(name);
    for (int gap = 0; gap <= 4; gap++) begin
      region = new_region(bank, 200 + 4 * gap);
      first = request_now(OP_READ_SHARED, 1, line_in(region, 0));
      wait_sent(first);
      second = request_now(OP_READ_SHARED, 0, line_in(region, 1), first.t_in + gap);
      expect_out(first, DEST_MC, -1, "first read allocates");
      expect_out(second, DEST_OFW, 1, "second read sees the first");
      wait_idle();
      if (model.lookup(region, found) < 0 || found.count != 2 || found.presence != 8'h03 || model.ways_used(region) != 1)
        bench_fail($sformatf("%s: region not tracked once with two dies", name));
    end
    end_test();
  endtask

  // A die acknowledges only once its read of the victim has completed. The victim is allocated
  // and read first and the other seven ways after it, so that it stays the pseudo-LRU victim.
  task automatic ack_after_reads(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request read;
    rsf_request start;
    start_test(name);
    mc_hold = 1;
    for (int w = 0; w < NUM_WAYS; w++) begin
      rsf_request request;
      regions.push_back(new_region(bank, set_index));
      request = request_now(OP_READ_SHARED, 1, line_in(regions[w], 0));
      wait_seen(request);
      if (w == 0) begin
        read = request_now(OP_READ_SHARED, 1, line_in(regions[0], 1));
        expect_out(read, DEST_MC, -1, "read of the future victim");
      end
    end
    start = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0));
    wait_seen(start);
    tick(60);
    mc_hold = 0;
    wait_idle();
    step(OP_READ_SHARED, 0, line_in(regions[0], 1), DEST_MC, -1, "old victim misses");
    wait_idle();
    end_test();
  endtask

  // A die acknowledges only once its write-back of the victim has completed
  task automatic ack_after_writeback(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request write_back;
    rsf_request start;
    start_test(name);
    fill_set(bank, set_index, 0, -1, regions, OP_READ_UNIQUE);
    auto_ack = 0;
    start = request_now(OP_READ_SHARED, 1, line_in(new_region(bank, set_index), 0));
    write_back = request_now(OP_WRITE_BACK, 0, line_in(regions[0], 0));
    expect_out(start, DEST_MC, -1, "miss starts an eviction");
    expect_out(write_back, DEST_HA, 0, "write-back of the victim");
    release_acks();
    wait_idle();
    foreach (model.banks[bank].binvs[i])
      if (model.banks[bank].binvs[i].region == regions[0] && model.banks[bank].binvs[i].t_ack <= write_back.t_done)
        bench_fail($sformatf("%s: acknowledged before home completed the write-back", name));
    step(OP_READ_SHARED, 1, line_in(regions[0], 0), DEST_MC, -1, "old victim misses");
    wait_idle();
    end_test();
  endtask

  // A miss to a full set does not wait; the victim's holder rereads and acknowledges after its fill
  task automatic miss_no_wait(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    rsf_request start;
    rsf_request reread;
    longint sent;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    pending_region = new_region(bank, set_index);
    start = request_now(OP_READ_SHARED, 0, line_in(pending_region, 0));
    expect_out(start, DEST_MC, -1, "miss to a full set");
    expect_latency(start, 7, "miss to a full set");
    wait_binv(bank, 1, sent);
    reread = request_now(OP_READ_SHARED, 1, line_in(regions[0], 0));
    expect_out(reread, DEST_HA, 1, "reread of the victim by its holder");
    silent_flush = 0;
    release_acks();
    wait_idle();
    step(OP_READ_SHARED, 1, line_in(pending_region, 1), DEST_OFW, 0, "read of the installed region");
    end_test();
  endtask

  // A region's count stops at 127, so releasing every line no longer frees it
  task automatic dir_count_saturation();
    logic [39:0] region;
    rsf_request last;
    entry_t found;
    start_test("dir_count_saturation");
    region = new_region(3, 140);

    // count 128 reads by two dies
    for (int i = 0; i < 128; i++) last = request_now(OP_READ_SHARED, i / 64, line_in(region, i % 64));
    wait_seen(last);
    wait_idle();
    if (model.lookup(region, found) < 0 || found.count != COUNT_SATURATED)
      bench_fail("dir_count_saturation: the region is not tracked at a count of 127");

    // release all 128 lines
    for (int i = 0; i < 128; i++) last = request_now(OP_CLEAN_DROP, i / 64, line_in(region, i % 64));
    wait_seen(last);
    wait_idle();
    step(OP_READ_SHARED, 2, line_in(region, 0), DEST_HA, 0, "saturated region still tracked after every release");
    end_test();
  endtask

  // A forwarded read from every way of every bank
  task automatic forward_every_way();
    logic [39:0] regions [$];
    start_test("dir_forward_every_way");
    for (int b = 0; b < num_banks; b++) fill_set(b, 240, b, (b + 3) % NUM_DIES, regions);
    end_test();
  endtask

  task automatic run_directed();
    test_table();
    dir_full_set_miss_latency();
    tracker_full_writeback("dir_tracker_full_writeback", 1, 0);
    reread_after_writeback("dir_reread_after_writeback", 2);
    late_drop("dir_late_drop", 4, 30);
    unique_no_allocate("dir_unique_no_allocate", 6, 12);
    dir_binv_tag();
    forward_every_way();
    dir_count_saturation();
  endtask

  // An eviction waits while its victim has a direct request in the tracker, in every slot of every bank
  task automatic victim_drain();
    start_test("dir_victim_drain");
    silent_flush = 1;
    for (int b = 0; b < num_banks; b++) begin
      logic [39:0] busy_region;
      int line_next;
      busy_region = new_region(b, 8);
      line_next = 0;
      for (int slot = 0; slot < TRACKER_SLOTS; slot++) begin
        logic [39:0] regions [$];
        rsf_request victim_read;
        rsf_request start;
        int binv_before;

        // take the slots below the victim's with reads of another set
        mc_hold = 1;
        for (int k = 0; k < slot; k++) begin
          rsf_request other;
          other = request_now(OP_READ_SHARED, 2, line_in(busy_region, line_next));
          line_next++;
          expect_out(other, DEST_MC, -1, "slot taken ahead of the victim");
        end

        // allocate the victim first, then the other seven ways, then miss
        regions.push_back(new_region(b, slot));
        victim_read = request_now(OP_READ_SHARED, 1, line_in(regions[0], 0));
        expect_out(victim_read, DEST_MC, -1, "victim allocated with its read held");
        if (victim_read.observed && victim_read.slot != slot)
          bench_fail($sformatf("dir_victim_drain: victim read took slot %0d, expected %0d", victim_read.slot, slot));
        for (int w = 1; w < NUM_WAYS; w++) begin
          regions.push_back(new_region(b, slot));
          void'(request_now(OP_READ_SHARED, 1, line_in(regions[w], 0)));
        end
        start = request_now(OP_READ_SHARED, 0, line_in(new_region(b, slot), 0));
        wait_seen(start);
        binv_before = out_flits[OUT_BINV];
        tick(60);
        if (out_flits[OUT_BINV] != binv_before)
          bench_fail($sformatf("dir_victim_drain: bank %0d sent a back-invalidate while its victim held slot %0d",
                               b, slot));
        mc_hold = 0;
        wait_idle();
        if (model.lookup(regions[0], model_entry) >= 0)
          bench_fail($sformatf("dir_victim_drain: bank %0d still tracks its victim", b));
      end
      $display("dir_victim_drain: bank %0d drained its victim from each slot", b);
    end
    silent_flush = 0;
    end_test();
  endtask

  // A clean drop of the pending allocation's only line leaves the victim's way free
  task automatic pending_drop();
    start_test("dir_pending_drop");
    for (int b = 0; b < num_banks; b++) begin
      logic [39:0] regions [$];
      logic [39:0] pending_region;
      silent_flush = 1;
      fill_set(b, 31, 1, -1, regions);
      auto_ack = 0;
      pending_region = new_region(b, 31);
      step(OP_READ_SHARED, 0, line_in(pending_region, 0), DEST_MC, -1, "miss starts an eviction");
      step(OP_CLEAN_DROP, 0, line_in(pending_region, 0), DEST_HA, 0, "drop of the pending allocation's line");
      release_acks();
      wait_idle();
      silent_flush = 0;
      if (model.lookup(pending_region, model_entry) >= 0)
        bench_fail($sformatf("dir_pending_drop: bank %0d installed a pending allocation whose count fell to zero", b));
      step(OP_READ_SHARED, 2, line_in(pending_region, 1), DEST_MC, -1, "the victim's way was left free");
      step(OP_READ_SHARED, 3, line_in(new_region(b, 31), 0), DEST_MC, -1, "set full again, a new eviction");
      release_acks();
      wait_idle();
    end
    end_test();
  endtask

  // The pseudo-LRU victim moved by rereads, two ways in every bank
  task automatic victim_each_way();
    start_test("dir_victim_each_way");
    for (int b = 0; b < num_banks; b++) begin
      for (int round = 0; round < 2; round++) begin
        logic [39:0] regions [$];
        int touches;
        int way;
        set_t set_now;
        silent_flush = 1;
        fill_set(b, 36 + round, 1, -1, regions);

        // each reread of the current victim moves the victim on to another way
        touches = (b + 3 * round) % NUM_WAYS;
        for (int i = 0; i < touches; i++) begin
          set_now = model.banks[b].get_set(36 + round);
          way = lru_victim(set_now.lru);
          step(OP_READ_SHARED, 1, line_in({set_now.entry[way].tag, 8'(36 + round)}, 1 + i), DEST_MC, -1,
               "reread of the victim");
        end
        set_now = model.banks[b].get_set(36 + round);
        way = lru_victim(set_now.lru);
        step(OP_READ_SHARED, 0, line_in(new_region(b, 36 + round), 0), DEST_MC, -1, "miss starts an eviction");
        wait_idle();
        silent_flush = 0;
        $display("dir_victim_each_way: bank %0d evicted way %0d after %0d rereads", b, way, touches);
      end
    end
    end_test();
  endtask

  // The pending count stops at 127 while the eviction waits, and the installed region keeps it
  task automatic dir_pending_saturation();
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    longint sent;
    rsf_request last;
    start_test("dir_pending_saturation");
    silent_flush = 1;
    fill_set(1, 60, 1, -1, regions);
    auto_ack = 0;
    pending_region = new_region(1, 60);
    step(OP_READ_SHARED, 2, line_in(pending_region, 0), DEST_MC, -1, "miss starts an eviction");
    wait_binv(1, 1, sent);

    // count 127 more reads of the pending region, then release one line
    for (int i = 1; i < 128; i++) last = request_now(OP_READ_SHARED, 2 + i / 64, line_in(pending_region, i % 64));
    wait_seen(last);
    wait_idle(20000, 0);
    step(OP_CLEAN_DROP, 2, line_in(pending_region, 0), DEST_HA, 0, "release while the pending count is saturated");
    expect_evicting(1, "eviction held over the pending reads");
    release_acks();
    wait_idle();
    silent_flush = 0;

    // release the rest and read from a third die
    for (int i = 1; i < 128; i++) last = request_now(OP_CLEAN_DROP, 2 + i / 64, line_in(pending_region, i % 64));
    wait_seen(last);
    wait_idle();
    step(OP_READ_SHARED, 4, line_in(pending_region, 0), DEST_HA, 0, "installed region still tracked after every release");
    end_test();
  endtask

  // The acknowledgement next to a lookup with two reads queued ahead of it, in every bank
  task automatic ack_queued_every_bank();
    start_test("dir_ack_queued_every_bank");
    for (int b = 0; b < num_banks; b++) ack_sweep("dir_ack_queued_every_bank", b, b % 2, -1, 1, 2, 0);
    end_test();
  endtask

  task automatic run_eviction();
    release_during_eviction("dir_release_during_eviction", 0, 90);
    second_miss_busy_engine("dir_second_miss_busy_engine", 3, 0);
    second_miss_busy_engine("dir_second_miss_busy_engine", 3, 3);
    second_miss_busy_engine("dir_second_miss_busy_engine", 3, 25);
    ack_sweep("dir_ack_sweep", 7, 0, -3, 10);
    ack_sweep("dir_ack_sweep_victim", 6, 1, -3, 10);
    ack_sweep("dir_ack_sweep_queued_two", 5, 0, -2, 3, 2);
    ack_sweep("dir_ack_sweep_victim_queued_two", 0, 1, -2, 3, 2);
    ack_sweep("dir_ack_sweep_queued", 2, 0, -2, 3, 3);
    ack_sweep("dir_ack_sweep_victim_queued", 4, 1, -2, 3, 3);
    victim_reread("dir_victim_reread", 1, 44);
    victim_drain();
    pending_drop();
    victim_each_way();
    ack_queued_every_bank();
    dir_pending_saturation();
  endtask

  // Back-invalidates that bank has sent for region, from one slot or from any
  function automatic int binv_count(int bank, logic [39:0] region, int slot = -1);
    int total;
    total = 0;
    foreach (model.banks[bank].binvs[i])
      if (model.banks[bank].binvs[i].region == region && (slot < 0 || model.banks[bank].binvs[i].slot == slot))
        total++;
    return total;
  endfunction

  function automatic longint first_binv_time(int bank, logic [39:0] region);
    foreach (model.banks[bank].binvs[i])
      if (model.banks[bank].binvs[i].region == region) return model.banks[bank].binvs[i].t_sent;
    return -1;
  endfunction

  function automatic logic [39:0] lru_region(int bank, int set_index);
    set_t s;
    s = model.banks[bank].get_set(set_index);
    return {s.entry[lru_victim(s.lru)].tag, 8'(set_index)};
  endfunction

  function automatic int ways_holding(logic [39:0] region);
    set_t s;
    int total;
    s = model.banks[bank_of(region, num_banks)].get_set(int'(region[7:0]));
    total = 0;
    for (int w = 0; w < NUM_WAYS; w++) total += s.entry[w].valid && s.entry[w].tag == region[39:8];
    return total;
  endfunction

  // Reread the pseudo-LRU victim of a set from die 2 until region is the victim. The rereads are
  // forwarded or go to home, so that they work while memory completions are held.
  task automatic make_victim(int bank, int set_index, logic [39:0] region, int line);
    for (int i = 0; i < 2 * NUM_WAYS && lru_region(bank, set_index) != region; i++) begin
      rsf_request touch;
      touch = request_now(OP_READ_SHARED, 2, line_in(lru_region(bank, set_index), line + i));
      wait_seen(touch);
      tick(4);
    end
    if (lru_region(bank, set_index) != region)
      bench_fail($sformatf("%010h did not become the pseudo-LRU victim of set %0d", region, set_index));
  endtask

  // A full set whose victim die 1 reads once more with the completion held, so that the tracker
  // holds one direct request to the victim
  task automatic victim_with_held_read(int bank, int set_index, ref logic [39:0] regions [$], output rsf_request held);
    fill_set(bank, set_index, 1, -1, regions);
    mc_hold = 1;
    held = request_now(OP_READ_SHARED, 1, line_in(regions[0], 1));
    expect_out(held, DEST_MC, -1, "direct read of the victim, completion held");
    make_victim(bank, set_index, regions[0], 2);
  endtask

  // A write-back that a back-invalidate causes hits the buffer, goes to home and restores nothing,
  // and the victim gets one back-invalidate for each die of its presence. With early set, die 1
  // writes back before its back-invalidate arrives.
  task automatic final_writeback_no_restore(string name, int bank, int set_index, bit two_dies, bit early);
    logic [39:0] regions [$];
    logic [39:0] incoming;
    rsf_request miss;
    rsf_request write_back;
    entry_t found;
    int binv_before;
    int restores_before;
    start_test(name);
    silent_flush = 0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      regions.push_back(new_region(bank, set_index));
      step(OP_READ_UNIQUE, 1, line_in(regions[w], 0), DEST_MC, -1, "die 1 takes a line unique");
      if (two_dies) step(OP_READ_UNIQUE, 2, line_in(regions[w], 1), DEST_OFW, 1, "die 2 takes another line unique");
    end
    binv_before = out_flits[OUT_BINV];
    restores_before = model.restores;
    incoming = new_region(bank, set_index);
    miss = request_now(OP_READ_SHARED, 0, line_in(incoming, 0));
    if (early) begin
      wait_sent(miss);
      write_back = request_now(OP_WRITE_BACK, 1, line_in(regions[0], 0), miss.t_in + 1);
    end
    expect_out(miss, DEST_MC, -1, "miss moves the victim into a slot");
    wait_idle();
    for (int d = 1; d <= 1 + two_dies; d++) begin
      write_back = last_request(d, line_in(regions[0], d - 1));
      if (write_back == null || write_back.opcode != OP_WRITE_BACK)
        bench_fail($sformatf("%s: die %0d did not write its line of the victim back", name, d));
      else if (write_back.dest != int'(DEST_HA) || write_back.route != 0 || write_back.row != ROW_BUFFER_RELEASE)
        bench_fail($sformatf("%s: %s did not go to home as a buffer hit", name, write_back.describe()));
      else
        $display("%s: die %0d write-back at %0d went to home as a buffer hit", name, d, write_back.t_in);
    end
    if (binv_count(bank, regions[0]) != 1 + two_dies || out_flits[OUT_BINV] - binv_before != 1 + two_dies)
      bench_fail($sformatf("%s: %0d back-invalidates of the victim and %0d in all, expected %0d", name,
                           binv_count(bank, regions[0]), out_flits[OUT_BINV] - binv_before, 1 + two_dies));
    if (model.restores != restores_before) bench_fail($sformatf("%s: a write-back restored its region", name));
    if (model.lookup(regions[0], found) >= 0 || model.buffered(regions[0]) >= 0)
      bench_fail($sformatf("%s: the victim is still tracked", name));
    for (int w = 1; w < NUM_WAYS; w++)
      if (model.lookup(regions[w], found) < 0) bench_fail($sformatf("%s: region %0d of the set was lost", name, w));
    expect_evicting(0, "every slot freed");
    silent_flush = 1;
    end_test();
  endtask

  // Restores swept over the launch of their slot: right behind the miss with no direct request to
  // the victim in the tracker, then around the completion of one held direct request
  task automatic final_restore_launch_cycle(string name, int bank);
    start_test(name);
    silent_flush = 1;
    for (int k = 1; k <= 8; k++) begin
      logic [39:0] regions [$];
      rsf_request miss;
      rsf_request restore;
      entry_t found;
      bit cancelled;
      fill_set(bank, 100 + 4 * k, 1, -1, regions);
      miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, 100 + 4 * k), 0), cycle + 4);
      restore = request_now(OP_READ_SHARED, 3, line_in(regions[0], 2), cycle + 4 + k);
      expect_out(miss, DEST_MC, -1, "miss moves the victim into slot 0");
      expect_out(restore, DEST_HA, 0, "read of the victim restores it with presence {1, 3}");
      tick(80);
      cancelled = binv_count(bank, regions[0]) == 0;
      $display("%s: read %0d cycles after the miss, %s", name, restore.t_in - miss.t_in,
               cancelled ? "cancelled, no back-invalidate" : "after the launch, back-invalidated");
      if (k <= 2 && !cancelled)
        bench_fail($sformatf("%s: a read %0d cycles after the miss did not cancel the eviction", name, k));
      if (k >= 3 && cancelled)
        bench_fail($sformatf("%s: a read %0d cycles after the miss found the slot not launched", name, k));
      wait_idle();
      if (model.lookup(regions[0], found) < 0 || found.presence != 8'h0A || found.count != 2)
        bench_fail($sformatf("%s: restored entry presence %02h count %0d, expected 0a and 2", name, found.presence,
                             found.count));
    end

    // around the mc_cpl_ of the direct request that holds the slot
    mc_latency = 1;
    for (int k = -4; k <= 3; k++) begin
      logic [39:0] regions [$];
      rsf_request held;
      rsf_request miss;
      rsf_request restore;
      longint release_cycle;
      bit cancelled;
      victim_with_held_read(bank, 140 + 4 * (k + 4), regions, held);
      miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, 140 + 4 * (k + 4)), 0));
      expect_out(miss, DEST_MC, -1, "miss moves the victim into slot 0");
      tick(20);
      if (binv_count(bank, regions[0]) != 0)
        bench_fail($sformatf("%s: back-invalidate while the direct read was in the tracker", name));
      release_cycle = cycle + 10;
      mc_release_at = release_cycle;
      restore = request_now(OP_READ_SHARED, 3, line_in(regions[0], 3), release_cycle + k);
      expect_out(restore, DEST_HA, 0, "read of the victim restores it with presence {1, 3}");
      tick(80);
      mc_release_at = -1;
      if (held.t_cpl != release_cycle)
        bench_fail($sformatf("%s: completion at %0d, planned for %0d", name, held.t_cpl, release_cycle));
      cancelled = binv_count(bank, regions[0]) == 0;
      $display("%s: read %0d cycles after the mc_cpl_ of the held read, %s", name, restore.t_in - held.t_cpl,
               cancelled ? "cancelled, no back-invalidate" : "after the launch, back-invalidated");
      if (k <= -2 && !cancelled)
        bench_fail($sformatf("%s: a read %0d cycles after the completion did not cancel the eviction", name, k));
      if (k >= -1 && cancelled)
        bench_fail($sformatf("%s: a read %0d cycles after the completion found the slot not launched", name, k));
      mc_hold = 0;
      wait_idle();
    end
    mc_latency = 40;
    end_test();
  endtask

  // A direct write-back of the victim in each cycle around the miss that moves it into a slot.
  // One decided before the entry holds the launch until its mc_cpl_; one after it hits the buffer.
  task automatic final_drain_sweep(string name, int bank);
    start_test(name);
    silent_flush = 1;
    for (int k = -6; k <= 6; k++) begin
      logic [39:0] regions [$];
      logic [39:0] victim;
      int set_index;
      longint at;
      rsf_request miss;
      rsf_request write_back;
      if (k == 0) continue;
      set_index = 60 + 4 * (k + 6);
      regions.delete();
      victim = new_region(bank, set_index);
      regions.push_back(victim);
      step(OP_READ_UNIQUE, 1, line_in(victim, 0), DEST_MC, -1, "die 1 takes a line of the victim unique");
      step(OP_READ_SHARED, 1, line_in(victim, 1), DEST_MC, -1, "and a second line");
      for (int w = 1; w < NUM_WAYS; w++) begin
        regions.push_back(new_region(bank, set_index));
        step(OP_READ_SHARED, 1, line_in(regions[w], 0), DEST_MC, -1, "fill the set");
      end
      mc_hold = 1;
      at = cycle + 6;
      if (k < 0) write_back = request_now(OP_WRITE_BACK, 1, line_in(victim, 0), at + k);
      miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), at);
      if (k > 0) write_back = request_now(OP_WRITE_BACK, 1, line_in(victim, 0), at + k);
      expect_out(miss, DEST_MC, -1, "miss moves the victim into a slot");
      expect_out(write_back, k < 0 ? DEST_MC : DEST_HA, 0, k < 0 ? "write-back ahead of the miss is direct" :
                 "write-back behind the miss hits the buffer");
      tick(60);
      $display("%s: write-back %0d cycles from the miss went to %s, %0d back-invalidates while completions were held",
               name, write_back.t_in - miss.t_in, dest_name(write_back.dest), binv_count(bank, victim));
      if (k < 0 && binv_count(bank, victim) != 0)
        bench_fail($sformatf("%s: back-invalidate while the direct write-back %0d cycles ahead was in the tracker",
                             name, -k));
      if (k > 0 && binv_count(bank, victim) != 1)
        bench_fail($sformatf("%s: the slot waited for a request that was not direct", name));
      mc_hold = 0;
      wait_idle();
      if (k < 0 && (first_binv_time(bank, victim) <= write_back.t_cpl))
        bench_fail($sformatf("%s: back-invalidate at %0d, completion of the write-back at %0d", name,
                             first_binv_time(bank, victim), write_back.t_cpl));
    end
    end_test();
  endtask

  // A restore leaves out the dies that have acknowledged
  task automatic final_restore_presence(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request restore;
    longint sent;
    entry_t found;
    int slot;
    start_test(name);
    silent_flush = 1;

    // presence {1, 4}, die 4 acknowledges, die 2 restores: forwarded to die 1
    fill_set(bank, set_index, 1, 4, regions);
    auto_ack = 0;
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into a slot");
    wait_binv(bank, 1, sent);
    wait_binv(bank, 4, sent);
    slot = model.buffered(regions[0]);
    ack_at(4, bank, slot, cycle + 2, dies.get(4, regions[0]));
    tick(12);
    restore = request_now(OP_READ_SHARED, 2, line_in(regions[0], 3));
    expect_out(restore, DEST_HA, 0, "restore after die 4's acknowledgement");
    release_acks();
    wait_idle();
    if (model.lookup(regions[0], found) < 0 || found.presence != 8'h06)
      bench_fail($sformatf("%s: restored presence %02h, expected 06", name, found.presence));

    // with one binv_ credit, die 4 is still to be sent its back-invalidate when die 1 has
    // acknowledged, and its own restore and reread go direct
    out_depth[OUT_BINV] = 1;
    core_reset(8);
    bring_up();
    fill_set(bank, set_index, 1, 4, regions);
    auto_ack = 1;
    out_hold[OUT_BINV] = 1;
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into a slot");
    for (int i = 0; i < 400 && (binv_count(bank, regions[0]) == 0 || model.banks[bank].binvs[0].t_ack < 0); i++)
      @(posedge clk);
    tick(8);
    if (binv_count(bank, regions[0]) != 1 || model.banks[bank].binvs[0].t_ack < 0)
      bench_fail($sformatf("%s: die 1 did not acknowledge alone", name));
    restore = request_now(OP_READ_SHARED, 4, line_in(regions[0], 5));
    expect_out(restore, DEST_MC, -1, "restore by the die that is still to be back-invalidated");
    wait_idle(4000, 0);
    step(OP_READ_SHARED, 4, line_in(regions[0], 6), DEST_MC, -1, "the restorer reads again");
    out_hold[OUT_BINV] = 0;
    wait_idle();
    if (model.lookup(regions[0], found) < 0 || found.presence != 8'h10)
      bench_fail($sformatf("%s: restored presence %02h, expected 10", name, found.presence));
    out_depth[OUT_BINV] = 15;
    core_reset(8);
    bring_up();
    end_test();
  endtask

  // The last acknowledgement swept over a read of a buffered region, isolated and queued
  task automatic final_ack_sweep(string name, int bank, int queued_bank);
    start_test(name);
    ack_sweep(name, bank, 1, -4, 8, 0, 0);
    ack_sweep(name, queued_bank, 1, -2, 3, 2, 0);
    end_test();
  endtask

  // Four busy slots: a buffer hit and a miss to the full set go to home no-allocate at once
  task automatic final_all_slots_busy(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] victims [4];
    rsf_request hit;
    rsf_request other;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    for (int k = 0; k < 4; k++) begin
      victims[k] = lru_region(bank, set_index);
      step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves a victim into a slot");
      if (model.buffered(victims[k]) != k)
        bench_fail($sformatf("%s: victim %0d took slot %0d", name, k, model.buffered(victims[k])));
    end
    tick(30);
    for (int k = 0; k < 4; k++)
      if (binv_count(bank, victims[k], k) != 1)
        bench_fail($sformatf("%s: victim %0d has %0d back-invalidates from slot %0d", name, k,
                             binv_count(bank, victims[k], k), k));
    expect_evicting(1, "four slots busy");
    hit = request_now(OP_READ_SHARED, 2, line_in(victims[0], 5));
    other = request_now(OP_READ_SHARED, 2, line_in(new_region(bank, set_index + 4), 0));
    expect_out(hit, DEST_HA, 1, "buffer hit, full set, every slot busy");
    expect_out(other, DEST_MC, -1, "a read of another set right behind it");
    if (other.t_out - other.t_in > 9)
      bench_fail($sformatf("%s: the read behind the buffer hit took %0d cycles", name, other.t_out - other.t_in));
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_HA, 1, "miss to the full set, every slot busy");
    release_acks();
    wait_idle();
    expect_evicting(0, "slots freed");
    step(OP_READ_SHARED, 2, line_in(victims[0], 6), DEST_MC, -1, "the first victim misses once its slot is free");
    release_acks();
    wait_idle();
    end_test();
  endtask

  // Two reads of a buffered region: the first restores, the second hits the set
  task automatic final_second_restore(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request first;
    rsf_request second;
    longint sent;
    longint at;
    entry_t found;
    int restores_before;
    start_test(name);
    silent_flush = 1;

    // after the launch, both reads queued
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into a slot");
    wait_binv(bank, 1, sent);
    restores_before = model.restores;
    at = cycle + 4;
    first = request_now(OP_READ_SHARED, 2, line_in(regions[0], 3), at);
    second = request_now(OP_READ_SHARED, 3, line_in(regions[0], 4), at + 1);
    expect_out(first, DEST_HA, 0, "first read restores");
    expect_out(second, DEST_HA, 0, "second read hits the set");
    if (model.restores - restores_before != 1 || ways_holding(regions[0]) != 1)
      bench_fail($sformatf("%s: %0d restores, region in %0d ways", name, model.restores - restores_before,
                           ways_holding(regions[0])));
    release_acks();
    wait_idle();
    if (model.lookup(regions[0], found) < 0 || found.presence != 8'h0E || found.count != 3)
      bench_fail($sformatf("%s: entry presence %02h count %0d, expected 0e and 3", name, found.presence, found.count));

    // before the launch, the held direct read keeping the slot waiting
    victim_with_held_read(bank, set_index + 4, regions, first);
    first = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index + 4), 0));
    expect_out(first, DEST_MC, -1, "miss moves the victim into a slot");
    restores_before = model.restores;
    at = cycle + 4;
    first = request_now(OP_READ_SHARED, 3, line_in(regions[0], 3), at);
    second = request_now(OP_READ_SHARED, 4, line_in(regions[0], 4), at + 1);
    expect_out(first, DEST_HA, 0, "first read restores before the launch");
    expect_out(second, DEST_HA, 0, "second read hits the set");
    mc_hold = 0;
    release_acks();
    wait_idle();
    if (model.restores - restores_before != 1 || ways_holding(regions[0]) != 1 || binv_count(bank, regions[0]) != 0)
      bench_fail($sformatf("%s: %0d restores, region in %0d ways, %0d back-invalidates", name,
                           model.restores - restores_before, ways_holding(regions[0]), binv_count(bank, regions[0])));
    end_test();
  endtask

  // A region restored after its launch and evicted again has back-invalidates open from two slots,
  // acknowledged by slot. With reverse set the second slot is acknowledged first.
  task automatic two_slots_one_region(string name, int bank, int set_index, bit reverse);
    logic [39:0] regions [$];
    logic [39:0] victim;
    logic [39:0] incoming;
    rsf_request restore;
    rsf_request again;
    rsf_request late;
    longint sent;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    victim = regions[0];
    auto_ack = 0;
    incoming = new_region(bank, set_index);
    step(OP_READ_SHARED, 0, line_in(incoming, 0), DEST_MC, -1, "miss moves the victim into slot 0");
    wait_binv(bank, 1, sent);
    for (int i = 0; i < 100 && !dies.get(1, victim).may_acknowledge(); i++) @(posedge clk);
    dies.acknowledged(dies.get(1, victim), bank, 0);
    step(OP_CLEAN_DROP, 0, line_in(incoming, 0), DEST_HA, 0, "drop frees the incoming region's way");
    restore = request_now(OP_READ_UNIQUE, 1, line_in(victim, 0));
    expect_out(restore, DEST_MC, -1, "restore into the free way while die 1's acknowledgement is held");
    wait_idle(4000, 0);
    make_victim(bank, set_index, victim, 3);
    again = request_now(OP_READ_SHARED, 0, line_in(incoming, 1));
    expect_out(again, DEST_MC, -1, "miss moves the restored region into slot 1");
    if (model.buffered(victim) != 1) bench_fail($sformatf("%s: the region is in slot %0d", name, model.buffered(victim)));
    for (int i = 0; i < 400 && binv_count(bank, victim, 1) == 0; i++) @(posedge clk);
    if (binv_count(bank, victim, 1) != 1 || first_binv_time(bank, victim) < 0)
      bench_fail($sformatf("%s: no back-invalidate from slot 1", name));
    wait_idle(4000, 0);

    // a stray acknowledgement, then the held one of slot 0 or the one of slot 1
    ack_at(1, bank, 3, cycle + 2, null);
    if (!reverse) ack_at(1, bank, 0, cycle + 4, null);
    else begin
      for (int i = 0; i < 400 && !dies.get(1, victim).may_acknowledge(); i++) @(posedge clk);
      ack_at(1, bank, 1, cycle + 4, dies.get(1, victim));
    end
    tick(20);
    expect_evicting(1, "the other slot still waits for die 1");
    if (!reverse) begin
      late = request_now(OP_READ_SHARED, 0, line_in(victim, 0));
      expect_out(late, DEST_HA, 0, "buffer hit on slot 1 restores with die 1 in the presence");
    end
    release_acks();
    if (reverse) ack_at(1, bank, 0, cycle + 2, null);
    wait_idle();
    expect_evicting(0, "both slots freed");
    end_test();
  endtask

  // Counterexamples of the final revision's protocol models, and its directed tests
  task automatic model_final_buffer_hit_no_slot();
    final_all_slots_busy("model_final_buffer_hit_no_slot", 6, 20);
  endtask

  // Completion of a direct write-back of the victim at given cycles after the entry's decision
  task automatic drain_release_sweep(string name, int bank, int set_base, bit read_held, int first_offset,
                                     int last_offset);
    start_test(name);
    silent_flush = 1;
    mc_latency = 1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [39:0] regions [$];
      rsf_request held;
      rsf_request miss;
      int set_index;
      set_index = set_base + 4 * (offset - first_offset);
      if (read_held) begin
        victim_with_held_read(bank, set_index, regions, held);
      end else begin
        regions.delete();
        regions.push_back(new_region(bank, set_index));
        step(OP_READ_UNIQUE, 1, line_in(regions[0], 0), DEST_MC, -1, "die 1 takes line L unique");
        step(OP_READ_UNIQUE, 1, line_in(regions[0], 1), DEST_MC, -1, "and line M");
        for (int w = 1; w < NUM_WAYS; w++) begin
          regions.push_back(new_region(bank, set_index));
          step(OP_READ_SHARED, 3, line_in(regions[w], 0), DEST_MC, -1, "fill the set");
        end
        mc_hold = 1;
        held = request_now(OP_WRITE_BACK, 1, line_in(regions[0], 0));
        expect_out(held, DEST_MC, -1, "direct write-back of L, completion held");
      end
      miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), cycle + 4);
      wait_sent(miss);
      mc_release_at = miss.t_in + 5 + offset;
      expect_out(miss, DEST_MC, -1, "miss moves the victim into slot 0");
      tick(offset + 60);
      mc_release_at = -1;
      $display("%s: completion %0d cycles after the decision register of the miss, first back-invalidate %0d cycles after the completion",
               name, held.t_cpl - miss.t_in - 5, first_binv_time(bank, regions[0]) - held.t_cpl);
      if (held.t_cpl < 0 || binv_count(bank, regions[0], 0) != 1 || first_binv_time(bank, regions[0]) <= held.t_cpl)
        bench_fail($sformatf("%s: completion at %0d, %0d back-invalidates from slot 0, the first at %0d", name,
                             held.t_cpl, binv_count(bank, regions[0], 0), first_binv_time(bank, regions[0])));
      mc_hold = 0;
      wait_idle();
      expect_evicting(0, "slot freed");
    end
    mc_latency = 40;
    end_test();
  endtask

  // A clean drop or write-back that hits the buffer changes nothing
  task automatic release_no_restore(string name, int bank, int set_index);
    start_test(name);
    silent_flush = 1;
    for (int modified = 0; modified <= 1; modified++) begin
      logic [39:0] regions [$];
      rsf_request miss;
      rsf_request release_request;
      int binv_before;
      fill_set(bank, set_index + 4 * modified, 1, -1, regions, modified ? OP_READ_UNIQUE : OP_READ_SHARED);
      binv_before = out_flits[OUT_BINV];
      miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index + 4 * modified), 0));
      if (!modified) begin
        wait_sent(miss);
        release_request = request_now(OP_CLEAN_DROP, 1, line_in(regions[0], 0), miss.t_in + 1);
        expect_out(release_request, DEST_HA, 0, "clean drop hitting the buffer");
      end
      expect_out(miss, DEST_MC, -1, "miss moves the victim into slot 0");
      wait_idle();
      if (modified) begin
        release_request = last_request(1, line_in(regions[0], 0));
        if (release_request.opcode != OP_WRITE_BACK || release_request.dest != int'(DEST_HA) ||
            release_request.route != 0)
          bench_fail($sformatf("%s: %s, expected a write-back to home", name, release_request.describe()));
      end
      if (out_flits[OUT_BINV] - binv_before != 1 || binv_count(bank, regions[0], 0) != 1)
        bench_fail($sformatf("%s: %0d back-invalidates, expected one for the victim", name,
                             out_flits[OUT_BINV] - binv_before));
      expect_evicting(0, "slot freed");
    end
    end_test();
  endtask

  // A restore before the launch cancels: no back-invalidate of the victim ever
  task automatic restore_cancels(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] moved;
    rsf_request held;
    rsf_request restore;
    start_test(name);
    silent_flush = 1;
    victim_with_held_read(bank, set_index, regions, held);
    restore = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0));
    expect_out(restore, DEST_MC, -1, "miss moves the victim into slot 0");
    tick(20);
    if (binv_count(bank, regions[0]) != 0) bench_fail($sformatf("%s: back-invalidate while the read was held", name));
    moved = lru_region(bank, set_index);
    restore = request_now(OP_READ_SHARED, 1, line_in(regions[0], 4));
    expect_out(restore, DEST_MC, -1, "restore with presence {1} goes direct");
    if (model.buffered(moved) != 1) bench_fail($sformatf("%s: the set's victim is not in slot 1", name));
    mc_hold = 0;
    wait_idle();
    if (binv_count(bank, regions[0]) != 0 || binv_count(bank, moved, 1) == 0)
      bench_fail($sformatf("%s: %0d back-invalidates of the restored region, %0d of slot 1's", name,
                           binv_count(bank, regions[0]), binv_count(bank, moved, 1)));
    end_test();
  endtask

  // Acknowledgement and restore in one cycle: the restore's presence may or may not hold die 1
  task automatic restore_presence_case(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request restore;
    longint sent;
    longint at;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    step(OP_READ_SHARED, 1, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into slot 0");
    wait_binv(bank, 1, sent);
    tick(4);
    at = cycle + 6;
    ack_at(1, bank, 0, at, dies.get(1, regions[0]));
    restore = request_now(OP_READ_SHARED, 0, line_in(regions[0], 0), at);
    wait_seen(restore);
    $display("%s: read in the acknowledgement's cycle went to %s route %02h", name, dest_name(restore.dest),
             restore.route);
    if (restore.row != ROW_RESTORE_EVICT) bench_fail($sformatf("%s: the read did not restore", name));
    release_acks();
    wait_idle();
    step(OP_READ_SHARED, 0, line_in(regions[0], 1), restore.dest == int'(DEST_MC) ? DEST_MC : DEST_HA, 0,
         "second read of the restorer");
    end_test();
  endtask

  // Second read of a region restored after its launch, into a free way
  task automatic second_read_after_restore(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] incoming;
    longint sent;
    entry_t found;
    int binv_before;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    incoming = new_region(bank, set_index);
    step(OP_READ_SHARED, 0, line_in(incoming, 0), DEST_MC, -1, "miss moves the victim into slot 0");
    wait_binv(bank, 1, sent);
    step(OP_CLEAN_DROP, 0, line_in(incoming, 0), DEST_HA, 0, "drop frees a way");
    binv_before = out_flits[OUT_BINV];
    step(OP_READ_SHARED, 0, line_in(regions[0], 2), DEST_HA, 0, "restore into the free way");
    ack_at(1, bank, 0, cycle + 2, dies.get(1, regions[0]));
    tick(6);
    step(OP_READ_SHARED, 1, line_in(regions[0], 3), DEST_HA, 0, "hit in the set, presence {0, 1}");
    wait_idle();
    if (model.lookup(regions[0], found) < 0 || found.presence != 8'h03 || found.count != 3 ||
        ways_holding(regions[0]) != 1 || out_flits[OUT_BINV] != binv_before)
      bench_fail($sformatf("%s: presence %02h count %0d in %0d ways, %0d more back-invalidates", name, found.presence,
                           found.count, ways_holding(regions[0]), out_flits[OUT_BINV] - binv_before));
    expect_evicting(0, "slot 0 freed");
    end_test();
  endtask

  // CTRL.RESTORE_DIS

  // A full set whose pseudo-LRU victim, held by die 1, is in a launched slot with its
  // acknowledgement held
  task automatic buffered_victim(int bank, int set_index, ref logic [39:0] regions [$]);
    longint sent;
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into a slot");
    wait_binv(bank, 1, sent);
  endtask

  // A read with RESTORE_DIS set changed nothing in the set, the buffer or the slots
  task automatic expect_no_change(string name, int bank, int set_index, logic [39:0] victim, int slot, set_t set_was,
                                  int busy_before, int restores_before, rsf_request read);
    set_t set_now;
    entry_t found;
    set_now = model.banks[bank].get_set(set_index);
    if (read.observed && read.row != ROW_RESTORE_OFF)
      bench_fail($sformatf("%s: %s decided as %s", name, read.describe(), row_name(read.row)));
    if (model.buffered(victim) != slot)
      bench_fail($sformatf("%s: the victim left slot %0d (now %0d)", name, slot, model.buffered(victim)));
    if (model.lookup(victim, found) >= 0) bench_fail($sformatf("%s: the victim was installed in the set", name));
    if (!same_set(set_was, set_now)) bench_fail($sformatf("%s: the set changed", name));
    if (model.busy_slots(bank) != busy_before || model.restores != restores_before)
      bench_fail($sformatf("%s: %0d busy slots and %0d restores, expected %0d and %0d", name, model.busy_slots(bank),
                           model.restores - restores_before, busy_before, 0));
  endtask

  // A later read by another die, once the slot has ended, misses and goes direct. It is exact only
  // if no die cached a line of the region from a no-allocate fill.
  task automatic later_read(string name, logic [39:0] victim, int die);
    for (int d = 0; d < NUM_DIES; d++)
      if (!dies.get(d, victim).holds_nothing())
        bench_fail($sformatf("%s: die %0d holds a line of %010h, which the filter no longer tracks", name, d, victim));
    if (model.buffered(victim) >= 0) bench_fail($sformatf("%s: the slot did not end", name));
    step(OP_READ_SHARED, die, line_in(victim, 7), DEST_MC, -1, "later read by another die misses and goes direct");
  endtask

  // After a core reset, software that knows only CTRL bits 2:0 writes 0x7, and restores go on
  task automatic a1_bringup_0x7_restores();
    logic [39:0] regions [$];
    rsf_request read;
    entry_t found;
    start_test("a1_bringup_0x7_restores");
    core_reset(8);
    bring_up(0);
    axi_write(REG_CTRL, 32'h7);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after bring-up with 0x7");
    buffered_victim(2, 10, regions);
    read = request_now(OP_READ_SHARED, 3, line_in(regions[0], 2));
    expect_out(read, DEST_HA, 0, "buffer hit after bring-up with 0x7 restores");
    wait_seen(read);
    if (read.row != ROW_RESTORE_EVICT || model.buffered(regions[0]) >= 0 || model.lookup(regions[0], found) < 0 ||
        found.presence != 8'h0A)
      bench_fail($sformatf("a1_bringup_0x7_restores: read decided as %s, restored presence %02h", row_name(read.row),
                           found.presence));
    release_acks();
    wait_idle();
    end_test();
  endtask

  // Buffer hit with a free way. Die 1 holds line 0 unique and die 2 line 1, so that a clean drop
  // and a write-back hit the buffer while the bit is set.
  task automatic a1_row_free_way(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] victim;
    logic [39:0] incoming;
    rsf_request miss;
    rsf_request drop;
    rsf_request write_back;
    rsf_request read;
    longint sent;
    set_t set_was;
    int slot;
    int busy_before;
    int restores_before;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, 2, regions, OP_READ_UNIQUE);
    victim = regions[0];
    auto_ack = 0;
    write_ctrl(4'hF);

    // the entry, then the releases that hit the buffer
    incoming = new_region(bank, set_index);
    miss = request_now(OP_READ_SHARED, 0, line_in(incoming, 0));
    wait_sent(miss);
    drop = request_now(OP_CLEAN_DROP, 2, line_in(victim, 1), miss.t_in + 1);
    expect_out(miss, DEST_MC, -1, "miss moves the victim into a slot");
    expect_out(drop, DEST_HA, 0, "clean drop hitting the buffer, RESTORE_DIS set");
    wait_binv(bank, 1, sent);
    wait_idle(4000, 0);
    write_back = last_request(1, line_in(victim, 0));
    if (write_back == null || write_back.opcode != OP_WRITE_BACK || write_back.dest != int'(DEST_HA) ||
        write_back.route != 0 || write_back.row != ROW_BUFFER_RELEASE)
      bench_fail($sformatf("%s: die 1's write-back of the victim did not go to home as a buffer hit", name));
    if (drop.row != ROW_BUFFER_RELEASE) bench_fail($sformatf("%s: the clean drop was not a buffer hit", name));
    step(OP_CLEAN_DROP, 0, line_in(incoming, 0), DEST_HA, 0, "drop frees the incoming region's way");

    // the read
    slot = model.buffered(victim);
    set_was = model.banks[bank].get_set(set_index);
    busy_before = model.busy_slots(bank);
    restores_before = model.restores;
    read = request_now(OP_READ_SHARED, 3, line_in(victim, 2));
    expect_out(read, DEST_HA, 1, "buffer hit with a free way, RESTORE_DIS set");
    wait_idle(4000, 0);
    expect_no_change(name, bank, set_index, victim, slot, set_was, busy_before, restores_before, read);
    step(OP_READ_SHARED, 4, line_in(victim, 3), DEST_HA, 1, "second buffer hit, also no restore");
    step(OP_READ_SHARED, 6, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss takes the way that stayed free");
    if (binv_count(bank, victim) != 2)
      bench_fail($sformatf("%s: %0d back-invalidates of the victim, expected 2", name, binv_count(bank, victim)));

    // the slot runs to its end
    release_acks();
    wait_idle();
    expect_evicting(0, "the slot ran to its end");
    if (binv_count(bank, victim, slot) != 2)
      bench_fail($sformatf("%s: %0d back-invalidates from slot %0d, expected 2", name, binv_count(bank, victim, slot), slot));
    later_read(name, victim, 5);
    write_ctrl(4'h7);
    wait_idle();
    end_test();
  endtask

  // Buffer hit in a full set with a slot free, while the slot waits for a held direct read
  task automatic a1_row_free_slot(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] victim;
    logic [39:0] next_victim;
    rsf_request held;
    rsf_request miss;
    rsf_request read;
    set_t set_was;
    int slot;
    int busy_before;
    int restores_before;
    entry_t found;
    start_test(name);
    silent_flush = 1;
    auto_ack = 1;
    victim_with_held_read(bank, set_index, regions, held);
    victim = regions[0];
    miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0));
    expect_out(miss, DEST_MC, -1, "miss moves the victim into a slot");
    tick(20);
    if (binv_count(bank, victim) != 0) bench_fail($sformatf("%s: the slot launched while the read was held", name));
    write_ctrl(4'hF);

    slot = model.buffered(victim);
    set_was = model.banks[bank].get_set(set_index);
    busy_before = model.busy_slots(bank);
    restores_before = model.restores;
    next_victim = lru_region(bank, set_index);
    read = request_now(OP_READ_SHARED, 3, line_in(victim, 4));
    expect_out(read, DEST_HA, 1, "buffer hit, set full, a slot free, RESTORE_DIS set");
    tick(12);
    expect_no_change(name, bank, set_index, victim, slot, set_was, busy_before, restores_before, read);
    read = request_now(OP_READ_SHARED, 4, line_in(victim, 5));
    expect_out(read, DEST_HA, 1, "second buffer hit, still no restore");
    tick(20);
    if (binv_count(bank, next_victim) != 0 || model.buffered(next_victim) >= 0)
      bench_fail($sformatf("%s: the set's pseudo-LRU victim was evicted", name));

    // the waiting slot was not cancelled: it launches after the completion and runs to its end
    mc_hold = 0;
    wait_idle();
    expect_evicting(0, "the slot ran to its end");
    if (binv_count(bank, victim, slot) != 1)
      bench_fail($sformatf("%s: %0d back-invalidates from slot %0d, expected 1", name, binv_count(bank, victim, slot), slot));
    if (model.lookup(next_victim, found) < 0) bench_fail($sformatf("%s: the set's pseudo-LRU victim is gone", name));
    step(OP_READ_SHARED, 6, line_in(next_victim, 6), found.presence == 8'h02 ? DEST_OFW : DEST_HA,
         found.presence == 8'h02 ? 1 : 0, "the set's pseudo-LRU victim is still in the set");
    later_read(name, victim, 5);
    write_ctrl(4'h7);
    wait_idle();
    end_test();
  endtask

  // Buffer hit in a full set with every slot busy
  task automatic a1_row_full(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] victims [4];
    rsf_request read;
    set_t set_was;
    int busy_before;
    int restores_before;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;
    for (int k = 0; k < 4; k++) begin
      victims[k] = lru_region(bank, set_index);
      step(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves a victim into a slot");
    end
    tick(30);
    write_ctrl(4'hF);
    set_was = model.banks[bank].get_set(set_index);
    busy_before = model.busy_slots(bank);
    restores_before = model.restores;
    read = request_now(OP_READ_SHARED, 2, line_in(victims[0], 5));
    expect_out(read, DEST_HA, 1, "buffer hit, full set, every slot busy, RESTORE_DIS set");
    wait_idle(4000, 0);
    expect_no_change(name, bank, set_index, victims[0], 0, set_was, busy_before, restores_before, read);
    step(OP_READ_SHARED, 3, line_in(victims[3], 5), DEST_HA, 1, "buffer hit on the last slot");
    write_ctrl(4'h7);
    step(OP_READ_SHARED, 4, line_in(victims[1], 5), DEST_HA, 1, "every slot busy, RESTORE_DIS clear");
    write_ctrl(4'hF);
    release_acks();
    wait_idle();
    expect_evicting(0, "every slot ran to its end");
    for (int k = 0; k < 4; k++)
      if (binv_count(bank, victims[k], k) != 1)
        bench_fail($sformatf("%s: victim %0d has %0d back-invalidates from slot %0d", name, k,
                             binv_count(bank, victims[k], k), k));
    later_read(name, victims[0], 5);
    write_ctrl(4'h7);
    wait_idle();
    end_test();
  endtask

  // Cleared again, restores resume, after the launch and before it
  task automatic a1_restore_resumes(string name, int bank, int set_index);
    logic [39:0] regions [$];
    rsf_request unique_read;
    rsf_request again;
    rsf_request read;
    rsf_request held;
    entry_t found;
    int waited;
    start_test(name);

    // after the launch, with a unique read retried across the change
    buffered_victim(bank, set_index, regions);
    write_ctrl(4'hF);
    step(OP_READ_SHARED, 3, line_in(regions[0], 2), DEST_HA, 1, "no restore while RESTORE_DIS is set");
    unique_read = request_now(OP_READ_UNIQUE, 4, line_in(regions[0], 3));
    expect_out(unique_read, DEST_HA, 1, "unique buffer hit goes to home no-allocate, which retries it");
    write_ctrl(4'h7);
    read = request_now(OP_READ_SHARED, 2, line_in(regions[0], 4));
    expect_out(read, DEST_HA, 0, "restore once RESTORE_DIS is clear");
    wait_seen(read);
    if (read.row != ROW_RESTORE_EVICT) bench_fail($sformatf("%s: the read was decided as %s", name, row_name(read.row)));
    waited = 0;
    again = unique_read;
    while ((again == unique_read || !again.observed) && waited < 400) begin
      @(posedge clk);
      again = last_request(4, unique_read.line);
      waited++;
    end
    if (again == unique_read || again.dest != int'(DEST_HA) || again.route != 0)
      bench_fail($sformatf("%s: the retried unique read did not hit the restored entry", name));
    wait_idle(4000, 0);
    if (model.lookup(regions[0], found) < 0 || found.presence != 8'h16 || found.count != 3)
      bench_fail($sformatf("%s: restored presence %02h count %0d, expected 16 and 3", name, found.presence, found.count));
    release_acks();
    wait_idle();

    // before the launch: set, no cancel; cleared, the restore cancels
    victim_with_held_read(bank, set_index + 4, regions, held);
    step_held(OP_READ_SHARED, 0, line_in(new_region(bank, set_index + 4), 0), DEST_MC, -1, "miss moves the victim into a slot");
    write_ctrl(4'hF);
    step_held(OP_READ_SHARED, 3, line_in(regions[0], 3), DEST_HA, 1, "no restore of a waiting slot");
    write_ctrl(4'h7);
    step_held(OP_READ_SHARED, 1, line_in(regions[0], 4), DEST_MC, -1, "restore of the waiting slot, presence {1}");
    mc_hold = 0;
    wait_idle();
    if (binv_count(bank, regions[0]) != 0)
      bench_fail($sformatf("%s: %0d back-invalidates of the restored region, the restore did not cancel", name,
                           binv_count(bank, regions[0])));
    end_test();
  endtask

  // One request while memory completions are held
  task automatic step_held(logic [3:0] opcode, int die, logic [45:0] line, int dest, int detail, string what);
    rsf_request request;
    request = request_now(opcode, die, line);
    expect_out(request, dest, detail, what);
    tick(12);
  endtask

  // CTRL written with no delays, taken by the master at its next aclk edge
  task automatic timed_ctrl_write(logic [3:0] value, output rsf_axi_op op);
    op = new();
    op.write = 1;
    op.addr = REG_CTRL;
    op.data = {28'd0, value};
    @(negedge clk);
    axi_queue.push_back(op);
  endtask

  // The write of RESTORE_DIS placed in each cycle around a buffer hit, in both directions. A read at
  // the pins from the cycle of axi_bvalid on sees the new value, one that left before the write
  // began sees the old one, and in between either is allowed. The change must reach every read a
  // fixed number of cycles after the write, so the outcomes form one step.
  task automatic a1_write_around_hit(string name, int bank, int set_base);
    rsf_axi_op op;
    longint edge_cycle;
    int latency;
    int first_new [2];
    start_test(name);

    // time the write
    @(posedge aclk);
    edge_cycle = cycle;
    timed_ctrl_write(4'h7, op);
    while (!op.done) @(posedge clk);
    latency = int'(op.t_response - edge_cycle);
    $display("%s: axi_bvalid %0d cycles after the aclk edge", name, latency);

    for (int direction = 0; direction < 2; direction++) begin
      logic [3:0] old_value;
      logic [3:0] new_value;
      bit seen_new [int];
      old_value = direction == 0 ? 4'h7 : 4'hF;
      new_value = direction == 0 ? 4'hF : 4'h7;
      first_new[direction] = 99;
      for (int offset = -14; offset <= 2; offset++) begin
        logic [39:0] regions [$];
        rsf_request read;
        longint planned;
        bit took_new;
        bit must_new;
        bit must_old;
        string verdict;
        string stage;
        buffered_victim(bank, set_base + 4 * (offset + 14) + direction, regions);
        write_ctrl(old_value);
        wait_idle(4000, 0);

        // the read at the pins offset cycles from axi_bvalid
        @(posedge aclk);
        edge_cycle = cycle;
        planned = edge_cycle + 12 + latency;
        read = request_now(OP_READ_SHARED, 3, line_in(regions[0], 2), planned + offset);
        repeat (6) @(posedge aclk);
        timed_ctrl_write(new_value, op);
        wait_seen(read);
        while (!op.done) @(posedge clk);
        if (op.t_response != planned || read.t_in != planned + offset)
          bench_fail($sformatf("%s: write answered at %0d and read at %0d, planned %0d and %0d", name, op.t_response,
                               read.t_in, planned, planned + offset));

        took_new = read.route[0] == (direction == 0);
        must_new = read.t_in >= op.t_response - 4;
        must_old = !must_new;
        verdict = must_new ? "new value required" : "old value required";

        // where the bank copy changes in the read's pipeline: compare in t+3, decision in t+4
        stage = "after its decision";
        if (offset >= -2) stage = "before its compare";
        else if (offset == -3) stage = "in its compare cycle";
        else if (offset == -4) stage = "between compare and decision, in its decision cycle";
        $display("%s: RESTORE_DIS %0d to %0d, read %0d cycles from axi_bvalid, bank copy changes %s, %s (%s)", name,
                 old_value[3], new_value[3], offset, stage, took_new ? "new value" : "old value", verdict);
        if (must_new && !took_new) bench_fail($sformatf("%s: read at offset %0d missed the new value", name, offset));
        if (must_old && took_new) bench_fail($sformatf("%s: read at offset %0d saw a value not yet written", name, offset));
        seen_new[offset] = took_new;
        if (took_new && first_new[direction] == 99) first_new[direction] = offset;
        if (!took_new && first_new[direction] != 99)
          bench_fail($sformatf("%s: read at offset %0d saw the old value after one at offset %0d saw the new", name,
                               offset, first_new[direction]));
        release_acks();
        wait_idle();
      end
    end
    $display("%s: the new value reaches reads from %0d (set) and %0d (clear) cycles after axi_bvalid", name,
             first_new[0], first_new[1]);
    if (first_new[0] != first_new[1])
      bench_fail($sformatf("%s: setting and clearing reach reads at different cycles", name));
    write_ctrl(4'h7);
    end_test();
  endtask

  // Counterexample of the final models with only the restore gated: a read two cycles behind the
  // miss, in the window in which a restore would cancel, goes to home no-allocate and the slot
  // launches. Swept over one to three cycles behind the miss.
  task automatic model_a1_restore_only();
    start_test("model_a1_restore_only");
    silent_flush = 1;
    for (int k = 1; k <= 3; k++) begin
      logic [39:0] regions [$];
      logic [39:0] victim;
      rsf_request miss;
      rsf_request read;
      fill_set(2, 60 + 4 * k, 1, -1, regions);
      victim = regions[0];
      auto_ack = 0;
      write_ctrl(4'hF);
      miss = request_now(OP_READ_SHARED, 1, line_in(new_region(2, 60 + 4 * k), 0), cycle + 4);
      read = request_now(OP_READ_SHARED, 0, line_in(victim, 0), cycle + 4 + k);
      expect_out(miss, DEST_MC, -1, "miss moves V into slot 0");
      expect_out(read, DEST_HA, 1, "buffer hit in the launch window goes to home no-allocate");
      tick(40);
      if (read.observed && read.t_in - miss.t_in != k)
        bench_fail($sformatf("model_a1_restore_only: read %0d cycles behind the miss, planned %0d", read.t_in - miss.t_in, k));
      if (binv_count(2, victim, 0) != 1 || model.busy_slots(2) != 1 || model.buffered(victim) != 0)
        bench_fail($sformatf("model_a1_restore_only: %0d back-invalidates of V from slot 0 and %0d busy slots, expected 1 and 1",
                             binv_count(2, victim, 0), model.busy_slots(2)));
      $display("model_a1_restore_only: read %0d cycles behind the miss went to %s route %02h, slot 0 launched", k,
               dest_name(read.dest), read.route);
      release_acks();
      wait_idle();
      expect_evicting(0, "slot 0 freed");
      later_read("model_a1_restore_only", victim, 2);
      write_ctrl(4'h7);
      wait_idle();
    end
    end_test();
  endtask

  // A read that goes to home only because both enables are clear, FILTER_VALID is clear or the
  // tracker is full still restores while the bit is clear, and does not while it is set. The
  // holder restores a waiting slot, which would otherwise go direct.
  task automatic a1_enables_clear_restores(string name, int bank, int set_base);
    logic [3:0] settings [3];
    string what [3];
    start_test(name);
    settings[0] = 4'h1;
    what[0] = "both enables clear";
    settings[1] = 4'h6;
    what[1] = "FILTER_VALID clear";
    settings[2] = 4'h7;
    what[2] = "tracker full";
    silent_flush = 1;
    auto_ack = 1;
    for (int c = 0; c < 3; c++) begin
      for (int restore_off = 0; restore_off <= 1; restore_off++) begin
        logic [39:0] regions [$];
        logic [39:0] victim;
        int set_index;
        rsf_request held;
        rsf_request read;
        entry_t found;
        set_index = set_base + 8 * c + 4 * restore_off;
        victim_with_held_read(bank, set_index, regions, held);
        victim = regions[0];
        step_held(OP_READ_SHARED, 0, line_in(new_region(bank, set_index), 0), DEST_MC, -1, "miss moves the victim into a slot");
        if (c == 2)
          for (int i = 0; i < TRACKER_SLOTS - 2; i++)
            step_held(OP_READ_SHARED, 6, line_in(new_region(bank, set_index + 2), i), DEST_MC, -1, "tracker fill");
        write_ctrl({restore_off[0], settings[c][2:0]});
        read = request_now(OP_READ_SHARED, 1, line_in(victim, 4));
        expect_out(read, DEST_HA, restore_off, "buffer hit, no-allocate as RESTORE_DIS");
        tick(12);
        if (read.observed && read.row != (restore_off ? ROW_RESTORE_OFF : ROW_RESTORE_EVICT))
          bench_fail($sformatf("%s: %s, RESTORE_DIS %0d: read decided as %s", name, what[c], restore_off,
                               row_name(read.row)));
        $display("%s: %s, RESTORE_DIS %0d: %s", name, what[c], restore_off, row_name(read.row));
        mc_hold = 0;
        write_ctrl(4'h7);
        wait_idle();
        if ((model.lookup(victim, found) >= 0) == restore_off[0] || binv_count(bank, victim) != restore_off)
          bench_fail($sformatf("%s: %s, RESTORE_DIS %0d: victim in the set %0d, %0d back-invalidates of it", name,
                               what[c], restore_off, model.lookup(victim, found) >= 0, binv_count(bank, victim)));
      end
    end
    end_test();
  endtask

  // A poisoned set comes first: a read of a buffered region of it goes to home without the
  // no-allocate bit, whatever RESTORE_DIS is
  task automatic a1_restore_dis_poisoned(string name, int bank, int set_index);
    logic [39:0] regions [$];
    start_test(name);
    buffered_victim(bank, set_index, regions);
    write_ctrl(4'hF);
    inject(bank, 5, 10, 1);
    step(OP_READ_SHARED, 1, line_in(regions[5], 3), DEST_MC, -1, "write with two flips in way 5");
    step(OP_READ_SHARED, 2, line_in(regions[6], 3), DEST_HA, 0, "read that finds the error");
    step(OP_READ_SHARED, 3, line_in(regions[0], 3), DEST_HA, 0, "buffer hit in a poisoned set, RESTORE_DIS set");
    write_ctrl(4'h7);
    step(OP_READ_SHARED, 4, line_in(regions[0], 4), DEST_HA, 0, "buffer hit in a poisoned set, RESTORE_DIS clear");
    release_acks();
    wait_idle();
    expect_evicting(0, "the slot of the poisoned set ran to its end");
    end_test();
  endtask

  // The last acknowledgement swept over an isolated read of a buffered region, with the bit set
  task automatic a1_ack_sweep_restore_dis(string name, int bank);
    start_test(name);
    write_ctrl(4'hF);
    ack_sweep(name, bank, 1, -4, 8, 0, 0);
    write_ctrl(4'h7);
    end_test();
  endtask

  task automatic run_restore_dis_cases();
    a1_bringup_0x7_restores();
    if (!RESTORE_DIS) return;
    a1_row_free_way("a1_restore_dis_row_free_way", 3, 20);
    a1_row_free_slot("a1_restore_dis_row_free_slot", 4, 24);
    a1_row_full("a1_restore_dis_row_full", 5, 28);
    a1_restore_resumes("a1_restore_resumes", 6, 32);
    a1_enables_clear_restores("a1_enables_clear_restores", 0, 40);
    a1_restore_dis_poisoned("a1_restore_dis_poisoned", 1, 70);
    model_a1_restore_only();
    a1_ack_sweep_restore_dis("a1_ack_sweep_restore_dis", 2);
    a1_write_around_hit("a1_write_around_hit", 7, 100);
  endtask

  // Reset value and read-back of CTRL bit 3: read-write in layout A1, reserved and 0 elsewhere
  task automatic a1_ctrl_readback();
    logic [31:0] bit3;
    start_test("a1_ctrl_readback");
    bit3 = RESTORE_DIS ? 32'h8 : 32'h0;
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after bring-up");
    axi_write(REG_CTRL, 32'hF);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7 | bit3, "CTRL after writing 0xF");
    axi_write(REG_CTRL, 32'h8);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, bit3, "CTRL after writing 0x8");
    axi_write(REG_CTRL, 32'h0, 4'hE);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, bit3, "CTRL after a write of 0 without byte 0");
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7 | bit3, "CTRL after a write of ones in byte 0");
    axi_write(REG_CTRL, 32'h7);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after writing 0x7");

    // the bit survives an AXI4-Lite reset and falls with a core reset
    axi_write(REG_CTRL, 32'hF);
    axi_reset(4);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7 | bit3, "CTRL over an AXI4-Lite reset");
    core_reset(8);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h6, "CTRL after a core reset");
    bring_up();
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after bring-up");
    end_test();
  endtask

  // Core reset, AXI4-Lite reset or both for 4 aclk cycles, with a transfer that the master starts in
  // the edge at which they end
  task automatic reset_with_transfer(bit core, bit axi, rsf_axi_op op);
    @(posedge aclk);
    if (core) begin
      rst_n <= 1'b0;
      rst_fall = cycle + 1;
      rst_rise = -1;
      link_reset(cycle + 1);
      model_reset_due = 1;
    end
    if (axi) begin
      aresetn <= 1'b0;
      aresetn_fall = cycle + 1;
    end
    repeat (3) @(posedge aclk);
    @(negedge clk);
    axi_queue.push_back(op);
    axi_early = 1;
    @(posedge aclk);
    if (core) begin
      rst_n <= 1'b1;
      rst_rise = cycle + 1;
      credit_start = rst_rise + 10;
      core_link_reset = 0;
    end
    if (axi) begin
      aresetn <= 1'b1;
      aresetn_rise = cycle + 1;
    end
    @(negedge clk);
    axi_early = 0;
  endtask

  // CTRL written from the first cycle after a reset ends: core reset, AXI4-Lite reset or both.
  // The write keeps FILTER_VALID clear after a core reset, because the dies still hold lines.
  task automatic a1_reset_first_cycle(string name, bit core, bit axi);
    logic [39:0] regions [$];
    logic [39:0] owned;
    logic [3:0] value;
    rsf_axi_op op;
    rsf_request read;
    start_test(name);
    value = core ? 4'hA : 4'hB;
    op = new();
    op.write = 1;
    op.addr = REG_CTRL;
    op.data = {28'd0, value};
    reset_with_transfer(core, axi, op);
    $display("%s: reset ends at cycle %0d, CTRL write of %0h from that edge", name, core ? rst_rise : aresetn_rise,
             value);
    for (int i = 0; i < 400 && !op.done; i++) @(posedge clk);
    if (!op.done) bench_fail($sformatf("%s: the write after the reset got no response", name));
    $display("%s: write at the pins from cycle %0d, taken at %0d, response at %0d", name, op.t_address,
             op.t_address_taken, op.t_response);
    if (op.done && op.resp !== RESP_OKAY) bench_fail($sformatf("%s: the write was answered %0d", name, op.resp));
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'(value & CTRL_BITS), "CTRL written in the first cycle after the reset");
    if (core) begin
      bring_up(0);
      expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'(value & CTRL_BITS), "CTRL over the SRAM clear and the flush");
      write_ctrl(ctrl_shadow | 4'h1);
    end

    // FORWARD_EN clear: a read that the table forwards goes to home
    owned = new_region(3, 26);
    step(OP_READ_SHARED, 1, line_in(owned, 0), DEST_MC, -1, "die 1 allocates");
    step(OP_READ_SHARED, 2, line_in(owned, 1), DEST_HA, 0, "forward with FORWARD_EN clear");

    // RESTORE_DIS set in layout A1: a buffer hit goes to home no-allocate
    buffered_victim(3, 30, regions);
    read = request_now(OP_READ_SHARED, 3, line_in(regions[0], 2));
    expect_out(read, DEST_HA, (FINAL_REVISION && !RESTORE_DIS) ? 0 : 1,
               "read of the victim after the first-cycle write");
    write_ctrl(4'h7);
    release_acks();
    wait_idle();
    end_test();
  endtask

  // Acknowledgements after a core reset that match no busy slot change nothing: a victim of the
  // same die that later takes the same slot is still back-invalidated and waited for
  task automatic final_reset_stray_ack();
    logic [39:0] regions [$];
    logic [39:0] victim;
    logic [39:0] victims [3];
    rsf_request held;
    rsf_request miss;
    rsf_request read;
    entry_t found;
    longint sent;
    int bank;
    start_test("final_reset_stray_ack");
    bank = 1;
    silent_flush = 1;

    // three slots of bank 1 with back-invalidates to die 5 open at the reset
    for (int k = 0; k < 3; k++) begin
      fill_set(bank, 40 + 4 * k, 5, -1, regions);
      victims[k] = regions[0];
    end
    auto_ack = 0;
    for (int k = 0; k < 3; k++)
      step(OP_READ_SHARED, 0, line_in(new_region(bank, 40 + 4 * k), 0), DEST_MC, -1, "miss moves a victim of die 5 into a slot");
    tick(30);
    for (int k = 0; k < 3; k++)
      if (binv_count(bank, victims[k], k) != 1)
        bench_fail($sformatf("final_reset_stray_ack: victim %0d has %0d back-invalidates from slot %0d before the reset", k,
                             binv_count(bank, victims[k], k), k));
    expect_evicting(1, "three slots busy at the reset");
    core_reset(8);

    // stray acknowledgements for every slot: in the first cycles, in the clear, after the bring-up
    for (int k = 0; k < 4; k++) ack_at(5, bank, k, cycle + 1 + k, null);
    tick(120);
    for (int k = 0; k < 4; k++) ack_at(5, bank, k, cycle + 1 + k, null);
    bring_up();
    for (int k = 0; k < 4; k++) ack_at(5, bank, k, cycle + 1 + k, null);
    tick(10);
    expect_evicting(0, "no slot busy after the reset and the stray acknowledgements");

    // slot 0 takes a victim of die 5 and waits for a held read, through another stray acknowledgement
    fill_set(bank, 40, 5, -1, regions);
    victim = regions[0];
    mc_hold = 1;
    held = request_now(OP_READ_SHARED, 5, line_in(victim, 1));
    expect_out(held, DEST_MC, -1, "direct read of the victim by die 5, completion held");
    make_victim(bank, 40, victim, 2);
    miss = request_now(OP_READ_SHARED, 0, line_in(new_region(bank, 40), 0));
    expect_out(miss, DEST_MC, -1, "miss moves the victim into slot 0");
    if (model.buffered(victim) != 0) bench_fail($sformatf("final_reset_stray_ack: the victim is in slot %0d",
                                                          model.buffered(victim)));
    ack_at(5, bank, 0, cycle + 2, null);
    tick(20);
    if (binv_count(bank, victim) != 0) bench_fail("final_reset_stray_ack: the slot launched while the read was held");
    mc_hold = 0;
    wait_binv(bank, 5, sent);
    tick(20);
    expect_evicting(1, "the slot still waits for die 5");
    read = request_now(OP_READ_SHARED, 3, line_in(victim, 3));
    expect_out(read, DEST_HA, 0, "restore with die 5 still in the presence");
    wait_idle(4000, 0);
    if (model.lookup(victim, found) < 0 || found.presence != 8'h28)
      bench_fail($sformatf("final_reset_stray_ack: restored presence %02h, expected 28", found.presence));
    release_acks();
    wait_idle();
    expect_evicting(0, "the slot ended on die 5's own acknowledgement");
    end_test();
  endtask

  task automatic run_final_cases();
    final_writeback_no_restore("final_writeback_no_restore", 2, 64, 1, 0);
    final_restore_launch_cycle("final_restore_launch_cycle", 3);
    final_drain_sweep("final_drain_sweep", 4);
    final_restore_presence("final_restore_presence", 5, 30);
    final_ack_sweep("final_ack_sweep", 6, 7);
    final_all_slots_busy("final_all_slots_busy", 0, 40);
    final_second_restore("final_second_restore", 1, 44);
    two_slots_one_region("final_two_open_binv", 2, 48, 1);
    model_final_buffer_hit_no_slot();
    drain_release_sweep("model_final_drain_at_entry", 3, 200, 0, 0, 2);
    drain_release_sweep("model_final_drain_at_entry_late", 3, 212, 0, 5, 5);
    drain_release_sweep("model_final_drain_at_entry_later", 3, 216, 0, 20, 20);
    drain_release_sweep("model_final_drain_before_launch", 4, 200, 1, -2, 2);
    release_no_restore("model_final_release_no_restore", 5, 80);
    restore_cancels("model_final_restore_cancels", 6, 84);
    final_restore_launch_cycle("model_final_restore_in_launch_cycle", 7);
    restore_presence_case("model_final_restore_presence", 0, 88);
    second_read_after_restore("model_final_second_read_after_restore", 1, 92);
    two_slots_one_region("model_final_slot_tag", 2, 96, 0);
    final_writeback_no_restore("model_final_writeback_hits_buffer", 3, 120, 0, 1);
    final_writeback_no_restore("model_final_writeback_hits_buffer_after", 4, 124, 0, 0);
  endtask

  // A read of the pending allocation during the eviction counts one line, so the installed region
  // stays tracked after its allocating die drops its line
  task automatic pending_read_counts(string name, int bank, int set_index);
    logic [39:0] regions [$];
    logic [39:0] pending_region;
    rsf_request third;
    longint sent;
    start_test(name);
    silent_flush = 1;
    fill_set(bank, set_index, 1, -1, regions);
    auto_ack = 0;

    // start the eviction, then read the pending region from a second die
    pending_region = new_region(bank, set_index);
    step(OP_READ_SHARED, 0, line_in(pending_region, 0), DEST_MC, -1, "miss starts an eviction");
    wait_binv(bank, 1, sent);
    step(OP_READ_SHARED, 2, line_in(pending_region, 1), DEST_HA, 0, "second die reads the pending allocation");
    expect_evicting(1, "eviction held by its acknowledgement");
    $display("%s: back-invalidate to die 1 at %0d, pending read by die 2 went to home", name, sent);

    // install the pending allocation with two lines
    release_acks();
    wait_idle();
    silent_flush = 0;

    // drop the allocating die's line, then read from a third die
    step(OP_CLEAN_DROP, 0, line_in(pending_region, 0), DEST_HA, 0, "allocating die drops its line");
    third = request_now(OP_READ_SHARED, 3, line_in(pending_region, 2));
    expect_out(third, DEST_HA, 0, "third die reads the region with one line still held");
    wait_idle();
    if (third.observed)
      $display("%s: read by die 3 after the drop went to %s route %02h", name, dest_name(third.dest), third.route);
    end_test();
  endtask

  // Counterexamples of the protocol models, one test each
  task automatic run_cases_first();
    if (FINAL_REVISION) begin
      run_final_cases();
    end else begin
      ack_after_reads("model_binv_ack_after_reads", 0, 10);
      ack_after_writeback("model_binv_ack_after_writeback", 1, 11);
      late_drop("model_clean_drop_completion", 2, 12);
      ack_sweep("model_final_write_race", 3, 0, -4, 8);
      ack_sweep("model_final_write_race_victim", 3, 1, -4, 8);
      miss_no_wait("model_miss_full_set_no_wait", 4, 13);
    end
  endtask

  task automatic run_cases_second();
    if (FINAL_REVISION) begin
      ack_after_reads("model_binv_ack_after_reads", 0, 10);
      ack_after_writeback("model_binv_ack_after_writeback", 1, 11);
      late_drop("model_clean_drop_completion", 2, 12);
      unique_no_allocate("model_no_allocate_unique_retry", 5, 14);
      reread_after_writeback("model_no_request_during_writeback", 6);
      same_set_bypass("model_same_set_bypass", 7);
      tracker_full_writeback("model_writeback_home_count", 2, 1);
    end else begin
      unique_no_allocate("model_no_allocate_unique_retry", 5, 14);
      reread_after_writeback("model_no_request_during_writeback", 6);
      same_set_bypass("model_same_set_bypass", 7);
      second_miss_busy_engine("model_second_miss_during_eviction", 0, 0);
      second_miss_busy_engine("model_second_miss_during_eviction", 0, 2);
      second_miss_busy_engine("model_second_miss_during_eviction", 0, 10);
      second_miss_busy_engine("model_second_miss_during_eviction", 0, 50);
    end
  endtask

  task automatic run_cases_third();
    if (FINAL_REVISION) begin
      run_restore_dis_cases();
    end else begin
      release_during_eviction("model_victim_release_during_eviction", 1, 15);
      tracker_full_writeback("model_writeback_home_count", 2, 1);
      for (int bank = 0; bank < num_banks; bank++) pending_read_counts("dir_pending_read_counts", bank, 16);
    end
    egress_wait_bound("egress_wait_bound");
  endtask

  // Traffic sources
  function automatic int add_worker(int bank, int set_index, int die_count, int first_die, int lines,
                                    int depth);
    rsf_worker worker;
    logic [39:0] region;
    region = new_region(bank, set_index);
    worker = new(workers.size(), region, lines);
    for (int d = 0; d < die_count; d++) worker.die_list.push_back((first_die + d) % NUM_DIES);
    worker.max_outstanding = depth;
    worker.channel = channel_of(region);
    workers.push_back(worker);
    worker_channel[worker.channel].push_back(worker.index);
    return worker.index;
  endfunction

  function automatic void clear_workers();
    workers.delete();
    for (int c = 0; c < NUM_CHANNELS; c++) worker_channel[c].delete();
  endfunction

  // Counts of the last measured window
  int window_flits [4];
  int window_sent;
  int window_held [2];

  // Accepted requests a cycle over a window of steady traffic
  task automatic measure_rate(int warm, int window, output real rate);
    int starved [NUM_CHANNELS];
    int stalled [NUM_CHANNELS];
    int flits_start [4];
    longint count_start;
    longint cycle_start;
    tick(warm);
    count_start = sent_total;
    cycle_start = cycle;
    window_held[0] = sent_unobserved;
    for (int k = 0; k < 4; k++) flits_start[k] = out_flits[k];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      starved[c] = 0;
      stalled[c] = 0;
    end
    repeat (window) begin
      @(posedge clk);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (fabric_queue[c].size() == 0) starved[c]++;
        else if (req_valid[c] !== 1'b1) stalled[c]++;
      end
    end
    rate = real'(sent_total - count_start) / real'(cycle - cycle_start);
    window_sent = int'(sent_total - count_start);
    window_held[1] = sent_unobserved;
    for (int k = 0; k < 4; k++) window_flits[k] = out_flits[k] - flits_start[k];
    for (int c = 0; c < NUM_CHANNELS; c++)
      $display("%s: req%0d had nothing to send in %0d cycles and waited in %0d cycles", test_name, c,
               starved[c], stalled[c]);
  endtask

  // Let the dies give back what they hold, then drain
  task automatic stop_traffic();
    traffic_on = 0;
    wait_idle();
    flush_dies();
    wait_idle();
    clear_workers();
  endtask

  // Kinds of request in the mixed traffic
  localparam int MIXED_DIRECT = 0;
  localparam int MIXED_FORWARD = 1;
  localparam int MIXED_HOME = 2;

  // A region waits in its pool behind this many later ones, so that no bank sees one region twice in a row
  localparam int MIXED_AGE = 16;

  localparam int MIXED_WARM = 500;
  localparam int MIXED_WINDOW = 4000;

  bit mixed_on;
  int mixed_made [3];
  int mixed_stand_ins;
  int mixed_bank_count [MAX_BANKS];
  int mixed_set_use [int];
  logic [39:0] mixed_single_region [NUM_CHANNELS][$];
  int mixed_single_die [NUM_CHANNELS][$];
  logic [39:0] mixed_pair_region [NUM_CHANNELS][$];
  int mixed_pair_dies [NUM_CHANNELS][$];
  rsf_request mixed_direct [$];

  // Results of the last run of the mix
  int mixed_flits [4];
  int mixed_total;
  int mixed_extra;
  int mixed_tracker_home;

  // Draw a random region for a channel, whose bytes the bank hash then folds
  function automatic logic [39:0] mixed_fresh_region(int channel);
    logic [39:0] region;
    region = 40'(rng.next());
    region[1:0] = 2'(channel);
    return region;
  endfunction

  // Draw a fresh region for a direct request into a set that holds fewer than limit regions, in any bank but one
  function automatic logic [39:0] mixed_direct_region(int channel, int limit, int skip_bank);
    logic [39:0] region;
    region = mixed_fresh_region(channel);
    while (bank_of(region, num_banks) == skip_bank ||
           (mixed_set_use.exists(set_key(region)) && mixed_set_use[set_key(region)] >= limit))
      region = mixed_fresh_region(channel);
    if (!mixed_set_use.exists(set_key(region))) mixed_set_use[set_key(region)] = 0;
    mixed_set_use[set_key(region)]++;
    return region;
  endfunction

  function automatic bit mixed_quiet(logic [39:0] region);
    for (int d = 0; d < NUM_DIES; d++) begin
      bit [42:0] key;
      key = {3'(d), region};
      if (dies.regions.exists(key) && dies.regions[key].invalidating) return 0;
    end
    return 1;
  endfunction

  function automatic rsf_request mixed_send(int channel, logic [3:0] opcode, int die, logic [39:0] region);
    mixed_bank_count[bank_of(region, num_banks)]++;
    return queue_request(channel, opcode, die, {region, 6'(rng.below(64))}, 0, -1);
  endfunction

  // Queue one request of a kind on a channel
  function automatic void mixed_request(int channel, int kind);
    logic [39:0] region;
    int first;

    // forward: a second die reads a region that one die holds
    if (kind == MIXED_FORWARD && mixed_single_region[channel].size() > MIXED_AGE) begin
      region = mixed_single_region[channel].pop_front();
      first = mixed_single_die[channel].pop_front();
      if (mixed_quiet(region)) begin
        int second;
        second = (first + 1 + rng.below(NUM_DIES - 1)) % NUM_DIES;
        void'(mixed_send(channel, OP_READ_SHARED, second, region));
        mixed_pair_region[channel].push_back(region);
        mixed_pair_dies[channel].push_back(first * NUM_DIES + second);
        mixed_made[kind]++;
        return;
      end
    end

    // home: a third die reads a region that two dies hold
    if (kind == MIXED_HOME && mixed_pair_region[channel].size() > MIXED_AGE) begin
      int pair;
      region = mixed_pair_region[channel].pop_front();
      pair = mixed_pair_dies[channel].pop_front();
      if (mixed_quiet(region)) begin
        int third;
        third = rng.below(NUM_DIES);
        while (third == pair / NUM_DIES || third == pair % NUM_DIES) third = (third + 1) % NUM_DIES;
        void'(mixed_send(channel, OP_READ_SHARED, third, region));
        mixed_made[kind]++;
        return;
      end
    end

    // direct: the first read of a fresh region allocates it
    // Draw again for the rare set that already holds six regions of the mix, because two reads that
    // need an eviction in one bank from two channels at once have no fixed order.
    if (kind == MIXED_DIRECT) begin
      region = mixed_direct_region(channel, 6, -1);
      first = rng.below(NUM_DIES);
      mixed_direct.push_back(mixed_send(channel, rng.chance(30) ? OP_READ_UNIQUE : OP_READ_SHARED, first, region));
      mixed_single_region[channel].push_back(region);
      mixed_single_die[channel].push_back(first);
      mixed_made[kind]++;
      return;
    end

    // Send an opcode outside the table instead while the pools fill, which also goes to home
    void'(mixed_send(channel, 4'h6, rng.below(NUM_DIES), mixed_fresh_region(channel)));
    mixed_stand_ins++;
    mixed_made[MIXED_HOME]++;
  endfunction

  // Keep every channel's queue full, in blocks of two direct requests, one forward and one home
  function automatic void mixed_fill(int backlog);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      while (fabric_queue[c].size() < backlog) begin
        int kinds [4];
        kinds = '{MIXED_DIRECT, MIXED_DIRECT, MIXED_FORWARD, MIXED_HOME};
        for (int i = 3; i > 0; i--) begin
          int j;
          int kept;
          j = rng.below(i + 1);
          kept = kinds[i];
          kinds[i] = kinds[j];
          kinds[j] = kept;
        end
        foreach (kinds[i]) mixed_request(c, kinds[i]);
      end
    end
  endfunction

  // Run the mix with memory completions a given number of cycles after a direct request leaves, then drain
  task automatic mixed_run(int latency, output real rate);
    int flits_before [4];
    int made;
    int most;
    int fewest;
    int on_mc;
    int no_allocate;
    int latency_before;
    longint sent_before;
    for (int k = 0; k < 4; k++) flits_before[k] = out_flits[k];
    sent_before = sent_total;
    latency_before = mc_latency;
    mc_latency = latency;

    // Empty the pools and counts
    for (int k = 0; k < 3; k++) mixed_made[k] = 0;
    mixed_stand_ins = 0;
    for (int b = 0; b < MAX_BANKS; b++) mixed_bank_count[b] = 0;
    mixed_set_use.delete();
    mixed_direct.delete();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      mixed_single_region[c].delete();
      mixed_single_die[c].delete();
      mixed_pair_region[c].delete();
      mixed_pair_dies[c].delete();
    end
    $display("%s: random regions on four channels at full credit, half direct, memory completions after %0d cycles",
             test_name, mc_latency);

    // Fill the queues at the falling edge, away from the bench's own work at the rising edge
    mixed_on = 1;
    fork
      begin
        longint next_report;
        longint sent_at_report;
        next_report = cycle + 1000;
        sent_at_report = sent_total;
        while (mixed_on) begin
          @(negedge clk);
          if (mixed_on) mixed_fill(INGRESS_DEPTH);
          if (cycle >= next_report) begin
            $display("%s: cycle %0d, %0.3f requests a cycle over the last 1000", test_name, cycle,
                     real'(sent_total - sent_at_report) / 1000.0);
            sent_at_report = sent_total;
            next_report += 1000;
          end
        end
      end
    join_none
    measure_rate(MIXED_WARM, MIXED_WINDOW, rate);
    mixed_on = 0;
    wait_idle();

    // Count what the mix made and where it went
    mixed_total = 0;
    for (int k = 0; k < 4; k++) mixed_flits[k] = out_flits[k] - flits_before[k];
    for (int k = 0; k < 3; k++) mixed_total += mixed_flits[k];
    made = mixed_made[MIXED_DIRECT] + mixed_made[MIXED_FORWARD] + mixed_made[MIXED_HOME];
    mixed_extra = int'(sent_total - sent_before) - made;
    most = 0;
    fewest = made;
    for (int b = 0; b < num_banks; b++) begin
      if (mixed_bank_count[b] > most) most = mixed_bank_count[b];
      if (mixed_bank_count[b] < fewest) fewest = mixed_bank_count[b];
    end

    // Sort the direct requests by where they left
    // A first read that goes to home and still allocates found its bank's tracker full, because the
    // enables are set. One that goes to home without allocating met its set's eviction.
    on_mc = 0;
    no_allocate = 0;
    mixed_tracker_home = 0;
    foreach (mixed_direct[i]) begin
      if (mixed_direct[i].dest == OUT_MC) on_mc++;
      else if (mixed_direct[i].dest == OUT_HA && mixed_direct[i].route[0]) no_allocate++;
      else if (mixed_direct[i].dest == OUT_HA) mixed_tracker_home++;
    end

    $display("%s: made %0d direct, %0d forward and %0d home requests, %0d home ones in place of reads", test_name,
             mixed_made[MIXED_DIRECT], mixed_made[MIXED_FORWARD], mixed_made[MIXED_HOME], mixed_stand_ins);
    $display("%s: banks got %0d to %0d of them, %0d requests came from the dies outside the mix", test_name, fewest,
             most, mixed_extra);
    $display("%s: %0d requests out, mc %0d ofw %0d ha %0d, %0d back-invalidates", test_name, mixed_total,
             mixed_flits[OUT_MC], mixed_flits[OUT_OFW], mixed_flits[OUT_HA], mixed_flits[OUT_BINV]);
    $display("%s: shares at the ports mc %0.1f%% ofw %0.1f%% ha %0.1f%%", test_name,
             100.0 * real'(mixed_flits[OUT_MC]) / real'(mixed_total),
             100.0 * real'(mixed_flits[OUT_OFW]) / real'(mixed_total),
             100.0 * real'(mixed_flits[OUT_HA]) / real'(mixed_total));
    $display("%s: %0d direct requests, %0d out on mc, %0d to home from full trackers, %0d to home no-allocate",
             test_name, mixed_direct.size(), on_mc, mixed_tracker_home, no_allocate);
    $display("%s: in the window mc %0d ofw %0d ha %0d, mc busy in %0.1f%% of the cycles", test_name,
             window_flits[OUT_MC], window_flits[OUT_OFW], window_flits[OUT_HA],
             100.0 * real'(window_flits[OUT_MC]) / real'(MIXED_WINDOW));
    stop_traffic();
    mc_latency = latency_before;

    // Check the mix itself
    if (2 * mixed_made[MIXED_DIRECT] != made)
      bench_fail($sformatf("%s: %0d of %0d requests made direct, expected half", test_name, mixed_made[MIXED_DIRECT],
                           made));
    if (50 * mixed_flits[OUT_BINV] > mixed_total)
      bench_fail($sformatf("%s: %0d back-invalidates for %0d requests, evictions must stay rare", test_name,
                           mixed_flits[OUT_BINV], mixed_total));
  endtask

  // Random regions on every channel at full credit, exactly half of them direct
  task automatic test_mixed_traffic();
    real rate;
    int mc_flits;
    int other_flits;
    int drawn;

    // Complete direct requests after 6 cycles instead of 40, so that no tracker fills and exactly half
    // of the requests leave on mc. At exactly half, 2.0 requests a cycle means mc at one flit a cycle.
    start_test("workload_half");
    mixed_run(6, rate);
    mc_flits = window_flits[OUT_MC];
    other_flits = window_flits[OUT_OFW] + window_flits[OUT_HA];
    drawn = window_held[0] - window_held[1];
    $display("workload_half: window %0d in, %0d out on mc, %0d on ofw and ha, held %0d at its start, %0d at its end",
             window_sent, mc_flits, other_flits, window_held[0], window_held[1]);
    $display("FIGURE requests_per_cycle_half %0.5f", rate);
    $display("FIGURE mc_busy_percent_half %0.2f", 100.0 * real'(mc_flits) / real'(MIXED_WINDOW));
    if (mixed_tracker_home != 0)
      bench_fail($sformatf("workload_half: full trackers sent %0d direct requests to home", mixed_tracker_home));
    if (mc_flits != MIXED_WINDOW)
      bench_fail($sformatf("workload_half: mc idle in %0d of the %0d cycles of the window", MIXED_WINDOW - mc_flits,
                           MIXED_WINDOW));

    // Hold the counted rate to 2.0 less the window's own imbalance, which is the excess of mc's flits
    // over those of ofw and ha plus the requests drawn from those held in the slice at the window's start.
    // Every request taken in leaves in the window or stays held, so taken = mc + other - drawn exactly,
    // and the bound comes down to mc sending a flit in every cycle, with no tolerance.
    if (window_sent < 2 * MIXED_WINDOW - (mc_flits - other_flits) - drawn)
      bench_fail($sformatf("workload_half: %0d requests taken in over %0d cycles, below %0d", window_sent,
                           MIXED_WINDOW, 2 * MIXED_WINDOW - (mc_flits - other_flits) - drawn));
    end_test();

    // Complete direct requests after 40 cycles, the specification's memory model
    start_test("workload");
    mixed_run(40, rate);

    // The mix is exactly half direct, so only the requests outside it can take a destination past half.
    for (int k = 0; k < 3; k++)
      if (2 * mixed_flits[k] > mixed_total + 2 * mixed_extra)
        bench_fail($sformatf("workload: %s took %0d of %0d requests, more than half", dest_name(k), mixed_flits[k],
                             mixed_total));
    $display("workload: %0.3f requests a cycle over %0d cycles of mixed traffic", rate, MIXED_WINDOW);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    if (rate < num_banks / 4.0)
      bench_fail($sformatf("workload: %0.3f requests a cycle, the slice must sustain %0.1f", rate, num_banks / 4.0));
    end_test();

    test_turns_traffic();
  endtask

  // Kinds of request in the traffic taken in turns
  localparam int TURN_HOME = 0;
  localparam int TURN_WRITE_BACK = 1;
  localparam int TURN_FORWARD = 2;

  // Regions that one die holds alone, made ready for each channel before the forwarded reads
  localparam int TURN_POOL = 900;

  // The lowest rate with half of the requests on each of mc and ha, and the most idle cycles of mc with
  // half on mc alone, over seeds 1 to 128 of the workload run and of its turns part run alone, which
  // signoff/pending lists as throughput_half
  localparam real TWO_HALF_LISTED = 1.96875;
  localparam int HALF_TURNS_IDLE_LISTED = 9;

  bit turns_on;
  int turns_next;
  int turns_order [$];
  int turns_made [3];
  int turns_dry;

  // Queue one request of a kind on a channel, for line 0 of a fresh region unless it is forwarded
  function automatic void turns_request(int channel, int kind);
    logic [39:0] region;
    if (kind == TURN_FORWARD) begin
      if (mixed_single_region[channel].size() == 0) begin
        turns_dry++;
        kind = TURN_HOME;
      end else begin
        int first;
        int second;
        region = mixed_single_region[channel].pop_front();
        first = mixed_single_die[channel].pop_front();
        second = (first + 1 + rng.below(NUM_DIES - 1)) % NUM_DIES;
        void'(queue_request(channel, OP_READ_SHARED, second, {region, 6'd0}, 0, -1));
        turns_made[kind]++;
        return;
      end
    end
    turns_made[kind]++;
    region = mixed_fresh_region(channel);
    if (kind == TURN_WRITE_BACK)
      void'(queue_request(channel, OP_WRITE_BACK, rng.below(NUM_DIES), {region, 6'd0}, 0, -1));
    else
      void'(queue_request(channel, 4'(9 + rng.below(6)), rng.below(NUM_DIES), {region, 6'd0}, 0, -1));
  endfunction

  // Visit the channels in order and give each one with fewer than two requests waiting the next request
  function automatic void turns_fill();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (fabric_queue[c].size() < 2) begin
        turns_request(c, turns_order[turns_next % turns_order.size()]);
        turns_next++;
      end
    end
  endfunction

  // Make regions that one die holds alone for the forwarded reads, then let the reads complete
  task automatic turns_pool();
    mixed_set_use.delete();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      mixed_single_region[c].delete();
      mixed_single_die[c].delete();
    end
    for (int i = 0; i < TURN_POOL; i++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic [39:0] region;
        int die;

        // Leave two ways of every set free, counting the regions that earlier traffic left tracked
        region = mixed_fresh_region(c);
        while (model.ways_used(region) + (mixed_set_use.exists(set_key(region)) ? mixed_set_use[set_key(region)] : 0) >=
               NUM_WAYS - 2)
          region = mixed_fresh_region(c);
        if (!mixed_set_use.exists(set_key(region))) mixed_set_use[set_key(region)] = 0;
        mixed_set_use[set_key(region)]++;
        die = rng.below(NUM_DIES);
        void'(queue_request(c, OP_READ_SHARED, die, {region, 6'd0}, 0, -1));
        mixed_single_region[c].push_back(region);
        mixed_single_die[c].push_back(die);
      end
    end
    wait_idle();
    $display("%s: %0d regions held by one die on each channel", test_name, TURN_POOL);
  endtask

  // Run requests whose kinds follow the order, numbered over the four channels together
  task automatic turns_run(output real rate);
    int flits_before [4];
    int latency_before;
    for (int k = 0; k < 3; k++) turns_made[k] = 0;
    turns_next = 0;
    turns_dry = 0;
    latency_before = mc_latency;
    mc_latency = 6;
    $display("%s: kinds in turns over the four channels, two requests waiting at most on each, completions after %0d cycles",
             test_name, mc_latency);
    for (int k = 0; k < 4; k++) flits_before[k] = out_flits[k];

    // Fill the queues at the falling edge, away from the bench's own work at the rising edge
    turns_on = 1;
    fork
      begin
        while (turns_on) begin
          @(negedge clk);
          if (turns_on) turns_fill();
        end
      end
    join_none
    measure_rate(MIXED_WARM, MIXED_WINDOW, rate);
    turns_on = 0;
    wait_idle();

    // Count at the three output ports, which is where the rate is judged
    rate = real'(window_flits[OUT_MC] + window_flits[OUT_OFW] + window_flits[OUT_HA]) / real'(MIXED_WINDOW);
    for (int k = 0; k < 4; k++) mixed_flits[k] = out_flits[k] - flits_before[k];
    $display("%s: made %0d home, %0d write-back and %0d forwarded requests, %0d forwarded ones found no region",
             test_name, turns_made[TURN_HOME], turns_made[TURN_WRITE_BACK], turns_made[TURN_FORWARD], turns_dry);
    $display("%s: in the window mc %0d ofw %0d ha %0d, %0d taken in, %0.5f requests a cycle at the ports", test_name,
             window_flits[OUT_MC], window_flits[OUT_OFW], window_flits[OUT_HA], window_sent, rate);
    $display("%s: mc idle in %0d and ha in %0d of the %0d cycles", test_name, MIXED_WINDOW - window_flits[OUT_MC],
             MIXED_WINDOW - window_flits[OUT_HA], MIXED_WINDOW);
    stop_traffic();
    mc_latency = latency_before;
    if (turns_dry != 0)
      bench_fail($sformatf("%s: %0d forwarded requests found no region held by one die", test_name, turns_dry));
    if (mixed_flits[OUT_MC] != turns_made[TURN_WRITE_BACK] || mixed_flits[OUT_OFW] != turns_made[TURN_FORWARD] ||
        mixed_flits[OUT_HA] != turns_made[TURN_HOME])
      bench_fail($sformatf("%s: mc %0d ofw %0d ha %0d, expected each kind on its own destination", test_name,
                           mixed_flits[OUT_MC], mixed_flits[OUT_OFW], mixed_flits[OUT_HA]));
    if (mixed_flits[OUT_BINV] != 0)
      bench_fail($sformatf("%s: %0d back-invalidates, the traffic must start no eviction", test_name,
                           mixed_flits[OUT_BINV]));
  endtask

  // Half of the requests to each of two destinations, and half to mc alone, in turns over the channels
  task automatic test_turns_traffic();
    real rate;

    // Even requests go to home with an opcode outside the table, odd ones are direct write-backs of regions
    // that no die holds.
    start_test("workload_two_half");
    turns_order = '{TURN_HOME, TURN_WRITE_BACK};
    turns_run(rate);
    $display("FIGURE requests_per_cycle_two_half %0.5f", rate);
    if (rate < TWO_HALF_LISTED)
      bench_fail($sformatf("workload_two_half: %0.5f requests a cycle, below the %0.5f listed as throughput_half",
                           rate, TWO_HALF_LISTED));
    end_test();

    // Write-back, forwarded read of a region that one other die holds, write-back, opcode outside the table
    start_test("workload_half_turns");
    turns_pool();
    turns_order = '{TURN_WRITE_BACK, TURN_FORWARD, TURN_WRITE_BACK, TURN_HOME};
    turns_run(rate);
    $display("FIGURE mc_idle_cycles_half_turns %0d", MIXED_WINDOW - window_flits[OUT_MC]);
    if (MIXED_WINDOW - window_flits[OUT_MC] > HALF_TURNS_IDLE_LISTED)
      bench_fail($sformatf("workload_half_turns: mc idle in %0d cycles, more than the %0d listed as throughput_half",
                           MIXED_WINDOW - window_flits[OUT_MC], HALF_TURNS_IDLE_LISTED));
    end_test();
  endtask

  // Direct requests that stall every other bank on mc
  localparam int WAIT_BOUND = 32;
  localparam int WAIT_WINDOW = 700;
  localparam int WAIT_SETTLE = 300;

  bit load_on;
  longint load_cycles;
  longint load_waits;

  // Keep one way of every set free, so that no request of the load starts an eviction
  function automatic void load_fill(int quiet_bank);
    for (int c = 0; c < NUM_CHANNELS - 1; c++) begin
      while (fabric_queue[c].size() < INGRESS_DEPTH) begin
        logic [39:0] region;
        region = mixed_direct_region(c, NUM_WAYS - 1, quiet_bank);
        mixed_direct.push_back(mixed_send(c, OP_READ_SHARED, rng.below(NUM_DIES), region));
      end
    end
  endfunction

  // Single direct requests to one bank from the last channel, each sent after the one before has
  // left, while the other channels keep mc saturated with direct requests to every other bank
  task automatic egress_wait_bound(string name);
    int latency_before;
    int mc_before;
    int quiet_bank;
    int longest;
    int probes;
    int off_mc;
    longint total_wait;
    longint window_start;
    start_test(name);
    latency_before = mc_latency;
    mc_latency = 6;

    // Count the regions that earlier tests left in each set
    mixed_set_use.delete();
    mixed_direct.delete();
    for (int b = 0; b < num_banks; b++) begin
      for (int s = 0; s < 256; s++) begin
        set_t contents;
        int used;
        contents = model.banks[b].get_set(s);
        used = 0;
        for (int w = 0; w < NUM_WAYS; w++) used += contents.entry[w].valid;
        if (used > 0) mixed_set_use[b * 256 + s] = used;
      end
    end

    // Start the load at the falling edge, away from the bench's own work
    quiet_bank = 0;
    load_on = 1;
    load_cycles = 0;
    load_waits = 0;
    fork
      while (load_on) begin
        @(negedge clk);
        if (load_on) begin
          load_fill(quiet_bank);
          load_cycles++;
          for (int c = 0; c < NUM_CHANNELS - 1; c++) load_waits += fabric_credit[c] == 0;
        end
      end
    join_none

    // Hold back each bank in turn, since every bank has its own aging counter
    for (int bank = 0; bank < num_banks; bank++) begin
      int set_index;

      // Let the bank's queue drain of the load before its first probe
      quiet_bank = bank;
      tick(WAIT_SETTLE);

      // Send each probe a few cycles after the one before has left, so that the starts fall in every phase
      // of the stalled banks' grants
      window_start = cycle;
      mc_before = out_flits[OUT_MC];
      set_index = 3;
      longest = 0;
      total_wait = 0;
      probes = 0;
      while (cycle - window_start < WAIT_WINDOW) begin
        rsf_request probe;
        logic [39:0] region;
        int waited;
        while (mixed_set_use.exists(bank * 256 + set_index) && mixed_set_use[bank * 256 + set_index] >= NUM_WAYS - 1)
          set_index = (set_index + 4) % 256;
        region = new_region(bank, set_index);
        if (!mixed_set_use.exists(set_key(region))) mixed_set_use[set_key(region)] = 0;
        mixed_set_use[set_key(region)]++;
        set_index = (set_index + 4) % 256;
        probe = queue_request(channel_of(region), OP_READ_SHARED, rng.below(NUM_DIES), line_in(region, rng.below(64)),
                              cycle + 1 + rng.below(8), -1);
        wait_seen(probe, 2000);
        if (!probe.observed) break;
        probes++;
        waited = int'(probe.t_out - probe.t_in);
        total_wait += waited;
        if (waited > longest) longest = waited;
        if (probe.dest != OUT_MC)
          bench_fail($sformatf("%s: %s went to %s, expected mc", name, probe.describe(), dest_name(probe.dest)));
        else if (waited > WAIT_BOUND)
          bench_fail($sformatf("%s: %s at the mc pins %0d cycles after the req%0d pins, the bound is %0d", name,
                               probe.describe(), waited, probe.channel, WAIT_BOUND));
      end
      $display("%s: %0d requests to bank %0d over %0d cycles, at the mc pins after %0d cycles at most, %0.1f on average",
               name, probes, bank, cycle - window_start, longest, real'(total_wait) / real'(probes > 0 ? probes : 1));
      if (probes == 0)
        bench_fail($sformatf("%s: no request to bank %0d left the slice", name, bank));
      if (out_flits[OUT_MC] - mc_before != cycle - window_start)
        bench_fail($sformatf("%s: mc idle in %0d cycles while bank %0d was held back, the load must keep it busy",
                             name, cycle - window_start - (out_flits[OUT_MC] - mc_before), bank));
    end
    $display("%s: the loaded channels waited for a credit in %0.1f%% of their cycles", name,
             100.0 * real'(load_waits) / real'((NUM_CHANNELS - 1) * (load_cycles > 0 ? load_cycles : 1)));

    // Drain, then check that the load stayed on mc
    load_on = 0;
    wait_idle();
    off_mc = 0;
    foreach (mixed_direct[i]) off_mc += mixed_direct[i].dest != OUT_MC;
    $display("%s: %0d requests of the load, %0d of them not on mc", name, mixed_direct.size(), off_mc);
    if (off_mc != 0)
      bench_fail($sformatf("%s: %0d requests of the load went elsewhere than mc", name, off_mc));
    flush_dies();
    mixed_direct.delete();
    mixed_set_use.delete();
    mc_latency = latency_before;
    end_test();
  endtask

  // Four single-region streams, each from one die to its own bank
  task automatic test_four_streams();
    real rate;
    int flits_before [3];
    start_test("four_streams");
    for (int k = 0; k < 3; k++) flits_before[k] = out_flits[k];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int w;
      w = add_worker((2 * c + 1) % num_banks, 200 + c, 1, 2 * c, 64, 48);
      workers[w].unique_percent = 0;
      workers[w].drop_percent = 100;
    end
    traffic_backlog = 8;
    traffic_on = 1;
    measure_rate(300, 2000, rate);
    stop_traffic();
    $display("four_streams: requests out mc %0d ofw %0d ha %0d", out_flits[OUT_MC] - flits_before[OUT_MC],
             out_flits[OUT_OFW] - flits_before[OUT_OFW], out_flits[OUT_HA] - flits_before[OUT_HA]);
    $display("four_streams: %0.3f requests a cycle from four single-region streams", rate);

    // The bank's own rate is 2.0 for four banks. The tracker sends reads beyond eight in flight a bank to
    // home, so the busiest output can bound the rate first; check against the lower of the two.
    begin
      int most;
      int total;
      real bound;
      most = 0;
      total = 0;
      for (int k = 0; k < 3; k++) begin
        int taken;
        taken = out_flits[k] - flits_before[k];
        total += taken;
        if (taken > most) most = taken;
      end
      bound = num_banks / 4.0;
      if (most > 0 && real'(total) / real'(most) < bound) bound = real'(total) / real'(most);
      $display("four_streams: the busiest output allows %0.3f requests a cycle", bound);
      if (rate < 0.95 * bound)
        bench_fail($sformatf("four_streams: %0.3f requests a cycle, below 95%% of %0.3f", rate, bound));
      if (rate < 1.25)
        bench_fail($sformatf("four_streams: %0.3f requests a cycle, a same-set stall gives 1.0", rate));
    end
    end_test();
  endtask

  // Ten regions share one set of each bank, so that victims keep entering the buffer and coming
  // back from it, next to light traffic elsewhere
  task automatic test_victim_buffer_traffic();
    real rate;
    int restores_before;
    int cancels_before;
    int binv_before;
    start_test("victim_buffer_traffic");
    restores_before = model.restores;
    cancels_before = model.cancels;
    binv_before = out_flits[OUT_BINV];
    add_light_workers();
    for (int b = 0; b < num_banks; b++) begin
      for (int r = 0; r < 10; r++) begin
        int w;
        w = add_worker(b, 56 + b % NUM_CHANNELS, 2, b + r, 8, 1);
        workers[w].unique_percent = 30;
        workers[w].drop_percent = 30;
      end
    end
    traffic_backlog = 4;
    traffic_on = 1;
    measure_rate(200, 2000, rate);
    stop_traffic();
    $display("victim_buffer_traffic: %0.3f requests a cycle, %0d back-invalidates, %0d restores of which %0d cancels",
             rate, out_flits[OUT_BINV] - binv_before, model.restores - restores_before, model.cancels - cancels_before);
    $display("FIGURE restores %0d", model.restores - restores_before);
    if (model.restores == restores_before) bench_fail("victim_buffer_traffic: no region was restored");
    end_test();
  endtask

  task automatic run_workload();
    string part;

    // Run only the traffic taken in turns, straight after the bring-up, with +workload_part=turns
    if ($value$plusargs("workload_part=%s", part)) begin
      if (part != "turns") bench_fail($sformatf("workload: no part named %s", part));
      else test_turns_traffic();
      return;
    end
    test_mixed_traffic();
    test_four_streams();
    if (FINAL_REVISION) test_victim_buffer_traffic();
  endtask
  // Light mixed traffic in every bank
  function automatic void add_light_workers();
    for (int b = 0; b < num_banks; b++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        int w;
        w = add_worker(b, c + 64, 1, b + c, 64, 3);
        w = add_worker(b, c + 80, 2, b + 2 * c, 2, 2);
        workers[w].drop_percent = 100;
        w = add_worker(b, c + 96, 3, b + 3 * c, 64, 1);
      end
    end
  endfunction

  // DIRECT_EN and FORWARD_EN changed while requests are in flight
  task automatic test_enables_in_traffic();
    start_test("enables_in_traffic");
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      tick(150);
      write_ctrl(3'b001 | (3'(round % 4) << 1));
      $display("enables_in_traffic: CTRL set to %0h at cycle %0d", 3'b001 | (3'(round % 4) << 1), cycle);
    end
    tick(150);
    write_ctrl(3'b111);
    stop_traffic();
    end_test();
  endtask

  // Both enables clear at full rate: everything goes to home
  task automatic test_enables_clear();
    int flits_before [3];
    start_test("enables_clear");
    for (int k = 0; k < 3; k++) flits_before[k] = out_flits[k];
    write_ctrl(3'b001);
    add_light_workers();
    traffic_backlog = 4;
    traffic_on = 1;
    tick(1000);
    stop_traffic();
    if (out_flits[OUT_MC] != flits_before[OUT_MC] || out_flits[OUT_OFW] != flits_before[OUT_OFW])
      bench_fail("requests left on mc_ or ofw_ with both enables clear");
    $display("enables_clear: %0d requests to home", out_flits[OUT_HA] - flits_before[OUT_HA]);
    write_ctrl(3'b111);
    end_test();
  endtask

  task automatic run_enables();
    test_enables_in_traffic();
    test_enables_clear();
  endtask

  // Each output partner holds its credits at zero for 200 cycles in traffic
  task automatic test_credit_hold(int k);
    string name;
    name = $sformatf("credit_hold_%s", k == OUT_BINV ? "binv" : dest_name(k));
    start_test(name);
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    tick(200);
    out_hold[k] = 1;
    tick(200);
    out_hold[k] = 0;
    tick(200);
    stop_traffic();
    end_test();
  endtask

  // Core reset in mid-traffic, then a read in the first cycle that credits return
  task automatic core_reset_in_traffic(string name, bit with_axi);
    rsf_request first;
    start_test(name);
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    tick(300 + rng.below(50));
    traffic_on = 0;
    fork
      core_reset(8);
      if (with_axi) axi_reset(4);
    join
    clear_workers();
    first = request_now(OP_READ_SHARED, 3, line_in(new_region(2, 9), 0));
    wait_seen(first, 1000);
    $display("%s: first read sent at cycle %0d, %0d cycles after rst_n rose, went to %s", name, first.t_in,
             first.t_in - rst_rise, dest_name(first.dest));
    expect_out(first, DEST_HA, 0, "read in the first credit cycle, FILTER_VALID clear");
    bring_up();
    expect_register(REG_CTRL, 32'h7, 32'h7, "CTRL after bring-up");
    add_light_workers();
    traffic_on = 1;
    tick(300);
    stop_traffic();
    end_test();
  endtask

  // AXI4-Lite reset in mid-traffic and in a register transfer
  task automatic axi_reset_in_traffic();
    rsf_axi_op op;
    start_test("axi_reset_in_traffic");
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    tick(200);
    op = new();
    op.write = 1;
    op.addr = REG_ECC_INJECT;
    op.data = 32'h0;
    op.address_delay = 3;
    op.data_delay = 3;
    axi_queue.push_back(op);
    tick(2 + rng.below(6));
    axi_reset(4);
    tick(8);
    expect_register(REG_CTRL, 32'h7, 32'h7, "CTRL kept over the AXI4-Lite reset");
    write_ctrl(3'b011);
    expect_register(REG_CTRL, 32'h7, 32'h3, "CTRL written after the AXI4-Lite reset");
    write_ctrl(3'b111);
    tick(200);
    stop_traffic();
    end_test();
  endtask




  // ECC: every target corrected once, and the counters
  task automatic ecc_each_target();
    logic [31:0] value;
    start_test("ecc_each_target");
    for (int target = 0; target <= NUM_WAYS; target++) begin
      logic [39:0] region;
      int bit_index;
      region = new_region(4, 20 + target);
      step(OP_READ_SHARED, 0, line_in(region, 0), DEST_MC, -1, "allocate");
      bit_index = target < NUM_WAYS ? rng.below(ENTRY_CODE_W) : rng.below(REPL_CODE_W);
      inject(4, target, bit_index, 0);
      step(OP_READ_SHARED, 0, line_in(region, 1), DEST_MC, -1, "write with the flip");
      axi_read(REG_ECC_INJECT, value);
      if (value[0] !== 1'b0 || value[14:1] !== inject_shadow[14:1])
        bench_fail($sformatf("ECC_INJECT reads %08h after its write, expected %08h", value, inject_shadow & 32'h7FFE));
      step(OP_READ_SHARED, 0, line_in(region, 2), DEST_MC, -1, "read corrects the flip");
      step(OP_READ_SHARED, 0, line_in(region, 3), DEST_MC, -1, "scrubbed");
      $display("ecc_each_target: target %0d bit %0d", target, bit_index);
    end
    expect_counters("ecc_each_target");
    axi_write(REG_ECC_CORRECTED, 32'h0);
    expect_counters("after the write that clears");
    end_test();
  endtask

  // Two-bit error in way 3, release to way 2, read of way 3's region expected on ha_
  task automatic dir_poison_release();
    logic [39:0] regions [4];
    start_test("dir_poison_release");
    clear_counters();
    for (int w = 0; w < 4; w++) begin
      regions[w] = new_region(5, 33);
      step(OP_READ_SHARED, w, line_in(regions[w], 0), DEST_MC, -1, "allocate a way");
    end
    inject(5, 3, 20, 1);
    step(OP_READ_SHARED, 0, line_in(regions[0], 1), DEST_MC, -1, "write with two flips in way 3");
    step(OP_CLEAN_DROP, 2, line_in(regions[2], 0), DEST_HA, 0, "release to way 2 finds the error");
    step(OP_READ_SHARED, 5, line_in(regions[3], 1), DEST_HA, 0, "read of way 3's region by another die");
    step(OP_READ_SHARED, 0, line_in(regions[0], 2), DEST_HA, 0, "every request to a poisoned set");
    step(OP_READ_SHARED, 6, line_in(new_region(5, 33), 0), DEST_HA, 0, "miss to a poisoned set");
    expect_counters("dir_poison_release");
    end_test();
  endtask

  // A flip in the replacement word while an eviction waits for its acknowledgement
  task automatic dir_repl_flip_pending();
    start_test("dir_repl_flip_pending");
    clear_counters();
    for (int two_bits = 0; two_bits <= 1; two_bits++) begin
      logic [39:0] regions [$];
      logic [39:0] other [$];
      logic [39:0] pending_region;
      longint sent;
      silent_flush = 1;
      fill_set(6, 50 + two_bits, 1, -1, regions);
      fill_set(6, 60 + two_bits, 2, -1, other);
      auto_ack = 0;
      pending_region = new_region(6, 50 + two_bits);
      step(OP_READ_SHARED, 2, line_in(pending_region, 0), DEST_MC, -1, "miss starts an eviction");
      wait_binv(6, 1, sent);
      inject(6, NUM_WAYS, 8, two_bits);
      step(OP_READ_SHARED, 3, line_in(regions[5], 2), two_bits ? DEST_OFW : DEST_OFW, 1, "write with the flip");
      expect_evicting(1, "eviction pending over the flip");
      release_acks();
      wait_idle();
      silent_flush = 0;
      expect_evicting(0, "eviction ended");
      expect_counters(two_bits ? "final write over two flips" : "final write over one flip");
      if (!two_bits) begin
        step(OP_READ_SHARED, 2, line_in(pending_region, 1), DEST_MC, -1, "installed in the right way");
        step(OP_READ_SHARED, 4, line_in(regions[0], 1), DEST_MC, -1, "old victim misses");
      end else begin
        step(OP_READ_SHARED, 2, line_in(pending_region, 1), DEST_HA, 0, "poisoned set");
        step(OP_READ_SHARED, 4, line_in(new_region(6, 60 + two_bits), 0), DEST_MC, -1,
             "the engine is free for another set");
      end
      release_acks();
      wait_idle();
      expect_counters(two_bits ? "two flips in the replacement word" : "one flip in the replacement word");
    end
    end_test();
  endtask

  // A bad entry is counted by every later operation on its set, a bad replacement word only by
  // the first one, which writes it back with the poison flag
  task automatic dir_ecc_count_rule();
    logic [39:0] entry_region;
    logic [39:0] word_region;
    start_test("dir_ecc_count_rule");
    clear_counters();

    entry_region = new_region(3, 40);
    step(OP_READ_SHARED, 0, line_in(entry_region, 0), DEST_MC, -1, "allocate");
    inject(3, 0, 30, 1);
    step(OP_READ_SHARED, 0, line_in(entry_region, 1), DEST_MC, -1, "write with two flips in way 0");
    for (int i = 0; i < 3; i++)
      step(OP_READ_SHARED, 0, line_in(entry_region, 2 + i), DEST_HA, 0, "operation on a set with a bad entry");
    expect_register(REG_ECC_UNCORRECTED, 32'hFFFF, 3, "three operations on a set with a bad entry");

    word_region = new_region(3, 41);
    step(OP_READ_SHARED, 0, line_in(word_region, 0), DEST_MC, -1, "allocate");
    inject(3, NUM_WAYS, 5, 1);
    step(OP_READ_SHARED, 0, line_in(word_region, 1), DEST_MC, -1, "write with two flips in the replacement word");
    for (int i = 0; i < 3; i++)
      step(OP_READ_SHARED, 0, line_in(word_region, 2 + i), DEST_HA, 0, "operation on a set with a bad replacement word");
    expect_register(REG_ECC_UNCORRECTED, 32'hFFFF, 4, "three more operations, one on a bad replacement word");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 0, "no single flips");
    expect_counters("dir_ecc_count_rule");
    end_test();
  endtask

  // Correctable errors in two banks on consecutive cycles, and in one cycle
  task automatic dir_ecc_two_banks();
    logic [39:0] first;
    logic [39:0] second;
    rsf_request a;
    rsf_request b;
    longint at;
    start_test("dir_ecc_two_banks");
    clear_counters();
    for (int round = 0; round < 2; round++) begin
      first = new_region(2, 80 + 8 * round);
      second = new_region(5, 81 + 8 * round);
      step(OP_READ_SHARED, 0, line_in(first, 0), DEST_MC, -1, "allocate");
      step(OP_READ_SHARED, 1, line_in(second, 0), DEST_MC, -1, "allocate");
      inject(2, 0, 7, 0);
      step(OP_READ_SHARED, 0, line_in(first, 1), DEST_MC, -1, "flip in bank 2");
      inject(5, 0, 40, 0);
      step(OP_READ_SHARED, 1, line_in(second, 1), DEST_MC, -1, "flip in bank 5");
      at = cycle + 6;
      a = request_now(OP_READ_SHARED, 0, line_in(first, 2), at);
      b = request_now(OP_READ_SHARED, 1, line_in(second, 2), at + 1 - round);
      wait_seen(a);
      wait_seen(b);
      expect_register(REG_ECC_CORRECTED, 32'hFFFF, 2 * (round + 1), round == 0 ? "errors in two banks on consecutive cycles" : "errors in two banks in one cycle");
    end
    expect_counters("dir_ecc_two_banks");
    end_test();
  endtask

  // Register map: unmapped addresses, strobes, identification
  task automatic test_registers();
    logic [31:0] value;
    start_test("registers");
    axi_write(12'h018, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    axi_read(12'h018, value, RESP_SLVERR);
    if (value !== 0) bench_fail($sformatf("unmapped address reads %08h", value));
    axi_read(12'hFFC, value, RESP_SLVERR);
    axi_write(REG_CTRL, 32'h0, 4'h0);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after a write with no strobe");
    axi_write(REG_CTRL, 32'h0, 4'hE);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL after a write without byte 0");
    axi_write(REG_ECC_INJECT, 32'h0000_7FFE, 4'h1);
    expect_register(REG_ECC_INJECT, 32'h7FFF, 32'h00FE, "ECC_INJECT written in byte 0 only");
    axi_write(REG_ECC_INJECT, 32'h0000_7F00, 4'h2);
    expect_register(REG_ECC_INJECT, 32'h7FFF, 32'h7FFE, "ECC_INJECT written in byte 1 only");
    axi_write(REG_ECC_INJECT, 32'h0);
    expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS idle");
    axi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_0F00, 32'h5253_0000, "ID");
    end_test();
  endtask

  // One flip in every target of every bank is corrected, two flips poison the set
  task automatic ecc_every_bank();
    start_test("ecc_every_bank");
    clear_counters();
    for (int b = 0; b < num_banks; b++) begin
      for (int target = 0; target <= NUM_WAYS; target++) begin
        logic [39:0] region;
        int width;
        width = target < NUM_WAYS ? ENTRY_CODE_W : REPL_CODE_W;

        region = new_region(b, 100 + target);
        step(OP_READ_SHARED, 0, line_in(region, 0), DEST_MC, -1, "allocate");
        inject(b, target, rng.below(width), 0);
        step(OP_READ_SHARED, 0, line_in(region, 1), DEST_MC, -1, "write with one flip");
        step(OP_READ_SHARED, 0, line_in(region, 2), DEST_MC, -1, "read corrects the flip");

        region = new_region(b, 120 + target);
        step(OP_READ_SHARED, 1, line_in(region, 0), DEST_MC, -1, "allocate");
        inject(b, target, rng.below(width - 1), 1);
        step(OP_READ_SHARED, 1, line_in(region, 1), DEST_MC, -1, "write with two flips");
        step(OP_READ_SHARED, 1, line_in(region, 2), DEST_HA, 0, "read of the poisoned set");
      end
      expect_counters($sformatf("ecc_every_bank: bank %0d", b));
    end
    end_test();
  endtask

  task automatic run_ecc();
    test_registers();
    a1_ctrl_readback();
    ecc_each_target();
    dir_poison_release();
    dir_repl_flip_pending();
    dir_ecc_count_rule();
    dir_ecc_two_banks();
    ecc_every_bank();
  endtask

  int overflow_start;

  // The partner returns more credits than 15; the slice must ignore them
  task automatic test_credit_overflow();
    start_test("credit_overflow");
    write_ctrl(3'b001);
    out_hold[OUT_HA] = 1;
    tick(20);
    overflow_start = out_flits[OUT_HA];
    out_extra[OUT_HA] = 8;
    tick(20);
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    tick(300);
    $display("credit_overflow: %0d ha flits sent while credits were held, %0d credits owed", out_flits[OUT_HA] - overflow_start,
             out_owed[OUT_HA]);
    out_hold[OUT_HA] = 0;
    stop_traffic();
    write_ctrl(3'b111);
    end_test();
  endtask

  // Random partner buffer depths and credit gaps after a core reset
  task automatic test_credit_depths();
    start_test("credit_depths");
    for (int k = 0; k < 4; k++) begin
      out_depth[k] = rng.range(1, 15);
      out_gap_percent[k] = rng.range(0, 40);
      $display("credit_depths: %s buffer %0d, gaps %0d%%", k == OUT_BINV ? "binv" : dest_name(k), out_depth[k],
               out_gap_percent[k]);
    end
    core_reset(8);
    bring_up();
    add_light_workers();
    traffic_backlog = 3;
    traffic_on = 1;
    tick(800);
    stop_traffic();
    for (int k = 0; k < 4; k++) out_gap_percent[k] = 0;
    end_test();
  endtask

  // Back-invalidates wait for binv_ credits
  task automatic test_credit_hold_binv();
    logic [39:0] regions [$];
    int earlier;
    start_test("credit_hold_binv");
    fill_set(7, 70, 1, 2, regions);
    out_hold[OUT_BINV] = 1;
    earlier = out_flits[OUT_BINV];
    step(OP_READ_SHARED, 0, line_in(new_region(7, 70), 0), DEST_MC, -1, "miss starts an eviction");
    tick(200);
    $display("credit_hold_binv: %0d back-invalidates sent while binv_credit was held", out_flits[OUT_BINV] - earlier);
    out_hold[OUT_BINV] = 0;
    wait_idle();
    if (out_flits[OUT_BINV] - earlier != 2) bench_fail("the eviction did not send its two back-invalidates");
    end_test();
  endtask

  // With its credits held, the partner sees exactly as many flits as it returned credits
  task automatic test_credit_exact(int k, string suffix = "");
    string name;
    logic [39:0] owned [$];
    int credits;
    int flits_before;
    int wanted;
    name = $sformatf("credit_exact_%s%s", k == OUT_BINV ? "binv" : dest_name(k), suffix);
    start_test(name);
    wait_idle();
    credits = out_slice_credit[k];
    wanted = credits + 2;

    // victims that every die holds, one a bank, for eight back-invalidates an eviction
    if (k == OUT_BINV) begin
      for (int b = 0; b * NUM_DIES < wanted; b++) begin
        logic [39:0] regions [$];
        regions.push_back(new_region(b, 200));
        for (int d = 0; d < NUM_DIES; d++)
          step(OP_READ_SHARED, d, line_in(regions[0], d), d == 0 ? DEST_MC : d == 1 ? DEST_OFW : DEST_HA, -1,
               "every die reads the future victim");
        for (int w = 1; w < NUM_WAYS; w++) begin
          regions.push_back(new_region(b, 200));
          step(OP_READ_SHARED, 0, line_in(regions[w], 0), DEST_MC, -1, "fill the set");
        end
        owned.push_back(new_region(b, 200));
      end
    end

    // regions that one die holds alone, for forwarded reads
    if (k == OUT_OFW) begin
      for (int i = 0; i < wanted; i++) begin
        owned.push_back(new_region(i % num_banks, 176 + i / num_banks));
        step(OP_READ_SHARED, 1, line_in(owned[i], 0), DEST_MC, -1, "allocate for a forward");
      end
      credits = out_slice_credit[k];
      wanted = credits + 2;
    end

    out_hold[k] = 1;
    flits_before = out_flits[k];
    for (int i = 0; i < wanted; i++) begin
      if (k == OUT_BINV) begin
        if (i < owned.size()) void'(request_now(OP_READ_SHARED, 0, line_in(owned[i], 0)));
      end else if (k == OUT_OFW) void'(request_now(OP_READ_SHARED, 2, line_in(owned[i], 1)));
      else if (k == OUT_MC) void'(request_now(OP_READ_SHARED, 3, line_in(new_region(i % num_banks, 184 + i / num_banks), 0)));
      else void'(request_now(4'h6, 3, line_in(new_region(i % num_banks, 192), i)));
    end
    tick(300);
    $display("%s: %0d flits with %0d credits held by the slice", name, out_flits[k] - flits_before, credits);
    if (out_flits[k] - flits_before != credits)
      bench_fail($sformatf("%s: %0d flits sent on %0d credits", name, out_flits[k] - flits_before, credits));
    out_hold[k] = 0;
    wait_idle();
    end_test();
  endtask

  // Allocate regions that die 1 holds alone, so that a read by die 2 is forwarded
  task automatic own_regions(int count, ref logic [39:0] owned [$]);
    owned.delete();
    for (int i = 0; i < count; i++) begin
      logic [39:0] region;
      region = new_region(forward_regions % num_banks, 208 + (forward_regions / num_banks) % 48);
      forward_regions++;
      void'(request_now(OP_READ_SHARED, 1, line_in(region, 0)));
      owned.push_back(region);
    end
    wait_idle(4000, 0);
  endtask

  // Forward one read more than the slice holds ofw_ credits for, and expect exactly that many flits
  task automatic drain_ofw(string what);
    logic [39:0] owned [$];
    rsf_request forwards [$];
    int credits;
    int flits_before;
    int sent;
    credits = out_slice_credit[OUT_OFW];
    own_regions(credits + 1, owned);
    flits_before = out_flits[OUT_OFW];
    foreach (owned[i]) forwards.push_back(request_now(OP_READ_SHARED, 2, line_in(owned[i], 1)));
    foreach (forwards[i]) wait_sent(forwards[i]);
    tick(60);
    sent = out_flits[OUT_OFW] - flits_before;
    if (sent != credits) bench_fail($sformatf("%s: %0d ofw flits sent on %0d credits", what, sent, credits));

    // let the reads that still wait go out, one credit each
    if (sent <= credits) out_extra[OUT_OFW] = credits + 1 - sent;
    wait_idle(4000, 0);
  endtask

  // Return one ofw_ credit in the cycle before, with or after an isolated forwarded flit, from each
  // count of 9 to 15. The flit's cycle is predicted from the latency of a first isolated forward.
  task automatic test_credit_edges();
    logic [39:0] owned [$];
    rsf_request forward;
    longint at;
    int latency;
    start_test("credit_edges_ofw");
    wait_idle();
    out_hold[OUT_OFW] = 1;
    drain_ofw("credit_edges_ofw: drain");

    // time one isolated forward
    own_regions(1, owned);
    out_extra[OUT_OFW] = 1;
    tick(8);
    forward = request_now(OP_READ_SHARED, 2, line_in(owned[0], 1), cycle + 4);
    wait_seen(forward);
    latency = int'(forward.t_out - forward.t_in);
    $display("credit_edges_ofw: isolated forward at the ofw pins %0d cycles after the req pins", latency);
    wait_idle(4000, 0);

    // sweep the count and the credit's cycle
    for (int level = 9; level <= 15; level++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        string when;
        string what;
        when = offset < 0 ? "before" : "after";
        if (offset == 0) when = "with";
        what = $sformatf("credit_edges_ofw: %0d credits, credit %s the flit", level, when);
        own_regions(1, owned);
        out_extra[OUT_OFW] = level;
        tick(level + 8);

        at = cycle + 4;
        forward = request_now(OP_READ_SHARED, 2, line_in(owned[0], 1), at);
        out_credit_at[OUT_OFW] = at + latency + offset;
        wait_seen(forward);
        tick(4);
        out_credit_at[OUT_OFW] = -1;
        if (forward.t_out != at + latency)
          bench_fail($sformatf("%s: forward took %0d cycles instead of %0d, so the credit missed its cycle", what,
                               forward.t_out - forward.t_in, latency));
        $display("%s: flit at cycle %0d, %0d credits left", what, forward.t_out, out_slice_credit[OUT_OFW]);
        drain_ofw(what);
      end
    end

    // restore what the partner owes
    out_owed[OUT_OFW] = out_depth[OUT_OFW] - out_slice_credit[OUT_OFW];
    out_hold[OUT_OFW] = 0;
    wait_idle();
    end_test();
  endtask

  task automatic run_credits();
    test_credit_hold(OUT_HA);
    test_credit_hold(OUT_MC);
    test_credit_hold(OUT_OFW);
    test_credit_exact(OUT_OFW);
    test_credit_hold_binv();
    test_credit_overflow();
    test_credit_depths();
    test_credit_exact(OUT_MC, "_after_depths");
    test_credit_exact(OUT_OFW, "_after_depths");
    test_credit_exact(OUT_HA, "_after_depths");
    test_credit_exact(OUT_BINV, "_after_depths");
    test_credit_edges();
  endtask

  // Resets asserted in each cycle of a register write, then an access in the first cycle after
  task automatic reset_sweep(string name, bit core, bit axi);
    start_test(name);
    for (int offset = 0; offset < 8; offset++) begin
      rsf_axi_op op;
      rsf_axi_op first;
      logic [31:0] earlier;
      logic [31:0] pattern;
      logic [31:0] value;
      longint fall;
      axi_read(REG_ECC_INJECT, earlier);
      pattern = 32'((offset + 3) * 32'h0A6) & 32'h7FFE;
      op = new();
      op.write = 1;
      op.addr = REG_ECC_INJECT;
      op.data = pattern;
      op.address_delay = offset % 2;
      op.data_delay = (offset / 2) % 2;
      op.response_delay = offset % 3;
      axi_queue.push_back(op);
      repeat (offset) @(posedge aclk);
      fall = cycle + 1;
      fork
        if (core) core_reset(8);
        if (axi) axi_reset(4);
      join
      first = new();
      first.write = 0;
      first.addr = REG_ID;
      axi_run(first, 600);
      if (first.done && first.rdata[31:16] !== 16'h5253)
        bench_fail($sformatf("%s: first read after the reset returned %08h", name, first.rdata));
      if (core) bring_up();
      axi_read(REG_ECC_INJECT, value);
      value &= 32'h7FFF;
      begin
        bit ok;
        string state;
        state = op.done ? $sformatf("written, response at %0d", op.t_response) : (op.abandoned ? "abandoned" : "pending");
        if (core) begin
          if (op.done && op.t_response < fall) ok = (value == 0);
          else if (op.done && op.t_address_taken > rst_rise + 2 && op.t_data_taken > rst_rise + 2) ok = (value == pattern);
          else ok = (value == 0 || value == pattern);
        end else begin
          if (op.done) ok = (value == pattern);
          else ok = (value == earlier || value == pattern);
        end
        $display("%s: reset %0d aclk cycles into the write, transfer %s, ECC_INJECT %04h (written %04h, before %04h)",
                 name, offset, state, value, pattern, earlier);
        if (!ok) bench_fail($sformatf("%s: ECC_INJECT %04h after the reset is not allowed", name, value));
      end
      inject_shadow = value;
    end
    end_test();
  endtask

  // Core reset with rst_n changed half a cycle after a clk edge. A change in the edge itself races
  // the synchronizer's first flop, and its outcome could differ between builds.
  task automatic core_reset_between_edges(int low_cycles = 8);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall = cycle;
    rst_rise = -1;
    link_reset(cycle);
    model_reset_due = 1;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    rst_rise = cycle;
    credit_start = rst_rise + 10;
    core_link_reset = 0;
  endtask

  // Edge names for the port sweep: counted from the fall up to the rise, from the rise after it
  function automatic string port_edge_name(int edge_index, int rise_offset);
    if (edge_index > rise_offset) return $sformatf("rise edge %0d", edge_index - rise_offset);
    return $sformatf("edge %0d", edge_index);
  endfunction

  // A transfer offered from an aclk edge is taken there while the port is open, else when it opens again
  function automatic int port_take_edge(int offered, int last_open, int reopen);
    if (offered <= last_open || offered >= reopen) return offered;
    return reopen;
  endfunction

  // One CTRL write of 0x7 over CTRL at 0x6 and one read of ID, with rst_n falling offset clk cycles
  // before AW and AR reach the pins. Edges are counted from the first clk edge after rst_n falls (1),
  // and named from the first clk edge after it rises (rise edge 1) once past it.
  task automatic axi_port_offset(string name, bit split, int offset, ref int late_resets);
    rsf_axi_op op;
    longint launch;
    longint fall;
    longint rise;
    rsf_axi_op read;
    logic [31:0] status;
    logic [31:0] ctrl_read;
    int polls;
    int rise_offset;
    int aw_first;
    int w_first;
    int aw_taken;
    int w_taken;
    int ar_edge;
    int b_edge;
    int r_edge;
    int chosen;

    op = new();
    op.write = 1;
    op.addr = REG_CTRL;
    op.data = 32'h7;
    op.data_delay = split;
    read = new();
    read.write = 0;
    read.addr = REG_ID;
    write_ctrl(4'h6);

    // place AW and AR at the pins in cycle launch + 1 and rst_n low from cycle launch + 1 - offset
    @(posedge aclk);
    launch = cycle + 20;
    watch_cycle.delete();
    watch_ready.delete();
    ready_watch = 1;
    fork
      begin
        while (cycle != launch - 1) @(posedge clk);
        axi_queue.push_back(op);
        side_read = read;
      end
      begin
        while (cycle != launch - offset) @(posedge clk);
        core_reset_between_edges(8);
      end
    join
    fall = rst_fall;
    rise = rst_rise;
    for (int i = 0; i < 400 && !(op.done && read.done); i++) @(posedge clk);
    while (cycle < rise + 12) @(posedge clk);
    ready_watch = 0;
    side_read = null;
    if (!op.done || !read.done) begin
      bench_fail($sformatf("%s: offset %0d, %s got no response", name, offset, op.done ? "the read" : "the write"));
      return;
    end
    if (op.t_address != launch + 1 || read.t_address != launch + 1 || fall != launch + 1 - offset)
      bench_fail($sformatf("%s: AW and AR at the pins in cycles %0d and %0d and rst_n low from %0d, planned %0d and %0d",
                           name, op.t_address, read.t_address, fall, launch + 1, launch + 1 - offset));

    // CTRL once the SRAM clear is done, before software writes it again
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0]) bench_fail($sformatf("%s: offset %0d, STATUS.CLEAR_DONE never rose", name, offset));
    axi_read(REG_CTRL, ctrl_read);

    // observed edges; aclk edges fall on the edges of the parity of offset
    rise_offset = int'(rise - fall);
    aw_first = offset + 2;
    w_first = aw_first + 2 * split;
    aw_taken = int'(op.t_address_taken - fall) + 1;
    w_taken = int'(op.t_data_taken - fall) + 1;
    ar_edge = int'(read.t_address_taken - fall) + 1;
    b_edge = int'(op.t_response - fall);
    r_edge = int'(read.t_response - fall);

    // Judge against the timing of a first synchronizer flop on time, then late at the fall, the
    // rise or both. The simulated flop is always on time, so a late match is counted and printed.
    chosen = -1;
    for (int variant = 0; variant <= 4 && chosen < 0; variant++) begin
      int late_fall;
      int late_rise;
      int last_open;
      int reset_first;
      int reset_last;
      int reopen;
      int aw_expected;
      int w_expected;
      int ar_expected;
      int b_expected;
      logic [1:0] resp_expected;
      logic [3:0] ctrl_expected;
      string outcome;
      string wrong [$];
      wrong.delete();
      late_fall = (variant % 4) % 2;
      late_rise = (variant % 4) / 2;

      // port open to the last aclk edge before edge 5, core in reset from edge 5 to rise edge 4,
      // port open again from the first aclk edge from rise edge 7 on, each one edge later if late
      last_open = 4 + late_fall;
      if ((last_open - offset) % 2 != 0) last_open--;
      reset_first = 5 + late_fall;
      reset_last = rise_offset + 4 + late_rise;
      reopen = rise_offset + 7 + late_rise;
      if ((reopen - offset) % 2 != 0) reopen++;

      // where each transfer is taken, and what the write comes to
      aw_expected = port_take_edge(aw_first, last_open, reopen);
      w_expected = port_take_edge(w_first, last_open, reopen);
      ar_expected = port_take_edge(aw_first, last_open, reopen);
      if (aw_expected <= last_open - 2 && w_expected <= last_open - 2) begin
        resp_expected = RESP_OKAY;
        ctrl_expected = CTRL_RESET;
        b_expected = (aw_expected > w_expected ? aw_expected : w_expected) + 4;
        outcome = "committed before the reset, cleared by it";
      end else if (aw_expected <= last_open && w_expected <= last_open) begin
        resp_expected = RESP_SLVERR;
        ctrl_expected = CTRL_RESET;
        b_expected = reopen + 2;
        outcome = "held over the reset, void";
      end else if (aw_expected <= last_open || w_expected <= last_open) begin
        resp_expected = RESP_SLVERR;
        ctrl_expected = CTRL_RESET;
        b_expected = (aw_expected > w_expected ? aw_expected : w_expected) + 4;
        outcome = "split by the reset, void";
      end else begin
        resp_expected = RESP_OKAY;
        ctrl_expected = 4'h7;
        b_expected = (aw_expected > w_expected ? aw_expected : w_expected) + 4;
        outcome = "taken after the reset";
      end

      // readies low at every clk edge in the core reset and at every aclk edge while the port is closed
      foreach (watch_cycle[i]) begin
        int edge_index;
        bit aclk_edge;
        edge_index = int'(watch_cycle[i] - fall) + 1;
        aclk_edge = ((edge_index - offset) % 2) == 0;
        if (edge_index >= reset_first && edge_index <= reset_last && watch_ready[i] !== 3'b000)
          wrong.push_back($sformatf("readies %03b (ar, aw, w) at %s with the core in reset", watch_ready[i],
                                    port_edge_name(edge_index, rise_offset)));
        else if (aclk_edge && edge_index > last_open && edge_index < reopen && watch_ready[i] !== 3'b000)
          wrong.push_back($sformatf("readies %03b (ar, aw, w) at %s with the port closed", watch_ready[i],
                                    port_edge_name(edge_index, rise_offset)));
        if (edge_index == reopen && watch_ready[i][2] !== 1'b1)
          wrong.push_back($sformatf("arready low at %s, where the port opens",
                                    port_edge_name(edge_index, rise_offset)));
      end
      if (aw_taken != aw_expected)
        wrong.push_back($sformatf("AW from %s taken at %s, expected %s", port_edge_name(aw_first, rise_offset),
                                  port_edge_name(aw_taken, rise_offset), port_edge_name(aw_expected, rise_offset)));
      if (w_taken != w_expected)
        wrong.push_back($sformatf("W from %s taken at %s, expected %s", port_edge_name(w_first, rise_offset),
                                  port_edge_name(w_taken, rise_offset), port_edge_name(w_expected, rise_offset)));
      if (ar_edge != ar_expected)
        wrong.push_back($sformatf("AR from %s taken at %s, expected %s", port_edge_name(aw_first, rise_offset),
                                  port_edge_name(ar_edge, rise_offset), port_edge_name(ar_expected, rise_offset)));
      if (op.resp !== resp_expected || b_edge != b_expected)
        wrong.push_back($sformatf("write answered %0d with axi_bvalid from %s, expected %0d from %s (%s)", op.resp,
                                  port_edge_name(b_edge, rise_offset), resp_expected,
                                  port_edge_name(b_expected, rise_offset), outcome));
      if (read.resp !== RESP_OKAY || read.rdata[31:16] !== 16'h5253 || r_edge != ar_expected + 2)
        wrong.push_back($sformatf("read answered %0d, ID %08h, axi_rvalid from %s, expected OKAY from %s", read.resp,
                                  read.rdata, port_edge_name(r_edge, rise_offset),
                                  port_edge_name(ar_expected + 2, rise_offset)));
      if (ctrl_read !== 32'(ctrl_expected))
        wrong.push_back($sformatf("CTRL reads %08h after CLEAR_DONE, expected %0h (%s)", ctrl_read, ctrl_expected,
                                  outcome));

      // report against the first timing that fits, else against the flop on time
      if (wrong.size() == 0 || variant == 4) begin
        string pattern;
        string phase;
        string answer;
        chosen = variant % 4;
        if (wrong.size() == 0 && chosen != 0) late_resets++;
        foreach (wrong[i]) bench_fail($sformatf("%s: offset %0d, %s", name, offset, wrong[i]));
        pattern = "AW and W together";
        if (split) pattern = "W one aclk cycle after AW";
        phase = "even";
        if ((offset % 2) != 0) phase = "odd";
        answer = $sformatf("response %0d", op.resp);
        if (op.resp === RESP_OKAY) answer = "OKAY";
        if (op.resp === RESP_SLVERR) answer = "SLVERR";
        if (wrong.size() != 0) outcome = "not as specified";
        $display("%s: %s, offset %0d, aclk on %s edges, core in reset edge %0d to rise edge %0d, port open to edge %0d and from %s, AW at %s, W at %s, AR at %s, %s from %s, R from %s, CTRL %0h after CLEAR_DONE, %s",
                 name, pattern, offset, phase, reset_first, reset_last - rise_offset, last_open,
                 port_edge_name(reopen, rise_offset), port_edge_name(aw_taken, rise_offset),
                 port_edge_name(w_taken, rise_offset), port_edge_name(ar_edge, rise_offset), answer,
                 port_edge_name(b_edge, rise_offset), port_edge_name(r_edge, rise_offset), ctrl_read[3:0], outcome);
      end
    end

    // software's bring-up, with CTRL left as the sweep found it
    bring_up(0);
  endtask

  // A CTRL write and an ID read swept across the fall of rst_n, with AW and W together and with W one
  // aclk cycle later, from AW six cycles before the fall to eight cycles after it
  task automatic reset_core_axi_port();
    string name;
    int late_resets;
    name = "reset_core_axi_port";
    start_test(name);
    flush_dies();
    late_resets = 0;
    for (int split = 0; split < 2; split++)
      for (int offset = -6; offset <= 8; offset++) axi_port_offset(name, split, offset, late_resets);
    $display("%s: %0d of 30 core resets fit only a late first synchronizer flop", name, late_resets);
    write_ctrl(4'h7);
    end_test();
  endtask

  task automatic run_reset_core();
    core_reset_in_traffic("reset_core_in_traffic", 0);
    reset_sweep("reset_core_in_transfer", 1, 0);
    a1_reset_first_cycle("a1_reset_first_cycle_core", 1, 0);
    if (FINAL_REVISION) final_reset_stray_ack();
    reset_core_axi_port();
  endtask

  task automatic run_reset_axi();
    axi_reset_in_traffic();
    reset_sweep("reset_axi_in_transfer", 0, 1);
    a1_reset_first_cycle("a1_reset_first_cycle_axi", 0, 1);
  endtask

  task automatic run_reset_both();
    core_reset_in_traffic("reset_both_in_traffic", 1);
    reset_sweep("reset_both_in_transfer", 1, 1);
    a1_reset_first_cycle("a1_reset_first_cycle_both", 1, 1);
  endtask

  // True while a clean drop is queued or in the slice
  function automatic bit drop_in_flight();
    for (int c = 0; c < NUM_CHANNELS; c++)
      foreach (fabric_queue[c][i]) if (fabric_queue[c][i].opcode == OP_CLEAN_DROP) return 1;
    for (int b = 0; b < num_banks; b++)
      foreach (model.banks[b].order[i])
        if (model.banks[b].order[i].opcode == OP_CLEAN_DROP && !model.banks[b].order[i].observed &&
            !model.banks[b].order[i].dropped) return 1;
    return 0;
  endfunction

  // Random traffic with evictions, credit gaps, held completions and register changes. Some
  // acknowledgements are sent just after a request to the region under eviction that waits
  // behind another request at its bank, where either order is allowed.
  bit toggling;
  bit toggler_active;
  int restore_dis_toggles;

  // Flip RESTORE_DIS now and then, with a generator of its own so that the traffic stays that of
  // the seed. A write waits for the port to be idle, so that it never undoes another bit.
  task automatic toggle_restore_dis(rsf_random toggle_rng);
    toggler_active = 1;
    while (toggling) begin
      rsf_axi_op op;
      int pause;
      pause = toggle_rng.range(20, 300);
      for (int i = 0; i < pause && toggling; i++) @(posedge clk);
      if (!toggling) break;
      while (axi_op != null || axi_queue.size() > 0) @(posedge clk);
      op = new();
      op.write = 1;
      op.addr = REG_CTRL;
      op.data = {28'd0, ctrl_shadow ^ 4'h8};
      op.address_delay = toggle_rng.below(2);
      op.data_delay = toggle_rng.below(2);
      op.response_delay = toggle_rng.below(2);
      axi_run(op);
      restore_dis_toggles++;
    end
    toggler_active = 0;
  endtask

  task automatic run_random();
    int hits_before;
    int restore_off_before;
    rsf_random toggle_rng;
    start_test("random");
    silent_flush = 1;
    ack_window_bias = 1;
    hits_before = model.window_hits;
    for (int k = 0; k < 4; k++) out_gap_percent[k] = rng.range(0, 30);
    for (int b = 0; b < num_banks; b++) begin
      // one set a bank that can fill, so that evictions keep to one channel's order
      for (int r = 0; r < 10; r++) begin
        int w;
        w = add_worker(b, 4 * b + 128 + (b % NUM_CHANNELS), rng.range(1, 3), rng.below(NUM_DIES), 4, 1);
        workers[w].region = new_region(b, 4 * b + 128 + (b % NUM_CHANNELS));
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        int w;
        w = add_worker(b, c + 4 * rng.range(0, 3), rng.range(1, 3), rng.below(NUM_DIES), rng.range(1, 64), rng.range(1, 3));
        workers[w].other_percent = 5;
      end
    end
    traffic_backlog = 3;
    traffic_on = 1;
    restore_off_before = model.row_count[ROW_RESTORE_OFF];
    restore_dis_toggles = 0;
    if (RESTORE_DIS) begin
      toggle_rng = new(rng.state ^ 64'h0123_4567_89AB_CDEF);
      toggling = 1;
      fork
        toggle_restore_dis(toggle_rng);
      join_none
    end
    for (int round = 0; round < 12; round++) begin
      tick(rng.range(200, 500));
      case (rng.below(4))
        0: begin
          mc_hold = 1;
          tick(rng.range(20, 120));
          mc_hold = 0;
        end
        1: write_ctrl({ctrl_shadow[3], 2'(rng.below(4)), ctrl_shadow[0]});
        2: begin
          drops_paused = 1;
          while (drop_in_flight()) @(posedge clk);
          write_ctrl({ctrl_shadow[3:1], ~ctrl_shadow[0]});
          drops_paused = 0;
        end
        default: begin
          int k;
          k = rng.below(4);
          out_hold[k] = 1;
          tick(rng.range(50, 200));
          out_hold[k] = 0;
        end
      endcase
    end
    toggling = 0;
    while (toggler_active) @(posedge clk);
    drops_paused = 1;
    while (drop_in_flight()) @(posedge clk);
    write_ctrl(3'b111);
    drops_paused = 0;
    stop_traffic();
    for (int k = 0; k < 4; k++) out_gap_percent[k] = 0;
    silent_flush = 0;
    ack_window_bias = 0;
    $display("random: %0d acknowledgements sent behind a request to their region, %0d requests to a region under eviction decided where either order was allowed",
             window_partners, model.window_hits - hits_before);
    $display("FIGURE ack_window_hits %0d", model.window_hits - hits_before);
    $display("random: at most %0d bank states at once, of %0d that the model can keep", model.most_worlds, MAX_WORLDS);
    if (model.window_hits == hits_before) bench_fail("random: no request met an acknowledgement where the order is free");
    if (RESTORE_DIS) begin
      $display("random: RESTORE_DIS flipped %0d times, %0d reads hit the buffer while it was set", restore_dis_toggles,
               model.row_count[ROW_RESTORE_OFF] - restore_off_before);
      if (restore_dis_toggles == 0 || model.row_count[ROW_RESTORE_OFF] == restore_off_before)
        bench_fail("random: no read hit the buffer while RESTORE_DIS was set");
    end
    end_test();
  endtask


endmodule
