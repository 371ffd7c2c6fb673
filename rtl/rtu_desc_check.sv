// Syndrome, correction and containment check of one descriptor slot.
module rtu_desc_check
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,

  input  logic                load_syndrome,    // lookup in S3
  input  logic [DESC_W-1:0]   descriptor,

  input  logic                load_compare,     // lookup in S4
  input  logic [LINE_W-1:0]   first_line,
  input  logic [LINE_W-1:0]   last_line,

  output logic                hit,
  output logic                uncorrectable,
  output logic [7:0]          range_number,
  output logic                read_allowed,
  output logic                write_allowed,
  output logic [LINE_W-1:0]   base_line
);

  localparam int FIELD_W = DESC_WRITE + 1;          // fields used by the lookup

  // SYNDROME
  logic [CHECK_BITS-1:0] check;
  logic [CHECK_BITS-1:0] syndrome_next;
  logic                  odd_next;

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    localparam logic [DESC_DATA_W-1:0] MASK = secded_mask(i);
    assign check[i] = ^(descriptor[DESC_DATA_W-1:0] & MASK);
  end

  assign syndrome_next = check ^ descriptor[DESC_CHECK_LSB +: CHECK_BITS];
  assign odd_next = ^descriptor;

  // The syndrome is kept decoded in two parts, so that correction is one AND per bit.
  logic [15:0]           syndrome_low;
  logic [7:0]            syndrome_high;
  logic                  syndrome_zero;
  logic                  odd;
  logic [FIELD_W-1:0]    field;
  logic                  syndrome_clk;

  rtu_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (load_syndrome),
    .test_mode (test_mode),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int i = 0; i < 16; i++) begin
      syndrome_low[i] <= (syndrome_next[3:0] == 4'(i));
    end
    for (int i = 0; i < 8; i++) begin
      syndrome_high[i] <= (syndrome_next[6:4] == 3'(i));
    end
    syndrome_zero <= (syndrome_next == '0);
    odd <= odd_next;
    field <= descriptor[FIELD_W-1:0];
  end

  // CORRECTION
  // A single error is flagged by odd overall parity, and the syndrome then names the data position.
  logic [FIELD_W-1:0] corrected;

  for (genvar j = 0; j < FIELD_W; j++) begin : g_correct
    localparam logic [CHECK_BITS-1:0] POSITION = secded_position(j);
    assign corrected[j] = field[j] ^ (odd && syndrome_low[POSITION[3:0]] && syndrome_high[POSITION[6:4]]);
  end

  // CONTAINMENT
  logic [LINE_W-1:0] base_next;
  logic [LINE_W-1:0] bound_next;
  logic              hit_next;

  assign base_next = corrected[DESC_BASE_LSB +: LINE_W];
  assign bound_next = corrected[DESC_BOUND_LSB +: LINE_W];
  assign hit_next = corrected[DESC_VALID] && (base_next <= first_line) && (last_line <= bound_next);

  logic compare_clk;

  rtu_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (load_compare),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    hit <= hit_next;
    uncorrectable <= !syndrome_zero && !odd;
    range_number <= corrected[DESC_RANGE_LSB +: 8];
    read_allowed <= corrected[DESC_READ];
    write_allowed <= corrected[DESC_WRITE];
    base_line <= base_next;
  end

endmodule
