// Core-domain registers

module rsf_core_regs import rsf_pkg::*; #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic axi_rst,

  input  logic write_toggle,
  input  logic [9:0] write_word,
  input  logic [14:0] write_data,
  input  logic [1:0] write_strobe,

  output logic filter_valid,
  output logic direct_en,
  output logic forward_en,
  output logic restore_dis,
  output logic clear_done,
  output logic evicting,
  output logic [15:0] ecc_corrected_count,
  output logic [15:0] ecc_uncorrected_count,
  output logic [14:0] inject_value,
  output logic inject_double,
  output logic [3:0] inject_target,
  output logic [5:0] inject_bit,

  input  logic [NUM_BANKS-1:0] bank_clear_done,
  input  logic [NUM_BANKS-1:0] bank_evicting,
  input  logic [NUM_BANKS-1:0] bank_ecc_corrected,
  input  logic [NUM_BANKS-1:0] bank_ecc_uncorrected,
  output logic [NUM_BANKS-1:0] bank_inject_arm,
  input  logic [NUM_BANKS-1:0] bank_inject_done
);

  function automatic logic [3:0] count_ones(input logic [NUM_BANKS-1:0] pulses);
    count_ones = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_ones = count_ones + {3'd0, pulses[b]};
    end
  endfunction

  // Add a few events to a counter, with the upper part as a carry select
  function automatic logic [15:0] saturating_sum(input logic [15:0] count, input logic [3:0] events);
    logic [4:0] low_sum;
    logic [11:0] upper_plus_one;
    low_sum = {1'b0, count[3:0]} + {1'b0, events};
    upper_plus_one = count[15:4] + 12'd1;
    if (low_sum[4] && (&count[15:4])) begin
      saturating_sum = 16'hFFFF;
    end else if (low_sum[4]) begin
      saturating_sum = {upper_plus_one, low_sum[3:0]};
    end else begin
      saturating_sum = {count[15:4], low_sum[3:0]};
    end
  endfunction

  // Detect a committed write
  // The copy follows the toggle in every cycle. A write that a reset on either
  // side cut short is dropped and never replayed later.
  logic toggle_seen;
  logic write_fire;

  always_ff @(posedge clk) begin
    toggle_seen <= write_toggle;
  end

  assign write_fire = (write_toggle != toggle_seen) && !axi_rst;

  // Decode the word
  logic write_ctrl;
  logic write_corrected;
  logic write_uncorrected;
  logic write_inject;

  assign write_ctrl = write_fire && (write_word == REG_CTRL[11:2]);
  assign write_corrected = write_fire && (write_word == REG_ECC_CORRECTED[11:2]);
  assign write_uncorrected = write_fire && (write_word == REG_ECC_UNCORRECTED[11:2]);
  assign write_inject = write_fire && (write_word == REG_ECC_INJECT[11:2]);

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= 1'b0;
      direct_en <= 1'b1;
      forward_en <= 1'b1;
      restore_dis <= 1'b0;
    end else if (write_ctrl && write_strobe[0]) begin
      filter_valid <= write_data[0];
      direct_en <= write_data[1];
      forward_en <= write_data[2];
      restore_dis <= write_data[3];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
      evicting <= 1'b0;
    end else begin
      clear_done <= &bank_clear_done;
      evicting <= |bank_evicting;
    end
  end

  // Count ECC events in two steps
  logic [NUM_BANKS-1:0] corrected_pulses;
  logic [NUM_BANKS-1:0] uncorrected_pulses;
  logic [3:0] corrected_events;
  logic [3:0] uncorrected_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_pulses <= '0;
      uncorrected_pulses <= '0;
      corrected_events <= 4'd0;
      uncorrected_events <= 4'd0;
    end else begin
      corrected_pulses <= bank_ecc_corrected;
      uncorrected_pulses <= bank_ecc_uncorrected;
      corrected_events <= count_ones(corrected_pulses);
      uncorrected_events <= count_ones(uncorrected_pulses);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_corrected) begin
      ecc_corrected_count <= 16'd0;
    end else begin
      ecc_corrected_count <= saturating_sum(ecc_corrected_count, corrected_events);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_uncorrected) begin
      ecc_uncorrected_count <= 16'd0;
    end else begin
      ecc_uncorrected_count <= saturating_sum(ecc_uncorrected_count, uncorrected_events);
    end
  end

  // ECC_INJECT
  logic inject_arm;
  logic [2:0] inject_bank;
  logic inject_done;
  logic arm_next;
  logic [2:0] bank_next;

  assign inject_done = |(bank_inject_done & bank_inject_arm);

  always_comb begin
    arm_next = inject_arm;
    bank_next = inject_bank;
    if (write_inject && write_strobe[0]) begin
      arm_next = write_data[0];
      bank_next = write_data[4:2];
    end else if (inject_done) begin
      arm_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_bank <= 3'd0;
      inject_target <= 4'd0;
      inject_bit <= 6'd0;
    end else begin
      inject_arm <= arm_next;
      inject_bank <= bank_next;
      if (write_inject && write_strobe[0]) begin
        inject_double <= write_data[1];
        inject_target[2:0] <= write_data[7:5];
      end
      if (write_inject && write_strobe[1]) begin
        inject_target[3] <= write_data[8];
        inject_bit <= write_data[14:9];
      end
    end
  end

  assign inject_value = {inject_bit, inject_target, inject_bank, inject_double, inject_arm};

  // Decode the armed bank into flops of its own
  // Each copy is loaded from the same next state as ARM and drops together
  // with it, in the cycle after the bank's inject_done.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_inject
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_inject_arm[b] <= 1'b0;
      end else begin
        bank_inject_arm[b] <= arm_next && (bank_next == 3'(b));
      end
    end
  end

endmodule
