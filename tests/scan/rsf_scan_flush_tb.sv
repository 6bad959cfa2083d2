// Scan chain flush test

`timescale 1ns/1ps

module rsf_scan_flush_tb;

  localparam integer CHAINS = 16;
  localparam integer SHIFT_HALF = 5;
  localparam integer HEADER_BITS = 8;
  localparam integer WALK_LONGEST_GAP = 12;
  localparam integer ALTERNATING_BITS = 32;
  localparam integer MAX_CYCLES = 4096;
  localparam integer HEAD_BITS = 40;

  reg clk;
  reg aclk;
  reg rst_n;
  reg aresetn;
  reg scan_en;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  reg req0_valid;
  reg [127:0] req0_flit;
  wire req0_credit;
  reg req1_valid;
  reg [127:0] req1_flit;
  wire req1_credit;
  reg req2_valid;
  reg [127:0] req2_flit;
  wire req2_credit;
  reg req3_valid;
  reg [127:0] req3_flit;
  wire req3_credit;

  wire ofw_valid;
  wire [127:0] ofw_flit;
  reg ofw_credit;
  wire binv_valid;
  wire [127:0] binv_flit;
  reg binv_credit;
  reg binv_cpl_valid;
  reg [2:0] binv_cpl_die;
  reg [2:0] binv_cpl_bank;
  reg [1:0] binv_cpl_slot;
  wire mc_valid;
  wire [127:0] mc_flit;
  reg mc_credit;
  reg mc_cpl_valid;
  reg [5:0] mc_cpl_tag;
  wire ha_valid;
  wire [127:0] ha_flit;
  reg ha_credit;

  reg axi_awvalid;
  wire axi_awready;
  reg [11:0] axi_awaddr;
  reg axi_wvalid;
  wire axi_wready;
  reg [31:0] axi_wdata;
  reg [3:0] axi_wstrb;
  wire axi_bvalid;
  reg axi_bready;
  wire [1:0] axi_bresp;
  reg axi_arvalid;
  wire axi_arready;
  reg [11:0] axi_araddr;
  wire axi_rvalid;
  reg axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  gardiner_rsf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req0_valid),
    .req0_flit(req0_flit),
    .req0_credit(req0_credit),
    .req1_valid(req1_valid),
    .req1_flit(req1_flit),
    .req1_credit(req1_credit),
    .req2_valid(req2_valid),
    .req2_flit(req2_flit),
    .req2_credit(req2_credit),
    .req3_valid(req3_valid),
    .req3_flit(req3_flit),
    .req3_credit(req3_credit),
    .ofw_valid(ofw_valid),
    .ofw_flit(ofw_flit),
    .ofw_credit(ofw_credit),
    .binv_valid(binv_valid),
    .binv_flit(binv_flit),
    .binv_credit(binv_credit),
    .binv_cpl_valid(binv_cpl_valid),
    .binv_cpl_die(binv_cpl_die),
    .binv_cpl_bank(binv_cpl_bank),
    .binv_cpl_slot(binv_cpl_slot),
    .mc_valid(mc_valid),
    .mc_flit(mc_flit),
    .mc_credit(mc_credit),
    .mc_cpl_valid(mc_cpl_valid),
    .mc_cpl_tag(mc_cpl_tag),
    .ha_valid(ha_valid),
    .ha_flit(ha_flit),
    .ha_credit(ha_credit),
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
    .axi_rresp(axi_rresp)
  );

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer window;
  reg stream [0:CHAINS-1][0:MAX_CYCLES-1];
  reg observed [0:CHAINS-1][0:MAX_CYCLES-1];

  // Build each chain's stream: a header with the chain number, walking ones, then alternating bits
  task build_stream(input integer chain);
    integer t;
    integer gap;
    integer position;
    begin
      for (t = 0; t < MAX_CYCLES; t = t + 1) begin
        stream[chain][t] = t[0];
      end
      stream[chain][0] = 1'b1;
      stream[chain][1] = 1'b1;
      stream[chain][2] = 1'b0;
      for (t = 0; t < 4; t = t + 1) begin
        stream[chain][3 + t] = chain[3 - t];
      end
      stream[chain][7] = 1'b0;
      position = HEADER_BITS;
      for (gap = 1; gap <= WALK_LONGEST_GAP; gap = gap + 1) begin
        stream[chain][position] = 1'b1;
        for (t = 1; t <= gap; t = t + 1) begin
          stream[chain][position + t] = 1'b0;
        end
        position = position + gap + 1;
      end
    end
  endtask

  // Read the chain lengths from the stitching record
  task read_chains(input [8*512-1:0] path);
    integer file;
    integer chain;
    integer count;
    integer found;
    reg [8*512-1:0] line;
    reg [8*16-1:0] clock_name;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length[chain] = 0;
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("scan_flush: cannot open the chain description %0s", path);
        $display("scan_flush: FAIL");
        $fatal(1);
      end
      while (!$feof(file)) begin
        line = 0;
        found = $fgets(line, file);
        if (found > 0 && $sscanf(line, "chain %d %s %d", chain, clock_name, count) == 3) begin
          if (chain >= 0 && chain < CHAINS) begin
            length[chain] = count;
          end
        end
      end
      $fclose(file);
    end
  endtask

  integer chain;
  integer cycle;
  integer failed;
  integer lag;
  integer found_lag;
  integer source;
  integer polarity;
  integer agreeing;
  integer t;
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer first_wrong [0:CHAINS-1];
  reg [8*512-1:0] chains_path;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b1;
    scan_in = 16'b0;
    {req0_valid, req1_valid, req2_valid, req3_valid} = 4'b0;
    {req0_flit, req1_flit, req2_flit, req3_flit} = 512'b0;
    {ofw_credit, binv_credit, mc_credit, ha_credit} = 4'b0;
    {binv_cpl_valid, binv_cpl_die, binv_cpl_bank, binv_cpl_slot} = 9'b0;
    {mc_cpl_valid, mc_cpl_tag} = 7'b0;
    {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = 51'b0;
    {axi_arvalid, axi_araddr, axi_rready} = 14'b0;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan_flush: no +chains= description given");
      $display("scan_flush: FAIL");
      $fatal(1);
    end
    read_chains(chains_path);

    // Check that every chain is described
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0) begin
        $display("scan_flush: chain %0d is missing from the description", chain);
        failed = failed + 1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end

      // Every SDFH flop drives the next scan input from QN, so a chain of odd length inverts
      inverted[chain] = length[chain] % 2;
      build_stream(chain);
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    window = HEADER_BITS + WALK_LONGEST_GAP * (WALK_LONGEST_GAP + 3) / 2 + ALTERNATING_BITS;
    cycles = longest + window;
    if (failed != 0 || cycles > MAX_CYCLES) begin
      $display("scan_flush: FAIL, the chain description is unusable (longest chain %0d)", longest);
      $fatal(1);
    end
    $display("scan_flush: %0d chains from %0s, longest %0d flops", CHAINS, chains_path, longest);
    $display("scan_flush: shifting %0d cycles at 100 MHz with scan_en high, %0d bits checked at the longest chain",
             cycles, window);

    // Shift: apply each bit on the falling edge and sample scan_out before the next rising edge
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #SHIFT_HALF;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ inverted[chain])) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_flush: shift cycle %0d of %0d", cycle, cycles);
      end
      clk = 1'b1;
      aclk = 1'b1;
      #SHIFT_HALF;
      clk = 1'b0;
      aclk = 1'b0;
    end

    // Report each chain, and for a failing one where the head of some chain's pattern comes out
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] == 0) begin
        $display("scan_flush: chain %0d %0d flops, %0s, %0d bits correct", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        failed = failed + 1;
        $display("scan_flush: chain %0d %0d flops, %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, length[chain], wrong[chain], checked[chain], first_wrong[chain]);
        found_lag = 0;
        for (source = 0; source < CHAINS; source = source + 1) begin
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            for (lag = 1; lag + HEAD_BITS <= cycles && !found_lag; lag = lag + 1) begin
              agreeing = 0;
              for (t = 0; t < HEAD_BITS; t = t + 1) begin
                if (observed[chain][lag + t] === (stream[source][t] ^ polarity)) begin
                  agreeing = agreeing + 1;
                end
              end
              if (agreeing == HEAD_BITS) begin
                found_lag = 1;
                $display("scan_flush: chain %0d puts out the head of chain %0d's pattern after %0d cycles, %0s",
                         chain, source, lag, polarity ? "inverted" : "not inverted");
              end
            end
          end
        end
        if (!found_lag) begin
          $display("scan_flush: chain %0d puts out the head of no chain's pattern", chain);
        end
      end
    end

    if (failed == 0) begin
      $display("scan_flush: PASS, all %0d chains shift their pattern through", CHAINS);
      $finish;
    end else begin
      $display("scan_flush: FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
