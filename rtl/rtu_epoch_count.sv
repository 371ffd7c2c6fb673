// Outstanding request counters by range group and group parity.
module rtu_epoch_count
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         cpl0_valid,
  input  logic [4:0]   cpl0_data,
  input  logic         cpl1_valid,
  input  logic [4:0]   cpl1_data,

  input  logic         lookup_issue,
  input  logic [3:0]   s8_group,
  input  logic         s9_accept,
  input  logic         s9_reject,
  output logic         s9_parity,

  input  logic         flip,              // second revoke or invalidate slot in S9
  input  logic [3:0]   flip_group,
  output logic         drain_done,

  input  logic         clear_underflow,
  output logic         underflow,
  output logic         total_ok
);

  localparam int GROUPS = 16;
  localparam int COUNTERS = 2 * GROUPS;

  // COMPLETION PORT REGISTERS
  logic       done0_valid;
  logic [4:0] done0_code;
  logic       done1_valid;
  logic [4:0] done1_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done0_valid <= 1'b0;
      done1_valid <= 1'b0;
    end else begin
      done0_valid <= cpl0_valid;
      done1_valid <= cpl1_valid;
    end
  end

  always_ff @(posedge clk) begin
    done0_code <= cpl0_data;
    done1_code <= cpl1_data;
  end

  // GROUP PARITY
  // The parity of a lookup is taken in S8 and registered with it. A flip by the slot just
  // ahead lands at the same edge, so it is applied to the value read.
  logic [GROUPS-1:0] parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity <= '0;
    end else if (flip) begin
      parity[flip_group] <= ~parity[flip_group];
    end
  end

  logic                s8_parity;
  logic [COUNTERS-1:0] s9_target;                   // counter of the lookup in S9

  assign s8_parity = parity[s8_group] ^ (flip && (flip_group == s8_group));

  always_ff @(posedge clk) begin
    s9_parity <= s8_parity;
    for (int i = 0; i < COUNTERS; i++) begin
      s9_target[i] <= ({s8_group, s8_parity} == 5'(i));
    end
  end

  // COUNTERS
  // Completion 0 is applied before completion 1, each saturating at zero.
  logic [COUNTERS-1:0][COUNT_W-1:0] count;
  logic [COUNTERS-1:0]              lost0;
  logic [COUNTERS-1:0]              lost1;

  // Every candidate value is formed from the counter alone, and the events only select one.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic               increment;
    logic               target0;
    logic               target1;
    logic               zero;
    logic               one;
    logic               value_zero;
    logic               value_one;
    logic [COUNT_W-1:0] plus_one;
    logic [COUNT_W-1:0] minus_one;
    logic [COUNT_W-1:0] minus_two;

    assign increment = s9_accept && s9_target[i];
    assign target0 = done0_valid && (done0_code == 5'(i));
    assign target1 = done1_valid && (done1_code == 5'(i));
    assign zero = (count[i] == '0);
    assign one = (count[i] == COUNT_W'(1));
    assign value_zero = zero && !increment;
    assign value_one = (one && !increment) || (zero && increment);
    assign plus_one = count[i] + COUNT_W'(1);
    assign minus_one = zero ? '0 : count[i] - COUNT_W'(1);
    assign minus_two = (zero || one) ? '0 : count[i] - COUNT_W'(2);
    assign lost0[i] = target0 && value_zero;
    assign lost1[i] = target1 && (value_zero || (value_one && target0));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[i] <= '0;
      end else begin
        case ({increment, target0, target1})
          3'b100: count[i] <= plus_one;
          3'b010, 3'b001, 3'b111: count[i] <= minus_one;
          3'b011: count[i] <= minus_two;
          default: count[i] <= count[i];
        endcase
      end
    end
  end

  // UNDERFLOW
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underflow <= 1'b0;
    end else if (clear_underflow) begin
      underflow <= 1'b0;
    end else if ((|lost0) || (|lost1)) begin
      underflow <= 1'b1;
    end
  end

  // OUTSTANDING TOTAL
  // Released completions reach the total a cycle late, which only delays admission.
  logic [1:0]         released;
  logic [COUNT_W-1:0] total;
  logic [COUNT_W-1:0] total_base;

  // The issue decision comes late, so it only picks between two finished sums.
  assign total_base = total - COUNT_W'(s9_reject) - COUNT_W'(released);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= '0;
      total <= '0;
    end else begin
      released <= 2'(done0_valid && !(|lost0)) + 2'(done1_valid && !(|lost1));
      total <= lookup_issue ? total_base + 1'b1 : total_base;
    end
  end

  assign total_ok = (total < COUNT_W'(OUTSTANDING_MAX));

  // DRAIN WAIT
  logic       draining;
  logic [4:0] drain_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (flip) begin
        draining <= 1'b1;
      end else if (draining && (count[drain_code] == '0)) begin
        draining <= 1'b0;
        drain_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flip) begin
      drain_code <= {flip_group, parity[flip_group]};
    end
  end

endmodule
