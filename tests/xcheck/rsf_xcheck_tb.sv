// Four-state reset check

`timescale 1ps/1ps

module rsf_xcheck_tb;

  // Use a round 1 ns period, because no model here carries a delay
  localparam int CLK_HALF = 500;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int CREDITS_PER_CHANNEL = 8;

  // The AXI4-Lite registers take their reset at the third aclk edge (clk edge 5), after two synchronizer stages.
  // Every control output must be known from the clk cycle that follows that edge.
  localparam int CHECK_FROM_CYCLE = 5;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic req0_valid;
  logic [127:0] req0_flit;
  logic req0_credit;
  logic req1_valid;
  logic [127:0] req1_flit;
  logic req1_credit;
  logic req2_valid;
  logic [127:0] req2_flit;
  logic req2_credit;
  logic req3_valid;
  logic [127:0] req3_flit;
  logic req3_credit;

  logic ofw_valid;
  logic [127:0] ofw_flit;
  logic ofw_credit;
  logic binv_valid;
  logic [127:0] binv_flit;
  logic binv_credit;
  logic binv_cpl_valid;
  logic [2:0] binv_cpl_die;
  logic [2:0] binv_cpl_bank;
  logic [1:0] binv_cpl_slot;
  logic mc_valid;
  logic [127:0] mc_flit;
  logic mc_credit;
  logic mc_cpl_valid;
  logic [5:0] mc_cpl_tag;
  logic ha_valid;
  logic [127:0] ha_flit;
  logic ha_credit;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  gardiner_rsf dut (.*);

  // Drive every input to a known value
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_flit, req1_flit, req2_flit, req3_flit} = '0;
    {ofw_credit, binv_credit, mc_credit, ha_credit} = '0;
    binv_cpl_valid = 1'b0;
    binv_cpl_die = '0;
    binv_cpl_bank = '0;
    binv_cpl_slot = '0;
    mc_cpl_valid = 1'b0;
    mc_cpl_tag = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // Generate clk, and aclk at half its rate with rising edges on odd clk edges
  int cycle;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  // Hold both resets for their minimum length: 8 clk cycles, which are 4 aclk cycles
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    $display("xcheck: rst_n and aresetn low from time 0, all inputs 0, scan_en 0");
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("xcheck: resets released in clk cycle %0d", cycle);
  end

  // Sample the outputs in the middle of each cycle
  int control_unknown;
  int data_unknown [5];
  int data_first [5];
  int credits [4];
  string control_names [$];
  string data_names [5] = '{"ofw_flit", "binv_flit", "mc_flit", "ha_flit", "axi_rdata"};

  function automatic void check_control(string name, logic [15:0] value, int width);
    string bits;

    if ($isunknown(value)) begin
      control_unknown++;
      if (!(name inside {control_names})) begin
        control_names.push_back(name);
        bits = $sformatf("%b", value);
        $error("xcheck: %s is %s in clk cycle %0d", name, bits.substr(16 - width, 15), cycle);
      end
    end
  endfunction

  initial begin
    control_unknown = 0;
    foreach (data_unknown[i]) begin
      data_unknown[i] = 0;
      data_first[i] = -1;
    end
    foreach (credits[i]) begin
      credits[i] = 0;
    end
    $display("xcheck: control outputs must be known from clk cycle %0d to cycle %0d", CHECK_FROM_CYCLE, RESET_CYCLES + RUN_CYCLES);

    forever begin
      @(negedge clk);
      if (cycle >= CHECK_FROM_CYCLE) begin
        logic [127:0] data [5];

        // Check the control outputs
        check_control("req0_credit", req0_credit, 1);
        check_control("req1_credit", req1_credit, 1);
        check_control("req2_credit", req2_credit, 1);
        check_control("req3_credit", req3_credit, 1);
        check_control("ofw_valid", ofw_valid, 1);
        check_control("binv_valid", binv_valid, 1);
        check_control("mc_valid", mc_valid, 1);
        check_control("ha_valid", ha_valid, 1);
        check_control("axi_awready", axi_awready, 1);
        check_control("axi_wready", axi_wready, 1);
        check_control("axi_arready", axi_arready, 1);
        check_control("axi_bvalid", axi_bvalid, 1);
        check_control("axi_rvalid", axi_rvalid, 1);
        check_control("axi_bresp", axi_bresp, 2);
        check_control("axi_rresp", axi_rresp, 2);
        check_control("scan_out", scan_out, 16);

        // Count the data outputs that carry X
        data = '{ofw_flit, binv_flit, mc_flit, ha_flit, {96'b0, axi_rdata}};
        foreach (data[i]) begin
          if ($isunknown(data[i])) begin
            data_unknown[i]++;
            if (data_first[i] < 0) begin
              data_first[i] = cycle;
            end
          end
        end

        // Count the returned ingress credits
        credits[0] += (req0_credit === 1'b1);
        credits[1] += (req1_credit === 1'b1);
        credits[2] += (req2_credit === 1'b1);
        credits[3] += (req3_credit === 1'b1);
        if (credits[0] == 1 && req0_credit === 1'b1) begin
          $display("xcheck: first req0_credit in clk cycle %0d, so the SRAM clear is done", cycle);
        end
      end
      if (cycle % 100 == 0) begin
        $display("xcheck: clk cycle %0d, %0d unknown control samples so far", cycle, control_unknown);
      end
    end
  end

  // Report and end
  initial begin
    int checked;
    bit credits_short;

    wait (cycle == RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);
    #1;
    checked = RESET_CYCLES + RUN_CYCLES - CHECK_FROM_CYCLE + 1;

    foreach (data_names[i]) begin
      if (data_unknown[i] == 0) begin
        $display("xcheck: data output %s known in all %0d cycles", data_names[i], checked);
      end else begin
        $display("xcheck: data output %s carries X in %0d of %0d cycles, first in clk cycle %0d",
                 data_names[i], data_unknown[i], checked, data_first[i]);
      end
    end

    credits_short = 0;
    foreach (credits[i]) begin
      $display("xcheck: req%0d_credit returned %0d credits", i, credits[i]);
      if (credits[i] != CREDITS_PER_CHANNEL) begin
        credits_short = 1;
      end
    end

    if (control_unknown != 0 || credits_short) begin
      if (credits_short) begin
        $error("xcheck: an ingress channel did not get exactly %0d credits after the SRAM clear", CREDITS_PER_CHANNEL);
      end
      $display("xcheck: FAIL, %0d unknown control samples in %0d cycles (%0d outputs)", control_unknown, checked, control_names.size());
    end else begin
      $display("xcheck: PASS, every control output known in all %0d cycles from clk cycle %0d", checked, CHECK_FROM_CYCLE);
    end
    $finish;
  end

endmodule
