// Lowest-numbered hit of the bucket and the bucket's error flag.
module rtu_hit_select
  import rtu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    test_mode,
  input  logic                                    load,             // lookup in S5

  input  logic [DESC_PER_BUCKET-1:0]              hit,
  input  logic [DESC_PER_BUCKET-1:0]              uncorrectable,
  input  logic [DESC_PER_BUCKET-1:0][7:0]         range_number,
  input  logic [DESC_PER_BUCKET-1:0]              read_allowed,
  input  logic [DESC_PER_BUCKET-1:0]              write_allowed,
  input  logic [DESC_PER_BUCKET-1:0][LINE_W-1:0]  base_line,

  output logic                                    s6_hit,
  output logic                                    s6_error,
  output logic [7:0]                              s6_range,
  output logic                                    s6_read,
  output logic                                    s6_write,
  output logic [LINE_W-1:0]                       s6_base
);

  // PRIORITY
  logic [DESC_PER_BUCKET-1:0] earlier;
  logic [DESC_PER_BUCKET-1:0] winner;

  assign earlier[0] = 1'b0;

  for (genvar s = 1; s < DESC_PER_BUCKET; s++) begin : g_earlier
    assign earlier[s] = |hit[s-1:0];
  end

  assign winner = hit & ~earlier;

  // WINNER FIELDS
  logic [7:0]        range_next;
  logic              read_next;
  logic              write_next;
  logic [LINE_W-1:0] base_next;

  always_comb begin
    range_next = '0;
    read_next = 1'b0;
    write_next = 1'b0;
    base_next = '0;
    for (int s = 0; s < DESC_PER_BUCKET; s++) begin
      range_next = range_next | ({8{winner[s]}} & range_number[s]);
      read_next = read_next | (winner[s] & read_allowed[s]);
      write_next = write_next | (winner[s] & write_allowed[s]);
      base_next = base_next | ({LINE_W{winner[s]}} & base_line[s]);
    end
  end

  logic select_clk;

  rtu_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    s6_hit <= |hit;
    s6_error <= |uncorrectable;
    s6_range <= range_next;
    s6_read <= read_next;
    s6_write <= write_next;
    s6_base <= base_next;
  end

endmodule
